const
  -- make model checks safety with false and liveness with true
  LIVENESS_RUN: false;

  SEQ_SPACE: 4;
  WINDOW: 2;
  RETURN_SEQ_SPACE: 4;
  RETURN_WINDOW: 1;
  SLOTS: 2;
  FRAMES: 2;
  MB_PER_FRAME: 2;
  RECORDS_PER_FRAME: 6;
  MACROBLOCKS: 3;
  RECORDS: 10;
  FIFO_DEPTH: 1;
  MAX_RESTARTS: 1;
  EPOCHS: 4;

  -- cuts that keep the run short
  EAGER_CORE: true;
  ACK_LOSS_SIDE: (LIVENESS_RUN ? 2 : 1);
  RESULT_ACK_LOSS: false;
  SILENT_LOSS: !LIVENESS_RUN;

type
  side_t: 0 .. 1;
  seq_t: 0 .. SEQ_SPACE - 1;
  distance_t: 0 .. SEQ_SPACE - 1;
  return_seq_t: 0 .. RETURN_SEQ_SPACE - 1;
  return_distance_t: 0 .. RETURN_SEQ_SPACE - 1;
  record_t: 0 .. RECORDS - 1;
  position_t: 0 .. RECORDS;
  serial_t: 0 .. MACROBLOCKS - 1;
  base_t: 0 .. MACROBLOCKS;
  frame_t: 0 .. FRAMES - 1;
  epoch_t: 0 .. EPOCHS - 1;
  slot_t: 0 .. SLOTS - 1;
  kind_t: enum { FRAME_START, CANDIDATE, MODES };

  forward_kind_t: enum { F_NONE, F_RECORD, F_RESTART };
  forward_t: record
    kind: forward_kind_t;
    seq: seq_t;
    number: record_t;
    sent_epoch: epoch_t;
    epoch: epoch_t;
  end;

  return_kind_t: enum { T_NONE, T_RESULT, T_RESTART };
  return_t: record
    kind: return_kind_t;
    seq: return_seq_t;
    serial: serial_t;
    epoch: epoch_t;
  end;

  receiver_t: record
    running: boolean;
    expected: seq_t;
    nak_pending: boolean;
    discard: boolean;
    count: 0 .. FIFO_DEPTH;
    fifo: array [0 .. FIFO_DEPTH - 1] of record_t;
  end;

  write_t: enum { W_NONE, W_BUSY, W_DONE };
  slot_state_t: record
    cand: write_t;
    modes: boolean;
    committed: boolean;
  end;
  dispatcher_t: record
    anchored: boolean;
    frame: frame_t;
    base: base_t;
    slot: array [slot_t] of slot_state_t;
    skip: array [side_t] of boolean;
    writing: serial_t;
  end;

  partner_state_t: enum { P_NO_EPOCH, P_CONFIRM, P_RUN };
  partner_side_t: record
    state: partner_state_t;
    base: seq_t;
    next: seq_t;
    pointer: seq_t;
    buffer: array [0 .. WINDOW - 1] of record_t;
  end;
  partner_t: record
    epoch_known: boolean;
    epoch: epoch_t;
    position: position_t;
    resume: position_t;
    stop_seen: boolean;
    side: array [side_t] of partner_side_t;
    rx_expected: return_seq_t;
    rx_nak_pending: boolean;
    have_result: boolean;
    last_result: serial_t;
  end;

  estimator_tx_t: record
    running: boolean;
    base: return_seq_t;
    next: return_seq_t;
    pointer: return_seq_t;
    buffer: array [0 .. RETURN_WINDOW - 1] of serial_t;
  end;

var
  partner: partner_t;
  forward: array [side_t] of forward_t;
  rx: array [side_t] of receiver_t;
  dispatcher: dispatcher_t;
  tx: estimator_tx_t;
  back: return_t;
  epoch: epoch_t;
  restarts: 0 .. MAX_RESTARTS;
  restarts_open: boolean;
  completed: array [serial_t] of boolean;

