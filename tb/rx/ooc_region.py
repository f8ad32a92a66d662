import os

# keep every cell of the side inside one tile box, both corners included
box = [int(value) for value in os.environ["REGION_BOX"].split(",")]
ctx.createRectangularRegion("receiver", *box)
for item in ctx.cells:
    ctx.constrainCellToRegion(str(item.first), "receiver")
print(f"ooc_region: cells constrained to {box}")
