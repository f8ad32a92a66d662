# Top-level integration

Every unit is connected in `rtl/galliard_top.v` at full width (16 lanes, 26 candidates, 4:2:0). The
dispatcher, the lanes and the commit unit sit in `rtl/core/estimator_core.v`. The glue in
`rtl/core/` is the trace merge (`trace_merge`), the host-requested domain resets
(`domain_reset_controller`) and the return link status crossing (`return_status`).

```
make -C tb/top BUILD=build/integrate/toptb smoke
make -C tb/top BUILD=build/integrate/toptb short
BUILD_DIR=build/integrate/top TMPDIR=/tmp yosys -q -c scripts/synth_top.tcl
BUILD_DIR=build/integrate/units UNIT_STATS=1 TMPDIR=/tmp yosys -q -c scripts/synth_top.tcl
```

## Glue

| Module | Function |
|---|---|
| `estimator_core` | dispatcher, 16 lanes, commit unit; lane FIFO levels padded to 6 bits for the registers |
| `trace_merge` | pairs each result record with the digest of the same serial and sends the unit as result, then digest; an entry whose partner has a newer serial is discarded (a macroblock dropped before or after its commit) |
| `domain_reset_controller` | `DOMAIN_RESET` pulses cross as toggles (cleared only by the power-on reset) into the board domain and hold the domain reset for 100 board clocks (4 µs) |
| `return_status` | replay buffer levels from the Gray pointers, return link counters re-counted in the core clock with differences suppressed around a tx reset, link restarts counted from the packer's restart notice |

A partner-loss level from each receiver holds its rx domain in reset. The receiver start sequence runs
on the power-on reset, so a core domain reset leaves the sides aligned. Host link restart requests and
the dispatcher's restart request both flip one toggle into the return link.

## Problems found

The commit unit took the frame width as the parameter `WIDTH_MBS`, so every frame narrower than 80
macroblocks got wrong top and left availability. The unit now has a `frame_width` port driven by
`FRAME_WIDTH`, and `WIDTH_MBS` only sizes the line store. After the change `make -C tb/commit test`
gives 144, 24 and 1,620 checks passed with none failed.

The trace read back as zeros. The controller captures read data at CAS latency plus one clock, which
needs a board round trip of 3.3 to 8.6 ns (the read capture budget of the trace unit), and the
testbench connected the SDRAM model with no delay at all. The testbench now delays the model's clock
by 4 ns. Without the delay the smoke case fails on the trace unit, with it the case passes.

A tx reset clears the return link's Gray event counts, so the link restart of a tx reset was never
counted (`reset_tx` failed on "no link restart counted") and the other return counters would have
jumped. The counts are now taken in the core clock, suppressed around a tx reset, and link restarts
are counted from the packer's restart notice. The extra core-clock stage makes a return counter lag
its events by up to 6 core clocks, against the 4 that the interface reference gives.

Under Icarus the smoke case ended with one result record unacknowledged in the replay buffer. The
partner model put its NAK sequence field, never set before the first NAK, into every link control
record, so in four-state simulation those records carried unknown bits and failed their CRC, and only
restart records reached the return link. The partner now clears the field at its reset, and the
four-state smoke case passes.

Router1 did not finish the full design. After 1,415 s of routing it still had 279,652 arcs left and
made no progress over the last 1,000 iterations, so it was stopped. The flow script uses router2,
which routed the same netlist in about 5 minutes after placement.

## Testbench results

Verilator, real RTL, `tb/top` cases prepared in `build/integrate/toptb/cases`.

| Set | Result |
|---|---|
| smoke | 1 passed |
| short | 3 passed (smoke, link_up, short_errors) |
| full, other 27 cases | 22 passed, 5 failed |
| fourstate (Icarus smoke) | 1 passed, no unknown control output |