-- record numbers, per frame two markers and then each macroblock's candidate and chosen modes

function kind_of(r: record_t): kind_t;
var k: 0 .. RECORDS_PER_FRAME - 1;
begin
  k := r % RECORDS_PER_FRAME;
  if k < 2 then return FRAME_START; end;
  if k % 2 = 0 then return CANDIDATE; end;
  return MODES;
end;

function frame_of(r: record_t): frame_t;
begin
  return r / RECORDS_PER_FRAME;
end;

function serial_of(r: record_t): serial_t;
var k: 0 .. RECORDS_PER_FRAME - 1;
begin
  k := r % RECORDS_PER_FRAME;
  if k < 2 then return frame_of(r) * MB_PER_FRAME; end;
  return frame_of(r) * MB_PER_FRAME + (k - 2) / 2;
end;

function begins_macroblock(r: record_t): boolean;
var k: 0 .. RECORDS_PER_FRAME - 1;
begin
  -- a frame begins with its first macroblock, so the left marker is the begin
  k := r % RECORDS_PER_FRAME;
  return k = 0 | (k >= 4 & k % 2 = 0);
end;

function next_frame_start(p: position_t): position_t;
begin
  if p % RECORDS_PER_FRAME = 0 then return p; end;
  if (p / RECORDS_PER_FRAME + 1) * RECORDS_PER_FRAME >= RECORDS then return RECORDS; end;
  return (p / RECORDS_PER_FRAME + 1) * RECORDS_PER_FRAME;
end;

function distance(a: seq_t; b: seq_t): distance_t;
begin
  return (b + SEQ_SPACE - a) % SEQ_SPACE;
end;

function successor(a: seq_t): seq_t;
begin
  return (a + 1) % SEQ_SPACE;
end;

function return_distance(a: return_seq_t; b: return_seq_t): return_distance_t;
begin
  return (b + RETURN_SEQ_SPACE - a) % RETURN_SEQ_SPACE;
end;

function return_successor(a: return_seq_t): return_seq_t;
begin
  return (a + 1) % RETURN_SEQ_SPACE;
end;

-- slots and stop

function slot_taken(i: slot_t): boolean;
begin
  return dispatcher.slot[i].cand != W_NONE | dispatcher.slot[i].modes;
end;

function free_slots(): 0 .. SLOTS;
var n: 0 .. SLOTS;
begin
  n := 0;
  for i: slot_t do
    if !slot_taken(i) then n := n + 1; end;
  end;
  return n;
end;

function stop_level(): boolean;
begin
  -- high with one slot left, low with two free
  return free_slots() <= 1;
end;

function has_slot(r: record_t): boolean;
begin
  if kind_of(r) = FRAME_START then return true; end;
  return dispatcher.anchored
       & serial_of(r) >= dispatcher.base
       & serial_of(r) < dispatcher.base + SLOTS;
end;

-- estimator restart

procedure estimator_restart();
begin
  epoch := (epoch + 1) % EPOCHS;
  restarts := restarts + 1;
  if restarts = MAX_RESTARTS then
    restarts_open := false;
  end;

  for s: side_t do
    rx[s].running := false;
    undefine rx[s].expected;
    rx[s].nak_pending := false;
    rx[s].discard := false;
    rx[s].count := 0;
    undefine rx[s].fifo;
    dispatcher.skip[s] := false;
  end;
  undefine dispatcher.writing;

  -- drop every incomplete macroblock
  dispatcher.anchored := false;
  undefine dispatcher.frame;
  undefine dispatcher.base;
  for i: slot_t do
    dispatcher.slot[i].cand := W_NONE;
    dispatcher.slot[i].modes := false;
    dispatcher.slot[i].committed := false;
  end;

  -- unacknowledged results are discarded
  tx.running := false;
  undefine tx.base;
  undefine tx.next;
  undefine tx.pointer;
  undefine tx.buffer;
end;

-- partner takes a new epoch from a restart record

