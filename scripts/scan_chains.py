#!/usr/bin/env python3
import argparse
import csv
import re
from collections import Counter

from lane_def import CheckError, fail
from own_check import guard

LANE = "rast_lane"
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)


def clean(name):
    return name.strip().lstrip("\\")


def read_netlist(path, module):
    """Instances of one module of a flat gate netlist, with the net on each pin, and its assigns."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    match = re.search(rf"^module {module}\b(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path} has no module {module}")
    body = match.group(1)
    body = body[body.index(");") + 2:]
    instances = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net.startswith("{"):
                # a bus pin joined bit by bit, most significant first
                bits = [clean(bit) for bit in net.strip("{} \n").split(",")]
                for position, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - position}]"] = bit
            else:
                connections[pin] = clean(net)
        instances[clean(name)] = (master, connections)
    if not instances:
        raise CheckError(f"{path}: module {module} holds no instance")
    aliases = {clean(target): clean(source) for target, source in ASSIGN.findall(body)}
    return instances, aliases


def read_report(path):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if not rows or "chain" not in rows[0] or "instance" not in rows[0]:
        raise CheckError(f"{path} is no chain report")
    chains = {}
    for row in rows:
        chains.setdefault(row["chain"], []).append(clean(row["instance"]).replace("\\", ""))
    return chains


def trace(instances, aliases, start, end, lane_chains, level):
    """Walk one chain from its input port to its output port: registers, inverters and lanes passed."""
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, master, pin))
    for target, source in aliases.items():
        loads.setdefault(source, []).append(("assign", "assign", target))
    registers, inverters, lanes, length = [], 0, [], 0
    net, seen = start, set()
    while True:
        if net in seen:
            raise CheckError(f"{level} chain {start} loops at net {net}")
        seen.add(net)
        # the next scan input, through buffers and inverters; other loads of the net are functional
        terminals, search = [], [(net, 0)]
        while search:
            here, inverted = search.pop()
            for name, master, pin in loads.get(here, []):
                if master == "assign":
                    if pin == end:
                        terminals.append((None, "end", None, inverted))
                    else:
                        search.append((pin, inverted))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    terminals.append((instances[name][1].get("QN"), "register", name, inverted))
                elif master == LANE and pin.startswith("scan_in"):
                    index = re.search(r"\[(\d+)\]", pin).group(1)
                    terminals.append((instances[name][1].get(f"scan_out[{index}]"), "lane", (name, index), inverted))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A" and instances[name][1].get("Y"):
                    search.append((instances[name][1]["Y"], inverted + bool(INVERTER.match(master))))
            if here == end and here != net:
                terminals.append((None, "end", None, inverted))
        if net == end:
            terminals.append((None, "end", None, 0))
        if len(terminals) != 1:
            raise CheckError(f"{level} chain {start}: net {net} reaches {len(terminals)} scan inputs after {length} registers")
        net, kind, what, inverted = terminals[0]
        inverters += inverted
        if kind == "end":
            break
        if net is None:
            raise CheckError(f"{level} chain {start}: {what} has no scan output connected")
        if kind == "register":
            registers.append(what)
            length += 1
        else:
            lane, index = what
            if index not in lane_chains:
                raise CheckError(f"{level} chain {start} enters {lane} at scan_in[{index}], which the lane report lacks")
            lanes.append(f"{lane}:{index}")
            length += lane_chains[index]["length"]
            inverters += lane_chains[index]["inverters"]
    return registers, inverters, lanes, length


def main():
    parser = argparse.ArgumentParser(
        description=(
            "Traces every scan chain of a level through its netlist, holds its registers to the flow's chain "
            "report, and gives each chain's length and the parity of its inversions for the shift simulation; "
            "at the top, a lane's chains count with the lengths of the lane's own trace."
        )
    )
    parser.add_argument("netlist")
    parser.add_argument("--module", required=True)
    parser.add_argument("--report", required=True, help="the flow's scan_chains.tsv of this level")
    parser.add_argument("--lane-netlist")
    parser.add_argument("--lane-report")
    parser.add_argument("--plusargs", required=True, help="chain lengths and parities for the testbench")
    args = parser.parse_args()
    print(f"inputs: {args.netlist}, {args.report}" + (f", {args.lane_netlist}, {args.lane_report}" if args.lane_netlist else ""))

    lane_chains = {}
    if args.lane_netlist:
        instances, aliases = read_netlist(args.lane_netlist, LANE)
        for chain, registers in read_report(args.lane_report).items():
            index = re.search(r"\[(\d+)\]", chain).group(1)
            traced, inverters, _, length = trace(instances, aliases, chain, f"scan_out[{index}]", {}, LANE)
            if traced != registers:
                raise CheckError(f"{LANE} chain {chain}: the netlist holds {length} registers in another order than the report's {len(registers)}")
            lane_chains[index] = {"length": length, "inverters": inverters}

    problems = []
    instances, aliases = read_netlist(args.netlist, args.module)
    report = read_report(args.report)
    lengths = []
    for chain in sorted(report, key=lambda name: int(re.search(r"\d+", name).group(0))):
        index = re.search(r"\[(\d+)\]", chain).group(1)
        registers, inverters, lanes, length = trace(instances, aliases, chain, f"scan_out[{index}]", lane_chains, args.module)
        if registers != report[chain]:
            problems.append(f"{chain}: the netlist passes {len(registers)} of the level's registers and the report lists {len(report[chain])}")
        # every scan flop gives out QN, so each register inverts as an inverter does
        parity = (length + inverters) % 2
        rows = Counter(lane.split(":")[1] for lane in lanes)
        through = ", ".join(f"{count} lane chains {index}" for index, count in sorted(rows.items()))
        print(f"{chain}: {len(registers)} own registers" + (f", {through}" if lanes else "")
              + f", {length} in all, {inverters} inverters, scan_out {'inverted' if parity else 'true'}")
        lengths.append((int(index), length, parity))
    with open(args.plusargs, "w") as handle:
        handle.write(f"+chains={len(lengths)}\n")
        for index, length, parity in lengths:
            handle.write(f"+length{index}={length}\n+invert{index}={parity}\n")
    return fail(problems)


if __name__ == "__main__":
    guard(main)
