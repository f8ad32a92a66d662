`timescale 1ps / 1ps

module framer_tb;

  localparam [47:0] IDLE_WORD = 48'h0a5a5a5a5a5a;
  localparam [47:0] TRAINING_A = 48'hffffff000000;
  localparam [47:0] TRAINING_B = 48'hfff000000000;
  localparam [47:0] JUNK_WORD = 48'h7123456789ab;
  localparam [47:0] HUNT_WORD = 48'h123456789abc;

  localparam EVENT_ADVANCE = 0;
  localparam EVENT_FRAMING = 2;
  localparam EVENT_SEQUENCE = 3;
  localparam EVENT_NAK = 5;
  localparam EVENT_DUPLICATE = 6;
  localparam EVENT_RETRAIN = 7;
  localparam EVENT_RESTART = 8;

  localparam CAUSE_HUNT = 0;
  localparam CAUSE_FRAMING = 1;

  localparam [7:0] SERIAL = 8'h40;

  reg clock = 1'b0;
  reg reset_n = 1'b0;

  always #4167 clock = !clock;

  // framer inputs
  reg  [47:0] word = IDLE_WORD;
  reg         word_training = 1'b0;
  reg         trained = 1'b0;
  reg         training_done = 1'b0;
  reg  [1:0]  link_epoch = 2'd1;
  reg         link_restarted = 1'b0;

  wire         retrain, data_write, commit, rollback;
  wire [143:0] data_entry;
  wire [45:0]  control_entry;
  wire [1:0]   state;
  wire [7:0]   ack_sequence, nak_sequence, partner_ack_sequence, partner_nak_sequence;
  wire         nak_toggle, duplicate_toggle, partner_control_toggle, partner_nak_toggle;
  wire         partner_restart_toggle;
  wire [1:0]   partner_epoch, partner_restart_epoch;
  wire [9:0]   events;

  receiver_framer dut (
      .clock(clock),
      .reset_n(reset_n),
      .word(word),
      .word_training(word_training),
      .trained(trained),
      .training_done(training_done),
      .retrain(retrain),
      .core_hold(1'b0),
      .link_epoch(link_epoch),
      .link_restarted(link_restarted),
      .window_serial(SERIAL),
      .window_open(1'b1),
      .retrain_framing({16'd16, 8'd4}),
      .retrain_crc({16'd256, 8'd32}),
      .retrain_hunt(16'd4),
      .room_single(1'b1),
      .room_short(1'b1),
      .room_long(1'b1),
      .control_full(1'b0),
      .data_write(data_write),
      .data_entry(data_entry),
      .commit(commit),
      .rollback(rollback),
      .control_entry(control_entry),
      .state(state),
      .ack_sequence(ack_sequence),
      .nak_toggle(nak_toggle),
      .nak_sequence(nak_sequence),
      .duplicate_toggle(duplicate_toggle),
      .partner_ack_sequence(partner_ack_sequence),
      .partner_control_toggle(partner_control_toggle),
      .partner_epoch(partner_epoch),
      .partner_nak_toggle(partner_nak_toggle),
      .partner_nak_sequence(partner_nak_sequence),
      .partner_restart_toggle(partner_restart_toggle),
      .partner_restart_epoch(partner_restart_epoch),
      .events(events)
  );

  // test bookkeeping
  integer passed = 0;
  integer failed = 0;
  integer errors = 0;
  integer case_errors;
  integer run_errors;
  reg [8*64-1:0] case_name;
  reg [8*32-1:0] run_name;

  task check;
    input condition;
    input [8*96-1:0] message;
    begin
      if (!condition) begin
        errors = errors + 1;
        $display("%0t ns: FAIL %0s, %0s: %0s", $time / 1000, case_name, run_name, message);
      end
    end
  endtask

  task begin_case;
    input [8*64-1:0] name;
    begin
      case_name = name;
      case_errors = errors;
      $display("%0t ns: case %0s", $time / 1000, name);
    end
  endtask

  task end_case;
    begin
      if (errors == case_errors) begin
        passed = passed + 1;
        $display("%0t ns: pass %0s", $time / 1000, case_name);
      end else begin
        failed = failed + 1;
      end
    end
  endtask

  // clock count from reset release, so every run of a sweep sees the same
  // clock numbers and prescaler phase
  integer cycle = 0;

  always @(posedge clock)
    cycle <= reset_n ? cycle + 1 : 0;

  // event, nak and coincidence monitors
  integer event_count [0:9];
  integer nak_count, nak_first, nak_last;
  integer coincident_count, meeting_count;
  integer retrain_clock;
  reg     nak_seen = 1'b0;
  reg     restart_sampled = 1'b0;

  task clear_monitors;
    integer bit_index;
    begin
      for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1)
        event_count[bit_index] = 0;
      nak_count = 0;
      nak_first = -1;
      nak_last = -1;
      coincident_count = 0;
      meeting_count = 0;
      retrain_clock = -1;
    end
  endtask

  always @(posedge clock) begin : monitors
    integer bit_index;
    if (!reset_n) begin
      nak_seen <= 1'b0;
      restart_sampled <= 1'b0;
    end else begin
      for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1)
        if (events[bit_index])
          event_count[bit_index] = event_count[bit_index] + 1;

      if (nak_toggle != nak_seen) begin
        nak_count = nak_count + 1;
        if (nak_first < 0)
          nak_first = nak_sequence;
        nak_last = nak_sequence;
        $display("%0t ns:     nak(%0d)", $time / 1000, nak_sequence);
      end
      nak_seen <= nak_toggle;

      // retrain is retrain_now a clock late
      if (retrain && retrain_clock < 0)
        retrain_clock = cycle - 1;
      if (restart_sampled && retrain)
        coincident_count = coincident_count + 1;
      restart_sampled <= link_restarted;

      // expected record accepted in the clock of a framing error
      if (events[EVENT_ADVANCE] && events[EVENT_FRAMING])
        meeting_count = meeting_count + 1;
    end
  end

  // link restart scheduled by clock number, the epoch a clock ahead of the
  // pulse as the receiver registers them
  reg     restart_enable = 1'b0;
  integer restart_clock = 0;

  always @(negedge clock) begin
    link_restarted <= restart_enable && cycle == restart_clock;
    if (restart_enable && cycle == restart_clock - 1)
      link_epoch <= link_epoch + 2'd1;
  end

  // words
  function [15:0] crc_word;
    input [15:0] crc;
    input [47:0] value;
    integer byte_index, bit_index;
    reg [15:0] result;
    begin
      result = crc;
      for (byte_index = 5; byte_index >= 0; byte_index = byte_index - 1) begin
        result = result ^ {value[8*byte_index +: 8], 8'h00};
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
          result = result[15] ? {result[14:0], 1'b0} ^ 16'h1021 : {result[14:0], 1'b0};
      end
      crc_word = result;
    end
  endfunction

  task send;
    input [47:0] value;
    begin
      @(negedge clock);
      word <= value;
      word_training <= 1'b0;
    end
  endtask

  task send_training;
    input integer count;
    integer index;
    begin
      for (index = 0; index < count; index = index + 1) begin
        @(negedge clock);
        word <= index % 16 == 0 ? TRAINING_B : TRAINING_A;
        word_training <= 1'b1;
      end
    end
  endtask

  task send_idle;
    input integer count;
    integer index;
    begin
      for (index = 0; index < count; index = index + 1)
        send(IDLE_WORD);
    end
  endtask

  task send_record;
    input [47:0] header;
    input integer payload_words;
    input [47:0] payload;
    integer index;
    reg [15:0] crc;
    begin
      send(header);
      crc = crc_word(16'hffff, header);
      for (index = 0; index < payload_words; index = index + 1) begin
        send(payload + index);
        crc = crc_word(crc, payload + index);
      end
      send({4'he, 28'd0, crc});
    end
  endtask

  function [47:0] sequenced_header;
    input [3:0] record_type;
    input [7:0] sequence_number;
    sequenced_header = {record_type, sequence_number, SERIAL, 12'd0, 5'd0, 1'b1, 6'd26, 4'd0};
  endfunction

  task send_restart_record;
    input [1:0] epoch;
    send_record({4'h5, 17'd0, epoch, 25'd0}, 0, 48'd0);
  endtask

  task send_frame_start;
    input [7:0] sequence_number;
    send_record(sequenced_header(4'h3, sequence_number), 1, {16'd7, 32'd0});
  endtask

  task send_chosen_modes;
    input [7:0] sequence_number;
    send_record(sequenced_header(4'h2, sequence_number), 2, 48'h000100020003);
  endtask

  // training as the training block shows it: trained and done rise
  // together after a stretch of training words
  task train;
    begin
      @(negedge clock) trained <= 1'b0;
      send_training(48);
      @(negedge clock);
      trained <= 1'b1;
      training_done <= 1'b1;
      @(negedge clock) training_done <= 1'b0;
      send_training(15);
      send_idle(8);
    end
  endtask

  // reset, train, restart record and frame start, then state 3 expecting 1
  task bring_up;
    input [1:0] wanted;
    begin
      reset_n <= 1'b0;
      trained <= 1'b0;
      training_done <= 1'b0;
      link_epoch <= 2'd1;
      restart_enable <= 1'b0;
      send_idle(4);
      reset_n <= 1'b1;
      clear_monitors;
      train;
      check(state == 2'd1, "side not in state 1 after the first training");
      send_restart_record(2'd1);
      send_idle(4);
      check(state == 2'd2 && ack_sequence == 8'hff, "restart record not accepted");
      if (wanted == 2'd3) begin
        send_frame_start(8'd0);
        send_idle(4);
        check(state == 2'd3 && ack_sequence == 8'd0, "frame start 0 not accepted");
      end
    end
  endtask

  // retrain cause, then hunting or idle words until the retrain
  task start_retrain;
    input integer cause;
    integer index;
    begin
      if (cause == CAUSE_HUNT) begin
        send(JUNK_WORD);
        index = 0;
        while (!retrain && index < 2000) begin
          send(HUNT_WORD);
          index = index + 1;
        end
      end else begin
        index = 0;
        while (!retrain && index < 400) begin
          send(index % 8 == 0 ? JUNK_WORD : IDLE_WORD);
          index = index + 1;
        end
      end
      check(retrain, "no retrain from the cause");
      @(posedge clock);
      #1;
    end
  endtask

  // a link restart swept around the clock of a retrain
  integer offset, cause, gap, probe_clock, met, naks_before, advances_before;
  reg [1:0] running_state;

  task restart_sweep;
    input integer retrain_cause;
    begin
      run_name = "probe";
      bring_up(2'd3);
      start_retrain(retrain_cause);
      probe_clock = retrain_clock;
      $display("%0t ns:   retrain in clock %0d without a link restart", $time / 1000, probe_clock);
      check(probe_clock > 0, "retrain clock not found");

      met = 0;
      for (offset = -2; offset <= 2; offset = offset + 1) begin
        $sformat(run_name, "restart at offset %0d", offset);
        run_errors = errors;
        bring_up(2'd3);
        restart_clock = probe_clock + offset;
        restart_enable <= 1'b1;
        start_retrain(retrain_cause);
        check(retrain_clock == probe_clock, "retrain moved by the link restart");
        naks_before = nak_count;
        train;
        restart_enable <= 1'b0;
        if (coincident_count != 0)
          met = met + 1;
        check(state == 2'd1, "side not in state 1 after training");
        check(nak_count == naks_before, "nak sent at the end of training");

        // the new epoch from sequence 0
        send_restart_record(link_epoch);
        send_idle(4);
        check(state == 2'd2 && ack_sequence == 8'hff, "restart record of the new epoch not accepted");
        advances_before = event_count[EVENT_ADVANCE];
        send_frame_start(8'd0);
        send_idle(8);
        check(event_count[EVENT_ADVANCE] == advances_before + 1, "frame start 0 not accepted");
        check(event_count[EVENT_DUPLICATE] == 0, "frame start 0 counted as a duplicate");
        check(event_count[EVENT_SEQUENCE] == 0, "frame start 0 counted as a sequence error");
        check(state == 2'd3 && ack_sequence == 8'd0, "side not running after frame start 0");
        $display("%0t ns:   offset %0d: link restart %0s retrain_now, %0s", $time / 1000, offset,
                 coincident_count != 0 ? "in the clock of" : "apart from",
                 errors == run_errors ? "ok" : "failed");
      end
      run_name = "sweep";
      check(met != 0, "no offset put the link restart in the clock of retrain_now");
    end
  endtask

  initial begin
    run_name = "";

    begin_case("link restart with a retrain from the hunt limit");
    restart_sweep(CAUSE_HUNT);
    end_case;

    begin_case("link restart with a retrain from framing errors");
    restart_sweep(CAUSE_FRAMING);
    end_case;

    // The corrupt word directly after the trailer meets the acceptance in one
    // clock, and later words come after it.
    begin_case("framing error in the clock the expected record is accepted");
    for (running_state = 2'd2; running_state != 2'd0; running_state = running_state + 2'd1) begin
      met = 0;
      for (gap = 0; gap <= 2; gap = gap + 1) begin
        $sformat(run_name, "state %0d, %0d idle words", running_state, gap);
        run_errors = errors;
        bring_up(running_state);
        send_idle(2);
        send_chosen_modes(8'd9);
        send_idle(6);
        check(nak_count == 1 && nak_last == (running_state == 2'd3 ? 1 : 0),
              "gap did not send a nak of the expected record");
        send_chosen_modes(running_state == 2'd3 ? 8'd1 : 8'd0);
        send_idle(gap);
        send(JUNK_WORD);
        send_idle(12);
        if (meeting_count != 0)
          met = met + 1;
        check(event_count[EVENT_FRAMING] == 1, "corrupt header not a framing error");
        check(ack_sequence == (running_state == 2'd3 ? 8'd1 : 8'd0), "expected record not accepted");
        check(nak_count == 2, "no second nak after the accepted record");
        check(nak_last == (running_state == 2'd3 ? 2 : 1), "second nak does not name the expected record");
        $display("%0t ns:   %0s: acceptance %0s the framing error, %0s", $time / 1000, run_name,
                 meeting_count != 0 ? "in the clock of" : "apart from",
                 errors == run_errors ? "ok" : "failed");
      end
      run_name = "sweep";
      check(met != 0, "acceptance never in the clock of the framing error");
    end
    end_case;

    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

  // watchdog
  initial begin
    #(5000.0 * 1.0e6);
    $display("%0t ns: FAIL watchdog expired in %0s", $time / 1000, case_name);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish(0);
  end

endmodule
