# Commit unit and its testbench

The commit unit (`rtl/commit/commit_unit.v`) codes the chosen blocks of each macroblock from its
start state G(n), keeps the result S(n) and the stored flags, and broadcasts the start state and
neighbor terms of the next macroblock to the lanes. Two engines run at once, one on the luma blocks
and one on the chroma blocks, and their contexts are disjoint. Each engine instantiates the lane's
scan, significance, level, flag and layout modules (`lane_scan`, `lane_significance`, `lane_level`,
`lane_flags`, `lane_layout`, `lane_fifo`) and replaces the lane's context port, which has a cost path
and no way to read its states back, with `commit_context`.

## Design

The chosen blocks are read one row of 16 coefficients at a time. A 4x4 block k is row k of candidate
mode[k], an 8x8 block k is rows 4k to 4k+3 of candidate 9+mode[k], an Intra 16x16 macroblock is the
16 rows of candidate 18+mode and the chroma blocks are the 8 rows (4:2:0) or 16 rows (4:2:2) of
candidate 22+mode, from row 352 + 8(mode) or 352 + 16(mode). Each engine
holds two rows and feeds its scan one coefficient per clock.

The coded block mask is computed from the coefficients as they are scanned, not passed in. The mask
of a block is known only when the block has been scanned, but its CBP bin (Intra 4x4 and chroma) and
the coded_block_flag of an Intra 16x16 AC block depend on blocks that follow it. The engine therefore
codes the significance maps and levels as the blocks arrive, drops the pattern and flag ops of the
lane's significance engine, and codes every CBP and coded_block_flag bin after the last block from
the whole mask (a second `lane_flags`, one bin per clock). These contexts are disjoint from the map
and level contexts, so the states come out as in coding order. CBP bins are not coded for Intra
16x16, including the chroma suffix.

The working contexts stay in the unit from one commit to the next, in four LUT RAM stores: luma
pattern, flag and significance contexts, luma last and level contexts, and the same two for chroma.
Every dense context belongs to exactly one store, and each store is split into six banks by dense
number mod 6, so one broadcast beat of six contexts is read or written in one clock. After a commit
the 40 beats are copied into the generation store (the snapshot, 42 clocks), and the next commit may
change the working contexts only after that. A macroblock that starts a slice first loads Init(QP)
from the initialization table, two states a clock (120 clocks), and snapshots it the same way.

The generation store has four slots of 64 words of 48 bits. Words 0 to 39 hold the states as
broadcast (six 8-bit fields {0, valMPS, sigma}), word 40 the neighbor-term word. A slot is kept until
its broadcast and its digest are done, so a commit never overwrites a generation that has not been
broadcast. The slot of S(n) is also G(n+1) unless n+1 starts a slice.

The left register holds the left half of the stored flags of the last macroblock, and the line
store (one block RAM, `WIDTH_MBS` entries) the top half per column. The column is divided out of the
address at a slice start and counted up within a slice.

| Memory | Block RAMs | LUT RAM (16x4) |
|---|---|---|
| Initialization table, 52 x 237 states of 7 bits, true dual port | 7 | |
| Generation store, 4 x 64 x 48 | 2 | |
| Line store, 128 x 24 (`WIDTH_MBS` rounded up to a power of two) | 1 | |
| Transition tables, one per store, 64 x 12 | 4 | |
| Level buffers, 128 x 9 luma and 32 x 9 chroma | 2 | |
| Working contexts, 4 stores x 6 banks x 16 x 7 | | 48 |
| Descriptor FIFOs and level token buffers of the lane modules, slice queue | | 23 |

Each store reads its transition table with the state that enters its compute stage, so the table
row and the state reach the update together. The working contexts stay in LUT RAM, because every
bin reads, updates and writes one of them in consecutive clocks with forwarding.

The row buffers stay in flip-flops. A row arrives 256 bits wide in one clock and leaves 16 bits a
clock, so any RAM form needs a 256-bit write port and a 16-to-1 selection on the read side, which
costs more than the one LUT per bit of the shift register.

## Ports

