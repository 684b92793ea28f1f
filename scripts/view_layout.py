#!/usr/bin/env python3
import argparse
import re

from lane_def import CheckError
from own_check import guard

# statements of a LEF pin that carry no shape and are not compared
PIN_IGNORED = {"ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA",
               "ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR",
               "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY"}
MACRO_IGNORED = {"SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE", "FIXEDMASK"}
# a pin's placement turns its shapes; each entry maps (x, y) to the placed offsets
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def statements(text):
    """The LEF's statements, each a list of words, with comments taken out."""
    text = re.sub(r"#[^\n]*", "", text)
    found = []
    for line in re.split(r";|\n", text):
        words = line.split()
        if words:
            found.append(words)
    return found


def read_lef(path, design, units):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    macro = None
    pin = None
    in_port = False
    layer = None
    in_obs = False
    macros = 0
    lef_units = None
    words_list = statements(text)
    index = 0
    while index < len(words_list):
        words = words_list[index]
        index += 1
        head = words[0]
        if in_obs:
            if head == "END" and len(words) == 1:
                in_obs = False
            continue
        if macro is None:
            if head == "MACRO":
                macros += 1
                if words[1] != design:
                    raise CheckError(f"{path} holds macro {words[1]}, not {design}")
                macro = {"origin": (0.0, 0.0), "foreign": None, "size": None, "class": None, "pins": {}}
            elif head == "DATABASE" and len(words) == 3 and words[1] == "MICRONS":
                lef_units = int(words[2])
            elif head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "END", "NAMESCASESENSITIVE"):
                if head == "END" and len(words) == 2 and words[1] not in ("UNITS", "LIBRARY"):
                    raise CheckError(f"{path}: cannot read END {words[1]} outside a macro")
            else:
                raise CheckError(f"{path}: cannot read the statement {' '.join(words)}")
            continue
        if pin is None:
            if head == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif head == "FOREIGN":
                macro["foreign"] = (words[1], float(words[2]) if len(words) > 2 else 0.0, float(words[3]) if len(words) > 3 else 0.0)
            elif head == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif head == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
            elif head == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": set()}
                if pin["name"] in macro["pins"]:
                    raise CheckError(f"{path}: pin {pin['name']} stands twice")
            elif head == "OBS":
                in_obs = True
            elif head == "END" and len(words) == 2 and words[1] == design:
                macro["done"] = True
                break
            elif head in MACRO_IGNORED:
                pass
            else:
                raise CheckError(f"{path}: cannot read the macro statement {' '.join(words)}")
            continue
        if in_port:
            if head == "END" and len(words) == 1:
                in_port = False
                layer = None
            elif head == "LAYER":
                layer = words[1]
            elif head == "RECT":
                values = [word for word in words[1:] if word not in ("MASK",)]
                if words[1] == "MASK":
                    values = words[3:]
                if layer is None or len(values) != 4:
                    raise CheckError(f"{path}: pin {pin['name']} has a rectangle {' '.join(words)} that the check does not read")
                pin["shapes"].add((layer,) + normal(values, units, path))
            else:
                raise CheckError(f"{path}: pin {pin['name']} has the port statement {' '.join(words)}, which the check does not read")
            continue
        if head == "DIRECTION":
            pin["direction"] = words[1]
        elif head == "USE":
            pin["use"] = words[1]
        elif head == "SHAPE":
            pin["shape"] = words[1]
        elif head == "PORT":
            in_port = True
        elif head == "END" and len(words) == 2 and words[1] == pin["name"]:
            macro["pins"][pin["name"]] = pin
            pin = None
        elif head in PIN_IGNORED:
            pass
        else:
            raise CheckError(f"{path}: pin {pin['name']} has the statement {' '.join(words)}, which the check does not read")
    if macros != 1 or macro is None or not macro.get("done"):
        raise CheckError(f"{path} does not hold the whole macro {design}")
    if lef_units is not None and units % lef_units and lef_units % units:
        raise CheckError(f"{path} counts {lef_units} units a micron against the DEF's {units}")
    if macro["size"] is None:
        raise CheckError(f"{path} gives no SIZE")
    return macro


