#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import time

import liberty_reader
from lane_def import CheckError
from own_check import guard

CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}
# commands that the check sets itself, or that would start inputs from a clock of the constraints
DROPPED = re.compile(r"^\s*(set_driving_cell|set_input_delay|set_output_delay|set_load)\b")
# the views keep no exception with -to or -through, so the timing run leaves them out as well
EXCEPTION = re.compile(r"^\s*(set_false_path|set_max_delay|set_min_delay|set_multicycle_path)\b.*\s-(rise_|fall_)?(to|through)\b")
# timing groups that are not port arcs, which the check reads and leaves alone
NOT_COMPARED = {"min_pulse_width", "minimum_period"}
CLASSES = {
    "setup": "setup",
    "hold": "hold",
    "edge_max": "clock to output, late",
    "edge_min": "clock to output, early",
    "max_clock_tree_path": "insertion, late",
    "min_clock_tree_path": "insertion, early",
}


def signature(paths):
    digest = hashlib.sha256()
    for path in sorted(paths):
        status = os.stat(path)
        digest.update(f"{path} {status.st_size} {status.st_mtime_ns}\n".encode())
    return digest.hexdigest()


def check_constraints(source, target):
    """The mode's constraints without driving cells, port delays and loads, which the timing run sets itself,
    and without the exceptions that the views leave out."""
    kept, dropped, exceptions = [], 0, 0
    with open(source) as handle:
        lines = handle.read().split("\n")
    for number, line in enumerate(lines, 1):
        if line.rstrip().endswith("\\"):
            raise CheckError(f"{source}:{number} continues on the next line, which the check does not read")
        if DROPPED.match(line):
            dropped += 1
            continue
        if EXCEPTION.match(line):
            exceptions += 1
            continue
        kept.append(line)
    if not dropped:
        raise CheckError(f"{source} has no port delay or load to leave out, which the check does not expect")
    with open(target, "w") as handle:
        handle.write("\n".join(kept))
    return dropped, exceptions


def parse_sessions(texts):
    sessions = []
    for text in texts:
        load, _, points = text.partition(":")
        pairs = [point.split("/") for point in points.split(",") if point]
        if not pairs or any(len(pair) != 2 for pair in pairs):
            raise CheckError(f"cannot read the session {text!r}; write LOAD:CLOCK_SLEW/DATA_SLEW,...")
        float(load)
        for pair in pairs:
            [float(value) for value in pair]
        sessions.append((load, pairs))
    return sessions


