# Receiver out-of-context timing and size

One side of the partner-link receiver (`rtl/rx/link_receiver.v` with the ECP5 memory and reset
wrappers) was synthesized and placed out of context for the LFE5U-85F-7 in CABGA554, with
`rx_clock` constrained to 160 MHz and `core_clock` to 67 MHz, a third above their 120 MHz and
50 MHz. The gearboxes, edge clock and divider are not part of the run, so the receiver starts at
the 48 registered gearbox bits.

```
tb/rx/ooc.sh                                   # SEED=1, OUT=build/rx/ooc
SEED=2 OUT=build/rx/ooc_seed2 tb/rx/ooc.sh
SEED=3 OUT=build/rx/ooc_seed3 tb/rx/ooc.sh
```

The script runs `yosys synth_ecp5 -nowidelut -top link_receiver`, then `nextpnr-ecp5 --85k
--package CABGA554 --speed 7 --out-of-context` with the clocks of `tb/rx/ooc_clocks.py`, and
exits non-zero when a clock misses its constraint. A run takes about a minute.

## Results

| Seed | rx_clock | core_clock | Worst rx path |
|---|---|---|---|
| 1 | 167.73 MHz | 154.58 MHz | word register to the reserved-field check of a header |
| 2 | 160.72 MHz | 147.80 MHz | the same path as seed 1 |
| 3 | 162.65 MHz | 150.04 MHz | training phase register, next-state logic |

```
Info:     Total LUT4s:      2249/83640     2%
Info:         logic LUTs:   1565/83640     1%
Info:         carry LUTs:    288/83640     0%
Info:           RAM LUTs:    264/10455     2%
Info:          RAMW LUTs:    132/20910     0%
Info:      Total DFFs:      1655/83640     1%
Info:               DP16KD:       4/    208     1%
Info: Max frequency for clock 'core_clock': 154.58 MHz (PASS at 67.00 MHz)   (seed 1)
Info: Max frequency for clock   'rx_clock': 167.73 MHz (PASS at 160.00 MHz)
```

The data FIFO takes the expected four block RAMs (512 x 144 in the 36-bit pseudo dual port mode).
The 64-entry control FIFO is 48 LUT RAMs (288 of the LUT4s) and its read multiplexer, and the
per-pair nibble histories and the run tracker of the training are 18 more. The side is 2,249 LUT4s
against the estimate of about 1,500, so both sides take about 4,500 of the 3,000 that the
architecture table allows for the receiver. Seen per module before flattening, training is the
largest part (about 870 LUT equivalents), then the FIFO pair (660), the framer with its CRC networks
(about 550) and the synchronizers, counters and clock monitor (200).

All three seeds meet both clocks. The side clock itself is 120 MHz.

## Failures and fixes

The first build placed at 104.2 MHz. Its worst path read the run tracker, incremented and
compared the run and wrote it back through the LUT RAM in one clock. The tracker now reads into a
register and compares and writes a clock later.

The next paths were all in the framer. The trailer's CRC compare fed the accept decision, which
fed the control FIFO write enable. The decision now falls in the clock after the trailer, and the
sequence, window and room checks of a record are made in its first payload clock from the
registered header, so they see the previous decision. Payload entries are written whenever the
record has room (as in the record pipeline model) and the decision commits or rolls them back. The
CRC is split by linearity: the word's part is computed in the word register stage in three 16-bit
pieces, the state's part is a masked XOR per bit, and the state register holds 0xFFFF between
records so that the header needs no input multiplexer.

The rest of the work removed long decodes from single clocks: registered room flags in the FIFO,
training-word and 1000-nibble flags registered with the nibbles, count decodes registered a clock
ahead with a registered count restart, threshold compares of the retrain windows taken from the
next counter value, pair centering counted down from the complement of the center, a failed
training step returning to the start phase a clock later, and a NAK applied a clock after it is
decided. The testbench caught one consequence: the NAK after retraining now comes one rx clock
after the state returns, and its check was moved 100 ns later. With these changes seed 2 met
160 MHz and seeds 1 and 3 placed at 150.0 and 150.1 MHz, held by the NAK decision and the training
phase register. The NAK rule of the record pipeline model (a record rejected while a NAK is pending
gets no further NAK) replaced the rule of re-arming at every good expected record, which also
removed the deepest remaining path, and then all three seeds met 160 MHz.