def normal(values, units, path):
    """A rectangle in database units, lower left first; a corner off the database grid fails."""
    numbers = []
    for value in values:
        scaled = float(value) * units
        if abs(scaled - round(scaled)) > 1e-6:
            raise CheckError(f"{path}: {value} is off the grid of {units} units a micron")
        numbers.append(int(round(scaled)))
    x1, y1, x2, y2 = numbers
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def sections(path, names):
    """The header and the named sections of a DEF, read line by line, so that a large layout is not held whole."""
    header = []
    found = {name: [] for name in names}
    current = None
    ended = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped == "END DESIGN":
                ended = True
            if current is None:
                words = stripped.split()
                if words and words[0] in names and len(words) >= 2 and words[1].isdigit():
                    current = words[0]
                    if found[current]:
                        raise CheckError(f"{path} has two {current} sections")
                    found[current].append(stripped)
                    continue
                if words and words[0] in ("UNITS", "DIEAREA", "DESIGN"):
                    header.append(stripped)
                continue
            found[current].append(stripped)
            if stripped == f"END {current}":
                current = None
    if current is not None:
        raise CheckError(f"{path} ends inside its {current} section")
    if not ended:
        raise CheckError(f"{path} has no END DESIGN, so it is cut short")
    return header, found


def items(lines, name, path):
    if not lines:
        raise CheckError(f"{path} has no {name} section")
    count = int(lines[0].split()[1])
    text = " ".join(lines[1:-1])
    found = [item.strip() for item in text.split(";") if item.strip()]
    if len(found) != count:
        raise CheckError(f"{path}: the {name} section declares {count} items and holds {len(found)}")
    return found