procedure partner_restart(e: epoch_t);
begin
  partner.epoch_known := true;
  partner.epoch := e;
  partner.position := next_frame_start(partner.position);
  partner.resume := partner.position;
  for s: side_t do
    partner.side[s].state := P_CONFIRM;
    partner.side[s].base := 0;
    partner.side[s].next := 0;
    partner.side[s].pointer := 0;
    undefine partner.side[s].buffer;
  end;
  partner.rx_expected := 0;
  partner.rx_nak_pending := false;
end;

-- link control from a receiver side to the partner

procedure partner_control(s: side_t; nak: boolean; expected: seq_t; e: epoch_t);
var d: distance_t;
var n: distance_t;
var p: distance_t;
begin
  if partner.epoch_known & e = partner.epoch then
    if partner.side[s].state = P_CONFIRM then
      -- any control record of the new epoch confirms the restart, a nak included
      assert "restart confirmation starts at sequence 0" expected = 0;
      partner.side[s].state := P_RUN;
    elsif partner.side[s].state = P_RUN then
      d := distance(partner.side[s].base, expected);
      n := distance(partner.side[s].base, partner.side[s].next);
      p := distance(partner.side[s].base, partner.side[s].pointer);
      if d <= n then
        while partner.side[s].base != expected do
          undefine partner.side[s].buffer[partner.side[s].base % WINDOW];
          partner.side[s].base := successor(partner.side[s].base);
        end;
        if p < d | nak then
          partner.side[s].pointer := expected;
        end;
      end;
    end;
  end;
end;

procedure respond(s: side_t; nak: boolean; lost: boolean);
begin
  -- a nak can be lost on either side, an ack only on one
  if !lost | (!nak & s != ACK_LOSS_SIDE) then
    partner_control(s, nak, rx[s].expected, epoch);
  end;
end;

procedure send_nak(s: side_t; lost: boolean);
begin
  if !rx[s].nak_pending then
    rx[s].nak_pending := true;
    respond(s, true, lost);
  end;
end;

-- receiver side

procedure receive(s: side_t; m: forward_t; corrupt: boolean; lost: boolean);
var r: record_t;
begin
  if corrupt then
    if rx[s].running then
      send_nak(s, lost);
    end;

  elsif m.kind = F_RESTART then
    if m.epoch = epoch then
      if !rx[s].running then
        rx[s].running := true;
        rx[s].expected := 0;
        rx[s].nak_pending := false;
        rx[s].discard := true;
      end;
      if !tx.running then
        tx.running := true;
        tx.base := 0;
        tx.next := 0;
        tx.pointer := 0;
      end;
      respond(s, false, lost);
    end;

  elsif rx[s].running then
    r := m.number;
    if m.seq = rx[s].expected then
      if rx[s].discard & kind_of(r) != FRAME_START then
        -- discarded until the frame start, but acknowledged
        rx[s].expected := successor(rx[s].expected);
        rx[s].nak_pending := false;
        respond(s, false, lost);
      elsif !has_slot(r) | rx[s].count = FIFO_DEPTH then
        cover "record beyond the slot window"
          kind_of(r) != FRAME_START & dispatcher.anchored
          & serial_of(r) >= dispatcher.base + SLOTS;
        cover "record beyond the slot window while the other side misses a record of an open macroblock"
          kind_of(r) != FRAME_START & dispatcher.anchored
          & serial_of(r) >= dispatcher.base + SLOTS
          & rx[1 - s].nak_pending;
        cover "record finds the fifo full" rx[s].count = FIFO_DEPTH;
        cover "candidate of a new frame after a restart before the other marker"
          restarts > 0 & !dispatcher.anchored & kind_of(r) = CANDIDATE
          & rx[1 - s].running & rx[1 - s].expected = 0 & rx[1 - s].nak_pending;
        send_nak(s, lost);
      else
        -- in order and exactly once
        assert "accepted record is the next one the partner sent on this side"
          partner.epoch_known & partner.epoch = epoch & m.sent_epoch = epoch
          & partner.side[s].state = P_RUN
          & distance(partner.side[s].base, rx[s].expected)
              < distance(partner.side[s].base, partner.side[s].next)
          & partner.side[s].buffer[rx[s].expected % WINDOW] = r;
        rx[s].fifo[rx[s].count] := r;
        rx[s].count := rx[s].count + 1;
        if kind_of(r) = FRAME_START then
          rx[s].discard := false;
        end;
        rx[s].expected := successor(rx[s].expected);
        rx[s].nak_pending := false;
        respond(s, false, lost);
      end;
    elsif distance(m.seq, rx[s].expected) >= 1 & distance(m.seq, rx[s].expected) <= WINDOW then
      -- duplicate after a go-back, dropped and acknowledged again
      respond(s, false, lost);
    else
      send_nak(s, lost);
    end;
  end;