| Failing case | Cause |
|---|---|
| `reload`, `reload_mid_frame`, `reset_rx_left`, `reset_rx_right` | an rx reset in mid-record flushes the receiver FIFO, but the dispatcher side reading that record has no flush input and waits for data words that never come, so the side never takes the next frame-start record and no result follows the restart |
| `ignore_stop` | the dispatcher opens slots while run is 0, so a partner that ignores stop gets macroblocks costed before the tables are loaded and the table load is refused |

The full set was run once, before the partner model change and with the units as they then stood,
each case in its own process. A planted fault in `trace_merge` (digest words not sent) makes the
smoke case fail on the trace unit.

## Resources

From the hierarchical pass (`UNIT_STATS=1`, yosys `synth_ecp5 -nowidelut -noflatten`), per instance
including submodules:

| Unit | LUT4 | CCU2C | LUT RAM (DPR16X4) | FF | EBR |
|---|---|---|---|---|---|
| link_receiver (each of 2) | 2,007 | 144 | 66 | 1,655 | 4 |
| dispatcher | 7,855 | 337 | 68 | 5,761 | 32 |
| lane (each of 16) | 1,434 | 187 | 94 | 1,011 | 3 |
| commit_unit | 4,415 | 369 | 149 | 4,445 | 10 |
| return_path | 2,729 | 210 | 0 | 1,921 | 6 |
| trace_capture | 1,128 | 179 | 8 | 1,262 | 10 |
| host_bridge | 826 | 111 | 3 | 723 | 3 |
| register_block | 2,344 | 304 | 0 | 1,217 | 1 |
| table_loader | 318 | 36 | 0 | 1,123 | 1 |
| trace_merge | 502 | 40 | 48 | 392 | 2 |
| return_status | 143 | 9 | 0 | 197 | 0 |
| domain_reset_controller | 84 | 24 | 0 | 78 | 0 |
| galliard_top | 47,399 | 4,899 | 1,912 | 36,639 | 121 |

The flattened netlist of the main flow has 42,712 LUT4, 4,674 CCU2C, 1,878 DPR16X4, 34,592 FF and
121 DP16KD. nextpnr places 67,812 of 83,640 TRELLIS_COMB (81 %), 34,592 FF (41 %) and 121 of 208
DP16KD (58 %).

## Place and route

Seed 1, `--placer static --router router2`, 25 min 56 s for nextpnr on one netlist (placement
about 20 minutes). The routed configuration packs with ecppack. `scripts/check_timing.py` fails on
four clocks.

| Clock | Constraint | Routed Fmax | Result |
|---|---|---|---|
| core_clock | 50 MHz | 38.29 MHz | missed |
| rx_left_clock | 120 MHz | 89.77 MHz | missed |
| rx_right_clock | 120 MHz | 102.55 MHz | missed |
| tx_clock | 120 MHz | 105.22 MHz | missed |
| tx_90_clock | 120 MHz | 883.39 MHz | met |
| sdram_clock | 100 MHz | 122.04 MHz | met |
| usb_clkout | 60 MHz | 78.34 MHz | met |
| board_clock | 25 MHz | 231.80 MHz | met |

```
ERROR: Max frequency for clock                '$glbnet$core_clock': 38.29 MHz (FAIL at 50.00 MHz)
Info: 2.33 ns logic, 23.79 ns routing
```

The worst core path is inside the commit unit's luma engine, from the row shift register through
`coefficient_take` to the clock enable of the 256-bit row shift register, 26.1 ns of which 23.8 ns
is routing. The worst rx paths are in the receivers' framer (state to the expected sequence number
enable, right side) and training (retrain to the engine index, left side), and the worst tx path
runs from the result FIFO read pointer into its write pointer synchronizer logic. Only seed 1 was
run, no hold figures were examined, and no floorplan was applied.

## Not done

The rx reset and run-0 cases above wait for the dispatcher. Timing is not closed on four clocks.
`make synth` cannot pass, because nextpnr reports the four misses as errors and
`scripts/check_timing.py` fails on them. The top-level testbench is not yet in the CI check list.
