#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
from collections import defaultdict

from lane_def import CheckError, fail
from own_check import guard

INSERTION_PS = 595.0
BLOCK_SKEW_PS = 100.0
LANE_SKEW_PS = 80.0
CLOCKS = ("clk", "ring_clk")
CORNERS = ("ss", "tt", "ff")
LANE_PIN = re.compile(r"^(g_lane\[\d+\]\.u_lane)/")


def read_mode(folder, mode):
    latencies = defaultdict(dict)
    unclocked = set()
    inputs = None
    for corner in CORNERS:
        stamp = os.path.join(folder, mode, corner, "inputs.json")
        if not os.path.exists(stamp):
            raise CheckError(f"no flat run of mode {mode} at corner {corner} in {folder}")
        inputs = json.load(open(stamp))
        path = os.path.join(folder, mode, corner, "sinks.tsv")
        with open(path) as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if reader.fieldnames != ["corner", "clock", "side", "pin", "latency_ps"]:
                raise CheckError(f"{path} has columns {reader.fieldnames}")
            for row in reader:
                if row["corner"] != corner:
                    raise CheckError(f"{path} holds a row of corner {row['corner']}")
                if row["side"] == "max":
                    key = (corner, row["clock"])
                    pin = row["pin"]
                    latencies[key][pin] = max(float(row["latency_ps"]), latencies[key].get(pin, float("-inf")))
        if not any(key[0] == corner for key in latencies):
            raise CheckError(f"{path} gives no clock latency")
        with open(os.path.join(folder, mode, corner, "unclocked.txt")) as handle:
            unclocked |= {line.strip() for line in handle if line.strip()}
    return inputs, latencies, unclocked


def main():
    parser = argparse.ArgumentParser(
        description=(
            "Insertion delay from each clock port to every sink (the top's registers, the memories' clock pins and "
            "every register of every lane instance, through the lane's own tree) and its spread, block-wide and "
            "within each lane, for clk and ring_clk at SS, TT and FF in each mode, from the flat run. Latency is the "
            "late arrival of the rising edge with the SDC's 5% late derate; skew is the spread of those latencies."
        )
    )
    parser.add_argument("folder", help="the flat run's folder")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--lanes", type=int, default=16)
    parser.add_argument("--table", help="figures written here as TSV")
    args = parser.parse_args()

    problems = []
    rows = []
    provisional = False
    previous = None
    for mode in args.modes:
        inputs, latencies, unclocked = read_mode(args.folder, mode)
        if mode == args.modes[0]:
            for level in ("lane", "top"):
                print(f"inputs, {level}: {inputs[level]['source']}")
            if unclocked:
                problems.append(f"{mode}: {len(unclocked)} sinks carry no clock, such as {sorted(unclocked)[0]}")
            reference = unclocked
        elif unclocked - reference:
            # a clock gate whose test enable is held at 1 passes no edge in the timer; the gates and
            # the tree behind them are the same in both modes
            print(f"{mode}: {len(unclocked - reference)} sinks behind clock gates carry no clock in the timer "
                  f"with the test enable held at 1; they are timed in {args.modes[0]}, through the same tree")
        provisional |= inputs["lane"]["provisional"] or inputs["top"]["provisional"]
        summary = {}
        for corner in CORNERS:
            for clock in CLOCKS:
                pins = latencies.get((corner, clock))
                if not pins:
                    raise CheckError(f"{mode} {corner}: no sink of {clock} has a latency")
                lanes = defaultdict(list)
                top = []
                for pin, latency in pins.items():
                    match = LANE_PIN.match(pin)
                    (lanes[match.group(1)] if match else top).append(latency)
                if len(lanes) != args.lanes:
                    problems.append(f"{mode} {corner} {clock}: sinks in {len(lanes)} lane instances, not {args.lanes}")
                counts = {len(values) for values in lanes.values()}
                if len(counts) > 1:
                    problems.append(f"{mode} {corner} {clock}: the lane instances have {sorted(counts)} sinks, not one count")
                values = list(pins.values())
                insertion = max(values)
                skew = insertion - min(values)
                lane_skews = {lane: max(values) - min(values) for lane, values in lanes.items()}
                worst_lane = max(lane_skews, key=lane_skews.get)
                rows.append((mode, corner, clock, len(top), sum(len(v) for v in lanes.values()), min(values), insertion,
                             skew, worst_lane, lane_skews[worst_lane]))
                summary[(corner, clock)] = (round(insertion, 1), round(skew, 1))
                if insertion > INSERTION_PS:
                    worst = max(pins, key=pins.get)
                    problems.append(f"{mode} {corner} {clock}: insertion {insertion:.1f} ps at {worst}, over {INSERTION_PS:.0f} ps")
                if skew > BLOCK_SKEW_PS:
                    problems.append(f"{mode} {corner} {clock}: block-wide skew {skew:.1f} ps, over {BLOCK_SKEW_PS:.0f} ps")
                if lane_skews[worst_lane] > LANE_SKEW_PS:
                    problems.append(f"{mode} {corner} {clock}: skew {lane_skews[worst_lane]:.1f} ps in {worst_lane}, "
                                    f"over {LANE_SKEW_PS:.0f} ps")
        if previous is not None and summary == previous:
            print(f"{mode}: the clock paths time as in {args.modes[0]}")
        previous = summary

    print(f"{'mode':6} {'corner':6} {'clock':9} {'top':>6} {'lanes':>6} {'min_ps':>9} {'insert_ps':>9} {'skew_ps':>9}  "
          f"{'worst lane':18} {'lane_skew_ps':>12}")
    for mode, corner, clock, top, lanes, low, insertion, skew, lane, lane_skew in rows:
        print(f"{mode:6} {corner:6} {clock:9} {top:6d} {lanes:6d} {low:9.1f} {insertion:9.1f} {skew:9.1f}  {lane:18} {lane_skew:12.1f}")
    print(f"limits: insertion {INSERTION_PS:.0f} ps, skew {BLOCK_SKEW_PS:.0f} ps block-wide and {LANE_SKEW_PS:.0f} ps in a lane")
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("mode\tcorner\tclock\ttop_sinks\tlane_sinks\tmin_ps\tinsertion_ps\tskew_ps\tworst_lane\tlane_skew_ps\n")
            for row in rows:
                handle.write("\t".join(f"{value:.1f}" if isinstance(value, float) else str(value) for value in row) + "\n")
    if provisional:
        print("note: these parasitics are the check's own, not sign-off's, which the final run reads once sign-off has run on this layout")
    if not problems:
        print("insertion and skew: pass")
    return fail(problems)


if __name__ == "__main__":
    guard(main)
