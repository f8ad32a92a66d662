# Second full-size place and route: reset branches

The second attempt at full-size closure was synthesized from commit adccdce and placed and routed
on seeds 1 to 4 side by side, with the same settings as the first (`make full`, `--placer static
--router router2`). Its one structural change was the reset tree: every unit and every lane gets a
one-flop branch of its domain's reset (`rtl/core/reset_tree.v`), in place of one synchronizer flop
that drove the whole domain. It also carried the commit engine's coefficient queue and the result
fifo's registered empty flag from the first timing round (`runs/timing_round1.md`).

The machine ran other place-and-route and simulation jobs at the same time (load average 30 to 44 on
15 cores), so the run times below are about twice those of an unloaded run.

## Timing, routed

| Clock | Needed | Seed 1 | Seed 2 | Seed 3 | Seed 4 | First run, best |
|---|---|---|---|---|---|---|
| core | 50 MHz | 41.29 | 38.47 | 41.89 | 43.33 | 45.75 |
| rx_left | 120 MHz | 93.85 | 93.23 | 88.10 | 108.84 | 95.34 |
| rx_right | 120 MHz | 127.37 | 125.52 | 119.29 | 121.61 | 125.94 |
| tx | 120 MHz | 115.81 | 123.75 | 134.84 | 113.49 | 121.92 |
| tx_90 | 120 MHz | 883.39 | 762.78 | 730.46 | 885.74 | |
| sdram | 100 MHz | 123.27 | 129.57 | 132.64 | 129.77 | |
| usb | 60 MHz | 79.20 | 83.76 | 72.15 | 75.98 | |
| board | 25 MHz | 204.67 | 195.58 | 240.04 | 220.75 | |
| run time | | 51 min 29 s | 54 min 45 s | 49 min 29 s | 53 min 27 s | |

No seed meets every clock, so no bitstream was packed. The resources are those of the first run
within a few cells (43,012 LUT4 and 34,715 flip-flops before packing, 121 DP16KD).

## Causes

**core.** The worst path of every seed now runs from a lane's input fifo pointers through the
fifo level subtraction, the lanes' busy terms and the OR of all sixteen, into the register block's
write check (`active` = run or units busy), and from there through the loader write decision into
the table loader's staging RAM enable: 23.1 to 26.0 ns, of which 18.6 to 21.5 ns is routing. The
register block refuses table writes while the estimator is active, and that check was combinational
from every lane's fifo. The fixes are a busy flag that leaves each lane from a flop, a register per
group of four lanes and one for the whole (`estimator_core`), and the fifo levels registered on their
way to the register block.

**rx_left.** The reset branch took the reset release off the device-wide net, but the branch flop of
the left receiver was placed at (113,40), on the right of the device, and its 971 loads are at the
left edge: seed 2's worst path is that one net, 9.91 ns. A placer that spreads a net of a thousand
loads gives it little weight, so the flop followed its only other net, the root synchronizer, which
sits between the left receiver and the return path. The other seeds show the training and framer
cones with 7.7 to 10.1 ns of routing, because the framer is drawn towards the dispatcher in the
middle of the device. The fixes are the floorplan, which keeps each receiver and its reset branch
at its bank, and the receiver's shallower training and framer logic.

**tx.** The worst paths are the return link's replay-buffer write data and record start, as in the
first run. They are pipelined since (`runs/tx_ooc.md`: 164.0 to 176.1 MHz out of context).

![placed cells per tile, seed 1](pictures/full_size_2_seed1.png)

```
ERROR: Max frequency for clock                '$glbnet$core_clock': 41.29 MHz (FAIL at 50.00 MHz)
ERROR: Max frequency for clock             '$glbnet$rx_left_clock': 93.85 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock                  '$glbnet$tx_clock': 115.81 MHz (FAIL at 120.00 MHz)
  clk-to-q  0.46  0.46 Source left_reset_branches.branches[0].stage.stages[0].flop.Q
   routing  9.91  10.37 Net left_branch_reset[0] (113,40) -> (4,76)
```

## Not checked

Hold, the routed delays of the clock crossings (the report was written without net timings) and a
simulation of the netlist.
