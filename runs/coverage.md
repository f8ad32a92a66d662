# Line coverage of the top-level full set

The 30 cases of the `full` set were run at the word level (the forward sender, the gearboxes and
the dividers replaced as described in `runs/release_speed.md`) in a Verilator build with
`--coverage-line`, one coverage file per case, merged with `verilator_coverage --write-info`.
The RTL and `tb/top` are those of commit 5518360 (exported with `git archive` into the build
folder, because the working tree was being edited at the time).

```
git archive 5518360 rtl tb/top tb/trace model tests | tar -x -C <export>
make -C tb/release ROOT=<export> JOBS=4 -j 4 coverage
```

The total is 96.7 % (4,702 of 4,860 lines), above the 90 % target. Verilator counts a line when it
holds a coverage point (a statement block or branch), so declarations, comments and pure
continuous assignments are not in the count. `rtl/wrap/ecp5/` is left out, as it is not part of the
simulated design. `rtl/wrap/lvds_receive_gearbox.v` and `rtl/wrap/clock_divider.v` are not counted
either, because the word-level build replaces them. Case `rate_25` failed (a stop rise during traffic,
see `runs/release_speed.md`). Its lines are counted, and the other 29 cases passed.

## Commit 249df6c

The coverage was taken again on commit 249df6c, with `tb/top` and `tb/release` of the working tree
after it (the macroblock and table sizes and `+trace_enable` in `tb/top`, nothing else changed). The
`full` set now has 33 cases, with the three restart cases of review rows 12 and 13. The tree was
exported with `git archive 249df6c` into the build folder, because other units were being edited.

```
git archive 249df6c rtl tb/top tb/trace model tests | tar -x -C <export>
cp tb/top/top_tb.v tb/top/partner.v <export>/tb/top/ && cp -r tb/release <export>/tb/
make -C <export>/tb/release BUILD=<build>/release_cov JOBS=3 -j 3 coverage
```

The run took 618 s of wall time at a load average of 23 to 48 on 15 cores. 32 cases passed and
`rate_25` failed on its stop rise as before. The total is 96.9 % (4,656 of 4,804 lines).

| Folder | 5518360 lines | hit | % | 249df6c lines | hit | % |
|---|---|---|---|---|---|---|
| `rtl` | 32 | 32 | 100.0 | 32 | 32 | 100.0 |
| `rtl/rx` | 697 | 667 | 95.7 | 655 | 634 | 96.8 |
| `rtl/dispatch` | 752 | 740 | 98.4 | 717 | 706 | 98.5 |
| `rtl/lane` | 459 | 459 | 100.0 | 512 | 512 | 100.0 |
| `rtl/commit` | 675 | 663 | 98.2 | 676 | 664 | 98.2 |
| `rtl/tx` | 834 | 808 | 96.9 | 803 | 777 | 96.8 |
| `rtl/trace` | 484 | 467 | 96.5 | 484 | 467 | 96.5 |
| `rtl/host` | 662 | 604 | 91.2 | 662 | 604 | 91.2 |
| `rtl/core` | 169 | 166 | 98.2 | 163 | 160 | 98.2 |
| `rtl/wrap` | 96 | 96 | 100.0 | 100 | 100 | 100.0 |
| total | 4,860 | 4,702 | 96.7 | 4,804 | 4,656 | 96.9 |

The lines not hit on 249df6c are the groups of the table below, at moved line numbers, with these
changes. Every line of `rx/receiver_training.v` is now hit, and so is the last arm of
`oldest_dropped` in `dispatch/dispatcher.v`. The training failure toggle is at
`rx/link_receiver.v` 320, the duplicate record at `rx/receiver_framer.v` 519 and the commit unit's
abandon during a snapshot at `commit/commit_unit.v` 644 to 648. In `dispatch/dispatch_order.v` the
marker groups are at 270 to 273 and 294 to 298 and the discarded head record at 318 to 320. In
`tx/result_packer.v` the queue checks are at 185 and 217 to 219, the order queue check at 375, the
saturated cost at 418 and the slot dropped while emitted at 482. In `tx/return_link.v` the flush
while loading is at 498 to 501 and the idle result choice at 784. The groups in `rtl/host` and
`rtl/trace` are unchanged.

