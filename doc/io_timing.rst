I/O timing budgets
==================

Every external interface of the estimator has a budget below. nextpnr times the paths inside the
device but not the board, the partner or the bridge chip, so each budget combines the device's
routed figures where the flow gives them with board and device figures that are assumed. Every
assumed figure is marked (A). A figure from the routed design names the run that gave it.

The return link, the SDRAM and the bridge also have a rate budget for each chroma format. The rates
follow from 72,000 macroblocks/s (1280x720 at 20 frames/s), one result record and one trace unit per
macroblock, and the record sizes of the interface reference.

Forward link receivers
----------------------

Each side receives 12 LVDS pairs at 480 Mb/s with a forwarded 240 MHz clock that the partner aligns
to the data edges. The unit interval is 2.083 ns. The receiver does not rely on a fixed clock-to-
data relation: training moves each pair's input delay through its 128 steps, finds the longest run
of good steps and sets the delay to its middle ("Interface reference", section "Training"). Static
skew between pairs, and between the pairs and the clock, is therefore removed per pair, in whole
bits by the gearbox slip and in whole words by the deskew, up to 3 words. What remains must fit in
one unit interval.

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - Term
     - Value
     - Note
   * - unit interval
     - 2.083 ns
     - 480 Mb/s
   * - input register setup plus hold at the gearbox (A)
     - 0.40 ns
     - sampling aperture of the input cell
   * - partner transmit jitter, peak to peak (A)
     - 0.30 ns
     -
   * - intersymbol interference on the board (A)
     - 0.20 ns
     -
   * - delay step (A), rounding of the center
     - 0.025 ns
     - half a step each side
   * - drift after training, voltage and temperature (A)
     - 0.20 ns
     - both directions together
   * - margin
     - 0.96 ns
     - 0.48 ns each side of the sampling point

The smallest eye that training accepts is 8 good steps, which is 0.2 ns with the assumed step. A
pair whose eye closes below that fails training and counts a training failure. The delay range of
128 steps is 3.2 ns with the assumed step, more than one unit interval plus the largest eye, so the
middle of an eye is always within reach. Drift beyond the margin shows as CRC and framing errors, and
repeated framing errors start a retraining without host action.

The edge clock and the divided side clock come from the side's own PCLK pin through ECLKSYNCB and
CLKDIVF, so the gearbox outputs are timed by nextpnr in the side domain (120 MHz). The rates of both
sides are independent of the core clock, and every crossing into the core is listed in the "Pin and
bank plan" (section "Clock crossings").

Return link
-----------

The return link sends 3 data pairs at 240 Mb/s, double data rate on a forwarded 120 MHz clock, and
a stop pair. Data leave through ODDRX1F cells on the tx clock and the clock through an ODDRX1F on the
tx_90 clock, so each clock edge lies in the middle of a 4.167 ns bit, 2.083 ns after the data edge.

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - Term
     - Value
     - Note
   * - half a bit, data edge to clock edge
     - 2.083 ns
     - 90 degrees of 120 MHz
   * - output skew between the data and clock ODDRX1F paths (A)
     - 0.30 ns
     - same bank, true LVDS output pairs
   * - PLL phase error between tx and tx_90 (A)
     - 0.10 ns
     -
   * - board skew between clock and data pairs (A)
     - 0.10 ns
     -
   * - partner receiver setup or hold (A)
     - 0.50 ns
     - each
   * - margin
     - 1.08 ns
     - on setup and on hold alike

The stop pair is a level on its own output. The partner samples it without a clock relation and
acts on it within its reaction time, which the interface reference gives with the slot window. It
needs no budget beyond that.

Rate
~~~~

A 48-bit word takes 8 tx clocks on the three pairs, so the link carries 15.0 M words/s (90 MB/s),
or 208.3 words per macroblock. A result record has 98 words in 4:2:0 and 109 words in 4:2:2, and a
link control record of 2 words goes out at most once every ``CONTROL_INTERVAL`` (2 µs at reset).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Load
     - 4:2:0
     - 4:2:2
   * - result records
     - 7.06 M words/s (98 x 72,000), 47.0 %
     - 7.85 M words/s (109 x 72,000), 52.3 %
   * - link control records, at most
     - 1.00 M words/s (2 words per 2 µs), 6.7 %
     - 1.00 M words/s, 6.7 %
   * - total
     - 8.06 M words/s, 53.7 %
     - 8.85 M words/s, 59.0 %
   * - left per macroblock for resends and idle words
     - 96.4 words
     - 85.4 words

The costs alone are 41.5 MB/s in 4:2:0 (288 costs of 2 bytes per macroblock) and 46.1 MB/s in 4:2:2
(320 costs), and the framed records 42.3 MB/s and 47.1 MB/s, against 90 MB/s. A resend costs its
record and the idle word before it, so the words left over cover 0.97 resent records per macroblock
in 4:2:0 and 0.78 in 4:2:2. The replay window of 5 records in 4:2:0 and 4 in 4:2:2 lasts 32.7 µs and
29.1 µs of sending ("Interface reference", section "Replay buffer"), against an acknowledgement that
comes within one forward control interval and one forward record, so the window never limits the
rate.

