#!/usr/bin/env python3
import argparse
import csv
import math

from lane_def import CheckError, fail, main_guard, read_def

SLICE_UNITS = ("u_step", "u_point", "u_cordic")
LIMIT_UM = 1.0
LEAST_SHARE_PCT = 60.0


def main():
    parser = argparse.ArgumentParser(
        description=(
            "Holds the placed lane to its slice columns: every scripted register within 1 um of its "
            "site, and the slice registers at least 60% of the lane's flip-flops."
        )
    )
    parser.add_argument("sites", help="slice_sites.tsv of the slice placement")
    parser.add_argument("placed", help="DEF after detailed placement")
    args = parser.parse_args()

    try:
        with open(args.sites) as handle:
            sites = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        raise CheckError(f"cannot read {args.sites}: {error}")
    if not sites:
        raise CheckError(f"{args.sites} lists no site")
    design = read_def(args.placed)
    components = design["components"]

    problems = []
    worst = 0.0
    for site in sites:
        name = site["instance"].replace("\\", "")
        if site["unit"] not in SLICE_UNITS or not name.startswith(site["unit"] + "."):
            problems.append(f"{name} is no register of {', '.join(SLICE_UNITS)}")
            continue
        if name not in components or components[name]["x"] is None:
            problems.append(f"{name} is missing or unplaced in the layout")
            continue
        cell = components[name]
        distance = math.hypot(cell["x"] - float(site["x_um"]), cell["y"] - float(site["y_um"]))
        worst = max(worst, distance)
        if distance > LIMIT_UM:
            problems.append(f"{name} lies {distance:.3f} um from its site")

    flops = [name for name, cell in components.items() if cell["master"].startswith(("SDF", "DFF"))]
    share = 100.0 * len(sites) / len(flops) if flops else 0.0
    by_unit = {unit: sum(site["unit"] == unit for site in sites) for unit in SLICE_UNITS}
    print(f"slice registers {len(sites)} of {len(flops)} flip-flops ({share:.1f}%): "
          + ", ".join(f"{unit} {count}" for unit, count in by_unit.items()))
    print(f"largest distance from a site {worst:.3f} um")
    if share < LEAST_SHARE_PCT:
        problems.append(f"slice registers are {share:.1f}% of the flip-flops, under {LEAST_SHARE_PCT:.0f}%")
    if not problems:
        print("slice columns: pass")
    return fail(problems)


if __name__ == "__main__":
    main_guard(main)
