#!/usr/bin/env python3
"""Edits that bring the fan-in cones of named registers of a new netlist into a routed database.

usage: eco_named_cones.py OLD_SYNTH NEW_SYNTH --changed REGISTER [--changed ...] --tcl EDITS.tcl
       --report CHANGES.tsv [--prefix eco3]

For a patch that changes the next state of existing registers and adds none. The registers are
named from the patch, since synthesis restructures logic far from the change.
"""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cones import EcoError, Netlist, write_edits  # noqa: E402


def register_name(netlist, name):
    """The netlist's register of an RTL name, whatever suffix synthesis gave it."""
    found = [cell for cell in netlist.registers() if cell == name or cell.startswith(name + "$")]
    if len(found) != 1:
        raise EcoError(f"{len(found)} registers of {netlist.path} match {name}")
    return found[0]


def rename(netlist, name, to):
    """Give a register of the new netlist the name that the routed database knows it by."""
    netlist.cells[to] = netlist.cells.pop(name)
    netlist.pins[to] = netlist.pins.pop(name)
    for net, (driver, pin) in list(netlist.driver.items()):
        if driver == name:
            netlist.driver[net] = (to, pin)
    for net, loads in netlist.loads.items():
        netlist.loads[net] = [(to if load == name else load, pin) for load, pin in loads]


def named_registers(old, new, names):
    changed = []
    for name in names:
        register = register_name(old, name)
        synthesized = register_name(new, name)
        # the suffix tells how synthesis mapped the register, which the patch may change
        if synthesized != register:
            rename(new, synthesized, register)
        changed.append((register, "named"))
    added = sorted(set(new.registers()) - set(old.cells))
    if added:
        raise EcoError(f"the new netlist adds registers, which this script does not bring in: {added[:5]}")
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--changed", action="append", required=True, metavar="REGISTER")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco3")
    args = parser.parse_args()
    try:
        old = Netlist(args.old)
        new = Netlist(args.new)
        changed = named_registers(old, new, args.changed)
        gates, nets = write_edits(old, new, changed, args.tcl, args.prefix)
    except EcoError as error:
        print(f"FAIL: eco cones: {error}")
        return 1
    with open(args.report, "w") as handle:
        handle.write("register\tchange\n")
        for name, why in changed:
            handle.write(f"{name}\t{why}\n")
        handle.write(f"# cells\t{len(gates)}\n")
        handle.write(f"# gates\t{len(gates)}\n")
        handle.write(f"# nets\t{nets}\n")
    print(f"eco cones: {len(changed)} registers, {len(gates)} gates in their cones, {nets} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
