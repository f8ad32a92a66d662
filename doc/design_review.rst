Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan. Each
finding below is a case worked through the plan that shows a fault. The plan was corrected for every
finding, and each row names the test or run that covers it. Every top-level case named in rows 1
to 11 passed on commit 6cc83ad. The cases of rows 12 and 13 passed on commit 5518360 with the
testbench that adds them. A row whose test is not built yet says so, and the same case is listed in
the known issues of the README until it runs.

Severity is high where the fault loses or corrupts results without a report, and medium where it
stalls the link or misses a rate but is visible to the host.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A partner that chooses the modes of macroblock n from the costs of n closes a serial loop of
       512 clocks of candidates on 16 lanes, 320 for the result record, 230 for the commit and 47 for
       the broadcast. That is at least 1,109 core clocks against 694.4, or 12.5 frames/s.
     - high
     - The chosen-modes record follows the candidates without waiting for their costs. The
       specification records the arithmetic and keeps the external 20 frames/s.
     - Top-level case ``rate_25`` (a 20 x 4 frame paced at 72,000 macroblocks/s, no stop). The
       full-length run at the stated frame size is not run yet.
   * - 2
     - The chosen-modes record of n waits on the right side, which is retraining, while the left side
       fills all four slots with n+1 to n+3. A record of n+4 blocks the left FIFO head, and the single
       stop level also stops the right side from resending. The link deadlocks. A partner that runs
       four macroblocks ahead does the same.
     - high
     - Receivers NAK a record beyond the slot window, so every record at a FIFO head has a slot. Stop
       forbids only the start of a new macroblock. Records of begun macroblocks, replays and control
       records always pass.
     - Link model (two sides, window, stop). Top-level cases ``retrain_right``, ``stall_right`` and
       ``ignore_stop``.
   * - 3
     - A reset of rx_left alone drops the Gray pointers asynchronously. The core pops stale control
       entries or sees phantom entries, and after the clock returns the write side sees a full FIFO
       for good.
     - high
     - Every crossing FIFO has a flush handshake. A reset on either side resets both pointer sets and
       their synchronized copies, and both ports stay idle until both sides have left reset.
     - Top-level cases ``reset_core``, ``reset_tx``, ``reset_sdram``, ``reset_usb``,
       ``reset_rx_left`` and ``reset_rx_right``, and the unit testbenches' reset cases, each with an
       access in the first cycle after the reset ends.
   * - 4
     - A partner reload after the chosen-modes record of n arrived on one side but before its chroma
       candidate arrived on the other leaves n marked as having chosen modes. Its slot never frees and
       the broadcast interlock waits forever.
     - high
     - A macroblock is complete only when its arrival mask shows all 26 candidates and the
       chosen-modes record. At a loss every incomplete macroblock is dropped, its slot freed, its
       partial result cancelled and its broadcast interlock released.
     - Link model (restart). Top-level cases ``reload`` (between the last candidate and the
       chosen-modes record on opposite sides, ready within 1 ms of clock return) and
       ``reload_mid_frame``.
   * - 5
     - A core reset alone for 2 µs. The receivers keep accepting and acknowledging records that
       nothing reads, the core re-reads stale entries, and the return link restarts at sequence 0
       while the partner expects a later number. The replay buffer fills and the link hangs.
     - high
     - A reset of the core or tx domain is a link restart in both directions. No record is accepted
       and no ACK is sent during it, the sequence numbers restart through the handshake, records are
       discarded until a frame start, and the loss is flagged.
     - Link model (restart at either end). Top-level cases ``reset_core`` and ``reset_tx``.
   * - 6
     - At the first macroblock of a slice, cleared neighbor flags give coded_block_flag ctxIdx 93
       instead of 96 and coded_block_pattern ctxIdx 76 instead of 73. At a row start the left
       registers still hold the previous row. Luma DC and chroma DC flags were not kept.
     - high
     - An availability bit per neighbor, and the standard's default per syntax element for an
       unavailable neighbor (1 for coded_block_flag, 0 for coded_block_pattern). Luma DC, Cb DC and
       Cr DC flags are kept in the left registers and the line store.
     - Model unit tests with hand-worked ctxIdx at macroblock 0, at a row start and in the first row
       of a slice. Top-level case ``frame_6x3`` (several rows, two slices).
   * - 7
     - On all-nonzero frames with levels of 2 or more the lanes need about 768 clocks per macroblock
       and the commit runs ahead. A candidate of macroblock (9,5) starts from the context generation
       of (8,5) but reads the neighbor flags of (10,5) from the single copy in the commit unit.
     - high
     - Neighbor terms are broadcast with the context generation into the lanes' two-generation
       copies, so contexts and flags retire together. The commit unit never overwrites a generation
       that has not been broadcast.
     - Lane testbench assertion that no broadcast writes the generation of a running candidate.
       Top-level case ``frame_6x3`` (all-nonzero slice) with a checker on every lane that stops the
       run when a candidate starts with the wrong generation.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 8
     - The chosen-modes record of n arrives on the left while a candidate it names, sent earlier on
       the right, failed its CRC and is being replayed. S(n-1) is ready, so the commit of n starts and
       reads coefficients left in the slot by macroblock n-4. S(n) and the neighbor flags are wrong
       for the rest of the slice, and the link reports a good recovery.
     - high
     - The commit of n starts only when G(n) is present, the chosen-modes record is present and the
       arrival mask shows every candidate that the record names completely written.
     - Link model scenario. Dispatcher case ``late_named``. Top-level case
       ``replay_named_candidate``.
   * - 9
     - After a restart the estimator discards records until a frame start. The frame start on the
       left is corrupted and replayed while valid candidates of macroblock 0 arrive in order on the
       right. They are discarded and acknowledged, so macroblock 0 can never complete, its slot is
       never freed and stop stays high. Waiting for a frame start per side loses a whole frame on the
       side that carries none.
     - high
     - The partner sends a numbered frame-start record on both sides ahead of the frame's records.
       After a restart each side discards up to its own marker, and the dispatcher accepts data only
       when both sides show a marker of the same frame.
     - Link model scenario (marker corrupted on one side). Receiver case with the corrupted and
       replayed marker. Top-level case ``marker_after_restart``.
   * - 10
     - A slice that starts mid-row (address 410 in an 80-wide frame). Its left neighbor 409 and the
       top neighbors 400 to 409 of macroblocks 480 to 489 belong to the previous slice, but a rule
       that clears availability only at row starts and in a slice's first row keeps them available.
       A model written from the same rule agrees with the RTL.
     - high
     - The estimator keeps the address of the slice's first macroblock. Left is available when the
       column is not 0 and the address minus 1 is not below it. Top is available when the address
       minus the frame width is not below it.
     - Model unit tests of availability and costs at 410, 480 to 489 and 490. Commit unit and
       top-level case ``frame_6x3`` with a slice that starts mid-row.
   * - 11
     - No header field carries the slice start or the slice QP, so a separate control record would
       have to. Suppose it is replayed on the left while candidates of the slice's first macroblock
       arrive on the right. The lanes cost them from S(n-1) and the old slice's neighbors instead of
       the initial state.
     - high
     - Every candidate and chosen-modes header carries first_in_slice and the 6-bit slice QP. The
       start state G(n) of a first macroblock is the initialization state of its slice QP, and its
       candidates wait until that generation has been broadcast.
     - Model unit test of the generation at a slice boundary. Top-level case
       ``replay_slice_start``.

