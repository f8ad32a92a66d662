const
  DATA_DEPTH: 4;
  CONTROL_DEPTH: 2;
  SEQ_SPACE: 4;
  WINDOW: 2;
  MAX_LENGTH: 2;

type
  data_pointer_t: 0 .. 2 * DATA_DEPTH - 1;
  control_pointer_t: 0 .. 2 * CONTROL_DEPTH - 1;
  seq_t: 0 .. SEQ_SPACE - 1;
  distance_t: 0 .. SEQ_SPACE - 1;
  length_t: 1 .. MAX_LENGTH;
  index_t: 0 .. MAX_LENGTH;

  word_kind_t: enum { IDLE, HEADER, PAYLOAD, TRAILER, JUNK };
  framer_t: enum { AT_HEADER, AT_PAYLOAD, AT_TRAILER };

  data_word_t: record
    seq: seq_t;
    index: index_t;
  end;

  control_entry_t: record
    seq: seq_t;
    length: length_t;
  end;

  current_t: record
    seq: seq_t;
    length: length_t;
    in_window: boolean;
    room: boolean;
    written: index_t;
  end;

  reading_t: record
    active: boolean;
    seq: seq_t;
    length: length_t;
    index: index_t;
  end;

var
  -- rx domain
  framer: framer_t;
  current: current_t;
  write_speculative: data_pointer_t;
  write_committed: data_pointer_t;
  control_write: control_pointer_t;
  expected: seq_t;
  nak_pending: boolean;
  data_read_sync1: data_pointer_t;
  data_read_sync2: data_pointer_t;
  control_read_sync1: control_pointer_t;
  control_read_sync2: control_pointer_t;

  -- memories
  data: array [0 .. DATA_DEPTH - 1] of data_word_t;
  entries: array [0 .. CONTROL_DEPTH - 1] of control_entry_t;

  -- core domain
  control_write_sync1: control_pointer_t;
  control_write_sync2: control_pointer_t;
  control_read: control_pointer_t;
  data_read: data_pointer_t;
  reading: reading_t;

  -- checks
  have_delivered: boolean;
  last_delivered: seq_t;
  delivered: boolean;

function distance(a: seq_t; b: seq_t): distance_t;
begin
  return (b + SEQ_SPACE - a) % SEQ_SPACE;
end;

function data_used(w: data_pointer_t; r: data_pointer_t): 0 .. 2 * DATA_DEPTH - 1;
begin
  return (w + 2 * DATA_DEPTH - r) % (2 * DATA_DEPTH);
end;

function control_used(w: control_pointer_t; r: control_pointer_t): 0 .. 2 * CONTROL_DEPTH - 1;
begin
  return (w + 2 * CONTROL_DEPTH - r) % (2 * CONTROL_DEPTH);
end;

function committed_words(): 0 .. 2 * DATA_DEPTH;
var n: 0 .. 2 * DATA_DEPTH;
begin
  n := 0;
  if reading.active then
    n := reading.length - reading.index;
  end;
  for k: 0 .. CONTROL_DEPTH - 1 do
    if k < control_used(control_write, control_read) then
      n := n + entries[(control_read + k) % CONTROL_DEPTH].length;
    end;
  end;
  return n;
end;

-- rx domain actions

procedure request_nak();
begin
  -- one nak until the expected record arrives intact
  if !nak_pending then
    nak_pending := true;
  end;
end;

procedure rollback();
var p: data_pointer_t;
begin
  p := write_committed;
  while p != write_speculative do
    undefine data[p % DATA_DEPTH];
    p := (p + 1) % (2 * DATA_DEPTH);
  end;
  write_speculative := write_committed;
end;

procedure abort_record();
begin
  rollback();
  request_nak();
  framer := AT_HEADER;
  undefine current;
end;

procedure trailer(crc_good: boolean);
begin
  if !crc_good then
    rollback();
    request_nak();
  elsif current.seq = expected then
    if current.in_window & current.room then
      assert "speculative words match the record" data_used(write_speculative, write_committed) = current.length;
      entries[control_write % CONTROL_DEPTH].seq := current.seq;
      entries[control_write % CONTROL_DEPTH].length := current.length;
      control_write := (control_write + 1) % (2 * CONTROL_DEPTH);
      write_committed := write_speculative;
      expected := (expected + 1) % SEQ_SPACE;
      nak_pending := false;
    else
      cover "record beyond the window" !current.in_window;
      cover "record finds no room" current.room = false;
      rollback();
      request_nak();
    end;
  elsif distance(current.seq, expected) >= 1 & distance(current.seq, expected) <= WINDOW then
    -- duplicate after a go-back, dropped and acknowledged again
    cover "duplicate dropped" true;
    rollback();
  else
    rollback();
    request_nak();
  end;
  framer := AT_HEADER;
  undefine current;
end;

