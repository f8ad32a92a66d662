Interface reference
===================

The estimator has four external interfaces. The partner board sends candidates and chosen modes on a
forward link of two sides, and receives block costs and acknowledgements on the return link. An SDR
SDRAM holds the trace capture. The host reaches the register map and the capture through a 245-style
synchronous FIFO bridge to USB. This reference gives what is seen at each of them and in the register
map, and it is the reference for the RTL and for the top-level testbench. The function behind the
ports (coding, costs and commit) is given in the specification. Package pins, banks and termination
are given in the pin and bank plan and are not repeated here.

Ports
-----

Every port below has its package pins, bank and termination in the pin and bank plan. A port on an
LVDS pair is named once, and the plan gives both pins of the pair.

.. list-table::
   :header-rows: 1
   :widths: 26 8 6 12 12 36

   * - Port
     - Width
     - Dir
     - I/O standard
     - Clock
     - Use
   * - ``link_left_clock``
     - 1 pair
     - in
     - LVDS, 2.5 V
     - source
     - forwarded 240 MHz clock of the left side
   * - ``link_left_data``
     - 12 pairs
     - in
     - LVDS, 2.5 V
     - rx_left
     - left data, 480 Mb/s per pair (double data rate on the forwarded clock)
   * - ``link_right_clock``
     - 1 pair
     - in
     - LVDS, 2.5 V
     - source
     - forwarded 240 MHz clock of the right side
   * - ``link_right_data``
     - 12 pairs
     - in
     - LVDS, 2.5 V
     - rx_right
     - right data, 480 Mb/s per pair
   * - ``return_clock``
     - 1 pair
     - out
     - LVDS, 2.5 V
     - tx_90
     - forwarded 120 MHz clock, 90 degrees after the data, so its edges fall mid-bit
   * - ``return_data``
     - 3 pairs
     - out
     - LVDS, 2.5 V
     - tx
     - return data, 240 Mb/s per pair (double data rate)
   * - ``return_stop``
     - 1 pair
     - out
     - LVDS, 2.5 V
     - tx
     - stop, a flow control level
   * - ``sdram_clk``
     - 1
     - out
     - LVCMOS33
     - sdram
     - SDRAM clock, 100 MHz
   * - ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - 5
     - out
     - LVCMOS33
     - sdram
     - SDRAM command
   * - ``sdram_ba``
     - 2
     - out
     - LVCMOS33
     - sdram
     - bank address
   * - ``sdram_a``
     - 13
     - out
     - LVCMOS33
     - sdram
     - row and column address
   * - ``sdram_dqm``
     - 4
     - out
     - LVCMOS33
     - sdram
     - byte masks
   * - ``sdram_dq``
     - 32
     - inout
     - LVCMOS33
     - sdram
     - data
   * - ``usb_clkout``
     - 1
     - in
     - LVCMOS33
     - source
     - 60 MHz clock from the bridge chip, the usb domain clock
   * - ``usb_data``
     - 8
     - inout
     - LVCMOS33
     - usb
     - data in both directions
   * - ``usb_rxf_n``
     - 1
     - in
     - LVCMOS33
     - usb
     - low while the bridge holds a byte from the host
   * - ``usb_txe_n``
     - 1
     - in
     - LVCMOS33
     - usb
     - low while the bridge can take a byte for the host
   * - ``usb_rd_n``, ``usb_oe_n``
     - 2
     - out
     - LVCMOS33
     - usb
     - read strobe and bridge output enable
   * - ``usb_wr_n``
     - 1
     - out
     - LVCMOS33
     - usb
     - write strobe
   * - ``usb_siwu_n``
     - 1
     - out
     - LVCMOS33
     - usb
     - send-immediate request
   * - ``board_clock``
     - 1
     - in
     - LVCMOS33
     - source
     - 25 MHz oscillator, PLL reference
   * - ``board_reset_n``
     - 1
     - in
     - LVCMOS33
     - async
     - board reset, active low, resets every domain

.. list-table:: Clock domains
   :header-rows: 1
   :widths: 18 22 30 30

   * - Domain
     - Frequency
     - Source
     - Contents
   * - core
     - 50 MHz
     - PLL from ``board_clock``
     - dispatcher, lanes, commit, packer, registers, USB command parser, clock-loss detectors
   * - sdram
     - 100 MHz
     - same PLL
     - SDRAM controller, trace writer, read-back
   * - tx, tx_90
     - 120 MHz
     - same PLL (VCO 600 MHz)
     - return link, stop, link epoch
   * - rx_left, rx_right
     - 240 MHz edge, 120 MHz system
     - ``link_left_clock``, ``link_right_clock``
     - receivers up to the write side of their FIFOs
   * - usb
     - 60 MHz
     - ``usb_clkout``
     - bridge pins and the usb side of its FIFOs
   * - board
     - 25 MHz
     - ``board_clock``
     - stretching of the ``DOMAIN_RESET`` pulses

Each domain has its own reset, asserted asynchronously and released synchronously by the reset
controller. The controller holds every PLL domain in reset until the PLL locks, holds rx_left or
rx_right in reset while that side's forwarded clock is absent, and issues the host-requested resets
of the ``DOMAIN_RESET`` register as pulses of 4 µs.

Forward link
------------

Each side delivers one 48-bit word per clock of its 120 MHz system clock, 4 bits on each of its 12
pairs. The two sides are independent channels. Each has its own training, framing, sequence numbers
and replay, and the partner may send any record on either side.

Bit order
~~~~~~~~~

Pair p (``link_left_data[p]`` or ``link_right_data[p]``, p = 0 to 11) carries word bits 36+p, 24+p, 12+p and p
in that order. The word is therefore sent 12 bits at a time, most significant first:

=========  ============================
Bit time   Pairs 11 down to 0 carry bits
=========  ============================
0 (first)  47 down to 36
1          35 down to 24
2          23 down to 12
3 (last)   11 down to 0
=========  ============================

Each pair carries one bit per edge of the 240 MHz forwarded clock. The partner sends the clock
aligned to the data edges, and the receiver centers every pair with its own input delay.

Words and record types
~~~~~~~~~~~~~~~~~~~~~~

Between records the partner sends idle words (0x0A5A5A5A5A5A) or training words. A record is a
header word, its payload and a trailer word, sent back to back. The type is in bits [47:44] of the
header.

=====  ===================  =========  ===================================================
Type   Word or record       Sequenced  Words in all
=====  ===================  =========  ===================================================
0x0    idle word            no         1 (the exact value 0x0A5A5A5A5A5A)
0x1    candidate            yes        88, or 45 for candidate 22 to 25 with header bit [3] at 0
0x2    chosen modes         yes        4
0x3    frame start          yes        3
0x4    link control         no         2
0x5    restart              no         2
0xE    trailer              no         last word of every record
0xF    training word        no         1 (the exact values TA and TB below)
=====  ===================  =========  ===================================================

Types 0x6 to 0xD are reserved. A reserved type where a header is expected is a framing error.

Training
~~~~~~~~

There are two training words. TA = 0xFFFFFF000000 puts 1100 on every pair and TB = 0xFFF000000000
puts 1000 on every pair. A training block is TB followed by 15 TA, 16 words in all.

The partner sends training blocks back to back on a side from its own reset until it receives a
return link control record, and afterwards while the latest one shows that side in state 0. It stops
at a block boundary. The receiver trains all 12 pairs in parallel:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Step
     - Action
     - Ends
   * - 1 delay centering
     - Each pair steps its input delay through its 128 steps. At each step it lets 8 words settle
       and watches the next 64. A step is good when no bit of the pair differs from the same bit 16
       words earlier. The first 8 watched words are compared with words taken at the previous
       step, so the first step of a stable run counts as bad unless the previous step gave the
       same bits, and a pair needs 9 stable steps (about 225 ps) to pass. Step 0 is the exception,
       because the delay already sits there before the scan.
     - The delay is set to the middle of the longest run of good steps, the lower of the two middle
       steps for an even run and the earlier of two equal runs. Runs do not wrap from step 127 to
       step 0. Fails if the longest run is shorter than 8 steps. After the scan the pairs are
       moved back from step 127 to their centers one pair at a time, one step every two clocks.
   * - 2 bit alignment
     - Each pair slips its 4:1 gearbox by one bit at a time and watches 64 words at each position,
       after 8 words to settle.
     - When every watched nibble of the pair is 1100 or 1000, which on a training stream is 1100
       in 15 words of every 16. Fails after 4 positions.
   * - 3 deskew
     - Each pair is delayed by 0 to 3 words so that the 1000 nibbles of all pairs fall in one word.
     - Fails if the 1000 nibbles spread over more than 4 words.
   * - 4 check
     - 1,024 consecutive words must equal the training block on all 12 pairs.
     - Fails at the first differing word, and also when no TB word comes within the first 33
       words watched.

