# Seventeenth full-size run: the restart windows closed, three seeds of four

`make full` inside `make release` on commit 8f004a7, from a fresh clone. Against the sixteenth run
(`runs/full_size_16.md`, commit 05e8f12) the RTL closes the two restart windows and the lost drop
reports (`runs/restart_windows_fix.md`): the result packer takes the restart pulse and serial, the
commit broadcast withholds the announcement of a cancelled stream, and the dispatcher reports every
dropped slot to the packer once and frees it only after its report. The netlist packs to 65,128
LUT4 equivalents (44,806 LUT4, 5,025 CCU2C, 1,712 LUT RAM), 69,872 logic cells (83 %), 37,877
flip-flops and 132 DP16KD. The floorplan holds the receivers' block RAMs only.

| Clock | Needed | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Sixteenth run, seed 2 |
|---|---|---|---|---|---|---|
| core | 50 MHz | 58.25 | 60.23 | 58.38 | not routed | 56.21 |
| rx_left | 120 MHz | 125.06 | 125.90 | 128.12 | not routed | 121.34 |
| rx_right | 120 MHz | 138.87 | 154.34 | 145.07 | not routed | 147.12 |
| tx | 120 MHz | 137.70 | 122.26 | 134.34 | not routed | 132.78 |
| sdram | 100 MHz | 127.89 | 117.36 | 111.73 | not routed | 120.90 |
| usb | 60 MHz | 94.63 | 87.96 | 80.21 | not routed | 94.92 |
| run time | | 2,044 s | 1,769 s | 1,869 s | stopped at 5,915 s | 2,068 s |

```
seed 1: nextpnr exit 0, 2044.43 s elapsed, 3182160 kB
full_pnr: crossings of seed 1 within their bounds (check_crossings: 776 crossing hops, 0 errors)
seed 2: nextpnr exit 0, 1769.30 s elapsed, 3182480 kB
full_pnr: crossings of seed 2 within their bounds (check_crossings: 776 crossing hops, 0 errors)
seed 3: nextpnr exit 0, 1868.60 s elapsed, 3184140 kB
full_pnr: crossings of seed 3 within their bounds (check_crossings: 776 crossing hops, 0 errors)
seed 4: nextpnr exit 143, 5914.78 s elapsed, 2353028 kB
check_timing: .../seed4/nextpnr.log: the log does not show the routing completed
full_pnr: unit size, whole design 44,806 LUT4, 5,025 CCU2C, 1,712 LUT RAM, 65,128 LUT4 equivalents, 37,877 FF, 132 DP16KD
full_pnr: 3 of 4 seeds meet every clock, committed seed 2: met
```

Seeds 1, 2 and 3 meet every clock, no log reports a hold violation, their routed crossings are
within their bounds (776 hops, 0 errors each) and the bitstream of seed 2 packs (2,233,701 bytes).
The core clock has 14 to 17 % of margin on the three seeds, against 2.5 to 16 % in the sixteenth
run.

Seed 4 did not route. Its router2 overuse fell to 156 wires at iteration 36 and then grew again,
to 7,693 overused wires at iteration 133, while the others had routed in about 30 minutes. The
flow had no time limit, so the run would never have ended; its nextpnr was stopped by hand with
SIGTERM after 1 h 39 min (exit 143), and the seed counts as missed. The seventeenth run's other
figures are unaffected, because every seed is judged alone. From commit 1f4776d on,
`scripts/full_pnr.sh` stops a seed after `PNR_LIMIT` seconds (7,200 by default) and reports its
last router2 iteration. A router2 divergence on one seed of four was also seen on a trial of the
restart-window patch, so it is not tied to this netlist; its cause was not looked into.

Worst paths (nextpnr's critical path per clock):

| Clock | Seed | Worst path | Logic, routing |
|---|---|---|---|
| core | 1 | a lane reader's `pending` into another reader's `first_base` enable | 1.71 ns, 15.46 ns |
| core | 2 | a core reset branch flop into the port A address of macroblock buffer bank 11 | 1.52 ns, 15.09 ns |
| core | 3 | the register write data into the table loader's `init_data` enable | 2.54 ns, 14.59 ns |
| rx_left | 1, 2 | framer's trained flag into its own copy and into the header enables | 0.88 ns, 7.07 to 7.12 ns |
| rx_left | 3 | training `restart` into the phase sequencer | 1.71 ns, 6.10 ns |
| tx | 1, 2, 3 | the return link's walk and write pointer into the load start and the free pointer | 2.43 to 2.64 ns, 4.75 to 5.54 ns |
| rx_right | 1, 3 | arrival word from the pins into the training flags | 1.33 ns, 5.56 to 5.87 ns |

The commit unit's `context_ready` choice, the sixteenth run's worst core path on seeds 1 and 2, is
no longer the worst path on any seed. No worst path runs through the new restart terms of the
packer, the broadcast or the dispatcher.

![placed cells per tile, seventeenth run, seed 2](pictures/full_size_17_seed2.png)
