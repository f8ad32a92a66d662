Verification
============

The top-level testbench drives the pins of ``galliard_top`` and nothing else. A partner model trains
and feeds both forward link sides and receives the return link, a host model plays the USB bridge
chip and the host program behind it, and the SDRAM model of the trace unit testbench holds the
capture. Every result record, register value and trace byte that comes back is compared with the
Python model's expected output for the case. The testbench is written from the interface reference
alone and does not look inside the design, with two exceptions: a bound checker on every ``lane``
instance and one on the receiver start sequence of each side (below).

The testbench is in ``tb/top``. It runs in Verilator with ``--timing``, and in Icarus Verilog for
the four-state run. Verilator is the normal simulator because the full design has 16 lanes.

Structure
---------

=========================  ==========================================================================
File                       Content
=========================  ==========================================================================
``top_tb.v``               clocks, board reset, the design, the models, the test program, the end
                           checks, the four-state and stop monitors and the verdict
``partner.v``              partner model: two forward senders, return link receiver, result checker
``forward_serializer.v``   one forward side at the pins: forwarded clock, 12 pairs, skew, drift
``return_deserializer.v``  return link sampling, word alignment and clock-loss detection
``usb_host.v``             245 synchronous FIFO bridge chip and the host's command tasks
``lane_checks.v``          checker bound to every ``lane`` (Verilator only)
``mock_estimator.v``       behavioral stand-in with the ports of ``galliard_top`` (self-test only)
``cases.py``               the cases, their sets, events and expectations
``prepare.py``             writes the inputs and expected outputs of each case from the model
``run_cases.py``           runs cases, one line per case, and the line "N passed, M failed"
``Makefile``               build and run targets
=========================  ==========================================================================

Inputs and expected outputs
---------------------------

``prepare.py`` reads a case file from ``tests/cases`` with ``model.casefile`` (or generates a frame
with ``model.stimulus.make_frame``), repeats it as the case asks, runs ``model.frame.Estimator`` on
every frame and writes one folder per case to ``build/toptb/cases``. Nothing is written to the
repository.

=====================  ===================================================================================
File                   Content
=====================  ===================================================================================
``records.hex``        the 26 candidates, the chosen modes and the frame-start record of every
                       macroblock, each as its header with sequence 0 and its payload, without trailer
``sides.txt``          the side of each of the 27 records of a macroblock
``macroblocks.txt``    frame index, frame number, serial, address, first_in_slice, slice QP and
                       last-in-frame of each macroblock
``expected.hex``       result record of each macroblock with sequence 0, header and payload
``trace.hex``          trace unit of each macroblock, result record with sequence 0 and digest record
``tables.hex``         the words of ``tests/cases/tables.hex`` without comments
``skews.txt``          static skew of each of the 24 forward pairs in ps
``events.txt``         the injected events
``formats.txt``        the chroma format of each macroblock (1 for 4:2:2), only in a case that mixes
                       formats
``plusargs.txt``       the case settings, passed to the simulator as plusargs
=====================  ===================================================================================

Every record and expected result carries the chroma format of its frame in header bit [3], and each
macroblock's block of ``records.hex``, ``expected.hex`` and ``trace.hex`` has the length of its own
format (2,095 or 2,267 record words, 97 or 108 result words, 106 or 117 trace words).

A repeated frame keeps its content. Its frame number increases by one per copy and the serials
continue, so every copy starts a slice at address 0 and has the same costs. ``prepare.py`` checks
that ``tests/cases/tables.hex`` is the generated test set before it writes anything.

Partner model
-------------

Each forward side drives its forwarded clock at 240 MHz and 12 pairs at 480 Mb/s in the bit order of
the interface reference. The bit period of a side is shortened or lengthened by its drift
(``left_ppm``, ``right_ppm``). Each pair has a static skew from ``skews.txt``, drawn from 0 to
``skew_ui`` bit periods, and changes to a random level at its skew and to the true bit
``window_ps`` later, so a receiver that samples near a transition sees noise. Skew and window are
rounded to a grid of ``phase_steps`` points per bit period (4 by default), which keeps the number of
simulator time steps low.

The sender of each side follows the partner rules of the interface reference:

* training blocks from its own reset until the first return link control record, and while the
  latest one shows the side in state 0, ending at a block boundary
* at a record boundary, a due link control record first, then a due restart record, then a resend
  after one idle word, then a new record, else an idle word
* a window of 64 unacknowledged records, go-back-N resends on a NAK of an unacknowledged number, a
  64 µs replay timer that restarts when the acknowledgement advances
* a link control record at least every 2 µs on whichever side reaches a record boundary first, and
  at once when the return receiver raises a NAK or sees a duplicate
* sequenced records on a side only while it shows state 2 or 3
* restart records on a side that shows state 1, every 2 µs, until a control record of its epoch
  shows the side in state 2 or 3, which confirms the side for the rest of the epoch (step 6 of the
  restart handshake), so a later record that shows the side in state 1 brings no further restart
  record
* adoption of the epoch of any return control or restart record that differs from its own, or of
  the next one after the return clock was absent for 1 µs, which abandons the current frame and
  restarts every sequence number at 0

The partner runs one chroma format at a time and takes the format of the next frame when it takes
a new epoch, which is how it follows the estimator's link restart after a format change. A frame of
another format therefore waits until every earlier result has arrived and the host has changed
``CONTROL.chroma_422``. A macroblock that carries a record of the other format (event
``other_format``) is begun only after every earlier result has arrived, so that no earlier
macroblock is incomplete when the estimator drops it.

A macroblock is begun once a control record of the current epoch has arrived, while stop is low
(unless ``obey_stop`` is 0), at most every ``pace_ns``, and when fewer than 14 records wait to be
sent on one of the sides, so a side that stalls or retrains lets the other run ahead. A begun
macroblock puts its 26 candidates and its chosen-modes record on the sides given by ``sides.txt``,
and the first macroblock of a frame is preceded by a frame-start record on both sides. A
chosen-modes record is sent only after every candidate of its macroblock has been sent once, unless
the case sets ``chosen_waits`` to 0.

The return receiver samples the three pairs on both edges of ``return_clock``, finds the word
boundary at the start of a training word, and checks every record: trailer and CRC, sequence number
(in order, duplicate or gap), and for a result record its header, its length and all 288 or 320
costs against ``expected.hex``. The length of a result record is taken from the format bit of its
own header. Results must arrive in macroblock order with no gap within an epoch. A tx reset
holds ``return_clock`` low, and the falling edge that stops it can take one last word whose final
bits are already low. A word that is not a header, or a control or restart record whose trailer
fails, is therefore excused when the return clock is lost within 1.5 µs after it, and is an error
otherwise. It also
checks that no word other than idle, training or a header stands where a header is expected, that
control records are at most 10.3 µs apart (2 µs interval, one 4:2:2 result record of 7.3 µs and
1 µs of margin), and that reserved fields are zero.

Host model
----------

