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
     - Lane testbench assertion that no broadcast writes a generation copy while a candidate loads
       its start states from it or starts from it; once loaded, a candidate no longer reads the copy.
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

Review of the 4:2:2 release
---------------------------

The plan for the 4:2:2 release (the architecture, specification and interface reference of the
first release) was read by one reader who had only those and the requirements, hunting faults of the
4:2:2 mode in ordinary operation, at limits and at format changes. Four findings were reported.
Three hold, and one was refuted against the design as built.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - A format change through run = 0 while a side holds 4:2:0 records of macroblock 0x41 at its
       FIFO head, which did not count in ``STATUS.active``. The host sets chroma_422 and run. Each
       held 128-value chroma candidate fills 8 of its 16 rows and the other 8 keep an older
       macroblock's values, so costs and S(0x41) are wrong with no flag. A NAKed 45-word chroma
       record never passes the 88-word trailer check, the slot wedges and the corrective write is
       refused.
     - high
     - The format is carried in header bit [3] of every candidate, chosen-modes and frame-start
       record and of every result record and trace unit, and receivers frame by it. A change is
       taken only while idle, with held records counted in ``STATUS.active``, and applies from the
       next frame start through a link restart. A record of the other format is acknowledged,
       dropped with its macroblock, counted and flagged, never NAKed.
     - Top-level cases ``format_held``, ``format_refused``, ``format_mismatch``,
       ``format_mismatch_420`` and ``format_alternate``; dispatcher unit runs ``mismatch_420``,
       ``mismatch_422`` and ``mismatch_first``.
   * - 15
     - A core reset (loss of PLL lock or ``DOMAIN_RESET``) while running 4:2:2 reset ``CONTROL`` to
       0. The partner resumes in 4:2:2 and its 88-word chroma record is framed as 45 words and fails
       the trailer check on every resend. The slot keeps active at 1 and the corrective write is
       refused.
     - medium
     - A core reset keeps the format, a loss of PLL lock included, and only the board reset clears
       it. With the header format bit a mismatch is dropped and flagged instead of resent.
     - Top-level case ``reset_core_422``; host unit case "chroma format kept through a core
       reset".
   * - 16
     - Cb DC [1, 1, 0, 0, 0, 0, 0, 0] in 4:2:2. With Min(i / 2, 2), positions 0 and 1 code
       significance at ctxIdx 149 and last at 210 on consecutive clocks, as do 2 and 3, and 4 to 6.
       Forwarding built only for 8x8 maps and truncated-unary prefixes would read a stale state for
       the second bin, so the cost and every later state of the candidate would be wrong.
     - high
     - Forwarding on any address match between consecutive bins of a port. The lane's context port
       and the commit unit's context store already forwarded on any match, so no RTL change was
       needed.
     - Lane testbench: this block and the other 4:2:2 chroma DC patterns with repeated contexts,
       against the model. On commit 2aae49c, with the port's forwarding forced off in a copy of
       ``lane_port.v``, 415 of the 498 4:2:2 candidates of the functional vectors failed (650 of
       733 over the four vector files), and a file of 64 candidates made only of these DC patterns
       failed 64 of 64 with forwarding off for the map and last contexts and passed on the RTL. The
       figure first given here (1,538 of 1,902) could not be reproduced from the repository. The
       plant is not a target of the repository.
       Model unit tests with hand-worked ctxIdx (``tests/model/test_chroma422.py``).
   * - 17
     - Read as one record at a time with one 144-bit entry per clock, a 4:2:2 macroblock needs 755
       FIFO entries against 694.4 clocks. Refuted as built: the dispatcher drains both sides
       concurrently and writes rows in turn, and the unpaced 4:2:0 full frame took 507.9 core
       clocks per macroblock. The interface reference's contention row still said one whole record
       at a time.
     - none
     - The contention row states the concurrent drain as built, and the specification's rates
       give the drain capacity (14 coefficients per clock) against 8.8 and 9.6.
     - Full-length runs ``rate_25_720p_unpaced_422`` (528.9 core clocks per macroblock, at most
       694.4 required) and ``rate_25_720p_422`` (no stop rise), both bars of ``make release``
       (runs/release_speed_422.md).

