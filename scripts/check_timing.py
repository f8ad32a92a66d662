#!/usr/bin/env python3
"""Check the clock constraints against the clock plan, and a routed run against the constraints."""
import argparse
import json
import re
import sys


def read_plan(path):
    text = open(path).read()
    match = re.search(r'^Clocks\n-+\n(.*?)^\S[^\n]*\n-+\n', text, re.S | re.M)
    if not match:
        raise SystemExit(f'check_timing: no Clocks section in {path}')
    plan = {}
    for line in match.group(1).splitlines():
        row = re.match(r'^(\S+)\s+(\d+(?:\.\d+)?) MHz.*``(\w+)``\s*$', line)
        if row:
            plan[row.group(3)] = float(row.group(2))
    if not plan:
        raise SystemExit(f'check_timing: the Clocks table of {path} has no rows')
    return plan


def read_constraints(path):
    constraints = {}
    for number, line in enumerate(open(path), 1):
        line = line.split('#')[0].strip()
        if not line.upper().startswith('FREQUENCY'):
            continue
        row = re.match(r'FREQUENCY\s+(?:PORT|NET)\s+"(\w+)"\s+(\d+(?:\.\d+)?)\s*MHZ\s*;', line, re.I)
        if not row:
            raise SystemExit(f'check_timing: {path}:{number}: unparsed FREQUENCY line')
        constraints[row.group(1)] = float(row.group(2))
    return constraints


def check_report(path, plan, required, errors):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        errors.append(f'{path}: unreadable report ({error})')
        return {}
    timed = {}
    if not isinstance(report.get('fmax'), dict):
        errors.append(f'{path}: no fmax section')
        return timed
    for net, figures in report['fmax'].items():
        name = net.replace('$glbnet$', '').replace('$TRELLIS_IO_IN', '')
        timed[name] = figures
        achieved, constraint = figures['achieved'], figures['constraint']
        verdict = 'met' if achieved >= constraint else 'MISSED'
        print(f'{name:20} {achieved:8.2f} MHz against {constraint:7.2f} MHz  {verdict}')
        if achieved < constraint:
            errors.append(f'{name}: {achieved:.2f} MHz is below its {constraint:.2f} MHz constraint')
        if name in plan and abs(constraint - plan[name]) > 0.01 * plan[name]:
            errors.append(f'{name}: timed at {constraint:g} MHz, the plan says {plan[name]:g} MHz')
        if name not in required:
            errors.append(f'{name}: timed in {path} but not on the required clock list')
    for name in required:
        if name not in timed:
            errors.append(f'{name}: required clock has no timing figure in {path}')
    return timed


# nextpnr 0.11.1 prints hold results only when a path fails, so a clean log has no hold line at all
HOLD = re.compile(r'Hold/min time violation')
HOLD_COUNT = re.compile(r'(\d+) Hold/min time violations')


def check_log(path, errors):
    found = len(errors)
    try:
        lines = open(path, errors='replace').read().splitlines()
    except OSError as error:
        errors.append(f'{path}: unreadable log ({error})')
        return
    routed = [number for number, line in enumerate(lines) if line.strip() == 'Info: Routing complete.']
    if not routed:
        errors.append(f'{path}: the log does not show the routing completed')
    elif not any(line.startswith('Info: Max frequency for clock') or line.startswith('ERROR: Max frequency')
                 or line.startswith('Info: Critical path report') for line in lines[routed[-1]:]):
        errors.append(f'{path}: no timing analysis after the routing')
    if not any(line.strip() == 'Info: Program finished normally.' for line in lines):
        errors.append(f'{path}: nextpnr did not finish')
    counts = [int(match.group(1)) for match in map(HOLD_COUNT.search, lines) if match]
    paths = sum(1 for line in lines if HOLD.search(line) and not HOLD_COUNT.search(line))
    if counts or paths:
        errors.append(f'{path}: {max(counts, default=paths)} hold/min time violations')
    for line in lines:
        if line.startswith('ERROR:') and not HOLD.search(line) and 'Max frequency for clock' not in line:
            errors.append(f'{path}: {line}')
    if len(errors) == found:
        print(f'{path}: routed, no hold/min time violation reported')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--plan', default='doc/pins.rst')
    parser.add_argument('--lpf', default='constraints/galliard.lpf')
    parser.add_argument('--report', help='nextpnr --report JSON of a routed run')
    parser.add_argument('--log', help='nextpnr --log of the same run')
    parser.add_argument('--require', default='',
                        help='comma-separated clock nets, exactly the clocks the report must time')
    args = parser.parse_args()

    errors = []
    plan = read_plan(args.plan)
    constraints = read_constraints(args.lpf)
    for name, frequency in plan.items():
        if name not in constraints:
            errors.append(f'{name}: in the clock plan at {frequency:g} MHz but not constrained')
        elif abs(constraints[name] - frequency) > 1e-6:
            errors.append(f'{name}: constrained at {constraints[name]:g} MHz, the plan says {frequency:g} MHz')
    for name in constraints:
        if name not in plan:
            errors.append(f'{name}: constrained but not in the clock plan')

    required = [name for name in args.require.split(',') if name]
    for name in required:
        if name not in plan:
            errors.append(f'{name}: required clock is not in the clock plan')
    if args.report and not required:
        errors.append('a routed report needs its required clock list (--require)')

    timed = check_report(args.report, plan, required, errors) if args.report else {}
    if args.log:
        check_log(args.log, errors)

    for error in errors:
        print(f'check_timing: {error}', file=sys.stderr)
    if errors:
        return 1
    print(f'check_timing: {len(plan)} clocks constrained as planned, {len(timed)} timed, no errors')
    return 0


if __name__ == '__main__':
    sys.exit(main())
