import importlib.util
import os

spec = importlib.util.spec_from_file_location('floorplan', 'scripts/floorplan.py')
floorplan = importlib.util.module_from_spec(spec)
spec.loader.exec_module(floorplan)

# fit: room to spare, full: more cells than sites, renamed: a prefix that matches nothing,
# exclusive: every other logic cell kept out of the left box, overlap: the right box reaching into it
left = {'fit': (2, 2, 12, 12), 'full': (2, 2, 3, 3), 'renamed': (2, 2, 12, 12), 'exclusive': (2, 2, 12, 12),
        'overlap': (2, 2, 12, 12)}
case = os.environ['REGION_CASE']
REGIONS = [
    ('left', left[case], ['left_unit.' if case != 'renamed' else 'left_block.'], floorplan.PLACED_TYPES),
    ('right', (10, 10, 20, 20) if case == 'overlap' else (110, 80, 124, 93), ['right_unit.'],
     floorplan.PLACED_TYPES),
]
floorplan.apply(ctx, REGIONS, exclusive=('left',) if case in ('exclusive', 'overlap') else ())
