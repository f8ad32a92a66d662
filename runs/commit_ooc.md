# Commit unit out-of-context timing, size and commit cycles

The commit unit (`rtl/commit/commit_unit.v`, 4:2:0, `WIDTH_MBS` 80, `LANES` 16) was synthesized and
placed out of context for the LFE5U-85F-7 in CABGA554 with a 67 MHz constraint on `clock`, and its
unit testbench measured the commit cycles against the Python model.

```
tb/commit/ooc.sh                               # SEED=1 by default, OUT=build/commit/ooc
SEED=2 OUT=build/commit/ooc_seed2 tb/commit/ooc.sh
make -C tb/commit all                          # lint, test, stress, planted, assertions
make -C tb/commit icarus
```

The script runs `yosys synth_ecp5 -nowidelut -top commit_unit` on the unit, the reused lane modules
and the ECP5 memory wrappers, then `nextpnr-ecp5 --85k --package CABGA554 --speed 7
--out-of-context --freq 67` with the placer and router of the full-size flow (`--placer static
--router router2`). The figures under Results and Failures and fixes were taken with nextpnr's
default placer and router, before the script named them. A run takes about 2 minutes.

## Results

| Seed | Max frequency after routing | Estimate after placement |
|---|---|---|
| 1 | 82.09 MHz | 69.43 MHz |
| 2 | 91.73 MHz | 81.49 MHz |
| 3 | 83.63 MHz | 70.13 MHz |

```
Info:     Total LUT4s:      4937/83640     5%
Info:         logic LUTs:   3475/83640     4%
Info:         carry LUTs:    640/83640     0%
Info:           RAM LUTs:    548/10455     5%
Info:          RAMW LUTs:    274/20910     1%
Info:      Total DFFs:      4261/83640     5%
Info: 	              DP16KD:      10/    208     4%
Info: Max frequency for clock 'clock': 82.09 MHz (PASS at 67.00 MHz)
```

| Resource | Estimate | Placed |
|---|---|---|
| LUT4 (logic, carry and LUT RAM) | 2,800 | 4,937 |
| Flip-flops | | 4,261 |
| Block RAM | 10 | 10 (7 initialization table, 2 generation store, 1 line store) |

The block RAMs meet the estimate and the LUTs do not. Without flattening, the LUTs split roughly as
below (LUT4 plus two per carry cell and six per 16x4 LUT RAM; the sum is about 6,100 because
synthesis cannot optimize across the module boundaries).

| Part | LUT4 equivalents |
|---|---|
| Reused lane modules, two engines (scan, significance, level, two flag planners, FIFOs) | 2,270 |
| Context stores, four (48 LUT RAMs of working contexts, 48 of transition tables) | 1,320 |
| Engine rows, level buffers and flag sequencing | 1,230 |
| Generation manager, slice queue, neighbor store, read arbiter | 810 |
| Digest | 320 |
| Broadcast tree and queue | 160 |

The two engines alone cost what the estimate allows for the whole unit, because each carries a
copy of the lane's binarization. Moving the four transition tables and the luma level buffer into
block RAM would save about 500 LUTs (estimated) for three more block RAMs. It was not done, to keep
the unit at its 10 block RAMs. (The tables and both level buffers were moved later, for six more
block RAMs, in `runs/commit_fill.md`.) A single engine that codes luma and then chroma would save about
1,700 LUTs (estimated, not built) at about 130 more clocks per commit.

| Commit cycles (testbench, reads at clocks 0 and 8 of 16) | Clocks |
|---|---|
| Request taken to `commit_done`, 25 % occupancy, Intra 4x4 / 8x8 / 16x16 (small case, mean) | 355 / 402 / 354 |
| Same, fewest in any case | 326 |
| `commit_done` of n to `commit_done` of n+1, back to back, 25 % (small and wide, mean) | 321 and 327 |
| `commit_done` of n to `generation_ready` of n+1, not held by `generation_free` | 51 |
| Broadcast, first beat at the lanes to `generation_ready` | 41 |
| Request taken to `commit_done`, all-nonzero chosen blocks (mean / most) | 1,133 / 1,282 |

A 25 % commit scans 256 positions at one per clock, then finishes the last block's map (15 to 64
clocks), codes the CBP and coded_block_flag bins (5 to 21) and snapshots the states (42). The next
commit reads and scans during the snapshot, so back to back the chain is about 325 clocks, against
the budget of about 280 plus 47 and well inside 694. The broadcast of G(n+1) runs beside the next
commit. All-nonzero blocks are bound by the second context port, which carries the last and level
bins (about four per coefficient), as in the lane. Their commits exceed 694 clocks, which the
requirements allow for all-nonzero frames, and stay below the 1,524 clocks per macroblock that the
lanes need for such frames at their measured 0.252 coefficients per clock (6,144 / 16 / 0.252).

## Read address of the chosen blocks

In the fifth full-size run (commit eff581a) the core clock missed on seed 2 by 0.35 ns on the read
address of the chosen blocks. The path started at an engine's `request_count`, formed the row from
the block modes (mode select and the candidate adder), passed the luma or chroma choice in
`commit_unit` and the port A multiplexer of `dispatch_buffer`, and ended at a bank address, with
17.63 ns of its 20.35 ns in routing because the sixteen banks are spread over the device.

