# galliard-cabac

Pre-silicon prototype of the intra rate estimator of an H.264 encoder chip, closed on an ECP5
LFE5U-85F (speed grade 7, CABGA554). For every macroblock the estimator takes the quantized
coefficients of all 26 intra candidates from a partner board over a 24-pair LVDS link, returns the
fractional CABAC bit cost of every candidate block on a return link, and commits the context states
and neighbor flags of the modes that the partner has chosen. Sixteen binarization lanes are sized
for 1280x720 at 20 frames/s. An SDR SDRAM holds a trace of results and state digests, which the host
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

It runs the model's unit tests, every unit testbench, the top-level testbench on its `ci` set of 15
cases (short frames with stalls, errors, a reset of each domain with register accesses right after
it, drifting clocks and the restart cases), the whole-design lint, the pin, clock and flow-setting
checks, the hold, timing-check and placement-region checks on small designs, synthesis of the whole
design with packing into the device, and the planted-fault checks, and ends with one line
`N passed, M failed`. From a clean checkout with an empty HOME it took 24 minutes on commit
c5a603d (14 passed, 0 failed), with synthesis (14 minutes), the top-level `ci` set (12 minutes) and
the planted faults (23 minutes, one of which ends by its 15-minute time-out) running beside each
other. `.ci/run` installs pytest into a
virtual environment and calls it. Yosys,
nextpnr-ecp5, ecppack, Verilator and Icarus Verilog come with the machine image (no package registry
serves them); `.ci/run` fails at once if one is missing.

| Target | What it does |
|---|---|
| `make test-model` | pytest of the Python reference model |
| `make test-lane`, `test-dispatch`, `test-commit`, `test-rx`, `test-tx`, `test-trace`, `test-host` | unit testbenches |
| `make test-top` | top-level testbench, `ci` set (`make -C tb/top full` runs all 33 cases) |
| `make lint` | Verilator `-Wall` on the whole design from the top level, waivers with their reasons in `tb/lint/waivers.vlt` |
| `make check-constraints` | pin plan against the package database, clock constraints against the clock plan, flow settings |
| `make test-flow` | timing check inputs, hold and placement regions on small designs (`tests/flow`) |
| `make synth` | whole-design synthesis, pin check and packing (about 13 minutes) |
| `make full` | `synth`, then place and route on seeds 1 to 4 side by side with the floorplan, timing and hold check of each, crossing check and bitstream of the committed seed, seed 2 (40 to 60 minutes) |
| `make mutants` | plants each fault of `tests/mutants.tsv` in a copy of the tree and fails unless its check catches it |
| `make release` | from a clean checkout, `make full` and every release run, one line per bar, met or missed |
| `make -C tb/release <target>` | full-length word-level runs (`rate_25_720p`, `dense_720p`, `errors_reload_720p`, `trace_same`, `coverage`) |
| `make netlist-smoke` | the smoke case on the synthesized netlist, outside CI |
| `make model` | Murphi model checking, outside CI (needs the `rumur` package, about 4.5 minutes) |
| `make cases` | regenerates `tests/cases/` from the model |

`build/` holds every tool output and is never committed.

## Status

The first release (4:2:0) is built in full and passes its functional tests. Timing closure at full
size is open: the core and tx clocks are met on some seeds, the left receiver clock is not met on
any. Each figure below names its run record under `runs/`, and each record names its commit.

### Met