A failure counts a training failure and starts again at step 1. A side reports one of four states in
the return link control record and in ``STATUS``:

=====  ========  ==============================================================================
State  Name      Receiver
=====  ========  ==============================================================================
0      training  trains and accepts nothing
1      aligned   handles only restart records (table below) and link control records of the
                 current epoch
2      ready     restart record accepted, expects sequence 0, acknowledges and discards
                 sequenced records until it accepts a frame-start record
3      running   accepts records in sequence and passes them to the dispatcher
=====  ========  ==============================================================================

A side that trained after a reset of its rx domain, or during a restart, goes to state 1. A side
that retrained with its sequence state intact returns to the state it left, and in state 2 or 3 it
sends NAK(expected) at once so that the partner resends what training lost.

Record formats
~~~~~~~~~~~~~~

Candidate, chosen-modes and frame-start records share one header layout:

=======  ===========================================================================
Bits     Field
=======  ===========================================================================
[47:44]  type
[43:36]  sequence number, 8 bits, per side
[35:28]  macroblock serial number, 8 bits, wrapping
[27:16]  macroblock address, 12 bits (row times width plus column)
[15:11]  candidate number 0 to 25, sent as 0 and not checked in other types
[10]     first_in_slice
[9:4]    slice_qp
[3]      chroma format of the record, 0 for 4:2:0 and 1 for 4:2:2
[2:0]    reserved, 0
=======  ===========================================================================

The payload is made of 16-bit values, three to a word, the first in [47:32], the second in [31:16]
and the third in [15:0]. A partial last word is padded with zeros, which the receiver ignores.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Record
     - Payload words
     - Payload
   * - candidate 0 to 21
     - 86
     - 256 coefficients in the block and scan order of the specification, 16-bit two's complement
   * - candidate 22 to 25
     - 43 (header bit [3] at 0), 86 (at 1)
     - 128 coefficients (4:2:0) or 256 (4:2:2)
   * - chosen modes
     - 2
     - values v0 to v5 as defined in the specification, v0 in [47:32] of the first word
   * - frame start
     - 1
     - [47:32] frame number, [31:0] zero and not checked. The header carries the serial, address
       and slice fields of the frame's first macroblock, and candidate 0. A frame may begin at any
       address.

Link control record (forward, unsequenced). It carries the partner's acknowledgement of the return
link.

=======  ==================================================================
Bits     Field
=======  ==================================================================
[47:44]  0x4
[43:36]  acknowledged return sequence number (last received in order)
[35]     NAK flag
[34:27]  NAK sequence number (first missing)
[26:25]  epoch
[24:0]   0
=======  ==================================================================

Restart record (both links, unsequenced):

=======  ======================
Bits     Field
=======  ======================
[47:44]  0x5
[43:27]  0
[26:25]  epoch
[24:0]   0
=======  ======================

Trailer:

=======  ============================
Bits     Field
=======  ============================
[47:44]  0xE
[43:16]  0
[15:0]   CRC-16 of the record
=======  ============================

CRC-16
~~~~~~

The CRC has the polynomial x^16 + x^12 + x^5 + 1 (0x1021) and the initial value 0xFFFF, with no
reflection and no final XOR. It is computed over the header and payload words, bit 47 of each word
first, and it does not cover the trailer. This is the same as CRC-16/CCITT-FALSE over the six bytes
of each word, most significant byte first (the ASCII string "123456789" gives 0x29B1). The return
link uses the same CRC. The following records are test vectors:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Record
     - Words
   * - forward link control, ACK 5, no NAK, epoch 1
     - 0x405002000000 0xE00000009C5A
   * - restart, epoch 1
     - 0x500002000000 0xE000000093EC
   * - frame start, sequence 0, serial 0x40, address 0, first in slice, QP 26, frame 7
     - 0x3004000005A0 0x000700000000 0xE0000000662B
   * - the same frame start in 4:2:2
     - 0x3004000005A8 0x000700000000 0xE0000000F586
   * - chosen modes, sequence 9, serial 0x41, address 1, QP 26, values 0x0012, 0x1234, 0x5678, 0,
       0, 0 (a framing vector only, which the dispatcher would discard because Intra 16x16 uses no
       luma modes)
     - 0x2094100101A0 0x001212345678 0x000000000000 0xE0000000F8B6
   * - return link control, left ACK 0x12, right ACK 0x34 and NAK 0x35, epoch 2, states 3 and 2
     - 0x412001A4D6E0 0xE00000007C53

Framing
~~~~~~~

Where a header is expected, the receiver skips idle words and the words TA and TB, and starts a
record at types 0x1 to 0x5. Any other word there is a framing error. The header gives the length,
from its type and, for a candidate record of candidate 22 to 25, from its own bit [3].
``CONTROL.chroma_422`` plays no part in framing. The word at the trailer position must have type 0xE
and zeros in [43:16], or the record is a framing error and its CRC is not checked. A record whose
trailer is in place but whose CRC differs is a CRC error. A record with a good CRC but a candidate
number above 25 in a candidate record, or a nonzero bit in [2:0] of a candidate, chosen-modes or
frame-start header, is counted as a framing error. After a framing error the receiver hunts,
discarding words until an idle or training word, and expects a header in the word after it. The
partner therefore sends one idle word before the first record of each resend, after a NAK or a timer
expiry, and a link control record that falls due may go between it and the resend.

Reception follows the readout practice of "The Readout Driver for the ATLAS Muon Endcap Trigger and
its architecture and design language techniques" (section "Variable length data records in FIFOs").
Each side writes records into a data FIFO (512 entries of 144 bits) and pushes a control entry with
the record's type, length and epoch into a control FIFO (64 entries). At the start of a record the
receiver checks that the data FIFO has room for all entries of the record and the control FIFO for
one, against read pointers synchronized from the core. The control FIFO shows full at 63 entries
as seen from the write side, which keeps an entry for the commit of the record before. A record
without room writes nothing and is rejected at its trailer. Sequence number, slot window and CRC
are judged together at the trailer. The expected sequence number and the pending NAK then change,
and the control entry and the committed write pointer follow in the next rx clock, all before the
next record is judged. A rejected record rolls the data write
pointer back to the committed one, and so does a record cut by a framing error or by training.

Sequence numbers, acknowledgement and replay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each side keeps an 8-bit expected sequence number. A sequenced record whose framing and CRC are good
is classified by its sequence number s:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Condition
     - Outcome
   * - s = expected, within the slot window, FIFO room
     - accepted, expected advances by one
   * - s = expected, beyond the slot window or closed window (types 0x1 and 0x2 only), with or
       without FIFO room
     - rejected, counted as a slot window rejection
   * - s = expected, within the slot window, no room in either FIFO for the whole record
     - rejected, counted as a FIFO-full rejection
   * - (expected - s) mod 256 from 1 to 64
     - duplicate, dropped and counted, a link control record is requested so that the ACK is
       repeated
   * - any other s
     - sequence error

In state 2 a record that would be accepted is acknowledged, counted with the accepted records and
dropped unless it is a frame start, and the slot window is not checked. A rejected record, a
sequence error, a CRC error and a framing error all roll back. In state 2 or 3 the side then sends
NAK(expected) if no NAK is pending, and from then on a NAK is pending. This holds for a corrupt
record of any type, a restart record included. The NAK stops being pending when the expected record
is accepted, or acknowledged and dropped in state 2, or when a restart record is accepted. A record
that is rejected while a NAK is pending (beyond the window, no room, a gap or a CRC error) is
dropped without a further NAK, and the partner's replay timer brings it back. A NAK requests a link
control record. Link control and restart records are checked for framing and CRC but carry no
sequence number.

