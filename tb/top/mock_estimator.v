`timescale 1ps / 1ps

module mock_estimator (
    input         board_clock,
    input         board_reset_n,

    input         link_left_clock,
    input  [11:0] link_left_data,
    input         link_right_clock,
    input  [11:0] link_right_data,

    output reg    return_clock,
    output reg [2:0] return_data,
    output reg    return_stop,

    output        sdram_clk,
    output        sdram_cke,
    output        sdram_cs_n,
    output        sdram_ras_n,
    output        sdram_cas_n,
    output        sdram_we_n,
    output [1:0]  sdram_ba,
    output [12:0] sdram_a,
    output [3:0]  sdram_dqm,
    inout  [31:0] sdram_dq,

    input         usb_clkout,
    inout  [7:0]  usb_data,
    input         usb_rxf_n,
    input         usb_txe_n,
    output reg    usb_rd_n,
    output reg    usb_wr_n,
    output reg    usb_oe_n,
    output reg    usb_siwu_n
);

  localparam MAX_MACROBLOCKS = 512;
  localparam RECORD_WORDS = 1 << 20;
  localparam EXPECTED_WORDS = 1 << 16;
  localparam TRACE_BYTES = 1 << 20;
  localparam real MICROSECOND = 1.0e6;
  localparam real TX_PERIOD = 1.0e12 / 120.0e6;

  localparam [47:0] IDLE = 48'h0A5A5A5A5A5A;
  localparam [47:0] TRAINING_A = 48'hFFFFFF000000;
  localparam [47:0] TRAINING_B = 48'hFFF000000000;

  // sdram stays idle with its clock running
  reg sdram_clock_reg = 1'b0;
  always #5000 sdram_clock_reg = ~sdram_clock_reg;
  assign sdram_clk = sdram_clock_reg;
  assign sdram_cke = 1'b1;
  assign sdram_cs_n = 1'b1;
  assign sdram_ras_n = 1'b1;
  assign sdram_cas_n = 1'b1;
  assign sdram_we_n = 1'b1;
  assign sdram_ba = 2'd0;
  assign sdram_a = 13'd0;
  assign sdram_dqm = 4'hF;
  assign sdram_dq = 32'hzzzzzzzz;

  // case data, the same files the testbench reads
  integer macroblock_count, chroma422, fault, status;
  integer record_total, expected_total, trace_total;
  integer mb_format [0:MAX_MACROBLOCKS-1];
  integer mb_record_base [0:MAX_MACROBLOCKS-1];
  integer mb_expected_base [0:MAX_MACROBLOCKS-1];
  integer mb_trace_base [0:MAX_MACROBLOCKS-1];
  reg [47:0] record_memory [0:RECORD_WORDS-1];
  reg [47:0] expected_memory [0:EXPECTED_WORDS-1];
  reg [47:0] trace_memory [0:EXPECTED_WORDS-1];
  integer    mb_frame_number [0:MAX_MACROBLOCKS-1];
  integer    mb_address [0:MAX_MACROBLOCKS-1];
  integer    errors;
  integer    handle, index, value;
  reg [8*512-1:0] path;

  initial begin
    errors = 0;
    macroblock_count = 0;
    chroma422 = 0;
    fault = 0;
    status = $value$plusargs("macroblock_count=%d", macroblock_count);
    status = $value$plusargs("chroma422=%d", chroma422);
    status = $value$plusargs("mock_fault=%d", fault);
    for (index = 0; index < macroblock_count; index = index + 1)
      mb_format[index] = chroma422;
    if ($value$plusargs("formats=%s", path)) begin
      handle = $fopen(path, "r");
      for (index = 0; index < macroblock_count; index = index + 1)
        status = $fscanf(handle, "%d\n", mb_format[index]);
      $fclose(handle);
    end
    record_total = 0;
    expected_total = 0;
    trace_total = 0;
    for (index = 0; index < macroblock_count; index = index + 1) begin
      mb_record_base[index] = record_total;
      mb_expected_base[index] = expected_total;
      mb_trace_base[index] = trace_total;
      record_total = record_total + (mb_format[index] ? 2267 : 2095);
      expected_total = expected_total + (mb_format[index] ? 108 : 97);
      trace_total = trace_total + (mb_format[index] ? 117 : 106);
    end
    if ($value$plusargs("records=%s", path))
      $readmemh(path, record_memory, 0, record_total - 1);
    if ($value$plusargs("expected=%s", path))
      $readmemh(path, expected_memory, 0, expected_total - 1);
    if ($value$plusargs("trace=%s", path))
      $readmemh(path, trace_memory, 0, trace_total - 1);
    if ($value$plusargs("macroblocks=%s", path)) begin
      handle = $fopen(path, "r");
      for (index = 0; index < macroblock_count; index = index + 1)
        status = $fscanf(handle, "%d %d %d %d %d %d %d\n", value, mb_frame_number[index], value,
                         mb_address[index], value, value, value);
      $fclose(handle);
    end
  end

  function [15:0] crc_step;
    input [15:0] crc;
    input [47:0] word;
    integer position;
    reg [15:0] result;
    begin
      result = crc;
      for (position = 47; position >= 0; position = position - 1)
        result = (result[15] ^ word[position]) ? {result[14:0], 1'b0} ^ 16'h1021
                                               : {result[14:0], 1'b0};
      crc_step = result;
    end
  endfunction

  function integer find_macroblock;
    input integer frame_number;
    input integer address;
    integer mb;
    begin
      find_macroblock = -1;
      for (mb = 0; mb < macroblock_count; mb = mb + 1)
        if (mb_frame_number[mb] == frame_number && mb_address[mb] == address &&
            find_macroblock < 0)
          find_macroblock = mb;
    end
  endfunction

  task mock_error;
    input [8*80-1:0] message;
    begin
      if (errors < 20)
        $display("toptb: ERROR %0.3f us: mock: %0s", $realtime / MICROSECOND, message);
      errors = errors + 1;
    end
  endtask

  // receiver queues and record buffers
  integer queue_type [0:2*256-1];
  integer queue_serial [0:2*256-1];
  integer queue_address [0:2*256-1];
  integer queue_candidate [0:2*256-1];
  integer queue_frame [0:2*256-1];
  integer queue_format [0:2*256-1];
  integer queue_head [0:1];
  integer queue_tail [0:1];
  reg [47:0] receive_words [0:255];
  integer    receive_count [0:1];
  integer    receive_length [0:1];
  reg        hunting [0:1];

  // link state shared by the two sides and the return link
  reg  [1:0] epoch;
  reg        confirmed;
  reg        restart_announce;
  reg  [1:0] side_state [0:1];
  reg  [7:0] expected_seq [0:1];
  reg        nak_armed [0:1];
  reg        nak_flag [0:1];
  reg  [7:0] nak_seq [0:1];
  reg        control_request;
  reg        window_open;
  reg  [7:0] window_serial;
  integer    counter [0:1023];
  reg        run, trace_enable, chroma_control;
  reg [31:0] flags;
  integer    frame_width;
  integer    replay_timeout_us;

  initial begin
    epoch = 2'd0;
    confirmed = 1'b0;
    restart_announce = 1'b1;
    side_state[0] = 2'd0;
    side_state[1] = 2'd0;
    control_request = 1'b0;
    window_open = 1'b0;
    window_serial = 8'd0;
    run = 1'b0;
    trace_enable = 1'b0;
    chroma_control = 1'b0;
    flags = 32'd0;
    frame_width = 80;
    replay_timeout_us = 64;
    for (index = 0; index < 1024; index = index + 1)
      counter[index] = 0;
    for (index = 0; index < 2; index = index + 1) begin
      expected_seq[index] = 8'd0;
      nak_armed[index] = 1'b1;
      nak_flag[index] = 1'b0;
      nak_seq[index] = 8'd0;
    end
  end

  task count;
    input integer address;
    begin
      counter[address - 16'h0200] = counter[address - 16'h0200] + 1;
    end
  endtask

  // slots and macroblocks
  integer slot_mb [0:3];
  reg [26:0] slot_mask [0:3];
  integer oldest_serial;
  integer frame_number;
  integer slots_used;

  task restart;
    integer side, slot;
    begin
      // a cause before the restart is confirmed joins it
      if (confirmed) begin
        epoch = epoch + 2'd1;
        count(16'h0226);
      end
      $display("toptb: %0.3f us: mock: link restart, epoch %0d", $realtime / MICROSECOND, epoch);
      flags[2] = 1'b1;
      confirmed = 1'b0;
      restart_announce = 1'b1;
      for (side = 0; side < 2; side = side + 1) begin
        if (side_state[side] != 2'd0)
          side_state[side] = 2'd1;
        expected_seq[side] = 8'd0;
        nak_armed[side] = 1'b1;
        nak_flag[side] = 1'b0;
        queue_head[side] = queue_tail[side];
      end
      for (slot = 0; slot < 4; slot = slot + 1) begin
        if (slot_mask[slot] != 0)
          count(16'h0231);
        slot_mask[slot] = 27'd0;
      end
      slots_used = 0;
      window_open = 1'b0;
      return_clear;
    end
  endtask

  // forward receivers
  // a record accepted by a side goes to that side's queue; the dispatcher
  // takes whole records from the queue heads

  initial begin
    queue_head[0] = 0;
    queue_tail[0] = 0;
    queue_head[1] = 0;
    queue_tail[1] = 0;
    slots_used = 0;
    oldest_serial = 0;
    frame_number = 0;
    for (index = 0; index < 4; index = index + 1)
      slot_mask[index] = 27'd0;
  end

  task raise_nak;
    input integer side;
    begin
      if (nak_armed[side]) begin
        nak_armed[side] = 1'b0;
        nak_flag[side] = 1'b1;
        nak_seq[side] = expected_seq[side];
        control_request = 1'b1;
        count(16'h0205 + 16 * side);
      end
    end
  endtask

  function in_window;
    input [7:0] serial;
    reg [7:0] distance;
    begin
      distance = window_serial - serial;
      in_window = run && window_open && distance < 8'd128;
    end
  endfunction

  // records are compared with what the partner was given
  integer side_frame [0:1];

  task check_payload;
    input integer side;
    input integer record;
    input integer length;
    input [47:0] header;
    integer mb, position, base;
    begin
      if (record == 27)
        side_frame[side] = receive_words[side * 128 + 1] >> 32;
      mb = find_macroblock(side_frame[side], header[27:16]);
      if (mb < 0) begin
        mock_error("record for an unknown macroblock");
      end else if (header[3] != mb_format[mb]) begin
        $display("toptb: %0.3f us: mock: record %0d of the other format", $realtime / MICROSECOND,
                 record);
      end else begin
        if (record < 26)
          base = mb_record_base[mb] + ((record < 22 || mb_format[mb]) ? 87 * record
                                                                      : 1914 + 44 * (record - 22));
        else if (record == 26)
          base = mb_record_base[mb] + (mb_format[mb] ? 2262 : 2090);
        else
          base = mb_record_base[mb] + (mb_format[mb] ? 2265 : 2093);
        for (position = 1; position < length; position = position + 1)
          if (receive_words[side * 128 + position] != record_memory[base + position])
            mock_error("payload differs from the stimulus");
        if (header[35:0] != record_memory[base][35:0])
          mock_error("header differs from the stimulus");
      end
    end
  endtask

  task accept_record;
    input integer side;
    input [47:0] header;
    integer slot;
    begin
      queue_type[side * 256 + queue_tail[side] % 256] = header[47:44];
      queue_serial[side * 256 + queue_tail[side] % 256] = header[35:28];
      queue_address[side * 256 + queue_tail[side] % 256] = header[27:16];
      queue_candidate[side * 256 + queue_tail[side] % 256] = header[15:11];
      queue_frame[side * 256 + queue_tail[side] % 256] = receive_words[side * 128 + 1] >> 32;
      queue_format[side * 256 + queue_tail[side] % 256] = header[3];
      queue_tail[side] = queue_tail[side] + 1;
      count(16'h0200 + 16 * side);
    end
  endtask


  task end_of_record;
    input integer side;
    reg [47:0] header, trailer;
    reg [15:0] crc;
    reg [7:0] seq;
    integer position, length, kind, distance;
    begin
      length = receive_length[side];
      header = receive_words[side * 128];
      trailer = receive_words[side * 128 + length];
      crc = 16'hFFFF;
      for (position = 0; position < length; position = position + 1)
        crc = crc_step(crc, receive_words[side * 128 + position]);
      kind = header[47:44];
      if (trailer[47:16] != {4'hE, 28'd0}) begin
        count(16'h0202 + 16 * side);
        hunting[side] = 1'b1;
        if (side_state[side] >= 2'd2)
          raise_nak(side);
      end else if (trailer[15:0] != crc) begin
        count(16'h0201 + 16 * side);
        if (side_state[side] >= 2'd2)
          raise_nak(side);
      end else if (kind == 4) begin
        if (header[26:25] == epoch && side_state[side] >= 2'd1) begin
          confirmed = 1'b1;
          return_acknowledge(header[43:36], header[35], header[34:27]);
        end
      end else if (kind == 5) begin
        if (header[26:25] == epoch && side_state[side] == 2'd1) begin
          side_state[side] = 2'd2;
          expected_seq[side] = 8'd0;
          nak_armed[side] = 1'b1;
          confirmed = 1'b1;
          count(16'h0208 + 16 * side);
        end else if (header[26:25] == epoch + 2'd1) begin
          restart;
        end
      end else if (side_state[side] >= 2'd2) begin
        seq = header[43:36];
        distance = (expected_seq[side] - seq) & 8'hFF;
        if (seq == expected_seq[side]) begin
          if (side_state[side] == 2'd2 && kind != 3) begin
            expected_seq[side] = seq + 8'd1;
            nak_armed[side] = 1'b1;
          end else if (kind != 3 && !in_window(header[35:28])) begin
            count(16'h0204 + 16 * side);
            nak_armed[side] = 1'b1;
            raise_nak(side);
          end else begin
            if (kind == 3)
              side_state[side] = 2'd3;
            check_payload(side, kind == 3 ? 27 : kind == 2 ? 26 : header[15:11], length, header);
            accept_record(side, header);
            expected_seq[side] = seq + 8'd1;
            nak_armed[side] = 1'b1;
          end
        end else if (distance >= 1 && distance <= 64) begin
          count(16'h0206 + 16 * side);
          control_request = 1'b1;
        end else begin
          count(16'h0203 + 16 * side);
          raise_nak(side);
        end
      end
    end
  endtask

  task receive_word;
    input integer side;
    input [47:0] word;
    integer kind;
    begin
      kind = word[47:44];
      if (receive_count[side] > 0) begin
        receive_words[side * 128 + receive_count[side]] = word;
        receive_count[side] = receive_count[side] + 1;
        if (receive_count[side] == receive_length[side] + 1) begin
          receive_count[side] = 0;
          end_of_record(side);
        end
      end else if (word == IDLE || word == TRAINING_A || word == TRAINING_B) begin
        hunting[side] = 1'b0;
      end else if (!hunting[side]) begin
        if (kind >= 1 && kind <= 5) begin
          receive_words[side * 128] = word;
          receive_count[side] = 1;
          receive_length[side] = kind == 1 ? ((word[15:11] < 22 || word[3]) ? 87 : 44) :
                                 kind == 2 ? 3 : kind == 3 ? 2 : 1;
        end else begin
          count(16'h0202 + 16 * side);
          hunting[side] = 1'b1;
          if (side_state[side] >= 2'd2)
            raise_nak(side);
        end
      end
    end
  endtask

  // pin sampling, at the eye centre the partner's settings give
  integer steps, window_ps, skews [0:23], center [0:23], ppm [0:1], unit;
  integer sample_count [0:1];
  reg [11:0] stream [0:2*64-1];
  integer boundary [0:23];
  integer aligned_at [0:1];
  integer training_words [0:1];
  real    last_edge [0:1];

  initial begin
    steps = 4;
    window_ps = 0;
    status = $value$plusargs("phase_steps=%d", steps);
    status = $value$plusargs("window_ps=%d", window_ps);
    for (index = 0; index < 24; index = index + 1)
      skews[index] = 0;
    if ($value$plusargs("skews=%s", path)) begin
      handle = $fopen(path, "r");
      for (index = 0; index < 24; index = index + 1)
        status = $fscanf(handle, "%d\n", skews[index]);
      $fclose(handle);
    end
    value = 0;
    status = $value$plusargs("left_ppm=%d", value);
    ppm[0] = value;
    value = 0;
    status = $value$plusargs("right_ppm=%d", value);
    ppm[1] = value;
    for (index = 0; index < 24; index = index + 1) begin
      unit = $rtoi(1.0e12 / 480.0e6 / (1.0 + ppm[index / 12] * 1.0e-6));
      value = (window_ps * steps + unit / 2) / unit;
      if (window_ps > 0 && value == 0)
        value = 1;
      center[index] = (((skews[index] * steps + unit / 2) / unit + value) % steps) * unit / steps +
                      (unit - value * unit / steps) / 2;
      if (center[index] >= unit)
        center[index] = center[index] - unit;
      boundary[index] = -1;
    end
    for (index = 0; index < 2; index = index + 1) begin
      sample_count[index] = 0;
      aligned_at[index] = -1;
      training_words[index] = 0;
      receive_count[index] = 0;
      hunting[index] = 1'b0;
      last_edge[index] = 0.0;
    end
  end

  // a pair's word boundary follows the nibble 1000 of TB after 1100 of TA
  task after_samples;
    input integer side;
    integer pair, k, lowest, highest, words;
    reg [7:0] recent;
    reg [47:0] word;
    begin
      k = sample_count[side];
      if (aligned_at[side] < 0) begin
        for (pair = 0; pair < 12; pair = pair + 1) begin
          recent = 8'd0;
          for (words = 0; words < 8; words = words + 1)
            if (k - words >= 0)
              recent[words] = stream[side * 64 + (k - words) % 64][pair];
          if (recent == 8'b11001000)
            boundary[side * 12 + pair] = k;
        end
        // aligned once the latest TB of every pair comes from one block
        lowest = 1 << 30;
        highest = -1;
        for (pair = 0; pair < 12; pair = pair + 1) begin
          if (boundary[side * 12 + pair] < lowest)
            lowest = boundary[side * 12 + pair];
          if (boundary[side * 12 + pair] > highest)
            highest = boundary[side * 12 + pair];
        end
        if (lowest >= 0 && highest - lowest <= 40) begin
          aligned_at[side] = highest;
          training_words[side] = 0;
        end
      end else if ((k - aligned_at[side]) % 4 == 0) begin
        words = (k - aligned_at[side]) / 4;
        for (pair = 0; pair < 12; pair = pair + 1)
          for (highest = 0; highest < 4; highest = highest + 1)
            word[36 - 12 * highest + pair] =
                stream[side * 64 + (boundary[side * 12 + pair] + 4 * words - 3 + highest + 64) % 64][pair];
        if (side_state[side] == 2'd0) begin
          if (word == TRAINING_A || word == TRAINING_B)
            training_words[side] = training_words[side] + 1;
          else
            training_words[side] = 0;
          if (training_words[side] >= 64) begin
            side_state[side] = 2'd1;
            $display("toptb: %0.3f us: mock: side %0d aligned", $realtime / MICROSECOND, side);
          end
        end else begin
          receive_word(side, word);
        end
      end
    end
  endtask

  task lose_side;
    input integer side;
    integer pair;
    begin
      side_state[side] = 2'd0;
      aligned_at[side] = -1;
      for (pair = 0; pair < 12; pair = pair + 1)
        boundary[side * 12 + pair] = -1;
      flags[side] = 1'b1;
      restart;
    end
  endtask

  // distinct sampling offsets of each side in time order, with the pairs sampled at each
  integer    offsets [0:23];
  reg [11:0] offset_mask [0:23];
  integer    offset_count [0:1];

  initial begin : sort_offsets
    integer side, pair, other, candidate, smallest;
    #1;
    for (side = 0; side < 2; side = side + 1) begin
      offset_count[side] = 0;
      candidate = -1;
      for (other = 0; other < 12; other = other + 1) begin
        smallest = 1 << 30;
        for (pair = 0; pair < 12; pair = pair + 1)
          if (center[side * 12 + pair] > candidate && center[side * 12 + pair] < smallest)
            smallest = center[side * 12 + pair];
        if (smallest < (1 << 30)) begin
          offsets[side * 12 + offset_count[side]] = smallest;
          offset_mask[side * 12 + offset_count[side]] = 12'd0;
          for (pair = 0; pair < 12; pair = pair + 1)
            if (center[side * 12 + pair] == smallest)
              offset_mask[side * 12 + offset_count[side]][pair] = 1'b1;
          offset_count[side] = offset_count[side] + 1;
          candidate = smallest;
        end
      end
    end
  end

  integer    step_left, step_right;
  reg [11:0] sampled_left, sampled_right;

  always @(link_left_clock) begin
    if (board_reset_n === 1'b1) begin
      last_edge[0] = $realtime;
      sample_count[0] = sample_count[0] + 1;
      sampled_left = 12'd0;
      for (step_left = 0; step_left < offset_count[0]; step_left = step_left + 1) begin
        #(offsets[step_left] - ($realtime - last_edge[0]));
        sampled_left = sampled_left | (link_left_data & offset_mask[step_left]);
      end
      stream[sample_count[0] % 64] = sampled_left;
      after_samples(0);
    end
  end

  always @(link_right_clock) begin
    if (board_reset_n === 1'b1) begin
      last_edge[1] = $realtime;
      sample_count[1] = sample_count[1] + 1;
      sampled_right = 12'd0;
      for (step_right = 0; step_right < offset_count[1]; step_right = step_right + 1) begin
        #(offsets[12 + step_right] - ($realtime - last_edge[1]));
        sampled_right = sampled_right | (link_right_data & offset_mask[12 + step_right]);
      end
      stream[64 + sample_count[1] % 64] = sampled_right;
      after_samples(1);
    end
  end

  // clock loss after 1 us
  always begin
    #100000;
    for (index = 0; index < 2; index = index + 1)
      if (side_state[index] != 2'd0 && $realtime - last_edge[index] > 1.0e6) begin
        $display("toptb: %0.3f us: mock: side %0d lost its clock", $realtime / MICROSECOND, index);
        lose_side(index);
      end
  end

  // dispatcher
  integer marker_frame [0:1];
  reg     at_marker [0:1];

  initial begin
    at_marker[0] = 1'b0;
    at_marker[1] = 1'b0;
  end

  // A record of the other format drops every incomplete macroblock, and records are discarded up
  // to the next markers. The window moves past every discarded serial so that the partner's
  // records reach those markers.
  reg discarding = 1'b0;

  task drop_incomplete;
    input integer serial;
    integer slot;
    begin
      for (slot = 0; slot < 4; slot = slot + 1)
        if (slot_mask[slot] != 0 && slot_mask[slot] != 27'h7FFFFFF) begin
          slot_mask[slot] = 27'd0;
          slots_used = slots_used - 1;
          count(16'h0231);
          flags[3] = 1'b1;
        end
      if (slots_used == 0) begin
        oldest_serial = (serial + 1) % 256;
        window_serial = oldest_serial + 3;
      end
    end
  endtask

  task dispatch;
    integer side, slot, entry, kind, serial;
    begin
      for (side = 0; side < 2; side = side + 1) begin
        while (queue_head[side] != queue_tail[side] &&
               queue_type[side * 256 + queue_head[side] % 256] != 3) begin
          entry = side * 256 + queue_head[side] % 256;
          if (discarding || (queue_format[entry] != chroma_control && fault != 11)) begin
            if (queue_format[entry] != chroma_control) begin
              count(16'h0233);
              flags[15] = 1'b1;
            end else begin
              count(16'h0232);
              flags[14] = 1'b1;
            end
            discarding = 1'b1;
            drop_incomplete(queue_serial[entry]);
            queue_head[side] = queue_head[side] + 1;
          end else begin
            serial = queue_serial[entry];
            slot = serial % 4;
            if (slot_mask[slot] == 0) begin
              slot_mb[slot] = find_macroblock(frame_number, queue_address[entry]);
              slots_used = slots_used + 1;
            end
            slot_mask[slot][queue_type[entry] == 2 ? 26 : queue_candidate[entry]] = 1'b1;
            queue_head[side] = queue_head[side] + 1;
          end
        end
      end
      if (queue_head[0] != queue_tail[0] && queue_head[1] != queue_tail[1]) begin
        // both sides at a marker
        if (queue_frame[queue_head[0] % 256] == queue_frame[256 + queue_head[1] % 256]) begin
          frame_number = queue_frame[queue_head[0] % 256];
          if (discarding) begin
            discarding = 1'b0;
            oldest_serial = queue_serial[queue_head[0] % 256];
            window_serial = oldest_serial + 3;
          end
          if (!window_open) begin
            oldest_serial = queue_serial[queue_head[0] % 256];
            window_serial = oldest_serial + 3;
            window_open = 1'b1;
          end
          queue_head[0] = queue_head[0] + 1;
          queue_head[1] = queue_head[1] + 1;
        end else begin
          mock_error("markers of different frames");
          queue_head[0] = queue_head[0] + 1;
          queue_head[1] = queue_head[1] + 1;
        end
      end
    end
  endtask

  // results in serial order, a few microseconds after completion
  real complete_time;
  integer slot_now;

  initial complete_time = -1.0;

  always begin
    #200000;
    dispatch;
    slot_now = oldest_serial % 4;
    if (window_open && slot_mask[slot_now] == 27'h7FFFFFF) begin
      if (complete_time < 0.0)
        complete_time = $realtime;
      if ($realtime - complete_time >= 2.0 * MICROSECOND) begin
        complete_time = -1.0;
        produce_result(slot_mb[slot_now]);
        slot_mask[slot_now] = 27'd0;
        slots_used = slots_used - 1;
        oldest_serial = (oldest_serial + 1) % 256;
        window_serial = oldest_serial + 3;
      end
    end
    return_stop = !run || slots_used >= 3 || !confirmed;
    if (fault == 6 && !run && $realtime > 100.0 * MICROSECOND)
      return_stop = 1'b0;
  end

  initial return_stop = 1'b1;

  // trace memory and its pointer
  reg [7:0] trace_bytes [0:TRACE_BYTES-1];
  integer   trace_pointer;

  initial trace_pointer = 0;

  task produce_result;
    input integer mb;
    integer position, byte_index;
    reg [47:0] word;
    begin
      count(16'h0230);
      if (mb < 0) begin
        mock_error("complete macroblock that the case does not contain");
      end else begin
        if (!(fault == 3 && mb == 2))
          result_push(mb);
        if (trace_enable) begin
          for (position = 0; position < (mb_format[mb] ? 117 : 106); position = position + 1) begin
            word = trace_memory[mb_trace_base[mb] + position];
            if (fault == 5 && mb == 0 && position == 40)
              word = word ^ 48'h1;
            for (byte_index = 0; byte_index < 6; byte_index = byte_index + 1)
              trace_bytes[trace_pointer + 6 * position + byte_index] = word[47 - 8 * byte_index -: 8];
          end
          trace_pointer = trace_pointer + 6 * (mb_format[mb] ? 117 : 106);
          count(16'h0238);
        end
      end
    end
  endtask

  // return link: results, replay and control records
  integer result_queue [0:1023];
  integer result_head, result_tail;
  integer replay_mb [0:255];
  reg [7:0] return_next_seq;
  integer return_unacked;
  reg     return_resend;
  reg [7:0] return_resend_seq;
  reg     return_idle_first;
  real    return_progress;
  real    control_time;
  real    restart_time;
  reg [47:0] send_buffer [0:127];
  integer send_length, send_position;
  integer fill_word;

  initial begin
    result_head = 0;
    result_tail = 0;
    return_next_seq = 8'd0;
    return_unacked = 0;
    return_resend = 1'b0;
    return_idle_first = 1'b0;
    return_progress = 0.0;
    control_time = -1.0e12;
    restart_time = -1.0e12;
    send_length = 0;
    send_position = 0;
    fill_word = 0;
  end

  task result_push;
    input integer mb;
    begin
      result_queue[result_tail % 1024] = mb;
      result_tail = result_tail + 1;
    end
  endtask

  task return_clear;
    begin
      counter[16'h0024] = counter[16'h0024] + return_unacked + result_tail - result_head;
      result_head = result_tail;
      return_unacked = 0;
      return_resend = 1'b0;
      return_next_seq = 8'd0;
    end
  endtask

  task return_acknowledge;
    input [7:0] ack;
    input nak;
    input [7:0] nak_sequence;
    reg [7:0] oldest;
    begin
      oldest = return_next_seq - return_unacked;
      if (return_unacked > 0 && ((ack - oldest) & 8'hFF) < return_unacked) begin
        return_unacked = return_unacked - ((ack - oldest) & 8'hFF) - 1;
        return_progress = $realtime;
      end
      oldest = return_next_seq - return_unacked;
      if (nak) begin
        count(16'h0222);
        if (return_unacked > 0 && ((nak_sequence - oldest) & 8'hFF) < return_unacked) begin
          return_resend = 1'b1;
          return_resend_seq = nak_sequence;
          return_idle_first = 1'b1;
        end
      end
    end
  endtask

  task load_result;
    input integer mb;
    input [7:0] seq;
    integer position, result_words;
    reg [15:0] crc;
    reg [47:0] word;
    begin
      result_words = mb_format[mb] ? 109 : 98;
      crc = 16'hFFFF;
      for (position = 0; position < result_words - 1; position = position + 1) begin
        word = expected_memory[mb_expected_base[mb] + position];
        if (position == 0)
          word[43:36] = seq;
        if (fault == 8 && mb == 1 && position == 0)
          word[3] = !word[3];
        if (fault == 1 && mb == 1 && position == 5)
          word = word ^ 48'h0000_0001_0000;
        send_buffer[position] = word;
        crc = crc_step(crc, word);
      end
      if (fault == 2 && mb == 1)
        crc = crc ^ 16'h0100;
      send_buffer[result_words - 1] = {4'hE, 28'd0, crc};
      send_length = result_words;
      send_position = 0;
    end
  endtask

  task load_short;
    input [47:0] header;
    begin
      send_buffer[0] = header;
      send_buffer[1] = {4'hE, 28'd0, crc_step(16'hFFFF, header)};
      send_length = 2;
      send_position = 0;
    end
  endtask

  task next_return_word;
    output [47:0] word;
    reg [7:0] oldest;
    reg started;
    begin
      started = 1'b0;
      if (send_position < send_length) begin
        word = send_buffer[send_position];
        send_position = send_position + 1;
      end else begin
        if (restart_announce) begin
          restart_announce = 1'b0;
          restart_time = $realtime;
          load_short({4'h5, 17'd0, epoch, 25'd0});
          started = 1'b1;
        end else if (control_request || $realtime - control_time >= 2.0 * MICROSECOND) begin
          if (!confirmed && $realtime - restart_time >= 2.0 * MICROSECOND) begin
            restart_time = $realtime;
            load_short({4'h5, 17'd0, epoch, 25'd0});
          end else begin
            control_request = 1'b0;
            control_time = $realtime;
            count(16'h0225);
            load_short({4'h4, expected_seq[0] - 8'd1, nak_flag[0], nak_seq[0],
                        expected_seq[1] - 8'd1, nak_flag[1], nak_seq[1], epoch, side_state[0],
                        side_state[1], 4'd0});
            nak_flag[0] = 1'b0;
            nak_flag[1] = 1'b0;
          end
          started = 1'b1;
        end else if (confirmed && return_unacked > 0 &&
                     $realtime - return_progress >= replay_timeout_us * MICROSECOND &&
                     !return_resend) begin
          count(16'h0223);
          return_resend = 1'b1;
          return_resend_seq = return_next_seq - return_unacked;
          return_idle_first = 1'b1;
          return_progress = $realtime;
        end else if (confirmed && return_resend) begin
          oldest = return_next_seq - return_unacked;
          if (((return_resend_seq - oldest) & 8'hFF) >= return_unacked)
            return_resend_seq = oldest;
          if (return_unacked == 0) begin
            return_resend = 1'b0;
          end else if (return_idle_first) begin
            return_idle_first = 1'b0;
          end else begin
            count(16'h0221);
            load_result(replay_mb[return_resend_seq], return_resend_seq);
            return_resend_seq = return_resend_seq + 8'd1;
            if (return_resend_seq == return_next_seq)
              return_resend = 1'b0;
            started = 1'b1;
          end
        end else if (confirmed && result_head != result_tail && return_unacked < 5) begin
          count(16'h0220);
          replay_mb[return_next_seq] = result_queue[result_head % 1024];
          result_head = result_head + 1;
          load_result(replay_mb[return_next_seq], return_next_seq);
          if (return_unacked == 0)
            return_progress = $realtime;
          return_unacked = return_unacked + 1;
          return_next_seq = return_next_seq + 8'd1;
          started = 1'b1;
        end
        if (started) begin
          word = send_buffer[0];
          send_position = 1;
        end else if (!confirmed) begin
          word = fill_word == 0 ? TRAINING_B : TRAINING_A;
          fill_word = (fill_word + 1) % 16;
        end else begin
          word = IDLE;
        end
      end
    end
  endtask

  // return pins, data on the tx edges and the clock a quarter period later
  reg [47:0] return_word;
  integer    return_group;
  real       tx_start;
  integer    tx_cycle;

  initial begin
    return_clock = 1'b0;
    return_data = 3'd0;
    wait (board_reset_n === 1'b1);
    #(5.0 * MICROSECOND);
    tx_start = $realtime;
    tx_cycle = 0;
    return_group = 0;
    forever begin
      #(tx_start + tx_cycle * TX_PERIOD - $realtime);
      if (return_group == 0)
        next_return_word(return_word);
      return_data = return_word[47 - 6 * return_group -: 3];
      #(TX_PERIOD / 4.0);
      return_clock = 1'b1;
      #(TX_PERIOD / 4.0);
      return_data = return_word[44 - 6 * return_group -: 3];
      #(TX_PERIOD / 4.0);
      return_clock = 1'b0;
      return_group = (return_group + 1) % 8;
      tx_cycle = tx_cycle + 1;
    end
  end

  // registers
  reg [31:0] table_crc;
  integer    table_address, table_length, table_words;
  reg        table_valid, table_crc_error, table_count_error, table_refused;

  initial begin
    table_crc = 32'hFFFFFFFF;
    table_address = 0;
    table_length = 0;
    table_words = 0;
    table_valid = 1'b0;
    table_crc_error = 1'b0;
    table_count_error = 1'b0;
    table_refused = 1'b0;
  end

  function [31:0] crc32_word;
    input [31:0] crc;
    input [31:0] word;
    integer position;
    reg [31:0] result;
    begin
      result = crc;
      for (position = 31; position >= 0; position = position - 1) begin
        // bytes most significant first, bits of each byte least significant first
        result = (result[0] ^ word[(position / 8) * 8 + 7 - position % 8]) ?
                 (result >> 1) ^ 32'hEDB88320 : result >> 1;
      end
      crc32_word = result;
    end
  endfunction

  task refuse;
    output [7:0] answer;
    begin
      answer = 8'h01;
      flags[11] = 1'b1;
      count(16'h0240);
    end
  endtask

  function active;
    input dummy;
    begin
      active = run || slots_used != 0 ||
               (fault != 10 && (queue_head[0] != queue_tail[0] || queue_head[1] != queue_tail[1]));
    end
  endfunction

  task table_word;
    input [31:0] word;
    begin
      if (table_address > table_length) begin
        table_count_error = 1'b1;
      end else if (table_address == table_length) begin
        table_crc_error = word != ~table_crc;
        table_count_error = table_length != 12452;
        table_valid = (word == ~table_crc || fault == 7) && table_length == 12452;
      end else begin
        table_crc = crc32_word(table_crc, word);
        table_valid = 1'b0;
      end
      table_address = table_address + 1;
      table_words = table_words + 1;
    end
  endtask

  task write_register;
    input [15:0] address;
    input [31:0] data;
    output [7:0] answer;
    begin
      answer = 8'h00;
      case (address)
        16'h0010: begin
          if (fault == 9 && active(0))
            data[3] = chroma_control;

          if (data[3] != chroma_control && active(0))
            refuse(answer);
          else if (data[0] && !table_valid) begin
            answer = 8'h01;
            flags[12] = 1'b1;
            count(16'h0240);
          end else begin
            run = data[0];
            trace_enable = data[1];
            if (data[2])
              for (index = 0; index < 1024; index = index + 1)
                counter[index] = 0;
            if (data[3] != chroma_control) begin
              chroma_control = data[3];
              restart;
            end
            if (data[4])
              restart;
          end
        end
        16'h0012: flags = flags & ~data;
        16'h0013: ;
        16'h0014: begin
          if (data < 1 || data > 80)
            answer = 8'h02;
          else if (active(0))
            refuse(answer);
          else
            frame_width = data;
        end
        16'h0018: begin
          if (data < 1 || data > 65535)
            answer = 8'h02;
          else
            replay_timeout_us = data;
        end
        16'h0019: if (data[7:0] == 0) answer = 8'h02;
        16'h0020: begin
          if (active(0)) begin
            refuse(answer);
            table_refused = 1'b1;
          end else begin
            table_address = data;
            if (data == 0) begin
              table_crc = 32'hFFFFFFFF;
              table_words = 0;
              table_valid = 1'b0;
              table_crc_error = 1'b0;
              table_count_error = 1'b0;
              table_refused = 1'b0;
            end
          end
        end
        16'h0021: begin
          if (active(0))
            refuse(answer);
          else
            table_length = data;
        end
        16'h0022: begin
          if (active(0))
            refuse(answer);
          else
            table_word(data);
        end
        16'h0031: begin
          if (data < 12 || data > 26)
            answer = 8'h02;
          else if (trace_enable)
            refuse(answer);
        end
        default: answer = 8'h02;
      endcase
    end
  endtask

  task read_register;
    input  [15:0] address;
    output [31:0] data;
    output [7:0] answer;
    begin
      answer = 8'h00;
      data = 32'd0;
      if (address >= 16'h0200 && address < 16'h0600)
        data = counter[address - 16'h0200];
      else if (address >= 16'h0100 && address < 16'h0120)
        data = 32'd0;
      else
        case (address)
          16'h0000: data = 32'h47434142;
          16'h0001: data = 32'h00020000;
          16'h0002: data = 32'h50010410;
          16'h0010: data = {28'd0, chroma_control, 1'b0, trace_enable, run};
          16'h0011: data = {19'd0, 1'b1, 2'b11, epoch, side_state[1], side_state[0], confirmed,
                            return_stop, table_valid, active(0)};
          16'h0012: data = flags;
          16'h0013: data = 32'd0;
          16'h0014: data = frame_width;
          16'h0018: data = replay_timeout_us;
          16'h0019: data = 2;
          16'h0020: data = table_address;
          16'h0021: data = table_length;
          16'h0022: data = 32'd0;
          16'h0023: data = {27'd0, table_refused, table_words != 0 && !table_valid &&
                            !table_crc_error && !table_count_error, table_count_error,
                            table_crc_error, table_valid};
          16'h0024: data = table_words;
          16'h0025: data = table_crc;
          16'h0030: data = trace_pointer;
          16'h0031: data = 26;
          default: answer = 8'h02;
        endcase
    end
  endtask

  // usb byte protocol
  reg [7:0] output_byte;
  reg       driving;
  reg [7:0] command [0:15];
  integer   command_count, command_length, burst_remaining;
  reg [7:0] response [0:15];
  integer   response_length, response_position;
  integer   trace_remaining, trace_position;
  reg [7:0] burst_answer;
  integer   burst_written;
  reg [31:0] burst_word;
  integer   burst_bytes;
  integer   reading_phase;
  reg       siwu_next;

  assign usb_data = driving ? output_byte : 8'bzzzzzzzz;

  initial begin
    usb_rd_n = 1'b1;
    usb_wr_n = 1'b1;
    usb_oe_n = 1'b1;
    usb_siwu_n = 1'b1;
    driving = 1'b0;
    command_count = 0;
    response_length = 0;
    response_position = 0;
    trace_remaining = 0;
    burst_remaining = 0;
    reading_phase = 0;
    siwu_next = 1'b0;
  end

  task take_command_byte;
    input [7:0] value;
    reg [31:0] data;
    reg [7:0] answer;
    begin
      if (burst_remaining > 0) begin
        burst_word = {burst_word[23:0], value};
        burst_bytes = burst_bytes + 1;
        if (burst_bytes == 4) begin
          burst_bytes = 0;
          burst_remaining = burst_remaining - 1;
          if (burst_answer == 8'h00) begin
            write_register({command[1], command[2]}, burst_word, answer);
            burst_written = burst_written + 1;
          end
          if (burst_remaining == 0) begin
            response[0] = 8'h83;
            response[1] = burst_answer;
            response[2] = burst_written >> 16;
            response[3] = burst_written >> 8;
            response[4] = burst_written;
            response_length = 5;
            response_position = 0;
          end
        end
      end else begin
        command[command_count] = value;
        command_count = command_count + 1;
        case (command[0])
          8'h00: command_length = 1;
          8'h01: command_length = 7;
          8'h02: command_length = 3;
          8'h03: command_length = 6;
          8'h04: command_length = 9;
          8'h05: command_length = 1;
          default: command_length = 1;
        endcase
        if (command_count == command_length) begin
          command_count = 0;
          response_length = 0;
          case (command[0])
            8'h00: ;
            8'h01: begin
              write_register({command[1], command[2]},
                             {command[3], command[4], command[5], command[6]}, answer);
              response[0] = 8'h81;
              response[1] = answer;
              response_length = 2;
            end
            8'h02: begin
              read_register({command[1], command[2]}, data, answer);
              response[0] = 8'h82;
              response[1] = answer;
              response[2] = data[31:24];
              response[3] = data[23:16];
              response[4] = data[15:8];
              response[5] = data[7:0];
              response_length = 6;
            end
            8'h03: begin
              burst_remaining = {command[3], command[4], command[5]};
              burst_written = 0;
              burst_bytes = 0;
              burst_answer = (command[1] == 8'h00 && command[2] == 8'h22 && active(0)) ? 8'h01 : 8'h00;
              if (burst_answer == 8'h01) begin
                flags[11] = 1'b1;
                count(16'h0240);
              end
              if (burst_remaining == 0) begin
                response[0] = 8'h83;
                response[1] = burst_answer;
                response[2] = 0;
                response[3] = 0;
                response[4] = 0;
                response_length = 5;
              end
            end
            8'h04: begin
              trace_position = {command[1], command[2], command[3], command[4]};
              trace_remaining = {command[5], command[6], command[7], command[8]};
              response[0] = 8'h84;
              if (trace_remaining > (1 << 26)) begin
                response[1] = 8'h02;
                response_length = 2;
                trace_remaining = 0;
              end else begin
                response_length = 1;
              end
            end
            8'h05: begin
              read_register(16'h0011, data, answer);
              response[0] = 8'h85;
              response[1] = 8'h00;
              response[2] = data[31:24];
              response[3] = data[23:16];
              response[4] = data[15:8];
              response[5] = data[7:0];
              response[6] = flags[31:24];
              response[7] = flags[23:16];
              response[8] = flags[15:8];
              response[9] = flags[7:0];
              response_length = 10;
            end
            default: begin
              flags[13] = 1'b1;
              response[0] = 8'hFF;
              response[1] = command[0];
              response_length = 2;
            end
          endcase
          response_position = 0;
        end
      end
    end
  endtask

  // reads while a command is open, writes the answer, then a send-immediate pulse
  always @(posedge usb_clkout) begin : bridge
    reg [7:0] value;
    if (board_reset_n !== 1'b1) begin
      usb_rd_n <= 1'b1;
      usb_oe_n <= 1'b1;
      usb_wr_n <= 1'b1;
      usb_siwu_n <= 1'b1;
      driving <= 1'b0;
    end else begin
      if (!usb_rd_n && !usb_rxf_n)
        take_command_byte(usb_data);
      if (!usb_wr_n && !usb_txe_n) begin
        if (trace_remaining > 0 && response_position >= response_length) begin
          trace_remaining = trace_remaining - 1;
          trace_position = trace_position + 1;
          if (trace_remaining == 0) begin
            response[0] = 8'h00;
            response_length = 1;
            response_position = 0;
          end
        end else begin
          response_position = response_position + 1;
          if (response_position == response_length && trace_remaining == 0)
            siwu_next = 1'b1;
        end
      end

      usb_siwu_n <= !siwu_next;
      siwu_next = 1'b0;
      if (response_position < response_length ||
          (trace_remaining > 0 && response_position >= response_length)) begin
        // answer pending
        usb_rd_n <= 1'b1;
        if (!usb_oe_n || reading_phase != 0) begin
          usb_oe_n <= 1'b1;
          usb_wr_n <= 1'b1;
          driving <= 1'b0;
          reading_phase = 0;
        end else begin
          driving <= 1'b1;
          output_byte <= response_position < response_length ? response[response_position] :
                         trace_bytes[trace_position % TRACE_BYTES];
          usb_wr_n <= usb_txe_n;
        end
      end else begin
        usb_wr_n <= 1'b1;
        driving <= 1'b0;
        if (!usb_rxf_n) begin
          usb_oe_n <= 1'b0;
          usb_rd_n <= reading_phase == 0 ? 1'b1 : 1'b0;
          reading_phase = 1;
        end else begin
          usb_oe_n <= 1'b1;
          usb_rd_n <= 1'b1;
          reading_phase = 0;
        end
      end
      if (fault == 4)
        usb_siwu_n <= 1'bx;
    end
  end

endmodule
