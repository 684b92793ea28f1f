import argparse
import sys
from pathlib import Path

from .lane import evaluate
from .tile import render
from .vectors import beats_records, hex_line, read_hex, split_request, words_profile


def tiles(arguments):
    case = Path(arguments.case)
    records = beats_records(read_hex(case / "beats.hex"))
    registers = read_hex(case / "profile.hex")
    clear_color = read_hex(case / "clear.hex")[0]
    for beats in render(records, registers, clear_color):
        for beat in beats:
            print(hex_line(beat, 32))


def trace(arguments):
    case = Path(arguments.case)
    request = read_hex(case / "requests.hex")[arguments.line]
    profile = words_profile(read_hex(case / "profile.hex"))
    rec, block_x, block_y, lane_x, lane_y = split_request(request)
    steps = {}
    coverage = evaluate(rec, block_x, block_y, lane_x, lane_y, profile, trace=steps)
    print("request %d: block (%d, %d) lane (%d, %d)" % (arguments.line, block_x, block_y, lane_x, lane_y))
    print(rec)
    for name, value in steps.items():
        print("%s = %s" % (name, value))
    print("cov = %d" % coverage)


def main():
    parser = argparse.ArgumentParser(prog="python3 -m rast_model")
    commands = parser.add_subparsers(dest="command", required=True)

    tiles_parser = commands.add_parser("tiles", help="print the expected tile beats of a top case")
    tiles_parser.add_argument("case", help="folder with beats.hex, profile.hex and clear.hex")
    tiles_parser.set_defaults(action=tiles)

    trace_parser = commands.add_parser("trace", help="print the lane steps of one request of a lane case")
    trace_parser.add_argument("case", help="folder with requests.hex and profile.hex")
    trace_parser.add_argument("line", type=int, help="request line, counted from 0")
    trace_parser.set_defaults(action=trace)

    arguments = parser.parse_args()
    arguments.action(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