Review of the 4:2:2 formats
---------------------------

Before their RTL was written, the changed formats and rules of the 4:2:2 release were read by one
reader who had no part in them and had only the requirements, the specification and the interface
reference. Seven findings were reported. The documents were corrected before the RTL was merged,
except where a row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - After a record of the other format, the dispatcher discards records up to a frame start of
       the current format, but discarded records take no slot, so W never moves. The partner's next
       record beyond the window is NAKed for good, it never reaches the next frame start, and the
       link stalls until the host writes ``CONTROL.link_restart``.
     - medium
     - While the dispatcher waits, the slot window stays open with W at the newest discarded serial
       plus 3. The frame-start records of the current format anchor the window and the first serial
       as after a restart, and their serial is not checked for a break.
     - Top-level cases ``format_mismatch`` and ``format_mismatch_420``; dispatcher unit runs
       ``mismatch_420`` and ``mismatch_first``, which time out with the window planted closed.
   * - 19
     - The partner cannot learn the format from the link. After a reload, or a restart that the
       host did not order around its own partner change, the two ends run different formats, and
       every frame is dropped.
     - medium
     - The return link carries the current format in bit [3] of its restart and link control
       records, and the partner begins every frame in the format of the latest of them. The host
       sets only ``CONTROL.chroma_422``, and its restart starts 4 core clocks after the write so
       that the first restart record of the new epoch carries the new format.
     - Return link unit cases (format bit of restart and control records). Top-level partner:
       takes the next frame's format with a new epoch.
   * - 20
     - An accepted format change while the last results of the old format are still
       unacknowledged restarts the link, which discards up to four completed results.
     - medium
     - A change of chroma_422 is also refused while a result is held in the result FIFO or the
       replay buffer.
     - Register unit case (change refused while a result is unacknowledged).
   * - 21
     - A mismatch can drop an older macroblock that would have completed, depending on which side's
       record the dispatcher takes first.
     - low
     - None. The dispatcher drops every incomplete macroblock as at a partner reload, where the same
       order decides. Every result that returns is exact and every drop is counted, and the
       contention row states it.
     - Link model (drops at a mismatch). The top-level partner sends the mismatched macroblock only
       after every earlier result, so no top-level case drops an older macroblock.
   * - 22
     - The bits of the stored flags and the neighbor-term word that the format does not use had no
       stated value, yet the expected files and the digest compare them.
     - low
     - Every bit that the format does not use is 0, stated for both words.
     - Commit unit testbench (stored flags, neighbor terms and digest of every macroblock, both
       formats).
   * - 23
     - The row-start example's top macroblock (luma_dc 1 with cbp_luma 0100, luma_bottom 0110) is
       one that no commit can leave, and the 4:2:2 example reused it.
     - low
     - The example uses an Intra 4x4 top macroblock with cbp_luma 0100, luma_bottom 0010 and
       luma_dc 0, and its contexts were recomputed and checked with the model.
     - Model bin trace of the example.
   * - 24
     - The link model paces all-nonzero macroblocks at 768 core clocks, about half the lanes' 1,524
       (4:2:0) and 1,651 (4:2:2), so stop is exercised at less than the real pace.
     - low
     - None in the model. The full-length all-nonzero runs send unpaced, so stop rises at the RTL's
       own pace.
     - Full-length all-nonzero runs, 1,533.9 core clocks per macroblock in 4:2:0 and 1,661.4 in
       4:2:2 (``dense_720p_422``, runs/release_speed_422.md).

Found by the top-level full set of the 4:2:2 release
----------------------------------------------------

