#!/usr/bin/env python3
"""Cells that a threshold swap changed, by unit and by move, as a reStructuredText table."""
import argparse
import collections
import re
import sys

MOVE = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def unit(name, depth):
    parts = name.replace("\\", "").split(".")
    if len(parts) == 1:
        return "(no unit in the name: repair and port buffers, flattened logic)"
    return ".".join(re.sub(r"\[[0-9]+\]", "[*]", part) for part in parts[:depth])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("swaps", help="the swap stage's eco2_swaps.tsv")
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels that name a unit")
    args = parser.parse_args()
    table = collections.defaultdict(collections.Counter)
    moves = set()
    with open(args.swaps) as swaps:
        if swaps.readline().rstrip("\n").split("\t") != ["instance", "start", "end"]:
            sys.exit(f"ERROR: {args.swaps}: unexpected header")
        for number, line in enumerate(swaps, 2):
            fields = line.rstrip("\n").split("\t")
            start = MOVE.search(fields[1]) if len(fields) == 3 else None
            end = MOVE.search(fields[2]) if len(fields) == 3 else None
            if not start or not end:
                sys.exit(f"ERROR: {args.swaps}:{number}: cannot read {line.strip()!r}")
            move = f"{start.group(1)} to {end.group(1)}"
            moves.add(move)
            table[unit(fields[0], args.depth)][move] += 1
    if not table:
        sys.exit(f"ERROR: {args.swaps}: no swaps")
    moves = sorted(moves)
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Unit\n" + "".join(f"     - {move}\n" for move in moves) + "     - All")
    total = collections.Counter()
    for name in sorted(table):
        total.update(table[name])
        print(f"   * - ``{name}``\n" + "".join(f"     - {table[name][move]:,}\n" for move in moves)
              + f"     - {sum(table[name].values()):,}")
    print("   * - All\n" + "".join(f"     - {total[move]:,}\n" for move in moves) + f"     - {sum(total.values()):,}")


if __name__ == "__main__":
    main()