def measure(args):
    inputs = [args.sdc, "flow/checks/view_arcs.tcl"] + args.netlist + [args.spef] + args.macro_lib
    if args.lane_spef:
        inputs.append(args.lane_spef)
    for path in inputs:
        if not os.path.exists(path):
            raise CheckError(f"{path} does not exist")
    key = signature(inputs)
    os.makedirs(args.out, exist_ok=True)
    constraints = os.path.join(args.out, "constraints.sdc")
    dropped, exceptions = check_constraints(args.sdc, constraints)
    print(f"{args.design}: the timing run leaves out {dropped} lines of driving cells, port delays and loads "
          f"and {exceptions} exceptions with -to or -through")
    sessions = parse_sessions(args.session)
    jobs = []
    for corner in args.corners:
        for load, pairs in sessions:
            folder = os.path.join(args.out, corner, f"load_{load}")
            os.makedirs(folder, exist_ok=True)
            for old in os.listdir(folder):
                os.remove(os.path.join(folder, old))
            environment = dict(os.environ, PLATFORM_DIR=args.platform, ARCS_OUT=folder, ARCS_CORNER=CORNERS[corner],
                               ARCS_MACRO_LIBS=" ".join(args.macro_lib), ARCS_NETLISTS=" ".join(args.netlist),
                               ARCS_DESIGN=args.design, ARCS_LANES=str(args.lanes), ARCS_SPEF=args.spef,
                               ARCS_LANE_SPEF=args.lane_spef or "", ARCS_SDC=constraints, ARCS_LOAD=load,
                               ARCS_POINTS=",".join(" ".join(pair) for pair in pairs))
            jobs.append((corner, load, folder, environment))

    # sessions run side by side within the thread budget
    threads = max(1, args.threads // args.jobs)
    running, seconds = [], {}
    while jobs or running:
        while jobs and len(running) < args.jobs:
            corner, load, folder, environment = jobs.pop(0)
            log = open(os.path.join(folder, "sta.log"), "w")
            process = subprocess.Popen(["timeout", str(args.timeout), "sta", "-threads", str(threads), "-no_init", "-no_splash",
                                        "-exit", "flow/checks/view_arcs.tcl"], stdout=log, stderr=subprocess.STDOUT, env=environment)
            running.append((process, log, time.time(), corner, load, folder))
        time.sleep(1)
        for entry in list(running):
            process, log, start, corner, load, folder = entry
            if process.poll() is None:
                continue
            running.remove(entry)
            log.close()
            path = os.path.join(folder, "sta.log")
            text = open(path).read()
            # the timer can end a script early and still exit 0
            if process.returncode != 0 or "arcs: done" not in text:
                for other in running:
                    other[0].terminate()
                reason = "timed out" if process.returncode == 124 else f"stopped with exit {process.returncode}"
                raise CheckError(f"the timer {reason} at {corner}, load {load}, log in {path}: {' | '.join(text.splitlines()[-3:])}")
            seconds[f"{corner} {load}"] = round(time.time() - start)
            print(f"{args.design} {corner} load {load} fF: timing run in {seconds[f'{corner} {load}']:.0f} s")
    if signature(inputs) != key:
        raise CheckError("an input of the timing run changed while it ran")
    record = {"design": args.design, "corners": args.corners, "sessions": args.session, "inputs": sorted(inputs),
              "key": key, "dropped_lines": dropped, "dropped_exceptions": exceptions, "seconds": seconds}
    with open(os.path.join(args.out, "measure.json"), "w") as handle:
        json.dump(record, handle, indent=1)
    return 0


def read_measured(folder, corner, record):
    found = {}
    corner_folder = os.path.join(folder, corner)
    if corner not in record["corners"]:
        raise CheckError(f"no timing run at corner {corner} in {folder}")
    for load, _ in parse_sessions(record["sessions"]):
        session = f"load_{load}"
        annotation = os.path.join(corner_folder, session, "annotation.tsv")
        with open(annotation) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        if len(rows) != 1:
            raise CheckError(f"{annotation} does not hold one row")
        if int(rows[0]["unannotated_loaded"]):
            raise CheckError(f"{corner}: {rows[0]['unannotated_loaded']} loaded nets lack parasitics, such as {rows[0]['example']}")
        table = os.path.join(corner_folder, session, "arcs.tsv")
        with open(table) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                if None in row.values() or len(row) != 6:
                    raise CheckError(f"{table}: cannot read the row {row}")
                clock_slew, data_slew, load = (float(value) for value in row["point"].split("/"))
                arc = row["arc"]
                if arc.startswith(("setup_", "hold_")):
                    kind, edge = arc.split("_")
                    key = (kind, edge, row["port"], row["clock"], row["edge"])
                elif arc.endswith(("_edge_max", "_edge_min")):
                    edge, _, side = arc.split("_")
                    key = (f"edge_{side}", edge, row["port"], row["clock"], row["edge"])
                elif arc.startswith("combinational_"):
                    raise CheckError(f"{table}: the timing run finds a path from an input to {row['port']}, which the check does not compare")
                elif arc.endswith("clock_tree_path"):
                    key = (arc, "", row["port"], row["clock"], row["edge"])
                else:
                    raise CheckError(f"{table}: the arc {arc} is not one the check reads")
                point = (clock_slew, data_slew, load)
                if (key, point) in found:
                    raise CheckError(f"{table}: {key} at {point} stands twice")
                found[(key, point)] = float(row["value_ps"])
    if not found:
        raise CheckError(f"the timing run at corner {corner} found no arc")
    return found


def view_arcs(path, cell_name):
    """Each port arc of the view as {(class, clock edge, port, clock, rise or fall): (table, output capacitance)}."""
    library = liberty_reader.read(path)
    unit = library.attributes.get("time_unit")
    if unit != "1ps":
        raise CheckError(f"{path} gives times in {unit}, not 1ps")
    if library.complex.get("capacitive_load_unit") != [["1", "fF"]]:
        raise CheckError(f"{path} gives capacitances in {library.complex.get('capacitive_load_unit')}, not 1 fF")
    templates = liberty_reader.templates(library)
    cell = liberty_reader.cell(library, cell_name)
    for bus in cell.children("bus"):
        if bus.children("timing"):
            raise CheckError(f"{path}: bus {bus.names[0]} has timing groups of its own, which the check does not read")
    arcs, skipped = {}, 0
    for port, pin in liberty_reader.pins(cell).items():
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type")
            related = timing.attributes.get("related_pin")
            if kind in NOT_COMPARED:
                skipped += 1
                continue
            match = re.fullmatch(r"(setup|hold)_(rising|falling)", kind or "")
            if match:
                names = {"rise": "rise_constraint", "fall": "fall_constraint"}
                key = (match.group(1), match.group(2), port, related)
            elif kind in ("rising_edge", "falling_edge"):
                # early times stand in the group with an sdf_cond
                side = "min" if "sdf_cond" in timing.attributes else "max"
                names = {"rise": "cell_rise", "fall": "cell_fall"}
                key = (f"edge_{side}", kind.split("_")[0], port, related)
            elif kind in ("max_clock_tree_path", "min_clock_tree_path"):
                names = {"rise": "cell_rise", "fall": "cell_fall"}
                key = (kind, "", port, port)
            else:
                raise CheckError(f"{path}: pin {port} has a timing group of type {kind}, which the check does not read")
            if related is None and not kind.endswith("clock_tree_path"):
                raise CheckError(f"{path}: a {kind} group of pin {port} names no related pin")
            for edge, table_name in names.items():
                tables = timing.children(table_name)
                if len(tables) != 1:
                    raise CheckError(f"{path}: the {kind} group of pin {port} has {len(tables)} {table_name} tables")
                full = key + (edge,)
                if full in arcs:
                    raise CheckError(f"{path}: pin {port} has two {kind} groups for {related}")
                # a reading tool adds the output pin's own capacitance to the load it looks up
                own = pin.attributes.get(f"{edge}_capacitance", pin.attributes.get("capacitance"))
                if key[0].startswith("edge_") and own is None:
                    raise CheckError(f"{path}: output {port} gives no capacitance")
                arcs[full] = (liberty_reader.Table(tables[0], templates), float(own or 0))
    return arcs, skipped


def lookup(arc, key, point):
    table, own = arc
    clock_slew, data_slew, load = point
    values = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew,
              "total_output_net_capacitance": load + own}
    # the clock's own slew drives a clock-to-output and a clock tree arc
    values["input_net_transition"] = clock_slew
    known = {"setup": {"related_pin_transition", "constrained_pin_transition"},
             "hold": {"related_pin_transition", "constrained_pin_transition"},
             "edge_max": {"input_net_transition", "total_output_net_capacitance"},
             "edge_min": {"input_net_transition", "total_output_net_capacitance"},
             "max_clock_tree_path": {"input_net_transition"},
             "min_clock_tree_path": {"input_net_transition"}}[key[0]]
    extra = set(table.variables) - known
    if extra:
        raise CheckError(f"the table of {key} depends on {', '.join(sorted(extra))}, which the check does not set")
    return table.at(values)


