# The captured second

The captured second sends 72,000 macroblocks (20 frames of 1280 x 720, one second at 20 frames/s)
through the pins of `galliard_top` at 13,889 ns per macroblock with trace capture on. The partner
checks every result record on the return link against the model, as in every case. While the
capture runs, the host model reads the trace back through the bridge pins at the bridge's own rate,
and after the run `tb/release/check_trace_stream.py` compares every read-back trace unit (result
record and digest record) with the model's, word for word. Stop must never rise from the first
begin to the last result.

The run uses the word-level build of `tb/release` (`runs/release_speed.md`). The forward
serializer, the receive gearboxes and the clock dividers are replaced by models of the same name and
ports, so no 240 MHz clock or 480 Mb/s pin is simulated. Every unit above the wrappers is the real
RTL, including training, bit slip, deskew, the SDRAM controller, the trace writer and the USB
bridge. The SDRAM is the model of `tb/trace` with a table of 2^24 words, which holds the 11.4
million words of the second.

## Frames

A second of records is 151 million forward words, so the inputs are those of one frame, the paced
25 % frame of `rate_25_720p` (80 x 45 macroblocks, seed 11, a slice at address 0 with QP 26 and one
at 1800 with QP 30). The partner (`+stored_macroblocks=3600`) sends it 20 times. Pass r is frame r
of the second.

| Field | Pass r |
|---|---|
| macroblock serial, in every record header, the result header and the digest | stored serial + 3,600 r, modulo 256 (+16 r) |
| frame number, in the frame-start record and the digest | r |
| link sequence numbers and forward CRC-16 | made at send time, as in every case |
| CRC-16 trailer of the traced result record | recomputed over the changed header |
| coefficients, chosen modes, addresses, slice starts and QPs, sides of the records | the same as the stored frame |
| block costs, saturation flag, stored flags, CRC-32 of the states, drop count | the same as the stored frame |

Costs and commits are the same in every pass because every pass starts from the same state.
`prepare_second.py` checks this with the model: it leaves `model.frame.Estimator` as the stored
frame leaves it, walks the frame again without coding, and requires every macroblock to find the
same start states and neighbor terms as in the first pass. This holds because the frame starts a
slice at address 0, so the states come from the initialization table and no neighbor of an earlier
frame is available. It then runs the model over the first passes as ordinary repeated frames
(`tb/top/prepare.py`, two frames for the second, all four for the short run) and requires the
derived records, expected results, trace units and macroblock lines to equal the model's, word for
word.

## Read-back during the run

Every 50 µs of traffic the test program reads `TRACE_POINTER` and reads every whole unit below it,
in trace reads of at most 64 units, then reads the pointer again. A read is intact only while the
pointer stays within one ring (64 MiB) of its first byte, and the testbench fails otherwise. The
bytes go to a file, one 48-bit word per line. After the last result the ring is drained and the
unit count checked. The bridge moves about 55 MB/s against 45.8 MB/s of capture, so the reader
keeps up with about a fifth to spare. A second of trace is 45,792,000 bytes, 68 % of the ring, so
the ring does not wrap.

## Short run

`captured_second_short` is the same flow on four passes over a 20 x 4 frame (seed 7, the frame of
`rate_25`), 320 macroblocks, so that the serial wraps in the last pass. It was run on a worktree of
commit dea70cb with `tb/top` and `tb/release` of this record copied in:

```
make -C tb/release BUILD=<build>/release JOBS=1 captured_second_short
```

```
PASS  captured_second_short       71.6 s  at 6317.6 us (320 of 320 results, 0 restarts)
toptb: 6272.616 us: 320 trace units read back, 314 of them during the run, in 21 reads, largest lag 23532 bytes
check_trace_stream: 320 of 320 trace units match the model (203520 bytes read back): PASS
byte 102061 (word 17010) inverted in bit 0 before the comparison
trace unit 160 (pass 2, macroblock 0) word 50 is 07d20e4a09ef, expected 07d30e4a09ef
check_trace_stream: 319 of 320 trace units match the model (203520 bytes read back): FAIL
captured_second_short.timing: 320 of 320 results, 694.7 core clocks per macroblock between results, 695.0 between begins, latency 1523 / 1604 / 1759 clocks (min / mean / max), 0 stop rises during traffic
```

Every result and every trace unit matched the model, the counters and FIFO occupancies passed their
end checks, and stop did not rise during traffic. The target exited with 0. The planted bit was
caught with status 1, as the target requires. Three runs of the target (the first before
`+trace_ring` was added to the testbench, the first two before the crash guard of the check) gave
the same lines.

The checks added here were each seen to fail:

| Input | Outcome |
|---|---|
| one bit of the middle unit inverted (`--plant`) | status 1, 319 of 320 units match |
| read-back cut inside unit 311 | status 1, 311 units read back, 320 expected |
| an unparsable line, a missing file | status 2, cannot run |
| the short run with `+trace_ring=12` (a 4 KiB ring) | testbench FAIL, 37 errors, "trace ring overrun during a read"; 44 of 320 units match |

