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
`N passed, M failed`. From a clean checkout with an empty HOME it took 20 minutes (1,217 s) on
commit 1aaafb5, 14 passed, 0 failed, with synthesis (14 minutes), the top-level `ci` set (12
minutes) and the planted faults (19 minutes) running beside each other. On commit 6eeaf54, beside
a release run and place and route, it took 21 minutes (1,266 s). A planted fault that hangs its
check is caught by a time-out of twice that check's time on the clean tree, at least four
minutes. `.ci/run` installs pytest into a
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
| `make release` | from a clean checkout, `make full` and every release run, one line per bar, met or missed (about 3.5 hours, set by the captured second) |
| `make -C tb/release <target>` | full-length word-level runs (`rate_25_720p`, `dense_720p`, `errors_reload_720p`, `trace_same`, `coverage`, `captured_second`, and `captured_second_short` with 320 macroblocks) |
| `make netlist-smoke` | the smoke case on the synthesized netlist, outside CI |
| `make model` | Murphi model checking, outside CI (needs the `rumur` package, about 4.5 minutes) |
| `make cases` | regenerates `tests/cases/` from the model |

`build/` holds every tool output and is never committed.

## Status

The first release (4:2:0) is built in full and passes its functional tests. `make release` was
run from a fresh clone of commit ad7472e, met all 13 of its bars in 3 h 53 min and left the
bitstream in its build folder (`runs/release_signoff.md`), so the release figures below come from
that one commit unless a row names another. Its RTL is that of commit b0939bd, on which the
eleventh full-size run was made (`runs/full_size_11.md`). The later commits change documents, run
records, unit testbenches, the link model and the preparation script of the captured second, not
the RTL, the constraints or the flow. Each figure below names its run record under `runs/`, and
each record names its commit. What is open is listed under Open and in the known issues.

### Met

| Target | Figure | Where |
|---|---|---|
| `make release` from a clean checkout, every figure from one commit | 13 of 13 bars met on commit ad7472e, exit status 0 | `runs/release_signoff.md` |
| Bit-exact Python model of every cost, commit, digest and record, tables from the standard's probability-state model | 120 unit tests written from the specification, each seen to fail on a planted error | `make test-model` |
| Murphi models of the link protocol and the receiver pipeline, each under five minutes | 13.7 million states (link), 1.2 million (pipeline), no error, 12 planted protocol bugs caught; restart confirmation by link control covered since commit bdba3b2 | `make model`, `doc/formal.rst` |
| Lane throughput of at least 0.9 coefficients per clock on 25 % candidates | 0.990 | `runs/lane_ooc.md` |
| Every clock at full size on the committed seed and one other, hold included, bitstream packs | seeds 2 (committed) and 4 of 4: core 52.21 and 53.84 MHz, rx_left 121.08 and 124.55, rx_right 141.86 and 131.37, tx 130.41 and 123.95, sdram 118.02 and 131.27, usb 88.40 and 89.11; no hold violation; bitstream of 2,233,701 bytes (commit ad7472e, the same figures as the eleventh run) | `runs/release_signoff.md`, `runs/full_size_11.md` |
| Routed clock crossings within their bounds, a planted bad bound fails | 745 hops, 0 errors on seed 2 and on seed 4; 34 errors with the first row's bound planted at 1 ns (commit ad7472e) | `runs/release_signoff.md` |
| 25 % frames at 72,000 macroblocks/s never raise stop | paced 1280x720 frame, 3,600 of 3,600 results, 695.0 core clocks per macroblock, no stop rise, every trace unit read back and matched (commit ad7472e) | `runs/release_speed.md` |
| All-nonzero frames lose nothing | 1280x720 frame, 3,600 of 3,600 results, 1,533.9 core clocks per macroblock (stop may rise) (commit ad7472e) | `runs/release_speed.md` |
| Link errors on both sides and a partner reload inside a full frame | costs match the model, link ready 113.7 µs after clock return, next frame complete (commit ad7472e) | `runs/release_speed.md` |
| Trace capture changes nothing the estimator computes or when | `trace_same`: every begin and result on the same clock with capture on and off (commit ad7472e) | `runs/release_speed.md` |
| Captured second: 72,000 macroblocks with trace capture, read back through the host and matched with the model | 72,000 of 72,000 results and 72,000 of 72,000 trace units (45,792,000 bytes) matched, read back during the run, no stop rise, 695.0 core clocks per macroblock; a planted byte fails the check; all twenty passes' inputs equal to the model's own run over twenty frames (commit ad7472e) | `runs/captured_second.md` |
| Top-level testbench at full width against the model, with stalls, errors, resets, reloads and drift | `full` set 33 of 33 at the word level on commit ad7472e; the `ci` set of 15 runs in CI | `tb/top`, `runs/coverage.md` |
| Line coverage of the RTL by the top-level testbench of at least 90 % | 96.9 % (4,675 of 4,827 lines) on commit ad7472e, `rtl/wrap/ecp5/` excluded | `runs/coverage.md` |
| Every port on its pin, bank and I/O standard | 105 port bits, checked against the package database | `make check-constraints`, `doc/pins.rst` |
| Whole design synthesizes and packs into the device | 132 of 208 block RAMs, no multipliers | `make synth` |
| Whole-design lint | clean, every waiver with its reason | `make lint` |
| Hold: a violation on this device is reported and fails the check | fabric-clocked shift register: 6 violations, check fails | `runs/hold_check.md` |
| Planted faults in every unit, the constraints and the flow settings are each caught | 16 active rows caught; 4 listed as equivalent with their reasons, one of them without a proof | `make mutants`, `tests/mutants.tsv` |
| Four-state run: no unknown control output after reset | Icarus `smoke` passes on commit ad7472e | `make -C tb/top fourstate`, `runs/release_signoff.md` |
| Smoke test on the synthesized netlist | passes on commit ad7472e (1,074 s), and a planted LUT fault in that netlist fails it | `make netlist-smoke`, `runs/netlist_smoke.md` |
| Every external interface has a timing budget | receivers, return link, SDRAM, USB bridge, assumed figures marked | `doc/io_timing.rst` |
| Every unit but the receiver timed alone about a third above its clocks | lane 94.9 to 99.0 MHz, 16 lanes 71.5 and 93.9 MHz (static placer, default router), commit 72.8 and 76.8, dispatcher 72.7 and 81.7, return path 173.0 to 178.3 (tx) and 76.6 to 78.3 (core) | `runs/*_ooc.md`, `runs/rate_latency.md` |