def compare(args):
    record_path = os.path.join(args.measured, "measure.json")
    if not os.path.exists(record_path):
        raise CheckError(f"no timing run in {args.measured}")
    record = json.load(open(record_path))
    for path in record["inputs"]:
        if not os.path.exists(path):
            raise CheckError(f"{path}, an input of the timing run, no longer exists")
    if signature(record["inputs"]) != record["key"]:
        raise CheckError(f"the timing run in {args.measured} is older than its inputs; run it again")

    problems, rows, summary = [], [], []
    for corner in args.corners:
        path = args.liberty.format(corner=corner)
        if not os.path.exists(path):
            problems.append(f"{corner}: the view {path} does not exist")
            continue
        measured = read_measured(args.measured, corner, record)
        arcs, skipped = view_arcs(path, args.cell)
        points = sorted({point for _, point in measured})
        worst = {}
        counted = set()
        for (key, point), value in sorted(measured.items()):
            if key not in arcs:
                problems.append(f"{corner}: the timing run finds {describe(key)} at {label(point)}, which the view lacks")
                continue
            counted.add(key)
            expected = lookup(arcs[key], key, point)
            difference = expected - value
            limit = max(args.tolerance_ps, args.tolerance_percent / 100 * abs(value))
            rows.append((corner, CLASSES[key[0]], key[2], key[3], key[4], label(point), f"{expected:.2f}", f"{value:.2f}",
                         f"{difference:.2f}", f"{limit:.2f}"))
            if abs(difference) > limit:
                problems.append(f"{corner}: {describe(key)} at {label(point)} is {expected:.2f} ps in the view and "
                                f"{value:.2f} ps in the timing run, {difference:+.2f} ps against a limit of {limit:.2f} ps")
            name = CLASSES[key[0]]
            if name not in worst or abs(difference) > abs(worst[name][0]):
                worst[name] = (difference, key, point, limit)
        for key in sorted(set(arcs) - counted):
            problems.append(f"{corner}: the view has {describe(key)}, which the timing run does not find")
        print(f"{corner}: {len(arcs)} arcs in the view, {len(counted)} found by the timing run, "
              f"at {len(points)} points; {skipped} pulse width and period groups not compared")
        for name in CLASSES.values():
            if name in worst:
                difference, key, point, limit = worst[name]
                summary.append((corner, name, difference, limit, key[2], key[4], label(point)))
    print(f"{'corner':6} {'class':24} {'largest_ps':>10} {'limit_ps':>8}  port, edge, point (clock/data slew ps, load fF)")
    for corner, name, difference, limit, port, edge, point in summary:
        print(f"{corner:6} {name:24} {difference:10.2f} {limit:8.2f}  {port} {edge} {point}")
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("corner\tclass\tport\tclock\tedge\tpoint\tview_ps\ttiming_ps\tdifference_ps\tlimit_ps\n")
            for row in rows:
                handle.write("\t".join(row) + "\n")
    for problem in problems[:args.show]:
        print(f"FAIL: {problem}")
    if len(problems) > args.show:
        print(f"FAIL: {len(problems) - args.show} more differences")
    if not problems:
        print(f"{args.cell} views against the timing run: pass")
    return 1 if problems else 0