end;

-- dispatcher

procedure dispatcher_pop(s: side_t);
begin
  for i: 0 .. FIFO_DEPTH - 1 do
    if i + 1 < rx[s].count then
      rx[s].fifo[i] := rx[s].fifo[i + 1];
    end;
  end;
  undefine rx[s].fifo[rx[s].count - 1];
  rx[s].count := rx[s].count - 1;
end;

-- return link, partner end

procedure estimator_control(nak: boolean; expected: return_seq_t; e: epoch_t);
var d: return_distance_t;
var n: return_distance_t;
var p: return_distance_t;
begin
  -- a link control record of the current epoch confirms the restart, as a restart record does
  if !tx.running & e = epoch then
    assert "restart confirmed by link control at sequence 0" expected = 0;
    cover "restart confirmed by link control" true;
    tx.running := true;
    tx.base := 0;
    tx.next := 0;
    tx.pointer := 0;
  end;

  if tx.running & e = epoch then
    d := return_distance(tx.base, expected);
    n := return_distance(tx.base, tx.next);
    p := return_distance(tx.base, tx.pointer);
    if d <= n then
      while tx.base != expected do
        undefine tx.buffer[tx.base % RETURN_WINDOW];
        tx.base := return_successor(tx.base);
      end;
      if p < d | nak then
        tx.pointer := expected;
      end;
    end;
  end;
end;

procedure partner_respond(nak: boolean; lost: boolean);
begin
  if !lost | (!nak & !RESULT_ACK_LOSS) then
    estimator_control(nak, partner.rx_expected, partner.epoch);
  end;
end;

procedure partner_nak(lost: boolean);
begin
  if !partner.rx_nak_pending then
    partner.rx_nak_pending := true;
    partner_respond(true, lost);
  end;
end;

procedure partner_receive(m: return_t; corrupt: boolean; lost: boolean);
begin
  if corrupt then
    if partner.epoch_known then
      partner_nak(lost);
    end;
  elsif m.kind = T_RESTART then
    if !partner.epoch_known | m.epoch != partner.epoch then
      partner_restart(m.epoch);
    end;
  elsif partner.epoch_known then
    if m.seq = partner.rx_expected then
      assert "results arrive in order, once each"
        !partner.have_result | m.serial > partner.last_result;
      assert "result belongs to a completed macroblock" completed[m.serial];
      partner.have_result := true;
      partner.last_result := m.serial;
      partner.rx_expected := return_successor(partner.rx_expected);
      partner.rx_nak_pending := false;
      partner_respond(false, lost);
    elsif return_distance(m.seq, partner.rx_expected) >= 1
          & return_distance(m.seq, partner.rx_expected) <= RETURN_WINDOW then
      partner_respond(false, lost);
    else
      partner_nak(lost);
    end;
  end;
end;