Model checking
--------------

The Murphi models of the link protocol and the receiver pipeline were run before the link RTL was
written. Two counterexamples changed the design. The rules that fixed them, with the other rules
that the models needed, are stated in the link chapters of the interface reference and the
specification.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - After a core reset the partner sends its restart record twice on the right side. The first
       is accepted and the link control record that confirms it is lost. The second arrives
       corrupted, so the side NAKs sequence 0 in the new epoch. The partner, still waiting for a
       confirmation, gets a NAK that its handshake does not expect, and the side never resumes.
     - medium
     - A link control record of the new epoch that shows the side in state 2 or 3 confirms the
       restart on that side, whether its NAK flag is set or not. Its ACK field is then 255 and a
       NAK names sequence 0.
     - Link model (restart, lost and corrupted records). Top-level case
       ``restart_lost_confirmation`` (core reset, the control record that confirms the right side
       lost, the second restart record corrupted and answered with NAK(0) and ACK 255).
   * - 13
     - A partner continues the interrupted frame after a core reset that came after both
       frame-start records of the next frame and before its candidates. After the handshake its
       candidate and chosen-modes records arrive before any frame-start record, so the receiver
       acknowledges and discards them. The partner has nothing left to send, and the macroblock is
       lost without a restart to account for it.
     - high
     - After the handshake the partner's first sequenced record on each side is the frame-start
       record, at sequence 0, of a frame it has not begun, and it sends no record of the
       interrupted frame. Records discarded before a frame-start record are acknowledged and
       counted.
     - Link model mutant of a partner that continues the frame. Top-level cases
       ``restart_continue_frame`` (that partner: its records acknowledged, dropped and counted,
       results resumed at the next frame) and ``restart_before_candidates`` (the same core reset
       with a partner that starts a new frame).
