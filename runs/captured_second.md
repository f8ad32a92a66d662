# The captured second

The captured second sends 72,000 macroblocks (20 frames of 1280 x 720, one second at 20 frames/s)
through the pins of `galliard_top` at 13,889 ns per macroblock with trace capture on, once in
4:2:0 (`captured_second`) and once in 4:2:2 (`captured_second_422`). The partner checks every
result record on the return link against the model, as in every case. While the capture runs, the
host model reads the trace back through the bridge pins at the bridge's own rate, and after the run
`tb/release/check_trace_stream.py` compares every read-back trace unit (result record and digest
record) with the model's, word for word. Stop must never rise from the first begin to the last
result.

The run uses the word-level build of `tb/release` (`runs/release_speed.md`). The forward
serializer, the receive gearboxes and the clock dividers are replaced by models of the same name and
ports. Every unit above the wrappers is the real RTL. The SDRAM is the model of `tb/trace` with a
table of 2^24 words, which holds the 11.4 million words of a 4:2:0 second and the 12.6 million of
a 4:2:2 one.

Until this change the second repeated one stored frame twenty times, changing only serials, frame
numbers and one CRC, in 4:2:0 only, and `make release` compared two of the twenty passes with the
model. The second now has twenty distinct frames in each format, and every frame is the model's own
output.

## Frames

Each frame is drawn from seeds of its own by `prepare_second.py`: content (`make_frame`, 25 %
occupancy), two to five slices with the first at address 0, a slice QP from 0 to 51 per slice,
and the sides of its records. The draws are fixed by the case seed (11 for 4:2:0, 12 for 4:2:2),
and the preparation fails if two frames share a content seed, slice starts or QPs. The drawn
frames have 2 to 5 slices, slices as short as 14 macroblocks (4:2:0) and 16 (4:2:2), and QPs from
1 to 49 (4:2:0) and 0 to 51 (4:2:2). Three of the twenty lines of each `frames.txt`:

```
captured_second
frame 0 seed 1300802739 sides 422760763 slices 0:48 1233:11 1872:42 2595:27 3296:12
frame 12 seed 733271838 sides 559200865 slices 0:43 108:25 1463:49 1477:7
frame 19 seed 1985158340 sides 695985761 slices 0:39 2643:44
captured_second_422
frame 0 seed 1430497511 sides 1913130248 slices 0:0 1052:44 1837:10 3294:38
frame 8 seed 861457040 sides 2058775675 slices 0:45 625:24 2444:8 3348:51
frame 19 seed 676740872 sides 1380728195 slices 0:0 229:49 1983:33 2222:48 2657:0
```

Frame r has frame number r, and the serials continue from frame to frame. The model codes each frame
with an estimator of its own, while the RTL keeps its states, neighbor flags, serial and frame
number across frames. For every frame the preparation walks the frame again with an estimator left
with the states of another QP and every neighbor flag set, and every macroblock found the start
states and neighbor terms it was coded with, so nothing but the serial and the frame number carries
over. Beside the simulation, the target runs one estimator over all twenty frames in turn, as the
RTL sees them, and compares its result and trace unit of every macroblock with the prepared ones.
The full runs below were started before that step joined the target, so it was run by hand on the
same prepared cases:

```
captured_second: 72000 results and trace units equal to one estimator run over the whole second, 1178 s, peak 442 MB
captured_second_422: 72000 results and trace units equal to one estimator run over the whole second, 975 s, peak 481 MB
```

## Streaming

| | Replayed frame (commit ad7472e) | Distinct frames (this change) |
|---|---|---|
| frames | one 4:2:0 frame sent 20 times, fields patched per pass | 20 distinct frames per format |
| partner input | records and expected results of 3,600 macroblocks in memory | 256 slots, each macroblock read from `records.bin` when it is begun |
| model in `make release` | one frame plus two passes to check the patching, 10 min, 2.3 GB | every frame, 10.4 min (4:2:0, 4 jobs) and 17.5 min (4:2:2, 3 jobs), 1.1 and 1.2 GB per job |
| model over all twenty frames as one run | 58 min and 17.4 GB, once, outside the flow | beside the simulation, 20 and 16 min, 0.44 and 0.48 GB |
| trace comparison | whole read-back and stored frame in memory | both files read one unit at a time, 17 to 20 s and 14 MB for a second |

