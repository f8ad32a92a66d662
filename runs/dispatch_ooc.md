# Dispatcher out-of-context timing and throughput

The dispatcher and macroblock buffer (`rtl/dispatch/`, top module `dispatcher`, 4:2:0) was
synthesized and placed out of context for the LFE5U-85F-7 in CABGA554 with a 67 MHz constraint on
`clock`, and the unit testbench measured its rate with sixteen real lanes.

```
tb/dispatch/ooc.sh                                   # SEED=1, OUT=build/dispatch/ooc
SEED=2 OUT=build/dispatch/ooc_seed2 tb/dispatch/ooc.sh
make -C tb/dispatch                                  # builds, then runs tb/dispatch/run.sh
```

The script runs `yosys synth_ecp5 -nowidelut -top dispatcher` on the dispatcher and the ECP5 memory
wrappers, then `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 67`.

## Results

| Seed | Max frequency | Worst path |
|---|---|---|
| 1 | 77.81 MHz | side block index through the block size compare to the coded block mask enables, 12.85 ns, 8.36 ns of it routing |
| 2 | 80.74 MHz | side word offset through the row conflict stall to the word position counter, 12.39 ns, 9.10 ns of it routing |

```
Info:     Total LUT4s:      8891/83640    10%
Info:         logic LUTs:   7809/83640     9%
Info:         carry LUTs:    674/83640     0%
Info:           RAM LUTs:    272/10455     2%
Info:          RAMW LUTs:    136/20910     0%
Info:      Total DFFs:      5713/83640     6%
Info: 	              DP16KD:      32/    208    15%
Info: Max frequency for clock 'clock': 77.81 MHz (PASS at 67.00 MHz)
```

The 32 block RAMs are the 16 banks, two 2,048 x 9 tiles each. No multiplier is used. The LUT4s
divide as follows (yosys, hierarchy kept):

| Part | LUT4 | Flip-flops |
|---|---|---|
| Two sides: 9 to 16 coefficient rotation, row halves, block masks | 2 x 1,384 | 2 x 940 |
| Buffer: bank address chain, registers after port B, 16 x 16 rotation to the lanes | 1,039 | 1,204 |
| Lane readers: credit, queues, bank 0 row select, start registers, fan-out | 1,021 | 1,600 |
| Link order: head decisions, markers, window, restart drops | 473 | 181 |
| Slot state, scheduler, commit and slice requests, row write select | 2,564 | 896 |
| 16 x 4 LUT RAMs (block masks, chosen modes, frame numbers) | 68 | |

The architecture estimates 2,500 LUTs for this unit. The three rotations and the row multiplexers
behind them take about 3,500: each side turns 9-coefficient FIFO words into 16-coefficient rows with
a 4-level barrel shifter (about 860 LUT4s), the lanes read through a 16 x 16-bit rotation (1,024),
and the two row halves of each side and the choice of side cost 256 each. Without wide LUTs a 2:1
multiplexer costs a LUT4 per bit, and no rotation can be avoided with the row layout of the
buffer. The unit is about 6,400 LUTs over its estimate, which moves the design total from
48,700 to about 55,100 of 83,640 (66 %).

## Rate

| Run (tb/dispatch/run.sh) | Traffic | Result |
|---|---|---|
| `real_lanes_paced` | 32 macroblocks at 25 % occupancy, one begun every 694 clocks | no stop rise |
| `real_lanes_rate` | the same macroblocks, begun as fast as stop allows | 513.6 clocks per macroblock |
| `real_lanes_slices` | 6 x 3 frame, half 25 %, half every coefficient nonzero, twice | 1,050.6 clocks per macroblock |

The rate runs use sixteen real `lane` instances (`tb/dispatch/dispatch_lanes.v`). The receivers of
the testbench deliver 2.4 link words per core clock and side, so a 4:2:0 macroblock needs at least
442 clocks of link time, and the records are split over the sides at random. The 513.6 clocks are
the link, the commit model and the lanes together, against the budget of 694.4. All-nonzero
macroblocks are bound by the lanes (0.25 coefficients per clock) and raise stop, as allowed.

## Failures and fixes

The first placement with a development version of the control met 41.09 MHz. The head decision
(side choice, slot lookup, duplicate and header checks) ran into the arrival bits in one clock, and
yosys had mapped `26 * slot` in the duplicate lookup to a MULT18X18D. The decision now takes three clocks (select,
decide, apply) with the slot fields picked by a case statement. The scheduler path from the
generation compare through the oldest eligible slot and the 26-bit priority encoder to the taken
bits was split into two clocks, and the commit and slice requests, the slot release choice and the
generation compare were registered.

| Step | Max frequency after routing (seed 1) |
|---|---|
| decision in one clock | 41.09 MHz |
| decision in two clocks | 49.86 MHz |
| decision in three clocks, scheduler in two, registered requests | 79.75 MHz |
| final (a commit also waits for the commit before it) | 77.81 MHz |

A first lane reader read a whole row per lap. It needs a FIFO of 32 coefficients beside each lane
to cover the read latency, so it was replaced by per-coefficient reads with a credit against the
lane's own FIFO (`fifo_level`). The credit counts the reads of the last seven clocks, the read
latency of six clocks plus the register on `fifo_level`.

## Not checked

Only seeds 1 and 2 were placed. The unit was not placed with the rest of the design, so the routes
from the banks in the central EBR rows to the lanes on either side are not known. Timing from and
to the ports of the unit is not analysed out of context.
