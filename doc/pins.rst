Pin and bank plan
=================

The estimator is built on an LFE5U-85F, speed grade 7, in the CABGA554 package. The board splits the
banks by supply: the left and right sides (banks 2, 3, 6 and 7) run at 2.5 V and carry the partner
link, and the top and bottom (banks 0, 1 and 4) run at 3.3 V and carry the SDRAM, the USB bridge and
the board clock. Package pins, banks, pair positions and dedicated clock functions are taken from the
Trellis database of the device (``iodb.json``, package CABGA554). Every port has its pin and I/O
standard in ``constraints/galliard.lpf``, and ``scripts/check_pins.py`` checks that file against the
top-level ports, the package and this document.

Each LVDS pair is one port of ``galliard_top`` and is located on its true pin. The complement pin is
implied by ``IO_TYPE=LVDS`` and is listed after the slash in the tables below.

Banks
-----

Used pins count both pins of every pair. Bank 8 holds the configuration pins and carries no port.

====  ======  =====  ====  ====  =====  ==========================================================
Bank  Side    VCCIO  Pins  Used  Spare  Contents
====  ======  =====  ====  ====  =====  ==========================================================
0     top     3.3 V  32    31    1      SDRAM data 0 to 15, DQM 0 and 1, address
1     top     3.3 V  40    29    11     SDRAM data 16 to 31, DQM 2 and 3, control and clock,
                                        board clock, board reset, USB clock
2     right   2.5 V  32    10    22     return link: three data pairs, clock pair, stop pair
3     right   2.5 V  48    26    22     right receiver: clock pair and twelve data pairs
4     bottom  3.3 V  14    14    0      USB bridge data and control
6     left    2.5 V  48    26    22     left receiver: clock pair and twelve data pairs
7     left    2.5 V  32    0     32     spare
8     bottom         13    0     13     configuration
====  ======  =====  ====  ====  =====  ==========================================================

