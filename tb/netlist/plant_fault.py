#!/usr/bin/env python3
import argparse
import re
import sys

# cells as write_verilog -noattr prints them
LUT = re.compile(r"  LUT4 #\(\n    \.INIT\(16'h([0-9a-f]{4})\)\n  \) (\S+) +\((.*?)\n  \);", re.S)
FLOP = re.compile(r"  TRELLIS_FF #\(.*?\n  \) (\S+) +\((.*?)\n  \);", re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\),?\n")


def pins(body):
    return {name: net.strip() for name, net in PIN.findall(body + "\n")}


def main():
    parser = argparse.ArgumentParser(description="complement the truth table of one LUT4 of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("output")
    choice = parser.add_mutually_exclusive_group(required=True)
    choice.add_argument("--cell", help="regular expression for the instance name")
    choice.add_argument("--lsr-of", help="regular expression for the Q nets of the flip-flops whose "
                        "common LSR net the LUT drives")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    luts = list(LUT.finditer(text))
    if args.cell:
        pattern = re.compile(args.cell)
        matches = [found for found in luts if pattern.search(found.group(2))]
        what = args.cell
    else:
        pattern = re.compile(args.lsr_of)
        resets = set()
        for flop in FLOP.finditer(text):
            connections = pins(flop.group(2))
            if pattern.search(connections.get("Q", "")):
                resets.add(connections.get("LSR", ""))
        if len(resets) != 1 or "" in resets or "1'h0" in resets:
            print(f"plant_fault: the flip-flops with Q matching {args.lsr_of} share no single LSR "
                  f"net ({len(resets)} found)", file=sys.stderr)
            return 1
        net = resets.pop()
        matches = [found for found in luts if pins(found.group(3)).get("Z") == net]
        what = f"a LUT4 driving {net}"

    if len(matches) != 1:
        print(f"plant_fault: {len(matches)} LUT4 instances match {what}, not one", file=sys.stderr)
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