def read_def(path, design):
    header, found = sections(path, ("PINS", "SPECIALNETS"))
    text = "\n".join(header)
    if not re.search(rf"^DESIGN {re.escape(design)}\s*;", text, re.M):
        raise CheckError(f"{path} is not a layout of {design}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CheckError(f"{path} has no units or no rectangular DIEAREA")
    units = int(units.group(1))
    die = tuple(int(value) for value in die.groups())

    pins = {}
    for item in items(found["PINS"], "PINS", path):
        words = item.split()
        if words[0] != "-":
            raise CheckError(f"{path}: cannot read the pin {item[:60]}")
        name = words[1].replace("\\", "")
        parts = re.split(r"\+ PORT\b", item)
        head = parts[0]
        ports = parts[1:] if len(parts) > 1 else [head]
        direction = re.search(r"\+ DIRECTION (\S+)", head)
        use = re.search(r"\+ USE (\S+)", head)
        net = re.search(r"\+ NET (\S+)", head)
        shapes = set()
        for port in ports:
            if re.search(r"\+ (POLYGON|VIA)\b", port):
                raise CheckError(f"{path}: pin {name} has a polygon or via, which the check does not read")
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            rectangles = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)? "
                                    r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if len(rectangles) != port.count("+ LAYER"):
                raise CheckError(f"{path}: pin {name} has a LAYER statement that the check does not read")
            if rectangles and not place:
                raise CheckError(f"{path}: pin {name} has shapes but no placement")
            for layer, *corners in rectangles:
                x, y = int(place.group(1)), int(place.group(2))
                turn = TURNS.get(place.group(3))
                if turn is None:
                    raise CheckError(f"{path}: pin {name} stands in {place.group(3)}")
                ax, ay = turn(int(corners[0]), int(corners[1]))
                bx, by = turn(int(corners[2]), int(corners[3]))
                shapes.add((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
        if name in pins:
            raise CheckError(f"{path}: pin {name} stands twice")
        pins[name] = {"direction": direction.group(1) if direction else None, "use": use.group(1) if use else "SIGNAL",
                      "net": net.group(1).replace("\\", "") if net else None, "shapes": shapes}

    wires = {}
    for item in items(found["SPECIALNETS"], "SPECIALNETS", path):
        name = item.split()[1]
        for layer, width, rest in re.findall(r"(?:\+ ROUTED|NEW) (\S+) (\d+)((?:(?!\bNEW\b|\+ ROUTED).)*)", item):
            points = []
            for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", rest):
                last = points[-1] if points else None
                px = last[0] if x == "*" else int(x)
                py = last[1] if y == "*" else int(y)
                points.append((px, py))
            half = int(width) // 2
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                if x1 == x2:
                    wires.setdefault((name, layer), []).append((x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
                elif y1 == y2:
                    wires.setdefault((name, layer), []).append((min(x1, x2), y1 - half, max(x1, x2), y1 + half))
        for layer, *corners in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
            x1, y1, x2, y2 = (int(value) for value in corners)
            wires.setdefault((name, layer), []).append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return {"units": units, "die": die, "pins": pins, "wires": wires}


def covered(shape, rectangles):
    layer, x1, y1, x2, y2 = shape
    return any(a <= x1 and b <= y1 and c >= x2 and d >= y2 for a, b, c, d in rectangles)


def compare(lef_path, def_path, design, show):
    layout = read_def(def_path, design)
    units = layout["units"]
    macro = read_lef(lef_path, design, units)
    problems = []
    x1, y1, x2, y2 = layout["die"]
    size = normal([0, 0, *macro["size"]], units, lef_path)[2:]
    if size != (x2 - x1, y2 - y1):
        problems.append(f"SIZE {macro['size'][0]} BY {macro['size'][1]} against a die of {(x2 - x1) / units} by {(y2 - y1) / units}")
    origin = tuple(int(round(value * units)) for value in macro["origin"])
    if origin != (-x1, -y1):
        problems.append(f"ORIGIN {macro['origin']} does not put the macro's corner at the die's lower left ({x1 / units}, {y1 / units})")
    if macro["class"] != "BLOCK":
        problems.append(f"CLASS {macro['class']}, not BLOCK")
    # the stream keeps the layout's origin, so the GDS cell's origin is the DEF's
    foreign = macro["foreign"]
    if foreign is None or foreign[0] != design or (round(foreign[1] * units), round(foreign[2] * units)) != (x1, y1):
        problems.append(f"FOREIGN {foreign} does not name {design} at the die's lower left")

    # LEF shapes count from the macro's corner, DEF shapes from the layout's origin
    shift_x, shift_y = x1 + origin[0], y1 + origin[1]
    lef_pins, def_pins = macro["pins"], layout["pins"]
    for name in sorted(set(def_pins) - set(lef_pins)):
        problems.append(f"pin {name} is in the layout but not in the abstract")
    for name in sorted(set(lef_pins) - set(def_pins)):
        problems.append(f"pin {name} is in the abstract but not in the layout")
    compared = 0
    worst_offset = 0
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef, layout_pin = lef_pins[name], def_pins[name]
        compared += 1
        if lef["direction"] != layout_pin["direction"]:
            problems.append(f"pin {name} is {lef['direction']} in the abstract and {layout_pin['direction']} in the layout")
        if lef["use"] != layout_pin["use"]:
            problems.append(f"pin {name} has use {lef['use']} in the abstract and {layout_pin['use']} in the layout")
        if not lef["shapes"]:
            problems.append(f"pin {name} has no shape in the abstract")
        placed = {(layer, a + shift_x, b + shift_y, c + shift_x, d + shift_y) for layer, a, b, c, d in lef["shapes"]}
        if placed != layout_pin["shapes"]:
            missing = sorted(layout_pin["shapes"] - placed)
            extra = sorted(placed - layout_pin["shapes"])
            problems.append(f"pin {name}: shapes of the layout missing from the abstract {shapes_text(missing, units)}, "
                            f"shapes of the abstract missing from the layout {shapes_text(extra, units)}")
        if lef["use"] in ("POWER", "GROUND"):
            net = layout_pin["net"] or name
            for shape in sorted(layout_pin["shapes"]):
                if not covered(shape, layout["wires"].get((net, shape[0]), [])):
                    problems.append(f"supply pin {name} has {shapes_text([shape], units)}, which no wire of net {net} covers")
    supplies = sorted(name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND"))
    uses = {lef_pins[name]["use"] for name in supplies}
    if uses != {"POWER", "GROUND"}:
        problems.append(f"the abstract's supply pins {supplies} do not give both power and ground")
    print(f"{design}: outline {size[0] / units} x {size[1] / units} um at ({x1 / units}, {y1 / units}), "
          f"{compared} pins compared, supply pins {', '.join(supplies)} "
          f"({sum(len(lef_pins[name]['shapes']) for name in supplies)} shapes)")
    for problem in problems[:show]:
        print(f"FAIL: {problem}")
    if len(problems) > show:
        print(f"FAIL: {len(problems) - show} more differences")
    if not problems:
        print(f"{design} abstract against its layout: pass")
    return 1 if problems else 0


def shapes_text(shapes, units):
    text = ", ".join(f"{layer} ({a / units} {b / units}) ({c / units} {d / units})" for layer, a, b, c, d in shapes[:2])
    return (text or "none") + (f" and {len(shapes) - 2} more" if len(shapes) > 2 else "")


def main():
    parser = argparse.ArgumentParser(description="Compares a block's LEF abstract with its final DEF.")
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("--design", required=True)
    parser.add_argument("--show", type=int, default=20)
    args = parser.parse_args()
    return compare(args.lef, args.def_file, args.design, args.show)


if __name__ == "__main__":
    guard(main)
