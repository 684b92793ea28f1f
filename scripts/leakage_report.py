#!/usr/bin/env python3
"""Power groups and leakage tables of the lane and the top at TT and SS.

TT figures are sign-off's own, from report.json and power/instances.tsv of each sign-off folder.
SS figures are the tables that flow/checks/leakage.tcl writes from the same folders.
"""
import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
TT_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SS_COLUMNS = TT_COLUMNS + ["clock", "loads"]
POWER_COLUMNS = TT_COLUMNS[2:6]

THRESHOLD = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
CLASSES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
MEMORIES = ["fakeram_256x128", "fakeregfile_128x64"]
LANE = "rast_lane"
LANES = 16
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
LAYOUT_BUFFERS = re.compile(r"^(rebuffer|hold|input|output|load_slew)\d+$")

LANE_UNITS = {"u_seed": "seed", "u_step": "step unit", "u_point": "point evaluation", "u_cordic": "CORDIC",
              "u_profile": "profile", "u_ring": "ring"}
TOP_UNITS = {"u_seg_input": "segment input", "u_dispatch": "dispatcher", "u_broadcast": "broadcast",
             "u_collect": "collect", "u_back.u_accum": "accumulator", "u_back.u_composite": "compositor",
             "u_back.u_control": "back-end control", "u_back.u_pixel_out": "pixel output", "u_ring": "ring",
             "u_reset": "reset", "g_segment_list": "memories", "u_back.u_color_buffer": "memories",
             "g_lane": "lane macros and their ties"}
CLOCK_TREE = "clock tree"
BUFFERS = "repair and port buffers"
OTHER = "other"
PIN_REGISTERS = "pin registers"
PHYSICAL_ROW = "fill, tap and decap"
TOLERANCE = 1e-3
CROSS_CHECK = 0.01


class ReportError(Exception):
    pass


