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

## Second round: block RAM output registers

The figures above are the first round. This round started from commit adccdce, whose result fifo
already computes its empty flag a clock ahead, rerouted with `tb/tx/ooc.sh` on seeds 1 to 3. The
tx clock still missed 160 MHz on every seed. Its worst path on every seed was the loader's start
decision: the registered fifo head flags through `load_start` to the enables of `record_start`,
six LUTs with most of the delay in routing.

```
ERROR: Max frequency for clock       'tx_clock': 137.89 MHz (FAIL at 160.00 MHz)
Info:   clk-to-q  0.46  0.46 Source link.discard_start_LUT4_B_Z_TRELLIS_FF_CE_Q_TRELLIS_FF_Q.Q
Info:      setup  0.00  7.25 Source link.record_start[0]_TRELLIS_FF_Q_3.CE
Info: 1.92 ns logic, 5.34 ns routing
```

### Changes

* `ram_simple_dual_port` and `ram_dual_clock` take an `OUTPUT_REGISTER` parameter, 0 by default. With
  1 the DP16KD output registers are used on both ports (REGMODE OUTREG, OCE high), and the
  behavioural model has the same register, so read data appears two clocks after the address.
  The clock-to-output of the block RAM in nextpnr's timing data falls from 4.80 to 5.05 ns to 0.78
  to 0.86 ns.
* The replay buffer uses the output register. The word read in clock 2 now leaves the block RAM in
  clock 4, where the word register took it before, so that register is gone and the word timing
  on the wire is unchanged.
* The result fifo uses it too, and fetches words ahead into a four-entry queue, which keeps one
  word a clock. The write side and both levels count a word until the return link takes it, so the
  depth and the occupancy register keep their meaning. The first word of a record reaches the
  loader two tx clocks later than before, and with the registered start below a copy begins at
  most three tx clocks later.
* The loader's start and discard decisions are registered and act a clock later, while the loader
  is still idle. Nothing in that clock can take the fifo head or remove the record, and a copy
  start is checked again against `link_running`, which a restart clears in the clock that moves the
  epoch.
* The fifo read level is the synchronized write pointer minus a pointer of taken words. A first
  version added the queue's count to the old difference, and the two adders in front of the
  `record_present` compare limited tx to 159.82 and 156.91 MHz (seeds 1 and 2).
* The clock of the word is kept one-hot, a chosen result has a flag of its own, the ACK and NAK
  decisions carry their valid bit, and the unacknowledged test of the replay timer is registered,
  which moves the timer start by one clock. Before these, seed 2 was limited at 151.10 MHz by a
  path from the ACK decision flip-flop through five LUTs to a clock enable.
* `link_snapshot` registers the compare of its held copy. In one run rx_left fell to 151.52 MHz
  (seed 1) on the 23-bit compare into the request enable. The compare is stale only in the clock
  after a request, and the acknowledgement takes longer than that to return.
* Datapath flip-flops that a valid bit or the state qualifies carry no reset now: the partner
  ACK/NAK pipeline fields, the loader's head flags, word, CRC and `record_start`, the word
  register, short header, wire CRC and wire start of the sequencer, and in the packer the slot
  header fields, the order queue, the emitted slot, tag, CRC, partial word, trace and fifo words
  and the release slot. The unit testbench checks that no control output of the return path is
  unknown once the resets are released, and it failed as it should when the reset of
  `restart_notice` was removed in a copy.

### Result

Working tree on commit adccdce with the changes above, `OUT=<folder> SEED=<n> tb/tx/ooc.sh`, two
seeds at a time. Every clock meets its target on every seed.

| Seed | tx before | tx after | core before | core after | rx_left after | rx_right after |
|---|---|---|---|---|---|---|
| 1 | 137.89 | 175.65 | 77.42 | 78.38 | 250.06 | 240.73 |
| 2 | 151.49 | 176.06 | 75.99 | 82.07 | 252.78 | 277.70 |
| 3 | 146.39 | 163.99 | 81.72 | 79.78 | 265.11 | 269.76 |
| 4 | not run | 167.87 | not run | 76.44 | 283.61 | 248.32 |

From the seed 1 log:

```
Info:     Total LUT4s:      2755/83640     3%
Info:         logic LUTs:   2193/83640     2%
Info:         carry LUTs:    430/83640     0%
Info:          RAMW LUTs:     44/20910     0%
Info:      Total DFFs:      1838/83640     2%
Info: 	              DP16KD:       6/    208     2%
Info: Max frequency for clock     'core_clock': 78.38 MHz (PASS at 67.00 MHz)
Info: Max frequency for clock       'tx_clock': 175.65 MHz (PASS at 160.00 MHz)
```

| Resource | Before | After |
|---|---|---|
| LUT4 | 2,997 | 2,755 (44 of them LUT RAM) |
| Flip-flops | 1,950 | 1,838 |
| DP16KD | 6 | 6 |

The fifo queue and the three read ports of `record_start` are mapped to LUT RAM. The remaining tx
limits are the copy start from `link_running` (5.69 ns, seed 1), the free walk into `free_pointer`
(5.68 ns, seed 2) and the fifo level compare into `record_present` (6.10 ns, seed 3). The core clock is limited by the packer's lane grant into the
candidate queues, as before.

## Counter lag

The return link's event counts were cleared by a tx reset, so `return_status` took their
differences in the core clock, with the differences held off around a tx reset, and gave the
register block new Gray counts of its own. Each event then passed a tx register and two
synchronizers in series. The counts now survive a tx reset, as the epoch does, and are kept in Gray
code at the source (`link_event_count`), so a step changes one bit and a step caught by the
asynchronous entry of a reset leaves the old count or the next. `return_status` hands them to the
register block unchanged. Link restarts are counted in the tx domain from the epoch step, which
also counts the restart that a tx reset begins.

`tb/tx/counter_lag_tb.v` puts one event at a time on a return link count at a random tx phase and
reads the counter through `register_block` 1 to 7 core clocks later. The specification's bound is
4 core clocks. One of them is the clock a synchronizer flop may take to resolve, which zero-delay
simulation does not show, so the test fails if a read sampled 3 core clocks or more after the
event misses it.

| Design | Latest read that missed its event | Result |
|---|---|---|
| commit adccdce `return_status` (six counts, through an adapter) | 5.97 core clocks | 273 errors |
| after | 2.97 core clocks | passed |
| after, one register planted on `counts_gray` | 3.97 core clocks | 81 errors |

The adapter run leaves out the restart count and the tx register in front of the old Gray counts,
so the old lag was longer than the figure shown.

## Not checked

* The ECP5 output register of the 36-bit mode on a device. In that mode nextpnr times the whole read
  word from port B's clock. The wrapper sets both ports' REGMODE and ties both OCE high, so the
  setting does not depend on which port's controls the hardware applies, but only the clock of
  port B is right for the dual-clock result fifo.
* The deep-array case of `ecp5_ram_array` (more than 16,384 rows) with the output register, which
  no unit uses.
* Hold timing, the routed delays of the crossings, and the 4:2:2 build in place and route.
* The whole design was not placed and routed with these changes.
