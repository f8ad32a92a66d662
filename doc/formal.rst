Formal models
=============

The link replay protocol and the receiver's record pipeline are checked with two Murphi models
before their RTL is written. ``formal/link.m`` holds the messages of the forward and return links,
the two receiver sides, the dispatcher's slots and the partner. ``formal/rx_pipeline.m`` holds one
receiver side clock by clock, from the framed word to the dispatcher's read port. rumur turns each
model into a C verifier that visits every reachable state of the model at its small size. A run
fails on a violated invariant or assertion, on a state with no enabled rule, on a cover that is
never reached and on a violated liveness property.

Running the models
------------------

``make model`` at the top level calls ``make -C formal model``. Each run generates the verifier with
``rumur --deadlock-detection stuck``, compiles it with ``cc -O2 -mcx16 ... -lpthread`` and runs it
under ``timeout 300``. Outputs go to ``build/formal/`` (``BUILD=`` moves them). The target fails if
rumur, cc or timeout is missing, if generation or compilation fails, if the verifier reports an
error, or if it does not finish in time. The runs go one after another, because each verifier uses
every core.

.. list-table::
   :header-rows: 1
   :widths: 16 44 14 14 12

   * - Target
     - Checks
     - States
     - Rules fired
     - Time
   * - ``link``
     - ``link.m`` at full size: invariants, assertions, stuck states, covers
     - 13,682,764
     - 102,122,554
     - 92 to 140 s
   * - ``link-liveness``
     - ``link.m`` with ``LIVENESS_RUN`` set, at the reduced size given below
     - 1,570,088
     - 9,406,205
     - 99 to 114 s
   * - ``rx-pipeline``
     - ``rx_pipeline.m``: everything, liveness included
     - 1,244,356
     - 5,924,592
     - 29 to 42 s

Times are for 15 threads. The lower figure is from an idle machine, the higher one from a run that
shared the machine with place-and-route jobs. The whole target takes 4.3 minutes on an idle machine
and 5.5 minutes in the shared run. Each model stays under the 300 s limit in both. The state counts
are those of the current model, which took 4.8 minutes in all beside a release run.

rumur proves liveness in a single-threaded pass after the search. On the full link model that pass
did not finish within ten minutes, with 32 million states still unproved, so the link model is
checked twice. The second run flips ``LIVENESS_RUN`` with ``sed`` and fails if the flip
did not happen.

Link model
----------

Contents
~~~~~~~~

The partner sends a fixed stream of records. Each frame begins with a frame-start record on the
left side and one on the right side, followed by the candidate record and the chosen-modes record of
each macroblock. The partner puts every candidate and chosen-modes record on either side, chosen
freely. Each side has its own go-back-N sender with a replay buffer. A NAK or a cumulative ACK
frees the buffer up to the sequence number it carries, and a NAK also resends from there. The
replay timer resends from the oldest unacknowledged record at any time while records are
outstanding.

Stop is computed from the slots (high with one slot left, low with two free). The partner samples
it after an arbitrary delay, so the model contains a partner that reacts at once, one that begins
macroblocks beyond the slots before it reacts, and one that never reacts. While its sampled stop is
high the partner begins no macroblock. The left frame-start record begins the first macroblock of
a frame, and the candidate record begins any other. Every other record still goes out.

Each forward side carries one record at a time. A record is delivered, delivered corrupt (a CRC
error, which is a distinct kind of message that carries nothing) or lost. The link control record
that answers it reaches the partner at once or is lost. Periodic link control carries the current
cumulative ACK and never a NAK.

Each receiver side accepts only the expected sequence number. It sends one NAK for a corrupt
record, a gap, a record beyond the slot window or a record that finds its FIFO full, and no further
NAK until the expected record is accepted. A duplicate is dropped and acknowledged. After a restart
a side discards, with acknowledgement, every record before its frame-start record.

The dispatcher holds at a frame-start record until both FIFO heads show one. When both show the
same frame it takes both. After a restart it anchors its slot window at the first serial number of
that frame. If the frames differ, it drops the older side's marker and discards that side up to its
next marker. Slots are taken in serial order, and the window passed to the receivers is the
oldest open serial plus one. Until the dispatcher is anchored the window is closed. The dispatcher
writes one candidate at a time through its write port. The write takes an arbitrary time, and the
arrival-mask bit is set at its end. Commit of macroblock n needs commit n-1, the chosen-modes record
of n and the mask bit of its candidate. A macroblock completes, in serial order, once it is
committed and its candidate is written. Its result record then goes into the return link's replay
buffer, so a full buffer holds the completion back.

