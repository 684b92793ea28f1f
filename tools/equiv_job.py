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

constants = ", ".join(f"{name}: {value}" for name, value in (hold.split("=") for hold in args.hold))
job = f"""input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '{design["top"]}'
verilog_design2_top: '{design["top"]}'
liberty_files: {quoted(args.lib)}
mode: replace
golden_x: free
coarse_cells: true
no_guess: true
clock: {quoted(clock["port"] for clock in design["clocks"])}
control_rule: off
constants: {{{constants}}}
hints: ['inputs/stages']
threads: {args.threads}
budget_wall_s: {args.budget}
report_json: report.json
log_file: equiv.log
"""
(folder / "job.yaml").write_text(job)