### Open

| Target | Best figure | Limit |
|---|---|---|
| Receiver timed alone at 160 MHz | 128.7 to 159.6 MHz over three seeds on commit b0939bd (160.5 on one seed of commit e10be76), after three rounds of path fixes with the flow's placer and router (`runs/rx_ooc.md`) | the arrival word's fan-out into the CRC pieces and the training sequencer's fan-out; the full design meets 120 MHz on the committed seed regardless |
| 4:2:2 release | not built in RTL | not started; the model, tables and cases support it |

## Known issues

Each item is open until a run shows otherwise.

1. **Full-size timing.** The committed seed and seed 4 meet every clock on commit b0939bd, and the
   release run of commit ad7472e gave the same figures, but the margin is thin and placement
   decides it. Over the eleven runs (`runs/full_size_1.md` to
   `runs/full_size_11.md`) the left receiver clock was the last to close: on the eleventh run seed
   1 misses it by 1.3 % (118.46 MHz), with the framer's header register at the edge and its
   sequence compare 50 columns away, and seed 3 misses the core clock by 3.4 % (48.32 MHz) on a
   lane's reset branch net. The receivers' logic cannot be held at their banks with regions,
   because the static placer's legaliser then stalls (item 6), so only their block RAMs are held.
   The committed seed was 1 until the eleventh run and became 2 after it, because seed 1 missed. A
   different netlist moves the misses to other seeds: the twelfth run, a trial of a nine-LUT
   change, met every clock on seed 3 only (`runs/full_size_12.md`).
2. **Control FIFO overflow before commit e10be76.** The receiver's control FIFO full flag was an
   equality test a clock late, which back-to-back short records could step over, filling it to 70
   of 64 entries and reading back wrong entries. No earlier top-level case sent records that short
   back to back. It is fixed, with a unit case that failed on the old RTL (`runs/rx_ooc.md`).
   Every result of the earlier runs matched the model, so none of them reached this case.
3. **Four-state run, earlier records.** The commit unit's macroblock serial had no reset, and in
   Icarus its unknown value kept a restart drop pending, so the first slice was abandoned and no
   result came back. Every commit from 6cc83ad to eff581a fails the four-state run this way; the
   record of a four-state pass at integration (`runs/top_integration.md`) could not be reproduced.
