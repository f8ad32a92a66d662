#!/usr/bin/env python3
"""Resources of each unit in the synthesized whole design, against the unit estimates."""
import argparse
import collections
import json
import pathlib
import re
import sys

KINDS = ('LUT4', 'CCU2C', 'TRELLIS_DPR16X4', 'TRELLIS_FF', 'DP16KD')
TOP = 'galliard_top'
TOP_FILE = 'rtl/galliard_top.v'
LANES = 16


def tree(path):
    return re.escape(path) + r'(\..*)?'


def exact(path):
    return re.escape(path)


# units of the requirements' estimate table as instance paths of galliard_top, first match wins
# estimates in LUTs and block RAMs for one instance of the unit
UNITS = [
    ('receivers', (3000, 8), [tree('left_receiver'), tree('right_receiver'),
                              r'pairs\[\d+\]\.(left|right)_gearbox(\..*)?',
                              tree('left_edge_sync'), tree('right_edge_sync'),
                              tree('left_divider'), tree('right_divider')]),
    ('dispatcher', (2500, 32), [tree('core.dispatch'), tree('core.dispatch_format')]),
    *[(f'lane {lane}', (2100, 3), [tree(f'core.lanes[{lane}].unit'), tree(f'core.lanes[{lane}].lane_format')])
      for lane in range(LANES)],
    ('commit unit', (2800, 10), [tree('core.commit'), tree('core.commit_format')]),
    ('result packer and return link', (1800, 4), [tree('return_link_path'), tree('return_format'),
                                                  tree('return_levels'), tree('return_clock_output')]),
    ('SDRAM controller and trace capture', (2600, 12), [tree('capture'), tree('merge'),
                                                       r'sdram_dq_cells\[\d+\](\..*)?',
                                                       tree('sdram_clock_output')]),
    ('USB bridge, registers and table loader', (2400, 6), [tree('bridge'), tree('registers'), tree('loader')]),
    # the top level's own registers and the core grouping's level pipeline and lane wiring, the
    # PLL, the reset synchronizers and trees, the domain reset controller and the side state
    # crossings into the core
    ('glue', None, [exact(''), exact('core'), tree('core.reset_branches'), tree('pll'),
                    r'\w+_reset_sync(\..*)?', r'(core|left|right)_reset_branches(\..*)?',
                    tree('domain_resets'), tree('left_state_crossing'), tree('right_state_crossing')]),
]


def source_files(attribute):
    return {entry.split(':')[0] for entry in (attribute or '').split('|') if entry}


class Netlist:
    def __init__(self, path):
        try:
            self.modules = json.loads(pathlib.Path(path).read_text())['modules']
        except (OSError, ValueError, KeyError) as error:
            raise SystemExit(f'unit_size: cannot read the netlist {path}: {error}')
        if TOP not in self.modules:
            raise SystemExit(f'unit_size: no module {TOP} in {path}')
        top = self.modules[TOP]['cells']

        # instance paths of the flattened hierarchy with the file of each module
        self.scopes = {'': TOP_FILE}
        for name, cell in top.items():
            if cell['type'] == '$scopeinfo':
                self.scopes[name] = cell['attributes'].get('module_src', '').split(':')[0]
        if len(self.scopes) == 1:
            raise SystemExit(f'unit_size: {path} has no $scopeinfo cells, so its names cannot be placed')
        self.instances = collections.defaultdict(list)
        for scope, source in self.scopes.items():
            self.instances[source].append(scope)
        self.cells = {name: cell for name, cell in top.items() if cell['type'] != '$scopeinfo'}
        self.contents = {}

    def kind(self, cell_type):
        module = self.modules.get(cell_type)
        if module is None:
            return None
        if module.get('attributes', {}).get('blackbox'):
            return module['attributes'].get('hdlname', cell_type)
        return 'module'

    def count(self, module_name):
        # a module kept in its own hierarchy, counted with its submodules
        if module_name not in self.contents:
            figures = collections.Counter()
            for cell in self.modules[module_name]['cells'].values():
                kind = self.kind(cell['type'])
                if kind == 'module':
                    figures.update(self.count(cell['type']))
                elif kind is not None:
                    figures[kind] += 1
                elif cell['type'] != '$scopeinfo':
                    raise SystemExit(f'unit_size: cell type {cell["type"]} in {module_name} is not a device cell')
            self.contents[module_name] = figures
        return self.contents[module_name]

    def named_scope(self, name):
        parts = name.split('.')
        for length in range(len(parts) - 1, 0, -1):
            prefix = '.'.join(parts[:length])
            if prefix in self.scopes:
                return prefix
        return ''


def shared_length(first, second):
    length = 0
    for one, other in zip(first.split('.'), second.split('.')):
        if one != other or not one:
            break
        length += 1
    return length


def unit_of(scope):
    for unit, _, patterns in UNITS:
        if any(re.fullmatch(pattern, scope) for pattern in patterns):
            return unit
    return None


