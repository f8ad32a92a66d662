# Full-length runs in 4:2:2

The full-length word-level runs of `tb/release` were repeated in 4:2:2 on commit 73961f2 with the
working-tree changes that add them: the `_422` twins of the release cases in
`tb/release/prepare_release.py`, their targets, `ROWS` and the limit of 694.4 core clocks per
macroblock for the unpaced frames in `tb/release/Makefile` and `tb/release/timing_summary.py`. The
RTL is that of commit 73961f2 and was not changed. Each 4:2:2 case has the seed, slices, pace and
events of its 4:2:0 twin, the partner sends 4:2:2 records and the host sets `CONTROL.chroma_422`
before run (the restart at 1.54 ms in every log). Every result and trace unit is compared with the
model, as in 4:2:0 (`runs/release_speed.md`).

The runs used their own build folder and at most five of the 15 cores, at a load average of 15 to
32 from other jobs on the machine.

```
make -C tb/release BUILD=<build>/release JOBS=3 words
make -C tb/release BUILD=<build>/release ROWS=4 CASES=<build>/short/cases LOGS=<build>/short/logs \
  rate_25_720p_unpaced_422 rate_25_720p_422 dense_720p_422 errors_reload_720p_422 trace_same_422
make -C tb/release BUILD=<build>/release rate_25_720p_422   # and the other three, side by side
make -C tb/release BUILD=<build>/release trace_same_422
make -C tb/release BUILD=<build>/release trace_same
```

## Short runs

With `ROWS=4` each 720p frame keeps its first four rows (320 macroblocks), with the second slice
at 160 instead of 1800 and the events of the reload case moved in proportion (the reload before
candidate 12 of macroblock 177). The first `trace_same_422` run failed because the recipe called
`tb/top/run_cases.py`, which knows only the cases of `tb/top/cases.py`, and the comparison then
found no timing log. The recipe now calls `run_release.py`, as the 720p targets do.

| Run | Verdict | Core clocks per macroblock | Latency, clocks (min, mean, max) | Stop rises | Wall |
|---|---|---|---|---|---|
| 25 % frame, paced, trace on | PASS, 320 of 320 | 695.1 | 1,638, 1,747, 1,948 | 0 | 254 s |
| 25 % frame, unpaced | PASS, 320 of 320 | 530.4 | 1,729, 2,746, 3,436 | 281 | 112 s |
| all-nonzero frame, paced | PASS, 320 of 320 | 1,661.8 | 3,526, 5,710, 5,918 | 318 | 316 s |
| two frames, errors and a reload | PASS, 495 of 640 | 711.3 | 1,634, 1,776, 7,529 | 3 | 237 s |

The limit was seen to fail once on a bad input. The check of the short unpaced log against a
limit of 500 printed

```
rate_25_720p_unpaced_422.timing: 530.38 core clocks per macroblock, above 500.0
```

and exited with status 1, and `make ... MACROBLOCK_CLOCKS=500 rate_25_720p_unpaced_422` on the
short inputs failed the target, while the same log passes at 694.4.

## Full-length runs

| Run | Format | Commit | Verdict | Core clocks per macroblock | Latency, clocks (min, mean, max) | Stop rises | Wall |
|---|---|---|---|---|---|---|---|
| 25 % frame, paced, trace on | 4:2:0 | ad7472e | PASS, 3,600 of 3,600 | 695.0 | 1,499, 1,620, 1,841 | 0 | 1,207 s |
| 25 % frame, paced, trace on | 4:2:2 | 73961f2 | PASS, 3,600 of 3,600 | 695.0 | 1,629, 1,749, 2,004 | 0 | 2,058 s |
| 25 % frame, unpaced | 4:2:0 | 5518360 | PASS, 3,600 of 3,600 | 507.9 | 1,642, 2,262, 5,367 | 2,713 | 448 s |
| 25 % frame, unpaced | 4:2:0 | 73961f2 | PASS, 3,600 of 3,600 | 492.6 | 1,653, 2,544, 3,474 | 3,309 | 704 s |
| 25 % frame, unpaced | 4:2:2 | 73961f2 | PASS, 3,600 of 3,600 | 528.9 | 1,729, 2,770, 3,726 | 3,339 | 883 s |
| all-nonzero frame, paced | 4:2:0 | ad7472e | PASS, 3,600 of 3,600 | 1,533.9 | 3,439, 5,262, 5,596 | 3,598 | 1,444 s |
| all-nonzero frame, paced | 4:2:2 | 73961f2 | PASS, 3,600 of 3,600 | 1,661.4 | 3,526, 5,718, 5,949 | 3,598 | 2,390 s |
| two 25 % frames, errors and a reload | 4:2:0 | ad7472e | PASS, 5,598 of 7,200 | 696.4 | 1,504, 1,620, 7,251 | 2 | 1,089 s |
| two 25 % frames, errors and a reload | 4:2:2 | 73961f2 | PASS, 5,598 of 7,200 | 696.4 | 1,629, 1,748, 7,358 | 2 | 1,534 s |

