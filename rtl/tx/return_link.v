`timescale 1ps / 1ps

module return_link #(
    parameter CLOCKS_PER_MICROSECOND = 120
) (
    input             clock,
    input             reset_n,
    input             power_reset_n,

    input             fifo_flush,
    input             fifo_valid,
    output            fifo_ready,
    input      [50:0] fifo_data,
    input      [9:0]  fifo_level,

    input             left_status_flush,
    input      [21:0] left_status,
    input             left_status_update,
    input             left_partner_flush,
    input      [22:0] left_partner,
    input             left_partner_update,
    input             right_status_flush,
    input      [21:0] right_status,
    input             right_status_update,
    input             right_partner_flush,
    input      [22:0] right_partner,
    input             right_partner_update,

    input             restart_request,
    input             stop_request,
    input      [7:0]  control_interval,
    input      [15:0] replay_timeout,
    input             chroma_422,

    output     [2:0]  return_data,
    output reg        return_stop,
    output reg [1:0]  epoch,
    output reg        restart_active,

    output     [3:0]  records_sent_gray,
    output     [3:0]  records_resent_gray,
    output     [3:0]  naks_received_gray,
    output     [3:0]  timer_expiries_gray,
    output     [3:0]  results_discarded_gray,
    output     [3:0]  control_records_gray,
    output     [3:0]  restarts_gray,
    output reg [9:0]  replay_write_gray,
    output reg [9:0]  replay_free_gray,
    output reg [7:0]  replay_records_in_gray,
    output reg [7:0]  replay_records_out_gray
);

  // record lengths by the format bit of the header, in the fifo without
  // the trailer and on the wire with it
  localparam [6:0] FIFO_RECORD_WORDS_420 = 7'd97;
  localparam [6:0] FIFO_RECORD_WORDS_422 = 7'd108;
  localparam [6:0] RECORD_WORDS_420 = 7'd98;
  localparam [6:0] RECORD_WORDS_422 = 7'd109;
  localparam [9:0] BUFFER_LIMIT_420 = 10'd512 - {3'd0, RECORD_WORDS_420};
  localparam [9:0] BUFFER_LIMIT_422 = 10'd512 - {3'd0, RECORD_WORDS_422};
  localparam [7:0] PRESCALE_LAST = CLOCKS_PER_MICROSECOND - 1;

  localparam [47:0] IDLE_WORD = 48'h0a5a5a5a5a5a;
  localparam [47:0] TRAINING_A = 48'hffffff000000;
  localparam [47:0] TRAINING_B = 48'hfff000000000;

  function [9:0] gray10;
    input [9:0] value;
    gray10 = value ^ (value >> 1);
  endfunction

  function [7:0] gray8;
    input [7:0] value;
    gray8 = value ^ (value >> 1);
  endfunction

  // flushes of the crossings: a core or receiver reset restarts the link
  // The flushes are asserted asynchronously, so only synchronized copies
  // steer the logic here.
  reg  [4:0] flush_previous;
  wire [4:0] flushes;
  wire       core_flush = flushes[4];
  wire       left_status_cleared = flushes[3];
  wire       left_partner_cleared = flushes[2];
  wire       right_status_cleared = flushes[1];
  wire       right_partner_cleared = flushes[0];
  wire       flush_rise = |(flushes & ~flush_previous);

  synchronizer #(
      .WIDTH(5),
      .RESET_VALUE(5'b11111)
  ) flush_crossing (
      .clock(clock),
      .reset_n(reset_n),
      .data_in({fifo_flush, left_status_flush, left_partner_flush, right_status_flush,
                right_partner_flush}),
      .data_out(flushes)
  );

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      flush_previous <= 5'b11111;
    else
      flush_previous <= flushes;
  end

  // core inputs
  wire request_synchronized, stop_synchronized;
  wire [24:0] settings_synchronized;
  reg  [24:0] settings_previous;
  reg         settings_same;
  reg  [7:0]  interval_setting, interval_last;
  reg  [15:0] timeout_setting, timeout_last;
  reg         format_setting;
  reg  [1:0]  settings_age;
  reg         settings_known;
  reg         request_previous;

  synchronizer request_crossing (
      .clock(clock),
      .reset_n(reset_n),
      .data_in(restart_request),
      .data_out(request_synchronized)
  );

  synchronizer #(
      .RESET_VALUE(1'b1)
  ) stop_crossing (
      .clock(clock),
      .reset_n(reset_n),
      .data_in(stop_request),
      .data_out(stop_synchronized)
  );

  // settings are quasi-static and taken after two equal samples
  synchronizer #(
      .WIDTH(25),
      .RESET_VALUE({8'd2, 16'd64, 1'b0})
  ) settings_crossing (
      .clock(clock),
      .reset_n(reset_n),
      .data_in({control_interval, replay_timeout, chroma_422}),
      .data_out(settings_synchronized)
  );

  // The format has no safe reset value, since CONTROL.chroma_422 survives a
  // tx reset, so no restart or control record goes out until two samples
  // taken after the reset agree. The compare of the two samples is
  // registered, and the settings take the newer one a clock later, to keep
  // the 25-bit compare off the enables of the setting registers.
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      settings_previous <= {8'd2, 16'd64, 1'b0};
      settings_same <= 1'b0;
      interval_setting <= 8'd2;
      timeout_setting <= 16'd64;
      format_setting <= 1'b0;
      settings_age <= 2'd0;
      settings_known <= 1'b0;
      interval_last <= 8'd1;
      timeout_last <= 16'd63;
      request_previous <= 1'b0;
      return_stop <= 1'b1;
    end else begin
      settings_previous <= settings_synchronized;
      settings_same <= settings_age == 2'd3 && settings_synchronized == settings_previous;
      if (settings_age != 2'd3)
        settings_age <= settings_age + 2'd1;
      if (settings_same) begin
        {interval_setting, timeout_setting, format_setting} <= settings_previous;
        settings_known <= 1'b1;
      end

      // the timers compare their counts with these, so each has one carry chain
      interval_last <= interval_setting - 8'd1;
      timeout_last <= timeout_setting - 16'd1;
      request_previous <= request_synchronized;
      return_stop <= stop_synchronized || core_flush;
    end
  end

  // microsecond tick
  reg [7:0] prescaler;
  reg       microsecond;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      prescaler <= 8'd0;
      microsecond <= 1'b0;
    end else begin
      microsecond <= prescaler == PRESCALE_LAST;
      prescaler <= prescaler == PRESCALE_LAST ? 8'd0 : prescaler + 8'd1;
    end
  end

  // partner link control and restart records
  // Each side presents its latest control record and latest restart record
  // with a toggle per event. An update is taken in steps (capture, offsets,
  // compares, decisions, apply), and the apply step falls in clock 5 or 6
  // of a word, away from clock 1 where a record start moves the send
  // position, so the sequence arithmetic is spread over registers. The
  // first update after a flush only takes the toggles, because they may
  // describe records from before the reset.
  // clock of the word, one-hot
  reg  [7:0] phase;
  reg  left_partner_pending, right_partner_pending;
  reg  [1:0] seen_control, seen_nak, seen_restart, partner_primed;

  reg        capture_valid, capture_current, capture_nak, capture_confirm, capture_request;
  reg  [7:0] capture_ack, capture_nak_sequence;
  reg        offsets_valid, offsets_current, offsets_nak;
  reg  [7:0] ack_offset, nak_offset, sent_span, send_offset, ack_next, offsets_nak_sequence;
  reg        compare_valid, compare_current, compare_nak, ack_below, nak_below, nak_above, send_upto;
  reg  [7:0] compare_ack_next, compare_nak_sequence;
  reg        decision_valid, decision_nak, ack_good, nak_good, send_to_ack;
  reg  [7:0] decision_ack_next, decision_nak_sequence;

  wire        pipeline_idle = !capture_valid && !offsets_valid && !compare_valid && !decision_valid;
  wire        process_left = pipeline_idle && left_partner_pending;
  wire        process_right = pipeline_idle && !left_partner_pending && right_partner_pending;
  wire        processing = process_left || process_right;
  wire        side = !left_partner_pending;
  wire [22:0] partner = side ? right_partner : left_partner;

  wire        primed = partner_primed[side];
  wire        control_event = primed && partner[14] != seen_control[side];
  wire        nak_event = primed && partner[11] != seen_nak[side];
  wire        restart_event = primed && partner[2] != seen_restart[side];
  wire        control_current = partner[13:12] == epoch;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      left_partner_pending <= 1'b0;
      right_partner_pending <= 1'b0;
      seen_control <= 2'b00;
      seen_nak <= 2'b00;
      seen_restart <= 2'b00;
      partner_primed <= 2'b00;
      capture_valid <= 1'b0;
      capture_confirm <= 1'b0;
      capture_request <= 1'b0;
    end else begin
      capture_confirm <= 1'b0;
      capture_request <= 1'b0;
      if (processing) begin
        partner_primed[side] <= 1'b1;
        seen_control[side] <= partner[14];
        seen_nak[side] <= partner[11];
        seen_restart[side] <= partner[2];
        capture_valid <= 1'b1;
        capture_confirm <= (control_event || nak_event) && control_current ||
                           restart_event && partner[1:0] == epoch;
        capture_request <= restart_event && partner[1:0] == epoch + 2'd1;
      end else if (capture_valid && (phase[2] || phase[3])) begin
        capture_valid <= 1'b0;
      end

      if (left_partner_cleared) begin
        left_partner_pending <= 1'b0;
        partner_primed[0] <= 1'b0;
        seen_control[0] <= 1'b0;
        seen_nak[0] <= 1'b0;
        seen_restart[0] <= 1'b0;
      end else if (left_partner_update)
        left_partner_pending <= 1'b1;
      else if (process_left)
        left_partner_pending <= 1'b0;

      if (right_partner_cleared) begin
        right_partner_pending <= 1'b0;
        partner_primed[1] <= 1'b0;
        seen_control[1] <= 1'b0;
        seen_nak[1] <= 1'b0;
        seen_restart[1] <= 1'b0;
      end else if (right_partner_update)
        right_partner_pending <= 1'b1;
      else if (process_right)
        right_partner_pending <= 1'b0;
    end
  end

  always @(posedge clock) begin
    if (processing) begin
      capture_current <= control_current;
      capture_nak <= nak_event;
      capture_ack <= partner[22:15];
      capture_nak_sequence <= partner[10:3];
    end
  end

  // restart
  // A cause joins the restart in progress only until a record with its epoch
  // has gone out, because the partner may adopt the epoch from that record.
  // A tx reset is itself a restart, begun on its release.
  reg  discard_request;
  reg  released;
  reg  epoch_sent;
  reg  restart_began;
  wire restart_cause = request_synchronized != request_previous || flush_rise || capture_request ||
                       !released;
  wire restart_begin = restart_cause && (!restart_active || epoch_sent);
  wire discard_apply;

  // A record captured in the clock that moved the epoch was compared with
  // the old one, so it confirms nothing. A partner that asked for the restart
  // can confirm it before the restart record has gone out, so confirmation
  // waits for that record.
  wire confirm = capture_confirm && !restart_began && epoch_sent;

  // the epoch survives a tx reset
  // A restart is begun while the reset is held, so the step waits for its end.
  wire epoch_step = restart_begin && reset_n;

  always @(posedge clock or negedge power_reset_n) begin
    if (!power_reset_n)
      epoch <= 2'd0;
    else if (epoch_step)
      epoch <= epoch + 2'd1;
  end

  // format of the epoch
  // It follows the setting until the first record of the epoch has gone out
  // and is then held, so every restart and control record of one epoch shows
  // one format. An accepted format change reaches the setting before its
  // restart request does.
  reg  epoch_format;
  wire record_format = epoch_sent ? epoch_format : format_setting;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      epoch_format <= 1'b0;
    else
      epoch_format <= record_format;
  end

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      released <= 1'b0;
      restart_began <= 1'b0;
      restart_active <= 1'b1;
      discard_request <= 1'b1;
    end else begin
      released <= 1'b1;
      restart_began <= restart_begin;
      if (restart_cause)
        restart_active <= 1'b1;
      else if (confirm)
        restart_active <= 1'b0;
      if (restart_cause)
        discard_request <= 1'b1;
      else if (discard_apply)
        discard_request <= 1'b0;
    end
  end

  // One clock late either way, which at most lets one more old record start
  // before the discard that follows.
  reg link_running;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      link_running <= 1'b0;
    else
      link_running <= !restart_active && !discard_request && !restart_cause;
  end

  // sequence state
  // Records in the replay buffer run from oldest to next. Those below
  // sent_limit have been sent at least once, and send is the next to go.
  // Offsets are taken from oldest, so every window test is one compare.
  reg  [7:0] next_sequence, oldest_sequence, send_sequence, sent_limit;
  reg  [7:0] outstanding;

  wire offsets_take = capture_valid && (phase[2] || phase[3]);
  wire ack_apply = ack_good && link_running;
  wire nak_received = decision_nak && link_running;
  wire nak_apply = nak_good && link_running;
  wire ack_inside = compare_current && ack_below;
  wire nak_inside = compare_current && compare_nak && nak_below && (!ack_inside || nak_above);

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      offsets_valid <= 1'b0;
      compare_valid <= 1'b0;
      decision_valid <= 1'b0;
      decision_nak <= 1'b0;
      ack_good <= 1'b0;
      nak_good <= 1'b0;
      send_to_ack <= 1'b0;
    end else begin
      offsets_valid <= offsets_take;
      compare_valid <= offsets_valid;
      decision_valid <= compare_valid;

      // the decisions carry their own valid bit
      decision_nak <= compare_valid && compare_current && compare_nak;
      ack_good <= compare_valid && ack_inside;
      nak_good <= compare_valid && nak_inside;
      send_to_ack <= compare_valid && ack_inside && !nak_inside && send_upto;
    end
  end

  always @(posedge clock) begin
    if (offsets_take) begin
      offsets_current <= capture_current;
      offsets_nak <= capture_nak;
      ack_offset <= capture_ack - oldest_sequence;
      nak_offset <= capture_nak_sequence - oldest_sequence;
      sent_span <= sent_limit - oldest_sequence;
      send_offset <= send_sequence - oldest_sequence;
      ack_next <= capture_ack + 8'd1;
      offsets_nak_sequence <= capture_nak_sequence;
    end
    if (offsets_valid) begin
      compare_current <= offsets_current;
      compare_nak <= offsets_nak;
      ack_below <= ack_offset < sent_span;
      nak_below <= nak_offset < sent_span;
      nak_above <= nak_offset > ack_offset;
      send_upto <= send_offset <= ack_offset;
      compare_ack_next <= ack_next;
      compare_nak_sequence <= offsets_nak_sequence;
    end
    if (compare_valid) begin
      decision_ack_next <= compare_ack_next;
      decision_nak_sequence <= compare_nak_sequence;
    end
  end

  // replay timer
  // An expiry is held until clock 7 of the word, where no other step moves
  // the send position. An applied NAK restarts the timer, as the partner's
  // own timer does, so a NAK resend is not followed at once by a timed one.
  // The restart is registered to keep its terms off the counter's enable, so
  // an expiry is blocked in the clock where a restart is still to apply.
  reg  [15:0] timer_count;
  reg         timer_due, timer_restart, expiry_pending, unacknowledged;
  wire        timer_expired = expiry_pending && phase[7] && link_running && !timer_restart;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      timer_count <= 16'd0;
      timer_due <= 1'b0;
      timer_restart <= 1'b1;
      expiry_pending <= 1'b0;
      unacknowledged <= 1'b0;
    end else begin
      // a clock late, which only moves the timer start by a clock
      unacknowledged <= sent_limit != oldest_sequence;
      timer_restart <= !link_running || !unacknowledged || ack_apply || nak_apply || timer_expired;
      timer_due <= timer_count >= timeout_last;
      if (timer_restart) begin
        timer_count <= 16'd0;
        timer_due <= 1'b0;
        expiry_pending <= 1'b0;
      end else if (microsecond) begin
        timer_count <= timer_count + 16'd1;
        if (timer_due)
          expiry_pending <= 1'b1;
      end
    end
  end

  // loader: result fifo to replay buffer
  // A record is taken only when it is whole in the fifo and fits whole in
  // the buffer, so the copy never waits. Its length comes from the format
  // bit of its own header. The header gets its sequence
  // number and the trailer its crc on the way. A record of another epoch
  // is read out and discarded. The room tests are registered and keep one
  // word of margin for that. A core reset empties the fifo under a copy, so
  // the copy is abandoned and its words are taken back. The occupancy
  // registers are in reset then and never see the write pointer step back.
  localparam [1:0] LOAD_IDLE = 2'd0;
  localparam [1:0] LOAD_COPY = 2'd1;
  localparam [1:0] LOAD_TRAILER = 2'd2;
  localparam [1:0] LOAD_DISCARD = 2'd3;

  reg  [1:0]  load_state;
  reg  [6:0]  load_remaining;
  reg         load_valid;
  reg  [47:0] load_word;
  reg  [15:0] load_crc;
  reg  [9:0]  write_pointer, free_pointer;
  reg  [9:0]  record_start [0:7];
  reg  [7:0]  record_long;
  reg         record_present, buffer_room, window_room;
  reg         head_valid, head_header, head_long, load_first, load_header, load_long;
  reg         load_ready, discard_ready;
  reg  [1:0]  head_tag;
  wire [15:0] load_crc_next;

  // The fifo head flags are looked at one clock later from registers. A head
  // that stays in place is the same word then. The start decisions are
  // registered too and act a clock later, while the loader is still idle.
  // Nothing that clock can take the head or remove the record, and the start
  // of a copy is checked again against link_running, which a restart clears
  // in the clock that it moves the epoch.
  wire load_idle = load_state == LOAD_IDLE;
  wire stray_word = load_idle && head_valid && !head_header;
  wire record_head = load_idle && record_present && head_valid && head_header;
  wire load_start = load_ready && load_idle && link_running;
  wire discard_start = discard_ready && load_idle;
  wire load_take = fifo_valid && (load_state == LOAD_COPY || load_state == LOAD_DISCARD);
  wire trailer_write = load_state == LOAD_TRAILER && !load_valid;
  wire load_done = trailer_write;
  wire [47:0] load_data = load_first ? {load_word[47:44], next_sequence, load_word[35:0]} : load_word;

  assign fifo_ready = load_take || stray_word;
  assign discard_apply = discard_request && load_state != LOAD_COPY && load_state != LOAD_TRAILER &&
                         phase[3];

  link_crc load_crc_step (
      .crc_in(load_crc),
      .word(load_data),
      .crc_out(load_crc_next)
  );

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      load_state <= LOAD_IDLE;
      load_remaining <= 7'd0;
      load_valid <= 1'b0;
      write_pointer <= 10'd0;
      record_present <= 1'b0;
      buffer_room <= 1'b0;
      window_room <= 1'b0;
      outstanding <= 8'd0;
      head_valid <= 1'b0;
      load_ready <= 1'b0;
      discard_ready <= 1'b0;
    end else begin
      head_valid <= fifo_valid && !fifo_ready;
      load_ready <= record_head && head_tag == epoch && link_running && buffer_room && window_room;
      discard_ready <= record_head && head_tag != epoch;

      // the head word is a header whenever these are used
      record_present <= fifo_data[3] ? fifo_level >= {3'd0, FIFO_RECORD_WORDS_422} :
                                       fifo_level >= {3'd0, FIFO_RECORD_WORDS_420};
      buffer_room <= fifo_data[3] ? write_pointer - free_pointer < BUFFER_LIMIT_422 :
                                    write_pointer - free_pointer < BUFFER_LIMIT_420;
      outstanding <= next_sequence - oldest_sequence;
      window_room <= outstanding < 8'd6;

      load_valid <= load_state == LOAD_COPY && fifo_valid;
      if (load_take)
        load_remaining <= load_remaining - 7'd1;

      if (load_valid || trailer_write)
        write_pointer <= write_pointer + 10'd1;

      if (core_flush && load_state != LOAD_IDLE) begin
        load_state <= LOAD_IDLE;
        load_valid <= 1'b0;
        if (load_state != LOAD_DISCARD)
          write_pointer <= record_start[next_sequence[2:0]];
      end else case (load_state)
        LOAD_IDLE:
          if (load_start) begin
            load_state <= LOAD_COPY;
            load_remaining <= head_long ? FIFO_RECORD_WORDS_422 : FIFO_RECORD_WORDS_420;
            record_present <= 1'b0;
            buffer_room <= 1'b0;
            window_room <= 1'b0;
          end else if (discard_start) begin
            load_state <= LOAD_DISCARD;
            load_remaining <= head_long ? FIFO_RECORD_WORDS_422 : FIFO_RECORD_WORDS_420;
            record_present <= 1'b0;
          end
        LOAD_COPY:
          if (load_take && load_remaining == 7'd1)
            load_state <= LOAD_TRAILER;
        LOAD_TRAILER:
          if (trailer_write)
            load_state <= LOAD_IDLE;
        default:
          if (load_take && load_remaining == 7'd1)
            load_state <= LOAD_IDLE;
      endcase
    end
  end

  // loader data, qualified by the state above
  always @(posedge clock) begin
    head_header <= fifo_data[50];
    head_tag <= fifo_data[49:48];
    head_long <= fifo_data[3];
    if (load_start || discard_start)
      load_header <= 1'b1;
    else if (load_take)
      load_header <= 1'b0;
    if (load_take) begin
      load_first <= load_header;
      load_word <= fifo_data[47:0];
    end
    if (load_start)
      load_crc <= 16'hffff;
    else if (load_valid)
      load_crc <= load_crc_next;
    if (load_start) begin
      load_long <= head_long;
      record_start[next_sequence[2:0]] <= write_pointer;
      record_long[next_sequence[2:0]] <= head_long;
    end
  end

  // replay buffer
  wire        buffer_read;
  reg  [8:0]  read_address;
  wire [47:0] buffer_data;

  ram_simple_dual_port #(
      .WIDTH(48),
      .ADDRESS_WIDTH(9),
      .OUTPUT_REGISTER(1)
  ) replay_buffer (
      .clock(clock),
      .write_enable(load_valid || trailer_write),
      .write_address(write_pointer[8:0]),
      .write_data(load_valid ? load_data : {4'he, 28'd0, load_crc}),
      .read_enable(buffer_read),
      .read_address(read_address),
      .read_data(buffer_data)
  );

  // freeing
  // Acknowledged and discarded words are freed one per clock, so the free
  // pointer moves like a fifo read pointer and its Gray copy can cross into
  // the core for the occupancy registers. The record on the wire is kept
  // until it has been read, even if it was acknowledged meanwhile.
  reg        wire_active;
  reg  [9:0] wire_start;
  reg  [6:0] walk_index;
  reg  [7:0] records_out;
  reg  [7:0] walk_long;
  reg  [7:0] records_in;
  reg  [6:0] walk_last;

  // formats in buffer order, for the walk
  // The last index is registered and can lag the record count by a clock,
  // which a walk of at least 98 words never sees.
  always @(posedge clock) begin
    if (load_done)
      walk_long[records_in[2:0]] <= load_long;
    walk_last <= walk_long[records_out[2:0]] ? RECORD_WORDS_422 - 7'd1 : RECORD_WORDS_420 - 7'd1;
  end

  // The limits are registered. They only ever move forward (a record goes
  // on the wire at or after the oldest one), so limits a clock or two old
  // are safe.
  reg  [9:0] normal_limit, free_limit;
  wire [9:0] normal_distance = normal_limit - free_pointer;
  wire [9:0] wire_distance = wire_start - free_pointer;
  wire       walk = free_limit != free_pointer;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      free_limit <= 10'd0;
    else
      free_limit <= wire_active && wire_distance < normal_distance ? wire_start : normal_limit;
  end

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      normal_limit <= 10'd0;
    else if (next_sequence != oldest_sequence || load_state == LOAD_COPY || load_state == LOAD_TRAILER)
      normal_limit <= record_start[oldest_sequence[2:0]];
    else
      normal_limit <= write_pointer;
  end

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      free_pointer <= 10'd0;
      walk_index <= 7'd0;
      records_out <= 8'd0;
    end else if (walk) begin
      free_pointer <= free_pointer + 10'd1;
      walk_index <= walk_index == walk_last ? 7'd0 : walk_index + 7'd1;
      if (walk_index == walk_last)
        records_out <= records_out + 8'd1;
    end
  end

  // word sequencer
  // The next word is chosen in clock 0 of the word on the wire, the choice
  // is carried out in clock 1, the replay buffer is read in clock 2, and the
  // word is ready in clock 4, well before the serializer takes it in clock 7.
  localparam [1:0] KIND_NONE = 2'd0;
  localparam [1:0] KIND_RESULT = 2'd1;
  localparam [1:0] KIND_SHORT = 2'd2;

  localparam [2:0] SOURCE_IDLE = 3'd0;
  localparam [2:0] SOURCE_TRAINING_A = 3'd1;
  localparam [2:0] SOURCE_TRAINING_B = 3'd2;
  localparam [2:0] SOURCE_BUFFER = 3'd3;
  localparam [2:0] SOURCE_HEADER = 3'd4;
  localparam [2:0] SOURCE_TRAILER = 3'd5;

  reg  [47:0] shift, next_word;
  reg  [2:0]  word_source;
  reg  [1:0]  record_kind;
  reg  [6:0]  record_remaining;
  reg  [3:0]  training_index;
  reg  [47:0] short_header;
  reg  [15:0] wire_crc;
  reg         wire_short_header;
  reg  [7:0]  interval_count;
  reg         restart_due, control_due, resend_idle;
  reg  [1:0]  nak_report, seen_status_nak, seen_status_duplicate, status_primed;
  wire [15:0] wire_crc_next;

  localparam [2:0] CHOICE_IDLE = 3'd0;
  localparam [2:0] CHOICE_RECORD_WORD = 3'd1;
  localparam [2:0] CHOICE_TRAILER = 3'd2;
  localparam [2:0] CHOICE_TRAINING_A = 3'd3;
  localparam [2:0] CHOICE_RESTART = 3'd4;
  localparam [2:0] CHOICE_CONTROL = 3'd5;
  localparam [2:0] CHOICE_TRAINING_B = 3'd6;
  localparam [2:0] CHOICE_RESULT = 3'd7;

  reg  [2:0] choice;
  reg        choice_idle_first, result_chosen, result_available, first_sending;

  wire act = phase[1];

  // A restart begun in clock 0 sends the restart record in place of a link
  // control record chosen there, because that record would carry the new
  // epoch ahead of it. The control record stays due and follows.
  wire control_replaced = choice == CHOICE_CONTROL && restart_began;
  wire start_restart = act && (choice == CHOICE_RESTART || control_replaced);
  wire start_control = act && choice == CHOICE_CONTROL && !restart_began;
  wire start_result = act && result_chosen && result_available;
  reg  interval_due;
  wire interval_reached = microsecond && interval_due;

  wire left_nak_raised = left_status_update && status_primed[0] && left_status[11] != seen_status_nak[0];
  wire right_nak_raised = right_status_update && status_primed[1] &&
                          right_status[11] != seen_status_nak[1];
  wire duplicate_seen = left_status_update && status_primed[0] &&
                        left_status[2] != seen_status_duplicate[0] ||
                        right_status_update && status_primed[1] &&
                        right_status[2] != seen_status_duplicate[1];

  // A side status carries the epoch of the restart record that brought the
  // side to state 2. It reaches tx well after a restart, so state 2 or 3 of
  // another epoch is shown as state 1.
  wire [1:0] left_state = left_status[1] && left_status[21:20] != epoch ? 2'd1 : left_status[1:0];
  wire [1:0] right_state = right_status[1] && right_status[21:20] != epoch ? 2'd1 : right_status[1:0];

  wire [47:0] control_header = {4'h4, left_status[19:12], nak_report[0], left_status[10:3],
                                right_status[19:12], nak_report[1], right_status[10:3], epoch,
                                left_state, right_state, record_format, 3'd0};
  wire [47:0] restart_header = {4'h5, 17'd0, epoch, 21'd0, record_format, 3'd0};

  assign buffer_read = phase[2] && word_source == SOURCE_BUFFER;

  // The crc of a link control or restart record is taken six bits a clock
  // from the header on the wire and goes into its trailer as the serializer
  // loads it.
  link_crc #(
      .WIDTH(6)
  ) wire_crc_step (
      .crc_in(wire_crc),
      .word(shift[47:42]),
      .crc_out(wire_crc_next)
  );

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      phase <= 8'd1;
      shift <= 48'd0;
      word_source <= SOURCE_IDLE;
      record_kind <= KIND_NONE;
      record_remaining <= 7'd0;
      read_address <= 9'd0;
      training_index <= 4'd0;
      wire_short_header <= 1'b0;
      interval_count <= 8'd0;
      restart_due <= 1'b1;
      epoch_sent <= 1'b1;
      control_due <= 1'b0;
      resend_idle <= 1'b0;
      nak_report <= 2'b00;
      seen_status_nak <= 2'b00;
      seen_status_duplicate <= 2'b00;
      status_primed <= 2'b00;
      wire_active <= 1'b0;
      choice <= CHOICE_IDLE;
      choice_idle_first <= 1'b0;
      result_chosen <= 1'b0;
      interval_due <= 1'b0;
      result_available <= 1'b0;
      first_sending <= 1'b0;
    end else begin
      phase <= {phase[6:0], phase[7]};
      if (phase[7])
        shift <= {next_word[47:16], next_word[15:0] | (word_source == SOURCE_TRAILER ? wire_crc_next : 16'd0)};
      else
        shift <= {shift[41:0], 6'd0};
      if (phase[7])
        wire_short_header <= word_source == SOURCE_HEADER;

      // word choice
      // Between records a due link control record goes first, then the idle
      // word before a resend, then a result.
      // nothing moves the sequence numbers between clocks 7 and 2
      result_available <= link_running && send_sequence != next_sequence;
      first_sending <= send_sequence == sent_limit;

      if (phase[0]) begin
        choice_idle_first <= 1'b0;
        result_chosen <= 1'b0;
        if (record_kind == KIND_RESULT)
          choice <= CHOICE_RECORD_WORD;
        else if (record_kind == KIND_SHORT)
          choice <= CHOICE_TRAILER;
        else if (restart_active && training_index != 4'd0)
          choice <= CHOICE_TRAINING_A;
        else if (restart_active && restart_due && settings_known)
          choice <= CHOICE_RESTART;
        else if (control_due && settings_known)
          choice <= CHOICE_CONTROL;
        else if (restart_active)
          choice <= CHOICE_TRAINING_B;
        else if (resend_idle) begin
          choice <= CHOICE_IDLE;
          choice_idle_first <= 1'b1;
        end else if (result_available) begin
          choice <= CHOICE_RESULT;
          result_chosen <= 1'b1;
        end else
          choice <= CHOICE_IDLE;
      end

      if (act) begin
        case (choice)
          CHOICE_RECORD_WORD: begin
            word_source <= SOURCE_BUFFER;
            read_address <= read_address + 9'd1;
            record_remaining <= record_remaining - 7'd1;
            if (record_remaining == 7'd1)
              record_kind <= KIND_NONE;
          end
          CHOICE_TRAILER: begin
            word_source <= SOURCE_TRAILER;
            record_kind <= KIND_NONE;
          end
          CHOICE_TRAINING_A: begin
            word_source <= SOURCE_TRAINING_A;
            training_index <= training_index + 4'd1;
          end
          CHOICE_RESTART, CHOICE_CONTROL: begin
            word_source <= SOURCE_HEADER;
            record_kind <= KIND_SHORT;
          end
          CHOICE_TRAINING_B: begin
            word_source <= SOURCE_TRAINING_B;
            training_index <= 4'd1;
          end
          CHOICE_RESULT:
            if (result_available) begin
              word_source <= SOURCE_BUFFER;
              read_address <= record_start[send_sequence[2:0]][8:0];
              record_kind <= KIND_RESULT;
              record_remaining <= record_long[send_sequence[2:0]] ? RECORD_WORDS_422 - 7'd1 :
                                                                    RECORD_WORDS_420 - 7'd1;
              wire_active <= 1'b1;
            end else
              word_source <= SOURCE_IDLE;
          default:
            word_source <= SOURCE_IDLE;
        endcase
      end
      if (!restart_active)
        training_index <= 4'd0;

      // the last word of a record has been read by now
      if (phase[5] && record_kind != KIND_RESULT)
        wire_active <= 1'b0;

      // record due flags
      if (act && choice_idle_first)
        resend_idle <= 1'b0;
      if (nak_apply || timer_expired)
        resend_idle <= 1'b1;
      if (!link_running)
        resend_idle <= 1'b0;

      interval_due <= interval_count >= interval_last;
      if (microsecond)
        interval_count <= interval_reached ? 8'd0 : interval_count + 8'd1;
      if (start_control || interval_reached) begin
        interval_count <= 8'd0;
        interval_due <= 1'b0;
      end

      if (restart_begin)
        epoch_sent <= 1'b0;
      else if (start_restart || start_control)
        epoch_sent <= 1'b1;

      if (start_restart)
        restart_due <= 1'b0;
      if (interval_reached && restart_active || restart_cause)
        restart_due <= 1'b1;
      if (confirm && !restart_cause)
        restart_due <= 1'b0;

      if (start_control)
        control_due <= 1'b0;
      if (interval_reached || left_nak_raised || right_nak_raised || duplicate_seen)
        control_due <= 1'b1;

      // forward side status
      // A control record reports the latest NAK raised since the previous one.
      if (start_control)
        nak_report <= 2'b00;
      if (left_nak_raised)
        nak_report[0] <= 1'b1;
      if (right_nak_raised)
        nak_report[1] <= 1'b1;
      if (left_status_update) begin
        status_primed[0] <= 1'b1;
        seen_status_nak[0] <= left_status[11];
        seen_status_duplicate[0] <= left_status[2];
      end
      if (right_status_update) begin
        status_primed[1] <= 1'b1;
        seen_status_nak[1] <= right_status[11];
        seen_status_duplicate[1] <= right_status[2];
      end
      if (left_status_cleared) begin
        status_primed[0] <= 1'b0;
        nak_report[0] <= 1'b0;
        seen_status_nak[0] <= 1'b0;
        seen_status_duplicate[0] <= 1'b0;
      end
      if (right_status_cleared) begin
        status_primed[1] <= 1'b0;
        nak_report[1] <= 1'b0;
        seen_status_nak[1] <= 1'b0;
        seen_status_duplicate[1] <= 1'b0;
      end
    end
  end

  // word data, qualified by word_source and the phase
  always @(posedge clock) begin
    if (phase[7])
      wire_crc <= 16'hffff;
    else if (wire_short_header)
      wire_crc <= wire_crc_next;
    if (start_restart)
      short_header <= restart_header;
    if (start_control)
      short_header <= control_header;
    if (start_result)
      wire_start <= record_start[send_sequence[2:0]];

    // the word read in clock 2 leaves the block RAM output register in clock 4
    if (phase[4]) begin
      case (word_source)
        SOURCE_TRAINING_A: next_word <= TRAINING_A;
        SOURCE_TRAINING_B: next_word <= TRAINING_B;
        SOURCE_BUFFER:     next_word <= buffer_data;
        SOURCE_HEADER:     next_word <= short_header;
        SOURCE_TRAILER:    next_word <= {4'he, 44'd0};
        default:           next_word <= IDLE_WORD;
      endcase
    end
  end

  // A record starts in clock 1, a discard falls in clock 3, an
  // acknowledgement or NAK applies in clock 5 or 6 and a timer expiry in
  // clock 7, so the selects below never overlap.
  wire sequence_clear = discard_apply;
  wire select_start = start_result;
  wire select_nak = nak_apply;
  wire select_ack = send_to_ack && link_running;
  wire select_timer = timer_expired;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      next_sequence <= 8'd0;
      oldest_sequence <= 8'd0;
      send_sequence <= 8'd0;
      sent_limit <= 8'd0;
    end else begin
      if (sequence_clear)
        next_sequence <= 8'd0;
      else if (load_done)
        next_sequence <= next_sequence + 8'd1;

      if (sequence_clear)
        oldest_sequence <= 8'd0;
      else if (ack_apply)
        oldest_sequence <= decision_ack_next;

      if (sequence_clear)
        sent_limit <= 8'd0;
      else if (select_start && first_sending)
        sent_limit <= sent_limit + 8'd1;

      if (sequence_clear || select_start || select_nak || select_ack || select_timer)
        send_sequence <= {8{select_start}} & (send_sequence + 8'd1) |
                         {8{select_nak}} & decision_nak_sequence |
                         {8{select_ack}} & decision_ack_next |
                         {8{select_timer}} & oldest_sequence;
    end
  end

  // serializer, pair p takes bits 45+p and 42+p of the top six
  genvar pair;
  generate
    for (pair = 0; pair < 3; pair = pair + 1) begin : pairs
      ddr_output data_output (
          .clock(clock),
          .reset(!reset_n),
          .data_rise(shift[45+pair]),
          .data_fall(shift[42+pair]),
          .pad(return_data[pair])
      );
    end
  endgenerate

  // event counts for the register block
  // The counts survive a tx reset, as the epoch does, so the core takes
  // their differences without a gap. Each is Gray coded at its source.
  reg [3:0] buffer_discards;
  reg       fifo_discard;

  wire       first_result = start_result && first_sending;
  wire       repeat_result = start_result && !first_sending;
  wire       result_discard = buffer_discards != 4'd0 || fifo_discard;
  wire [6:0] event_steps = {epoch_step, start_control, result_discard, timer_expired, nak_received,
                            repeat_result, first_result};
  wire [27:0] event_counts;

  genvar event_index;
  generate
    for (event_index = 0; event_index < 7; event_index = event_index + 1) begin : events
      link_event_count count (
          .clock(clock),
          .power_reset_n(power_reset_n),
          .step(event_steps[event_index]),
          .count_gray(event_counts[4*event_index +: 4])
      );
    end
  endgenerate

  assign {restarts_gray, control_records_gray, results_discarded_gray, timer_expiries_gray,
          naks_received_gray, records_resent_gray, records_sent_gray} = event_counts;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      buffer_discards <= 4'd0;
      fifo_discard <= 1'b0;
      records_in <= 8'd0;
      replay_write_gray <= 10'd0;
      replay_free_gray <= 10'd0;
      replay_records_in_gray <= 8'd0;
      replay_records_out_gray <= 8'd0;
    end else begin
      if (load_done)
        records_in <= records_in + 8'd1;

      // The records of the replay buffer are discarded together and are
      // counted one per clock afterwards, and a fifo record in between.
      if (discard_apply)
        buffer_discards <= next_sequence[3:0] - oldest_sequence[3:0];
      else if (buffer_discards != 4'd0)
        buffer_discards <= buffer_discards - 4'd1;
      if (discard_start)
        fifo_discard <= 1'b1;
      else if (buffer_discards == 4'd0)
        fifo_discard <= 1'b0;

      replay_write_gray <= gray10(write_pointer);
      replay_free_gray <= gray10(free_pointer);
      replay_records_in_gray <= gray8(records_in);
      replay_records_out_gray <= gray8(records_out);
    end
  end

endmodule