4. **Netlist smoke test.** The block RAMs run on a DP16KD model written for the test, checked
   against the RAM wrappers only, and the PLL, DDR, delay, clock and I/O wrappers stay behavioural
   because Yosys's models of their primitives are empty (`runs/netlist_smoke.md`). Yosys reports an
   ABC9 transformation failure after `&mfs` in one of its three calls, and the netlist passes all
   the same. The planted LUT fault failed the test on the netlist of commit ad7472e.
5. **Clock crossings.** A crossing row without a bound also takes the other hops of its module
   between its two domains, so those hops are held to no bound. The receiver FIFO pair keeps its
   own pointer logic around the common synchronizer cells, because its speculative write, rollback
   and release by control entry are not functions of `async_fifo`. `make release` checks the
   committed seed's crossings only. Seed 4's were checked by hand on the same run.
6. **Floorplan.** Only block RAMs are held in regions. Regions on the receivers' logic or LUT RAM
   kept the static placer's strict legalisation from finishing on some or all seeds, narrow or wide
   (`runs/full_size_6.md` to `runs/full_size_8.md`); the cause inside the legaliser was not found.
   Regions for every unit made the core and the bridge clock slower than free placement
   (`runs/floorplan_trial.md`).
7. **Hold** is taken as met from a clean nextpnr log. nextpnr models the global clock networks with
   zero skew and mis-handles clocks derived through fabric logic, which the design does not use
   (`runs/hold_check.md`).
8. **rx out of context** meets 128.7 to 159.6 MHz over three seeds on commit b0939bd (160.5 MHz
   on one seed of commit e10be76) against the 160 MHz aim (`runs/rx_ooc.md`), after three rounds
   of path fixes with the flow's static placer and router2. The worst paths left are the arrival
   word's fan-out into the CRC pieces and the training sequencer's fan-out to the per-pair
   registers. In the full design both receiver clocks meet 120 MHz on the committed seed.
9. **Size.** The design takes 63,167 LUT4 (67,695 logic cells after packing, 81 %) against the
    48,700-LUT estimate and 132 block RAMs against 120 (eleventh run, `runs/full_size_11.md`). The
    dispatcher is about 8,235 LUT4 against 2,500 and the commit unit about 4,470 against 2,800; `runs/dispatch_fill.md` and `runs/commit_fill.md`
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
18. **Captured second.** Its twenty frames repeat one stored 1280x720 frame, changing only the
    macroblock serial, the frame number and the traced record's CRC. `make release` checks the
    first two repetitions against the model run over ordinary repeated frames. All twenty were
    checked that way once, outside the release flow, because the check takes an hour and 17 GB
    (`runs/release_signoff.md`). The second has no link errors, reloads or resets, and no
    trace-off twin; trace on and off were compared on the shorter `rate_25` case.
19. **Interface behaviours to revisit.** Reading the RTL against the interface reference found
    behaviours that the reference did not state. The reference now states them as built
    (`doc/interface.rst`), and none changes a cost or a committed state. They are kept for the
    next RTL change, because the release runs are of this RTL. Four of them were changed in a
    trial, which passed the unit and top-level `ci` tests but met every clock on one seed of four
    only, and lost the committed seed on a lane reset path that it does not touch
    (`runs/full_size_12.md`):
    - A NAK does not restart the return link's replay timer, so a timed resend can follow the
      resend that the NAK started. The link model lets that timer fire at any time, so this costs
      bandwidth only.
    - The `STATUS` state fields cross into the core bit by bit and can read as a state that the
      side never had while it changes.
    - At a restart, the results of kept macroblocks are flagged but not counted in the return
      link's discard counter.
    - A digest that finds the trace merge's buffer full loses its unit with no count or flag. No
      run has reached it.
    - `STATUS` SDRAM ready, `TRACE_POINTER` and the read-back level read 0 during an sdram
      reset.
    - After a core reset cuts a trace read, the read-back path still reads and discards the rest
      of the current piece, up to 32 MiB.
    - Bytes left in the bridge after a core or usb reset are parsed as commands, so the host must
      send only no-operation bytes behind a domain reset and purge the bridge after any other.
    The replay timer and the sdram status, and the restart confirmation by link control of the
    current epoch (stated in the reference and covered by the link model), have unit cases in
    `tb/tx` and `tb/trace`. The others were found by reading the RTL and were not simulated. The
    reading covered the bridge, registers, trace path, dispatcher, receiver framer and FIFOs,
    return path and top level. The lanes, most of the commit unit, the receiver training and the
    CRC modules were not read against the reference.