The return link carries result records with sequence numbers and replay, and restart records. Both
can be lost or corrupted, and the partner answers results with ACK and NAK.

A restart is either a core reset or a partner reload. A partner reload stops the forwarded clocks,
so nothing in flight on the forward sides survives. The partner also loses its sequence numbers and
its epoch. At either restart the estimator increments the epoch and stops both receiver sides. It
empties the FIFOs and drops every incomplete macroblock. It discards unacknowledged results and
sends the restart record on the return link until the handshake completes. A partner that sees a
restart record with an epoch other than its own resets its senders and its result receiver. It
moves to the next frame start and sends a restart record on each side until that side's link
control of the new epoch confirms it. A receiver side starts at sequence number 0 when it takes a
restart record of the current epoch. The model completes the return link's handshake on the first
restart record or link control record of the current epoch that arrives on either side.

Sizes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Quantity
     - Model
     - Design
   * - Forward sequence numbers, window
     - 4, 2
     - 256, 64
   * - Return sequence numbers, window
     - 4, 1
     - 256, 64
   * - Slots
     - 2
     - 4
   * - Frames, macroblocks
     - 2 frames, 3 macroblocks (2 and 1)
     - 3,600 macroblocks a frame
   * - Records per macroblock
     - 1 candidate, 1 chosen modes
     - 26 candidates, 1 chosen modes
   * - Receiver FIFO per side
     - 1 record
     - 512 words of 144 bits
   * - Restarts
     - 1, before the second frame begins
     - any number
   * - Epoch
     - 2 bits
     - 2 bits

With three macroblocks and two slots, a partner can run one macroblock beyond the window, and a
restart can be followed by a new frame.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Property
     - Meaning
   * - accepted record is the next one the partner sent on this side (assertion)
     - Every record a receiver accepts is the record that the partner holds at the receiver's expected
       sequence number, sent in the current epoch. Together with FIFO order this gives in-order,
       exactly-once delivery per side.
   * - candidate written once, chosen modes written once (assertions)
     - No record reaches a slot twice.
   * - record at fifo head has a slot (assertion and invariant)
     - Every candidate or chosen-modes record at a FIFO head has a slot.
   * - record belongs to the current frame (assertion)
     - The dispatcher takes no record of one frame while its frame context is another. Since FIFOs
       and slots are emptied at every restart and every accepted record carries the current epoch,
       every completed macroblock has all its records from one frame and one epoch.
   * - commit reads a completely written candidate (assertion)
     - Commit never starts on a candidate that has not arrived or is still being written.
   * - macroblock completes once (assertion), commit in macroblock order (invariant)
     - No macroblock completes twice, and commit n never runs before commit n-1.
   * - markers follow the open macroblocks, discarded record has no slot (assertions)
     - A frame-start record never moves the frame context behind an open macroblock, and a discard
       on a frame mismatch never drops a record that has a slot.
   * - results arrive in order, once each; result belongs to a completed macroblock (assertions)
     - The partner takes every result record once, in serial order, and only for a completed
       macroblock.
   * - sender window within half the sequence space (invariant)
     - Outstanding records on each side and on the return link never exceed the window, and the
       window is at most half the sequence space.
   * - receiver expects a sequence number the partner has sent or is about to send (invariant)
     - Receiver and sender agree within the window in every state of one epoch.
   * - every macroblock begun since the last partner restart completes (invariant)
     - When the link is drained, nothing begun after the last restart has been lost.
   * - link drains (liveness, second run)
     - From every state after the last restart, a state is reachable in which the partner has sent
       everything, everything is acknowledged and every slot is free.
   * - stuck states (``--deadlock-detection stuck``)
     - Every state has an enabled rule. A drained link has an idle rule.

