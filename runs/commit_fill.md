# Commit unit fill and out-of-context timing

The commit unit took 4,415 LUT4 in the hierarchical pass of the full design, against an estimate of
2,800. Its cells were attributed to the parts of the RTL, the memories that a chip would build as
SRAM were moved behind the memory wrappers, and the unit was placed and routed out of context again.
The unit-level pass gives 4,508 LUT4 before the change, because it includes the coefficient queue
and the lane FIFO's level counter, which the full-design figure predates.

```
make -C tb/commit BUILD=<folder> fill        # yosys synth_ecp5 -nowidelut -noflatten, then fill.py
SEED=n OUT=<folder> tb/commit/ooc.sh         # seeds 1, 2 and 3, two at a time
make -C tb/commit BUILD=<folder> all icarus
```

The before column is `rtl/commit` of commit adccdce, the after column the working tree on top of it.
Both were built in copies that hold the same lane modules and memory wrappers, taken from the working
tree (its `lane_fifo` counts its level in registers), so the columns differ only in `rtl/commit`.

## Attribution

`tb/commit/fill.py` reads the netlist with the hierarchy kept. Every flip-flop, LUT RAM, submodule
input and output port is a sink, named by its register, memory, instance or port. A LUT4 or carry
cell is split equally between the sinks that it reaches through LUTs and carry cells only, and the
sinks are grouped by part below. Figures before the change are in parentheses where they differ.
The rows are rounded after the split, so they can miss the total by a few cells.

| Part | LUT4 | CCU2C | DPR16X4 | FF | DP16KD |
|---|---|---|---|---|---|
| Lane modules in both engines (scan, significance, level engine, four flag planners and layouts, descriptor FIFOs) | 1,732 | 197 | 18 | 812 | |
| Row buffers (shift register and spare) and coefficient queues | 546 | 0 | 0 | 1,104 | |
| Row requests and the candidate row from the modes | 95 | 12 | 0 | 92 | |
| Level buffers, 128 x 9 and 32 x 9 | 0 (73) | 0 | 0 (30) | 0 (18) | 2 (0) |
| Coded block mask, flag sequencing, progress, beat read-back and engine glue | 281 (287) | 34 | 0 | 84 | |
| Context stores, working-context banks and their write select | 305 (410) | 0 | 48 | 0 | |
| Context stores, read select, forwarding, state update and transition tables | 262 (292) | 3 | 0 (48) | 60 | 4 (0) |
| Context stores, beat register and pipeline valid bits | 34 (35) | 0 | 0 | 260 | |
| Generation manager, slice queue, column divider, initialization and snapshot sequencing | 324 (323) | 69 | 5 | 227 | |
| Neighbor terms, stored flags, store write data, read arbiter, request registers and unit glue | 291 (300) | 19 | 0 | 282 | |
| Digest CRC | 161 (152) | 0 | 0 | 32 | |
| Digest record words and captured fields | 159 (157) | 3 | 0 | 252 | |
| Broadcast queue, interlock and root stage | 82 (86) | 27 | 0 | 186 | |
| Broadcast tree, 20 copies of 56 bits | 20 | 0 | 0 | 1,120 | |
| Initialization table, generation store, line store | | | | | 10 |
| Total | 4,293 (4,508) | 369 | 71 (149) | 4,511 (4,529) | 16 (10) |

Counting two LUT4 per carry cell and six per LUT RAM, as nextpnr does, the unit went from 6,140 to
5,457 LUT4 equivalents. About a third of the unit is the binarization that each engine reuses from
the lane, and a further eighth is the two row buffers.

## Changes

The four transition tables (64 x 12, one per context store) moved from LUT RAM into one block RAM
each. The update reads the table with the state that enters the compute stage (`read_state`), so
the row arrives together with `compute_state` and the update is the same clock for clock. One
simple dual-port block RAM per store was chosen over two shared true dual-port ones, so that no
write multiplexer sits in the address path, which is a loop through the forwarding.

The luma (128 x 9) and chroma (32 x 9) level buffers moved into `ram_simple_dual_port`, as in the
lane. The level engine reads only entries between its released pointer and the scan's write
pointer, so a read never meets a write to the same row.

The row buffers stay in flip-flops. A row arrives 256 bits wide in one clock and leaves 16 bits a
clock. In LUT RAM a 256-bit write port takes 64 DPR16X4 per engine (384 LUT4 equivalents) and the
read still needs a 16-to-1 selection of 16 bits, against 243 LUT4 for the shift register. In block
RAM the write port takes 8 blocks per engine for 512 bits of storage, and the read needs an 8-to-1
selection. Neither is what a chip would build for two rows, so the rows were left alone (costs
estimated, not built).

