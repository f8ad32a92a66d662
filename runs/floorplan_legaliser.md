# Regions on the receivers' logic and the static placer's legaliser

Regions on the receivers' logic cells kept nextpnr's static placer in its strict legalisation
for as long as it was let run (`runs/full_size_6.md` to `runs/full_size_8.md`). This record finds
the cause from the placer's source and a small design, and tries a floorplan that avoids it on
the receiver out of context. The tools are the installed nextpnr-ecp5 (`nextpnr-0.11.1`) and Yosys
0.69. Every run was made on the working tree of commit 73961f2, whose RTL it does not change, with
one thread per nextpnr run.

## Cause

The legaliser is `legalise_placement_strict` in nextpnr's `common/place/placer_static.cc`. It
takes the cells largest cluster first and, for each, samples random tiles in a square around the
position that the spreading gave the cell, widening the square by one tile every 10 (r + 1)
samples up to the size of the device. A region is tested bel by bel and does not limit the square,
and the spreading ignores regions. A cluster (a LUT feeding its flop through DI, a carry chain, a
LUT RAM) goes to the first legal place found and is then bound strongly. A single cell takes a free
legal bel, or at a wide radius rips up the single cell on that bel. Nothing ever rips up a cluster
cell, nor the cell beside the target bel that makes the tile illegal. The only limit, eight pops
of the queue per cell of the design, is checked between cells. Inside the loop for one cell there
is none, so a cell for which no legal bel is left in its region is sampled for ever.

A tile is legal when the ECP5 rules of `slices_compatible` (`ecp5/arch_place.cc`) hold. All eight
flops of a logic tile share one clock net and one LSR net with the same inversions, the two flops of
a slice share one CE, and LUT RAM sits in slices 0 and 1 with its write port in slice 2, whose LUTs
are then taken. The legaliser picks tiles with no regard to these sets, so each set claims tiles one
flop at a time. A region therefore runs out of tiles for a clock and LSR set long before it runs out
of sites, once other sets hold a flop in every tile. In the full design those other sets come from
two places. Lanes and other units, spread over the device at 81 % by a spreading that ignores the
regions, are legalised in the box like anywhere else, and each receiver brings 26 (left) or 28
(right) clock and LSR sets of its own, 11 of them of eight flops or fewer, from its part resets and
the clears that Yosys maps onto LSR. The whole design has 430 such sets over 37,845 flops.

The earlier explanation, that a region far from where the spreading put its cells takes very long
to fill, does not hold. A box at the device edge, 50 tiles from the spread cells, legalised in
0.1 s (below). A placement either legalises in well under a second or never.

## Small design

`tests/flow/legaliser_units.v` is a block of 16 groups of 32 flops, each group with a
synchronous reset net of its own, 8 LUT RAMs (16 x 4) and 4 16-bit counters, beside an optional
fill of 3,200 flops without reset on a clock of its own. The block is 862 LUTs, 577 flops and 8 LUT
RAM write ports, with 17 clock and LSR sets. Its box (58, 40, 67, 55) at the centre holds 150 logic
tiles (1,200 LUT and 1,200 flop sites), so the block alone takes 72 % of its LUTs, and the fill is
spread over it. The regions were set by a pre-place script with the cluster vote of
`scripts/floorplan.py`, and in `tests/flow/legaliser.sh` by `scripts/floorplan.py` itself.
Placement used `--placer static --threads 1 --seed 1` unless noted, with a time limit of 240 or
300 s. The logic legalisation was entered within the first 70 s of every run but one (141 s, the
8,000-flop fill). Stalled means the run was stopped while the last log line was the logic step's
`Strict legalising`.