SDRAM
-----

The SDRAM runs at 100 MHz from the sdram clock. The controller's command, address, mask and write
data registers sit in the I/O cells, and the clock leaves through an ODDRX1F, inverted, so that the
SDRAM samples half a period after a launch. The budget and its assumed figures are in "SDRAM
controller and trace capture" ("Budget and plan"): 2.8 ns of output setup margin and 3.5 ns of
output hold margin, and a read capture window that needs a round trip between 3.3 ns and 8.6 ns
(assumed 5 ns). The round trip is not yet taken from a routed design.

Rate
~~~~

A trace unit is the result record as framed on the return link followed by an 8-word digest
record, 106 words (636 bytes) in 4:2:0 and 117 words (702 bytes) in 4:2:2 ("Interface reference",
section "Trace"). The SDRAM moves 400 MB/s at its peak, but every access opens a row for one burst
of 32 bytes, so the budget is kept in controller clocks. Capture bursts follow each other every 15
sdram clocks and read-back bursts every 17, as the unit testbench measured ("SDRAM controller and
trace capture", section "Bandwidth").

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Load
     - 4:2:0
     - 4:2:2
   * - capture, one unit per macroblock
     - 45.8 MB/s (636 x 72,000)
     - 50.5 MB/s (702 x 72,000)
   * - capture bursts of 15 clocks
     - 1.43 M/s, 21.5 %
     - 1.58 M/s, 23.7 %
   * - partial block, at most one per unit
     - 72,000/s, 1.1 %
     - 72,000/s, 1.1 %
   * - host read-back at 40 MB/s, bursts of 17 clocks
     - 1.25 M/s, 21.3 %
     - 1.25 M/s, 21.3 %
   * - refresh, 7 of every 700 clocks
     - 1.0 %
     - 1.0 %
   * - total
     - 85.8 MB/s, 44.9 % of the clocks
     - 90.5 MB/s, 47.1 % of the clocks
   * - 64 MiB ring filled by capture in
     - 1.47 s
     - 1.33 s

Capture has priority over read-back, and even a read at the bridge's full 60 MB/s takes only 31.9 %
of the clocks (57.7 % in all in 4:2:2), so capture never drops a unit because of a read.

USB FIFO bridge
---------------

The bridge chip drives the 60 MHz clock (``usb_clkout``, a PCLK pin) and the bridge logic runs on
it. The chip launches its outputs (data, RXF#, TXE#) after a rising clock edge and samples the
estimator's outputs (data, RD#, WR#, OE#) at a rising clock edge, so both directions have one period
of 16.67 ns less the clock insertion delay inside the device. On the output path the board delay is
counted twice, because the clock crosses the board to the estimator and the data cross back to the
chip, which samples them on its own edge.

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - Term
     - Value
     - Note
   * - period
     - 16.67 ns
     - 60 MHz
   * - bridge chip clock to output, maximum (A)
     - 7.2 ns
     - into the estimator
   * - board delay, each way (A)
     - 0.3 ns
     -
   * - clock pad to input register, and input register setup (A)
     - 3.0 ns
     - inside the device
   * - input margin
     - 6.2 ns
     -
   * - clock pad to output pad, through the output register (A)
     - 6.5 ns
     - inside the device
   * - bridge chip input setup (A)
     - 7.5 ns
     -
   * - output margin
     - 2.07 ns
     - 16.67 - 0.3 - 6.5 - 0.3 - 7.5, board delay counted twice
   * - bridge chip input hold (A)
     - 0 ns
     - met by the clock to output time

The inputs and outputs of the bridge are registered in the usb domain next to their pins, which
nextpnr times at 60 MHz inside the device (86.10 to 93.84 MHz on four seeds in the release run of
commit ad7472e, runs/release_signoff.md). The pad delays are not part of that figure, which is why
they are assumed above.

Rate
~~~~

The bridge moves one byte per usb clock, 60 MB/s, and the read-back port keeps that pace. The host
reads back at up to 40 MB/s, which is less than the capture rate of either format. The answer to a
trace read adds 2 bytes to up to 64 MiB, and register accesses are rare during a read, so neither is
counted.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 4:2:0
     - 4:2:2
   * - capture
     - 45.8 MB/s
     - 50.5 MB/s
   * - unread bytes with a continuous read at 40 MB/s, growth
     - 5.8 MB/s
     - 10.5 MB/s
   * - continuous read before capture laps it in the 64 MiB ring
     - 11.6 s
     - 6.4 s
   * - read-back of one captured second (72,000 units)
     - 1.14 s, done 0.14 s after the capture ends
     - 1.26 s, done 0.26 s after the capture ends

A captured second therefore reads back whole in either format when the read starts with the
capture. In a longer capture the read falls behind, and the host must check each piece against
``TRACE_POINTER`` by the rule of the "Interface reference" (section "Contention and ordering") and
accept that older units are overwritten.

Board clock and reset
---------------------

The 25 MHz oscillator feeds the PLL input directly and the board reset is synchronized in every
domain, so neither has a budget beyond the PLL's input jitter tolerance (A: met by a crystal
oscillator) and the reset synchronizers.