## Speed and the full run

The same build stopped at the end of bring-up (1,539 µs, tables loaded) took 20.0 s of CPU. The
three short runs took 77.6, 87.3 and 69.4 s of CPU for 6,317.6 µs, so traffic with the read-back
ran at 83, 71 and 97 µs per CPU second. The machine had a load average of 13 to 17 on 15 cores.

| Step | Measured or estimated |
|---|---|
| `prepare_second.py captured_second`, one core | 10 min measured, 2.3 GB peak |
| Verilator build of `$(BUILD)/second`, one thread | 4 min measured |
| simulation, about 1,001.7 ms (bring-up 1.5 ms, 72,000 x 13.889 µs, drain) | 2.9 to 3.9 h at 97 to 71 µs per CPU second |
| `check_trace_stream.py`, twice | 16 s each, measured on a read-back written from the model |

The full run was made on commit 6fc75b7 from a clean worktree, with its own build folder, beside
the full-size runs:

```
make -C tb/release BUILD=<build>/release JOBS=3 captured_second
```

`tb/top` with these additions still passes its CI set on the same worktree, with `JOBS=3` and
Verilator's own build limited to three threads so that the preparation could run beside it:

```
make -C tb/top BUILD=<build>/toptb JOBS=3 VERILATOR_FLAGS="--binary --timing -O2 -j 3 -Wno-fatal -Wno-lint -Wno-style -DASSERTIONS --top-module top_tb" ci
15 passed, 0 failed
```

The set took 17 min of wall time, including the build. `make -C tb/top BUILD=<build>/toptb
fourstate` (Icarus `smoke`) passed as well, in 678 s, with no unknown control output.

## The full second (commit 6fc75b7)

All 72,000 macroblocks of the 20 frames came back and matched the model, every trace unit was read
back through the bridge pins during the run and matched the model word for word, and stop never
rose:

```
toptb: 1002540.256 us: every result received
toptb: 1002629.080 us: TRACE_POINTER 02babb00, 45792000 bytes
toptb: 1002629.080 us: 72000 trace units read back, 71996 of them during the run, in 3461 reads, largest lag 24168 bytes
toptb: case captured_second: PASS at 1002674.2 us (72000 of 72000 results, 0 restarts)
- Verilator: $finish at 1s; walltime 12597.520 s; speed 81.837 us/s
check_trace_stream: 72000 of 72000 trace units match the model (45792000 bytes read back): PASS
check_trace_stream: 71999 of 72000 trace units match the model (45792000 bytes read back): FAIL
captured_second.timing: 72000 of 72000 results, 695.0 core clocks per macroblock between results, 695.0 between begins, latency 1498 / 1619 / 1841 clocks (min / mean / max), 0 stop rises during traffic
```

The second `check_trace_stream` line is the planted byte, which the check must fail. The read-back
never fell more than 24,168 bytes behind the capture, so the 64 MB ring was far from overrun. The
simulation took 3 h 30 min of wall time at 81.8 µs per CPU second.

## The release run (commit ad7472e)

`make release` on a fresh clone of commit ad7472e (`runs/release_signoff.md`), whose RTL is that of
commit b0939bd with every timing change and the control FIFO fix, ran the captured second again
beside the other release runs, with `JOBS=6` for the Verilator build:

```
toptb: 1002582.868 us: every result received
toptb: 1002637.079 us: TRACE_POINTER 02babb00, 45792000 bytes
toptb: 1002637.079 us: 72000 trace units read back, 71999 of them during the run, in 3461 reads, largest lag 24168 bytes
toptb: case captured_second: PASS at 1002682.0 us (72000 of 72000 results, 0 restarts)
- Verilator: $finish at 1s; walltime 13570.604 s; speed 76.085 us/s
check_trace_stream: 72000 of 72000 trace units match the model (45792000 bytes read back): PASS
check_trace_stream: 71999 of 72000 trace units match the model (45792000 bytes read back): FAIL
captured_second.timing: 72000 of 72000 results, 695.0 core clocks per macroblock between results, 695.0 between begins, latency 1499 / 1620 / 1841 clocks (min / mean / max), 0 stop rises during traffic
```

The figures equal those of commit 6fc75b7, except that the latencies are one core clock longer
and the last result came 42.6 µs later in simulated time, whose cause was not examined. The derivation of the twenty passes was then
checked against the model run over all twenty as ordinary frames, with `prepare_second.py
--verify-passes 20`, and every record, expected result and trace unit was equal
(`runs/release_signoff.md`).

## Not run

The trace-off twin of the second was not built; trace on and off were compared on `rate_25`
(`runs/release_speed.md`). `make release` compares the first two of the 20 passes with the model
run as ordinary frames, and all twenty were compared once, outside the release flow, because that
check takes an hour and 17 GB. The second has no link error, reload or reset.