The partner begins macroblock n only once macroblock n - 256 has its result and none of its records
waits to be sent or acknowledged, because a resend reads the slot. In a paced second a result comes
back within about 3 macroblocks, so the slots never hold up a begin. The stream is 946,944,000
bytes in 4:2:0 and 1,026,000,000 in 4:2:2, and the model's trace 99 and 110 MB of text.

## Simulation speed

Verilator compiles its C++ with `-Os` by default. The same model compiled with `-O2` ran the short
4:2:0 second in 68.0 s against 104.4 s, side by side on the same machine, with byte-identical timing
logs and read-back, so the second's models are now compiled with `-O2`:

```
PASS  captured_second_short       68.0 s  at 6318.4 us (320 of 320 results, 0 restarts)   -O2
PASS  captured_second_short      104.4 s  at 6318.4 us (320 of 320 results, 0 restarts)   -Os
```

The full 4:2:0 second first ran on the `-Os` model at about 240 macroblocks per wall minute (load
average 15 to 30 on 15 cores), which would have taken about 5 h. It was stopped after 7,000
macroblocks and restarted on the `-O2` models.

## Short runs

Both short cases are four distinct 20 x 4 frames, 320 macroblocks, so the serial wraps in the last
frame. They were run on commit 73961f2 with the changes of this record, on the `-O2` models that
the full runs use, beside the full runs:

```
make -C tb/release BUILD=<build>/release JOBS=2 SECOND_JOBS=1 captured_second_short captured_second_short_422
```

```
captured_second_short: 4 distinct frames, 320 macroblocks, no macroblock depends on an earlier frame
PASS  captured_second_short       87.4 s  at 6318.4 us (320 of 320 results, 0 restarts)
captured_second_short: 320 results and trace units equal to one estimator run over the whole second, 4 s, peak 27 MB
check_trace_stream: 320 of 320 trace units match the model (203520 bytes read back): PASS
check_trace_stream: 319 of 320 trace units match the model (203520 bytes read back): FAIL
captured_second_short.timing: 320 of 320 results, 695.0 core clocks per macroblock between results, 695.0 between begins, latency 1513 / 1628 / 1908 clocks (min / mean / max), 0 stop rises during traffic

captured_second_short_422: 4 distinct frames, 320 macroblocks, no macroblock depends on an earlier frame
PASS  captured_second_short_422    94.4 s  at 6498.4 us (320 of 320 results, 0 restarts)
captured_second_short_422: 320 results and trace units equal to one estimator run over the whole second, 4 s, peak 27 MB
check_trace_stream: 320 of 320 trace units match the model (224640 bytes read back): PASS
check_trace_stream: 319 of 320 trace units match the model (224640 bytes read back): FAIL
captured_second_short_422.timing: 320 of 320 results, 695.0 core clocks per macroblock between results, 695.0 between begins, latency 1636 / 1751 / 1959 clocks (min / mean / max), 0 stop rises during traffic
```

The make run exited with 0. The second `check_trace_stream` line of each case is the planted byte,
which the check must fail, and it did so with status 1. The testbench read back 314 (4:2:0) and 317
(4:2:2) of the 320 units during the run, with a largest lag of 23,532 and 40,014 bytes. The earlier
runs of both cases on the `-Os` models gave the same lines apart from the wall times.

Each check added here was seen to fail on a bad input. The read-back inputs were written from the
model's trace and then changed, and the stream inputs were cut from or added to the prepared
`records.bin`:

| Check | Input | Outcome |
|---|---|---|
| `check_trace_stream.py` | one bit of the middle unit inverted (`--plant`) | status 1, 319 of 320 units match |
| | read-back cut inside unit 311 | status 1, "the read-back ends 34 words into trace unit 311" |
| | three words more than the second | status 1, "3 words read back after the last of the model's 320 units" |
| | an unparsable line, a missing file | status 2, cannot run |
| | `--plant` on a read-back that ends before the middle unit | status 2, cannot run |
| `prepare_second.py --check` | one trace word changed | status 1, "macroblock 47 differs from the model run over the whole second" |
| | one bit of an expected result in `records.bin` changed | status 1, macroblock 200 |
| | `records.bin` missing | status 1 |
| partner, record stream | stream cut after 300 macroblocks | FAIL, "the record stream ends inside macroblock 300" |
| | one macroblock more than the case | FAIL, "the record stream holds more than 320 macroblocks" |

With `+stored_macroblocks=2` the partner has two slots, so every begin waits for the result of the
macroblock two before it. The short 4:2:0 case then passed with 793.3 core clocks between begins
instead of 695.0, every result and all 320 trace units matched, and stop did not rise, so a slot
is not reused while its macroblock can still be resent or checked.

