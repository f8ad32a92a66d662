# Eighteenth full-size run: the receiver framer fixes, one seed of four

`make full` on commit f8f3bed, in a worktree with an empty build folder, beside `make release` of
commit 8f004a7 (its captured seconds), a CI run and a top-level set. Against the seventeenth run
(`runs/full_size_17.md`, commit 8f004a7) the RTL adds only the two framer fixes of
`runs/framer_fix.md`: a one-flop NAK after an acceptance and the state to resume after a restart
in the clock of a retrain. The netlist packs to 64,962 LUT4 equivalents (44,632 LUT4, 5,029 CCU2C,
1,712 LUT RAM), 37,879 flip-flops and 132 DP16KD.

| Clock | Needed | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seventeenth run, seed 2 |
|---|---|---|---|---|---|---|
| core | 50 MHz | 59.01 | 58.17 | 50.56 | 54.54 | 60.23 |
| rx_left | 120 MHz | **109.60** | **106.33** | 123.61 | **119.52** | 125.90 |
| rx_right | 120 MHz | 141.12 | 153.23 | 136.63 | 150.63 | 154.34 |
| tx | 120 MHz | 132.29 | 141.68 | 133.85 | 138.41 | 122.26 |
| sdram | 100 MHz | 126.20 | 124.01 | 117.12 | 115.96 | 117.36 |
| usb | 60 MHz | 82.74 | 90.00 | 90.11 | 95.25 | 87.96 |
| run time | | 1,807 s | 1,772 s | 1,777 s | 1,847 s | 1,769 s |

```
check_timing: rx_left_clock: 109.60 MHz is below its 120.00 MHz constraint
check_timing: rx_left_clock: 106.33 MHz is below its 120.00 MHz constraint
full_pnr: crossings of seed 3 within their bounds (check_crossings: 776 crossing hops, 0 errors)
check_timing: rx_left_clock: 119.52 MHz is below its 120.00 MHz constraint
full_pnr: unit size, whole design 44,632 LUT4, 5,029 CCU2C, 1,712 LUT RAM, 64,962 LUT4 equivalents, 37,879 FF, 132 DP16KD
full_pnr: 1 of 4 seeds meet every clock, committed seed 2: missed
```

Only seed 3 meets every clock; the committed seed 2 misses rx_left by 11.4 %, seed 1 by 8.7 % and
seed 4 by 0.4 %. Every seed routed. The misses are routing on the left receiver, none through the
changed logic:

| Seed | Worst rx_left path | Logic, routing |
|---|---|---|
| 1 | framer `state_load` through `header_taken` (placed 38 columns away) into the CRC register reset | 1.44 ns, 7.68 ns |
| 2 | framer CRC register through `crc_next` into `crc_zero`, with a 3.93 ns hop inside two tiles | 1.29 ns, 8.11 ns |
| 4 | a receiver reset branch flop at column 20 into a settings register placed at column 95 | 0.82 ns, 7.55 ns |

The receiver alone meets 160 MHz on all three seeds with the same change (`runs/framer_fix.md`),
so the misses come from where the full design places the left receiver's framer, which the
floorplan does not hold (known issue 6), as in the eleventh and twelfth runs, where a small change
moved misses between seeds. The framer fixes are therefore not kept in the RTL: the commit after
this record restores the framer of 8f004a7 and keeps the framer bench outside CI as a listed miss.

![placed cells per tile, eighteenth run, seed 2](pictures/full_size_18_seed2.png)