The return link control record carries, for each side, ACK = expected - 1 (cumulative) and the NAK
flag with the NAK number. For a side in state 0 or 1 these fields carry no information. Link control
records in both directions carry the cumulative ACK. A link control record carries, for each side,
the latest NAK raised since the previous control record, and counters 0x0205 and 0x0215 count the
NAKs raised. A control record sent when no NAK has been raised since the previous one carries the
ACK only. A control record is due ``CONTROL_INTERVAL`` (2 µs) after the previous one and goes out
at the next record boundary of the return link, and a NAK or duplicate makes one due at once.

The partner's sender follows these rules, which the testbench partner model implements:

* at most 64 unacknowledged records per side (the window, under half the sequence space)
* on NAK(k) for an unacknowledged k, it finishes the current record, sends an idle word and resends
  from k
* its replay timer (64 µs) restarts on a NAK and on an ACK that acknowledges new records, but not on
  a repeated ACK such as a periodic link control record that acknowledges nothing new, and when it
  expires with records unacknowledged the partner resends from the oldest of them, after an idle
  word
* an ACK outside the unacknowledged range and a NAK of an acknowledged or unsent number are ignored,
  and the ACK is applied before the NAK of the same control record
* control records of another epoch are ignored
* it sends a forward link control record on either side at least every 2 µs, at its next record
  boundary, and after the current record when it raises a NAK

Slot window
~~~~~~~~~~~

The dispatcher passes to both receivers the window serial W, the highest macroblock serial that has a
slot, as an 8-bit Gray code, and a window-open level. The macroblock buffer has four slots, and
serial n uses slot n mod 4, so W is the oldest serial not yet freed plus 3. W advances by at most one
per core clock, so the Gray code changes one bit at a time.

After a restart the window is closed until the dispatcher has taken the frame-start records of both
sides. It then opens with the serial number in their headers as the oldest slot, so W jumps to that
serial plus 3, and the window opens no earlier than 4 core clocks after that change of W. A
candidate or chosen-modes record that arrives earlier is rejected and NAKed like any record beyond
the window.

While ``CONTROL.run`` is 0, W moves one step per clock down to the newest serial that already has a
slot (or to the oldest serial minus 1 when none has), so begun macroblocks finish and no new one
opens. A record that a receiver accepted before W came down, and whose serial is newer than every
serial that has a slot, is held at the head of its FIFO from the first core clock in which the
dispatcher sees run at 0 until run returns. It is neither taken nor discarded, and the records
behind it on that side wait with it, as they would behind a record that the receiver rejects beyond
the window. A held record keeps ``STATUS.active`` at 1. A record of an older serial without a slot
still takes one while run is 0, because a newer macroblock that has a slot commits after it. Begun
macroblocks therefore finish while run is 0 as long as the partner sends no record on a side ahead
of a record of an older macroblock on that side.

A candidate or chosen-modes record with serial s is within the window when the window is open and
(W - s) mod 256 is below 128. Frame-start, link control and restart records are not checked against
the window. A record at the head of a receiver FIFO therefore always has a slot.

Stop
~~~~

Stop (``return_stop``) is a level. It is high while three or four slots are in use and low while two or fewer are
in use, where a slot is in use from the dispatcher's first write of a record of its serial until it is
freed. It is also held high while ``CONTROL.run`` is 0, while the core is in reset and while tx is in
reset. While stop is high the partner holds back only the first record of a new macroblock, which
for the first macroblock of a frame is its frame-start records. Resends, records of macroblocks it
has begun, link control and restart records are never held, so stop can never hold back the record
that would release it. The free slot at which stop rises covers one macroblock begun
within the partner's reaction time (assumed 1 µs) while the receiver FIFOs are nearly empty. With a
backlog in the FIFOs the dispatcher reaches a new serial late, so stop shows fewer slots in use than
the partner has begun. An unpaced partner can then begin a fifth macroblock, whose records are
rejected beyond the window and resent. Following "The Readout Driver for the ATLAS Muon
Endcap Trigger and its architecture and design language techniques" (section "ROD - required
functions"), stop is raised as seldom as possible, and frames at 25 % occupancy must never raise
it.

Frame-start markers
~~~~~~~~~~~~~~~~~~~

The partner sends one frame-start record on each side ahead of every record of that frame on that
side. On each side every record of a frame goes out before the next frame's frame-start record, and
the candidates of a macroblock go out before its chosen-modes record. Resends keep this order. Frame
numbers are 16 bits and increase by one per frame. Serial numbers continue from frame to frame.

The dispatcher holds each side at its marker until both sides show one, and it takes a frame-start
record only together with the other side's. Its frame context changes only there. With equal frame
numbers it passes both markers. With different numbers it discards records on the side with the older
frame (modular compare over 16 bits) up to that side's next marker. In normal running the markers
are a frame barrier, and after a restart they anchor the slot window. In normal running a frame
start whose serial is not one more than the last macroblock serial of the previous frame makes the
estimator restart the link.

Chroma format
~~~~~~~~~~~~~

The estimator codes every macroblock in the current format, ``CONTROL.chroma_422``. The partner
gives the format of each candidate, chosen-modes and frame-start record in header bit [3], and every
record of a frame must carry the current format. The return link gives the current format in bit [3]
of its restart and link control records, and the partner begins every frame in the format that the
latest of these records shows. The format changes only through a restart (Registers), so every
restart and link control record of one epoch shows the same format. The host therefore sets only
``CONTROL.chroma_422``, and a partner that reloads takes the format from the restart that follows.

A sequenced record whose bit [3] differs from the current format is accepted on the link like any
good record. It is acknowledged, counted with the accepted records and never NAKed, because its CRC
is good and a resend would carry the same header. The dispatcher reads it from the FIFO, discards
it, counts it in counter 0x0233 and sets ``FLAGS.format_mismatch``. Every later macroblock of the
frame depends on the commit of the record's macroblock, so the dispatcher then drops every
incomplete macroblock as at a restart (specification, Link behaviour and resets) and discards
records on both sides up to the frame-start records of a frame in the current format. The link does
not restart, so sequence numbers and the epoch run on, and complete macroblocks finish and return
their results. While the dispatcher waits, the slot window stays open and W follows the newest
serial that it discarded plus 3, so the partner can send the rest of its frame and reach the next
frame start. The frame-start records of the current format then anchor the window and the first
serial of the frame as after a restart, and their serial is not checked for a break. Every record
of the other format counts in 0x0233, and every other record discarded while the dispatcher waits
counts in 0x0232.

A candidate, chosen-modes or frame-start record whose slice_qp is above 51 is handled in the same
way, except that it counts in 0x0232 and sets ``FLAGS`` [14]. So is a chosen-modes record with a
value that the specification (Commit) does not allow: partition 3, an Intra 16x16 mode above 3 or a
nonzero one with another partition, a nonzero v0 [15:8] or v5, a luma mode above 8 for a block that
the partition uses, or a nonzero mode for a block that it does not use. Such a frame-start record
waits for the other side's frame-start record and is discarded together with it. While the
dispatcher waits, W follows the serial of the newest discarded record plus 3, and it starts from the
serial of the record that began the wait.

Restart handshake
~~~~~~~~~~~~~~~~~

A restart brings both forward sides and the return link to sequence number 0 together. The estimator
restarts on a reset of core, tx, rx_left or rx_right (the rx reset follows a partner reload), a
restart record from the partner with the next epoch, a frame-start serial break, a write of
``CONTROL.link_restart`` and an accepted change of ``CONTROL.chroma_422``.

The 2-bit epoch is kept in the tx domain, in a register that only the board reset and a loss of PLL
lock clear. It increments at every restart and is not cleared by a core or tx reset. Causes that
arrive before the estimator has sent a restart or link control record with the new epoch make one
restart. A cause that arrives after that is a new restart with the next epoch, even if the handshake
of the previous one has not ended, because the partner may already have adopted the previous epoch.
A tx reset is itself a restart, so the epoch is 1 after power-on.

1. The estimator increments the epoch and drops macroblocks as given in the chapter "Link behaviour
   and resets" of the specification. Each receiver that is not training goes to state 1, and a receiver that is
   training goes to state 1 when it finishes. The return link discards every unacknowledged result
   and sends a restart record with the new epoch. It repeats the restart record, followed by a link
   control record, at every control interval until the restart is confirmed, and fills the time
   between them with training blocks.