``usb_host.v`` drives ``usb_clkout`` at 60 MHz (``usb_ppm`` drift), presents bytes 3 ns after a
rising edge and takes the byte protocol of the interface reference. It leaves ``usb_rxf_n`` high for
up to 23 clocks after every 512 bytes and ``usb_txe_n`` high for 1 to 6 clocks at random, so the
bridge must pause in both directions. It reports a byte read while ``usb_oe_n`` is high, a byte
written while ``usb_oe_n`` is low, a write without an idle clock after reading, an unknown bit in a
written byte and a ``usb_siwu_n`` pulse longer than one clock. An answer that does not come within
200 µs of the last byte moved fails the case.

The test program brings the estimator up as the interface reference describes: it waits 20 µs after
reset, reads ``ID`` and ``CAPABILITY``, writes ``FRAME_WIDTH``, loads the table file (magic and
version checked, ``TABLE_ADDRESS`` 0, ``TABLE_LENGTH``, the data words as one burst, then
``TABLE_CRC``, ``TABLE_STATUS`` and the CRC word as a second burst), checks ``TABLE_STATUS`` and
``TABLE_WORDS``, waits for ``STATUS`` SDRAM ready, reads ``CONTROL``, clears ``FLAGS`` and sets
run and trace_enable. ``CONTROL.chroma_422`` must read 0 after the board reset and keep its value
after a core reset. Where the case needs another format, the host writes it with run at 0, which
restarts the link, and waits until ``STATUS`` shows a new epoch that the partner has taken with both
sides ready. That restart counts with the case's restarts only after run was first set. Every later
``CONTROL`` write carries the current format.

Between two frames of different formats the host clears run, waits until ``STATUS.active`` is 0,
waits 10 µs more so that the partner's acknowledgement of the last result has arrived and the
restart discards no result, changes the format as above and sets run again.

After the last result it reads the trace: it waits until ``TRACE_POINTER`` stops moving, reads the
ring up to it with trace-read commands of 8,192 bytes and compares each unit with ``trace.hex``.
A unit is framed by the format bit of its result header, 636 bytes in 4:2:0 and 702 in 4:2:2. Units must appear in macroblock order, each exactly as expected (the digest's drop
count excepted in cases with an SDRAM reset), and every macroblock whose result reached the partner
must have its unit. It then reads ``FLAGS``, the counters and every FIFO occupancy register
(``0x0100`` to ``0x0108``, ``0x010B``, ``0x0110`` to ``0x011F``), which must show an empty FIFO and
a largest occupancy within the depth.

SDRAM
-----

The SDRAM pins go to ``sdram_model`` of ``tb/trace/sdram_model.v`` with its default timing. Every
command and timing violation that it reports fails the case.

Checks that fail a case
-----------------------

* a record of the other format that is NAKed or never acknowledged, a trace unit of a macroblock
  that such a record dropped
* a refused format change (``format_refused``, ``format_held``) that is not answered with status
  0x01, that leaves ``FLAGS.write_refused`` clear, changes ``CONTROL`` or does not count in
  ``0x0240``, and in ``format_held`` a ``STATUS.active`` of 0 while records wait at a FIFO head or a
  right side stall that ended before the write
* a return link control record of an epoch that shows a side in state 2 or 3 before the
  estimator's restart record of that epoch, or before the partner sent a restart record of that
  epoch on that side (the return link monitor in ``partner.v``, which frames the return words
  itself and is active in every case; an epoch first seen after the return link lost alignment
  counts as announced, because its restart record may have been missed)
* an rx reset released after the side's forwarded clock returned (a gap of more than 1 µs, and the
  first edges at power-on) without the receiver start sequence in between: the divider in reset
  with the edge clock stopped, then the divider released, then the edge clock started
  (``receiver_start_checks.v``, bound to ``galliard_top``, Verilator build of ``tb/top`` only)
* a restart sweep whose link does not come back with both sides ready within 300 µs of a restart
* a replay buffer occupancy (``0x0105``) or record count (``0x0106``) above its depth, or other than
  0 in a read that falls inside a tx reset, in ``replay_levels`` and ``reset_tx_empty_format``
* a result record with a wrong header or cost, a CRC or trailer error on the return link, a word
  that is not a header where one is expected, a result out of order or for no waiting macroblock
* a macroblock that was never sent or has no result at the end, unless a restart dropped it
* a number of link restarts seen by the partner other than the number of causes in the case (one
  per reload, partner restart, link restart, core, tx, rx or board reset, or serial break)
* a register answer with a status other than the expected one, a wrong register value, a wrong
  counter (table below), a nonempty FIFO at the end
* a trace unit that differs from the model, a missing unit, units out of order
* a USB protocol error, a missing answer, bytes that answer no command, fewer ``usb_siwu_n``
  pulses than answered commands
* an SDRAM model report, except those within 60 µs of an SDRAM reset or 300 µs of a board reset,
  because such a reset breaks the refresh interval by design
* ``return_stop`` low more than 2 µs after run was cleared or while run is 0
* an unknown level on a control output (four-state run)
* a ``$stop`` from a design assertion or from ``lane_checks.v``, or no verdict at all
* the case time limit (``limit_us``, 2,500 µs plus 60 µs per macroblock, plus 1,500 µs with a
  restart) or the wall-clock limit of ``run_cases.py``

In cases without a restart the end checks also require:

=======================================  ==================================================
Register                                 Expected
=======================================  ==================================================
``FLAGS`` [1:0], [2], [4:3], [10:9]      partner loss and link restart only where the case
                                         has them (format changes included), no drop, no
                                         discard, no trace drop ([3] unchecked with a
                                         record of the other format)
``FLAGS`` [15]                           set exactly in cases with a record of the other
                                         format, in every case
``0x0233`` other format                  the records of the other format sent, in 4:2:2
                                         cases, mixed cases and cases with such a record
``0x0201``, ``0x0211`` CRC errors        exactly the records the partner corrupted per side
``0x0202``, ``0x0212`` framing errors    0, or at least 1 on a side with reserved words
``0x0205``, ``0x0215`` NAKs raised       at least 1 on a side with a corrupted record
``0x0220`` result records sent           the number of macroblocks
``0x0221`` records resent                at least 1 with a corrupted result
``0x0222`` NAKs received                 the NAKs the partner sent
``0x0223`` timer expiries                at least 1 while ACKs are dropped
``0x0226`` link restarts                 one per accepted format change since run was set
``0x0228`` stop rises                    0 in ``rate_25``
``0x0230``, ``0x0231``                   all macroblocks completed, none dropped (all but
                                         those dropped with a record of the other format,
                                         and ``0x0231`` unchecked there)
``0x0238``, ``0x0239``                   one trace unit per macroblock, none dropped
=======================================  ==================================================

The setting ``serial_gap`` is a frame index and a gap, or a list of them. The serials of that frame
and of every later one move up by the gap, so the frame's frame-start records carry a serial break.
In cases with ``count_restarts`` the end checks also require ``0x0226`` to have risen since run was
set by exactly the number of causes in the case, the format changes included.

Cases with ``restart_counters`` check the counts that the core reset cleared against what the
partner did after it took the new epoch:

=======================================  ==================================================
Register                                 Expected
=======================================  ==================================================
``0x0200``, ``0x0210`` records           every sequenced record sent on the side since the
                                         restart, those dropped in state 2 included
``0x0201``, ``0x0211`` CRC errors        the records corrupted on the side since the restart
``0x0208``, ``0x0218`` restarts          1 per side
``0x0230`` macroblocks completed         the results received since the restart
=======================================  ==================================================

Lane checker
~~~~~~~~~~~~

``lane_checks.v`` binds ``lane_generation_check`` to every instance of ``lane``. It stops the
simulation when a candidate starts (``start_valid`` and ``start_ready``) with a generation bit
other than bit 0 of its serial in ``start_tag``. The build defines ``ASSERTIONS``, so the lane's own
check that no broadcast writes a generation in use is active too. Together they are the top-level
assertion of review finding 7.

Events
------

An event is a tuple in ``cases.py`` and a line of five numbers in ``events.txt``. Macroblock numbers
count every macroblock of the run from 0. Record numbers are 0 to 25 for candidates, 26 for the
chosen modes, 27 and 28 for the left and right frame-start records.

======================================  ============================================================
Event                                   Effect
======================================  ============================================================
``corrupt``, macroblock, record         the first sending of the record carries a CRC error
``garbage``, side, macroblock, count    when the macroblock is begun the side sends count words of
                                        reserved type 0x6, each followed by an idle word
``stall``, side, macroblock, ns         when the macroblock is begun the side sends idle words
``return_corrupt``, k                   the k-th result record received is taken as corrupt
``lose_nak``, k                         the k-th return control record that carries a NAK is lost
``drop_control``, macroblock, ns        no forward control record is sent for that time
``run_pause``, macroblock, ns           the host clears run, waits and sets it again
``reload``, macroblock, record, ns      before the first sending of the record the partner stops
                                        both clocks, then starts from its own reset. After any reload
                                        the partner's return receiver hunts: it skips words until
                                        an idle or training word or a record that passes its CRC,
                                        and drops a record that fails it without a NAK, since it
                                        comes back at any word of the return stream
``reload_in_commit``, macroblock, a, d  the partner holds back the highest candidate that the
                                        chosen modes do not name, and d ns after the chosen modes
                                        begin on the other side it stops both clocks for a ns,
                                        then starts from its own reset
``partner_restart``, macroblock         the partner restarts with the next epoch, clocks running
``link_restart``, macroblock, ns        the host writes ``CONTROL.link_restart``, ns after the
                                        macroblock is begun when ns is given
``domain_reset``, macroblock, mask, ns  the host writes ``DOMAIN_RESET``, ns after the macroblock
                                        is begun when ns is given
``board_reset``, macroblock             ``board_reset_n`` is low for 2 µs
``double_restart``, side                after the next restart the partner loses the first return
                                        control record that shows the side in state 2 or 3, then
                                        sends its restart record on the side again with a CRC error
``hold``, macroblock, ns                after the frame-start record of the macroblock each side
                                        holds its next sequenced record for that time
``other_format``, macroblock, record    every sending of the record has header bit [3] inverted,
                                        and a chroma candidate has the other format's length (its
                                        payload cut or padded with zeros); the CRC is good
``format_refused``, macroblock          the host writes ``CONTROL`` with run set and the other
                                        format, which must be refused
``format_held``, macroblock             the host clears run, checks ``STATUS.active`` 1 after
                                        5 µs, writes the other format, which must be refused, and
                                        sets run again
``restart_sweep``, macroblock, n,       after the macroblock is begun, n link restarts that the
step, frames                            host writes with ``CONTROL.link_restart``, each when both
                                        sides show state 2 or 3 (with frames 1, state 3 after a
                                        frame of one macroblock whose result has arrived) and k
                                        step ns into a microsecond for the k-th, so the causes
                                        walk across the return link's control interval
``partner_restart_sweep``, macroblock,  the same with restarts that the partner asks for
n, step, frames
``replay_levels``, macroblock, ns       ns after the macroblock is begun the host reads ``0x0105``
                                        and ``0x0106`` one at a time, resets the tx domain and
                                        reads them for 16 µs more
``after_results``, macroblock           the macroblock is begun only once every earlier one has
                                        its result or was dropped, so it meets an idle estimator
======================================  ============================================================

For a core or USB reset the host sends the ``DOMAIN_RESET`` write followed by 64 no-operation bytes,
so a byte is offered through the reset and in the first clock after it, then waits 20 µs, drops what
arrived and carries on. After a core or board reset it loads the tables and sets run again. For a tx,
SDRAM or rx reset it queues 64 ``STATUS`` reads behind the write, so the register port is busy from
the write until well after the 4 µs pulse. The reads are taken about every 0.27 µs (13 core clocks)
for about 17 µs, so one falls within that time of the reset's end.
Every read must be answered with status 0x00. In a case with a ``hold`` event the host writes
``DOMAIN_RESET`` only once both frame-start records of that macroblock are out. While an event with
a time waits, the test program looks at the events every 0.1 µs instead of every 1 µs, so the write
starts within 0.1 µs of that time.

A read of ``replay_levels`` falls inside the tx reset when it was issued after the return clock had
been stopped for 200 ns and answered before it ran again. The event needs a read inside the reset
and a nonzero occupancy before it. The setting ``control_interval_us`` writes ``CONTROL_INTERVAL``
at bring-up. The setting ``reset_reads`` replaces the traffic: without loading tables the host waits
for the link, reads the replay buffer through a tx reset as ``replay_levels`` does and writes the
other chroma format inside it, which must be accepted, then waits until the partner has taken the
new format and checks every FIFO occupancy.

The setting ``continue_frame`` makes the partner break step 6 of the restart handshake: after the
restart it sends the records of the interrupted frame again, without frame-start records, and begins
the rest of that frame the same way. Those macroblocks expect no result, and a result for one fails
the case.

Cases
-----

The sets are ``smoke`` (1 case), ``short`` (3 cases), ``ci`` (20 cases, run by ``make test-top``),
``glue`` (smoke, ``link_restart`` and ``serial_break``, the check of planted faults in the top level
and the core glue) and ``full`` for a release (58 cases).
Frames are 4:2:0 unless named otherwise. Every case with a 4:2:2 frame, a mix of formats or a
record of the other format ends at ``CAPABILITY`` [16] on a design without the 4:2:2 release. The review column names the finding of the design review
that the case covers.