| Case | Clock and LSR sets of the block | Fill | Seeds | Outcome | Logic legalisation |
|---|---|---|---|---|---|
| block alone, centre box | 17 | none | 1 | placed | 0.1 s |
| block alone, edge box (2, 35, 11, 93) | 17 | none | 1 | placed | 0.1 s |
| block and fill, centre box | 17 | other clock | 1, 2, 3 | stalled on all three | over 240 s |
| the same, seed 1 with a 30-minute limit | 17 | other clock | 1 | stalled, stopped by hand after 1,651 s | over 1,596 s |
| the same, HeAP placer | 17 | other clock | 1 | error after 38 s, see below | |
| fill on the block's clock, without reset | 17 | same clock, other LSR | 1 | stalled | over 240 s |
| block without reset, LUT RAM or counters | 1 | same clock and LSR | 1 | placed, 532 fill cells in the box | 0.1 s |
| block without reset, LUT RAM or counters | 1 | other clock | 1 | placed, 419 fill cells in the box | 0.0 s |
| one reset net | 2 | other clock | 1, 2, 3 | placed on all three, 198 to 348 fill cells in the box | 0.1 s |
| 4 reset nets | 5 | other clock | 1, 2, 3 | stalled on seed 1, placed on 2 and 3 | 0.0 to 0.1 s |
| 8 reset nets | 9 | other clock | 1, 2, 3 | stalled on seed 1, placed on 2 and 3 | 0.0 to 0.1 s |
| block and fill, box of 380 tiles (53, 38, 72, 57) | 17 | other clock | 1 | placed, 2,166 fill cells in the box | 0.1 s |
| block and fill, edge box | 17 | other clock | 1 | placed, 18 other cells in the box | 0.0 s |
| block and fill, LUTs and flops only in the box | 17 | other clock | 1 | stalled | over 240 s |
| block and fill, LUT RAM write ports only (8, or 48 in a variant) | | other clock | 1 | placed | 0.1 s |
| 48 write ports only, an 8,000-flop fill held to 1,845 tiles around the box (74 % of their LUTs) | | other clock | 1 | placed, 739 fill cells in the box | 0.2 s |
| counters only (carry chains, 144 cells) | 1 | other clock | 1 | placed | 0.0 s |
| block and fill, block box exclusive | 17 | other clock | 1, 2, 3 | placed on all three, no fill cell in the box | 0.0 to 0.1 s |

In the edge and exclusive cases the other cells in the box are the 16 carry cells that nextpnr adds
to the block's counters (below), and in the edge case also nextpnr's two constant drivers.

Stall and HeAP, seed 1:

```
Info: overlap: COMB=9.7%, FF=7.3%, RAM=0.0%, MUL=0.0%
Info: Strict legalising 5068 cells...
(no further line; one core busy, resident size 406,744 kB at 3 min 35 s and at 27 min 31 s)

ERROR: Unable to find legal placement for cell 'block.groups[0].group.state_TRELLIS_FF_Q_31_DI_LUT4_Z'
of type 'TRELLIS_COMB' after 10057613 attempts, check constraints and utilisation.
```

Whether a box stalls follows the number of clock and LSR sets that want its tiles, its own and
those of the cells spread over it, and not its distance from the spread cells, the cell types or
its site count alone. The same 17-set block placed alone in the 150 tiles and stalled with the
fill on three seeds of three, and the same block and fill placed when the box had room outside the
fill (380 tiles, or the device edge) or when no other cell was let in. A block of one or two sets
placed among the fill on every seed. With 5 and 9 sets it stalled on one seed of three, the
seed-dependent behaviour of the full-size runs. HeAP, given the same case, stops with an error
naming a block cell, which is what it reported on the full design in `runs/full_size_6.md`.

The LUT-RAM-only stall of the tenth run was not reproduced. Forty-eight write ports in the box
placed even with 739 fill cells there, so that case rests on the reading of the source alone.

## A box that only its own cells may use

nextpnr has no exclusive region, but a region may be any set of bels. `scripts/floorplan.py` now
takes a list of exclusive regions and puts every logic cell that no region takes into a region
`outside` that holds every site beyond the exclusive boxes. It refuses a region of logic cells
whose box reaches into an exclusive one. The first attempt at this fence constrained the cells by
their names alone and stalled in both boxes tried. The carry cells that nextpnr adds to a chain
(`$nextpnr_CCU2C_*`) were put outside while the rest of their chain was in the box, and a cluster
split across two disjoint regions has no legal place at all. The fence now follows the cluster
vote of `scripts/floorplan.py`, which moved 16 such cells into the block's box.

