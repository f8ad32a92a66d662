Link behaviour and resets
=========================

The link recovers from record errors, lost acknowledgements, stop, retraining and partner reloads
without host action. Errors cost time and are counted, and records are lost only at a restart, which
drops the macroblocks that cannot be finished and resumes at the partner's next frame. The record
formats, the protocol rules and the registers named here are defined in the interface reference. This
chapter gives what each event loses, keeps, counts and flags. The practice follows the CRC framing of
"Optical Multiplexer Board 6U Prototype" (section 3.1.1.3) and the error recovery of "The Readout
Driver for the ATLAS Muon Endcap Trigger and its architecture and design language techniques" (section
"ROD - required functions").

Forward link errors
-------------------

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Event
     - Receiver
     - Outcome
   * - CRC error in a record
     - Rolls the record back, sends NAK(expected) if its NAK is armed, counts a CRC error.
     - The partner resends from the NAKed record. Records that follow are sequence errors and are
       dropped without another NAK until the resend arrives. Nothing is lost.
   * - Framing error
     - Rolls back, NAKs if armed, counts, and hunts for an idle or training word.
     - The idle word that the partner sends before its resend lets the receiver find the next header.
   * - Record lost whole
     - The next record is a sequence error and is NAKed.
     - As for a CRC error.
   * - NAK lost on the return link
     - No further NAK, because the NAK stays disarmed until the expected record arrives intact.
     - The partner's replay timer (64 µs) resends from the oldest unacknowledged record.
   * - ACK lost on the return link
     - The next control record carries the cumulative ACK.
     - If the partner's timer expires first, its resends arrive as duplicates. They are dropped and
       the ACK is repeated at once.
   * - Record beyond the slot window
     - Rejects it and NAKs. A resend that is still beyond the window is NAKed again.
     - The partner resends once a slot is freed. A partner that ignores stop loses nothing.
   * - Receiver FIFO full
     - Rejects the record and NAKs.
     - As for the slot window. This happens only while the dispatcher holds a side at a frame-start
       marker for long, for example while the other side retrains.
   * - Repeated framing or CRC errors, or a long hunt
     - Retrains, keeping its expected sequence number and FIFO contents, then sends NAK(expected).
     - Records of that side wait in the partner's replay buffer. The other side runs on until slots
       fill and stop rises. Nothing is lost.

Return link errors
------------------

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Event
     - Estimator
     - Outcome
   * - CRC error in a result record at the partner
     - On the partner's NAK, finishes the current record, sends an idle word and resends from the
       NAKed record.
     - Nothing is lost. Resends are counted.
   * - NAK or ACK lost on the forward link
     - The replay timer (``REPLAY_TIMEOUT``) resends from the oldest unacknowledged record.
     - The partner drops the duplicates and repeats its ACK.
   * - Replay buffer full
     - Takes no new result from the result FIFO.
     - Results wait in the result FIFO and then in the packer. Slots stay in use and stop rises.
       Nothing is lost.

Stop
----

Stop rises when only one macroblock slot is free and falls when two are free. The partner finishes the
macroblocks it has begun and then waits, so stop only delays the partner. Because stop never holds
back resends or link control records, the record that frees a slot always gets through. Stop is also
held high while run is 0 and while the core or tx is in reset. The stop counters count only the rises
and cycles caused by slots.

Restart
-------

