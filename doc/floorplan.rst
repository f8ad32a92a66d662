Floorplan
=========

The block RAMs of each receiver are held in a rectangular region at the edge of its bank, and the
rest of the design is placed freely. The static placer fixes the block RAMs before it
spreads the logic, so the training, the framer and the FIFO write side follow them to their pins.
The receiver status that the return link sends back to the partner crosses the device through two
plain register stages in each side's clock (``galliard_top``), and each part of a receiver takes
its reset from a flop of its own (``link_receiver``), so that no logic path of a receiver clock
spans the device. The regions are applied by ``scripts/floorplan.py``, which
``scripts/full_pnr.sh`` passes to nextpnr-ecp5 with ``--pre-place`` unless ``FLOORPLAN`` is set
empty.

Regions on the receivers' logic cells were tried first. With 8,248 cells in the two regions the
static placer's strict legalisation did not finish (stopped after 14 and after 45 minutes), and the
HeAP placer stopped with no legal site for a receiver flop after 10,001 attempts
(``runs/full_size_6.md``). The static placer's spreading does not keep constrained cells inside
their regions, and its legaliser searches outward from each cell's spread position, so a region far
from where the spreading put its cells takes a very long time to fill. A wide box (2, 35, 30, 93)
around the left receiver's framer and FIFO met rx_left on the one seed that placed, but three seeds
of four stayed in legalisation (``runs/full_size_7.md``), and a region on the receivers' LUT RAM
alone stopped all four seeds there (``runs/full_size_8.md``), so only block RAMs are held.

Regions for every other unit were tried as well: the return link at the upper right next to bank 2,
the trace capture and SDRAM controller at the top, the USB bridge at the bottom, the dispatcher in
the centre with the 32 block RAMs of the macroblock buffer in the two central block RAM rows, the
lanes on either side of it and the commit unit above the buffer. With them the left receiver ran
faster, but the core, the right receiver and the bridge clock ran slower than with free placement
(runs/floorplan_trial.md), so they are kept in the script as ``UNIT_REGIONS`` and not applied.

Device grid
-----------

The coordinates are nextpnr's tile coordinates of the LFE5U-85F, read from its Python API
(``ctx.getBels`` and ``ctx.getBelLocation``). x runs from 0 at the left edge to 126 at the right,
and y from 0 at the top to 95 at the bottom. The placed-cell picture of ``--placed-svg`` uses the
same coordinates at 50 units per tile.

==================  ===================================  ======================================
Resource            Tiles                                Sites
==================  ===================================  ======================================
Logic               x 2 to 124, y 2 to 93, except the    10,455 tiles of 8 LUTs and 8 flops
                    rows below
Block RAM rows      y 22, 46, 70 and 82                  52 DP16KD per row, x 4 to 120
Multiplier rows     y 10, 34 and 58                      none used
I/O                 x 0, x 126, y 0 and y 95             banks 6 and 7, 2 and 3, 0 and 1, 4
==================  ===================================  ======================================

The pins of each interface, placed through the Trellis database of the package, lie at these tiles:

===================  ========================  ====
Interface            Pin tiles                 Bank
===================  ========================  ====
left receiver        x 0, y 47 to 77           6
right receiver       x 126, y 47 to 77         3
return link          x 126, y 14 to 38         2
SDRAM                y 0, x 4 to 110           0, 1
USB bridge           y 95, x 107 to 121        4
board clock          (121, 0)                  1
USB clock            (71, 0)                   1
===================  ========================  ====

Regions
-------

A region is a box of tiles with both corners included. A cell is taken by the first region in the
table whose prefix its flattened name starts with and whose cell types include its own. The
prefixes are hierarchy prefixes (``core.lanes[3].``), so the floorplan follows the RTL through
changes below the unit level. Block RAMs, LUTs, flops and LUT RAM write ports are constrained, and
I/O, clock and PLL cells are left where the constraints put them.

A flop fed through its slice's DI input and the cells of a carry chain are placed as one cluster,
which the placer can only put where every cell of it may go. Synthesis names a cell after one of its
output nets, and that name can belong to another unit than the cell's logic (a LUT shared by two
lanes, or a carry cell that nextpnr adds). Every such cluster therefore takes the region that most
of its constrained cells have, and cells without a region join it. With the regions of the trial
below this moved 5,279 cells of the netlist of commit 3d2ddc0 and moves 5,444 of that of commit
73961f2. Without it, 735 pairs of a LUT and the flop it feeds through DI had their cells in two
different regions (commit 3d2ddc0).

