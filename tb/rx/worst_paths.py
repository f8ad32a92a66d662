#!/usr/bin/env python3
"""List the worst routed paths of one clock, one per endpoint, from a nextpnr report."""
import argparse
import json
import re
import sys
from collections import defaultdict

# ECP5 speed grade 7 cell arcs as nextpnr reports them (ns)
CLOCK_TO_Q = {'Q': 0.46}
BLOCK_RAM_CLOCK_TO_OUT = 4.854
LUT_DELAY = 0.208
CARRY_IN_TO_OUT = {'CCU2_COMB0': 0.063, 'CCU2_COMB1': 0.0}
CARRY_IN_TO_SUM = {'CCU2_COMB0': 0.385, 'CCU2_COMB1': 0.349}
CARRY_INPUT_TO_OUT = 0.401
RAMW_DELAY = 0.0
SETUP = {'DI': 0.0, 'M': 0.0, 'CE': 0.0, 'LSR': 0.356, 'WRE': 0.329}
DEFAULT_SETUP = 0.3

CLOCK_PORTS = {'CLK', 'WCK', 'CLKA', 'CLKB', 'CLKI', 'CLKO'}
KNOWN_CELLS = {'TRELLIS_FF', 'TRELLIS_COMB', 'TRELLIS_RAMW', 'DP16KD'}
FLOP_INPUTS = {'DI', 'M', 'CE', 'LSR'}
LUT_INPUTS = {'A', 'B', 'C', 'D'}


def fail(message):
    print(f'worst_paths: {message}', file=sys.stderr)
    sys.exit(1)


def clock_name(event):
    return event.replace('posedge ', '').replace('negedge ', '').replace('$glbnet$', '')