## Per unit

| Folder | Unit | Lines | Hit | % |
|---|---|---|---|---|
| `rtl` | top level | 32 | 32 | 100.0 |
| `rtl/rx` | partner-link receiver, deskew, CRC | 697 | 667 | 95.7 |
| `rtl/dispatch` | dispatcher, coefficient buffers | 752 | 740 | 98.4 |
| `rtl/lane` | binarization and rate lane | 459 | 459 | 100.0 |
| `rtl/commit` | context commit, neighbor flag store | 675 | 663 | 98.2 |
| `rtl/tx` | result packer, return link | 834 | 808 | 96.9 |
| `rtl/trace` | SDRAM controller, trace capture | 484 | 467 | 96.5 |
| `rtl/host` | USB bridge, registers, table loader | 662 | 604 | 91.2 |
| `rtl/core` | core glue | 169 | 166 | 98.2 |
| `rtl/wrap` | behavioral wrappers | 96 | 96 | 100.0 |
| total | | 4,860 | 4,702 | 96.7 |

## Lines not hit

Line numbers are those of commit 5518360.

| File | Lines | Reason |
|---|---|---|
| `rx/receiver_crc.v` | 10 to 37 | constant functions that build the XOR masks, folded by Verilator at elaboration. The network they produce checks every received record. |
| `tx/link_crc.v` | 17 to 33 | the same, on the transmit side |
| `host/register_block.v` | 350 to 357 | constant function `level_width`, folded at elaboration |
| `rx/receiver_training.v` | 361, 362, 405, 426, 436, 437, 447, 448, 460 | the failure exits of the training phases (short eye, no lock after three rounds, a pair that never arrives, a check mismatch, a search time-out). No case breaks a pair. |
| `rx/link_receiver.v` | 312 | training failure toggle, for the same reason |
| `rx/receiver_framer.v` | 481 | a duplicate forward record. The partner resends only after a NAK or its timer, and no case lets the timer expire on records that had arrived. |
| `dispatch/dispatch_order.v` | 234 to 237, 262 to 266 | frame-start markers of different frames on the two sides, which makes the older side discard to its next marker. Every restart in the set restarts both sides at the same frame. |
| `dispatch/dispatch_order.v` | 294 to 296 | a head record that neither opens nor joins a slot and is discarded |
| `dispatch/dispatcher.v` | 900 | last arm of `oldest_dropped`, with four live slots and none dropped at a restart |
| `commit/commit_unit.v` | 595 to 598, 606 to 608, 652 to 656 | an abandon while the unit reads its initial states, waits for neighbor terms or takes a snapshot. Restarts in the set reach the unit in other states. |
| `core/trace_merge.v` | 194 to 196 | a stale digest whose result was discarded |
| `tx/result_packer.v` | 217 to 219, 374 | overflow and order checks that print an error, never reached |
| `tx/result_packer.v` | 185, 401 | a saturated block cost. No case has a block whose cost saturates. |
| `tx/result_packer.v` | 489 | a slot dropped while its result is being emitted |
| `tx/return_link.v` | 513 to 516 | a core flush while a record is being loaded into the replay buffer |
| `tx/return_link.v` | 796 | a result choice with no result available |
| `trace/trace_writer.v` | 228, 242 to 247 | a new `TRACE_RING` value, which restarts the ring. No case writes a valid new ring size. |
| `trace/trace_capture.v` | 402, 403 | the restart report of that ring change |
| `host/register_block.v` | 250, 251 | a valid `TRACE_RING` write refused while tracing |
| `host/register_block.v` | 310 to 314, 468 to 470 | writes of `CONTROL_INTERVAL`, `RETRAIN_FRAMING`, `RETRAIN_CRC`, `RETRAIN_HUNT` and `TRACE_RING` with valid values, and reads of the three retrain registers |
| `trace/trace_tap.v` | 118, 122, 123 | a unit aborted or refused by the capture, which no case causes |
| `trace/trace_readback_port.v` | 69 to 71 | a trace read aborted by an SDRAM flush |
| `host/host_usb_port.v` | 156 to 165 | the same abort seen by the bridge, which pads the answer with status 0x05 |
| `host/host_usb_port.v` | 139, 140 | a trace read of length 0 |
| `host/host_usb_port.v` | 259 to 261 | the read request withdrawn between `usb_oe_n` and `usb_rd_n` |
| `host/host_parser.v` | 127, 226 to 237, 272 to 284 | the status command (0x05), which the host model never sends |
| `host/host_parser.v` | 114, 177, 261 to 264 | a burst in which a later word is refused, so the rest is skipped |
| `host/host_parser.v` | 306 | default state |
| `trace/trace_read_engine.v` | 136, 137 | default state |