A single engine that codes luma and then chroma was not built. It would save at least one copy of the
lane modules (about 870 LUT4, 100 carry cells and 400 flip-flops). An all-nonzero commit, now at most
1,282 clocks with the engines side by side, would then also code the 128 chroma coefficients after
the 256 luma ones, about 1,700 to 1,900 clocks (estimated from the coefficient counts). That is more
than the 1,524 clocks per macroblock that the lanes need on such frames, so the commit would set the
pace.

Datapath registers that are qualified by a valid bit or by the manager's state no longer carry a
reset or take `reset_n` into their enables: `generation_serial` (qualified by `generation_ready`),
`digest_last` (by `digest_valid`), the digest's CRC and word, the broadcast and slice queue entries
(by their live bits), the neighbor-term word, the stored flags, the left half and `drop_serial`.
In the flattened netlist the flip-flops with a set or reset input went from 702 to 693, and the pins
driven by `reset_n` from 80 to 74. The other registers in the reset cone are control state, or take
`reset_n` through a port's ready, which refuses transfers in reset.

`WIDTH_MBS` now sizes the line store (its address width is `WIDTH_MBS` rounded up to a power of two),
which fixes the lint failure on the unused parameter.

## Timing

The broadcast tree is unchanged: the root register, four middle copies and sixteen leaf copies, each
a kept `commit_copy` instance. `tb/commit/ooc.sh` now runs `check_outputs.py` after synthesis, which
fails unless every bit of `broadcast_*` and `generation_*` is driven by a flip-flop, and nextpnr does
not start. It passed on both columns (905 bits) and failed on a copy whose `broadcast_valid` was
gated with `reset_n` (16 of 905 bits).

| Seed | Before, routed | Before, placed | After, routed | After, placed |
|---|---|---|---|---|
| 1 | 88.78 MHz | 81.52 MHz | 84.77 MHz | 82.09 MHz |
| 2 | 95.97 MHz | 86.15 MHz | 81.87 MHz | 68.62 MHz |
| 3 | 93.61 MHz | 82.37 MHz | 83.25 MHz | 72.51 MHz |

```
Info:     Total LUT4s:      4437/83640     5%
Info:         logic LUTs:   3363/83640     4%
Info:         carry LUTs:    660/83640     0%
Info:           RAM LUTs:    276/10455     2%
Info:          RAMW LUTs:    138/20910     0%
Info:      Total DFFs:      4325/83640     5%
Info: 	              DP16KD:      16/    208     7%
Info: Max frequency for clock 'clock': 84.77 MHz (PASS at 67.00 MHz)
```

| Out of context, flattened, seed 1 | Before | After |
|---|---|---|
| Total LUT4 | 5,022 | 4,437 |
| logic / carry / RAM / RAMW LUTs | 3,556 / 644 / 548 / 274 | 3,363 / 660 / 276 / 138 |
| Flip-flops | 4,335 | 4,325 |
| DP16KD | 10 | 16 |

After the change the unit stays 22 % or more above 67 MHz on every seed, but it is 4 to 14 MHz
slower than with the tables in LUT RAM. The worst path of seed 1 runs from the snapshot beat counter
through the beat table and a bank read to the address of a transition block RAM (11.8 ns, 9.1 ns of
it routing). Nothing reads the table during a snapshot, but the path is timed. The worst paths of
seeds 2 and 3 run from the chroma significance engine through the scan's take to the write address
of the chroma level buffer block RAM (12.2 and 12.0 ns, 9.5 and 9.3 ns of routing).

## Commit cycles

The changes move no control decision by a clock, and the testbench figures are the same before and
after (`make -C tb/commit test`, seed 1, reads at clocks 0 and 8 of 16).

| Case | Before and after |
|---|---|
| Request taken to `commit_done`, small case, Intra 4x4 / 8x8 / 16x16 (mean) | 355 / 402 / 357 |
| Same, all-nonzero chosen blocks (mean / most) | 1,136 / 1,282 |
| `commit_done` to `commit_done`, back to back, 25 %, small / wide (mean) | 322 / 328 |
| Broadcast, first beat at the lanes to `generation_ready` | 41 |
| `commit_done` of n to `generation_ready` of n+1, not held, wide (mean / most) | 52 / 85 |

## Tests

`make -C tb/commit all` passed on the working tree: lint, 144, 24 and 1,620 checks in `test`, seeds
2 to 4 of `stress`, the planted pattern copy failing 86 of 144 checks, and both assertion copies
stopping. `make -C tb/commit icarus` passed 24 checks with no unknown control output after reset.

## Not run

Hold-time analysis, a placement inside the full design, a simulation of the synthesized netlist, a
line coverage measurement and the 4:2:2 build were not run. The digest record multiplexer (129 LUT4)
and the duplicated chosen-modes registers were left as they are.
