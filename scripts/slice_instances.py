#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re

from check_slices import LEAST_SHARE_PCT, LIMIT_UM, SLICE_UNITS
from lane_def import CheckError, fail, read_cells, read_def
from own_check import declared_count, guard

LANE = "rast_lane"
# the DEF names of the two orientations that the plan allows: R0 in the north row, MX in the south
ORIENTATIONS = {"N": "R0", "FS": "MX"}
EPSILON_UM = 0.0005


def read_lane_lef(path):
    """Size and pin rectangles of the lane's abstract."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    macro = re.search(rf"^MACRO {LANE}\s*$(.*?)^END {LANE}\s*$", text, re.M | re.S)
    if not macro:
        raise CheckError(f"{path} has no MACRO {LANE}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        raise CheckError(f"{path} gives no SIZE for {LANE}")
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
    if origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
        raise CheckError(f"{path} gives {LANE} an origin off 0 0, which this check does not read")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", pin):
            continue
        rects = [tuple(float(value) for value in rect) for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin)]
        if len(rects) != 1:
            raise CheckError(f"{path}: pin {name} has {len(rects)} rectangles")
        pins[name] = rects[0]
    if not pins:
        raise CheckError(f"{path} gives {LANE} no signal pin")
    return float(size.group(1)), float(size.group(2)), pins


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def to_top(instance, box, height):
    """Lower-left corner in top coordinates of a box given in the lane's own coordinates."""
    x1, y1, x2, y2 = box
    if instance["orient"] == "N":
        return instance["x"] + x1, instance["y"] + y1
    return instance["x"] + x1, instance["y"] + height - y2


