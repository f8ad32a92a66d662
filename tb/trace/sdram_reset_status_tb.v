`timescale 1ns / 1ps

module sdram_reset_status_tb;

  localparam UNIT_BYTES = 636;
  localparam RESULT_WORDS = 98;
  localparam DIGEST_WORDS = 8;
  localparam real RESET_LENGTH = 20000.0;
  localparam real REFRESH_LIMIT = 7812.5;

  // clocks
  reg core_clock = 1'b0;
  reg sdram_clock = 1'b0;
  reg usb_clock = 1'b0;

  always #10.0 core_clock = ~core_clock;
  always #5.0 sdram_clock = ~sdram_clock;
  initial begin
    #3.1;
    forever #8.333 usb_clock = ~usb_clock;
  end

  // device under test
  reg         core_reset = 1'b1;
  reg         sdram_power_on_reset = 1'b1;
  reg         sdram_reset = 1'b1;
  reg         usb_reset = 1'b1;
  reg         trace_valid = 1'b0;
  reg  [47:0] trace_data = 48'd0;
  reg         trace_last = 1'b0;
  reg         readback_start = 1'b0;
  reg  [25:0] readback_length = 26'd0;
  reg         readback_ready = 1'b0;
  wire        readback_busy, readback_aborted, readback_valid;
  wire [7:0]  readback_byte;

  wire [11:0] trace_level, readback_level;
  wire [31:0] trace_pointer;
  wire        sdram_ready, trace_unit_written, trace_unit_dropped, trace_restarted;

  wire        sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0]  sdram_ba;
  wire [12:0] sdram_address;
  wire [3:0]  sdram_dqm;
  wire [31:0] sdram_dq_out;
  wire        sdram_dq_enable;
  wire [31:0] dq;

  trace_capture dut (
      .core_clock(core_clock),
      .core_reset(core_reset),
      .trace_enable(1'b1),
      .trace_ring(5'd26),
      .trace_valid(trace_valid),
      .trace_data(trace_data),
      .trace_last(trace_last),
      .trace_level(trace_level),
      .readback_level(readback_level),
      .trace_pointer(trace_pointer),
      .sdram_ready(sdram_ready),
      .trace_unit_written(trace_unit_written),
      .trace_unit_dropped(trace_unit_dropped),
      .trace_restarted(trace_restarted),
      .sdram_clock(sdram_clock),
      .sdram_power_on_reset(sdram_power_on_reset),
      .sdram_reset(sdram_reset),
      .sdram_cke(sdram_cke),
      .sdram_cs_n(sdram_cs_n),
      .sdram_ras_n(sdram_ras_n),
      .sdram_cas_n(sdram_cas_n),
      .sdram_we_n(sdram_we_n),
      .sdram_ba(sdram_ba),
      .sdram_address(sdram_address),
      .sdram_dqm(sdram_dqm),
      .sdram_dq_out(sdram_dq_out),
      .sdram_dq_enable(sdram_dq_enable),
      .sdram_dq_in(dq),
      .usb_clock(usb_clock),
      .usb_reset(usb_reset),
      .readback_start(readback_start),
      .readback_offset(26'd0),
      .readback_length(readback_length),
      .readback_busy(readback_busy),
      .readback_aborted(readback_aborted),
      .readback_valid(readback_valid),
      .readback_ready(readback_ready),
      .readback_byte(readback_byte)
  );

  // pins, 1 ns clock to output
  wire        cke_pin, cs_n_pin, ras_n_pin, cas_n_pin, we_n_pin;
  wire [1:0]  ba_pin;
  wire [12:0] address_pin;
  wire [3:0]  dqm_pin;

  assign #1 {cke_pin, cs_n_pin, ras_n_pin, cas_n_pin, we_n_pin, ba_pin, address_pin, dqm_pin} =
      {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_address, sdram_dqm};
  assign #1 dq = sdram_dq_enable ? sdram_dq_out : 32'hzzzzzzzz;

  sdram_model memory (
      .clock(sdram_clock),
      .cke(cke_pin),
      .cs_n(cs_n_pin),
      .ras_n(ras_n_pin),
      .cas_n(cas_n_pin),
      .we_n(we_n_pin),
      .ba(ba_pin),
      .address(address_pin),
      .dqm(dqm_pin),
      .dq(dq)
  );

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
      $display("case %0s at %0.1f us", name, $realtime / 1000.0);
    end
  endtask

  task check;
    input condition;
    input [8*72-1:0] message;
    begin
      if (condition !== 1'b1) begin
        case_errors = case_errors + 1;
        $display("  FAIL %0s: %0s at %0.1f ns", case_name, message, $realtime);
      end
    end
  endtask

  task case_end;
    begin
      if (case_errors == 0) begin
        passed = passed + 1;
        $display("  PASS %0s", case_name);
      end else begin
        failed = failed + 1;
      end
    end
  endtask

  // trace source, a result record and its digest per unit
  task send_unit;
    input [19:0] id;
    integer index;
    begin
      for (index = 0; index < RESULT_WORDS + DIGEST_WORDS; index = index + 1) begin
        @(posedge core_clock);
        trace_valid <= 1'b1;
        trace_last <= index == RESULT_WORDS - 1 || index == RESULT_WORDS + DIGEST_WORDS - 1;
        if (index == 0)
          trace_data <= {4'h1, 8'h00, id, 16'h0000};
        else if (index == RESULT_WORDS - 1)
          trace_data <= {4'he, 28'd0, id[15:0]};
        else if (index == RESULT_WORDS)
          trace_data <= {4'hd, 8'h00, id, 16'h0000};
        else
          trace_data <= {id, index[11:0], 16'h3c3c};
      end
      @(posedge core_clock);
      trace_valid <= 1'b0;
      trace_last <= 1'b0;
    end
  endtask

  task start_read;
    input [25:0] length;
    begin
      @(posedge usb_clock);
      readback_start <= 1'b1;
      readback_length <= length;
      @(posedge usb_clock);
      while (readback_busy !== 1'b1)
        @(posedge usb_clock);
      readback_start <= 1'b0;
    end
  endtask

  // A burst of 8 words takes about 17 sdram clocks. The word held at the
  // fifo output has been released to the write side, so the level can read
  // one word short while the host is stalled.
  task wait_read;
    input integer words;
    real read_limit;
    begin
      read_limit = $realtime + 2.0 * words * 17 * 10.0 / 8 + 2000.0;
      while (readback_level + 1 < words && $realtime < read_limit)
        @(posedge core_clock);
      repeat (20) @(posedge core_clock);
      $display("  read-back occupancy %0d for %0d words read", readback_level, words);
    end
  endtask

  // status outputs while the reset lasts
  // The reset reaches the core through two synchronizers, so the outputs
  // are sampled from 6 core clocks after it is asserted. The controller
  // keeps running and the units written stay in the SDRAM, so ready and the
  // pointer keep their values. The reset flushes the read-back fifo.
  reg        status_window = 1'b0;
  reg [31:0] pointer_before = 32'd0;
  integer    ready_errors = 0;
  integer    pointer_errors = 0;
  integer    level_errors = 0;
  integer    fifo_errors = 0;
  integer    status_samples = 0;

  always @(posedge core_clock)
    if (status_window) begin
      status_samples = status_samples + 1;
      if (sdram_ready !== 1'b1)
        ready_errors = ready_errors + 1;
      if (trace_pointer !== pointer_before)
        pointer_errors = pointer_errors + 1;
      if (readback_level !== 12'd0)
        level_errors = level_errors + 1;
    end

  always @(posedge usb_clock)
    if (status_window && readback_valid !== 1'b0)
      fifo_errors = fifo_errors + 1;

  // commands at the SDRAM pins
  reg     refresh_window = 1'b0;
  reg     access_window = 1'b0;
  reg     window_closing = 1'b0;
  real    last_refresh = 0.0;
  real    longest_gap = 0.0;
  integer refreshes_in_reset = 0;
  integer activates_in_reset = 0;
  reg [3:0] command;

  always @(posedge sdram_clock) begin
    command = {cs_n_pin, ras_n_pin, cas_n_pin, we_n_pin};
    if (command == 4'b0011 && access_window)
      activates_in_reset = activates_in_reset + 1;
    if (command == 4'b0001) begin
      if (refresh_window) begin
        if ($realtime - last_refresh > longest_gap)
          longest_gap = $realtime - last_refresh;
        if (sdram_reset)
          refreshes_in_reset = refreshes_in_reset + 1;
        if (window_closing)
          refresh_window = 1'b0;
      end
      last_refresh = $realtime;
    end
  end

  integer model_errors;
  real    limit, reset_time, release_time;

  initial begin
    #100;
    fork
      begin @(posedge sdram_clock); sdram_power_on_reset <= 1'b0; sdram_reset <= 1'b0; end
      begin @(posedge core_clock); core_reset <= 1'b0; end
      begin @(posedge usb_clock); usb_reset <= 1'b0; end
    join
    while (sdram_ready !== 1'b1 && $realtime < 260000.0)
      @(posedge core_clock);
    model_errors = memory.error_count;

    // capture and a stalled read-back give every status a value
    case_begin("status_during_reset");
    check(sdram_ready === 1'b1, "SDRAM ready after power-up");
    send_unit(20'd1);
    send_unit(20'd2);
    send_unit(20'd3);
    limit = $realtime + 10000.0;
    while (trace_pointer !== 3 * UNIT_BYTES && $realtime < limit)
      @(posedge core_clock);
    check(trace_pointer === 3 * UNIT_BYTES, "TRACE_POINTER after three units");
    start_read(3 * UNIT_BYTES);
    wait_read(3 * UNIT_BYTES / 4);
    check(readback_level >= 3 * UNIT_BYTES / 4 - 1 && readback_level <= 3 * UNIT_BYTES / 4,
          "read-back occupancy with the host stalled");

    // reset in the middle of a unit
    pointer_before = trace_pointer;
    fork
      send_unit(20'd4);
      begin
        repeat (30) @(posedge core_clock);
        #3.3 sdram_reset = 1'b1;
        reset_time = $realtime;
        refresh_window = 1'b1;
        repeat (6) @(posedge core_clock);
        status_window = 1'b1;
        #500.0 access_window = 1'b1;
      end
    join
    while ($realtime < reset_time + RESET_LENGTH)
      @(posedge sdram_clock);
    status_window = 1'b0;
    access_window = 1'b0;
    sdram_reset <= 1'b0;
    window_closing = 1'b1;
    release_time = $realtime;
    $display("  %0d core clocks sampled in the reset: ready %0d not 1, pointer %0d changed, occupancy %0d nonzero",
             status_samples, ready_errors, pointer_errors, level_errors);
    check(status_samples > 900, "status sampled through the reset");
    check(pointer_before === 3 * UNIT_BYTES, "TRACE_POINTER before the reset");
    check(ready_errors == 0, "STATUS SDRAM ready stays 1");
    check(pointer_errors == 0, "TRACE_POINTER keeps the last unit written");
    check(level_errors == 0, "read-back occupancy reads 0");
    check(fifo_errors == 0, "read-back fifo empty");
    case_end;

    case_begin("refresh_during_reset");
    limit = $realtime + 10000.0;
    while (refresh_window && $realtime < limit)
      @(posedge sdram_clock);
    $display("  %0d refreshes in the reset, longest gap %0.1f ns, %0d ACTIVE commands", refreshes_in_reset,
             longest_gap, activates_in_reset);
    check(refreshes_in_reset >= 2, "auto refresh issued during the reset");
    check(!refresh_window, "auto refresh issued after the reset");
    check(longest_gap > 0.0 && longest_gap <= REFRESH_LIMIT, "refresh interval kept across the reset");
    check(activates_in_reset == 0, "no new burst during the reset");
    check(memory.error_count == model_errors, "no SDRAM command or timing violation");
    case_end;

    // the pointer restarts with the first trace status after the release
    case_begin("status_after_reset");
    limit = release_time + 2000.0;
    while (trace_pointer !== 32'd0 && $realtime < limit)
      @(posedge core_clock);
    @(negedge core_clock);
    $display("  TRACE_POINTER 0 %0.1f ns after the release", $realtime - release_time);
    check(sdram_ready === 1'b1, "STATUS SDRAM ready");
    check(trace_pointer === 32'd0, "capture restarts at offset 0 within 2 us");
    check(readback_aborted === 1'b1, "read in progress aborted");
    #1000.0;
    send_unit(20'd5);
    send_unit(20'd6);
    limit = $realtime + 10000.0;
    while (trace_pointer !== 2 * UNIT_BYTES && $realtime < limit)
      @(posedge core_clock);
    check(trace_pointer === 2 * UNIT_BYTES, "TRACE_POINTER after two new units");
    start_read(2 * UNIT_BYTES);
    wait_read(2 * UNIT_BYTES / 4);
    check(readback_level >= 2 * UNIT_BYTES / 4 - 1 && readback_level <= 2 * UNIT_BYTES / 4,
          "read-back occupancy after a new read");
    check(memory.error_count == model_errors, "no SDRAM command or timing violation");
    case_end;

    $display("sdram_reset_status: %0d passed, %0d failed", passed, failed);
    $finish(0);
  end

  initial begin
    #1000000.0;
    $display("  FAIL watchdog: simulation ran past 1 ms");
    $display("sdram_reset_status: %0d passed, %0d failed", passed, failed + 1);
    $finish(0);
  end

endmodule
