import argparse
import json
import re
from pathlib import Path


def quoted(names):
    return "[" + ", ".join(f"'{name}'" for name in names) + "]"


def without_outputs(text, ports):
    """The netlist with the given outputs turned into inner wires."""
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            raise SystemExit(f"the netlist has no port {port}")
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2{port};", text, count=1)
        if count != 1:
            raise SystemExit(f"{port} is no output of the netlist")
    kept = ",\n    ".join(name for name in names if name not in ports)
    return text[:header.start(1)] + kept + text[header.end(1):]


REGISTER = re.compile(r"^\s*(?:DFF|SDF)\w*\s+\\(\S+?)(\$_\w+_)\s*\(", re.M)


def registers_by_base(text):
    """Register instances by their RTL name, the part before the suffix that synthesis adds."""
    found = {}
    for base, suffix in REGISTER.findall(text):
        if base in found:
            raise SystemExit(f"two registers of one RTL name {base}")
        found[base] = base + suffix
    return found


def golden_names(candidate, golden):
    """The candidate with each register named as the golden names it where only the synthesis suffix
    differs, as after an ECO whose patch changed how a kept register was mapped."""
    mine = registers_by_base(candidate)
    theirs = registers_by_base(golden)
    for base, name in sorted(mine.items()):
        other = theirs.get(base)
        if other is not None and other != name:
            print(f"register {name} of the netlist takes the golden's name {other}")
            candidate, count = re.subn(r"\\" + re.escape(name) + r"(?=\s)", lambda match: "\\" + other, candidate)
            if count != 1:
                raise SystemExit(f"{name} is named {count} times in the netlist")
    return candidate


parser = argparse.ArgumentParser(description="Writes the inputs and the job of an equivalence check.")
parser.add_argument("design", help="designs/NAME.json")
parser.add_argument("netlist")
parser.add_argument("folder", help="the real folder the check runs in")
parser.add_argument("--lib", action="append", required=True)
parser.add_argument("--golden", help="a netlist to compare with register by register, in place of the reference")
parser.add_argument("--cloned-gates", action="store_true", help="the netlist holds copies of the golden's clock gates")
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE")
parser.add_argument("--threads", type=int, required=True)
parser.add_argument("--budget", type=int, required=True, help="seconds")
args = parser.parse_args()

design = json.loads(Path(args.design).read_text())
folder = Path(args.folder)
inputs = folder / "inputs"

# outputs that the reference lacks, such as the ends of the scan chains
netlist = without_outputs(Path(args.netlist).read_text(), args.remove_port)
(inputs / "netlist.v").write_text(netlist)

# a golden netlist keeps the netlist's register names, so the registers pair one to one from power-up
if args.golden:
    golden = without_outputs(Path(args.golden).read_text(), args.remove_port)
    (inputs / "golden.v").write_text(golden)
    (inputs / "netlist.v").write_text(golden_names(netlist, golden))
    golden_files = "['inputs/golden.v', 'inputs/reference.v.boxes']"
    claim = "mode: strict\nregisters: paired\ncoarse_cells: false\n"
    if args.cloned_gates:
        claim += "cloned_gates: allow\n"
else:
    golden_files = "['inputs/reference.v', 'inputs/reference.v.boxes']"
    claim = "mode: replace\ncoarse_cells: true\nhints: ['inputs/stages']\n"

constants = ", ".join(f"{name}: {value}" for name, value in (hold.split("=") for hold in args.hold))
job = f"""input_paths:
  - {golden_files}
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '{design["top"]}'
verilog_design2_top: '{design["top"]}'
liberty_files: {quoted(args.lib)}
{claim}golden_x: free
no_guess: true
clock: {quoted(clock["port"] for clock in design["clocks"])}
control_rule: off
constants: {{{constants}}}
threads: {args.threads}
budget_wall_s: {args.budget}
report_json: report.json
log_file: equiv.log
"""
(folder / "job.yaml").write_text(job)
