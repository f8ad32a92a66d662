# Release sign-off of the 4:2:2 release, with the dropped-commit fix

`make release` was run on commit 05e8f12 from a fresh clone, with an empty build folder of its own:

```
git clone <repository> src && cd src
make release BUILD=<empty build folder>
```

Commit 05e8f12 holds the dropped-commit fix (`runs/dropped_commit_fix.md`) on the RTL of the
earlier release run (`runs/release_signoff_422.md`, commit 2aae49c) and the netlist fault selection
by net. It ended with these lines and exit status 0:

```
release: commit 05e8f12, 0 changed or untracked files
release: run from a clean checkout: met
release: every clock, hold included, on seed 2 and one other: met (3 of 4 seeds meet every clock, committed seed 2: met)
release: bitstream packs: met (2233701 bytes)
release: clock crossings within their bounds on every seed that meets every clock: met (seed 1 2 4)
release: 25 % frame at 72,000 macroblocks/s without stop: met
release: all-nonzero frame, nothing lost: met
release: link errors and a partner reload in a full frame: met
release: captured second read back through the host: met
release: captured second in 4:2:2 read back through the host: met
release: trace capture on and off identical: met
release: 4:2:2 25 % frame at 72,000 macroblocks/s without stop: met
release: 4:2:2 25 % frame unpaced at or under 694.4 core clocks per macroblock: met (528.90 core clocks per macroblock)
release: 4:2:2 all-nonzero frame, nothing lost: met
release: 4:2:2 link errors and a partner reload in a full frame: met
release: 4:2:2 trace capture on and off identical: met
release: line coverage of at least 90 %: met (96.8 % of lines)
release: smoke test on the synthesized netlist: met
release: 4:2:2 smoke test on the synthesized netlist, planted LUT fault caught: met
release: four-state run, no unknown control output after reset: met
release: every port on its pin and I/O standard: met
release: the whole release in under five hours of wall time: met (3 h 58 min)
release: 21 of 21 bars met
```

The run took 3 h 58 min of wall time against five hours. The captured seconds set its length, with
13,148 s (4:2:0) and 13,128 s (4:2:2) of simulation after about 16 minutes of preparation; each
format's check against one estimator run over the whole second took 1,099 s and 1,143 s beside its
simulation. Every other bar was done after about 2 h 25 min. The machine has 15 cores. Beside the
release it ran a clean-clone CI run of the same commit (the first 24 minutes), out-of-context runs
of the dispatcher, unit benches of later work at up to two cores, and for about 1 h 30 min a
top-level set of 50 cases at 7 side by side and a four-seed place and route of a later patch, which
is the likely reason that the captured seconds took about 790 s longer than on 2aae49c.

## Figures

| Bar | Figure |
|---|---|
| timing | seeds 1, 2 and 4 meet every clock, hold included; seed 3 misses rx_left (108.52 MHz) and tx (119.79 MHz) (`runs/full_size_16.md`) |
| bitstream | 2,233,701 bytes |
| crossings | 776 routed hops, 0 errors, on each of seeds 1, 2 and 4 |
| rate_25_720p | 3,600 of 3,600 results, 695.0 core clocks per macroblock, no stop rise in traffic, 1,945 s |
| rate_25_720p_422 | 3,600 of 3,600 results, 695.0 core clocks per macroblock, no stop rise in traffic, 2,135 s |
| rate_25_720p_unpaced_422 | 3,600 of 3,600 results, 528.9 core clocks per macroblock against 694.4, 681 s |
| dense_720p | 3,600 of 3,600 results, 1,534.0 core clocks per macroblock, stop rose as allowed, 2,349 s |
| dense_720p_422 | 3,600 of 3,600 results, 1,661.4 core clocks per macroblock, stop rose as allowed, 2,433 s |
| errors_reload_720p | 5,598 of 7,200 results (the rest of the reloaded frame dropped, the next frame complete), link ready 115.3 µs after clock return, 1,790 s |
| errors_reload_720p_422 | 5,598 of 7,200 results, link ready 113.9 µs after clock return, 1,727 s |
| trace_same, trace_same_422 | the 80-macroblock frame with trace capture on and off: 80 and 80 results, 0 differ |
| captured_second | 72,000 of 72,000 results and trace units (45,792,000 bytes read back) matched, no stop rise, 695.0 core clocks per macroblock; equal to one estimator run over the whole second (1,099 s, peak 443 MB); the planted byte fails the check (71,999 of 72,000) |
| captured_second_422 | 72,000 of 72,000 results and trace units (50,544,000 bytes) matched, no stop rise, 695.0 core clocks per macroblock; equal to one estimator run over the whole second (1,143 s, peak 480 MB); the planted byte fails the check |
| coverage | 96.8 % of lines (4,903 of 5,063), `rtl/wrap/ecp5/` excluded; commit 98.0 %, core 97.4 %, dispatch 98.0 %, host 90.8 %, lane 100 %, rx 97.0 %, trace 96.1 %, tx 96.6 %, wrap 100 %, top 100 % |
| netlist_smoke | RAM model 302,310 reads checked; `smoke` passes on the netlist, 2,060 s |
| netlist_smoke_422 | `smoke_422` passes on the netlist, 2,095 s; with the LUT that drives the LSR net of lane 0's cost register inverted it fails (13 testbench errors, 2,077 s) |
| fourstate | Icarus `smoke`, no unknown control output after reset, 1,012 s |
| pins | every port on its pin, bank and I/O standard |

```
plant_fault: \core.lanes[0].unit.total_CCU2C_S1_1_COUT_CCU2C_CIN_S0_LUT4_D_Z_LUT4_D INIT 16'hf000 -> 16'h0fff
```

The per-seed table, the worst paths and the placement picture are in `runs/full_size_16.md`.

## Found beside the run

A reading of the restart paths on this commit found two windows that the dropped-commit fix leaves
(README, known issue 11): a result record of a dropped serial that the packer begins up to 7 clocks
after the restart is traced, and a generation broadcast running at a restart is announced 46
clocks later with only the link handshake holding the next anchor back. No case of this run was
probed for either window. The captured seconds have no restart, and every result of
`errors_reload_720p` and its 4:2:2 twin matched the model; the top-level reload cases measured 5,842
to 6,339 clocks from the restart to the next anchor. The run's results stand, but the RTL of commit
05e8f12 has these windows.

## Not run

A second release run for run-to-run repeatability, hold analysis beyond nextpnr's own report, the
pin-level build of the 720p frames (the full-length runs are word level), and a four-state run of a
4:2:2 case.