def source_scope(netlist, scope, files):
    """The instance of a cell with a source file, and the rule that chose it."""
    # the nearest instance of the file among the named scope and its parents
    parts = scope.split('.') if scope else []
    parents = [''] + ['.'.join(parts[:length]) for length in range(1, len(parts) + 1)]
    owners = [prefix for prefix in parents if netlist.scopes.get(prefix) in files]
    if owners:
        return max(owners, key=len), 'source'

    # else its instances nearest the named scope, if they are in one unit
    candidates = [instance for source in files for instance in netlist.instances[source]]
    nearest = max(shared_length(scope, instance) for instance in candidates)
    candidates = sorted(instance for instance in candidates if shared_length(scope, instance) == nearest)
    if len({unit_of(instance) for instance in candidates}) == 1:
        return candidates[0], 'source elsewhere'
    return scope, 'name (source file in several units)'


def placed_scope(netlist, name, placed):
    """Scope of a cell that is not kept in its own hierarchy, with the rule that placed it."""
    # Synthesis names a cell after one of its nets, and that net after the cell that drives or takes
    # it, so a cell without a source file follows the cell whose name its own extends. The name
    # can lie in a neighbouring unit, so a source file outweighs it.
    chain = []
    while name not in placed:
        cell = netlist.cells[name]
        scope = netlist.named_scope(name)
        files = {source for source in source_files(cell['attributes'].get('src')) if source in netlist.instances}
        if files:
            placed[name] = source_scope(netlist, scope, files)
            break
        origin = None
        cut = len(name)
        while origin is None and cut > 0:
            cut = name.rfind('_', 0, cut)
            if cut > 0 and name[:cut] in netlist.cells and netlist.kind(netlist.cells[name[:cut]]['type']) != 'module':
                origin = name[:cut]
        if origin is None:
            placed[name] = (scope, 'name')
            break
        chain.append(name)
        name = origin
    for link in chain:
        placed[link] = (placed[name][0], 'name chain')
    return placed[chain[0]] if chain else placed[name]


def part_of(scope):
    # the instance below the top level, or below the core grouping, with indices folded
    names = scope.split('.')
    part = '.'.join(names[:2] if names[0] == 'core' else names[:1])
    return re.sub(r'\[\d+\]', '[*]', part) or '(top level)'


def fed_scopes(netlist, scopes):
    """For every LUT4, the scopes of the registers, carry cells and memories that it feeds."""
    sinks = collections.defaultdict(list)
    for name, cell in netlist.cells.items():
        if cell['type'] == 'LUT4' or name in scopes:
            directions = cell.get('port_directions', {})
            for port, bits in cell['connections'].items():
                if directions.get(port) == 'input':
                    for bit in bits:
                        if isinstance(bit, int):
                            sinks[bit].append(name)

    fed = {}
    for first in (name for name, cell in netlist.cells.items() if cell['type'] == 'LUT4'):
        # depth first through the LUT4s below, each LUT4 once
        stack = [(first, False)]
        while stack:
            name, expanded = stack.pop()
            if name in fed:
                continue
            cell = netlist.cells[name]
            outputs = [bit for port, bits in cell['connections'].items()
                       if cell.get('port_directions', {}).get(port) == 'output'
                       for bit in bits if isinstance(bit, int)]
            below = [sink for bit in outputs for sink in sinks[bit] if netlist.cells[sink]['type'] == 'LUT4']
            if not expanded:
                stack.append((name, True))
                stack.extend((sink, False) for sink in below if sink not in fed and sink != name)
                continue
            counts = collections.Counter(scopes[sink] for bit in outputs for sink in sinks[bit] if sink in scopes)
            for sink in below:
                counts.update(fed.get(sink, {}))
            fed[name] = counts
    return fed


def attribute(netlist):
    """Place every cell in a unit and count its resources there."""
    placed = {}
    scopes, methods = {}, {}
    for name, cell in netlist.cells.items():
        kind = netlist.kind(cell['type'])
        if kind is None:
            raise SystemExit(f'unit_size: cell {name} has type {cell["type"]}, which is not a device cell')
        if kind == 'module':
            scopes[name], methods[name] = name, 'instance'
        elif kind in KINDS and kind != 'LUT4':
            scopes[name], methods[name] = placed_scope(netlist, name, placed)

    # A LUT4 has no source file of its own. It takes the unit of the cells that it feeds, through other
    # LUT4s, and keeps the unit of its name where it feeds none or several units equally.
    fed = fed_scopes(netlist, scopes)
    for name, cell in netlist.cells.items():
        if name in scopes:
            continue
        scope, method = placed_scope(netlist, name, placed)
        votes = collections.Counter()
        for sink_scope, count in fed.get(name, {}).items():
            votes[unit_of(sink_scope)] += count
        ranked = votes.most_common()
        if ranked and (len(ranked) == 1 or ranked[0][1] > ranked[1][1]) and ranked[0][0] != unit_of(scope):
            winner = ranked[0][0]
            scope = max(sorted(fed[name]), key=lambda sink_scope: (unit_of(sink_scope) == winner, fed[name][sink_scope]))
            method = 'fed cells, not the name'
        scopes[name], methods[name] = scope, method

    figures = {unit: collections.Counter() for unit, _, _ in UNITS}
    parts = collections.defaultdict(collections.Counter)
    tally = collections.Counter()
    unplaced = []
    for name, cell in netlist.cells.items():
        scope = scopes[name]
        unit = unit_of(scope)
        if unit is None:
            unplaced.append(f'{name} (scope "{scope}")')
            continue
        tally[methods[name]] += 1
        kind = netlist.kind(cell['type'])
        counts = netlist.count(cell['type']) if kind == 'module' else {kind: 1}
        figures[unit].update(counts)
        parts[unit, part_of(scope)].update(counts)
    if unplaced:
        shown = '\n  '.join(unplaced[:20])
        raise SystemExit(f'unit_size: {len(unplaced)} cells match no unit:\n  {shown}')
    empty = [unit for unit, counts in figures.items() if not counts]
    if empty:
        raise SystemExit(f'unit_size: no cell in {", ".join(empty)}, the hierarchy has been renamed')
    return figures, parts, tally