Most groups need a case that the set does not have yet: the status command, register writes of
the retrain and ring registers, a `TRACE_RING` change, a trace read interrupted by an SDRAM reset,
a broken pair during training, a saturating block and restarts timed to the commit unit's
initialization. The CRC and `level_width` functions are covered by construction.

## Commits 290e6ce and b0939bd

The coverage was taken again from clean worktrees of commit 290e6ce (control FIFO in LUT RAM) and
commit b0939bd (control FIFO in block RAM), each in its own build folder:

```
make -C tb/release BUILD=<folder>/release JOBS=4 -j 6 coverage
```

All 33 cases of the `full` set passed on both commits, with no stop rise in `rate_25` after the
packer's early slot release.

| Unit | 290e6ce, lines | hit | % | b0939bd, lines | hit | % |
|---|---|---|---|---|---|---|
| `rtl` | 46 | 46 | 100.0 | 46 | 46 | 100.0 |
| `rtl/commit` | 687 | 673 | 98.0 | 687 | 673 | 98.0 |
| `rtl/core` | 155 | 152 | 98.1 | 155 | 152 | 98.1 |
| `rtl/dispatch` | 741 | 730 | 98.5 | 741 | 730 | 98.5 |
| `rtl/host` | 615 | 557 | 90.6 | 615 | 557 | 90.6 |
| `rtl/lane` | 512 | 512 | 100.0 | 512 | 512 | 100.0 |
| `rtl/rx` | 679 | 658 | 96.9 | 684 | 663 | 96.9 |
| `rtl/trace` | 439 | 422 | 96.1 | 439 | 422 | 96.1 |
| `rtl/tx` | 763 | 735 | 96.3 | 763 | 735 | 96.3 |
| `rtl/wrap` | 185 | 185 | 100.0 | 185 | 185 | 100.0 |
| total | 4,822 | 4,670 | 96.8 | 4,827 | 4,675 | 96.9 |

The uncovered groups listed above for commit 249df6c were not compared line by line with these
runs, so their line numbers may have moved.

`make release` on a fresh clone of commit ad7472e (`runs/release_signoff.md`), whose RTL is that of
commit b0939bd, ran the same set with the same result: 33 of 33 cases and 96.9 % (4,675 of 4,827
lines).

## Not run

The coverage was not taken at the pins, so the gearbox and divider wrappers are not measured.

## Commit ba64786, both formats

The coverage was taken on commit ba64786, whose RTL is that of commit 0808b98, in a worktree of
that commit, with `make -C tb/release BUILD=<build>/release JOBS=6 -j 6 coverage`. The `full` set
now has 48 cases, 15 of them in 4:2:2 or across a format change, so the count is of both formats.
All 48 cases passed at the word level. The total is 96.9 % (4,869 of 5,024 lines):

```
unit                                              lines    hit      %
rtl                                                  46     46  100.0
rtl/commit                                          723    711   98.3
rtl/core                                            167    164   98.2
rtl/dispatch                                        799    783   98.0
rtl/host                                            632    574   90.8
rtl/lane                                            521    521  100.0
rtl/rx                                              697    676   97.0
rtl/trace                                           440    423   96.1
rtl/tx                                              814    786   96.6
rtl/wrap                                            185    185  100.0
total                                              5024   4869   96.9
```

The host unit has the lowest figure (90.8 %). Its parser is at 83.1 %: no top-level case sends the
USB status command (0x05) or an empty burst, and none writes an out-of-range trace ring size. The
host unit testbench runs them. A line counts once, whichever format's case reaches it, so the figure
is not split by format.
