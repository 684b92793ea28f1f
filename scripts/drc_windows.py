#!/usr/bin/env python3
"""usage: drc_windows.py LAYOUT.gds [RUN_FOLDER...] (sign-off output folders of drc runs on that layout, in draw order)
[--added BEFORE.def AFTER.def] (also count the windows that hold cells placed in AFTER and absent from BEFORE)
[--earlier LIST]... (windows of earlier runs, as written by --save) [--save LIST] (write every run's windows)"""
import argparse
import glob
import hashlib
import json
import math
import os
import re
import sys

import klayout.db as db
import numpy as np

# sign-off's ASAP7 drc splits the die into windows of at most this size, in um
WINDOW_UM = 10

# a cut holds whole shapes out to 0.6 um past its window, so only small shapes tell where it lies
SMALL_UM = 1.0
REACH_UM = 0.6 + SMALL_UM / 2 + 0.1

# the cut also holds the nearest tap cell, which may lie outside the window
HELD_SHARE = 0.95


class CountError(Exception):
    pass


def grid(layout_path):
    layout = db.Layout()
    layout.read(layout_path)
    outline = layout.top_cell().dbbox()
    columns = math.ceil(outline.width() / WINDOW_UM)
    rows = math.ceil(outline.height() / WINDOW_UM)
    xs = np.linspace(outline.left, outline.right, columns + 1)
    ys = np.linspace(outline.bottom, outline.top, rows + 1)
    return layout.top_cell().name, xs, ys


def window_of(path, xs, ys):
    """The grid square (column, row) that the cut in path was made around."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    centers = []
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            if box.width() < SMALL_UM and box.height() < SMALL_UM:
                centers.append((box.center().x, box.center().y))
    if not centers:
        raise CountError(f"{path} holds no shapes")
    points = np.array(centers)
    counts = np.histogram2d(points[:, 0], points[:, 1], (xs, ys))[0]
    densest = np.unravel_index(np.argmax(counts), counts.shape)

    # the cut's window holds nearly every small shape once widened by the margin, and a neighbour does not
    held = {}
    for column in range(max(densest[0] - 1, 0), min(densest[0] + 2, len(xs) - 1)):
        for row in range(max(densest[1] - 1, 0), min(densest[1] + 2, len(ys) - 1)):
            across = (points[:, 0] >= xs[column] - REACH_UM) & (points[:, 0] <= xs[column + 1] + REACH_UM)
            held[column, row] = int((across & (points[:, 1] >= ys[row] - REACH_UM) & (points[:, 1] <= ys[row + 1] + REACH_UM)).sum())
    ranked = sorted(held, key=held.get, reverse=True)
    first, second = held[ranked[0]], held[ranked[1]] if len(ranked) > 1 else 0
    if first < HELD_SHARE * len(points) or second >= HELD_SHARE * len(points):
        raise CountError(f"{path} lies in no one window ({first} and {second} of {len(points)} small shapes)")
    return ranked[0]


# fill is written again by every route, so only logic cells tell where a change lies
FILL_MASTER = re.compile(r"(FILLER|DECAP)")


def placed_cells(path):
    """Each placed logic cell's name and origin in um."""
    cells = {}
    units = None
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                break
        else:
            raise CountError(f"{path} has no COMPONENTS section")
        if not units:
            raise CountError(f"{path} gives no distance units")
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            if match := pattern.match(line):
                if not FILL_MASTER.match(match.group(2)):
                    cells[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units)
        else:
            raise CountError(f"{path} has no END COMPONENTS")
    if not cells:
        raise CountError(f"{path} places no cells")
    return cells


def read_run(folder, top, xs, ys, layout_hash):
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        raise CountError(f"{report_path} is missing")
    with open(report_path) as handle:
        report = json.load(handle)
    drc = report.get("checks", {}).get("drc")
    if not drc:
        raise CountError(f"{report_path} has no drc check")
    if report.get("top") != top:
        raise CountError(f"{report_path} is a run of {report.get('top')}, not {top}")
    layouts = {path: digest for path, digest in report.get("inputs", {}).items() if path.endswith(".gds")}
    if layout_hash not in layouts.values():
        raise CountError(f"{report_path} judged another layout ({', '.join(layouts) or 'no GDS'})")
    total = (len(xs) - 1) * (len(ys) - 1)
    files = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    drawn = total
    for note in drc.get("notes", []):
        if match := re.match(r"the deck ran on (\d+) of the die's (\d+) windows", note):
            drawn, noted_total = int(match.group(1)), int(match.group(2))
            if noted_total != total:
                raise CountError(f"{report_path} gives {noted_total} windows, the layout {total}")
    if len(files) != drawn:
        raise CountError(f"{folder} holds {len(files)} window cuts, the report {drawn}")
    windows = [window_of(path, xs, ys) for path in sorted(files)]
    if len(set(windows)) != len(windows):
        raise CountError(f"{folder} has two cuts in one window")

    # sign-off keeps only markers that touch a checked window, so each one must touch a window found here
    markers_path = os.path.join(folder, "drc", "violations.txt")
    if not os.path.isfile(markers_path):
        raise CountError(f"{markers_path} is missing")
    markers = np.loadtxt(markers_path, usecols=(1, 2, 3, 4), ndmin=2)
    touched = np.zeros(len(markers), bool)
    for column, row in windows:
        across = (markers[:, 2] >= xs[column]) & (markers[:, 0] <= xs[column + 1])
        touched |= across & (markers[:, 3] >= ys[row]) & (markers[:, 1] <= ys[row + 1])
    if not touched.all():
        raise CountError(f"{markers_path} has {int((~touched).sum())} markers outside the windows found")
    return set(windows), drc.get("status", "none"), report.get("verdict", "none"), drc.get("seconds")