-- enabled core steps, which run before any link step under EAGER_CORE
function core_pending(): boolean;
var h: kind_t;
begin
  if !EAGER_CORE then return false; end;
  for s: side_t do
    if rx[s].count > 0 then
      h := kind_of(rx[s].fifo[0]);
      if dispatcher.skip[s] then return true; end;
      if h = MODES then return true; end;
      if h = CANDIDATE & isundefined(dispatcher.writing) then return true; end;
    end;
  end;
  if rx[0].count > 0 & rx[1].count > 0
     & kind_of(rx[0].fifo[0]) = FRAME_START & kind_of(rx[1].fifo[0]) = FRAME_START then
    return true;
  end;
  if dispatcher.anchored then
    for i: slot_t do
      if dispatcher.slot[i].modes & dispatcher.slot[i].cand = W_DONE
         & !dispatcher.slot[i].committed & (i = 0 | dispatcher.slot[0].committed) then
        return true;
      end;
    end;
    if dispatcher.slot[0].committed & dispatcher.slot[0].cand = W_DONE
       & tx.running & return_distance(tx.base, tx.next) < RETURN_WINDOW then
      return true;
    end;
  end;
  return false;
end;

function quiescent(): boolean;
begin
  return partner.position = RECORDS & partner.epoch_known & partner.epoch = epoch
       & tx.running & tx.base = tx.next
       & (forall s: side_t do
            partner.side[s].state = P_RUN
            & partner.side[s].base = partner.side[s].next
            & rx[s].running & rx[s].count = 0
          end)
       & (forall i: slot_t do !slot_taken(i) end);
end;

-- start

startstate
begin
  undefine partner;
  partner.epoch_known := true;
  partner.epoch := 0;
  partner.position := 0;
  partner.resume := 0;
  partner.stop_seen := false;
  for s: side_t do
    partner.side[s].state := P_RUN;
    partner.side[s].base := 0;
    partner.side[s].next := 0;
    partner.side[s].pointer := 0;
  end;
  partner.rx_expected := 0;
  partner.rx_nak_pending := false;
  partner.have_result := false;

  undefine forward;
  undefine rx;
  for s: side_t do
    forward[s].kind := F_NONE;
    rx[s].running := true;
    rx[s].expected := 0;
    rx[s].nak_pending := false;
    rx[s].discard := true;
    rx[s].count := 0;
  end;

  undefine dispatcher;
  dispatcher.anchored := false;
  for s: side_t do
    dispatcher.skip[s] := false;
  end;
  for i: slot_t do
    dispatcher.slot[i].cand := W_NONE;
    dispatcher.slot[i].modes := false;
    dispatcher.slot[i].committed := false;
  end;

  undefine tx;
  tx.running := true;
  tx.base := 0;
  tx.next := 0;
  tx.pointer := 0;
  undefine back;
  back.kind := T_NONE;

  epoch := 0;
  restarts := 0;
  restarts_open := true;
  for n: serial_t do
    completed[n] := false;
  end;
end;

