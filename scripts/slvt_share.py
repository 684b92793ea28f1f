#!/usr/bin/env python3
import argparse
import re

from lane_def import CheckError, fail, read_def
from own_check import declared_count, guard

LIMIT_PCT = 32.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
MACROS = {"rast_lane", "fakeram_256x128", "fakeregfile_128x64"}
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def layout_stage(path):
    with open(path) as handle:
        text = handle.read()
    nets = text.find("\nNETS ")
    if nets < 0:
        raise CheckError(f"{path} has no NETS section")
    return "routed" if re.search(r"\+ ROUTED|\bNEW M\d", text[nets:]) else "placed"


def count_level(level, path):
    design = read_def(path)
    if len(design["components"]) != declared_count(path, "COMPONENTS"):
        raise CheckError(f"{level}: {path} declares {declared_count(path, 'COMPONENTS')} components and holds {len(design['components'])}")
    counts = {flavor: 0 for flavor in FLAVORS}
    physical = macros = 0
    for name, cell in design["components"].items():
        master = cell["master"]
        if master in MACROS:
            macros += 1
            continue
        match = STANDARD.search(master)
        if not match:
            raise CheckError(f"{level}: {name} is of {master}, which is no ASAP7 standard cell or known macro")
        if PHYSICAL.match(master):
            physical += 1
            continue
        counts[match.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        raise CheckError(f"{level}: {path} holds no standard cell")
    return counts, total, physical, macros


def main():
    parser = argparse.ArgumentParser(
        description=(
            "SLVT share of the standard cells of each level, from its DEF: cells whose master ends in _SL "
            "over all standard cells, taps, fill and decap left out, clock-tree and repair buffers in, "
            "macros and lane instances not counted at the level that holds them."
        )
    )
    parser.add_argument("levels", nargs="+", metavar="LEVEL=DEF")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    problems = []
    print(f"{'level':10} {'layout':7} {'cells':>7} {'RVT':>7} {'LVT':>7} {'SLVT':>7} {'slvt_pct':>9}  def")
    for entry in args.levels:
        level, separator, path = entry.partition("=")
        if not separator or not path:
            raise CheckError(f"'{entry}' is not LEVEL=DEF")
        stage = layout_stage(path)
        counts, total, physical, macros = count_level(level, path)
        share = 100.0 * counts["SL"] / total
        print(f"{level:10} {stage:7} {total:7d} {counts['R']:7d} {counts['L']:7d} {counts['SL']:7d} {share:9.2f}  {path}")
        print(f"{'':10} left out: {physical} taps and fill, {macros} macros and lane instances")
        if share > args.limit:
            problems.append(f"{level}: SLVT share {share:.2f}% is over {args.limit:.0f}%")
    if not problems:
        print(f"slvt share: pass, every level at most {args.limit:.0f}%")
    return fail(problems)


if __name__ == "__main__":
    guard(main)