| Target | Figure | Where |
|---|---|---|
| Bit-exact Python model of every cost, commit, digest and record, tables from the standard's probability-state model | 120 unit tests written from the specification, each seen to fail on a planted error | `make test-model` |
| Murphi models of the link protocol and the receiver pipeline, each under five minutes | 13.7 million states (link), 1.2 million (pipeline), no error, 11 planted protocol bugs caught | `make model`, `doc/formal.rst` |
| Lane throughput of at least 0.9 coefficients per clock on 25 % candidates | 0.990 | `runs/lane_ooc.md` |
| Every unit but the receiver timed alone about a third above its clocks | lane 94.9 to 99.0 MHz, 16 lanes 71.5 and 93.9 MHz (static placer, default router), commit 81.9 to 84.8, dispatcher 74.2 to 75.2, return path 173.0 to 178.3 (tx) and 76.6 to 78.3 (core) | `runs/*_ooc.md`, `runs/rate_latency.md` |
| 25 % frames at 72,000 macroblocks/s never raise stop | `rate_25` and a paced 1280x720 frame (3,600 macroblocks, word level) pass with no stop rise; longest slot 1,051 of 1,389 clocks | `runs/rate_latency.md` |
| All-nonzero frames lose nothing | 1280x720 frame, 3,600 of 3,600 results, 1,534 clocks per macroblock (stop may rise) | `runs/release_speed.md` (commit 5518360) |
| Link errors on both sides and a partner reload inside a full frame | costs match the model, link ready 114.2 µs after clock return, next frame complete | `runs/release_speed.md` (commit 5518360) |
| Trace capture changes nothing the estimator computes or when | `trace_same`: every begin and result on the same clock with capture on and off | `runs/release_speed.md` |
| Top-level testbench at full width against the model, with stalls, errors, resets, reloads and drift | `full` set 33 of 33 on commit 44ab4c0; the `ci` set of 15 runs in CI | `tb/top`, `doc/verification.rst` |
| Line coverage of the RTL by the top-level testbench of at least 90 % | 96.9 % (4,656 of 4,804 lines), `rtl/wrap/ecp5/` excluded | `runs/coverage.md` |
| Every port on its pin, bank and I/O standard | 105 port bits, checked against the package database | `make check-constraints`, `doc/pins.rst` |
| Whole design synthesizes and packs into the device | 128 of 208 block RAMs, no multipliers | `make synth` |
| Whole-design lint | clean, every waiver with its reason | `make lint` |
| Hold: a violation on this device is reported and fails the check | fabric-clocked shift register: 6 violations, check fails | `runs/hold_check.md` |
| Planted faults in every unit, the constraints and the flow settings are each caught | 16 active rows caught; 4 listed as equivalent with their reasons, one of them without a proof | `make mutants`, `tests/mutants.tsv` |
| Four-state run: no unknown control output after reset | Icarus `smoke` passes on the RTL of the latest commit (commit eff581a with the commit unit's serial reset) | `make -C tb/top fourstate` |
| Smoke test on the synthesized netlist | passes on commit c4c8d4c, a planted LUT fault fails it | `make netlist-smoke`, `runs/netlist_smoke.md` |
| Every external interface has a timing budget | receivers, return link, SDRAM, USB bridge, assumed figures marked | `doc/io_timing.rst` |

### Open

| Target | Best figure | Limit |
|---|---|---|
| core clock 50 MHz at full size | 54.39 MHz, met on seeds 3 and 4 of the third run (commit a9be66f); 49.15 and 49.74 MHz in the fifth (commit eff581a) | commit reads and the dispatcher's head decision into block RAMs spread over the device |
| rx_left 120 MHz at full size | 108.84 MHz (second run, seed 4, commit adccdce); 86.62 and 89.06 MHz in the fifth | the receiver's reset branch and framer are placed away from its bank; the receiver regions stop the placer's legalisation |
| rx_right, tx, sdram at full size | each met on some seeds (135.34, 145.69 and 136.48 MHz in the third run); the fifth run misses rx_right on seed 2 and sdram on both routed seeds | placement spread; the common FIFO's unregistered full test (sdram) |
| committed seed and one other meet every clock, bitstream packs | 0 of 4 seeds in five runs | the clocks above, `runs/full_size_1.md` to `runs/full_size_4.md` |
| Captured second (72,000 macroblocks read back through the host) | not built | about 3 hours of simulation even at the word level |

## Known issues

Each item is open until a run shows otherwise.

1. **Full-size timing.** No seed of any full-size run meets every clock, so no bitstream is packed
   by the release flow. Five attempts are recorded in `runs/full_size_1.md` to
   `runs/full_size_4.md`: a reset branch per unit and lane, the pipelining of every unit's long
   paths, a floorplan for the receivers, and asynchronous lane resets with free placement. The left
   receiver clock was never met. Its best figure is 108.84 MHz (second run, seed 4), and every worst
   path is 70 % to 95 % routing, from the receiver's reset branch and framer placed away from its
   bank. The receiver regions meant to fix that kept the static placer's strict legalisation from
   finishing. The core clock was met on two seeds of the third run (54.39 MHz) and missed by 1 % to
   2 % in the fifth, and the fifth run also missed sdram on the common FIFO's unregistered full test
   and did not converge on two seeds. The latest figures come from commit eff581a.
2. **Four-state run, earlier records.** The commit unit's macroblock serial had no reset, and in
   Icarus its unknown value kept a restart drop pending, so the first slice was abandoned and no
   result came back. Every commit from 6cc83ad on fails the four-state run this way; the record of
   a four-state pass at integration (`runs/top_integration.md`) could not be reproduced. The serial
   is reset now and the run passes.
3. **Captured second not built.** The harness in `tb/release` runs single 720p frames; a second of
   72,000 macroblocks with trace read-back would take about 3 hours of simulation at the word level
   (`runs/release_speed.md`), and the partner that builds every frame from one stored frame, the
   concurrent read-back and the trace comparison are not written. The all-nonzero and
   errors-and-reload 720p figures come from commit 5518360 and were not repeated since.
4. **Netlist smoke test.** The smoke case passes on the synthesized netlist of commit c4c8d4c, not
   yet on the latest commit. The block RAMs run on a DP16KD model written for the test, checked
   against the RAM wrappers only, and the PLL, DDR, delay, clock and I/O wrappers stay behavioural
   because Yosys's models of their primitives are empty (`runs/netlist_smoke.md`). Yosys reported an
   ABC9 transformation failure after `&mfs` in one of its three calls, and the netlist passed all the
   same.
5. **Clock crossings.** `scripts/check_crossings.py` checks every routed crossing hop against its
   bound, and `make full` runs it on the committed seed. On seed 4 of the fifth run (the committed seed was not
   routed) every one of 745 routed hops is within its bound (`runs/full_size_4.md`). A row without a
   bound also takes the other hops of its module between its two domains, so those hops are held to
   no bound. The receiver FIFO pair keeps
   its own pointer logic around the common synchronizer cells, because its speculative write,
   rollback and release by control entry are not functions of `async_fifo`.
6. **Floorplan.** Regions for every unit made the core and the bridge clock slower than free
   placement (`runs/floorplan_trial.md`). With only the two receiver regions, the static placer's
   strict legalisation did not finish in 45 minutes on any of four seeds (`runs/full_size_4.md`), so
   the last full-size run placed without regions (`make full FLOORPLAN=`).
7. **Hold** is taken as met from a clean nextpnr log. nextpnr models the global clock networks with
   zero skew and mis-handles clocks derived through fabric logic, which the design does not use
   (`runs/hold_check.md`).
8. **rx out of context** meets 134.8 to 151.3 MHz with the release flow's static placer and router2
   against the 160 MHz aim (130.1 to 154.3 MHz inside its floorplan box). The worst paths are cones
   of 6 and 7 LUT levels in the training's deskew state and the framer's side state
   (`runs/rx_ooc.md`).
9. **Size.** The design takes 63,534 LUT4 (81 % of the logic cells) against the 48,700-LUT estimate
   and 128 block RAMs against 120 (fifth run, `runs/full_size_4.md`). The dispatcher is 8,223 LUT4 against 2,500
   and the commit unit about 4,300 against 2,800; `runs/dispatch_fill.md` and `runs/commit_fill.md`
   attribute them. The figures are estimates and were neither padded nor cut to, but the fill makes
   closure harder.
10. **All-nonzero throughput.** A lane codes 0.252 coefficients per clock on all-nonzero candidates,
    because its level engine shares a context port with the last bins. All-nonzero frames run at
    about 1,534 clocks per macroblock and raise stop, which the requirements allow.
11. **The 4:2:2 release** is not built in RTL. The model, the tables and the case files support it.
12. **Slot window while stopped.** A record that would open a slot while run is 0 waits at the head
    of its FIFO. Begun macroblocks still finish only if the partner never sends a record of a
    macroblock on a side ahead of a record of an older one on that side; both testbench partners
    keep that order.
13. **Lane level buffer reserve.** The level room flag keeps one of 512 entries in reserve for the
    write that can land while the flag is a clock old. The test vectors never reach that case; it
    is covered by the count assertion and the reasoning in `runs/lane_ooc.md` only.
14. **Simulation limits.** Verilator's `--timing` loses pin changes inside the gearbox model's delay
    line, so delay sweeps are realistic in Verilator only up to about one bit period; Icarus is
    correct. The ECP5 input delay step (25 ps) and the IDDRX2F bit order are assumed, not measured.
15. **I/O timing** is a budget with assumed board and device figures (`doc/io_timing.rst`), not a
    routed check; the SDRAM read round trip is not yet taken from a routed design.
16. **Link model reductions.** The link model runs at 3 macroblocks, 2 slots and one restart, and its
    liveness at a smaller size; it checks no timing (`doc/formal.rst`).
17. **Synthesis.** ABC9's `&mfs` step asserts on the flattened design; Yosys uses the mapping that
    ABC9 wrote before that step.
18. **CI time.** `make ci` takes about 24 minutes against the aim of twenty. The planted faults
    dominate the end of the run: each runs its unit testbench, or the glue set of the top-level
    testbench, in a copy of the tree, and the return path fault of row 19 hangs its simulation
    until the 15-minute time-out.
