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
| `doc/pins.rst` | pin and bank plan, clocks, clock crossings, receiver front end |
| `doc/trace.rst` | SDRAM controller, trace capture and the SDRAM timing budget |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/formal.rst` | the Murphi models, what they leave out, and the rules they settled |
| `doc/verification.rst` | the top-level test plan |

## Build and test

The test command is

    make ci

It runs the model's unit tests, every unit testbench, the top-level testbench on short frames, the
pin and clock-constraint checks, synthesis of the whole design with packing into the device, and the
planted-fault checks, eight at a time, and ends with one line `N passed, M failed`. From a clean
checkout it takes about 14 minutes, most of it the synthesis. `.ci/run` installs
pytest into a virtual environment and calls it. Yosys, nextpnr-ecp5, ecppack, Verilator and Icarus
Verilog come with the machine image (no package registry serves them); `.ci/run` fails at once if one
is missing.

| Target | What it does |
|---|---|
| `make test-model` | pytest of the Python reference model |
| `make test-lane`, `test-dispatch`, `test-commit`, `test-rx`, `test-tx`, `test-trace`, `test-host` | unit testbenches |
| `make test-top` | top-level testbench, `short` set (`make -C tb/top full` runs all 30 cases) |
| `make check-constraints` | pin plan against the package database, clock constraints against the clock plan |
| `make synth` | whole-design synthesis, pin check and packing (about 12 minutes) |
| `make full` | `synth`, then place and route on seeds 1 to 4 side by side, timing check of each, bitstream of seed 1 (about 45 minutes) |
| `make mutants` | plants each fault of `tests/mutants.tsv` in a copy of the tree and fails unless its check catches it |
| `make model` | Murphi model checking, outside CI (needs the `rumur` package, about 4.5 minutes) |
| `make cases` | regenerates `tests/cases/` from the model |

`build/` holds every tool output and is never committed.

## Status

Figures come from the commits named in each run record under `runs/`; the full-size figures from
commit 5d8a53a (`runs/full_size_1.md`). The first release (4:2:0) is built in full. Timing closure
at full size is open.

### Met

| Target | Figure | Where |
|---|---|---|
| Bit-exact Python model of every cost, commit, digest and record, tables from the standard's probability-state model | 120 unit tests written from the specification, each seen to fail on a planted error | `make test-model` |
| Murphi models of the link protocol and the receiver pipeline, each under five minutes | 13.7 million states (link), 1.2 million (pipeline), no error, 11 planted protocol bugs caught | `make model`, `doc/formal.rst` |
| Lane throughput of at least 0.9 coefficients per clock on 25 % candidates | 0.991 | `runs/lane_ooc.md` |
| Lane timed alone at 67 MHz | 86.7 to 89.2 MHz, three seeds | `runs/lane_ooc.md` |
| Every other unit timed alone about a third above its clocks | met by every unit except tx (below) | `runs/*_ooc.md` |
| 25 % frames at 72,000 macroblocks/s without stop (dispatcher with 16 real lanes) | 513.6 clocks per macroblock against 694.4, stop never raised | `runs/dispatch_ooc.md` |
| Top-level testbench at full width against the model, with stalls, errors, resets, reloads and drift | all 30 cases of the full set pass on commit 6cc83ad; `short` runs in CI | `tb/top`, `doc/verification.rst` |
| Four-state run: no unknown control output after reset | Icarus `smoke` passed at integration | `make -C tb/top fourstate` |
| Every port on its pin, bank and I/O standard | 105 port bits, checked against the package database | `make check-constraints`, `doc/pins.rst` |
| Whole design synthesizes and packs into the device | 121 of 208 block RAMs, no multipliers | `make synth` |
| Planted faults in the design and the constraints are each caught | 4 of 4 | `make mutants`, `tests/mutants.tsv` |

### Open

| Target | Best figure | Limit |
|---|---|---|
| core clock 50 MHz at full size | 45.75 MHz (seed 1) | reset release fan-out from one synchronizer; register reads of lane FIFO levels |
| rx_left and rx_right 120 MHz at full size | 95.34 MHz (seed 3), 125.94 MHz (seed 1) | reset release fan-out in the left receiver |
| tx 120 MHz at full size | 121.92 MHz on seed 2 only | return link record start and replay write data |
| committed seed and one other meet every clock, bitstream packs | 0 of 4 seeds | the clocks above |

## Known issues

Each item is open until a run shows otherwise.

1. **Full-size timing.** No seed of the first full-size run meets every clock (table above), so
   nextpnr writes no configuration and no bitstream is packed from the release flow. This is the
   first attempt; the causes are in `runs/full_size_1.md`.
2. **Hold timing** is not analyzed: nextpnr 0.11.1 reports no hold check for this device.
3. **Clock crossings.** Every crossing is listed with its bound in `doc/pins.rst`, but the routed
   delays are not yet checked against the bounds (nextpnr's `set_false_path` does nothing).
4. **Size.** The design takes 63,655 LUT4 (81 % of the logic cells) against the 48,700-LUT estimate:
   dispatcher 7,855 LUT4 against 2,500, commit unit 4,415 against 2,800, receivers 2,007 each against
   1,500, return path 2,729 against 1,800, register block and bridge 3,488 against 2,400. Block RAMs
   are 121 against 120 (the packer and return link use 6, not 4). The figures are estimates and were
   neither padded nor cut to, but the fill makes closure harder.
5. **tx out of context** meets 140.5 to 149.8 MHz against the 160 MHz aim (a third above 120 MHz).
   The limit is block RAM output without an output register.
6. **All-nonzero throughput.** A lane codes 0.25 coefficients per clock on all-nonzero candidates,
   because its level engine shares a context port with the last bins. All-nonzero frames run at
   about 1,050 clocks per macroblock and raise stop, which the requirements allow; the review
   assumed about 768.
7. **Dispatcher restart corner.** A restart that lands when a dropped macroblock has had its
   generation broadcast but none of its candidates started, while an older candidate is still
   loading, frees the slot before the generation is released; no new macroblock then starts. It was
   reproduced in a modified unit testbench and is not fixed.
8. **Release runs not built yet:** the full-length Verilator runs at 1280x720 and 20 frames/s, the
   captured second read back through the host, line coverage of the top-level testbench (the lane
   alone reaches 89 %), and the smoke test on the synthesized netlist.
9. **The 4:2:2 release** is not built in RTL. The model, the tables and the case files support it.
10. **Slot window while stopped.** A record accepted in the few clocks before the window closes at
    run = 0 can still open a slot.
11. **Simulation limits.** Verilator's `--timing` loses pin changes inside the gearbox model's delay
    line, so delay sweeps are realistic in Verilator only up to about one bit period; Icarus is
    correct. The ECP5 input delay step (25 ps) and the IDDRX2F bit order are assumed, not measured.
12. **SDRAM I/O timing** is a budget with assumed board and device figures (`doc/trace.rst`), not a
    routed check.
13. **USB bridge pins.** The bridge needs 14 pins (8 data, 6 control), not the 13 of the plan; bank 4
    has exactly 14.
14. **Counters** from other clock domains can lag their events by up to 6 core clocks, against the 4
    that the interface reference states.
15. **Link model reductions.** The link model runs at 3 macroblocks, 2 slots and one restart, and its
    liveness at a smaller size; it checks no timing (`doc/formal.rst`).
16. **Synthesis.** ABC9's `&mfs` step asserts on the flattened design; Yosys uses the mapping that
    ABC9 wrote before that step.
17. **Review table.** The testbench cases for the model-checking rows 12 and 13 of
    `doc/design_review.rst` are not built yet.