| Port | Width | Dir | Use |
|---|---|---|---|
| `chroma_422` | 1 | in | chroma format, a level that changes only while the unit is idle |
| `commit_valid`, `commit_ready` | 1 | in, out | commit request of serial n; taken when both engines are free and n is the next serial |
| `commit_slot`, `commit_serial`, `commit_address` | 2, 8, 12 | in | slot, serial and address of n |
| `commit_first_in_slice`, `commit_slice_qp` | 1, 6 | in | checked against the slice queue |
| `commit_modes` | 96 | in | chosen-modes payload, v0 in [95:80] |
| `commit_frame` | 16 | in | frame number, for the digest record |
| `commit_done`, `commit_done_serial` | 1, 8 | out | pulse: S(n) and the stored flags of n are in the store, every chosen row has been read |
| `commit_read_valid`, `commit_read_ready`, `commit_read_row` | 1, 1, 11 | out, in, out | row read; the row is held until granted |
| `commit_read_data_valid`, `commit_read_data` | 1, 256 | in | the rows, in grant order, bank b in [16b+15:16b] |
| `slice_valid`, `slice_ready` | 1 | in, out | slice of serial n, once per macroblock in serial order, queue of 4 |
| `slice_serial`, `slice_first`, `slice_qp`, `slice_address` | 8, 1, 6, 12 | in | |
| `commit_restart_valid`, `commit_restart_serial` | 1, 8 | in | pulse: every macroblock from `commit_restart_serial` on is dropped |
| `generation_free`, `generation_free_serial` | 1, 8 | in | level: every candidate of this serial and of all older ones has started or been dropped |
| `generation_ready`, `generation_serial` | 1, 8 | out | level: G(serial) and its neighbor terms are in every lane, one clock after beat 40 left the tree; `generation_serial` has no reset and is defined from the first announcement |
| `broadcast_valid`, `broadcast_generation` | `LANES` | out | one per lane |
| `broadcast_beat`, `broadcast_data` | 6 x `LANES`, 48 x `LANES` | out | lane i in bits [6i+5:6i] and [48i+47:48i] |
| `table_write`, `table_address`, `table_data` | 1, 6, 36 | in | transition tables, `table_data[35:24]` |
| `init_write`, `init_address`, `init_data` | 1, 14, 7 | in | initialization table, QP x 237 + dense |
| `digest_valid`, `digest_data`, `digest_last` | 1, 48, 1 | out | 8 words per committed macroblock, in commit order, drop count 0; `digest_data` and `digest_last` count only with `digest_valid` |
| `busy` | 1 | out | a macroblock, broadcast or digest is in progress |

`WIDTH_MBS` (80, at most 127) and `LANES` (16) are parameters. A commit request may be presented
before G(n) exists. The engines then read and scan, and the context ops wait until G(n) is in the
working contexts. The broadcast of G(n) waits until the lane copy of generation n mod 2 is free, that
is until `generation_free` covers n-2 (serials compare modulo 256 within a window of 128). After a
restart the first slice entry taken must start a slice.

## Testbench

`gen_vectors.py` runs the Python model (`model.frame.Estimator`, which calls `model.commit.commit`)
over seven cases and writes the stimulus and the expected results to `build/commit/vectors`. Every
macroblock of the stimulus carries its chroma format. When the format changes, the testbench waits
until every commit, digest and broadcast is done and `busy` is low, and only then changes
`chroma_422`. Slot rows beyond the used 384 (4:2:0) or 416 (4:2:2) hold 0xdead, so a read outside
the format's layout changes the result.
`commit_tb.v` loads the tables through the table ports, fills the four buffer slots, passes the
slice entries and commit requests with random delays, serves the reads and models the lanes.

