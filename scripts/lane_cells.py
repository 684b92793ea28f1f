#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

UNITS = ["u_seed", "u_step", "u_point", "u_cordic", "u_profile", "u_ring"]
SLVT_LIMIT_PCT = 32.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF)")


def cell_sizes(platform):
    sizes = {}
    files = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    if not files:
        sys.exit(f"no cell LEF under {platform}")
    for path in files:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def netlist_cells(path):
    """Instance and master pairs of a flat gate netlist (Verilog) or the components of a DEF."""
    cells = []
    text = open(path).read()
    if path.endswith(".def"):
        section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section, re.M):
            cells.append((match.group(1).replace("\\", ""), match.group(2)))
    else:
        body = text[text.index(");", text.index("module ")):]
        for match in re.finditer(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+(\\\S+|\S+)\s*\(", body, re.M):
            cells.append((match.group(2).lstrip("\\"), match.group(1)))
    if not cells:
        sys.exit(f"no cells found in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser(
        description=(
            "Counts the cells of a lane netlist or placed DEF by unit and threshold, and fails on the "
            "SLVT share."
        )
    )
    parser.add_argument("design", help="gate netlist (.v) or placed DEF (.def)")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    args = parser.parse_args()
    if not args.platform:
        sys.exit("PLATFORM_DIR is not set")

    sizes = cell_sizes(args.platform)
    total = area = slvt = 0
    units = {unit: {"cells": 0, "flops": 0, "area": 0.0} for unit in UNITS + ["top"]}
    for name, master in netlist_cells(args.design):
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            sys.exit(f"{master} of {name} has no LEF size")
        unit = name.split(".")[0] if name.split(".")[0] in UNITS else "top"
        total += 1
        area += sizes[master]
        slvt += master.endswith("_SL")
        units[unit]["cells"] += 1
        units[unit]["area"] += sizes[master]
        units[unit]["flops"] += bool(FLOP.match(master))

    flops = sum(unit["flops"] for unit in units.values())
    print(f"{'unit':10} {'cells':>7} {'flops':>6} {'area_um2':>9}")
    for unit, figures in units.items():
        print(f"{unit:10} {figures['cells']:7d} {figures['flops']:6d} {figures['area']:9.1f}")
    print(f"{'lane':10} {total:7d} {flops:6d} {area:9.1f}")
    share = 100.0 * slvt / total
    print(f"slvt_pct {share:.1f}")
    if share > SLVT_LIMIT_PCT:
        print(f"FAIL: SLVT share {share:.1f}% is over {SLVT_LIMIT_PCT:.0f}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
