`timescale 1ps / 1ps

`ifndef TOPTB_MACROBLOCKS
`define TOPTB_MACROBLOCKS 512
`endif

`ifndef TOPTB_STORED_MACROBLOCKS
`define TOPTB_STORED_MACROBLOCKS `TOPTB_MACROBLOCKS
`endif

`ifndef TOPTB_SDRAM_TABLE_WIDTH
`define TOPTB_SDRAM_TABLE_WIDTH 17
`endif

module top_tb;

  localparam real MICROSECOND = 1.0e6;
  localparam MAX_MACROBLOCKS = `TOPTB_MACROBLOCKS;
  localparam TRACE_WORDS = 128 * `TOPTB_STORED_MACROBLOCKS;
  localparam MAX_EVENTS = 64;
  localparam ERROR_PRINTS = 40;

  // registers
  localparam [15:0] ID = 16'h0000;
  localparam [15:0] VERSION = 16'h0001;
  localparam [15:0] CAPABILITY = 16'h0002;
  localparam [15:0] CONTROL = 16'h0010;
  localparam [15:0] STATUS = 16'h0011;
  localparam [15:0] FLAGS = 16'h0012;
  localparam [15:0] DOMAIN_RESET = 16'h0013;
  localparam [15:0] FRAME_WIDTH = 16'h0014;
  localparam [15:0] REPLAY_TIMEOUT = 16'h0018;
  localparam [15:0] CONTROL_INTERVAL = 16'h0019;
  localparam [15:0] TABLE_ADDRESS = 16'h0020;
  localparam [15:0] TABLE_LENGTH = 16'h0021;
  localparam [15:0] TABLE_DATA = 16'h0022;
  localparam [15:0] TABLE_STATUS = 16'h0023;
  localparam [15:0] TABLE_WORDS = 16'h0024;
  localparam [15:0] TABLE_CRC = 16'h0025;
  localparam [15:0] TRACE_POINTER = 16'h0030;
  localparam [15:0] TRACE_RING = 16'h0031;

  localparam [31:0] RUN = 32'h01;
  localparam [31:0] TRACE_ENABLE = 32'h02;
  localparam [31:0] COUNTER_CLEAR = 32'h04;
  localparam [31:0] CHROMA_422 = 32'h08;
  localparam [31:0] LINK_RESTART = 32'h10;

  // host events of events.txt
  localparam EVENT_RUN_PAUSE = 7;
  localparam EVENT_LINK_RESTART = 10;
  localparam EVENT_DOMAIN_RESET = 11;
  localparam EVENT_BOARD_RESET = 12;
  localparam EVENT_GARBAGE = 2;
  localparam EVENT_RETURN_CORRUPT = 4;
  localparam EVENT_DROP_CONTROL = 6;
  localparam EVENT_OTHER_FORMAT = 15;
  localparam EVENT_FORMAT_REFUSED = 16;
  localparam EVENT_FORMAT_HELD = 17;
  localparam EVENT_REPLAY_LEVELS = 21;

  // board
  reg board_clock = 1'b0;
  reg board_reset_n = 1'b1;

  always #20000 board_clock = ~board_clock;

  // pins
  wire        link_left_clock, link_right_clock;
  wire [11:0] link_left_data, link_right_data;
  wire        return_clock, return_stop;
  wire [2:0]  return_data;
  wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0]  sdram_ba;
  wire [12:0] sdram_a;
  wire [3:0]  sdram_dqm;
  wire [31:0] sdram_dq;
  wire        usb_clkout, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  wire [7:0]  usb_data;

`ifdef MOCK_ESTIMATOR
  mock_estimator dut (
`else
  galliard_top dut (
`endif
      .board_clock(board_clock),
      .board_reset_n(board_reset_n),
      .link_left_clock(link_left_clock),
      .link_left_data(link_left_data),
      .link_right_clock(link_right_clock),
      .link_right_data(link_right_data),
      .return_clock(return_clock),
      .return_data(return_data),
      .return_stop(return_stop),
      .sdram_clk(sdram_clk),
      .sdram_cke(sdram_cke),
      .sdram_cs_n(sdram_cs_n),
      .sdram_ras_n(sdram_ras_n),
      .sdram_cas_n(sdram_cas_n),
      .sdram_we_n(sdram_we_n),
      .sdram_ba(sdram_ba),
      .sdram_a(sdram_a),
      .sdram_dqm(sdram_dqm),
      .sdram_dq(sdram_dq),
      .usb_clkout(usb_clkout),
      .usb_data(usb_data),
      .usb_rxf_n(usb_rxf_n),
      .usb_txe_n(usb_txe_n),
      .usb_rd_n(usb_rd_n),
      .usb_wr_n(usb_wr_n),
      .usb_oe_n(usb_oe_n),
      .usb_siwu_n(usb_siwu_n)
  );

  partner partner_model (
      .left_clock(link_left_clock),
      .left_data(link_left_data),
      .right_clock(link_right_clock),
      .right_data(link_right_data),
      .return_clock(return_clock),
      .return_data(return_data),
      .return_stop(return_stop)
  );

  usb_host host (
      .usb_clkout(usb_clkout),
      .usb_data(usb_data),
      .usb_rxf_n(usb_rxf_n),
      .usb_txe_n(usb_txe_n),
      .usb_rd_n(usb_rd_n),
      .usb_wr_n(usb_wr_n),
      .usb_oe_n(usb_oe_n),
      .usb_siwu_n(usb_siwu_n)
  );

  // board round trip of the sdram read path (4 ns, inside the 3.3 to 8.6 ns that the controller's
  // capture edge needs), all of it put on the clock trace
  wire sdram_board_clock;
  assign #4000 sdram_board_clock = sdram_clk;

  sdram_model #(
      .TABLE_WIDTH(`TOPTB_SDRAM_TABLE_WIDTH)
  ) memory (
      .clock(sdram_board_clock),
      .cke(sdram_cke),
      .cs_n(sdram_cs_n),
      .ras_n(sdram_ras_n),
      .cas_n(sdram_cas_n),
      .we_n(sdram_we_n),
      .ba(sdram_ba),
      .address(sdram_a),
      .dqm(sdram_dqm),
      .dq(sdram_dq)
  );

  // case settings
  reg [8*64-1:0]  name;
  reg [8*512-1:0] path;
  integer macroblock_count, frame_count, width, chroma422, use_host, traffic, register_checks;
  integer replay_timeout_us, expect_restart, expect_loss, expect_no_stop, core_reset_case;
  integer trace_restart, limit_us, status_value, unit_words, restart_counters, trace_enable;
  integer count_restarts;
  integer stored_macroblocks, ring_log2;
  integer control_interval_us, reset_reads;
  integer current_format, format_restarts, format_checks, other_format_events;
  integer trace_total;
  integer mb_trace_base [0:`TOPTB_STORED_MACROBLOCKS-1];
  integer mb_trace_format [0:`TOPTB_STORED_MACROBLOCKS-1];
  reg [31:0] ring_bytes;
  reg [31:0] trace_bit;

  reg [47:0] trace_memory [0:TRACE_WORDS-1];
  integer    event_count;
  integer    event_kind [0:MAX_EVENTS-1];
  integer    event_a [0:MAX_EVENTS-1];
  integer    event_b [0:MAX_EVENTS-1];
  integer    event_c [0:MAX_EVENTS-1];
  integer    event_d [0:MAX_EVENTS-1];
  reg        event_done [0:MAX_EVENTS-1];

  integer errors;
  integer sdram_excused;
  reg     finished;
  reg [8*120-1:0] stage;
  real    reset_release;
  reg     run_expected;
  real    run_changed;
  reg     check_outputs;

  integer handle, index, value;

  initial begin
    errors = 0;
    sdram_excused = 0;
    finished = 1'b0;
    stage = "reset";
    run_expected = 1'b0;
    run_changed = 0.0;
    check_outputs = 1'b0;
    name = "unnamed";
    macroblock_count = 0;
    frame_count = 1;
    width = 80;
    chroma422 = 0;
    use_host = 1;
    traffic = 1;
    register_checks = 0;
    replay_timeout_us = 0;
    expect_restart = 0;
    expect_loss = 0;
    expect_no_stop = 0;
    core_reset_case = 0;
    trace_restart = 0;
    restart_counters = 0;
    count_restarts = 0;
    trace_enable = 1;
    limit_us = 3000;
    event_count = 0;
    status_value = $value$plusargs("name=%s", name);
    status_value = $value$plusargs("macroblock_count=%d", macroblock_count);
    status_value = $value$plusargs("frame_count=%d", frame_count);
    status_value = $value$plusargs("width=%d", width);
    status_value = $value$plusargs("chroma422=%d", chroma422);
    status_value = $value$plusargs("host=%d", use_host);
    status_value = $value$plusargs("traffic=%d", traffic);
    status_value = $value$plusargs("register_checks=%d", register_checks);
    status_value = $value$plusargs("replay_timeout_us=%d", replay_timeout_us);
    status_value = $value$plusargs("expect_restart=%d", expect_restart);
    status_value = $value$plusargs("expect_loss=%d", expect_loss);
    status_value = $value$plusargs("expect_no_stop=%d", expect_no_stop);
    status_value = $value$plusargs("core_reset=%d", core_reset_case);
    status_value = $value$plusargs("trace_restart=%d", trace_restart);
    status_value = $value$plusargs("trace_enable=%d", trace_enable);
    trace_bit = trace_enable ? TRACE_ENABLE : 32'd0;
    status_value = $value$plusargs("limit_us=%d", limit_us);
    status_value = $value$plusargs("restart_counters=%d", restart_counters);
    control_interval_us = 0;
    status_value = $value$plusargs("control_interval_us=%d", control_interval_us);
    reset_reads = 0;
    status_value = $value$plusargs("reset_reads=%d", reset_reads);
    status_value = $value$plusargs("count_restarts=%d", count_restarts);
    unit_words = chroma422 ? 117 : 106;
    stored_macroblocks = macroblock_count;
    status_value = $value$plusargs("stored_macroblocks=%d", stored_macroblocks);
    ring_log2 = 26;
    status_value = $value$plusargs("trace_ring=%d", ring_log2);
    ring_bytes = 32'd1 << ring_log2;
    current_format = chroma422;
    format_restarts = 0;
    format_checks = chroma422;
    for (index = 0; index < stored_macroblocks && index < `TOPTB_STORED_MACROBLOCKS; index = index + 1)
      mb_trace_format[index] = chroma422;
    if ($value$plusargs("formats=%s", path)) begin
      format_checks = 1;
      handle = $fopen(path, "r");
      for (index = 0; index < stored_macroblocks && index < `TOPTB_STORED_MACROBLOCKS; index = index + 1)
        status_value = $fscanf(handle, "%d\n", mb_trace_format[index]);
      $fclose(handle);
    end
    trace_total = 0;
    for (index = 0; index < stored_macroblocks && index < `TOPTB_STORED_MACROBLOCKS; index = index + 1) begin
      mb_trace_base[index] = trace_total;
      trace_total = trace_total + (mb_trace_format[index] ? 117 : 106);
    end
    if ($value$plusargs("trace=%s", path))
      $readmemh(path, trace_memory, 0, trace_total - 1);
    if ($value$plusargs("events=%s", path)) begin
      handle = $fopen(path, "r");
      value = 1;
      while (value != 0 && event_count < MAX_EVENTS) begin
        status_value = $fscanf(handle, "%d %d %d %d %d\n", value, event_a[event_count],
                               event_b[event_count], event_c[event_count], event_d[event_count]);
        if (status_value != 5)
          value = 0;
        if (value != 0) begin
          event_kind[event_count] = value;
          event_done[event_count] = 1'b0;
          event_count = event_count + 1;
        end
      end
      $fclose(handle);
    end
    other_format_events = 0;
    for (index = 0; index < event_count; index = index + 1)
      if (event_kind[index] == EVENT_OTHER_FORMAT) begin
        other_format_events = other_format_events + 1;
        format_checks = 1;
      end
  end

  // failures
  task fail;
    input [8*120-1:0] message;
    begin
      if (errors < ERROR_PRINTS)
        $display("toptb: ERROR %0.3f us: %0s", $realtime / MICROSECOND, message);
      errors = errors + 1;
    end
  endtask

  task check_value;
    input [8*48-1:0] what;
    input [31:0] value;
    input [31:0] expected;
    begin
      if (value !== expected) begin
        if (errors < ERROR_PRINTS)
          $display("toptb: ERROR %0.3f us: %0s is %08h, expected %08h", $realtime / MICROSECOND,
                   what, value, expected);
        errors = errors + 1;
      end
    end
  endtask

  function integer total_errors;
    input dummy;
    begin
      total_errors = errors + partner_model.errors + host.errors + memory.error_count -
                     sdram_excused;
