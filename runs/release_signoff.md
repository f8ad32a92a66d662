# Release sign-off of the first release

`make release` was run on commit ad7472e from a fresh clone, with an empty HOME and a build folder
of its own, so that no output of an earlier run could be judged:

```
git clone <repository> src && cd src
env -i PATH=$PATH HOME=<empty folder> make release BUILD=<empty build folder>
```

It started `make full` and the captured second at once, ran the three 720p cases and the
trace-on/off pair beside them, then the coverage set, the netlist smoke test, the four-state run and
the pin check, and waited for place and route and the captured second. It ended with these lines
and exit status 0:

```
release: commit ad7472e, 0 changed or untracked files
release: run from a clean checkout: met
release: every clock, hold included, on seed 2 and one other: met (2 of 4 seeds meet every clock, committed seed 2: met)
release: bitstream packs: met (2233701 bytes)
release: clock crossings within their bounds: met
release: 25 % frame at 72,000 macroblocks/s without stop: met
release: all-nonzero frame, nothing lost: met
release: link errors and a partner reload in a full frame: met
release: captured second read back through the host: met
release: trace capture on and off identical: met
release: line coverage of at least 90 %: met (96.9 % of lines)
release: smoke test on the synthesized netlist: met
release: four-state run, no unknown control output after reset: met
release: every port on its pin and I/O standard: met
release: 13 of 13 bars met
```

The run took 3 h 53 min of wall time. The captured second set its length, with 3 h 46 min in the
simulation (13,571.7 s at 76.1 µs per CPU second, against 81.8 in the captured second of commit
6fc75b7), and the other bars were done after 1 h 19 min. The machine has 15 cores. Beside the
release it ran a model check of the link protocol (5 minutes), a clean-checkout `make ci` (21
minutes), the model check of twenty passes of the captured second described below (58 minutes),
the planted netlist fault (35 minutes) and the twelfth full-size run with its tests
(`runs/full_size_12.md`).

## Figures

| Bar | Figure | Log line or record |
|---|---|---|
| timing | seeds 2 (committed) and 4 meet every clock, hold included; seed 1 misses rx_left at 118.46 MHz, seed 3 misses core at 48.32 MHz | `full_pnr: 2 of 4 seeds meet every clock, committed seed 2: met` |
| bitstream | 2,233,701 bytes, the same bytes (MD5) as `make full` from a clean clone of commit 6dbed78 | |
| crossings | 745 routed hops, 0 errors on seed 2; seed 4's report, checked by hand afterwards, 745 hops and 0 errors | `check_crossings: 745 crossing hops, 0 errors` |
| rate_25_720p | 3,600 of 3,600 results, 695.0 core clocks per macroblock, no stop rise, 1,207 s | `runs/release_speed.md` |
| dense_720p | 3,600 of 3,600 results, 1,533.9 core clocks per macroblock, stop rose as allowed, 1,444 s | `runs/release_speed.md` |
| errors_reload_720p | costs match the model, link ready 113.7 µs after clock return, 5,598 of 7,200 results (the rest of the reloaded frame dropped, the next frame complete), 1,089 s | `runs/release_speed.md` |
| trace_same | `rate_25` with trace capture on and off, every begin and result on the same core clock | `runs/release_speed.md` |
| captured_second | 72,000 of 72,000 results and 72,000 of 72,000 trace units (45,792,000 bytes) matched, 71,999 of them read back during the run, no stop rise, 695.0 core clocks per macroblock; the planted byte fails the check | `runs/captured_second.md` |
| coverage | 33 of 33 cases of the `full` set, 96.9 % of lines (4,675 of 4,827), `rtl/wrap/ecp5/` excluded | `runs/coverage.md` |
| netlist_smoke | smoke case on the synthesized netlist, 1,074 s | `runs/netlist_smoke.md` |
| fourstate | Icarus `smoke`, no unknown control output after reset | |
| pins | every port on its pin, bank and I/O standard | `make check-constraints` |

The place-and-route figures equal those of the eleventh full-size run (`runs/full_size_11.md`),
whose RTL and flow are the same, and the bitstream is byte for byte the one packed from the clean
checkout of commit 6dbed78, so the placement picture of that record
(`runs/pictures/full_size_11_seed2.png`) shows this run's seed 2 as well. Per seed:

| Clock (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Constraint |
|---|---|---|---|---|---|
| core | 54.37 | 52.21 | 48.32 | 53.84 | 50 |
| rx_left | 118.46 | 121.08 | 126.34 | 124.55 | 120 |
| rx_right | 130.68 | 141.86 | 130.92 | 131.37 | 120 |
| tx | 135.46 | 130.41 | 130.33 | 123.95 | 120 |
| sdram | 110.13 | 118.02 | 107.86 | 131.27 | 100 |
| usb | 93.84 | 88.40 | 86.10 | 89.11 | 60 |

## Checks seen to fail on this run's outputs

The crossing check was run again on seed 2's report with the first bounded row of the crossing list
set to 1 ns, in a copy of the pin and bank plan, and failed with 34 errors, the first a receiver FIFO
pointer hop of 1.56 ns. The planted LUT fault of the netlist smoke test (`make -C tb/netlist fault`)
was run end to end on this run's netlist: the fault, the complemented truth table of a LUT that sets lane 0's cost register on
saturation, made macroblock 0 return costs of 0xFFFF, and the target passed with "fault caught"
after 35 minutes.

## Model check of all twenty passes

The captured second sends one stored frame twenty times and derives the inputs and expected records
of each pass from the first (`runs/captured_second.md`). The release flow checks the derivation
against the model over the first two passes. To cover the whole second, the model was run over all
twenty passes as ordinary repeated frames and compared with the derived records, expected results,
trace units and macroblock lines:

```
cd tb/release && python3 prepare_second.py --verify-passes 20 --out <folder> captured_second
```

On commit 5f1f356, whose model, stimulus and preparation code are those of ad7472e apart from the
new option, it printed

```
captured_second: 3600 macroblocks stored, 72000 sent, frames independent, derived inputs and trace equal to the model's for the first 72000
```

so every record the partner sent, every expected result and every trace unit of the second equals
the model's own run over twenty frames, word for word. It took 58 minutes on one core and 17.4 GB
at its peak, which is why the release flow checks two passes only.

## Not run

Hold analysis beyond nextpnr's own report, a second release run to show run-to-run repeatability of
the simulations, the pin-level build of the 720p frames (the release runs are word level, as
`runs/release_speed.md` describes), and the 4:2:2 cases, whose RTL is not built.