The SDRAM needs 57 pins (32 data, 13 address, 2 bank, 4 DQM, and CS#, RAS#, CAS#, WE#, CKE and
CLK), and together with the board clock, the board reset and the USB clock the top uses 60 of its 72
pins. The USB bridge needs 14 pins (8 data, and RXF#, TXE#, RD#, WR#, OE# and SIWU#), one more
than the 13 given in the architecture, and they fill bank 4 exactly.

Device rules
------------

The following properties of the device fixed the choice of pins.

* True LVDS output drivers exist only on the A pin of each group in banks 2, 3, 6 and 7. A C pin
  accepts only emulated LVDS (``LVDS25E``), and a true LVDS output placed there is refused when the
  bitstream is packed. The five return pairs are therefore on A pins of bank 2.
* On-chip 100 ohm differential termination (``DIFFRESISTOR=100``) exists on the A and C pins of banks
  2, 3, 6 and 7 and nowhere on the top or bottom. Every LVDS input uses it, so the board must not fit
  a second termination resistor. The return link outputs are terminated at the partner's receiver.
* An edge clock serves one bank. Each forwarded clock enters on a PCLK pair with a dedicated route to
  its bank's ECLKSYNC (PCLKT6_0 for bank 6, PCLKT3_0 for bank 3), and the twelve data pairs of a
  side sit in the same bank. The 4:1 input gearboxes (IDDRX2F) exist only on the left and right
  sides.
* The 25 MHz oscillator enters on URC_GPLL1T_IN (A24), the dedicated input of the upper right PLL,
  which is next to the return link bank. The bridge clock enters on PCLKT1_0 (D13).
* The ``BANK`` statements of the LPF record the plan for the checker. nextpnr ignores them and sets
  a bank's VCCIO only from its outputs, so the bitstream carries no VCCIO setting for banks 3 and 6,
  which hold inputs only. The board supplies 2.5 V to both.

Spare capacity is kept where it is useful: the second PCLK pair of banks 3 and 6 (PCLKT3_1 and
PCLKT6_1), the lower PLL inputs of both sides (W2/W3 in bank 6, W25/W24 in bank 3) and all of bank 7.

Ports
-----

Board
~~~~~

=============  ====  ====  ========  =========  ======  ===========
Port           Pins  Bank  Standard  Direction  Domain  Termination
=============  ====  ====  ========  =========  ======  ===========
board_clock    A24   1     LVCMOS33  input      board   none
board_reset_n  B21   1     LVCMOS33  input      async   pull-up
=============  ====  ====  ========  =========  ======  ===========

Left receiver
~~~~~~~~~~~~~

==================  =====  ====  ========  =========  =======  ===============
Port                Pins   Bank  Standard  Direction  Domain   Termination
==================  =====  ====  ========  =========  =======  ===============
link_left_clock     H2/H1  6     LVDS      input      rx_left  100 ohm on-chip
link_left_data[0]   K2/J1  6     LVDS      input      rx_left  100 ohm on-chip
link_left_data[1]   K3/L3  6     LVDS      input      rx_left  100 ohm on-chip
link_left_data[2]   L2/M1  6     LVDS      input      rx_left  100 ohm on-chip
link_left_data[3]   K1/L1  6     LVDS      input      rx_left  100 ohm on-chip
link_left_data[4]   N1/N2  6     LVDS      input      rx_left  100 ohm on-chip
link_left_data[5]   N3/M3  6     LVDS      input      rx_left  100 ohm on-chip
link_left_data[6]   P4/P5  6     LVDS      input      rx_left  100 ohm on-chip
link_left_data[7]   P6/N4  6     LVDS      input      rx_left  100 ohm on-chip
link_left_data[8]   R4/T5  6     LVDS      input      rx_left  100 ohm on-chip
link_left_data[9]   R6/T4  6     LVDS      input      rx_left  100 ohm on-chip
link_left_data[10]  V4/U5  6     LVDS      input      rx_left  100 ohm on-chip
link_left_data[11]  U6/U4  6     LVDS      input      rx_left  100 ohm on-chip
==================  =====  ====  ========  =========  =======  ===============

Right receiver
~~~~~~~~~~~~~~

===================  =======  ====  ========  =========  ========  ===============
Port                 Pins     Bank  Standard  Direction  Domain    Termination
===================  =======  ====  ========  =========  ========  ===============
link_right_clock     H25/H26  3     LVDS      input      rx_right  100 ohm on-chip
link_right_data[0]   K25/J26  3     LVDS      input      rx_right  100 ohm on-chip
link_right_data[1]   K24/L24  3     LVDS      input      rx_right  100 ohm on-chip
link_right_data[2]   L25/M26  3     LVDS      input      rx_right  100 ohm on-chip
link_right_data[3]   K26/L26  3     LVDS      input      rx_right  100 ohm on-chip
link_right_data[4]   N26/N25  3     LVDS      input      rx_right  100 ohm on-chip
link_right_data[5]   N24/M24  3     LVDS      input      rx_right  100 ohm on-chip
link_right_data[6]   P23/P22  3     LVDS      input      rx_right  100 ohm on-chip
link_right_data[7]   P21/N23  3     LVDS      input      rx_right  100 ohm on-chip
link_right_data[8]   R23/T22  3     LVDS      input      rx_right  100 ohm on-chip
link_right_data[9]   R21/T23  3     LVDS      input      rx_right  100 ohm on-chip
link_right_data[10]  V23/U22  3     LVDS      input      rx_right  100 ohm on-chip
link_right_data[11]  U21/U23  3     LVDS      input      rx_right  100 ohm on-chip
===================  =======  ====  ========  =========  ========  ===============

Return link
~~~~~~~~~~~

==============  =======  ====  ========  =========  ======  ===========
Port            Pins     Bank  Standard  Direction  Domain  Termination
==============  =======  ====  ========  =========  ======  ===========
return_data[0]  D23/D24  2     LVDS      output     tx      at receiver
return_data[1]  D25/E26  2     LVDS      output     tx      at receiver
return_clock    F25/F26  2     LVDS      output     tx_90   at receiver
return_data[2]  F22/F23  2     LVDS      output     tx      at receiver
return_stop     J21/K21  2     LVDS      output     tx      at receiver
==============  =======  ====  ========  =========  ======  ===========

SDRAM
~~~~~

SDRAM outputs use ``DRIVE=8 SLEWRATE=FAST``. The data pins have no pull.

============  ====  ====  ========  =========  ======  ===========
Port          Pins  Bank  Standard  Direction  Domain  Termination
============  ====  ====  ========  =========  ======  ===========
sdram_dq[0]   A2    0     LVCMOS33  inout      sdram   none
sdram_dq[1]   A3    0     LVCMOS33  inout      sdram   none
sdram_dq[2]   B4    0     LVCMOS33  inout      sdram   none
sdram_dq[3]   A4    0     LVCMOS33  inout      sdram   none
sdram_dq[4]   D5    0     LVCMOS33  inout      sdram   none
sdram_dq[5]   C5    0     LVCMOS33  inout      sdram   none
sdram_dq[6]   E6    0     LVCMOS33  inout      sdram   none
sdram_dq[7]   D6    0     LVCMOS33  inout      sdram   none
sdram_dq[8]   B6    0     LVCMOS33  inout      sdram   none
sdram_dq[9]   A5    0     LVCMOS33  inout      sdram   none
sdram_dq[10]  A6    0     LVCMOS33  inout      sdram   none
sdram_dq[11]  A8    0     LVCMOS33  inout      sdram   none
sdram_dq[12]  A9    0     LVCMOS33  inout      sdram   none
sdram_dq[13]  B8    0     LVCMOS33  inout      sdram   none
sdram_dq[14]  C8    0     LVCMOS33  inout      sdram   none
sdram_dq[15]  E8    0     LVCMOS33  inout      sdram   none
sdram_dqm[0]  C6    0     LVCMOS33  output     sdram   none
sdram_dqm[1]  D8    0     LVCMOS33  output     sdram   none
sdram_a[0]    D9    0     LVCMOS33  output     sdram   none
sdram_a[1]    C9    0     LVCMOS33  output     sdram   none
sdram_a[2]    E10   0     LVCMOS33  output     sdram   none
sdram_a[3]    D10   0     LVCMOS33  output     sdram   none
sdram_a[4]    C10   0     LVCMOS33  output     sdram   none
sdram_a[5]    B10   0     LVCMOS33  output     sdram   none
sdram_a[6]    A10   0     LVCMOS33  output     sdram   none
sdram_a[7]    A11   0     LVCMOS33  output     sdram   none
sdram_a[8]    C11   0     LVCMOS33  output     sdram   none
sdram_a[9]    B11   0     LVCMOS33  output     sdram   none
sdram_a[10]   E11   0     LVCMOS33  output     sdram   none
sdram_a[11]   D11   0     LVCMOS33  output     sdram   none
sdram_a[12]   A13   0     LVCMOS33  output     sdram   none
sdram_clk     C13   1     LVCMOS33  output     sdram   none
sdram_cke     C14   1     LVCMOS33  output     sdram   none
sdram_cs_n    B13   1     LVCMOS33  output     sdram   none
sdram_ras_n   B14   1     LVCMOS33  output     sdram   none
sdram_cas_n   A14   1     LVCMOS33  output     sdram   none
sdram_we_n    A15   1     LVCMOS33  output     sdram   none
sdram_ba[0]   D16   1     LVCMOS33  output     sdram   none
sdram_ba[1]   E16   1     LVCMOS33  output     sdram   none
sdram_dq[16]  B16   1     LVCMOS33  inout      sdram   none
sdram_dq[17]  C16   1     LVCMOS33  inout      sdram   none
sdram_dq[18]  A16   1     LVCMOS33  inout      sdram   none
sdram_dq[19]  A17   1     LVCMOS33  inout      sdram   none
sdram_dq[20]  B17   1     LVCMOS33  inout      sdram   none
sdram_dq[21]  C17   1     LVCMOS33  inout      sdram   none
sdram_dq[22]  D17   1     LVCMOS33  inout      sdram   none
sdram_dq[23]  E17   1     LVCMOS33  inout      sdram   none
sdram_dq[24]  D18   1     LVCMOS33  inout      sdram   none
sdram_dq[25]  E19   1     LVCMOS33  inout      sdram   none
sdram_dq[26]  D19   1     LVCMOS33  inout      sdram   none
sdram_dq[27]  C19   1     LVCMOS33  inout      sdram   none
sdram_dq[28]  B19   1     LVCMOS33  inout      sdram   none
sdram_dq[29]  A18   1     LVCMOS33  inout      sdram   none
sdram_dq[30]  A19   1     LVCMOS33  inout      sdram   none
sdram_dq[31]  A21   1     LVCMOS33  inout      sdram   none
sdram_dqm[2]  C18   1     LVCMOS33  output     sdram   none
sdram_dqm[3]  A22   1     LVCMOS33  output     sdram   none
============  ====  ====  ========  =========  ======  ===========

USB bridge
~~~~~~~~~~

The bridge outputs use ``DRIVE=8 SLEWRATE=FAST``. The data pins and the two status inputs are pulled
up, so an idle bus and an unfitted bridge read as high.

===========  ====  ====  ========  =========  ======  ===========
Port         Pins  Bank  Standard  Direction  Domain  Termination
===========  ====  ====  ========  =========  ======  ===========
usb_clkout   D13   1     LVCMOS33  input      usb     none
usb_data[0]  AA22  4     LVCMOS33  inout      usb     none
usb_data[1]  AA23  4     LVCMOS33  inout      usb     none
usb_data[2]  AB24  4     LVCMOS33  inout      usb     none
usb_data[3]  AA24  4     LVCMOS33  inout      usb     none
usb_data[4]  AB25  4     LVCMOS33  inout      usb     none
usb_data[5]  AA25  4     LVCMOS33  inout      usb     none
usb_data[6]  AE25  4     LVCMOS33  inout      usb     none
usb_data[7]  AD25  4     LVCMOS33  inout      usb     none
usb_rxf_n    AF25  4     LVCMOS33  input      usb     pull-up
usb_txe_n    AE26  4     LVCMOS33  input      usb     pull-up
usb_rd_n     AD26  4     LVCMOS33  output     usb     none
usb_wr_n     AC26  4     LVCMOS33  output     usb     none
usb_oe_n     AB26  4     LVCMOS33  output     usb     none
usb_siwu_n   AA26  4     LVCMOS33  output     usb     none
===========  ====  ====  ========  =========  ======  ===========

Clocks
------

The PLL divides the 25 MHz reference by 5 and multiplies by 24 through the tx output, which gives a
5 MHz comparison frequency and a 600 MHz VCO. Each frequency below is constrained in the LPF under the
listed net or port.

===========  =============  ================================================  ======================
Domain       Frequency      Source                                            Constrained net
===========  =============  ================================================  ======================
board        25 MHz         oscillator on A24                                 ``board_clock``
core         50 MHz         PLL CLKOS2, VCO / 12                              ``core_clock``
sdram        100 MHz        PLL CLKOS, VCO / 6                                ``sdram_clock``
tx           120 MHz        PLL CLKOP, VCO / 5, also the PLL feedback         ``tx_clock``
tx_90        120 MHz, 90°   PLL CLKOS3, VCO / 5, 1.25 VCO periods after tx    ``tx_90_clock``
rx_left      240 MHz edge   ``link_left_clock`` through ECLKSYNCB, bank 6     ``link_left_clock``
rx_left      120 MHz        CLKDIVF, edge clock / 2                           ``rx_left_clock``
rx_right     240 MHz edge   ``link_right_clock`` through ECLKSYNCB, bank 3    ``link_right_clock``
rx_right     120 MHz        CLKDIVF, edge clock / 2                           ``rx_right_clock``
usb          60 MHz         bridge clock on D13                               ``usb_clkout``
===========  =============  ================================================  ======================

Every domain has a reset synchronizer, asserted asynchronously and released on its own clock.
Its output is the root of a one-level tree (``reset_tree``): every unit that the domain clocks, and
every lane, has a flop of its own that follows the root one clock later, so the release is never a
single net across the device and every unit of a domain still leaves reset on the same clock. The
core grouping (``estimator_core``) splits the core root for the dispatcher, the commit unit and each
lane, and the top level splits it for the other core units. Each receiver side has two branches,
one for its receiver and one for its snapshot crossing in the return path. The core, sdram, tx and tx_90 resets are held while the board reset is asserted or the PLL is not
locked, and the usb reset while the board reset is asserted. Each of these, and each receiver reset,
is also held for 4 µs by its ``DOMAIN_RESET`` bit (tx_90 by that of tx). A receiver reset is further
held until its side has been started, which happens at power-on and again when the side's clock
returns after a partner loss.

A few registers must outlive a reset of their own domain, so they take a second reset from a
synchronizer of their own that no ``DOMAIN_RESET`` bit holds:

=============================  ======  =====================  ========================================
Synchronizer                   Domain  Held by                Resets
=============================  ======  =====================  ========================================
``core_board_reset_sync``      core    board reset            ``CONTROL.chroma_422``
``core_power_reset_sync``      core    board reset, PLL lock  request side of the domain reset
                                                              controller
``tx_power_reset_sync``        tx      board reset, PLL lock  link epoch, return link event counts
``sdram_power_on_reset_sync``  sdram   board reset, PLL lock  SDRAM controller
=============================  ======  =====================  ========================================

The chroma format is kept through a core reset and a loss of PLL lock, because the partner resumes
in the format that it had ("Interface reference", section "Registers").

Clock crossings
~~~~~~~~~~~~~~~

Every signal that crosses between the domains above is listed below. rx stands for rx_left and
rx_right, each of which has its own copy of the receiver rows. No signal crosses between tx and
tx_90, which clocks only the forwarded return clock. The bound is on the routed delay of
the crossing path. A Gray pointer or Gray count must reach the first synchronizer flop within one
period of the faster of its two clocks, so that no bit of one value arrives after a later value has
started. The held data of a toggle handshake must arrive within one period of the destination
clock, because the request takes at least two. A bus that is taken after two equal samples must
have all its bits arrive within one destination period, so that two samples cannot both catch a
change. The steps of the receiver start sequence must arrive within one core period. Both receiver
FIFO memories are dual-clock block RAMs, written in the rx clock and read in the core clock only
after the Gray pointer shows the entry, so no fabric path crosses there.

A toggle, a level or a quasi-static setting is safe at any delay, and a reset synchronizer is
asserted asynchronously and released on the destination clock, so its release is met by the
recovery timing of that domain. These rows are still bounded by one period of the destination
clock, because the latencies that the interface reference gives (counter lag, settings taking
effect, flush and reset completion) assume it, and so that no routed hop is left without a bound.

The routed check (``scripts/check_crossings.py``) matches every hop to the rows whose domains and
module it has. Where several rows of one module take the same two domains, the Endpoint column
names the instances of the row's synchronizer cells (a dotted part of the hierarchical name of the
endpoint flop or of the driving net), and the hop is held to the bound of that row alone. A row
marked any takes the hops of its module and domains that no other row names. A hop that no row
takes, or that two rows take, fails the check.