def main():
    parser = argparse.ArgumentParser(
        description=(
            "The slice-column placement in every lane instance of the top. The lane is one layout, so each "
            "instance carries the lane's placement: the check reads the lane's sites and its final or placed "
            "DEF, the lane's abstract and the top's DEF; it holds each instance to R0 or MX on its row's side "
            "of the band, its footprint to the lane's size inside the die and apart from the others, and the "
            "abstract's pins to the lane layout's; it then carries every site and every scripted register into "
            "top coordinates for each instance and holds each register within 1 um of its site there."
        )
    )
    parser.add_argument("sites", help="slice_sites.tsv of the slice placement")
    parser.add_argument("lane", help="the lane's final or placed DEF")
    parser.add_argument("lef", help="the lane's abstract")
    parser.add_argument("top", help="the top's final or placed DEF")
    parser.add_argument("--floorplan", required=True, help="floorplan.txt of the top's floorplan stage")
    parser.add_argument("--lanes", type=int, default=16)
    parser.add_argument("--table", help="per-instance distances written here")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    args = parser.parse_args()
    if not args.platform:
        raise CheckError("PLATFORM_DIR is not set")
    print(f"inputs: {args.sites}, {args.lane}, {args.lef}, {args.top}")

    problems = []
    cells = read_cells(args.platform)
    try:
        with open(args.sites) as handle:
            sites = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        raise CheckError(f"cannot read {args.sites}: {error}")
    if not sites:
        raise CheckError(f"{args.sites} lists no site")
    for column in ("instance", "unit", "x_um", "y_um"):
        if column not in sites[0]:
            raise CheckError(f"{args.sites} has no column {column}")

    # the lane layout and its abstract
    lane = read_def(args.lane)
    if len(lane["components"]) != declared_count(args.lane, "COMPONENTS"):
        raise CheckError(f"{args.lane} holds fewer components than it declares")
    lx1, ly1, lx2, ly2 = lane["die"]
    width, height = lx2 - lx1, ly2 - ly1
    lef_width, lef_height, lef_pins = read_lane_lef(args.lef)
    if abs(lef_width - width) > EPSILON_UM or abs(lef_height - height) > EPSILON_UM:
        problems.append(f"the abstract is {lef_width} x {lef_height} um and the lane layout {width:.3f} x {height:.3f} um")
    layout_pins = {name: pin for name, pin in lane["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    if set(layout_pins) != set(lef_pins):
        problems.append(f"the abstract and the lane layout differ in pins: {sorted(set(layout_pins) ^ set(lef_pins))[:4]}")
    moved = []
    for name in set(layout_pins) & set(lef_pins):
        shape = layout_pins[name]["shapes"][0]
        rect = (shape["x1"] - lx1, shape["y1"] - ly1, shape["x2"] - lx1, shape["y2"] - ly1)
        if max(abs(a - b) for a, b in zip(rect, lef_pins[name])) > EPSILON_UM:
            moved.append(name)
    if moved:
        problems.append(f"{len(moved)} pins of the abstract lie elsewhere in the lane layout, such as {sorted(moved)[0]}")
    print(f"lane {width:.3f} x {height:.3f} um, {len(lef_pins)} signal pins, abstract and layout agree"
          if not moved and abs(lef_width - width) <= EPSILON_UM else "lane abstract and layout disagree")

    # scripted registers in the lane's own coordinates
    registers = []
    for site in sites:
        name = site["instance"].replace("\\", "")
        if site["unit"] not in SLICE_UNITS or not name.startswith(site["unit"] + "."):
            problems.append(f"{name} is no register of {', '.join(SLICE_UNITS)}")
            continue
        cell = lane["components"].get(name)
        if cell is None or cell["x"] is None:
            problems.append(f"{name} is missing or unplaced in the lane layout")
            continue
        size = cells.get(cell["master"])
        if size is None:
            raise CheckError(f"{cell['master']} of {name} has no LEF size")
        w, h = size["width"], size["height"]
        placed = (cell["x"] - lx1, cell["y"] - ly1, cell["x"] - lx1 + w, cell["y"] - ly1 + h)
        wanted = (float(site["x_um"]) - lx1, float(site["y_um"]) - ly1, float(site["x_um"]) - lx1 + w, float(site["y_um"]) - ly1 + h)
        registers.append((name, placed, wanted))
    flops = [cell for cell in lane["components"].values() if cell["master"].startswith(("SDF", "DFF"))]
    share = 100.0 * len(sites) / len(flops) if flops else 0.0
    print(f"scripted registers {len(sites)} of {len(flops)} flip-flops ({share:.1f}%)")
    if share < LEAST_SHARE_PCT:
        problems.append(f"scripted registers are {share:.1f}% of the flip-flops, under {LEAST_SHARE_PCT:.0f}%")

    # lane instances of the top
    top = read_def(args.top)
    if len(top["components"]) != declared_count(args.top, "COMPONENTS"):
        raise CheckError(f"{args.top} holds fewer components than it declares")
    with open(args.floorplan) as handle:
        floorplan = dict(line.split() for line in handle if line.strip())
    band_bottom, band_top = float(floorplan["band_bottom_um"]), float(floorplan["band_top_um"])
    instances = {name: cell for name, cell in top["components"].items() if cell["master"] == LANE}
    if len(instances) != args.lanes:
        problems.append(f"the top holds {len(instances)} instances of {LANE}, not {args.lanes}")
    tx1, ty1, tx2, ty2 = top["die"]
    footprints = {}
    for name, instance in sorted(instances.items(), key=lambda item: natural(item[0])):
        if instance["x"] is None:
            problems.append(f"{name} is not placed")
            continue
        if instance["orient"] not in ORIENTATIONS:
            problems.append(f"{name} stands in {instance['orient']}, neither R0 nor MX")
            continue
        x1, y1, x2, y2 = instance["x"], instance["y"], instance["x"] + width, instance["y"] + height
        footprints[name] = (x1, y1, x2, y2)
        if x1 < tx1 - EPSILON_UM or y1 < ty1 - EPSILON_UM or x2 > tx2 + EPSILON_UM or y2 > ty2 + EPSILON_UM:
            problems.append(f"{name} reaches outside the die")
        # north lanes face the band with their pin edge at the bottom, south lanes at the top
        if instance["orient"] == "N" and y1 < band_top - EPSILON_UM:
            problems.append(f"{name} is in R0 but lies below the band's top at {band_top} um")
        if instance["orient"] == "FS" and y2 > band_bottom + EPSILON_UM:
            problems.append(f"{name} is in MX but reaches above the band's bottom at {band_bottom} um")
        for pin, rect in lef_pins.items():
            px, py = to_top(instance, rect, height)
            edge = y1 if instance["orient"] == "N" else y2
            if min(abs(py - edge), abs(py + rect[3] - rect[1] - edge)) > EPSILON_UM:
                problems.append(f"{name}/{pin} is not on the instance's edge toward the band")
                break
    names = sorted(footprints, key=natural)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = footprints[first], footprints[second]
            if a[0] < b[2] - EPSILON_UM and b[0] < a[2] - EPSILON_UM and a[1] < b[3] - EPSILON_UM and b[1] < a[3] - EPSILON_UM:
                problems.append(f"{first} and {second} overlap")

    # sites and registers in top coordinates
    table = open(args.table, "w") if args.table else None
    if table:
        table.write("lane\torient\tregister\tsite_x_um\tsite_y_um\tplaced_x_um\tplaced_y_um\tdistance_um\n")
    print(f"{'instance':22} {'orient':6} {'x_um':>9} {'y_um':>9} {'registers':>9} {'worst_um':>9} {'over':>5}")
    worst_all = 0.0
    for name in names:
        instance = instances[name]
        x1, y1, x2, y2 = footprints[name]
        worst = 0.0
        over = outside = 0
        for register, placed, wanted in registers:
            px, py = to_top(instance, placed, height)
            sx, sy = to_top(instance, wanted, height)
            distance = math.hypot(px - sx, py - sy)
            worst = max(worst, distance)
            if distance > LIMIT_UM:
                over += 1
            w, h = placed[2] - placed[0], placed[3] - placed[1]
            if px < x1 - EPSILON_UM or py < y1 - EPSILON_UM or px + w > x2 + EPSILON_UM or py + h > y2 + EPSILON_UM:
                outside += 1
            if table:
                table.write(f"{name}\t{ORIENTATIONS[instance['orient']]}\t{register}\t{sx:.3f}\t{sy:.3f}\t{px:.3f}\t{py:.3f}\t{distance:.3f}\n")
        worst_all = max(worst_all, worst)
        print(f"{name:22} {ORIENTATIONS[instance['orient']]:6} {x1:9.3f} {y1:9.3f} {len(registers):9d} {worst:9.3f} {over:5d}")
        if over:
            problems.append(f"{name}: {over} scripted registers lie over {LIMIT_UM} um from their sites")
        if outside:
            problems.append(f"{name}: {outside} scripted registers fall outside the instance's footprint")
    if table:
        table.close()
    print(f"largest distance from a site in any instance {worst_all:.3f} um, limit {LIMIT_UM} um")
    if not problems:
        print(f"slice columns in {len(names)} lane instances: pass")
    return fail(problems)


if __name__ == "__main__":
    guard(main)
