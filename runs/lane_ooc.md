# Lane out-of-context timing and throughput

One binarization and rate lane (4:2:0, `rtl/lane/lane.v`) was synthesized and placed out of context
for the LFE5U-85F-7 in CABGA554 with a 67 MHz constraint on `clock`, and the unit testbench measured
its throughput against the Python model.

```
scripts/lane_ooc.sh                      # SEED=1 by default, OUT=build/lane/ooc
SEED=2 OUT=build/lane/ooc_seed2 scripts/lane_ooc.sh
make -C tb/lane all                      # functional, saturation, reset, throughput, interlock
make -C tb/lane coverage
```

The script runs `yosys synth_ecp5 -nowidelut -top lane` on the lane and the ECP5 memory wrappers,
then `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 67`, and repeats both
steps for the context port (`lane_port`) alone. A run takes about 40 s.

## Results

| Seed | Lane max frequency | Port alone | Worst path of the lane |
|---|---|---|---|
| 1 | 88.64 MHz | 159.21 MHz | input FIFO output through the level entry (magnitude, Exp-Golomb length) to the level buffer write data, 11.28 ns |
| 2 | 89.21 MHz | 151.81 MHz | significance engine op list through the position update to the registered 8x8 increment table, 11.21 ns |
| 3 | 86.72 MHz | 158.18 MHz | the same path as seed 2, 11.53 ns, 8.58 ns of it routing |

```
Info: Max frequency for clock 'clock': 88.64 MHz (PASS at 67.00 MHz)
Info:     Total LUT4s:      2224/83640     2%
Info:         logic LUTs:   1310/83640     1%
Info:         carry LUTs:    350/83640     0%
Info:           RAM LUTs:    376/10455     3%
Info:          RAMW LUTs:    188/20910     0%
Info:      Total DFFs:       940/83640     1%
Info:               DP16KD:       3/    208     1%
Info:         TRELLIS_COMB:    2398/  83640     2%
```

The lane uses 2,224 LUT4s (94 16x4 LUT RAMs among them), 940 flip-flops and 3 block RAMs: the
generation copies, the level buffer and the cost table. The per-bin read-update-write of a context
state is not the worst path of the lane in any seed, so it meets at least 86.72 MHz in place. The
port alone has the state loop as its worst path (seed 1: 6.28 ns, from the context state through
the transition LUT RAM and the next-state logic to the working store write data).

| Vectors (tb/lane, no stalls) | Coefficients | Clocks | Coefficients per clock |
|---|---|---|---|
| 8 macroblocks of 25 % occupancy candidates | 49,152 | 49,603 | 0.991 |
| 2 macroblocks of all-nonzero candidates | 12,288 | 48,700 | 0.252 |

The clock count runs from the first to the last accepted coefficient. The 25 % figure meets the 0.9
requirement. The all-nonzero figure is limited by the second context port, which the level engine
shares with the last bins (one last bin per position plus about 2.8 level bins per coefficient).

## Failures and fixes

The first run placed 5 block RAMs instead of 3. Yosys had mapped the two 64 x 24 cost tables to block
RAM, because their read address came from a register. The cost lookup was moved to one true dual port
table through the wrapper, read with {lps, sigma} by both context ports, and the generation store was
packed into one 36-bit block RAM with a LUT RAM side store for the sixth state of each beat.

That run met 85.59 MHz, with the generation store clock-to-output (4.85 ns) feeding the working store
write data through the field multiplexer. The loader now registers the state once more before the
write, which cost one clock of load time.

| Run | DP16KD | LUT4 | DFF | Max frequency |
|---|---|---|---|---|
| first | 5 | 2,284 | 903 | 98.32 MHz |
| cost table and generation store moved | 3 | 2,227 | 925 | 85.59 MHz |
| loader output registered | 3 | 2,237 | 942 | 95.52 MHz |
| reset gating of the ports, seed 1 | 3 | 2,224 | 940 | 88.64 MHz |

