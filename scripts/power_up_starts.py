#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import json
import os
import re
import subprocess

from lane_def import CheckError
from own_check import guard

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN = os.path.join(ROOT, "designs", "rast_top_eco3.json")
RTL_PREFIX = re.compile(r"^build/[^/]+/src/rtl/")
MEMORIES = ["tb/models/fakeram_256x128.v", "tb/models/fakeregfile_128x64.v"]
TEST = "+test=power_up_word"
PERIOD = "+period_ns=0.8889"


def sources(design_file, rtl, bench, platform):
    with open(design_file) as handle:
        design = json.load(handle)
    files = []
    for name in design["files"]:
        match = RTL_PREFIX.match(name)
        if not match:
            raise CheckError(f"{design_file} names {name}, which is not in a source copy's rtl folder")
        files.append(os.path.join(rtl, name[match.end():]))

    # the clock gate wrapper holds the kit's cell
    cells = glob.glob(os.path.join(platform, "verilog", "stdcell", "asap7sc7p5t_SEQ_RVT_TT_*.v"))
    if len(cells) != 1:
        raise CheckError(f"the kit at {platform} has {len(cells)} model files of the sequential cells")
    files += [os.path.join(ROOT, name) for name in MEMORIES] + cells + [bench]
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"{path} does not exist")
    return files


def build(files, folder, jobs):
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, "build.log")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--top-module", "rast_top_tb",
               "-Wno-fatal", "--x-initial", "unique", "-j", str(jobs), "--Mdir", os.path.join(folder, "obj")] + files
    print(f"building the bench with random initial values, log in {log}", flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    binary = os.path.join(folder, "obj", "Vrast_top_tb")
    if result.returncode != 0 or not os.path.isfile(binary):
        raise CheckError(f"the bench did not build (exit {result.returncode}), log in {log}")
    return binary


# a run passes only on a clean exit whose last bench line is BENCH PASS
def judge(output, returncode):
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    for line in lines:
        if line.startswith("error") or "BENCH FAIL" in line or "%Error" in line or "%Fatal" in line:
            return line.strip()
    if returncode != 0:
        return f"exit {returncode}"
    if not lines:
        return "no output"
    if lines[-1].strip() != "BENCH PASS":
        return f"last line read: {lines[-1].strip()}"
    return None


def run(binary, seed, folder, timeout):
    command = [binary, TEST, "+verilator+rand+reset+2", f"+verilator+seed+{seed}", PERIOD]
    log = os.path.join(folder, f"seed{seed}.log")
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, errors="replace", timeout=timeout)
        output = result.stdout + result.stderr
        reason = judge(output, result.returncode)
    except subprocess.TimeoutExpired as expired:
        output = "".join(part.decode(errors="replace") if isinstance(part, bytes) else part
                         for part in (expired.stdout, expired.stderr) if part)
        reason = f"no result within {timeout} s"
    if reason:
        with open(log, "w") as handle:
            handle.write(output)
    elif os.path.exists(log):
        os.remove(log)
    return seed, reason


def main():
    parser = argparse.ArgumentParser(
        description="Runs the power-up case of the top bench from random initial values, one start for each seed.")
    parser.add_argument("rtl", help="folder of the RTL under test (common, lane and top)")
    parser.add_argument("bench", help="the top bench file")
    parser.add_argument("--design", default=DESIGN, help="design file whose RTL list is read")
    parser.add_argument("--seeds", type=int, default=1000, help="seeds 1 to N")
    parser.add_argument("--workers", type=int, default=8, help="runs and build jobs at once")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for one run")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "power_up_starts"), help="build folder")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"),
                        help="the kit's platform folder, by default PLATFORM_DIR or FLOW_HOME's asap7")
    args = parser.parse_args()
    if args.seeds < 1 or args.workers < 1 or args.timeout < 1:
        raise CheckError("--seeds, --workers and --timeout must be at least 1")
    if not args.platform and os.environ.get("FLOW_HOME"):
        args.platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    if not args.platform:
        raise CheckError("neither PLATFORM_DIR nor FLOW_HOME is set")

    files = sources(args.design, os.path.abspath(args.rtl), os.path.abspath(args.bench), args.platform)
    binary = build(files, os.path.abspath(args.build), args.workers)
    logs = os.path.join(os.path.abspath(args.build), "runs")
    os.makedirs(logs, exist_ok=True)

    failed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.workers) as pool:
        futures = [pool.submit(run, binary, seed, logs, args.timeout) for seed in range(1, args.seeds + 1)]
        for future in concurrent.futures.as_completed(futures):
            seed, reason = future.result()
            if reason:
                failed.append(seed)
                print(f"seed {seed} failed: {reason} (log in {logs}/seed{seed}.log)", flush=True)
    print(f"power-up starts: {args.seeds} run, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    guard(main)