Every two-flop crossing is an instance of the ``synchronizer`` cell, and the result, trace,
read-back and USB FIFOs are instances of ``async_fifo``. The receiver FIFO pair keeps pointer logic
of its own, because its speculative write, rollback and release by control entry are not functions
of ``async_fifo``, and its pointers cross through ``synchronizer`` cells.

.. list-table::
   :header-rows: 1
   :widths: 7 7 20 18 18 18 12

   * - From
     - To
     - Signal or bus
     - Kind
     - Module and file
     - Endpoint
     - Bound
   * - rx
     - core
     - receiver FIFO committed data pointer (10 bits) and control write pointer (7 bits)
     - Gray pointers, two flops
     - ``receiver_fifo``, rtl/rx/receiver_fifo.v
     - ``fifo.write_crossing``
     - 8.33 ns
   * - core
     - rx
     - receiver FIFO data and control read pointers (10 and 7 bits)
     - Gray pointers, two flops
     - ``receiver_fifo``, rtl/rx/receiver_fifo.v
     - ``fifo.read_crossing``
     - 8.33 ns
   * - core
     - rx
     - slot window serial W (8 bits) and window open
     - Gray code, two flops, open follows W by 4 core clocks
     - ``link_receiver``, rtl/rx/link_receiver.v
     - ``window_crossing``
     - 8.33 ns
   * - tx
     - rx
     - link epoch (2 bits) and restart level
     - two flops, taken after two equal samples
     - ``link_receiver``, rtl/rx/link_receiver.v
     - ``link_crossing``
     - 8.33 ns
   * - core
     - rx
     - the retrain settings (64 bits)
     - quasi-static, two flops, taken after two equal samples
     - ``link_receiver``, rtl/rx/link_receiver.v
     - ``settings_crossing``
     - one destination period
   * - core
     - rx
     - core reset, held as state 1
     - reset synchronizer, then two flops
     - ``link_receiver``, rtl/rx/link_receiver.v
     - ``core_reset_bridge``
     - one destination period
   * - rx
     - core
     - retrain and training-failure toggles
     - toggles, two flops
     - ``link_receiver``, rtl/rx/link_receiver.v
     - ``toggle_crossing``
     - one destination period
   * - rx
     - core
     - rx clock divided by 16
     - two flops, edges counted by the clock-loss detector
     - ``receiver_clock_monitor``, rtl/rx/receiver_clock_monitor.v
     - ``divided_crossing``
     - one destination period
   * - rx
     - core
     - receiver event counts (11 of 4 bits)
     - Gray counts, two flops
     - ``register_block``, rtl/host/register_block.v
     - ``registers.gray_crossing``
     - 8.33 ns
   * - rx
     - core
     - side state (2 bits) for ``STATUS``
     - two flops, taken after two equal samples
     - ``side_state_crossing``, rtl/core/side_state_crossing.v
     - any
     - one destination period
   * - rx
     - tx
     - side status (22 bits) and latest partner records (23 bits)
     - toggle handshake with held data
     - ``link_snapshot``, rtl/tx/link_snapshot.v
     - any
     - 8.33 ns
   * - tx
     - rx
     - acknowledge of the status and partner record snapshots
     - toggle, two flops
     - ``link_snapshot``, rtl/tx/link_snapshot.v
     - any
     - one destination period
   * - core
     - rx
     - side started, partner loss
     - reset synchronizer of the rx reset
     - ``galliard_top``, rtl/galliard_top.v
     - any
     - one destination period
   * - core
     - rx
     - divider reset and edge-clock stop of the start sequence, to the gearbox input cells
     - quasi-static, steps two core clocks apart
     - ``galliard_top``, ``lvds_receive_gearbox``, rtl/galliard_top.v
     - any
     - 20 ns
   * - core
     - tx
     - result FIFO write pointer (10 bits)
     - Gray pointer, two flops
     - ``async_fifo`` in ``return_path``, rtl/tx/return_path.v
     - ``crossing.write_pointer_crossing``
     - 8.33 ns
   * - tx
     - core
     - result FIFO pointer of taken words (10 bits)
     - Gray pointer, two flops
     - ``async_fifo`` in ``return_path``, rtl/tx/return_path.v
     - ``crossing.read_pointer_crossing``
     - 8.33 ns
   * - tx
     - core
     - link epoch (2 bits) and restart level
     - two flops, taken after two equal samples
     - ``result_packer``, rtl/tx/result_packer.v
     - ``packer.link_crossing``
     - 20 ns
   * - core
     - tx
     - link restart request
     - toggle, two flops
     - ``return_link``, rtl/tx/return_link.v
     - ``link.request_crossing``
     - one destination period
   * - core
     - tx
     - stop request (slots, or run 0), one core register
     - level, two flops
     - ``return_link``, rtl/tx/return_link.v
     - ``link.stop_crossing``
     - one destination period
   * - core
     - tx
     - ``CONTROL_INTERVAL``, ``REPLAY_TIMEOUT`` and ``CONTROL.chroma_422`` (25 bits)
     - quasi-static, two flops, taken after two equal samples
     - ``return_link``, rtl/tx/return_link.v
     - ``link.settings_crossing``
     - one destination period
   * - tx
     - core
     - replay buffer write and free pointers (10 bits each), records in and out (8 bits each), the
       results-discarded count (4 bits)
     - Gray pointers and counts, two flops, the pointers and records flushed by either reset
     - ``return_status``, rtl/core/return_status.v
     - any
     - 8.33 ns
   * - tx
     - core
     - return link event counts (7 of 4 bits)
     - Gray counts, two flops
     - ``register_block``, rtl/host/register_block.v
     - ``registers.gray_crossing``
     - 8.33 ns
   * - tx
     - core
     - stop level for ``STATUS``
     - level, two flops
     - ``register_block``, rtl/host/register_block.v
     - ``registers.status_crossing``
     - one destination period
   * - core
     - sdram
     - trace FIFO write pointer (12 bits)
     - Gray pointer, two flops
     - ``async_fifo`` in ``trace_capture``, rtl/trace/trace_capture.v
     - ``trace_fifo.write_pointer_crossing``
     - 10 ns
   * - sdram
     - core
     - trace FIFO read pointer (12 bits)
     - Gray pointer, two flops
     - ``async_fifo`` in ``trace_capture``, rtl/trace/trace_capture.v
     - ``trace_fifo.read_pointer_crossing``
     - 10 ns
   * - sdram
     - usb
     - read-back FIFO write pointer (12 bits)
     - Gray pointer, two flops
     - ``async_fifo`` in ``trace_capture``, rtl/trace/trace_capture.v
     - ``readback_fifo.write_pointer_crossing``
     - 10 ns
   * - usb
     - sdram
     - read-back FIFO read pointer (12 bits)
     - Gray pointer, two flops
     - ``async_fifo`` in ``trace_capture``, rtl/trace/trace_capture.v
     - ``readback_fifo.read_pointer_crossing``
     - 10 ns
   * - usb
     - sdram
     - read request, offset and length (52 bits)
     - toggle handshake with held data
     - ``trace_handshake``, rtl/trace/trace_handshake.v
     - ``request_crossing.request_crossing``, ``request_crossing.destination_data``
     - 10 ns
   * - sdram
     - usb
     - acknowledge of the read request
     - toggle, two flops
     - ``trace_handshake``, rtl/trace/trace_handshake.v
     - ``request_crossing.acknowledge_crossing``
     - one destination period
   * - sdram
     - core
     - trace status: offset, wraps, read-back level, unit count, restart, ready (54 bits)
     - toggle handshake with held data
     - ``trace_handshake``, rtl/trace/trace_handshake.v
     - ``status_crossing.request_crossing``, ``status_crossed``
     - 20 ns
   * - core
     - sdram
     - acknowledge of the trace status
     - toggle, two flops
     - ``trace_handshake``, rtl/trace/trace_handshake.v
     - ``status_crossing.acknowledge_crossing``
     - one destination period
   * - core
     - sdram
     - ``TRACE_RING`` (5 bits)
     - quasi-static, two flops
     - ``trace_capture``, rtl/trace/trace_capture.v
     - ``ring_crossing``
     - one destination period
   * - sdram
     - core
     - sdram domain reset
     - level, two flops
     - ``trace_capture``, rtl/trace/trace_capture.v
     - ``sdram_reset_core_crossing``
     - one destination period
   * - usb
     - core
     - USB receive FIFO write pointer and transmit FIFO read pointer (12 bits each)
     - Gray pointers, two flops
     - ``async_fifo`` in ``host_bridge``, rtl/host/host_bridge.v
     - ``receive_fifo.write_pointer_crossing``, ``transmit_fifo.read_pointer_crossing``
     - 16.7 ns
   * - core
     - usb
     - USB transmit FIFO write pointer and receive FIFO read pointer (12 bits each)
     - Gray pointers, two flops
     - ``async_fifo`` in ``host_bridge``, rtl/host/host_bridge.v
     - ``transmit_fifo.write_pointer_crossing``, ``receive_fifo.read_pointer_crossing``
     - 16.7 ns
   * - usb
     - core
     - trace read done
     - toggle, two flops
     - ``host_bridge``, rtl/host/host_bridge.v
     - ``trace_done_crossing``
     - one destination period
   * - core
     - board
     - ``DOMAIN_RESET`` requests (6 toggles)
     - toggles, two flops
     - ``domain_reset_controller``, rtl/core/domain_reset_controller.v
     - any
     - one destination period
   * - board
     - every domain
     - board reset, PLL lock, ``DOMAIN_RESET`` holds
     - reset synchronizer per domain
     - ``galliard_top``, ``reset_synchronizer``, rtl/galliard_top.v
     - ``core_reset_sync``, ``tx_reset_sync``, ``tx_90_reset_sync``, ``sdram_reset_sync``,
       ``usb_reset_sync``
     - one destination period
   * - either side
     - both sides
     - flush of every crossing FIFO and handshake
     - reset synchronizer on each side
     - ``receiver_fifo``, ``async_fifo``, ``link_snapshot``, ``trace_handshake``, ``return_status``,
       ``reset_synchronizer``
     - any
     - one destination period