.. list-table::
   :header-rows: 1
   :widths: 24 8 58 10

   * - Case
     - Sets
     - Content and what it checks
     - Review
   * - ``smoke``
     - all
     - ``frame_3x2_sparse``, first macroblock only: bring-up, table load through the bridge, one
       result, its trace unit, counters
     -
   * - ``smoke_422``
     - none
     - ``smoke`` on ``frame_3x2_chroma422``, run on the synthesized netlist
     -
   * - ``link_up``
     - short, ci, full
     - no host traffic: both sides train with skew and drift, the restart handshake completes, both
       sides report state 2, stop stays high
     -
   * - ``short_errors``
     - short, ci, full
     - ``frame_3x2_sparse``, 6 macroblocks: one CRC error (macroblock 2, candidate 5), a 20 µs
       stall on the right, one corrupted result record
     -
   * - ``reset_tx_after_commit``
     - full
     - ``frame_3x2_sparse`` 26 times: every second frame begins on an idle estimator, and a tx
       reset follows 18 to 24 µs after its start (13 offsets 0.5 µs apart), around the commit of
       its first macroblock and the arrival of the last record of the second. The frame after each
       reset must be exact, and ``0x0226`` counts 13
     -
   * - ``restart_early_in_frame``
     - full
     - ``frame_3x2_sparse`` 33 times: eight pairs of ``CONTROL.link_restart`` writes, the first 2 to
       35 µs into a frame and the second 1 to 7 µs into the next frame, before its first macroblock
       reaches the commit unit. The two frames after each pair must be exact, and ``0x0226``
       counts 16
     -
   * - ``reset_tx_early_in_frame``
     - full
     - the same pairs as tx resets
     -
   * - ``serial_breaks``
     - full
     - ``frame_3x2_sparse`` 25 times: the frame-start serials of every second frame jump by 2 to
       101 above the previous frame's last serial plus one, twelve breaks in all. Each break is one
       restart, so the partner takes twelve epochs and ``0x0226`` counts 12
     -
   * - ``frame_6x3``
     - full
     - ``frame_6x3_two_slices`` twice: several rows, a slice starting mid-row, an all-nonzero slice
       that may raise stop
     - 6, 7, 10
   * - ``rate_25``
     - full
     - generated 20 x 4 frame at 25 %, partner paced at 72,000 macroblocks/s: stop never rises
     - 1
   * - ``skew_drift``
     - ci, full
     - skew up to 9 bit periods (deskew by words), +300 and -300 ppm, 500 ps window
     -
   * - ``crc_errors``
     - ci, full
     - CRC errors on both frame-start records, candidates, chosen modes, a later frame start, an a
       reserved word (framing error)
     - d
   * - ``replay_named_candidate``
     - full
     - chosen modes on the left while the chroma candidate they name is resent on the right
     - 8
   * - ``replay_slice_start``
     - full
     - records of the first macroblock of the mid-row slice corrupted on both sides
     - 11
   * - ``lost_nak``
     - full
     - a CRC error whose NAK is lost, recovered by the partner's replay timer
     -
   * - ``lost_ack``
     - full
     - forward control records dropped for 40 µs with ``REPLAY_TIMEOUT`` 8 µs: return resends
       arrive as duplicates
     -
   * - ``return_errors``
     - full
     - four corrupted result records, go-back-N on the return link
     -
   * - ``retrain_right``
     - full
     - six reserved words force the right side to retrain while the left runs ahead
     - 2
   * - ``stall_right``
     - ci, full
     - the right side idles for 100 µs while the left runs ahead and fills every slot
     - 2
   * - ``ignore_stop``
     - full
     - a partner that ignores stop on the all-nonzero frame is held back by the slot window
     - 2
   * - ``stop_pause``
     - full
     - run cleared for 30 µs in mid-frame
     -
   * - ``reload``
     - full
     - partner reload between the last candidate and the chosen modes on the other side; loss flag,
       ready within 1 ms of clock return, next frame complete
     - 4
   * - ``reload_mid_frame``
     - full
     - partner reload for 30 µs in mid-candidate
     -
   * - ``reload_in_commit``
     - full
     - partner reload 2 µs after the chosen modes of an all-nonzero macroblock whose last unnamed
       candidate is held back, so that the restart lands in its commit; the next frame starts at the
       dropped serial, and every result and trace unit of it must match the model
     -
   * - ``reload_in_commit_older``
     - full
     - the same with a next frame that starts 120 serials before the dropped one
     -
   * - ``partner_restart``
     - full
     - partner restart with the next epoch
     -
   * - ``link_restart``
     - full
     - ``CONTROL.link_restart`` in mid-frame
     -
   * - ``marker_after_restart``
     - full
     - link restart, then the next left frame-start record corrupted
     - 9
   * - ``serial_break``
     - full
     - a frame start whose serial jumps by 40 restarts the link
     -
   * - ``reset_core``
     - ci, full
     - core reset in mid-traffic, tables reloaded
     - 3, 5
   * - ``reset_tx``
     - ci, full
     - tx reset in mid-traffic
     - 3, 5
   * - ``reset_sdram``
     - ci, full
     - SDRAM reset: capture restarts, results unaffected
     - 3
   * - ``reset_usb``
     - ci, full
     - USB reset: the links are not affected
     - 3
   * - ``reset_rx_left``
     - ci, full
     - rx_left reset: that side retrains, link restart
     - 3
   * - ``reset_rx_right``
     - ci, full
     - rx_right reset
     - 3
   * - ``restart_lost_confirmation``
     - ci, full
     - core reset. The control record that confirms the right side is lost, and the partner's
       second restart record on that side is corrupted. The next control record must show the side
       in state 2 with NAK(0) and ACK 255, and the partner takes it as the confirmation. Traffic
       resumes at the next frame
     - 12
   * - ``restart_before_candidates``
     - ci, full
     - core reset after both frame-start records of the second frame and before its candidates.
       The partner starts the third frame with new frame-start records, and nothing else is lost
     - 13
   * - ``restart_continue_frame``
     - ci, full
     - the same reset with a partner that continues the second frame without frame-start records.
       Its records are acknowledged, dropped and counted (``0x0200``, ``0x0210``), no result comes
       for that frame, and results resume at the third frame
     - 13
   * - ``board_reset``
     - full
     - ``board_reset_n`` in mid-traffic
     -
   * - ``registers``
     - full
     - reset values, ``VERSION`` 0x00020000 and ``CAPABILITY`` 0x50010410, unlisted address,
       read-only write, unknown command, ``FLAGS`` W1C, range checks, run without a table, a wrong
       table CRC, a wrong length, loader, width and format writes refused while running,
       ``counter_clear``, a trace read beyond 2^26 bytes
     -
   * - ``chroma422``
     - full
     - ``frame_3x2_chroma422``, the format set through the bridge before run
     -
   * - ``chroma422_errors``
     - ci, full
     - two 3-macroblock 4:2:2 frames: CRC errors on a chroma candidate, a luma candidate and a
       chosen-modes record, a 20 µs stall on the left, two corrupted result records
     -
   * - ``skew_drift_422``
     - full
     - 4:2:2 with skew up to 9 bit periods, -300 and +300 ppm, 500 ps window
     -
   * - ``reload_422``
     - full
     - 4:2:2 partner reload between the last chroma candidate and the chosen modes on the other side
     - 4
   * - ``reset_core_422``
     - ci, full
     - core reset in mid-traffic in 4:2:2: ``CONTROL.chroma_422`` kept, results resume at the next
       frame in 4:2:2
     - 15
   * - ``reset_tx_422``, ``reset_sdram_422``, ``reset_usb_422``, ``reset_rx_left_422``,
       ``reset_rx_right_422``
     - full
     - each of the other domain resets alone in mid-traffic in 4:2:2
     - 3
   * - ``format_alternate``
     - full
     - 4:2:0, 4:2:2 and 4:2:0 frames, the format changed by the host between frames while idle
     - 14
   * - ``format_held``
     - ci, full
     - a format change refused while the left frame-start record and candidates wait at the FIFO
       head for the stalled right side, then taken while idle, with the link restart and a 4:2:2
       frame after it
     - 14
   * - ``format_refused``
     - full
     - a format change while running is refused and changes nothing
     - 14
   * - ``format_mismatch``
     - ci, full
     - a 4:2:0 chroma candidate (45 words) in a 4:2:2 frame: acknowledged, counted in ``0x0233``,
       ``FLAGS`` [15], its macroblock and the rest of its frame dropped, the next frame complete
     - 14, 18
   * - ``format_mismatch_420``
     - full
     - a 4:2:2 chosen-modes record in a 4:2:0 frame, the same checks
     - 14, 18
   * - ``restart_sweep_host``
     - full
     - ``CONTROL_INTERVAL`` 1 µs, 50 host link restarts 20 ns apart within the microsecond: no
       control record of a new epoch shows a side ready before the restart records, the link comes
       back every time, the next frame is complete
     -
   * - ``restart_sweep_partner``
     - full
     - ``CONTROL_INTERVAL`` 1 µs, 25 partner restarts from state 3, 40 ns apart within the
       microsecond, each after a frame of one macroblock
     -
   * - ``replay_levels_reset_tx``
     - full
     - results left unacknowledged (forward control records dropped for 80 µs), then ``0x0105`` and
       ``0x0106`` read across a tx reset: within the depth, empty inside the reset
     -
   * - ``reset_tx_empty_format``
     - full
     - no tables or traffic, a tx reset with the replay buffer empty and run at 0: ``0x0105`` reads
       0 inside it and a format change written inside it is accepted
     -

