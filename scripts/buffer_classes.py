#!/usr/bin/env python3
"""Tables of the buffers that layout added to the top, from the files of flow/checks/buffers.tcl.

Each argument is STAGE=PREFIX, in flow order, where PREFIX.buffers.tsv, PREFIX.trees.tsv and
PREFIX.sinks.tsv were written from that stage's database. The last stage is the one described.
"""

import argparse
import csv
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

LOWER_LAYERS = {"M1", "M2", "M3"}


def read_table(path):
    if not path.exists():
        sys.exit(f"no {path}")
    with path.open() as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        sys.exit(f"{path} holds no rows")
    return rows


def number(name):
    match = re.search(r"(\d+)$", name)
    return int(match.group(1)) if match else None


def layers(text):
    lengths = {}
    for item in filter(None, text.split(",")):
        layer, length = item.split("=")
        lengths[layer] = float(length)
    return lengths


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = [title, ""]
    lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).rjust(width) if isinstance(cell, (int, float)) or re.fullmatch(r"[-+0-9.,%]+", str(cell))
                               else str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stages", nargs="+", metavar="STAGE=PREFIX")
    parser.add_argument("--out", type=Path, help="also write the tables to this file")
    args = parser.parse_args()

    stages = []
    for item in args.stages:
        if "=" not in item:
            sys.exit(f"{item}: expected STAGE=PREFIX")
        stage, prefix = item.split("=", 1)
        stages.append((stage, Path(prefix)))

    present = {}
    for stage, prefix in stages:
        present[stage] = {row["name"]: row for row in read_table(Path(f"{prefix}.buffers.tsv"))}
    final_stage, final_prefix = stages[-1]
    buffers = present[final_stage]
    trees = read_table(Path(f"{final_prefix}.trees.tsv"))
    sinks = read_table(Path(f"{final_prefix}.sinks.tsv"))

    # stage that added each buffer, and the placer's own buffers: placement buffers the ports right
    # after global placement, so the timing buffers numbered below the first port buffer are the placer's
    origin = {}
    for name in buffers:
        origin[name] = next(stage for stage, _ in stages if name in present[stage])
    first_stage = stages[0][0]
    port_numbers = [number(name) for name, row in present[first_stage].items() if row["kind"] in ("input", "output")]
    placer_limit = min(port_numbers) if port_numbers else None

    def kind(name):
        row = buffers[name]
        if origin[name] == first_stage and row["kind"] == "rebuffer" and placer_limit and number(name) < placer_limit:
            return "rebuffer (placer)"
        return row["kind"]

    output = []

    # by stage
    rows = []
    previous = set()
    for stage, _ in stages:
        names = set(present[stage])
        added = names - previous
        kept = sum(1 for name in buffers if origin[name] == stage)
        rows.append([stage, len(names), len(added), len(previous - names), kept,
                     f"{sum(float(buffers[name]['area_um2']) for name in buffers if origin[name] == stage):.1f}"])
        previous = names
    output.append(table(f"Buffers and inverters by stage ({final_stage} holds {len(buffers)})",
                        ["stage", "present", "added", "removed", f"left in {final_stage}", "area um2"], rows))

    # by stage and kind
    kinds = Counter((origin[name], kind(name)) for name in buffers)
    area = defaultdict(float)
    for name, row in buffers.items():
        area[(origin[name], kind(name))] += float(row["area_um2"])
    rows = [[stage, name, count, f"{area[(stage, name)]:.1f}"] for (stage, name), count in
            sorted(kinds.items(), key=lambda item: ([s for s, _ in stages].index(item[0][0]), -item[1]))]
    output.append(table("By stage and kind (name prefix)", ["stage", "kind", "buffers", "area um2"], rows))

    # by class
    wire = defaultdict(lambda: defaultdict(float))
    trees_by_class = Counter()
    buffered_by_class = Counter()
    for tree in trees:
        key = (tree["class"], tree["detail"])
        trees_by_class[key] += 1
        if int(tree["buffers"]):
            buffered_by_class[key] += 1
            for layer, length in layers(tree["layers"]).items():
                wire[key][layer] += length
    distances = defaultdict(list)
    buffered_roots = {tree["root_net"] for tree in trees if int(tree["buffers"])}
    for sink in sinks:
        pin = sink["load"].rsplit("/", 1)[-1]
        if sink["root_net"] in buffered_roots and (pin not in ("SI", "SE") or sink["class"] == "scan"):
            distances[(sink["class"], sink["detail"])].append(float(sink["distance_um"]))
    counts = Counter((row["class"], row["detail"]) for row in buffers.values())
    class_area = defaultdict(float)
    for row in buffers.values():
        class_area[(row["class"], row["detail"])] += float(row["area_um2"])

    def class_row(label, keys):
        count = sum(counts[key] for key in keys)
        lengths = defaultdict(float)
        for key in keys:
            for layer, length in wire[key].items():
                lengths[layer] += length
        total = sum(lengths.values())
        lower = sum(length for layer, length in lengths.items() if layer in LOWER_LAYERS)
        spread = [value for key in keys for value in distances[key]]
        return [label, count, f"{sum(class_area[key] for key in keys):.1f}",
                f"{sum(buffered_by_class[key] for key in keys)}/{sum(trees_by_class[key] for key in keys)}",
                f"{total / 1000:.1f}", f"{100 * lower / total:.0f}%" if total else "-",
                f"{100 * (total - lower) / total:.0f}%" if total else "-",
                f"{max(spread):.0f}" if spread else "-", f"{statistics.median(spread):.0f}" if spread else "-"]

    header = ["class", "buffers", "area um2", "buffered/all nets", "wire mm", "M1-M3", "M4-M7", "worst um", "median um"]
    classes = sorted({key[0] for key in trees_by_class}, key=lambda name: -sum(counts[k] for k in counts if k[0] == name))
    rows = [class_row(name, [key for key in trees_by_class if key[0] == name]) for name in classes]
    rows.append(class_row("all", list(trees_by_class)))
    output.append(table("By net class (wire and distances over the nets that carry buffers; distance is driver pin to load pin, "
                        "Manhattan, scan inputs left out outside the scan class)", header, rows))

    details = sorted((key for key in trees_by_class if counts[key]), key=lambda key: -counts[key])
    rows = [class_row(f"{key[0]}: {key[1]}" if key[1] else key[0], [key]) for key in details]
    output.append(table("By net class and detail", header, rows))

    # class by stage
    matrix = Counter((buffers[name]["class"], origin[name]) for name in buffers)
    rows = [[name] + [matrix[(name, stage)] for stage, _ in stages] for name in classes]
    output.append(table("By net class and stage", ["class"] + [stage for stage, _ in stages], rows))

    text = "\n".join(output)
    print(text)
    if args.out:
        args.out.write_text(text)


if __name__ == "__main__":
    main()