Synchronizer inputs
~~~~~~~~~~~~~~~~~~~

The first flop of every ``synchronizer`` cell must be fed by exactly one flop of the source domain,
with no logic between them. Logic that combines two source registers can glitch while they change,
and a destination edge inside the glitch passes a value that the source never held. A constant, an
inverter of one flop and logic whose inputs are all flops of the destination clock are allowed,
because none of them can present a glitch to an untimed edge.

``scripts/check_synchronizer_inputs.py`` checks this rule in ``make check-constraints`` on the
design elaborated by Yosys before technology mapping, and it also checks that each cell passes its
input straight to its first flop. Any other input fails the check unless a table in this section
names the synchronizer (a dotted part of its instance name, as in the Endpoint column above) with
the reason that a glitch cannot be taken. No synchronizer is excepted.

Receiver front end
------------------

Each side has an ECLKSYNCB that drives the bank's edge clock, a CLKDIVF that divides it to the
120 MHz side clock, and one input delay and 4:1 gearbox per data pair. The side is started from the
core domain by the sequence below. It runs from clock 2 when the power-on reset (board reset or loss
of PLL lock) ends, and from clock 0 on one side when that side's clock returns after a partner loss,
so that the divided clock of a reloaded partner again starts in a known phase. The clock monitor
counts the divided clock, so the edge clock keeps running during the loss, and the sequence starts
only when the monitor has qualified the return (10 µs) and cleared the partner-loss flag. The side reset is held from the loss until clock 9. A core domain reset leaves a running side
as it is.

