#!/usr/bin/env python3
import argparse
import csv
import os
import re

from lane_def import CheckError, main_guard, read_def, read_tcl_settings, unescape

CORE_MARGIN = 0.54
NEAR = 0.005


def read_voltages(path):
    nodes = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            nodes.append({
                "instance": unescape(row["Instance"]),
                "x": float(row["X location"]),
                "y": float(row["Y location"]),
                "volts": float(row["Voltage"]),
            })
    return nodes


def read_currents(path):
    resistors = []
    with open(path) as handle:
        reader = csv.reader(handle)
        next(reader)
        for row in reader:
            resistors.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6])))
    return resistors


def read_analysis(path):
    """Supply voltage and power of every instance, as sign-off's IR script sets them."""
    text = open(path).read()
    volts = float(re.search(r'set ::so::volts "([^"]+)"', text).group(1))
    watts = re.search(r"set ::so::watts \[list (.*?)\]\n", text, re.S).group(1)
    pairs = re.findall(r'"((?:[^"\\]|\\.)*)" "([-0-9.eE+]+)"', watts)
    return volts, {unescape(name): float(value) for name, value in pairs}


def read_straps(path, net):
    """Centres of a net's M5 and M6 straps and its M2 rails, in um."""
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S).group(0)
    body = re.search(rf"^\s*- {net} .*?;\s*$", section, re.M | re.S).group(0)
    straps = {"M5": set(), "M6": set(), "M2": set()}
    widths = {}
    for layer, width, x1, y1, x2, y2 in re.findall(r"(M[256]) (\d+) \+ SHAPE (?:STRIPE|FOLLOWPIN) \( (\d+) (\d+) \) \( (\d+) (\d+) \)", body):
        if int(width) == 0:
            continue
        widths[layer] = int(width) / units
        straps[layer].add(int(x1) / units if layer == "M5" else int(y1) / units)
    return {layer: sorted(values) for layer, values in straps.items()}, widths


def placed_straps(start, end, width, spacing, pitch, offset, index, rule):
    """Strap centres that the grid generator lays from the core's lower-left, net index 0 first.

    rule "inside" keeps a strap that lies wholly in the core, "centre" one whose centre does.
    """
    centres = []
    centre = start + offset + index * (width + spacing)
    while True:
        reach = centre + width / 2 if rule == "inside" else centre
        if reach > end + 1e-6:
            return centres
        centres.append(round(centre, 3))
        centre += pitch


def strap_setting(text):
    words = text.split()
    values = {words[i].lstrip("-"): float(words[i + 1]) for i in range(0, len(words), 2)}
    return values["width"], values["spacing"], values["pitch"], values["offset"]


def neighbours(values, point):
    below = [value for value in values if value <= point]
    above = [value for value in values if value > point]
    return (below[-1] if below else None), (above[0] if above else None)