ruleset s: side_t do

  -- partner sender

  -- a new record is sent at once, so the buffer holds only records sent at least once
  rule "partner sends a new record"
    !core_pending()
    & partner.position < RECORDS
    & partner.side[s].state = P_RUN
    & partner.side[s].pointer = partner.side[s].next
    & forward[s].kind = F_NONE
    & distance(partner.side[s].base, partner.side[s].next) < WINDOW
    & (kind_of(partner.position) != FRAME_START | partner.position % RECORDS_PER_FRAME = s)
    & (!begins_macroblock(partner.position) | !partner.stop_seen)
  ==>
  begin
    partner.side[s].buffer[partner.side[s].next % WINDOW] := partner.position;
    partner.side[s].next := successor(partner.side[s].next);
    -- restarts are explored up to the start of the second frame
    if partner.position = RECORDS_PER_FRAME then
      restarts_open := false;
    end;
    partner.position := partner.position + 1;
    forward[s].kind := F_RECORD;
    forward[s].seq := partner.side[s].pointer;
    forward[s].number := partner.side[s].buffer[partner.side[s].pointer % WINDOW];
    forward[s].sent_epoch := partner.epoch;
    partner.side[s].pointer := successor(partner.side[s].pointer);
  end;

  rule "partner replays a record"
    !core_pending()
    & partner.side[s].state = P_RUN
    & partner.side[s].pointer != partner.side[s].next
    & forward[s].kind = F_NONE
  ==>
  begin
    forward[s].kind := F_RECORD;
    forward[s].seq := partner.side[s].pointer;
    forward[s].number := partner.side[s].buffer[partner.side[s].pointer % WINDOW];
    forward[s].sent_epoch := partner.epoch;
    partner.side[s].pointer := successor(partner.side[s].pointer);
  end;

  -- a repeated ack does not restart the timer
  rule "partner replay timer"
    !core_pending()
    & partner.side[s].state = P_RUN
    & partner.side[s].base != partner.side[s].next
    & partner.side[s].pointer != partner.side[s].base
  ==>
  begin
    partner.side[s].pointer := partner.side[s].base;
  end;

  rule "partner sends restart"
    !core_pending()
    & partner.side[s].state = P_CONFIRM
    & forward[s].kind = F_NONE
  ==>
  begin
    forward[s].kind := F_RESTART;
    forward[s].epoch := partner.epoch;
  end;

  -- forward channel, each answer taken at once or lost

  ruleset lost: boolean do
    rule "forward delivered"
      !core_pending()
      & forward[s].kind != F_NONE
    ==>
    var m: forward_t;
    begin
      m := forward[s];
      undefine forward[s];
      forward[s].kind := F_NONE;
      receive(s, m, false, lost);
    end;

    rule "forward delivered corrupt"
      !core_pending()
      & forward[s].kind != F_NONE
    ==>
    var m: forward_t;
    begin
      m := forward[s];
      undefine forward[s];
      forward[s].kind := F_NONE;
      receive(s, m, true, lost);
    end;
  end;

  rule "forward lost"
    SILENT_LOSS
    & !core_pending()
    & forward[s].kind != F_NONE
  ==>
  begin
    undefine forward[s];
    forward[s].kind := F_NONE;
  end;

  rule "periodic link control"
    !core_pending()
    & rx[s].running
    & partner.epoch_known & partner.epoch = epoch
    & partner.side[s].state != P_NO_EPOCH
    & (partner.side[s].state = P_CONFIRM | partner.side[s].base != rx[s].expected)
  ==>
  begin
    partner_control(s, false, rx[s].expected, epoch);
  end;

  -- dispatcher per side

  rule "dispatcher takes candidate"
    rx[s].count > 0
    & !dispatcher.skip[s]
    & kind_of(rx[s].fifo[0]) = CANDIDATE
    & isundefined(dispatcher.writing)
  ==>
  var r: record_t;
  var i: slot_t;
  begin
    r := rx[s].fifo[0];
    assert "record at fifo head has a slot" has_slot(r);
    assert "record belongs to the current frame" frame_of(r) = dispatcher.frame;
    i := serial_of(r) - dispatcher.base;
    assert "candidate written once" dispatcher.slot[i].cand = W_NONE;
    dispatcher.slot[i].cand := W_BUSY;
    dispatcher.writing := serial_of(r);
    dispatcher_pop(s);
  end;

  rule "dispatcher takes chosen modes"
    rx[s].count > 0
    & !dispatcher.skip[s]
    & kind_of(rx[s].fifo[0]) = MODES
  ==>
  var r: record_t;
  var i: slot_t;
  begin
    r := rx[s].fifo[0];
    assert "record at fifo head has a slot" has_slot(r);
    assert "record belongs to the current frame" frame_of(r) = dispatcher.frame;
    i := serial_of(r) - dispatcher.base;
    assert "chosen modes written once" !dispatcher.slot[i].modes;
    cover "chosen modes arrive while the candidate is replayed on the other side"
      dispatcher.slot[i].cand = W_NONE
      & rx[1 - s].nak_pending
      & (exists k: 0 .. WINDOW - 1 do
           !isundefined(partner.side[1 - s].buffer[k])
           & partner.side[1 - s].buffer[k] = r - 1
         end);
    cover "chosen modes arrive while the candidate is being written"
      dispatcher.slot[i].cand = W_BUSY;
    dispatcher.slot[i].modes := true;
    dispatcher_pop(s);
  end;

  rule "dispatcher discards up to the next marker"
    rx[s].count > 0
    & dispatcher.skip[s]
    & kind_of(rx[s].fifo[0]) != FRAME_START
  ==>
  begin
    assert "discarded record has no slot" !has_slot(rx[s].fifo[0]);
    dispatcher_pop(s);
  end;

  rule "dispatcher reaches marker while discarding"
    rx[s].count > 0
    & dispatcher.skip[s]
    & kind_of(rx[s].fifo[0]) = FRAME_START
  ==>
  begin
    dispatcher.skip[s] := false;
  end;

