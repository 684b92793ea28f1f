#!/usr/bin/env python3
import argparse
import re
import sys


def shift_arc(text, pin, timing_type, table, delta):
    """The Liberty text with every value of one table of one pin's timing group moved by delta."""
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"no pin {pin}")
    stop = text.find("\n    pin(", start + 1)
    stop = stop if stop > 0 else len(text)
    body = text[start:stop]
    group = re.search(rf"timing_type : {timing_type};.*?{table}\([^)]*\) \{{\s*values\((.*?)\);", body, re.S)
    if not group:
        sys.exit(f"pin {pin} has no {timing_type} {table}")
    values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + delta:g}", group.group(1))
    body = body[:group.start(1)] + values + body[group.end(1):]
    return text[:start] + body + text[stop:]


def move_pin(text, pin, dx):
    """The LEF text with the first rectangle of one pin moved dx um to the right."""
    start = text.find(f"  PIN {pin}\n")
    if start < 0:
        sys.exit(f"no pin {pin}")
    rect = re.compile(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;")
    found = rect.search(text, start)
    x1, y1, x2, y2 = (float(value) for value in found.groups())
    moved = f"RECT  {x1 + dx:g} {y1:g} {x2 + dx:g} {y2:g} ;"
    return text[:found.start()] + moved + text[found.end():]


def swap_gate(text, instance, old, new):
    """The netlist with one instance's cell changed, its pins kept."""
    pattern = re.compile(rf"^(\s*){re.escape(old)} {re.escape(instance)} \(", re.M)
    found = pattern.search(text)
    if not found:
        sys.exit(f"no {old} instance {instance}")
    return text[:found.start()] + f"{found.group(1)}{new} {instance} (" + text[found.end():]


def swap_pins(text, instance, first, second):
    """The netlist with the nets on two input pins of one instance exchanged."""
    start = text.find(f" {instance} (")
    if start < 0:
        sys.exit(f"no instance {instance}")
    stop = text.find(");", start)
    body = text[start:stop]
    nets = {}
    for pin in (first, second):
        found = re.search(rf"\.{pin}\(([^()]*)\)", body)
        if not found:
            sys.exit(f"{instance} has no pin {pin}")
        nets[pin] = found.group(1)
    body = re.sub(rf"\.({first}|{second})\(([^()]*)\)",
                  lambda pin: f".{pin.group(1)}({nets[second if pin.group(1) == first else first]})", body)
    return text[:start] + body + text[stop:]


def main():
    parser = argparse.ArgumentParser(description="Writes a hand-off view with one known fault, for the checks' own tests.")
    parser.add_argument("kind", choices=["shift-arc", "move-pin", "swap-gate", "swap-pins"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("words", nargs="+")
    args = parser.parse_args()
    text = open(args.source).read()
    if args.kind == "shift-arc":
        pin, timing_type, table, delta = args.words
        changed = shift_arc(text, pin, timing_type, table, float(delta))
    elif args.kind == "move-pin":
        pin, dx = args.words
        changed = move_pin(text, pin, float(dx))
    elif args.kind == "swap-gate":
        instance, old, new = args.words
        changed = swap_gate(text, instance, old, new)
    else:
        instance, first, second = args.words
        changed = swap_pins(text, instance, first, second)
    if changed == text:
        sys.exit("nothing changed")
    open(args.target, "w").write(changed)


if __name__ == "__main__":
    main()