The covers below must each be reached, or the run fails. The first five are the cases from the
second review.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Cover
     - Case
   * - chosen modes arrive while the candidate is replayed on the other side
     - The chosen-modes record of n is taken while its candidate is unacknowledged on the other side
       and that side has a NAK pending (review case 1).
   * - chosen modes arrive while the candidate is being written; commit waits for the candidate
     - The arrival mask holds the commit back (review case 1).
   * - candidate of a new frame after a restart before the other marker
     - After a restart a candidate arrives in sequence on one side while the other side's
       frame-start record is missing and NAKed (review case 2).
   * - record beyond the slot window
     - The partner runs ahead of the slots (review case 3).
   * - record beyond the slot window while the other side misses a record of an open macroblock
     - One side loses records while the other runs ahead (review case 3, design review finding 2).
   * - record finds the fifo full, partner reload, all macroblocks complete
     - The FIFO-full NAK, a reload and a complete run.
   * - restart confirmed by link control
     - The return link's restart is confirmed by the partner's link control record of the new epoch
       before any restart record of that epoch has arrived.

What it leaves out
~~~~~~~~~~~~~~~~~~

These cuts keep the full run under five minutes. Each one is set by a constant at the top of the
model.

* One candidate stands for the candidates that the chosen-modes record names. Candidates it does
  not name, for which the commit does not wait, are not modelled. Lanes, context generations and
  the broadcast interlock are not modelled either. A macroblock completes when it is committed and
  its candidate is written.
* ``EAGER_CORE``: dispatcher steps, commit and completion run before any link step, except the
  end of a candidate write, which can be delayed without limit.
* ``ACK_LOSS_SIDE``: the right side can lose any link control record, the left side only one that
  carries a NAK. ``RESULT_ACK_LOSS``: the partner's answers to results are lost only when they carry
  a NAK.
* A link control record is taken at once or lost, never delayed. ACKs are cumulative and each
  channel keeps order, so a delayed ACK acts as a lost ACK followed by periodic link control.
* The return link has a window of one record.
* One restart, and only before the partner begins the second frame. A run by hand with two
  restarts passed the safety checks (23,304,539 states, 156 s).
* The liveness run has no silent loss (a record is always delivered, possibly corrupt, and a NAK can
  still be lost). It also loses no ACK on either side.
* Serial numbers do not wrap. Training, framing errors other than a corrupt record, retraining
  without loss of sequence, a reset of one receiver side alone and a tx reset are not modelled. A tx
  reset has the same effect as a core reset. The model has no time, so the partner's reaction time,
  the 64 µs timer and the 1 ms resynchronization are not checked.
* Link control for both forward sides shares one record on the return link. The model sends it
  per side.
* The receiver's discard up to its frame-start record and the dispatcher's discard on a frame
  mismatch are never reached by a partner that follows decision 2 below. With a partner that
  continues the interrupted frame they are reached, and case T2 shows what happens.

Receiver pipeline model
-----------------------

Pipeline
~~~~~~~~

``rx_pipeline.m`` has two clocks, interleaved in any order, so any frequency ratio is covered. On
each rx clock one word arrives from the framer. It can be idle, a header (any sequence number, a
length of one or two payload words, in or beyond the slot window), a payload word, a trailer (CRC
good or bad) or a junk word, which is a framing error. The link never stalls. At the header the
receiver checks room for the whole record: the data words and one control entry, against the read
pointers through two synchronizer flops. Each payload word is written at the speculative write
pointer if there was room. At the trailer the record is committed, or the pointer rolls back and a
NAK is requested. A commit needs a good CRC, the expected sequence number, the slot window and room.
It pushes a control entry with sequence number and length, moves the committed pointer, advances
the expected sequence number and clears the pending NAK, all in that clock. A good-CRC duplicate
rolls back without a NAK. A junk word in a record aborts it at once, and one between records
requests a NAK. One NAK is requested until the expected record is committed.

On each core clock the dispatcher can stall, read one data word of the record it is reading, or
take the next control entry. It takes the next control entry in the same clock as the last word of
the previous record. The control write pointer reaches the core through two synchronizer flops,
and the dispatcher finds data only through control entries. No data write pointer crosses the clock
boundary. The pipeline has no other stall
and no bypass.

