`timescale 1ps / 1ps

`ifndef TOPTB_MACROBLOCKS
`define TOPTB_MACROBLOCKS 512
`endif

`ifndef TOPTB_STORED_MACROBLOCKS
`define TOPTB_STORED_MACROBLOCKS `TOPTB_MACROBLOCKS
`endif

module partner (
    output        left_clock,
    output [11:0] left_data,
    output        right_clock,
    output [11:0] right_data,
    input         return_clock,
    input  [2:0]  return_data,
    input         return_stop
);

  localparam MAX_MACROBLOCKS = `TOPTB_MACROBLOCKS;
  localparam MAX_STORED = `TOPTB_STORED_MACROBLOCKS;
  localparam RECORD_WORDS = 2267 * MAX_STORED;
  localparam EXPECTED_WORDS = 128 * MAX_STORED;
  localparam QUEUE = 4096;
  localparam BUFFER = 128;
  localparam MAX_EVENTS = 64;
  localparam ERROR_PRINTS = 40;

  localparam [47:0] IDLE = 48'h0A5A5A5A5A5A;
  localparam [47:0] TRAINING_A = 48'hFFFFFF000000;
  localparam [47:0] TRAINING_B = 48'hFFF000000000;

  localparam CHOSEN = 26;
  localparam LEFT_MARKER = 27;
  localparam RIGHT_MARKER = 28;

  localparam real MICROSECOND = 1.0e6;
  localparam real CONTROL_INTERVAL = 2.0e6;
  localparam real RESTART_INTERVAL = 2.0e6;
  localparam real REPLAY_TIMEOUT = 64.0e6;
  localparam real CONTROL_GAP_LIMIT = 10.3e6;

  // event kinds of events.txt
  localparam EVENT_CORRUPT = 1;
  localparam EVENT_GARBAGE = 2;
  localparam EVENT_STALL = 3;
  localparam EVENT_RETURN_CORRUPT = 4;
  localparam EVENT_LOSE_NAK = 5;
  localparam EVENT_DROP_CONTROL = 6;
  localparam EVENT_RELOAD = 8;
  localparam EVENT_PARTNER_RESTART = 9;
  localparam EVENT_DOUBLE_RESTART = 13;
  localparam EVENT_HOLD = 14;
  localparam EVENT_OTHER_FORMAT = 15;
  localparam EVENT_RELOAD_IN_COMMIT = 18;
  localparam EVENT_RESTART_SWEEP = 19;
  localparam EVENT_PARTNER_RESTART_SWEEP = 20;
  localparam EVENT_AFTER_RESULTS = 22;

  // macroblock status
  localparam NOT_BEGUN = 0;
  localparam BEGUN = 1;
  localparam RECEIVED = 2;
  localparam SKIPPED = 3;
  localparam LOST = 4;
  localparam DISCARDED = 5;

  // case data
  integer macroblock_count;
  integer chroma422;
  integer obey_stop;
  integer pace;
  integer traffic;
  integer chosen_waits;
  integer continue_frame;

  // With +record_stream=<file> the partner holds stored_macroblocks slots and reads the records
  // and expected result of a macroblock from the file into slot mb mod stored_macroblocks when it
  // begins it, so a run longer than the memories can be sent. Otherwise every macroblock has a
  // slot of its own.
  integer stored_macroblocks;
  integer streaming;
  integer stream_handle;
  integer stream_next;

  reg [47:0] record_memory [0:RECORD_WORDS-1];
  reg [47:0] expected_memory [0:EXPECTED_WORDS-1];
  integer    mb_frame [0:MAX_MACROBLOCKS-1];
  integer    mb_frame_number [0:MAX_MACROBLOCKS-1];
  integer    mb_serial [0:MAX_MACROBLOCKS-1];
  integer    mb_address [0:MAX_MACROBLOCKS-1];
  integer    mb_last [0:MAX_MACROBLOCKS-1];
  reg [26:0] mb_sides [0:MAX_MACROBLOCKS-1];
  reg [28:0] mb_sent [0:MAX_MACROBLOCKS-1];
  integer    mb_status [0:MAX_MACROBLOCKS-1];
  integer    mb_format [0:MAX_MACROBLOCKS-1];
  real       mb_begun [0:MAX_MACROBLOCKS-1];
  integer    mb_record_base [0:MAX_STORED-1];
  integer    mb_expected_base [0:MAX_STORED-1];
  integer    record_total, expected_total;

  integer event_count;
  integer event_kind [0:MAX_EVENTS-1];
  integer event_a [0:MAX_EVENTS-1];
  integer event_b [0:MAX_EVENTS-1];
  integer event_c [0:MAX_EVENTS-1];
  integer event_d [0:MAX_EVENTS-1];

  // status read by the test program
  integer errors;
  integer results_received;
  integer adoptions;
  integer restarts_after_run;
  integer stop_rises;
  integer next_mb;
  integer forward_naks;
  integer forward_resends;
  integer timer_expiries;
  integer return_naks_sent;
  integer return_duplicates;
  integer corruptions_sent [0:1];
  integer control_records;
  integer epoch_records [0:1];
  integer epoch_corruptions [0:1];
  integer epoch_results;
  integer other_format_sent;
  integer other_format_acked;
  reg     run_started;
  reg     link_ready;
  real    link_ready_time;
  real    clock_return_time;
  real    ready_after_return;
  reg     done;

  integer index, handle, status, value, side_index;
  reg [8*512-1:0] path;

  // rx-side word supply
  reg         left_running, right_running;
  reg  [47:0] left_word, right_word;
  wire        left_request, right_request;

  forward_serializer #(.SIDE(0)) left_serializer (
      .running(left_running),
      .word(left_word),
      .request(left_request),
      .clock_pin(left_clock),
      .data_pins(left_data)
  );

  forward_serializer #(.SIDE(1)) right_serializer (
      .running(right_running),
      .word(right_word),
      .request(right_request),
      .clock_pin(right_clock),
      .data_pins(right_data)
  );

  wire        return_present, return_aligned, return_strobe, return_lost;
  wire [47:0] return_word;

  return_deserializer deserializer (
      .clock_pin(return_clock),
      .data_pins(return_data),
      .present(return_present),
      .aligned(return_aligned),
      .word(return_word),
      .strobe(return_strobe),
      .lost(return_lost)
  );

  // record layout in records.hex, each macroblock in its own chroma format
  function integer record_offset;
    input integer record;
    input integer format;
    begin
      if (record < 22 || (format && record < 26))
        record_offset = 87 * record;
      else if (record < 26)
        record_offset = 1914 + 44 * (record - 22);
      else if (record == CHOSEN)
        record_offset = format ? 2262 : 2090;
      else
        record_offset = format ? 2265 : 2093;
    end
  endfunction

  function integer record_length;
    input integer record;
    input integer format;
    begin
      if (record < 22 || (format && record < 26))
        record_length = 87;
      else if (record < 26)
        record_length = 44;
      else if (record == CHOSEN)
        record_length = 3;
      else
        record_length = 2;
    end
  endfunction

  function integer macroblock_stride;
    input integer format;
    begin
      macroblock_stride = format ? 2267 : 2095;
    end
  endfunction

  function integer result_length;
    input integer format;
    begin
      result_length = format ? 109 : 98;
    end
  endfunction

  function [15:0] crc_step;
    input [15:0] crc;
    input [47:0] word;
    integer bit_position;
    reg [15:0] value;
    begin
      value = crc;
      for (bit_position = 47; bit_position >= 0; bit_position = bit_position - 1)
        value = (value[15] ^ word[bit_position]) ? {value[14:0], 1'b0} ^ 16'h1021
                                                 : {value[14:0], 1'b0};
      crc_step = value;
    end
  endfunction

  // loading
  initial begin
    errors = 0;
    results_received = 0;
    adoptions = 0;
    restarts_after_run = 0;
    stop_rises = 0;
    forward_naks = 0;
    forward_resends = 0;
    timer_expiries = 0;
    return_naks_sent = 0;
    return_duplicates = 0;
    corruptions_sent[0] = 0;
    corruptions_sent[1] = 0;
    control_records = 0;
    run_started = 1'b0;
    link_ready = 1'b0;
    link_ready_time = 0.0;
    clock_return_time = -1.0;
    ready_after_return = -1.0;
    done = 1'b0;
    next_mb = 0;
    macroblock_count = 0;
    chroma422 = 0;
    obey_stop = 1;
    pace = 0;
    traffic = 1;
    chosen_waits = 1;
    continue_frame = 0;
    event_count = 0;
    epoch_results = 0;
    other_format_sent = 0;
    other_format_acked = 0;

    status = $value$plusargs("macroblock_count=%d", macroblock_count);
    status = $value$plusargs("chroma422=%d", chroma422);
    status = $value$plusargs("obey_stop=%d", obey_stop);
    status = $value$plusargs("pace_ns=%d", pace);
    status = $value$plusargs("traffic=%d", traffic);
    status = $value$plusargs("chosen_waits=%d", chosen_waits);
    status = $value$plusargs("continue_frame=%d", continue_frame);
    stored_macroblocks = macroblock_count;
    stream_handle = 0;
    stream_next = 0;
    streaming = $value$plusargs("record_stream=%s", path);
    if (streaming) begin
      status = $value$plusargs("stored_macroblocks=%d", stored_macroblocks);
      if (stored_macroblocks > macroblock_count)
        stored_macroblocks = macroblock_count;
      stream_handle = $fopen(path, "rb");
      if (stream_handle == 0) begin
        $display("toptb: ERROR cannot open the record stream %0s", path);
        errors = errors + 1;
        macroblock_count = 0;
      end
    end
    if (macroblock_count > MAX_MACROBLOCKS || stored_macroblocks > MAX_STORED ||
        (macroblock_count > 0 && stored_macroblocks < 1)) begin
      $display("toptb: ERROR %0d macroblocks in %0d slots do not fit %0d and %0d",
               macroblock_count, stored_macroblocks, MAX_MACROBLOCKS, MAX_STORED);
      errors = errors + 1;
      stored_macroblocks = 1;
      macroblock_count = 0;
    end

    // chroma format of each macroblock, from formats.txt when the run mixes formats
    for (index = 0; index < macroblock_count; index = index + 1)
      mb_format[index] = chroma422;
    if ($value$plusargs("formats=%s", path)) begin
      handle = $fopen(path, "r");
      for (index = 0; index < macroblock_count; index = index + 1) begin
        status = $fscanf(handle, "%d\n", mb_format[index]);
        if (status != 1) begin
          $display("toptb: ERROR line %0d of the format file is missing or unreadable", index + 1);
          errors = errors + 1;
        end
      end
      $fclose(handle);
    end

    // a streamed slot takes a macroblock of either format
    record_total = 0;
    expected_total = 0;
    for (index = 0; index < stored_macroblocks; index = index + 1) begin
      mb_record_base[index] = record_total;
      mb_expected_base[index] = expected_total;
      record_total = record_total + (streaming ? macroblock_stride(1) : macroblock_stride(mb_format[index]));
      expected_total = expected_total + (streaming ? result_length(1) : result_length(mb_format[index])) - 1;
    end

    if (!streaming && $value$plusargs("records=%s", path))
      $readmemh(path, record_memory, 0, record_total - 1);
    if (!streaming && $value$plusargs("expected=%s", path))
      $readmemh(path, expected_memory, 0, expected_total - 1);
    if ($value$plusargs("macroblocks=%s", path)) begin
      handle = $fopen(path, "r");
      for (index = 0; index < macroblock_count; index = index + 1)
        status = $fscanf(handle, "%d %d %d %d %d %d %d\n", mb_frame[index],
                         mb_frame_number[index], mb_serial[index], mb_address[index], value,
                         value, mb_last[index]);
      $fclose(handle);
    end
    if ($value$plusargs("sides=%s", path)) begin
      handle = $fopen(path, "r");
      for (index = 0; index < macroblock_count; index = index + 1)
        status = $fscanf(handle, "%b\n", mb_sides[index]);
      $fclose(handle);
    end
    for (index = 0; index < macroblock_count; index = index + 1) begin
      mb_status[index] = NOT_BEGUN;
      mb_sent[index] = 29'd0;
      mb_begun[index] = 0.0;
    end
    if ($value$plusargs("events=%s", path)) begin
      handle = $fopen(path, "r");
      value = 1;
      while (value != 0 && event_count < MAX_EVENTS) begin
        status = $fscanf(handle, "%d %d %d %d %d\n", value, event_a[event_count],
                         event_b[event_count], event_c[event_count], event_d[event_count]);
        if (status != 5)
          value = 0;
        if (value != 0) begin
          event_kind[event_count] = value;
          event_count = event_count + 1;
        end
      end
      $fclose(handle);
    end

    partner_reset;
    left_running = 1'b1;
    right_running = 1'b1;
  end

  // partner state
  reg         epoch_valid;
  reg  [1:0]  epoch;
  reg         awaiting_epoch;
  reg         control_seen;
  reg         side_known;
  reg  [1:0]  side_state [0:1];
  reg         resume;
  reg         requested;
  integer     epoch_first_mb;
  integer     expected_result_mb;

  // the partner takes a new chroma format at the estimator's link restart
  integer     partner_format;
  integer     format_next;

  // the partner takes its chroma format from the first restart or control record of an epoch,
  // and every later record of that epoch must show the same format
  reg         format_taken;
  reg         format_wait;

  // the record sent in the other format, per side
  reg         other_format_pending [0:1];
  reg  [7:0]  other_format_seq [0:1];

  // per side sender, arrays indexed side * size + entry
  reg         training [0:1];
  integer     train_word [0:1];
  integer     queue_mb [0:2*QUEUE-1];
  integer     queue_record [0:2*QUEUE-1];
  integer     queue_head [0:1];
  integer     queue_tail [0:1];
  integer     log_mb [0:511];
  integer     log_record [0:511];
  reg  [7:0]  next_seq [0:1];
  integer     unacked [0:1];
  reg         resend_pending [0:1];
  reg         resend_idle_done [0:1];
  reg  [7:0]  resend_seq [0:1];
  real        last_progress [0:1];
  real        stall_until [0:1];
  integer     garbage_left [0:1];
  reg         garbage_idle [0:1];
  reg         restart_force [0:1];
  real        restart_last [0:1];
  reg         confirmed [0:1];
  reg  [3:0]  restart_epochs_sent [0:1];
  real        hold_until [0:1];
  reg         lose_confirmation [0:1];
  reg         corrupt_restart [0:1];
  reg         confirmation_check [0:1];
  reg         double_restart_done;
  integer     double_restart_stage;
  integer     hold_stage;
  integer     hold_mb;
  reg  [1:0]  hold_sides;
  integer     discard_frame;
  reg  [47:0] tx_buffer [0:2*BUFFER-1];
  integer     tx_length [0:1];
  integer     tx_position [0:1];

  // forward control records
  real        control_last;
  reg         control_due;
  reg         control_nak;
  reg  [7:0]  control_nak_seq;
  real        drop_control_until;

  // return receiver
  reg  [7:0]  expected_return;
  reg         return_nak_armed;
  integer     results_seen;
  integer     nak_controls_seen;
  real        last_control_time;
  reg         return_in_record;
  reg         return_hunting;
  integer     return_length;
  integer     return_count;
  reg  [47:0] return_words [0:BUFFER-1];

  real        last_begin;
  real        reload_duration;
  reg         reload_request;
  reg         reloading;

  // a candidate held back while the chosen modes go: 1 held, 2 reload begun
  integer     held_stage;
  integer     held_mb;
  integer     held_event;

  // restart sweeps
  reg     sweep_hold;
  reg     sweep_host_due;
  real    sweep_time;
  reg     sweep_stuck;
  integer sweep_round;

  initial begin
    sweep_hold = 1'b0;
    sweep_host_due = 1'b0;
    sweep_time = 0.0;
    sweep_stuck = 1'b0;
    sweep_round = -1;
  end

  initial begin
    reloading = 1'b0;
    held_stage = 0;
    held_mb = -1;
    held_event = -1;
    double_restart_done = 1'b0;
    double_restart_stage = 0;
    hold_stage = 0;
    hold_sides = 2'b00;
    discard_frame = -1;
    for (side_index = 0; side_index < 2; side_index = side_index + 1) begin
      lose_confirmation[side_index] = 1'b0;
      corrupt_restart[side_index] = 1'b0;
      confirmation_check[side_index] = 1'b0;
      other_format_pending[side_index] = 1'b0;
    end
    partner_format = chroma422;
    format_next = chroma422;
    format_taken = 1'b0;
    format_wait = 1'b0;
  end

  function [7:0] oldest_seq;
    input integer side;
    begin
      oldest_seq = next_seq[side] - unacked[side];
    end
  endfunction

  task clear_sender;
    input integer side;
    begin
      queue_head[side] = 0;
      queue_tail[side] = 0;
      next_seq[side] = 8'd0;
      unacked[side] = 0;
      resend_pending[side] = 1'b0;
      resend_idle_done[side] = 1'b0;
      restart_force[side] = 1'b0;
      restart_last[side] = -1.0e12;
      confirmed[side] = 1'b0;
      last_progress[side] = $realtime;
      hold_until[side] = 0.0;
      epoch_records[side] = 0;
      epoch_corruptions[side] = 0;
      other_format_pending[side] = 1'b0;
    end
  endtask

  // begun macroblocks without a result are lost; the rest of a begun frame is skipped
  task abandon_frame;
    integer mb;
    begin
      for (mb = 0; mb < next_mb; mb = mb + 1)
        if (mb_status[mb] == BEGUN)
          mb_status[mb] = LOST;
      if (next_mb > 0 && next_mb < macroblock_count && !mb_last[next_mb - 1]) begin
        while (next_mb < macroblock_count && mb_frame[next_mb] == mb_frame[next_mb - 1]) begin
          mb_status[next_mb] = SKIPPED;
          next_mb = next_mb + 1;
        end
      end
      resume = 1'b1;
      epoch_first_mb = next_mb;
      expected_result_mb = next_mb;
    end
  endtask

  // A partner that breaks the handshake rule: after a restart it sends the records of the
  // interrupted frame again, without frame-start records. The estimator must drop every one of them,
  // so no result is expected for that frame.
  task continue_interrupted_frame;
    integer mb, record;
    begin
      discard_frame = mb_frame[next_mb - 1];
      for (mb = 0; mb < next_mb; mb = mb + 1)
        if (mb_status[mb] == BEGUN) begin
          if (mb_frame[mb] == discard_frame) begin
            for (record = 0; record <= CHOSEN; record = record + 1)
              queue_push(mb_sides[mb][record], mb, record);
            mb_status[mb] = DISCARDED;
          end else begin
            mb_status[mb] = LOST;
          end
        end
      $display("toptb: %0.3f us: partner continues frame %0d without frame-start records",
               $realtime / MICROSECOND, discard_frame);
      resume = 1'b0;
      epoch_first_mb = next_mb;
      expected_result_mb = next_mb;
    end
  endtask

  task partner_reset;
    integer side;
    begin
      epoch_valid = 1'b0;
      epoch = 2'd0;
      awaiting_epoch = 1'b1;
      requested = 1'b0;
      control_seen = 1'b0;
      side_known = 1'b0;
      side_state[0] = 2'd0;
      side_state[1] = 2'd0;
      link_ready = 1'b0;
      for (side = 0; side < 2; side = side + 1) begin
        clear_sender(side);
        training[side] = 1'b1;
        train_word[side] = 0;
        stall_until[side] = 0.0;
        garbage_left[side] = 0;
        garbage_idle[side] = 1'b0;
        tx_length[side] = 0;
        tx_position[side] = 0;
      end
      control_last = $realtime;
      control_due = 1'b0;
      control_nak = 1'b0;
      control_nak_seq = 8'd0;
      drop_control_until = 0.0;
      expected_return = 8'd0;
      return_nak_armed = 1'b1;
      return_in_record = 1'b0;
      last_control_time = -1.0;
      last_begin = -1.0e12;
      reload_request = 1'b0;
      abandon_frame;
      left_word = TRAINING_B;
      right_word = TRAINING_B;
      train_word[0] = 1;
      train_word[1] = 1;
    end
  endtask

  task adopt;
    input [1:0] new_epoch;
    integer side, entry;
    begin
      adoptions = adoptions + 1;
      if (run_started)
        restarts_after_run = restarts_after_run + 1;
      $display("toptb: %0.3f us: partner takes epoch %0d", $realtime / MICROSECOND, new_epoch);
      epoch = new_epoch;
      epoch_valid = 1'b1;
      awaiting_epoch = 1'b0;
      side_known = 1'b0;
      link_ready = 1'b0;
      for (side = 0; side < 2; side = side + 1)
        clear_sender(side);
      expected_return = 8'd0;
      return_nak_armed = 1'b1;
      control_nak = 1'b0;
      epoch_results = 0;
      format_taken = 1'b0;

      // a hold case needs the restart between the frame-start records and the candidates
      if (run_started && hold_stage == 1) begin
        hold_stage = (&mb_sent[hold_mb][28:27] && mb_sent[hold_mb][26:0] == 27'd0) ? 2 : 3;
        $display("toptb: %0.3f us: restart %0s the frame-start records and the first candidate of macroblock %0d",
                 $realtime / MICROSECOND, hold_stage == 2 ? "between" : "not between", hold_mb);
      end

      if (continue_frame && run_started && next_mb > 0 && !mb_last[next_mb - 1])
        continue_interrupted_frame;
      else
        abandon_frame;

      // the confirmation of the first restart record on the side is lost, and a second copy follows
      if (run_started && !double_restart_done) begin
        entry = event_find(EVENT_DOUBLE_RESTART);
        if (entry >= 0) begin
          double_restart_done = 1'b1;
          double_restart_stage = 1;
          lose_confirmation[event_a[entry]] = 1'b1;
        end
      end
    end
  endtask

  // frame records of a side
  task queue_push;
    input integer side;
    input integer mb;
    input integer record;
    begin
      queue_mb[side * QUEUE + queue_tail[side] % QUEUE] = mb;
      queue_record[side * QUEUE + queue_tail[side] % QUEUE] = record;
      queue_tail[side] = queue_tail[side] + 1;
    end
  endtask

  function integer event_match;
    input integer kind;
    input integer a;
    input integer b;
    integer entry;
    begin
      event_match = -1;
      for (entry = 0; entry < event_count; entry = entry + 1)
        if (event_kind[entry] == kind && event_a[entry] == a && (b < 0 || event_b[entry] == b))
          event_match = entry;
    end
  endfunction

  function integer event_find;
    input integer kind;
    integer entry;
    begin
      event_find = -1;
      for (entry = 0; entry < event_count; entry = entry + 1)
        if (event_kind[entry] == kind)
          event_find = entry;
    end
  endfunction

  // The slot of mb is free once the macroblock that held it has settled and none of that
  // macroblock's records waits in a queue or for an acknowledgement, since a resend reads the slot.
  function slot_free;
    input integer mb;
    integer previous, side, entry;
    begin
      previous = mb - stored_macroblocks;
      slot_free = 1'b1;
      if (previous >= 0) begin
        if (mb_status[previous] == BEGUN)
          slot_free = 1'b0;
        for (side = 0; side < 2; side = side + 1) begin
          for (entry = queue_head[side]; entry < queue_tail[side]; entry = entry + 1)
            if (queue_mb[side * QUEUE + entry % QUEUE] == previous)
              slot_free = 1'b0;
          for (entry = 0; entry < unacked[side]; entry = entry + 1)
            if (log_mb[side * 256 + ((oldest_seq(side) + entry) & 8'hFF)] == previous)
              slot_free = 1'b0;
        end
      end
    end
  endfunction

  // skipped macroblocks are read into the same slot and overwritten
  task stream_load;
    input integer mb;
    integer slot, length, count;
    begin
      slot = mb % stored_macroblocks;
      while (stream_next <= mb) begin
        length = macroblock_stride(mb_format[stream_next]);
        count = $fread(record_memory, stream_handle, mb_record_base[slot], length);
        if (count == 6 * length) begin
          length = result_length(mb_format[stream_next]) - 1;
          count = $fread(expected_memory, stream_handle, mb_expected_base[slot], length);
        end
        if (count != 6 * length) begin
          if (errors < ERROR_PRINTS)
            $display("toptb: ERROR %0.3f us: the record stream ends inside macroblock %0d",
                     $realtime / MICROSECOND, stream_next);
          errors = errors + 1;
        end
        stream_next = stream_next + 1;
      end
      if (mb == macroblock_count - 1 && $fgetc(stream_handle) != -1) begin
        $display("toptb: ERROR the record stream holds more than %0d macroblocks", macroblock_count);
        errors = errors + 1;
      end
    end
  endtask

  task begin_macroblock;
    integer record, side, entry;
    begin
      if (streaming)
        stream_load(next_mb);
      if (resume || next_mb == 0 || mb_frame[next_mb] != mb_frame[next_mb - 1]) begin
        queue_push(0, next_mb, LEFT_MARKER);
        queue_push(1, next_mb, RIGHT_MARKER);
      end
      resume = 1'b0;
      for (record = 0; record <= CHOSEN; record = record + 1)
        queue_push(mb_sides[next_mb][record], next_mb, record);

      // the estimator drops a macroblock with a record of the other format and the rest of its frame
      if (event_match(EVENT_OTHER_FORMAT, next_mb, -1) >= 0) begin
        discard_frame = mb_frame[next_mb];
        $display("toptb: %0.3f us: macroblock %0d carries a record of the other chroma format",
                 $realtime / MICROSECOND, next_mb);
      end
      mb_status[next_mb] = mb_frame[next_mb] == discard_frame ? DISCARDED : BEGUN;
      mb_begun[next_mb] = $realtime;
      last_begin = $realtime;

      for (entry = 0; entry < event_count; entry = entry + 1) begin
        if (event_kind[entry] == EVENT_GARBAGE && event_b[entry] == next_mb)
          garbage_left[event_a[entry]] = event_c[entry];
        if (event_kind[entry] == EVENT_STALL && event_b[entry] == next_mb)
          stall_until[event_a[entry]] = $realtime + event_c[entry] * 1000.0;
        if (event_kind[entry] == EVENT_DROP_CONTROL && event_a[entry] == next_mb)
          drop_control_until = $realtime + event_b[entry] * 1000.0;
      end
      next_mb = next_mb + 1;
      if (sweep_round >= 0)
        sweep_hold = 1'b1;

      if (event_match(EVENT_PARTNER_RESTART, next_mb - 1, -1) >= 0) begin
        $display("toptb: %0.3f us: partner restarts with epoch %0d", $realtime / MICROSECOND,
                 epoch + 2'd1);
        adopt(epoch + 2'd1);
        requested = 1'b1;
        restart_force[0] = 1'b1;
        restart_force[1] = 1'b1;
      end
    end
  endtask

  // macroblock pacing and stop
  reg stop_seen;
  integer settled;

  initial settled = 0;

  initial stop_seen = 1'b1;

  always @(return_stop) begin
    if (return_stop === 1'b1 && !stop_seen && run_started)
      stop_rises = stop_rises + 1;
    stop_seen = (return_stop !== 1'b0);
  end

  // A macroblock with a record of the other format is begun only after every earlier result,
  // so that no earlier macroblock is incomplete when the estimator drops it.
  always begin
    #50000;
    if (traffic && epoch_valid && !awaiting_epoch && side_known && next_mb < macroblock_count &&
        !sweep_hold &&
        (!obey_stop || !stop_seen) && $realtime - last_begin >= pace * 1000.0 &&
        (queue_tail[0] - queue_head[0] < 14 || queue_tail[1] - queue_head[1] < 14) &&
        mb_format[next_mb] == partner_format &&
        (event_match(EVENT_OTHER_FORMAT, next_mb, -1) < 0 || settled == next_mb) &&
        (event_match(EVENT_AFTER_RESULTS, next_mb, -1) < 0 || settled == next_mb))
      if (!streaming || slot_free(next_mb))
        begin_macroblock;
    check_done;
    format_wait = traffic && next_mb < macroblock_count && mb_format[next_mb] != partner_format &&
                  settled == next_mb && link_ready;
  end

  // a status below next_mb never returns to BEGUN, so the scan resumes where it stopped
  task check_done;
    reg pending;
    begin
      while (settled < next_mb && mb_status[settled] != BEGUN)
        settled = settled + 1;
      pending = (next_mb < macroblock_count) || settled < next_mb;
      done = traffic && !pending;
    end
  endtask

  // forward records
  task load_record;
    input integer side;
    input integer mb;
    input integer record;
    input [7:0] seq;
    input corrupt;
    integer base, length, sent_length, position, format;
    reg [15:0] crc;
    reg [47:0] value;
    reg other;
    begin
      format = mb_format[mb];
      base = mb_record_base[mb % stored_macroblocks] + record_offset(record, format);
      length = record_length(record, format);

      // A record of the other format has its header bit inverted. A chroma candidate then has
      // the other format's length, cut or padded with zeros, because the estimator frames it
      // by its own header.
      other = event_match(EVENT_OTHER_FORMAT, mb, record) >= 0;
      sent_length = length;
      if (other && record >= 22 && record < 26)
        sent_length = format ? 44 : 87;
      crc = 16'hFFFF;
      for (position = 0; position < sent_length; position = position + 1) begin
        value = position < length ? record_memory[base + position] : 48'd0;
        if (position == 0) begin
          value[43:36] = seq;
          if (other)
            value[3] = !value[3];
        end
        tx_buffer[side * BUFFER + position] = value;
        crc = crc_step(crc, value);
      end
      tx_buffer[side * BUFFER + sent_length] = {4'hE, 28'd0, crc};
      if (corrupt)
        tx_buffer[side * BUFFER + 1] = tx_buffer[side * BUFFER + 1] ^ 48'h0001_0000_0000;
      tx_length[side] = sent_length + 1;
      tx_position[side] = 0;
      if (other && !other_format_pending[side]) begin
        other_format_pending[side] = 1'b1;
        other_format_seq[side] = seq;
        other_format_sent = other_format_sent + 1;
        $display("toptb: %0.3f us: side %0d sends record %0d of macroblock %0d in the other format, sequence %0d",
                 $realtime / MICROSECOND, side, record, mb, seq);
      end
    end
  endtask

  task load_short_record;
    input integer side;
    input [47:0] header;
    begin
      tx_buffer[side * BUFFER] = header;
      tx_buffer[side * BUFFER + 1] = {4'hE, 28'd0, crc_step(16'hFFFF, header)};
      tx_length[side] = 2;
      tx_position[side] = 0;
    end
  endtask

  function wants_training;
    input integer side;
    begin
      wants_training = !control_seen || side_state[side] == 2'd0;
    end
  endfunction

  // a chosen-modes record follows every candidate of its macroblock
  function may_send;
    input integer side;
    integer mb, record;
    begin
      mb = queue_mb[side * QUEUE + queue_head[side] % QUEUE];
      record = queue_record[side * QUEUE + queue_head[side] % QUEUE];
      may_send = record != CHOSEN || !chosen_waits || (&mb_sent[mb][25:0]);
    end
  endfunction

  task start_record;
    input integer side;
    output started;
    integer mb, record, entry, held_entry, slot;
    reg [7:0] seq;
    reg corrupt;
    begin
      started = 1'b0;

      // replay timer
      if (unacked[side] > 0 && $realtime - last_progress[side] >= REPLAY_TIMEOUT) begin
        timer_expiries = timer_expiries + 1;
        resend_pending[side] = 1'b1;
        resend_idle_done[side] = 1'b0;
        resend_seq[side] = oldest_seq(side);
        last_progress[side] = $realtime;
      end

      // link control
      if (!started && epoch_valid && !awaiting_epoch &&
          (control_due || $realtime - control_last >= CONTROL_INTERVAL)) begin
        control_last = $realtime;
        control_due = 1'b0;
        if ($realtime < drop_control_until) begin
          control_nak = 1'b0;
        end else begin
          load_short_record(side, {4'h4, expected_return - 8'd1, control_nak, control_nak_seq,
                                   epoch, 25'd0});
          control_nak = 1'b0;
          started = 1'b1;
        end
      end

      // restart handshake
      if (!started && epoch_valid && !awaiting_epoch &&
          (restart_force[side] || (side_known && side_state[side] == 2'd1 && !confirmed[side] &&
                                   $realtime - restart_last[side] >= RESTART_INTERVAL))) begin
        restart_force[side] = 1'b0;
        restart_last[side] = $realtime;
        load_short_record(side, {4'h5, 17'd0, epoch, 25'd0});
        if (!corrupt_restart[side])
          restart_epochs_sent[side] = restart_epochs_sent[side] | (4'b0001 << epoch);
        if (corrupt_restart[side]) begin
          $display("toptb: %0.3f us: partner sends a second restart record on side %0d, corrupted",
                   $realtime / MICROSECOND, side);
          tx_buffer[side * BUFFER + 1] = tx_buffer[side * BUFFER + 1] ^ 48'h1;
          corrupt_restart[side] = 1'b0;
          confirmation_check[side] = 1'b1;
          double_restart_stage = 3;
          corruptions_sent[side] = corruptions_sent[side] + 1;
          epoch_corruptions[side] = epoch_corruptions[side] + 1;
        end
        started = 1'b1;
      end

      // resend from a NAK or the timer, after one idle word
      if (!started && resend_pending[side]) begin
        if (((resend_seq[side] - oldest_seq(side)) & 8'hFF) >= unacked[side])
          resend_seq[side] = oldest_seq(side);
        if (unacked[side] == 0) begin
          resend_pending[side] = 1'b0;
        end else if (!resend_idle_done[side]) begin
          resend_idle_done[side] = 1'b1;
        end else begin
          slot = side * 256 + resend_seq[side];
          load_record(side, log_mb[slot], log_record[slot], resend_seq[side], 1'b0);
          forward_resends = forward_resends + 1;
          resend_seq[side] = resend_seq[side] + 8'd1;
          if (resend_seq[side] == next_seq[side])
            resend_pending[side] = 1'b0;
          started = 1'b1;
        end
      end

      // new record
      if (!started && !resend_pending[side] && epoch_valid && !awaiting_epoch && side_known &&
          side_state[side] >= 2'd2 && unacked[side] < 64 && $realtime >= hold_until[side] &&
          queue_head[side] != queue_tail[side] && may_send(side)) begin
        mb = queue_mb[side * QUEUE + queue_head[side] % QUEUE];
        record = queue_record[side * QUEUE + queue_head[side] % QUEUE];
        entry = event_match(EVENT_RELOAD, mb, record);
        held_entry = event_match(EVENT_RELOAD_IN_COMMIT, mb, record);
        if (entry >= 0 && !mb_sent[mb][record]) begin
          mb_sent[mb][record] = 1'b1;
          reload_duration = event_c[entry] * 1000.0;
          reload_request = 1'b1;
        end else if (held_entry >= 0 && held_stage == 0) begin
          // counted as sent, so that the chosen-modes record may follow
          queue_head[side] = queue_head[side] + 1;
          mb_sent[mb][record] = 1'b1;
          held_stage = 1;
          held_mb = mb;
          held_event = held_entry;
          $display("toptb: %0.3f us: side %0d holds back candidate %0d of macroblock %0d",
                   $realtime / MICROSECOND, side, record, mb);
        end else begin
          queue_head[side] = queue_head[side] + 1;
          seq = next_seq[side];
          corrupt = !mb_sent[mb][record] && event_match(EVENT_CORRUPT, mb, record) >= 0;
          if (corrupt)
            corruptions_sent[side] = corruptions_sent[side] + 1;
          mb_sent[mb][record] = 1'b1;
          epoch_records[side] = epoch_records[side] + 1;
          entry = event_match(EVENT_HOLD, mb, -1);
          if (entry >= 0 && record >= LEFT_MARKER) begin
            hold_until[side] = $realtime + event_b[entry] * 1000.0;
            hold_mb = mb;
            hold_sides = hold_sides | (2'b01 << side);
            if (hold_stage == 0 && hold_sides == 2'b11)
              hold_stage = 1;
            $display("toptb: %0.3f us: side %0d holds the records after the frame-start record for %0.1f us",
                     $realtime / MICROSECOND, side, event_b[entry] / 1000.0);
          end
          log_mb[side * 256 + seq] = mb;
          log_record[side * 256 + seq] = record;
          if (unacked[side] == 0)
            last_progress[side] = $realtime;
          unacked[side] = unacked[side] + 1;
          next_seq[side] = seq + 8'd1;
          load_record(side, mb, record, seq, corrupt);
          started = 1'b1;
        end
      end
    end
  endtask

  task next_word;
    input integer side;
    output [47:0] word;
    reg started;
    begin
      if (tx_position[side] < tx_length[side]) begin
        word = tx_buffer[side * BUFFER + tx_position[side]];
        tx_position[side] = tx_position[side] + 1;
      end else if (training[side]) begin
        word = train_word[side] == 0 ? TRAINING_B : TRAINING_A;
        train_word[side] = (train_word[side] + 1) % 16;
        if (train_word[side] == 0 && !wants_training(side))
          training[side] = 1'b0;
      end else if (wants_training(side)) begin
        training[side] = 1'b1;
        word = TRAINING_B;
        train_word[side] = 1;
      end else if ($realtime < stall_until[side]) begin
        word = IDLE;
      end else if (garbage_left[side] > 0) begin
        // a reserved type where a header is expected is a framing error
        if (garbage_idle[side]) begin
          word = IDLE;
          garbage_left[side] = garbage_left[side] - 1;
        end else begin
          word = 48'h6000_0000_0000 | ($random & 48'hFFFF);
        end
        garbage_idle[side] = !garbage_idle[side];
      end else begin
        start_record(side, started);
        if (started) begin
          word = tx_buffer[side * BUFFER];
          tx_position[side] = 1;
        end else begin
          word = IDLE;
        end
      end
    end
  endtask

  always @(left_request) begin : left_supply
    reg [47:0] word;
    next_word(0, word);
    left_word = word;
  end

  always @(right_request) begin : right_supply
    reg [47:0] word;
    next_word(1, word);
    right_word = word;
  end

  // reload a set time after the chosen-modes record of the macroblock with the held candidate
  // begins, so that it lands while the estimator commits that macroblock
  initial begin : reload_in_commit
    wait (held_stage == 1);
    while (!mb_sent[held_mb][CHOSEN])
      #(100000);
    #(event_d[held_event] * 1000.0);
    $display("toptb: %0.3f us: partner reload %0.1f us after the chosen modes of macroblock %0d",
             $realtime / MICROSECOND, event_d[held_event] / 1000.0, held_mb);
    held_stage = 2;
    reload_duration = event_c[held_event] * 1000.0;
    reload_request = 1'b1;
  end

  // partner reload: both clocks stop, then training from the partner's own reset
  always @(posedge reload_request) begin
    $display("toptb: %0.3f us: partner reload, clocks stop for %0.1f us", $realtime / MICROSECOND,
             reload_duration / MICROSECOND);
    left_running = 1'b0;
    right_running = 1'b0;
    reloading = 1'b1;
    #(reload_duration);
    reloading = 1'b0;
    partner_reset;
    clock_return_time = $realtime;
    ready_after_return = -1.0;
    left_running = 1'b1;
    right_running = 1'b1;
  end

  // return link records
  task apply_acknowledge;
    input integer side;
    input [7:0] ack;
    input nak;
    input [7:0] nak_seq;
    integer distance;
    begin
      // the record of the other format must be acknowledged, never NAKed
      if (other_format_pending[side] && unacked[side] > 0 &&
          ((ack - oldest_seq(side)) & 8'hFF) < unacked[side] &&
          ((other_format_seq[side] - oldest_seq(side)) & 8'hFF) <= ((ack - oldest_seq(side)) & 8'hFF)) begin
        other_format_pending[side] = 1'b0;
        other_format_acked = other_format_acked + 1;
      end
      if (nak && other_format_pending[side] && nak_seq == other_format_seq[side]) begin
        if (errors < ERROR_PRINTS)
          $display("toptb: ERROR %0.3f us: side %0d NAKs sequence %0d, the record of the other chroma format",
                   $realtime / MICROSECOND, side, nak_seq);
        errors = errors + 1;
      end
      if (unacked[side] > 0) begin
        distance = (ack - oldest_seq(side)) & 8'hFF;
        if (distance < unacked[side]) begin
          unacked[side] = unacked[side] - distance - 1;
          last_progress[side] = $realtime;
        end
      end
      if (nak) begin
        forward_naks = forward_naks + 1;
        if (unacked[side] > 0 && ((nak_seq - oldest_seq(side)) & 8'hFF) < unacked[side]) begin
          resend_pending[side] = 1'b1;
          resend_idle_done[side] = 1'b0;
          resend_seq[side] = nak_seq;
        end
      end
    end
  endtask

  task raise_return_nak;
    begin
      if (return_nak_armed) begin
        return_nak_armed = 1'b0;
        control_due = 1'b1;
        control_nak = 1'b1;
        control_nak_seq = expected_return;
        return_naks_sent = return_naks_sent + 1;
      end
    end
  endtask

  task check_result;
    integer mb, position, mismatches, value_index, base;
    reg [47:0] expected, received;
    begin
      while (expected_result_mb < next_mb && mb_status[expected_result_mb] != BEGUN)
        expected_result_mb = expected_result_mb + 1;
      mb = expected_result_mb;
      // a later serial means results are missing; the result is compared with its own macroblock
      if (mb < macroblock_count && mb_status[mb] == BEGUN &&
          mb_serial[mb] != return_words[0][35:28]) begin
        value_index = mb;
        while (value_index < next_mb && (mb_status[value_index] != BEGUN ||
               mb_serial[value_index] != return_words[0][35:28]))
          value_index = value_index + 1;
        if (value_index < next_mb) begin
          if (errors < ERROR_PRINTS)
            $display("toptb: ERROR %0.3f us: results of macroblocks %0d to %0d missing, serial %0d arrived",
                     $realtime / MICROSECOND, mb, value_index - 1, return_words[0][35:28]);
          errors = errors + 1;
          mb = value_index;
        end
      end
      if (mb >= macroblock_count || mb_status[mb] != BEGUN) begin
        if (errors < ERROR_PRINTS)
          $display("toptb: ERROR %0.3f us: result for serial %0d, address %0d, but no macroblock is waiting for one",
                   $realtime / MICROSECOND, return_words[0][35:28], return_words[0][27:16]);
        errors = errors + 1;
      end else begin
        base = mb_expected_base[mb % stored_macroblocks];
        expected = expected_memory[base];
        received = return_words[0];
        if (received[35:0] != expected[35:0] || received[47:44] != 4'h1 ||
            return_length != result_length(mb_format[mb])) begin
          if (errors < ERROR_PRINTS)
            $display("toptb: ERROR %0.3f us: result header %012h, expected serial %0d address %0d saturated %0d format %0d (macroblock %0d)",
                     $realtime / MICROSECOND, received, expected[35:28], expected[27:16],
                     expected[15], expected[3], mb);
          errors = errors + 1;
        end
        mismatches = 0;
        for (position = 1; position < return_length - 1 && position < result_length(mb_format[mb]) - 1;
             position = position + 1) begin
          expected = expected_memory[base + position];
          received = return_words[position];
          if (received != expected) begin
            for (value_index = 0; value_index < 3; value_index = value_index + 1)
              if (received[47 - 16 * value_index -: 16] != expected[47 - 16 * value_index -: 16]) begin
                if (mismatches < 4 && errors < ERROR_PRINTS)
                  $display("toptb: ERROR %0.3f us: macroblock %0d (serial %0d) cost %0d is %04h, expected %04h",
                           $realtime / MICROSECOND, mb, mb_serial[mb],
                           3 * (position - 1) + value_index,
                           received[47 - 16 * value_index -: 16],
                           expected[47 - 16 * value_index -: 16]);
                mismatches = mismatches + 1;
              end
          end
        end
        if (mismatches > 0) begin
          if (errors < ERROR_PRINTS)
            $display("toptb: ERROR macroblock %0d: %0d costs differ", mb, mismatches);
          errors = errors + 1;
        end
        mb_status[mb] = RECEIVED;
        results_received = results_received + 1;
        epoch_results = epoch_results + 1;
        expected_result_mb = mb + 1;
        while (expected_result_mb < next_mb && mb_status[expected_result_mb] != BEGUN)
          expected_result_mb = expected_result_mb + 1;
      end
    end
  endtask

  task handle_result;
    reg [15:0] crc;
    reg [7:0] seq;
    reg injected;
    integer position;
    begin
      crc = 16'hFFFF;
      for (position = 0; position < return_length - 1; position = position + 1)
        crc = crc_step(crc, return_words[position]);
      injected = event_match(EVENT_RETURN_CORRUPT, results_seen, -1) >= 0;
      results_seen = results_seen + 1;
      seq = return_words[0][43:36];
      if (return_words[return_length - 1] != {4'hE, 28'd0, crc}) begin
        if (errors < ERROR_PRINTS)
          $display("toptb: ERROR %0.3f us: result record sequence %0d has trailer %012h, CRC %04h",
                   $realtime / MICROSECOND, seq, return_words[return_length - 1], crc);
        errors = errors + 1;
        raise_return_nak;
      end else if (injected) begin
        raise_return_nak;
      end else if (seq == expected_return) begin
        check_result;
        expected_return = expected_return + 8'd1;
        return_nak_armed = 1'b1;
      end else if (((expected_return - seq) & 8'hFF) >= 1 && ((expected_return - seq) & 8'hFF) <= 64) begin
        return_duplicates = return_duplicates + 1;
        control_due = 1'b1;
      end else begin
        raise_return_nak;
      end
    end
  endtask

  task handle_control;
    reg [47:0] header;
    reg lost;
    integer side;
    begin
      header = return_words[0];
      lost = 1'b0;
      if (header[35] || header[18]) begin
        nak_controls_seen = nak_controls_seen + 1;
        lost = event_match(EVENT_LOSE_NAK, nak_controls_seen - 1, -1) >= 0;
      end
      if (lost)
        $display("toptb: %0.3f us: partner loses a return control record carrying a NAK",
                 $realtime / MICROSECOND);
      for (side = 0; side < 2; side = side + 1)
        if (!lost && lose_confirmation[side] && epoch_valid && !awaiting_epoch &&
            header[9:8] == epoch && (side ? header[5:4] : header[7:6]) >= 2'd2) begin
          lost = 1'b1;
          lose_confirmation[side] = 1'b0;
          double_restart_stage = 2;
          restart_force[side] = 1'b1;
          corrupt_restart[side] = 1'b1;
          $display("toptb: %0.3f us: partner loses the control record that confirms side %0d",
                   $realtime / MICROSECOND, side);
        end
      if (!lost)
        accept_control(header);
    end
  endtask

  task take_format;
    input format;
    begin
      if (!format_taken) begin
        if (partner_format != format)
          $display("toptb: %0.3f us: partner changes to %0s", $realtime / MICROSECOND,
                   format ? "4:2:2" : "4:2:0");
        partner_format = format;
        format_taken = 1'b1;
      end else if (partner_format != format) begin
        if (errors < ERROR_PRINTS)
          $display("toptb: ERROR %0.3f us: a return record of epoch %0d shows chroma format %0d, the epoch began with %0d",
                   $realtime / MICROSECOND, epoch, format, partner_format);
        errors = errors + 1;
      end
    end
  endtask

  task accept_control;
    input [47:0] header;
    begin
      control_records = control_records + 1;
      if (last_control_time >= 0.0 && $realtime - last_control_time > CONTROL_GAP_LIMIT) begin
        if (errors < ERROR_PRINTS)
          $display("toptb: ERROR %0.3f us: %0.2f us between return link control records",
                   $realtime / MICROSECOND, ($realtime - last_control_time) / MICROSECOND);
        errors = errors + 1;
      end
      last_control_time = $realtime;
      if (header[2:0] != 3'd0) begin
        if (errors < ERROR_PRINTS)
          $display("toptb: ERROR return control record %012h has reserved bits set", header);
        errors = errors + 1;
      end
      if (!stale_epoch(header[9:8])) begin
        if (awaiting_epoch || !epoch_valid || header[9:8] != epoch)
          adopt(header[9:8]);
        take_format(header[3]);
        check_confirmation(header);
        control_seen = 1'b1;
        side_known = 1'b1;
        side_state[0] = header[7:6];
        side_state[1] = header[5:4];
        // step 6: a side shown in state 2 or 3 is confirmed for the rest of the epoch
        if (header[7:6] >= 2'd2)
          confirmed[0] = 1'b1;
        if (header[5:4] >= 2'd2)
          confirmed[1] = 1'b1;
        apply_acknowledge(0, header[43:36], header[35], header[34:27]);
        apply_acknowledge(1, header[26:19], header[18], header[17:10]);
        if (side_state[0] >= 2'd2 && side_state[1] >= 2'd2) begin
          if (!link_ready) begin
            link_ready_time = $realtime;
            $display("toptb: %0.3f us: both sides ready, epoch %0d", $realtime / MICROSECOND, epoch);
            if (clock_return_time >= 0.0 && ready_after_return < 0.0)
              ready_after_return = $realtime - clock_return_time;
          end
          link_ready = 1'b1;
        end else begin
          link_ready = 1'b0;
        end
      end
    end
  endtask

  // after the corrupted copy, a side in state 2 confirms the restart with NAK(0) and ACK 255
  task check_confirmation;
    input [47:0] header;
    integer side;
    reg [1:0] state;
    reg [7:0] ack, nak_sequence;
    reg nak;
    begin
      for (side = 0; side < 2; side = side + 1)
        if (confirmation_check[side]) begin
          confirmation_check[side] = 1'b0;
          double_restart_stage = 4;
          state = side ? header[5:4] : header[7:6];
          ack = side ? header[26:19] : header[43:36];
          nak = side ? header[18] : header[35];
          nak_sequence = side ? header[17:10] : header[34:27];
          $display("toptb: %0.3f us: side %0d answers the corrupted restart record: state %0d, ACK %0d, NAK flag %0d, NAK sequence %0d",
                   $realtime / MICROSECOND, side, state, ack, nak, nak_sequence);
          if (state != 2'd2 || ack != 8'd255 || !nak || nak_sequence != 8'd0) begin
            if (errors < ERROR_PRINTS)
              $display("toptb: ERROR %0.3f us: the control record after the corrupted restart record shows side %0d in state %0d, ACK %0d, NAK flag %0d, NAK sequence %0d, expected state 2, ACK 255 and NAK(0)",
                       $realtime / MICROSECOND, side, state, ack, nak, nak_sequence);
            errors = errors + 1;
          end
        end
    end
  endtask

  task handle_restart;
    reg [47:0] header;
    begin
      header = return_words[0];
      if (header[43:27] != 17'd0 || header[24:4] != 21'd0 || header[2:0] != 3'd0) begin
        if (errors < ERROR_PRINTS)
          $display("toptb: ERROR return restart record %012h has nonzero reserved fields", header);
        errors = errors + 1;
      end
      if (!stale_epoch(header[26:25])) begin
        if (awaiting_epoch || !epoch_valid || header[26:25] != epoch)
          adopt(header[26:25]);
        if (!awaiting_epoch && header[26:25] == epoch)
          take_format(header[3]);
      end
    end
  endtask

  // after a restart of its own the partner ignores records of the previous epoch that were
  // on their way, until the estimator shows the new one
  function stale_epoch;
    input [1:0] record_epoch;
    begin
      if (requested && record_epoch == epoch)
        requested = 1'b0;
      stale_epoch = requested && !awaiting_epoch && record_epoch == epoch - 2'd1;
    end
  endfunction

  // A tx reset holds return_clock low, and the falling edge that stops it can take one word whose
  // last bits are already low. Such a word, in place of a header or as the trailer of a control or
  // restart record, is excused only when the clock is lost right after it.
  reg [47:0] stray_word;
  reg [47:0] stray_header;
  real       stray_time;
  reg        stray_pending;

  initial begin
    stray_pending = 1'b0;
    stray_header = 48'd0;
  end

  task handle_record;
    reg [15:0] crc;
    begin
      if (return_words[0][47:44] == 4'h1) begin
        handle_result;
      end else begin
        crc = crc_step(16'hFFFF, return_words[0]);
        if (return_words[1] != {4'hE, 28'd0, crc}) begin
          if (stray_pending)
            report_stray_word;
          stray_word = return_words[1];
          stray_header = return_words[0];
          stray_time = $realtime;
          stray_pending = 1'b1;
        end else if (return_words[0][47:44] == 4'h4) begin
          handle_control;
        end else begin
          handle_restart;
        end
      end
    end
  endtask

  initial begin
    results_seen = 0;
    nak_controls_seen = 0;
    return_hunting = 1'b0;
  end

  // A record passes its check when its last word is the trailer with the CRC of the others.
  function record_intact;
    input integer length;
    reg [15:0] crc;
    integer position;
    begin
      crc = 16'hFFFF;
      for (position = 0; position < length - 1; position = position + 1)
        crc = crc_step(crc, return_words[position]);
      record_intact = return_words[length - 1] == {4'hE, 28'd0, crc};
    end
  endfunction

  // After a reload of its own the partner comes back at any word of the return stream, so it
  // hunts: it skips words until an idle or training word, or until a record that passes its
  // check, and drops a record that fails it without a NAK. Outside a reload a word that is not a
  // header is an error.
  always @(return_strobe) begin
    if (!return_aligned || reloading) begin
      return_in_record = 1'b0;
      if (reloading)
        return_hunting = 1'b1;
    end else if (return_in_record) begin
      return_words[return_count] = return_word;
      return_count = return_count + 1;
      if (return_count == return_length) begin
        return_in_record = 1'b0;
        if (!return_hunting) begin
          handle_record;
        end else if (record_intact(return_length)) begin
          $display("toptb: %0.3f us: partner finds a record boundary after its reload",
                   $realtime / MICROSECOND);
          return_hunting = 1'b0;
          handle_record;
        end
      end
    end else if (return_word == IDLE || return_word == TRAINING_A || return_word == TRAINING_B) begin
      return_in_record = 1'b0;
      if (return_hunting)
        $display("toptb: %0.3f us: partner finds an idle word after its reload", $realtime / MICROSECOND);
      return_hunting = 1'b0;
    end else if (return_word[47:44] == 4'h1 || return_word[47:44] == 4'h4 ||
                 return_word[47:44] == 4'h5) begin
      return_words[0] = return_word;
      return_count = 1;
      return_length = return_word[47:44] == 4'h1 ? result_length(return_word[3]) : 2;
      return_in_record = 1'b1;
    end else if (!return_hunting) begin
      if (stray_pending)
        report_stray_word;
      stray_word = return_word;
      stray_header = 48'd0;
      stray_time = $realtime;
      stray_pending = 1'b1;
    end
  end

  task report_stray_word;
    begin
      if (errors < ERROR_PRINTS && stray_header != 48'd0)
        $display("toptb: ERROR %0.3f us: return record %012h %012h fails its CRC or trailer",
                 stray_time / MICROSECOND, stray_header, stray_word);
      else if (errors < ERROR_PRINTS)
        $display("toptb: ERROR %0.3f us: word %012h on the return link where a header is expected",
                 stray_time / MICROSECOND, stray_word);
      errors = errors + 1;
      stray_pending = 1'b0;
    end
  endtask

  always begin
    #100000;
    if (stray_pending && $realtime - stray_time > 1.5 * MICROSECOND)
      report_stray_word;
  end

  always @(return_lost) if ($realtime > 0.0) begin
    if (stray_pending)
      $display("toptb: %0.3f us: word %012h cut by the loss of the return clock",
               stray_time / MICROSECOND, stray_word);
    stray_pending = 1'b0;
    $display("toptb: %0.3f us: return clock lost", $realtime / MICROSECOND);
    awaiting_epoch = 1'b1;
    return_in_record = 1'b0;
    last_control_time = -1.0;
  end

  always @(posedge return_aligned) begin
    return_in_record = 1'b0;
    last_control_time = -1.0;
  end

  // Restart sweep: count restarts, each from both sides in state 2 or 3 and, with frames set, in
  // state 3 after a frame of one macroblock whose result has arrived. Cause k falls k * step ns
  // into a microsecond of simulated time, and the return link's control interval is counted in
  // whole microseconds of the tx clock, so the causes walk across every tx clock of the interval.
  // The partner asks for the restart itself (partner_restart_sweep) or the host writes
  // CONTROL.link_restart at sweep_time (restart_sweep).
  localparam real SWEEP_READY_LIMIT = 300.0e6;

  task sweep_wait_ready;
    input integer round;
    input integer frames;
    input real deadline;
    reg ready;
    begin
      ready = 1'b0;
      while (!ready && $realtime < deadline) begin
        #(100000);
        check_done;
        ready = epoch_valid && !awaiting_epoch && link_ready && side_state[0] >= 2'd2 &&
                side_state[1] >= 2'd2 && $realtime - link_ready_time >= 2.0 * MICROSECOND &&
                (!frames || (settled == next_mb && side_state[0] == 2'd3 && side_state[1] == 2'd3 &&
                             epoch_results > 0));
      end
      if (!ready) begin
        if (errors < ERROR_PRINTS)
          $display("toptb: ERROR %0.3f us: restart sweep round %0d: link not ready, sides in states %0d and %0d",
                   $realtime / MICROSECOND, round, side_state[0], side_state[1]);
        errors = errors + 1;
        sweep_stuck = 1'b1;
      end
    end
  endtask

  initial begin : restart_sweep
    integer entry, round, rounds, frames, adopted;
    time step, start;
    real deadline;
    #1;
    entry = event_find(EVENT_RESTART_SWEEP);
    if (entry < 0)
      entry = event_find(EVENT_PARTNER_RESTART_SWEEP);
    if (entry >= 0) begin
      rounds = event_b[entry];
      step = event_c[entry] * 1000;
      frames = event_d[entry];
      while (next_mb <= event_a[entry])
        #(1000000);
      sweep_round = 0;
      sweep_hold = 1'b1;
      deadline = $realtime + SWEEP_READY_LIMIT;
      for (round = 0; round < rounds && !sweep_stuck; round = round + 1) begin
        sweep_wait_ready(round, frames, deadline);
        if (!sweep_stuck) begin
          sweep_hold = 1'b1;
          sweep_round = round;
          start = $time - $time % 1000000 + 3000000 + (round * step) % 1000000;
          adopted = adoptions;
          if (event_kind[entry] == EVENT_RESTART_SWEEP) begin
            sweep_time = start;
            sweep_host_due = 1'b1;
            #(start - $time);
          end else begin
            #(start - $time);
            $display("toptb: %0.3f us: restart sweep round %0d, partner restarts with epoch %0d",
                     $realtime / MICROSECOND, round, epoch + 2'd1);
            adopt(epoch + 2'd1);
            requested = 1'b1;
            restart_force[0] = 1'b1;
            restart_force[1] = 1'b1;
          end
          deadline = $realtime + SWEEP_READY_LIMIT;
          while (adoptions == adopted && $realtime < deadline)
            #(100000);
          // with frames, one macroblock is begun after the restart, and it holds the sweep again
          if (frames)
            sweep_hold = 1'b0;
          if (adoptions == adopted) begin
            if (errors < ERROR_PRINTS)
              $display("toptb: ERROR %0.3f us: restart sweep round %0d: no new epoch", $realtime / MICROSECOND,
                       round);
            errors = errors + 1;
            sweep_stuck = 1'b1;
          end
        end
      end
      if (!sweep_stuck)
        sweep_wait_ready(rounds, 0, deadline);
      sweep_round = -1;
      sweep_hold = 1'b0;
      $display("toptb: %0.3f us: restart sweep ends after %0d rounds", $realtime / MICROSECOND, round);
    end
  end

  // Return link monitor. A side can show state 2 or 3 in a control record of epoch e only after it
  // accepted a restart record of e, so only after the estimator sent its restart record of e (step
  // 1) and the partner sent one of e on that side (step 3). The monitor frames the return words
  // itself, so a reload or a lost record in the partner model does not hide a record from it.
  // Records missed while the return link was not aligned may have held that restart record, so an
  // epoch first seen after such a gap counts as announced.
  reg  [3:0]  epochs_announced;
  reg  [1:0]  monitor_epoch;
  reg         monitor_epoch_valid;
  reg         monitor_gap;
  reg         monitor_in_record;
  integer     monitor_length;
  integer     monitor_count;
  reg  [47:0] monitor_header;
  integer     monitor_errors;

  initial begin
    restart_epochs_sent[0] = 4'd0;
    restart_epochs_sent[1] = 4'd0;
    epochs_announced = 4'd0;
    monitor_epoch = 2'd0;
    monitor_epoch_valid = 1'b0;
    monitor_gap = 1'b1;
    monitor_in_record = 1'b0;
    monitor_errors = 0;
  end

  task monitor_record;
    input [47:0] header;
    reg [1:0] record_epoch, state;
    integer side;
    begin
      record_epoch = header[47:44] == 4'h4 ? header[9:8] : header[26:25];
      if (!monitor_epoch_valid || record_epoch != monitor_epoch) begin
        epochs_announced = monitor_gap ? (4'b0001 << record_epoch) : 4'd0;
        restart_epochs_sent[0] = restart_epochs_sent[0] & (4'b0001 << record_epoch);
        restart_epochs_sent[1] = restart_epochs_sent[1] & (4'b0001 << record_epoch);
        monitor_epoch = record_epoch;
        monitor_epoch_valid = 1'b1;
      end
      monitor_gap = 1'b0;
      if (header[47:44] == 4'h5)
        epochs_announced = epochs_announced | (4'b0001 << record_epoch);
      if (header[47:44] == 4'h4)
        for (side = 0; side < 2; side = side + 1) begin
          state = side ? header[5:4] : header[7:6];
          if (state >= 2'd2 && (!epochs_announced[record_epoch] ||
                                !restart_epochs_sent[side][record_epoch])) begin
            if (monitor_errors < 8 && errors < ERROR_PRINTS)
              $display("toptb: ERROR %0.3f us: return control record %012h of epoch %0d shows side %0d in state %0d before %0s",
                       $realtime / MICROSECOND, header, record_epoch, side, state,
                       !epochs_announced[record_epoch] ? "the restart record of that epoch" :
                       "the partner's restart record of that epoch on that side");
            monitor_errors = monitor_errors + 1;
            errors = errors + 1;
          end
        end
    end
  endtask

  always @(return_strobe) begin
    if (!return_aligned) begin
      monitor_in_record = 1'b0;
      monitor_gap = 1'b1;
    end else if (monitor_in_record) begin
      monitor_count = monitor_count + 1;
      if (monitor_count == monitor_length) begin
        monitor_in_record = 1'b0;
        if (monitor_length == 2 && return_word == {4'hE, 28'd0, crc_step(16'hFFFF, monitor_header)})
          monitor_record(monitor_header);
      end
    end else if (return_word[47:44] == 4'h1 || return_word[47:44] == 4'h4 ||
                 return_word[47:44] == 4'h5) begin
      monitor_header = return_word;
      monitor_count = 1;
      monitor_length = return_word[47:44] == 4'h1 ? result_length(return_word[3]) : 2;
      monitor_in_record = 1'b1;
    end
  end

  always @(negedge return_aligned) begin
    monitor_in_record = 1'b0;
    monitor_gap = 1'b1;
  end

endmodule
