#!/usr/bin/env python3
"""Attribute the LUT4s and flip-flops of the dispatcher to its parts.

Reads yosys JSON netlists of the dispatcher synthesized with the hierarchy kept, and prints one
pair of columns per netlist. Every flip-flop and LUT RAM belongs to the part of the register it
drives, and every LUT4 and carry cell is shared equally among the parts that it feeds, traced
forward through logic to a flip-flop, memory, submodule or output port.
"""

import json
import re
import sys
from collections import defaultdict

# nextpnr counts a carry cell as two LUT4s and a 16 x 4 LUT RAM as four RAM and two RAMW LUTs
WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}

# parts by module, the first pattern that matches a register or port name wins
PARTS = {
    "dispatch_side": [
        (r"^half_(zero|one)$", "row halves and 9 to 16 coefficient rotation"),
        (r"^row_data$", "row half select"),
        (r"^(mask|block|block_bit|block_left)$", "coded block mask"),
        (r"^done_", "record end registers"),
        (r"^(stage_|staged_all)", "stage register"),
        (r"^(head_|state$|words_left$|control_ready$)", "header stage"),
        (r"", "data stage, row output and handshakes"),
    ],
    "dispatch_buffer": [
        (r"^bank_row", "bank address chain"),
        (r"^bank_data", "registers after port B"),
        (r"^(half_rotated|high_amount|lane_data)", "16 x 16 rotation to the lanes"),
        (r"^commit_read", "commit read data"),
        (r"", "port A address and enables"),
    ],
    "dispatch_reader": [
        (r"\.(pending|candidate|generation|mask|tag|first_base|first_short)$", "start registers"),
        (r"^start_", "start registers"),
        (r"\.(head_valid|tail_valid|head_base|head_short|head_slot|position|bank)$",
         "lane read queues and bank turn"),
        (r"\.(level_seen|in_flight|delivery|returned)$|^coef_valid", "credit against the lane fifo"),
        (r"\.data$|^coef_data", "coefficient registers"),
        (r"^lane_row$", "bank 0 row select"),
        (r"^(dispatch_|offer_taken|ready_seen|handshake_seen)", "lane choice and dispatch event"),
        (r"^slot_(reading|starting)", "slot reading and starting flags"),
        (r"", "generation loading and busy"),
    ],
    "dispatch_order": [
        (r"^(header|other_frame|marker_frame|side|selected_|stage|turn|skip)", "head decision"),
        (r"^(accept_|claim_|head_accept|head_discard|discard_event|frame$|newest)", "head decision"),
        (r"^(base|window_|open_delay|anchored|anchor_)", "window and anchor"),
        (r"^(stop|slots_in_use)", "stop"),
        (r"", "restart drops"),
    ],
    "dispatcher": [
        (r"^mask_memory", "block mask memory"),
        (r"^(modes|slot_frame)", "chosen modes and frame LUT RAM"),
        (r"^(named|naming)", "named candidates"),
        (r"^(arrival|accepted|taken)", "candidate arrival and taken bits"),
        (r"^(pick_|offer_|generation_ok|reader\.offer)", "scheduler and offer"),
        (r"^commit_(request|outstanding|valid|slot|serial|address|first|slice_qp|modes|frame)",
         "commit request"),
        (r"^(slice_|announce_pointer|open_)", "slice request and announcement"),
        (r"^(free_pointer|generation_(free|known|latest|previous|passed))", "broadcast interlock"),
        (r"^buffer\.(write_|commit_read|phase)|^write_turn|^(left|right)\.row_taken",
         "row write select"),
        (r"^(phase)", "rotation phase"),
        (r"^(order|left|right|reader)\.", "inputs of the submodules"),
        (r"", "slot state, release and drops"),
    ],
}

SUBMODULE = {"dispatch_side": "two sides", "dispatch_buffer": "buffer", "dispatch_reader": "lane readers",
             "dispatch_order": "link order", "dispatcher": "slot state and control"}


def base_module(name):
    name = name.lstrip("\\")
    match = re.match(r"\$paramod\\([A-Za-z_0-9]+)", name)
    return match.group(1) if match else name


def clean(name):
    return name.lstrip("\\")


