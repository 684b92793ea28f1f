#!/usr/bin/env python3
import argparse
import glob
import os
import re

from lane_def import CheckError
from own_check import guard

GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
PRIMITIVE = re.compile(r"^primitive (\w+).*?^endprimitive\s*$", re.M | re.S)
MODULE = re.compile(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule\s*$", re.M | re.S)
MASTER = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:R|L|SL))\s", re.M)


def main():
    parser = argparse.ArgumentParser(
        description=(
            "The kit's behavioural cell models for a four-state netlist simulation, written once for each threshold: "
            "the kit gives the RVT names alone, and the same function serves the LVT and SLVT cells."
        )
    )
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--out", required=True, help="file of models to write")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    args = parser.parse_args()
    if not args.platform:
        raise CheckError("PLATFORM_DIR is not set")

    primitives, modules = {}, {}
    for group in GROUPS:
        files = glob.glob(os.path.join(args.platform, "verilog", "stdcell", f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(files) != 1:
            raise CheckError(f"the kit has {len(files)} model files of the {group} cells")
        text = open(files[0]).read()
        # every file repeats the same primitives, which may be defined only once
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            modules[match.group(1)] = match.group(0)
    if not modules:
        raise CheckError("no cell model found in the kit")

    used = set()
    for netlist in args.netlists:
        with open(netlist) as handle:
            used |= set(MASTER.findall(handle.read()))
    missing = sorted(name for name in used if name.rsplit("_ASAP7_75t_", 1)[0] not in modules)
    if missing:
        raise CheckError(f"{len(missing)} cells of the netlists have no kit model, such as {missing[0]}")

    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("`timescale 1ns/10ps\n")
        for text in primitives.values():
            handle.write(text + "\n")
        for flavor in ("R", "L", "SL"):
            for name, text in modules.items():
                handle.write("`celldefine\n")
                handle.write(re.sub(rf"\b{name}_ASAP7_75t_R\b", f"{name}_ASAP7_75t_{flavor}", text, count=1) + "\n")
                handle.write("`endcelldefine\n")
    print(f"kit models: {len(modules)} cells in three thresholds, {len(primitives)} primitives, {len(used)} cells in use")
    return 0


if __name__ == "__main__":
    guard(main)