The 4:2:0 rows are those of `runs/release_speed.md`, except the unpaced run of commit 73961f2,
which was made here with the same build (`make -C tb/release rate_25_720p_unpaced`), so that the
two formats can be compared on one commit. The runs of commit 73961f2 simulated 55.3 to 59.1 µs per
CPU second against 76 to 100 for the 4:2:0 runs of that record, and the machine was more heavily
loaded here, so the wall times of the two formats are not comparable.

Every result of every 4:2:2 run matched the model. In the paced 25 % frame stop never rose between
the first begin and the last result (`0x0228` read 0), and all 3,600 trace units, 2,527,200 bytes at
702 bytes each, were read back through the bridge pins in 45.6 ms (55.4 MB/s) and matched the model
word for word. The latency from begin to result is about 130 core clocks longer than in 4:2:0
(median 1,746, 99th percentile 1,898), as expected from the longer chroma candidates and result
record, and it stays below three macroblock periods.

```
toptb: 51608.855 us: every result received
toptb: 51649.995 us: TRACE_POINTER 00268fe0, 2527200 bytes
toptb: 97235.836 us: 3600 trace units read back
toptb: case rate_25_720p_422: PASS at 97281.5 us (3600 of 3600 results, 0 restarts)
rate_25_720p_422.timing: 3600 of 3600 results, 695.0 core clocks per macroblock between results, 695.0 between begins, latency 1629 / 1749 / 2004 clocks (min / mean / max), 0 stop rises during traffic
```

Unpaced, the design takes 528.9 core clocks per 4:2:2 macroblock (94,500 macroblocks/s), 76 % of
the 694.4 that 72,000 macroblocks/s allow at 50 MHz, so the bar is met and finding 17 of the design
review is now measured in 4:2:2 as well. Stop then rises as flow control with 5 or 6 macroblocks
begun and without a result. On the same commit the 4:2:0 frame takes 492.6, so 4:2:2 costs 7 % more
core clocks per macroblock. The partner counted 84 NAKs and 350 resends on the forward link with no
record corrupted, against 18 NAKs and 84 resends in the 4:2:0 unpaced run of the same commit. Their
cause was not investigated. Both cases passed with every result matched, and the paced runs had 2
NAKs and 4 resends.

```
toptb: partner: 84 NAKs and 350 resends on the forward link, 0 timer expiries, 0 NAKs and 0 duplicates on the return link, 3340 stop rises, 0 and 0 corrupted records
toptb: case rate_25_720p_unpaced_422: PASS at 39697.6 us (3600 of 3600 results, 0 restarts)
rate_25_720p_unpaced_422.timing: 528.90 core clocks per macroblock, at or under 694.4
```

The all-nonzero 4:2:2 frame needs 1,661.4 core clocks per macroblock (30,100 macroblocks/s), close
to the 1,651 that finding 24 of the design review gives for the lanes, so stop rose 3,598 times in
3,600 macroblocks, as the requirements allow. Nothing was lost.

In the run with errors and a reload, six forward records and two result records were corrupted
(the partner counted 2 on the left and 4 on the right), and the partner reloaded before the first
sending of candidate 12 of macroblock 2000 with both clocks stopped for 30 µs. The first frame
delivered macroblocks 0 to 1997. Macroblocks 1998 to 2001, begun around the reload, got no result
and the rest of that frame was skipped, as a reload allows, and the second frame delivered all
3,600, the same 5,598 results as in 4:2:0. The link was ready
113.9 µs after the clocks returned, against the 1 ms limit that the testbench checks, and `FLAGS`
read 0x1f. The two stop rises fall at core clocks 1,476,279 and 1,476,833, just after both sides
were ready again at 29.49 ms, where the case allows them.

```
toptb: 29348.908 us: partner reload, clocks stop for 30.0 us
toptb: 29492.821 us: both sides ready, epoch 3
toptb: link ready 113.9 us after clock return
toptb: 79541.389 us: FLAGS 0000001f
toptb: case errors_reload_720p_422: PASS at 79579.2 us (5598 of 7200 results, 1 restarts)
```

## Trace on and off

`trace_same_422` runs `rate_25_422`, the 20 x 4 frame of `rate_25` in 4:2:2, with capture on and
off. Both runs passed, the trace-on run made 1,830 SDRAM writes during traffic and the trace-off
run none, and all 80 begins and 80 results fell on the same core clocks (73 s and 47 s). The target
now also fails when either run fails its case, which it did not before. `trace_same` in 4:2:0 was
run again through the changed recipe and passed as before, with 1,660 SDRAM writes and every
begin and result on the same clock.

```
sdram writes during traffic: 1830 with trace on, 0 off
begins: 80 and 80, 0 differ
results: 80 and 80, 0 differ
```

## Not run

`make release` was not run with the 4:2:2 bars, so the layout of `scripts/release.sh` and its wall
time with both formats were checked only with a stand-in `make` that logs its calls, and the time
given in `doc/verification.rst` is an estimate from the runs above. The `compare` target has no
4:2:2 case, so the word-level models were not compared with the pins in 4:2:2, and no 4:2:2 frame
was run at the pins. The reload run had trace capture off, as in 4:2:0. The NAKs of the unpaced
4:2:2 run were counted but not traced to their cause. The 4:2:2 smoke case on the synthesized
netlist has its own record (`runs/netlist_smoke.md`).