end;

-- one write port, so one candidate is written at a time

rule "dispatcher finishes candidate"
  !core_pending()
  & !isundefined(dispatcher.writing)
==>
var i: slot_t;
begin
  i := dispatcher.writing - dispatcher.base;
  dispatcher.slot[i].cand := W_DONE;
  undefine dispatcher.writing;
end;

-- frame-start barrier

rule "dispatcher passes markers"
  rx[0].count > 0 & rx[1].count > 0
  & !dispatcher.skip[0] & !dispatcher.skip[1]
  & kind_of(rx[0].fifo[0]) = FRAME_START
  & kind_of(rx[1].fifo[0]) = FRAME_START
==>
var f0: frame_t;
var f1: frame_t;
begin
  f0 := frame_of(rx[0].fifo[0]);
  f1 := frame_of(rx[1].fifo[0]);
  if f0 = f1 then
    if !dispatcher.anchored then
      dispatcher.anchored := true;
      dispatcher.base := f0 * MB_PER_FRAME;
    else
      assert "markers follow the open macroblocks" dispatcher.base <= f0 * MB_PER_FRAME;
    end;
    dispatcher.frame := f0;
    dispatcher_pop(0);
    dispatcher_pop(1);
  elsif f0 < f1 then
    dispatcher_pop(0);
    dispatcher.skip[0] := true;
  else
    dispatcher_pop(1);
    dispatcher.skip[1] := true;
  end;
end;

-- commit and completion

ruleset i: slot_t do
  rule "commit starts"
    dispatcher.anchored
    & dispatcher.slot[i].modes
    & dispatcher.slot[i].cand = W_DONE
    & !dispatcher.slot[i].committed
    & (i = 0 | dispatcher.slot[0].committed)
  ==>
  begin
    assert "commit reads a completely written candidate" dispatcher.slot[i].cand = W_DONE;
    dispatcher.slot[i].committed := true;
  end;
end;

rule "macroblock completes"
  dispatcher.anchored
  & dispatcher.slot[0].committed
  & dispatcher.slot[0].cand = W_DONE
  & tx.running
  & return_distance(tx.base, tx.next) < RETURN_WINDOW
==>
var n: serial_t;
begin
  n := dispatcher.base;
  assert "macroblock completes once" !completed[n];
  completed[n] := true;
  tx.buffer[tx.next % RETURN_WINDOW] := n;
  tx.next := return_successor(tx.next);

  dispatcher.slot[0] := dispatcher.slot[1];
  dispatcher.slot[1].cand := W_NONE;
  dispatcher.slot[1].modes := false;
  dispatcher.slot[1].committed := false;
  dispatcher.base := dispatcher.base + 1;
end;

-- stop, sampled by the partner after any delay

rule "partner samples stop"
  !core_pending()
  & partner.stop_seen != stop_level()
==>
begin
  partner.stop_seen := stop_level();
end;

-- return link

rule "estimator transmits result"
  !core_pending()
  & tx.running & tx.pointer != tx.next & back.kind = T_NONE
==>
begin
  back.kind := T_RESULT;
  back.seq := tx.pointer;
  back.serial := tx.buffer[tx.pointer % RETURN_WINDOW];
  tx.pointer := return_successor(tx.pointer);
end;

rule "estimator sends restart"
  !core_pending()
  & !tx.running & back.kind = T_NONE
==>
begin
  back.kind := T_RESTART;
  back.epoch := epoch;
end;

