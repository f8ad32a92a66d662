`timescale 1ps / 1ps

module replay_flush_tb;

  localparam CORE_PERIOD = 20000;

  reg core_clock = 1'b0;

  always #(CORE_PERIOD / 2) core_clock = !core_clock;

  reg core_reset_n = 1'b0;
  reg tx_reset_n = 1'b1;

  // replay pointers and record counts as the return link drives them
  // A tx reset clears each bit at its own time. The free pointer and the
  // records taken out clear first, which is the order that tears a copy
  // upwards.
  reg  [35:0] replay_gray = 36'd0;
  reg         tear = 1'b0;

  function [9:0] gray10;
    input [9:0] value;
    gray10 = value ^ (value >> 1);
  endfunction

  function integer clear_delay;
    input integer bit_index;
    if (bit_index < 10)
      clear_delay = 2000 + 100 * bit_index;
    else if (bit_index < 20)
      clear_delay = 100 * (bit_index - 10);
    else if (bit_index < 28)
      clear_delay = 2000 + 100 * (bit_index - 20);
    else
      clear_delay = 100 * (bit_index - 28);
  endfunction

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 36; bit_index = bit_index + 1) begin : clears
      always @(posedge tear) begin
        #(clear_delay(bit_index));
        replay_gray[bit_index] = 1'b0;
      end
    end
  endgenerate

  // core side
  wire [9:0]  replay_level;
  wire [6:0]  replay_records;
  wire [27:0] counts_gray;

  return_status status (
      .clock(core_clock),
      .reset_n(core_reset_n),
      .tx_reset_n(tx_reset_n),
      .replay_write_gray(replay_gray[9:0]),
      .replay_free_gray(replay_gray[19:10]),
      .replay_records_in_gray(replay_gray[27:20]),
      .replay_records_out_gray(replay_gray[35:28]),
      .events_gray(28'd0),
      .replay_level(replay_level),
      .replay_records(replay_records),
      .results_discarded(),
      .counts_gray(counts_gray)
  );

  reg         register_read = 1'b0;
  reg  [15:0] register_address = 16'd0;
  wire [31:0] register_read_data;
  wire        register_read_valid;

  register_block registers (
      .clock(core_clock),
      .reset_n(core_reset_n),
      .power_reset_n(core_reset_n),
      .register_write(1'b0),
      .register_read(register_read),
      .register_check(1'b0),
      .register_burst(1'b0),
      .register_address(register_address),
      .register_write_data(32'd0),
      .register_read_data(register_read_data),
      .register_read_valid(register_read_valid),
      .register_write_valid(),
      .register_status(),
      .run(),
      .trace_enable(),
      .chroma_422(),
      .counter_clear(),
      .link_restart(),
      .domain_reset_request(),
      .frame_width(),
      .replay_timeout(),
      .control_interval(),
      .retrain_framing(),
      .retrain_crc(),
      .retrain_hunt(),
      .trace_ring(),
      .units_busy(1'b0),
      .record_held(1'b0),
      .trace_pointer(32'd0),
      .flag_set(15'd0),
      .format_mismatch(1'b0),
      .result_withheld(1'b0),
      .stop(1'b0),
      .restart_confirmed(1'b0),
      .epoch(2'd0),
      .left_state(2'd0),
      .right_state(2'd0),
      .left_clock_present(1'b1),
      .right_clock_present(1'b1),
      .sdram_ready(1'b1),
      .left_data_level(10'd0),
      .left_control_level(7'd0),
      .right_data_level(10'd0),
      .right_control_level(7'd0),
      .result_level(10'd0),
      .replay_level(replay_level),
      .replay_records(replay_records),
      .trace_level(12'd0),
      .readback_level(12'd0),
      .usb_receive_level(12'd0),
      .usb_transmit_level(12'd0),
      .slots_in_use(3'd0),
      .lane_levels(96'd0),
      .left_events(44'd0),
      .right_events(44'd0),
      .return_events(counts_gray),
      .stop_events(2'd0),
      .macroblock_events(3'd0),
      .trace_events(2'd0),
      .loader_write(),
      .loader_select(),
      .loader_write_data(),
      .loader_refused(),
      .table_index(14'd0),
      .table_length(14'd0),
      .table_status(5'd0),
      .table_words(16'd0),
      .table_crc(32'd0)
  );

  task read_register;
    input  [15:0] address;
    output [31:0] value;
    begin
      @(negedge core_clock);
      register_address = address;
      register_read = 1'b1;
      @(posedge core_clock);
      #1;
      register_read = 1'b0;
      while (!register_read_valid) begin
        @(posedge core_clock);
        #1;
      end
      value = register_read_data;
    end
  endtask

  // every core clock the levels stay at or below the buffered amount, so
  // the occupancy never passes the depth and result_held never rises on an
  // empty buffer
  integer    level_limit, records_limit, highest_level, highest_records, clock_failures;
  reg        watching = 1'b0;

  always @(posedge core_clock) begin
    if (watching) begin
      if (replay_level > highest_level)
        highest_level = replay_level;
      if (replay_records > highest_records)
        highest_records = replay_records;
      if (replay_level > level_limit || replay_records > records_limit) begin
        clock_failures = clock_failures + 1;
        if (clock_failures <= 8)
          $display("ERROR: replay_flush: level %0d and %0d records after a tx reset, %0d and %0d buffered",
                   replay_level, replay_records, level_limit, records_limit);
      end
    end
  end

  // one tx reset, with the pointers cleared offset picoseconds after a core
  // edge and the reset reaching the core flush flush_delay after that
  integer    passed, failed, trial, offset, flush_delay, scenario;
  integer    write_words, free_words, records_in, records_out;
  reg [31:0] replay_register, records_register;

  task tx_reset_trial;
    begin
      // pointer values set under a core reset, since they jump
      core_reset_n = 1'b0;
      replay_gray[9:0] = gray10(write_words);
      replay_gray[19:10] = gray10(free_words);
      replay_gray[27:20] = gray10(records_in);
      replay_gray[35:28] = gray10(records_out);
      repeat (3) @(posedge core_clock);
      core_reset_n = 1'b1;
      repeat (8) @(posedge core_clock);

      level_limit = write_words - free_words;
      records_limit = records_in - records_out;
      highest_level = 0;
      highest_records = 0;
      clock_failures = 0;
      watching = 1'b1;

      #(offset);
      fork
        tear = 1'b1;
        #(flush_delay) tx_reset_n = 1'b0;
      join
      repeat (10) @(posedge core_clock);
      #(CORE_PERIOD / 3);
      tear = 1'b0;
      tx_reset_n = 1'b1;
      repeat (10) @(posedge core_clock);
      watching = 1'b0;

      // largest and current occupancy through the registers
      read_register(16'h0105, replay_register);
      read_register(16'h0106, records_register);
      if (replay_register[27:16] > level_limit || records_register[27:16] > records_limit ||
          replay_register[11:0] != 0 || records_register[11:0] != 0)
        clock_failures = clock_failures + 1;

      if (clock_failures == 0) begin
        passed = passed + 1;
      end else begin
        failed = failed + 1;
        $display("replay_flush: FAIL offset %0d ps, flush %0d ps: highest level %0d, records %0d, 0x0105 %h, 0x0106 %h",
                 offset, flush_delay, highest_level, highest_records, replay_register, records_register);
      end
    end
  endtask

  initial begin
    passed = 0;
    failed = 0;
    #100000;

    // 160 words in two records, and an empty buffer away from zero
    for (scenario = 0; scenario < 2; scenario = scenario + 1) begin
      write_words = scenario == 0 ? 672 : 600;
      free_words = scenario == 0 ? 512 : 600;
      records_in = scenario == 0 ? 7 : 6;
      records_out = scenario == 0 ? 5 : 6;
      for (trial = 0; trial < 160; trial = trial + 1) begin
        offset = (trial % 40) * 500;
        case (trial / 40)
          0: flush_delay = 500;
          1: flush_delay = 5000;
          2: flush_delay = 12000;
          default: flush_delay = CORE_PERIOD - 1000;
        endcase
        tx_reset_trial;
      end
    end

    $display("replay_flush: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