With every other cell kept out, a box is left with the block's own sets, and the question is
whether those fit. One side of the receiver out of context is 2,030 LUT cells, 2,072 flops, 18 LUT
RAM write ports and 6 block RAMs after packing, with 26 clock and LSR sets, and would need 268 tiles
if every tile held eight flops of one set. `REGION=x0,y0,x1,y1 tb/rx/ooc.sh` holds every cell of
the side in a box, with the static placer and router2 as in the full flow:

| Box | Logic tiles | LUT and flop sites used | Seeds | Legalised | rx_clock, routed (MHz) | core_clock (MHz) |
|---|---|---|---|---|---|---|
| free | | | 1, 2, 3 | 3 | 176.06, 165.70, 168.24 | 111.15, 116.88, 122.71 |
| (2, 35, 11, 93) | 550 | 46 %, 47 % | 1, 2, 3 | 3 | 185.05, 160.36, 164.18 | 117.45, 118.60, 115.46 |
| (2, 42, 11, 88) | 430 | 59 %, 60 % | 1 to 6 | 6 | 158.00, 135.94, 160.75, 141.98, 154.85, 147.19 | 114.25, 115.92, 108.23, 113.91, 123.44, 107.33 |
| (2, 47, 15, 77) | 406 | 62 %, 64 % | 1, 2, 3 | 3 | 158.60, 184.26, 160.46 | 120.92, 120.08, 125.69 |
| (2, 44, 11, 84) | 370 | 69 %, 70 % | 1, 2, 3 | 1 | 153.37 (seed 1) | 100.35 |
| (2, 44, 11, 80) | 340 | 75 %, 76 % | 1 | 0 | | |

At 370 tiles seed 2 stalled at the 900 s limit of `tb/rx/ooc.sh`, and seed 3 reached the other end
of the loop, the pop limit:

```
Info: Strict legalising 2614 cells...
ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.
```

Every placed run had all 4,126 cells inside the box (`worst_paths.py --inside`). The 160 MHz aim
is the out-of-context one. In every box the side stays above its 120 MHz clock.

## Boxes for the full design

The sites beyond the two boxes must hold the rest of the design within the 85 % fill limit of
`scripts/floorplan.py`. On the netlist of the working tree (`BUILD_DIR=<folder> yosys -c
scripts/synth_top.tcl`, then nextpnr up to the floorplan script):

```
floorplan: rx_left      (2, 35, 11, 93)  TRELLIS_COMB 1866/4400, TRELLIS_FF 2000/4400, TRELLIS_RAMW 18/550, DP16KD 6/12
floorplan: rx_right     (115, 35, 124, 93)  TRELLIS_COMB 2147/4400, TRELLIS_FF 2078/4400, TRELLIS_RAMW 18/550, DP16KD 6/9
floorplan: outside      beyond (2, 35, 11, 93), (115, 35, 124, 93)  TRELLIS_COMB 65063/74840, ...
floorplan: outside: 65063 TRELLIS_COMB cells for 74840 sites

floorplan: rx_left      (2, 42, 11, 88)  TRELLIS_COMB 1866/3440, TRELLIS_FF 2000/3440, TRELLIS_RAMW 18/430, DP16KD 6/12
floorplan: rx_right     (115, 42, 124, 88)  TRELLIS_COMB 2147/3440, TRELLIS_FF 2078/3440, TRELLIS_RAMW 18/430, DP16KD 6/9
floorplan: outside      beyond (2, 42, 11, 88), (115, 42, 124, 88)  TRELLIS_COMB 65063/76760, ...
floorplan: 108645 cells constrained to 3 regions, 308 of them moved to the region of their cluster
```

The present boxes leave the rest of the design at 86.9 % of its LUT sites, over the limit. The
boxes of 430 tiles leave 84.8 %, and the 14-column boxes at the pin rows give the right receiver 5
block RAM sites for its 6 block RAMs. The 430-tile boxes are therefore the proposal. They are
`RECEIVER_REGIONS` in `scripts/floorplan.py`, applied by `scripts/floorplan_receivers.py`
(`make full` with `FLOORPLAN=scripts/floorplan_receivers.py`). The default floorplan is
unchanged, because the proposal has not been placed at full size.