def report(arguments):
    signoff = arguments.signoff
    net = arguments.net
    nodes = read_voltages(os.path.join(signoff, "ir", f"{net}.voltage.csv"))
    resistors = read_currents(os.path.join(signoff, "ir", f"{net}.current.csv"))
    volts, watts = read_analysis(os.path.join(signoff, "ir", f"{net}.tcl"))
    design = read_def(os.path.join(signoff, "layout", "final.def"))
    straps, widths = read_straps(os.path.join(signoff, "layout", "final.def"), net)
    components = design["components"]
    amps = {name: power / volts for name, power in watts.items()}
    drop = (lambda node: volts - node["volts"]) if arguments.power else (lambda node: node["volts"])

    # worst spots, each at least 3 um from a worse one
    print(f"{net}: {len(nodes)} instance nodes, {sum(amps.values()) * 1e3:.2f} mA at {volts} V")
    print("worst spots (node, drop, and the largest cell within 1.5 um on its rail):")
    spots = []
    for node in sorted(nodes, key=drop, reverse=True):
        if all(abs(node["x"] - spot["x"]) + abs(node["y"] - spot["y"]) > 3.0 for spot in spots):
            spots.append(node)
            beside = [other for other in nodes if abs(other["y"] - node["y"]) < NEAR and abs(other["x"] - node["x"]) <= 1.5]
            largest = max(beside, key=lambda other: amps.get(other["instance"], 0.0))
            print(f"  x {node['x']:7.3f} y {node['y']:7.3f} {drop(node) * 1e3:6.3f} mV {drop(node) / volts * 100:6.3f}%  "
                  f"{largest['instance']} ({components[largest['instance']]['master']}, "
                  f"{amps.get(largest['instance'], 0.0) * 1e6:.1f} uA)")
        if len(spots) == 8:
            break
    worst = spots[0]

    # grid around the worst node
    left, right = neighbours(straps["M5"], worst["x"])
    lower, upper = neighbours(straps["M6"], worst["y"])
    near_strap = min((value for value in (left, right) if value is not None), key=lambda value: abs(value - worst["x"]))
    near_pin = min((value for value in (lower, upper) if value is not None), key=lambda value: abs(value - worst["y"]))
    print(f"\n{net} grid: {len(straps['M5'])} M5 straps ({widths['M5']} um) from x {straps['M5'][0]} to {straps['M5'][-1]}, "
          f"{len(straps['M6'])} M6 pins ({widths['M6']} um) at y {', '.join(str(value) for value in straps['M6'])}, "
          f"{len(straps['M2'])} M2 rails ({widths['M2']} um)")
    print(f"worst node on the rail at y {worst['y']}: M5 straps at x {left} ({worst['x'] - left:.2f} um west) "
          f"and {right} ({right - worst['x']:.2f} um east); M6 pins at y {lower} ({worst['y'] - lower:.2f} um below) "
          f"and {upper} ({upper - worst['y']:.2f} um above)")

    # drop beside the nearer strap, rail by rail from the pin to the worst node's rail
    print(f"\ndrop on the rails beside the strap at x {near_strap} (instance nodes within 0.5 um):")
    step = 1 if worst["y"] > near_pin else -1
    rails = [value for value in straps["M2"] if min(near_pin, worst["y"]) - NEAR <= value <= max(near_pin, worst["y"]) + NEAR]
    for rail in sorted(rails, reverse=step < 0):
        beside = [node for node in nodes if abs(node["y"] - rail) < NEAR and abs(node["x"] - near_strap) < 0.5]
        if beside:
            print(f"  y {rail:7.3f}: {min(drop(node) for node in beside) * 1e3:6.3f} mV")
    on_rail = sorted((node for node in nodes if abs(node["y"] - worst["y"]) < NEAR and left <= node["x"] <= right), key=lambda node: node["x"])
    print(f"along the rail at y {worst['y']} from x {left} to {right} (every fourth node):")
    print("  " + " ".join(f"{node['x']:.2f}:{drop(node) * 1e3:.2f}" for node in on_rail[::4]))

    # currents through the strap, its vias and its pins
    def stack_current(x, y):
        return sum(resistor[6] for resistor in resistors
                   if resistor[0] == "M4" and resistor[3] == "M5" and abs(resistor[1] - x) < NEAR and abs(resistor[2] - y) < NEAR)

    stacks = [resistor[6] for resistor in resistors if resistor[0] == "M4" and resistor[3] == "M5"]
    pin_vias = [resistor for resistor in resistors if resistor[0] == "M5" and resistor[3] == "M6"]
    print(f"\nM2 to M5 via stacks: {len(stacks)}, mean {sum(stacks) / len(stacks) * 1e6:.1f} uA, largest {max(stacks) * 1e6:.1f} uA")
    for strap in (left, right):
        print(f"  stack at x {strap}, y {worst['y']}: {stack_current(strap, worst['y']) * 1e6:.1f} uA")
    print(f"M5 to M6 vias: {len(pin_vias)}, mean {sum(via[6] for via in pin_vias) / len(pin_vias) * 1e6:.1f} uA, "
          f"largest {max(via[6] for via in pin_vias) * 1e6:.1f} uA")
    for strap in (left, right):
        for pin in (lower, upper):
            found = [via[6] for via in pin_vias if abs(via[1] - strap) < NEAR and abs(via[2] - pin) < NEAR]
            print(f"  via at x {strap}, y {pin}: {sum(found) * 1e6:.1f} uA")
    segments = sorted((resistor for resistor in resistors
                       if resistor[0] == "M5" and resistor[3] == "M5" and abs(resistor[1] - near_strap) < NEAR
                       and min(near_pin, worst["y"]) - NEAR <= min(resistor[2], resistor[5]) <= max(near_pin, worst["y"]) + NEAR),
                      key=lambda resistor: resistor[2])
    print(f"M5 strap at x {near_strap}, segment currents (uA) from y {min(near_pin, worst['y'])} to {max(near_pin, worst['y'])}:")
    print("  " + " ".join(f"{resistor[6] * 1e6:.0f}" for resistor in segments))

    # cells on the worst node's rail between the two straps
    print(f"\ncells on the rail at y {worst['y']} between x {left} and {right} (rows above and below):")
    total = 0.0
    for node in sorted(on_rail, key=lambda node: -amps.get(node["instance"], 0.0)):
        current = amps.get(node["instance"], 0.0)
        total += current
        if current >= 2e-6:
            print(f"  {node['instance']:<36} {components[node['instance']]['master']:<22} x {node['x']:7.3f} "
                  f"{current * 1e6:6.1f} uA {drop(node) * 1e3:6.3f} mV")
    print(f"  all {len(on_rail)} cells: {total * 1e6:.1f} uA")

    # every rail segment between two straps, by current
    segments = {}
    for node in nodes:
        rail = min(straps["M2"], key=lambda value: abs(value - node["y"]))
        west, east = neighbours(straps["M5"], node["x"])
        key = (rail, west, east)
        entry = segments.setdefault(key, {"amps": 0.0, "drop": 0.0, "top": ("", 0.0)})
        current = amps.get(node["instance"], 0.0)
        entry["amps"] += current
        entry["drop"] = max(entry["drop"], drop(node))
        if current > entry["top"][1]:
            entry["top"] = (node["instance"], current)
    ranked = sorted(segments.items(), key=lambda item: -item[1]["amps"])
    mean = sum(entry["amps"] for entry in segments.values()) / len(segments)
    print(f"\nrail segments between straps: {len(segments)}, mean {mean * 1e6:.1f} uA; the largest:")
    for (rail, west, east), entry in ranked[:8]:
        print(f"  y {rail:7.3f} x {west} to {east}: {entry['amps'] * 1e6:6.1f} uA, worst drop {entry['drop'] * 1e3:.3f} mV, "
              f"largest cell {entry['top'][0]} ({components[entry['top'][0]]['master']}, {entry['top'][1] * 1e6:.1f} uA)")
    by_drop = sorted(segments.items(), key=lambda item: -item[1]["drop"])
    rank = [key for key, _ in ranked].index(by_drop[0][0]) + 1
    print(f"the worst node's segment is number {rank} by current of {len(segments)}")

    # both outlines under the flow's grid settings
    settings = read_tcl_settings(arguments.settings)
    current_outline = [float(value) for value in settings["outline"].split()]
    index = 0 if not arguments.power else 1
    print("\nstraps placed by the grid settings (net index %d), by the rule that a strap lies wholly in the core "
          "or that its centre does:" % index)
    for label, (width, height) in (("current", current_outline), ("earlier", arguments.earlier)):
        core = (CORE_MARGIN, CORE_MARGIN, width - CORE_MARGIN, height - CORE_MARGIN)
        for layer, setting, start, end in (("M5", settings["m5_strap"], core[0], core[2]), ("M6", settings["m6_strap"], core[1], core[3])):
            strap_width, spacing, pitch, offset = strap_setting(setting)
            for rule in ("inside", "centre"):
                centres = placed_straps(start, end, strap_width, spacing, pitch, offset, index, rule)
                if label == "current" and [round(value, 3) for value in straps[layer]] != centres:
                    raise CheckError(f"the {rule} rule does not give the layout's {net} {layer} straps")
                print(f"  {label} {width:.3f} x {height:.3f}, {layer}, {rule:<6}: {len(centres)} from {centres[0]} to {centres[-1]}, "
                      f"{centres[0] - start:.3f} um and {end - centres[-1]:.3f} um from the core edges")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Where a lane's worst static drop lies and what feeds it.")
    parser.add_argument("--signoff", required=True, help="sign-off's folder of the lane")
    parser.add_argument("--net", default="VSS")
    parser.add_argument("--power", action="store_true", help="the net is a supply, so the drop is counted from the supply")
    parser.add_argument("--settings", default="flow/lane/settings.tcl")
    parser.add_argument("--earlier", type=lambda text: [float(value) for value in text.split("x")], default=[120.960, 60.480],
                        help="an earlier outline, width x height in um")
    return report(parser.parse_args())


if __name__ == "__main__":
    main_guard(main)