| Step | LUT4 | DFF | rx_clock, seed 1 |
|---|---|---|---|
| first build | 2,247 | 1,337 | 104.2 MHz |
| run tracker pipelined | 2,242 | 1,384 | 116.2 MHz |
| decision a clock after the trailer | 2,229 | 1,388 | 123.3 MHz |
| CRC word part a clock ahead | 2,291 | 1,404 | 135.1 MHz |
| CRC as masked XORs, state held at 0xFFFF | 2,254 | - | 141.3 MHz |
| registered decodes | 2,258 | 1,656 | 150.0 MHz (seed 2: 160.5 MHz) |
| NAK rule of the pipeline model, final | 2,249 | 1,655 | 167.7 MHz (seeds 2 and 3: 160.7, 162.7 MHz) |

## Unit testbench

`make -C tb/rx` lints the RTL with Verilator and runs the Icarus testbench, 17 cases, about 70 s
per seed. Seeds 1 to 6 all ended with `17 passed, 0 failed`. Training took 98.3 to 100.5 us, and
the smallest distance of a pair's sampling point from a data transition was 848 ps of the
1,041 ps possible. After a 2 us clock stop the side was running again 110.9 to 113.8 us after the
clock returned, including 10 us of clock qualification and the testbench partner's 20 us before
it adopts the new epoch.

Two faults were planted in copies of the framer and each failed the run: re-arming the NAK at every
good record with the expected number, so that a resend rejected again for the slot window is NAKed
again, failed the slot window case (`16 passed, 1 failed`), and dropping the rollback after a CRC
error failed nine cases with data mismatches (`8 passed, 9 failed`). The second fault passed at
first, because the records after a corrupt one rolled the pointer back themselves. The CRC case now
also corrupts the last record of a burst, so that its resend follows it directly.

Not run: hold-time analysis, a placement inside the full design or next to the gearboxes at the
device edge, more than three seeds, and a gate-level simulation. The testbench does not exercise
the CRC-error and hunt retrain thresholds, 4:2:2 candidate lengths or a settings change while
running.

## Timing for the full design

The first full-size run (`runs/full_size_1.md`) placed rx_left at 80.9 to 95.3 MHz and rx_right at
118.7 to 125.9 MHz against 120 MHz. The receiver was reworked in the working tree based on commit
5518360, in which `rtl/rx` is as first committed. The figures above are the "before" state.

### Why the earlier attempt lost margin

