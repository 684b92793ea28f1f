#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re

from lane_def import CheckError, fail
from own_check import guard

CORNERS = ("ss", "ff")
SIDES = {"setup": "max", "hold": "min"}


def worst_paths(path, count):
    """Start, end and slack of the first paths of a path report."""
    with open(path) as handle:
        text = handle.read()
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack", block, re.M)
        if not end or not slack:
            raise CheckError(f"{path}: a path without endpoint or slack")
        paths.append((float(slack.group(1)), start, end.group(1)))
    if not paths and "No paths found" not in text:
        raise CheckError(f"{path} holds no path and does not say that none was found")
    # the report lists each path group in turn
    return sorted(paths)[:count]


def main():
    parser = argparse.ArgumentParser(
        description=(
            "Setup and hold across the hierarchy from the flat run (the top's netlist with every lane instance's "
            "netlist, each with its own parasitics): WNS and TNS at SS and FF in each mode, and the worst paths "
            "through lane boundaries. Every path starts and ends at a register or memory; port budgets count from "
            "one level's mean clock arrival and are judged by sign-off at each level."
        )
    )
    parser.add_argument("folder", help="the flat run's folder")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--paths", type=int, default=3)
    args = parser.parse_args()

    problems = []
    provisional = False
    print(f"{'mode':6} {'corner':6} {'check':6} {'wns_ps':>9} {'tns_ps':>11} {'unannotated':>11}")
    details = []
    for mode in args.modes:
        for corner in CORNERS:
            folder = os.path.join(args.folder, mode, corner)
            stamp = os.path.join(folder, "inputs.json")
            if not os.path.exists(stamp):
                raise CheckError(f"no flat run of mode {mode} at corner {corner} in {args.folder}")
            inputs = json.load(open(stamp))
            if mode == args.modes[0] and corner == CORNERS[0]:
                for level in ("lane", "top"):
                    print(f"inputs, {level}: {inputs[level]['source']}")
            provisional |= inputs["lane"]["provisional"] or inputs["top"]["provisional"]
            with open(os.path.join(folder, "annotation.tsv")) as handle:
                annotation = {row["corner"]: row for row in csv.DictReader(handle, delimiter="\t")}
            with open(os.path.join(folder, "slack.tsv")) as handle:
                slack = {(row["corner"], row["check"]): row for row in csv.DictReader(handle, delimiter="\t")}
            if corner not in annotation:
                raise CheckError(f"{folder}: no annotation figure for corner {corner}")
            unannotated = int(annotation[corner]["unannotated_loaded"])
            if unannotated:
                problems.append(f"{mode} {corner}: {unannotated} loaded nets lack parasitics, such as {annotation[corner]['example']}")
            for check, side in SIDES.items():
                row = slack.get((corner, check))
                if row is None:
                    raise CheckError(f"{folder}: no {check} slack")
                wns, tns = float(row["wns_ps"]), float(row["tns_ps"])
                print(f"{mode:6} {corner:6} {check:6} {wns:9.1f} {tns:11.1f} {unannotated:11d}")
                if wns < 0:
                    problems.append(f"{mode} {corner} {check}: WNS {wns:.1f} ps, TNS {tns:.1f} ps")
                boundary = worst_paths(os.path.join(folder, f"boundary.{side}.txt"), args.paths)
                details.append((mode, corner, check, boundary))
    print("worst paths through lane boundaries")
    for mode, corner, check, paths in details:
        for value, start, end in paths:
            print(f"  {mode:6} {corner:3} {check:6} {value:9.1f}  {start} -> {end}")
        if not paths:
            print(f"  {mode:6} {corner:3} {check:6} none")
    if provisional:
        print("note: these parasitics are the check's own, not sign-off's, which the final run reads once sign-off has run on this layout")
    if not problems:
        print("flat timing: pass")
    return fail(problems)


if __name__ == "__main__":
    guard(main)
