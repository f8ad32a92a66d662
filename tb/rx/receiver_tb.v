`timescale 1ps / 1ps
`include "count.vh"

module receiver_tb;

  localparam [47:0] IDLE_WORD = 48'h0a5a5a5a5a5a;
  localparam [47:0] TRAINING_A = 48'hffffff000000;
  localparam [47:0] TRAINING_B = 48'hfff000000000;
  localparam [47:0] JUNK_WORD = 48'h7123456789ab;

  localparam real MICROSECOND = 1.0e6;
  localparam real NOMINAL_BIT = 1.0e12 / 480.0e6;

  localparam WORD_LIMIT = 1 << 18;
  localparam RECORD_LIMIT = 4096;
  localparam STREAM_LIMIT = 32;
  localparam STREAM_DEPTH = 1024;
  localparam EXTRA_LIMIT = 16;
  localparam PENDING_LIMIT = 256;

  localparam COUNT_ACCEPTED = 0;
  localparam COUNT_CRC = 1;
  localparam COUNT_FRAMING = 2;
  localparam COUNT_SEQUENCE = 3;
  localparam COUNT_WINDOW = 4;
  localparam COUNT_NAK = 5;
  localparam COUNT_DUPLICATE = 6;
  localparam COUNT_RETRAIN = 7;
  localparam COUNT_RESTART = 8;
  localparam COUNT_FULL = 9;
  localparam COUNT_FAILURE = 10;

  // run settings
  integer seed;
  integer partner_ppm;
  integer core_ppm;
  integer jitter_ps;
  integer skew [0:11];
  integer status;
  integer index;

  initial begin
    seed = 1;
    partner_ppm = 150;
    core_ppm = -100;
    jitter_ps = 120;
    status = $value$plusargs("seed=%d", seed);
    status = $value$plusargs("partner_ppm=%d", partner_ppm);
    status = $value$plusargs("core_ppm=%d", core_ppm);
    status = $value$plusargs("jitter_ps=%d", jitter_ps);
    // static skew up to about 8 bits, so pairs differ by bits and words
    for (index = 0; index < 12; index = index + 1)
      skew[index] = {$random(seed)} % 16000;
  end

  // clocks: core 50 MHz, tx 120 MHz, partner 240 MHz forwarded
  reg core_clock = 1'b0;
  reg tx_clock = 1'b0;

  always begin : core_generator
    real next_edge, half;
    next_edge = 0.0;
    #1;
    half = 10000.0 * (1.0 - core_ppm * 1.0e-6);
    forever begin
      next_edge = next_edge + half;
      #(next_edge - $realtime) core_clock = !core_clock;
    end
  end

  always #4167 tx_clock = !tx_clock;

  // board reset and the receiver start sequence of the top level
  reg        board_reset = 1'b1;
  reg        core_reset_request = 1'b0;
  reg        rx_reset_request = 1'b0;
  reg  [2:0] start_count;
  reg        divider_reset, edge_stop, started;
  wire       core_reset, rx_reset;

  always @(posedge core_clock or posedge board_reset) begin
    if (board_reset) begin
      start_count <= 3'd0;
      divider_reset <= 1'b1;
      edge_stop <= 1'b1;
      started <= 1'b0;
    end else begin
      if (start_count != 3'd7)
        start_count <= start_count + 3'd1;
      divider_reset <= start_count < 3'd2;
      edge_stop <= start_count < 3'd4;
      started <= start_count == 3'd7;
    end
  end

  reset_synchronizer core_reset_sync (
      .clock(core_clock),
      .reset_in(board_reset || core_reset_request),
      .reset_out(core_reset)
  );

  // front end as in the top level
  reg         link_clock = 1'b0;
  reg  [11:0] link_data = 12'd0;
  wire        edge_clock, rx_clock;
  wire [47:0] gearbox_data;
  wire [11:0] delay_load, delay_move, delay_direction;
  wire        partner_loss;

  edge_clock_sync edge_sync (
      .clock_in(link_clock),
      .stop(edge_stop),
      .clock_out(edge_clock)
  );

  clock_divider divider (
      .clock_in(edge_clock),
      .reset(divider_reset),
      .clock_out(rx_clock)
  );

  reset_synchronizer rx_reset_sync (
      .clock(rx_clock),
      .reset_in(board_reset || !started || partner_loss || rx_reset_request),
      .reset_out(rx_reset)
  );

  genvar pair;
  generate
    for (pair = 0; pair < 12; pair = pair + 1) begin : gearboxes
      lvds_receive_gearbox gearbox (
          .pad(link_data[pair]),
          .edge_clock(edge_clock),
          .system_clock(rx_clock),
          .reset(divider_reset),
          .delay_load(delay_load[pair]),
          .delay_move(delay_move[pair]),
          .delay_direction(delay_direction[pair]),
          .delay_limit(),
          .data(gearbox_data[4*pair +: 4])
      );
    end
  endgenerate

  // device under test
  reg          control_ready = 1'b0;
  reg          data_ready = 1'b0;
  reg  [7:0]   window_serial = 8'd0;
  reg          window_open = 1'b0;
  reg  [1:0]   link_epoch = 2'd0;
  reg          link_restart_active = 1'b1;
  wire         fifo_flush, control_valid, data_valid;
  wire [47:0]  control_header;
  wire [1:0]   control_epoch;
  wire [143:0] data_word;
  wire [9:0]   data_level;
  wire [6:0]   control_level;
  wire         partner_loss_flag, retrain_flag, training_failure_flag;
  wire [1:0]   side_state;
  wire [7:0]   ack_sequence, nak_sequence, partner_ack_sequence, partner_nak_sequence;
  wire         nak_toggle, duplicate_toggle, partner_control_toggle, partner_nak_toggle;
  wire         partner_restart_toggle;
  wire [1:0]   partner_epoch, partner_restart_epoch;
  wire [43:0]  events_gray;

  link_receiver dut (
      .rx_clock(rx_clock),
      .rx_reset_n(!rx_reset),
      .gearbox_data(gearbox_data),
      .delay_load(delay_load),
      .delay_move(delay_move),
      .delay_direction(delay_direction),
      .core_clock(core_clock),
      .core_reset_n(!core_reset),
      .fifo_flush(fifo_flush),
      .control_valid(control_valid),
      .control_ready(control_ready),
      .control_header(control_header),
      .control_epoch(control_epoch),
      .data_valid(data_valid),
      .data_ready(data_ready),
      .data_word(data_word),
      .window_serial_gray(window_serial ^ (window_serial >> 1)),
      .window_open(window_open),
      .retrain_framing(24'h001004),
      .retrain_crc(24'h010020),
      .retrain_hunt(16'd128),
      .data_level(data_level),
      .control_level(control_level),
      .partner_loss(partner_loss),
      .partner_loss_flag(partner_loss_flag),
      .retrain_flag(retrain_flag),
      .training_failure_flag(training_failure_flag),
      .link_epoch(link_epoch),
      .link_restart_active(link_restart_active),
      .state(side_state),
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
      .events_gray(events_gray)
  );

  // test bookkeeping
  integer passed = 0;
  integer failed = 0;
  integer errors = 0;
  integer case_errors;
  reg [8*64-1:0] case_name;

  task check;
    input condition;
    input [8*96-1:0] message;
    begin
      if (!condition) begin
        errors = errors + 1;
        $display("%0t ns: FAIL %0s: %0s", $time / 1000, case_name, message);
      end
    end
  endtask

  task begin_case;
    input [8*64-1:0] name;
    begin
      case_name = name;
      case_errors = errors;
      $display("%0t ns: case %0s", $time / 1000, name);
      snapshot_counts;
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

  task wait_microseconds;
    input real count;
    begin
      #(count * MICROSECOND);
    end
  endtask

  // CRC-16/CCITT-FALSE over the six bytes of each word
  function [15:0] crc_word;
    input [15:0] crc;
    input [47:0] word;
    integer byte_index, bit_index;
    reg [15:0] value;
    begin
      value = crc;
      for (byte_index = 5; byte_index >= 0; byte_index = byte_index - 1) begin
        value = value ^ {word[8*byte_index +: 8], 8'h00};
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
          value = value[15] ? {value[14:0], 1'b0} ^ 16'h1021 : {value[14:0], 1'b0};
      end
      crc_word = value;
    end
  endfunction

  // records
  reg [47:0] words [0:WORD_LIMIT-1];
  integer    word_total = 0;
  integer    record_first [0:RECORD_LIMIT-1];
  integer    record_length [0:RECORD_LIMIT-1];
  integer    record_drop [0:RECORD_LIMIT-1];
  integer    record_total = 0;
  reg [15:0] values [0:255];

  task build_record;
    input  [47:0] header;
    input  integer count;
    output integer id;
    integer value_index, payload;
    reg [15:0] crc;
    reg [47:0] word;
    begin
      id = record_total;
      record_total = record_total + 1;
      record_first[id] = word_total;
      record_drop[id] = 0;
      payload = (count + 2) / 3;
      words[word_total] = header;
      crc = crc_word(16'hffff, header);
      word_total = word_total + 1;
      for (value_index = 0; value_index < payload * 3; value_index = value_index + 3) begin
        word = {values[value_index],
                value_index + 1 < count ? values[value_index + 1] : 16'd0,
                value_index + 2 < count ? values[value_index + 2] : 16'd0};
        words[word_total] = word;
        crc = crc_word(crc, word);
        word_total = word_total + 1;
      end
      words[word_total] = {4'he, 28'd0, crc};
      word_total = word_total + 1;
      record_length[id] = payload + 2;
    end
  endtask

  function [47:0] sequenced_header;
    input [3:0] record_type;
    input [7:0] sequence_number;
    input [7:0] serial;
    input [11:0] address;
    input [4:0] candidate;
    input first;
    input [5:0] qp;
    sequenced_header = {record_type, sequence_number, serial, address, candidate, first, qp, 4'd0};
  endfunction

  function integer value_count;
    input [47:0] header;
    begin
      case (header[47:44])
        4'h1: value_count = header[15:11] >= 5'd22 && !header[3] ? 128 : 256;
        4'h2: value_count = 6;
        4'h3: value_count = 1;
        default: value_count = 0;
      endcase
    end
  endfunction

  // partner: streams of sequenced records, one per adopted epoch
  integer stream_record [0:STREAM_LIMIT*STREAM_DEPTH-1];
  integer stream_count [0:STREAM_LIMIT-1];
  integer stream_total = 0;
  integer epoch_stream [0:3];
  integer current_stream = -1;
  integer partner_epoch_value = 0;
  integer frame_number = 0;
  integer next_serial = 8'h40;
  integer next_address = 0;

  // sender state
  integer base, send_next, sent_limit;
  integer resend_from;
  reg     resend_pending, idle_due, garbage_due;
  integer tx_record, tx_position, tx_logical;
  integer training_position;
  real    last_progress, next_restart_time, adopt_time, adopt_delay;
  reg     adopt_pending, restart_phase, partner_running, partner_training_enable, ignore_state;
  reg     seen_nak_toggle;
  integer extra_queue [0:EXTRA_LIMIT-1];
  integer extra_head, extra_tail;
  real    replay_timeout;

  // chroma format bit of the sequenced records queued next
  reg     format_422 = 1'b0;

  // injected faults
  integer corrupt_logical, corrupt_stream, skip_logical, skip_stream;
  integer reserved_logical, reserved_stream, reserved_record;
  reg     corrupt_first_of_next_stream, corrupt_next_extra, lead_with_chosen;
  integer corrupt_count;

  initial begin
    base = 0;
    send_next = 0;
    sent_limit = 0;
    resend_from = 0;
    resend_pending = 1'b0;
    idle_due = 1'b0;
    garbage_due = 1'b0;
    tx_record = -1;
    tx_position = 0;
    tx_logical = 0;
    training_position = 0;
    last_progress = 0.0;
    next_restart_time = 0.0;
    adopt_time = 0.0;
    adopt_delay = 3.0 * MICROSECOND;
    adopt_pending = 1'b1;
    restart_phase = 1'b0;
    partner_running = 1'b0;
    partner_training_enable = 1'b1;
    ignore_state = 1'b0;
    seen_nak_toggle = 1'b0;
    extra_head = 0;
    extra_tail = 0;
    replay_timeout = 20.0 * MICROSECOND;
    corrupt_logical = -1;
    corrupt_stream = -1;
    skip_logical = -1;
    skip_stream = -1;
    reserved_logical = -1;
    reserved_stream = -1;
    reserved_record = -1;
    corrupt_first_of_next_stream = 1'b0;
    corrupt_next_extra = 1'b0;
    lead_with_chosen = 1'b0;
    corrupt_count = 0;
    for (index = 0; index < 4; index = index + 1)
      epoch_stream[index] = -1;
  end

  task queue_sequenced;
    input [3:0] record_type;
    input [7:0] serial;
    input [4:0] candidate;
    input integer drop;
    integer id, logical, value_index, count;
    reg [47:0] header;
    begin
      logical = stream_count[current_stream];
      header = sequenced_header(record_type, logical[7:0], serial, next_address[11:0], candidate,
                                serial == next_serial, 6'd26);
      header[3] = format_422;
      count = value_count(header);
      for (value_index = 0; value_index < count; value_index = value_index + 1)
        values[value_index] = record_type == 4'h3 ? frame_number[15:0] :
                              ($random(seed) % 5 == 0) ? $random(seed) : $random(seed) % 4;
      build_record(header, count, id);
      record_drop[id] = drop;
      stream_record[current_stream * STREAM_DEPTH + logical] = id;
      stream_count[current_stream] = logical + 1;
    end
  endtask

  // a candidate that is sent once with a reserved header bit set and a good crc
  task queue_reserved_fault;
    input [7:0] serial;
    input [4:0] candidate;
    input [2:0] bits;
    integer id;
    begin
      queue_sequenced(4'h1, serial, candidate, 0);
      id = stream_record[current_stream * STREAM_DEPTH + stream_count[current_stream] - 1];
      build_record(words[record_first[id]] | {45'd0, bits}, value_count(words[record_first[id]]),
                   reserved_record);
      reserved_stream = current_stream;
      reserved_logical = stream_count[current_stream] - 1;
    end
  endtask

  task queue_candidates;
    input [7:0] serial;
    input integer first_candidate;
    input integer count;
    integer candidate;
    begin
      for (candidate = first_candidate; candidate < first_candidate + count; candidate = candidate + 1)
        queue_sequenced(4'h1, serial, candidate % 26, 0);
    end
  endtask

  task queue_macroblock;
    input [7:0] serial;
    begin
      queue_candidates(serial, 0, 26);
      queue_sequenced(4'h2, serial, 5'd0, 0);
    end
  endtask

  // as after a lost acknowledgement: the timer resends acknowledged records
  task replay_from;
    input integer logical;
    begin
      resend_from = logical;
      resend_pending = 1'b1;
    end
  endtask

  task queue_extra;
    input [47:0] header;
    integer id;
    begin
      build_record(header, 0, id);
      extra_queue[extra_tail % EXTRA_LIMIT] = id;
      extra_tail = extra_tail + 1;
    end
  endtask

  // a new epoch: the partner abandons its frame and starts a new stream
  task adopt_epoch;
    begin
      partner_epoch_value = link_epoch;
      stream_total = stream_total + 1;
      current_stream = stream_total - 1;
      stream_count[current_stream] = 0;
      epoch_stream[partner_epoch_value] = current_stream;
      base = 0;
      send_next = 0;
      sent_limit = 0;
      resend_pending = 1'b0;
      restart_phase = 1'b1;
      next_restart_time = $realtime;
      frame_number = frame_number + 1;
      if (lead_with_chosen) begin
        queue_sequenced(4'h2, next_serial[7:0], 5'd0, 1);
        lead_with_chosen = 1'b0;
      end
      queue_sequenced(4'h3, next_serial[7:0], 5'd0, 0);
      if (corrupt_first_of_next_stream) begin
        corrupt_stream = current_stream;
        corrupt_logical = stream_count[current_stream] - 1;
        corrupt_first_of_next_stream = 1'b0;
      end
    end
  endtask

  // partner reaction to the receiver, seen once per word
  task observe;
    integer offset, span;
    begin
      if (!adopt_pending && link_epoch != partner_epoch_value) begin
        adopt_pending = 1'b1;
        adopt_time = $realtime + adopt_delay;
      end
      if (adopt_pending && $realtime >= adopt_time) begin
        adopt_pending = 1'b0;
        adopt_epoch;
      end
      if (side_state >= 2'd2)
        restart_phase = 1'b0;

      if (current_stream >= 0 && side_state >= 2'd2 && !restart_phase) begin
        span = sent_limit - base;
        offset = (ack_sequence + 1 - base) & 255;
        if (offset != 0 && offset <= span) begin
          base = base + offset;
          last_progress = $realtime;
        end
        if (nak_toggle != seen_nak_toggle) begin
          seen_nak_toggle = nak_toggle;
          offset = (nak_sequence - base) & 255;
          if (offset < sent_limit - base) begin
            resend_from = base + offset;
            resend_pending = 1'b1;
          end
        end
        if (sent_limit > base && $realtime - last_progress > replay_timeout) begin
          resend_from = base;
          resend_pending = 1'b1;
          last_progress = $realtime;
        end
      end else begin
        seen_nak_toggle = nak_toggle;
        last_progress = $realtime;
      end
    end
  endtask

  task produce_word;
    output [47:0] word;
    integer id, logical;
    begin
      observe;
      if (tx_record >= 0) begin
        word = words[record_first[tx_record] + tx_position];
        if (tx_logical >= 0 && current_stream == corrupt_stream && tx_logical == corrupt_logical &&
            tx_position == record_length[tx_record] - 2) begin
          word[3] = !word[3];
          corrupt_stream = -1;
          corrupt_count = corrupt_count + 1;
        end
        tx_position = tx_position + 1;
        if (tx_position == record_length[tx_record])
          tx_record = -1;
      end else if (training_position != 0 || side_state == 2'd0 && partner_training_enable) begin
        word = training_position == 0 ? TRAINING_B : TRAINING_A;
        training_position = (training_position + 1) % 16;
      end else if (garbage_due) begin
        word = JUNK_WORD;
        garbage_due = 1'b0;
        idle_due = 1'b1;
      end else if (idle_due) begin
        word = IDLE_WORD;
        idle_due = 1'b0;
      end else if (extra_head != extra_tail) begin
        tx_record = extra_queue[extra_head % EXTRA_LIMIT];
        extra_head = extra_head + 1;
        tx_logical = -1;
        word = words[record_first[tx_record]];
        if (corrupt_next_extra) begin
          word[40] = !word[40];
          corrupt_next_extra = 1'b0;
          corrupt_count = corrupt_count + 1;
        end
        tx_position = 1;
      end else if (restart_phase && side_state == 2'd1 && $realtime >= next_restart_time) begin
        next_restart_time = $realtime + 2.0 * MICROSECOND;
        build_record({4'h5, 17'd0, partner_epoch_value[1:0], 25'd0}, 0, id);
        tx_record = id;
        tx_logical = -1;
        word = words[record_first[id]];
        tx_position = 1;
      end else if (resend_pending) begin
        resend_pending = 1'b0;
        send_next = resend_from;
        word = IDLE_WORD;
      end else if (current_stream >= 0 && (ignore_state || side_state >= 2'd2 && !restart_phase) &&
                   send_next < stream_count[current_stream] && send_next - base < 64) begin
        logical = send_next;
        send_next = send_next + 1;
        if (send_next > sent_limit)
          sent_limit = send_next;
        if (current_stream == skip_stream && logical == skip_logical) begin
          skip_stream = -1;
          word = IDLE_WORD;
        end else begin
          tx_record = stream_record[current_stream * STREAM_DEPTH + logical];
          if (current_stream == reserved_stream && logical == reserved_logical) begin
            tx_record = reserved_record;
            reserved_stream = -1;
            corrupt_count = corrupt_count + 1;
          end
          tx_logical = logical;
          word = words[record_first[tx_record]];
          tx_position = 1;
        end
      end else begin
        word = IDLE_WORD;
      end
    end
  endtask

  // serializer: pair p sends bits 36+p, 24+p, 12+p and p of each word
  reg  [11:0] ideal = 12'd0;
  real        bit_period;
  reg  [47:0] word_shift;

  always begin : serializer
    real start_time;
    integer bit_index, lane;
    link_clock = 1'b0;
    ideal = 12'd0;
    wait (partner_running === 1'b1);
    bit_period = NOMINAL_BIT / (1.0 + partner_ppm * 1.0e-6);
    start_time = $realtime;
    bit_index = 0;
    while (partner_running) begin
      if (start_time + bit_index * bit_period > $realtime)
        #(start_time + bit_index * bit_period - $realtime);
      if (bit_index % 4 == 0)
        produce_word(word_shift);
      link_clock = bit_index % 2 == 0;
      for (lane = 0; lane < 12; lane = lane + 1)
        ideal[lane] = word_shift[36 - 12 * (bit_index % 4) + lane];
      bit_index = bit_index + 1;
    end
  end

  // each pair lands with its own static skew and a little jitter
  integer jitter_seed = 99;

  function integer lane_delay;
    input integer pair_index;
    begin
      lane_delay = skew[pair_index] + 2000;
      if (jitter_ps > 0)
        lane_delay = lane_delay + ($random(jitter_seed) % jitter_ps);
    end
  endfunction

  generate
    for (pair = 0; pair < 12; pair = pair + 1) begin : lanes
      always @(ideal[pair])
        link_data[pair] <= #(lane_delay(pair)) ideal[pair];
    end
  endgenerate

  // return link: epoch and restart level in the tx domain
  reg restart_cause = 1'b0;
  reg seen_restart_toggle, seen_control_toggle, status_primed;

  always @(posedge tx_clock) begin
    if (rx_reset) begin
      status_primed <= 1'b0;
    end else begin
      status_primed <= 1'b1;
      seen_restart_toggle <= partner_restart_toggle;
      seen_control_toggle <= partner_control_toggle;
    end
    if (restart_cause) begin
      restart_cause <= 1'b0;
      if (!link_restart_active)
        link_epoch <= link_epoch + 2'd1;
      link_restart_active <= 1'b1;
    end else if (status_primed && !rx_reset && link_restart_active &&
                 (partner_restart_toggle != seen_restart_toggle && partner_restart_epoch == link_epoch ||
                  partner_control_toggle != seen_control_toggle && partner_epoch == link_epoch)) begin
      link_restart_active <= 1'b0;
    end
  end

  task link_restart;
    begin
      @(negedge tx_clock) restart_cause = 1'b1;
      @(negedge tx_clock);
    end
  endtask

  // resets of the rx and core domains restart the link
  always @(posedge rx_reset) if (!board_reset) restart_cause = 1'b1;
  always @(posedge core_reset) if (!board_reset) restart_cause = 1'b1;

  // event counts from the rx Gray codes
  integer counts [0:10];
  integer count_base [0:10];
  reg [43:0] previous_codes = 44'd0;

  function [3:0] gray_binary;
    input [3:0] code;
    gray_binary = {code[3], ^code[3:2], ^code[3:1], ^code[3:0]};
  endfunction

  initial
    for (index = 0; index < 11; index = index + 1)
      counts[index] = 0;

  always @(posedge rx_clock or posedge dut.core_reset_rx) begin : event_counting
    integer counter;
    if (dut.core_reset_rx) begin
      previous_codes <= 44'd0;
    end else begin
      for (counter = 0; counter < 11; counter = counter + 1)
        counts[counter] = counts[counter] +
                          ((gray_binary(events_gray[4*counter +: 4]) -
                            gray_binary(previous_codes[4*counter +: 4])) & 15);
      previous_codes <= events_gray;
    end
  end

  task snapshot_counts;
    integer counter;
    begin
      for (counter = 0; counter < 11; counter = counter + 1)
        count_base[counter] = counts[counter];
    end
  endtask

  function integer counted;
    input integer counter;
    counted = counts[counter] - count_base[counter];
  endfunction

  // core reader and scoreboard
  integer reader_stall = 30;
  reg     reader_enable = 1'b0;
  integer delivered [0:STREAM_LIMIT-1];
  integer stream_next [0:STREAM_LIMIT-1];
  integer pending_record [0:PENDING_LIMIT-1];
  integer pending_left [0:PENDING_LIMIT-1];
  integer pending_entry [0:PENDING_LIMIT-1];
  integer pending_head = 0;
  integer pending_tail = 0;
  integer head_taken = 0;
  integer data_words_read = 0;
  integer reader_mismatches = 0;

  initial
    for (index = 0; index < STREAM_LIMIT; index = index + 1) begin
      delivered[index] = 0;
      stream_next[index] = 0;
    end

  function integer entry_count;
    input integer id;
    entry_count = (record_length[id] - 2 + 2) / 3;
  endfunction

  function [143:0] expected_entry;
    input integer id;
    input integer entry;
    integer first, payload, slot;
    begin
      first = record_first[id] + 1;
      payload = record_length[id] - 2;
      expected_entry = 144'd0;
      for (slot = 0; slot < 3; slot = slot + 1)
        if (3 * entry + slot < payload)
          expected_entry[96 - 48 * slot +: 48] = words[first + 3 * entry + slot];
    end
  endfunction

  // the head entry that the reader sees now, by epoch and expected order
  function integer head_record;
    input [1:0] epoch;
    input [7:0] sequence_number;
    integer stream, logical, id;
    begin
      head_record = -1;
      stream = epoch_stream[epoch];
      if (stream >= 0) begin
        logical = stream_next[stream];
        id = stream_record[stream * STREAM_DEPTH + logical];
        while (logical < stream_count[stream] && record_drop[id]) begin
          logical = logical + 1;
          id = stream_record[stream * STREAM_DEPTH + logical];
        end
        if (logical < stream_count[stream] && logical[7:0] == sequence_number)
          head_record = id;
      end
    end
  endfunction

  always @(posedge core_clock) begin : reader
    integer id, stream, logical;
    if (core_reset || fifo_flush) begin
      pending_head = pending_tail;
      head_taken = 0;
    end else begin
      if (data_valid && data_ready) begin
        data_words_read = data_words_read + 1;
        if (pending_head != pending_tail) begin
          id = pending_record[pending_head % PENDING_LIMIT];
          if (data_word !== expected_entry(id, pending_entry[pending_head % PENDING_LIMIT])) begin
            reader_mismatches = reader_mismatches + 1;
            check(0, "data word differs from the record");
          end
          pending_entry[pending_head % PENDING_LIMIT] = pending_entry[pending_head % PENDING_LIMIT] + 1;
          pending_left[pending_head % PENDING_LIMIT] = pending_left[pending_head % PENDING_LIMIT] - 1;
          if (pending_left[pending_head % PENDING_LIMIT] == 0)
            pending_head = pending_head + 1;
        end else if (control_valid) begin
          id = head_record(control_epoch, control_header[43:36]);
          if (id < 0 || head_taken >= entry_count(id) ||
              data_word !== expected_entry(id, head_taken)) begin
            reader_mismatches = reader_mismatches + 1;
            check(0, "data word read ahead of its control entry differs");
          end
          head_taken = head_taken + 1;
        end else begin
          reader_mismatches = reader_mismatches + 1;
          check(0, "data word without a control entry");
        end
      end

      if (control_valid && control_ready) begin
        stream = epoch_stream[control_epoch];
        id = head_record(control_epoch, control_header[43:36]);
        if (id < 0 || control_header !== words[record_first[id]]) begin
          reader_mismatches = reader_mismatches + 1;
          $display("%0t ns: control entry %012x epoch %0d not expected", $time / 1000,
                   control_header, control_epoch);
          check(0, "control entry out of order or unknown");
        end else begin
          logical = stream_next[stream];
          while (record_drop[stream_record[stream * STREAM_DEPTH + logical]])
            logical = logical + 1;
          stream_next[stream] = logical + 1;
          delivered[stream] = delivered[stream] + 1;
          if (entry_count(id) > head_taken) begin
            pending_record[pending_tail % PENDING_LIMIT] = id;
            pending_entry[pending_tail % PENDING_LIMIT] = head_taken;
            pending_left[pending_tail % PENDING_LIMIT] = entry_count(id) - head_taken;
            pending_tail = pending_tail + 1;
          end
        end
        head_taken = 0;
      end
    end

    control_ready <= reader_enable && ({$random(seed)} % 100 >= reader_stall);
    data_ready <= reader_enable && ({$random(seed)} % 100 >= reader_stall);
  end

  // fifo write side seen from the testbench
  // A commit or rollback reaches the fifo a clock after the decision, which
  // is the first payload clock of a record that follows directly. Both cases
  // are counted, and the occupancy of each fifo is checked against its size.
  integer commit_beside_record = 0;
  integer rollback_beside_record = 0;
  reg     overflow_seen = 1'b0;
  wire [6:0] control_occupancy = dut.fifo.control_write - dut.fifo.control_read;
  wire [9:0] data_occupancy = dut.fifo.write_speculative - dut.fifo.data_read;

  always @(posedge rx_clock) begin
    if (dut.fifo.commit && dut.framer.first_payload)
      commit_beside_record = commit_beside_record + 1;
    if (dut.fifo.rollback && dut.framer.first_payload)
      rollback_beside_record = rollback_beside_record + 1;
    if (!fifo_flush && (control_occupancy > 7'd64 || data_occupancy > 10'd512))
      overflow_seen = 1'b1;
  end

  // control port seen from the core
  // A taken head with a further entry visible behind it must be followed
  // by that entry in the next clock.
  integer control_pops_behind = 0;
  integer control_bubbles = 0;
  reg     control_follow = 1'b0;

  always @(posedge core_clock) begin
    if (core_reset || fifo_flush) begin
      control_follow <= 1'b0;
    end else begin
      if (control_follow && !control_valid)
        control_bubbles = control_bubbles + 1;
      if (control_valid && control_ready && control_level >= 7'd2)
        control_pops_behind = control_pops_behind + 1;
      control_follow <= control_valid && control_ready && control_level >= 7'd2;
    end
  end

  // waits
  task wait_state;
    input [1:0] wanted;
    input real limit;
    real deadline;
    begin
      deadline = $realtime + limit * MICROSECOND;
      while (side_state != wanted && $realtime < deadline)
        #(10000);
      check(side_state == wanted, "side did not reach the expected state");
    end
  endtask

  task wait_delivered;
    input integer stream;
    input integer count;
    input real limit;
    real deadline;
    begin
      deadline = $realtime + limit * MICROSECOND;
      while (delivered[stream] < count && $realtime < deadline)
        #(20000);
      if (delivered[stream] != count)
        $display("%0t ns: stream %0d delivered %0d of %0d", $time / 1000, stream,
                 delivered[stream], count);
      check(delivered[stream] == count, "records delivered differ from records sent");
    end
  endtask

  function integer expected_deliveries;
    input integer stream;
    integer logical;
    begin
      expected_deliveries = 0;
      for (logical = 0; logical < stream_count[stream]; logical = logical + 1)
        if (!record_drop[stream_record[stream * STREAM_DEPTH + logical]])
          expected_deliveries = expected_deliveries + 1;
    end
  endfunction

  task drain;
    input real limit;
    real deadline;
    begin
      wait_delivered(current_stream, expected_deliveries(current_stream), limit);
      deadline = $realtime + 40.0 * MICROSECOND;
      while ((pending_head != pending_tail || control_valid || data_valid) && $realtime < deadline)
        #(20000);
      #(200000);
      if (pending_head != pending_tail || control_valid || data_valid)
        $display("%0t ns: pending %0d, control %b level %0d, data %b level %0d, limit %0d read %0d",
                 $time / 1000, pending_tail - pending_head, control_valid, control_level, data_valid,
                 data_level, dut.fifo.data_limit, dut.fifo.data_read);
      check(pending_head == pending_tail, "data words missing at the end of a record");
      check(!control_valid && !data_valid, "entries left in the fifos");
      check(control_level == 7'd0 && data_level == 10'd0, "fifo levels not zero when drained");
    end
  endtask

  task open_window;
    input [7:0] serial;
    begin
      @(posedge core_clock);
      while (window_serial != serial) begin
        window_serial <= window_serial + 8'd1;
        @(posedge core_clock);
      end
      window_open <= 1'b1;
    end
  endtask

  integer tap_value [0:11];

  generate
    for (pair = 0; pair < 12; pair = pair + 1) begin : taps
      always @(gearboxes[pair].gearbox.tap)
        tap_value[pair] = gearboxes[pair].gearbox.tap;
    end
  endgenerate

  // eye margin of a pair at its chosen tap
  function integer eye_margin;
    input integer pair_index;
    input integer tap;
    integer phase, unit;
    begin
      unit = 2083;
      phase = (skew[pair_index] + 2000 + 25 * tap) % unit;
      eye_margin = phase < unit - phase ? phase : unit - phase;
    end
  endfunction

  // reference records from the model
  reg [63:0] vector_fields [0:`VECTOR_RECORDS-1];
  reg [15:0] vector_values [0:`VECTOR_VALUES-1];
  reg [47:0] vector_words [0:`VECTOR_WORDS-1];

  task compare_vectors;
    integer record, value_base, word_base, count, id, position;
    reg [63:0] fields;
    reg [47:0] header;
    begin
      $readmemh({`INPUTS, "/fields.hex"}, vector_fields);
      $readmemh({`INPUTS, "/values.hex"}, vector_values);
      $readmemh({`INPUTS, "/words.hex"}, vector_words);
      value_base = 0;
      word_base = 0;
      for (record = 0; record < `VECTOR_RECORDS; record = record + 1) begin
        fields = vector_fields[record];
        count = fields[19:11];
        case (fields[63:60])
          4'h4: header = {4'h4, fields[59:52], fields[8], fields[7:0], fields[10:9], 25'd0};
          4'h5: header = {4'h5, 17'd0, fields[10:9], 25'd0};
          default: header = sequenced_header(fields[63:60], fields[59:52], fields[51:44],
                                             fields[43:32], fields[31:27], fields[26], fields[25:20]);
        endcase
        for (position = 0; position < count; position = position + 1)
          values[position] = vector_values[value_base + position];
        build_record(header, count, id);
        for (position = 0; position < record_length[id]; position = position + 1)
          check(words[record_first[id] + position] === vector_words[word_base + position],
                "testbench record differs from the model");
        value_base = value_base + count;
        word_base = word_base + record_length[id];
      end
    end
  endtask

  // cases
  integer stream_before, toggle_before, nak_count, delivered_before, failures_before;
  integer beside_before, pops_before, bubbles_before;
  reg     flag_seen_loss, flag_seen_retrain, saw_valid_during_reset, saw_access;
  real    time_mark, loss_time;
  reg [7:0] expected_before;

  always @(posedge core_clock) begin
    if (partner_loss_flag)
      flag_seen_loss <= 1'b1;
    if (retrain_flag)
      flag_seen_retrain <= 1'b1;
  end

  initial begin
    flag_seen_loss = 1'b0;
    flag_seen_retrain = 1'b0;
    saw_valid_during_reset = 1'b0;
    if ($test$plusargs("dump")) begin
      $dumpfile({`INPUTS, "/../receiver_tb.vcd"});
      $dumpvars(0, receiver_tb);
    end

    begin_case("generator matches the model record packers");
    compare_vectors;
    end_case;

    // power up: partner running, core and side out of reset
    #(100000);
    board_reset = 1'b0;
    partner_running = 1'b1;
    reader_enable = 1'b1;

    begin_case("no unknown output after reset");
    #(3000000);
    check(^{control_valid, data_valid, fifo_flush, data_level, control_level, partner_loss,
            partner_loss_flag, retrain_flag, training_failure_flag, side_state, ack_sequence,
            nak_toggle, nak_sequence, duplicate_toggle, partner_ack_sequence, partner_control_toggle,
            partner_epoch, partner_nak_toggle, partner_nak_sequence, partner_restart_toggle,
            partner_restart_epoch, events_gray, delay_load, delay_move, delay_direction} !== 1'bx,
          "unknown value on an output");
    end_case;

    begin_case("training from random skew");
    time_mark = $realtime;
    wait_state(2'd1, 300.0);
    $display("%0t ns: trained in %0.1f us", $time / 1000, ($realtime - time_mark) / MICROSECOND);
    for (index = 0; index < 12; index = index + 1) begin
      $display("    pair %0d skew %0d ps tap %0d margin %0d ps", index, skew[index],
               tap_value[index], eye_margin(index, tap_value[index]));
      check(eye_margin(index, tap_value[index]) >= 700, "pair delay not near the middle of its eye");
    end
    check(counted(COUNT_FAILURE) == 0, "training failed on a clean link");
    wait_state(2'd3, 40.0);
    drain(20.0);
    end_case;

    begin_case("restart handshake, records before the frame start dropped");
    lead_with_chosen = 1'b1;
    link_restart;
    wait_state(2'd1, 5.0);
    wait_state(2'd2, 40.0);
    wait_state(2'd3, 40.0);
    check(counted(COUNT_RESTART) == 1, "restart record not counted once");
    check(record_drop[stream_record[current_stream * STREAM_DEPTH]] == 1, "lead record not marked");
    open_window(next_serial[7:0]);
    drain(40.0);
    check(ack_sequence == 8'd1, "lead record and frame start not acknowledged");
    check(counted(COUNT_ACCEPTED) == 2, "accepted count differs");
    check(!link_restart_active, "restart not confirmed");
    end_case;

    begin_case("clean records");
    queue_macroblock(next_serial[7:0]);
    next_serial = next_serial + 1;
    queue_candidates(next_serial[7:0], 20, 6);
    open_window(next_serial[7:0]);
    drain(100.0);
    check(counted(COUNT_ACCEPTED) == 33, "accepted count differs");
    check(counted(COUNT_CRC) + counted(COUNT_FRAMING) + counted(COUNT_SEQUENCE) +
          counted(COUNT_NAK) == 0, "errors on a clean link");
    end_case;

    begin_case("both chroma formats, each record framed by its own bit");
    format_422 = 1'b1;
    queue_candidates(next_serial[7:0], 20, 6);
    queue_sequenced(4'h2, next_serial[7:0], 5'd0, 0);
    format_422 = 1'b0;
    queue_candidates(next_serial[7:0], 22, 4);
    format_422 = 1'b1;
    queue_candidates(next_serial[7:0], 24, 2);
    format_422 = 1'b0;
    queue_candidates(next_serial[7:0], 25, 1);
    drain(100.0);
    check(counted(COUNT_ACCEPTED) == 14, "accepted count differs");
    check(counted(COUNT_CRC) + counted(COUNT_FRAMING) + counted(COUNT_SEQUENCE) +
          counted(COUNT_NAK) == 0, "errors on a clean link");
    end_case;

    begin_case("reserved header bits of sequenced and control records");
    queue_reserved_fault(next_serial[7:0], 5'd23, 3'b001);
    queue_candidates(next_serial[7:0], 24, 2);
    drain(60.0);
    check(counted(COUNT_FRAMING) == 1, "reserved bit 0 not a framing error");
    check(counted(COUNT_CRC) == 0, "reserved bit counted as a crc error");
    check(counted(COUNT_NAK) == 1, "not exactly one nak for the reserved bit");
    check(counted(COUNT_ACCEPTED) == 3, "accepted count differs after the resend");
    format_422 = 1'b1;
    queue_reserved_fault(next_serial[7:0], 5'd22, 3'b100);
    format_422 = 1'b0;
    drain(60.0);
    check(counted(COUNT_FRAMING) == 2, "reserved bit 2 of a 4:2:2 record not a framing error");
    check(counted(COUNT_ACCEPTED) == 4, "4:2:2 record not accepted after the resend");
    toggle_before = partner_control_toggle;
    queue_extra({4'h4, 8'h21, 1'b0, 8'h00, link_epoch, 25'h8});
    #(1000000);
    check(partner_control_toggle == toggle_before, "link control record with bit 3 set passed");
    check(counted(COUNT_FRAMING) == 3, "bit 3 of a link control record not a framing error");
    queue_candidates(next_serial[7:0], 0, 2);
    drain(40.0);
    end_case;

    begin_case("crc error and its resend");
    // committed records wait unread in the fifo while the bad one arrives
    reader_enable = 1'b0;
    corrupt_stream = current_stream;
    corrupt_logical = stream_count[current_stream] + 2;
    queue_candidates(next_serial[7:0], 0, 8);
    #(3000000);
    check(control_level >= 7'd2, "no committed record waiting in the fifo");
    reader_enable = 1'b1;
    drain(60.0);
    check(counted(COUNT_CRC) == 1, "crc error not counted once");
    check(counted(COUNT_NAK) == 1, "not exactly one nak");
    check(nak_sequence == corrupt_logical[7:0], "nak does not name the corrupt record");
    // the last record of a burst, so the resend follows it directly
    corrupt_stream = current_stream;
    corrupt_logical = stream_count[current_stream] + 2;
    queue_candidates(next_serial[7:0], 8, 3);
    drain(60.0);
    check(counted(COUNT_CRC) == 2, "second crc error not counted");
    check(nak_sequence == corrupt_logical[7:0], "nak does not name the last record");
    end_case;

    begin_case("sequence gap");
    skip_stream = current_stream;
    skip_logical = stream_count[current_stream] + 1;
    queue_candidates(next_serial[7:0], 8, 6);
    drain(60.0);
    check(counted(COUNT_SEQUENCE) >= 1, "sequence error not counted");
    check(counted(COUNT_NAK) == 1, "not exactly one nak");
    check(nak_sequence == skip_logical[7:0], "nak does not name the missing record");
    end_case;

    begin_case("duplicates dropped");
    toggle_before = duplicate_toggle;
    replay_from(stream_count[current_stream] - 3);
    #(3000000);
    queue_candidates(next_serial[7:0], 14, 2);
    drain(40.0);
    check(counted(COUNT_DUPLICATE) == 3, "three duplicates not counted");
    check(counted(COUNT_NAK) == 0, "duplicate raised a nak");
    check(counted(COUNT_ACCEPTED) == 2, "accepted count differs");
    check(duplicate_toggle == toggle_before ^ 1'b1, "duplicate toggle did not flip three times");
    end_case;

    begin_case("record beyond the slot window");
    next_serial = next_serial + 1;
    queue_candidates(next_serial[7:0], 0, 3);
    #(8000000);
    check(counted(COUNT_WINDOW) >= 2, "resend beyond the window not rejected again");
    check(counted(COUNT_NAK) == 1, "rejection while a nak is pending nakked again");
    check(counted(COUNT_ACCEPTED) == 0, "record beyond the window accepted");
    // the replay timer brings the records back once the slot exists
    open_window(next_serial[7:0]);
    drain(60.0);
    check(counted(COUNT_NAK) == 1, "more than one nak for the window");
    end_case;

    begin_case("fifo full with a slow core reader");
    reader_enable = 1'b0;
    queue_candidates(next_serial[7:0], 0, 20);
    #(30000000);
    check(counted(COUNT_FULL) >= 1, "fifo-full rejection not counted");
    check(control_level == 7'd17 && data_level == 10'd493, "fifo not filled to 17 records");
    reader_enable = 1'b1;
    drain(150.0);
    end_case;

    begin_case("control fifo full with back-to-back short records");
    reader_enable = 1'b0;
    beside_before = commit_beside_record;
    for (index = 0; index < 70; index = index + 1)
      queue_sequenced(4'h2, next_serial[7:0], 5'd0, 0);
    #(20000000);
    $display("%0t ns: control level %0d, data level %0d", $time / 1000, control_level, data_level);
    check(counted(COUNT_FULL) >= 1, "control fifo full rejection not counted");
    check(counted(COUNT_NAK) == 1, "not exactly one nak for the full fifo");
    check(control_level >= 7'd63 && control_level <= 7'd64, "control fifo not filled to 63 or 64");
    check(control_valid && !control_ready, "head entry not presented without a request");
    check(!overflow_seen, "a fifo held more entries than it has");
    check(commit_beside_record > beside_before,
          "no commit in the first payload clock of the next record");
    pops_before = control_pops_behind;
    bubbles_before = control_bubbles;
    reader_enable = 1'b1;
    drain(150.0);
    $display("%0t ns: %0d entries taken with another behind, %0d followed by an empty head",
             $time / 1000, control_pops_behind - pops_before, control_bubbles - bubbles_before);
    check(control_pops_behind - pops_before >= 30, "too few entries taken back to back");
    check(control_bubbles == bubbles_before, "control entry not presented in the clock after a take");
    end_case;

    begin_case("rollback directly followed by the next record");
    beside_before = rollback_beside_record;
    replay_from(stream_count[current_stream] - 2);
    queue_sequenced(4'h3, next_serial[7:0], 5'd0, 0);
    queue_candidates(next_serial[7:0], 0, 2);
    queue_sequenced(4'h2, next_serial[7:0], 5'd0, 0);
    drain(60.0);
    check(counted(COUNT_DUPLICATE) == 2, "two duplicates not counted");
    check(counted(COUNT_ACCEPTED) == 4, "accepted count differs");
    check(counted(COUNT_NAK) == 0, "duplicate raised a nak");
    check(rollback_beside_record > beside_before,
          "no rollback in the first payload clock of the next record");
    check(!overflow_seen, "a fifo held more entries than it has");
    end_case;

    begin_case("link control and restart records to the return link");
    toggle_before = partner_control_toggle;
    nak_count = partner_nak_toggle;
    queue_extra({4'h4, 8'h12, 1'b1, 8'h13, link_epoch, 25'd0});
    #(1000000);
    check(partner_control_toggle != toggle_before, "control toggle did not flip");
    check(partner_nak_toggle != nak_count, "nak toggle did not flip");
    check(partner_ack_sequence == 8'h12 && partner_nak_sequence == 8'h13 &&
          partner_epoch == link_epoch, "control fields not passed");
    nak_count = partner_nak_toggle;
    queue_extra({4'h4, 8'h20, 1'b0, 8'h00, link_epoch, 25'd0});
    #(1000000);
    check(partner_nak_toggle == nak_count && partner_ack_sequence == 8'h20,
          "control record without nak handled wrongly");
    toggle_before = partner_control_toggle;
    corrupt_next_extra = 1'b1;
    queue_extra({4'h4, 8'h30, 1'b0, 8'h00, link_epoch, 25'd0});
    #(1000000);
    check(partner_control_toggle == toggle_before, "corrupt control record passed");
    check(counted(COUNT_CRC) == 1, "corrupt control record not counted");
    toggle_before = partner_restart_toggle;
    queue_extra({4'h5, 17'd0, link_epoch + 2'd2, 25'd0});
    #(1000000);
    check(partner_restart_toggle != toggle_before && partner_restart_epoch == link_epoch + 2'd2,
          "restart record not passed");
    check(side_state == 2'd3, "restart record of another epoch changed the state");
    queue_candidates(next_serial[7:0], 20, 2);
    drain(40.0);
    end_case;

    begin_case("frame start marker corrupted and replayed");
    corrupt_first_of_next_stream = 1'b1;
    next_serial = next_serial + 1;
    stream_before = current_stream;
    link_restart;
    wait_state(2'd1, 10.0);
    wait_state(2'd2, 40.0);
    wait (current_stream != stream_before);
    queue_candidates(next_serial[7:0], 0, 4);
    open_window(next_serial[7:0]);
    wait_state(2'd3, 80.0);
    drain(80.0);
    check(counted(COUNT_CRC) == 1, "corrupt frame start not counted");
    check(counted(COUNT_NAK) == 1, "more than one nak before the resend");
    check(counted(COUNT_SEQUENCE) >= 1, "candidates after the corrupt marker not rejected");
    end_case;

    begin_case("retrain after repeated framing errors");
    queue_candidates(next_serial[7:0], 4, 4);
    #(5000000);
    expected_before = ack_sequence;
    for (index = 0; index < 4; index = index + 1) begin
      garbage_due = 1'b1;
      #(1000000);
    end
    check(counted(COUNT_RETRAIN) == 1, "retrain not counted");
    wait_state(2'd0, 5.0);
    toggle_before = nak_toggle;
    expected_before = ack_sequence + 8'd1;
    queue_candidates(next_serial[7:0], 8, 4);
    wait_state(2'd3, 300.0);
    #(100000);
    check(nak_toggle != toggle_before && nak_sequence == expected_before,
          "no nak of the expected record after retraining");
    drain(100.0);
    check(counted(COUNT_RESTART) == 0, "retrain restarted the link");
    check(flag_seen_retrain, "retrain flag not raised");
    end_case;

    begin_case("partner reload and retraining");
    queue_candidates(next_serial[7:0], 12, 10);
    #(10000000);
    partner_running = 1'b0;
    time_mark = $realtime;
    #(2000000);
    check(partner_loss && flag_seen_loss, "partner loss not detected");
    check(rx_reset && fifo_flush, "side not held in reset during the loss");
    adopt_pending = 1'b1;
    adopt_time = $realtime + 20.0 * MICROSECOND;
    training_position = 0;
    tx_record = -1;
    partner_running = 1'b1;
    time_mark = $realtime;
    wait (!partner_loss);
    $display("%0t ns: clock qualified after %0.1f us", $time / 1000,
             ($realtime - time_mark) / MICROSECOND);
    check($realtime - time_mark >= 9.0 * MICROSECOND && $realtime - time_mark <= 12.0 * MICROSECOND,
          "clock qualification not about 10 us");
    wait_state(2'd3, 400.0);
    $display("%0t ns: side running %0.1f us after clock return", $time / 1000,
             ($realtime - time_mark) / MICROSECOND);
    check($realtime - time_mark < 1000.0 * MICROSECOND, "not running within 1 ms");
    next_serial = next_serial + 1;
    queue_candidates(next_serial[7:0], 0, 5);
    open_window(next_serial[7:0]);
    drain(100.0);
    end_case;

    begin_case("rx reset alone in mid-traffic");
    queue_candidates(next_serial[7:0], 5, 20);
    #(6000000);
    stream_before = current_stream;
    delivered_before = counted(COUNT_ACCEPTED);
    // the partner keeps sending records through the reset and after it
    partner_training_enable = 1'b0;
    ignore_state = 1'b1;
    adopt_delay = 10.0 * MICROSECOND;
    replay_from(base);
    rx_reset_request = 1'b1;
    #(4000000);
    check(fifo_flush && !control_valid && !data_valid, "fifo port not idle during the rx reset");
    @(negedge rx_clock) rx_reset_request = 1'b0;
    @(negedge rx_reset);
    @(posedge rx_clock);
    check(tx_record >= 0, "no record on the link in the first clock after the rx reset");
    @(negedge fifo_flush);
    @(posedge core_clock);
    check(!control_valid && !data_valid && control_level == 0 && data_level == 0,
          "stale entries visible in the first clock after the flush");
    #(2000000);
    check(side_state == 2'd0 && !control_valid, "records taken before the side trained");
    check(counted(COUNT_ACCEPTED) == delivered_before, "records accepted while training");
    partner_training_enable = 1'b1;
    ignore_state = 1'b0;
    adopt_delay = 3.0 * MICROSECOND;
    wait (current_stream != stream_before);
    next_serial = next_serial + 1;
    queue_candidates(next_serial[7:0], 0, 4);
    open_window(next_serial[7:0]);
    wait_state(2'd3, 300.0);
    drain(100.0);
    end_case;

    begin_case("core reset alone in mid-traffic");
    queue_candidates(next_serial[7:0], 4, 12);
    #(6000000);
    stream_before = current_stream;
    core_reset_request = 1'b1;
    #(200000);
    expected_before = ack_sequence;
    #(1800000);
    check(side_state == 2'd1, "side not in state 1 during the core reset");
    check(ack_sequence == expected_before, "records acknowledged during the core reset");
    check(dut.trained, "core reset disturbed the training");
    @(negedge core_clock) core_reset_request = 1'b0;
    window_open = 1'b0;
    window_serial = 8'd0;
    @(negedge core_reset);
    @(posedge core_clock);
    check(!control_valid && !data_valid, "entries visible in the first clock after the core reset");
    wait (current_stream != stream_before);
    next_serial = next_serial + 1;
    queue_candidates(next_serial[7:0], 0, 4);
    open_window(next_serial[7:0]);
    wait_state(2'd3, 100.0);
    drain(100.0);
    check(dut.trained, "side retrained after a core reset");
    end_case;

    begin_case("training failure on a closed eye");
    jitter_ps = 1100;
    for (index = 0; index < 4; index = index + 1) begin
      garbage_due = 1'b1;
      #(1000000);
    end
    wait_state(2'd0, 5.0);
    time_mark = $realtime + 200.0 * MICROSECOND;
    while (counted(COUNT_FAILURE) == 0 && $realtime < time_mark)
      #(100000);
    check(counted(COUNT_FAILURE) >= 1, "closed eye did not fail the training");
    check(side_state == 2'd0, "side left training with a closed eye");
    jitter_ps = 120;
    queue_candidates(next_serial[7:0], 16, 4);
    wait_state(2'd3, 400.0);
    drain(100.0);
    end_case;

    check(corrupt_count >= 1, "no fault was injected");
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

  // watchdog
  initial begin
    #(3000.0 * MICROSECOND);
    $display("%0t ns: FAIL watchdog expired in %0s", $time / 1000, case_name);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish(0);
  end

endmodule