A restart is caused by a reset of core, tx, rx_left or rx_right, by a partner reload (which holds
that side's rx domain in reset), by a restart request from the partner, by a frame-start serial break
or by ``CONTROL.link_restart``. It increments the epoch (a tx reset sets it to 0 instead), sets
``FLAGS`` bit 2 and counts a link restart. At the restart:

* A macroblock is kept only if it and every older macroblock in the slots has its chosen-modes record
  and all 26 candidates. A kept macroblock finishes its costs and its commit and is traced, but its
  result is not sent.
* Every other macroblock is dropped. Its slot is freed, its partial result cancelled, a commit of it
  abandoned, and every wait on it (the commit chain and the generation broadcast interlock) released.
  It is counted and flagged and leaves no trace unit.
* Records of the old epoch still in the receiver FIFOs are discarded by the dispatcher and counted.
* Results in the result FIFO and the replay buffer, and the results of kept macroblocks, are discarded
  and counted as unacknowledged results discarded. They remain in the trace.
* Both forward sides and the return link start again at sequence number 0 after the handshake. Each
  side discards records until its frame-start record, and the dispatcher takes the serial of the
  first macroblock from the markers.

The first macroblock of a frame is the first of its slice, so its start state is Init(slice_qp) and
nothing computed before the restart is used after it.

Partner reload
--------------

When a forwarded clock is absent for 1 µs the side's partner-loss flag is set, its rx domain is held
in reset and the link restarts. Macroblocks are dropped as above. The other side stays aligned and
goes to state 1. When the clock has been present for 10 µs the side trains and reaches state 1, the
partner completes the handshake, and the side is ready within about 105 µs of clock return, well
inside the 1 ms allowed. Results resume with the partner's next frame. The host does nothing.

Ordering cases
--------------

Chosen modes of n on one side while a candidate it names is resent on the other
  The commit of n starts only when G(n) is present, the chosen-modes record of n has arrived and the
  arrival mask shows every candidate that the record names completely written. It does not wait for
  the other candidates. Until the resent candidate arrives, the other candidates of n are costed, the
  commit of n waits and the candidates of n+1 wait for the commit. Nothing reads the slot rows of the
  missing candidate, which still hold macroblock n-4.

Frame-start marker corrupted on one side after a restart
  The partner sends a numbered frame-start record on both sides. Say the marker on the left fails its
  CRC and the right side's marker and the candidates of macroblock 0 arrive intact. The left side
  NAKs and stays in state 2. The right side goes to state 3, but the slot window stays closed until
  the dispatcher has passed markers of the same frame on both sides, so the candidates on the right
  are NAKed. When the left marker arrives, the dispatcher passes both markers and opens the window,
  and the right side's resends are accepted. Had the markers carried different frame numbers, the
  dispatcher would have discarded on the older side up to its next marker.

Slice starting mid-row
  Every candidate and chosen-modes header carries first_in_slice, so the estimator takes the slice's
  first address S from whichever record of that macroblock reaches the dispatcher first, on either
  side. Left is available when the column is not 0 and the address minus 1 is at least S, and top
  when the address minus the frame width is at least S. For a slice starting at 410 in an 80-wide
  frame, macroblock 410 has neither neighbor. Macroblocks 411 to 489 have no top neighbor, and all of
  them except 480, which starts a row, have their left neighbor. From 490 on the top neighbor is
  available.

First macroblock of a slice
  first_in_slice and slice_qp are in every candidate and chosen-modes header, so no separate record
  can be delayed or resent on its own. G(n) of a first-in-slice macroblock is Init(slice_qp), and its
  candidates are held until that generation has been broadcast, like those of any macroblock. Records
  of one macroblock must agree on these fields. A record that disagrees with the first one accepted is
  discarded by the dispatcher and counted.

Reset of one clock domain
-------------------------

Each domain can be reset alone through ``DOMAIN_RESET``. What is seen at the ports during and after
each reset is given in the interface reference.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Domain
     - Link
     - Macroblocks and results
     - Trace, registers and host
   * - core
     - Restart. The receivers accept no record and send no ACK during the reset. The handshake
       completes after release.
     - Every macroblock in the core is lost, with the result FIFO.
     - Registers and counters return to reset values and the tables become invalid. The host reloads
       the tables and sets run. A trace unit in progress is abandoned and a trace read is cut.
   * - tx
     - Restart with epoch 0. The return clock stops, so the partner restarts too.
     - As for a restart, and the result FIFO is flushed.
     - Nothing. Capture continues.
   * - sdram
     - None.
     - None. Trace never stalls the core.
     - Trace units are dropped during the reset and capture restarts at offset 0 with
       ``FLAGS.trace_restarted``. Earlier capture stays readable until it is overwritten. A trace
       read in progress is padded with zeros and ends with status 0x05.
   * - usb
     - None.
     - None.
     - The command in progress is abandoned and the host sends it again.
   * - rx_left, rx_right
     - Restart. That side trains again and the other side stays aligned.
     - As for a restart.
     - Nothing. The partner-loss flag is set only when a clock loss caused the reset.