2. The partner adopts the epoch of any return restart or control record whose epoch differs from its
   own and ignores a restart record of its own epoch. A partner that has sent restart records of its
   epoch e + 1 ignores return restart and control records of epoch e until a record of a newer epoch
   arrives. After the return clock has been absent for
   1 µs it adopts the epoch of the next one, whatever it is. To
   adopt an epoch it abandons its current frame, clears its replay buffers and sets its forward
   sequence numbers and its expected return sequence number to 0. Between losing the return clock
   and adopting the next epoch it sends no link control or restart record. After it adopts an epoch,
   or sends a restart record of an epoch of its own, the partner takes no result record until it
   has received a restart or link control record of that epoch, because result records carry no
   epoch and results of the old one may still be on the wire. It begins its next frame in the
   chroma format of that record (Chroma format).
3. The partner sends a restart record with the epoch on each side that shows state 1 or higher, and
   repeats it every 2 µs until that side shows state 2 or 3. It also sends link control records with
   the new epoch.
4. A side in state 1 that accepts a restart record of the current epoch goes to state 2 with
   expected sequence 0.
5. The restart is confirmed when a restart record or a link control record of the current epoch
   arrives on either side after the return link has sent its restart record of that epoch. The
   first record of an epoch on the return link is always its restart record. The return link then
   sends results from sequence 0 and fills with idle words.
6. A return link control record shows a side in state 2 or 3 only once that side has accepted a
   restart record of the record's epoch, and in state 1 (0 while training) before. A return link
   control record of the new epoch that shows a side in state 2 or 3 confirms the restart on that
   side to the partner, whether its NAK flag for that side is set or not. The side's
   ACK field is then 255 and a NAK names sequence 0. A partner that reloads takes no side as
   confirmed until it has received a restart record. The partner sends sequenced records on a side
   only after that side is confirmed. Its first sequenced record on each side is the frame-start
   record, at sequence number 0, of a frame it has not begun, and it sends no record of the
   interrupted frame. A side in state 2 goes to state 3 when it accepts a frame-start record.
   The first macroblock of that frame must have first_in_slice set. The estimator does not check
   it: a first macroblock without it starts from whatever generation and neighbor flags the commit
   unit still holds, which after a core reset is none at all, and its costs are undefined.

A restart record from the partner is handled by its epoch field, with e the current epoch:

=============  =========================  =========================
Epoch field    State 1                    State 2 or 3
=============  =========================  =========================
e              state 2, expected 0        ignored
e + 1          partner request, restart   partner request, restart
e + 2, e + 3   ignored                    ignored
=============  =========================  =========================

A partner that restarts without stopping its forwarded clock takes e + 1 as its epoch, does step 2,
and sends restart records with e + 1, which the estimator takes as a request. Like any other cause,
a request joins a restart whose restart record has not yet been sent, and the partner then adopts
the epoch that the estimator announces.

Retraining
~~~~~~~~~~

A side in state 1, 2 or 3 retrains without host action on any of these:

* ``RETRAIN_FRAMING.count`` framing errors (default 4) within ``RETRAIN_FRAMING.window`` (default
  16 µs), the window timed from the first of them
* ``RETRAIN_CRC.count`` CRC errors (default 32, 0 disables) within ``RETRAIN_CRC.window`` (default
  256 µs)
* hunting for ``RETRAIN_HUNT`` (default 128 µs) without finding an idle or training word

Retraining keeps the side's expected sequence number and its FIFO contents, so it is not a restart.
The side reports state 0 until training ends.

Partner reload
~~~~~~~~~~~~~~

Each receiver divides its system clock by 16 in a divider that the rx reset does not touch. When a
detector in the core domain sees no edge of the divided clock for 1 µs (50 core clocks), it sets the
side's partner-loss flag and holds the side's rx domain in reset, which restarts the link. When edges
have been seen in each of 10 consecutive 1 µs intervals, the rx reset is released and the side
trains. The side is ready again well within the 1 ms allowed from clock return:

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Step
     - Time
     - Derivation
   * - clock qualification
     - 10 µs
     - 10 intervals of 1 µs
   * - rx reset release, gearbox start
     - 1 µs
     - bound
   * - training start
     - 0.4 µs
     - 48 words
   * - delay centering, scan
     - 76.8 µs
     - 128 steps of 72 words at 120 MHz
   * - delay centering, setting
     - 25.3 µs
     - 12 pairs in turn, 2 clocks per step back from step 127, centers at step 3 or above
   * - bit alignment
     - 2.4 µs
     - 4 positions of 72 words
   * - deskew
     - 0.3 µs
     - 2 blocks of 16 words
   * - check
     - 8.8 µs
     - 1,024 words after a search of up to 33
   * - state 1 reported
     - 2.1 µs
     - control interval plus one control record, no result records during a restart
   * - partner reaction
     - 10 µs
     - assumed
   * - restart record, state 2 reported
     - 2.2 µs
     - one restart record and one control interval
   * - total
     - 139.3 µs
     -

The total is a bound. With the pairs centered near step 64 the setting takes about 13 µs, and the
4:2:2 full-frame reload run measured the side ready 113.9 µs after clock return
(runs/release_speed_422.md). A failed training pass
costs at most 114 µs (steps 1 to 4), so seven failed passes still leave the side ready within
0.94 ms. The partner aligns to the return link from the training fill in parallel, within
its reaction time. Resumption waits for the partner's next frame.

The detector is reset with the core, so after a core reset a side whose clock is still absent
reports its clock present for 1 µs and then sets its partner-loss flag again.

Return link
-----------

The return link sends 48-bit words on three pairs at double data rate, 6 bits per tx clock, so a word
takes 8 tx clocks. Bit 47 is sent first:

==========================  ===========  ===========  ===========
tx clock k of the word      pair 2       pair 1       pair 0
==========================  ===========  ===========  ===========
rising edge half            47 - 6k      46 - 6k      45 - 6k
falling edge half           44 - 6k      43 - 6k      42 - 6k
==========================  ===========  ===========  ===========

The forwarded clock is tx_90, so each of its edges falls in the middle of the bit launched on the
matching tx edge. Records follow one another without a gap. When nothing is due the link sends idle
words. One idle word goes before the first record of each resend, after a NAK or a timer expiry,
and a link control record that falls due may go between it and the resend. During a restart,
until it is confirmed, training blocks fill every gap, and the restart and link control records go
out between two blocks. The partner finds the word boundary at the rising edge that begins TA and TB
(the words start with 24 and 12 ones after at least 24 zeros). Framing, CRC, sequence numbers, ACK,
NAK and the window follow the forward link, with the partner as receiver. The stop pair is driven
from a tx register with the level given under Stop, and changes only when that level changes.

Records
~~~~~~~

Result record header (type 0x1):

=======  ==================================================
Bits     Field
=======  ==================================================
[47:44]  0x1
[43:36]  sequence number
[35:28]  macroblock serial number
[27:16]  macroblock address
[15]     saturation, set if any block cost saturated
[14:4]   0
[3]      chroma format, 0 for 4:2:0 and 1 for 4:2:2
[2:0]    0
=======  ==================================================

The payload has one 16-bit cost (1/16 bit, rounded down and saturated) per block, three to a word,
the first in [47:32], in candidate order 0 to 25 and coding order within a candidate. The cost of
block b of candidate c is value number offset(c) + b:

=================  ============  ==================  =====================  ======================
Candidates         Blocks each   offset(c), 4:2:0    offset(c), 4:2:2       Value numbers
=================  ============  ==================  =====================  ======================
0 to 8             16            16c                 16c                    0 to 143
9 to 17            4             144 + 4(c-9)        144 + 4(c-9)           144 to 179
18 to 21           17            180 + 17(c-18)      180 + 17(c-18)         180 to 247
22 to 25           10 or 18      248 + 10(c-22)      248 + 18(c-22)         248 to 287 or 319
=================  ============  ==================  =====================  ======================

Value i is in payload word i / 3 (counting from 0 after the header), in [47:32], [31:16] or [15:0]
for i mod 3 = 0, 1 or 2. A 4:2:0 record has 288 costs in 96 payload words, 98 words in all. A 4:2:2
record has 320 costs in 107 words, the last padded with zero, 109 words in all. The return link and
the partner take the length of each result record from its own bit [3]. A result is sent only for a
macroblock whose every block cost is final, and a dropped macroblock sends none.

