# Floorplan trial

The whole design was synthesized once from the working tree on commit 3d2ddc0 (with the reset tree
and the commit, top-level and result FIFO changes then in progress) and placed and routed for the
LFE5U-85F-7 in CABGA554 with and without the regions of `scripts/floorplan.py`, on seeds 1 and 2,
side by side:

```
BUILD_DIR=<folder>/top TMPDIR=/tmp yosys -q -c scripts/synth_top.tcl
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --seed <1|2> --placer static --router router2 \
    --lpf constraints/galliard.lpf --json <folder>/top/galliard_top.json [--pre-place scripts/floorplan.py] \
    --textcfg ... --report ... --placed-svg ... --log ...
```

These are the commands of `scripts/full_pnr.sh` with `FLOORPLAN=` and with the default. The
netlist has 68,262 packed logic cells (81.6 %) and 121 block RAMs. Other engineers' runs shared the
machine, with a load between 6 and 45 on 15 cores, so the run times compare only roughly.

## Results

Routed figures (MHz) from the report JSON, and the wall time of nextpnr. The regions of these runs
are those of `scripts/floorplan.py` with one difference: the left handshakes described below were
still in the `tx` region.

| Clock | Target | Free, seed 1 | Free, seed 2 | Regions, seed 1 | Regions, seed 2 |
|---|---|---|---|---|---|
| core | 50 | 41.29 | 38.47 | 36.87 | 37.89 |
| rx_left | 120 | 93.85 | 93.23 | 50.09 | 49.17 |
| rx_right | 120 | 127.37 | 125.52 | 117.61 | 110.42 |
| tx | 120 | 115.81 | 123.75 | 131.77 | 121.02 |
| sdram | 100 | 123.27 | 129.57 | 126.76 | 108.39 |
| usb | 60 | 79.20 | 83.76 | 55.58 | 55.93 |
| placement | | 1,327 s | 1,499 s | 731 s | 673 s |
| routing (router2) | | 567 s | 514 s | 957 s | 1,239 s |
| total | | 44 min 41 s | 46 min 34 s | 39 min 12 s | 39 min 52 s |

With the regions the wirelength after legalisation was 556,776 and 556,245 against 439,793 and
437,496 without them. The regions met tx on both seeds and improved it on seed 1, and lost on every
other clock. No run meets every clock, and every log passes the hold part of
`check_timing.py --log` (no hold line).

The worst paths with the regions show what went wrong:

```
rx_left  19.97 ns, 18.47 routing  return_link_path.left_partner_crossing.held (109,32) -> left_receiver.framer (10,35)
usb      17.99 ns, 16.29 routing  capture.readback_port (81,19) -> bridge.port (100,87)
core     27.12 ns, 22.50 routing  core.lanes[4].unit.input_fifo.read_pointer (13,59) -> loader.staging (87,22)
```

**rx_left.** The source side of the two toggle handshakes from the left receiver to the return link
(`left_partner_crossing`, `left_status_crossing`) runs on the rx_left clock but sits in
`return_path`, so the `tx` region took it to the right edge, about 100 columns from the left receiver that
both feeds it and reads its held value back. Without regions the placer put the left receiver's
training and framer logic near the middle of the device, between its pins and the return link (at
(60,68) and (93,54) on the worst rx_left path of seed 1, 10.66 ns). The crossings are now left free
(`left_crossings` has no box). A receiver that stays at its edge needs those paths pipelined in the
RTL, or the held value kept on the receiver side.

**usb.** The read-back port of the trace unit runs on the bridge clock but sits in `capture`, so the
`trace` region put it at the top while the bridge is at the bottom. It should be left free or moved
into `bridge`. This change has not been made or run.

**core.** The worst core path is the register block's read of the lane FIFO levels into the table
loader, as in the previous round, and neither unit has a region. It needs the register stage per
lane group that the earlier record calls for. With the regions it is 27.12 ns against 24.22 ns
without them (seed 1).

**rx_right.** The right receiver's own paths (training to framer, 8.5 to 9.1 ns with 7.0 to 7.8 ns
of routing) are slower in the 10-column strip than with free placement. A wider and shorter region
around the pins (y 47 to 77) was not tried.

## Failed attempts

Three earlier runs with regions were stopped and have no routed figures:

| Attempt | Regions | Outcome |
|---|---|---|
| 1, seed 1 | disjoint boxes, 71 to 80 % of their logic sites | stopped by hand after 918 s, in the static placer's logic legalisation, because the spreading had stayed near 18 % overlap for more than 100 iterations (free placement legalises at 10 %). The placer had in fact just finished spreading, so this was a wrong call |
| 2, seeds 1 and 2 | overlapping, 43 to 63 % | seed 1 stayed in strict legalisation for 24 minutes and both were stopped |

The hang of attempt 2 came from clusters split across regions. A flop fed through DI, and the
cells of a carry chain, are placed as one cluster, but 735 LUT and flop pairs had names in two
different regions (for example a LUT named in lane 11 feeding a flop named in lane 3). The
legaliser cannot place such a cluster at all. `scripts/floorplan.py` now gives every cluster the
region that most of its cells have, which moves 5,277 cells, and with that the logic legalisation of
both seeds finished within the 731 and 673 s of placement.

## Current regions

The current `scripts/floorplan.py` (left crossings free) was then run on seed 1 alone, with the same
netlist and options:

| Clock | Target | Free, seed 1 | Free, seed 2 | Regions, seed 1 | Left crossings free, seed 1 |
|---|---|---|---|---|---|
| core | 50 | 41.29 | 38.47 | 36.87 | 36.89 |
| rx_left | 120 | 93.85 | 93.23 | 50.09 | 114.57 |
| rx_right | 120 | 127.37 | 125.52 | 117.61 | 114.69 |
| tx | 120 | 115.81 | 123.75 | 131.77 | 122.04 |
| sdram | 100 | 123.27 | 129.57 | 126.76 | 124.05 |
| usb | 60 | 79.20 | 83.76 | 55.58 | 49.25 |
| total | | 44 min 41 s | 46 min 34 s | 39 min 12 s | 34 min 47 s |

Freeing the crossings raises rx_left from 50 to 114.57 MHz, above both free placements, and its
worst path is now inside the crossing's held register (8.73 ns, 7.23 ns routing, at (24,36)). tx
still meets 120 MHz. core, rx_right and usb stay below free placement, and usb is limited by the
read-back path above (20.31 ns).

## Not done

The usb change above, the wider right receiver region and a second seed of the current regions have
not been run. The default of `scripts/full_pnr.sh` uses the regions, which on this evidence helps
rx_left and tx and costs core, rx_right and usb.

![placed cells per tile with the region outlines, regions, seed 1](pictures/floorplan_regions_seed1.png)

![the same outlines over the free placement, seed 1](pictures/floorplan_free_seed1.png)
