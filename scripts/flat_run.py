#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import shutil
import subprocess
import time

from lane_def import CheckError
from own_check import guard

CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}
# sign-off names its parasitics by corner; either spelling is taken
CORNER_NAMES = {"ss": ("ss", "slow"), "tt": ("tt", "typical", "typ"), "ff": ("ff", "fast")}
# the timing check reads these; the typical corner serves insertion and skew alone
PATH_CORNERS = ("ss", "ff")
MACRO_LEFS = ["lef/fakeram_256x128.lef", "lef/fakeregfile_128x64.lef"]
MACRO_LIBS = ["lib/NLDM/fakeram_256x128.lib", "lib/NLDM/fakeregfile_128x64.lib"]


def signature(paths):
    digest = hashlib.sha256()
    for path in paths:
        status = os.stat(path)
        digest.update(f"{path} {status.st_size} {status.st_mtime_ns}\n".encode())
    return digest.hexdigest()


def run(command, log, timeout, environment):
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, env=environment)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} did not finish within {timeout} s, log in {log}")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-5:]
        raise CheckError(f"{command[0]} failed with exit {result.returncode}, log in {log}: {' | '.join(tail)}")
    return time.time() - start


def signoff_parasitics(folder, copy):
    """Sign-off's netlist and parasitics of a finished run, copied aside, since a new run empties its folder."""
    files = glob.glob(os.path.join(folder, "parasitics", "*.spef"))
    report = os.path.join(folder, "report.json")
    if not files:
        return None
    if not os.path.exists(report) or os.path.getmtime(report) < max(os.path.getmtime(path) for path in files):
        print(f"{folder} holds parasitics of a run that has not finished, which are not read")
        return None
    found = {}
    for corner, names in CORNER_NAMES.items():
        matches = [path for path in files if os.path.basename(path)[:-5].lower() in names]
        if len(matches) != 1:
            raise CheckError(f"{folder}/parasitics holds {len(matches)} files for corner {corner}: {sorted(files)}")
        found[corner] = matches[0]
    netlist = os.path.join(folder, "layout", "final.v")
    if not os.path.exists(netlist):
        raise CheckError(f"{folder} has parasitics but no layout/final.v")
    os.makedirs(copy, exist_ok=True)
    copied = {}
    for source in [netlist] + list(found.values()):
        target = os.path.join(copy, os.path.basename(source))
        if not os.path.exists(target) or os.path.getmtime(target) < os.path.getmtime(source):
            shutil.copy2(source, target)
        copied[source] = target
    if os.path.getmtime(report) < max(os.path.getmtime(path) for path in copied):
        raise CheckError(f"{folder} changed while its files were copied")
    extracted = min(os.path.getmtime(path) for path in found.values())
    return copied[netlist], {corner: copied[path] for corner, path in found.items()}, extracted


def content_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def report_input(folder, path):
    with open(os.path.join(folder, "report.json")) as handle:
        inputs = json.load(handle).get("inputs")
    if not isinstance(inputs, dict):
        raise CheckError(f"{folder}/report.json has no inputs table")
    wanted = os.path.normpath(os.path.relpath(path))
    return next((digest for name, digest in inputs.items() if os.path.normpath(name) == wanted), None)


def routed(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                break
        for line in handle:
            if " ROUTED " in line or line.startswith("END NETS"):
                return " ROUTED " in line
    raise CheckError(f"{path} has no NETS section")


def level_inputs(level, signoff, layouts, macros, out, threads, platform):
    """The netlist and each corner's parasitics of a level: sign-off's where it has run on this layout, else the check's own."""
    found = signoff_parasitics(signoff, os.path.join(out, f"{level}.signoff"))
    layout = next((path for path in layouts if os.path.exists(path)), None)
    if found and layout:
        # sign-off's parasitics serve only the layout whose content its report names as input
        recorded = report_input(signoff, layout)
        if recorded is None:
            print(f"{level}: {signoff}/report.json names no input {layout}, which is extracted here instead")
            found = None
        elif recorded != content_hash(layout):
            print(f"{level}: {layout} differs from the one that sign-off read in {signoff}, and is extracted here instead")
            found = None
    if found:
        netlist, parasitics, _ = found
        written = time.strftime("%Y-%m-%d %H:%M", time.localtime(found[2]))
        return {"source": f"sign-off's netlist and extracted parasitics of {signoff} of {written}, copied to {os.path.dirname(netlist)}",
                "netlist": netlist, "parasitics": parasitics, "provisional": False}
    if layout is None:
        raise CheckError(f"{level}: none of {', '.join(layouts)} exists")
    netlist = os.path.join(out, f"{level}.v")
    spef = os.path.join(out, f"{level}.spef")
    stamp = os.path.join(out, f"{level}.stamp")
    wired = routed(layout)
    key = signature([layout, "flow/checks/parasitics.tcl"] + [path for path in macros if path.endswith(".lef")])
    if not (os.path.exists(stamp) and open(stamp).read() == key and os.path.exists(netlist) and os.path.exists(spef)):
        environment = dict(os.environ, PLATFORM_DIR=platform, CHECK_DEF=layout, CHECK_ROUTED="1" if wired else "0",
                           CHECK_NETLIST=netlist, CHECK_SPEF=spef,
                           CHECK_MACRO_LEFS=" ".join(path for path in macros if path.endswith(".lef")),
                           CHECK_MACRO_LIBS=" ".join(path for path in macros if path.endswith(".lib")))
        seconds = run(["openroad", "-threads", str(threads), "-no_init", "-no_splash", "-exit", "flow/checks/parasitics.tcl"],
                      os.path.join(out, f"{level}.parasitics.log"), 1800, environment)
        for path in (netlist, spef):
            if not os.path.exists(path) or os.path.getsize(path) == 0:
                raise CheckError(f"{level}: openroad wrote no {path}")
        with open(stamp, "w") as handle:
            handle.write(key)
        print(f"{level}: netlist and parasitics written from {layout} in {seconds:.0f} s")
    how = ("extracted by OpenROAD with the kit's rules" if wired
           else "estimated from placement (one wire RC)")
    written = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(layout)))
    return {"source": f"the {'routed' if wired else 'placed'} layout {layout} of {written}, parasitics {how}, one set for every corner",
            "netlist": netlist, "parasitics": {corner: spef for corner in CORNERS}, "provisional": True}


