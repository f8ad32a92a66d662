# Return path, out-of-context timing

The return path (`return_path`: result packer, result fifo, receiver snapshot crossings and return
link) was synthesized with `yosys synth_ecp5 -nowidelut` and placed and routed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context`, with core at 67 MHz and tx at
160 MHz (the receiver clocks, which only clock the source side of the snapshot crossings, also at
160 MHz). The command is `tb/tx/ooc.sh` (`OUT` sets the folder, `SEED` the placer seed), and it
fails when a clock misses its target. An output DDR cell can only drive a package pin, so the run
puts two plain registers in place of `ddr_output`. The configuration is the first release (16 lanes,
4:2:0).

## Result

The core clock meets 67 MHz on every seed. The tx clock misses 160 MHz on every seed, by 6 % to
12 %. It meets the 120 MHz it runs at with 17 % to 25 % to spare.

| Seed | tx (MHz) | core (MHz) | rx_left, rx_right (MHz) |
|---|---|---|---|
| 1 | 143.4 | 82.3 | 190.7, 224.0 |
| 2 | 149.8 | 79.9 | 184.4, 202.6 |
| 3 | 145.6 | 76.0 | 185.7, 203.6 |
| 4 | 140.5 | 82.7 | 188.9, 221.6 |

| Resource | Used | Estimate for the unit |
|---|---|---|
| LUT4 | 2,978 (2,558 logic, 420 carry) | 1,800 |
| Flip-flops | 1,927 | |
| DP16KD | 6 | 4 |
| MULT18X18D | 0 | 0 |

From the seed 1 log:

```
Info:     Total LUT4s:      2978/83640     3%
Info:         logic LUTs:   2558/83640     3%
Info:         carry LUTs:    420/83640     0%
Info:      Total DFFs:      1927/83640     2%
Info: 	              DP16KD:       6/    208     2%
Info: Max frequency for clock     'core_clock': 82.28 MHz (PASS at 67.00 MHz)
ERROR: Max frequency for clock       'tx_clock': 143.41 MHz (FAIL at 160.00 MHz)
Info:   clk-to-q  5.05  5.05 Source crossing.storage.array.rows[0].columns[0].tile.block.DOB15
```

## Cause and fix

The first complete run reported 75.9 MHz on tx, 80.8 MHz on core and 3,366 LUT4. It also had two
MULT18X18D. Indexed part-selects with a stride of 10, 12 or 26 (`record_start[index*10 +: 10]` and
the per-slot fields of the packer) had been mapped onto multipliers, and one of them was on the tx
critical path. These became arrays and a case table, and the completion mask of a slot became a
count of finished candidates.

The tx logic was then cut down step by step:

* The partner ACK and NAK handling is pipelined: capture, offsets from the oldest sequence, compares,
  decisions, apply. The apply step falls in clock 5 or 6 of the 8-clock word, a record start in
  clock 1, the discard of a restart in clock 3 and a timer expiry in clock 7, so the send
  position has one writer per clock and its update is an AND-OR of registered values.
* The 48-bit CRC step had come out 14 LUTs deep as a chain of shifts. It is now one parity tree per
  bit, with the sets computed at elaboration. The CRC of a link control or restart record is taken
  6 bits a clock from the header on the wire.
* The word choice is registered in clock 0 and carried out in clock 1.
* The loader decides from registered copies of the fifo head flags and room tests.
* The free walk uses a registered limit. This is safe because the limit only moves forward.
* The fifo converts its synchronized Gray pointers to binary in a register stage, with each bit as
  its own parity.

With these changes the tx Fmax rose step by step to 140–155 MHz.

Every remaining tx limit is now a block RAM output read without its output register (4.85 ns on
port A, 5.05 ns on port B) plus 1.5 to 2 ns of routing into a plain register. This is the result fifo
into the loader, and the replay buffer into the word register. Seed 2 is limited instead by the
fifo read-pointer logic, at 149.8 MHz, which is about where the logic paths now stand. Meeting 160 MHz
needs the output register of the DP16KD, which `ram_dual_clock` and `ram_simple_dual_port` do not
offer. With a two-clock read the replay buffer path only moves its capture one clock later (the
word is read in clock 2 and needed in clock 7). The fifo's first-word-through read side would need a two-entry
prefetch.

Two rounds of area work took the LUT4 count from 3,366 to 2,978:

* The per-lane candidate queues became two static entries that carry a 2-bit slot generation, in
  place of shifting entries with a cancel compare.
* The short-record CRC became the 6-bit step.

About 43 LUTs per lane remain. Most of them are the 32-bit, 16-way selection of the granted cost.

The block RAM count is 6 against an estimate of 4. The result fifo and the replay buffer (512 × 48
each, the sizes of the interface reference) take 2 each. The per-slot result buffer also needs 2,
because 4 slots of 288 costs do not fit 1,024 rows.

## Not checked

* The routed delays of the crossings. nextpnr times no path between the four clocks, and no bound
  was set or checked for the Gray pointers, the snapshot buses or the synchronized settings.
* Hold timing.
* The 4:2:2 build (`CHROMA422 = 1`). It was simulated but not placed.
* The DDR output cells and the forwarded clock. They belong to the top level.
