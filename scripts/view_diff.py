#!/usr/bin/env python3
"""Arc by arc difference between two releases' timing views of one block, at fixed points of each table."""
import argparse
import collections
import sys

from lane_def import CheckError
from view_timing import CLASSES, lookup, view_arcs

# clock slew, data slew, output load (ps, ps, fF)
POINTS = [(20.0, 20.0, 2.88), (80.0, 80.0, 11.52)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="view with {corner} for the corner")
    parser.add_argument("after", help="view with {corner} for the corner")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    args = parser.parse_args()
    for corner in args.corners:
        before, _ = view_arcs(args.before.replace("{corner}", corner), args.cell)
        after, _ = view_arcs(args.after.replace("{corner}", corner), args.cell)
        if set(before) != set(after):
            raise CheckError(f"{corner}: the views differ in their arcs ({len(set(before) ^ set(after))} not in both)")
        worst = collections.defaultdict(lambda: (0.0, None))
        for key in before:
            for point in POINTS:
                change = lookup(after[key], key, point) - lookup(before[key], key, point)
                if abs(change) > abs(worst[key[0]][0]):
                    worst[key[0]] = (change, key)
        for kind in CLASSES:
            change, key = worst[kind]
            where = f"{key[2]} ({key[4]}, {key[3]})" if key else "no change"
            print(f"{corner} {CLASSES[kind]:24s} {len([k for k in before if k[0] == kind]):5d} arcs, largest change {change:+7.2f} ps at {where}")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(1)
