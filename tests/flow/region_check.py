boxes = {'left_unit.': (2, 2, 12, 12), 'right_unit.': (110, 80, 124, 93)}

for prefix, (x0, y0, x1, y1) in boxes.items():
    inside = outside = 0
    for name, cell in ctx.cells:
        if name.startswith(prefix) and cell.type in ('TRELLIS_COMB', 'TRELLIS_FF'):
            location = ctx.getBelLocation(cell.bel)
            if x0 <= location.x <= x1 and y0 <= location.y <= y1:
                inside += 1
            else:
                outside += 1
    print(f'region_check: {prefix} {inside} cells inside {(x0, y0, x1, y1)}, {outside} outside')
