# Third full-size place and route: pipelined units

The third attempt was synthesized from commit a9be66f and placed and routed on seeds 1 to 4 side by
side with `make full` (`--placer static --router router2`, no placement regions). Against the second
run it adds the units' own timing work: the return link pipelined through block RAM output
registers (`runs/tx_ooc.md`), the commit unit's tables and level buffers in block RAM
(`runs/commit_fill.md`), the dispatcher's registered decisions and smaller slot state
(`runs/dispatch_fill.md`), the receiver's shallower training and framer (`runs/rx_ooc.md`), the
lane's registered fifo count and status outputs (`runs/lane_ooc.md`), and the busy flag and lane
fifo levels registered per lane group on their way to the register block.

The machine was shared with other runs (load average 15 to 32 on 15 cores).

## Timing, routed

| Clock | Needed | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Second run, best |
|---|---|---|---|---|---|---|
| core | 50 MHz | not routed | 49.07 | 54.39 | 52.55 | 43.33 |
| rx_left | 120 MHz | not routed | 102.70 | 98.27 | 90.56 | 108.84 |
| rx_right | 120 MHz | not routed | 123.14 | 135.34 | 118.48 | 127.37 |
| tx | 120 MHz | not routed | 116.48 | 140.17 | 145.69 | 134.84 |
| tx_90 | 120 MHz | | 728.86 | 685.40 | 883.39 | |
| sdram | 100 MHz | | 136.48 | 129.75 | 120.64 | |
| usb | 60 MHz | | 67.05 | 78.26 | 71.38 | |
| board | 25 MHz | | 201.05 | 188.89 | 232.50 | |
| run time | | stopped at 45 min | 31 min 4 s | 24 min 51 s | 34 min 48 s | |

Seed 1's router did not converge: its overused wires fell to 775 at iteration 33 and rose again to
1,358 at iteration 43, so it was stopped after 45 minutes. Its placement estimated 53.37 MHz for
core, 84.09 MHz for rx_left and 117.18 MHz for tx. No seed meets every clock and no bitstream was
packed. The design takes 62,644 LUT4 (66,964 logic cells, 80 %) and 128 DP16KD after packing.

The core clock is met on seeds 3 and 4 for the first time and misses by 2 % on seed 2. tx is met on
two seeds. rx_left is still 15 % to 25 % short on every seed.

## Causes

**core.** The worst path of every seed now starts at a lane's reset branch flop and ends inside
the same lane, at a counter of outstanding block sums (`map_outstanding`, `level_outstanding`):
18.4 to 20.4 ns, 14.4 to 16.7 ns of it routing. The lanes use a synchronous reset, so the release
enters the adder logic of the counters instead of the flop's reset input, and the branch flop sits
up to 27 tiles from its lane, which the placer spreads over much of the device. The fix is an
asynchronous assertion of the lane resets (the release stays synchronous through the branch flop),
which takes the reset off every data path.

**rx_left.** Seeds 3 and 4 have the same reset branch net as the second run, now from (121,35) to
the training at the left edge, 9.4 and 10.2 ns. Seed 2's worst path runs inside the framer, from the
CRC verdict register at (24,76) to the reject register at (93,72): the framer is drawn towards the
dispatcher in the middle. The fix is the floorplan, which holds each receiver and its reset branch
at its bank, with the receiver status carried to the return link through two register stages per
side.

**tx.** Seed 2's worst path (8.6 ns) ends at the return link's epoch, from the left partner's
clear flag; seed 4's is inside the discard start logic. Both are 5.6 to 7.3 ns of routing on short
logic.

![placed cells per tile, seed 3](pictures/full_size_3_seed3.png)

```
ERROR: Max frequency for clock             '$glbnet$rx_left_clock': 98.27 MHz (FAIL at 120.00 MHz)
Info: Max frequency for clock                '$glbnet$core_clock': 54.39 MHz (PASS at 50.00 MHz)
  clk-to-q  0.46  0.46 Source core.reset_branches.branches[11].stage.stages[0].flop.Q
   routing  3.26  3.72 Net core.branch_reset[11] (77,32) -> (50,32)
3.72 ns logic, 16.66 ns routing                       (seed 2, core)
```

## Not checked

The routed delays of the clock crossings (the report was written without net timings) and a
simulation of the netlist. No finished seed prints a hold or min-time violation.
