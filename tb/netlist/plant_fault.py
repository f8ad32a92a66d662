#!/usr/bin/env python3
import argparse
import re
import sys

# a LUT4 instance as write_verilog -noattr prints it
LUT = re.compile(r"  LUT4 #\(\n    \.INIT\(16'h([0-9a-f]{4})\)\n  \) (\S+) +\(")


def main():
    parser = argparse.ArgumentParser(description="complement the truth table of one LUT4 of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cell", required=True, help="regular expression for the instance name")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    pattern = re.compile(args.cell)
    matches = [found for found in LUT.finditer(text) if pattern.search(found.group(2))]
    if len(matches) != 1:
        print(f"plant_fault: {len(matches)} LUT4 instances match {args.cell}, not one",
              file=sys.stderr)
        return 1

    match = matches[0]
    table = int(match.group(1), 16)
    planted = table ^ 0xffff
    start, end = match.span(1)
    with open(args.output, "w") as handle:
        handle.write(text[:start] + f"{planted:04x}" + text[end:])
    print(f"plant_fault: {match.group(2)} INIT 16'h{table:04x} -> 16'h{planted:04x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
