#!/usr/bin/env python3
"""Attribute the cells of a hierarchical synthesis to the registers they feed.

Every flip-flop, LUT RAM, submodule input and output port is a sink, named by
its register, memory, instance or port. A LUT4 or carry cell is shared equally
between the sinks that it reaches through combinational cells only.
"""

import argparse
import json
import re
import sys
from collections import defaultdict

# outputs of the combinational cells
COMBINATIONAL = {"LUT4": ("Z",), "CCU2C": ("S0", "S1", "COUT")}
COUNTED = ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD")
LABELS = ("LUT4", "CCU2C", "DPR16X4", "FF", "DP16KD")


def sink_name(cell_name, cell):
    if cell["type"] == "TRELLIS_FF":
        match = re.match(r"^(.*?)_TRELLIS_FF_Q(_\d+)?$", cell_name)
        if match:
            return match.group(1)
        source = cell["attributes"].get("src", "?").split("|")[0]
        return "ff at " + source
    if cell["type"] == "TRELLIS_DPR16X4":
        return re.sub(r"(\.\d+)?(_TRELLIS_DPR16X4.*|\.\d+\.\d+)$", "", cell_name)
    return cell_name


def attribute(module, definitions):
    cells = module["cells"]
    readers = defaultdict(list)
    for name, cell in cells.items():
        directions = cell.get("port_directions") or definitions.get(cell["type"], {})
        for port, bits in cell["connections"].items():
            if directions.get(port, "input") == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        readers[bit].append((name, port))

    output_bits = {}
    for port, description in module["ports"].items():
        if description["direction"] == "output":
            for bit in description["bits"]:
                if isinstance(bit, int):
                    output_bits.setdefault(bit, "port " + port)

    reached = {}

    def sinks_of(name):
        if name in reached:
            return reached[name]
        reached[name] = set()
        cell = cells[name]
        found = set()
        for port in COMBINATIONAL[cell["type"]]:
            for bit in cell["connections"].get(port, []):
                if not isinstance(bit, int):
                    continue
                if bit in output_bits:
                    found.add(output_bits[bit])
                for reader, reader_port in readers[bit]:
                    reader_cell = cells[reader]
                    if reader_cell["type"] in COMBINATIONAL:
                        found |= sinks_of(reader)
                    elif reader_cell["type"] in ("TRELLIS_FF", "TRELLIS_DPR16X4"):
                        found.add(sink_name(reader, reader_cell))
                    else:
                        found.add("instance " + reader)
        reached[name] = found
        return found

    table = defaultdict(lambda: defaultdict(float))
    for name, cell in cells.items():
        kind = cell["type"]
        if kind in COMBINATIONAL:
            sinks = sinks_of(name) or {"unloaded"}
            for sink in sinks:
                table[sink][kind] += 1.0 / len(sinks)
        elif kind in COUNTED:
            table[sink_name(name, cell)][kind] += 1
    return table


def local_counts(module):
    counts = defaultdict(int)
    for cell in module["cells"].values():
        if cell["type"] in COUNTED:
            counts[cell["type"]] += 1
    return counts


def print_tree(design, name, instance, depth):
    module = design["modules"][name]
    counts = defaultdict(int, local_counts(module))
    lines = []
    for cell_name, cell in sorted(module["cells"].items()):
        if cell["type"] in design["modules"]:
            inner, inner_lines = print_tree(design, cell["type"], cell_name, depth + 1)
            lines += inner_lines
            for kind in COUNTED:
                counts[kind] += inner[kind]
    label = "  " * depth + instance
    row = f"  {label[:44]:44s} " + " ".join(f"{counts[kind]:7d}" for kind in COUNTED)
    if depth > 2 or not any(counts.values()):
        return counts, []
    return counts, [row] + lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    design = json.load(open(arguments.netlist))
    definitions = {}
    for name, module in design["modules"].items():
        definitions[name] = {port: description["direction"]
                             for port, description in module["ports"].items()}

    top = [name for name, module in design["modules"].items()
           if module.get("attributes", {}).get("top")]
    if len(top) != 1:
        sys.exit("netlist has no single top module")
    print(f"  {'instance, with its submodules':44s} " + " ".join(f"{label:>7s}" for label in LABELS))
    _, lines = print_tree(design, top[0], top[0], 0)
    print("\n".join(lines))
    print()

    printed = 0
    for name, module in sorted(design["modules"].items()):
        table = attribute(module, definitions)
        if not any(row[kind] for row in table.values() for kind in COUNTED[:4]):
            continue
        total = defaultdict(float)
        print(f"module {name}")
        print(f"  {'sink':40s} {'LUT4':>8s} {'CCU2C':>7s} {'DPR16X4':>8s} {'FF':>6s}")
        for sink in sorted(table, key=lambda key: -(table[key]["LUT4"] + 2 * table[key]["CCU2C"])):
            row = table[sink]
            for kind in COUNTED:
                total[kind] += row[kind]
            print(f"  {sink[:40]:40s} {row['LUT4']:8.1f} {row['CCU2C']:7.1f} "
                  f"{row['TRELLIS_DPR16X4']:8.0f} {row['TRELLIS_FF']:6.0f}")
        print(f"  {'total':40s} {total['LUT4']:8.1f} {total['CCU2C']:7.1f} "
              f"{total['TRELLIS_DPR16X4']:8.0f} {total['TRELLIS_FF']:6.0f}")
        printed += 1
    if printed == 0:
        sys.exit("no module with mapped cells found")


if __name__ == "__main__":
    main()