The arrangement is the data and control FIFO pair of "The Readout Driver for the ATLAS Muon Endcap
Trigger and its architecture and design language techniques" (section "Variable length data
records in FIFOs"). The reader waits for a control entry and knows the length of the record before
it reads. As in "Optical Multiplexer Board 6U Prototype", section 3.1.1.4, a record is judged only
when its CRC has been computed over all of it.

Every data word carries its record's sequence number and word index. A word that is freed or
rolled back becomes undefined, so the verifier stops with an error if the dispatcher reads it.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Quantity
     - Model
     - Design
   * - Data FIFO
     - 4 words
     - 512 words of 144 bits
   * - Control FIFO
     - 2 entries
     - 64 entries of 46 bits in block RAM, per side
   * - Payload per record
     - 1 or 2 words
     - 1 to 86 words
   * - Sequence numbers, window
     - 4, 2
     - 256, 64

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Property
     - Meaning
   * - speculative write into a free word (assertion)
     - The writer never overwrites a word that is committed and unread.
   * - data word belongs to the record of the control entry (assertion), read of an undefined word
     - The dispatcher never reads uncommitted, rolled-back or freed data, and control and data stay
       aligned.
   * - records delivered in order, once each (assertion)
     - Delivered sequence numbers increase by one, also after a NAK and the replays that follow it.
   * - speculative words match the record (assertion)
     - At commit the speculative words are exactly the record's payload.
   * - control and data stay aligned, words hold data exactly between the read and speculative
       pointers, FIFOs never overfill, committed pointer never passes the speculative pointer
       (invariants)
     - Pointer and table consistency in every state.
   * - a record can always be delivered (liveness)
     - No state blocks the pipeline for good.

Covers reached: a record beyond the window, a record without room, a dropped duplicate, a full data
FIFO while a record is read, both control entries in use, and a control entry taken together with
the last word.

The model leaves out the CRC arithmetic, the NAK and ACK crossing into the tx domain, the slot
window's crossing from the core (the window flag of each header is free), resets and the flush
handshake, and the packing of words into dispatcher rows.

Decisions the specification must state
--------------------------------------

The models needed these rules, and they are not in the plan as written.

.. list-table::
   :header-rows: 1
   :widths: 5 65 30

   * - No.
     - Rule
     - Found by
   * - 1
     - A link control record of the new epoch confirms the restart on its side, whether its NAK
       flag is set or not. Its sequence number is 0.
     - counterexample C1
   * - 2
     - After the restart handshake the partner's first sequenced record on each side is the
       frame-start record, at sequence number 0, of a frame it has not begun. It sends no record of
       the interrupted frame.
     - counterexample C3
   * - 3
     - After a restart the slot window is closed until the dispatcher has taken the frame-start
       records of both sides. It then opens with the serial number carried in their header as the
       oldest slot. Records that arrive earlier are NAKed like any record beyond the window.
     - review case 2
   * - 4
     - A record that is rejected while a NAK is pending (beyond the window, no room, gap, corrupt)
       is dropped without a further NAK, and the partner's replay timer brings it back.
     - review case 3
   * - 5
     - The replay timer restarts on a NAK or on an ACK that acknowledges new records. A repeated ACK,
       including periodic link control, does not restart it.
     - mutant M5
   * - 6
     - Periodic link control carries the cumulative ACK only. The NAK flag is set in one link
       control record per NAK.
     - model construction
   * - 7
     - Stop holds back only the first record of a new macroblock (for the first macroblock of a
       frame, its frame-start records). Replays, records of begun macroblocks, restart and link
       control records are never held.
     - mutant M4
   * - 8
     - A candidate's arrival-mask bit is set when its write into the macroblock buffer ends. Commit
       n starts only with commit n-1 done, the chosen-modes record of n present and the mask bits of
       the named candidates set.
     - mutant M2
   * - 9
     - The dispatcher takes a frame-start record only together with the other side's, and its frame
       context changes only there.
     - mutant M7
   * - 10
     - A duplicate within the window behind the expected number is dropped and the ACK repeated.
       While a side runs, a corrupt record of any type, a restart record included, gets a NAK when
       none is pending.
     - model construction
   * - 11
     - The estimator resends its restart record until a restart record of its epoch arrives on
       either forward side. Results then start at sequence number 0. The partner takes any restart
       record whose epoch differs from its own and ignores one with the same epoch.
     - model construction
   * - 12
     - The epoch increments at every restart and is not cleared by a core or tx reset.
     - mutants M6, M9
   * - 13
     - Records that a receiver discards before its frame-start record after a restart are
       acknowledged and counted.
     - model construction
   * - 14
     - The receiver checks room for a whole record, all its data words and one control entry, at
       the header, against its synchronized read pointers. A record without room writes nothing and
       is NAKed at its trailer.
     - mutant R3
   * - 15
     - Sequence number, window and CRC are judged at the trailer. The control entry, the committed
       pointer, the expected sequence number and the pending NAK change in that same rx clock. A
       junk word aborts the record and requests a NAK.
     - mutants R1, R2
   * - 16
     - On each side every record of a frame goes out before the next frame's frame-start record, and
       the candidates of a macroblock before its chosen-modes record. Replays keep that order.
     - model construction