def read_figures(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise ReportError(f"{path}: no such file")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise ReportError(f"{path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise ReportError(f"{path}: no figures section")
    values = {}
    for name in FIGURES:
        value = figures.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise ReportError(f"{path}: figure {name} is missing or not a number")
        values[name] = float(value)
    return values


def read_table(path, columns):
    if not path.is_file():
        raise ReportError(f"{path}: no such file")
    rows = {}
    with path.open() as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != columns:
            raise ReportError(f"{path}:1: header {header} is not {columns}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if not line.endswith("\n") or len(fields) != len(columns):
                raise ReportError(f"{path}:{number}: line not understood: {line.rstrip()!r}")
            row = dict(zip(columns, fields))
            try:
                power = [float(row[name]) for name in POWER_COLUMNS]
            except ValueError:
                raise ReportError(f"{path}:{number}: power not understood: {line.rstrip()!r}")
            if not all(math.isfinite(value) and value >= 0 for value in power):
                raise ReportError(f"{path}:{number}: power not understood: {line.rstrip()!r}")
            if not math.isclose(power[3], sum(power[:3]), rel_tol=1e-5, abs_tol=1e-15):
                raise ReportError(f"{path}:{number}: total is not the sum of its parts: {line.rstrip()!r}")
            for name, value in zip(POWER_COLUMNS, power):
                row[name] = value
            if "clock" in row:
                if row["clock"] not in ("0", "1"):
                    raise ReportError(f"{path}:{number}: clock flag not understood: {line.rstrip()!r}")
                row["clock"] = row["clock"] == "1"
                row["loads"] = row["loads"].split()
            if not row["instance"] or row["instance"] in rows:
                raise ReportError(f"{path}:{number}: instance name empty or repeated")
            rows[row["instance"]] = row
    if not rows:
        raise ReportError(f"{path}: no instances")
    return rows


def cell_class(cell, instance):
    if cell.startswith(PHYSICAL):
        return None
    if cell in MEMORIES or cell == LANE:
        return cell
    match = THRESHOLD.match(cell)
    if not match:
        raise ReportError(f"cannot classify master {cell} of {instance}")
    return CLASSES[match.group(1)]


def named_unit(instance, cell, units, level):
    """Unit given by the instance name, or None where the name gives none."""
    if cell in MEMORIES:
        return "memories"
    parts = [re.sub(r"\[\d+\]$", "", part) for part in instance.split(".")]
    if len(parts) > 2 and ".".join(parts[:2]) in units:
        return units[".".join(parts[:2])]
    if len(parts) > 1:
        if parts[0] not in units:
            raise ReportError(f"{instance} lies in {parts[0]}, which is no known unit of the {level}")
        return units[parts[0]]
    # registers of the lane's own module keep their RTL names
    if level == "lane" and "$_" in instance:
        return PIN_REGISTERS
    return None


def assign_units(tt, ss, units, level):
    """Unit of every counted instance.

    Logic without a unit in its name (cells numbered by synthesis, remapped in layout or added by
    an ECO) goes to the unit of the named cells that it drives, or else of those that drive it;
    each step through the netlist takes the most common unit among its neighbours.
    """
    unit = {}
    floating = []
    for name, row in tt.items():
        if row["cell"].startswith(PHYSICAL):
            continue
        found = named_unit(name, row["cell"], units, level)
        if found:
            unit[name] = found
        elif ss[name]["clock"]:
            unit[name] = CLOCK_TREE
        elif LAYOUT_BUFFERS.match(name):
            unit[name] = BUFFERS
        else:
            floating.append(name)

    drivers = defaultdict(list)
    for name, row in ss.items():
        for load in row["loads"]:
            if load not in ss:
                raise ReportError(f"{name} drives {load}, which the table does not hold")
            drivers[load].append(name)

    # the lanes and memories do not attract the logic around them
    anchors = {name: found for name, found in unit.items()
               if found not in (CLOCK_TREE, BUFFERS) and ss[name]["cell"] not in MEMORIES + [LANE]}
    passing = set(floating) | {name for name, found in unit.items() if found == BUFFERS}
    traced = {}
    for neighbours in (lambda name: ss[name]["loads"], lambda name: drivers[name]):
        known = dict(anchors)
        known.update(traced)
        left = [name for name in passing if name not in known]
        while left:
            step = {}
            for name in left:
                votes = Counter(known[other] for other in neighbours(name) if other in known)
                if votes:
                    step[name] = max(sorted(votes), key=votes.get)
            if not step:
                break
            known.update(step)
            left = [name for name in left if name not in step]
        traced.update({name: known[name] for name in passing if name in known and name not in anchors})
    for name in floating:
        unit[name] = traced.get(name, OTHER)
    return unit, len(floating), sum(1 for name in floating if name in traced)


class Level:
    def __init__(self, level, signoff, ss_path, units):
        self.level = level
        self.signoff = signoff
        self.figures = read_figures(signoff)
        self.tt = read_table(signoff / "power" / "instances.tsv", TT_COLUMNS)
        self.ss = read_table(ss_path, SS_COLUMNS)
        if self.tt.keys() != self.ss.keys():
            only_tt = sorted(self.tt.keys() - self.ss.keys())
            only_ss = sorted(self.ss.keys() - self.tt.keys())
            raise ReportError(f"{ss_path} and {signoff}/power/instances.tsv hold different instances "
                              f"({len(only_tt)} only at TT such as {only_tt[:1]}, "
                              f"{len(only_ss)} only at SS such as {only_ss[:1]})")
        for name, row in self.tt.items():
            if self.ss[name]["cell"] != row["cell"]:
                raise ReportError(f"{name} is {row['cell']} at TT and {self.ss[name]['cell']} at SS")
        self.classes = {name: cell_class(row["cell"], name) for name, row in self.tt.items()}
        leakage = sum(row["leakage_w"] for row in self.tt.values()) * 1e3
        if not math.isclose(leakage, self.figures["leakage_power_mw"], rel_tol=TOLERANCE):
            raise ReportError(f"{signoff}: instances.tsv sums to {leakage:.6f} mW of leakage, "
                              f"report.json gives {self.figures['leakage_power_mw']:.6f} mW")
        lanes = [name for name, row in self.ss.items() if row["cell"] == LANE]
        if level == "top" and len(lanes) != LANES:
            raise ReportError(f"{signoff}: the top holds {len(lanes)} lanes, not {LANES}")
        for name in lanes:
            if self.ss[name]["leakage_w"] > 0:
                raise ReportError(f"{ss_path}: {name} carries leakage, which the lane figure already counts")
        self.unit, self.floating, self.traced = assign_units(self.tt, self.ss, units, level)

    def leakage(self, corner):
        return sum(row["leakage_w"] for row in (self.tt if corner == "TT" else self.ss).values())

    def grouped(self, key):
        """Counted cells and TT and SS leakage per group; physical-only cells count only where they leak."""
        groups = defaultdict(lambda: [0, 0.0, 0.0])
        for name, row in self.tt.items():
            group = key(name)
            if group is None:
                if not row["leakage_w"] and not self.ss[name]["leakage_w"]:
                    continue
                group = PHYSICAL_ROW
            else:
                groups[group][0] += 1
            groups[group][1] += row["leakage_w"]
            groups[group][2] += self.ss[name]["leakage_w"]
        return groups


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def microwatts(value):
    return f"{value * 1e6:,.2f}"


def share(part, whole):
    return f"{100 * part / whole:.1f}" if whole else "-"


def grouped_table(title, order, sets, level, first, key):
    labels = [label for label, _ in sets]
    groups = [levels[level].grouped(key(levels[level])) for _, levels in sets]
    names = [name for name in order if any(name in group for group in groups)]
    names += sorted({name for group in groups for name in group} - set(names))
    header = [first]
    for metric in ("cells", "TT uW", "SS uW", "SS %"):
        header += [f"{metric} ({label})" if len(sets) > 1 else metric for label in labels]
    totals = [[sum(item[index] for item in group.values()) for index in range(3)] for group in groups]
    rows = []
    for name in names:
        values = [group.get(name) for group in groups]
        row = [name]
        row += ["-" if not value or name == PHYSICAL_ROW else str(value[0]) for value in values]
        row += [microwatts(value[1]) if value else "-" for value in values]
        row += [microwatts(value[2]) if value else "-" for value in values]
        row += [share(value[2], total[2]) if value else "-" for value, total in zip(values, totals)]
        rows.append(row)
    row = ["total"] + [str(total[0]) for total in totals] + [microwatts(total[1]) for total in totals]
    row += [microwatts(total[2]) for total in totals] + ["100.0" for _ in totals]
    rows.append(row)
    return list_table(title, header, rows)


def cross_check(levels, own_tables):
    """Leakage and total of leakage.tcl's own TT runs against sign-off's TT table."""
    rows = []
    for level, path in own_tables.items():
        signoff = levels[level].tt
        own = read_table(path, SS_COLUMNS)
        if own.keys() != signoff.keys():
            raise ReportError(f"{path} does not hold the instances of sign-off's TT table")
        for name in ("leakage_w", "total_w"):
            expected = sum(row[name] for row in signoff.values())
            found = sum(row[name] for row in own.values())
            difference = 100 * (found - expected) / expected
            rows.append([level, name[:-2], f"{expected * 1e3:.6f}", f"{found * 1e3:.6f}", f"{difference:+.4f}"])
            if abs(difference) > 100 * CROSS_CHECK:
                raise ReportError(f"{path}: {name[:-2]} of {found * 1e3:.6f} mW is {difference:+.3f}% off "
                                  f"sign-off's {expected * 1e3:.6f} mW")
    return list_table("leakage.tcl at TT against sign-off's TT table",
                      ["level", "power", "sign-off mW", "leakage.tcl mW", "difference %"], rows)


def report(sets):
    labels = [label for label, _ in sets]
    output = []

    header = ["figure"] + [f"{level} ({label})" if len(sets) > 1 else level
                           for level in ("lane", "top") for label in labels]
    rows = [[name] + [f"{levels[level].figures[name]:.3f}" for level in ("lane", "top") for _, levels in sets]
            for name in FIGURES]
    output.append(list_table("Sign-off's power groups at TT (mW)", header, rows))

    class_order = ["RVT", "LVT", "SLVT"] + MEMORIES + [LANE]
    for level in ("lane", "top"):
        output.append(grouped_table(f"Leakage by threshold class, {level}", class_order, sets, level, "class",
                                    lambda data: data.classes.get))

    lane_order = list(LANE_UNITS.values()) + [PIN_REGISTERS, CLOCK_TREE, BUFFERS, OTHER]
    top_order = list(dict.fromkeys(TOP_UNITS.values())) + [CLOCK_TREE, BUFFERS, OTHER]
    for level, order in (("lane", lane_order), ("top", top_order)):
        output.append(grouped_table(f"Leakage by unit, {level}", order, sets, level, "unit",
                                    lambda data: data.unit.get))
        notes = []
        for label, levels in sets:
            data = levels[level]
            notes.append(f"{data.floating} logic cells have no unit in their name, and {data.traced} of them are "
                         f"counted with the unit that they drive or that drives them"
                         f"{f' ({label})' if len(sets) > 1 else ''}.")
        output.append(" ".join(notes) + "\n")

    header = ["figure"] + [f"{corner} uW ({label})" if len(sets) > 1 else f"{corner} uW"
                           for corner in ("TT", "SS") for label in labels]
    rows = []
    for name, value in (("lane", lambda levels, corner: levels["lane"].leakage(corner)),
                        (f"{LANES} lanes", lambda levels, corner: LANES * levels["lane"].leakage(corner)),
                        ("top, its own cells and memories", lambda levels, corner: levels["top"].leakage(corner)),
                        ("block", lambda levels, corner: LANES * levels["lane"].leakage(corner)
                         + levels["top"].leakage(corner))):
        rows.append([name] + [microwatts(value(levels, corner)) for corner in ("TT", "SS") for _, levels in sets])
    output.append(list_table("Leakage of the whole block", header, rows))
    output.append("The memories have a typical Liberty view only, which serves every corner, so their SS "
                  "leakage is the typical figure and an estimate.\n")
    block = ", ".join(f"{(LANES * levels['lane'].leakage('SS') + levels['top'].leakage('SS')) * 1e3:.4f} mW"
                      + (f" ({label})" if len(sets) > 1 else "") for label, levels in sets)
    return "\n".join(output), f"block leakage at SS: {block}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lane-signoff", type=Path, required=True)
    parser.add_argument("--top-signoff", type=Path, required=True)
    parser.add_argument("--lane-ss", type=Path, required=True)
    parser.add_argument("--top-ss", type=Path, required=True)
    parser.add_argument("--label", default="after")
    parser.add_argument("--before-lane-signoff", type=Path)
    parser.add_argument("--before-top-signoff", type=Path)
    parser.add_argument("--before-lane-ss", type=Path)
    parser.add_argument("--before-top-ss", type=Path)
    parser.add_argument("--before-label", default="before")
    parser.add_argument("--lane-tt", type=Path, help="leakage.tcl's own TT table of the lane, for a cross-check")
    parser.add_argument("--top-tt", type=Path, help="leakage.tcl's own TT table of the top, for a cross-check")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--at-most", type=float,
                        help="fail unless the block's SS leakage is at most this share of the earlier run's")
    args = parser.parse_args()

    before = [args.before_lane_signoff, args.before_top_signoff, args.before_lane_ss, args.before_top_ss]
    if any(before) and not all(before):
        parser.error("a comparison needs all four --before options")
    runs = ([(args.before_label, before)] if all(before) else []) + \
        [(args.label, [args.lane_signoff, args.top_signoff, args.lane_ss, args.top_ss])]
    try:
        sets = []
        for label, (lane_signoff, top_signoff, lane_ss, top_ss) in runs:
            sets.append((label, {"lane": Level("lane", lane_signoff, lane_ss, LANE_UNITS),
                                 "top": Level("top", top_signoff, top_ss, TOP_UNITS)}))
        text, summary = report(sets)
        if args.lane_tt or args.top_tt:
            if not (args.lane_tt and args.top_tt):
                parser.error("the cross-check needs both --lane-tt and --top-tt")
            text += "\n" + cross_check(sets[-1][1], {"lane": args.lane_tt, "top": args.top_tt})
    except ReportError as error:
        print(f"leakage report: {error}", file=sys.stderr)
        sys.exit(1)
    print(text)
    print(summary)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    if args.at_most is not None:
        if len(sets) != 2:
            print("leakage report: --at-most needs an earlier run to compare with", file=sys.stderr)
            sys.exit(1)
        shares = [LANES * levels["lane"].leakage("SS") + levels["top"].leakage("SS") for _, levels in sets]
        share = shares[1] / shares[0]
        verdict = "pass" if share <= args.at_most else "FAIL"
        print(f"block leakage at SS: {share:.2%} of {sets[0][0]}'s, at most {args.at_most:.0%}: {verdict}")
        if verdict != "pass":
            sys.exit(1)


if __name__ == "__main__":
    main()
