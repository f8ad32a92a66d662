# Sixteenth full-size run: the dropped-commit fix, three seeds of four

`make full` inside `make release` on commit 05e8f12, from a fresh clone. Against the fifteenth run
(`runs/full_size_15.md`, commit 0808b98) the RTL adds the dropped-commit fix
(`runs/dropped_commit_fix.md`): the commit unit's drain of a dropped commit and its digest cancel,
the dispatcher's hold of the draining slot and the trace merge's restart marks. The netlist packs
to 64,544 LUT4 equivalents (44,322 LUT4, 4,975 CCU2C, 1,712 LUT RAM), 69,244 logic cells (82 %),
37,873 flip-flops and 132 DP16KD. The floorplan holds the receivers' block RAMs only.

| Clock | Needed | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Fifteenth run, seed 2 |
|---|---|---|---|---|---|---|
| core | 50 MHz | 51.26 | 56.21 | 51.37 | 59.58 | 56.14 |
| rx_left | 120 MHz | 133.23 | 121.34 | **108.52** | 125.42 | 129.20 |
| rx_right | 120 MHz | 141.98 | 147.12 | 140.81 | 154.58 | 131.54 |
| tx | 120 MHz | 135.74 | 132.78 | **119.79** | 141.16 | 135.30 |
| sdram | 100 MHz | 125.41 | 120.90 | 113.68 | 127.57 | 121.89 |
| usb | 60 MHz | 90.29 | 94.92 | 95.11 | 87.27 | 89.81 |
| run time | | 2,052 s | 2,068 s | 2,284 s | 1,999 s | 2,758 s |

```
check_timing: rx_left_clock: 108.52 MHz is below its 120.00 MHz constraint
check_timing: tx_clock: 119.79 MHz is below its 120.00 MHz constraint
full_pnr: crossings of seed 4 within their bounds (check_crossings: 776 crossing hops, 0 errors)
full_pnr: unit size, whole design 44,322 LUT4, 4,975 CCU2C, 1,712 LUT RAM, 64,544 LUT4 equivalents, 37,873 FF, 132 DP16KD
full_pnr: 3 of 4 seeds meet every clock, committed seed 2: met
```

Seeds 1, 2 and 4 meet every clock, no log reports a hold violation, their routed crossings are
within their bounds (776 hops, 0 errors each) and the bitstream of seed 2 packs (2,233,701 bytes).
Seed 3 misses rx_left by 9.6 % and tx by 0.2 %.

Worst paths (nextpnr's critical path per clock):

| Clock | Seed | Worst path | Total, logic, routing |
|---|---|---|---|
| core | 1, 2 | commit unit `serial` into the chroma engine's mask enables | 19.51 and 17.79 ns; 2.75 and 2.54 ns; 16.76 and 15.25 ns |
| core | 3 | a core reset branch flop into the port A address of macroblock buffer bank 3 | 19.47 ns, 1.52 ns, 17.95 ns |
| core | 4 | packer stage valid into the result buffer enable | 16.78 ns, 3.69 ns, 13.10 ns |
| rx_left | 3 (miss) | framer's `crc_zero` into `judged_restart_matched` | 9.22 ns, 1.29 ns, 7.92 ns |
| rx_left | 1, 2, 4 | framer's trained flag or `state_load` into the CRC and record-gap resets | 7.51 to 8.24 ns, 1.44 ns, 6.07 to 6.80 ns |
| tx | 3 (miss) | `right_partner_cleared` into an event counter's enable | 8.35 ns, 1.29 ns, 7.06 ns |
| tx | 1, 2, 4 | start and walk flops of the return link into its record counters and load CRC | 7.08 to 7.53 ns, 1.50 to 2.27 ns, 5.10 to 6.03 ns |

The core clock lost margin on seeds 1 and 3 (2.5 % and 2.7 %). On seeds 1 and 2 its worst path is
new: the commit unit's macroblock serial, through its compare with the engines' serial and the
fix's choice of `context_ready` by `engines_dropped`, into the chroma engine's coefficient take,
descriptor push and mask enables. On seed 1 it has two hops of 5.14 and 5.27 ns between the
commit unit's manager and the chroma engine, 16.76 ns of routing in all. Registering
`context_ready` and `neighbors_valid` would take the manager's terms off this path. Both seed 3 misses are routing across a receiver or the return link, as in the
earlier runs (`doc/floorplan.rst`).

![placed cells per tile, sixteenth run, seed 2](pictures/full_size_16_seed2.png)