.. list-table::
   :header-rows: 1
   :widths: 12 16 34 38

   * - Region
     - Box (x0, y0, x1, y1)
     - Cells
     - Reason
   * - banks
     - 37, 46, 89, 70
     - block RAMs of ``core.dispatch.buffer.banks``
     - the two central block RAM rows, so that the read rotation to both lane groups is equally short
   * - commit_rams
     - 44, 46, 82, 46
     - block RAMs of ``core.commit.``
     - row 46, under the commit engines and next to the buffer they read
   * - rx_left
     - 2, 35, 11, 93
     - block RAMs of ``left_receiver.``
     - the data FIFO at the bank 6 pins, with the training, framer and write side around it
   * - rx_right
     - 115, 35, 124, 93
     - block RAMs of ``right_receiver.``
     - the same at the bank 3 pins
   * - tx
     - 107, 2, 124, 33
     - ``return_link_path.``
     - the packer, replay buffer and return link at the bank 2 pins
   * - trace
     - 44, 2, 82, 22
     - ``capture.``
     - under the SDRAM pins, which span the top edge
   * - bridge
     - 96, 82, 114, 93
     - ``bridge.``
     - above the bank 4 pins
   * - commit
     - 40, 14, 86, 46
     - ``core.commit.`` except the broadcast tree
     - above the buffer, midway between the lane groups
   * - dispatch
     - 37, 46, 89, 93
     - ``core.dispatch.``
     - around the buffer rows
   * - lanes_left
     - 2, 2, 50, 93
     - ``core.lanes[0].`` to ``core.lanes[8].``
     - left of the dispatcher
   * - lanes_right
     - 76, 2, 124, 93
     - ``core.lanes[9].`` to ``core.lanes[15].``
     - right of the dispatcher

Only rx_left and rx_right are applied. The other rows are the unit regions of the trial, in which
rx_left and rx_right held every logic cell of the receivers. In them
the broadcast tree of the commit unit (``core.commit.broadcast.``) and every unit not listed (the
register block, the trace merge, the table loader and the reset synchronizers) were left free, so
that the placer could put each stage of the 1 to 4 to 16 tree near the lanes it feeds.

The lanes are split nine to seven because the right side also holds the return link, the right
receiver and the bridge. This gives the two lane regions a similar load.

Pinned flops
------------

Each receiver's reset reaches its logic through three flops in the rx clock: the root synchronizer
in ``galliard_top``, the receiver's branch of the reset tree and one flop per part of the receiver.
Binding these flops to the flop sites beside each bank before placement was tried, because a reset
flop with hundreds of loads follows its single input across the device. It made the left receiver
slower on three seeds of four (``runs/full_size_8.md``), and no flop is pinned.

Room in the regions
-------------------

The design fills 82.6 % of the logic sites of the device (69,076 of 83,640 after packing, commit
73961f2, ``runs/unit_size_422.md``). The 4:2:2 chroma format is built into the same netlist, so the
figures below hold for both formats. No region can be sized close to its own contents without
pushing the rest of the design into the others. In the trial the regions therefore overlapped, and
each was sized for its own cells at well under the device fill:

============  ============  ===========  ===========================================
Region        Logic cells   Logic sites  Share
============  ============  ===========  ===========================================
rx_left       1,866         4,400        42 %
rx_right      2,147         4,400        49 %
tx            3,115         4,320        72 %
trace         1,557         5,928        26 %
bridge        1,129         1,672        68 %
commit        4,676         11,280       41 %
dispatch      10,927        18,656       59 %
lanes_left    22,666        33,320       68 %, 74 % with rx_left
lanes_right   17,514        33,320       53 %, 72 % with rx_right, tx and bridge
============  ============  ===========  ===========================================

These counts are those that ``scripts/floorplan.py`` prints for the netlist of commit 73961f2 with
the regions of the trial, in which rx_left and rx_right hold every logic cell of the receivers. The
trial itself ran on the netlist of commit 3d2ddc0 (2,379 logic cells in rx_left and 2,240 in
rx_right), before the receivers' control FIFOs moved from LUT RAM into block RAM.

The block RAM regions no longer fit. The commit unit has 16 block RAMs (the initialization table
7, the generation store 2, the line store 1 and three in each engine), not the 10 of the trial's
netlist, so commit_rams holds 16 of its 17 sites, and with the 32 of banks 48 block RAMs would
compete for the 46 sites of row 46 and row 70 in the banks box. The first release's netlist (commit
ad7472e) already had the same 16. ``scripts/floorplan.py`` does not report it, because it checks
each region alone and each largest group of regions that share sites, and banks and commit_rams lie
inside the larger group with dispatch and the lane regions. The two regions must be redrawn before
the unit regions are applied again.

Checks
------

``scripts/floorplan.py`` stops nextpnr before placement, with a message that names the region, if a
prefix matches no cell (the hierarchy has been renamed) or if the cells of a region, or of a group
of regions that share sites, take more than 85 % of its logic sites or more than all of its block
RAM sites. nextpnr itself makes no such check before it places.

``tests/flow/region.sh`` places a small design of two units with regions at opposite corners and
checks after routing that every constrained cell lies inside its box. The static placer, HeAP and
the simulated-annealing placer all keep the cells inside, and without the regions the same cells
are placed elsewhere. The script also checks that an overfull region and a prefix that matches
nothing stop the run.

The placed-cell picture of a run shows the region outlines with::

    python3 scripts/placement_picture.py <seed folder>/placed.svg placed.png --floorplan scripts/floorplan.py