Link control record (type 0x4, unsequenced):

=======  ===================================================================
Bits     Field
=======  ===================================================================
[47:44]  0x4
[43:36]  left ACK (expected - 1)
[35]     left NAK flag
[34:27]  left NAK sequence number
[26:19]  right ACK
[18]     right NAK flag
[17:10]  right NAK sequence number
[9:8]    epoch
[7:6]    left training state
[5:4]    right training state
[3]      chroma format, 0 for 4:2:0 and 1 for 4:2:2
[2:0]    0
=======  ===================================================================

The restart record has the forward layout, with the current chroma format in bit [3].

Replay buffer
~~~~~~~~~~~~~

Result records reach the return link through the result FIFO (512 words). Every word in it carries
the epoch in which the packer wrote it, and a record of another epoch is read out and discarded. The
replay buffer holds 512 words, so up to 5 records of 98 words or 4 of 109. A result record is taken
from the result FIFO only when it is whole there and fits whole in the replay buffer, so at most 5
records (4 in 4:2:2) are unacknowledged. Records of the two formats never share the buffer, because
a format change is refused while a result is held in it or in the result FIFO. This is the
window of the return link. It covers 3,920 tx clocks (32.7 µs) of sending, or 29.1 µs in 4:2:2,
against an acknowledgement that follows within one forward control interval (2 µs) and one forward
record.

A record leaves the buffer when it is acknowledged. On NAK(k) for an unacknowledged k the link
finishes the current record, sends an idle word and resends from k. The replay timer
(``REPLAY_TIMEOUT``, 64 µs) runs while any record is unacknowledged and is held at zero during a
restart. It restarts on an ACK that acknowledges new records, on a NAK that starts a resend and on
its own expiry. On expiry the link resends from the oldest unacknowledged record after an idle word. At a record boundary a due link control record goes first, then a
resend, then a new result. Records are never cut.

Trace
-----

Trace capture writes one trace unit per macroblock, in serial order, for every macroblock that is
committed and produces a result. A unit is the result record exactly as framed on the return link,
format bit included, but with sequence number 0 (its CRC computed with that header), followed by a
digest record of 8 words. A unit is 106 words (636 bytes) in 4:2:0 and 117 words (702 bytes) in
4:2:2.

=======  ===========================================================================================
Word     Digest record
=======  ===========================================================================================
0        [47:44] 0xD, [43:36] 0, [35:28] serial, [27:16] address, [15:0] frame number
1        [47:40] v0 bits [7:0] (partition and chroma mode), [39:0] stored flags of the macroblock in
         the packed layout of the specification, zero above its highest field
2        [47:16] CRC-32 of S(n), 237 bytes in dense order, each {0, valMPS, sigma}, [15:0] trace units
         dropped since the previous digest, saturating
3        [47:32] v1, [31:16] v2, [15:0] v3
4        [47:32] v4, [31:0] 0
5 to 7   0
=======  ===========================================================================================

Capture region
~~~~~~~~~~~~~~

Units are written back to back as a byte stream, each 48-bit word as 6 bytes, most significant byte
first, into a ring that starts at SDRAM byte 0. The ring is 64 MiB (the whole SDRAM) unless
``TRACE_RING`` makes it smaller, and the stream wraps to offset 0 in the middle of a unit if it must.
Byte k of the ring is in 32-bit SDRAM word k / 4, bits [31 - 8(k mod 4) : 24 - 8(k mod 4)]. SDRAM word
w is at column w[8:0], bank w[10:9] and row w[23:11]. ``TRACE_POINTER`` gives the offset just after the
last unit written completely to the SDRAM and counts wraps, so the host can tell written bytes from
stale ones.

Trace tap
~~~~~~~~~

The tap never stalls the core. A result record and the digest record that follows it are kept or
dropped together. When the first word of a result arrives and ``CONTROL.trace_enable`` is 1, the tap
checks that the trace FIFO (2,048 words) has room for the whole unit. If it has, the unit is written
whole. Otherwise the result and its digest are dropped, the dropped-units counter and the drop count
of the next digest increment, and ``FLAGS.trace_drop`` is set. The tap writes and counts nothing
while trace is disabled. Capture therefore changes nothing that the estimator computes or when it
computes it. Results that the return link discards at a restart are still traced.

Results and digests reach the tap through a merge that pairs them by serial. A result that finds the
merge's result buffer full is dropped with its digest. Such a drop is counted and flagged as above
whether trace is enabled or not, and it is not in the drop count of any digest. A digest that finds
the merge's digest buffer full is dropped with its result, and that drop is counted and flagged in
the same way. A drop is counted when its record is refused, so a record whose partner never comes is
counted too. The two buffers never both hold waiting records, so a result and its own digest are
never both refused. Drops that fall in one core clock are counted in successive clocks. At a restart
the merge discards, uncounted, every result and digest of a dropped macroblock (serial at or after
the restart serial, modulo 256 within 128) that it holds or is receiving in the clock of the
restart. Neither the commit unit nor the result packer begins a digest or a result of a dropped
macroblock after that clock (specification, Restart), so no trace unit of a dropped macroblock
reaches the tap. A result whose digest never comes for another reason is discarded once the digest
queue holds a newer serial, and a digest without a result likewise.

USB byte protocol
-----------------

The bridge is read while ``usb_rxf_n`` is low. The estimator drives ``usb_oe_n`` low for one clock
and then ``usb_rd_n`` low, and takes a byte at every rising edge of ``usb_clkout`` at which both
``usb_rxf_n`` and ``usb_rd_n`` are low. It writes a byte at every rising edge at which ``usb_wr_n``
and ``usb_txe_n`` are both low. It drives ``usb_data`` only while ``usb_oe_n`` is high, with one idle
clock between reading and writing. ``usb_siwu_n`` is pulsed low for one clock after the last byte of
each response so that the bridge sends it at once.

Commands are executed one at a time in arrival order and each is answered in full before the next
starts. Multi-byte fields are big-endian. A response starts with the command byte plus 0x80.

.. list-table::
   :header-rows: 1
   :widths: 14 38 48

   * - Command
     - Host sends
     - Estimator answers
   * - 0x00 no operation
     - ``00``
     - nothing
   * - 0x01 register write
     - ``01 A1 A0 D3 D2 D1 D0``
     - ``81 S``
   * - 0x02 register read
     - ``02 A1 A0``
     - ``82 S D3 D2 D1 D0`` (data 0 unless S is 0x00)
   * - 0x03 burst write
     - ``03 A1 A0 N2 N1 N0`` then N words of 4 bytes, all to address A
     - ``83 S W2 W1 W0`` with W the number of words written
   * - 0x04 trace read
     - ``04 O3 O2 O1 O0 N3 N2 N1 N0``, N bytes from ring offset O
     - ``84``, then N bytes, then ``S``
   * - 0x05 status
     - ``05``
     - ``85 00`` then ``STATUS`` and ``FLAGS`` as 4 bytes each

=========  =====================================================================================
Status S   Meaning
=========  =====================================================================================
0x00       done
0x01       refused by the register map (for example a table loader write while the
           estimator codes, or run set without a valid table)
0x02       no such register, read-only register written, or value out of range, nothing written.
           Such a write is not a refused write, and it is neither counted in 0x0240 nor flagged.
0x05       trace read incomplete: the sdram domain was reset while a piece was read, and the
           missing bytes were sent as 0x00
=========  =====================================================================================

An unknown command byte is answered with ``FF`` and the byte itself and is otherwise dropped. A
burst to ``TABLE_ADDRESS``, ``TABLE_LENGTH`` or ``TABLE_DATA`` is accepted or refused as a whole
when its header arrives. A burst to any other register is checked word by word like single writes.
S is then the status of the first word that failed (0x00 when none failed), and W counts the words
written. The data bytes of a burst are consumed in every case. The trace offset is taken modulo the
ring size and the read wraps at the end of the ring. N may be up to 2^26. A larger N is answered
with ``84 02``. The bridge passes a read to the trace capture in pieces of at most 2^25 bytes,
since the capture takes a 26-bit length, and the answer carries the bytes of all pieces in order.
Trace data comes from the read-back FIFO (2,048 words of 32 bits) and pauses rather than fills when
the SDRAM falls behind.