def equivalents(counts):
    # LUT4s as nextpnr counts them, two per carry cell and six per LUT RAM
    return counts['LUT4'] + 2 * counts['CCU2C'] + 6 * counts['TRELLIS_DPR16X4']


def row(label, counts, estimate=None):
    cells = [f'{counts[kind]:,}' for kind in KINDS] + [f'{equivalents(counts):,}']
    if estimate:
        luts, rams = estimate
        cells += [f'{luts:,}', f'{rams}', f'{100 * (equivalents(counts) - luts) / luts:+.0f} %']
    else:
        cells += ['', '', '']
    return f'| {label} | ' + ' | '.join(cells) + ' |'


def part_table(parts):
    lines = ['| Unit | Instance | LUT4 | CCU2C | LUT RAM | FF | DP16KD | LUT4 equivalents |',
             '|---|---|---|---|---|---|---|---|']
    order = [unit for unit, _, _ in UNITS]
    for (unit, part), counts in sorted(parts.items(), key=lambda item: (order.index(item[0][0]), item[0][1])):
        if not any(counts[kind] for kind in KINDS):
            continue
        lines.append(f'| {unit} | {part} | ' + ' | '.join(
            [f'{counts[kind]:,}' for kind in KINDS] + [f'{equivalents(counts):,}']) + ' |')
    return '\n'.join(lines)


def table(figures, each_lane):
    lanes = [figures[f'lane {lane}'] for lane in range(LANES)]
    all_lanes = sum(lanes, collections.Counter())
    lines = ['| Unit | LUT4 | CCU2C | LUT RAM | FF | DP16KD | LUT4 equivalents | Estimate LUTs | '
             'Estimate RAMs | Against estimate |',
             '|---|---|---|---|---|---|---|---|---|---|']
    estimates = {unit: estimate for unit, estimate, _ in UNITS}
    total = collections.Counter()
    for unit, counts in figures.items():
        total.update(counts)
        if unit.startswith('lane '):
            if unit == 'lane 0':
                smallest = min(lanes, key=equivalents)
                largest = max(lanes, key=equivalents)
                lines.append(row('lane, smallest', smallest, estimates[unit]))
                lines.append(row('lane, largest', largest, estimates[unit]))
                luts, rams = estimates[unit]
                lines.append(row(f'{LANES} lanes', all_lanes, (LANES * luts, LANES * rams)))
            continue
        lines.append(row(unit, counts, estimates[unit]))
    lines.append(row('whole design', total, (48700, 120)))
    if each_lane:
        lines += ['', '| Lane | LUT4 | CCU2C | LUT RAM | FF | DP16KD | LUT4 equivalents |',
                  '|---|---|---|---|---|---|---|']
        for lane, counts in enumerate(lanes):
            lines.append(f'| {lane} | ' + ' | '.join(
                [f'{counts[kind]:,}' for kind in KINDS] + [f'{equivalents(counts):,}']) + ' |')
    return '\n'.join(lines), total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist', nargs='?', default='build/top/galliard_top.json')
    parser.add_argument('--lanes', action='store_true', help='add a table of every lane')
    parser.add_argument('--parts', action='store_true', help='add a table of every instance of each unit')
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    figures, parts, methods = attribute(netlist)
    text, total = table(figures, arguments.lanes)
    print(text)
    print()
    if arguments.parts:
        print(part_table(parts))
        print()
    print('unit_size: cells placed by ' + ', '.join(f'{method} {count:,}' for method, count in sorted(methods.items())))
    print(f'unit_size: whole design {total["LUT4"]:,} LUT4, {total["CCU2C"]:,} CCU2C, '
          f'{total["TRELLIS_DPR16X4"]:,} LUT RAM, {equivalents(total):,} LUT4 equivalents, '
          f'{total["TRELLIS_FF"]:,} FF, {total["DP16KD"]:,} DP16KD')


if __name__ == '__main__':
    sys.exit(main())