Cases with a restart accept that the frame in which it happens ends early: every macroblock is
either received, or dropped and skipped by the restart, and the frames after it are complete.

Commands
--------

From the repository root:

* ``make -C tb/top smoke``, ``short``, ``ci`` or ``full`` builds the Verilator model of
  ``galliard_top`` with the testbench, prepares the inputs and runs the set, ``JOBS`` cases at a
  time (6 by default) with the longest time limits first, and ``BUILD=`` moves every output
* ``make test-top`` runs the ``ci`` set in ``$(BUILD)/toptb``
* ``make -C tb/top fourstate`` runs ``smoke`` in Icarus Verilog
* ``make -C tb/top selftest`` runs the testbench against ``mock_estimator.v``, then each planted fault
* ``python3 tb/top/run_cases.py --simulator build/toptb/verilator/Vtop_tb --cases build/toptb/cases
  --logs build/toptb/logs/one reload`` runs one case, ``--plusarg +name=value`` overrides a
  setting and ``--jobs`` runs cases side by side

Logs are in ``build/toptb/logs``. Units are found by module name in ``rtl/wrap``, ``rtl/rx``,
``rtl/dispatch``, ``rtl/lane``, ``rtl/commit``, ``rtl/tx``, ``rtl/trace`` and ``rtl/host``, so the
build follows ``galliard_top`` as units are instantiated in it. A verdict line per case names the
stage reached and the first fatal reason, and a status line gives the return link state, so a run
against a partly built design shows how far each case gets.

Lint
----

``make lint`` runs Verilator with ``--lint-only -Wall`` on ``galliard_top`` and every unit below
it, with the behavioral wrappers of ``rtl/wrap`` in place of ``rtl/wrap/ecp5``. It runs twice, as
synthesis reads the design and with ``ASSERTIONS`` defined as the testbenches read it. Every waiver
is in ``tb/lint/waivers.vlt`` with its reason, matched by file and signal name so that a new
warning on another signal of the same file is not hidden. Any other warning fails the target.

On a copy of the tree at commit 5518360 whose waiver file also waived the warnings still open there,
``make lint`` passed. With ``wire planted_spare = ~board_reset_n;`` added to ``galliard_top.v`` it
failed on ``UNUSEDSIGNAL`` for ``planted_spare``. Note that Verilator never reports a signal whose
name contains "unused".

Planted faults for the restart cases
------------------------------------

Each restart case was run once against a copy of the tree at commit 5518360, made outside the
checkout, with one fault planted in ``rtl/rx/receiver_framer.v``:

=============================  ==========================================  ===========================
Case                           Fault in the copy                           Outcome
=============================  ==========================================  ===========================
``restart_lost_confirmation``  a corrupted restart record raises no NAK    fails: the next control
                               (``judged_nak`` excludes type 0x5)          record shows state 2, ACK
                                                                           255 and no NAK
``restart_continue_frame``     a record dropped in state 2 is not counted  fails: ``0x0200`` is 84 and
                               (``accept`` alone in ``event_pulses``)      ``0x0210`` 80, against 170
                                                                           and 156 records sent
``restart_before_candidates``  the same fault                              passes, because nothing is
                                                                           dropped in state 2 when the
                                                                           partner starts a new frame
=============================  ==========================================  ===========================

Restart windows
---------------

Three targets, outside ``make ci``, check what can still happen after a restart pulse (the
dispatcher's commit restart, clock P). The two unit targets must pass.

* ``make -C tb/commit broadcast_window`` starts a generation broadcast of the dropped serial in the
  clock of the pulse. Its last beat must reach the lanes at P+45, it must never be announced, and
  the requests pushed in P and P+1 must never stream. Three further streams each take a one-clock
  cancel of their own serial, in the start clock, 20 clocks later and in the announcement clock,
  and none of them may be announced. A last stream, whose serial a cancel of later serials does not
  cover, must be announced 46 clocks after its start. The target has 12 checks.
* ``make dropped-result`` runs the result packer and the trace merge with the pulse from 9 clocks
  before to 2 clocks after the clock in which the packer would begin the record of a dropped
  serial, and with that serial's slot at each place of the drop order (``drop_valid`` at P+1, P+3,
  P+5 or P+7). At every one of the 48 points the record must not begin after P, no trace unit may
  carry its costs, the kept serial ahead of it must be traced exactly once and the packer must be
  idle at the end. A record that begins before P is marked by the merge.
* ``make -C tb/top restart_window`` runs 11 restart cases with probes bound into the design and
  reports, per restart, the clocks to the anchor, to a streaming broadcast's announcement and to a
  dropped serial's first result word at the merge. It fails on an announcement of a dropped serial
  after the anchor, or on a result word of a dropped serial that reaches the merge after the pulse
  and before the anchor. On commit 5e3978f all 11 cases passed with 0 open: the shortest pulse to
  anchor over its 22 restarts was 222 clocks (``reset_tx``), link and partner restarts took 303 to
  531 clocks and reloads and the rx reset 5,842 to 6,279, and no restart of these cases fell inside
  either window. Commit 8f004a7 gave 0 open and the same shortest pulse.