The functional vectors passed on the first simulation. Planted errors were caught: a wrong level
context offset for ctxBlockCat 4 (143 of 1,248 candidates failed), forwarding disabled (939 failed), a
wrong saturation threshold (9 of 78 failed) and `coef_ready` left open during reset (43 failures in the
run with a reset every 97,003 clocks). A broadcast that ignores `generation_busy` stops the simulation
on the interlock assertion (`make -C tb/lane interlock`).

Not run: hold-time analysis, a placement inside the full design, and a gate-level simulation of the
netlist. Line coverage of the unit testbench is 89 % (Verilator, lane and wrappers). The descriptor
FIFO never filled in the vectors.

## Registered port status and reset

In the first full-size route, seed 3's worst core path started at a lane's input FIFO pointer,
because `fifo_level` was the pointer difference plus the output register bit, taken through the
register block to the table loader. `coef_ready` and `busy` came from the same subtraction, and
`start_ready` was two LUT levels deep. The dispatcher, the register block and the result packer are
placed far from most lanes, so every lane output now leaves from a flip-flop or from one LUT after
flip-flops and the reset branch.

`lane_fifo` counts its stored entries and its level in registers. The full flag is the top bit of the
stored count and the level is its own up/down counter, so both equal the old pointer difference in
every clock. `lane.v` keeps `start_open`, `occupied` and `generation_loading`, which are computed from
the next state of the loader, the buffer flags and the input FIFO. An assertion in each file
compares the registered values with the old terms in every clock of every Verilator run. No port
moves by a clock. In particular `fifo_level` has no lag, so the dispatcher's credit count is
unchanged.

| Output | Before | After |
|---|---|---|
| `fifo_level` | carry chain from the pointers | flip-flops |
| `busy` | carry chain from the pointers | flip-flop |
| `coef_ready` | carry chain from the pointers | one LUT (`reset_n`, full flag) |
| `start_ready` | two LUTs (`reset_n`, loader busy, buffer flags) | one LUT (`reset_n`, `start_open`) |
| `generation_busy` | one LUT | flip-flops |
| `cost_valid` | one LUT (`result_valid`, `reset_n`) | unchanged |
| cost fields | flip-flops | unchanged |

`make -C tb/lane outputs` synthesizes the lane with `synth_ecp5 -nowidelut` and runs
`tb/lane/output_depth.py` on the netlist. It counts `reset_n` as a register output, because it comes
from the lane's reset branch flop. On the previous RTL it failed on `busy`, `coef_ready` and
`fifo_level` (carry chain) and on `start_ready` (2 LUT levels).

The lane already kept the reset only on control state. In the `synth_ecp5` netlist, 180 of the 940
flip-flops had a set/reset input driven from `reset_n`. These are valid bits, pointers, counters,
the buffer flags and the two block sum accumulators (42 bits). The accumulators keep the reset
because the first cost of a block is added to their contents, and a reset in the middle of a block
would otherwise leave a partial sum. The new status and count registers bring the figure to 201 of
961. Every datapath register (coefficients, hand-over words, tokens, costs, tags, masks, neighbor
terms, loader addresses) has no reset.

A four-state run was added (`make -C tb/lane icarus`). Icarus runs the first 120 functional
candidates after a power-up reset with every flip-flop unknown, then resets the lane halfway through
a candidate, starts a candidate in the first clock after the reset and checks its costs. From the
fourth clock of the power-up reset on, an X on `start_ready`, `coef_ready`, `cost_valid`, `busy`, `fifo_level` or
`generation_busy`, or on a cost field while `cost_valid` is high, fails the run, and so does an open
port during reset. All 121 candidates passed. `make -C tb/lane unknown` plants a `result_valid` that
keeps its value through reset, and that run fails with an unknown `cost_valid` from clock 8.

```
make -C tb/lane BUILD=<folder> all      # adds icarus, unknown and outputs
SEED=<n> OUT=<folder> scripts/lane_ooc.sh
```