| Case | Width | Macroblocks | Content |
|---|---|---|---|
| small | 6 | 36 | `tests/cases/frame_6x3_two_slices.frame` twice: slice at a row start (25 %) and mid-row (all nonzero) |
| sparse | 3 | 6 | `tests/cases/frame_3x2_sparse.frame`: CBP 0, chroma CBP 0 and 1, slice mid-row |
| wide | 80 | 405 | three rows with slices at 0, 130 (mid-row), 160 (row start, 2 %) and 230 (all nonzero); two restarts, one in a slice and one at a slice start; serials wrap |
| chroma422 | 3 | 6 | `tests/cases/frame_3x2_chroma422.frame`, 4:2:2: slice at 0 and mid-row at 1 |
| wide422 | 80 | 605 | a 4:2:2 frame with slices at 0, 100 (mid-row), 160 (row start, 2 %), 200 (mid-row) and 230 (all nonzero); 100 macroblocks of a 4:2:0 frame; a 4:2:2 frame cut by a restart in a slice, and the 4:2:2 frame that resumes; serials wrap |
| abandon | 80 | 51 | fifteen short frames, each cut by a restart that drops its fourth macroblock after that macroblock's commit request was taken, and a last frame of six |
| abandon422 | 80 | 51 | the same in 4:2:2 |
| resync | 80 | 16 | two frames each cut by a restart and followed by a second restart while the unit waits for the next frame, one from the serial after the first restart's and one from the first serial of a frame whose slices never arrive; each next frame starts after the second restart's serial |

In abandon and abandon422 the dropped macroblock starts a slice in about half of the frames and
continues one in the others. The restart lands at one of eight points of its commit:

| Point | Restart |
|---|---|
| after the request | 3 clocks after the request was taken, while the previous macroblock is still in its snapshot |
| after the slice entry | 2 or 40 clocks after the unit took the slice entry, in the neighbor terms or the initialization |
| in the run | 60 clocks into the coding of the chosen blocks |
| before the snapshot | in the clock in which both engines have finished |
| in the digest | 100 or 180 clocks after `commit_done`, while the digest is still read and hashed |
| at the digest | in the clock in which the first word of the digest record is on `digest_data` |
| before the digest | one clock earlier, so the first word would leave in the clock after the restart |
| after the digest | 5 clocks after the last word of the digest record |

The next frame starts at the dropped serial, 100 or 120 serials before it, or 1, 6, 20 or 40 after it.
Its records follow the restart by 500 clocks, after every generation of the old epoch has been
released, and `generation_free` falls before them as at an anchor. After each such restart there
must be no later `commit_done` for the dropped macroblock, no broadcast of its serial that began later
than 4 clocks after the restart pulse (one that began earlier may finish), and no read of a dropped
slot once it is free. A digest record of the dropped macroblock may appear only if its first word
was on `digest_data` by the clock of the restart, and it must then be whole, with `digest_last` on
its eighth word. The testbench frees the dropped slots 3 clocks after
the pulse, as the dispatcher does, except the slot of the dropped commit while the unit holds
`commit_draining`, which it frees once that falls. Every macroblock of the next frame is
checked against the model as usual.

Every committed macroblock is checked four times: every beat of the broadcast of G(n) on all lanes
(states and neighbor terms), all 237 states of S(n) in the generation store, the stored flags, and
the digest record. The testbench also checks that each broadcast starts only on a free lane copy,
that rows are read only from slots in use, that every lane sees the same beats, and (four-state
simulators) that no control output is unknown after reset. The last line is `N passed, M failed`.

| Command | Runs |
|---|---|
| `make -C tb/commit test` | the seven cases, reads granted at clocks 0 and 8 of 16, lanes freeing generations within 1,023 clocks |
| `make -C tb/commit stress` | small and wide, seeds 2 to 4, random read grants, one generation in four held up to 4,094 clocks |
| `make -C tb/commit planted` | a copy that codes the chroma CBP bins of Intra 16x16 macroblocks must fail |
| `make -C tb/commit assertions` | copies that broadcast over a busy lane copy, or skip a slice's initialization, must stop on the assertion |
| `make -C tb/commit icarus` | the sparse case under Icarus (four-state) |
| `make -C tb/commit lint` | Verilator lint of the unit |
| `make -C tb/commit ooc` | out-of-context synthesis, place and route (`tb/commit/ooc.sh`); stops before placement unless every broadcast and generation output bit comes from a flip-flop (`check_outputs.py`) |
| `make -C tb/commit fill` | synthesis with the hierarchy kept, and the LUT4, carry, LUT RAM and flip-flops of every instance and register (`fill.py`) |

`make -C tb/commit all` runs lint, test, stress, planted and assertions. `SEED=n` changes the seed of
`test`.