An earlier attempt registered the training's start request and put a register at the framer input
for every training output. Out of context the receiver fell from 160.7 to 167.7 MHz to 147.3 to
150.2 MHz. Its reports show the cause. Before and after, the worst rx path of every seed had 7 LUT
levels with 68 to 72 % of the delay in routing (the reserved-field check on the word, the training
phase through its next-state logic, the framer's CRC compare into the framing state), and the
changed paths were never among them. With that depth, a path meets 6.25 ns only while the average
net stays under about 0.55 ns, so the figure followed the placement of whichever 7-level cone was
worst, and the changed netlist moved it by 10 to 20 MHz.

In the full design rx_left went from 89.8 to 80.3 MHz for a different reason. The baseline's worst
path was the retrain register at (102,65) to the training at the left edge (6.02 ns of routing, then
7 LUT levels into the engine index). The training change removed it, and the next path was the reset: 11.64 ns of routing from
`rx_left_reset_sync` at (123,39), placed beside the return path that shares it, to the training
flip-flops at (15,88). All four seeds of the first full-size run show the same reset net as the
worst rx_left path. The per-unit reset branches of the top level now remove that net, so the
training change was not the cause.

### Placer and router

The records above used nextpnr's default heap placer and router1. The full-size flow uses `--placer
static --router router2`, and on the same RTL that gives much lower figures:

| rtl/rx at 5518360, rx_clock routed | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| heap placer, router1 (as above) | 167.73 MHz | 160.72 MHz | 162.65 MHz |
| heap placer, router2 | 135.81 MHz | 146.20 MHz | 144.11 MHz |
| static placer, router2 (the flow) | 112.01 MHz | 136.89 MHz | 142.45 MHz |

router2 takes most of the difference. On the 86 nets of fanout 8 to 15 its slowest arc per seed was
3.74 to 5.24 ns against 2.30 to 2.42 ns with router1 (medians 1.50 to 1.74 ns against 1.33 to 1.42
ns). `tb/rx/ooc.sh` now uses the flow's placer and router (`PLACER` and `ROUTER` select others), so
the out-of-context figure predicts the full design more closely. The 160 MHz aim is kept.

### Changes

| Change | Where | Effect at the ports |
|---|---|---|
| No reset on datapath flops qualified by a valid bit or a phase (pair datapath, training-word flags, tracker pipeline, error flags, framer word and class registers, header and record checks, CRC state, decision terms) | training, framer | none |
| Start request registered, so the framer's retrain drives one flop | training | training starts a clock later |
| Phase one-hot, each bit from its own end term and that of the phase before, and restart and failed step written as flat terms | training | none |
| Lag step terms registered, step applied a clock later | training | none |
| Setting steps through the pairs with its own index | training | none |
| Tracker write a clock after its compare | training | settling waits a clock longer |
| Arrival register for word, training flag, trained and done | framer | one rx clock of receive latency |
| CRC word part in one register, reserved fields, header type, payload length and short payload decoded in registered pieces | framer | none |
| Trailer CRC difference registered a clock ahead, the trailer clock tests it for zero | framer | none |
| Accept, advance and restart terms include the trailer clock, epoch compare registered | framer | none |
| FIFO write enable registered a clock ahead, payload slots enabled by the payload step alone | framer | none |
| CRC retrain count compared from the count itself | framer | none |
| Room flags as the sign of write pointer minus registered limits, control full as an equality | fifo | read pointer seen a clock later |
| Settings compared in registered 13-bit pieces, compared value held a clock | link_receiver | settings taken a clock later |

Each equivalence rests on an argument that the code states where it is made: the link epoch never
changes without a restart pulse, CRC errors are at least two clocks apart while framing errors are
not, the room compare was checked against the original for every fill and read pointer, and a record
cut when running drops is rolled back. The rx reset of the side now loads 631 flip-flops instead of
971. The side grew from 2,249 to 2,297 LUT4 and from 1,655 to 1,858 flip-flops.

### Results

Out of context, three seeds each, static placer and router2 unless noted:

```
tb/rx/ooc.sh                                   # SEED=1, OUT=build/rx/ooc
SEED=2 OUT=<folder> tb/rx/ooc.sh
PLACER=heap ROUTER=router1 SEED=1 OUT=<folder> tb/rx/ooc.sh
REGION=left SEED=1 OUT=<folder> tb/rx/ooc.sh
```

| Step (cumulative) | rx_clock seed 1 | seed 2 | seed 3 |
|---|---|---|---|
| before | 112.01 | 136.89 | 142.45 |
| resets, arrival register, one-hot phase, decision terms, payload enables, settings pieces | 141.82 | 128.67 | 134.28 |
| flat restart and fail terms, registered write enable | 130.79 | 134.57 | 132.47 |
| registered lag steps | 142.86 | 155.69 | 131.08 |
| room limits, epoch register, header decode, lag step terms, CRC count compare | 147.56 | 143.58 | 154.54 |
| final (class pieces, setting index, tracker write stage, CRC difference ahead) | 134.84 | 151.33 | 144.55 |

| Final working tree | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| rx_clock, static and router2 | 134.84 MHz | 151.33 MHz | 144.55 MHz |
| core_clock, static and router2 | 123.29 MHz | 100.09 MHz | 127.26 MHz |
| rx_clock, heap and router1 | 154.20 MHz | 159.08 MHz | 153.47 MHz |
| rx_clock, left edge box, static and router2 | 150.06 MHz | 130.14 MHz | 154.27 MHz |
| rx_clock, left edge box, before | 136.78 MHz | 135.35 MHz | 131.70 MHz |

The runs were made on copies of the tree, and `tb/rx/ooc.sh` run in the final working tree gave
the same seed 1 figures (134.84 MHz, and 150.06 MHz in the box). The 160 MHz aim is not met on any
seed with the flow's settings. Every core_clock figure is above 67
MHz. The seed-to-seed spread of one netlist (up to 25 MHz) is larger than most single steps above,
so the steps are not ranked by these figures. With the heap placer and router1 the final side is 2
to 14 MHz below the first build.

`tb/rx/worst_paths.py` lists the worst routed path into each endpoint from the routed delay of every
net arc, which `tb/rx/ooc_arcs.py` writes after routing, and fails unless its worst path equals
nextpnr's critical path within 0.05 ns (it did on the 20 runs it was checked on). The columns are
the path delay, LUT levels ("+Nc" adds carry steps), routing delay and routing share. Yosys names
many flip-flops after a neighbouring net. In the list after the change, `arrived_next_LUT4_Z_*_C`
are the `arrived` flags and `fail_TRELLIS_FF_DI_Q` is `failing`, and the start is a register of the
deskew group logic. The five worst paths, seed 1, source lines left out:

```
before
  8.93    5      7.43  83%  training.aligned -> framer.current_reserved DI
  7.89    6      6.18  78%  training.aligned -> framer.word_training_LUT4_C_Z_LUT4_D_Z_TRELLIS_FF_DI_Q[0] DI
  7.66    6      5.95  78%  framer.sequencing -> framer.nak_sending DI
  7.66    4      6.37  83%  framer.sequencing -> framer.word_training_TRELLIS_FF_DI_Q_LUT4_Z_C_LUT4_B_Z_TRELLIS_FF_CE_1_Q[0] CE
  7.66    4      6.37  83%  framer.sequencing -> framer.word_training_TRELLIS_FF_DI_Q_LUT4_Z_C_LUT4_B_Z_TRELLIS_FF_CE_1_Q CE
after
  7.42    7      5.50  74%  training.group_start_LUT4_D_Z_TRELLIS_FF_CE_Q_LUT4_Z_C[1] -> training.arrived_next_LUT4_Z_C DI
  7.24    7      5.32  74%  training.group_start_LUT4_D_Z_TRELLIS_FF_CE_Q_LUT4_Z_C[1] -> training.fail_TRELLIS_FF_DI_Q[0] DI
  7.18    6      5.47  76%  training.group_start_LUT4_D_Z_TRELLIS_FF_CE_Q_LUT4_Z_C[1] -> training.arrived_next_LUT4_Z_4_C DI
  7.05    6      5.35  76%  training.group_start_LUT4_D_Z_TRELLIS_FF_CE_Q_LUT4_Z_C[1] -> training.arrived_next_LUT4_Z_10_C DI
  6.99    6      5.29  76%  training.group_start_LUT4_D_Z_TRELLIS_FF_CE_Q_LUT4_Z_C[1] -> training.arrived_next_LUT4_Z_6_C DI
```

The paths that decide the training sequencer's state and the framer's `expected` enable changed as
follows (static placer and router2, LUT levels of the worst path of each of three seeds, and the
worst delay):

| Path into | Before | After |
|---|---|---|
| the training phase | 7, 5, 6 levels, 6.64 ns | 4, 3, 4 levels, 4.73 ns |
| the training sequencer from the framer's retrain | 7 levels (engine index, seed 3), 6.76 ns | one flip-flop |
| the framer's `expected` | 5, 5, 3 levels, 6.34 ns | 5, 5, 5 levels, 5.71 ns |
| the reserved-field check from the training word | 5, 7, 7 levels, 8.93 ns | 4, 4, 3 levels into registered pieces, 5.69 ns |

Across the side the depth did not fall. Of the rx flip-flops, 22 had 6 or 7 LUT levels before and 29
after, and 94 had 5 or more before and 125 after, counted on the routed netlists. The worst paths
moved to other cones of the same depth: the training's deskew state (`arrived`, `failing`, the group
and quiet registers), the framer's side state into the NAK and partner registers, the training-word
compare after the LUT RAM read, and the 48-flip-flop payload slot enables, whose one-level path took
5.8 ns of routing on seed 3. Meeting 160 MHz with router2 needs those at 4 levels or fewer and the
slot enables split further, which was not done.

### Left-edge box

`REGION=left` runs `tb/rx/ooc_region.py` before placement, which puts every cell of the side in a
rectangular region of tiles x 2 to 11 and y 35 to 93, the left receiver's box of the full-size
floorplan. The static placer honours it. `worst_paths.py --inside` found every cell inside on all 13
runs (4,100 to 4,355 cells), and it fails when a cell is outside, which a narrower box showed. In
the box the side reached 130.1 to 154.3 MHz after the change and 131.7 to 136.8 MHz before, on the
same three seeds.

### Unit testbench

`make -C tb/rx BUILD=<folder> SEED=<n>` lints, runs the 17 cases and now also runs `reset_tb.v`,
which checks in every rx and core clock edge after both resets, the rx reset alone and the core
reset alone that no control output and no FIFO write strobe is unknown (Icarus). Seeds 1 to 3 ended
with `17 passed, 0 failed` and `3 passed, 0 failed`. Training took 99.2 to 100.5 us and the smallest
sampling margin was 848 ps. After a 2 us clock stop the side ran again 111.6 to 113.5 us after the
clock returned. The reset check failed (`2 passed, 1 failed`) on a copy of the framer without the
reset of the FIFO write enable register, and the baseline RTL passes it.

Not run: the full design with these changes, hold analysis, a gate-level simulation, more than three
seeds, and the right side's box (its floorplan strip is the mirror of the left one). The testbench
still does not exercise the CRC-error and hunt retrain thresholds or a settings change while
running, which the CRC count compare and the settings pieces touch.

## Long rx paths of the sixth full-size run

The sixth full-size run (commit 8c99d23) met every clock except the two receiver clocks. Routed on
seeds 2, 3 and 4, rx_left reached 100.80, 111.53 and 109.83 MHz and rx_right 115.78, 117.34 and
119.76 MHz against 120 MHz. Its worst rx paths fell into three cones.

| Cone | Routed path | Cause |
|---|---|---|
| training deskew | `recount` and `short_run` through `any_b`, `group_start` and `grouping` into `arrived_next`, 8.35 and 8.64 ns, about 7 LUT levels | logic depth, all cells within a few tiles |
| framer decision into the FIFO | `judged_crc` at (18,74) through the `commit` LUT at (86,74) into `write_committed` and `write_speculative` at (45,79), 9.92 ns | the FIFO's write pointers were driven by the same-clock decision, and the FIFO logic was pulled to the centre by the LUT RAM that the dispatcher reads |
| framer side state | `judged_crc` through `restart_record` and `restart_accept` into the `state` enable, and `judged_nak` through `control_record` into `partner_nak_toggle`, 8.5 to 9.1 ns | decision terms joined in the decision clock |

### Changes

| Change | Where | Effect at the ports |
|---|---|---|
| Deskew group logic on 1000 flags two clocks late and a registered deskew watch, quiet and group counters as flags and a shift register, `all_arrived` registered from `arrived`, verdict registered before it moves the phase | training | training ends three clocks later |
| Round and check-start decodes registered beside their counters, search fail term without the redundant watch | training | none |
| `commit` and `rollback` registered in the framer, the control entry written from the FIFO's input register in the commit clock | framer, fifo | the core sees a record one rx clock later |
| Control FIFO full at 63 entries, from a registered limit as on the data side | fifo | see below |
| Gray to binary as one XOR per bit instead of a ripple | fifo | none |
| CRC match, trailer step, frame start, control NAK flag and epoch compare folded into the registered decision terms, NAK cause merged into one flag | framer | none |
| Sequence, gap and room terms of a record registered in its first payload clock and cleared with the header | framer | none |
| Trailer CRC compared a clock ahead as four nibble matches | framer | none |
| Header error flag and idle compare in registered halves | framer | none |
| Slot window serial compared in the header clock | framer | the serial is sampled one rx clock earlier |
| Side state loaded from one flat load term and next value | framer | none |

The commit and rollback reach the FIFO in the clock after the decision, which is the first payload
clock of a record that follows directly. That record's first entry is written two clocks later at
the earliest (a frame start record with one payload word), so a rollback always lands before it. The
record's control entry is still in the FIFO's input register in the commit clock, because the
header register of the next record changes at the end of the decision clock at the earliest. The
control entry is written in the clock in which the binary control pointer moves, a clock before the
Gray copy shows it, so the read side sees the same ordering as before.

The control FIFO's full flag was an equality test of the write pointer against the synchronized
read pointer, registered a clock late. A record whose first payload clock coincides with the
previous record's commit reads a flag that does not yet count that commit, so the flag could miss
the value 64 and never show full again. This was already the case with the unregistered commit. The
new unit case below filled the control FIFO of the unchanged RTL to 70 entries with back-to-back
short records, and the data words read afterwards were wrong. The flag now shows full at 63 entries
as seen from the write side, which leaves an entry for the commit in flight, and the FIFO still
reaches 64 entries when records follow directly. The documented semantics are otherwise kept. A
record checks room for all its entries at its first payload clock, payload entries are written
speculatively, the decision commits or rolls them back, and the flush handshake is unchanged.

Each folded term rests on a timing fact that the code states where it is used. `judging` is the
registered trailer step, the header register cannot change before the decision clock ends, a
sequenced record always has a first payload clock, and the CRC step is always taken in the clock
before a trailer, so the compare of other clocks is never used.

### Results

Out of context, static placer and router2, seeds 1 and 2 side by side:

```
SEED=1 OUT=<folder> tb/rx/ooc.sh
SEED=2 OUT=<other folder> tb/rx/ooc.sh
```

| rtl/rx | LUT4 | DFF | rx_clock seed 1 | seed 2 | core_clock seed 1 | seed 2 |
|---|---|---|---|---|---|---|
| commit 6fc75b7 (as in 8c99d23) | 2,283 | 1,862 | 114.98 MHz | 158.68 MHz | 132.84 MHz | 138.50 MHz |
| deskew pipeline, registered commit and rollback, control full at 63, CRC match in the decision terms | 2,273 | 1,880 | 163.40 | 158.35 | 129.94 | 125.47 |
| epoch, frame start, control NAK and NAK cause folded | 2,283 | 1,881 | 153.82 | 159.87 | 129.35 | 125.64 |
| CRC nibble matches, round and check-start flags | 2,289 | 1,871 | 154.75 | 125.93 | 129.68 | 116.86 |
| CRC compare without the step select, window in the header clock, parallel Gray decode | 2,281 | 1,872 | 163.48 | 154.30 | 137.06 | 128.25 |
| sequence, gap and room terms registered, NAK gate | 2,282 | 1,874 | 152.53 | 145.99 | 118.15 | 134.95 |
| control full from a registered limit | 2,291 | 1,881 | 143.14 | 165.56 | 131.20 | 137.63 |
| flat side-state load, idle compare in halves (working tree) | 2,295 | 1,882 | 153.26 | 160.46 | 145.12 | 136.86 |

Seeds 3 and 4 were run on the first and last rows only:

| rtl/rx, rx_clock routed | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| commit 6fc75b7 | 114.98 MHz | 158.68 MHz | 145.88 MHz | 132.01 MHz |
| working tree | 153.26 MHz | 160.46 MHz | 140.37 MHz | 153.73 MHz |

In the left receiver's box of the full-size floorplan (`REGION=left`, seed 1) the side reached
129.33 MHz before and 158.13 MHz after. Before, the five worst paths there were the decision cones
of the third group, `sequencing` into `judged_reject` (6 levels, 7.73 ns) and into the `nak_sequence`
and `nak_toggle` enables (5 levels, 7.24 ns). After, the worst is `sequencing` into the accept
logic, 4 levels and 6.32 ns.

The 160 MHz aim is met on seed 2 only. The worst seed rose from 114.98 to 140.37 MHz and the mean of
the four from 137.9 to 152.0 MHz, and every core_clock figure stays above 67 MHz (110.11 to 145.12
MHz). The seed-to-seed spread of one netlist is again larger than most single steps, so the steps are
not ranked by these figures. The seed 2 run of the third step lost 34 MHz to a single net, the
training's part reset, which the placer spread over 7.12 ns of routing. On seed 3 of the working
tree the worst path runs from the training sequencer to the slip and pattern flip-flops of pair 8,
3 LUT levels with 85 % of its 7.12 ns in routing.

The named cones are gone from the worst lists. Counted from the routed netlists with
`tb/rx/worst_paths.py --count 100000`, the worst path into each group of flip-flops is:

| Endpoints | Before, seeds 1 and 2 | Working tree, seeds 1 and 2 |
|---|---|---|
| deskew state (`arrived`, group, quiet, verdict) | 5 and 5 levels, 6.77 ns | 3 and 3 levels, 5.13 ns |
| FIFO write pointers, control memory, room flags | 5 and 4 levels, 5.73 ns | 2 and 2 levels, 5.05 ns |
| side state (`state`, `expected`, `ack_sequence`, `side_epoch`) | 6 and 6 levels, 6.15 ns | 4 and 4 levels, 5.39 ns |
| partner registers (`partner_*`) | 5 and 5 levels, 5.80 ns | 3 and 3 levels, 4.50 ns |
| NAK registers (`nak_*`) | 5 and 6 levels, 6.25 ns | 5 and 5 levels, 5.51 ns |
| registered decision terms (`judged_*`) | 5 and 5 levels, 5.41 ns | 4 and 5 levels, 5.48 ns |

Yosys names some flip-flops after a neighbouring net, so these groups are matched by name and may
miss a renamed flop. The 5-level NAK endpoint is `nak_armed` (named after the `judged_nak` net),
whose enable joins an accepted restart record, a NAK being sent and an advance, and the 5-level
decision terms are `judged_start` and `judged_accept` in the trailer clock. Across the side, 130 and
103 of about 5,100 rx endpoints had 5 or more LUT levels before, and 50 and 52 after. The five worst
rx paths of the working tree:

```
seed 1, 153.26 MHz
  6.52    3      5.44  83%  framer.arriving_word -> framer.current_high_clear DI
  6.48    2      5.61  86%  training.start_registered -> training.tap CE
  6.48    2      5.61  86%  training.start_registered -> training.tap CE
  6.48    2      5.61  86%  training.start_registered -> training.tap CE
  6.42    2      5.55  86%  training.start_registered -> training.tap CE
seed 2, 160.46 MHz
  6.23    6      4.52  73%  delay_load (training sequencer) -> training.phase_next DI
  6.11    3      4.67  76%  framer.sequencing -> framer.record_due LSR
  6.11    3      4.67  76%  framer.sequencing -> framer.record_gap LSR
  5.96    4      4.66  78%  framer.arriving_word -> framer.payload_words DI
  5.88    5      4.38  75%  framer.current_idle_low -> framer.arriving_trained DI
```

What limits the side now is routing of wide fan-out from single registers (the arrival word into the
CRC and class pieces, the training's restart into the sequencer enables) and the training sequencer's
own next-phase logic at 6 levels, which this change did not touch.

### Unit testbench

Two cases were added to `tb/rx/receiver_tb.v`, and every rx clock the testbench now checks that
neither FIFO holds more entries than it has and counts commits and rollbacks that reach the FIFO in
the first payload clock of the next record.

| Case | Checks |
|---|---|
| control FIFO full with back-to-back short records | 70 chosen-modes records with the reader stopped: one FIFO-full rejection and one NAK, the control FIFO at 63 or 64 entries, no overflow, a commit beside the next record's first payload, then every record delivered in order |
| rollback directly followed by the next record | two duplicates replayed directly ahead of a frame start and three more records: two duplicates, four accepted, no NAK, a rollback beside the next record's first payload |

`make -C tb/rx BUILD=<folder> SEED=<n>` with the working tree ended with `19 passed, 0 failed` on
seeds 1, 2 and 3 and with `3 passed, 0 failed` in the reset check (seed 1). Training took 99.2 to
100.5 us, and after a 2 us clock stop the side ran again 110.8 to 113.2 us after the clock
returned. The same testbench against the unchanged
RTL of commit 6fc75b7 ended with `16 passed, 3 failed`. The control FIFO reached 70 entries there,
the cases after it failed on the corrupted FIFO, and the adjacency check fails by construction
because that RTL commits in the decision clock.

### Top-level testbench

On a worktree of commit 6fc75b7 with these changes, `make -C tb/top BUILD=<folder> JOBS=4 ci` ended
with `15 passed, 0 failed`, the rx resets alone and the link restarts included, and `make -C tb/top
BUILD=<folder> fourstate` (the smoke case in Icarus) with `1 passed, 0 failed`.

Not run: a full-size place and route with these changes, hold analysis, the left-edge box on seeds
other than 1, seeds 3 and 4 for the intermediate steps, and a gate-level simulation.

## Control FIFO in block RAM

In the eighth full-size run (commit e10be76, `runs/full_size_8.md`) rx_left missed 120 MHz on three
seeds of four (118.89, 118.98 and 110.57 MHz). The worst paths start at the framer's `header`
register at the left edge and end in the sequence compare of the same record (`record_due`,
`record_behind`, `record_gap`) placed in the middle of the device:

```
left_receiver.framer.header_TRELLIS_FF_Q_10 [30, 77] -> record_due_..._CCU2C_S1_CIN_ [82, 47]   5.06 ns  (net control_entry[37])
... -> left_receiver.framer.record_behind_TRELLIS_FF_Q [80, 47]                                  8.41 ns in all, 7.12 ns routing
```

`header` also feeds the control entry, and the control FIFO was LUT RAM, which the placer put beside
its reader, the dispatcher. The floorplan holds every block RAM of a receiver at its bank, and
regions on block RAM alone have placed reliably, where regions on LUT RAM or logic stalled the
placer (`doc/floorplan.rst`). The control entries were therefore moved into block RAM.

The control memory is now a `ram_dual_clock` of 64 x 45 bits, which maps to two DP16KD in the
36-bit pseudo dual port mode (`fifo.control_memory.array.rows[0].columns[0]` and `columns[1]`,
under `left_receiver.` and `right_receiver.` in the full design, so the floorplan's prefixes hold
them). Each side has six block RAMs instead of four, both sides twelve, which brings the 128 DP16KD
of the eighth run's netlist to 132 of 208. The two tiles would hold 512
entries, but the depth stays at 64 so that `control_level` and the register map keep their width.
The write side is unchanged: the entry held from the clock before is written in the commit clock
at the binary control pointer, and the full flag, rollback and flush handshake are as before.

On the read side the block RAM's read latch holds the head entry, as in `async_fifo` without read
ahead. An entry is fetched when the latch is empty or its entry is taken, so an entry is presented
without a request and one passes per clock. The pointer returned to the write side is the taken
pointer, not the fetch pointer, so the full flag at 63 entries and `control_level` mean what they
meant before. A committed entry reaches `control_valid` one core clock later than from LUT RAM.

### Results

Out of context, static placer and router2, `rtl/rx` at commit 53e6f59 (before) and the working tree
(after):

```
SEED=<n> OUT=<folder> tb/rx/ooc.sh
REGION=left SEED=1 OUT=<folder> tb/rx/ooc.sh
```

| rtl/rx | LUT4 | RAM LUTs | DFF | DP16KD | rx_clock seed 1 | seed 2 | seed 3 | left box, seed 1 |
|---|---|---|---|---|---|---|---|---|
| before | 2,295 | 264 | 1,882 | 4 | 153.26 MHz | 160.46 MHz | 140.37 MHz | 158.13 MHz |
| after | 1,876 | 72 | 1,890 | 6 | 128.68 MHz | 159.59 MHz | 159.16 MHz | 156.40 MHz |

| core_clock | seed 1 | seed 2 | seed 3 | left box, seed 1 |
|---|---|---|---|---|
| before | 145.12 MHz | 136.86 MHz | 121.76 MHz | 139.41 MHz |
| after | 114.04 MHz | 116.27 MHz | 123.38 MHz | 104.90 MHz |

The before figures equal those recorded above for the same RTL. The remaining 72 RAM LUTs are the
training's nibble histories and run tracker. In the box all 3,932 cells, the six block RAMs included,
were placed inside tiles x 2 to 11 and y 35 to 93.

No rx path into the FIFO is among the worst after the change. Listed with `--to '^fifo\.'` on seed
3 and in the box, the worst path into a FIFO register or memory pin is 4.92 and 4.64 ns (the read
pointer decode and the room compare), and the writes into the control memory take 2.57 and 2.56 ns
from `entry_held` and the registered commit. The loss on seed 1 is in the training, a cone that this
change does not touch, and it lies within the seed-to-seed spread of one netlist seen above:

```
  7.77    7      5.86  75%  delay_load (training sequencer) -> training.short_run_LUT4_C_D_LUT4_C_1_B DI
```

The new worst core path starts at the block RAM's read data (4.85 ns clock to output) and runs
through the record length decode into the data limit adder, 8.11 to 9.53 ns. Every core_clock
figure stays above 67 MHz. In the full design the same read data also goes to the dispatcher, which
the data FIFO's read data already does. The block RAM's output register would take the clock to
output off these paths but needs a fetch-ahead queue as in `async_fifo`, and it was not tried.

`tb/rx/worst_paths.py` took the clock of a block RAM from whichever clock pin it saw last, so the
core listing of the new netlist failed its check against nextpnr (6.32 ns against 8.77 ns). Each
pin now takes the clock of its port, read data and write data follow the read and write clocks in
the 36-bit mode, `tb/rx/ooc_arcs.py` writes the read width, and the clock to output is the 4.854 ns
that nextpnr reports. The listing then agreed with nextpnr on the core clock (8.11 and 9.53 ns) and
fails on an arcs file without the read width.

### Unit testbench

The testbench now counts every clock in which the core took a control entry with another entry
visible behind it, and checks that the next clock presents an entry. In the case of the full control
FIFO it also checks that the head is presented while the reader is stopped, and that at least 30
entries were taken back to back during the drain.

| Run | Result |
|---|---|
| `make -C tb/rx BUILD=<folder> SEED=1`, 2 and 3, working tree | `19 passed, 0 failed`, reset check `3 passed, 0 failed` |
| the same testbench, seed 1, RTL of commit 53e6f59 | `19 passed, 0 failed` |
| seed 1, fetch only into an empty latch (planted in a copy) | `18 passed, 1 failed`, 69 entries taken with another behind and 69 followed by an empty head |

In the working tree the control FIFO reached 64 entries in the full case, and 65 to 67 entries were
taken back to back with none followed by an empty head. Training took 99.2 to 100.5 us, and after a
2 us clock stop the side ran again 111.7 to 113.0 us after the clock returned.

### Top-level testbench

On a worktree of commit 53e6f59 with these changes, `make -C tb/top BUILD=<folder> JOBS=4 ci` ended
with `15 passed, 0 failed`, the rx resets alone and the link restarts included, and `make -C tb/top
BUILD=<folder> fourstate` (the smoke case in Icarus) with `1 passed, 0 failed`. Verilator was run
with `-j 4` instead of the Makefile's `-j 8`. The whole-design lint (`make lint`) is clean.

Not run: a full-size place and route, hold analysis, seed 4, the right side's box, and a
gate-level simulation. The crossing list in `doc/pins.rst` still has a row for the control FIFO
entry as LUT RAM read by the core. That hop no longer exists, because the entry now crosses inside
the block RAM, and `scripts/check_crossings.py` reports a listed row without a hop as an error.
