`timescale 1ps / 1ps

module receiver_framer #(
    parameter RX_CLOCKS_PER_MICROSECOND = 120
) (
    input              clock,
    input              reset_n,

    // training
    input      [47:0]  word,
    input              word_training,
    input              trained,
    input              training_done,
    output reg         retrain,

    // synchronized inputs
    input              core_hold,
    input      [1:0]   link_epoch,
    input              link_restarted,
    input      [7:0]   window_serial,
    input              window_open,
    input      [23:0]  retrain_framing,
    input      [23:0]  retrain_crc,
    input      [15:0]  retrain_hunt,

    // fifo write side
    input              room_single,
    input              room_short,
    input              room_long,
    input              control_full,
    output             data_write,
    output reg [143:0] data_entry,
    output reg         commit,
    output reg         rollback,
    output     [45:0]  control_entry,

    // side status for the return link
    output reg [1:0]   state,
    output reg [7:0]   ack_sequence,
    output reg         nak_toggle,
    output reg [7:0]   nak_sequence,
    output reg         duplicate_toggle,
    output reg [7:0]   partner_ack_sequence,
    output reg         partner_control_toggle,
    output reg [1:0]   partner_epoch,
    output reg         partner_nak_toggle,
    output reg [7:0]   partner_nak_sequence,
    output reg         partner_restart_toggle,
    output reg [1:0]   partner_restart_epoch,

    output     [9:0]   events
);

  localparam [47:0] IDLE_WORD = 48'h0a5a5a5a5a5a;
  localparam [6:0]  PRESCALE_LAST = RX_CLOCKS_PER_MICROSECOND - 1;

  localparam [1:0] STATE_TRAINING = 2'd0;
  localparam [1:0] STATE_ALIGNED = 2'd1;
  localparam [1:0] STATE_READY = 2'd2;
  localparam [1:0] STATE_RUNNING = 2'd3;

  localparam [1:0] FRAME_HUNT = 2'd0;
  localparam [1:0] FRAME_HEADER = 2'd1;
  localparam [1:0] FRAME_PAYLOAD = 2'd2;
  localparam [1:0] FRAME_TRAILER = 2'd3;

  // arrival stage
  // The training sits beside the gearboxes and the framer can be placed
  // away from it, so every training output passes one register before any
  // logic. The interface moves a clock later as a whole, which only adds a
  // clock of receive latency.
  // The word fans out to the crc pieces, the class decodes and the word
  // register, so each group has a copy of its own that it can be placed
  // beside.
  reg  [47:0] arriving_word;
  wire [47:0] arriving_class, arriving_crc;
  reg         arriving_training, arriving_trained, arriving_done;

  always @(posedge clock)
    arriving_word <= word;

  receiver_copy #(
      .WIDTH(48)
  ) class_copy (
      .clock(clock),
      .enable(1'b1),
      .in(word),
      .out(arriving_class)
  );

  genvar part;
  generate
    for (part = 0; part < 3; part = part + 1) begin : crc_copies
      receiver_copy #(
          .WIDTH(16)
      ) piece (
          .clock(clock),
          .enable(1'b1),
          .in(word[16*part +: 16]),
          .out(arriving_crc[16*part +: 16])
      );
    end
  endgenerate

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      arriving_training <= 1'b0;
      arriving_trained <= 1'b0;
      arriving_done <= 1'b0;
    end else begin
      arriving_training <= word_training;
      arriving_trained <= trained;
      arriving_done <= training_done;
    end
  end

  // word classification
  // The crc is linear, so the part of the next crc that comes from the word
  // is computed here, a clock ahead of the part that comes from the state.
  // The reserved fields are checked in pieces, which the header clock joins
  // by record type. Bit 3 is the chroma format of a sequenced record and
  // reserved in the others.
  reg  [47:0] current;
  reg  [15:0] current_crc;
  reg         current_valid, current_idle_high, current_idle_low, current_training, current_trailer;
  reg         current_bad;
  reg         current_low_clear, current_field_clear, current_high_clear, current_candidate_ok;
  wire [47:0] word_parts;

  generate
    for (part = 0; part < 3; part = part + 1) begin : word_crc
      receiver_crc step (
          .crc_in(16'h0000),
          .word(arriving_crc & (48'hffff << (16 * part))),
          .crc_out(word_parts[16*part +: 16])
      );
    end
  endgenerate

  always @(posedge clock) begin
    current <= arriving_word;
    current_crc <= word_parts[47:32] ^ word_parts[31:16] ^ word_parts[15:0];
    current_trailer <= arriving_class[47:44] == 4'he && arriving_class[43:16] == 28'd0;
    current_idle_high <= arriving_class[47:24] == IDLE_WORD[47:24];
    current_idle_low <= arriving_class[23:0] == IDLE_WORD[23:0];
    current_bad <= (arriving_class[47:44] == 4'h0 || arriving_class[47:44] > 4'h5) &&
                   !arriving_training;
    current_training <= arriving_training;
    current_low_clear <= arriving_class[2:0] == 3'd0;
    current_field_clear <= arriving_class[24:3] == 22'd0;
    current_high_clear <= arriving_class[43:27] == 17'd0;
    current_candidate_ok <= arriving_class[15:11] <= 5'd25;
  end

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      current_valid <= 1'b0;
    else
      current_valid <= arriving_trained;
  end

  reg  [1:0]  frame_step;
  reg  [47:3] header;
  reg  [7:0]  expected;
  reg         record_behind, record_window, record_room, record_reserved, record_short;
  reg         record_sequenced, record_due, record_gap, record_fits;
  reg         first_payload, data_writing;
  reg         judging;
  reg  [6:0]  remaining;
  reg  [1:0]  position;
  reg  [15:0] crc;
  reg  [1:0]  resume_state, side_epoch;
  reg         nak_armed;

  // side_trained is state != STATE_TRAINING in a flop of its own, because
  // running qualifies most of the framer and the state register is wide
  // in fan-out already
  reg  side_trained;
  wire running = current_valid && side_trained;
  wire sequencing = state[1];

  // header decode, registered with the word
  wire [3:0] type_field = current[47:44];
  wire [3:0] arriving_type = arriving_class[47:44];
  wire       arriving_short = arriving_type == 4'h1 && arriving_class[15:11] >= 5'd22 &&
                              !arriving_class[3];
  reg        record_start, short_payload, payload_none;
  reg  [6:0] payload_words;
  reg        reserved_clear;

  always @(posedge clock) begin
    record_start <= arriving_type >= 4'h1 && arriving_type <= 4'h5;
    short_payload <= arriving_short;
    payload_none <= arriving_type == 4'h0 || arriving_type > 4'h3;
    case (arriving_type)
      4'h1: payload_words <= arriving_short ? 7'd43 : 7'd86;
      4'h2: payload_words <= 7'd2;
      4'h3: payload_words <= 7'd1;
      default: payload_words <= 7'd0;
    endcase
  end

  always @(*) begin
    case (type_field)
      4'h1: reserved_clear = current_low_clear && current_candidate_ok;
      4'h4: reserved_clear = current_low_clear && current_field_clear;
      4'h5: reserved_clear = current_low_clear && current_field_clear && current_high_clear;
      default: reserved_clear = current_low_clear;
    endcase
  end

  // sequence, window and room checks, in the first payload clock
  // They use the registered header, so the decision on the record before,
  // taken in the clock after its trailer, is already in expected and state.
  // Its commit or rollback reaches the fifo in this clock, so the room flags
  // may show less room than there is but never more (the control flag keeps
  // an entry for that commit). The window serial is compared in the header
  // clock, which only adds a clock to its synchronizer. Payload entries are
  // written speculatively whenever the record has room, and only the
  // decision commits them.
  // The header register also feeds the control entry, whose memory sits at
  // the device edge, so the sequence compare reads a copy of its own field.
  wire [3:0] record_type = header[47:44];
  reg        record_frame_start, record_control, record_restart;
  wire [7:0] header_sequence;
  wire [7:0] distance = expected - header_sequence;
  wire [7:0] window_distance = window_serial - current[35:28];
  wire       window_checked = record_type == 4'h1 || record_type == 4'h2;
  reg        serial_in_window;
  wire       in_window = !window_checked || window_open && serial_in_window;
  wire       room = !control_full && (record_type != 4'h1 ? room_single :
                                      record_short ? room_short : room_long);

  // crc over the header and payload
  wire [15:0] state_crc;
  wire [15:0] crc_next = state_crc ^ current_crc;

  // The state is 0xffff between records, so the header needs no other input.
  receiver_crc state_crc_step (
      .crc_in(crc),
      .word(48'd0),
      .crc_out(state_crc)
  );

  // trailer checks, then the decision a clock later
  // The outcome is classed in the trailer clock, crc match included. The
  // side state changes between the two clocks only through a reset, a link
  // restart or training, which the decision clock checks again.
  wire at_header = running && frame_step == FRAME_HEADER;
  wire trailer_format = current_trailer;
  reg  [3:0]  crc_zero;
  wire crc_good = &crc_zero;
  wire trailer_hunt = !trailer_format || crc_good && !record_reserved;
  wire trailer_sequence = trailer_format && sequencing && record_sequenced;
  wire trailer_expected = trailer_format && sequencing && record_due;
  wire trailer_drop = trailer_expected && state == STATE_READY && !record_frame_start;
  wire current_idle = current_idle_high && current_idle_low;
  wire header_error = at_header && current_bad && !current_idle;

  // Every decision term is registered in the trailer clock together with
  // the trailer step and the crc match, so the decision clock adds only the
  // terms that can change after the trailer (running, core hold, side state
  // and link restart).
  reg  judged_crc, judged_format, judged_reserved, judged_accept, judged_advance;
  reg  judged_reject, judged_duplicate, judged_sequence_error, judged_control, judged_restart;
  reg  judged_nak, judged_start, judged_control_nak;

  wire trailer_taken = running && frame_step == FRAME_TRAILER;
  wire trailer_good = trailer_taken && crc_good;
  wire judged = judging && running;
  wire settled = running && !core_hold;
  wire crc_error = judged && judged_format && !judged_crc;
  wire framing_error = header_error ||
                       judged && (!judged_format || judged_crc && !judged_reserved);
  wire reject = settled && judged_reject;
  wire window_reject = reject && !record_window;
  wire full_reject = reject && record_window;
  wire accept = settled && judged_accept;
  wire advance = settled && judged_advance;
  wire duplicate = settled && judged_duplicate;
  wire sequence_error = settled && judged_sequence_error;
  wire control_record = settled && judged_control;
  // The epoch compare is registered with the restart term. The link epoch
  // never changes without a link restart pulse in the clock after it, which
  // blocks the decision, and the header is stable for two clocks before any
  // decision, so the registered compare equals the live one whenever it is
  // used.
  reg  judged_restart_matched;

  wire restart_record = settled && judged_restart;
  wire restart_accept = current_valid && !core_hold && judged_restart_matched &&
                        state == STATE_ALIGNED && !link_restarted;
  wire start_accept = settled && judged_start;

  always @(posedge clock) begin
    judged_crc <= crc_good;
    judged_format <= trailer_format;
    judged_reserved <= record_reserved;
    judged_accept <= trailer_good && trailer_expected && !trailer_drop && record_fits;
    judged_advance <= trailer_good && trailer_expected && (trailer_drop || record_fits);
    judged_reject <= trailer_good && trailer_expected && !trailer_drop && !record_fits;
    judged_duplicate <= trailer_good && trailer_sequence && record_behind;
    judged_sequence_error <= trailer_good && trailer_sequence && record_gap;
    judged_control <= trailer_good && trailer_format && record_reserved && record_control;
    judged_restart <= trailer_good && trailer_format && record_reserved && record_restart;
    judged_restart_matched <= trailer_good && trailer_format && record_reserved && record_restart &&
                              header[26:25] == link_epoch;
    judged_start <= trailer_good && trailer_expected && !trailer_drop && record_fits &&
                    record_frame_start;
    judged_control_nak <= trailer_good && trailer_format && record_reserved && record_control &&
                          header[35];
    judged_nak <= trailer_taken && sequencing &&
                  (!trailer_format || !crc_good || !record_reserved ||
                   trailer_sequence && record_gap ||
                   crc_good && trailer_expected && !trailer_drop && !record_fits);
  end

  // One nak until the expected record is accepted. A record rejected while a
  // nak is pending gets none, and the partner's replay timer brings it back.
  // A nak is sent a clock after it is decided and counts as pending from
  // then on. The expected number cannot change in between, because decisions
  // are two clocks apart.
  reg  nak_sending;
  wire resume_nak = arriving_done && resume_state[1] && !core_hold && !link_restarted;
  wire nak_open = nak_armed && !nak_sending && sequencing && current_valid;
  wire nak_reason = !core_hold && judged_nak ||
                    frame_step == FRAME_HEADER && current_bad && !current_idle;
  wire nak_now = nak_open && nak_reason || resume_nak;

  // commit and rollback to the fifo
  // Both are registered, so the fifo's pointers start at flip-flops and the
  // fifo can sit away from the decision logic. They reach the fifo a clock
  // after the decision, which is still before the next record's first entry
  // is written, and the control entry of the record is still in the fifo's
  // input register then. A record cut by training or a reset is rolled back
  // as well.
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      commit <= 1'b0;
      rollback <= 1'b0;
    end else begin
      commit <= accept;
      rollback <= judging && !accept || !running && frame_step != FRAME_HEADER;
    end
  end

  assign data_write = data_writing;
  assign control_entry = {record_short, side_epoch, header[45:44], header[43:3]};

  // retrain thresholds
  // Each error window is timed from the first error in it. The counts and
  // timers have no reset, because they are set whenever their window is
  // closed and the windows close at reset. The framing count compare is
  // taken from the next count, so it matches the count in each clock, because
  // framing errors can come in consecutive clocks. Crc errors are decided at
  // most every other clock, so the crc count never changes in the clock
  // before one and its compare is taken from the count itself. The timers
  // move only at microsecond ticks, so their compares may lag a clock.
  reg  [6:0]  prescaler;
  reg         microsecond;
  reg         framing_open, crc_open;
  reg  [7:0]  framing_count, crc_count;
  reg  [15:0] framing_timer, crc_timer, hunt_timer;
  reg         framing_at_limit, crc_at_limit, framing_single, crc_single, crc_enabled;
  reg         framing_at_end, crc_at_end, hunt_at_end;

  wire hunting = running && frame_step == FRAME_HUNT;

  // errors are counted from the registered event pulses, a clock late
  reg  [9:0] event_pulses;
  wire framing_seen = event_pulses[2];
  wire crc_seen = event_pulses[1];
  wire framing_limit = framing_seen && (framing_open ? framing_at_limit : framing_single);
  wire crc_limit = crc_seen && crc_enabled && (crc_open ? crc_at_limit : crc_single);
  wire hunt_limit = hunting && microsecond && hunt_at_end;
  reg  retrain_hit;
  wire retrain_now = running && retrain_hit;
  wire framing_expired = framing_open && microsecond && framing_at_end;
  wire crc_expired = crc_open && microsecond && crc_at_end;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      prescaler <= 7'd0;
      microsecond <= 1'b0;
      retrain_hit <= 1'b0;
      framing_open <= 1'b0;
      crc_open <= 1'b0;
    end else begin
      microsecond <= prescaler == PRESCALE_LAST;
      prescaler <= prescaler == PRESCALE_LAST ? 7'd0 : prescaler + 7'd1;
      retrain_hit <= running && !retrain_now && (framing_limit || crc_limit || hunt_limit);
      if (retrain_now || !running || framing_expired)
        framing_open <= 1'b0;
      else if (framing_seen)
        framing_open <= 1'b1;
      if (retrain_now || !running || crc_expired)
        crc_open <= 1'b0;
      else if (crc_seen)
        crc_open <= 1'b1;
    end
  end

  // the count is one more than the errors seen in the window
  wire [7:0]  framing_count_next = !framing_open ? 8'd2 :
                                   framing_seen ? framing_count + 8'd1 : framing_count;
  wire [7:0]  crc_count_next = !crc_open ? 8'd2 : crc_seen ? crc_count + 8'd1 : crc_count;
  wire [15:0] framing_timer_next = !framing_open ? 16'd1 :
                                   microsecond ? framing_timer + 16'd1 : framing_timer;
  wire [15:0] crc_timer_next = !crc_open ? 16'd1 : microsecond ? crc_timer + 16'd1 : crc_timer;
  wire [15:0] hunt_timer_next = !hunting ? 16'd1 : microsecond ? hunt_timer + 16'd1 : hunt_timer;

  always @(posedge clock) begin
    framing_count <= framing_count_next;
    crc_count <= crc_count_next;
    framing_timer <= framing_timer_next;
    crc_timer <= crc_timer_next;
    hunt_timer <= hunt_timer_next;
    framing_at_limit <= framing_count_next == retrain_framing[7:0];
    crc_at_limit <= crc_count == retrain_crc[7:0];
    framing_at_end <= framing_timer == retrain_framing[23:8];
    crc_at_end <= crc_timer == retrain_crc[23:8];
    hunt_at_end <= hunt_timer == retrain_hunt;
    framing_single <= retrain_framing[7:0] <= 8'd1;
    crc_single <= retrain_crc[7:0] == 8'd1;
    crc_enabled <= retrain_crc[7:0] != 8'd0;
  end

  // framing
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_step <= FRAME_HEADER;
      first_payload <= 1'b0;
      data_writing <= 1'b0;
      judging <= 1'b0;
      remaining <= 7'd0;
      position <= 2'd0;
    end else begin
      judging <= 1'b0;
      first_payload <= 1'b0;

      // An entry is written in the clock after its last word, when the
      // record has room. The write enable is a register, so the pointer
      // adder of the fifo starts from a flip-flop.
      data_writing <= running && frame_step == FRAME_PAYLOAD &&
                      (position == 2'd2 || remaining == 7'd1) &&
                      (first_payload ? room : record_room);

      if (!running) begin
        frame_step <= FRAME_HEADER;
      end else begin
        case (frame_step)
          FRAME_HUNT:
            if (current_idle || current_training)
              frame_step <= FRAME_HEADER;

          FRAME_HEADER:
            if (record_start) begin
              first_payload <= !payload_none;
              remaining <= payload_words;
              position <= 2'd0;
              frame_step <= payload_none ? FRAME_TRAILER : FRAME_PAYLOAD;
            end else if (header_error) begin
              frame_step <= FRAME_HUNT;
            end

          FRAME_PAYLOAD: begin
            remaining <= remaining - 7'd1;
            position <= position == 2'd2 ? 2'd0 : position + 2'd1;
            if (remaining == 7'd1)
              frame_step <= FRAME_TRAILER;
          end

          default: begin
            judging <= 1'b1;
            frame_step <= trailer_hunt ? FRAME_HUNT : FRAME_HEADER;
          end
        endcase
      end
    end
  end

  // record header, checks and crc, qualified by the framing steps
  wire header_taken = running && frame_step == FRAME_HEADER && record_start;
  wire crc_taken = running && (frame_step == FRAME_PAYLOAD || header_taken);

  receiver_copy #(
      .WIDTH(8)
  ) sequence_copy (
      .clock(clock),
      .enable(header_taken),
      .in(current[43:36]),
      .out(header_sequence)
  );

  always @(posedge clock) begin
    if (first_payload) begin
      record_behind <= distance != 8'd0 && distance <= 8'd64;
      record_due <= record_sequenced && distance == 8'd0;
      record_gap <= record_sequenced && distance > 8'd64;
      record_window <= in_window;
      record_room <= room;
      record_fits <= in_window && room;
    end

    // Records without payload never reach a first payload clock, so the
    // sequence and room terms are cleared with the header.
    if (!running || header_taken) begin
      record_room <= 1'b0;
      record_due <= 1'b0;
      record_gap <= 1'b0;
      record_fits <= 1'b0;
    end

    if (header_taken) begin
      header <= current[47:3];
      serial_in_window <= window_distance < 8'd128;
      record_frame_start <= type_field == 4'h3;
      record_control <= type_field == 4'h4;
      record_restart <= type_field == 4'h5;
      record_reserved <= reserved_clear;
      record_sequenced <= reserved_clear && type_field >= 4'h1 && type_field <= 4'h3;
      record_short <= short_payload;
    end

    crc <= crc_taken ? crc_next : 16'hffff;
  end

  // trailer crc compare, a clock ahead
  // The word that is arriving is compared with the crc value that the state
  // register takes in the same clock, so the trailer clock only joins four
  // registered nibble matches. By linearity the difference from the next crc
  // is the word, the word part and the state part together. The crc step is
  // always taken in the clock before a trailer, so the compare assumes it and
  // its value in other clocks is never used.
  wire [15:0] difference = arriving_word[15:0] ^ current_crc ^ state_crc;
  integer nibble;

  always @(posedge clock)
    for (nibble = 0; nibble < 4; nibble = nibble + 1)
      crc_zero[nibble] <= difference[4*nibble +: 4] == 4'd0;

  // payload words gather three to an entry, the last one zero padded
  // The slots load on the payload step without the running term, so their
  // enables are one level from flip-flops. A record cut when running drops
  // is rolled back, so a word taken then is never committed.
  wire payload = frame_step == FRAME_PAYLOAD;

  always @(posedge clock) begin
    if (payload && position == 2'd0)
      data_entry[143:96] <= current;
    if (payload && position != 2'd2)
      data_entry[95:48] <= position == 2'd1 ? current : 48'd0;
    if (payload && position != 2'd1)
      data_entry[47:0] <= position == 2'd2 ? current : 48'd0;
  end

  // side state, sequence numbers, acknowledgement
  // The state moves on one flat load term, in this order of precedence: a
  // retrain, the end of training, a core hold or link restart, an accepted
  // restart record and an accepted frame start.
  wire       side_hold = core_hold || link_restarted;
  wire       state_load = retrain_now || arriving_done || state != STATE_TRAINING && side_hold ||
                          restart_accept || start_accept;
  wire [1:0] state_next = retrain_now ? STATE_TRAINING :
                          arriving_done ? (side_hold ? STATE_ALIGNED : resume_state) :
                          side_hold ? STATE_ALIGNED :
                          restart_accept ? STATE_READY : STATE_RUNNING;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= STATE_TRAINING;
      side_trained <= 1'b0;
      resume_state <= STATE_ALIGNED;
      side_epoch <= 2'd0;
      retrain <= 1'b0;
      expected <= 8'd0;
      ack_sequence <= 8'hff;
      nak_armed <= 1'b1;
      nak_sending <= 1'b0;
      nak_toggle <= 1'b0;
      nak_sequence <= 8'd0;
      duplicate_toggle <= 1'b0;
    end else begin
      retrain <= retrain_now;

      // A restart of the link or a core reset sends an aligned side back to
      // state 1, and a side that is training there once it has trained.
      if (state_load) begin
        state <= state_next;
        side_trained <= state_next != STATE_TRAINING;
      end
      if (retrain_now)
        resume_state <= state;
      if (restart_accept && !retrain_now && !arriving_done)
        side_epoch <= header[26:25];
      if (state == STATE_TRAINING && side_hold)
        resume_state <= STATE_ALIGNED;

      if (restart_accept) begin
        expected <= 8'd0;
        ack_sequence <= 8'hff;
      end else if (advance) begin
        expected <= expected + 8'd1;
        ack_sequence <= expected;
      end

      nak_sending <= nak_now;
      if (restart_accept) begin
        nak_armed <= 1'b1;
      end else if (nak_sending) begin
        nak_armed <= 1'b0;
        nak_toggle <= !nak_toggle;
        nak_sequence <= expected;
      end else if (advance) begin
        nak_armed <= 1'b1;
      end

      if (duplicate)
        duplicate_toggle <= !duplicate_toggle;
    end
  end

  // partner records for the return link
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      partner_ack_sequence <= 8'd0;
      partner_control_toggle <= 1'b0;
      partner_epoch <= 2'd0;
      partner_nak_toggle <= 1'b0;
      partner_nak_sequence <= 8'd0;
      partner_restart_toggle <= 1'b0;
      partner_restart_epoch <= 2'd0;
    end else begin
      if (control_record) begin
        partner_ack_sequence <= header[43:36];
        partner_epoch <= header[26:25];
        partner_control_toggle <= !partner_control_toggle;
      end
      if (settled && judged_control_nak) begin
        partner_nak_sequence <= header[34:27];
        partner_nak_toggle <= !partner_nak_toggle;
      end
      if (restart_record) begin
        partner_restart_epoch <= header[26:25];
        partner_restart_toggle <= !partner_restart_toggle;
      end
    end
  end

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      event_pulses <= 10'd0;
    else
      event_pulses <= {full_reject, restart_accept, retrain_now, duplicate, nak_now, window_reject,
                       sequence_error, framing_error, crc_error, advance};
  end

  assign events = event_pulses;

endmodule