A reset of core or usb empties both USB FIFOs. After it the bridge reads and drops every byte that
the bridge chip offers until it has offered none for 256 usb clocks (4.3 µs), so the rest of a
command that the reset cut is never parsed as a command. The host therefore waits for the reset
(4 µs for ``DOMAIN_RESET``) and then 4.3 µs with nothing sent before it sends its next command. A
byte sent earlier is dropped and starts the wait again. Answers that were in flight when the reset
came are lost, so the host discards any bytes that arrive in that time.

Registers
---------

Registers are 32 bits wide at 16-bit word addresses and live in the core domain. Unlisted addresses
read 0 and answer status 0x02. Access types are RO (read only), RW, W1C (read, write 1 to clear), WO
(write only, reads 0) and SC (write 1 for a one-clock pulse, reads 0). A core reset restores every
register to its reset value except ``CONTROL.chroma_422``, which keeps its value, as the link epoch
does, and is cleared only by the board reset (``board_reset_n``), not by a loss of PLL lock. Bits above a register's fields
are ignored on write and read as 0. Each field of a write is checked against the state before the
write. A write that leaves a guarded field unchanged is accepted and has no effect on it. A refused
write changes nothing, sets ``FLAGS.write_refused`` (``FLAGS.run_refused`` for run), counts in the
refused-writes counter and is answered with status 0x01.

Identification and control
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 9 20 7 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x47434142
     - "GCAB"
   * - 0x0001
     - ``VERSION``
     - RO
     - 0x00020000
     - [31:16] release, [15:0] revision
   * - 0x0002
     - ``CAPABILITY``
     - RO
     - 0x50010410
     - [4:0] lanes (16), [10:8] slots (4), [16] 4:2:2 supported (1), [30:24] largest frame width
       (80)
   * - 0x0010
     - ``CONTROL``
     - RW, SC
     - 0
     - [0] run, [1] trace_enable, [2] counter_clear (SC), [3] chroma_422 (0 for 4:2:0, 1 for
       4:2:2), [4] link_restart (SC). Setting run while ``TABLE_STATUS.valid`` is 0 is refused and
       sets ``FLAGS.run_refused``. A change of chroma_422 is refused while ``STATUS.active`` is 1
       or a result record is held in the result FIFO or the replay buffer. An accepted change
       starts a link restart, as link_restart does, 4 core clocks after the write, so that the new
       format has reached the return link before its first restart record. The new format applies
       from the first frame start after the restart. Every write also writes run,
       trace_enable and chroma_422, so a write that pulses counter_clear or link_restart carries
       their current values.
   * - 0x0011
     - ``STATUS``
     - RO
     - see fields
     - [0] active (run is 1, or a slot is in use, or a record is held at the head of either receiver
       FIFO, that is a control entry that the dispatcher sees and has not yet taken or discarded, or
       a lane, the commit or the packer is busy), [1] table valid, [2] stop, [3] restart confirmed,
       [5:4] left state, [7:6] right state, [9:8] epoch, [10] left clock present, [11] right clock
       present, [12] SDRAM ready. At reset [0], [1] and [3] are 0 and [2] is 1, and the other fields
       are live copies from other domains. A side's state is taken into the core only when two
       successive core samples agree, so a read shows the old or the new state, never a mix of
       their bits.
   * - 0x0012
     - ``FLAGS``
     - W1C
     - 0
     - sticky, 16 bits: [0] left partner loss, [1] right partner loss, [2] link restart, [3]
       macroblock dropped, [4] results discarded, [5] left retrain, [6] right retrain, [7] left
       training failure, [8] right training failure, [9] trace drop, [10] trace restarted, [11]
       write_refused, [12] run_refused, [13] unknown USB command, [14] dispatcher discard, [15]
       format_mismatch (a record of the other chroma format). A core reset is itself a restart,
       so [2] is set soon after its release. After the board reset or a loss of PLL lock, [10] may
       be set.
   * - 0x0013
     - ``DOMAIN_RESET``
     - WO
     - 0
     - a 1 resets that domain for 4 µs: [0] core, [1] tx, [2] sdram, [3] usb, [4] rx_left, [5]
       rx_right. The answer to a write that resets core or usb can be lost.
   * - 0x0014
     - ``FRAME_WIDTH``
     - RW
     - 80
     - [6:0] macroblocks per row, 1 to 80, a change refused while active

Link settings
~~~~~~~~~~~~~

These are quasi-static. A new value takes effect within 1 µs. The timers that they set count a
free-running 1 µs tick, so a setting of n µs ends between n - 1 and n µs after its start.

.. list-table::
   :header-rows: 1
   :widths: 9 20 7 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0018
     - ``REPLAY_TIMEOUT``
     - RW
     - 64
     - [15:0] return link replay timer in µs, 1 to 65,535
   * - 0x0019
     - ``CONTROL_INTERVAL``
     - RW
     - 2
     - [7:0] return link control record interval in µs, 1 to 255
   * - 0x001A
     - ``RETRAIN_FRAMING``
     - RW
     - 0x001004
     - [7:0] count, 1 to 255, [23:8] window in µs, 0 meaning 65,536
   * - 0x001B
     - ``RETRAIN_CRC``
     - RW
     - 0x010020
     - [7:0] count, 0 disables, [23:8] window in µs, 0 meaning 65,536
   * - 0x001C
     - ``RETRAIN_HUNT``
     - RW
     - 128
     - [15:0] longest hunt in µs, 1 to 65,535

Table loader
~~~~~~~~~~~~

The table file is text. Lines starting with '#' are comments, and every other line is one 32-bit word
in 8 hex digits. Word 0 is the magic 0x47435442 ("GCTB"), word 1 the version 0x00000001 and word 2
the number of data words, 12,452. The data words follow: 64 transition words ([13:8] next_mps, [5:0]
next_lps), 64 cost words ([27:16] cost_lps, [11:0] cost_mps), and 52 x 237 initialization words, QP
major and dense context minor, [6:0] {valMPS, sigma}. The last word is the CRC-32 (IEEE 802.3, as
zlib computes it) of the data words, each taken as 4 bytes big-endian.

To load, the host checks the magic and version, writes 0 to ``TABLE_ADDRESS``, writes word 2 to
``TABLE_LENGTH``, and burst-writes the data words and the CRC word to ``TABLE_DATA``. Data word i
goes to table index i (0 to 63 transitions, 64 to 127 costs, 128 + 237 QP + c initialization). When
the word at index ``TABLE_LENGTH`` arrives, the loader compares it with its CRC-32 and sets
``TABLE_STATUS.valid`` if the CRC matches and the length is 12,452.

.. list-table::
   :header-rows: 1
   :widths: 9 20 7 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0020
     - ``TABLE_ADDRESS``
     - RW
     - 0
     - [13:0] index of the next data word. Writing 0 clears ``TABLE_STATUS`` and ``TABLE_WORDS`` and
       restarts the CRC. Refused while the estimator codes (Contention and ordering).
   * - 0x0021
     - ``TABLE_LENGTH``
     - RW
     - 0
     - [13:0] data words announced by the file. Refused while the estimator codes.
   * - 0x0022
     - ``TABLE_DATA``
     - WO
     - 0
     - port: each write stores a word at ``TABLE_ADDRESS``, which then increments, and clears valid.
       Refused while the estimator codes. A word beyond index ``TABLE_LENGTH`` is not stored, leaves
       ``TABLE_ADDRESS`` as it is and sets ``count_error``. It answers status 0x00 and counts in W
       of a burst, but not in ``TABLE_WORDS``.
   * - 0x0023
     - ``TABLE_STATUS``
     - RO
     - 0
     - [0] valid, [1] crc_error, [2] count_error (length not 12,452 or words beyond it), [3]
       loading (words written, not yet checked), [4] refused (a loader write was refused since the
       last accepted write of 0 to ``TABLE_ADDRESS``)
   * - 0x0024
     - ``TABLE_WORDS``
     - RO
     - 0
     - words written since ``TABLE_ADDRESS`` was last set to 0
   * - 0x0025
     - ``TABLE_CRC``
     - RO
     - 0xFFFFFFFF
     - running CRC-32 register of the data words written so far (before its final inversion)

