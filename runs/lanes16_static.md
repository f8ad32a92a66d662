# Sixteen lanes placed together

The sixteen binarization lanes are about three quarters of the estimator's logic, so they were placed
and routed together out of context, before the other units existed, to see what the per-lane figure
of 86.7 to 89.2 MHz becomes when the lanes compete for routing across the device.

```
scripts/lanes16_pnr.sh          # SEED=1, --placer static, --freq 50
```

`scripts/lanes16_top.v` gives every lane its own ports, so synthesis cannot merge them. The broadcast
and table buses reach all lanes straight from ports, without the commit unit's register tree, so
their fan-out is worse here than in the design.

| Figure | Value |
|---|---|
| LUT4 | 35,210 of 83,640 (42 %) |
| DP16KD | 48 of 208 |
| Placer estimate | 59.29 MHz |
| Routed | 78.56 MHz against 50 MHz |
| Run time | 10 min 19 s (one core) |

```
Info: Max frequency for clock 'clock': 59.29 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock 'clock': 78.56 MHz (PASS at 50.00 MHz)
```

The routed figure is 12 % below the lane alone and 57 % above the core clock. The worst path stays
inside one lane, not on the shared buses. It runs 12.73 ns from the significance engine's flag
planning carry chain through the scan hand-over and the input FIFO to the level descriptor FIFO push,
and 9.96 ns of it is routing, because the lane was spread over 36 columns. The
static placer routed about a third faster than its own estimate. Only seed 1 was run, and no hold
analysis was made.