==========  ====================================================================
Core clock  Step
==========  ====================================================================
0           edge clock stopped, divider and gearboxes running
2           divider and gearboxes in reset, edge clock stopped
4           divider and gearboxes leave reset while the edge clock is stopped
6           edge clock released, the divided clock starts in a known phase
9           side reset released through its synchronizer
==========  ====================================================================

Every side clock delivers one 48 bit word from the gearboxes, in which pair p fills bits 4p+3 to 4p
with the earliest bit in bit 4p+3. This is the order of the gearbox wrapper. The receiver's training
logic (``receiver_training``) slips and deskews each pair in this order and then places the four bits
of pair p at bits 36+p, 24+p, 12+p and p of the link word, the bit order of the interface reference.
Word alignment is left to the receiver logic, so the gearbox word-align inputs are tied low.

The input delay has 128 taps and starts at tap 0. It is controlled per pair from the side domain:

===================  =========  ==============================================================
Signal               Direction  Meaning
===================  =========  ==============================================================
``delay_load``       in         high returns the delay to tap 0
``delay_move``       in         every rising edge moves the delay by one tap
``delay_direction``  in         0 adds delay, 1 removes delay
``delay_limit``      out        high when the delay is at the end it is moving towards
===================  =========  ==============================================================

Output timing
-------------

