#!/usr/bin/env python3
import argparse
import os
import re

from lane_def import CheckError, fail, main_guard, read_cells, read_def, read_tcl_settings

UTILIZATION_PCT = 58.0
# the outline is frozen from the first synthesis; later RTL may move the figure this far
UTILIZATION_TOLERANCE_PCT = 0.5
ASPECT = 2.0
TOP_LAYER = "M6"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
# positions along the pin edge, as shares of the die width
REQUEST_EAST_END = 0.5
COVERAGE_WEST_END = 0.85
CLOCK_BAND = (0.45, 0.55)
SCAN_ENABLE_FANOUT = 64
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")


class Netlist:
    def __init__(self, design, cells):
        self.components = design["components"]
        self.cells = cells
        self.net_of = {}
        self.pins_of = {}
        for net, connections in design["nets"].items():
            self.pins_of[net] = connections
            for owner, pin in connections:
                self.net_of[(owner, pin)] = net

    def direction(self, owner, pin):
        if owner == "PIN":
            return None
        return self.cells[self.components[owner]["master"]]["pins"].get(pin)

    def loads(self, net):
        return [(owner, pin) for owner, pin in self.pins_of.get(net, []) if self.direction(owner, pin) == "INPUT"]

    def driver(self, net):
        for owner, pin in self.pins_of.get(net, []):
            if owner != "PIN" and self.direction(owner, pin) == "OUTPUT":
                return owner, pin
        return None

    def master(self, owner):
        return self.components[owner]["master"]

    def output_net(self, owner):
        for pin, direction in self.cells[self.master(owner)]["pins"].items():
            if direction == "OUTPUT" and (owner, pin) in self.net_of:
                return self.net_of[(owner, pin)]
        return None

    def through_buffers(self, net, wanted):
        """Loads named `wanted` reached from a net through buffers and inverters, and the ports."""
        found, ports, seen, nets = [], [], set(), [net]
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for owner, pin in self.pins_of.get(net, []):
                if owner == "PIN":
                    ports.append(pin)
                elif self.direction(owner, pin) == "INPUT":
                    if pin == wanted:
                        found.append(owner)
                    elif PASS_THROUGH.match(self.master(owner)):
                        output = self.output_net(owner)
                        if output:
                            nets.append(output)
        return found, ports

    def clock_port(self, owner):
        net = self.net_of.get((owner, "CLK"))
        for _ in range(32):
            if net is None:
                break
            ports = [pin for name, pin in self.pins_of[net] if name == "PIN"]
            if ports:
                return ports[0]
            source = self.driver(net)
            if source is None:
                break
            inputs = [pin for pin, direction in self.cells[self.master(source[0])]["pins"].items()
                      if direction == "INPUT" and (source[0], pin) in self.net_of]
            pin = "CLK" if "CLK" in inputs else inputs[0]
            net = self.net_of[(source[0], pin)]
        raise CheckError(f"no clock port reaches {owner}")

    def source_registers(self, owner):
        """Registers whose outputs reach the D pin of a register through logic alone."""
        found, seen, nets = set(), set(), [self.net_of.get((owner, "D"))]
        while nets:
            net = nets.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            source = self.driver(net)
            if source is None:
                continue
            if self.master(source[0]).startswith(("SDF", "DFF")):
                found.add(source[0])
                continue
            for pin, direction in self.cells[self.master(source[0])]["pins"].items():
                if direction == "INPUT":
                    nets.append(self.net_of.get((source[0], pin)))
        return found


