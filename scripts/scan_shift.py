#!/usr/bin/env python3
import argparse
import json
import os
import shlex
import subprocess
import sys
import time

from lane_def import CheckError
from own_check import guard

MEMORY_MODELS = ["tb/models/fakeram_256x128.v", "tb/models/fakeregfile_128x64.v"]


def step(what, command, log, timeout):
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{what} did not finish within {timeout} s, log in {log}")
    text = open(log).read()
    return result.returncode, text, time.time() - start


def main():
    parser = argparse.ArgumentParser(
        description=(
            "Scan shift simulation of the stitched netlists, from every register unknown: in shift mode (scan_en and "
            "test_mode at 1) a 256-bit pseudo-random pattern goes into every chain at once, and each chain must give "
            "unknown values until exactly its length in clocks and then the pattern, true or inverted as its scan "
            "flops and inverters make it. Lengths come from the flow's chain reports, traced through the netlists; "
            "at the top they run through the lanes' chains."
        )
    )
    parser.add_argument("--levels", required=True, help="levels.json of the flat run's preparation, which names the netlists")
    parser.add_argument("--lane-report", required=True)
    parser.add_argument("--top-report")
    parser.add_argument("--simulate", required=True,
                        help="the simulator's command, with {files}, {top} and {plusargs} in it; it must start in four states")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    for field in ("{files}", "{top}", "{plusargs}"):
        if field not in args.simulate:
            raise CheckError(f"the simulator's command has no {field}")
    os.makedirs(args.out, exist_ok=True)
    python = sys.executable
    try:
        inputs = json.load(open(args.levels))
        lane_netlist = inputs["lane"]["netlist"]
        top_netlist = inputs["top"]["netlist"] if args.top_report else None
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"cannot read the netlists from {args.levels}: {error}")
    print(f"inputs: {lane_netlist}, {args.lane_report}" + (f", {top_netlist}, {args.top_report}" if top_netlist else ""))

    # chains and models
    levels = [("lane", "rast_lane", [lane_netlist], args.lane_report)]
    if top_netlist:
        levels.append(("top", "rast_top", [top_netlist, lane_netlist] + MEMORY_MODELS, args.top_report))
    models = os.path.join(args.out, "kit_cells.v")
    status, text, _ = step("cell models", [python, "scripts/kit_models.py", *[files[0] for *_, files, _ in levels], "--out", models],
                           os.path.join(args.out, "models.log"), 300)
    print(text.strip())
    if status:
        raise CheckError("the kit's cell models could not be written")
    for level, module, files, report in levels:
        chains = [python, "scripts/scan_chains.py", files[0], "--module", module, "--report", report,
                  "--plusargs", os.path.join(args.out, f"{level}.args")]
        if level == "top":
            chains += ["--lane-netlist", lane_netlist, "--lane-report", args.lane_report]
        status, text, _ = step(f"{level} chain trace", chains, os.path.join(args.out, f"{level}.chains.log"), 300)
        print(text.strip())
        if status:
            raise CheckError(f"the {level} chains could not be traced")

    # simulation
    failed = []
    for level, module, files, report in levels:
        bench = f"{module}_scan_tb"
        listing = os.path.join(args.out, f"{level}.f")
        with open(listing, "w") as handle:
            handle.write("\n".join([models] + files + [f"tb/{bench}.sv"]) + "\n")
        plusargs = open(os.path.join(args.out, f"{level}.args")).read().split() + ["+four_state"]
        command = shlex.split(args.simulate.format(files=listing, top=bench, plusargs=" ".join(plusargs)))
        log = os.path.join(args.out, f"{level}.run.log")
        status, text, seconds = step(f"{level} simulation", command, log, args.timeout)
        lines = [line for line in text.splitlines() if line.startswith("scan")]
        print("\n".join(lines[:20]))
        print(f"{level}: simulated in {seconds:.0f} s, log in {log}")
        if status != 0 or "scan shift: pass" not in text:
            failed.append(f"{level} (exit {status}, log in {log})")
    if failed:
        print(f"FAIL: scan shift of {', '.join(failed)}")
        return 1
    print("scan shift: pass")
    return 0


if __name__ == "__main__":
    guard(main)
