"""Placement regions of the full design, run by nextpnr-ecp5 with --pre-place."""

PLACED_TYPES = ('TRELLIS_COMB', 'TRELLIS_FF', 'TRELLIS_RAMW', 'DP16KD')
LOGIC_TYPES = ('TRELLIS_COMB', 'TRELLIS_FF', 'TRELLIS_RAMW')

# tile boxes (x0, y0, x1, y1) with both corners included, x from the left edge and y from the top.
# A cell goes to the first region whose prefix it starts with and whose types include its own.
# The static placer spreads the logic without regard to the regions and then searches a site in
# its box for each constrained cell. A region without a box leaves its cells free.
# Only the block RAMs of each receiver are held at its bank. The static placer fixes block RAMs
# before it spreads the logic, so the receiver's logic follows them to the edge. Regions on the
# receivers' LUT RAM or logic cells kept its strict legalisation from finishing on some or all
# seeds (runs/full_size_6.md to runs/full_size_8.md), because flops of other clock and LSR nets took
# every tile of the box (runs/floorplan_legaliser.md).
REGIONS = [
    ('rx_left', (2, 35, 11, 93), ['left_receiver.'], ('DP16KD',)),
    ('rx_right', (115, 35, 124, 93), ['right_receiver.'], ('DP16KD',)),
]

# Regions for the return link, the trace capture, the bridge, the dispatcher with the macroblock
# buffer, the commit unit and the two lane groups were tried as well (runs/floorplan_trial.md).
# They made the core and the bridge clock slower than free placement, so only the receivers are
# held at their banks.
UNIT_REGIONS = [
    ('banks', (37, 46, 89, 70), ['core.dispatch.buffer.banks['], ('DP16KD',)),
    ('commit_rams', (44, 46, 82, 46), ['core.commit.'], ('DP16KD',)),
    ('tx', (107, 2, 124, 33), ['return_link_path.'], PLACED_TYPES),
    ('trace', (44, 2, 82, 22), ['capture.'], PLACED_TYPES),
    ('bridge', (96, 82, 114, 93), ['bridge.'], PLACED_TYPES),
    ('broadcast', None, ['core.commit.broadcast.'], PLACED_TYPES),
    ('commit', (40, 14, 86, 46), ['core.commit.'], PLACED_TYPES),
    ('dispatch', (37, 46, 89, 93), ['core.dispatch.'], PLACED_TYPES),
    ('lanes_left', (2, 2, 50, 93), [f'core.lanes[{lane}].' for lane in range(9)], PLACED_TYPES),
    ('lanes_right', (76, 2, 124, 93), [f'core.lanes[{lane}].' for lane in range(9, 16)], PLACED_TYPES),
]

# Each receiver held whole at its bank, with every other logic cell kept out of its box. The
# legaliser loops without end once no tile of a box is left whose flops may take a cell's clock
# and LSR net, and cells of other units in the box bring that about (runs/floorplan_legaliser.md).
# The boxes are as large as the fill limit of the sites outside them allows. Not yet run at full
# size, so scripts/floorplan_receivers.py applies them and this script does not.
RECEIVER_REGIONS = [
    ('rx_left', (2, 42, 11, 88), ['left_receiver.'], PLACED_TYPES),
    ('rx_right', (115, 42, 124, 88), ['right_receiver.'], PLACED_TYPES),
]
RECEIVER_EXCLUSIVE = ('rx_left', 'rx_right')

# highest share of the sites of a region, or of regions that overlap, that their cells may take
FILL_LIMIT = {'TRELLIS_COMB': 0.85, 'TRELLIS_FF': 0.85, 'TRELLIS_RAMW': 0.85, 'DP16KD': 1.0}


# connections inside one slice, whose two cells must share a region
SLICE_LINKS = {('F', 'DI'), ('OFX', 'DI'), ('FCO', 'FCI')}


def region_of(regions, name, cell_type):
    for region, box, prefixes, types in regions:
        if cell_type in types and any(name.startswith(prefix) for prefix in prefixes):
            return region
    return None


def inside(box, location):
    x0, y0, x1, y1 = box
    return x0 <= location.x <= x1 and y0 <= location.y <= y1