def read_list(path, layout_hash, columns, rows):
    """Each run's windows from a file written by --save for the same layout."""
    runs = []
    seen_layout = seen_grid = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "layout" and len(fields) == 2:
                if fields[1] != layout_hash:
                    raise CountError(f"{path} lists the windows of another layout")
                seen_layout = True
            elif fields[0] == "grid" and len(fields) == 3:
                if (int(fields[1]), int(fields[2])) != (columns, rows):
                    raise CountError(f"{path} gives a {fields[1]} x {fields[2]} grid, the layout {columns} x {rows}")
                seen_grid = True
            elif fields[0] == "run" and len(fields) >= 3 and seen_layout and seen_grid:
                windows = set()
                for square in fields[3:]:
                    if not (match := re.fullmatch(r"(\d+),(\d+)", square)):
                        raise CountError(f"{path}:{number}: {square} is no window")
                    column, row = int(match.group(1)), int(match.group(2))
                    if column >= columns or row >= rows:
                        raise CountError(f"{path}:{number}: window {square} lies outside the grid")
                    windows.add((column, row))
                if len(windows) != int(fields[2]) or len(windows) != len(fields) - 3:
                    raise CountError(f"{path}:{number}: {fields[2]} windows stated, {len(fields) - 3} listed, {len(windows)} distinct")
                runs.append((fields[1], windows))
            else:
                raise CountError(f"{path}:{number}: unparsed line")
    if not runs:
        raise CountError(f"{path} lists no run")
    return runs


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("layout")
    parser.add_argument("runs", nargs="*")
    parser.add_argument("--list", action="store_true", help="print each run's windows")
    parser.add_argument("--added", nargs=2, metavar=("BEFORE", "AFTER"), help="DEFs before and after a change")
    parser.add_argument("--earlier", action="append", default=[], metavar="LIST", help="windows of earlier runs (repeat for each file)")
    parser.add_argument("--save", metavar="LIST", help="write every run's windows")
    args = parser.parse_intermixed_args()
    if not args.runs and not args.earlier:
        parser.error("give a run folder or an earlier list")

    try:
        with open(args.layout, "rb") as handle:
            layout_hash = hashlib.sha256(handle.read()).hexdigest()
        top, xs, ys = grid(args.layout)
        squares = {(column, row) for column in range(len(xs) - 1) for row in range(len(ys) - 1)}
        union = set()
        saved = []
        print(f"{'run':40} {'checked':>7} {'new':>4} {'union':>5} drc    verdict  seconds")
        for path in args.earlier:
            for label, windows in read_list(path, layout_hash, len(xs) - 1, len(ys) - 1):
                new = windows - union
                union |= windows
                saved.append((label, windows))
                print(f"{label:40} {len(windows):7} {len(new):4} {len(union):5} listed in {path}")
        for folder in args.runs:
            windows, status, verdict, seconds = read_run(folder, top, xs, ys, layout_hash)
            if status != "pass":
                raise CountError(f"{folder}: drc {status}")
            new = windows - union
            union |= windows
            saved.append((folder, windows))
            print(f"{folder:40} {len(windows):7} {len(new):4} {len(union):5} {status:6} {verdict:8} {seconds}")
            if args.list:
                print("  " + " ".join(f"{column},{row}" for column, row in sorted(windows)))
        if args.added:
            before, after = (placed_cells(path) for path in args.added)
            added = {name: point for name, point in after.items() if name not in before}
            if not added:
                raise CountError(f"{args.added[1]} adds no cell to {args.added[0]}")
            holding = {(min(int(np.searchsorted(xs, x, "right")) - 1, len(xs) - 2),
                        min(int(np.searchsorted(ys, y, "right")) - 1, len(ys) - 2)) for x, y in added.values()}
            if any(column < 0 or row < 0 for column, row in holding):
                raise CountError(f"an added cell lies outside {args.layout}")
            print(f"added cells {len(added)} in {len(holding)} windows; checked {len(holding & union)}, unchecked {len(holding - union)}")
            if holding - union:
                print("unchecked with added cells: " + " ".join(f"{column},{row}" for column, row in sorted(holding - union)))
        if args.save:
            with open(args.save, "w") as handle:
                handle.write("# windows checked by sign-off's drc draws, written by scripts/drc_windows.py --save\n")
                handle.write(f"layout {layout_hash}\ngrid {len(xs) - 1} {len(ys) - 1}\n")
                for label, windows in saved:
                    squares_text = " ".join(f"{column},{row}" for column, row in sorted(windows))
                    handle.write(f"run {label} {len(windows)} {squares_text}\n")
    except (CountError, OSError, ValueError) as error:
        sys.exit(f"drc_windows: {error}")

    missing = sorted(squares - union)
    print(f"grid {len(xs) - 1} columns x {len(ys) - 1} rows, {len(squares)} windows; checked {len(union)}, unchecked {len(missing)}")
    if missing:
        print("unchecked: " + " ".join(f"{column},{row}" for column, row in missing))


if __name__ == "__main__":
    main()
