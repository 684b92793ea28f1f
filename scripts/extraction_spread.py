#!/usr/bin/env python3
"""Setup slack at SS with the flow's extraction and timer against sign-off's, endpoint by endpoint."""
import argparse
import sys


def read_flow(path):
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


def read_signoff(path):
    """The worst setup slack of each endpoint in sign-off's timing table, in ps."""
    slacks = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if not line.startswith("slack\tmax\tsetup\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                slack = float(fields[4]) * 1000.0
                endpoint = fields[5]
            except (IndexError, ValueError):
                sys.exit(f"ERROR: {path}:{number}: cannot read {line.strip()!r}")
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        sys.exit(f"ERROR: {path}: no setup slacks")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", help="the flow's endpoint slacks at SS (flow/eco/spread.tcl)")
    parser.add_argument("signoff", help="sign-off's timing table of the same layout, timing/func/SS/sta.tsv")
    parser.add_argument("--below", type=float, default=300.0, help="endpoints under this sign-off slack, ps")
    args = parser.parse_args()
    flow = read_flow(args.flow)
    signoff = read_signoff(args.signoff)
    common = [name for name in flow if name in signoff and signoff[name] < args.below]
    if len(common) < 100:
        sys.exit(f"ERROR: only {len(common)} endpoints under {args.below:.0f} ps in both tables")
    spread = sorted((flow[name] - signoff[name], name) for name in common)
    print(f"endpoints under {args.below:.0f} ps at sign-off {len(common)}: flow minus sign-off from {spread[0][0]:.1f} "
          f"to {spread[-1][0]:.1f} ps, most optimistic at {spread[-1][1]} "
          f"(flow {flow[spread[-1][1]]:.1f}, sign-off {signoff[spread[-1][1]]:.1f})")
    for limit in (100.0, 200.0):
        part = [item for item in spread if signoff[item[1]] < limit]
        if part:
            print(f"  under {limit:.0f} ps: {len(part)} endpoints, from {part[0][0]:.1f} to {part[-1][0]:.1f} ps")
    print(f"worst slack: flow {min(flow.values()):.1f} ps, sign-off {min(signoff.values()):.1f} ps")


if __name__ == "__main__":
    main()
