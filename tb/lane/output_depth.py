"""Fail unless every output of a mapped ECP5 netlist comes from a flip-flop or one LUT after flip-flops."""

import argparse
import json
import sys

UNBOUNDED = 1 << 30


def port_depths(module, register_inputs):
    drivers = {}
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    drivers[bit] = (cell, port)
    inputs = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                inputs[bit] = name

    memo = {}

    def depth(bit):
        if isinstance(bit, str):
            return 0, "constant"
        if bit in memo:
            return memo[bit]
        memo[bit] = (UNBOUNDED, "loop")
        if bit in inputs:
            result = (0, inputs[bit]) if inputs[bit] in register_inputs else (UNBOUNDED, inputs[bit])
        elif bit not in drivers:
            result = (UNBOUNDED, "undriven")
        else:
            cell, port = drivers[bit]
            if cell["type"] == "TRELLIS_FF":
                result = (0, "flip-flop")
            elif cell["type"] == "LUT4":
                worst = (0, "constant")
                for pin in "ABCD":
                    for source in cell["connections"].get(pin, []):
                        worst = max(worst, depth(source))
                result = (min(worst[0] + 1, UNBOUNDED), worst[1])
            else:
                result = (UNBOUNDED, f"{cell['type']}.{port}")
        memo[bit] = result
        return result

    report = []
    for name, port in sorted(module["ports"].items()):
        if port["direction"] != "output":
            continue
        levels, source = max(depth(bit) for bit in port["bits"])
        report.append((name, levels, source))
    return report


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="yosys JSON written after synth_ecp5")
    parser.add_argument("--top", required=True)
    parser.add_argument("--levels", type=int, default=1, help="LUT levels allowed after flip-flops")
    parser.add_argument("--register-input", action="append", default=[],
                        help="an input that is driven from a flip-flop outside, such as a reset branch")
    args = parser.parse_args(argv)

    with open(args.netlist) as handle:
        design = json.load(handle)
    if args.top not in design["modules"]:
        print(f"{args.netlist}: no module {args.top}")
        return 1
    report = port_depths(design["modules"][args.top], set(args.register_input))
    if not report:
        print(f"{args.top} has no outputs")
        return 1

    failed = 0
    for name, levels, source in report:
        good = levels <= args.levels
        failed += not good
        shown = "unbounded" if levels >= UNBOUNDED else str(levels)
        print(f"{name:20s} {shown:>9s} LUT levels  {'ok' if good else 'FAIL'}  ({source})")
    print(f"{len(report) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