# Logic cells that no region takes go to the region outside, every site beyond the exclusive boxes.
def apply(ctx, regions=REGIONS, exclusive=()):
    boxes = {region: box for region, box, _, _ in regions if box}
    fenced = [boxes[region] for region in exclusive]
    if exclusive:
        regions = list(regions) + [('outside', None, [], LOGIC_TYPES)]
    placed = list(boxes) + (['outside'] if exclusive else [])

    # sites of each region
    sites = {region: {kind: set() for kind in PLACED_TYPES} for region in placed}
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind not in PLACED_TYPES:
            continue
        location = ctx.getBelLocation(bel)
        for region, box in boxes.items():
            if inside(box, location):
                sites[region][kind].add(bel)
        if exclusive and not any(inside(box, location) for box in fenced):
            sites['outside'][kind].add(bel)

    # cells of each region
    listed = {region: region_prefixes for region, _, region_prefixes, _ in regions}
    chosen = {}
    matched = set()
    for name, cell in ctx.cells:
        region = region_of(regions, name, cell.type)
        if region is not None:
            chosen[name] = region
            matched.update(prefix for prefix in listed[region] if name.startswith(prefix))

    # A flop fed through DI and a carry chain are placed as one cluster, but the names that synthesis
    # gives their cells can point to different units. Every cluster takes the region most of its
    # constrained cells have.
    leader = {}

    def find(name):
        while leader.get(name, name) != name:
            name = leader[name]
        return name

    for _, net in ctx.nets:
        if net.driver.cell is None:
            continue
        for user in net.users:
            if (str(net.driver.port), str(user.port)) in SLICE_LINKS:
                first, second = find(net.driver.cell.name), find(user.cell.name)
                if first != second:
                    leader[second] = first
    clusters = {}
    for name in set(leader) | set(leader.values()):
        clusters.setdefault(find(name), []).append(name)
    moved = 0
    for cells in clusters.values():
        votes = [chosen[name] for name in cells if name in chosen]
        if not votes:
            continue
        region = max(sorted(set(votes)), key=votes.count)
        for name in cells:
            if chosen.get(name) != region:
                chosen[name] = region
                moved += 1

    if exclusive:
        for name, cell in ctx.cells:
            if name not in chosen and cell.type in LOGIC_TYPES:
                chosen[name] = 'outside'

    members = {region: [] for region, _, _, _ in regions}
    demand = {region: dict.fromkeys(PLACED_TYPES, 0) for region, _, _, _ in regions}
    for name, region in chosen.items():
        members[region].append(name)
        demand[region][ctx.cells[name].type] += 1

    # a prefix that matches nothing means the hierarchy has been renamed
    errors = [f'{region}: no cell starts with {prefix}'
              for region, _, region_prefixes, _ in regions for prefix in region_prefixes if prefix not in matched]

    # logic cells of other regions would take the sites of an exclusive box again
    for region, box, _, types in regions:
        if box and region not in exclusive and set(types) & set(LOGIC_TYPES):
            errors += [f'{region}: box {box} overlaps the exclusive box of {other}'
                       for other in exclusive if sites[region]['TRELLIS_COMB'] & sites[other]['TRELLIS_COMB']]

    # every region alone, then every group of regions that share sites
    for kind in PLACED_TYPES:
        groups = []
        for region in placed:
            joined = [group for group in groups
                      if any(sites[region][kind] & sites[other][kind] for other in group)]
            groups = [group for group in groups if group not in joined] + [{region}.union(*joined)]
        checked = [{region} for region in placed] + [group for group in groups if len(group) > 1]
        for group in checked:
            wanted = sum(demand[region][kind] for region in group)
            available = len(set().union(*(sites[region][kind] for region in group)))
            if wanted > FILL_LIMIT[kind] * available:
                errors.append(f'{"+".join(sorted(group))}: {wanted} {kind} cells for {available} sites')

    for region, _, _, _ in regions:
        figures = ', '.join(f'{kind} {demand[region][kind]}'
                            + (f'/{len(sites[region][kind])}' if region in placed else '')
                            for kind in PLACED_TYPES if demand[region][kind])
        where = boxes.get(region, 'free')
        if region == 'outside':
            where = 'beyond ' + ', '.join(str(box) for box in fenced)
        print(f'floorplan: {region:12} {where}  {figures}')
    if errors:
        raise SystemExit('floorplan: ' + '; '.join(errors))

    for region, box in boxes.items():
        ctx.createRectangularRegion(region, *box)
    if exclusive:
        # a region of any shape starts as an empty box
        ctx.createRectangularRegion('outside', 0, 0, -1, -1)
        for bel in set().union(*(sites['outside'][kind] for kind in LOGIC_TYPES)):
            ctx.addBelToRegion('outside', bel)
    for region in placed:
        for name in members[region]:
            ctx.constrainCellToRegion(name, region)
    print(f'floorplan: {sum(len(members[region]) for region in placed)} cells constrained to {len(placed)} regions, '
          f'{moved} of them moved to the region of their cluster')


if 'ctx' in globals():
    apply(ctx)
