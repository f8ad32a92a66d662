# Eighth to tenth full-size runs: one seed meets every clock

The eighth run adds the receiver changes that followed the sixth and seventh runs
(`runs/full_size_6.md`, `runs/full_size_7.md`, `runs/rx_ooc.md`): the framer's judgement, the FIFO
commit and the training's deskew terms registered, and the control FIFO's full flag fixed. It also
has the registered commit read row, the dispatcher's registered head decision and the common FIFO's
level computed ahead. The floorplan holds only the receivers' FIFO block RAMs. The netlist
(commit e10be76) has 63,854 LUT4 before packing (68,378 logic cells, 81 %) and 128 DP16KD.

The ninth run placed the same netlist with the floorplan of commit 6125607, which also pinned each
receiver's reset synchronizer, branch and part flops to the flop sites beside its bank, because the
training's part reset flop of the sixth run's seed 1 had followed the root synchronizer across the
device (8.43 ns of routing).

Both used `make full` (`--placer static --router router2`), seeds 1 to 4 side by side, the two runs
at the same time on 15 cores.

## Eighth run (commit e10be76)

| Clock | Needed | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 50 MHz | 56.22 | 52.48 | 53.55 | 56.67 |
| rx_left | 120 MHz | **118.89** | **118.98** | 140.53 | **110.57** |
| rx_right | 120 MHz | 142.31 | 155.23 | 148.99 | 141.98 |
| tx | 120 MHz | 143.18 | 141.92 | 150.63 | 131.63 |
| sdram | 100 MHz | 114.01 | 116.93 | 114.03 | 115.04 |
| usb | 60 MHz | 89.48 | 82.96 | 84.32 | 85.79 |
| run time | | 24 min 59 s | 23 min 8 s | 27 min 47 s | 23 min 9 s |

Seed 3 meets every clock, the first seed of any run to do so, and nextpnr exits 0 on it:

```
seed 3: nextpnr exit 0, 1667.25 s elapsed, 3141848 kB
check_timing: 10 clocks constrained as planned, 8 timed, no errors
full_pnr: crossings of seed 1 within their bounds
full_pnr: 1 of 4 seeds meet every clock, committed seed 1: missed
```

No log reports a hold violation. The crossing check of the committed seed passes
(`check_crossings: 745 crossing hops, 0 errors`). Every other clock meets on every seed, so the
left receiver is the only clock left, 0.9 % short on seeds 1 and 2.

![placed cells per tile, eighth run, seed 3](pictures/full_size_8_seed3.png)

## Ninth run, pinned reset flops (commit 6125607, same netlist)

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core | **49.37** | 56.68 | 53.67 | 52.00 |
| rx_left | **117.40** | **106.67** | **98.58** | **111.92** |
| rx_right | 142.37 | 130.48 | 150.11 | 138.16 |
| tx | 145.50 | 138.18 | 132.77 | 150.72 |
| sdram | 119.92 | 101.94 | 104.82 | 106.99 |

Pinning the reset flops made rx_left worse on three seeds of four and moved no worst path off the
framer, so the pins were taken out again (commit fd3ceaf).

## Cause

The worst rx_left path of seeds 1 and 2 of the eighth run, and of three seeds of the ninth, starts
at the framer's registered header at the left edge and ends in the sequence compare placed in the
middle of the device:

```
left_receiver.framer.header_TRELLIS_FF_Q_10 [30, 77] -> record_due_..._CCU2C_S1_CIN_ [82, 47]   5.06 ns  (net control_entry[37])
... -> left_receiver.framer.record_behind_TRELLIS_FF_Q [80, 47]                                  8.41 ns in all, 7.12 ns routing
```

The header also feeds the control entry, and the control FIFO is LUT RAM that the placer puts next
to its reader, the dispatcher. Seed 4's worst path is the arrival word's fan-out into the CRC
pieces (one hop of 6.82 ns between neighbouring tiles).

## Tenth run, LUT RAM region (commit fd3ceaf, same netlist)

The receivers' LUT RAM (58 write ports a side, the control FIFO and the training's history) was
added to the block RAM regions. All four seeds entered the static placer's strict legalisation
within 5 minutes and were still in it 10 minutes later, when they were stopped. Nothing was routed.
The floorplan went back to the block RAMs alone.

## Fix that followed

The control FIFO is moved into block RAM, which the floorplan holds at the bank reliably.

## Not checked

The crossings of seeds 2 to 4. Hold beyond the clean logs.
