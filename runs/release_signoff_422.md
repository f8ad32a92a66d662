# Release sign-off of the 4:2:2 release

`make release` was run on commit 2aae49c from a fresh clone, with a build folder of its own, so
that no output of an earlier run could be judged:

```
git clone <repository> src && cd src
make release BUILD=<empty build folder>
```

It started `make full` and both captured seconds at once, ran the nine full-length frames of both
formats beside them, then the coverage set, the netlist smoke tests, the four-state run and the pin
check, and waited for place and route and the captured seconds. It ended with these lines and exit
status 1:

```
release: commit 2aae49c, 0 changed or untracked files
release: run from a clean checkout: met
release: every clock, hold included, on seed 2 and one other: met (4 of 4 seeds meet every clock, committed seed 2: met)
release: bitstream packs: met (2233701 bytes)
release: clock crossings within their bounds on every seed that meets every clock: met (seed 1 2 3 4)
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
release: line coverage of at least 90 %: met (96.9 % of lines)
release: smoke test on the synthesized netlist: missed: cannot run (the netlist or its simulators did not build, /var/cache/galliard-build/rel16/signoff/netlist_build.log)
release: 4:2:2 smoke test on the synthesized netlist, planted LUT fault caught: missed: cannot run (the netlist or its simulators did not build, /var/cache/galliard-build/rel16/signoff/netlist_build.log)
release: four-state run, no unknown control output after reset: met
release: every port on its pin and I/O standard: met
release: the whole release in under five hours of wall time: met (3 h 44 min)
release: 19 of 21 bars met
```

The run took 3 h 44 min of wall time, against five hours. The captured seconds set its length, with
12,356 s (4:2:0) and 12,354 s (4:2:2) in their simulations after 16 and 18 minutes of preparation,
and each format's check against one estimator run over the whole second took 871 s and 930 s
beside its simulation. Every other bar was done after 1 h 40 min. The machine has 15 cores. Beside
the release it ran, at up to two cores each, a reading of the lane and commit RTL with a few unit
testbenches, the forward NAK runs of `runs/forward_naks.md`, unit runs of a fix in the commit unit and the netlist
smoke tests described below.

## Figures

| Bar | Figure | Log line or record |
|---|---|---|
| timing | all four seeds meet every clock, hold included | `full_pnr: 4 of 4 seeds meet every clock, committed seed 2: met` |
| bitstream | 2,233,701 bytes | |
| crossings | 776 routed hops, 0 errors, on each of the four seeds | `check_crossings: 776 crossing hops, 0 errors` |
| rate_25_720p | 3,600 of 3,600 results, 695.0 core clocks per macroblock, no stop rise in traffic, 1,685 s | `runs/release_speed.md` |
| rate_25_720p_422 | 3,600 of 3,600 results, 695.0 core clocks per macroblock, no stop rise in traffic, 1,771 s | `runs/release_speed_422.md` |
| rate_25_720p_unpaced_422 | 3,600 of 3,600 results, 528.9 core clocks per macroblock against 694.4, 652 s | `runs/forward_naks.md` |
| dense_720p | 3,600 of 3,600 results, 1,534.0 core clocks per macroblock, stop rose as allowed, 2,011 s | |
| dense_720p_422 | 3,600 of 3,600 results, 1,661.4 core clocks per macroblock, stop rose as allowed, 2,166 s | |
| errors_reload_720p | 5,598 of 7,200 results (the rest of the reloaded frame dropped, the next frame complete), link ready 115.3 µs after clock return, 1,507 s | |
| errors_reload_720p_422 | 5,598 of 7,200 results, link ready 113.9 µs after clock return, 1,486 s | |
| trace_same, trace_same_422 | the 80-macroblock frame with trace capture on and off, every begin and result on the same core clock | |
| captured_second | 72,000 of 72,000 results and trace units (45,792,000 bytes) matched, 71,993 units read back during the run (largest lag 24,168 bytes), no stop rise, 695.0 core clocks per macroblock; results and trace units equal to one estimator run over the whole second; the planted byte fails the check | `runs/captured_second.md` |
| captured_second_422 | 72,000 of 72,000 results and trace units (50,544,000 bytes) matched, 71,967 read back during the run (largest lag 53,352 bytes), no stop rise, 695.0 core clocks per macroblock; equal to one estimator run over the whole second; the planted byte fails the check | `runs/captured_second.md` |
| coverage | 96.9 % of lines (4,869 of 5,024), `rtl/wrap/ecp5/` excluded | `runs/coverage.md` |
| netlist_smoke, netlist_smoke_422 | could not run, see below | `runs/netlist_smoke.md` |
| fourstate | Icarus `smoke`, no unknown control output after reset, 867 s | |
| pins | every port on its pin, bank and I/O standard | `make check-constraints` |