## Reproduction

`tests/flow/legaliser.sh <build folder> [case ...]` runs the block alone, the block with the fill
(stall), the same with HeAP (error), a one-set block with the fill, and the exclusive box, and
checks each outcome against the table above. It is not part of CI. On the working tree it took
9 min 49 s on one core and reported `legaliser: 5 cases as recorded`:

```
alone: placed after 25 s, last log line: Info: Program finished normally.  as-recorded
shared: stalled after 240 s, last log line: Info: Strict legalising 5068 cells...  as-recorded
shared_heap: exit 125 after 54 s, last log line: 0 warnings, 1 error  as-recorded
one_set: placed after 98 s, last log line: Info: Program finished normally.  as-recorded
exclusive: placed after 103 s, last log line: Info: Program finished normally.  as-recorded
legaliser_check: block. 1419 cells inside 58,40,67,55, 0 outside, 16 other cells inside, 0 unplaced
```

With `scripts/floorplan.py` changed in a copy so that the cells of `outside` were not constrained,
the exclusive case stalled and the script failed (`exclusive: stalled after 240 s ... MISMATCH`).
`tests/flow/legaliser_check.py` failed on a box one column short (87 block cells outside) and on a
prefix that matches nothing, and a case name that matches no case fails the script.

`tests/flow/region.sh` (CI) now also places a small design with an exclusive box and checks that a
region reaching into an exclusive box stops the run. It passed with every case as expected (1 min
29 s). With the overlap check taken out of a copy of `scripts/floorplan.py`, the second case placed
and the script failed (`static_overlap: nextpnr exit 0 ... UNEXPECTED`).

## Not done

The proposal was not placed or routed at full size, so its effect on the lanes, which lose the
two strips at 84.8 % fill, and on the core-clock paths from the receivers' read sides at the edge
to the dispatcher is unknown. Only the left side's netlist was run out of context; the right
receiver has more LUTs (2,147) and 28 sets. The 430-tile box legalised on six seeds out of
context, but 370 tiles failed on two of three, so the margin is about 15 % of the box. No region
size was searched beyond the boxes above, and the LUT-RAM-only stall was not reproduced. A run of
the whole block in its box inside the 8,000-flop fill was still spreading when its 300 s limit
stopped it, and says nothing about the legaliser. The installed nextpnr was not rebuilt to trace
the loop, which was read from the stored source of the nextpnr repository and matched to the binary
by its log messages. The full-design netlist was synthesized only to count the cells of the boxes;
it was not placed.

## Full-size trial on the netlist of commit 0808b98

The netlist of the fifteenth full-size run (`runs/full_size_15.md`, 69,383 logic cells after
packing) was placed with `FLOORPLAN=scripts/floorplan_receivers.py scripts/full_pnr.sh` on seeds 1
to 4. Every seed stopped after about 30 s, before placement, at the floorplan script's own fill
check:

```
floorplan: outside      beyond (2, 42, 11, 88), (115, 42, 124, 88)  TRELLIS_COMB 65393/76760, TRELLIS_FF 33768/76760, TRELLIS_RAMW 1676/9595
floorplan: outside: 65393 TRELLIS_COMB cells for 76760 sites
full_pnr: 0 of 4 seeds meet every clock, committed seed 2: missed
```

The 430-tile boxes leave 85.2 % of the logic sites outside them to the rest of the design, against
the script's 85 % limit; the 84.8 % above was counted on the netlist of commit 73961f2, 307 logic
cells smaller. A smaller box would leave more room outside but failed legalisation out of context
at 370 tiles, so with this netlist the exclusive boxes have no size that meets both limits. The
default floorplan, with the receivers' block RAMs alone in regions, stays; it met every clock on all
four seeds of the same netlist. The limit itself was not raised to try the run, since it exists to
keep the legaliser from the fill at which it was seen to stall.