def check_outline(design, settings, floorplan, problems):
    x1, y1, x2, y2 = design["die"]
    width, height = x2 - x1, y2 - y1
    print(f"outline {width:.3f} x {height:.3f} um")
    if abs(width / height - ASPECT) > 0.01 * ASPECT:
        problems.append(f"the outline is {width / height:.3f}:1, not {ASPECT:.0f}:1")
    for size, grid, what in ((width, float(settings["width_grid"]), "width"), (height, float(settings["height_grid"]), "height")):
        if abs(size / grid - round(size / grid)) > 1e-6:
            problems.append(f"the {what} {size:.3f} um is off the {grid} um grid")
    synthesized = float(floorplan["synth_utilization_pct"])
    print(f"utilization of the synthesized cells {synthesized:.2f}%")
    if abs(synthesized - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        problems.append(f"the outline holds the synthesized cells at {synthesized:.2f}%, not {UTILIZATION_PCT:.0f}%")


def check_placed_utilization(design, cells, settings, problems):
    rows = sorted(design["rows"], key=lambda row: row["y"])
    row_height = rows[1]["y"] - rows[0]["y"]
    core_area = sum(row["sites"] * row["step"] for row in rows) * row_height
    area = sum(cells[cell["master"]]["width"] * cells[cell["master"]]["height"] for cell in design["components"].values())
    placed = 100.0 * area / core_area
    print(f"placed utilization, scan, buffers and taps in, {placed:.2f}%")
    density = float(settings["place_density"]) * 100.0
    if placed > density:
        problems.append(f"placed utilization {placed:.2f}% is over the placement density {density:.0f}%")


def check_keepout(design, cells, settings, problems):
    rows = sorted(design["rows"], key=lambda row: row["y"])
    bottom = rows[0]["y"]
    top = bottom + int(settings["pin_keepout_rows"]) * (rows[1]["y"] - rows[0]["y"])
    strips = [block for block in design["blockages"] if block["y1"] >= bottom - 1e-6 and block["y2"] <= top + 1e-6]
    if not strips:
        problems.append("the pin-edge keep-out is missing")
        return
    if any(block["density"] < 100.0 or block["soft"] for block in strips):
        problems.append("the pin-edge keep-out is not a hard blockage")
    covered = sum(block["x2"] - block["x1"] for block in strips) / (rows[0]["sites"] * rows[0]["step"])
    inside = [name for name, cell in design["components"].items()
              if cell["y"] is not None and cell["status"] != "FIXED" and bottom - 1e-6 <= cell["y"] < top - 1e-6]
    print(f"pin-edge keep-out: {len(strips)} blockages over {settings['pin_keepout_rows']} rows, "
          f"{100.0 * covered / int(settings['pin_keepout_rows']):.1f}% of their length, {len(inside)} cells inside")
    if inside:
        problems.append(f"{len(inside)} cells stand in the pin-edge keep-out, such as {inside[0]}")


def check_pins(design, settings, problems):
    x1, y1, x2, y2 = design["die"]
    width = x2 - x1
    layer = settings["pin_layer"]
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            layers = {shape["layer"] for shape in pin["shapes"]}
            if layers != {TOP_LAYER}:
                problems.append(f"supply pin {name} is on {sorted(layers)}, not {TOP_LAYER}")
            continue
        if len(pin["shapes"]) != 1:
            problems.append(f"pin {name} has {len(pin['shapes'])} shapes")
            continue
        shape = pin["shapes"][0]
        if shape["layer"] != layer:
            problems.append(f"pin {name} is on {shape['layer']}, not {layer}")
        if abs(shape["y1"] - y1) > 1e-6:
            problems.append(f"pin {name} is not on the south edge")
        share = ((shape["x1"] + shape["x2"]) / 2 - x1) / width
        if name.startswith("eval_") and share > REQUEST_EAST_END:
            problems.append(f"request pin {name} lies at {share:.3f} of the width, east of the west half")
        elif name.startswith("cov") and share < COVERAGE_WEST_END:
            problems.append(f"coverage pin {name} lies at {share:.3f} of the width, west of the east end")
        elif name in ("clk", "ring_clk") and not CLOCK_BAND[0] <= share <= CLOCK_BAND[1]:
            problems.append(f"clock pin {name} lies at {share:.3f} of the width, away from the middle")
        elif not name.startswith(("eval_", "cov")) and not REQUEST_EAST_END - 0.05 <= share <= COVERAGE_WEST_END:
            problems.append(f"pin {name} lies at {share:.3f} of the width, outside the middle of the edge")
    supplies = [name for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    if sorted(supplies) != ["VDD", "VSS"]:
        problems.append(f"supply pins are {supplies}, not VDD and VSS")
    print(f"pins: {len(design['pins']) - len(supplies)} signal pins on {layer} along the south edge, supplies on {TOP_LAYER}")


def check_layers(settings, problems):
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        if LAYERS.index(high) > LAYERS.index(TOP_LAYER):
            problems.append(f"{key} {settings[key]} reaches above {TOP_LAYER}")
    if LAYERS.index(settings["pin_layer"]) > LAYERS.index(TOP_LAYER):
        problems.append(f"pin layer {settings['pin_layer']} is above {TOP_LAYER}")
    print(f"routing layers: signals {settings['signal_layers']}, clocks {settings['clock_layers']}")


def check_chains(netlist, settings, problems):
    chains = re.findall(r"\{(\S+) (\S+) (\S+)\}", settings["scan_chains"])
    registers = {name for name, cell in netlist.components.items() if cell["master"].startswith(("SDF", "DFF"))}
    plain = sorted(name for name in registers if not netlist.components[name]["master"].startswith("SDFH"))
    if plain:
        problems.append(f"{len(plain)} registers have no scan flop, such as {plain[0]}")
    on_chains = set()
    lengths = {}
    for scan_in, scan_out, clock in chains:
        net = netlist.net_of.get(("PIN", scan_in))
        order, end = [], None
        while net is not None:
            found, ports = netlist.through_buffers(net, "SI")
            if scan_out in ports and not found:
                end = scan_out
                break
            if len(found) != 1:
                problems.append(f"chain {scan_in}: after {len(order)} registers a net reaches {len(found)} scan inputs")
                break
            register = found[0]
            if register in order:
                problems.append(f"chain {scan_in} loops at {register}")
                break
            order.append(register)
            net = netlist.net_of.get((register, "QN"))
        if end != scan_out:
            problems.append(f"chain {scan_in} does not end at {scan_out}")
            continue
        clocks = {netlist.clock_port(register) for register in order}
        if clocks != {clock}:
            problems.append(f"chain {scan_in} runs on {sorted(clocks)}, not {clock} alone")
        foreign = {netlist.clock_port(source) for source in netlist.source_registers(order[-1])} - {clock}
        if foreign:
            problems.append(f"chain {scan_in} ends on {order[-1]}, which takes data from {sorted(foreign)}")
        overlap = on_chains & set(order)
        if overlap:
            problems.append(f"chain {scan_in} shares {len(overlap)} registers with another chain")
        on_chains |= set(order)
        lengths.setdefault(clock, []).append(len(order))
        print(f"chain {scan_in} to {scan_out}: {len(order)} registers on {clock}, inverting at each")
    missing = registers - on_chains
    if missing:
        problems.append(f"{len(missing)} registers are on no chain, such as {sorted(missing)[0]}")
    for clock, counts in lengths.items():
        if max(counts) - min(counts) > 1:
            problems.append(f"the chains on {clock} are unbalanced: {counts}")


def check_scan_enable(netlist, problems):
    port_net = netlist.net_of.get(("PIN", "scan_en"))
    if port_net is None:
        problems.append("scan_en drives nothing")
        return
    enables = [(owner, pin) for (owner, pin) in netlist.net_of if pin == "SE" and netlist.master(owner).startswith(("SDFH", "ICG"))]
    found, _ = netlist.through_buffers(port_net, "SE")
    worst, seen, nets = 0, set(), [port_net]
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        loads = netlist.loads(net)
        worst = max(worst, len(loads))
        for owner, pin in loads:
            if PASS_THROUGH.match(netlist.master(owner)):
                nets.append(netlist.output_net(owner))
    print(f"scan_en tree: {len(seen)} nets, the largest with {worst} loads, {len(found)} of {len(enables)} scan enables")
    if len(found) != len(enables):
        problems.append(f"scan_en reaches {len(found)} of {len(enables)} scan enables through buffers")
    if worst > SCAN_ENABLE_FANOUT:
        problems.append(f"a net of the scan_en tree has {worst} loads, over {SCAN_ENABLE_FANOUT}")


def main():
    parser = argparse.ArgumentParser(
        description=(
            "Holds the placed lane and the flow's settings to the floorplan and scan targets: outline "
            "and utilization, the pin-edge keep-out, pin sides, routing layers, the scan chains and "
            "the scan enable tree."
        )
    )
    parser.add_argument("placed", help="DEF after detailed placement")
    parser.add_argument("--settings", default="flow/lane/settings.tcl")
    parser.add_argument("--floorplan", required=True, help="floorplan.txt of the floorplan stage")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    args = parser.parse_args()
    if not args.platform:
        raise CheckError("PLATFORM_DIR is not set")

    settings = read_tcl_settings(args.settings)
    floorplan = dict(line.split() for line in open(args.floorplan) if line.strip())
    cells = read_cells(args.platform)
    design = read_def(args.placed)
    unknown = {cell["master"] for cell in design["components"].values()} - set(cells)
    if unknown:
        raise CheckError(f"cells without a LEF: {sorted(unknown)}")
    netlist = Netlist(design, cells)

    problems = []
    check_outline(design, settings, floorplan, problems)
    check_placed_utilization(design, cells, settings, problems)
    check_keepout(design, cells, settings, problems)
    check_pins(design, settings, problems)
    check_layers(settings, problems)
    check_chains(netlist, settings, problems)
    check_scan_enable(netlist, problems)
    if not problems:
        print("floorplan and scan: pass")
    return fail(problems)


if __name__ == "__main__":
    main_guard(main)
