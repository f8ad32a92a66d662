`timescale 1ps / 1ps

module host_reset_tb;

  localparam real MICROSECOND = 1.0e6;
  localparam real CLOCK_TO_OUTPUT = 3000.0;
  localparam QUEUE = 1 << 16;
  localparam POWER_UP_CYCLES = 2000;
  localparam [15:0] ID = 16'h0000;
  localparam [15:0] STATUS = 16'h0011;
  localparam [15:0] FLAGS = 16'h0012;
  localparam [15:0] DOMAIN_RESET = 16'h0013;
  localparam [15:0] UNITS_DROPPED = 16'h0239;

  // case bookkeeping
  integer passed = 0;
  integer failed = 0;
  integer case_errors;
  reg [8*40-1:0] case_name;

  task case_begin;
    input [8*40-1:0] name;
    begin
      case_name = name;
      case_errors = 0;
      $display("case %0s at %0.1f us", name, $realtime / MICROSECOND);
    end
  endtask

  task check;
    input condition;
    input [8*72-1:0] message;
    begin
      if (condition !== 1'b1) begin
        case_errors = case_errors + 1;
        $display("  FAIL %0s: %0s at %0.3f us", case_name, message, $realtime / MICROSECOND);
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

  // board
  reg board_clock = 1'b0;
  reg board_reset_n = 1'b0;
  reg usb_clkout = 1'b0;

  always #20000 board_clock = ~board_clock;
  initial begin
    #1234;
    forever #8333 usb_clkout = ~usb_clkout;
  end

  wire        return_clock, return_stop;
  wire [2:0]  return_data;
  wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0]  sdram_ba;
  wire [12:0] sdram_a;
  wire [3:0]  sdram_dqm;
  wire [31:0] sdram_dq;
  wire [7:0]  usb_data;
  reg         usb_rxf_n = 1'b1;
  wire        usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;

  // the partner is absent, so both link clocks are stopped
  galliard_top dut (
      .board_clock(board_clock),
      .board_reset_n(board_reset_n),
      .link_left_clock(1'b0),
      .link_left_data(12'd0),
      .link_right_clock(1'b0),
      .link_right_data(12'd0),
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
      .usb_txe_n(1'b0),
      .usb_rd_n(usb_rd_n),
      .usb_wr_n(usb_wr_n),
      .usb_oe_n(usb_oe_n),
      .usb_siwu_n(usb_siwu_n)
  );

  // a short power-up wait keeps the run short
  defparam dut.capture.POWER_UP_CYCLES = POWER_UP_CYCLES;

  wire sdram_board_clock;
  assign #4000 sdram_board_clock = sdram_clk;

  sdram_model #(
      .T_POWER_UP(POWER_UP_CYCLES * 10.0)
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

  // bridge chip, always ready to take bytes from the estimator
  reg [7:0] to_device [0:QUEUE-1];
  reg [7:0] from_device [0:QUEUE-1];
  integer   to_head = 0, to_tail = 0, from_head = 0, from_tail = 0;
  reg [7:0] drive_byte = 8'h00;

  assign usb_data = usb_oe_n === 1'b0 ? drive_byte : 8'bzzzzzzzz;

  always @(posedge usb_clkout) begin
    if (usb_rd_n === 1'b0 && usb_rxf_n === 1'b0)
      to_head = to_head + 1;
    if (usb_wr_n === 1'b0) begin
      from_device[from_tail % QUEUE] = usb_data;
      from_tail = from_tail + 1;
    end
    #(CLOCK_TO_OUTPUT);
    drive_byte = to_device[to_head % QUEUE];
    usb_rxf_n = to_head == to_tail;
  end

  task put;
    input [7:0] value;
    begin
      to_device[to_tail % QUEUE] = value;
      to_tail = to_tail + 1;
    end
  endtask

  reg answer_missing = 1'b0;

  task get;
    output [7:0] value;
    real deadline;
    begin
      deadline = $realtime + 100.0 * MICROSECOND;
      while (from_head == from_tail && $realtime < deadline)
        @(posedge usb_clkout);
      if (from_head == from_tail) begin
        value = 8'h00;
        answer_missing = 1'b1;
      end else begin
        value = from_device[from_head % QUEUE];
        from_head = from_head + 1;
      end
    end
  endtask

  task register_read;
    input  [15:0] address;
    output [31:0] data;
    reg [7:0] value;
    integer index;
    begin
      answer_missing = 1'b0;
      put(8'h02);
      put(address[15:8]);
      put(address[7:0]);
      get(value);
      check(value === 8'h82, "register read answer byte");
      get(value);
      check(value === 8'h00, "register read status");
      data = 32'd0;
      for (index = 0; index < 4; index = index + 1) begin
        get(value);
        data = {data[23:0], value};
      end
      check(!answer_missing, "register read answered within 100 us");
    end
  endtask

  task register_write;
    input [15:0] address;
    input [31:0] data;
    begin
      put(8'h01);
      put(address[15:8]);
      put(address[7:0]);
      put(data[31:24]);
      put(data[23:16]);
      put(data[15:8]);
      put(data[7:0]);
    end
  endtask

  task discard_answers;
    begin
      from_head = from_tail;
    end
  endtask

  // side states
  // Each change flips both bits, and the mixed value is on the wires for
  // 2 ns, as a skew between the two bits would leave it.
  reg        state_checking = 1'b0;
  integer    state_errors = 0;
  wire [1:0] left_field = dut.registers.status_value[5:4];
  wire [1:0] right_field = dut.registers.status_value[7:6];

  always @(posedge dut.core_clock)
    if (state_checking && (left_field === 2'd0 || left_field === 2'd3 || right_field === 2'd0 ||
                           right_field === 2'd3 || ^{left_field, right_field} === 1'bx)) begin
      state_errors = state_errors + 1;
      if (state_errors <= 5)
        $display("  STATUS reads left state %0d, right state %0d at %0.3f us", left_field, right_field,
                 $realtime / MICROSECOND);
    end

  // digests offered to the trace merge in place of the commit unit, each
  // word forced 1 ns after a core clock edge as a register would drive it
  task send_digest;
    integer index;
    begin
      for (index = 0; index < 8; index = index + 1) begin
        @(posedge dut.core_clock);
        #1000;
        force dut.digest_valid = 1'b1;
        if (index == 7)
          force dut.digest_last = 1'b1;
        else
          force dut.digest_last = 1'b0;
        if (index == 0)
          force dut.digest_data = {4'hd, 8'h00, 8'h01, 12'd0, 16'd1};
        else
          force dut.digest_data = 48'd0;
      end
      @(posedge dut.core_clock);
      #1000;
      force dut.digest_valid = 1'b0;
      force dut.digest_last = 1'b0;
    end
  endtask

  // a core reset pulse as the register block requests it
  task core_reset_pulse;
    begin
      @(posedge dut.core_clock);
      #5000;
      force dut.domain_reset_request = 6'h01;
      @(posedge dut.core_clock);
      #5000;
      release dut.domain_reset_request;
    end
  endtask

  task wait_level;
    input        expected;
    input [1:0]  which;
    real deadline;
    begin
      deadline = $realtime + 20.0 * MICROSECOND;
      while ((which == 2'd0 ? dut.core_reset : dut.usb_reset) !== expected && $realtime < deadline)
        @(posedge board_clock);
      check((which == 2'd0 ? dut.core_reset : dut.usb_reset) === expected, "domain reset seen");
    end
  endtask

  reg [31:0] data;
  reg [7:0]  value;
  integer    index, transitions, mark, reads_before, bytes_read;
  real       deadline, phase;
  reg [1:0]  left_value;

  initial begin
    #2000000;
    board_reset_n = 1'b1;
    deadline = $realtime + 100.0 * MICROSECOND;
    while (dut.core_reset !== 1'b0 && $realtime < deadline)
      @(posedge board_clock);
    #(20.0 * MICROSECOND);

    case_begin("bridge_answers");
    register_read(ID, data);
    check(data === 32'h4743_4142, "ID");
    deadline = $realtime + 100.0 * MICROSECOND;
    data = 32'd0;
    while (!data[12] && $realtime < deadline)
      register_read(STATUS, data);
    check(data[12] === 1'b1, "STATUS SDRAM ready");
    case_end;

    // side states cross whole
    case_begin("side_state_crossing");
    left_value = 2'd1;
    force dut.left_state = 2'd1;
    force dut.right_state = 2'd2;
    #(1.0 * MICROSECOND);
    state_checking = 1'b1;
    for (transitions = 0; transitions < 200; transitions = transitions + 1) begin
      @(posedge dut.core_clock);
      phase = ($unsigned($random) % 20000);
      #(phase);
      if (left_value == 2'd1) begin
        force dut.left_state = 2'd0;
        force dut.right_state = 2'd3;
      end else begin
        force dut.left_state = 2'd3;
        force dut.right_state = 2'd0;
      end
      #2000;
      left_value = ~left_value;
      if (left_value == 2'd1) begin
        force dut.left_state = 2'd1;
        force dut.right_state = 2'd2;
      end else begin
        force dut.left_state = 2'd2;
        force dut.right_state = 2'd1;
      end
      #400000;
      check(left_field === left_value && right_field === ~left_value, "new state within 400 ns");
    end
    state_checking = 1'b0;
    release dut.left_state;
    release dut.right_state;
    $display("  %0d changes of each side, %0d core clocks with a state that was never set", transitions,
             state_errors);
    check(state_errors == 0, "STATUS shows only states that the sides had");
    case_end;

    // a digest refused by the merge is a dropped unit
    case_begin("merge_digest_refused");
    register_read(UNITS_DROPPED, data);
    check(data === 32'd0, "no unit dropped before");
    register_read(FLAGS, data);
    check(data[9] === 1'b0, "FLAGS.trace_drop clear before");
    for (index = 1; index <= 10; index = index + 1)
      send_digest;
    repeat (10) @(posedge dut.core_clock);
    release dut.digest_valid;
    release dut.digest_last;
    release dut.digest_data;
    register_read(UNITS_DROPPED, data);
    $display("  10 digests without results, %0d units counted as dropped", data);
    check(data === 32'd2, "the two digests beyond the buffer's eight are counted");
    register_read(FLAGS, data);
    check(data[9] === 1'b1, "FLAGS.trace_drop set");
    case_end;

    // bytes sent during a usb reset are purged
    case_begin("usb_reset_purge");
    register_write(DOMAIN_RESET, 32'h08);
    wait_level(1'b1, 2'd1);
    mark = from_tail;
    put(8'h02);
    put(8'h00);
    put(8'h00);
    wait_level(1'b0, 2'd1);
    #(40.0 * MICROSECOND);
    $display("  %0d bytes answered to the command sent during the reset", from_tail - mark);
    check(from_tail == mark, "no answer to a command sent during the reset");
    check(to_head == to_tail, "bytes sent during the reset taken from the bridge");
    discard_answers;
    register_read(ID, data);
    check(data === 32'h4743_4142, "ID read after the purge");
    #(20.0 * MICROSECOND);
    check(from_head == from_tail, "nothing more");
    case_end;

    // bytes sent during a core reset are purged
    case_begin("core_reset_purge");
    register_write(DOMAIN_RESET, 32'h01);
    wait_level(1'b1, 2'd0);
    mark = from_tail;
    put(8'h02);
    put(8'h00);
    put(8'h00);
    wait_level(1'b0, 2'd0);
    #(40.0 * MICROSECOND);
    $display("  %0d bytes answered to the command sent during the reset", from_tail - mark);
    check(from_tail == mark, "no answer to a command sent during the reset");
    check(to_head == to_tail, "bytes sent during the reset taken from the bridge");
    discard_answers;
    register_read(ID, data);
    check(data === 32'h4743_4142, "ID read after the purge");
    deadline = $realtime + 100.0 * MICROSECOND;
    data = 32'd0;
    while (!data[12] && $realtime < deadline)
      register_read(STATUS, data);
    check(data[12] === 1'b1, "STATUS SDRAM ready after the core reset");
    case_end;

    // a trace read of a whole piece cut by a core reset
    case_begin("core_reset_cuts_read");
    put(8'h04);
    put(8'h00);
    put(8'h00);
    put(8'h00);
    put(8'h00);
    put(8'h02);
    put(8'h00);
    put(8'h00);
    put(8'h00);
    answer_missing = 1'b0;
    get(value);
    check(value === 8'h84 && !answer_missing, "trace read answer byte");
    for (bytes_read = 0; bytes_read < 2000 && !answer_missing; bytes_read = bytes_read + 1)
      get(value);
    check(!answer_missing, "2000 bytes of the piece read");
    core_reset_pulse;
    wait_level(1'b1, 2'd0);
    wait_level(1'b0, 2'd0);
    #(10.0 * MICROSECOND);
    reads_before = memory.read_count;
    #(30.0 * MICROSECOND);
    $display("  %0d SDRAM reads from 10 to 40 us after the reset", memory.read_count - reads_before);
    check(memory.read_count == reads_before, "SDRAM reads of the cut piece stop");
    discard_answers;
    put(8'h04);
    put(8'h00);
    put(8'h00);
    put(8'h00);
    put(8'd100);
    put(8'h00);
    put(8'h00);
    put(8'h00);
    put(8'd20);
    answer_missing = 1'b0;
    get(value);
    check(value === 8'h84, "next trace read answer byte");
    for (index = 0; index < 20; index = index + 1)
      get(value);
    get(value);
    check(value === 8'h00 && !answer_missing, "next trace read delivers its 20 bytes and status 0x00");
    #(20.0 * MICROSECOND);
    check(from_head == from_tail, "nothing more");
    case_end;

    $display("host_reset: %0d passed, %0d failed", passed, failed);
    $finish(0);
  end

  initial begin
    #(2000.0 * MICROSECOND);
    $display("  FAIL watchdog: simulation ran past 2 ms in %0s", case_name);
    $display("host_reset: %0d passed, %0d failed", passed, failed + 1);
    $finish(0);
  end

endmodule
