# Sixth full-size run: receiver reset branches, block RAM regions

The fifth run (`runs/full_size_4.md`) missed rx_left on the receiver's reset branch, placed on the
far side of the device, and sdram on the common FIFO's write level. Before this run the regions
that held every receiver cell at its bank were looked at again, because they had kept the static
placer's legalisation from finishing.

## Receiver regions and the legaliser

The netlist of the fifth run (commit eff581a) was placed with `--no-route` on seed 1 with four
versions of the receiver regions, side by side:

| Version | Cells in the two regions | Placer | Outcome |
|---|---|---|---|
| every receiver cell, as in the fourth run | 8,195 | static | still in strict legalisation after 14 minutes, stopped |
| the same, LUTs and flops only | 8,071 | static | the same, stopped |
| the same as the first | 8,195 | HeAP | stopped after 823 s: `Unable to find legal placement for cell 'right_receiver.framer.nak_sequence_TRELLIS_FF_Q_3' ... after 10001 attempts` |
| block RAMs of the receivers only | 8 | static | legalised at once, placement done in 10 minutes |

The static placer's spreading does not hold constrained cells inside their regions, and its
legaliser searches for a site in a square that grows slowly around each cell's spread position. A
receiver cell that the spreading put in the middle of the device therefore takes a long time to
reach its region. Block RAMs are legalised and fixed before the logic is spread, so a region on them
costs nothing and the receiver logic is spread around them. The floorplan now holds only the
receivers' FIFO block RAMs at their banks (`scripts/floorplan.py`, `doc/floorplan.rst`).

## The run (commit 8c99d23)

Against the fifth run this adds a reset flop per receiver part (training, framer, FIFO write
side, crossings), the common FIFO's registered write level and full test, and the block RAM
regions. The netlist has 63,543 LUT4 before packing (68,027 logic cells, 81 %) and 128 DP16KD.
`make full` with `--placer static --router router2`, seeds 1 to 4 side by side, about 29 minutes:

| Clock | Needed | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Fifth run, best |
|---|---|---|---|---|---|---|
| core | 50 MHz | 50.78 | 51.70 | 56.34 | 52.74 | 49.74 |
| rx_left | 120 MHz | **108.15** | **100.80** | **111.53** | **109.83** | 89.06 |
| rx_right | 120 MHz | 131.91 | **115.78** | **117.34** | **119.76** | 134.54 |
| tx | 120 MHz | 121.45 | 143.78 | 148.48 | 137.85 | 133.96 |
| sdram | 100 MHz | 113.69 | 101.92 | **86.96** | 109.28 | 94.61 |
| usb | 60 MHz | 96.14 | 93.91 | 95.21 | 90.42 | 72.93 |
| run time | | 29 min 31 s | 27 min 47 s | 26 min 49 s | 23 min 16 s | |

Every seed routed, and no log reports a hold violation. Seed 1, the committed seed, misses only
rx_left. The crossing check of seed 1 passes: `check_crossings: 745 crossing hops, 0 errors`.

```
seed 1: nextpnr exit 1, 1770.66 s elapsed, 3132736 kB
rx_left_clock          108.15 MHz against  120.00 MHz  MISSED
full_pnr: crossings of seed 1 within their bounds
full_pnr: 0 of 4 seeds meet every clock, committed seed 1: missed
```

## Causes

**rx_left.** The reset branch is gone from the worst paths. What is left is the framer's
judgement and the FIFO's write-side commit, spread from the receiver's edge into the middle of the
device (seed 2, 9.92 ns, 8.63 ns of it routing):

```
left_receiver.framer.judged_crc_TRELLIS_FF_Q [18, 74] -> judged_crc_LUT4_B [91, 74]   3.82 ns
left_receiver.fifo.commit_LUT4_Z [86, 74] -> framer.crc_good_..._LUT4_C [46, 79]        3.10 ns
-> left_receiver.fifo.write_speculative_TRELLIS_FF_Q_4 [45, 79]
```

The receiver's control FIFO is LUT RAM, written in the rx clock and read by the dispatcher in the
core clock, and the placer takes it and the write logic around it towards the dispatcher.

**rx_right.** On seeds 2 and 4 the worst path is the training's deskew arrival state, about seven
LUT levels with every cell within a few tiles (8.35 ns on seed 4). This is logic depth, the cone that
kept the receiver at 134.8 to 151.3 MHz out of context (`runs/rx_ooc.md`). On seed 3 it is the
framer's restart and NAK decisions, spread as on the left.

**sdram.** Seed 3 misses on the common FIFO's new registered level: the flush and the write enable
still ran through the pointer multiplexer and the subtraction before the level register (11.50 ns,
9.19 ns routing).

![placed cells per tile, sixth run, seed 4](pictures/full_size_6_seed4.png)

## Fixes that followed

- The common FIFO computes the level and room after a write and after none from flip-flops, and the
  write enable only selects one (commit 952dc09).
- The commit engines' row request and the dispatcher's head decision start at flip-flops (commit
  24a9b08). Neither was the worst core path here, but both were in the fifth run.
- The receiver's training cone, the framer's decisions and the FIFO's commit are cut next.

## Not checked

Hold beyond the clean logs. The crossings of seeds 2 to 4.
