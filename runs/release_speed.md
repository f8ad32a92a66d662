# Top-level simulation speed and the full-length runs

A full-length run simulates 1280 x 720 frames (80 x 45 macroblocks, 3,600 per frame) through the
pins of `galliard_top` at 72,000 macroblocks/s, 13.9 µs per macroblock, with every result compared
with the Python model by the partner model of `tb/top`. One frame is 50 ms of simulated traffic, a
captured second is 1 s, and reading its 45.8 MB of trace back at the 55 MB/s measured below adds
about 0.8 s more. The top-level testbench was measured first, to see which of these runs can end
within about two hours.

Unless stated otherwise the RTL and `tb/top` are those of commit 5518360, exported with
`git archive 5518360 rtl tb/top tb/trace model tests` into the build folder, because the working
tree was being edited at the time. The machine was shared, with a load average of 20 to 53 on
15 cores, so wall times vary by a factor of up to three. The rates below are Verilator's own
figure, simulated time per CPU second of the simulator, which the load changes far less.

## Speed at the pins

| Build | Case | Simulated | Wall | µs per CPU s |
|---|---|---|---|---|
| `tb/top`, adccdce, 1 thread | `smoke` | 1,656.5 µs | 87.5 s | 19.0 |
| `tb/top`, adccdce, 1 thread | `smoke` to 300 µs | 300 µs | 14.2 s | 21.2 |
| `tb/top`, adccdce, `--threads 4` | `smoke` to 300 µs | 300 µs | 40.6 s (135.6 s CPU) | 2.2 |
| `tb/top`, adccdce, 1 thread | `rate_25` | 3,659.3 µs | 183.3 s | 20.2 |
| `tb/release` pins, 1 thread | `smoke` | 1,656.5 µs | 91.5 s | 21.6 |
| `tb/release` pins, 1 thread | `short_errors` | 1,783.7 µs | 120.4 s | 17.2 |
| `tb/release` pins, 1 thread | `frame_6x3` | 2,801.0 µs | 444.9 s | 16.7 |
| `tb/release` pins, 1 thread | `rate_25` | 3,659.3 µs | 385.0 s | 17.2 |

```
make -C tb/top BUILD=build/release/toptb smoke
python3 tb/top/run_cases.py --simulator build/release/toptb/verilator/Vtop_tb \
  --cases build/release/toptb/cases --logs build/release/toptb/logs rate_25
build/release/toptb/verilator/Vtop_tb +limit_us=300 $(cat build/release/toptb/cases/smoke/plusargs.txt)
```

The multithreaded build is ten times slower than the single-threaded one, because the threads
synchronize at every time slot and most slots carry very little work. Every build below uses one
thread. Compiling the model with `OPT_FAST=-O2` instead of Verilator's default `-Os` was slower too
(113.8 against 133.2 µs per CPU second on the same 400 µs of `smoke`, run side by side).

Each of these rates is about 1,000 core clocks per second. At the pins, a 50 ms frame takes about
45 minutes of CPU time and a captured second with its read back about 30 hours.

## Where the time goes

`perf record` on 300 µs of `smoke` at the pins puts 24 % of the time in `_eval_act`, 20 % in
`_eval_triggers_vec__act`, 7 % in `_eval_nba` and about 15 % in the coroutine and delay scheduler
of `--timing`. The RTL's own logic hardly shows. The cost is per time slot, not per gate, so the
number of distinct event times decides the speed. A uprobe on `Vtop_tb::eval_step`, which the
generated main loop calls once per time slot, counted them over 100 µs of `smoke`:

```
perf record -g build/release/toptb/verilator/Vtop_tb +limit_us=300 <plusargs of smoke>
perf probe -x <model> -a 'step=<address of Vtop_tb::eval_step from nm -C>'
perf stat -e probe_Vtop_tb:step <model> +limit_us=100 <plusargs of smoke>
```

