# Dispatcher out-of-context timing and throughput

The dispatcher and macroblock buffer (`rtl/dispatch/`, top module `dispatcher`, 4:2:0) was
synthesized and placed out of context for the LFE5U-85F-7 in CABGA554 with a 67 MHz constraint on
`clock`, and the unit testbench measured its rate with sixteen real lanes.

```
SEED=1 OUT=build/dispatch/ooc_seed1 tb/dispatch/ooc.sh      # the two seeds side by side
SEED=2 OUT=build/dispatch/ooc_seed2 tb/dispatch/ooc.sh
make -C tb/dispatch                                       # builds, then runs tb/dispatch/run.sh
```

The script runs `yosys synth_ecp5 -nowidelut -top dispatcher` on the dispatcher and the ECP5 memory
wrappers, then `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 67` with
the placer and router of the full-size flow (`--placer static --router router2`). `RTL_DIR` places
another copy of `rtl/dispatch`, which is how commit 3d2ddc0 was placed for the comparison below.

## Results

| Netlist | Seed | Max frequency | Worst path |
|---|---|---|---|
| 3d2ddc0 | 1 | 72.67 MHz | head header serial through the window distance, the slot lookup and `takes` to the claim field enables, 13.76 ns, 10.47 ns of it routing |
| 3d2ddc0 | 2 | 69.23 MHz | lane start pending through the generation loading flags to `free_pointer`, 14.44 ns, 11.90 ns of it routing |
| working tree, before the timing changes | 1 | 70.52 MHz | side candidate through the block sizes and boundaries to the coded block mask, 14.18 ns |
| working tree, before the timing changes | 2 | 68.71 MHz | side word count through the row span and the conflict stall to the block register enables, 14.55 ns |
| working tree | 1 | 78.27 MHz | selected header through the slot lookup and the repeat compare to the head accept of a side, 12.78 ns, 10.24 ns of it routing |
| working tree | 2 | 78.13 MHz | the same decision to `claim_valid`, 12.80 ns, 10.11 ns of it routing |

With nextpnr's default placer and router, 3d2ddc0 met 77.81 and 80.74 MHz on seeds 1 and 2 (the
previous version of this record). The static placer gives this unit less margin, but it is the
placer of the full-size run, so the unit is now timed with it.

```
Info:     Total LUT4s:      8045/83640     9%            (working tree, seed 1)
Info:         logic LUTs:   7159/83640     8%
Info:         carry LUTs:    718/83640     0%
Info:           RAM LUTs:    112/10455     1%
Info:          RAMW LUTs:     56/20910     0%
Info:      Total DFFs:      5792/83640     6%
Info: 	              DP16KD:      33/    208    15%
Info: Max frequency for clock 'clock': 78.27 MHz (PASS at 67.00 MHz)
```

On 3d2ddc0 the same script reports 8,971 LUT4s, 5,713 flip-flops and 32 DP16KD.

The LUT4s and flip-flops by part, and the changes that took the unit from 8,971 to 8,045 nextpnr
LUT4s, are in `runs/dispatch_fill.md`.

## Timing changes

After the fill changes the worst paths of both seeds were inside a side. The row span of a staged
word (whether it fills bank 15, and whether it runs into the next row) was computed from the word
offset and count through a 16-bit rotation of the valid flags, and it decided the conflict stall
that enables the stage, the row halves and the block registers. Both flags are now computed from the
word position and count as the word is staged. The coded block mask ran from the 16-bit nonzero
tests of the staged coefficients through the block boundary compares in the same clock. It now
follows the stage one clock behind, from registered nonzero flags and count. The last row of a
record is written a clock after its last word at the earliest, so the mask is whole before the
record end. The row base address of the record and the size class of its blocks are registered when
the record enters the data stage, because they depend only on its header.

These changes gave 77.58 and 78.25 MHz, with two paths left that fan in from or out to all the lanes
and banks. On seed 1 the start handshakes of the sixteen lanes ran through the free-lane choice and
`offer_taken` into the next offer load and the taken bits (12.89 ns). An offer is now loaded only
while none waits, which costs nothing at 26 starts per macroblock, because a pick takes two clocks
anyway. On seed 2 the rotation phase ran through the commit clock decode into the port A address of
all sixteen banks (12.78 ns), and the commit clock is now a register loaded from the phase. The
other paths to the lanes start and end at registers: the offer and the block mask read feed the
per-lane start registers, and the rotation output feeds the per-lane coefficient registers.