Four-state run
--------------

``make -C tb/top fourstate`` runs ``smoke`` in Icarus Verilog with skew and window off (to cut
the event count). From 5 µs after ``board_reset_n`` rises, an X or Z on any of these outputs fails
the case:

* at every edge of ``board_clock``, ``usb_clkout`` and ``sdram_clk``: ``return_clock``,
  ``return_data``, ``return_stop``, ``sdram_clk``, ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``,
  ``sdram_cas_n``, ``sdram_we_n``, ``sdram_dqm``, ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``,
  ``usb_siwu_n``
* ``sdram_ba`` and ``sdram_a`` at a rising ``sdram_clk`` with ``sdram_cs_n`` low
* ``usb_data`` in a byte that the bridge takes, and ``sdram_dq`` in a write burst (SDRAM model)

The board reset is a pulse from 1 ns to 2 µs. A reset held from time 0 only is not seen as an edge by
the PLL and reset synchronizer models in Icarus, and the PLL model never locks.

Self-test
---------

``mock_estimator.v`` has the ports of ``galliard_top``. It trains on the partner's training words
(sampling each pair at the eye centre that the case settings give), runs the receiver states, the
restart handshake, sequence numbers, NAKs, the slot window, stop, frame-start markers, the return
link with its replay buffer and timer, the byte protocol, the register map subset, the table loader
with its CRC-32, and a trace ring. It checks every accepted record against ``records.hex`` and
answers with the results and trace units of ``expected.hex`` and ``trace.hex``. It reports the
``VERSION`` and ``CAPABILITY`` of the 4:2:2 release, frames chroma candidates by their header's
format bit, takes a format change only while idle (held records count as active) with a link
restart, and drops a record of the other format with every incomplete macroblock up to the next
markers. It has no domain resets, no retraining and no serial-break detection.

``make -C tb/top selftest`` runs 29 cases against it, which must pass, then each planted fault,
which must fail its case:

=====  ===========================================================  ======================  ========================
Fault  Planted in the stand-in                                      Case                    Caught by
=====  ===========================================================  ======================  ========================
1      one cost of macroblock 1 flipped, CRC recomputed             ``short_errors``        result comparison
2      CRC of the result record of macroblock 1 wrong               ``short_errors``        return CRC check
3      result of macroblock 2 never sent                            ``short_errors``        result order, missing
                                                                                            result
4      ``usb_siwu_n`` driven X (Icarus)                             ``smoke``               four-state monitor
5      one trace byte of macroblock 0 wrong                         ``smoke``               trace comparison
6      ``return_stop`` low while run is 0                           ``smoke``               stop monitor
7      table reported valid despite a wrong CRC                     ``registers``           table loader checks
8      format bit of the result header of macroblock 1 inverted     ``short_errors``,       result framing by the
                                                                    ``chroma422_errors``    header's format bit
9      a format change while running answered 0x00 and ignored      ``format_refused``      refused change checks
10     held records not counted in ``STATUS.active``                ``format_held``         ``STATUS.active``,
                                                                                            refused change checks
11     a record of the other format taken as a current one          ``format_mismatch``     result order, counters
=====  ===========================================================  ======================  ========================

Full-length runs
----------------

A 1280 x 720 frame is 3,600 macroblocks and 50 ms of traffic at 72,000 macroblocks/s, 694.4 core
clocks per macroblock. At the pins the testbench simulates about 19 µs per CPU second, so one frame
takes about 45 minutes of CPU time, and almost all of it goes to the event times of the 240 MHz
forwarded clocks, the edge clocks, the serializer's phase steps and the receive delay line rather
than to the design (``runs/release_speed.md``). ``tb/release`` therefore builds the same testbench
with three modules replaced by models of the same name and ports, so that the forward link moves a
word per divided clock. Every unit above the wrappers is the real RTL, including the receivers'
training, bit slip and word deskew.

