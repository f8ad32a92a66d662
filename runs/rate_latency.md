# Slot lifetime at the stated rate

At 72,000 macroblocks/s a macroblock is begun every 694.4 core clocks. Stop rises when a third slot
is claimed while two are in use, so on 25 % frames every slot must be freed less than two periods
(1,389 core clocks) after its claim. The top-level case `rate_25` (20 x 4 macroblocks, 25 %
occupancy, paced at 13,889 ns) failed on the working tree at 249df6c with one stop rise:

```
toptb: ERROR 3622.847 us: stop rises caused by slots is 00000001, expected 00000000
toptb: case rate_25: FAIL at 3659.3 us, stage end: checks failed (errors: testbench 2, partner 0, host 0, sdram model 0; 80 of 80 results)
```

## Cause

The lifetimes were measured in a copy of the tree built with `$display` statements for slot claims
and frees, commit and broadcast events, lane starts and the packer's record events. Two slots
lived longer than 1,389 clocks. For serial 0x24, the slot that lived longest, the events were as
follows.

| Event | Time (µs) |
|---|---|
| slot claimed | 2025.92 |
| broadcast of 0x23 ready, so candidates of 0x24 may start | 2030.30 |
| first and last of the 26 candidate starts | 2030.42, 2037.90 |
| commit of 0x24 done | 2045.26 |
| last cost of 0x24 stored in the packer | 2047.90 |
| record emitted, slot released to the dispatcher | 2053.72 |
| slot freed, after serial 0x26 had claimed a third slot | 2053.76 |

The last cost came 10 µs after the last start, although a candidate takes about 5.5 µs. Lanes 0,
1 and 2 were each given three candidates of 0x24, lanes 8 to 14 one and lane 15 none. The reader
gave every start to the lowest lane that could take one, and a lane takes a second candidate while
it still reads its first, so later candidates queued behind long ones while other lanes went idle.
The last candidate on lane 2 waited for two others.

The packer then released the slot only after it had emitted the whole record, 288 costs read at
one per clock, so every slot stayed in use for about 290 clocks after its last cost.

## Fix

The packer releases a slot, in serial order, as soon as the 26th last cost of its macroblock is
stored. The record keeps a copy of its header fields, and its rows of the result buffer are not
written again until emission has read them, because a cost for that slot is not taken from its lane
while the record is unread. The hold is folded into a registered flag per lane, which also makes
every cost wait one clock, so that the slot lookup stays out of the arbitration. The lag is safe
because a slot is held from its release, and the next macroblock in it produces its first cost
only after its claim, its announcement, a candidate start and a coded block. An assertion reports
any cost taken for a held slot. The macroblock order queue now has 16 entries, because a slot can
hold a waiting record and a newer open macroblock at once.

When the return link stalls, records wait in the packer, the costs of the next macroblocks in
their slots wait at the lanes, the slots are not freed and stop rises. Nothing is lost.

The reader now gives a start to the lowest idle lane first, then to the lowest lane in the last four
rows of its only candidate, then to the lowest lane that can take one. The preference is
registered, and an offer that finds no preferred lane free waits one clock. The lane changes no
cost, and the packer orders the results by serial.

## Results

`rate_25` was run on copies of the working tree:

```
make -C tb/top BUILD=<build>/toptb inputs
cd tb/top && python3 run_cases.py --cases <build>/toptb/cases --simulator <build>/toptb/verilator/Vtop_tb --logs <build>/logs rate_25
```

The lifetimes come from a second build with `-DSLOT_DEBUG` added to `VERILATOR_FLAGS`, which
prints the dispatcher's slot claims and frees, and from
`python3 tb/dispatch/slot_lifetime.py <build>/logs/rate_25.log`. The 249df6c row was taken from the
slot-in-use mask printed in the copy described above, which changes one clock after each claim and
free. The two rows with one change each were run with an earlier form of the lane choice that
decided the preference in the same clock as the start.

| Tree | rate_25 | Stop rises | Slot lifetime, clocks (min, median, 90th percentile, max) | Slots at or above 1,389 |
|---|---|---|---|---|
| 249df6c working tree | FAIL | 1 | 1,108, 1,211, 1,328, 1,393 | 2 |
| lane choice only | PASS | 0 | 1,106, 1,175, 1,254, 1,340 | 0 |
| early release only | PASS | 0 | 825, 924, 1,039, 1,104 | 0 |
| early release and lane choice | PASS | 0 | 819, 899, 976, 1,051 | 0 |