The first run of the whole ``full`` set on the 4:2:2-capable RTL failed two cases. One was a fault
of the RTL against the interface reference, the other of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 25
     - A partner that ignores stop sends records before run is set. Once ``STATUS.active`` also
       counted records held at a receiver FIFO head, the table loader was locked by the first such
       record, which arrived in the middle of the host's table burst: one word was refused, the
       burst answered status 0x01, the table never became valid and run was refused. A loader burst
       was no longer decided as a whole at its header.
     - high
     - The table loader is locked while the estimator codes (run set or a unit busy), not by a held
       record, which is never coded before run is set. Neither can change inside a burst, so the
       burst is again decided at its header. The interface reference states the rule.
     - Top-level case ``ignore_stop``; host unit case "table load while a record arrives before
       run", which fails on the old RTL.
   * - 26
     - The top-level testbench read the counter of records of the other format into the word that
       held ``FLAGS`` before checking ``FLAGS.trace_restarted``, so the 4:2:2 sdram reset case
       failed on a correct design.
     - low
     - The counter is read after every check of the ``FLAGS`` word.
     - Top-level case ``reset_sdram_422``.

Found by reading the RTL against the documents
----------------------------------------------

The lanes, the commit unit, the receiver training and the CRC modules were read in full against the
specification and the interface reference after the release run of commit 2aae49c. The lanes
showed no fault, and the CRC modules matched a bit-serial reference on 20,000 random words and on
every test vector of the interface reference. The documents were corrected where they differed
from the RTL: the lane's split accumulator, the broadcast beat layout, the training step length,
setting phase and time bound, and the first step of a run of good delay steps.

