# Restart, crossing and start-up fixes: unit benches, top-level sets and units alone

Commits 8397224 (RTL and unit cases), 897e6a1 (top-level cases) and 5e3978f (synchronizer input
check, planted fault 17 active), design review rows 35 to 41. The runs below used worktrees with
build folders of their own; the release run of the same RTL is `runs/release_signoff_restart.md`.

## What changed

- Dispatcher: at a restart a slot counts as kept only if it is complete, announced and not already
  being dropped. A slot still being dropped by the first restart of a tx reset had counted as kept
  at the second, so the second restart named the serial after it as the first dropped. The first
  dropped serial is now the oldest slot's serial plus the number kept, where before it was the
  serial of the oldest dropped live slot, which skipped a position whose slot was not yet claimed.
- Dispatcher: a frame-start serial break raised `restart_request` every four clocks until
  `restart_notice`, and each rise after the first restart record made a new restart. A break now
  raises one request and holds the dispatcher until the notice.
- Commit unit: a pending drop was cleared only when the manager's serial reached the drop serial.
  After a resync that serial belongs to the old numbering, so a drop ahead of it outlived the
  restart and abandoned the next frame's first macroblock. While the manager waits to resync its
  serial is not compared, the drop ends once no kept slice is queued, and the resync closes the
  commit request window.
- Return link: a restart begun in clock 0 sends the restart record in place of a control record
  chosen there; confirmation waits until the epoch's restart record has gone out (a partner's
  request could be confirmed by its own repeated record first); each side status carries the epoch
  of the restart record that brought the side to state 2 (`state_epoch` in the receiver's status
  stage, outside the framer), and a status of another epoch is shown as state 1.
- `return_status`: the core copies of the replay pointers and record counts are held cleared by the
  tx or core reset through a reset synchronizer until two core clocks after both end.
- Top level: `stop_request` is one core register; the receiver start sequence runs again after the
  clock monitor qualifies a returned clock, before the side's reset is released.

## Cases that fail on the earlier RTL

| Case | Earlier RTL (commit 7cb4e2d) | After |
|---|---|---|
| top `reset_tx_after_commit` | time limit, 62 of 156 results, commit stopped for good | pass |
| top `restart_early_in_frame` | assertion "commit request for serial 18 while 19 is next"; without assertions 136 and 83 wrong costs | pass |
| top `reset_tx_early_in_frame` | the same assertion at serial 42; without assertions 160 and 151 wrong costs | pass |
| top `serial_breaks` | 15 link restarts for 12 breaks, 0x0226 reads 15 | pass |
| top `restart_sweep_host` | control record 4ff00ff805a0, the first of epoch 1, shows both sides in state 2; link stuck | pass |
| top `restart_sweep_partner` | partner confirmed 0.46 µs after its request, then stuck | pass |
| top start-sequence probe (`reload`, `reload_mid_frame`, `reload_422`) | rx reset released without the start sequence | pass |
| commit bench `resync` | 4 passed, 3 failed (stalled at 1 of 16 commits) | 64 passed |
| dispatcher `serial_break_notice_8`, `_60` | 3 and 16 requests for one break | pass |
| dispatcher `restart_writing_60`, `_150` | restart from serial 85 keeps serial 84 | pass |
| return link `restart_around_control`, `partner_restart_status` | 7 passed, 2 failed | 10 passed with the rest |
| return path `replay_flush` | 40 of 320 trials fail, level 672 or 703, 0x0105 reads 0x2a0 | 320 passed |
| synchronizer input check | fails on `stop_crossing`, `$logic_or` at `galliard_top.v:678` | passes |

`replay_levels_reset_tx` and `reset_tx_empty_format` pass on the earlier RTL too, because the RTL
simulation clears every bit of a reset in one instant; the torn read is shown only by the
`replay_flush` bench with per-bit clear times. `reset_tx_empty_format` and the return link case
`replay_level_in_reset` fail with planted fault 17 (`scripts/mutants.py run --only 17`: baseline
231 s, "mutant 17: caught rtl/tx/return_link.v:1059").

The first full set on the merged RTL failed `restart_sweep_partner` on the monitor: the partner's
own repeated restart record confirmed the request before the return link's restart record, so the
epoch had none. Confirmation now waits for it. The next run failed the same case on a count of 24
restarts against 25, because two frames ran before its first round and the case had frames for 24;
it now has 27 frames and passes with 25 restarts.

## Results on the final RTL

| Run | Result |
|---|---|
| `make lint` | clean |
| `make test-commit` | 8 runs, 0 failed (144, 24, 1,620, 24, 2,420, 204, 204, 64 checks) and the assertion run |
| `make test-dispatch` | 60 passed, 0 failed |
| `make test-rx` | receiver 21 and reset 3 passed |
| `tb/tx/run.sh` | 1,462 passed, 0 failed (return link rules 10, replay flush 320) |
| `make check-constraints`, `make test-flow` | pass; test-flow 47 passed |
| `make -C tb/top full`, ten at a time | 57 of 58, then `restart_sweep_partner` alone with 27 frames: pass (25 restarts) |
| `make dropped-result` | 48 of 48 points closed |
| `make -C tb/commit broadcast_window` | 12 passed, 0 failed |
| `make -C tb/top restart_window`, two at a time | 11 cases, 0 open, shortest pulse to anchor 222 clocks over 22 restarts |
| `make -C tb/rx framer` | 0 passed, 3 failed, as before: the framer faults of design review rows 30 and 31 are not in this RTL |
| `.ci/run` from a clean clone, empty HOME, commit 5e3978f | 14 passed, 0 failed in 24 min 42 s with `make release` beside it (`runs/ci_422.md`) |

## Units alone

| Unit and clock | Aim | Seeds | Earlier RTL |
|---|---|---|---|
| dispatcher, core | 67 MHz | 74.53, 78.19, 64.90, 78.06, 74.67, 74.33 (seeds 1 to 6) | 79.15, 80.66, 74.64, 78.51, 79.90, 82.71 |
| commit unit, core | 67 MHz | 82.62, 88.39, 89.13 | 85.64 (seed 1) |
| return path, tx | 160 MHz | 173.34, 163.99, 168.98 | 161.97 to 172.71 |
| return path, core | 67 MHz | 76.89, 82.40, 75.42 | 77.35 to 81.32 |
| receiver (left region), rx | 160 MHz | 159.18, 174.43, 166.20, 159.95, 161.08 (seeds 1 to 5) | 185.05, 160.36, 164.18, 163.85, 170.42 |

The dispatcher misses the aim on seed 3, on a path from `phase` through a reader's turn and fill to
a `head_slot` enable, 13.08 ns of its 15.41 ns routing, which the fix does not touch; a variant
without the `announced` term met all six seeds (71.70 to 80.51 MHz) but relies on timing for a slot
to be announced before it is complete, so the term stays. The receiver meets 160 MHz on two seeds
of the first three and on three of five; its worst paths are the framer's trained flag, CRC and
training paths, not the two new flops. The return path figures are of the RTL before the
confirmation change, which adds one term to the confirmation. These are out-of-context runs with
`--placer static`; the full-size figures are in the release record.

## Not checked

The replay-pointer flush relies on the tx reset reaching the core flush within one core period, the
bound of the flush row of the crossing table. The stop-request glitch and the divider misalignment
cannot be shown in RTL simulation. A tx reset while `restart_toggle` is 1 shows the return link a
toggle change after its release, which joins the restart of the release by reading; no case aims at
it.