The pin-level figures are from the `tb/top` build of commit adccdce, the word-level figure from a
word-level build of the working tree shortly after it.

| Build | Settings | Time slots per µs |
|---|---|---|
| pins | default (`window_ps` 300, `phase_steps` 4) | 8,834 |
| pins | `+window_ps=0 +phase_steps=1` | 3,030 |
| word level (below) | default | 1,464 |

At the pins, the serializer's phase steps and noise levels account for about 5,800 slots per µs.
The 240 MHz forwarded clocks, the edge clocks and the pads, each delayed by its own tap of the
gearbox's delay line, add about 1,570 more. What is left at the word level is the clocks
themselves, about 640 slots per µs from the four PLL outputs (tx and tx_90 alone give 480), 480
from the two 120 MHz receive clocks, 200 from the 4 ns delayed SDRAM model clock, 180 from the USB
clock and the host's data edges, and 50 from the board clock. One slot costs about 7 µs of CPU.
The 16 lanes are small against this. The SDRAM model is small too, as long as its table of written
words has room (see the first full-length run below).

## Word-level link model

`tb/release` builds the top level with three modules replaced by models of the same name and ports,
so that no 240 MHz clock or 480 Mb/s pin is simulated. Every unit above the wrappers is the real
RTL, including the receivers' training, bit slip and word deskew.