The figures below come from commit 5518360 with these lane and testbench changes, run in a copy of
the tree in which every other file is as committed. The "before" column is the committed lane, run with
the same script and seeds. It repeats the figures of the first section.

| Seed | Before | After | Port alone | Worst path after |
|---|---|---|---|---|
| 1 | 88.64 MHz | 98.40 MHz | 159.21 MHz | cost table read (block RAM, 5.05 ns) through the map block sum to its accumulator, 10.16 ns |
| 2 | 89.21 MHz | 88.09 MHz | 151.81 MHz | input FIFO output through the level entry to the level buffer write data, 11.35 ns |
| 3 | 86.72 MHz | 88.50 MHz | 158.18 MHz | the same path as seed 2, 11.30 ns, 7.82 ns of it routing |

```
Info: Max frequency for clock 'clock': 88.09 MHz (PASS at 67.00 MHz)
Info:     Total LUT4s:      2274/83640     2%
Info:      Total DFFs:       961/83640     1%
```

| Figure | Before | After |
|---|---|---|
| LUT4 | 2,224 | 2,274 |
| flip-flops | 940 | 961 |
| DP16KD | 3 | 3 |
| 25 % candidates, coefficients per clock | 0.991 (49,152 in 49,603 clocks) | 0.991 (49,152 in 49,603 clocks) |
| all-nonzero candidates, coefficients per clock | 0.252 | 0.252 |
| unit testbench line coverage (`make -C tb/lane coverage`) | 872 of 969 lines (89.99 %) | 905 of 1,005 lines (90.05 %) |

Every Verilator run takes the same number of clocks as before, which shows that the port behaviour
is unchanged. The commit unit testbench (`make -C tb/commit test`) passes on the changed
`lane_fifo`, because its ports and its behaviour at the ports are the same.

The sixteen-lane run (`scripts/lanes16_pnr.sh`, seed 1, static placer) was repeated in the same
copy of the tree. It met 50 MHz but came out below the earlier run of the committed lane.

| Run | Placer estimate | Routed | Worst path |
|---|---|---|---|
| committed lane (`runs/lanes16_static.md`) | 59.29 MHz | 78.56 MHz | flag planning carry chain through the scan hand-over and the input FIFO to the descriptor FIFO push, 12.73 ns |
| these changes | 49.37 MHz | 64.33 MHz | lane 6 level buffer write pointer through the level room subtraction, `coefficient_take` and the input FIFO advance to its stored count, 15.55 ns, 12.69 ns of it routing |

```
Info: Max frequency for clock 'clock': 64.33 MHz (PASS at 50.00 MHz)
Info:     Total LUT4s:     35733/83640    42%
```

Lane 6 was spread from column 19 to column 100, and three nets of the path take 3.70, 2.44 and
2.37 ns. The count registers add loads to `coefficient_take` and the FIFO advance, which were
already the end of the lane's longest chain. An earlier run of the same logic, made before a
last edit to `lane.v` that changed no function, routed at 74.35 MHz with the same start
(`level.block_start`) and the same chain. Only seed 1 was run each time, so how much of the
drop is placement and how much is logic was not measured. The level room subtraction
(`level_pointer - level_released`) starts both worst paths. It can become a register that
reserves one entry of the 512-entry level buffer, which takes the subtraction out of the take
path. That change was not made.

Not run: hold-time analysis, other seeds of the sixteen-lane run, a placement inside the full
design and a gate-level simulation.

## Take decision from flip-flops

The runs of the previous section ended in the scan's take decision. In the sixteen-lane run of
seed 1 the path started at the level room subtraction, and in seed 2 of the same logic (run for
this section) it started at the scan block counter and went through the layout decode of the block
size and the block end compare:

```
clk-to-q  0.46   0.46 lane_array[9].u_lane.scan.block_TRELLIS_FF_Q_2.Q
routing   2.47  11.11 lane_array[9].u_lane.coefficient_take (60,54) -> (28,44)
routing   2.27  13.58 lane_array[9].u_lane.input_fifo.advance (28,44) -> (49,56)
setup     0.00  14.35 lane_array[9].u_lane.input_fifo.stored_TRELLIS_FF_Q.CE
Info: 2.91 ns logic, 11.44 ns routing
```