Mutants
-------

Each mutant is a copy of a model with one change, run with the same flags. Every mutant was caught.
The verifier searches with several threads, so which violation it reports first, and after how many
states, can differ from run to run. The table gives one run.

.. list-table::
   :header-rows: 1
   :widths: 6 40 38 16

   * - No.
     - Change
     - Verifier report
     - States
   * - M1
     - Receiver also accepts the sequence number after the expected one
     - assertion: accepted record is the next one the partner sent on this side
     - 4,361
   * - M2
     - Commit starts without the candidate's arrival-mask bit
     - assertion: commit reads a completely written candidate
     - 5,235
   * - M3
     - Receiver skips the slot window check
     - invariant: every record at a fifo head has a slot
     - 603,176
   * - M4
     - Stop also holds replays (liveness run)
     - stuck state: a replay of the first macroblock's candidate waits for stop, which waits for it
     - 2,412
   * - M5
     - The replay timer cannot fire while the receiver runs, as if periodic link control restarted it
       (liveness run)
     - stuck state after a lost NAK
     - 555
   * - M6
     - The epoch is not incremented at a restart (liveness run)
     - liveness: link drains. The partner ignores the restart record of its own epoch
     - 1,560,776
   * - M7
     - The dispatcher takes a frame-start record without waiting for the other side
     - assertion: discarded record has no slot (in another run: record belongs to the current frame)
     - 259,739
   * - M8
     - The partner continues the interrupted frame after a restart (decision 2)
     - invariant: every macroblock begun since the last partner restart completes
     - 222,705
   * - M9
     - A core reset clears the epoch before incrementing it (liveness run by hand with two restarts)
     - liveness: link drains
     - 3,791,825
   * - M10
     - A link control record of any epoch confirms the estimator's restart
     - assertion: restart confirmed by link control at sequence 0
     - 153,623
   * - R1
     - Pipeline commits the sequence number after the expected one
     - assertion: records delivered in order, once each
     - 3,104
   * - R2
     - No rollback after a CRC error
     - assertion: speculative words match the record (in another run: committed pointer never
       passes the speculative pointer)
     - 171
   * - R3
     - Room check ignores the data FIFO
     - assertion: speculative write into a free word
     - 2,802

Mutant M10 was also run without the assertion written for it. Its safety run then passed
(13,723,177 states), and its liveness run failed on "link drains" (1,588,628 states). A
confirmation on the partner's answer of the old epoch stops the restart records, so the partner
never adopts the new epoch and the receivers never leave state 1. The assertion catches the same
fault in the safety run, because the partner expects sequence 0 only once it has adopted the
epoch, as the partner's own assertion requires for the forward sides.

Mutant M9 needs two restarts, so it was run by hand with ``MAX_RESTARTS`` set to 2. Its safety run
passed (31,569,403 states, 340 s), and its liveness run failed after 273 s. The partner reloads, and
during the handshake the core is reset. Both restarts then carry the same epoch. The partner ignores
the second restart record, and the side it has already confirmed never restarts.

Counterexamples met during development
---------------------------------------

C1. After a core reset the partner sent its restart record twice on the right side. The first
arrived, the receiver started and its confirmation was lost. The second arrived corrupted, so the
receiver NAKed sequence number 0 with the new epoch. The partner, still waiting for a confirmation,
received a NAK, which the first version of the model rejected. Decision 1 makes any link control
record of the new epoch a confirmation.