Trace registers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 9 20 7 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0030
     - ``TRACE_POINTER``
     - RO
     - 0
     - [25:0] ring offset after the last unit written completely, [31:26] wraps (modulo 64). Kept in
       the sdram domain and passed to the core at unit ends, so it is read whole. Reset by an sdram
       reset, not by a core reset.
   * - 0x0031
     - ``TRACE_RING``
     - RW
     - 26
     - [4:0] ring size as log2 of bytes, 12 to 26. A change is refused while trace is enabled or
       the trace FIFO is not empty. A new size restarts the ring at offset 0 with wrap count 0 and
       sets ``FLAGS.trace_restarted``.

FIFO occupancy
~~~~~~~~~~~~~~

As in "The Readout Driver for the ATLAS Muon Endcap Trigger and its architecture and design language
techniques" (section "Embedded FIFOs"), every FIFO occupancy is readable to one entry. Each register
is RO with reset 0, [15:0] the occupancy and [31:16] the largest occupancy since the last counter
clear. A FIFO with a core-side port is measured from its core-side pointer and the synchronized other
pointer. The replay buffer has no core-side port and is measured from its Gray pointers synchronized
into the core domain. The read-back FIFO is measured on its sdram side and its level reaches the
core with the trace status, which is renewed every few sdram clocks. Its level does not count the
word held in the FIFO's output register, so with the host stalled it reads one word short. A value can lag by 3 clocks of
each side. The result FIFO counts a word until the return link takes it, including the four words
read ahead from its block RAM. A lane input FIFO is counted in a register in the lane, and the
levels of each group of four lanes pass one more register on their way to the register block, so a
lane level lags by one core clock.

=========  ==============================  ===================================
Address    FIFO                            Depth
=========  ==============================  ===================================
0x0100     left data FIFO                  512 entries of 144 bits
0x0101     left control FIFO               64 entries
0x0102     right data FIFO                 512 entries of 144 bits
0x0103     right control FIFO              64 entries
0x0104     result FIFO                     512 words of 51 bits
0x0105     replay buffer                   512 words of 48 bits
0x0106     replay buffer records           5 records, 4 in 4:2:2
0x0107     trace FIFO                      2,048 words of 49 bits
0x0108     read-back FIFO                  2,048 words of 32 bits
0x0109     USB receive FIFO                2,048 bytes
0x010A     USB transmit FIFO               2,048 entries of 10 bits
0x010B     macroblock slots in use         4 slots
0x0110+l   input FIFO of lane l (0 to 15)  17 coefficients
=========  ==============================  ===================================

Counters
~~~~~~~~

Counters are 32 bits, RO, reset 0 and saturating. They live in the core domain and are cleared by a
core reset or ``CONTROL.counter_clear``. Events in another domain reach them through a 4-bit Gray
event count sampled every core clock, so a counter lags its events by at most 4 core clocks. A
register read sampled 4 core clocks or more after an event includes it. The receivers and the
return link keep their event counts through a reset of their own domain, so no event is lost around
it. Error
counters are readable as in "Optical Multiplexer Board 6U Prototype" (section 3.2.2).

=========  =======================================================================================
Address    Counter
=========  =======================================================================================
0x0200     left: sequenced records accepted, and those acknowledged and dropped in state 2
0x0201     left: CRC errors
0x0202     left: framing errors
0x0203     left: sequence errors
0x0204     left: records rejected for the slot window, NAKed or not
0x0205     left: NAKs raised
0x0206     left: duplicates
0x0207     left: retrains
0x0208     left: restarts (restart records accepted in state 1)
0x0209     left: FIFO-full rejections
0x020A     left: training failures
0x0210     right: the same counters at 0x0210 to 0x021A
0x0220     return: result records sent (first sending only)
0x0221     return: records resent
0x0222     return: NAKs received
0x0223     return: timer expiries
0x0224     return: results discarded at a restart, from the replay buffer and the result FIFO, and
           the results of macroblocks kept at a restart, which are never queued
0x0225     return: link control records sent
0x0226     return: link restarts (epoch changes)
0x0228     stop: rises caused by slots
0x0229     stop: core clocks high because of slots
0x0230     macroblocks completed (result produced)
0x0231     macroblocks dropped
0x0232     records discarded by the dispatcher (no slot, slot being dropped, header differing from
           the first record of its macroblock, repeated candidate, older frame, old epoch), records
           of the other format excepted
0x0233     records of the other chroma format, all discarded by the dispatcher
0x0238     trace units written
0x0239     trace units dropped
0x0240     refused writes (table loader, configuration and run)
=========  =======================================================================================