Each engine now keeps its request and the row of that request in flip-flops (`read_request`,
`read_row`). The row of request 0 is loaded from the start fields, and the row of the following
request is computed from `request_count`, the modes and the mode at each grant. The request flag is
loaded from the next values of the count, the rows in flight and the two row registers. Between
these flip-flops and the bank address only the engine choice and the port A multiplexer remain.
Requests, grants and data are where they were, with the data two clocks after the grant. Under
`ASSERTIONS` the engine stops if the registered request or row ever differs from the value that the
old expressions give. Both checks were seen to stop a copy with a planted error, a row taken from
the current count instead of the next ("registered row 352, row 353 due") and a request flag that
allows three rows in the engine ("registered row request disagrees with the engine state").

The unit's ports are not timed out of context, so `tb/commit/ooc.sh` counts the LUT and carry
levels from flip-flops (or input ports) to `commit_read_valid` and `commit_read_row` in the
synthesized netlist and fails above three. On dea70cb the check fails with nine levels, with the
registered row it passes with three.

```
SEED=1 OUT=<build>/commit_new_s1 tb/commit/ooc.sh    # and SEED=2, side by side
12 output bits of commit_unit are at most 3 logic levels from flip-flops or input ports
Info: Max frequency for clock 'clock': 76.77 MHz (PASS at 67.00 MHz)
```

| Netlist (static placer, router2) | LUT4 | DFF | DP16KD | Seed 1 | Seed 2 | Levels to `commit_read_row` |
|---|---|---|---|---|---|---|
| dea70cb | 4,406 | 4,327 | 16 | 72.33 MHz | 72.14 MHz | 9 |
| dea70cb with the registered row | 4,472 | 4,351 | 16 | 76.77 MHz | 72.83 MHz | 3 |

The worst path of all four runs is unchanged, from the snapshot beat through the table address to
the block RAM of a transition table (13.03 to 13.86 ns, of which 10.51 to 11.31 ns is routing). The
24 new flip-flops are the two rows and request flags.

`make -C tb/commit test assertions stress planted icarus` passes with the registered row (144, 24
and 1,620 checks, 144 and 1,620 for each of stress seeds 2 to 4, both planted assertions caught, the
planted chroma pattern fault failing 86 of 144 checks, and 24 checks with no unknown control output
under Icarus). The path through the dispatcher to the banks can only be timed in the full design,
which was not placed again.

## Failures and fixes

The first run reported 6,014 LUT4s and 67.00 MHz, but its netlist was wrong. The return flags of the
initialization and snapshot reads were reset in two always blocks, and yosys resolved the double
driver to a constant, which removed both paths. Verilator had simulated the design correctly. The
reset was kept in one block only.

The corrected design placed 5,086 LUT4s and failed at 66.53 MHz. Three causes dominated the size:
the 256-bit row buffers were read through a 32-to-1 multiplexer per bit (two-input multiplexers
only, without wide LUTs), the owner and row of each beat were found with comparators in every store
(646 carry LUTs in the four stores), and the broadcast tree had been merged into one register by
synthesis, which hid about 900 flip-flops. The rows now shift out of a register, the beat table is one 40-entry table in the unit,
the luma level store uses 16 rows (two pairs of beats share a row) and the tree copies are kept as
separate instances (`commit_copy`, `keep_hierarchy`). The worst path ran from the level engine's
context address through the bank and row translation into the store's read stage, so the
translation got a register stage of its own.

| Run | LUT4 | DFF | DP16KD | Seed 1 after routing |
|---|---|---|---|---|
| first, double-driven returns (invalid) | 6,014 | 3,272 | 10 | 67.00 MHz |
| fixed, row shift register, kept tree copies | 5,086 | 4,223 | 10 | 66.53 MHz, fail |
| address stage, beat table, 16-row luma level store | 4,929 | 4,261 | 10 | 86.35 MHz |
| final | 4,937 | 4,261 | 10 | 82.09 MHz |

The stress run (random read grants, lanes holding generations for up to 4,094 clocks) failed on
G(21), G(23) and G(26) of the wide case. After a restart, the queued broadcast of a dropped
macroblock still released its generation-store slot when it left the queue, although the manager
had already released and reused that slot, so a pending G(n) was overwritten. The manager now
releases a slot only while no broadcast request owns it. A check that a commit request carries the
next serial also fired after a restart, where the request of the new frame legitimately waits for
its slice entry, and it no longer applies while a drop is pending.

The four-state run under Icarus committed nothing, because the tag register of the reads in flight
had no reset and every returned row stayed unknown. It is reset now, and the testbench counts any
unknown control output after reset as a failure (shown failing on a copy without that reset).

The checks were shown failing on planted errors: a copy that codes the chroma CBP bins of Intra
16x16 macroblocks fails 86 of 144 checks (`make planted`), a broadcast that ignores
`generation_free` stops on the interlock assertion, and a slice start that skips its initialization
stops on the start-state assertion (`make assertions`). Seeds 1 to 40 of the small and wide cases
passed in both read modes on the final design, and their restarts landed in the initialization, its
snapshot and the wait for the commit. A restart during the neighbor-term step (now 3 clocks) was
hit only by an earlier version, whose step was 15 clocks long.

Not run: hold-time analysis, a placement inside the full design, a simulation of the synthesized
netlist and a line coverage measurement. The unit covers 4:2:0 only; the 4:2:2 chroma engine (18
blocks, 16 rows) is not built.