A later reading of the restart paths found the first part of row 29, and the dispatcher bench case
written for it found the second report of a slot at a second restart. A reading of the receiver
framer in full against the link chapters of the interface reference found rows 30 to 34; it read
the return link only in part and did not reach the dispatcher's side of the broadcast interlock.
The fixes of rows 30 and 31 are written and checked at unit level (commit f8f3bed) but not kept,
because the full design then missed the left receiver's clock on three seeds of four.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 27
     - A partner reload lands while macroblock 5 is in its commit, one of its unnamed candidates
       still missing, so the restart drops it. The engines had already taken the commit, and
       ``abandon`` left such a commit alone: the unit still broadcast and announced its generation
       after the restart, raised commit_done and emitted its digest. When the next frame starts at
       serial 5, its first trace unit is paired with the stale digest; when it starts 120 serials
       earlier, every trace unit of the new frame is dropped. Results to the partner are not
       affected.
     - high
     - Fixed. The engines cannot be flushed inside a macroblock, so a dropped commit that they
       have taken runs to its end on the rows of its slot and its state and flags are thrown away;
       the commit unit reports the drain and the dispatcher keeps the slot until it ends; no slice
       or initialization starts before the engines are idle; the broadcast cancel also covers a
       request registered in the clock after the restart, and a broadcast already streaming runs
       to its last beat but is not announced if the cancel covers its serial at any clock of the
       stream; the commit unit sends no digest, and the result packer begins no result record, of a
       dropped macroblock after the clock of the restart, the packer acting on the restart pulse and
       serial rather than on the dispatcher's slot-by-slot drops; and the trace merge discards every
       result and digest of a dropped serial that it holds or is receiving in that clock.
     - Commit-unit cases ``abandon`` and ``abandon422`` (in ``make -C tb/commit test``), the
       dispatcher bench's check that no slot is freed while its commit drains, the trace merge's
       restart cases (``tb/trace/run.sh``), ``make -C tb/commit broadcast_window``,
       ``make dropped-result`` and top-level cases ``reload_in_commit`` and
       ``reload_in_commit_older``.
   * - 28
     - Two equally long runs of good delay steps, taps 10 to 39 and 70 to 99: the receiver sets
       tap 25, and the interface reference said the later run wins.
     - low
     - The interface reference now says the earlier run is kept, as the RTL does. Either choice
       centers the delay in an open eye.
     - A receiver training bench with a two-eye pattern, run once outside the repository.
   * - 29
     - The dispatcher reports each slot that a restart drops to the result packer, one every two
       clocks, and the packer keeps the record order of every slot it was told of. An announcement
       in the clock of the drop request opened the slot at the packer, but the report was formed
       from the announced flags before that clock's announcement, so the opening was never dropped
       and the packer's record order waited on it for good. A second restart while a dropped slot
       was still live, its started candidates or its commit still running, reported that slot
       again, and a drop request in the clock of a report kept that slot's bit, which reported it
       again as well.
     - high
     - Fixed. A drop request also reports the slot announced in its clock, adds only slots that no
       earlier restart dropped, and never keeps the bit of a report sent in its clock; a dropped
       slot is freed only after its report.
     - Dispatcher bench: every drop report is checked against the openings that a restart drops,
       in every case; ``restart_announce`` meets the announcement in the clock of the drop at 2 of
       its 16 restarts and fails without the fix; ``second_restart_20``, ``_60``, ``_150`` and
       ``_400`` fail on the dispatcher before the fix of the second report. The report in the clock
       of a drop request and the free before the report were found by reading and have no case
       that meets them.
   * - 30
     - A side in state 3 retrains (hunt limit or framing errors), and the link restart pulse falls
       in the very clock of the retrain. The retrain won, the side kept its state as the one to
       resume, and the line that sends a training side to state 1 at a restart acts only once the
       state is training. After training the side went back to state 3 with its old epoch and
       expected sequence, the partner took it as confirmed and sent the frame start at sequence 0,
       and the receiver counted it as a duplicate: the link stayed stuck until the host restarted
       it.
     - high
     - Open. Setting state 1 as the state to resume when a link restart or core hold falls in the
       clock of a retrain, as one during training does, passes the bench below and the receiver
       alone, but with the fix of row 31 the left receiver missed its clock at full size on three
       seeds of four, so the RTL keeps the old framer.
     - Framer bench (``make -C tb/rx framer``, outside ``make ci``): the restart pulse from two
       clocks before to two after the retrain, from the hunt limit and from framing errors; only
       the coinciding clock fails, and it fails on the current framer.
   * - 31
     - A NAK is pending; the expected record is accepted and a corrupt header follows directly, so
       its framing error is judged in the clock of the acceptance. The NAK's armed flag rose only at
       the end of that clock, so the error got no NAK(expected), and if it was the last record
       before a pause the partner waited for its 64 µs replay timer.
     - medium
     - Open. Nakking such a header error from a flop one clock later, with the advanced expected
       sequence, passes the bench below; it was taken back with the fix of row 30.
     - Framer bench: the header error after 0, 1 and 2 idle words, in states 2 and 3; only the
       0-word runs fail, and they fail on the current framer.
   * - 32
     - A CRC error that reaches the retrain count falls on the record before a restart record, so
       the retrain starts in the clock the restart record is accepted. The restart is counted and
       expected is cleared, but the side epoch is not taken and the side comes back in state 1, so
       the partner's repeated restart record is accepted and counted again.
     - low
     - Open. Counter 0x0208 can count one restart twice; nothing is lost.
     - Found by reading only; no case.
   * - 33
     - A candidate record with a candidate number of 26 to 31 and header bit [3] at 0 is framed as
       a 45-word record, where the interface reference gives the short length only to candidates
       22 to 25.
     - low
     - Open. The record is a framing error either way; it fails at the trailer check instead of the
       candidate check, and hunting starts at word 45 instead of 89.
     - Found by reading only; no case.
   * - 34
     - A framing or CRC error in the microsecond tick that ends its error window is not counted:
       the window closes, and the error neither reaches the limit nor opens a new window. Four
       errors within the window time of the first can then fail to start a retrain.
     - low
     - Open. A retrain can come one error later than the interface reference's count says.
     - Found by reading only; no case.
   * - 35
     - A tx reset makes two restarts, at its assertion and at its release. The first drops serials 1
       to 5 and the commit unit waits to resync at serial 1. At the second, serial 1's slot is
       still being dropped and complete, so it counted as kept and the restart named serial 2 as
       the first dropped. The manager, still at serial 1, took serial 6 of the next frame as at or
       after the pending drop and abandoned it, then took serial 7 as a slice member. In a second
       way, a restart 1 to 7 µs into a frame named the frame's first serial while the manager held
       a serial of the old epoch, and the drop outlived the restart.
     - high
     - Fixed. A slot counts as kept only if it is complete, announced and not being dropped, and the
       first dropped serial is the oldest slot's serial plus the number kept. While the manager
       waits to resync its serial is not compared, and the drop ends once no kept slice is queued;
       entering the resync clears the commit request window.
     - Top-level ``reset_tx_after_commit``, ``restart_early_in_frame`` and
       ``reset_tx_early_in_frame``, which fail on the earlier RTL by a time-out and by the
       commit-request assertion; commit bench ``resync``; dispatcher ``restart_writing_60`` and
       ``_150``.
   * - 36
     - A link restart cause falls in the clock in which the return link chose a link control
       record, or the partner asks for a restart from state 3. The first record of the new epoch
       was a control record, or control records of the new epoch showed the sides' old state 2 or
       3 with their ACKs, because the side status reaches tx about 100 ns after a restart. A
       partner that took such a record as confirmation stopped its restart records, and the sides
       stayed in state 1.
     - high
     - Fixed. A restart begun in the clock of the choice sends the restart record in place of the
       control record. Each side status carries the epoch of the restart record that brought the
       side to state 2, and the return link shows state 1 for a status of another epoch.
     - Top-level monitor of every return record in every case; ``restart_sweep_host`` and
       ``restart_sweep_partner`` fail on the earlier RTL; return link bench
       ``restart_around_control`` and ``partner_restart_status``.
   * - 37
     - A partner asks for a restart and its repeated restart record of the new epoch arrives before
       the return link has sent its own restart record. The restart was confirmed at once and the
       epoch had no return restart record.
     - medium
     - Fixed. Confirmation waits until the restart record of the epoch has gone out.
     - ``restart_sweep_partner`` (the monitor requires the restart record of an epoch before a
       control record of it shows state 2 or 3).
   * - 38
     - One frame-start serial break. The dispatcher raised its restart request again every four
       clocks until the restart notice came back, and each rise after the first restart record
       had gone out made another restart.
     - medium
     - Fixed. A break raises one request, and the dispatcher takes no head and starts no drop until
       the notice.
     - Top-level ``serial_breaks`` with 12 breaks and the exact restart count; dispatcher
       ``serial_break_notice_8`` and ``_60``.
   * - 39
     - The tx reset clears the replay pointers and record counts at once and asynchronously, and
       the core sampled each bit alone with no flush, so a core edge inside the reset's skew could
       read a level of 672 for a 512-word buffer and latch it in 0x0105.
     - low
     - Fixed. The core copies of the replay pointers and counts are held cleared by the tx reset or
       the core reset, through a reset synchronizer, until two core clocks after both have ended.
     - Return path bench ``replay_flush`` with per-bit clear times (fails on the earlier RTL);
       return link bench ``replay_level_in_reset``; top-level ``replay_levels_reset_tx`` and
       ``reset_tx_empty_format``.
   * - 40
     - The stop request crossed to tx was ``core_stop || !run``, a LUT after two core registers,
       which can glitch low when run clears in the clock in which the slot count falls.
     - low
     - Fixed. One core register forms the request.
     - The synchronizer input check of ``make check-constraints`` fails on the earlier RTL; the
       glitch itself cannot be shown in RTL simulation.
   * - 41
     - A partner reload stops the forwarded clock and starts it again, but the receiver start
       sequence ran only at power-on, so the divider and gearboxes could be left out of step.
     - medium
     - Fixed. After the clock monitor qualifies the clock's return, the sequence runs again before
       the side's reset is released.
     - Top-level start-sequence probe in every case; ``reload``, ``reload_mid_frame`` and
       ``reload_422`` fail with it on the earlier RTL. The misalignment itself cannot be shown by
       the behavioural models.
   * - 42
     - Two NAKs on one side within one sampling interval of the side status crossing (about 7 rx
       clocks) flip the NAK toggle twice, so the return link sees no change and reports neither.
       It needs a resend that arrives right after a NAK, is accepted, and is followed at once by
       another bad record.
     - low
     - Open. The partner's replay timer recovers; nothing is lost.
     - Found by reading only; no case.
