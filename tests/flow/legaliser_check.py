"""Counts the cells of a placed netlist (nextpnr --write) inside and outside a tile box."""

import argparse
import json
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--box', required=True, help='x0,y0,x1,y1')
    parser.add_argument('--prefix', default='block.')
    args = parser.parse_args()
    x0, y0, x1, y1 = (int(value) for value in args.box.split(','))

    module = next(iter(json.load(open(args.netlist))['modules'].values()))
    inside = outside = others = unplaced = 0
    for name, cell in module['cells'].items():
        if cell['type'] not in ('TRELLIS_COMB', 'TRELLIS_FF', 'TRELLIS_RAMW'):
            continue
        bel = cell['attributes'].get('NEXTPNR_BEL')
        if bel is None:
            unplaced += 1
            continue
        x, y = (int(value) for value in re.match(r'X(\d+)/Y(\d+)/', bel).groups())
        within = x0 <= x <= x1 and y0 <= y <= y1
        if name.startswith(args.prefix):
            inside += within
            outside += not within
        else:
            others += within
    print(f'legaliser_check: {args.prefix} {inside} cells inside {args.box}, {outside} outside, '
          f'{others} other cells inside, {unplaced} unplaced')
    if inside == 0 or outside or unplaced:
        raise SystemExit('legaliser_check: cells of the block outside the box or unplaced, or none placed')


if __name__ == '__main__':
    main()
