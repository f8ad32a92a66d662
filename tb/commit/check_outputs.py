#!/usr/bin/env python3
"""Fail unless every bit of the named output ports comes straight from a flip-flop."""

import argparse
import json
import re
import sys


def driven_by_flop(design, module_name, bit):
    module = design["modules"][module_name]
    for cell in module["cells"].values():
        if cell["type"] == "TRELLIS_FF":
            if bit in cell["connections"]["Q"]:
                return True
            continue
        inner = design["modules"].get(cell["type"])
        if inner is None:
            continue
        for port, bits in cell["connections"].items():
            if bit in bits and inner["ports"][port]["direction"] == "output":
                inner_bit = inner["ports"][port]["bits"][bits.index(bit)]
                return isinstance(inner_bit, int) and driven_by_flop(design, cell["type"], inner_bit)
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="yosys json after synthesis")
    parser.add_argument("--top", required=True)
    parser.add_argument("--ports", required=True, help="regex of the output ports to check")
    arguments = parser.parse_args()

    design = json.load(open(arguments.netlist))
    module = design["modules"][arguments.top]

    checked = 0
    failures = []
    for port, description in sorted(module["ports"].items()):
        if description["direction"] != "output" or not re.fullmatch(arguments.ports, port):
            continue
        for index, bit in enumerate(description["bits"]):
            checked += 1
            if not isinstance(bit, int) or not driven_by_flop(design, arguments.top, bit):
                failures.append(f"{port}[{index}]")

    if checked == 0:
        sys.exit(f"no output port of {arguments.top} matches {arguments.ports}")
    if failures:
        shown = ", ".join(failures[:8]) + (" ..." if len(failures) > 8 else "")
        sys.exit(f"{len(failures)} of {checked} output bits are not driven by a flip-flop: {shown}")
    print(f"{checked} output bits of {arguments.top} are driven by flip-flops")


if __name__ == "__main__":
    main()
