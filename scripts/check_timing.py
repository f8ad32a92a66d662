#!/usr/bin/env python3
"""Check the clock constraints against the clock plan and the routed timing against the constraints."""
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--plan', default='doc/pins.rst')
    parser.add_argument('--lpf', default='constraints/galliard.lpf')
    parser.add_argument('--report', help='nextpnr --report JSON of a routed run')
    parser.add_argument('--require', default='', help='comma-separated clock nets that must be timed')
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

    timed = {}
    if args.report:
        report = json.load(open(args.report))
        if 'fmax' not in report:
            errors.append(f'{args.report}: no fmax section')
            report['fmax'] = {}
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
        for name in filter(None, args.require.split(',')):
            if name not in timed:
                errors.append(f'{name}: required clock has no timing figure in {args.report}')

    for error in errors:
        print(f'check_timing: {error}', file=sys.stderr)
    if errors:
        return 1
    print(f'check_timing: {len(plan)} clocks constrained as planned, {len(timed)} timed, no errors')
    return 0


if __name__ == '__main__':
    sys.exit(main())