| Step (seeds 1 and 2) | Max frequency after routing |
|---|---|
| 3d2ddc0 | 72.67, 69.23 MHz |
| fill changes | 70.52, 68.71 MHz |
| row span staged, mask one clock behind, row base and block sizes registered | 77.58, 78.25 MHz |
| commit clock registered, offer loaded only while none waits | 78.27, 78.13 MHz |

## Head decision in four clocks

In the fifth full-size run (commit eff581a) the core clock missed on seed 4 by 0.10 ns on the head
decision. The path ran from the selected header in `dispatch_order` through the window and
duplicate compares, including the other side's `head_waiting`, to the head accept register of a
side, 20.10 ns with 15.98 ns of routing. The decision of one side used the other side's head and the
slot window compare in the same clock.

The decision now takes four clocks (select, look up, decide, apply). In the look-up clock every
lookup of the selected header is registered as a term: the window compare, the slot's live bit, the
slot match (serial, dropping, first header fields), the repeat checks (modes already accepted, or
the same candidate in a data stage or waiting at the other head), the arrival bit, the newer-serial
compare, the hold while run is 0, and the marker compares. In the decide clock the head accept and
discard of both sides, `accept_valid`, `claim_valid` and the `newest` update are formed from these
flip-flops only. All terms are sampled in the same clock, as the old decision sampled its inputs,
so the decision is the one that the old logic took from that state. It is applied one clock later.
The only acceptances are made by this decision, the previous one has reached the sides and the slot
state before the next select, and a restart still waits for the decision in flight, so the extra
clock changes no outcome. A restart notice in the look-up clock is already pending in the decide
clock, where it still cancels the anchor and the skips of that decision, as a notice in the old
decide clock did.

LUT levels into the decision registers, from flip-flops or input ports, counted in the synthesized
netlist of seed 1 (carry cells not counted):

| Register | dea70cb | dea70cb with the four-clock decision |
|---|---|---|
| head accept and discard of a side (data / reset input) | 10 / 2 | 4 / 2 |
| `accept_valid` (data / reset input) | 10 / 3 | 3 / 3 |
| `claim_valid` (reset input) | 10 | 4 |
| `newest` (enable) | 10 | 5 |