| Replaced | Model | Behaviour |
|---|---|---|
| `tb/top/forward_serializer.v` | `tb/release/word_serializer.v` | drives the forwarded clock pin at the word rate (120 MHz with the side's drift) and computes each pair's four bits per word. Each pair lags by its skew from `skews.txt` rounded to whole bits, plus 1 (left) or 2 (right) bits, so slip and deskew still work. There is no noise window. |
| `rtl/wrap/lvds_receive_gearbox.v` | `tb/release/gearbox_word_model.v` | takes its pair's four bits from the sender at the rising edge of the divided clock. The delay taps move and report their limit as in the wrapper, but do not change the data, so every tap samples cleanly. |
| `rtl/wrap/clock_divider.v` | `tb/release/divider_bypass.v` | passes the word clock through, held low in reset |

The gearbox model finds its side and pair from its own instance name (`%m`) and reads the sender
by a hierarchical reference (`WORD_SOURCE`), so the build is Verilator-only. The same cases were run
with both builds of `tb/release`, each checked against the model by the partner:

| Case | Pins | Word level | Pins, µs per CPU s | Word level, µs per CPU s |
|---|---|---|---|---|
| `smoke` | PASS, 1 of 1 results at 1,656.5 µs | PASS, 1 of 1 results at 1,656.5 µs | 21.6 | 108.0 |
| `short_errors` | PASS, 6 of 6 at 1,783.7 µs | PASS, 6 of 6 at 1,783.7 µs | 17.2 | 97.3 |
| `frame_6x3` | PASS, 36 of 36 at 2,801.0 µs | PASS, 36 of 36 at 2,802.0 µs | 16.7 | 92.0 |
| `rate_25` | FAIL, stop rose, 80 of 80 at 3,659.3 µs | FAIL, stop rose, 80 of 80 at 3,658.2 µs | 17.2 | 97.8 |

```
make -C tb/release ROOT=<export> compare
```

The word level is five to six times faster. Link training ends at 109.8 µs instead of 116.8 µs,
since the model has no noise to scan through. The verdicts and the result counts are the same, and
at both levels every cost was checked against the model. The macroblock
latencies agree within a few clocks (mean 2,680 against 2,681 core clocks in `short_errors`, 3,943
against 3,946 in `frame_6x3`), and the stop rises are the same in number. `rate_25` fails at
both levels in the same way, with one stop rise during traffic, counted by `0x0228` and by the
partner, see below.

## Run plan

| Run | Simulated | CPU time, pins | CPU time, word level |
|---|---|---|---|
| 25 % frame, paced, with its 2.3 MB trace read back | 93 ms | 1.4 h | 15 min |
| 25 % frame, unpaced, trace off | 38 ms | 0.6 h | 7 min |
| all-nonzero frame, paced, trace off | 112 ms | 1.6 h | 19 min |
| link errors and a reload in one frame, next frame complete, trace off | 80 ms | 1.2 h | 15 min |
| captured second, trace on, read back after the run | about 1.85 s | 27 h | 5 h |
| captured second, trace off | about 1.0 s | 15 h | 2.7 h |

The CPU times use the rates measured here, 19 µs per CPU second at the pins and 100 at the word
level. Every single-frame run fits within two hours of CPU even at the pins (though not in wall
time on the loaded machine), and takes under 20 minutes at the word level. The captured second
fits neither. Reading the trace back while the capture runs (the ring holds
64 MB, and reading at 55 MB/s would keep up with 45 MB/s of capture) brings the trace-on run to about
1.05 s and 3 hours, with the trace-off twin run side by side on a second core. The second also
needs a partner that builds each frame's records from one stored frame, because
72,000 macroblocks of records would be 151 million words (a hex file of about 2 GB), and a trace
check that compares the read-back bytes with the model in Python rather than from a preloaded
memory.

## Full-length runs

`tb/release/prepare_release.py` generates the 80 x 45 frames with `model.stimulus.make_frame` and
writes their inputs and expected outputs with `tb/top/prepare.py` into the build folder (about
2.5 minutes of Python for a 25 % frame). `tb/release/release_tb.v` wraps `top_tb` and logs the
time, in core clocks, at which the partner begins each macroblock and receives each result, every
change of `return_stop` and the SDRAM write commands at the pins. `tb/release/timing_summary.py`
reads that log.

```
make -C tb/release ROOT=<export> rate_25_720p
make -C tb/release ROOT=<export> dense_720p
make -C tb/release ROOT=<export> errors_reload_720p
tb/release/run_release.py --simulator build/release/words/Vrelease_tb --cases build/release/cases \
  --logs build/release/logs/unpaced --plusarg +pace_ns=0 --plusarg +expect_no_stop=0 \
  --plusarg +trace_enable=0 --plusarg +timing_log=build/release/logs/unpaced/rate_25_720p.timing \
  rate_25_720p
```

These runs used `tb/top` of commit 5518360 with three additions made in the build folder, which
`tb/top` now has itself with the earlier defaults: `TOPTB_MACROBLOCKS` sets the macroblock limit of `top_tb.v` and
`partner.v` (512 before, 8,192 here), `TOPTB_SDRAM_TABLE_WIDTH` sets the SDRAM model's table
(2^17 before, 2^24 here) and `+trace_enable=0` runs a case with trace capture off. Without the first,
the full-length cases stop at `$readmemh` ("file address beyond bounds of array"). The all-nonzero
run was made before the table change, with capture off, so the table did not matter.

| Run | Verdict | Simulated | Wall | µs per CPU s | Core clocks per macroblock | Latency, clocks (min, mean, max) | Stop rises |
|---|---|---|---|---|---|---|---|
| 25 % frame, paced, trace on | FAIL on stop, 3,600 of 3,600 | 92,968 µs | 913 s | 103.5 | 695.0 | 1,509, 1,644, 1,904 | 88 |
| 25 % frame, unpaced, trace off | PASS, 3,600 of 3,600 | 38,163 µs | 448 s | 88.2 | 507.9 | 1,642, 2,262, 5,367 | 2,713 |
| all-nonzero frame, paced, trace off | PASS, 3,600 of 3,600 | 112,055 µs | 1,237 s | 100.5 | 1,534.0 | 3,440, 4,971, 5,333 | 3,598 |
| two 25 % frames, errors and a reload, paced, trace off | PASS, 5,598 of 7,200 | 79,553 µs | 898 s | 91.0 | 696.4 | 1,507, 1,644, 7,381 | 137 |

Every result of every macroblock matched the model. Unpaced, the design takes 507.9 core clocks per
25 % macroblock (98,400 macroblocks/s), 73 % of the 694.4 that the stated rate allows. Stop then rises
as flow control with 4 or 5 macroblocks begun and without a result. In that run the partner also
counted 4 NAKs, 64 resends and one replay timer expiry on the forward link with no record
corrupted, and the case still passed. The all-nonzero frame needs 1,534 core clocks per macroblock
(32,600 macroblocks/s), so stop rises once per macroblock. Nothing is lost.

In the paced 25 % frame every result matched the model, and all 3,600 trace units (2,289,600
bytes) were read back through the bridge pins in 41.3 ms, 55 MB/s, and matched the model word for
word. The counters and FIFO occupancies passed their end checks, and the SDRAM model reported no
violation. The case fails only because stop rose 88 times during traffic (below).

```
toptb: 51582.724 us: every result received
toptb: 51623.814 us: TRACE_POINTER 0022efc0, 2289600 bytes
toptb: 92923.417 us: 3600 trace units read back
toptb: ERROR 92932.233 us: stop rises caused by slots is 00000058, expected 00000000
toptb: case rate_25_720p: FAIL at 92968.4 us, stage end: checks failed (errors: testbench 2, partner 0, host 0, sdram model 0; 3600 of 3600 results)
```

The run with errors has two copies of the 25 % frame. In the first, six candidate and chosen-modes
records are corrupted (two on the left side and four on the right, as the partner counted), two
result records are taken as corrupt on the return link, and the partner reloads before the first
sending of candidate 12 of macroblock 2000, with both clocks stopped for 30 µs. Every one of the
5,598 results matched the model. The first frame delivered macroblocks 0 to 1997, the two begun
after them were lost and the rest of that frame was skipped, as a reload allows. The link was ready
114.2 µs after the clocks returned, `FLAGS` showed the loss on both sides, the link restart, the
dropped macroblock and the discarded results (0x1f), and the second frame delivered all 3,600
macroblocks, the first of them 149 µs after clock return.

```
toptb: 29326.767 us: partner reload, clocks stop for 30.0 us
toptb: 29357.821 us: partner takes epoch 2
toptb: 29470.955 us: both sides ready, epoch 2
toptb: link ready 114.2 us after clock return
toptb: case errors_reload_720p: PASS at 79552.8 us (5598 of 7200 results, 1 restarts)
```

### First paced run

The first paced run slowed from about 70 to about 20 simulated µs per wall second after some 830
macroblocks and was stopped at 2,452 results. The SDRAM model keeps every written word in an open
hash table of 2^17 entries, and a trace unit is 159 words, so the table is full after 824
macroblocks. From then on each new word probes the whole table, and the model reports
"storage table full", which fails the case. That report was still in the simulator's output buffer
when the run was stopped, so the cause rests on the arithmetic and on the rerun. With a table of
2^24 entries the rerun kept its rate to the end. `release_tb.v` now flushes its output every
simulated millisecond, so a long run shows its progress and its first errors while it runs.

### Trace on and off

`make -C tb/release trace_same` runs a case twice, with trace capture on and off, and requires every
begin and every result at the same core clock, SDRAM writes in the first run and none in the second.
On `rate_25` (80 macroblocks) the trace-on run made 1,660 SDRAM writes during traffic and the
trace-off run none, and all 80 begins and 80 results fell on the same clocks. Both runs fail the
case on the stop rise described below. The check fails when the two logs are given the other way
round, and when a log has an unparsed line or no end line.

## Stop in the 25 % frame

At commit 5518360 stop rises during paced 25 % traffic, which the requirements forbid. In `rate_25`
it rose once, for 3 core clocks, and `0x0228` counted it, at the pins and at the word level alike.
In the 720p frame it rose 88 times in 3,600 macroblocks, for 25 core clocks on average and 94 at
most. Every one of the 88 rises came with exactly 3 macroblocks begun by the partner and without a
result. The latency from begin to result is 1,509 to 1,904 core clocks (1,634 median, 1,839 at the
99th percentile), 2.2 to 2.7 macroblock periods, so 3 macroblocks are in flight for part of every
period, and stop rises in some of those. The cause inside the design was not investigated here.

## Commit 249df6c

The harness was run again on commit 249df6c, with `tb/top` and `tb/release` of the working tree
after it, in which `tb/top` has the macroblock and table sizes and `+trace_enable` itself. The tree
was exported with `git archive 249df6c` into the build folder, because other units were being
edited. The load average was 9 to 48 on 15 cores, and every run was limited to six of them.

```
git archive 249df6c rtl tb/top tb/trace model tests | tar -x -C <export>
cp tb/top/top_tb.v tb/top/partner.v <export>/tb/top/ && cp -r tb/release <export>/tb/
make -C <export>/tb/release BUILD=<build>/release JOBS=3 compare
make -C <export>/tb/release BUILD=<build>/release JOBS=3 trace_same
make -C <export>/tb/release BUILD=<build>/release JOBS=3 rate_25_720p
```

`compare` passed (1,119 s of wall time for the eight runs). Both levels give the same verdicts,
result counts and stop rises, and the mean latencies agree within 4 core clocks.

| Case | Verdict at both levels | Stop rises | Latency, pins (min, mean, max) | Latency, word level | Wall, pins | Wall, word level |
|---|---|---|---|---|---|---|
| `smoke` | PASS, 1 of 1 | 0 | 1,644 | 1,644 | 143.4 s | 38.6 s |
| `short_errors` | PASS, 6 of 6 | 3 | 1,644, 2,686, 3,404 | 1,644, 2,684, 3,398 | 237.5 s | 42.5 s |
| `frame_6x3` | PASS, 36 of 36 | 25 | 1,657, 3,944, 7,131 | 1,657, 3,948, 7,124 | 289.9 s | 38.9 s |
| `rate_25` | FAIL on stop, 80 of 80 | 1 | 1,529, 1,634, 1,814 | 1,529, 1,633, 1,814 | 274.0 s | 49.2 s |

`trace_same` passed on `rate_25`. The trace-on run made 1,660 SDRAM writes during traffic and the
trace-off run none, and all 80 begins and 80 results fell on the same core clocks. Both runs fail
the case on the one stop rise and on nothing else. With capture off the end checks expected and
found no trace unit.

`rate_25_720p` failed on stop, as on commit 5518360:

```
toptb: 51582.724 us: every result received
toptb: 51623.814 us: TRACE_POINTER 0022efc0, 2289600 bytes
toptb: 92923.417 us: 3600 trace units read back
toptb: ERROR 92932.233 us: stop rises caused by slots is 00000061, expected 00000000
toptb: case rate_25_720p: FAIL at 92968.4 us, stage end: checks failed (errors: testbench 2, partner 0, host 0, sdram model 0; 3600 of 3600 results)
rate_25_720p.timing: 3600 of 3600 results, 695.0 core clocks per macroblock between results, 695.0 between begins, latency 1507 / 1645 / 1907 clocks (min / mean / max), 97 stop rises during traffic
```

| Commit | Verdict | Core clocks per macroblock | Latency, clocks (min, mean, max) | Stop rises | Wall | µs per CPU s |
|---|---|---|---|---|---|---|
| 5518360 | FAIL on stop, 3,600 of 3,600 | 695.0 | 1,509, 1,644, 1,904 | 88 | 913 s | 103.5 |
| 249df6c | FAIL on stop, 3,600 of 3,600 | 695.0 | 1,507, 1,645, 1,907 | 97 | 1,561 s | 78.7 |

Every result and all 3,600 trace units matched the model. Stop rose 97 times during traffic, for
25.6 core clocks on average and 97 at most, each time with exactly 3 macroblocks begun and without a
result, as before. The latency median is 1,635 clocks and its 99th percentile 1,842. The lower rate
per CPU second is the load of the machine. The stop rises are a known design issue and are left
failing here.

## Repeated on commits 290e6ce and b0939bd

After the packer's early slot release (`runs/rate_latency.md`) and the timing changes of the sixth to
eighth full-size runs, the full-length runs were repeated from clean worktrees, once on commit
290e6ce (RTL of commit e10be76, control FIFO in LUT RAM) and once on commit b0939bd (control FIFO in
block RAM), each with its own build folder, the two side by side with the captured second and the
full-size runs:

```
make -C tb/release BUILD=<folder>/release JOBS=4 words
make -C tb/release BUILD=<folder>/release JOBS=4 rate_25_720p   # and dense_720p, errors_reload_720p, trace_same
make -C tb/top BUILD=<folder>/toptb fourstate
```

| Run | Commit | Verdict | Core clocks per macroblock | Latency, clocks (min, mean, max) | Stop rises | Wall |
|---|---|---|---|---|---|---|
| 25 % frame, paced, trace on | 290e6ce | PASS, 3,600 of 3,600 | 695.0 | 1,499, 1,619, 1,841 | 0 | 1,509 s |
| 25 % frame, paced, trace on | b0939bd | PASS, 3,600 of 3,600 | 695.0 | 1,499, 1,620, 1,841 | 0 | 1,305 s |
| all-nonzero frame, paced | 290e6ce | PASS, 3,600 of 3,600 | 1,534.0 | 3,439, 5,262, 5,591 | 3,598 | 1,791 s |
| all-nonzero frame, paced | b0939bd | PASS, 3,600 of 3,600 | 1,533.9 | 3,439, 5,262, 5,596 | 3,598 | 1,502 s |
| two 25 % frames, errors and a reload | 290e6ce | PASS, 5,598 of 7,200 | 696.4 | 1,503, 1,619, 7,251 | 2 | 1,311 s |
| two 25 % frames, errors and a reload | b0939bd | PASS, 5,598 of 7,200 | 696.4 | 1,504, 1,620, 7,251 | 2 | 1,057 s |
| 25 % frame, paced, trace on, `make release` | ad7472e | PASS, 3,600 of 3,600 | 695.0 | 1,499, 1,620, 1,841 | 0 | 1,207 s |
| all-nonzero frame, paced, `make release` | ad7472e | PASS, 3,600 of 3,600 | 1,533.9 | 3,439, 5,262, 5,596 | 3,598 | 1,444 s |
| two 25 % frames, errors and a reload, `make release` | ad7472e | PASS, 5,598 of 7,200 | 696.4 | 1,504, 1,620, 7,251 | 2 | 1,089 s |

Every result of every run matched the model. The paced 25 % frame no longer raises stop, and all
3,600 of its trace units were read back through the bridge pins and matched the model word for
word. In the run with errors and a reload the link was ready 113.7 µs after the clocks returned,
and the two stop rises fall at core clocks 1,475,784 and 1,476,380 (29.52 and 29.53 ms), just after
both sides were ready again at 29.48 ms, where the case allows them. `trace_same` passed on both commits: 1,660 SDRAM writes with capture
on and none off, and all 80 begins and 80 results on the same core clocks. The four-state run
(`smoke` in Icarus) passed on both, in 781 s and 823 s. The rows of commit ad7472e come from
`make release` on a fresh clone (`runs/release_signoff.md`), where `trace_same` and the four-state
run passed as well and the reload case again gave a link ready 113.7 µs after the clocks returned.

## Not run

The captured second has its own record (`runs/captured_second.md`). The run with errors and a reload
ran with trace capture off, so the trace across a reload was not checked at full length. The
pin-level build was not run on a full frame, and the comparison of the two levels covers the four
short cases above only. `--threads` other than 4 was not measured, and `trace_same` was run on
`rate_25` only. The unpaced run was not repeated after commit 5518360.
