# Release run with the restart windows closed (commit 8f004a7)

`make release` was run on commit 8f004a7 from a fresh clone, with an empty build folder of its own:

```
git clone <repository> src && cd src
make release BUILD=<empty build folder>
```

Commit 8f004a7 holds the restart-window and drop-report fixes (`runs/restart_windows_fix.md`) on
the RTL of the signed-off release run (`runs/release_signoff_422_fix.md`, commit 05e8f12). An
earlier start of this run, on commit ff5aedf, was stopped after 27 minutes, before any simulation bar had ended, when the
dispatcher bench found the second report of a dropped slot; db56763 fixed that, and this run
started on 8f004a7, which adds only a CI record. It ended with these lines and exit status 2:

```
release: commit 8f004a7, 0 changed or untracked files
release: run from a clean checkout: met
release: every clock, hold included, on seed 2 and one other: missed: cannot run (no report from this run for seed 4)
release: bitstream packs: met (2233701 bytes)
release: clock crossings within their bounds on every seed that meets every clock: met (seed 1 2 3)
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
release: the whole release in under five hours of wall time: met (3 h 23 min)
release: 20 of 21 bars met
```

The timing bar could not be judged. Seeds 1, 2 and 3 met every clock, hold included, with their
crossings within bounds, so the bar's own test (the committed seed 2 and one other) holds on the
three seeds that routed; but seed 4's router2 diverged (its overuse fell to 156 wires at
iteration 36 and grew to 7,693 at iteration 133) and, with no time limit in the flow, would never
have ended. Its nextpnr was stopped by hand after 1 h 39 min, and the release script, which
judges only seeds with a report from the same run, then reported the bar as not judgeable. That
is what it should do for a seed stopped by hand. Since commit 1f4776d the flow stops a seed after
two hours with status 124, and since d712b2b the release counts such a seed as one that misses
(`runs/full_size_17.md`).

The run took 3 h 23 min. The captured seconds set its length, with 11,360 s (4:2:0) and 11,306 s
(4:2:2) of simulation after about 15 minutes of preparation. Beside the release ran: the
top-level full set of this commit at three jobs and a restart-window run (the first 75 minutes),
out-of-context runs of the dispatcher and the receiver, a clean-clone CI run, and a full-size run
and a top-level full set of a later framer change (`runs/full_size_18.md`).

## Figures

| Bar | Figure |
|---|---|
| timing | seeds 1, 2 and 3 meet every clock, hold included; seed 4 did not route (`runs/full_size_17.md`) |
| bitstream | 2,233,701 bytes |
| crossings | 776 routed hops, 0 errors, on each of seeds 1, 2 and 3 |
| rate_25_720p | 3,600 of 3,600 results, 695.0 core clocks per macroblock, no stop rise in traffic, 1,776 s |
| rate_25_720p_422 | 3,600 of 3,600 results, 695.0 core clocks per macroblock, no stop rise in traffic, 1,880 s |
| rate_25_720p_unpaced_422 | 3,600 of 3,600 results, 528.9 core clocks per macroblock against 694.4, 663 s |
| dense_720p | 3,600 of 3,600 results, 1,534.0 core clocks per macroblock, stop rose as allowed, 2,093 s |
| dense_720p_422 | 3,600 of 3,600 results, 1,661.4 core clocks per macroblock, stop rose as allowed, 2,221 s |
| errors_reload_720p | 5,598 of 7,200 results (the rest of the reloaded frame dropped, the next frame complete), link ready 115.3 µs after clock return, 1,541 s |
| errors_reload_720p_422 | 5,598 of 7,200 results, link ready 113.9 µs after clock return, 1,576 s |
| trace_same, trace_same_422 | the 80-macroblock frame with trace capture on and off: 80 and 80 results, 0 differ |
| captured_second | 72,000 of 72,000 results and trace units (45,792,000 bytes read back) matched, no stop rise, 695.0 core clocks per macroblock; equal to one estimator run over the whole second (972 s, peak 443 MB); the planted byte fails the check (71,999 of 72,000) |
| captured_second_422 | 72,000 of 72,000 results and trace units (50,544,000 bytes) matched, no stop rise, 695.0 core clocks per macroblock; equal to one estimator run over the whole second (1,030 s, peak 481 MB); the planted byte fails the check |
| coverage | 96.8 % of lines (4,915 of 5,075), `rtl/wrap/ecp5/` excluded; commit 98.0 %, core 97.4 %, dispatch 98.0 %, host 90.8 %, lane 100 %, rx 97.0 %, trace 96.1 %, tx 96.6 %, wrap 100 %, top 100 % |
| netlist_smoke | RAM model 302,310 reads checked; `smoke` passes on the netlist, 1,653 s |
| netlist_smoke_422 | `smoke_422` passes on the netlist, 1,660 s; with the planted LUT fault it fails (13 testbench errors, 1,655 s) |
| fourstate | Icarus `smoke`, no unknown control output after reset, 662 s |
| pins | every port on its pin, bank and I/O standard |

The per-seed table, the worst paths and the placement picture are in `runs/full_size_17.md`, the
unit sizes in `runs/unit_size_422.md`.