Per seed, with the committed seed 2:

| Clock (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Constraint |
|---|---|---|---|---|---|
| core | 54.13 | 56.14 | 62.38 | 58.34 | 50 |
| rx_left | 125.33 | 129.20 | 123.61 | 129.17 | 120 |
| rx_right | 143.62 | 131.54 | 147.97 | 134.37 | 120 |
| tx | 137.23 | 135.30 | 141.46 | 126.36 | 120 |
| sdram | 125.28 | 121.89 | 107.49 | 106.56 | 100 |
| usb | 87.59 | 89.81 | 93.20 | 83.91 | 60 |

The RTL is that of the fifteenth full-size run (commit 0808b98), and every frequency above equals
that run's (`runs/full_size_15.md`). The bitstream has the same length but not the same bytes as
that run's, and the difference was not traced. Place and route took 1,682 to 2,041 s per seed.

![placed cells per tile, release run, seed 2](pictures/release_422_seed2.png)

## Netlist smoke tests

Both netlist bars were missed because they could not run. The planted fault of the 4:2:2 smoke test
was chosen by the name that Yosys gave the LUT on the netlist of commit 73961f2, and on this
netlist the same LUT is named `total_CCU2C_S1_5_..._LUT4_D` instead of `total_CCU2C_S1_1_...`, so
`plant_fault.py` found no match and the simulators' target stopped:

```
plant_fault: 0 LUT4 instances match core\.lanes\[0\]\.unit\.total_CCU2C_S1_1_COUT_CCU2C_CIN_S0_LUT4_D_Z_LUT4_[A-D]$, not one
```

The fault is now found by the net it drives, the LSR net of lane 0's cost register (commit
7b5b5cd). On a clean clone of that commit, whose RTL is that of 2aae49c, the same steps as in
`make release` were run by hand:

```
make -C tb/netlist BUILD=<folder> JOBS=4 -j 2 simulators inputs
make -C tb/netlist BUILD=<folder> JOBS=4 ram smoke        (beside the next line)
make -C tb/netlist BUILD=<folder> JOBS=4 -j 2 smoke_422 fault_422
```

```
plant_fault: \core.lanes[0].unit.total_CCU2C_S1_5_COUT_CCU2C_CIN_S0_LUT4_D_Z_LUT4_D INIT 16'hf000 -> 16'h0fff
ramtb: PASS (302310 reads checked)
PASS  smoke                     1929.1 s  at 1671.3 us (1 of 1 results, 0 restarts)
PASS  smoke_422                 1996.6 s  at 1682.7 us (1 of 1 results, 0 restarts)
PASS  smoke_422                 1987.2 s  fault caught: at 1682.7 us, stage end: checks failed (errors: testbench 13, partner 1, host 0, sdram model 0 ...
```

The new selection was seen to fail on a bad input: asked for the LSR net of the `cost_tag`
flip-flops, which have two, it stopped with "share no single LSR net (2 found)".

## Found beside the run

A reading of the commit unit against the documents, made while the release ran, found that a
restart does not abandon the commit of a macroblock that it drops once the engines have taken it
(README, known issues). No case of this run reaches that timing, so the run's results stand, but
the RTL of commit 2aae49c has that fault.

## Not run

A second release run to show run-to-run repeatability, hold analysis beyond nextpnr's own report,
the pin-level build of the 720p frames (the full-length runs are word level), and a four-state run
of a 4:2:2 case.