`coefficient_take` loads the scan's vector, position, count and hand-over registers, the level
pointer and the input FIFO, so it spans the lane, and every term in front of it adds a LUT level
and a net. The take now depends on flip-flops only.

| Term of `coefficient_take` | Before | After |
|---|---|---|
| level room | `level_pointer - level_released != 512`, a carry chain | `level_room` flip-flop, set while fewer than 511 entries were in use in the clock before |
| block end | layout decode of the candidate type and block, compared with the position | `block_end` flip-flop, set as the position before the last is taken |
| hand-over free | `!hand_valid \|\| hand_take`, through the significance engine's op decode | `!hand_valid` |
| nonzero coefficient | 16-input OR of the FIFO output, gating the room | not used, a full level buffer holds zero coefficients too |

The room flag is one clock old, so one entry can be written while it is stale. It is set only
while at most 510 entries were in use, so at most 511 are in use when an entry is written, and the
buffer never holds more than 512. The buffer cannot in any case hold more than two candidates,
because the lane has two candidate buffers and a candidate's levels are released before its buffer
is, and no candidate has more than 256 coefficients. The reserved entry can cost a clock only
when the two candidates in the buffer have more than 510 nonzero coefficients between them.

The last two rows come from the `lane_scan` parameter `TAKE_FROM_REGISTERS`, which `lane.v` sets.
The commit engine uses `lane_scan` with its default, so the commit unit's timing and clock counts
do not change. A block that ends while the significance engine still holds the block before it
now waits one clock longer.

Three further changes shorten the paths behind these registers.

- The significance engine decodes the end of a block from two new registers, `single_op` (at most
  one op left) and `at_stop` (the map at its stop position), instead of comparing `position` with
  `map_stop` and decrementing the op list. This shortens `hand_take`, which also loads the position
  register that yosys moves into the 8x8 increment table. The engine behaves the same in every
  clock.
- The level entry takes each sign from the raw coefficient (one carry chain instead of two before
  the Exp-Golomb length), and is registered before the level buffer, which is written one clock
  after the take. The level engine reads a block only after its descriptor has passed the
  descriptor FIFO, two clocks or more after the block's last take.
- `block_end` is computed from the same layout decode one position earlier, off the take path.

Assertions compare `block_end`, `single_op` and `at_stop` with the terms they replace in every clock
of every Verilator run. Two more stop the simulation if the level buffer holds more than 512
entries (or is written with 512 in use), and if the level engine reads the entry that is being
written in the same clock. `make -C tb/lane assertions` plants one fault per assertion in a copy of
the lane, and each copy stopped on its own message.

| Planted fault | Message |
|---|---|
| scan steps the level pointer by two | `level buffer overfilled, 513 entries in use` |
| level engine releases one entry more per block than it read | `level buffer entry 6 read in the clock it is written` |
| `block_end` set a position early | `registered block end differs at position 14 of a block of 16` |
| `at_stop` set a position early | `registered block end terms differ from the op list` |

The vectors do not reach the stale-flag case itself. A copy whose flag reserves no entry (run on
the functional, saturation, reset and throughput vectors) and one whose flag never clears (run on
the throughput vectors) filled the buffer to 512 entries at most and passed every candidate. The
reserve is therefore covered by the argument above and by the count assertion only.

### Results

"Before" is commit a9be66f. "After" is the same commit with the changes of this section to
`lane.v`, `lane_scan.v` and `lane_significance.v`. Every other file that the scripts read is as
committed.

```
SEED=<n> OUT=<folder> scripts/lane_ooc.sh          # seeds 1, 2 and 3, 67 MHz
SEED=<n> OUT=<folder> scripts/lanes16_pnr.sh       # seeds 1 and 2, static placer, 50 MHz
make -C tb/lane BUILD=<folder> all
make -C tb/lane BUILD=<folder> coverage
make -C tb/commit BUILD=<folder> test
```

