#!/usr/bin/env python3
"""Edits that bring the changed registers' fan-in cones of a new netlist into a routed database.

usage: eco_cones.py OLD_SYNTH NEW_SYNTH --tcl EDITS.tcl --report CHANGES.tsv [--prefix eco1]
"""
import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
BUFFER = re.compile(r"^(BUFx\d+f?|HB\dxp67)_ASAP7_75t_\w+$")
REGISTER = re.compile(r"^(DFF|SDF|ICG)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


class EcoError(Exception):
    pass


def unescape(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise EcoError(f"{path}: {error}")
        match = re.search(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
        if not match:
            raise EcoError(f"{path}: no module")
        body = match.group(3)
        self.path = path
        self.inputs = set()
        for kind, names in re.findall(r"^\s*(input|output)\s+(?:\[[^]]*\]\s*)?([^;]+);", body, re.M):
            if kind == "input":
                self.inputs.update(name.strip() for name in names.split(","))
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        statements = [line for line in re.split(r";\s*\n", body)]
        for statement in statements:
            statement = statement.strip()
            if not statement or statement.startswith(("wire", "input", "output", "assign")):
                if statement.startswith("assign"):
                    raise EcoError(f"{path}: assign statements are not read: {statement[:60]}")
                continue
            head = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not head:
                raise EcoError(f"{path}: cannot read {statement[:80]!r}")
            cell, name, connections = head.group(1), unescape(head.group(2)), head.group(3)
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                net = net.strip()
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = net
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                if not net:
                    continue
                if self.is_output(name, pin):
                    if net in self.driver:
                        raise EcoError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        # a macro or a lane drives every net on its pins that nothing else drives
        for name, cell in self.cells.items():
            if self.is_box(name):
                for pin, net in self.pins[name].items():
                    if net and net not in self.driver and not self.is_input(net) and not net.startswith("1'b"):
                        self.driver[net] = (name, pin)
        if not self.cells:
            raise EcoError(f"{path}: no cells")

    def is_input(self, net):
        return net.split("[")[0] in self.inputs

    def is_box(self, name):
        return "_ASAP7_75t_" not in self.cells[name]

    def is_register(self, name):
        return not self.is_box(name) and REGISTER.match(self.cells[name]) is not None

    def is_output(self, name, pin):
        return not self.is_box(name) and pin in OUTPUT_PINS

    def is_gate(self, name):
        return not self.is_box(name) and not self.is_register(name)

    def registers(self):
        return [name for name in self.cells if self.is_register(name)]


def unused_signature(netlist, net, memo, depth=0):
    """Structure of the logic that drives a net, up to registers, boxes and ports, buffers skipped."""
    if net in memo:
        return memo[net]
    if depth > 400:
        raise EcoError(f"{netlist.path}: logic deeper than 400 gates at {net}")
    if net.startswith("1'b"):
        result = ("const", net)
    elif netlist.is_input(net):
        result = ("port", net)
    elif net not in netlist.driver:
        raise EcoError(f"{netlist.path}: net {net} has no driver")
    else:
        name, pin = netlist.driver[net]
        cell = netlist.cells[name]
        if not netlist.is_gate(name):
            result = ("leaf", name, pin)
        elif BUFFER.match(cell):
            (source,) = [value for key, value in netlist.pins[name].items() if key not in OUTPUT_PINS]
            result = signature(netlist, source, memo, depth + 1)
        else:
            inputs = tuple(sorted((key, signature(netlist, value, memo, depth + 1))
                                  for key, value in netlist.pins[name].items() if key not in OUTPUT_PINS))
            result = (re.sub(r"x\d+p?\d*f?_", "_", cell), pin, inputs)
    memo[net] = hash(result)
    return memo[net]


def data_pins(netlist, name):
    return {pin: net for pin, net in netlist.pins[name].items()
            if not netlist.is_output(name, pin) and pin not in ("CLK", "SE", "SI")}


def changed_registers(old, new):
    """New registers, and the registers whose fan-in cone reads one.

    Synthesis of the patched RTL restructures logic far from the change, so cones are not compared
    gate by gate; the equivalence of the result with the new netlist shows that nothing else
    changed.
    """
    added = sorted(set(new.registers()) - set(old.cells))
    removed = sorted(set(old.registers()) - set(new.registers()))
    if removed:
        raise EcoError(f"registers removed by the change are not handled: {removed[:5]}")
    for name in added:
        if not new.cells[name].startswith("DFF"):
            raise EcoError(f"new register {name} is a {new.cells[name]}: only plain flops are handled")
    changed = [(name, "new") for name in added]
    added_set = set(added)
    for name in sorted(new.registers()):
        if name in added_set:
            continue
        leaves = set()
        for gate in cone(new, data_pins(new, name).values()):
            for pin, net in new.pins[gate].items():
                if not new.is_output(gate, pin) and net in new.driver:
                    leaves.add(new.driver[net][0])
        leaves.update(new.driver[net][0] for net in data_pins(new, name).values() if net in new.driver)
        reads = sorted(leaves & added_set)
        if reads:
            changed.append((name, "reads " + " ".join(reads)))
    return changed


def cone(netlist, nets):
    gates = []
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net.startswith("1'b") or netlist.is_input(net):
            continue
        name, _ = netlist.driver[net]
        if not netlist.is_gate(name) or name in seen:
            continue
        seen.add(name)
        gates.append(name)
        stack.extend(value for key, value in netlist.pins[name].items() if not netlist.is_output(name, key))
    return sorted(gates)


def tcl_name(name):
    if re.search(r"[{}\\]", name):
        raise EcoError(f"name {name} cannot be written in braces")
    return "{" + name + "}"


def write_edits(old, new, changed, path, prefix):
    new_registers = [name for name, why in changed if why == "new"]
    targets = [name for name, _ in changed]
    start_nets = [net for name in targets for net in data_pins(new, name).values()]
    gates = cone(new, start_nets)
    created = set(gates) | set(new_registers)

    # every net that a created cell touches, named in the database by its driver there
    lines = [
        f"# generated by scripts/eco_cones.py from {new.path} against {old.path}",
        "set block [ord::get_db_block]",
        "set db [ord::get_db]",
        f"set eco_prefix {prefix}",
        "set eco_cells {}",
        "set eco_nets {}",
        "set eco_targets {}",
        "set eco_swept {}",
        "",
    ]
    net_var = {}

    def net_ref(net):
        if net in net_var:
            return net_var[net]
        variable = f"eco_net({len(net_var)})"
        net_var[net] = variable
        if net.startswith("1'b"):
            raise EcoError(f"constant {net} on a created cell: synthesis left a constant pin")
        if new.is_input(net):
            lines.append(f"set {variable} [eco_port_net {tcl_name(net)}]")
            return variable
        name, pin = new.driver[net]
        if name in created:
            lines.append(f"set {variable} [odb::dbNet_create $block ${{eco_prefix}}_net_{len(net_var)}]")
            lines.append(f"lappend eco_nets ${variable}")
        else:
            lines.append(f"set {variable} [eco_leaf_net {tcl_name(name)} {pin}]")
        return variable

    for number, name in enumerate(gates + new_registers):
        cell = new.cells[name]
        instance = f"${{eco_prefix}}_cell_{number}" if name in gates else tcl_name(name)
        lines.append(f"set inst [eco_create {cell} {instance}]")
        for pin, net in sorted(new.pins[name].items()):
            if not net:
                continue
            if pin == "CLK" and name in new_registers:
                lines.append(f"eco_clock $inst {tcl_name(net)} {{{' '.join(tcl_name(r) for r in sibling_registers(old, new, name))}}}")
                continue
            lines.append(f"[$inst findITerm {pin}] connect ${net_ref(net)}")
        lines.append("")

    for name, why in changed:
        if why == "new":
            continue
        for pin, net in sorted(data_pins(new, name).items()):
            lines.append(f"eco_reconnect {tcl_name(name)} {pin} ${net_ref(net)}")
    lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    # nets that the created cells touch, with one clock net for each new register
    return gates, len(net_var) + len(new_registers)


def sibling_registers(old, new, name):
    clock = new.pins[name]["CLK"]
    return sorted(other for other in new.registers()
                  if other != name and other in old.cells and new.pins[other].get("CLK") == clock)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco1")
    args = parser.parse_args()
    try:
        old = Netlist(args.old)
        new = Netlist(args.new)
        changed = changed_registers(old, new)
        if not changed:
            raise EcoError("no register changed: nothing to bring in")
        gates, nets = write_edits(old, new, changed, args.tcl, args.prefix)
    except EcoError as error:
        print(f"FAIL: eco cones: {error}")
        return 1
    with open(args.report, "w") as handle:
        handle.write("register\tchange\n")
        for name, why in changed:
            handle.write(f"{name}\t{why}\n")
        handle.write(f"# cells\t{len(gates) + sum(1 for _, why in changed if why == 'new')}\n")
        handle.write(f"# gates\t{len(gates)}\n")
        handle.write(f"# nets\t{nets}\n")
    for name, why in changed:
        print(f"changed {name}: {why}")
    print(f"eco cones: {len(changed)} registers, {len(gates)} gates in their cones, {nets} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