The lookups themselves still take up to 10 LUT levels in this mapping (the repeat check, as a chain
that abc builds through the other side's `head_waiting`), 8 for the arrival bit and the slot match,
but they now end at flip-flops inside `dispatch_order` instead of at the control of both sides.

| Netlist (`tb/dispatch/ooc.sh`) | LUT4 | DFF | Seed 1 | Seed 2 | Worst path |
|---|---|---|---|---|---|
| dea70cb | 8,223 | 5,808 | 75.22 MHz | 74.16 MHz | seed 1: reader handshake flags to a reader tag enable, 13.29 ns; seed 2: `order.header` to the `newest` enable, 13.48 ns |
| dea70cb with the four-clock decision | 8,235 | 5,823 | 72.67 MHz | 81.72 MHz | seed 1: reader pending flag to a reader tag enable, 13.76 ns; seed 2: rotation phase to a reader head flag enable, 12.23 ns |

No path of `dispatch_order` is the worst on either seed after the change. The reader paths of seed 1
were the worst path of dea70cb too and are not touched here.

```
SEED=1 OUT=<build>/dispatch_new_s1 tb/dispatch/ooc.sh    # and SEED=2, side by side
Info:     Total LUT4s:      8235/83640     9%
Info:      Total DFFs:      5823/83640     6%
Info: Max frequency for clock 'clock': 72.67 MHz (PASS at 67.00 MHz)
Info: Max frequency for clock 'clock': 81.72 MHz (PASS at 67.00 MHz)    (seed 2)
```

A decision is made every four clocks instead of three. A macroblock has 27 records (26 candidates
and the chosen modes) and needs at least 442 clocks of link time, so the decisions use about 108
clocks of it, and the head decision of a side overlaps the data stage of its previous record. The
unit testbench gives the same rates within the spread of its random record split:

| Run | dea70cb | dea70cb with the four-clock decision |
|---|---|---|
| `real_lanes_paced` | 22,374 clocks, no stop rise | 22,415 clocks, no stop rise |
| `real_lanes_rate` | 501.7 clocks per macroblock | 492.9 clocks per macroblock |
| `real_lanes_slices` | 1,053.4 clocks per macroblock | 1,045.7 clocks per macroblock |

With the four-clock decision `restart_jump` first failed with "unexpected commit read data" at clock
24,642. The testbench's commit model dropped the reads in flight when `commit_restart_valid`
cancelled its commit, although the buffer returns every granted read two clocks later, and the new
decision timing moved a restart onto a granted read. The model now keeps those reads and checks only
that their data arrives. All 31 runs of `make -C tb/dispatch` pass on both netlists (dea70cb with
the old testbench).

## Rate

| Run (tb/dispatch/run.sh) | Traffic | Result |
|---|---|---|
| `real_lanes_paced` | 32 macroblocks at 25 % occupancy, one begun every 694 clocks | no stop rise |
| `real_lanes_rate` | the same macroblocks, begun as fast as stop allows | 492.9 clocks per macroblock (501.7 on dea70cb, 513.6 on 3d2ddc0) |
| `real_lanes_slices` | 6 x 3 frame, half 25 %, half every coefficient nonzero, twice | 1,045.7 clocks per macroblock (1,053.4 on dea70cb, 1,050.6 on 3d2ddc0) |

The rate runs use sixteen real `lane` instances (`tb/dispatch/dispatch_lanes.v`). The receivers of
the testbench deliver 2.4 link words per core clock and side, so a 4:2:0 macroblock needs at least
442 clocks of link time, and the records are split over the sides at random. The 492.9 clocks are
the link, the commit model and the lanes together, against the budget of 694.4. All-nonzero
macroblocks are bound by the lanes (0.25 coefficients per clock) and raise stop, as allowed.

## Restart corner and records held while run is 0

A restart that came while a dropped macroblock n had its generation broadcast and none of its
candidates started, while a lane still loaded a candidate of n - 1, freed the slot of n at once. The
release of a dropped slot waited for `free_pointer` only when the pointer already stood at that
slot, and here it still waited at n - 1 for the load to end. When it reached n the slot was gone, so
`generation_free` never covered n, the commit unit kept that generation copy busy, and the first
macroblock of the new epoch on the same copy was never broadcast. A slot that has been announced now
waits for `free_pointer` to pass its serial (`generation_passed`), whether it is kept or dropped.

While run was 0, W came down to the newest claimed serial, but a record accepted in the few clocks
before could still claim a newer slot. Such a record is now held at the head of its FIFO, neither
taken nor discarded, until run returns. A record of an older serial without a slot still takes one,
because the newer macroblock that has a slot commits after it. The side behind a held record waits,
as it would behind a record that its receiver rejects beyond the window.

| Case (tb/dispatch/run.sh) | 3d2ddc0 | Working tree |
|---|---|---|
| `restart_broadcast`: restart once serial 84 is broadcast with no candidate started while a lane loads a candidate of an older serial | time-out at 200,000 clocks, 20 macroblocks completed | pass, 48,189 clocks, 39 completed, 1 dropped |
| `run_hold`: run falls for 15,000 clocks as the first record of serial 77 enters a FIFO, while an older macroblock with a slot still has records to come | fails, slot opened while run is 0 (clock 13,798) | pass, the unit goes idle while run is 0 and 36 macroblocks complete |
| `repeats`: every fifth candidate sent again on the other side | pass, 216 discards of 216 copies | pass, 216 of 216 |

`restart_broadcast` waits for its corner and puts the first serial of the new epoch on the
generation copy of the dropped macroblock, so it does not depend on the timing of the RTL. It fails
with "restart corner never reached" if the corner does not come. `run_hold` fails if a slot is
claimed by a decision taken while run is 0, or if the unit never goes idle while run is 0. The second
check was seen to fail ("begun macroblocks did not finish while run was 0") on a copy that held every
record while run is 0. `repeats` was seen to fail on a copy without the compare with the records in
flight (143 discards of 216 on seed 23).

## Failures and fixes

The first placement with a development version of the control met 41.09 MHz. The head decision (side
choice, slot lookup, duplicate and header checks) ran into the arrival bits in one clock, and yosys
had mapped `26 * slot` in the duplicate lookup to a MULT18X18D. The decision was split into three
clocks (select, decide, apply) with the slot fields picked by a case statement, and later into four
(Head decision in four clocks). The scheduler path from the generation compare through the oldest
eligible slot and the 26-bit priority encoder to the taken bits was split into two clocks, and the
commit and slice requests, the slot release choice and the generation compare were registered.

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
from the banks in the central EBR rows to the lanes on either side are not known. Timing from and to
the ports of the unit is not analysed out of context. The head decision was not placed in the full
design again, so whether the registered lookups close the core clock at full size is not known. The
rule for records held while run is 0 relies on the partner sending, on each side, no record of a
macroblock ahead of a record of an older one. The testbench partners do so, and no case breaks that
order.

## 4:2:2 release: format at run time and record checks

The dispatcher now takes the chroma format at run time, discards records of the other format and
records with out-of-range chosen modes or slice QP, and reads a chosen-modes record's payload word in
the header stage to check it. `make test-dispatch` passes 51 runs, 16 of them new, each of which
fails on the RTL before the change.

| Figure | Before (commit 5d8206e) | After (commit 03c763e) |
|---|---|---|
| `real_lanes_rate` | 492.9 clocks per macroblock | 501.0 clocks per macroblock |
| LUT4 (`make -C tb/dispatch fill`) | 8,311 | 8,481 |
| flip-flops | 5,872 | 6,038 |
| out of context at 67 MHz, seeds 1 and 2 | not rerun | 77.08 and 75.80 MHz |

The rate costs the extra header-stage clocks of each chosen-modes record, well inside the 694.4
clocks per macroblock. The worst out-of-context paths are in the lane reader and the arrival and
commit logic, not in the new checks. The earlier figures of 78.27 and 78.13 MHz come from another
netlist and were not rerun on the same seeds.

## The 4:2:2 RTL, before and after the dropped-commit fix

`tb/dispatch/ooc.sh` with seeds 1 to 3 on the dispatcher of commit 28ff3cc (the 4:2:2 RTL before
the fix, through `RTL_DIR`) and of commit 05e8f12 (with the fix, which adds the `commit_draining`
term to the slot release). Both ran beside `make release` and CI.

| Netlist | Seed | Max frequency | Worst path, logic and routing |
|---|---|---|---|
| 28ff3cc | 1 | 77.56 MHz | `commit_done` through the pick logic into `pick_ready`, 2.54 ns and 10.35 ns |
| 28ff3cc | 2 | 65.57 MHz | a lane reader's assign decision into its tag enables, 1.92 ns and 13.34 ns |
| 28ff3cc | 3 | 80.74 MHz | naming result into `named`, 2.94 ns and 9.45 ns |
| 05e8f12 | 1 | 62.39 MHz | right side `pending` through `write_left` into the port A row of bank 4, 1.52 ns and 14.51 ns, 6.81 ns of it on `write_left` |
| 05e8f12 | 2 | 76.72 MHz | a lane reader's fill into `head_short` enable, 2.12 ns and 10.91 ns |
| 05e8f12 | 3 | 72.88 MHz | bank 0 port A address into bank 9, 1.52 ns and 12.20 ns |

```
Info:     Total LUT4s:      8410/83640    10%            (05e8f12, seed 1)
Info:      Total DFFs:      6004/83640     7%
Info: 	              DP16KD:      33/    208    15%
```

Each version misses the 67 MHz aim (a third above the 50 MHz core clock) on one seed of three,
on paths that are four fifths routing, and no worst path runs through the new term. The 4:2:2
dispatcher alone therefore does not hold the aim on every seed, before or after the fix.

## After the drop-report fixes (commit 8f004a7)

`tb/dispatch/ooc.sh` with seeds 1 to 3 on the dispatcher of commit 8f004a7, which reports each
dropped slot once, also the one announced in the clock of the drop request, and frees a dropped
slot only after its report. The three runs went side by side beside `make release` of the same
commit.

| Netlist | Seed | Max frequency | Worst path, logic and routing |
|---|---|---|---|
| 8f004a7 | 1 | 79.15 MHz | arrival flags through the pick logic into `pick_ready`, 2.54 ns and 10.10 ns |
| 8f004a7 | 2 | 80.66 MHz | `pick_ready` through the lowest-candidate choice into `taken`, 2.75 ns and 9.65 ns |
| 8f004a7 | 3 | 74.64 MHz | arrival flags through the pick logic into `pick_ready`, 2.54 ns and 10.86 ns |

```
Info:     Total LUT4s:      8435/83640    10%            (8f004a7, seeds 1 to 3)
Info:      Total DFFs:      6004/83640     7%
Info: 	              DP16KD:      33/    208    15%
```

All three seeds meet the 67 MHz aim. The fix adds 25 LUT4s to the unit, and no worst path runs
through the drop report. Each worst path is four fifths routing and differs by seed, as before, so
the margin of this unit alone still rests on placement (the previous netlist missed on one seed of
three by the same kind of path).
