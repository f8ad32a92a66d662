`timescale 1ps / 1ps

module return_link_rules_tb;

  localparam RECORD_WORDS = 98;
  localparam RECORD_WORDS_422 = 109;
  localparam [47:0] IDLE_WORD = 48'h0a5a5a5a5a5a;
  localparam [47:0] TRAINING_A = 48'hffffff000000;
  localparam [47:0] TRAINING_B = 48'hfff000000000;
  localparam MICROSECOND = 1000000;
  localparam TIMEOUT = 16;

  // An ACK or NAK reaches the link through its update pipeline and waits
  // for its step of the word, and an expiry waits for clock 7 of the word.
  // Timer bounds are widened by this much on top of the 1 us tick rule.
  localparam LATENCY = 250000;

  // tx at 120 MHz, tx_90 a quarter period later
  reg clock = 1'b0;
  reg clock_90 = 1'b0;

  initial begin
    #4167;
    forever begin
      clock = 1'b1;
      #2083 clock_90 = 1'b1;
      #2084 clock = 1'b0;
      #2083 clock_90 = 1'b0;
      #2083;
    end
  end

  reg power_reset_n = 1'b0;
  reg reset_n = 1'b0;

  // result fifo model, first word fall through
  reg  [50:0] queue [0:1023];
  integer     queue_write = 0;
  integer     queue_read = 0;
  wire        fifo_valid = queue_write != queue_read;
  wire [50:0] fifo_data = queue[queue_read % 1024];
  wire [9:0]  fifo_level = queue_write - queue_read;
  wire        fifo_ready;

  always @(posedge clock)
    if (fifo_valid && fifo_ready)
      queue_read <= queue_read + 1;

  // partner records as the forward receivers present them
  reg  [22:0] left_partner = 23'd0;
  reg  [22:0] right_partner = 23'd0;
  reg         left_partner_update = 1'b0;
  reg         right_partner_update = 1'b0;
  reg         restart_request = 1'b0;
  reg  [7:0]  control_interval = 8'd2;
  reg  [15:0] replay_timeout = TIMEOUT;
  reg         chroma_422 = 1'b0;

  // side status as the receivers present it: [21:20] epoch of the state,
  // [19:12] ACK, [11] NAK toggle, [10:3] NAK sequence, [2] duplicate toggle,
  // [1:0] state
  reg  [21:0] left_status = 22'd0;
  reg  [21:0] right_status = 22'd0;
  reg         left_status_update = 1'b0;
  reg         right_status_update = 1'b0;

  wire [2:0] return_data;
  wire       return_stop;
  wire [1:0] epoch;
  wire       restart_active;
  wire [3:0] records_sent_gray, records_resent_gray, naks_received_gray, timer_expiries_gray;
  wire [9:0] replay_write_gray, replay_free_gray;
  wire [7:0] replay_records_in_gray, replay_records_out_gray;

  return_link #(
      .CLOCKS_PER_MICROSECOND(120)
  ) dut (
      .clock(clock),
      .reset_n(reset_n),
      .power_reset_n(power_reset_n),
      .fifo_flush(1'b0),
      .fifo_valid(fifo_valid),
      .fifo_ready(fifo_ready),
      .fifo_data(fifo_data),
      .fifo_level(fifo_level),
      .left_status_flush(1'b0),
      .left_status(left_status),
      .left_status_update(left_status_update),
      .left_partner_flush(1'b0),
      .left_partner(left_partner),
      .left_partner_update(left_partner_update),
      .right_status_flush(1'b0),
      .right_status(right_status),
      .right_status_update(right_status_update),
      .right_partner_flush(1'b0),
      .right_partner(right_partner),
      .right_partner_update(right_partner_update),
      .restart_request(restart_request),
      .stop_request(1'b0),
      .control_interval(control_interval),
      .replay_timeout(replay_timeout),
      .chroma_422(chroma_422),
      .return_data(return_data),
      .return_stop(return_stop),
      .epoch(epoch),
      .restart_active(restart_active),
      .records_sent_gray(records_sent_gray),
      .records_resent_gray(records_resent_gray),
      .naks_received_gray(naks_received_gray),
      .timer_expiries_gray(timer_expiries_gray),
      .results_discarded_gray(),
      .control_records_gray(),
      .restarts_gray(),
      .replay_write_gray(replay_write_gray),
      .replay_free_gray(replay_free_gray),
      .replay_records_in_gray(replay_records_in_gray),
      .replay_records_out_gray(replay_records_out_gray)
  );

  // replay buffer occupancy as the core measures it, on a 50 MHz core clock
  reg core_clock = 1'b0;

  always #10000 core_clock = !core_clock;

  wire [9:0] replay_level;
  wire [6:0] replay_records;

  return_status core_levels (
      .clock(core_clock),
      .reset_n(power_reset_n),
      .tx_reset_n(reset_n),
      .replay_write_gray(replay_write_gray),
      .replay_free_gray(replay_free_gray),
      .replay_records_in_gray(replay_records_in_gray),
      .replay_records_out_gray(replay_records_out_gray),
      .events_gray(28'd0),
      .replay_level(replay_level),
      .replay_records(replay_records),
      .results_discarded(),
      .counts_gray()
  );

  // a tx reset clears the pointer sets on both sides, so from 4 core clocks after it is asserted
  // until it is released the return link's pointers and the core's levels read 0, and no sample
  // ever exceeds the depth
  integer largest_level = 0;
  integer largest_records = 0;
  integer reset_samples = 0;
  integer reset_nonzero = 0;
  integer reset_clocks = 0;

  always @(posedge core_clock) begin
    if (power_reset_n) begin
      if (replay_level > largest_level)
        largest_level = replay_level;
      if (replay_records > largest_records)
        largest_records = replay_records;
    end
    reset_clocks = reset_n ? 0 : reset_clocks + 1;
    if (power_reset_n && reset_clocks > 4) begin
      reset_samples = reset_samples + 1;
      if (replay_level != 10'd0 || replay_records != 7'd0 || replay_write_gray != 10'd0 ||
          replay_free_gray != 10'd0 || replay_records_in_gray != 8'd0 || replay_records_out_gray != 8'd0)
        reset_nonzero = reset_nonzero + 1;
    end
  end

  // return link receiver
  function [15:0] crc_step;
    input [15:0] crc_in;
    input [47:0] word;
    integer bit_index;
    begin
      crc_step = crc_in;
      for (bit_index = 47; bit_index >= 0; bit_index = bit_index - 1)
        crc_step = (crc_step[15] ^ word[bit_index]) ? {crc_step[14:0], 1'b0} ^ 16'h1021 :
                                                     {crc_step[14:0], 1'b0};
    end
  endfunction

  reg  [2:0]  rise_bits;
  reg  [47:0] window = 48'd0;
  reg         aligned = 1'b0;
  integer     bit_clock = 0;

  always @(posedge clock_90)
    rise_bits <= return_data;

  always @(negedge clock_90) begin
    window = {window[41:0], rise_bits, return_data};
    if (!aligned) begin
      if (window == TRAINING_B) begin
        aligned = 1'b1;
        bit_clock = 0;
        receive_word(window);
      end
    end else begin
      bit_clock = bit_clock + 1;
      if (bit_clock == 8) begin
        bit_clock = 0;
        receive_word(window);
      end
    end
  end

  reg  [47:0] record [0:RECORD_WORDS_422-1];
  integer     record_fill = 0;
  integer     record_length = 0;
  reg  [47:0] previous_word = 48'd0;
  integer     framing_errors = 0;
  integer     crc_errors = 0;
  integer     training_words = 0;
  integer     restart_records = 0;
  integer     control_records = 0;
  reg  [1:0]  restart_epoch_seen = 2'd0;
  reg  [1:0]  control_epoch_seen = 2'd0;
  time        last_training_time = 0;
  time        last_restart_time = 0;

  // format that the restart and control records of each epoch must show
  reg         epoch_format [0:3];
  integer     format_errors = 0;
  integer     restart_records_422 = 0;
  integer     control_records_422 = 0;

  initial begin
    epoch_format[0] = 1'b0;
    epoch_format[1] = 1'b0;
    epoch_format[2] = 1'b0;
    epoch_format[3] = 1'b0;
  end

  // result headers in order of arrival, with the word before each
  integer     headers = 0;
  integer     long_results = 0;
  reg  [7:0]  header_sequence [0:255];
  reg  [7:0]  header_serial [0:255];
  reg         header_after_idle [0:255];
  time        header_time [0:255];
  integer     results = 0;

  task receive_word;
    input [47:0] word;
    integer index;
    reg [15:0] crc;
    begin
      if (record_fill == 0) begin
        case (word[47:44])
          4'h1: record_length = word[3] ? RECORD_WORDS_422 : RECORD_WORDS;
          4'h4, 4'h5: record_length = 2;
          default: record_length = 0;
        endcase
        if (word[47:44] == 4'hf) begin
          if (word != TRAINING_A && word != TRAINING_B)
            framing_errors = framing_errors + 1;
          training_words = training_words + 1;
          last_training_time = $time;
        end else if (record_length == 0) begin
          if (word != IDLE_WORD)
            framing_errors = framing_errors + 1;
        end else begin
          record[0] = word;
          record_fill = 1;
          if (word[47:44] == 4'h1 && headers < 256) begin
            header_sequence[headers] = word[43:36];
            header_serial[headers] = word[35:28];
            header_after_idle[headers] = previous_word == IDLE_WORD;
            header_time[headers] = $time;
            headers = headers + 1;
          end
        end
      end else begin
        record[record_fill] = word;
        record_fill = record_fill + 1;
        if (record_fill == record_length) begin
          record_fill = 0;
          crc = 16'hffff;
          for (index = 0; index < record_length - 1; index = index + 1)
            crc = crc_step(crc, record[index]);
          if (word[47:16] != 32'he0000000)
            framing_errors = framing_errors + 1;
          else if (word[15:0] != crc)
            crc_errors = crc_errors + 1;
          else if (record[0][47:44] == 4'h1) begin
            results = results + 1;
            if (record_length == RECORD_WORDS_422)
              long_results = long_results + 1;
          end
          else if (record[0][47:44] == 4'h5) begin
            restart_records = restart_records + 1;
            restart_epoch_seen = record[0][26:25];
            last_restart_time = $time;
            if (record[0][3:0] != {epoch_format[record[0][26:25]], 3'd0})
              format_errors = format_errors + 1;
            if (record[0][3])
              restart_records_422 = restart_records_422 + 1;
          end else begin
            control_records = control_records + 1;
            control_epoch_seen = record[0][9:8];
            if (record[0][3:0] != {epoch_format[record[0][9:8]], 3'd0})
              format_errors = format_errors + 1;
            if (record[0][3])
              control_records_422 = control_records_422 + 1;
          end
        end
      end
      previous_word = word;
    end
  endtask

  // documented event counts, from their Gray codes
  function [3:0] binary;
    input [3:0] gray;
    binary = {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
  endfunction

  reg [15:0] counts_previous = 16'd0;
  integer    sent_total = 0;
  integer    resent_total = 0;
  integer    nak_total = 0;
  integer    expiry_total = 0;
  time       expiry_time [0:63];

  always @(posedge clock)
    if (power_reset_n) begin
      sent_total = sent_total + ((binary(records_sent_gray) - binary(counts_previous[3:0])) & 15);
      resent_total = resent_total + ((binary(records_resent_gray) - binary(counts_previous[7:4])) & 15);
      nak_total = nak_total + ((binary(naks_received_gray) - binary(counts_previous[11:8])) & 15);
      if (timer_expiries_gray != counts_previous[15:12] && expiry_total < 64) begin
        expiry_time[expiry_total] = $time;
        expiry_total = expiry_total + 1;
      end
      counts_previous = {timer_expiries_gray, naks_received_gray, records_resent_gray, records_sent_gray};
    end

  // every restart and control record as it is started, including those
  // that the receiver cannot frame while it realigns after a tx reset
  integer started_format_errors = 0;
  integer started_restarts = 0;

  always @(posedge clock)
    if (reset_n) begin
      if (dut.start_restart) begin
        started_restarts = started_restarts + 1;
        if (dut.restart_header[3:0] != {epoch_format[dut.restart_header[26:25]], 3'd0})
          started_format_errors = started_format_errors + 1;
      end
      if (dut.start_control && dut.control_header[3:0] != {epoch_format[dut.control_header[9:8]], 3'd0})
        started_format_errors = started_format_errors + 1;
    end

  integer restart_falls = 0;

  always @(negedge restart_active)
    if (reset_n)
      restart_falls = restart_falls + 1;

  // side states in every control record as it is started
  // A record of an epoch shows a side in state 2 or 3 only once that side has
  // accepted a restart record of the epoch, and while a restart runs no
  // control record of its epoch goes ahead of the restart record.
  reg  [1:0] accepted = 2'b00;
  reg  [1:0] epoch_checked = 2'd0;
  reg        restart_started = 1'b0;
  reg  [1:0] left_shown = 2'd0;
  reg  [1:0] right_shown = 2'd0;
  integer    controls_started = 0;
  integer    state_errors = 0;
  integer    order_errors = 0;

  always @(posedge clock)
    if (reset_n) begin
      if (epoch != epoch_checked) begin
        accepted = 2'b00;
        restart_started = 1'b0;
        epoch_checked = epoch;
      end
      if (dut.start_restart)
        restart_started = 1'b1;
      if (dut.start_control) begin
        controls_started = controls_started + 1;
        left_shown = dut.control_header[7:6];
        right_shown = dut.control_header[5:4];
        if (left_shown >= 2'd2 && !accepted[0] || right_shown >= 2'd2 && !accepted[1]) begin
          state_errors = state_errors + 1;
          $display("  control record 0x%012h of epoch %0d shows a side in state 2 or 3 at %0d ns",
                   dut.control_header, epoch, $time / 1000);
        end
        if (restart_active && !restart_started) begin
          order_errors = order_errors + 1;
          $display("  control record 0x%012h of epoch %0d ahead of its restart record at %0d ns",
                   dut.control_header, epoch, $time / 1000);
        end
      end
    end

  // case bookkeeping
  integer passed = 0;
  integer failed = 0;
  integer case_errors;
  reg [8*32-1:0] case_name;

  task case_begin;
    input [8*32-1:0] name;
    begin
      case_name = name;
      case_errors = 0;
      state_errors = 0;
      order_errors = 0;
      $display("case %0s at %0d ns", name, $time / 1000);
    end
  endtask

  task check;
    input condition;
    input [8*72-1:0] message;
    begin
      if (condition !== 1'b1) begin
        case_errors = case_errors + 1;
        $display("  FAIL %0s: %0s at %0d ns", case_name, message, $time / 1000);
      end
    end
  endtask

  task case_end;
    begin
      check(framing_errors == 0 && crc_errors == 0, "return link words well formed");
      check(format_errors == 0 && started_format_errors == 0,
            "restart and control records show the format of their epoch");
      check(state_errors == 0, "no side in state 2 or 3 before it accepted a restart of the epoch");
      check(order_errors == 0, "restart record first in every restart");
      if (case_errors == 0) begin
        passed = passed + 1;
        $display("  PASS %0s", case_name);
      end else begin
        failed = failed + 1;
      end
    end
  endtask

  // partner word: [22:15] ACK, [14] control toggle, [13:12] control epoch, [11] NAK toggle,
  // [10:3] NAK sequence, [2] restart toggle, [1:0] restart epoch
  task present;
    input       right_side;
    input [22:0] value;
    begin
      @(posedge clock);
      if (right_side) begin
        right_partner <= value;
        right_partner_update <= 1'b1;
      end else begin
        left_partner <= value;
        left_partner_update <= 1'b1;
      end
      @(posedge clock);
      left_partner_update <= 1'b0;
      right_partner_update <= 1'b0;
      repeat (32) @(posedge clock);
    end
  endtask

  // link control record: ack, nak flag and sequence, epoch
  task partner_control;
    input       right_side;
    input [7:0] ack;
    input       nak;
    input [7:0] nak_sequence;
    input [1:0] control_epoch;
    reg  [22:0] value;
    begin
      value = right_side ? right_partner : left_partner;
      value[22:15] = ack;
      value[14] = !value[14];
      value[13:12] = control_epoch;
      if (nak) begin
        value[11] = !value[11];
        value[10:3] = nak_sequence;
      end
      present(right_side, value);
    end
  endtask

  // restart record of the given epoch from the partner
  task partner_restart;
    input       right_side;
    input [1:0] restart_epoch;
    reg  [22:0] value;
    begin
      value = right_side ? right_partner : left_partner;
      value[2] = !value[2];
      value[1:0] = restart_epoch;
      present(right_side, value);
    end
  endtask

  // side status: state, its epoch and ACK, with the duplicate toggle flipped
  // on request so that a link control record becomes due
  task side_status;
    input       right_side;
    input [1:0] state;
    input [1:0] state_epoch;
    input [7:0] ack;
    input       duplicate;
    reg  [21:0] value;
    begin
      value = right_side ? right_status : left_status;
      value[21:20] = state_epoch;
      value[19:12] = ack;
      value[2] = value[2] ^ duplicate;
      value[1:0] = state;
      @(posedge clock);
      if (right_side) begin
        right_status <= value;
        right_status_update <= 1'b1;
      end else begin
        left_status <= value;
        left_status_update <= 1'b1;
      end
      @(posedge clock);
      left_status_update <= 1'b0;
      right_status_update <= 1'b0;
    end
  endtask

  // both sides accept a restart record of the current epoch, the restart is
  // confirmed and both sides accept a frame start
  task restart_completes;
    begin
      side_status(1'b0, 2'd2, epoch, 8'hff, 1'b0);
      side_status(1'b1, 2'd2, epoch, 8'hff, 1'b0);
      accepted = 2'b11;
      partner_control(1'b0, 8'hff, 1'b0, 8'd0, epoch);
      side_status(1'b0, 2'd3, epoch, 8'hff, 1'b0);
      side_status(1'b1, 2'd3, epoch, 8'hff, 1'b1);
    end
  endtask

  // a record of the given format, header and payload as the packer writes them
  task push_record;
    input [7:0] serial;
    input       format_422;
    integer index, length;
    begin
      length = format_422 ? RECORD_WORDS_422 - 1 : RECORD_WORDS - 1;
      @(negedge clock);
      queue[queue_write % 1024] = {1'b1, epoch, 4'h1, 8'h00, serial, 12'h000, 12'h000, format_422, 3'b000};
      for (index = 1; index < length; index = index + 1)
        queue[(queue_write + index) % 1024] = {1'b0, epoch, serial, index[7:0], 16'h5a00 | index[7:0], 16'hc3c3};
      queue_write = queue_write + length;
    end
  endtask

  task push_result;
    input [7:0] serial;
    push_record(serial, 1'b0);
  endtask

  // highest sequence number sent since the given header count
  function [7:0] highest_since;
    input integer first;
    integer index;
    begin
      highest_since = 8'd0;
      for (index = first; index < headers; index = index + 1)
        if (header_sequence[index] > highest_since)
          highest_since = header_sequence[index];
    end
  endfunction

  // a resend of the sequence number, after an idle word, that began in the interval
  function resend_between;
    input [7:0] sequence_number;
    input time  start;
    input time  finish;
    integer index;
    begin
      resend_between = 1'b0;
      for (index = 0; index < headers; index = index + 1)
        if (header_time[index] > start && header_time[index] < finish &&
            header_sequence[index] == sequence_number && header_after_idle[index])
          resend_between = 1'b1;
    end
  endfunction

  time    mark, confirm_time, ack_time, nak_time, limit;
  integer restarts_before, expiries_before, naks_before, resends_before, headers_before;
  integer results_before, long_before, index, offset, step, controls_before;
  reg [1:0] current;

  initial begin
    repeat (8) @(posedge clock);
    power_reset_n <= 1'b1;
    repeat (2) @(posedge clock);
    reset_n <= 1'b1;

    // a tx reset is a restart with epoch 1
    limit = $time + 20 * MICROSECOND;
    while (restart_records == 0 && $time < limit)
      @(posedge clock);
    current = epoch;
    present(1'b0, 23'd0);
    present(1'b1, 23'd0);
    push_result(8'h10);

    // (b) link control records of other epochs leave the restart running
    case_begin("control_of_other_epoch");
    check(restart_records > 0 && restart_epoch_seen == current && current == 2'd1,
          "restart record of epoch 1 after the tx reset");
    partner_control(1'b0, 8'hff, 1'b0, 8'd0, current + 2'd2);
    partner_control(1'b0, 8'hff, 1'b0, 8'd0, current - 2'd1);
    partner_control(1'b1, 8'hff, 1'b0, 8'd0, current + 2'd2);
    restarts_before = restart_records;
    repeat (5 * 120) @(posedge clock);
    check(restart_active === 1'b1 && restart_falls == 0, "restart_active stays high");
    check(restart_records >= restarts_before + 2, "restart records still repeated");
    check(headers == 0, "no result sent before confirmation");
    case_end;

    // (a) a link control record of the current epoch confirms the restart
    case_begin("control_confirms_restart");
    partner_control(1'b0, 8'hff, 1'b0, 8'd0, current);
    confirm_time = $time;
    limit = $time + MICROSECOND;
    while (restart_active && $time < limit)
      @(posedge clock);
    check(restart_active === 1'b0, "restart_active falls within 1 us");
    limit = $time + 10 * MICROSECOND;
    while (results == 0 && $time < limit)
      @(posedge clock);
    check(results == 1 && headers == 1, "one result record received");
    check(header_sequence[0] == 8'd0 && header_serial[0] == 8'h10, "first result has sequence 0");
    check(last_restart_time < confirm_time + MICROSECOND, "no restart record after confirmation");
    check(last_training_time < confirm_time + MICROSECOND, "no training fill after confirmation");
    check(control_epoch_seen == current, "control records carry the epoch");
    check(sent_total == 1, "records sent count is 1");
    case_end;

    // (c) an applied NAK restarts the replay timer
    case_begin("expiry_after_nak");
    push_result(8'h11);
    limit = $time + 10 * MICROSECOND;
    while (headers < 2 && $time < limit)
      @(posedge clock);
    check(headers == 2 && header_sequence[1] == 8'd1, "second record sent as sequence 1");
    check(expiry_total == 0, "no expiry before the first ACK");
    expiries_before = expiry_total;
    naks_before = nak_total;
    resends_before = resent_total;
    ack_time = $time;
    partner_control(1'b0, 8'd0, 1'b0, 8'd0, current);
    while ($time < ack_time + 6 * MICROSECOND)
      @(posedge clock);
    nak_time = $time;
    partner_control(1'b0, 8'd0, 1'b1, 8'd1, current);
    limit = nak_time + (TIMEOUT + 10) * MICROSECOND;
    while (expiry_total == expiries_before && $time < limit)
      @(posedge clock);
    check(nak_total == naks_before + 1, "NAK counted once");
    check(expiry_total == expiries_before + 1, "timer expired");
    if (expiry_total > expiries_before) begin
      mark = expiry_time[expiries_before];
      check(resend_between(8'd1, nak_time, mark), "resend of sequence 1 between the NAK and the expiry");
      $display("  ACK at %0d ns, NAK at %0d ns, expiry at %0d ns (%0d ns after the NAK)", ack_time / 1000,
               nak_time / 1000, mark / 1000, (mark - nak_time) / 1000);
      check(mark >= nak_time + (TIMEOUT - 1) * MICROSECOND &&
            mark <= nak_time + TIMEOUT * MICROSECOND + LATENCY,
            "expiry REPLAY_TIMEOUT after the NAK, not after the ACK");
      limit = mark + 10 * MICROSECOND;
      while (!resend_between(8'd1, mark, limit) && $time < limit)
        @(posedge clock);
      check(resend_between(8'd1, mark, limit), "timed resend of sequence 1 after an idle word");
    end
    check(resent_total >= resends_before + 2, "both resends counted");
    case_end;

    // (d) an ACK of new records restarts the timer
    case_begin("ack_restarts_timer");
    check(expiry_total > 0, "an earlier expiry to start from");
    if (expiry_total > 0) begin
      expiries_before = expiry_total;
      mark = expiry_time[expiries_before - 1];
      limit = mark + (TIMEOUT + 2) * MICROSECOND;
      while (expiry_total == expiries_before && $time < limit)
        @(posedge clock);
      check(expiry_total == expiries_before + 1, "timer expired again");
      if (expiry_total > expiries_before) begin
        check(expiry_time[expiries_before] >= mark + (TIMEOUT - 1) * MICROSECOND &&
              expiry_time[expiries_before] <= mark + TIMEOUT * MICROSECOND + LATENCY,
              "expiry restarts the timer");
        mark = expiry_time[expiries_before];
      end
      push_result(8'h12);
      limit = $time + 20 * MICROSECOND;
      while (header_sequence[headers - 1] != 8'd2 && $time < limit)
        @(posedge clock);
      check(header_sequence[headers - 1] == 8'd2, "third record sent as sequence 2");
      expiries_before = expiry_total;
      ack_time = $time;
      partner_control(1'b0, 8'd1, 1'b0, 8'd0, current);
      limit = ack_time + (TIMEOUT + 10) * MICROSECOND;
      while (expiry_total == expiries_before && $time < limit)
        @(posedge clock);
      check(expiry_total == expiries_before + 1, "timer expired after the ACK");
      if (expiry_total > expiries_before) begin
        $display("  expiry at %0d ns, ACK at %0d ns, next expiry at %0d ns (%0d ns after the ACK)",
                 mark / 1000, ack_time / 1000, expiry_time[expiries_before] / 1000,
                 (expiry_time[expiries_before] - ack_time) / 1000);
        check(expiry_time[expiries_before] >= ack_time + (TIMEOUT - 1) * MICROSECOND &&
              expiry_time[expiries_before] <= ack_time + TIMEOUT * MICROSECOND + LATENCY,
              "expiry REPLAY_TIMEOUT after the ACK, not after the earlier expiry");
        mark = expiry_time[expiries_before];
        limit = mark + 10 * MICROSECOND;
        while (!resend_between(8'd2, mark, limit) && $time < limit)
          @(posedge clock);
        check(resend_between(8'd2, mark, limit) && !resend_between(8'd1, mark, limit),
              "timed resend starts at sequence 2");
      end
    end
    case_end;

    // (a) on the right side, in a restart that the core requests
    case_begin("control_confirms_right");
    restarts_before = restart_records;
    headers_before = headers;
    restart_request <= 1'b1;
    limit = $time + 20 * MICROSECOND;
    while ((restart_records == restarts_before || !restart_active) && $time < limit)
      @(posedge clock);
    check(restart_active === 1'b1 && epoch == current + 2'd1 && restart_epoch_seen == epoch,
          "restart record of the next epoch");
    current = epoch;
    push_result(8'h20);
    partner_control(1'b1, 8'hff, 1'b0, 8'd0, current + 2'd2);
    repeat (3 * 120) @(posedge clock);
    check(restart_active === 1'b1, "control record of another epoch on the right ignored");
    partner_control(1'b1, 8'hff, 1'b0, 8'd0, current);
    confirm_time = $time;
    limit = $time + MICROSECOND;
    while (restart_active && $time < limit)
      @(posedge clock);
    check(restart_active === 1'b0, "restart_active falls within 1 us");
    limit = $time + 20 * MICROSECOND;
    while (!(headers > headers_before && header_serial[headers - 1] == 8'h20) && $time < limit)
      @(posedge clock);
    check(headers > headers_before && header_serial[headers - 1] == 8'h20 &&
          header_sequence[headers - 1] == 8'd0, "result of the new epoch sent as sequence 0");
    case_end;

    // (e) each record framed by its own format bit, and the window that
    // follows from whole records in 512 words: 4 of 109 words, 5 of 98
    // a long timeout keeps timed resends out of the window
    case_begin("window_by_format");
    replay_timeout <= 16'd500;
    partner_control(1'b1, 8'd0, 1'b0, 8'd0, current);
    results_before = results;
    long_before = long_results;
    headers_before = headers;
    for (index = 0; index < 6; index = index + 1)
      push_record(8'h30 + index[7:0], 1'b1);
    limit = $time + 60 * MICROSECOND;
    while ($time < limit)
      @(posedge clock);
    check(highest_since(headers_before) == 8'd4, "4:2:2 records 1 to 4 sent, 5 held back");
    partner_control(1'b1, 8'd4, 1'b0, 8'd0, current);
    limit = $time + 30 * MICROSECOND;
    while (highest_since(headers_before) != 8'd6 && $time < limit)
      @(posedge clock);
    check(highest_since(headers_before) == 8'd6, "records 5 and 6 sent after the ACK of 4");
    partner_control(1'b1, 8'd6, 1'b0, 8'd0, current);

    headers_before = headers;
    push_record(8'h40, 1'b1);
    for (index = 1; index < 7; index = index + 1)
      push_record(8'h40 + index[7:0], 1'b0);
    limit = $time + 60 * MICROSECOND;
    while ($time < limit)
      @(posedge clock);
    check(highest_since(headers_before) == 8'd11, "one 4:2:2 and four 4:2:0 records in the window");
    $display("  %0d records of 109 words and %0d of 98 received whole in this case",
             long_results - long_before, results - results_before - (long_results - long_before));
    check(long_results - long_before == 7, "seven 4:2:2 records received, 109 words each");
    check(results - results_before - (long_results - long_before) >= 4,
          "4:2:0 records after a 4:2:2 record received, 98 words each");
    partner_control(1'b1, 8'd13, 1'b0, 8'd0, current);
    case_end;

    // (f) the format reaches the records of the next epoch only, and a tx
    // reset in 4:2:2 resumes in 4:2:2 from its first restart record
    case_begin("format_by_epoch");
    check(restart_records_422 == 0 && control_records_422 == 0, "4:2:0 records up to here");
    partner_control(1'b1, 8'd13, 1'b0, 8'd0, current);
    chroma_422 <= 1'b1;
    epoch_format[current + 2'd1] = 1'b1;
    repeat (5 * 120) @(posedge clock);
    check(control_records_422 == 0 && restart_active === 1'b0,
          "records of the running epoch keep 4:2:0 before the restart");
    restarts_before = restart_records;
    restart_request <= !restart_request;
    limit = $time + 20 * MICROSECOND;
    while (restart_records == restarts_before && $time < limit)
      @(posedge clock);
    check(epoch == current + 2'd1 && restart_epoch_seen == epoch && restart_records_422 > 0,
          "restart record of the next epoch in 4:2:2");
    current = epoch;
    partner_control(1'b0, 8'hff, 1'b0, 8'd0, current);
    repeat (5 * 120) @(posedge clock);
    check(restart_active === 1'b0 && control_records_422 > 0 && control_epoch_seen == current,
          "control records of the new epoch in 4:2:2");

    epoch_format[current + 2'd1] = 1'b1;
    started_restarts = 0;
    @(posedge clock);
    reset_n <= 1'b0;
    aligned = 1'b0;
    record_fill = 0;
    repeat (40) @(posedge clock);
    reset_n <= 1'b1;
    restarts_before = restart_records;
    limit = $time + 20 * MICROSECOND;
    while (restart_records == restarts_before && $time < limit)
      @(posedge clock);
    check(started_restarts > 0 && epoch == current + 2'd1 && restart_epoch_seen == epoch,
          "restart record of the next epoch after the tx reset");
    current = epoch;
    // the first record after a reset only primes the side
    partner_control(1'b0, 8'hff, 1'b0, 8'd0, current);
    partner_control(1'b0, 8'hff, 1'b0, 8'd0, current);
    repeat (5 * 120) @(posedge clock);
    check(restart_active === 1'b0 && control_epoch_seen == current, "restart after the tx reset confirmed");
    $display("  %0d restart and %0d control records in 4:2:2", restart_records_422, control_records_422);
    case_end;

    // (g) a core restart in any clock around a due link control record: the
    // restart record goes first, and the sides keep the state of the old
    // epoch in their status for 200 ns
    case_begin("restart_around_control");
    for (index = 0; index < 4; index = index + 1)
      epoch_format[index] = 1'b1;
    control_interval <= 8'd1;
    partner_control(1'b1, 8'hff, 1'b0, 8'd0, current);
    side_status(1'b0, 2'd3, current, 8'd47, 1'b0);
    side_status(1'b1, 2'd3, current, 8'd46, 1'b0);
    accepted = 2'b11;
    for (offset = 0; offset < 16; offset = offset + 1) begin
      restarts_before = started_restarts;
      @(posedge clock);
      while (!dut.phase[0])
        @(posedge clock);
      for (step = 0; step < 16; step = step + 1) begin
        if (step == 0) begin
          left_status[2] <= !left_status[2];
          left_status_update <= 1'b1;
        end else
          left_status_update <= 1'b0;
        if (step == offset)
          restart_request <= !restart_request;
        @(posedge clock);
      end
      limit = $time + MICROSECOND;
      while (epoch == current && $time < limit)
        @(posedge clock);
      check(epoch == current + 2'd1, "restart begun");
      current = epoch;
      repeat (24) @(posedge clock);
      side_status(1'b0, 2'd1, left_status[21:20], 8'd47, 1'b0);
      side_status(1'b1, 2'd1, right_status[21:20], 8'd46, 1'b0);
      limit = $time + 4 * MICROSECOND;
      while (started_restarts == restarts_before && $time < limit)
        @(posedge clock);
      restart_completes;
      controls_before = controls_started;
      limit = $time + 3 * MICROSECOND;
      while ((controls_started == controls_before || restart_active) && $time < limit)
        @(posedge clock);
      check(restart_active === 1'b0 && controls_started > controls_before &&
            left_shown == 2'd3 && right_shown == 2'd3, "sides of the new epoch shown in state 3");
    end
    control_interval <= 8'd2;
    case_end;

    // (h) a restart that the partner requests and confirms at once, while
    // the side status still shows the old epoch
    case_begin("partner_restart_status");
    partner_restart(1'b0, current + 2'd1);
    check(epoch == current + 2'd1 && restart_active === 1'b1, "partner request taken");
    current = epoch;
    partner_restart(1'b1, current);
    check(restart_active === 1'b0, "restart confirmed by the partner");
    controls_before = controls_started;
    side_status(1'b0, 2'd3, current - 2'd1, 8'd47, 1'b1);
    limit = $time + MICROSECOND;
    while (controls_started == controls_before && $time < limit)
      @(posedge clock);
    check(controls_started > controls_before && left_shown == 2'd1 && right_shown == 2'd1,
          "sides of the old epoch shown in state 1");

    // a side that accepted a repeated restart record of the old epoch
    controls_before = controls_started;
    side_status(1'b1, 2'd2, current - 2'd1, 8'hff, 1'b1);
    limit = $time + MICROSECOND;
    while (controls_started == controls_before && $time < limit)
      @(posedge clock);
    check(controls_started > controls_before && right_shown == 2'd1,
          "state 2 of the old epoch shown as state 1");

    side_status(1'b0, 2'd1, current - 2'd1, 8'd47, 1'b0);
    side_status(1'b1, 2'd1, current - 2'd1, 8'hff, 1'b0);
    restart_completes;
    controls_before = controls_started;
    side_status(1'b0, 2'd3, current, 8'hff, 1'b1);
    limit = $time + MICROSECOND;
    while (controls_started == controls_before && $time < limit)
      @(posedge clock);
    check(controls_started > controls_before && left_shown == 2'd3 && right_shown == 2'd3,
          "sides of the current epoch shown in state 3");
    case_end;

    // (i) a tx reset with two unacknowledged records in the replay buffer, then one with the
    // buffer empty; inside each the core reads an empty buffer
    case_begin("replay_level_in_reset");
    epoch_format[current + 2'd1] = 1'b1;
    epoch_format[current + 2'd2] = 1'b1;
    headers_before = headers;
    push_record(8'h50, 1'b1);
    push_record(8'h51, 1'b1);
    limit = $time + 40 * MICROSECOND;
    while (headers < headers_before + 2 && $time < limit)
      @(posedge clock);
    repeat (4) @(posedge core_clock);
    check(headers == headers_before + 2 && replay_level == 10'd218 && replay_records == 7'd2,
          "two records of 109 words held unacknowledged");
    reset_samples = 0;
    reset_nonzero = 0;
    @(posedge clock);
    reset_n <= 1'b0;
    aligned = 1'b0;
    record_fill = 0;
    repeat (480) @(posedge clock);
    reset_n <= 1'b1;
    check(reset_samples > 150 && reset_nonzero == 0, "buffer with records reads empty in the reset");
    restarts_before = restart_records;
    limit = $time + 20 * MICROSECOND;
    while (restart_records == restarts_before && $time < limit)
      @(posedge clock);
    current = epoch;
    partner_control(1'b0, 8'hff, 1'b0, 8'd0, current);
    partner_control(1'b0, 8'hff, 1'b0, 8'd0, current);
    repeat (5 * 120) @(posedge clock);
    check(restart_active === 1'b0 && replay_level == 10'd0, "restart confirmed with the buffer empty");
    reset_samples = 0;
    reset_nonzero = 0;
    @(posedge clock);
    reset_n <= 1'b0;
    aligned = 1'b0;
    record_fill = 0;
    repeat (480) @(posedge clock);
    reset_n <= 1'b1;
    check(reset_samples > 150 && reset_nonzero == 0, "empty buffer reads empty in the reset");
    check(largest_level <= 512 && largest_records <= 5, "no occupancy above the depth");
    $display("  largest occupancy %0d words and %0d records, %0d framing and %0d crc errors",
             largest_level, largest_records, framing_errors, crc_errors);
    case_end;

    $display("return_link_rules: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(2000 * MICROSECOND);
    $display("  FAIL watchdog: simulation ran past 2 ms");
    $display("return_link_rules: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