## Full runs

Both full seconds were run side by side on the `-O2` models, each with its own model folder, in one
build folder, beside other jobs (load average 2 to 27 on 15 cores), on commit 73961f2 with the
changes of this record except the one-estimator step of the target, which was added during the
runs and run by hand (above):

```
make -C tb/release BUILD=<build>/release JOBS=2 captured_second
make -C tb/release BUILD=<build>/release JOBS=2 captured_second_422
```

```
PASS  captured_second          12388.3 s  at 1002667.3 us (72000 of 72000 results, 0 restarts)
toptb: 1002622.014 us: TRACE_POINTER 02babb00, 45792000 bytes
toptb: 1002622.014 us: 72000 trace units read back, 71993 of them during the run, in 3461 reads, largest lag 24168 bytes
- Verilator: $finish at 1s; walltime 12387.217 s; speed 84.859 us/s
check_trace_stream: 72000 of 72000 trace units match the model (45792000 bytes read back): PASS
check_trace_stream: 71999 of 72000 trace units match the model (45792000 bytes read back): FAIL
captured_second.timing: 72000 of 72000 results, 695.0 core clocks per macroblock between results, 695.0 between begins, latency 1499 / 1619 / 1921 clocks (min / mean / max), 0 stop rises during traffic

PASS  captured_second_422      12198.5 s  at 1002915.4 us (72000 of 72000 results, 0 restarts)
toptb: 1002869.856 us: TRACE_POINTER 03033d80, 50544000 bytes
toptb: 1002869.856 us: 72000 trace units read back, 71967 of them during the run, in 1829 reads, largest lag 53352 bytes
- Verilator: $finish at 1s; walltime 12197.397 s; speed 86.358 us/s
check_trace_stream: 72000 of 72000 trace units match the model (50544000 bytes read back): PASS
check_trace_stream: 71999 of 72000 trace units match the model (50544000 bytes read back): FAIL
captured_second_422.timing: 72000 of 72000 results, 695.0 core clocks per macroblock between results, 695.0 between begins, latency 1626 / 1746 / 2086 clocks (min / mean / max), 0 stop rises during traffic
```

Both targets exited with 0. Every result and every trace unit of the twenty distinct frames matched
the model in both formats, the counters and FIFO occupancies passed their end checks, and stop did
not rise during traffic. The second `check_trace_stream` line of each is the planted byte, caught
with status 1. The one stop rise that the partner counts comes after the last result, when run is
cleared. The read-back never fell more than 53,352 bytes behind the capture in 4:2:2, where the
capture takes 50.5 MB/s of the bridge's 55 MB/s, so the 64 MiB ring was far from overrun.

| Step | `captured_second` | `captured_second_422` |
|---|---|---|
| preparation (`/usr/bin/time -v`) | 10 min 24 s with 4 jobs, 2,360 s of CPU, 116 to 132 s per frame, 1.12 GB per job | 17 min 31 s with 3 jobs, 2,841 s of CPU, 129 to 166 s per frame, 1.22 GB per job |
| Verilator build, two threads | 205 s | 208 s |
| simulation | 12,388 s (3 h 26 min), 545 to 963 s per frame, 620 s mean | 12,199 s (3 h 23 min), 535 to 941 s per frame, 611 s mean |
| simulator memory | 210 MB | 210 MB |
| one estimator over the second, run by hand | 1,178 s, 442 MB | 975 s, 481 MB |
| one trace comparison, run again afterwards | 16.7 s, 14 MB | 20.0 s, 14 MB |
| the whole target from the build | 3 h 30 min | 3 h 27 min |

The time per frame varied with the machine's load, from 535 to 963 s. With the preparation in
front, a second took 3 h 41 min (4:2:0) and 3 h 45 min (4:2:2) here. At the slowest rate seen for
the whole second, the simulation alone would take 5.3 h, so the five-hour bound of `make release`
holds only while the machine is not loaded that heavily for the whole run.

## Not run

The trace-off twin of the second was not built; trace on and off are compared on `rate_25`
(`runs/release_speed.md`). The second has no link error, reload or reset. `make release` with both
seconds was not run, and neither was the full `captured_second` target with the one-estimator step
inside it; that step was run by hand on the same cases. The `full` set of `tb/top` was not run
with the changed partner. Its `ci` set (19 of 19), `format_alternate`, `frame_6x3`, `rate_25`,
`format_mismatch_420` and the four-state `smoke` passed.
