#!/usr/bin/env python3
"""Threshold pairs of the kit's cells for the leakage ECO.

For every cell that the kit has at more than one threshold, the next higher threshold (SL to L,
L to R), the leakage of both at TT and SS, and the delay of both at the slow corner at one
reference slew and load. The swap stage orders its candidates by leakage saved per picosecond
lost from this table.
"""
import argparse
import gzip
import os
import re
import statistics
import sys

import liberty_reader
from lane_def import CheckError

GROUPS = ["INVBUF_{vt}_{corner}_nldm_220122.lib.gz", "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
          "AO_{vt}_{corner}_nldm_211120.lib.gz", "OA_{vt}_{corner}_nldm_211120.lib.gz",
          "SEQ_{vt}_{corner}_nldm_220123.lib"]
THRESHOLDS = [("SL", "SLVT"), ("L", "LVT"), ("R", "RVT")]
NEXT = {"SL": "L", "L": "R"}
CELL = re.compile(r"^(.*)_ASAP7_75t_(SL|L|R)$")

# a middle point of the kit's tables
REFERENCE = {"input_net_transition": 20.0, "total_output_net_capacitance": 2.88}


def library_path(platform, group, vt, corner):
    return os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_" + group.format(vt=vt, corner=corner))


def read_cells(path):
    """Leakage in pW and mean delay in ps of every cell of a Liberty file, read by pattern.

    The kit's files leave out some semicolons that a strict reader wants, and only these few
    groups are needed: the leakage_power groups without a condition, summed over the supply pins,
    and the mean of every cell_rise and cell_fall table at the reference point.
    """
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    for attribute, value in (("leakage_power_unit", "1pW"), ("time_unit", "1ps")):
        if not re.search(attribute + r'\s*:\s*"?' + value + '"?', text):
            raise CheckError(f"{path}: {attribute} is not {value}")
    variables = re.findall(r"variable_(1|2)\s*:\s*(\w+)", text)
    if any((number, name) not in (("1", "input_net_transition"), ("2", "total_output_net_capacitance"))
           for number, name in variables if name in ("input_net_transition", "total_output_net_capacitance")):
        raise CheckError(f"{path}: delay templates are not indexed by slew and then load")
    starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
    if not starts:
        raise CheckError(f"{path}: no cells")
    found = {}
    for number, match in enumerate(starts):
        body = text[match.end():starts[number + 1].start() if number + 1 < len(starts) else len(text)]
        leakage = 0.0
        plain = 0
        for group in re.finditer(r"leakage_power\s*\(\s*\)\s*\{([^{}]*)\}", body):
            if "when" in group.group(1):
                continue
            value = re.search(r"value\s*:\s*([-0-9.eE+]+)", group.group(1))
            if not value:
                raise CheckError(f"{path}: a leakage group of {match.group(1)} has no value")
            leakage += float(value.group(1))
            plain += 1
        if not plain:
            raise CheckError(f"{path}: cell {match.group(1)} has no unconditional leakage_power")
        delays = []
        for table in re.finditer(r"cell_(?:rise|fall)\s*\(\s*\w+\s*\)\s*\{([^{}]*)\}", body):
            slews = liberty_reader.numbers(re.search(r'index_1\s*\(\s*"([^"]*)"', table.group(1)).group(1))
            loads = liberty_reader.numbers(re.search(r'index_2\s*\(\s*"([^"]*)"', table.group(1)).group(1))
            rows = [liberty_reader.numbers(row) for row in re.findall(r'"([^"]*)"', table.group(1).split("values", 1)[1])]
            if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
                raise CheckError(f"{path}: a delay table of {match.group(1)} does not match its index")
            column = [liberty_reader._line(loads, row, REFERENCE["total_output_net_capacitance"]) for row in rows]
            delays.append(liberty_reader._line(slews, column, REFERENCE["input_net_transition"]))
        found[match.group(1)] = {"leakage": leakage, "delay": statistics.mean(delays) if delays else None}
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = {}
    for short, vt in THRESHOLDS:
        for group in GROUPS:
            tt = read_cells(library_path(args.platform, group, vt, "TT"))
            ss = read_cells(library_path(args.platform, group, vt, "SS"))
            for name, figures in tt.items():
                if name not in ss:
                    raise CheckError(f"{name} is in the TT library but not in the SS one")
                cells[name] = {"tt": figures["leakage"], "ss": ss[name]["leakage"], "delay": ss[name]["delay"]}

    rows = []
    for name, figures in sorted(cells.items()):
        match = CELL.match(name)
        if not match or match.group(2) not in NEXT:
            continue
        higher = f"{match.group(1)}_ASAP7_75t_{NEXT[match.group(2)]}"
        if higher not in cells:
            continue
        other = cells[higher]
        if (figures["delay"] is None) != (other["delay"] is None):
            raise CheckError(f"{name} and {higher} differ in having delay arcs")
        loss = 0.0 if figures["delay"] is None else other["delay"] - figures["delay"]
        rows.append((name, higher, figures["tt"], other["tt"], figures["ss"], other["ss"], loss))
    if len(rows) < 100:
        raise CheckError(f"only {len(rows)} threshold pairs found")

    with open(args.out, "w") as table:
        table.write("master\thigher\tleakage_tt_pw\thigher_leakage_tt_pw\tleakage_ss_pw\thigher_leakage_ss_pw\tdelay_loss_ss_ps\n")
        for row in rows:
            table.write("\t".join([row[0], row[1]] + [f"{value:.6g}" for value in row[2:]]) + "\n")
    print(f"{len(rows)} threshold pairs in {args.out}")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(1)