rule "estimator replay timer"
  !core_pending()
  & tx.running & tx.base != tx.next & tx.pointer != tx.base
==>
begin
  tx.pointer := tx.base;
end;

ruleset lost: boolean do
  rule "return delivered"
    !core_pending()
    & back.kind != T_NONE
  ==>
  var m: return_t;
  begin
    m := back;
    undefine back;
    back.kind := T_NONE;
    partner_receive(m, false, lost);
  end;

  rule "return delivered corrupt"
    !core_pending()
    & back.kind != T_NONE
  ==>
  var m: return_t;
  begin
    m := back;
    undefine back;
    back.kind := T_NONE;
    partner_receive(m, true, lost);
  end;
end;

rule "return lost"
  SILENT_LOSS
  & !core_pending()
  & back.kind != T_NONE
==>
begin
  undefine back;
  back.kind := T_NONE;
end;

rule "partner periodic link control"
  !core_pending()
  & partner.epoch_known & partner.epoch = epoch
  & (!tx.running | tx.base != partner.rx_expected)
==>
begin
  estimator_control(false, partner.rx_expected, partner.epoch);
end;

-- restarts

rule "core reset"
  !core_pending()
  & restarts_open & restarts < MAX_RESTARTS
==>
begin
  estimator_restart();
end;

rule "partner reload"
  !core_pending()
  & restarts_open & restarts < MAX_RESTARTS
==>
begin
  undefine partner.epoch;
  partner.epoch_known := false;
  partner.position := next_frame_start(partner.position);
  partner.resume := partner.position;
  for s: side_t do
    partner.side[s].state := P_NO_EPOCH;
    undefine partner.side[s].base;
    undefine partner.side[s].next;
    undefine partner.side[s].pointer;
    undefine partner.side[s].buffer;
    -- the forwarded clock stops, so nothing in flight survives
    undefine forward[s];
    forward[s].kind := F_NONE;
  end;
  undefine partner.rx_expected;
  partner.rx_nak_pending := false;
  estimator_restart();
end;

-- no restart after this, so a stuck state cannot be rescued by one
rule "restarts end"
  !core_pending()
  & restarts_open
==>
begin
  restarts_open := false;
end;

rule "idle when done"
  quiescent()
==>
begin
end;

-- properties

invariant "sender window within half the sequence space"
  2 * WINDOW <= SEQ_SPACE
  & forall s: side_t do
      partner.side[s].state = P_NO_EPOCH
      | distance(partner.side[s].base, partner.side[s].next) <= WINDOW
    end;

invariant "result window within half the sequence space"
  2 * RETURN_WINDOW <= RETURN_SEQ_SPACE
  & (!tx.running | return_distance(tx.base, tx.next) <= RETURN_WINDOW);

invariant "receiver expects a sequence number the partner has sent or is about to send"
  forall s: side_t do
    !(rx[s].running & partner.epoch_known & partner.epoch = epoch
      & partner.side[s].state != P_NO_EPOCH)
    | distance(partner.side[s].base, rx[s].expected)
        <= distance(partner.side[s].base, partner.side[s].next)
  end;

invariant "every record at a fifo head has a slot"
  forall s: side_t do
    rx[s].count = 0 | dispatcher.skip[s] | has_slot(rx[s].fifo[0])
  end;

invariant "commit in macroblock order"
  !dispatcher.slot[1].committed | dispatcher.slot[0].committed;

invariant "every macroblock begun since the last partner restart completes"
  !quiescent()
  | partner.resume = RECORDS
  | forall n: serial_t do n < serial_of(partner.resume) | completed[n] end;

liveness "link drains"
  !LIVENESS_RUN | restarts_open | quiescent();

cover "partner reload" restarts > 0 & !partner.epoch_known;
cover "commit waits for the candidate"
  exists i: slot_t do
    dispatcher.slot[i].modes & dispatcher.slot[i].cand != W_DONE
    & (i = 0 | dispatcher.slot[0].committed)
  end;
cover "all macroblocks complete" forall n: serial_t do completed[n] end;
