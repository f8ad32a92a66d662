# galliard-cabac

Pre-silicon prototype of the intra rate estimator of an H.264 encoder chip, closed on an ECP5
LFE5U-85F (speed grade 7, CABGA554). For every macroblock the estimator takes the quantized
coefficients of all 26 intra candidates from a partner board over a 24-pair LVDS link, returns the
fractional CABAC bit cost of every candidate block on a return link, and commits the context states
and neighbor flags of the modes that the partner has chosen. Sixteen binarization lanes are sized
for 1280x720 at 20 frames/s. One bitstream codes 4:2:0 or 4:2:2 chroma candidates, selected at run
time by `CONTROL.chroma_422`. An SDR SDRAM holds a trace of results and state digests, which the host
reads back through a USB FIFO bridge.

The RTL is written as chip RTL in Verilog. Memories, PLL, clock dividers, clock gates and I/O cells
sit behind wrappers in `rtl/wrap/`, and only `rtl/wrap/ecp5/` is specific to the FPGA.

| Directory | Contents |
|---|---|
| `rtl/rx`, `rtl/dispatch`, `rtl/lane`, `rtl/commit`, `rtl/tx`, `rtl/trace`, `rtl/host` | the units |
| `rtl/core`, `rtl/galliard_top.v` | core grouping, glue and the top level |
| `model/` | bit-exact Python reference model, table and stimulus generators |
| `formal/` | Murphi models of the link protocol and the receiver pipeline |
| `tb/` | unit testbenches and the top-level testbench (`tb/top`) |
| `tests/model`, `tests/cases`, `tests/mutants.tsv` | model unit tests, generated inputs, planted faults |
| `constraints/`, `scripts/` | LPF, flow scripts and checks |
| `runs/` | run records with the tools' figures |

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | candidates, context selection, costs, commit, neighbor terms, rates, link behaviour and resets |
| `doc/interface.rst` | ports, link records and protocol, return link, trace, USB byte protocol, registers, contention, resets |
| `doc/pins.rst` | pin and bank plan, clock and reset plan, clock crossings with their bounds, receiver front end, wrappers |
| `doc/floorplan.rst` | placement regions, device grid, room in the regions |
| `doc/io_timing.rst` | timing budget of every external interface, assumed figures marked |
| `doc/trace.rst` | SDRAM controller, trace capture and the SDRAM timing budget |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/formal.rst` | the Murphi models, what they leave out, and the rules they settled |
| `doc/verification.rst` | the top-level test plan, the full-length runs and the release sign-off |

## Build and test

The test command is

    make ci

It runs the model's unit tests, every unit testbench, the top-level testbench on its `ci` set of 20
cases (short frames with stalls, errors, a reset of each domain with register accesses right after
it, drifting clocks, the restart cases, a tx reset with the replay buffer read and a format change
written inside it, and in 4:2:2 a frame with link errors, a core reset, a format change against
records held at a FIFO head and a record of the other format), the whole-design lint, the pin,
clock, flow-setting and synchronizer-input checks, the hold, timing-check and placement-region
checks on small designs, synthesis of the whole design with packing into the
device, and the planted-fault checks, and ends with one line `N passed, M failed`.
Its time on a clean checkout is given under known issue 22.
A planted fault that hangs its check is caught by a time-out of twice that check's time on the
clean tree, at least four minutes. `.ci/run` installs pytest into a virtual environment and calls
it. Yosys, nextpnr-ecp5, ecppack, Verilator and Icarus Verilog come with the machine image (no
package registry serves them); `.ci/run` fails at once if one is missing.

| Target | What it does |
|---|---|
| `make test-model` | pytest of the Python reference model |
| `make test-lane`, `test-dispatch`, `test-commit`, `test-rx`, `test-tx`, `test-trace`, `test-host` | unit testbenches |
| `make test-top` | top-level testbench, `ci` set (`make -C tb/top full` runs all 58 cases, both formats) |
| `make lint` | Verilator `-Wall` on the whole design from the top level, waivers with their reasons in `tb/lint/waivers.vlt` |
| `make check-constraints` | pin plan against the package database, clock constraints against the clock plan, flow settings, and every synchronizer fed by one flop with no logic before it, on the design elaborated before technology mapping |
| `make test-flow` | timing check inputs, synchronizer inputs, hold and placement regions on small designs (`tests/flow`) |
| `make synth` | whole-design synthesis, pin check and packing (about 13 minutes) |
| `make full` | `synth`, then place and route on seeds 1 to 4 side by side with the floorplan, timing, hold and crossing check of each, and the bitstream of the committed seed, seed 2 (40 to 60 minutes; a seed still routing after `PNR_LIMIT` seconds, 7,200 by default, is stopped and counts as missed) |
| `make mutants` | plants each fault of `tests/mutants.tsv` in a copy of the tree and fails unless its check catches it |
| `make release` | from a clean checkout, `make full` and every release run, one line per bar, met or missed |
| `make -C tb/release <target>` | full-length word-level runs (`rate_25_720p`, `rate_25_720p_unpaced`, `dense_720p`, `errors_reload_720p`, `trace_same`, each also in 4:2:2 with the suffix `_422`, and `coverage`, `captured_second`, and `captured_second_short` with 320 macroblocks) |
| `make dropped-result`, `make -C tb/commit broadcast_window`, `make -C tb/top restart_window` | the restart windows of design review finding 27, outside CI |
| `make -C tb/rx framer` | the receiver framer alone with a restart in the clock of a retrain and a header error in the clock of an acceptance, outside CI; fails its 3 cases on the current RTL (known issue 23) |
| `make netlist-smoke` | the smoke cases of both formats on the synthesized netlist, outside CI (`make -C tb/netlist fault` and `fault_422` run them with a planted LUT fault) |
| `make model` | Murphi model checking, outside CI (needs the `rumur` package, about 4.5 minutes) |
| `make cases` | regenerates `tests/cases/` from the model |

`build/` holds every tool output and is never committed.

## Status

Two releases share the RTL. The first release (4:2:0) was signed off by `make release` from a fresh
clone of commit ad7472e, which met all 13 of its bars in 3 h 53 min (`runs/release_signoff.md`).
The 4:2:2 release adds 4:2:2 chroma candidates at run time in every unit and fixes the first
release's interface defects, and 4:2:0 runs unchanged in the same bitstream. It was signed off by
`make release` with both formats from a fresh clone of commit 05e8f12, which met all 21 of its bars
in 3 h 58 min (`runs/release_signoff_422_fix.md`): every clock on the committed seed 2 and on seeds
1 and 4 (`runs/full_size_16.md`), the bitstream, the crossings, the nine full-length frames of both
formats, both captured seconds, coverage, both netlist smoke tests with the planted fault caught,
the four-state run, the pins and the wall time.

The current RTL is that of commit 5e3978f. It fixes six defects of the restart paths, the clock
crossings and the receiver start-up (design review, rows 35 to 41; `runs/restart_crossing_fixes.md`):
after a restart a pending drop could outlive its epoch, so the next frame's first macroblock was
abandoned and the next got wrong costs or stopped the commit for good; a control record of a new
epoch could show the sides' old state 2 or 3, which stuck a partner that followed the handshake; one
frame-start serial break made two or three restarts; the replay pointers crossed into the core
without a flush; the stop request was an OR of two core registers before its synchronizer; and the
receiver start sequence ran only at power-on, not after a partner's clock returns. Each has a
top-level or unit case that fails on the earlier RTL, and the top-level `full` set passes 58 of 58.
`make release` from a fresh clone of commit 5e3978f met all 21 of its bars in 2 h 55 min
(`runs/release_signoff_restart.md`): every clock, hold included, on the committed seed 2 and on seed
1, with seeds 3 and 4 missing rx_left by 0.3 and 1.2 % (`runs/full_size_19.md`), the bitstream, 780
crossing hops within their bounds, the nine full-length frames of both formats, both captured
seconds, 97.0 % line coverage, both netlist smoke tests with the planted fault caught, the
four-state run, the pins and the wall time. The 4:2:2 release is therefore signed off on commit
5e3978f as well.

Runs of the RTL between the two sign-offs:

- Commit 8f004a7 closed the two restart windows that the dropped-commit fix left and the drop
  reports that the dispatcher could lose or repeat (design review, findings 27 and 29;
  `runs/restart_windows_fix.md`). `make release` from a fresh clone of it met 20 of its 21
  bars in 3 h 23 min (`runs/release_signoff_windows.md`). Seed 4's router diverged and was stopped
  by hand, so the timing bar could not be judged (`runs/full_size_17.md`); the flow now stops such
  a seed at a time limit and counts it as missed.
- A reading of the receiver framer found two faults (design review, rows 30 and 31): a link
  restart in the clock of a retrain leaves the link stuck until the host restarts it, and a header
  error in the clock of an acceptance gets no NAK. Commit f8f3bed fixed both, but at full size the
  left receiver then missed its clock on three seeds of four (`runs/full_size_18.md`). The fixes
  were taken back, and both faults are known issue 23.

Later commits than 5e3978f add records and documents. Each figure names its run record under
`runs/`, and each record names its commit.

### Met

| Target | Figure | Where |
|---|---|---|
| 4:2:2 candidates at run time in every unit, 4:2:0 unchanged in the same bitstream | top-level `full` set 58 of 58 cases on commit 5e3978f (`runs/restart_crossing_fixes.md`), 15 of them in 4:2:2 or across a format change; lane testbench 4:2:0 and 4:2:2 candidates against the model, commit unit 2,420 checks in both formats, return path 1,462, trace 124, dispatcher 60, host 19 and receiver 21 unit cases, 142 model tests with hand-worked 4:2:2 ctxIdx | `make ci`, `make -C tb/top full` |
| The first release's interface defects fixed, each with a unit case that fails on the old RTL | NAK restarts the replay timer, consistent side states, counted digest drops, SDRAM status through an sdram reset, kept results counted at a restart, cut trace reads stop, bridge purged after a reset | `doc/interface.rst`, `doc/design_review.rst` |
| Lanes at most a tenth larger than the first release's (commit ad7472e, frozen) | lane alone 1,497 LUT4 cells (+7.3 %) and 1,000 flip-flops (+1.8 %); sixteen lanes 22,761 (+4.2 %) and 14,792 (+1.1 %) | `runs/lane_baseline.md`, `runs/unit_ooc_422.md` |
| Every clock at full size on the committed seed and one other, hold included, bitstream packs | seeds 1 and 2 in `make release` on commit 5e3978f: core 56.79 and 58.41 MHz, rx_left 127.32 and 126.98, rx_right 145.39 and 145.82, tx 136.52 and 136.87, sdram 124.61 and 110.99, usb 92.32 and 97.79; seeds 3 and 4 miss rx_left at 119.67 and 118.61 (known issue 1); no hold violation; bitstream of 2,233,701 bytes. Signed off in `make release` on commit 5e3978f with seeds 1 and 2 and on commit 05e8f12 with seeds 1, 2 and 4 | `runs/full_size_19.md`, `runs/full_size_16.md` |
| Routed clock crossings within their bounds on every seed that meets, every hop held to its own row, a planted bad bound fails | 780 hops, 0 errors on seeds 1 and 2 (commit 5e3978f); 776 on seeds 1, 2 and 3 (commit 8f004a7) and on seeds 1, 2 and 4 (commit 05e8f12); a planted 1 ns bound on a row that had none gave 4 errors (commit ad7472e) | `runs/full_size_19.md`, `runs/crossing_rows.md` |
| Receiver timed alone at 160 MHz on at least two seeds of three | 159.18, 174.43 and 166.20 MHz with the side status epoch (the RTL of commit 5e3978f), 161.08 and 159.95 on seeds 4 and 5; 177.15, 168.01 and 164.28 MHz with the framer fixes (commit f8f3bed) | `runs/restart_crossing_fixes.md`, `runs/framer_fix.md` |
| Every other unit timed alone about a third above its clocks | lane 92.52 to 98.55 MHz; on the RTL of commit 5e3978f commit unit 82.62 to 89.13, return path 163.99 to 173.34 (tx) and 75.42 to 82.40 (core), dispatcher 74.33 to 78.19 on five seeds of six but 64.90 on seed 3 (known issue 8); 16 lanes 71.5 and 93.9 (first release) | `runs/restart_crossing_fixes.md`, `runs/unit_ooc_422.md`, `runs/*_ooc.md` |
| Bit-exact Python model of every cost, commit, digest and record in both formats, tables from the standard's probability-state model | 142 unit tests written from the specification | `make test-model` |
| Murphi models of the link protocol and the receiver pipeline, each under five minutes | 13.7 million states (link), 1.2 million (pipeline), no error, 12 planted protocol bugs caught (first release) | `make model`, `doc/formal.rst` |
| Lane throughput of at least 0.9 coefficients per clock on 25 % candidates | 0.990 (4:2:0) and 0.994 (4:2:2) in the lane testbench | `make test-lane` |
| Full-length runs at 1280x720 in both formats inside `make release`, every result compared with the model | 25 % frames paced at 72,000 macroblocks/s, 3,600 of 3,600 results at 695.0 core clocks per macroblock, no stop rise; unpaced 4:2:2 frame 528.6 clocks per macroblock against 694.4 (528.9 on commits 8f004a7 and 05e8f12); all-nonzero frames nothing lost (1,534.0 and 1,661.4 clocks per macroblock); link errors and a reload with the link ready 115.3 and 113.9 µs after clock return and the next frame complete; trace on and off identical (commits 5e3978f, 8f004a7 and 05e8f12, the same figures otherwise) | `runs/release_signoff_restart.md`, `runs/release_signoff_windows.md`, `runs/release_signoff_422_fix.md` |
| Smoke test on the synthesized netlist in both formats, planted LUT fault caught | both pass (876 s and 871 s) and the planted fault fails the 4:2:2 case, inside `make release` on commit 5e3978f (and on 8f004a7 and 05e8f12) | `runs/release_signoff_restart.md`, `runs/netlist_smoke.md` |
| First release: `make release` from a clean checkout, every figure from one commit | 13 of 13 bars met on commit ad7472e, exit status 0 | `runs/release_signoff.md` |
| `make release` in under five hours | 2 h 55 min with both formats on commit 5e3978f, 3 h 23 min on commit 8f004a7, 3 h 58 min on commit 05e8f12 | `runs/release_signoff_restart.md`, `runs/release_signoff_windows.md`, `runs/release_signoff_422_fix.md` |
| First release: 25 % frames at 72,000 macroblocks/s never raise stop | paced 1280x720 frame, 3,600 of 3,600 results, 695.0 core clocks per macroblock, no stop rise, every trace unit read back and matched (commit ad7472e) | `runs/release_speed.md` |
| First release: all-nonzero frames lose nothing | 1280x720 frame, 3,600 of 3,600 results, 1,533.9 core clocks per macroblock (stop may rise) (commit ad7472e) | `runs/release_speed.md` |
| First release: link errors on both sides and a partner reload inside a full frame | costs match the model, link ready 113.7 µs after clock return, next frame complete (commit ad7472e) | `runs/release_speed.md` |
| First release: trace capture changes nothing the estimator computes or when | `trace_same`: every begin and result on the same clock with capture on and off (commit ad7472e) | `runs/release_speed.md` |
| Captured second in 4:2:0 and in 4:2:2: 72,000 macroblocks of twenty distinct frames, read back through the host and matched with the model | each format inside `make release` on commits 5e3978f, 8f004a7 and 05e8f12: 72,000 of 72,000 results and trace units (45,792,000 and 50,544,000 bytes) matched, no stop rise, 695.0 core clocks per macroblock, a planted byte fails the check, and the results and trace units equal one estimator's run over the whole second | `runs/release_signoff_restart.md`, `runs/release_signoff_windows.md`, `runs/release_signoff_422_fix.md`, `runs/captured_second.md` |
| Line coverage of the RTL by the top-level testbench of at least 90 %, both formats, a table per unit | 97.0 % (4,988 of 5,143 lines) in `make release` on commit 5e3978f, every unit at 91.0 % or more, `rtl/wrap/ecp5/` excluded; 96.8 % on commits 8f004a7 and 05e8f12; first release 96.9 % on commit ad7472e | `runs/release_signoff_restart.md`, `runs/coverage.md` |
| Every port on its pin, bank and I/O standard | 105 port bits, checked against the package database | `make check-constraints`, `doc/pins.rst` |
| Whole design synthesizes and packs into the device, size of every unit | 64,887 LUT4 equivalents (69,631 logic cells, 83 %), 37,913 flip-flops, 132 of 208 block RAMs, no multipliers, every cell attributed to a unit (commit 5e3978f; 65,128 on 8f004a7, 64,544 on 05e8f12) | `make synth`, `runs/unit_size_422.md` |
| Whole-design lint | clean, every waiver with its reason | `make lint` |
| Every synchronizer fed by one flop of its source domain, no logic before it | 58 synchronizers, 0 fed by logic (commit 5e3978f); the check fails on the earlier stop request and on small designs with logic before the cell | `make check-constraints`, `runs/synchronizer_inputs.md` |
| The receiver start sequence runs before every rx reset release, at power-on and after a partner's clock returns | a probe in every top-level case; `reload`, `reload_mid_frame` and `reload_422` fail with it on the earlier RTL | `make -C tb/top full`, `runs/restart_crossing_fixes.md` |
| A restart abandons the commit of every macroblock it drops, and a dropped macroblock leaves no trace unit and no announced generation | commit unit `abandon` and `abandon422` 204 of 204 checks each, trace merge 56 checks with 49 on restarts; `make dropped-result` 48 of 48 points closed and `broadcast_window` 12 of 12 (commit ff5aedf); dispatcher 56 cases with every drop report checked; top-level `full` set 50 of 50 (commit 8f004a7). On commit 5e3978f: no drop outlives its epoch (`reset_tx_after_commit`, `restart_early_in_frame`, `reset_tx_early_in_frame`, commit bench `resync`), one serial break makes one restart (`serial_breaks`, 12 breaks), no control record shows a side's state of another epoch (a monitor in every top-level case, `restart_sweep_host`, `restart_sweep_partner`), `dropped-result` 48 of 48, `broadcast_window` 12 of 12, `restart_window` 0 open | `runs/dropped_commit_fix.md`, `runs/restart_windows_fix.md`, `runs/restart_crossing_fixes.md` |
| Hold: a violation on this device is reported and fails the check | fabric-clocked shift register: 6 violations, check fails | `runs/hold_check.md` |
| Planted faults in every unit, the constraints and the flow settings are each caught | 21 active rows, each caught; 4 listed as equivalent with their reasons (one proved by a SAT miter) and 1 whose logic was deleted | `make mutants`, `tests/mutants.tsv` |
| Four-state run, no unknown control output after reset | Icarus `smoke` (a 4:2:0 case) passes inside `make release` on commits 5e3978f, 8f004a7 and 05e8f12 (first release: ad7472e) | `make -C tb/top fourstate`, `runs/release_signoff_restart.md` |
| First release: smoke test on the synthesized netlist | passes on commit ad7472e (1,074 s), and a planted LUT fault in that netlist fails it | `make netlist-smoke`, `runs/netlist_smoke.md` |
| Every external interface has a timing budget, and the link, trace and read-back rates of both formats | receivers, return link, SDRAM, USB bridge, assumed figures marked; return link 53.7 % (4:2:0) and 59.0 % (4:2:2) loaded, SDRAM 44.9 % and 47.1 % of controller clocks | `doc/io_timing.rst` |

### Open

| Target | Best figure | Limit |
|---|---|---|
| The link resynchronizes unaided after every restart, and every framing error while a NAK is owed gets one | `make -C tb/rx framer` fails its 3 cases on the current RTL: a restart in the very clock of a retrain leaves the link stuck, and a header error in the clock of an acceptance gets no NAK; the fixes of commit f8f3bed pass it and the top-level `full` set, but left one seed of four meeting every clock, and a second trial with a copy of the valid flag for the crc state none of three | routing of the left receiver's framer at full size (known issues 23 and 6, `runs/full_size_18.md`, `runs/framer_fix.md`) |
| Receivers' framer and FIFO write side held at their banks | block RAMs only; exclusive receiver boxes place the receiver alone on every seed | on the current netlist the exclusive boxes leave 85.2 % of the logic sites to the rest, over the 85 % fill limit, and smaller boxes fail legalisation (known issue 6) |

## Known issues

Each item is open until a run shows otherwise.

1. **Full-size timing.** The nineteenth run, inside `make release` on commit 5e3978f, met every
   clock on seeds 1 and 2, and seeds 3 and 4 missed rx_left at 119.67 and 118.61 MHz, on the left
   framer's own paths, four fifths routing (`runs/full_size_19.md`). Seed 3 met every clock on
   commit 8f004a7 (rx_left 128.12 MHz), so its miss is a target met before the restart fixes and
   missed after them; no worst path runs through the new logic, and the framer is unchanged. Every seed routed, in 21 to
   23 minutes. The seventeenth run (commit 8f004a7) met on seeds 1, 2 and 3, and seed 4's router2
   overuse fell to 156 wires and then grew again without end until it was stopped by hand, and on
   a framer trial of commit 5e3978f seed 4's overuse fell to 6 wires and then grew to 7,263
   (`runs/framer_fix.md`); the cause was not looked into, and `scripts/full_pnr.sh` now stops a seed after two hours and counts
   it as missed. A small netlist change moves misses between seeds, and rx_left is the clock with
   the least margin (known issues 6 and 23), so the seeds of a later netlist are not known until it
   is run.
2. **Control FIFO overflow before commit e10be76.** The receiver's control FIFO full flag was an
   equality test a clock late, which back-to-back short records could step over, filling it to 70
   of 64 entries and reading back wrong entries. No earlier top-level case sent records that short
   back to back. It is fixed, with a unit case that failed on the old RTL (`runs/rx_ooc.md`).
   Every result of the earlier runs matched the model, so none of them reached this case.
3. **Four-state run, earlier records.** The commit unit's macroblock serial had no reset, and in
   Icarus its unknown value kept a restart drop pending, so the first slice was abandoned and no
   result came back. Every commit from 6cc83ad to eff581a fails the four-state run this way; the
   record of a four-state pass at integration (`runs/top_integration.md`) could not be reproduced. The
   four-state run has a 4:2:0 case only.
4. **Netlist smoke test.** The block RAMs run on a DP16KD model written for the test, checked
   against the RAM wrappers only, and the PLL, DDR, delay, clock and I/O wrappers stay behavioural
   because Yosys's models of their primitives are empty (`runs/netlist_smoke.md`). Yosys reports an
   ABC9 transformation failure after `&mfs` in one of its three calls, and the netlist passes all
   the same, and five times on the netlist of commit 73961f2. The planted LUT fault was chosen by
   its generated name until `make release` on commit 2aae49c found no such cell; it is now found by
   the LSR net of lane 0's cost register, and it failed the 4:2:2 case on the netlists of commit
   7b5b5cd (`runs/release_signoff_422.md`) and of commit 05e8f12 inside `make release`.
5. **Clock crossings.** Every hop of a module between two domains is now held to the bound of its
   own row of the crossing table, and `make full` and `make release` check the crossings of every
   seed that meets every clock. The receiver FIFO pair keeps its own pointer logic around the
   common synchronizer cells, because its speculative write, rollback and release by control entry
   are not functions of `async_fifo`.
6. **Floorplan.** Only block RAMs are held in regions. Regions on the receivers' logic or LUT RAM
   kept the static placer's strict legalisation from finishing on some or all seeds, narrow or wide
   (`runs/full_size_6.md` to `runs/full_size_8.md`). The cause is now known: the flops of an ECP5
   logic tile share one clock and one LSR net, and the legaliser, which never rips up a cluster and
   has no attempt limit for one cell, loops without end once flops of other sets sit in every tile
   of a box (`runs/floorplan_legaliser.md`, reproduced on a small design by
   `tests/flow/legaliser.sh`). Boxes that keep all other logic out
   (`scripts/floorplan_receivers.py`, `make full FLOORPLAN=scripts/floorplan_receivers.py`) placed
   the receiver alone on every seed at 430 tiles and leave the rest of the design 84.8 % of its LUT
   sites of the netlist of commit 73961f2. On the netlist of commit 0808b98 they leave 85.2 %, over
   the floorplan script's 85 % fill limit, so a full-size trial stopped before placement on every
   seed, and a smaller box (370 tiles) had failed legalisation on two seeds of three.
   Regions for every unit made the core and the bridge clock slower than free placement
   (`runs/floorplan_trial.md`).
7. **Hold** is taken as met from a clean nextpnr log. nextpnr models the global clock networks with
   zero skew and mis-handles clocks derived through fabric logic, which the design does not use
   (`runs/hold_check.md`).
8. **Units out of context.** The return path alone meets 169.06, 172.71 and 161.97 MHz against
   the 160 MHz aim on commit 0808b98 (`runs/unit_ooc_422.md`), with 1.2 % left on seed 3. The
   dispatcher alone met 67 MHz (a third above its 50 MHz clock) on all three seeds on commit
   8f004a7 (79.15, 80.66 and 74.64 MHz), but it missed on one seed of three before the
   dropped-commit fix (65.57 MHz on seed 2, commit 28ff3cc) and after it (62.39 MHz on seed 1,
   commit 05e8f12), and on the RTL of commit 5e3978f it meets 74.33 to 78.19 MHz on five seeds of
   six and 64.90 MHz on seed 3, on a reader's turn and fill path into a head enable that the
   restart fix does not touch, 13.08 ns of its 15.41 ns routing. Its margin rests on placement
   (`runs/dispatch_ooc.md`, `runs/restart_crossing_fixes.md`). The core clock met at full size
   with 13.6 to 19.9 % of margin in the nineteenth run.
   The sixteen lanes were last timed alone on the first release's RTL.
9. **Size.** The design takes 64,544 LUT4 equivalents (69,244 logic cells after packing, 82 %)
   against the 48,700-LUT estimate and 132 block RAMs against 120 (commit 05e8f12,
   `runs/unit_size_422.md`). The dispatcher (8,243 against 2,500), the commit unit (4,565 against
   2,800), the return path (3,305 against 1,800) and the bridge, registers and table loader (4,435
   against 2,400) are the units furthest above their estimates; the sixteen lanes are 12 % above
   theirs. The per-unit figures are good to a few hundred LUT4, because a LUT is attributed to the
   unit it mostly feeds. The figures are estimates and were neither padded nor cut to, but the fill
   makes closure harder.
10. **All-nonzero throughput.** A lane codes 0.252 coefficients per clock on all-nonzero candidates,
    because its level engine shares a context port with the last bins. All-nonzero frames run at
    about 1,534 clocks per macroblock in 4:2:0 and raise stop, which the requirements allow. The
    4:2:2 all-nonzero frame runs at 1,661.4 clocks per macroblock (`runs/release_speed_422.md`).
11. **First macroblock after a restart that reuses an announced serial.** When the next frame
    starts at a serial whose generation was the last one announced before the restart, the
    dispatcher sees no new announcement, because it counts one only on a rise of
    generation_ready or a change of serial, and it starts the candidates of that macroblock only
    when the next serial's generation is announced. This delayed them by about 660 clocks in
    `reload_in_commit` on commit 05e8f12, with correct costs. A one-clock announcement strobe from
    the commit unit would remove it. The two restart windows that the dropped-commit fix left are
    closed from commit ff5aedf: the result packer acts on the restart pulse and serial itself, and
    a broadcast of a dropped serial that streams on is not announced (design review, finding 27;
    `doc/verification.rst`, Restart windows).
12. **Slot window while stopped.** A record that would open a slot while run is 0 waits at the head
    of its FIFO. Begun macroblocks still finish only if the partner never sends a record of a
    macroblock on a side ahead of a record of an older one on that side; both testbench partners
    keep that order.
13. **Dispatcher drain below the link rate.** With both sides streaming, a dispatcher side takes
    about 37.8 core clocks per 4:2:2 record, 5.3 of them at the record end, while the link delivers
    one every 35.4, so an unpaced partner fills the receiver FIFOs and the room check, through NAKs
    and resends, becomes its flow control: 84 NAKs and 350 resends in the unpaced 4:2:2 frame, with
    nothing lost (`runs/forward_naks.md`). The paced frames have only the 2 NAKs of the window
    opening, and the unpaced pace of 528.9 clocks per macroblock is 76 % of the 694.4 allowed. No
    check of the receiver counters is part of the full-length targets.
14. **Simulation limits.** Verilator's `--timing` loses pin changes inside the gearbox model's delay
    line, so delay sweeps are realistic in Verilator only up to about one bit period; Icarus is
    correct. The ECP5 input delay step (25 ps) and the IDDRX2F bit order are assumed, not measured.
15. **I/O timing** is a budget with assumed board and device figures (`doc/io_timing.rst`), not a
    routed check; the SDRAM read round trip is not yet taken from a routed design. In 4:2:2 a
    continuous host read keeps up with capture for 6.4 s only (11.6 s in 4:2:0), because capture
    writes more than the 40 MB/s that the host reads; a captured second reads back whole.
16. **Link model reductions.** The link model runs at 3 macroblocks, 2 slots and one restart, and its
    liveness at a smaller size; it checks no timing (`doc/formal.rst`).
17. **Synthesis.** ABC9's `&mfs` step asserts on the flattened design; Yosys uses the mapping that
    ABC9 wrote before that step.
18. **Captured second.** Both seconds of twenty distinct frames passed inside `make release` on
    commit 8f004a7 in 11,360 and 11,306 s of simulation (`runs/release_signoff_windows.md`), on
    05e8f12 in 13,148 and 13,128 s with other runs beside them for part of the time
    (`runs/release_signoff_422_fix.md`), and on 2aae49c in about 12,355 s. An earlier run under
    heavier load went at a rate that would have taken 5.3 h, beyond the five-hour bound of
    `make release`, so that bound holds only on a machine that is not busy throughout. The second
    has no link errors, reloads or resets, and no trace-off twin. The partner's streaming of mixed
    formats or across restarts is written but not exercised by any case.
19. **Format mismatch drops.** At a record of the other format the dispatcher drops every
    incomplete macroblock, and which older macroblocks are complete depends on the order in which
    the two sides' records arrived (design review, finding 21). The top-level partner sends the
    mismatched macroblock only after every earlier result, so no top-level case drops an older
    macroblock this way; the link model covers it.
20. **First macroblock after a restart.** The first macroblock of the frame that follows a restart
    must have first_in_slice set, and the estimator does not check it; without it the macroblock
    starts from whatever generation and neighbor flags the commit unit holds, and its costs are
    undefined (`doc/interface.rst`, Restart handshake).
21. **Reading of the RTL against the documents.** The first release's reading covered the bridge,
    registers, trace path, dispatcher, receiver framer and FIFOs, return path and top level. On
    commit 2aae49c the lanes, the commit unit, the receiver training and the two CRC modules were
    read in full against the specification and the interface reference (design review, the section
    on that reading). It found the commit fault of finding 27 and no fault in the lanes or the CRC
    modules, and the documents were corrected where they differed from the RTL. A later reading of
    the restart paths found the two restart windows and the lost drop report (findings 27 and 29),
    now fixed. On commit 8f004a7 the receiver framer was read in full against the link chapters of
    the interface reference: the two faults of rows 30 and 31 are fixed in f8f3bed, and three of
    low severity are open, each found by reading only (design review, rows 32 to 34): a restart
    record accepted in the clock of a retrain is counted twice, a candidate number of 26 to 31
    with header bit 3 clear is framed as 45 words before it fails, and an error in the microsecond
    tick that ends its error window is not counted, so a retrain can come one error late. A
    top-level run from the ports and a reading of the restart paths, the crossings and the start-up
    found the six defects of rows 35 to 41, fixed in commit 5e3978f. One more of low severity is
    open, found by reading only (row 42): two NAKs on one side within one sampling interval of the
    side status crossing flip the NAK toggle twice, so neither is reported and the partner waits
    for its replay timer. The testbench partner, after a reload, takes a control record that shows
    a side in state 2 or 3 as confirmation without waiting for a restart record, which the interface
    reference asks a reloading partner not to do; the estimator restarts on the clock loss anyway,
    so no case depends on it. Still not read in full: the return link (read in part, and in the
    restart choice and side status for rows 36 and 37), the dispatcher's side of the broadcast
    interlock, and a core reset during a broadcast, which no lane or top-level case makes.
22. **CI time.** `.ci/run` from a clean clone with an empty HOME took 14 min 5 s on commit e5f3c72
    (the checks of 5e3978f) with nothing beside it, and 24 min 42 s on commit 5e3978f with
    `make release` of the same commit beside it from its start (load 18 to 20 on 15 cores), against
    the 20-minute aim (`runs/ci_422.md`). Synthesis and the 20 top-level cases set the time, and
    the aim holds only on a machine that is not busy. The CI run at the
    landing of commit 127d02f failed without a fault: the clean planted-fault check of the return
    path, which also ran the top-level `glue` cases, took 901 s against its 900 s ceiling. Faults of
    the return path outside the return link now use the return path bench alone, and the ceiling
    is 1,500 s; the planted faults then took 705 to 757 s instead of 1,329 s.
23. **Receiver framer faults found by reading.** A link restart that falls in the very clock in
    which a side starts to retrain sends the side back to its old state, epoch and expected
    sequence after training, and the new epoch's frame start is then taken as a duplicate, so the
    link stays stuck until the host restarts it (design review, row 30, high). A header error
    judged in the clock in which the expected record is accepted while a NAK is pending gets no
    NAK, so the partner waits for its replay timer (row 31, medium). `make -C tb/rx framer` fails
    all three of its cases on the current RTL. The fixes of commit f8f3bed pass it and the receiver
    alone meets 177.15, 168.01 and 164.28 MHz with them (`runs/framer_fix.md`), but the full design
    then met every clock on seed 3 only, missing rx_left by 0.4 to 11.4 % on routing across the
    left receiver (`runs/full_size_18.md`), so they are not in the RTL. A second trial on commit
    5e3978f, with the fixes and a copy of the valid flag for the crc state, missed rx_left on three
    seeds of three (110.52 to 114.77 MHz) on other framer paths that are again four fifths routing
    (`runs/framer_fix.md`). Holding the left receiver's framer at its bank (known issue 6) is the
    likely way to keep them.
