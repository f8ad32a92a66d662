#!/usr/bin/env python3
"""Fail unless every bit of the named output ports comes from a flip-flop through at most
--levels LUTs (none by default)."""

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


LOGIC = {"LUT4": ["A", "B", "C", "D"],
         "CCU2C": ["A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"]}


def logic_levels(bit, drivers, memo):
    """LUT and carry levels from flip-flops or input ports to a bit, on the longest path."""
    if not isinstance(bit, int):
        return 0
    if bit in memo:
        return memo[bit]
    memo[bit] = None
    cell = drivers.get(bit)
    if cell is None:
        levels = 0
    elif cell["type"] == "TRELLIS_FF":
        levels = 0
    elif cell["type"] in LOGIC:
        inputs = [logic_levels(source, drivers, memo)
                  for pin in LOGIC[cell["type"]] for source in cell["connections"].get(pin, [])]
        if None in inputs:
            sys.exit("combinational loop behind an output bit")
        levels = 1 + max(inputs, default=0)
    else:
        sys.exit(f"output logic runs through a {cell['type']} cell, which this check cannot count")
    memo[bit] = levels
    return levels


def output_drivers(design, module_name):
    drivers = {}
    for cell in design["modules"][module_name]["cells"].values():
        outputs = ["Q"] if cell["type"] == "TRELLIS_FF" else ["Z"] if cell["type"] == "LUT4" else \
                  ["S0", "S1", "COUT"] if cell["type"] == "CCU2C" else []
        for pin in outputs:
            for bit in cell["connections"].get(pin, []):
                drivers[bit] = cell
    return drivers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="yosys json after synthesis")
    parser.add_argument("--top", required=True)
    parser.add_argument("--ports", required=True, help="regex of the output ports to check")
    parser.add_argument("--levels", type=int, default=0,
                        help="LUT and carry levels allowed after the flip-flop")
    arguments = parser.parse_args()

    design = json.load(open(arguments.netlist))
    module = design["modules"][arguments.top]

    checked = 0
    failures = []
    deepest = 0
    drivers = output_drivers(design, arguments.top) if arguments.levels else {}
    memo = {}
    for port, description in sorted(module["ports"].items()):
        if description["direction"] != "output" or not re.fullmatch(arguments.ports, port):
            continue
        for index, bit in enumerate(description["bits"]):
            checked += 1
            if arguments.levels:
                if not isinstance(bit, int) or bit not in drivers:
                    failures.append(f"{port}[{index}] (no flip-flop or LUT driver)")
                    continue
                levels = logic_levels(bit, drivers, memo)
                deepest = max(deepest, levels)
                if levels > arguments.levels:
                    failures.append(f"{port}[{index}] ({levels} levels)")
            elif not isinstance(bit, int) or not driven_by_flop(design, arguments.top, bit):
                failures.append(f"{port}[{index}]")

    if checked == 0:
        sys.exit(f"no output port of {arguments.top} matches {arguments.ports}")
    if failures:
        shown = ", ".join(failures[:8]) + (" ..." if len(failures) > 8 else "")
        limit = f"within {arguments.levels} logic levels of" if arguments.levels else "by"
        sys.exit(f"{len(failures)} of {checked} output bits are not driven {limit} a flip-flop: "
                 f"{shown}")
    if arguments.levels:
        print(f"{checked} output bits of {arguments.top} are at most {deepest} logic levels "
              f"from flip-flops or input ports")
    else:
        print(f"{checked} output bits of {arguments.top} are driven by flip-flops")


if __name__ == "__main__":
    main()