Return data leave through ODDRX1F on the tx clock, ``data_rise`` first. The return clock leaves
through ODDRX1F on the tx_90 clock, high then low, so each clock edge falls in the middle of a
240 Mb/s bit. The SDRAM clock leaves through ODDRX1F on the sdram clock inverted, so the SDRAM
samples half a cycle after the controller launches.

Wrappers
--------

The RTL instantiates these cells and nothing device specific. ``rtl/wrap`` holds the behavioral
models for simulation and ``rtl/wrap/ecp5`` the ECP5 implementations, with identical module names,
parameters and ports. The two sets must never be compiled together.

==========================  ===============================  =====================================
Module                      ECP5 implementation              Behavioral model
==========================  ===============================  =====================================
``ram_single_port``         DP16KD tiles, write mode NORMAL  read data hold during a write
``ram_simple_dual_port``    DP16KD tiles, 36 bit mode up to  a read of the row being written
                            512 rows                         returns X
``ram_true_dual_port``      DP16KD tiles, two clocks         two independent ports
``ram_dual_clock``          DP16KD tiles, 36 bit mode up to  separate write and read clocks
                            512 rows
``clock_pll``               EHXPLLL                          edges from the lock instant in
                                                             eighths of a VCO period
``clock_divider``           CLKDIVF, divide by 2             toggle flop
``clock_gate``              falling edge flop and DCCA       same
``edge_clock_sync``         ECLKSYNCB                        stop taken at the falling edge
``lvds_receive_gearbox``    DELAYF and IDDRX2F               transport delay of
                                                             ``TAP_PICOSECONDS`` per tap and a
                                                             double data rate shift register
