# Release run with the restart, crossing and start-up fixes (commit 5e3978f)

`make release` was run on commit 5e3978f from a fresh clone, with an empty build folder of its own:

```
git clone <repository> src && cd src
make release BUILD=<empty build folder>
```

Commit 5e3978f holds the fixes of `runs/restart_crossing_fixes.md` (design review, rows 35 to 41)
on the RTL of commit 8f004a7. It ended with these lines and exit status 0:

```
release: commit 5e3978f, 0 changed or untracked files
release: run from a clean checkout: met
release: every clock, hold included, on seed 2 and one other: met (2 of 4 seeds meet every clock, committed seed 2: met)
release: bitstream packs: met (2233701 bytes)
release: clock crossings within their bounds on every seed that meets every clock: met (seed 1 2)
release: 25 % frame at 72,000 macroblocks/s without stop: met
release: all-nonzero frame, nothing lost: met
release: link errors and a partner reload in a full frame: met
release: captured second read back through the host: met
release: captured second in 4:2:2 read back through the host: met
release: trace capture on and off identical: met
release: 4:2:2 25 % frame at 72,000 macroblocks/s without stop: met
release: 4:2:2 25 % frame unpaced at or under 694.4 core clocks per macroblock: met (528.62 core clocks per macroblock)
release: 4:2:2 all-nonzero frame, nothing lost: met
release: 4:2:2 link errors and a partner reload in a full frame: met
release: 4:2:2 trace capture on and off identical: met
release: line coverage of at least 90 %: met (97.0 % of lines)
release: smoke test on the synthesized netlist: met
release: 4:2:2 smoke test on the synthesized netlist, planted LUT fault caught: met
release: four-state run, no unknown control output after reset: met
release: every port on its pin and I/O standard: met
release: the whole release in under five hours of wall time: met (2 h 55 min)
release: 21 of 21 bars met
```

The run took 2 h 55 min. The captured seconds set its length, with 9,093 s (4:2:0) and 9,239 s
(4:2:2) of simulation after about 20 minutes of preparation; every seed of the full-size run routed
in 21 to 23 minutes. Beside the release ran a clean-clone CI run (its first 25 minutes), the
`restart_window` set at two jobs, and a full-size trial of the framer fixes from 50 minutes to 1 h
40 min in (`runs/framer_fix.md`).

## Figures

| Bar | Figure |
|---|---|
| timing | seeds 1 and 2 meet every clock, hold included; seeds 3 and 4 miss rx_left at 119.67 and 118.61 MHz (`runs/full_size_19.md`) |
| bitstream | 2,233,701 bytes |
| crossings | 780 routed hops, 0 errors, on each of seeds 1 and 2 |
| rate_25_720p | 3,600 of 3,600 results, 695.0 core clocks per macroblock, no stop rise in traffic, 1,698 s |
| rate_25_720p_422 | 3,600 of 3,600 results, 695.0 core clocks per macroblock, no stop rise in traffic, 1,757 s |
| rate_25_720p_unpaced_422 | 3,600 of 3,600 results, 528.6 core clocks per macroblock against 694.4 |
| dense_720p | 3,600 of 3,600 results, 1,534.0 core clocks per macroblock, stop rose as allowed, 1,887 s |
| dense_720p_422 | 3,600 of 3,600 results, 1,661.4 core clocks per macroblock, stop rose as allowed, 1,934 s |
| errors_reload_720p | 5,598 of 7,200 results (the rest of the reloaded frame dropped, the next frame complete), link ready 115.3 µs after clock return, 1,474 s |
| errors_reload_720p_422 | 5,598 of 7,200 results, link ready 113.9 µs after clock return, 1,467 s |
| trace_same, trace_same_422 | the 80-macroblock frame with trace capture on and off: 80 and 80 results, 0 differ |
| captured_second | 72,000 of 72,000 results and trace units (45,792,000 bytes read back) matched, no stop rise, 695.0 core clocks per macroblock; equal to one estimator run over the whole second (505 s, peak 443 MB); the planted byte fails the check (71,999 of 72,000) |
| captured_second_422 | 72,000 of 72,000 results and trace units (50,544,000 bytes) matched, no stop rise, 695.0 core clocks per macroblock; equal to one estimator run over the whole second (545 s, peak 480 MB); the planted byte fails the check (71,999 of 72,000) |
| coverage | 97.0 % of lines (4,988 of 5,143), `rtl/wrap/ecp5/` excluded; commit 98.5 %, core 97.4 %, dispatch 98.0 %, host 91.0 %, lane 100 %, rx 97.0 %, trace 96.1 %, tx 96.6 %, wrap 100 %, top 100 % |
| netlist_smoke | RAM model 302,310 reads checked; `smoke` passes on the netlist, 876 s |
| netlist_smoke_422 | `smoke_422` passes on the netlist, 871 s; with the planted LUT fault it fails (13 testbench errors, 874 s) |
| fourstate | Icarus `smoke`, no unknown control output after reset, 348 s |
| pins | every port on its pin, bank and I/O standard |

The per-seed table, the worst paths and the placement picture are in `runs/full_size_19.md`, the
unit sizes in `runs/unit_size_422.md`.

Against the release run of commit 8f004a7 (`runs/release_signoff_windows.md`) every frame run has
the same results and the same core clocks per macroblock, except the unpaced 4:2:2 frame (528.6
against 528.9). The link is ready after a reload at the same time to 0.1 µs, although the receiver
start sequence now runs again after the clock returns; it adds about 0.26 µs to the rx reset, well
inside the clock qualification and training.