def describe(key):
    kind, edge, port, clock, transition = key
    if kind in ("setup", "hold"):
        return f"{kind} of {port} ({transition}) at the {edge} edge of {clock}"
    if kind.startswith("edge_"):
        return f"{'late' if kind == 'edge_max' else 'early'} {clock}-to-{port} ({transition}) at its {edge} edge"
    return f"{'late' if kind.startswith('max') else 'early'} insertion of {clock} ({transition})"


def label(point):
    return "/".join(f"{value:g}" for value in point)


def main():
    parser = argparse.ArgumentParser(description="Compares a block's Liberty views with a timing run of its routed layout.")
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("measure", help="times the routed block at each corner")
    run.add_argument("--out", required=True)
    run.add_argument("--design", required=True)
    run.add_argument("--netlist", nargs="+", required=True, help="the lane's netlist first at the top")
    run.add_argument("--spef", required=True)
    run.add_argument("--lane-spef")
    run.add_argument("--lanes", type=int, default=0)
    run.add_argument("--macro-lib", nargs="*", default=[])
    run.add_argument("--sdc", required=True, help="the func mode's constraints")
    run.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    run.add_argument("--session", nargs="+", required=True, help="LOAD:CLOCK_SLEW/DATA_SLEW,... in fF and ps")
    run.add_argument("--threads", type=int, default=4, help="threads of all sessions together")
    run.add_argument("--jobs", type=int, default=1, help="sessions side by side")
    run.add_argument("--timeout", type=int, default=3600)
    run.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    check = commands.add_parser("compare", help="compares the views with the timing run")
    check.add_argument("--measured", required=True)
    check.add_argument("--liberty", required=True, help="the view's path with {corner}")
    check.add_argument("--cell", required=True)
    check.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    check.add_argument("--tolerance-ps", type=float, required=True)
    check.add_argument("--tolerance-percent", type=float, required=True)
    check.add_argument("--table")
    check.add_argument("--show", type=int, default=20)
    args = parser.parse_args()
    if args.command == "measure":
        if not args.platform:
            raise CheckError("PLATFORM_DIR is not set")
        if args.lanes and not args.lane_spef:
            raise CheckError("a top with lanes needs --lane-spef")
        return measure(args)
    return compare(args)


if __name__ == "__main__":
    guard(main)