def main():
    parser = argparse.ArgumentParser(
        description=(
            "Loads the flat design (the top's netlist and each lane instance's netlist, each with its own parasitics) "
            "in the timer, once for each mode and corner, and writes the clock sinks' "
            "latencies and the slack for the insertion, skew and flat timing checks."
        )
    )
    parser.add_argument("--out", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--lane-layouts", nargs="+", required=True, help="the lane's DEFs, the first that exists is read")
    parser.add_argument("--top-layouts", nargs="+", required=True)
    parser.add_argument("--lane-signoff", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--lanes", type=int, default=16)
    parser.add_argument("--threads", type=int, default=4, help="threads of all sessions together")
    parser.add_argument("--jobs", type=int, default=2, help="sessions side by side")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--prepare", action="store_true", help="write the levels' netlists and parasitics alone")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    args = parser.parse_args()
    if not args.platform:
        raise CheckError("PLATFORM_DIR is not set")

    own = os.path.join(args.out, "layout")
    os.makedirs(own, exist_ok=True)
    macros = [os.path.join(args.platform, path) for path in MACRO_LEFS + MACRO_LIBS]
    lane = level_inputs("rast_lane", args.lane_signoff, args.lane_layouts, [], own, args.threads, args.platform)
    top = level_inputs("rast_top", args.top_signoff, args.top_layouts, macros + [args.lane_lef], own,
                       args.threads, args.platform)
    for level, inputs in (("rast_lane", lane), ("rast_top", top)):
        print(f"{level}: {inputs['source']}")
    with open(os.path.join(args.out, "levels.json"), "w") as handle:
        json.dump({"lane": lane, "top": top}, handle, indent=1)
    if args.prepare:
        return 0

    sessions = []
    for mode in args.modes:
        for corner in args.corners:
            tag = CORNERS[corner]
            files = [top["parasitics"][corner], lane["parasitics"][corner]]
            used = [lane["netlist"], top["netlist"], "flow/checks/flat.tcl", f"constraints/rast_top.{mode}.sdc"] + files
            key = signature(sorted(set(used)))
            folder = os.path.join(args.out, mode, corner)
            stamp = os.path.join(folder, "inputs.json")
            if os.path.exists(stamp) and json.load(open(stamp)).get("key") == key:
                print(f"{mode} {corner}: flat timing of these inputs is current in {folder}")
                continue
            os.makedirs(folder, exist_ok=True)
            for old in glob.glob(os.path.join(folder, "*")):
                os.remove(old)
            environment = dict(os.environ, PLATFORM_DIR=args.platform, FLAT_OUT=folder, FLAT_MODE=mode, FLAT_LANES=str(args.lanes),
                               FLAT_LANE_NETLIST=lane["netlist"], FLAT_TOP_NETLIST=top["netlist"],
                               FLAT_CORNER=f"{corner} {tag} {files[0]} {files[1]}", FLAT_PATHS="1" if corner in PATH_CORNERS else "0")
            sessions.append((mode, corner, key, folder, environment))

    # sessions run side by side within the thread budget
    threads = max(1, args.threads // args.jobs)
    running = []
    while sessions or running:
        while sessions and len(running) < args.jobs:
            mode, corner, key, folder, environment = sessions.pop(0)
            log = open(os.path.join(folder, "sta.log"), "w")
            process = subprocess.Popen(["timeout", str(args.timeout), "sta", "-threads", str(threads), "-no_init", "-no_splash",
                                        "-exit", "flow/checks/flat.tcl"], stdout=log, stderr=subprocess.STDOUT, env=environment)
            running.append((process, log, time.time(), mode, corner, key, folder))
        time.sleep(2)
        for entry in list(running):
            process, log, start, mode, corner, key, folder = entry
            if process.poll() is None:
                continue
            running.remove(entry)
            log.close()
            path = os.path.join(folder, "sta.log")
            text = open(path).read()
            # the timer can end a script early and still exit 0
            if process.returncode != 0 or "flat: done" not in text:
                # timeout passes the signal on to its timer
                for other in running:
                    other[0].terminate()
                reason = "timed out" if process.returncode == 124 else f"stopped with exit {process.returncode}"
                raise CheckError(f"the timer {reason} on {mode} {corner}, log in {path}: {' | '.join(text.splitlines()[-3:])}")
            seconds = time.time() - start
            with open(os.path.join(folder, "inputs.json"), "w") as handle:
                json.dump({"key": key, "mode": mode, "corner": corner, "seconds": round(seconds), "lane": lane, "top": top},
                          handle, indent=1)
            print(f"{mode} {corner}: flat timing in {seconds:.0f} s, results in {folder}")
    return 0


if __name__ == "__main__":
    guard(main)