`ifdef MOCK_ESTIMATOR
      total_errors = total_errors + dut.errors;
`endif
    end
  endfunction

  task finish_case;
    input [8*120-1:0] reason;
    begin
      if (!finished) begin
        finished = 1'b1;
        $display("toptb: partner: %0d NAKs and %0d resends on the forward link, %0d timer expiries, %0d NAKs and %0d duplicates on the return link, %0d stop rises, %0d and %0d corrupted records",
                 partner_model.forward_naks, partner_model.forward_resends,
                 partner_model.timer_expiries, partner_model.return_naks_sent,
                 partner_model.return_duplicates, partner_model.stop_rises,
                 partner_model.corruptions_sent[0], partner_model.corruptions_sent[1]);
        $display("toptb: return link %0s, %0s, %0d control records, last states left %0d right %0d, epoch %0s",
                 partner_model.return_present ? "clock present" : "no clock",
                 partner_model.return_aligned ? "aligned" : "not aligned",
                 partner_model.control_records, partner_model.side_state[0],
                 partner_model.side_state[1], partner_model.epoch_valid ? "taken" : "not taken");
        if (reason != 0 || total_errors(0) != 0) begin
          $display("toptb: case %0s: FAIL at %0.1f us, stage %0s: %0s (errors: testbench %0d, partner %0d, host %0d, sdram model %0d; %0d of %0d results)",
                   name, $realtime / MICROSECOND, stage, reason == 0 ? "checks failed" : reason,
                   errors, partner_model.errors, host.errors, memory.error_count - sdram_excused,
                   partner_model.results_received, macroblock_count);
        end else begin
          $display("toptb: case %0s: PASS at %0.1f us (%0d of %0d results, %0d restarts)",
                   name, $realtime / MICROSECOND, partner_model.results_received, macroblock_count,
                   partner_model.restarts_after_run);
        end
        $finish;
      end
      // the caller goes no further
      forever
        #(1000.0 * MICROSECOND);
    end
  endtask

  // time limit
  initial begin : time_limit
    integer mb, listed;
    #1;
    #(limit_us * MICROSECOND);
    listed = 0;
    for (mb = 0; mb < macroblock_count; mb = mb + 1)
      if (partner_model.mb_status[mb] <= 1 && listed < 12) begin
        $display("toptb: macroblock %0d (serial %0d) %0s", mb, partner_model.mb_serial[mb],
                 partner_model.mb_status[mb] == 0 ? "not sent" : "sent, no result");
        listed = listed + 1;
      end
    finish_case("time limit reached");
  end

  // four-state check of the control outputs after reset
  always @(posedge board_clock or posedge usb_clkout or posedge sdram_clk) begin
    if (check_outputs) begin
      if (^{return_clock, return_data, return_stop} === 1'bx)
        fail("unknown level on return_clock, return_data or return_stop");
      if (^{sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm} === 1'bx)
        fail("unknown level on an sdram clock, command or mask pin");
      if (^{usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n} === 1'bx)
        fail("unknown level on usb_rd_n, usb_wr_n, usb_oe_n or usb_siwu_n");
    end
  end

  always @(posedge sdram_clk) begin
    if (check_outputs && sdram_cs_n === 1'b0 && ^{sdram_ba, sdram_a} === 1'bx)
      fail("unknown sdram address with a command");
  end

  // stop is high while run is 0
  always @(posedge board_clock) begin
    if (check_outputs && !run_expected && $realtime - run_changed > 2.0 * MICROSECOND &&
        return_stop !== 1'b1)
      fail("return_stop low while run is 0");
  end

  task set_run;
    input value;
    begin
      run_expected = value;
      run_changed = $realtime;
    end
  endtask

  // an SDRAM or board reset stops refresh for longer than one refresh interval by design, so
  // what the SDRAM model reports until the controller has initialized again is not counted
  task excuse_sdram;
    input real window;
    fork
      begin : excuse
        integer reports;
        reports = memory.error_count;
        #(window);
        sdram_excused = sdram_excused + memory.error_count - reports;
        $display("toptb: %0.3f us: %0d SDRAM model reports during the reset window not counted",
                 $realtime / MICROSECOND, memory.error_count - reports);
      end
    join_none
  endtask

  // board reset
  task board_reset;
    begin
      check_outputs = 1'b0;
      set_run(1'b0);
      board_reset_n = 1'b0;
      #(2.0 * MICROSECOND);
      board_reset_n = 1'b1;
      reset_release = $realtime;
      fork
        begin
          #(5.0 * MICROSECOND);
          check_outputs = 1'b1;
        end
      join_none
    end
  endtask

  // host steps
  reg [31:0] data;
  reg [7:0]  answer;
  integer    written;

  task expect_done;
    input [8*48-1:0] what;
    begin
      if (!host.failed && answer !== 8'h00) begin
        if (errors < ERROR_PRINTS)
          $display("toptb: ERROR %0.3f us: %0s answered status %02h", $realtime / MICROSECOND, what,
                   answer);
        errors = errors + 1;
      end
    end
  endtask

  task write_register;
    input [15:0] address;
    input [31:0] value;
    input [7:0]  expected;
    begin
      host.register_write(address, value, answer);
      if (!host.failed && answer !== expected) begin
        if (errors < ERROR_PRINTS)
          $display("toptb: ERROR %0.3f us: write of %08h to %04h answered status %02h, expected %02h",
                   $realtime / MICROSECOND, value, address, answer, expected);
        errors = errors + 1;
      end
    end
  endtask

  task read_register;
    input  [15:0] address;
    output [31:0] value;
    begin
      host.register_read(address, value, answer);
      if (!host.failed && answer !== 8'h00) begin
        if (errors < ERROR_PRINTS)
          $display("toptb: ERROR %0.3f us: read of %04h answered status %02h", $realtime / MICROSECOND,
                   address, answer);
        errors = errors + 1;
      end
    end
  endtask

  task load_tables;
    input [31:0] length;
    input [31:0] crc_flip;
    integer count;
    reg [31:0] expected_crc;
    begin
      stage = "table load";
      check_value("table file magic", host.table_words[0], 32'h47435442);
      check_value("table file version", host.table_words[1], 32'h00000001);
      count = host.table_words[2];
      write_register(TABLE_ADDRESS, 32'd0, 8'h00);
      write_register(TABLE_LENGTH, length, 8'h00);
      host.burst_write(TABLE_DATA, 3, count, 32'd0, answer, written);
      expect_done("table data burst");
      if (!host.failed)
        check_value("table data words written", written, count);
      read_register(TABLE_CRC, data);
      expected_crc = host.table_words[3 + count] ^ 32'hFFFFFFFF;
      check_value("TABLE_CRC before the CRC word", data, expected_crc);
      read_register(TABLE_STATUS, data);
      check_value("TABLE_STATUS before the CRC word", data[3:0], 4'b1000);
      host.burst_write(TABLE_DATA, 3 + count, 1, crc_flip, answer, written);
      expect_done("table CRC burst");
      read_register(TABLE_WORDS, data);
      check_value("TABLE_WORDS", data, count + 1);
    end
  endtask

  task wait_sdram_ready;
    real deadline;
    begin
      stage = "waiting for SDRAM ready";
      deadline = $realtime + 400.0 * MICROSECOND;
      data = 32'd0;
      while (!host.failed && !data[12] && $realtime < deadline) begin
        read_register(STATUS, data);
        if (!data[12])
          #(10.0 * MICROSECOND);
      end
      if (!host.failed && !data[12])
        fail("STATUS.sdram_ready not set within 400 us");
    end
  endtask

  integer link_restarts_at_run;

  integer brought_up = 0;

  // a core reset keeps CONTROL.chroma_422, the board reset clears it
  reg format_kept = 1'b0;

  function [31:0] format_bit;
    input integer format;
    begin
      format_bit = format ? CHROMA_422 : 32'd0;
    end
  endfunction

  // An accepted format change restarts the link, and the partner takes the new format when it
  // takes the new epoch. The host waits until both sides are ready in that epoch.
  task change_format;
    input integer format;
    input [31:0] other_bits;
    reg [1:0] epoch_before;
    reg ready;
    real deadline;
    begin
      $display("toptb: %0.3f us: host changes the chroma format to %0s", $realtime / MICROSECOND,
               format ? "4:2:2" : "4:2:0");
      read_register(STATUS, data);
      epoch_before = data[9:8];
      partner_model.format_next = format;
      write_register(CONTROL, other_bits | format_bit(format), 8'h00);
      read_register(CONTROL, data);
      check_value("CONTROL.chroma_422 after an accepted change", data[3], format);
      current_format = format;
      ready = 1'b0;
      deadline = $realtime + 1500.0 * MICROSECOND;
      while (!host.failed && !ready && $realtime < deadline) begin
        #(5.0 * MICROSECOND);
        read_register(STATUS, data);
        ready = data[9:8] != epoch_before && partner_model.epoch_valid &&
                !partner_model.awaiting_epoch && partner_model.epoch == data[9:8] &&
                partner_model.link_ready;
      end
      if (!ready)
        fail("no link restart within 1.5 ms of the format change");
      if (partner_model.run_started)
        format_restarts = format_restarts + 1;
    end
  endtask

  // between frames of different formats: run cleared, idle, format changed, run set
  task change_between_frames;
    integer format;
    real deadline;
    begin
      format = partner_model.mb_format[partner_model.next_mb];
      write_register(CONTROL, trace_bit | format_bit(current_format), 8'h00);
      set_run(1'b0);
      deadline = $realtime + 200.0 * MICROSECOND;
      data = 32'd1;
      while (!host.failed && data[0] && $realtime < deadline) begin
        #(2.0 * MICROSECOND);
        read_register(STATUS, data);
      end
      if (data[0])
        fail("STATUS.active still 1 200 us after run was cleared between frames");
      // the partner's ACK of the last result arrives first, so the restart discards no result
      #(10.0 * MICROSECOND);
      change_format(format, trace_bit);
      set_run(1'b1);
      write_register(CONTROL, RUN | trace_bit | format_bit(current_format), 8'h00);
    end
  endtask

  // a refused format change leaves CONTROL as it was
  task check_refused;
    input [31:0] refused_before;
    begin
      read_register(FLAGS, data);
      check_value("FLAGS write_refused after a refused change", data[11], 1'b1);
      write_register(FLAGS, 32'h00000800, 8'h00);
      read_register(CONTROL, data);
      check_value("CONTROL.chroma_422 after a refused change", data[3], current_format);
      check_value("CONTROL.run after a refused change", data[0], run_expected);
      read_register(16'h0240, data);
      check_value("refused writes after a refused format change", data, refused_before + 1);
    end
  endtask

  task bring_up;
    begin
      stage = "identification";
      host.resynchronize;
      read_register(ID, data);
      if (host.failed) begin
        finish_case("no answer from the USB bridge");
      end
      check_value("ID", data, 32'h47434142);
      read_register(CAPABILITY, data);
      $display("toptb: %0.3f us: CAPABILITY %08h", $realtime / MICROSECOND, data);
      if (format_checks && !data[16])
        finish_case("4:2:2 cases need CAPABILITY[16], which this release does not set");
      write_register(FRAME_WIDTH, width, 8'h00);
      if (replay_timeout_us != 0)
        write_register(REPLAY_TIMEOUT, replay_timeout_us, 8'h00);
      if (control_interval_us != 0)
        write_register(CONTROL_INTERVAL, control_interval_us, 8'h00);
      load_tables(host.table_words[2], 32'd0);
      read_register(TABLE_STATUS, data);
      check_value("TABLE_STATUS after a good load", data[4:0], 5'b00001);
      wait_sdram_ready;
      if (ring_log2 != 26)
        write_register(TRACE_RING, ring_log2, 8'h00);
      // every FIFO empty after power-up, before any traffic
      if (!brought_up)
        check_occupancies;
      brought_up = 1;
      read_register(CONTROL, data);
      if (format_kept)
        check_value("CONTROL.chroma_422 after a core reset", data[3], current_format);
      else
        check_value("CONTROL.chroma_422 after the board reset", data[3], 1'b0);
      if (data[3] != current_format)
        change_format(current_format, 32'd0);
      format_kept = 1'b0;
      read_register(16'h0226, data);
      link_restarts_at_run = data;
      // flags from power-up are cleared, so the end checks see the run alone
      write_register(FLAGS, 32'hFFFFFFFF, 8'h00);
      stage = "run";
      // stop may fall as soon as the write lands, before its answer
      set_run(1'b1);
      write_register(CONTROL, RUN | trace_bit | format_bit(current_format), 8'h00);
      if (host.failed)
        finish_case("no answer from the USB bridge");
      partner_model.run_started = 1'b1;
      $display("toptb: %0.3f us: run set", $realtime / MICROSECOND);
    end
  endtask

  // host events, triggered when the partner begins a macroblock
  reg [31:0] saved_refused;

  // a link restart or domain reset can wait a given time after its macroblock is begun
  function integer event_delay;
    input integer entry;
    begin
      event_delay = 0;
      if (event_kind[entry] == EVENT_LINK_RESTART)
        event_delay = event_b[entry];
      if (event_kind[entry] == EVENT_DOMAIN_RESET)
        event_delay = event_c[entry];
    end
  endfunction

  function timed_event_pending;
    input dummy;
    integer entry;
    begin
      timed_event_pending = 1'b0;
      for (entry = 0; entry < event_count; entry = entry + 1)
        if (!event_done[entry] && event_delay(entry) > 0)
          timed_event_pending = 1'b1;
    end
  endfunction

  task host_events;
    integer entry, count;
    begin
      for (entry = 0; entry < event_count; entry = entry + 1) begin
        // a domain reset in a hold case waits until both frame-start records are out
        if (!event_done[entry] && partner_model.next_mb > event_a[entry] &&
            $realtime >= partner_model.mb_begun[event_a[entry]] + event_delay(entry) * 1000.0 &&
            (event_kind[entry] != EVENT_DOMAIN_RESET || partner_model.event_find(14) < 0 ||
             partner_model.hold_stage != 0) &&
            (event_kind[entry] == EVENT_RUN_PAUSE || event_kind[entry] == EVENT_LINK_RESTART ||
             event_kind[entry] == EVENT_DOMAIN_RESET || event_kind[entry] == EVENT_BOARD_RESET ||
             event_kind[entry] == EVENT_FORMAT_REFUSED || event_kind[entry] == EVENT_FORMAT_HELD ||
             event_kind[entry] == EVENT_REPLAY_LEVELS)) begin
          event_done[entry] = 1'b1;
          case (event_kind[entry])
            EVENT_RUN_PAUSE: begin
              $display("toptb: %0.3f us: run cleared for %0.1f us", $realtime / MICROSECOND,
                       event_b[entry] / 1000.0);
              write_register(CONTROL, trace_bit | format_bit(current_format), 8'h00);
              set_run(1'b0);
              #(event_b[entry] * 1000.0);
              set_run(1'b1);
              write_register(CONTROL, RUN | trace_bit | format_bit(current_format), 8'h00);
            end
            EVENT_LINK_RESTART: begin
              $display("toptb: %0.3f us: host requests a link restart", $realtime / MICROSECOND);
              write_register(CONTROL, RUN | trace_bit | format_bit(current_format) | LINK_RESTART,
                             8'h00);
            end
            EVENT_DOMAIN_RESET: begin
              $display("toptb: %0.3f us: DOMAIN_RESET %02h", $realtime / MICROSECOND, event_b[entry]);
              if (event_b[entry] & 32'h09) begin
                // the answer can be lost; bytes stay offered through the reset
                if (event_b[entry] & 32'h01)
                  set_run(1'b0);
                host.put(8'h01);
                host.put(DOMAIN_RESET[15:8]);
                host.put(DOMAIN_RESET[7:0]);
                host.put(8'h00);
                host.put(8'h00);
                host.put(8'h00);
                host.put(event_b[entry]);
                for (count = 0; count < 64; count = count + 1)
                  host.no_operation;
                host.resynchronize;
                if (event_b[entry] & 32'h01) begin
                  format_kept = 1'b1;
                  bring_up;
                end
              end else begin
                if (event_b[entry] & 32'h04)
                  excuse_sdram(60.0 * MICROSECOND);
                read_through_reset(event_b[entry]);
              end
            end
            EVENT_FORMAT_REFUSED: begin
              $display("toptb: %0.3f us: host tries to change the chroma format while running",
                       $realtime / MICROSECOND);
              read_register(16'h0240, saved_refused);
              write_register(CONTROL, RUN | trace_bit | format_bit(!current_format), 8'h01);
              check_refused(saved_refused);
            end
            EVENT_FORMAT_HELD: begin
              $display("toptb: %0.3f us: run cleared, records held at a FIFO head, host tries to change the chroma format",
                       $realtime / MICROSECOND);
              write_register(CONTROL, trace_bit | format_bit(current_format), 8'h00);
              set_run(1'b0);
              #(5.0 * MICROSECOND);
              read_register(STATUS, data);
              check_value("STATUS.active with records held at a FIFO head", data[0], 1'b1);
              read_register(16'h0240, saved_refused);
              if ($realtime >= partner_model.stall_until[1])
                fail("the right side stall ended before the format change was tried");
              write_register(CONTROL, trace_bit | format_bit(!current_format), 8'h01);
              check_refused(saved_refused);
              set_run(1'b1);
              write_register(CONTROL, RUN | trace_bit | format_bit(current_format), 8'h00);
            end
            EVENT_REPLAY_LEVELS: begin
              $display("toptb: %0.3f us: replay buffer occupancy read across a tx reset",
                       $realtime / MICROSECOND);
              #(event_b[entry] * 1000.0);
              replay_levels_through_reset(1'b1, 1'b0);
            end
            EVENT_BOARD_RESET: begin
              $display("toptb: %0.3f us: board reset", $realtime / MICROSECOND);
              partner_model.run_started = 1'b1;
              excuse_sdram(300.0 * MICROSECOND);
              board_reset;
              bring_up;
            end
          endcase
        end
      end
    end
  endtask

  // STATUS reads queued behind the DOMAIN_RESET write keep the register port busy from the write
  // until after the 4 us pulse, so a read meets the first clocks after the reset ends
  localparam STREAM_READS = 64;

  task read_through_reset;
    input [31:0] mask;
    integer count, position;
    reg [7:0] status, value;
    begin
      host.put(8'h01);
      host.put(DOMAIN_RESET[15:8]);
      host.put(DOMAIN_RESET[7:0]);
      host.put(mask[31:24]);
      host.put(mask[23:16]);
      host.put(mask[15:8]);
      host.put(mask[7:0]);
      for (count = 0; count < STREAM_READS; count = count + 1) begin
        host.put(8'h02);
        host.put(STATUS[15:8]);
        host.put(STATUS[7:0]);
      end
      host.expect_byte(8'h81, "DOMAIN_RESET write answer");
      host.get(status);
      host.responses = host.responses + 1;
      check_value("DOMAIN_RESET write status", status, 8'h00);
      for (count = 0; count < STREAM_READS && !host.failed; count = count + 1) begin
        host.expect_byte(8'h82, "STATUS read answer");
        host.get(status);
        for (position = 0; position < 4; position = position + 1)
          host.get(value);
        host.responses = host.responses + 1;
        check_value("STATUS read status during a domain reset", status, 8'h00);
      end
      $display("toptb: %0.3f us: %0d STATUS reads answered through the reset", $realtime / MICROSECOND,
               count);
    end
  endtask

  // Replay buffer occupancy (0x0105) and records (0x0106) read one at a time from before a tx
  // reset until after it. No value may exceed the depth. A read issued after the return clock had
  // been stopped for 200 ns and answered before it ran again falls inside the reset, and the
  // reset empties the buffer, so it must read 0. With change_format the host also writes the other
  // chroma format inside the reset, which must be accepted with the buffer empty and run at 0.
  task replay_levels_through_reset;
    input expect_filled;
    input change_format;
    integer inside_reads, filled_reads, record_depth;
    reg format_written;
    reg [31:0] level, records;
    real issued, deadline;
    begin
      record_depth = current_format ? 4 : 5;
      inside_reads = 0;
      filled_reads = 0;
      format_written = 1'b0;
      read_register(16'h0105, level);
      if (level[15:0] != 0)
        filled_reads = filled_reads + 1;
      $display("toptb: %0.3f us: replay buffer %0d words, largest %0d, before the tx reset",
               $realtime / MICROSECOND, level[15:0], level[31:16]);
      write_register(DOMAIN_RESET, 32'h02, 8'h00);
      deadline = $realtime + 16.0 * MICROSECOND;
      while (!host.failed && $realtime < deadline) begin
        issued = $realtime;
        read_register(16'h0105, level);
        read_register(16'h0106, records);
        if (level[15:0] > 512 || level[31:16] > 512 || records[15:0] > record_depth ||
            records[31:16] > record_depth) begin
          if (errors < ERROR_PRINTS)
            $display("toptb: ERROR %0.3f us: replay buffer reads %08h and records %08h, depth 512 words and %0d records",
                     $realtime / MICROSECOND, level, records, record_depth);
          errors = errors + 1;
        end
        if (issued - partner_model.deserializer.last_edge >= 200000.0 &&
            partner_model.deserializer.last_edge <= issued) begin
          inside_reads = inside_reads + 1;
          $display("toptb: %0.3f us: inside the tx reset the replay buffer reads %08h and records %08h",
                   $realtime / MICROSECOND, level, records);
          if (level[15:0] != 0 || records[15:0] != 0) begin
            if (errors < ERROR_PRINTS)
              $display("toptb: ERROR %0.3f us: replay buffer reads %0d words and %0d records inside a tx reset",
                       $realtime / MICROSECOND, level[15:0], records[15:0]);
            errors = errors + 1;
          end
          if (change_format && !format_written) begin
            format_written = 1'b1;
            issued = $realtime;
            write_register(CONTROL, trace_bit | format_bit(!current_format), 8'h00);
            if (partner_model.deserializer.last_edge > issued)
              fail("the format change did not fall inside the tx reset");
            current_format = !current_format;
            read_register(CONTROL, data);
            check_value("CONTROL.chroma_422 after a write in a tx reset", data[3], current_format);
          end
        end else if (inside_reads == 0 && level[15:0] != 0) begin
          filled_reads = filled_reads + 1;
        end
      end
      if (inside_reads == 0)
        fail("no replay buffer read fell inside the tx reset");
      if (expect_filled && filled_reads == 0)
        fail("the replay buffer was empty before the tx reset");
      if (change_format && !format_written)
        fail("no format change was written inside the tx reset");
    end
  endtask

  // end checks
  // macroblocks dropped on purpose, with a record of the other format, expect no result
  function integer results_expected;
    input dummy;
    integer mb;
    begin
      results_expected = 0;
      for (mb = 0; mb < macroblock_count; mb = mb + 1)
        if (partner_model.mb_status[mb] != 5 || other_format_events == 0)
          results_expected = results_expected + 1;
    end
  endfunction

  task check_counters;
    integer side, entry, garbage, return_corrupt, drop_control;
    begin
      stage = "counters";
      garbage = 0;
      return_corrupt = 0;
      drop_control = 0;
      for (entry = 0; entry < event_count; entry = entry + 1) begin
        if (event_kind[entry] == EVENT_GARBAGE)
          garbage = garbage | (1 << event_a[entry]);
        if (event_kind[entry] == EVENT_RETURN_CORRUPT)
          return_corrupt = return_corrupt + 1;
        if (event_kind[entry] == EVENT_DROP_CONTROL)
          drop_control = 1;
      end

      read_register(FLAGS, data);
      $display("toptb: %0.3f us: FLAGS %08h", $realtime / MICROSECOND, data);
      check_value("FLAGS partner loss", data[1:0] != 0, expect_loss != 0);
      if (!core_reset_case)
        check_value("FLAGS link restart", data[2], expect_restart + format_restarts != 0);
      if (!expect_restart && other_format_events == 0)
        check_value("FLAGS macroblock dropped and results discarded", data[4:3], 2'b00);
      if (!expect_restart && other_format_events != 0)
        check_value("FLAGS results discarded", data[4], 1'b0);
      check_value("FLAGS format_mismatch", data[15], other_format_events != 0);
      if (partner_model.held_mb >= 0)
        check_value("FLAGS macroblock dropped", data[3], 1'b1);
      // after a board reset the flag is set before the host clears FLAGS
      if (!trace_restart)
        check_value("FLAGS trace drop and trace restarted", data[10:9], 2'b00);
      else if (!core_reset_case)
        check_value("FLAGS trace restarted", data[10], 1'b1);
      // the counter read comes after every check of the FLAGS word that it overwrites
      if (format_checks) begin
        read_register(16'h0233, data);
        check_value("records of the other chroma format", data, partner_model.other_format_sent);
      end

      // only the macroblock with the held candidate is incomplete at the reload
      if (partner_model.held_mb >= 0) begin
        read_register(16'h0231, data);
        check_value("macroblocks dropped", data, 1);
      end

      read_register(16'h0226, data);
      if (expect_restart && !core_reset_case && data == link_restarts_at_run)
        fail("no link restart counted");
      if (count_restarts)
        check_value("link restarts since run", data,
                    link_restarts_at_run + expect_restart + format_restarts);
      if (!expect_restart)
        check_value("link restarts since run", data, link_restarts_at_run + format_restarts);

      if (!expect_restart) begin
        read_register(16'h0230, data);
        check_value("macroblocks completed", data, results_expected(0));
        if (other_format_events == 0) begin
          read_register(16'h0231, data);
          check_value("macroblocks dropped", data, 0);
        end
        read_register(16'h0220, data);
        check_value("result records sent", data, results_expected(0));
        for (side = 0; side < 2; side = side + 1) begin
          read_register(16'h0201 + 16 * side, data);
          check_value(side ? "right CRC errors" : "left CRC errors", data,
                      partner_model.corruptions_sent[side]);
          read_register(16'h0205 + 16 * side, data);
          if (partner_model.corruptions_sent[side] > 0 && data == 0)
            fail("no NAK counted for a CRC error");
          read_register(16'h0202 + 16 * side, data);
          if (garbage & (1 << side)) begin
            if (data == 0)
              fail("no framing error counted for a reserved word");
          end else begin
            check_value(side ? "right framing errors" : "left framing errors", data, 0);
          end
        end
        read_register(16'h0222, data);
        if (!drop_control)
          check_value("return NAKs received", data, partner_model.return_naks_sent);
        read_register(16'h0221, data);
        if (return_corrupt > 0 && data == 0)
          fail("no resent result record counted");
        if (drop_control) begin
          read_register(16'h0223, data);
          if (data == 0)
            fail("no replay timer expiry counted while ACKs were lost");
        end
        if (!trace_restart) begin
          read_register(16'h0238, data);
          check_value("trace units written", data, trace_enable ? results_expected(0) : 0);
          read_register(16'h0239, data);
          check_value("trace units dropped", data, 0);
        end
      end

      // counts since the last restart, which a core reset clears
      if (restart_counters) begin
        for (side = 0; side < 2; side = side + 1) begin
          read_register(16'h0200 + 16 * side, data);
          check_value(side ? "right records accepted or dropped" : "left records accepted or dropped",
                      data, partner_model.epoch_records[side]);
          read_register(16'h0201 + 16 * side, data);
          check_value(side ? "right CRC errors since the restart" : "left CRC errors since the restart",
                      data, partner_model.epoch_corruptions[side]);
          read_register(16'h0208 + 16 * side, data);
          check_value(side ? "right restart records accepted" : "left restart records accepted", data, 1);
        end
        read_register(16'h0230, data);
        check_value("macroblocks completed since the restart", data, partner_model.epoch_results);
      end

      read_register(16'h0228, data);
      if (expect_no_stop) begin
        check_value("stop rises caused by slots", data, 0);
        check_value("stop rises seen by the partner", partner_model.stop_rises, 0);
      end

      // receiver counters by reason, printed only
      if ($test$plusargs("link_counters"))
        for (side = 0; side < 2; side = side + 1)
          for (entry = 0; entry < 11; entry = entry + 1) begin
            read_register(16'h0200 + 16 * side + entry, data);
            $display("toptb: counter %04h %0d", 16'h0200 + 16 * side + entry, data);
          end

      // every FIFO empty at the end, largest occupancy within its depth
      check_occupancies;
    end
  endtask

  task check_occupancies;
    integer entry;
    begin
      check_occupancy(16'h0100, 512);
      check_occupancy(16'h0101, 64);
      check_occupancy(16'h0102, 512);
      check_occupancy(16'h0103, 64);
      check_occupancy(16'h0104, 512);
      check_occupancy(16'h0105, 512);
      check_occupancy(16'h0106, 64);
      check_occupancy(16'h0107, 2048);
      check_occupancy(16'h0108, 2048);
      check_occupancy(16'h010B, 4);
      for (entry = 0; entry < 16; entry = entry + 1)
        check_occupancy(16'h0110 + entry, 32);
    end
  endtask

  task check_occupancy;
    input [15:0] address;
    input integer depth;
    begin
      read_register(address, data);
      if (!host.failed && (data[15:0] != 0 || data[31:16] > depth)) begin
        if (errors < ERROR_PRINTS)
          $display("toptb: ERROR %0.3f us: occupancy register %04h is %08h, depth %0d",
                   $realtime / MICROSECOND, address, data, depth);
        errors = errors + 1;
      end
    end
  endtask

  reg [7:0] trace_byte_store [0:6 * 117 * MAX_MACROBLOCKS - 1];

  // trace read back, each unit framed by the format bit of its result header
  task check_trace;
    integer total_bytes, position, chunk, unit, word_index, mb, found, expected_units;
    integer units, last_mb, start, size, total_words;
    reg [47:0] word, expected;
    reg [31:0] previous;
    real deadline;
    begin
      stage = "trace read back";
      expected_units = results_expected(0);

      // capture is complete when the pointer stops moving
      deadline = $realtime + 200.0 * MICROSECOND;
      previous = 32'hFFFFFFFF;
      data = 32'd0;
      while (!host.failed && data != previous && $realtime < deadline) begin
        previous = data;
        #(20.0 * MICROSECOND);
        read_register(TRACE_POINTER, data);
      end
      if (data[31:26] != 0)
        fail("trace ring wrapped in a short case");
      total_bytes = data[25:0];
      $display("toptb: %0.3f us: TRACE_POINTER %08h, %0d bytes", $realtime / MICROSECOND, data,
               total_bytes);
      if (total_bytes > 6 * 117 * MAX_MACROBLOCKS)
        total_bytes = 6 * 117 * MAX_MACROBLOCKS;

      for (position = 0; position < total_bytes && !host.failed; position = position + chunk) begin
        chunk = total_bytes - position;
        if (chunk > 8192)
          chunk = 8192;
        host.trace_read(position, chunk, answer);
        expect_done("trace read");
        for (index = 0; index < chunk; index = index + 1)
          trace_byte_store[position + index] = host.trace_bytes[index];
      end

      total_words = total_bytes / 6;
      units = 0;
      start = 0;
      last_mb = -1;
      while (start < total_words) begin
        unit = units;
        word = trace_word(start);
        size = word[3] ? 117 : 106;
        if (start + size > total_words) begin
          fail("TRACE_POINTER is not a whole number of trace units");
          size = total_words - start;
          found = -2;
        end else begin
          found = -1;
          for (mb = last_mb + 1; mb < macroblock_count && found < 0; mb = mb + 1) begin
            expected = trace_memory[mb_trace_base[mb]];
            if (word[35:0] == expected[35:0] &&
                trace_word(start + size - 8) == trace_memory[mb_trace_base[mb] + size - 8])
              found = mb;
          end
        end
        if (found == -1) begin
          if (errors < ERROR_PRINTS)
            $display("toptb: ERROR trace unit %0d (header %012h, digest %012h) matches no later macroblock",
                     unit, word, trace_word(start + size - 8));
          errors = errors + 1;
        end else if (found >= 0) begin
          if ((partner_model.mb_status[found] == 5 && other_format_events != 0) ||
              found == partner_model.held_mb) begin
            if (errors < ERROR_PRINTS)
              $display("toptb: ERROR trace unit %0d is of macroblock %0d, which was dropped", unit, found);
            errors = errors + 1;
          end
          for (mb = last_mb + 1; mb < found; mb = mb + 1)
            if (partner_model.mb_status[mb] == 2 && !trace_restart && !unit_abandoned(mb)) begin
              if (errors < ERROR_PRINTS)
                $display("toptb: ERROR trace has no unit for macroblock %0d, whose result arrived", mb);
              errors = errors + 1;
            end
          for (word_index = 0; word_index < size; word_index = word_index + 1) begin
            word = trace_word(start + word_index);
            expected = trace_memory[mb_trace_base[found] + word_index];
            // the drop count of the digest differs only after dropped units
            if (word_index == size - 6 && trace_restart)
              word[15:0] = expected[15:0];
            if (word !== expected) begin
              if (errors < ERROR_PRINTS)
                $display("toptb: ERROR trace unit %0d (macroblock %0d) word %0d is %012h, expected %012h",
                         unit, found, word_index, word, expected);
              errors = errors + 1;
            end
          end
          last_mb = found;
        end
        start = start + size;
        units = units + 1;
      end
      if (!trace_restart)
        for (mb = last_mb + 1; mb < macroblock_count; mb = mb + 1)
          if (partner_model.mb_status[mb] == 2 && !unit_abandoned(mb)) begin
            if (errors < ERROR_PRINTS)
              $display("toptb: ERROR trace has no unit for macroblock %0d, whose result arrived", mb);
            errors = errors + 1;
          end
      if (!expect_restart && !trace_restart)
        check_value("trace units read back", units, expected_units);
      $display("toptb: %0.3f us: %0d trace units read back", $realtime / MICROSECOND, units);
    end
  endtask

  // trace read back while the capture runs
  // With +trace_stream=<file> the ring is read up to TRACE_POINTER every 50 us during traffic and
  // drained after the last result. Every word read is written to the file as 12 hex digits per
  // line, and the comparison with the model is left to tb/release/check_trace_stream.py.
  localparam real STREAM_INTERVAL = 50.0 * MICROSECOND;
  localparam STREAM_UNITS = 64;

  reg [8*512-1:0] stream_path;
  integer    stream_handle = 0;
  reg [31:0] stream_position = 32'd0;
  reg [31:0] stream_lag = 32'd0;
  integer    stream_reads = 0;
  real       stream_next = 0.0;

  initial begin
    if ($value$plusargs("trace_stream=%s", stream_path)) begin
      stream_handle = $fopen(stream_path, "w");
      if (stream_handle == 0)
        fail("cannot open the trace stream file");
    end
  end

  // bytes from a read position to the pointer, both counted from the start of capture; the
  // pointer's 6-bit wrap count limits the distance to 64 rings
  function [31:0] ring_distance;
    input [31:0] pointer;
    input [31:0] position;
    reg [31:0] absolute;
    begin
      absolute = ({26'd0, pointer[31:26]} << ring_log2) | (pointer[25:0] & (ring_bytes - 32'd1));
      ring_distance = (absolute - position) & ((32'd64 << ring_log2) - 32'd1);
    end
  endfunction

  // reads every whole unit below the pointer; a read is intact while the pointer after it stays
  // within one ring of the read's first byte
  task stream_trace;
    reg [31:0] start_pointer, end_pointer;
    integer available, chunk, position, unit_bytes;
    begin
      unit_bytes = 6 * unit_words;
      read_register(TRACE_POINTER, start_pointer);
      available = ring_distance(start_pointer, stream_position);
      if (available > ring_bytes)
        fail("trace ring overrun before a read");
      if (available % unit_bytes != 0)
        fail("TRACE_POINTER is not a whole number of trace units");
      while (!host.failed && available >= unit_bytes) begin
        chunk = available < STREAM_UNITS * unit_bytes ? available : STREAM_UNITS * unit_bytes;
        chunk = chunk - chunk % unit_bytes;
        host.trace_read(stream_position, chunk, answer);
        expect_done("trace read");
        read_register(TRACE_POINTER, end_pointer);
        if (ring_distance(end_pointer, stream_position) > ring_bytes)
          fail("trace ring overrun during a read");
        if (ring_distance(end_pointer, stream_position) > stream_lag)
          stream_lag = ring_distance(end_pointer, stream_position);
        for (position = 0; position < chunk; position = position + 6)
          $fwrite(stream_handle, "%02x%02x%02x%02x%02x%02x\n", host.trace_bytes[position],
                  host.trace_bytes[position + 1], host.trace_bytes[position + 2],
                  host.trace_bytes[position + 3], host.trace_bytes[position + 4],
                  host.trace_bytes[position + 5]);
        stream_position = stream_position + chunk;
        stream_reads = stream_reads + 1;
        available = available - chunk;
      end
    end
  endtask

  task finish_stream;
    reg [31:0] previous;
    integer units, during_run;
    real deadline;
    begin
      stage = "trace read back";
      during_run = stream_position / (6 * unit_words);
      deadline = $realtime + 400.0 * MICROSECOND;
      previous = 32'hFFFFFFFF;
      data = 32'd0;
      while (!host.failed && data != previous && $realtime < deadline) begin
        previous = data;
        #(20.0 * MICROSECOND);
        read_register(TRACE_POINTER, data);
      end
      if (data != previous)
        fail("TRACE_POINTER still moving 400 us after the last result");
      stream_trace;
      $fclose(stream_handle);
      stream_handle = 0;
      units = stream_position / (6 * unit_words);
      $display("toptb: %0.3f us: TRACE_POINTER %08h, %0d bytes", $realtime / MICROSECOND, data,
               stream_position);
      $display("toptb: %0.3f us: %0d trace units read back, %0d of them during the run, in %0d reads, largest lag %0d bytes",
               $realtime / MICROSECOND, units, during_run, stream_reads, stream_lag);
      if (!expect_restart && !trace_restart)
        check_value("trace units read back", units, macroblock_count);
    end
  endtask

  // a core reset abandons the trace unit in progress, even when its result has left
  function unit_abandoned;
    input integer mb;
    begin
      unit_abandoned = core_reset_case && mb < partner_model.epoch_first_mb;
    end
  endfunction

  function [47:0] trace_word;
    input integer word_index;
    integer byte_index;
    begin
      trace_word = 48'd0;
      for (byte_index = 0; byte_index < 6; byte_index = byte_index + 1)
        trace_word = {trace_word[39:0], trace_byte_store[6 * word_index + byte_index]};
    end
  endfunction

  // partner outcome
  task check_outcome;
    integer mb;
    begin
      stage = "results";
      for (mb = 0; mb < macroblock_count; mb = mb + 1) begin
        if (partner_model.mb_status[mb] == 0 || partner_model.mb_status[mb] == 1) begin
          if (errors < ERROR_PRINTS)
            $display("toptb: ERROR macroblock %0d (serial %0d) %0s", mb, partner_model.mb_serial[mb],
                     partner_model.mb_status[mb] == 0 ? "was never sent" : "has no result");
          errors = errors + 1;
        end
      end
      // one restart per cause, so a spurious one cannot skip frames unnoticed
      if (partner_model.restarts_after_run != expect_restart + format_restarts) begin
        if (errors < ERROR_PRINTS)
          $display("toptb: ERROR the partner saw %0d link restarts, the case causes %0d",
                   partner_model.restarts_after_run, expect_restart + format_restarts);
        errors = errors + 1;
      end
      if (partner_model.other_format_sent != other_format_events)
        fail("a record of the other format was never sent");
      if (partner_model.other_format_acked != partner_model.other_format_sent)
        fail("a record of the other format was never acknowledged");
      // the scenario of a case must have happened
      if (partner_model.event_find(13) >= 0 && partner_model.double_restart_stage != 4)
        fail("the doubled restart record never got its answer checked");
      if (partner_model.event_find(14) >= 0 && partner_model.hold_stage != 2)
        fail("the restart did not fall between the frame-start records and the candidates");
      if (partner_model.continue_frame && partner_model.discard_frame < 0)
        fail("the partner never continued an interrupted frame");
      if (partner_model.event_find(18) >= 0 && partner_model.held_stage != 2)
        fail("no reload followed the chosen modes of the macroblock with a held candidate");

      if (expect_loss && partner_model.ready_after_return > 1000.0 * MICROSECOND)
        fail("the link was not ready within 1 ms of clock return");
      if (expect_loss)
        $display("toptb: link ready %0.1f us after clock return",
                 partner_model.ready_after_return / MICROSECOND);
    end
  endtask

  // register map, loader refusals and the byte protocol
  task register_case;
    reg [31:0] saved;
    begin
      stage = "register checks";
      read_register(VERSION, data);
      check_value("VERSION", data, 32'h00020000);
      read_register(CAPABILITY, data);
      check_value("CAPABILITY", data, 32'h50010410);
      host.register_read(16'h0FFF, data, answer);
      check_value("status of an unlisted address", answer, 8'h02);
      check_value("data of an unlisted address", data, 32'd0);
      write_register(ID, 32'h12345678, 8'h02);
      read_register(DOMAIN_RESET, data);
      check_value("DOMAIN_RESET read", data, 32'd0);
      host.unknown_command(8'h7E);
      read_register(FLAGS, data);
      check_value("FLAGS unknown USB command", data[13], 1'b1);
      write_register(FLAGS, 32'hFFFFFFFF, 8'h00);
      read_register(FLAGS, data);
      check_value("FLAGS after clearing", data & 32'hFFFFFFFB, 32'd0);
      write_register(FRAME_WIDTH, 32'd0, 8'h02);
      write_register(FRAME_WIDTH, 32'd81, 8'h02);
      read_register(FRAME_WIDTH, data);
      check_value("FRAME_WIDTH after refused writes", data, width);
      write_register(REPLAY_TIMEOUT, 32'd0, 8'h02);
      write_register(CONTROL_INTERVAL, 32'd0, 8'h02);
      write_register(TRACE_RING, 32'd11, 8'h02);

      // run needs a valid table
      read_register(16'h0240, saved);
      write_register(CONTROL, RUN, 8'h01);
      read_register(FLAGS, data);
      check_value("FLAGS run_refused", data[12], 1'b1);
      read_register(16'h0240, data);
      check_value("refused writes", data, saved + 1);

      // a table with a wrong CRC, then one with a wrong length
      load_tables(host.table_words[2], 32'h00000001);
      read_register(TABLE_STATUS, data);
      check_value("TABLE_STATUS after a wrong CRC", data[2:0], 3'b010);
      write_register(TABLE_ADDRESS, 32'd0, 8'h00);
      read_register(TABLE_STATUS, data);
      check_value("TABLE_STATUS after TABLE_ADDRESS 0", data, 32'd0);
      read_register(TABLE_WORDS, data);
      check_value("TABLE_WORDS after TABLE_ADDRESS 0", data, 32'd0);
      write_register(TABLE_LENGTH, host.table_words[2] - 1, 8'h00);
      host.burst_write(TABLE_DATA, 3, host.table_words[2] + 1, 32'd0, answer, written);
      read_register(TABLE_STATUS, data);
      check_value("TABLE_STATUS count_error", data[2], 1'b1);
      check_value("TABLE_STATUS valid with a wrong length", data[0], 1'b0);

      // a good table, then loader writes while running are refused
      load_tables(host.table_words[2], 32'd0);
      read_register(TABLE_STATUS, data);
      check_value("TABLE_STATUS after a good load", data[4:0], 5'b00001);
      set_run(1'b1);
      write_register(CONTROL, RUN, 8'h00);
      read_register(STATUS, data);
      check_value("STATUS active and table valid", data[1:0], 2'b11);
      write_register(FLAGS, 32'hFFFFFFFF, 8'h00);
      write_register(TABLE_ADDRESS, 32'd0, 8'h01);
      host.burst_write(TABLE_DATA, 3, 4, 32'd0, answer, written);
      check_value("status of a table burst while running", answer, 8'h01);
      check_value("words of a refused burst", written, 0);
      write_register(FRAME_WIDTH, 32'd4, 8'h01);
      write_register(CONTROL, RUN | CHROMA_422, 8'h01);
      read_register(CONTROL, data);
      check_value("CONTROL after a refused format change", data, RUN);
      read_register(FLAGS, data);
      check_value("FLAGS write_refused", data[11], 1'b1);
      read_register(TABLE_STATUS, data);
      check_value("TABLE_STATUS after refused writes", data[0], 1'b1);
      write_register(CONTROL, 32'd0, 8'h00);
      set_run(1'b0);
      #(20.0 * MICROSECOND);
      read_register(STATUS, data);
      check_value("STATUS active after run cleared", data[0], 1'b0);
      check_value("STATUS stop after run cleared", data[2], 1'b1);

      // counter clear
      write_register(CONTROL, COUNTER_CLEAR, 8'h00);
      read_register(16'h0240, data);
      check_value("refused writes after counter_clear", data, 32'd0);
      read_register(CONTROL, data);
      check_value("CONTROL after counter_clear", data, 32'd0);

      // trace read longer than 2^26 bytes
      host.put(8'h04);
      for (index = 0; index < 4; index = index + 1)
        host.put(8'h00);
      host.put(8'h04);
      host.put(8'h00);
      host.put(8'h00);
      host.put(8'h01);
      host.expect_byte(8'h84, "long trace read answer");
      host.expect_byte(8'h02, "long trace read status");
    end
  endtask

  // test program
  real done_time;

  initial begin : test_program
    #1;
    reset_release = 0.0;
    #1000;
    board_reset;

    if (use_host && !register_checks && !reset_reads)
      bring_up;

    if (register_checks) begin
      stage = "identification";
      host.resynchronize;
      read_register(ID, data);
      if (host.failed)
        finish_case("no answer from the USB bridge");
      write_register(FRAME_WIDTH, width, 8'h00);
      register_case;
    end else if (reset_reads) begin
      stage = "replay buffer reads through a tx reset";
      host.resynchronize;
      read_register(ID, data);
      if (host.failed)
        finish_case("no answer from the USB bridge");
      wait (partner_model.link_ready === 1'b1);
      #(10.0 * MICROSECOND);
      replay_levels_through_reset(1'b0, 1'b1);
      done_time = $realtime + 300.0 * MICROSECOND;
      while (!(partner_model.link_ready === 1'b1 && partner_model.partner_format == current_format) &&
             $realtime < done_time)
        #(1.0 * MICROSECOND);
      if (partner_model.link_ready !== 1'b1)
        fail("link not ready 300 us after the tx reset");
      check_value("chroma format of the partner after the tx reset", partner_model.partner_format,
                  current_format);
      check_occupancies;
    end else if (!traffic) begin
      stage = "link training and restart handshake";
      wait (partner_model.link_ready === 1'b1);
      $display("toptb: %0.3f us: link ready", $realtime / MICROSECOND);
    end else begin
      stage = "traffic";
      while (!partner_model.done) begin
        // a timed event is placed to 0.1 us
        #((timed_event_pending(0) ? 0.1 : 1.0) * MICROSECOND);
        if (use_host && !host.failed)
          host_events;
        if (use_host && !host.failed && partner_model.format_wait)
          change_between_frames;
        if (use_host && !host.failed && partner_model.sweep_host_due) begin
          partner_model.sweep_host_due = 1'b0;
          if ($realtime > partner_model.sweep_time)
            fail("the host missed the time of a restart sweep write");
          else
            #(partner_model.sweep_time - $realtime);
          $display("toptb: %0.3f us: restart sweep round %0d, host requests a link restart",
                   $realtime / MICROSECOND, partner_model.sweep_round);
          write_register(CONTROL, RUN | trace_bit | format_bit(current_format) | LINK_RESTART, 8'h00);
        end
        if (partner_model.sweep_stuck)
          finish_case("the link did not come back within 300 us of a restart of the sweep");
        if (use_host && trace_enable && stream_handle != 0 && !host.failed &&
            $realtime >= stream_next) begin
          stream_trace;
          stream_next = $realtime + STREAM_INTERVAL;
        end
        if (host.failed)
          finish_case("no answer from the USB bridge");
      end
      $display("toptb: %0.3f us: every result received", $realtime / MICROSECOND);
      check_outcome;
      if (use_host) begin
        if (trace_enable && stream_handle != 0)
          finish_stream;
        else if (trace_enable)
          check_trace;
        check_counters;
        write_register(CONTROL, trace_bit | format_bit(current_format), 8'h00);
        set_run(1'b0);
        #(20.0 * MICROSECOND);
        read_register(STATUS, data);
        check_value("STATUS active after run cleared", data[0], 1'b0);
      end
    end

    if (use_host) begin
      // the send-immediate pulse follows the last byte of an answer
      #(1.0 * MICROSECOND);
      if (host.from_head != host.from_tail)
        fail("bytes from the estimator that answer no command");
      if (host.siwu_pulses < host.responses) begin
        $display("toptb: %0d usb_siwu_n pulses, %0d answered commands", host.siwu_pulses,
                 host.responses);
        fail("fewer usb_siwu_n pulses than answered commands");
      end
    end
    stage = "end";
    finish_case(0);
  end

endmodule
