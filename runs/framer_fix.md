# Receiver framer: restart in the clock of a retrain, NAK after an acceptance

Commit f8f3bed (design review, rows 30 and 31). The fixes pass the framer bench and the receiver
alone, but at full size the left receiver missed its clock on three seeds of four, the committed
seed among them (`runs/full_size_18.md`), so the RTL went back to the framer of 8f004a7 and both
faults stay open (README, known issues). The framer bench stays, outside CI, and fails all three
of its cases on that framer. A reading of `rtl/rx/receiver_framer.v` in full
against the link chapters of the interface reference found both faults and showed each with a
small bench of the framer alone; the framer bench below was then written from the interface
reference by a reader who had not written the fixes.

## What changed

- A link restart or core hold in the clock of a retrain now sets state 1 as the state to resume
  (`resume_state <= side_hold ? STATE_ALIGNED : state`). Before, the side went back to state 3
  with its old epoch and expected sequence after training, the partner took it as confirmed, and
  the new epoch's frame start at sequence 0 was counted as a duplicate, so the link stayed stuck
  until the host restarted it.
- A header error judged in the clock in which the expected record is accepted, while a NAK is
  pending, is nakked one clock later from a flop (`header_nak_late`), with the advanced expected
  sequence. Before, it got no NAK and the partner waited for its replay timer.

The first form of the second fix took the acceptance into the NAK decision of the same clock. The
receiver alone then missed 160 MHz on seed 1 (144.49 MHz), with the worst path from the word's
idle compare through `judged_nak` and the decision into `nak_sending`, 1.71 ns of logic and 5.21 ns
of routing. The flop keeps the acceptance off that path.

## Results

| Run | Result |
|---|---|
| `make lint` | clean |
| `make -C tb/rx` and `make -C tb/rx framer` on f8f3bed | receiver 21 passed, reset 3 passed, framer 3 passed, 0 failed |
| the same with the framer before the change (`RTL_DIR`), and `make -C tb/rx framer` on the restored framer | framer 0 passed, 3 failed; receiver and reset benches pass |
| `make -C tb/top full`, three at a time, on f8f3bed | 50 passed, 0 failed |
| `tb/rx/ooc.sh`, seeds 1 to 3, first form | 144.49 (miss), 168.92 and 172.24 MHz |
| `tb/rx/ooc.sh`, seeds 1 to 3, as committed | 177.15, 168.01 and 164.28 MHz against 160 MHz; core 114.21, 116.58 and 114.57 MHz against 67 |

The framer bench (`tb/rx/framer_tb.v`) drives the framer alone. Its restart cases retrain a side in
state 3 once from the hunt limit and once from four framing errors, find the clock of the retrain
in a run without a restart, and then put the link restart pulse two clocks before to two after it;
every offset must end in state 1 with the new epoch's restart record and frame start accepted. On
the old framer only offset 0 fails, in both cases. Its NAK case sends a gap record (NAK(1)), then
the expected record followed by a corrupt header after 0, 1 or 2 idle words, in states 2 and 3,
and needs the second NAK; on the old framer only the 0-word runs fail. The bench drives
`link_restarted` directly, not through the crossing in `link_receiver.v`, runs the hunt limit at
4 µs instead of 128 µs, and has no case of a core hold in the clock of a retrain.

Receiver alone as committed: 1,894 LUT4 and 2,073 flip-flops (1,888 and 2,072 on the earlier
record, `runs/unit_ooc_422.md`). Worst rx paths: seed 1 the training restart into a run-length
flag (1.71 ns and 3.94 ns), seed 2 `expected` into `record_gap` (1.93 ns and 4.02 ns), seed 3 the
idle compare into `nak_sending` (1.71 ns and 4.38 ns).

## Second full-size trial: the fixes with a copy of the valid flag for the crc state

The nineteenth run (`runs/full_size_19.md`, commit 5e3978f) missed rx_left on seeds 3 and 4 on the
framer's path from its valid flag into the crc register's set input, without the framer fixes. A
trial on that commit added the two fixes of commit f8f3bed and gave the crc state a copy of the
valid flag of its own (a `receiver_copy` instance, so that synthesis keeps it), with the crc enable
written without `header_taken`. `make -C tb/rx framer` passed its 3 cases, `make test-rx` and
`make lint` passed, and `make full` gave:

| Clock | Needed | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 50 MHz | 57.04 | 55.14 | 56.29 | not routed |
| rx_left | 120 MHz | **114.77** | **113.82** | **110.52** | not routed |
| rx_right | 120 MHz | 131.89 | 130.17 | 140.59 | not routed |
| tx | 120 MHz | **104.22** | 136.48 | 152.25 | not routed |
| sdram | 100 MHz | 101.22 | 108.52 | 121.76 | not routed |
| usb | 60 MHz | 83.13 | 94.50 | 83.65 | not routed |

No seed met every clock. The rx_left paths moved off the crc set and stayed in the framer: the
valid flag through `header_taken` into the sequence copy's enable (seed 1, 0.88 ns logic and
7.84 ns routing), through `retrain_now` into the side epoch and state load (seed 2, 1.50 ns and
7.29 ns), and the trailer flag into `judged_restart_matched` (seed 3, 0.88 ns and 8.17 ns). Routing
across a spread left receiver, not the logic of the fixes, sets the clock, so the copy was not kept
and the fixes stay out of the RTL. Seed 4's router2 overuse fell to 6 wires at iterations 127 to
129 and then grew to 7,263 at iteration 433 after 51 minutes; it was stopped by hand, the second
divergence on seed 4 (`runs/full_size_17.md`). Two attempts to keep the fixes have now missed at
full size; holding the left receiver at its bank (known issue 6) is the next.