=================================  ===============================  ===============================================
Replaced                           Model                            Behaviour
=================================  ===============================  ===============================================
``tb/top/forward_serializer.v``    ``word_serializer.v``            drives the forwarded clock pin at the word rate
                                                                    (120 MHz with the side's drift) and computes
                                                                    four bits per pair and word, each pair lagging
                                                                    by its skew in whole bits plus 1 (left) or 2
                                                                    (right) bits
``rtl/wrap/lvds_receive_gearbox``  ``gearbox_word_model.v``         takes its pair's four bits from the sender at
                                                                    the rising divided clock. The delay taps move
                                                                    and report their limit as in the wrapper but do
                                                                    not change the data.
``rtl/wrap/clock_divider``         ``divider_bypass.v``             passes the word clock through, held low in
                                                                    reset
=================================  ===============================  ===============================================

The gearbox model finds its side and pair from its instance name and reads the sender through a
hierarchical reference (``WORD_SOURCE``), so the build is Verilator-only. Because every pair still
lags by whole bits, bit slip and deskew are exercised, but every delay tap samples cleanly. The eye
search, the noise window and the two replaced wrappers are therefore covered only by the pin-level
cases of ``tb/top``, and the ``compare`` target runs four short cases at both levels to show that
they give the same verdicts.

The build defines ``TOPTB_MACROBLOCKS`` as 8,192 (512 in ``tb/top``) and
``TOPTB_SDRAM_TABLE_WIDTH`` as 24 (17 in ``tb/top``), because the SDRAM model keeps every written
word in a table and the trace of one frame is 572,400 words. ``+trace_enable=0`` runs a case with
trace capture off, in which case the end checks expect no trace unit. ``release_tb.v`` wraps
``top_tb`` and writes a timing log with the core clock of every begun macroblock, every received
result and every change of ``return_stop``, and the count of SDRAM write commands at the pins.
``timing_summary.py`` reads that log and fails on an unparsed line or a missing end line.

``make -C tb/release`` takes ``BUILD=`` for every output and ``JOBS=`` for the Verilator build.
Inputs are generated into ``$(BUILD)/cases`` by ``prepare_release.py`` from
``model.stimulus.make_frame``. Every full-length case has a 4:2:2 twin, named with ``_422``, with
the same seed, slices, pace and events and ``chroma422`` set, so the partner sends 4:2:2 frames and
the host sets ``CONTROL.chroma_422`` before run. ``ROWS=n`` keeps the first n macroblock rows of each
720p frame and moves the slice starts and events in proportion, which runs the whole flow in a few
minutes. The prepared folder does not record ``ROWS``, so such a run must be given its own
``CASES=`` and ``LOGS=``.

=============================  ====================================================  ====================================
Target                         Run                                                   Passes when
=============================  ====================================================  ====================================
``compare``                    ``smoke``, ``short_errors``, ``frame_6x3`` and        every case has the same verdict,
                               ``rate_25``, at the pins and at the word level        result count and stop rises at both
                                                                                     levels
``trace_same``                 ``rate_25`` (``TRACE_CASE``) with capture on and off  both runs pass, every begin and
                                                                                     every result falls on the same core
                                                                                     clock, with SDRAM writes only in the
                                                                                     first run
``trace_same_422``             ``rate_25_422``, the frame of ``rate_25`` in 4:2:2,   as ``trace_same``
                               with capture on and off
``rate_25_720p``               25 % frame paced at 13,889 ns per macroblock, trace   the case passes, trace included,
                               read back through the bridge                          and stop never rises from the first
                                                                                     begin to the last result
``rate_25_720p_unpaced``       the same frame as fast as stop allows, capture off    the case passes, and the core clocks
                                                                                     per macroblock between results are
                                                                                     at most 694.4
``dense_720p``                 all-nonzero frame, paced, capture off                 the case passes with every result
                                                                                     received. Stop may rise.
``errors_reload_720p``         two 25 % frames with six corrupted forward records,   every received result matches, the
                               two corrupted result records and a partner reload     link is ready within 1 ms of clock
                               before macroblock 2000 with the clocks stopped for    return and the second frame is
                               30 µs, capture off                                    complete
``coverage``                   the 48 cases of the ``full`` set in a                 line coverage of ``rtl/`` (without
                               ``--coverage-line`` build                             ``rtl/wrap/ecp5``) is at least 90 %
``captured_second``            72,000 macroblocks of twenty distinct 25 % frames in  the case passes with every result
                               4:2:0, paced, trace read back during the run          matched, every trace unit matches the
                                                                                     model, stop never rises, and the
                                                                                     trace check fails on a planted byte
``captured_second_422``        the same in 4:2:2                                     as ``captured_second``
``captured_second_short``      the same flow on four distinct 20 x 4 frames, 4:2:0   as ``captured_second``
``captured_second_short_422``  the same flow on four distinct 20 x 4 frames, 4:2:2   as ``captured_second``
``rate_25_720p_422`` and       the four 720p cases in 4:2:2                          as their 4:2:0 twins
the other ``_422`` twins
=============================  ====================================================  ====================================

The limit of the unpaced frames is checked by ``timing_summary.py --max-clocks``, which divides the
core clocks from the first to the last result by the number of results less one.

Captured second
~~~~~~~~~~~~~~~

A captured second is 72,000 macroblocks of twenty 1280 x 720 frames, sent at 13,889 ns per
macroblock with trace capture on. Every frame is drawn by ``prepare_second.py`` from seeds of its
own: its content (``make_frame`` at 25 % occupancy), two to five slices, the first at address 0
and the others at random addresses, a slice QP from 0 to 51 for each slice, and the sides of its
records. No two frames share their content seed, their slice starts or their QPs. The frame
number of frame r is r, and the serials continue from frame to frame, so frame r starts at serial
3,600 r modulo 256. Frames are prepared with ``prepare.py`` and the model, ``SECOND_JOBS`` frames
side by side (4 by default), and joined in order:

=====================  ===================================================================================
File                   Content
=====================  ===================================================================================
``records.bin``        for every macroblock its records in the layout of ``records.hex`` and then its
                       expected result in the layout of ``expected.hex``, each word as 6 bytes, most
                       significant first
``trace.hex``          the model's trace unit of every macroblock
``macroblocks.txt``    as in every case, with the frame index of the second
``sides.txt``          as in every case
``frames.txt``         the content seed, side seed, slice starts and QPs of each frame
=====================  ===================================================================================

A second is 151 million forward words in 4:2:0 and 163 million in 4:2:2, so the partner does not
load it. With ``+record_stream=<file>`` it holds ``stored_macroblocks`` slots (256,
``TOPTB_STORED_MACROBLOCKS`` sizes them) and reads the records and expected result of macroblock
n into slot n mod 256 when it begins n. It begins n only once macroblock n - 256 has settled and
none of its records waits to be sent or acknowledged, because a resend reads the slot. Results
are checked as in every case. A stream that ends early, or holds more macroblocks than the case,
fails the run. ``TOPTB_MACROBLOCKS`` (72,000) sizes the per-macroblock status.

The model codes each frame with an estimator of its own, as ``prepare.py`` does for every case,
while the estimator under test keeps its states, neighbor flags, serial and frame number from one
frame to the next. The serial and the frame number are carried in the prepared files. Nothing else
may carry over, because the first macroblock of a frame starts a slice at address 0. For every
frame ``prepare_second.py`` checks this with the model: an estimator left with the states of
another QP and with every neighbor flag set walks the frame again without coding, and every
macroblock must find the start states and neighbor terms with which it was coded. Beside the
simulation, the target also runs one estimator over all frames in turn (``prepare_second.py
--check``) and requires its result and trace unit of every macroblock to equal the prepared ones.

With ``+trace_stream=<file>`` the test program reads ``TRACE_POINTER`` every 50 µs during traffic
and reads every whole unit below it through the bridge pins, in reads of at most 64 units, writing
each 48-bit word as a line of 12 hex digits. It fails if the pointer ever runs more than a ring
(64 MiB, or 2^k bytes with ``+trace_ring=k``, which writes ``TRACE_RING`` at bring-up) ahead of
the next byte to be read, because such bytes may have been overwritten before they were read.
After the last result it drains the ring and checks the unit count.
``check_trace_stream.py`` then reads the read-back and the model's ``trace.hex`` side by side, one
unit at a time, so its memory does not grow with the run. It compares every unit word for word
and exits with 1 on a difference or a missing or extra unit, and with 2 on a file that is missing,
has an unparsed line or does not have a unit per macroblock of the case. The target runs it a
second time with one bit of the middle unit inverted and requires status 1.

Release sign-off
~~~~~~~~~~~~~~~~

``make release`` runs ``scripts/release.sh``, which calls ``make full``, the targets above except
``compare``, ``rate_25_720p_unpaced`` and the two short seconds, the smoke cases of
``tb/netlist`` in both formats with the planted LUT fault in 4:2:2, ``make -C tb/top fourstate`` and
``make check-constraints``, and ends with one line per bar, ``met`` or ``missed``. Logs and verdicts
are in ``$(BUILD)/signoff``. A bar whose check cannot run, whose target does not exist or whose
output is older than the start of the run is missed, and any missed bar makes the exit status
non-zero. On commit ad7472e, before the 4:2:2 bars, ``make release`` from a fresh clone met all 13
bars in 3 h 53 min, set by the captured second (runs/release_signoff.md). With both formats there
are 20 bars, and a 21st judges the wall time of the whole run against five hours. On commit
2aae49c it met 19 of the 21 in 3 h 44 min, and the two netlist bars could not run
(runs/release_signoff_422.md).

The runs are placed so that the captured second, the longest, sets the wall time:

#. ``make full`` and the captured second start at once. Synthesis takes one core, then place and
   route takes one per seed.
#. After the word-level model is built, the nine frame runs of both formats share ``JOBS`` slots (6
   by default), longest first.
#. The coverage set runs alone, ``JOBS`` cases at a time, because it prepares the whole ``full``
   set in the cases folder that the frame runs also use.