```
80 kept slots, 0 dropped, lifetime in core clocks: min 819, median 899, 90th percentile 976, max 1051
0 at or above 1389 clocks
PASS  rate_25                    280.2 s  at 3659.3 us (80 of 80 results, 0 restarts)
```

The longest slot now lives 1,051 clocks, 338 clocks (6.8 µs) inside the limit. The lane choice
alone passes with 49 clocks to spare, so the early release is the fix that matters and the lane
choice adds margin.

The paced 1280 x 720 frame of the word-level build (`make -C tb/release rate_25_720p`, trace
capture on and read back through the bridge), which had raised stop 88 times
(`runs/release_speed.md`), now passes without a stop rise:

```
toptb: 92923.417 us: 3600 trace units read back
toptb: case rate_25_720p: PASS at 92968.4 us (3600 of 3600 results, 0 restarts)
rate_25_720p.timing: 3600 of 3600 results, 695.0 core clocks per macroblock between results, 695.0 between begins, latency 1497 / 1617 / 1839 clocks (min / mean / max), 0 stop rises during traffic
```

The latency from begin to result is 1,497 / 1,617 / 1,839 clocks against 1,509 / 1,644 / 1,904 in
that record, which was made on an older tree.
The final `rate_25` rows, this frame, `tb/tx`, `tb/dispatch` and the dispatcher timing were run on
a copy of the working tree at 4532c1b with the changes of this record. The other rows were run on
earlier copies of the same working tree, each pair of the two versions in one copy.

In `tb/tx` the dispatcher model reopens a released slot at once, so the hold acts in every run
(15,182 clocks with a held cost in the 4:2:0 run), and the checker now requires it. With the hold
removed in a copy, 85 checks of the 4:2:0 run and 44 of the 4:2:2 run fail (records that differ
from the model, records out of order) and the assertion fires. `tb/tx/run.sh` now also fails on an
assertion message. The earlier form of the hold, a registered lookup of the slot beside a
registered wait flag, gave logs identical to the final form in every trace and result word and its
time.

| Run | Result |
|---|---|
| `tb/tx/run.sh` | 681 passed, 0 failed |
| `make -C tb/dispatch` | 31 passed, 0 failed |

`tb/dispatch` measures the rate with sixteen real lanes. Both columns were run in the same working
tree, with the reader of 249df6c and with the new one.

| Run | Reader of 249df6c | New reader |
|---|---|---|
| `real_lanes_rate`, clocks per macroblock | 506.8 | 501.7 |
| `real_lanes_slices`, clocks per macroblock | 1,060.3 | 1,053.4 |

## Out-of-context timing

`tb/tx/ooc.sh` and `tb/dispatch/ooc.sh` on seeds 1 and 2, each with the unit of 249df6c and with the
new one, in the same working tree:

| Unit | Version | Seed | core (MHz) | tx (MHz) | LUT4 | Flip-flops | DP16KD |
|---|---|---|---|---|---|---|---|
| return path | 249df6c | 1 | 77.95 | 173.85 | 2,773 | 1,838 | 6 |
| return path | 249df6c | 2 | 78.51 | 161.50 | 2,773 | 1,838 | 6 |
| return path | new | 1 | 78.26 | 178.25 | 3,002 | 2,005 | 6 |
| return path | new | 2 | 76.60 | 173.04 | 3,002 | 2,005 | 6 |
| dispatcher | 249df6c | 1 | 74.91 | | 8,045 | 5,792 | 33 |
| dispatcher | 249df6c | 2 | 74.47 | | 8,045 | 5,792 | 33 |
| dispatcher | new | 1 | 75.22 | | 8,223 | 5,808 | 33 |
| dispatcher | new | 2 | 74.16 | | 8,223 | 5,808 | 33 |

Two earlier forms failed here. With the slot lookup of the hold in the arbitration, the return
path reached 69.43 MHz on core (seed 1), because the lookup lengthened the path from the round-robin
grant to the candidate queue pop. With the lane preference decided in the start clock, the
dispatcher reached 67.27 and 66.94 MHz, and its worst path ran from the reader's head flags through
the preference to the start register enables of the lanes:

```
ERROR: Max frequency for clock 'clock': 66.94 MHz (FAIL at 67.00 MHz)
Info:   clk-to-q  0.46  0.46 Source reader.readers[2].head_short_TRELLIS_FF_Q.Q
Info: 2.73 ns logic, 12.21 ns routing
```

Both were registered as described above.

## Not run

* The full set of `tb/top`, the four-state run and the self-test.
* The other full-length cases of `tb/release`, and the 4:2:2 build of `tb/top`.
* The full-size place and route with the new packer and reader.