def label_of(module, name):
    for pattern, label in PARTS[module]:
        if re.search(pattern, name):
            return label
    return "other"


def attribute(module_name, module):
    kind = base_module(module_name)
    bit_names = defaultdict(list)
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            bit_names[bit].append((net.get("hide_name", 0), len(name), clean(name)))

    def name_of(bit):
        names = sorted(bit_names.get(bit, []))
        return re.sub(r"\[\d+\]$", "", names[0][2]) if names else "?"

    sinks = defaultdict(list)
    outputs = {}
    for port, info in module["ports"].items():
        if info["direction"] == "output":
            for bit in info["bits"]:
                outputs[bit] = clean(port)

    cells = module["cells"]
    for cell_name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        sinks[bit].append((cell_name, port))

    part_of_cell = {}
    for cell_name, cell in cells.items():
        kind_of_cell = cell["type"]
        if kind_of_cell == "TRELLIS_FF":
            part_of_cell[cell_name] = label_of(kind, name_of(cell["connections"]["Q"][0]))
        elif kind_of_cell == "TRELLIS_DPR16X4":
            part_of_cell[cell_name] = label_of(kind, name_of(cell["connections"]["DO"][0]))

    memo = {}

    def parts_fed(cell_name):
        if cell_name in memo:
            return memo[cell_name]
        memo[cell_name] = set()
        cell = cells[cell_name]
        result = set()
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) != "output":
                continue
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if bit in outputs:
                    result.add(label_of(kind, outputs[bit]))
                for sink, sink_port in sinks.get(bit, []):
                    sink_type = cells[sink]["type"]
                    if sink_type in ("LUT4", "CCU2C"):
                        result |= parts_fed(sink)
                    elif sink in part_of_cell:
                        result.add(part_of_cell[sink])
                    else:
                        result.add(label_of(kind, clean(sink) + "." + sink_port.lower()))
        memo[cell_name] = result
        return result

    luts = defaultdict(float)
    flops = defaultdict(int)
    for cell_name, cell in cells.items():
        weight = WEIGHT.get(cell["type"])
        if cell["type"] == "TRELLIS_FF":
            flops[part_of_cell[cell_name]] += 1
        elif cell["type"] == "TRELLIS_DPR16X4":
            luts[part_of_cell[cell_name]] += weight
        elif weight:
            fed = parts_fed(cell_name) or {"unconnected"}
            for part in fed:
                luts[part] += weight / len(fed)
    return kind, luts, flops


def tally(path):
    netlist = json.load(open(path))
    rows = {}
    totals = [0.0, 0]
    for module_name, module in netlist["modules"].items():
        kind = base_module(module_name)
        if kind not in PARTS:
            continue
        kind, luts, flops = attribute(module_name, module)
        count = 2 if kind == "dispatch_side" else 1
        prefix = SUBMODULE[kind] + (" (each of 2)" if count > 1 else "")
        for part in set(luts) | set(flops):
            rows[(prefix, part)] = (luts.get(part, 0.0), flops.get(part, 0))
        rows[(prefix, "~total")] = (sum(luts.values()), sum(flops.values()))
        totals[0] += count * sum(luts.values())
        totals[1] += count * sum(flops.values())
    return rows, totals


def main():
    tallies = [tally(path) for path in sys.argv[1:]]
    keys = sorted(set().union(*(rows.keys() for rows, _ in tallies)),
                  key=lambda key: (key[0], key[1] == "~total", -tallies[0][0].get(key, (0, 0))[0]))
    print("| Part |" + " LUT4 | Flip-flops |" * len(tallies))
    print("|---|" + "---|---|" * len(tallies))
    for prefix, part in keys:
        name = "%s, total" % prefix if part == "~total" else "%s: %s" % (prefix, part)
        cells = ["%d | %d" % (round(rows.get((prefix, part), (0, 0))[0]), rows.get((prefix, part), (0, 0))[1])
                 for rows, _ in tallies]
        print("| %s | %s |" % (name, " | ".join(cells)))
    print("| dispatcher |" + "".join(" %d | %d |" % (round(t[0]), t[1]) for _, t in tallies))


if __name__ == "__main__":
    main()
