import importlib.util
import os

spec = importlib.util.spec_from_file_location('floorplan', 'scripts/floorplan.py')
floorplan = importlib.util.module_from_spec(spec)
spec.loader.exec_module(floorplan)

box = tuple(int(value) for value in os.environ['LEGALISER_BOX'].split(','))
regions = [('block', box, ['block.'], floorplan.PLACED_TYPES)]
exclusive = ('block',) if os.environ.get('LEGALISER_EXCLUSIVE') == '1' else ()
floorplan.apply(ctx, regions, exclusive=exclusive)