``ddr_output``              ODDRX1F                          two registers and an output mux
``forwarded_clock_output``  ODDRX1F                          ``ddr_output`` with constant data
``bidirectional_buffer``    BB                               tri-state assignment
``reset_synchronizer``      FD1S3BX chain, ``STAGES`` deep   flop chain, set at start
``synchronizer``            flop chain, ``STAGES`` deep,     same
                            ``RESET_VALUE`` per bit
``async_fifo``              ``ram_dual_clock`` with Gray     same
                            pointers and flush handshake
==========================  ===============================  =====================================

Memories take ``WIDTH`` and ``ADDRESS_WIDTH`` (``1 << ADDRESS_WIDTH`` rows). Read data are registered
and change only on an enabled read. Block tiles are 18 bits wide up to 1,024 rows and 9, 4, 2 and 1
bits wide up to 2,048, 4,096, 8,192 and 16,384 rows. Deeper memories stack 16,384 row tiles. A
512 by 144 FIFO takes 4 blocks and a 2,048 by 16 bank takes 2.

``synchronizer`` takes ``WIDTH``, ``STAGES`` (2 unless set) and ``RESET_VALUE``, and its reset is
asserted low. ``async_fifo`` takes ``WIDTH`` and ``ADDRESS_WIDTH``, resets asserted low on both
sides, and gives the flush, the ready or valid flag and the level on each side. Both levels count
a word until it is taken, including words fetched ahead. ``DECODE_REGISTER`` (1 unless set) decodes each synchronized
pointer from Gray code in a register of its own, which adds a clock to each crossing. The USB FIFOs
set it to 0. ``READ_AHEAD`` set to 1 adds the block RAM output register and fetches up to four words
ahead into a queue, so one word can be taken every clock. The result FIFO sets it.

The behavioral PLL raises ``locked`` after ``LOCK_CYCLES`` reference cycles. The 25 ps tap of the
behavioral delay is an assumed figure, as is the ECP5 gearbox bit order (Q0 earliest), which must be
confirmed on the first link training.

Checks and build
----------------

The pin check and the synthesis run from the repository root::

    python3 scripts/check_pins.py --doc doc/pins.rst
    BUILD_DIR=build/top TMPDIR=/tmp yosys -c scripts/synth_top.tcl

The check fails if a port has no pin or I/O standard, if two ports share a pin (a pair claims both of
its pins), if a pin is not in the package, if a bank mixes VCCIO levels or contradicts its ``BANK``
statement, if a true LVDS output is not on an A pin of banks 2, 3, 6 or 7, if on-chip termination is
set where it does not exist, or if a row of this document disagrees with the LPF. The synthesis
script synthesizes ``galliard_top`` with the ECP5 wrappers and runs the check on the netlist, which
also checks that every ``FREQUENCY NET`` exists. Place and route of four seeds and the bitstream of
the committed seed follow in ``scripts/full_pnr.sh`` (``make full``).
