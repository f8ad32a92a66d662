# Fourteenth full-size run: three seeds meet every clock

`make full` on commit 3590d0d, whose RTL adds a registered copy of the chroma format per unit
(`rtl/core/format_copy.v`) and the return link's format bit to the thirteenth run's
(`runs/full_size_13.md`). The netlist has 64,248 LUT4 before packing (44,208 logic, 9,768 carry,
6,848 RAM and 3,424 RAM write LUTs), 68,864 logic cells after packing (82 %), 37,845 flip-flops and
132 DP16KD. The floorplan holds the receivers' block RAMs only.

| Clock | Needed | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Thirteenth run, best |
|---|---|---|---|---|---|---|
| core | 50 MHz | 57.84 | 56.47 | 57.78 | 55.26 | 61.38 |
| rx_left | 120 MHz | 134.41 | 128.01 | **119.76** | 133.00 | 124.3 |
| rx_right | 120 MHz | 145.62 | 148.72 | 156.67 | 135.67 | 158.6 |
| tx | 120 MHz | 130.04 | 128.80 | **119.13** | 130.07 | 144.9 |
| sdram | 100 MHz | 115.41 | 110.34 | 117.41 | 117.52 | 121.9 |
| usb | 60 MHz | 88.19 | 90.71 | 85.93 | 81.00 | 87.7 |
| nextpnr exit | | 0 | 0 | 1 | 0 | |
| run time | | 24 min 2 s | 25 min 53 s | 21 min 22 s | 19 min 8 s | |

```
check_timing: 10 clocks constrained as planned, 8 timed, no errors
full_pnr: crossings of seed 2 within their bounds (check_crossings: 776 crossing hops, 0 errors)
full_pnr: 3 of 4 seeds meet every clock, committed seed 2: met
```

Seeds 1, 2 and 4 meet every clock, no seed's log reports a hold violation, and the routed crossings
of the three are within their bounds. The bitstream of seed 2 packs. The core clock, which decided
the first release's seeds, now has at least 10 % of margin on every seed: the worst core path of
seed 2 is the register block's write decode into the table loader's cost word enable (17.71 ns, of
which 15.17 ns is routing), not a lane or the packer.

Seed 3 misses two clocks by less than 1 %:

- tx, 8.39 ns: six LUTs in a row from a return link control flop at (114,37) to the clock enable
  of the short header register at (108,32), 6.69 ns of it routing. This is the choice of the next
  restart or control record and the format bit of its header, a path that the return path's own
  out-of-context run also showed on its slowest seed (157.78 MHz against the 160 MHz aim,
  `runs/unit_ooc_422.md`);
- rx_left, 8.35 ns: the framer's state load flop at (59,63) through the header taken term at
  (27,71) and the record due term at (54,66) into the reset of the record room flop at (38,66),
  with hops of 2.80 and 2.03 ns. The framer's cells were spread over 32 columns, because only the
  receiver's block RAMs are held at the bank (doc/floorplan.rst).

![placed cells per tile, fourteenth run, seed 2](pictures/full_size_14_seed2.png)

Not run on this commit: `make release` and the netlist smoke test. The top-level `full` set was run
on the next RTL commit (e1fa65d), which changes only the register block's table loader lock.