#. ``tb/netlist`` synthesizes the netlist, builds the simulators of the netlist and of its copy
   with the planted fault side by side, and then runs ``ram`` and ``smoke`` beside ``smoke_422``
   and ``fault_422``.
#. The four-state run and the pin check follow, and the timing, bitstream and crossing bars are
   judged when place and route has ended.

==================================  ============  =========================
Run                                 Wall time     Record
==================================  ============  =========================
captured second                     3 h 46 min    runs/release_signoff.md
``make full``                       40 to 60 min  README
``dense_720p_422``                  2,390 s       runs/release_speed_422.md
``rate_25_720p_422``                2,058 s       runs/release_speed_422.md
``errors_reload_720p_422``          1,534 s       runs/release_speed_422.md
``dense_720p``                      1,444 s       runs/release_speed.md
``rate_25_720p``                    1,207 s       runs/release_speed.md
``errors_reload_720p``              1,089 s       runs/release_speed.md
``rate_25_720p_unpaced_422``        883 s         runs/release_speed_422.md
``trace_same_422``, ``trace_same``  2 min each    runs/release_speed_422.md
``coverage`` (33 cases)             17 min        runs/coverage.md
netlist synthesis                   12 to 16 min  runs/netlist_smoke.md
each netlist simulator              17 to 21 min  runs/netlist_smoke.md
``smoke`` on the netlist            1,074 s       runs/netlist_smoke.md
``smoke_422`` on the netlist        1,992 s       runs/netlist_smoke.md
``fault_422`` on the netlist        2,020 s       runs/netlist_smoke.md
four-state run                      13 to 14 min  runs/release_speed.md
==================================  ============  =========================

The 4:2:2 rows were measured at a load average of 15 to 32 on the 15 cores and the 4:2:0 rows in
``make release``, so the two are not directly comparable. Beside the 4:2:2 runs, ``smoke`` took
2,004 s on the netlist, as long as ``smoke_422``. From these figures the frame runs end
about 40 minutes after the word-level model is built, set by ``dense_720p_422``, and every bar but
those of place and route and the captured second is judged about 2.5 hours after the start. The
captured second therefore still sets the wall time, near 3 h 50 min, inside five hours. On commit
2aae49c the frame runs ended 45 minutes after the start, the coverage set of 48 cases took 10
minutes, the netlist build stopped 31 minutes later at the planted fault, the four-state run took
14 minutes, and place and route ended 1 h 40 min after the start. Both captured seconds ended
after 3 h 44 min (runs/release_signoff_422.md).

The two captured seconds start at once, each with its own model. Each prepares its frames with
four jobs, then builds and simulates, and runs the estimator over the whole second beside the
simulation. Run side by side outside ``make release``, each took about 3 h 45 min with its
preparation (runs/captured_second.md), so they set the length of the release run.

Status
------

The ``ci`` set was run by ``make test-top`` from a copy of commit 5518360 with this testbench, beside
``make synth`` and ``make lint`` (``scripts/run_checks.py --jobs 8``), on the shared 15-core machine
at a load average of 30 to 43. All 15 cases passed. The Verilator build took about 4 minutes and
the whole target 23.4 minutes (1,402 s), six cases at a time. Synthesis in the same run took 28.0
minutes (1,681 s), so at that load synthesis, not the testbench, sets the length of ``make ci``.

=============================  ========  =============================  ========
Case                           Wall s    Case                           Wall s
=============================  ========  =============================  ========
``reset_core``                 751       ``crc_errors``                 308
``restart_before_candidates``  741       ``reset_sdram``                331
``restart_lost_confirmation``  737       ``reset_usb``                  329
``restart_continue_frame``     606       ``short_errors``               335
``reset_rx_right``             517       ``skew_drift``                 322
``reset_tx``                   498       ``smoke``                      290
``reset_rx_left``              463       ``link_up``                    14
``stall_right``                360
=============================  ========  =============================  ========

The ``full`` set with the earlier testbench (before the ``ci`` set, the restart cases and the
``STATUS`` reads through a domain reset) was run on a working tree between commits 3d2ddc0 and
adccdce, eight cases at a time at a load average of 20 to 35. 29 of 30 cases passed, in 5 to 450 s
each (``smoke`` 122 s, ``registers`` 450 s). ``rate_25`` failed because stop rose once (``0x0228``
is 1, and the partner saw one rise), against the requirement that frames at 25 % occupancy never
raise stop. That was a design failure, not a testbench one: the packer held each slot until it had
emitted the whole result record, and the lanes took starts unevenly. The cause and the fix are in
runs/rate_latency.md, and ``rate_25`` and ``rate_25_720p`` pass since. On commit 44ab4c0 the
``full`` set passed, 33 of 33 cases, six at a time. The four-state ``fourstate`` run of ``smoke``
failed on that commit and on every commit back to 6cc83ad: the commit unit's macroblock serial had
no reset, its unknown value kept a restart drop pending, and the first slice was abandoned, so no
result came back while the same case passed in Verilator. With the serial reset, ``fourstate``
passes, and so do the ``ci`` set and the commit unit's testbenches. ``selftest`` was not run with the current testbench. The
smoke case also passes on the synthesized netlist of commit c4c8d4c (``make netlist-smoke``,
runs/netlist_smoke.md).

Against the stand-in, the 29 self-test cases pass and each of the 11 planted faults fails its case
(fault 8 in both of its cases), in 9.8 minutes at two cases at a time.
The stand-in has no domain resets, retraining or serial-break detection, so ``reset_core``,
``reset_tx``, ``reset_sdram``, ``reset_rx_left``, ``reset_rx_right``, ``board_reset``,
``retrain_right``, ``serial_break`` and the three restart cases are not in the self-test
(``reset_usb`` passes against the stand-in because the host side of that case does not depend on
the reset). On the stand-in a case takes 6 to 27 s in Verilator, the whole self-test about 10
minutes, of which the Icarus run of fault 4 takes 2 to 3 minutes.

Reading of the interface reference
----------------------------------

Where the interface reference leaves a choice, the testbench takes this reading:

* ``TABLE_CRC`` is checked after the data words and before the CRC word, where it must be the
  bitwise inverse of the CRC word, because whether the CRC word enters the running register is not
  stated.
* Partner-loss flags may be set during power-up, before the forwarded clocks reach the receivers,
  so the host clears ``FLAGS`` just before it sets run and the end checks see the run alone.
* The partner sends the chosen-modes record of a macroblock after every candidate of that
  macroblock has been sent once, whatever the sides (except in ``retrain_right`` and
  ``stall_right``, where the left side must be free to run ahead).
* The ACK and NAK fields of the control record that makes the partner adopt an epoch are not
  applied, since adoption empties the replay buffers.
* A case without a restart expects the CRC error counter of a side to equal the records corrupted
  on it, including a corrupted frame-start record received in state 2.
* ``STATUS.active`` must be 0 within 20 µs of clearing run once the last result has arrived.
* A core reset abandons the trace unit in progress, and the result of that macroblock may already
  have reached the partner. In a case with a core reset, a macroblock begun before the restart may
  therefore have a result and no trace unit. Every unit that is read must still match.
