import glob
import os
import re
import sys


class CheckError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_cells(platform):
    """Size and pin directions of every cell of the kit's LEF files."""
    files = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    if not files:
        raise CheckError(f"no cell LEF under {platform}/lef")
    cells = {}
    for path in files:
        macro = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"width": 0.0, "height": 0.0, "pins": {}}
                cells[words[1]] = macro
            elif words[0] == "SIZE" and macro is not None:
                macro["width"], macro["height"] = float(words[1]), float(words[3])
            elif words[0] == "PIN" and macro is not None:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return cells


def _section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise CheckError(f"the DEF has no {name} section")
    return [item.strip() for item in match.group(1).split(";") if item.strip()]


def read_def(path):
    """Die, rows, components, pins, blockages and nets of a DEF."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(value) / units for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) (\S+) DO (\d+) BY 1 STEP (\S+)", text, re.M):
        x, y = float(match.group(1)) / units, float(match.group(2)) / units
        rows.append({"x": x, "y": y, "orient": match.group(3), "sites": int(match.group(4)), "step": float(match.group(5)) / units})

    components = {}
    for item in _section(text, "COMPONENTS"):
        words = item.split()
        entry = {"master": words[2], "status": None, "x": None, "y": None}
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", item)
        if placed:
            entry.update(status=placed.group(1), x=float(placed.group(2)) / units, y=float(placed.group(3)) / units, orient=placed.group(4))
        components[unescape(words[1])] = entry

    pins = {}
    for item in _section(text, "PINS"):
        words = item.split()
        name = unescape(words[1])
        use = re.search(r"\+ USE (\S+)", item)
        shapes = []
        for port in item.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (\S+) (\S+) \) (\S+)", port)
            if not place:
                continue
            px, py = float(place.group(1)), float(place.group(2))
            if place.group(3) != "N":
                raise CheckError(f"pin {name} stands in {place.group(3)}, which the checks do not read")
            for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", port):
                shapes.append({
                    "layer": layer,
                    "x1": (px + float(x1)) / units, "y1": (py + float(y1)) / units,
                    "x2": (px + float(x2)) / units, "y2": (py + float(y2)) / units,
                })
        direction = re.search(r"\+ DIRECTION (\S+)", item)
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "direction": direction.group(1) if direction else None, "shapes": shapes}

    blockages = []
    if re.search(r"^BLOCKAGES", text, re.M):
        for item in _section(text, "BLOCKAGES"):
            if "PLACEMENT" not in item:
                continue
            density = re.search(r"\+ PARTIAL (\S+)", item)
            for x1, y1, x2, y2 in re.findall(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", item):
                blockages.append({
                    "x1": float(x1) / units, "y1": float(y1) / units, "x2": float(x2) / units, "y2": float(y2) / units,
                    "density": float(density.group(1)) if density else 100.0,
                    "soft": "+ SOFT" in item,
                })

    nets = {}
    for item in _section(text, "NETS"):
        words = item.split()
        connections = []
        for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0]):
            connections.append((unescape(owner), unescape(pin)))
        nets[unescape(words[1])] = connections

    return {"die": die, "rows": rows, "components": components, "pins": pins, "blockages": blockages, "nets": nets}


def read_tcl_settings(path):
    """The plain 'set name value' lines of a settings script, with braces taken off."""
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set (\w+) (\{(?:[^{}]|\{[^{}]*\})*\}|\S+)", text, re.M):
        value = match.group(2)
        settings[match.group(1)] = value[1:-1] if value.startswith("{") else value
    return settings


def fail(messages):
    for message in messages:
        print(f"FAIL: {message}")
    return 1 if messages else 0


def main_guard(function):
    try:
        sys.exit(function())
    except CheckError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
