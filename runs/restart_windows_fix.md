# Restart windows and drop reports: unit benches, top-level sets and the dispatcher alone

Commits ff5aedf and db56763 (design review, findings 27 and 29). The runs below used worktrees of
those commits with build folders of their own. The release run of the same RTL is
`runs/release_signoff_windows.md` (commit 8f004a7, whose RTL is that of db56763).

## What changed

- Result packer (ff5aedf): takes the dispatcher's restart pulse and serial (`drop_restart_valid`
  and `drop_restart_serial` of the return path) and kills, in the pulse clock, every order entry
  of a dropped serial: an entry of a slot's current opening has the slot's serial, an older live
  entry is the released record waiting for emission, and an entry written in the pulse clock has
  the opening's serial. The head is held back in the pulse clock itself, so no record of a dropped
  serial begins after the restart. Before, the packer learned of drops only from the dispatcher's
  reports, one slot every two clocks from P+1, so a record could begin up to P+7.
- Commit broadcast (ff5aedf): a stream that has started still runs to its last beat, because the
  lanes take whole generations, but a cancel that covers its serial in any clock from the start to
  the announcement withholds the announcement.
- Dispatcher (ff5aedf, db56763): a drop request also reports the slot announced in its own clock,
  adds only slots that no earlier restart dropped, never keeps the bit of a report sent in its
  clock, and a dropped slot is freed only after its report.

## Results

| Run | Commit | Result |
|---|---|---|
| `make lint` | ff5aedf, db56763 | clean |
| `make dropped-result` | ff5aedf | 48 of 48 points closed (20 of 48 open on 05e8f12, `runs/dropped_commit_fix.md` and commit f1a43db) |
| `make -C tb/commit broadcast_window` | ff5aedf | 12 passed, 0 failed |
| `make -C tb/commit test assertions` | ff5aedf | small 144/0, sparse 24/0, wide 1,620/0, chroma422 24/0, wide422 2,420/0, abandon 204/0, abandon422 204/0 |
| `tb/tx/run.sh` | ff5aedf | 1,141 passed, 0 failed |
| `tb/trace/run.sh` | ff5aedf | 124 passed, 0 failed (trace merge 56) |
| `make -C tb/dispatch` | ff5aedf | 51 passed, 0 failed |
| `make -C tb/top full`, five at a time | ff5aedf | 50 passed, 0 failed |
| `make -C tb/dispatch` | db56763 | 56 passed, 0 failed |
| `make -C tb/top full`, three at a time | 8f004a7 | 50 passed, 0 failed |
| `make -C tb/top restart_window` | 8f004a7 | 11 cases pass, 0 open; shortest pulse to anchor 222 clocks over 22 restarts |
| `tb/dispatch/ooc.sh`, seeds 1 to 3 | 8f004a7 | 79.15, 80.66 and 74.64 MHz against 67 MHz (`runs/dispatch_ooc.md`) |

The dispatcher bench now checks, in every case, each drop report against the openings that a
restart drops (by the restart serial, modulo 256 within 128), that no slot is opened again while it
owes a report, and that none is owed at the end. Its new cases:

```
restart_announce: 2 of 16 restarts with an announcement in the clock of the drop (offsets 2 4)
second_restart_20: a second restart 20 clocks after the first
second_restart_60: a second restart 60 clocks after the first
second_restart_150: a second restart 150 clocks after the first
second_restart_400: a second restart 400 clocks after the first
```

Seen to fail:
- `restart_announce` on the dispatcher before ff5aedf: 51 passed, 1 failed. Serials 92 and 229
  were announced in the clock of the drop; the packer got their openings and never a drop report,
  and the slots were opened again before it (`slot 1 opened for serial 29 before the drop report of
  serial 229`), after which no later macroblock completed and the case timed out.
- `second_restart_20`, `_60`, `_150` and `_400` on the dispatcher of ff5aedf: 52 passed, 4 failed,
  each with `drop report of slot 2, which no restart left owing one` and `drop of slot 2 that is
  not open`.
- The report in the clock of a drop request and the free before the report were found by reading
  the dispatcher; no case meets either.

`restart_window` on 8f004a7 (22 restarts in 11 cases), pulse to anchor:

```
link_restart: restart at 77336 drops from serial 1, anchor 402 clocks later
partner_restart: restart at 80074 drops from serial 6, anchor 303 clocks later
serial_break: restart at 79852 drops from serial 6, anchor 526 clocks later
reload: restart at 81003 drops from serial 8, anchor 6339 clocks later
reload_in_commit: restart at 84949 drops from serial 5, anchor 6233 clocks later
reset_tx: restart at 77540 drops from serial 1, anchor 222 clocks later
reset_rx_left: restart at 77340 drops from serial 1, anchor 5842 clocks later
restart_window: shortest pulse to anchor 222 clocks over 22 restarts
restart_window: 0 open
```

No restart of these cases fell inside the broadcast stream or a late record start, so the two
closed windows are checked by `broadcast_window` and `dropped-result` at unit level only. The
announcement of the same serial as the last one after an anchor is still not seen as new by the
dispatcher (README, known issue 11); these runs did not measure its delay again.
