# Dropped-commit fix: unit benches and the top-level full set

Commit 139eac1 (design review, finding 27). The runs below used a worktree whose RTL and top-level
testbench are those of 139eac1. The top-level set ran before the commit-unit and trace-merge
cases were added and before the documents were edited; the unit benches ran on the tree as
committed.

## What changed

- Commit unit: a restart that drops the macroblock whose commit the engines have taken lets them
  run to the end and throws away their state, flags and digest (`engines_dropped`). The unit
  reports the drain on `commit_draining`, starts no slice or initialization until the engines are
  idle, abandons in every state up to the end of the snapshot, and holds the broadcast cancel while
  the drop is pending.
- Commit digest: sends no record of a dropped serial whose first word has not left in or before the
  clock of the restart, and refuses a start while the cancel holds.
- Dispatcher: a dropped slot is not freed while its commit drains.
- Trace merge: takes the restart pulse and serial from the estimator core, marks every queued or
  arriving result and digest of a dropped serial, and discards a marked head without pairing it.
- Top-level partner model: after a reload of its own it skips return words until an idle or
  training word or a record that passes its CRC, and drops a record that fails it without a NAK.
  With a hunt for an idle word only, `reload_422` lost the restart record that follows the reload
  directly and missed its restart count (commit 2c29497 took that version out).

## Results

| Run | Result |
|---|---|
| `make lint` | clean |
| `make -C tb/commit JOBS=3 test` | small 144/0, sparse 24/0, wide 1,620/0, chroma422 24/0, wide422 2,420/0, abandon 204/0, abandon422 204/0; abandons seen in INIT, RUN and SNAP |
| `make -C tb/commit JOBS=3 all` (before the new cut points) | lint, test, stress seeds 2 to 4, planted copy caught (58 passed, 86 failed), both assertion copies stop |
| `make -C tb/dispatch test` | 51 passed, 0 failed, reset check passes |
| `tb/trace/run.sh` | 124 passed, 0 failed (trace merge 56, of which 49 on restarts) |
| trace merge restart cases on a copy that ignores the restart inputs | 26 passed, 30 failed: every case that drops something fails, the four that must change nothing pass |
| commit bench on a digest copy that never cancels, and on one that cuts a begun record | 3 and 22 failures |
| top-level `full` set, 50 cases, 7 side by side | 50 passed, 0 failed; longest case `registers` 441 s |
| `reload`, `reload_mid_frame`, `partner_restart`, `reload_in_commit`, `reload_in_commit_older`, `reload_422` alone | 6 passed; the partner found an idle word after the reload in `reload` and `reload_mid_frame`, and a record that passes its CRC in the other three reload cases |
| commit unit out of context, seed 1, 67 MHz constraint (`tb/commit/ooc.sh`) | 84.38 MHz placed, 79.58 MHz routed; 4,589 LUT4, 4,431 flip-flops, 16 block RAMs |

Not run here: place and route of the whole design, the dispatcher out of context (the new
`commit_draining` term joins its slot-release logic without a register), `make mutants`, and the
full-length runs. They run in `make release`.
