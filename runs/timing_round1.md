# Timing closure, first round

The first full-size place and route (seed 1, `--placer static --router router2`, 81 % of the logic
cells) missed four clocks. Each unit had met its clock out of context, so the misses came from nets
that cross a large part of the device. The baseline below was reproduced by routing the integration
netlist again with the same settings, which gave the same figures and the critical path report for
every clock.

```
ERROR: Max frequency for clock                '$glbnet$core_clock': 38.29 MHz (FAIL at 50.00 MHz)
ERROR: Max frequency for clock             '$glbnet$rx_left_clock': 89.77 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock            '$glbnet$rx_right_clock': 102.55 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock                  '$glbnet$tx_clock': 105.22 MHz (FAIL at 120.00 MHz)
```

## Causes and fixes

**core.** The worst path (26.1 ns, 23.8 ns of it routing) ran from the low coefficient of the
commit engine's row shift register through the scan's `coefficient_take` (coefficient nonzero,
level room, descriptor room) to the enable and load select of the 256-bit shift register and its
256-bit spare. The take now pops a two-entry coefficient queue (`commit_engine.v`). The shift
register moves into the queue when the queue is not full, which depends only on flip-flops, so the
row register enable is two LUTs from registers. Two entries keep one coefficient per clock, and
the only cost is one clock at the start of each engine run. The coefficient order, the scan and the
coded results are unchanged, and the testbench commit counts moved by at most 3 clocks.

**rx_left.** The worst path started at the framer's `retrain` register, placed at (102,65), and
crossed 6.0 ns of routing to the training sequencer at the left device edge (3,85), where the
start request is the top priority of every next-state decision. The training now takes the request
into a register of its own (`receiver_training.v`) and acts on it a clock later. This is safe
because the framer leaves its running state in the same clock as it raises `retrain`, so the one
extra clock in which the side still shows `trained` is never used. The words from the training also
reach the framer's classification logic (CRC parts, reserved field and trailer checks), so in the
second step every training output passes one register at the framer input
(`receiver_framer.v`). The whole interface moves a clock later together, which only adds a clock of
receive latency.

**rx_right.** The worst path ran from the framer's side state through the running, decision,
restart record and restart accept terms to the enable of `expected` (six LUTs, 8.0 of 9.75 ns in
routing). The accept, restart and a new combined accept-or-drop (`judged_advance`) decision
registers now include the judging flag, which is set in the same trailer clock, so the decision
clock only adds the terms that can change after the trailer (running, CRC match, core hold, epoch,
link restart). The decision still falls in the clock after the trailer and `expected` is still
updated before the next record's first payload clock.

**tx.** The worst path ran from the result fifo's read pointer through the empty compare against the
synchronized write pointer to the fetch, which enables the read pointers and the block RAM. The
empty test is now a register (`memory_filled`), computed a clock ahead by comparing the next read
pointer with the synchronizer output, both in Gray code. The pointer one ahead is kept in binary and
Gray (`read_pointer_following`, `read_gray_following`), so neither the compare nor the pointer update
carries an adder. The flag equals the old compare in every clock.

## Results

Full design, `--placer static --router router2`. The first run has the commit, training and result
fifo changes, the second adds the framer changes. Both copy the same working tree, which includes
changes to the dispatcher and top level that were in progress at the time. The routers of the second
run (both seeds) and of the first run's seed 2 had not converged when this record was written. Their
overused wires were rising (2,000 to 3,200 after 63 iterations, 4,500 after 97), and the first run's
seed 2 was stopped. Those columns give the estimate after placement only.

| Clock | Target | Baseline, seed 1 | First run, seed 1 | First run, seed 2 (placed) | Second run, seed 1 / 2 (placed) |
|---|---|---|---|---|---|
| core_clock | 50 MHz | 38.29 | 41.37 | 40.43 | 39.42 / 31.08 |
| rx_left_clock | 120 MHz | 89.77 | 80.31 | 78.03 | 72.93 / 75.93 |
| rx_right_clock | 120 MHz | 102.55 | 110.62 | 111.61 | 98.41 / 120.18 |
| tx_clock | 120 MHz | 105.22 | 115.13 | 123.33 | 118.99 / 136.26 |

After placement the same seeds estimated 33.00, 67.33, 95.08 and 119.98 MHz for the baseline and
38.98, 72.05, 98.41 and 107.08 MHz for the first run (core, rx_left, rx_right, tx).

Out of context (unit scripts, after routing, MHz):

| Unit and clock | Target | Before | After |
|---|---|---|---|
| commit, `clock`, seed 1 | 67 | 88.31 | 86.69 |
| rx, `rx_clock`, seeds 1 / 2 / 3 | 160 | 167.73 / 160.72 / 162.65 | 150.22 / 147.25 / 148.52 |
| rx, `core_clock`, seeds 1 / 2 / 3 | 67 | 154.58 / 147.80 / 150.04 | 154.44 / 148.65 / 149.32 |
| tx, `tx_clock`, seed 1 | 160 | 157.78 | 157.73 |
| tx, `core_clock`, seed 1 | 67 | 80.51 | 76.43 |

None of the out-of-context worst paths is a changed path. The commit unit is limited by the level
store, the return path by the return link's record start, and the receiver by the framer's CRC
compare into the framing state and by the training sequencer. The receiver loses 10 to 20 MHz on
every seed against its 160 MHz margin target. Runs with the training change alone, and with the
training change plus either the decision change or the input register, stayed between 153 and
170 MHz on the same seeds. The worst paths of the combined runs are in logic that did not change,
so the loss is put down to placement, which was not proven. The receiver still runs 23 % above its
120 MHz clock.

## Remaining limits

After the first run, the paths below limit the clocks, and none of them is in the changed files.

| Clock | Worst path |
|---|---|
| core | lane 14 input fifo level (`lane_levels`) through the register block's status into the table loader's staging RAM address, 24.2 ns, 19.6 ns routing |
| rx_left | `rx_left_reset_sync` at (123,39) to the training flip-flops at (15,88), 11.6 ns of routing on the reset alone |
| rx_right | framer header epoch through restart accept to the side state enable, 9.0 ns (the second run shortens it, not yet routed) |
| tx | return link `discard_start` through the load decision to the `record_start` enable, 8.7 ns |

The rx_left reset is shared by the left receiver and the return path, so its synchronizer sits
between them. A synchronizer per receiving unit, or a second stage inside `link_receiver`, would cut
that net.

## Tests

| Command | Result |
|---|---|
| `make -C tb/commit test assertions` | 144, 24 and 1,620 checks passed, 0 failed; both planted assertion cases stop as expected |
| `make -C tb/rx` (seeds 1, 2, 3) | 17 passed, 0 failed on each seed |
| `tb/tx/run.sh` | 804 passed, 0 failed |

## Not checked

Hold timing, a gate-level simulation, the top-level testbench, more than two seeds of the full
design, and the 4:2:2 build. `make -C tb/commit lint` fails on the unused `WIDTH_MBS` parameter of
`commit_unit`, which predates this round. The routed result of the framer changes in the full design
is still open.

## Outcome

The commit engine queue and the result fifo empty flag were taken, after the top-level `short` set
passed on them (3 passed, 0 failed) together with the reset branches of the next attempt. The
training and framer changes were not taken, because they cost the receiver its out-of-context
margin and the left side got slower in the full design. The next attempt replaces the single reset
synchronizer of each domain with a one-flop branch per unit and per lane
(`rtl/core/reset_tree.v`), which is the cause of the rx_left and seed 1 core paths above.
