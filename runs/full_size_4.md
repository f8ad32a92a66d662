# Fourth and fifth full-size runs: receiver regions, asynchronous lane resets

Two more attempts followed the third run (`runs/full_size_3.md`). Both used `make full` with
`--placer static --router router2` on seeds 1 to 4 side by side.

## Receiver regions (commit 4532c1b)

This run added the floorplan that holds each receiver and its reset branch at its bank
(`doc/floorplan.rst`), the receiver status carried to the return link through two register stages
per side, asynchronous lane resets, and the common synchronizer and FIFO cells. The floorplan script
constrained 8,248 cells to the two regions, at about half of their sites:

```
floorplan: rx_left      (2, 35, 11, 93)  TRELLIS_COMB 2245/4400, TRELLIS_FF 1836/4400, TRELLIS_RAMW 58/550, DP16KD 4/12
floorplan: rx_right     (115, 35, 124, 93)  TRELLIS_COMB 2216/4400, TRELLIS_FF 1827/4400, TRELLIS_RAMW 58/550, DP16KD 4/9
floorplan: 8248 cells constrained to 2 regions, 320 of them moved to the region of their cluster
```

The static placer's spreading ended normally on every seed (iteration 680, overlap 10 %), but its
strict legalisation had not finished after 45 minutes of CPU on any seed, where the whole placement
of the third run took 14 minutes. The runs were stopped and nothing was routed. The same script
with regions for every unit had legalised in the floorplan trial (`runs/floorplan_trial.md`), so the
cause lies in the two-region case and was not found. The fifth run therefore placed without regions.

## Asynchronous lane resets, free placement (commit eff581a)

Against the third run this adds the asynchronous lane resets, the early slot release of the result
packer with the new lane choice (`runs/rate_latency.md`), the receiver status stages and the common
synchronizer and FIFO cells, placed without regions (`make full FLOORPLAN=`). The machine ran other
simulations at the same time (load average 9 to 20).

| Clock | Needed | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Third run, best |
|---|---|---|---|---|---|---|
| core | 50 MHz | not routed | 49.15 | not routed | 49.74 | 54.39 |
| rx_left | 120 MHz | not routed | 86.62 | not routed | 89.06 | 102.70 |
| rx_right | 120 MHz | not routed | 97.82 | not routed | 134.54 | 135.34 |
| tx | 120 MHz | not routed | 129.37 | not routed | 133.96 | 145.69 |
| sdram | 100 MHz | not routed | 89.88 | not routed | 94.61 | 136.48 |
| usb | 60 MHz | not routed | 62.33 | not routed | 72.93 | 78.26 |
| run time | | stopped | 31 min 28 s | stopped | 26 min 53 s | |

Seed 1's router was stopped at iteration 259 with 365 wires still overused, and seed 3's at
iteration 45 with 2,172, both without converging. The design takes 63,534
LUT4 (68,014 logic cells, 81 %) and 128 DP16KD after packing, 890 LUT4 more than the third run.

## Causes

**core.** The lane paths of the third run are gone. The worst paths are now the commit engine's
row request count into the address of a macroblock buffer bank (20.4 ns, 17.6 ns of it routing,
seed 2) and the dispatcher's head decision (20.1 ns, 16.0 ns routing, seed 4). Both cross from the
commit unit or the link order logic to block RAMs that the placer spread over the device.

**rx_left.** Every seed's worst path is again the left receiver's reset branch net, placed on the
wrong side of the device (10.4 to 10.7 ns of routing alone, against 8.33 ns). Without a region, a
flop whose only other connection is the root synchronizer follows the root, and the placer gives its
net of 631 loads little weight. This is what the receiver regions were for.

**sdram.** A new miss: the read engine's fill level into the write enable of the read-back FIFO's
block RAM (10.6 ns on seed 4). The common `async_fifo` computes its full test from the level
directly, where the unit's own FIFO had registered it.

**rx_right.** Seed 2's worst path runs inside the right framer from the payload flags to the data
entry enables, 9.6 ns of routing over 0.7 ns of logic, the same spread as on the left.

![placed cells per tile, fifth run, seed 4](pictures/full_size_5_seed4.png)

## Result

After five full-size attempts no seed meets every clock. The best routed figure of each missed clock
and the run that made it:

| Clock | Best | Run |
|---|---|---|
| core | 54.39 MHz (met) | third run, seed 3 (a9be66f) |
| rx_left | 108.84 MHz | second run, seed 4 (adccdce); 114.57 MHz with every unit in a region in the floorplan trial |
| rx_right | 135.34 MHz (met) | third run, seed 3 |
| tx | 145.69 MHz (met) | third run, seed 4 |
| sdram | 136.48 MHz (met) | third run, seed 2 |

No run has the committed seed and one other meeting every clock at once. The left receiver is the
clock that no attempt has met; its limit is placement, not logic depth (every worst path is 70 % to
95 % routing).

## Routed clock crossings

`make full` runs `scripts/check_crossings.py` on the committed seed, which was not routed here, so
it was run by hand on seed 4's report (written with `--detailed-timing-report`):

```
python3 scripts/check_crossings.py --report <build>/seed4/report.json --netlist <build>/galliard_top.json
```

The first pass found 745 routed hops between clocks and 51 errors, all gaps in the crossing list
rather than late hops: the pointers that the result and read-back FIFOs send back, the acknowledge
of the status snapshots, and the start sequence's divider reset into the receivers' input cells,
whose cells carry no source name. The list in the pin and bank plan now has these rows, and the
check maps the input cells to the gearbox wrapper. The second pass reports 745 hops and no error;
the worst hop of a bounded row is 3.69 ns (slot window to the receivers, bound 8.33 ns) and the
worst recovery hop 6.36 ns. With the first row's bound planted at 1 ns the check fails with 34
errors. A row with no bound that shares its module with another crossing takes that crossing's
hops too (for example the trace FIFO's read pointer under the sdram domain reset row), so those hops
are held only to the bounds of the rows that match them, and to none when every such row is
unbounded.

## Not checked

The crossings of the committed seed, which was not routed. Hold: no finished seed printed a hold or
min-time violation.