def arc_delay(cell, in_port, out_port):
    if out_port.startswith('WDO') or out_port.startswith('WADO'):
        return RAMW_DELAY
    if in_port == 'FCI':
        half = 'CCU2_COMB1' if cell.endswith('CCU2_COMB1') else 'CCU2_COMB0'
        return (CARRY_IN_TO_OUT if out_port == 'FCO' else CARRY_IN_TO_SUM)[half]
    if out_port == 'FCO':
        return CARRY_INPUT_TO_OUT
    return LUT_DELAY


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('report')
    parser.add_argument('arcs', help='routed net arcs written by tb/rx/ooc_arcs.py')
    parser.add_argument('--clock', required=True)
    parser.add_argument('--count', type=int, default=5)
    parser.add_argument('--to', help='list only endpoints whose register name matches this expression')
    parser.add_argument('--inside', help='x0,y0,x1,y1: fail unless every cell is placed in this tile box')
    parser.add_argument('--tolerance', type=float, default=0.05,
                        help='largest allowed difference from the critical path of nextpnr (ns)')
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
        routed = json.load(open(args.arcs))
    except (OSError, ValueError) as error:
        fail(str(error))
    cell_type = {cell: entry[0] for cell, entry in routed['cells'].items()}
    cell_source = {cell: entry[1] for cell, entry in routed['cells'].items()}

    # every placed cell inside the box, when one is given
    if args.inside:
        x0, y0, x1, y1 = (int(value) for value in args.inside.split(','))
        outside = []
        for cell, entry in routed['cells'].items():
            place = re.match(r'X(\d+)/Y(\d+)/', entry[2]) if len(entry) > 2 else None
            if not place:
                fail(f'cell {cell} has no placed bel')
            if not (x0 <= int(place.group(1)) <= x1 and y0 <= int(place.group(2)) <= y1):
                outside.append(f'{cell} at {entry[2]}')
        if outside:
            fail(f'{len(outside)} cells outside {args.inside}, first {outside[0]}')
        print(f'all {len(routed["cells"])} cells inside {args.inside}')

    # A block RAM has a clock per port. In the 36-bit mode port a writes
    # through both data buses and port b reads both, so the data pins follow
    # the clock of their direction there.
    def ram_width(cell):
        entry = routed['cells'][cell]
        if len(entry) < 4 or not entry[3]:
            fail(f'block RAM {cell} has no read width in {args.arcs}')
        value = entry[3]
        return int(value, 2) if set(value) <= {'0', '1'} and len(value) > 6 else int(value)

    def port_clock(cell, port):
        if cell_type.get(cell) != 'DP16KD':
            return clock_of.get(cell)
        side = re.match(r'(?:AD|DI|DO|OCE|CE|WE|RST|CS)([AB])\d*$', port)
        if not side:
            return None
        letter = side.group(1)
        if port.startswith('DO') and ram_width(cell) == 36:
            letter = 'B'
        elif port.startswith('DI') and ram_width(cell) == 36:
            letter = 'A'
        return ram_clock.get((cell, letter))

    # nets and cell ports
    fanout = defaultdict(list)
    driven_net = {}
    outputs = defaultdict(set)
    clock_of = {}
    ram_clock = {}
    for net, driver, port, user, user_port, delay in routed['arcs']:
        if user_port in CLOCK_PORTS:
            clock_of[user] = clock_name(net)
            if user_port in ('CLKA', 'CLKB'):
                ram_clock[(user, user_port[-1])] = clock_name(net)
            continue
        if driver is None:
            continue
        source = (driver, port)
        driven_net[source] = net
        outputs[driver].add(port)
        fanout[source].append(((user, user_port), delay))
    for cell in cell_type:
        if cell_type[cell] not in KNOWN_CELLS:
            fail(f'cell {cell} of unknown type {cell_type[cell]}')

    def is_flop(cell):
        return cell_type[cell] == 'TRELLIS_FF'

    def is_block_ram(cell):
        return cell_type[cell] == 'DP16KD'

    def is_endpoint(cell, port):
        if is_flop(cell):
            return port in FLOP_INPUTS
        if is_block_ram(cell):
            return True
        return port.startswith('WAD') or port.startswith('WD') or port == 'WRE'

    launch = {source: port_clock(*source) for source in fanout}
    capture = {}
    for sinks in fanout.values():
        for sink, _ in sinks:
            capture[sink] = port_clock(*sink)

    # longest arrival by a walk in topological order
    arrival = {}
    previous = {}
    pending = defaultdict(int)
    for source, sinks in fanout.items():
        for sink, _ in sinks:
            if not is_endpoint(*sink):
                for out_port in outputs[sink[0]]:
                    pending[(sink[0], out_port)] += 1

    for source in fanout:
        cell, port = source
        if launch[source] != args.clock:
            continue
        if port in CLOCK_TO_Q and is_flop(cell):
            arrival[source] = CLOCK_TO_Q[port]
        elif port.startswith('DO') and is_block_ram(cell):
            arrival[source] = BLOCK_RAM_CLOCK_TO_OUT
    ready = [source for source in fanout if pending[source] == 0]

    endpoints = {}
    while ready:
        source = ready.pop()
        time = arrival.get(source)
        for sink, delay in fanout[source]:
            cell, port = sink
            if is_endpoint(cell, port):
                if time is not None and capture.get(sink) == args.clock:
                    setup = 0.0 if port.startswith('WAD') or port.startswith('WD') else SETUP.get(port, DEFAULT_SETUP)
                    total = time + delay + setup
                    if sink not in endpoints or total > endpoints[sink][0]:
                        endpoints[sink] = (total, source, delay)
                continue
            for out_port in outputs[cell]:
                target = (cell, out_port)
                if time is not None:
                    candidate = time + delay + arc_delay(cell, port, out_port)
                    if candidate > arrival.get(target, -1.0):
                        arrival[target] = candidate
                        previous[target] = (source, delay, port)
                pending[target] -= 1
                if pending[target] == 0:
                    ready.append(target)

    if any(count > 0 for count in pending.values()):
        fail('combinational loop or unparsed cell, some outputs were never reached')
    if not endpoints:
        fail(f'no path of clock {args.clock} in {args.report}')

    def trace(sink):
        total, source, delay = endpoints[sink]
        steps = [('routing', delay, source, sink)]
        node = source
        while node in previous:
            before, net_delay, in_port = previous[node]
            steps.append(('logic', arc_delay(node[0], in_port, node[1]), (node[0], in_port), node))
            steps.append(('routing', net_delay, before, (node[0], in_port)))
            node = before
        steps.reverse()
        return total, node, steps

    def register(cell):
        name = re.sub(r'_TRELLIS_FF_Q(_\d+)?$', '', cell)
        if name == cell and (cell, 'Q') in driven_net:
            name = driven_net[(cell, 'Q')]
        lines = sorted({re.sub(r'\.\d+-.*$', '', entry.split('/')[-1])
                        for entry in cell_source[cell].split('|') if entry.startswith('rtl/')})
        return f'{name} ({", ".join(lines)})' if lines else name

    # nextpnr's own critical path must agree
    reference = None
    for path in report.get('critical_paths', []):
        if clock_name(path['from']) == args.clock and clock_name(path['to']) == args.clock:
            reference = sum(segment['delay'] for segment in path['path'])
    if reference is None:
        fail(f'no critical path of {args.clock} in {args.report}')
    ranked = sorted(endpoints, key=lambda sink: -endpoints[sink][0])
    worst = endpoints[ranked[0]][0]
    if abs(worst - reference) > args.tolerance:
        fail(f'worst path {worst:.2f} ns differs from the critical path of nextpnr, {reference:.2f} ns')

    if args.to:
        ranked = [sink for sink in ranked if re.search(args.to, register(sink[0]))]
        if not ranked:
            fail(f'no endpoint matches {args.to}')
    print(f'{"ns":>6} {"levels":>6} {"routing":>8}  start -> end')
    for sink in ranked[:args.count]:
        total, start, steps = trace(sink)
        levels = sum(1 for step in steps if step[0] == 'logic' and step[2][1] in LUT_INPUTS)
        carries = sum(1 for step in steps if step[0] == 'logic' and step[2][1] == 'FCI')
        routing = sum(step[1] for step in steps if step[0] == 'routing')
        chain = f'+{carries}c' if carries else ''
        print(f'{total:6.2f} {levels:4d}{chain:<4} {routing:5.2f} {100 * routing / total:3.0f}%  '
              f'{register(start[0])} -> {register(sink[0])} {sink[1]}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
