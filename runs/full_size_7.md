# Seventh full-size run: a wide box for the left receiver

In the sixth run (`runs/full_size_6.md`) the left receiver's framer and FIFO commit logic were
placed in the middle of the device, between the receiver's pins and the core and return link that
both lie to its right. This run tried to hold them at bank 6 with a box wide enough to legalise.

## Placement trials

The sixth run's netlist was placed alone (`--no-route`, seed 1) with two more floorplans. The
estimates are nextpnr's figures after placement, which the router has beaten by 20 to 40 % on this
design:

| Floorplan | Legalised | rx_left | rx_right | tx | core |
|---|---|---|---|---|---|
| FIFO block RAMs only (the sixth run, seed 1) | yes | 87.37 | 126.66 | 123.09 | 46.05 |
| left framer and FIFO in (2, 35, 30, 93), right framer and FIFO in (96, 35, 124, 93), 4,344 cells | yes, 15 minutes in all | 107.11 | 100.25 | 95.54 | 52.43 |
| block RAMs and LUT RAM of both receivers, 124 cells | yes, 15 minutes in all | 93.15 | 139.28 | 119.95 | 52.62 |

The wide box raised the left receiver's estimate by 20 MHz and hurt the right side, where the
return link shares the edge. The run therefore used the wide box on the left and the block RAMs
and LUT RAM on the right (commit 8e90b8b, netlist of commit 13d6663 with the registered commit
read row, the dispatcher's registered head decision and the common FIFO's registered level):

```
floorplan: rx_left      (2, 35, 30, 93)  TRELLIS_COMB 1243/12760, TRELLIS_FF 897/12760, TRELLIS_RAMW 40/1595, DP16KD 4/36
floorplan: rx_right     (115, 35, 124, 93)  TRELLIS_RAMW 58/550, DP16KD 4/9
floorplan: 2246 cells constrained to 2 regions, 126 of them moved to the region of their cluster
```

## Result

Seeds 1, 3 and 4 stayed in the static placer's strict legalisation for 12 minutes and were
stopped. Seed 2 legalised and routed in 21 min 49 s:

| Clock | Needed | Seed 2 | Sixth run, best |
|---|---|---|---|
| core | 50 MHz | 52.25 | 56.34 |
| rx_left | 120 MHz | 129.40 | 111.53 |
| rx_right | 120 MHz | **102.42** | 131.91 |
| tx | 120 MHz | **101.79** | 148.48 |
| sdram | 100 MHz | 106.16 | 113.69 |
| usb | 60 MHz | 90.53 | 96.14 |

This is the first routed seed on which rx_left meets 120 MHz. With the left receiver held at its
edge, the tx side of the left status handshakes (`return_link_path.left_partner_crossing`) was
placed beside it, 100 columns from the tx reset synchronizer (9.82 ns, 8.80 ns routing), and the
right receiver's framer was drawn to the left half of the device (9.76 ns):

```
tx_reset_sync.stages[1].flop [103, 37] -> return_link_path.left_partner_crossing.destination_bridge.reset_in_LUT [5, 71]  6.81 ns
right_receiver.framer.judged_crc_TRELLIS_FF_Q [111, 81] -> right_receiver.framer.judged_crc_LUT4_B [63, 80]           2.84 ns
right_receiver.framer.restart_record_LUT4_Z [63, 80] -> right_receiver.framer.restart_accept_LUT4_Z [30, 79]           2.19 ns
```

![placed cells per tile, seventh run, seed 2, with the wide box on the left](pictures/full_size_7_seed2.png)

## Chains left free

A region cell that is part of a cluster (a carry chain, LUT RAM, or a LUT feeding its flop through
DI) can only go where every cell of the cluster fits, and the legaliser never moves another cluster
out of its way. A version of the floorplan that left every carry chain free (299 cells) was placed
on seeds 1, 3 and 4 of the same netlist. Seeds 1 and 4 legalised; seed 3 was still in strict
legalisation after 7 minutes and was stopped. The cause of the stall is therefore not the carry
chains alone, and it was not found.

## Fix that followed

Boxes on the receivers' logic are not used: a flow in which some seeds never finish placement is not
a release flow. The floorplan is back to the receivers' FIFO block RAMs alone (commit e10be76), and
the receiver's own paths are cut instead: the judgement, the FIFO commit and the deskew terms are
registered, so that a framer spread across the device still meets 120 MHz on flop-to-flop hops
(`runs/rx_ooc.md`).

## Not checked

The crossings of seed 2 (the check runs on the committed seed, which did not finish). Hold beyond
the clean log of seed 2.
