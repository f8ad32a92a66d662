import importlib.util

spec = importlib.util.spec_from_file_location('floorplan', 'scripts/floorplan.py')
floorplan = importlib.util.module_from_spec(spec)
spec.loader.exec_module(floorplan)

REGIONS = floorplan.RECEIVER_REGIONS

if 'ctx' in globals():
    floorplan.apply(ctx, floorplan.RECEIVER_REGIONS, exclusive=floorplan.RECEIVER_EXCLUSIVE)
