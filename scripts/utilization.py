#!/usr/bin/env python3
import argparse
import os
import re

from check_floorplan import UTILIZATION_PCT, UTILIZATION_TOLERANCE_PCT, check_placed_utilization
from lane_cells import PHYSICAL, netlist_cells
from lane_def import CheckError, fail, read_cells, read_def, read_tcl_settings
from own_check import declared_count, guard

# the flow's own figure and this one come from the same netlist and rows
AGREEMENT_PCT = 0.05


def site_size(platform):
    path = os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef")
    with open(path) as handle:
        match = re.search(r"^SITE asap7sc7p5t\b.*?^\s*SIZE (\S+) BY (\S+) ;", handle.read(), re.M | re.S)
    if not match:
        raise CheckError(f"{path} gives no size of the site asap7sc7p5t")
    return float(match.group(1)), float(match.group(2))


def core_area(design, site):
    """Area of the core rows, which must be one site tall and abut, as the floorplan check assumes."""
    rows = sorted(design["rows"], key=lambda row: row["y"])
    if len(rows) < 2:
        raise CheckError("the DEF has fewer than two rows")
    width, height = site
    for lower, upper in zip(rows, rows[1:]):
        if abs(upper["y"] - lower["y"] - height) > 1e-6:
            raise CheckError(f"the rows at {lower['y']:.3f} and {upper['y']:.3f} um do not abut at the site height {height} um")
    if any(abs(row["step"] - width) > 1e-6 for row in rows):
        raise CheckError(f"a row steps other than the site width {width} um")
    return sum(row["sites"] * row["step"] for row in rows) * height


def main():
    parser = argparse.ArgumentParser(
        description=(
            "Lane utilization: the synthesized cells' area over the core rows of the layout, against the "
            "plan's 58%, and the placed cells' area over the same rows, against the placement density."
        )
    )
    parser.add_argument("synth", help="synthesized netlist")
    parser.add_argument("layout", help="final or placed DEF")
    parser.add_argument("--floorplan", required=True, help="floorplan.txt of the floorplan stage")
    parser.add_argument("--settings", default="flow/lane/settings.tcl")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    args = parser.parse_args()
    if not args.platform:
        raise CheckError("PLATFORM_DIR is not set")

    cells = read_cells(args.platform)
    design = read_def(args.layout)
    if len(design["components"]) != declared_count(args.layout, "COMPONENTS"):
        raise CheckError(f"{args.layout} holds fewer components than it declares")
    core = core_area(design, site_size(args.platform))
    print(f"inputs: {args.synth}, {args.layout}, {args.floorplan}")
    print(f"core rows {len(design['rows'])}, area {core:.1f} um2")

    problems = []
    synthesized = 0.0
    count = 0
    for name, master in netlist_cells(args.synth):
        if master not in cells:
            raise CheckError(f"{master} of {name} has no LEF size")
        synthesized += cells[master]["width"] * cells[master]["height"]
        count += 1
    share = 100.0 * synthesized / core
    print(f"synthesized cells {count}, area {synthesized:.1f} um2, utilization {share:.2f}% "
          f"(plan {UTILIZATION_PCT:.0f}% +- {UTILIZATION_TOLERANCE_PCT})")
    if abs(share - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        problems.append(f"the synthesized cells fill {share:.2f}% of the core, not {UTILIZATION_PCT:.0f}%")

    with open(args.floorplan) as handle:
        floorplan = dict(line.split() for line in handle if line.strip())
    if "synth_utilization_pct" not in floorplan:
        raise CheckError(f"{args.floorplan} gives no synth_utilization_pct")
    flow = float(floorplan["synth_utilization_pct"])
    print(f"the floorplan stage gave {flow:.2f}%")
    if abs(flow - share) > AGREEMENT_PCT:
        problems.append(f"the floorplan stage gave {flow:.2f}% and this count {share:.2f}%: the netlist or rows differ")

    unknown = {cell["master"] for cell in design["components"].values()} - set(cells)
    if unknown:
        raise CheckError(f"cells without a LEF: {sorted(unknown)}")
    logic = sum(cells[cell["master"]]["width"] * cells[cell["master"]]["height"]
                for cell in design["components"].values() if not PHYSICAL.match(cell["master"]))
    print(f"placed utilization, taps and fill out, {100.0 * logic / core:.2f}%")
    # the floorplan check counts taps in; fill and decap after routing would fill the rows, so they stay out
    settings = read_tcl_settings(args.settings)
    placed = dict(design, components={name: cell for name, cell in design["components"].items()
                                      if not cell["master"].startswith(("FILLER", "DECAP"))})
    check_placed_utilization(placed, cells, settings, problems)
    if not problems:
        print("utilization: pass")
    return fail(problems)


if __name__ == "__main__":
    guard(main)