Contention and ordering
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests that meet
     - Outcome
   * - Table write while running
     - Refused while the estimator codes: run is 1 or a unit is busy in the clock of the write.
       A record held at the head of a receiver FIFO keeps ``STATUS.active`` at 1 but does not lock
       the loader, because no record is coded before run is set and such a record can arrive in any
       clock, in the middle of a burst. No table memory or loader register changes,
       ``FLAGS.write_refused`` is set, each word counts as a refused write, and the USB answer has
       status 0x01. Register accesses are serialized by the command stream, so a
       burst cannot overlap a change of run, and a burst to the table loader is decided as a whole
       at its header.
   * - Host trace read during capture
     - Capture has priority. Refresh goes first, then a waiting capture burst, then a read-back
       burst, each of 8 words. A burst is never cut, so capture waits at most for one read-back
       burst (17 sdram clocks) and one refresh, and never drops a unit because of a read. Read-back
       takes the bursts that capture leaves. Capture never waits for the host and overwrites the
       oldest bytes when it laps. Each 32-byte burst block is written as soon as it is full, or
       partly filled once the trace FIFO has been idle for 64 sdram clocks, and ``TRACE_POINTER``
       moves only when the block that holds the end of a unit has been written. Up to one unit and
       one block beyond ``TRACE_POINTER`` can therefore already be new, and the bytes after them are
       stale, from the previous lap or from power-up. Bursts never overlap, but the two halfwords of
       a 32-bit word can be written by different bursts, so a word near ``TRACE_POINTER`` can be
       read half old and half new. With P0 and P1 the absolute positions (wraps x ring size +
       offset) read before and after, a read of absolute bytes [a, a+N) is intact when a + N is at
       most P0 and a is at least P1 minus the ring size plus 668 bytes in 4:2:0 (a 636-byte unit
       and a 32-byte block) or 734 bytes in 4:2:2 (702 and 32).
   * - Two receivers and one macroblock slot
     - Receivers never write the macroblock buffer. The dispatcher is its only writer, and it drains
       the two receiver FIFOs concurrently. Each side has a header stage, which holds the record at
       the head of its FIFO until the dispatcher decides on it, and a data stage, which reads up to
       one 144-bit entry (9 coefficients) per clock, puts the coefficients in bank order and
       assembles rows of 16 in two row buffers. The dispatcher decides on one head every 4 clocks.
       Records of an older epoch are discarded first, frame-start markers are taken in pairs, and
       other records are taken from the two sides in turn when both have one. A side decides on its
       next record while its data stage still writes the rows of the one before, and its data stage
       starts on the next record once the last row is written and the record end has been taken. The
       words of a marker or a discarded record are read at one entry per clock while the data stage
       is not reading. Rows of the two sides share port A, one row write per clock, in turn when
       both have a row ready (next row). Record ends are taken one per clock, the left side first.
       Every candidate of a slot has its own rows (specification, Chroma format), so records for one
       slot never share a row. A candidate record of a candidate that was taken before (written,
       being written, or accepted and waiting in a side) and a chosen-modes record of a slot that
       has taken one are discarded and counted, so the first copy wins. A record whose address,
       first_in_slice or slice_qp differs from the first record taken for its serial, or whose slot
       is being dropped, is also discarded and counted.
   * - Commit read and dispatcher write on port A of a bank
     - Port A runs a fixed 16-clock rotation. Clocks 0 and 8 belong to the commit, whose luma and
       chroma engines take turns at them when both read, and the dispatcher has the other 14 clocks
       and any commit clock that no read uses. When both engines read, each gets one row in 16
       clocks, which is one coefficient per clock. The drain rate that this leaves the dispatcher is
       derived in the specification (Rates). The commit reads only candidates whose arrival bits are
       set, and those rows are not written again until the slot is freed, so a read and a write
       never meet on one row.
   * - Lane read on port B and dispatcher write on port A of one bank
     - A lane starts a candidate only after its arrival bit is set, and a slot is written again only
       after it has been freed, so a lane never reads a row that the dispatcher is writing.
   * - Lane read and broadcast write to one generation copy
     - Copy g holds the generation of serials with serial mod 2 = g. The broadcast of G(n+1)
       overwrites the copy of G(n-1) only after every candidate of n-1 has finished loading its start
       state and neighbor terms from it or has been dropped. Until then the broadcast waits, so a lane
       never reads a copy while it is written.
   * - Counter clear while counting
     - The clear acts one clock after the write. Events seen in the clock of the write and in the
       clock after it are not counted. Later events are counted after the clear, including events
       of other domains that were still in the Gray event counts at the write. Largest occupancies
       are cleared with the counters.
   * - Flag set and W1C clear in one clock
     - The set wins, so the flag stays 1 and the event is not lost.
   * - Register read of a counter fed from another domain
     - The counter is held in the core domain and copied in one core clock, so the read is a
       snapshot and never torn. It may miss the events of the last 4 core clocks.
   * - Stop rising while a macroblock is half sent
     - The macroblock has a slot, so the partner finishes it. Its remaining records, resends and
       control records pass. Only the next macroblock waits.
   * - NAK and ACK for the same sequence number
     - The ACK is applied first. A NAK of an acknowledged or unsent number is ignored. A NAK of an
       unacknowledged number makes the sender resend from it after the current record, even if a
       resend from it is already running. ACKs from the two sides are cumulative and an older one is
       ignored.
   * - Link control record waiting behind a result record
     - Records are never cut. A control record waits at most for one result record, 784 tx clocks
       (6.5 µs) in 4:2:0 and 872 (7.3 µs) in 4:2:2, and then takes 16 tx clocks. The gap between
       control records is therefore at most ``CONTROL_INTERVAL`` plus 7.3 µs, well inside the
       partner's 64 µs timer.
   * - Two lanes free, or several candidates ready
     - The order is free. The oldest ready candidate goes to the lowest-numbered idle lane, else to the
       lowest-numbered lane in the last four rows of its only candidate, else to the lowest-numbered
       lane that can take a start. Costs do not depend on the lane, and the packer orders results by
       serial.
   * - Cost of a macroblock whose slot still holds an unsent result record
     - The packer releases a slot in serial order as soon as the last cost of its macroblock is
       stored, and the dispatcher frees it once its commit is also done. The record keeps its header
       and its rows of the result buffer until emission has read them, and a cost for that slot waits
       at its lane until then. Records leave in serial order and match the model either way.
   * - Frame-start markers of different frames
     - The side with the older frame discards to its next marker. The other side holds at its marker.
   * - Restart while a commit or broadcast waits on a dropped macroblock
     - Dropping a macroblock cancels its partial result and releases every wait on it. A lane cannot
       abandon a candidate, so a candidate of it that a lane has started is fed to its end from the
       slot and its costs are discarded. The slot is freed after the last such read. The commit
       engines cannot abandon a macroblock either. A commit of it that they have taken reads the
       slot to its end and is discarded, and the slot is freed after its last read as well. It
       queues no broadcast after the restart, reports no commit to the dispatcher and leaves no
       digest. The commit unit takes the first slice and the first commit of the new epoch only
       after the engines are idle. A broadcast that was already streaming at the restart completes,
       but it is not announced to the dispatcher if its serial is dropped. The slot of a macroblock
       that was announced is freed only after the broadcast interlock has passed its serial,
       because its generation may have been broadcast and only the interlock releases that copy.
   * - Run cleared with macroblocks in flight
     - Stop rises, no new slot is assigned, and the begun macroblocks finish. A record that would
       open a new slot waits at the head of its FIFO (Slot window) and keeps ``STATUS.active`` set.
       ``STATUS.active`` falls when the last result has entered the result FIFO and no record is
       held.
   * - Format change against held records
     - A write that changes ``CONTROL.chroma_422`` while a record is held at the head of either
       receiver FIFO finds ``STATUS.active`` at 1 and is refused like any other refused write. The
       held records stay where they are. The host either sets run so that their macroblocks are
       taken and finish, or writes ``CONTROL.link_restart``, after which the dispatcher discards
       them as records of an old epoch. The change is accepted once ``STATUS.active`` reads 0.
       Its restart clears the partner's replay buffers, so no record of the old format is resent.
   * - Record of the other format while a frame of the current one is in progress
     - The record is acknowledged, discarded, counted and flagged (Chroma format). Every incomplete
       macroblock is dropped as at a restart, and which older macroblocks are complete depends on
       the order in which the two sides' records arrived, as at a partner reload. Complete
       macroblocks return their results, and every result that returns is exact. Records are
       discarded up to the frame-start records of the current format, and results resume with that
       frame.

Resets
------

No port accepts a transfer while the logic behind it is in reset. Every crossing FIFO has a flush
handshake. A reset on either side clears both pointer sets and their synchronized copies, and both
ports stay idle until both sides have left reset, at most 8 clocks of the slower side after the later
release. A transfer offered in the first clock after a reset ends is therefore either held off by the
port's own handshake (``usb_rd_n`` high, a receiver still training) or accepted whole.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Domain
     - Seen at the ports while in reset
     - Seen at the ports after release
   * - core
     - Aligned receivers stay aligned, report state 1 and accept nothing, so no ACK reaches the
       partner. The return link runs with the new epoch, training fill and control records, and
       sends no results. Stop is high. The SDRAM keeps its refresh and capture stops at the last
       whole unit. ``usb_rd_n``, ``usb_oe_n`` and ``usb_wr_n`` stay high, and a trace read in
       progress is cut.
     - Registers are at their reset values, so run is 0, tables are invalid and stop stays high
       until the host reloads the tables and sets run. ``CONTROL.chroma_422`` keeps its value, so
       the partner's frames after the restart are taken in the same format. The restart handshake
       completes. The bridge takes bytes again once its FIFOs are flushed and the bytes left in the
       bridge chip are purged (USB byte protocol). A core reset also resets the read-back port, its
       request handshake and the read-back FIFO with the bridge's usb side, so a trace read that it
       cuts stops at the end of the SDRAM burst in progress, and the next trace read starts at
       once.
   * - tx
     - ``return_clock`` and ``return_data`` are held low and ``return_stop`` is held high. Receivers go to state
       1. The result FIFO is flushed.
     - The epoch is kept and incremented. Training fill, a restart record and then control records.
       Results are sent after the restart is confirmed.
   * - sdram
     - The SDRAM controller finishes the burst in progress and keeps refreshing. ``STATUS`` SDRAM
       ready stays 1 and ``TRACE_POINTER`` keeps the last unit written, until the first trace status
       after the release (pointer 0). The read-back FIFO occupancy reads 0, because the reset
       empties that FIFO. No new capture or read-back burst is requested. Trace
       units are dropped. A trace read that is delivering a piece sends its remaining bytes as 0x00
       and ends with status 0x05. A read that starts during the reset, or reaches a piece boundary
       during it, waits for the reset to end and is then read normally with status 0x00.
     - Capture restarts at offset 0 with ``TRACE_POINTER`` 0 and ``FLAGS.trace_restarted`` set.
       SDRAM contents are kept, so earlier capture stays readable until it is overwritten.
   * - usb
     - ``usb_rd_n``, ``usb_oe_n``, ``usb_wr_n`` and ``usb_siwu_n`` high, ``usb_data`` released. The
       estimator and the links are not affected.
     - Both USB FIFOs and the read-back FIFO are empty. The command in progress is abandoned (words
       of a burst already written stay written) and a trace read is cancelled. The bytes left in the
       bridge chip are purged, and the parser then waits for a command byte.
   * - rx_left, rx_right
     - That side's pairs are ignored and it reports state 0. The link restarts, and the other side
       goes to state 1 without retraining.
     - The side trains, then takes part in the restart handshake.

The SDRAM controller has a reset of its own, which only the board reset and a loss of PLL lock
assert. After it the controller holds ``sdram_cs_n`` high with ``sdram_cke`` high for 200 µs, then
issues precharge all, 8 auto refreshes and the mode register (CAS latency 3, sequential bursts of 8)
before ``STATUS`` SDRAM ready rises.
