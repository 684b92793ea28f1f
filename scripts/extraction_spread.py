#!/usr/bin/env python3
"""Setup slack with the flow's extraction against sign-off's, endpoint by endpoint."""
import argparse
import sys


def read(path):
    slacks = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["endpoint", "slack_ps"]:
            sys.exit(f"ERROR: {path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                slacks[fields[0]] = float(fields[1])
            except (IndexError, ValueError):
                sys.exit(f"ERROR: {path}:{number}: cannot read {line.strip()!r}")
    if not slacks:
        sys.exit(f"ERROR: {path}: no endpoints")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow")
    parser.add_argument("signoff")
    parser.add_argument("--below", type=float, default=100.0, help="also report endpoints under this sign-off slack, ps")
    args = parser.parse_args()
    flow = read(args.flow)
    signoff = read(args.signoff)
    common = sorted(set(flow) & set(signoff))
    if len(common) < 0.9 * min(len(flow), len(signoff)):
        sys.exit(f"ERROR: only {len(common)} endpoints in both tables ({len(flow)} and {len(signoff)})")
    spread = [(flow[name] - signoff[name], name) for name in common]
    near = [item for item in spread if signoff[item[1]] < args.below]
    print(f"endpoints {len(common)}: flow minus sign-off from {min(spread)[0]:.1f} to {max(spread)[0]:.1f} ps "
          f"(most optimistic at {max(spread)[1]})")
    if near:
        print(f"endpoints under {args.below:.0f} ps at sign-off {len(near)}: from {min(near)[0]:.1f} to {max(near)[0]:.1f} ps")
    print(f"worst slack: flow {min(flow.values()):.1f} ps, sign-off's extraction {min(signoff.values()):.1f} ps")


if __name__ == "__main__":
    main()
