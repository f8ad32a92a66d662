import importlib.util
import os

spec = importlib.util.spec_from_file_location('floorplan', 'scripts/floorplan.py')
floorplan = importlib.util.module_from_spec(spec)
spec.loader.exec_module(floorplan)

# fit: room to spare, full: more cells than sites, renamed: a prefix that matches nothing
left = {'fit': (2, 2, 12, 12), 'full': (2, 2, 3, 3), 'renamed': (2, 2, 12, 12)}
case = os.environ['REGION_CASE']
REGIONS = [
    ('left', left[case], ['left_unit.' if case != 'renamed' else 'left_block.'], floorplan.PLACED_TYPES),
    ('right', (110, 80, 124, 93), ['right_unit.'], floorplan.PLACED_TYPES),
]
floorplan.apply(ctx, REGIONS)
