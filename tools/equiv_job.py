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