| Lane alone, seed | Before | After | Worst path after |
|---|---|---|---|
| 1 | 98.40 MHz | 94.85 MHz | cost table read (block RAM, 5.05 ns) through the map block sum to the map sum FIFO, 10.54 ns |
| 2 | 88.09 MHz | 98.96 MHz | the same start to the map accumulator, 10.10 ns |
| 3 | 88.50 MHz | 96.62 MHz | the same path as seed 1, 10.35 ns |

The port alone is unchanged (159.21, 151.81 and 158.18 MHz). The level entry path, which limited
seeds 2 and 3 at 11.35 and 11.30 ns, no longer appears.

| Sixteen lanes, seed | Before, placer / routed | After, placer / routed | Worst path after |
|---|---|---|---|
| 1 | 49.37 / 64.33 MHz | 77.30 / 93.87 MHz | lane 1 cost table read through the map block sum to the map accumulator, 10.65 ns, 3.92 ns of it routing |
| 2 | 57.49 / 69.67 MHz | 49.56 / 71.51 MHz | lane 5 input FIFO output through the nonzero test to the level pointer enable, 13.98 ns, 12.69 ns of it routing |

```
Info: Max frequency for clock 'clock': 93.87 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock 'clock': 71.51 MHz (PASS at 50.00 MHz)
```

The seed 1 run of commit a9be66f repeated the figures and the worst path of the previous section,
as did the lane alone on its three seeds. Both seeds meet the 67 MHz target and the lane alone
stays above 88 MHz on all three seeds. In seed
2 the placer estimate (49.56 MHz) failed 50 MHz, and routing recovered it. Its worst path has four
LUT levels and two nets of 6.02 and 4.55 ns, because lane 5 was placed from column 19 to column
118. That is a placement spread, not a logic depth problem. The nonzero test drives the 64 bits of
the significance vector, the count and the level pointer.

| Figure | Before | After |
|---|---|---|
| LUT4, lane alone | 2,274 | 2,305 |
| flip-flops, lane alone | 961 | 984 |
| DP16KD, lane alone | 3 | 3 |
| LUT4, sixteen lanes | 35,733 | 36,350 |
| 25 % candidates, coefficients per clock | 0.991 (49,152 in 49,603 clocks) | 0.990 (49,152 in 49,643 clocks) |
| all-nonzero candidates, coefficients per clock | 0.252 (12,288 in 48,700 clocks) | 0.252 (12,288 in 48,701 clocks) |
| unit testbench line coverage | 906 of 1,006 lines (90.06 %) | 937 of 1,041 lines (90.01 %) |

Four of the new flip-flops have a reset (`level_room`, `level_store`, `block_end` and `single_op`).
The level buffer write address and data and `at_stop` have none, because `level_store` and the
engine's `active` qualify them. Both coverage figures were taken with the RAM wrappers of commit
a9be66f, which have one line more than those of the previous section.

`make -C tb/lane all` passes. It now includes the planted assertion faults, and as before the
four-state run (121 candidates, no unknown control output) and the output depth check (every
output from a flip-flop or one LUT after one). `make -C tb/commit test` passes (144, 24 and 1,620
candidates).

The lane alone is now limited by the cost table's block RAM output (5.05 ns clock to output)
feeding the three-input block sum. Registering the table output would take it off, at the cost
of one more stage in the cost path. The address compare of the context port's forwarding, which
the level engine's op address reaches through a carry chain and the port b multiplexer, is the
deepest logic left in a count of LUT levels over the synthesized netlist, but it was not the worst
path of any routed run. Neither was changed.

Not run: hold-time analysis, the router2 router (both scripts use nextpnr's default router), a
placement inside the full design and a gate-level simulation. The runs shared the machine with
other place and route jobs, so their run times (15 to 19 minutes for sixteen lanes) are not
comparable with earlier records.
