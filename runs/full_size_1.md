# First full-size place and route

The whole estimator (16 lanes, all 26 candidates, 4:2:0, every unit and its I/O) was synthesized
from commit 5d8a53a and placed and routed for the LFE5U-85F-7 in CABGA554 on four seeds side by side.

```
make full BUILD=<folder>      # synthesis, pin check, packing, then scripts/full_pnr.sh on seeds 1 to 4
```

nextpnr ran with `--placer static --router router2`. router1 made no progress on this design after
more than 23 minutes of routing, with about 280,000 arcs still unrouted, so the flow uses router2.

## Resources

| Resource | Used | Device | Share |
|---|---|---|---|
| logic cells (TRELLIS_COMB) | 68,155 | 83,640 | 81 % |
| LUT4 (logic, carry and RAM) | 63,655 | 83,640 | 76 % |
| flip-flops | 34,590 | 83,640 | 41 % |
| DP16KD | 121 | 208 | 58 % |
| multipliers | 0 | 156 | 0 % |

The per-unit figures are in `runs/top_integration.md`. The design is about 30 % above the 48,700-LUT
estimate, mostly in the dispatcher (7,855 LUT4 against 2,500) and the commit unit (4,415 against
2,800).

## Timing, routed

| Clock | Needed | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 50 MHz | 45.75 | 38.82 | 41.42 | 44.05 |
| rx_left | 120 MHz | 87.19 | 91.19 | 95.34 | 80.85 |
| rx_right | 120 MHz | 125.94 | 125.39 | 122.53 | 118.74 |
| tx | 120 MHz | 106.86 | 121.92 | 99.43 | 106.44 |
| tx_90 | 120 MHz | 520.56 | 698.81 | 535.33 | 883.39 |
| sdram | 100 MHz | 117.01 | 114.32 | 129.84 | 123.08 |
| usb | 60 MHz | 78.07 | 77.68 | 82.10 | 74.27 |
| board | 25 MHz | 207.21 | 230.20 | 221.78 | 181.06 |
| run time | | 30 min 27 s | 40 min 58 s | 26 min 19 s | 30 min 50 s |

No seed meets every clock, so nextpnr stopped without a configuration and no bitstream was packed.

```
ERROR: Max frequency for clock                '$glbnet$core_clock': 45.75 MHz (FAIL at 50.00 MHz)
ERROR: Max frequency for clock             '$glbnet$rx_left_clock': 87.19 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock                  '$glbnet$tx_clock': 106.86 MHz (FAIL at 120.00 MHz)
```

## Causes

The worst core path of seeds 1 and 4 and the worst rx_left path of every seed start at the last
flop of the domain's single reset synchronizer. That flop drives the synchronous release of every
flip-flop of its domain across the whole device: 21.86 ns on seed 1, 17.97 ns of it routing, from
`core_reset_sync` to a lane's significance engine, and 11.47 ns, 10.65 ns of it routing, from
`rx_left_reset_sync` to the left receiver's training logic. The fix is a reset tree that is
registered per unit and per lane, which the chip RTL would need anyway.

Seed 3's worst core path (24.14 ns, 19.82 ns routing) runs from a lane's input FIFO pointer to the
table loader, through the register block's read of the lane FIFO levels. That read needs a register
stage per lane group. The tx misses (99 to 107 MHz) are in the return link's record start logic and
its replay buffer write data, both fed by the discard decision of the result FIFO head.

The out-of-context figures of every unit met their clocks by a third or close to it. The full
device takes that margin and more, because at 81 % of the logic cells every unit is spread across
the device (picture below) and the long nets above cross it.

![placed cells per tile, seed 1](pictures/full_size_seed1.png)

`scripts/placement_picture.py` draws the picture from nextpnr's `--placed-svg`. Darker tiles hold
more placed cells.

## Not checked

Hold times are not reported by this nextpnr (0.11.1) and were not analyzed. The routed delays of the
clock crossings were read for the reset synchronizer paths above only. The netlist was not simulated.
Yosys reported an assertion in ABC9's `&mfs` step on the flattened design and used the mapping that
ABC9 had written before that step.
