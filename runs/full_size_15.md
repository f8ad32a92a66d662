# Fifteenth full-size run: every seed meets every clock

`make full` on commit 0808b98, the last RTL commit of the 4:2:2 release so far. Against the
fourteenth run (`runs/full_size_14.md`, commit 3590d0d) it adds two RTL changes: the table loader
is locked only while the estimator codes (commit e1fa65d), and the return link registers the
compare of its synchronized settings (commit 0808b98), which took seed 3's tx miss away out of
context (`runs/unit_ooc_422.md`). The netlist packs to 64,775 LUT4 (77 %), 69,383 logic cells
(82 %), 37,846 flip-flops and 132 DP16KD. The floorplan holds the receivers' block RAMs only.

| Clock | Needed | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Fourteenth run, seed 2 |
|---|---|---|---|---|---|---|
| core | 50 MHz | 54.13 | 56.14 | 62.38 | 58.34 | 56.47 |
| rx_left | 120 MHz | 125.33 | 129.20 | 123.61 | 129.17 | 128.01 |
| rx_right | 120 MHz | 143.62 | 131.54 | 147.97 | 134.37 | 148.72 |
| tx | 120 MHz | 137.23 | 135.30 | 141.46 | 126.36 | 128.80 |
| sdram | 100 MHz | 125.28 | 121.89 | 107.49 | 106.56 | 110.34 |
| usb | 60 MHz | 87.59 | 89.81 | 93.20 | 83.91 | 90.71 |
| nextpnr exit | | 0 | 0 | 0 | 0 | 0 |
| run time | | 52 min 49 s | 45 min 58 s | 49 min 3 s | 50 min 4 s | 25 min 53 s |

```
check_timing: 10 clocks constrained as planned, 8 timed, no errors
full_pnr: crossings of seed 2 within their bounds (check_crossings: 776 crossing hops, 0 errors)
full_pnr: 4 of 4 seeds meet every clock, committed seed 2: met
```

Every seed meets every clock, no log reports a hold violation, the routed crossings of all four
are within their bounds, and the bitstream of seed 2 packs (2,233,701 bytes). This is the first
full-size run of the project in which all four seeds meet. The run times are about twice the
fourteenth run's because the machine ran the top-level `full` set and other simulations beside it
(load average 16 to 27 on 15 cores).

The worst paths now lie in logic that no earlier run reported:

| Clock | Seeds | Worst path | Logic, routing |
|---|---|---|---|
| core | 1, 2, 4 | register block's counter decode into the table loader's cost word or initialization enables | 2.75 ns, 14.39 to 15.73 ns |
| core | 3 | bridge parser's register read into the counter decode | 3.52 ns, 12.52 ns |
| rx_left | 1, 3 | training start and restart flops into the per-pair stream and engine clear | 0.88 to 1.92 ns, 6.17 to 7.10 ns |
| rx_left | 2, 4 | framer's trained flag into the CRC reset and the state enable | 1.29 to 1.44 ns, 6.30 to 6.45 ns |
| tx | 1 to 3 | replay write pointer into the head tag | 2.37 to 2.64 ns, 4.43 to 4.92 ns |
| tx | 4 | record start memory into the load CRC | 1.50 ns, 6.41 ns |

rx_left has the least margin (3.0 % on seed 3), and its worst paths are routing across the
receiver, whose logic is placed freely (doc/floorplan.rst).

![placed cells per tile, fifteenth run, seed 2](pictures/full_size_15_seed2.png)

Not run on this commit: `make release`, the full-length runs and the netlist smoke test.
