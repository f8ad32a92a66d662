# Eleventh full-size run: two seeds meet every clock

Against the eighth run (`runs/full_size_8.md`) this run moves each receiver's control FIFO from LUT
RAM into a dual-clock block RAM (commit b0939bd), which the floorplan holds at the bank with the
data FIFO. The floorplan holds the receivers' block RAMs only. The netlist has 63,167 LUT4 before
packing (67,695 logic cells, 80 %) and 132 DP16KD:

```
floorplan: rx_left      (2, 35, 11, 93)  DP16KD 6/12
floorplan: rx_right     (115, 35, 124, 93)  DP16KD 6/9
```

`make full` (`--placer static --router router2`), seeds 1 to 4 side by side, about 24 minutes of
place and route:

| Clock | Needed | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Eighth run, best |
|---|---|---|---|---|---|---|
| core | 50 MHz | 54.37 | 52.21 | **48.32** | 53.84 | 56.67 |
| rx_left | 120 MHz | **118.46** | 121.08 | 126.34 | 124.55 | 140.53 |
| rx_right | 120 MHz | 130.68 | 141.86 | 130.92 | 131.37 | 155.23 |
| tx | 120 MHz | 135.46 | 130.41 | 130.33 | 123.95 | 150.63 |
| sdram | 100 MHz | 110.13 | 118.02 | 107.86 | 131.27 | 116.93 |
| usb | 60 MHz | 93.84 | 88.40 | 86.10 | 89.11 | 89.48 |
| nextpnr exit | | 1 | 0 | 1 | 0 | |
| run time | | 20 min 53 s | 22 min 45 s | 21 min 16 s | 23 min 49 s | |

Seeds 2 and 4 meet every clock, and no seed's log reports a hold violation:

```
seed 2: nextpnr exit 0, 1365.41 s elapsed, 3113012 kB
check_timing: 10 clocks constrained as planned, 8 timed, no errors
seed 4: nextpnr exit 0, 1428.68 s elapsed, 3111312 kB
check_timing: 10 clocks constrained as planned, 8 timed, no errors
full_pnr: crossings of seed 1 within their bounds
full_pnr: 2 of 4 seeds meet every clock, committed seed 1: missed
```

The committed seed was 1, which misses rx_left by 1.3 %. Seed 2 is committed from here on
(commit 6dbed78), so that the release flow packs its bitstream and checks its crossings, and the
four seeds are still reported. The crossing check of seed 1 passed in this run
(`check_crossings: 745 crossing hops, 0 errors`).

![placed cells per tile, eleventh run, seed 2](pictures/full_size_11_seed2.png)

## What limits the misses

**rx_left, seed 1.** The framer's header to its sequence compare is still the worst path, but the
compare now sits at x 60 instead of 80 to 95 (8.44 ns, 6.57 ns routing):

```
left_receiver.framer.header_TRELLIS_FF_Q_34 [11, 74] -> record_due_..._CCU2C_S1_CIN_ [62, 71]   3.68 ns
-> left_receiver.framer.record_gap_TRELLIS_FF_Q [60, 73]
```

**core, seed 3.** A lane's reset branch into the level sums of lanes 11 and 13, spread between
(72, 37) and (22, 76), 20.69 ns with 17.12 ns of routing. The lanes' reset branches have the same
weak pull as the receivers' had.

## Not checked

The crossings of seeds 2 to 4 in this run. Hold beyond the clean logs.

## From a clean checkout (commit 6dbed78)

`make full` was run again from a fresh clone of commit 6dbed78, which commits seed 2, into an empty
build folder, beside CI and the captured second. Synthesis and all four seeds gave exactly the
figures above, so the flow is reproducible on this machine. Seed 2's bitstream packed and its
routed crossings are within their bounds:

```
seed 2: nextpnr exit 0, 1233.10 s elapsed, 3112216 kB
check_timing: 10 clocks constrained as planned, 8 timed, no errors
seed 4: nextpnr exit 0, 1298.68 s elapsed, 3110328 kB
full_pnr: crossings of seed 2 within their bounds
full_pnr: 2 of 4 seeds meet every clock, committed seed 2: met
check_crossings: 745 crossing hops, 0 errors
```

The bitstream (`build/top/galliard_top.bit`, 2,233,701 bytes) was packed by `ecppack` and was not
loaded into a device.
