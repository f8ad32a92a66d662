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
(``runs/full_size_6.md``). A wide box (2, 35, 30, 93) around the left receiver's framer and FIFO
met rx_left on the one seed that placed, but three seeds of four stayed in legalisation
(``runs/full_size_7.md``), and a region on the receivers' LUT RAM alone stopped all four seeds there
(``runs/full_size_8.md``), so only block RAMs are held. The cause is the rule that the flops of a
logic tile share their clock and LSR nets, which the legaliser does not plan for (Regions and the
static legaliser, below).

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

Regions and the static legaliser
--------------------------------

The static placer spreads the logic without regard to the regions and then legalises one cell at a
time, largest cluster first. Each cell goes to the first legal site found by random sampling in a
square around its spread position, and the square widens up to the whole device. A cell of a
cluster is never ripped up again, and neither is a cell that makes a tile illegal without sitting on
the wanted bel. The search for one cell has no limit on its attempts, so a constrained cell whose
region has no legal site left is sampled without end. This is the stall of the full-size runs with
regions on the receivers' logic. A placement either finishes its logic legalisation in well under a
second or never.

An ECP5 logic tile holds 8 LUTs and 8 flops. All its flops must share one clock net and one LSR net,
and the two flops of a slice one CE. The legaliser fills tiles with no regard to these sets, so a
region runs out of tiles for a clock and LSR set well before it runs out of sites, once flops of
other sets sit in every tile. The spreading puts cells of other units over a region, and they are
legalised there like anywhere else. Each receiver also brings 26 (left) or 28 (right) sets of its
own, 11 of them of eight flops or fewer. Block RAMs have no such sets and are legalised before the
logic is spread, which is why the block RAM regions have always placed.

A small design (``tests/flow/legaliser.sh``) shows the rule. A block of 17 sets in a box of 150
tiles placed alone and stalled on three seeds of three with flops of another clock spread over it.
With one or two sets, in a box with room beyond the other logic, or with the other logic kept out,
it placed on every seed tried. Neither the box's distance from the spread cells nor carry chains or
LUT RAM made it stall (``runs/floorplan_legaliser.md``).

A box that only its own cells may use avoids the stall as long as the unit's own sets fit in it.
nextpnr has no exclusive region, but a region may be any set of sites. ``scripts/floorplan.py``
therefore takes a list of exclusive regions and puts every logic cell that no region takes into a
region ``outside``, which holds every site beyond their boxes. The cluster vote of the previous
section applies to these cells as well. Without it, a carry cell that nextpnr adds to a chain in the
box would be held outside, and a cluster split across two disjoint regions cannot be placed at all.
The left receiver, held whole in a box with nothing else beside it, placed out of context as
follows (static placer and router2, ``runs/floorplan_legaliser.md``):

============================  ===========  ================  =========  ====================
Box                           Logic tiles  LUT and flop use  Legalised  rx_clock (MHz)
============================  ===========  ================  =========  ====================
none                          \-           \-                3 of 3     165.7 to 176.1
(2, 35, 11, 93)               550          46 %, 47 %        3 of 3     160.4 to 185.1
(2, 42, 11, 88)               430          59 %, 60 %        6 of 6     135.9 to 160.8
(2, 47, 15, 77)               406          62 %, 64 %        3 of 3     158.6 to 184.3
(2, 44, 11, 84)               370          69 %, 70 %        1 of 3     153.4
(2, 44, 11, 80)               340          75 %, 76 %        0 of 1     \-
============================  ===========  ================  =========  ====================

The sites beyond both boxes must hold the rest of the design within the 85 % fill limit. With the
present 550-tile boxes the rest would take 86.9 % of the LUT sites beyond them, over the limit, and
the 14-column boxes of the table give the right receiver 5 block RAM sites for its 6. The 430-tile
boxes (2, 42, 11, 88) and (115, 42, 124, 88) leave 84.8 %. They are ``RECEIVER_REGIONS`` in
``scripts/floorplan.py`` and are applied by ``scripts/floorplan_receivers.py``, for example with
``make full FLOORPLAN=scripts/floorplan_receivers.py``. They have not been placed at full size, so
the default floorplan still holds only the receivers' block RAMs. Note that the margin is small,
because 370 tiles already failed on two seeds of three.

Checks
------

``scripts/floorplan.py`` stops nextpnr before placement, with a message that names the region, if a
prefix matches no cell (the hierarchy has been renamed), if the cells of a region, or of a group
of regions that share sites, take more than 85 % of its logic sites or more than all of its block
RAM sites, or if a region of logic cells reaches into an exclusive box. The region ``outside`` is
checked like any other. nextpnr itself makes no such check before it places.

``tests/flow/region.sh`` places a small design of two units with regions at opposite corners and
checks after routing that every constrained cell lies inside its box. The static placer, HeAP and
the simulated-annealing placer all keep the cells inside, and without the regions the same cells
are placed elsewhere. The script also checks that an overfull region and a prefix that matches
nothing stop the run, that a unit in an exclusive box is placed inside it, and that a region
reaching into an exclusive box stops the run.

The placed-cell picture of a run shows the region outlines with::

    python3 scripts/placement_picture.py <seed folder>/placed.svg placed.png --floorplan scripts/floorplan.py
