#!/usr/bin/env python3
"""Check the routed delay of every clock crossing against its bound in the clock crossing list.

The report is nextpnr's --report JSON written with --detailed-timing-report. Every net whose driver
and endpoint are clocked by different clocks is a crossing hop. The hop is matched to the rows of
the crossing list by the two domains and by the source file of the endpoint flop, which the
synthesized netlist records in its src attribute. Where several rows of one module take the same
two domains, the row's endpoint instances decide, so every hop is held to the bound of its own row.
A hop that matches no row or more than one, a row with no hop, a row without a bound, a hop over its
bound and a report without net timings are errors.
"""
import argparse
import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# clock nets of the report to clock plan domains
DOMAINS = {
    'core_clock': 'core', 'sdram_clock': 'sdram', 'tx_clock': 'tx', 'tx_90_clock': 'tx_90',
    'rx_left_clock': 'rx_left', 'rx_right_clock': 'rx_right', 'usb_clkout': 'usb',
    'board_clock': 'board', 'link_left_clock': 'rx_left', 'link_right_clock': 'rx_right',
}

RESET_SYNCHRONIZER = 'rtl/wrap/reset_synchronizer.v'
GEARBOX = 'rtl/wrap/lvds_receive_gearbox.v'

# the clock-to-output and setup of the two flops, added to the routed net delay
FLOP_OVERHEAD_NS = 0.5

# clock periods of the clock plan, for bounds of one destination period
PERIOD_NS = {'core': 20.0, 'sdram': 10.0, 'tx': 8.33, 'tx_90': 8.33, 'rx_left': 8.33,
             'rx_right': 8.33, 'usb': 16.7, 'board': 40.0}


def domain_of(event):
    """'posedge $glbnet$core_clock' -> 'core'; None for unclocked events."""
    match = re.match(r'^(?:posedge|negedge) (\S+)$', event or '')
    if not match:
        return None
    name = match.group(1).replace('$glbnet$', '').replace('$TRELLIS_IO_IN', '')
    if name not in DOMAINS:
        raise SystemExit(f'check_crossings: clock {name} is not in the clock plan')
    return DOMAINS[name]


def side_matches(planned, actual):
    planned = planned.strip()
    if planned in ('every domain', 'either side', 'both sides'):
        return True
    if planned == 'rx':
        return actual in ('rx_left', 'rx_right')
    return planned == actual


def read_plan(path):
    text = open(path).read()
    start = text.find('\nClock crossings\n')
    if start < 0:
        raise SystemExit(f'check_crossings: no "Clock crossings" section in {path}')
    table = text[start:].split('.. list-table::', 1)
    if len(table) < 2:
        raise SystemExit(f'check_crossings: no crossing table in {path}')
    rows = []
    for block in re.split(r'\n   \* - ', table[1])[2:]:
        block = block.split('\n\n')[0]
        cells = [' '.join(cell.split()) for cell in re.split(r'\n     - ', block)]
        if len(cells) != 7:
            raise SystemExit(f'check_crossings: unparsed crossing row: {cells[:3]}')
        source, destination, signal, kind, module, endpoint, bound = cells
        files = set(re.findall(r'rtl/[\w/]+\.v', module))
        for name in re.findall(r'``(\w+)``', module):
            files.update(str(path.relative_to(ROOT)) for path in ROOT.glob(f'rtl/*/{name}.v'))
        if not files:
            raise SystemExit(f'check_crossings: row "{signal}" names no file')
        number = re.match(r'^(\d+(?:\.\d+)?) ns$', bound)
        if number:
            limit = float(number.group(1))
        elif bound == 'one destination period':
            limit = 'period'
        else:
            raise SystemExit(f'check_crossings: row "{signal}" has no bound or an unparsed one: "{bound}"')
        if endpoint == 'any':
            keys = None
        else:
            keys = re.findall(r'``([\w.]+)``', endpoint)
            if not keys:
                raise SystemExit(f'check_crossings: row "{signal}" has an unparsed endpoint "{endpoint}"')
        rows.append(dict(source=source, destination=destination, signal=signal, files=files,
                         reset='reset synchronizer' in kind, keys=keys,
                         limit=limit, bound=bound, hops=0, worst=0.0))
    if not rows:
        raise SystemExit(f'check_crossings: the crossing table in {path} has no rows')
    return rows


def names_instance(key, name):
    """True where the dotted instance path key is a whole part of the hierarchical name."""
    return re.search(rf'(^|\.){re.escape(key)}(\.|_TRELLIS|\[|$)', name or '') is not None


def own_row(candidates, net, cell):
    """The one row that names the hop's endpoint or driving net among its instances, or else the
    one row that names none."""
    named = [row for row in candidates if row['keys'] is not None and
             any(names_instance(key, cell) or names_instance(key, net) for key in row['keys'])]
    if len(named) == 1:
        return named[0]
    if not named:
        catch_all = [row for row in candidates if row['keys'] is None]
        if len(catch_all) == 1:
            return catch_all[0]
    return None