procedure rx_clock(kind: word_kind_t; seq: seq_t; length: length_t; in_window: boolean; crc_good: boolean);
var data_free: 0 .. DATA_DEPTH;
var control_free: 0 .. CONTROL_DEPTH;
begin
  -- room against the synchronized read pointers, registered values
  data_free := DATA_DEPTH - data_used(write_speculative, data_read_sync2);
  control_free := CONTROL_DEPTH - control_used(control_write, control_read_sync2);

  switch framer
  case AT_HEADER:
    switch kind
    case IDLE:
    case HEADER:
      current.seq := seq;
      current.length := length;
      current.in_window := in_window;
      current.room := data_free >= length & control_free >= 1;
      current.written := 0;
      framer := AT_PAYLOAD;
    case JUNK:
      request_nak();
    end;

  case AT_PAYLOAD:
    switch kind
    case PAYLOAD:
      if current.room then
        assert "speculative write into a free word" isundefined(data[write_speculative % DATA_DEPTH].seq);
        data[write_speculative % DATA_DEPTH].seq := current.seq;
        data[write_speculative % DATA_DEPTH].index := current.written;
        write_speculative := (write_speculative + 1) % (2 * DATA_DEPTH);
      end;
      current.written := current.written + 1;
      if current.written = current.length then
        framer := AT_TRAILER;
      end;
    case JUNK:
      abort_record();
    end;

  case AT_TRAILER:
    switch kind
    case TRAILER:
      trailer(crc_good);
    case JUNK:
      abort_record();
    end;
  end;

  -- synchronizers
  data_read_sync2 := data_read_sync1;
  data_read_sync1 := data_read;
  control_read_sync2 := control_read_sync1;
  control_read_sync1 := control_read;
end;

-- core domain

procedure pop_control();
var e: control_entry_t;
begin
  e := entries[control_read % CONTROL_DEPTH];
  undefine entries[control_read % CONTROL_DEPTH];
  control_read := (control_read + 1) % (2 * CONTROL_DEPTH);
  assert "records delivered in order, once each"
    !have_delivered | e.seq = (last_delivered + 1) % SEQ_SPACE;
  reading.active := true;
  reading.seq := e.seq;
  reading.length := e.length;
  reading.index := 0;
end;

procedure core_clock(stall: boolean);
var visible: boolean;
begin
  delivered := false;
  visible := control_write_sync2 != control_read;

  if !stall then
    if reading.active then
      -- reading an undefined word is an error of the checker, so uncommitted or freed words are caught
      assert "data word belongs to the record of the control entry"
        data[data_read % DATA_DEPTH].seq = reading.seq
        & data[data_read % DATA_DEPTH].index = reading.index;
      undefine data[data_read % DATA_DEPTH];
      data_read := (data_read + 1) % (2 * DATA_DEPTH);
      reading.index := reading.index + 1;
      if reading.index = reading.length then
        have_delivered := true;
        last_delivered := reading.seq;
        delivered := true;
        reading.active := false;
        undefine reading.seq;
        undefine reading.length;
        undefine reading.index;
        -- the next control entry is taken in the same clock
        if visible then
          cover "control entry taken with the last word" true;
          pop_control();
        end;
      end;
    elsif visible then
      pop_control();
    end;
  end;

  control_write_sync2 := control_write_sync1;
  control_write_sync1 := control_write;
end;

startstate
begin
  framer := AT_HEADER;
  undefine current;
  write_speculative := 0;
  write_committed := 0;
  control_write := 0;
  expected := 0;
  nak_pending := false;
  data_read_sync1 := 0;
  data_read_sync2 := 0;
  control_read_sync1 := 0;
  control_read_sync2 := 0;
  undefine data;
  undefine entries;
  control_write_sync1 := 0;
  control_write_sync2 := 0;
  control_read := 0;
  data_read := 0;
  reading.active := false;
  undefine reading.seq;
  undefine reading.length;
  undefine reading.index;
  have_delivered := false;
  undefine last_delivered;
  delivered := false;
end;

-- one rx clock per word; the link never stalls

ruleset kind: word_kind_t; seq: seq_t; length: length_t; in_window: boolean; crc_good: boolean do
  rule "rx clock"
    (kind = HEADER | (seq = 0 & length = 1 & in_window))
    & (kind = TRAILER | crc_good)
    & (framer = AT_HEADER -> (kind = IDLE | kind = HEADER | kind = JUNK))
    & (framer = AT_PAYLOAD -> (kind = PAYLOAD | kind = JUNK))
    & (framer = AT_TRAILER -> (kind = TRAILER | kind = JUNK))
  ==>
  begin
    delivered := false;
    rx_clock(kind, seq, length, in_window, crc_good);
  end;
end;

-- one core clock; the dispatcher may stall

ruleset stall: boolean do
  rule "core clock"
    true
  ==>
  begin
    core_clock(stall);
  end;
end;

invariant "committed pointer never passes the speculative pointer"
  data_used(write_speculative, write_committed) <= MAX_LENGTH;

invariant "data fifo never overfills"
  data_used(write_speculative, data_read) <= DATA_DEPTH;

invariant "control fifo never overfills"
  control_used(control_write, control_read) <= CONTROL_DEPTH;

invariant "control and data stay aligned"
  data_used(write_committed, data_read) = committed_words();

invariant "words hold data exactly between the read and speculative pointers"
  forall i: 0 .. DATA_DEPTH - 1 do
    ((i + DATA_DEPTH - data_read % DATA_DEPTH) % DATA_DEPTH < data_used(write_speculative, data_read))
      = !isundefined(data[i].seq)
  end;

liveness "a record can always be delivered"
  delivered;

cover "fifo full with a record being read" data_used(write_speculative, data_read) = DATA_DEPTH;
cover "both control entries in use" control_used(control_write, control_read) = CONTROL_DEPTH;