C2. Two errors were in the model itself: a FIFO pop copied an empty entry, and an invariant called a
function with an index out of range. Both were fixed in the model and need no test.

C3. In a variant where the partner continues the interrupted frame after a core reset, the core reset
came after both frame-start records of the second frame had gone out and before its candidates.
After the handshake the partner sent the candidate and chosen-modes records of the second frame's
macroblock on the left side. The receiver discarded them because it was waiting for a frame-start
record, and acknowledged them. The partner then had nothing left to send, and the macroblock was lost
without a restart to account for it. Decision 2 rules this partner out. It became mutant M8.

Cases for the testbench
-----------------------

Each case names its stimulus and the expected outcome. "Reference model" means the bit-exact
Python model's results for the macroblocks that are not dropped.

.. list-table::
   :header-rows: 1
   :widths: 6 54 28 12

   * - No.
     - Stimulus
     - Expected
     - From
   * - T1
     - Core reset. The partner sends its restart record twice on the right side. The link control
       record answering the first is dropped and the second restart record is corrupted.
     - The NAK of sequence 0 with the new epoch confirms the right side. Traffic resumes on both
       sides, and results match the reference model from the next frame.
     - C1
   * - T2
     - A partner that continues the interrupted frame after a core reset. The reset comes after the
       next frame's frame-start records and before its candidates.
     - Records before a frame-start record are acknowledged, discarded and counted. No result for
       that macroblock. The estimator resumes at the next frame-start record.
     - C3, M8
   * - T3
     - The chosen-modes record of n arrives on the right side while the candidate of n that it names
       is corrupted on the left side and replayed. A second variant ends the replay during the
       candidate's write.
     - Commit of n starts after the candidate's write has ended, and the costs and digest match
       the reference model.
     - review case 1, M2
   * - T4
     - After a restart the left frame-start record is corrupted and replayed. The right side's
       frame-start record and the candidates of the frame's first macroblock arrive in order.
     - The right candidates are NAKed while the window is closed and replayed later. The
       macroblock completes, and nothing is lost.
     - review case 2
   * - T5
     - A partner that ignores stop and runs ahead by more than the four slots.
     - Records beyond the window are NAKed and replayed by the timer. Every macroblock completes,
       with no deadlock.
     - review case 3, M3
   * - T6
     - The right side retrains, losing every word, with the chosen-modes record of n on it, while
       the left side runs ahead with candidates of n+1 and later.
     - No deadlock. Once the right side returns, n completes, followed by the rest.
     - review case 3
   * - T7
     - A record is rejected beyond the window while a NAK is pending, and link control goes out
       every 2 µs.
     - The replay timer still fires and the record is accepted once its slot exists.
     - M5
   * - T8
     - Stop rises while a record of a begun macroblock has to be replayed.
     - The replay goes out while stop is high.
     - M4
   * - T9
     - A partner reload followed by a core reset during its handshake. Two core resets in a row.
     - Each handshake uses a new epoch, and the link resumes.
     - M6, M9
   * - T10
     - The record with the expected sequence number is lost and the next one arrives.
     - One NAK. The later record is not accepted before the replay.
     - M1, R1
   * - T11
     - A frame-start record arrives on the left side while the right side still holds records of
       the previous frame.
     - Those records are handled in the previous frame's context, and results match the reference
       model.
     - M7
   * - T12
     - A CRC error in a record while the receiver FIFO holds committed, unread records.
     - The write pointer rolls back. The dispatcher reads only the committed records and never the
       bad words.
     - R2
   * - T13
     - The dispatcher is stalled until a record finds too little room in the receiver FIFO.
     - That record is NAKed and nothing committed is overwritten. It is accepted after the replay.
     - R3, cover
   * - T14
     - A record with good CRC and a sequence number behind the expected one, after a go-back.
     - Dropped, the ACK repeated, no NAK, not delivered twice.
     - cover
   * - T15
     - A result record is lost, another is corrupted, and an ACK for a result is lost.
     - The partner receives every result once and in order. The duplicate from the replay is
       dropped.
     - return link
   * - T16
     - A partner reload before, and in the middle of, the second frame.
     - The partial macroblock is dropped, and unacknowledged results are discarded and counted.
       Results resume at the next frame and match the reference model.
     - cover