def source_file(attribute):
    found = re.search(r'(rtl/[\w/]+\.v)', attribute or '')
    return found.group(1).replace('rtl/wrap/ecp5/', 'rtl/wrap/') if found else None


def cell_files(netlist_path):
    """Source files of every cell and of every module instance that encloses it."""
    netlist = json.load(open(netlist_path))
    own, scopes = {}, {}
    for module in netlist['modules'].values():
        for name, cell in module.get('cells', {}).items():
            attributes = cell.get('attributes', {})
            if cell['type'] == '$scopeinfo':
                scopes[name] = source_file(attributes.get('module_src'))
            else:
                own[name] = source_file(attributes.get('src'))

    def files(name):
        # the receiver pins' input cells carry no source, and only the gearbox wrapper places them
        if '$tr_io$' in name:
            return GEARBOX, {GEARBOX}
        found = {own.get(name)}
        parts = name.split('.')
        for depth in range(1, len(parts)):
            found.add(scopes.get('.'.join(parts[:depth])))
        found.discard(None)
        return own.get(name), found
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--report', required=True, help='nextpnr --report JSON with net timings')
    parser.add_argument('--netlist', required=True, help='synthesized JSON netlist')
    parser.add_argument('--plan', default='doc/pins.rst')
    args = parser.parse_args()

    rows = read_plan(args.plan)
    report = json.load(open(args.report))
    if 'detailed_net_timings' not in report:
        raise SystemExit('check_crossings: the report has no net timings (--detailed-timing-report)')
    files = cell_files(args.netlist)

    errors = []
    hops = 0
    for net in report['detailed_net_timings']:
        launch = domain_of(net.get('event'))
        if launch is None:
            continue
        for endpoint in net.get('endpoints', []):
            capture = domain_of(endpoint.get('event'))
            if capture is None or capture == launch:
                continue
            hops += 1
            delay = max(endpoint['delay']) + FLOP_OVERHEAD_NS
            own, where = files(endpoint['cell'])
            if not where:
                errors.append(f'{net["net"]} -> {endpoint["cell"]}: no source file for the endpoint')
                continue
            # a reset synchronizer row takes only the synchronizer flops themselves
            synchronizer = own == RESET_SYNCHRONIZER
            crossing = [row for row in rows if row['reset'] == synchronizer
                        and side_matches(row['source'], launch)
                        and side_matches(row['destination'], capture)]
            matching = [row for row in crossing if where & row['files']]
            # held data of a handshake is read by flops of the destination's own module, so a row
            # may also take a hop whose driving net or endpoint it names, whatever the endpoint's module
            named = [row for row in crossing if row not in matching and row['keys'] is not None and
                     any(names_instance(key, endpoint['cell']) or names_instance(key, net['net'])
                         for key in row['keys'])]
            if len(named) == 1 and own_row(matching, net['net'], endpoint['cell']) is None:
                matching = named
            if not matching:
                errors.append(f'{launch} -> {capture} {net["net"]} -> {endpoint["cell"]} '
                              f'({", ".join(sorted(where))}): '
                              'crossing not in the list')
                continue
            row = own_row(matching, net['net'], endpoint['cell'])
            if row is None:
                errors.append(f'{launch} -> {capture} {net["net"]} -> {endpoint["cell"]}: '
                              f'matches {len(matching)} rows and the endpoint names no one of them: '
                              + '; '.join(candidate['signal'][:40] for candidate in matching))
                continue
            row['hops'] += 1
            row['worst'] = max(row['worst'], delay)
            limit = PERIOD_NS[capture] if row['limit'] == 'period' else row['limit']
            if delay > limit:
                errors.append(f'{launch} -> {capture} {net["net"]} -> {endpoint["cell"]}: '
                              f'{delay:.2f} ns over the bound of {limit:g} ns ({row["signal"][:40]})')

    for row in rows:
        status = f'{row["hops"]} hops, worst {row["worst"]:.2f} ns' if row['hops'] else 'no hop found'
        bound = 'period' if row['limit'] == 'period' else row['bound']
        print(f'{row["source"]:>11} -> {row["destination"]:<11} {bound:>8}  {status}  '
              f'{row["signal"][:60]}')
        # a reset synchronizer whose input is absorbed into a flop's reset pin shows no routed hop
        if not row['hops'] and not row['reset']:
            errors.append(f'listed crossing "{row["signal"]}" ({row["source"]} -> '
                          f'{row["destination"]}) has no routed hop')
    for error in errors:
        print(f'check_crossings: {error}')
    print(f'check_crossings: {hops} crossing hops, {len(errors)} errors')
    return 1 if errors else 0


if __name__ == '__main__':
    sys.exit(main())
