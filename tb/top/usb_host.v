`timescale 1ps / 1ps

module usb_host (
    output reg       usb_clkout,
    inout      [7:0] usb_data,
    output reg       usb_rxf_n,
    output reg       usb_txe_n,
    input            usb_rd_n,
    input            usb_wr_n,
    input            usb_oe_n,
    input            usb_siwu_n
);

  localparam DEPTH = 1 << 17;
  localparam TABLE_WORDS = 12456;
  localparam TRACE_BYTES = 1 << 20;
  localparam ERROR_PRINTS = 40;
  localparam real MICROSECOND = 1.0e6;
  localparam real CLOCK_TO_OUTPUT = 3000.0;

  // host side queues
  reg [7:0] to_device [0:DEPTH-1];
  reg [7:0] from_device [0:DEPTH-1];
  integer   to_head, to_tail, from_head, from_tail;

  reg [31:0] table_words [0:TABLE_WORDS-1];
  reg [7:0]  trace_bytes [0:TRACE_BYTES-1];

  integer errors;
  integer responses;
  integer siwu_pulses;
  reg     failed;
  real    timeout;
  real    last_transfer;

  integer ppm;
  integer verbose;
  real    half_period;
  integer status_value;
  integer seed;
  reg [8*512-1:0] path;

  initial begin
    to_head = 0;
    to_tail = 0;
    from_head = 0;
    from_tail = 0;
    errors = 0;
    responses = 0;
    siwu_pulses = 0;
    failed = 1'b0;
    timeout = 200.0 * MICROSECOND;
    last_transfer = 0.0;
    ppm = 0;
    verbose = 0;
    seed = 5;
    status_value = $value$plusargs("usb_verbose=%d", verbose);
    status_value = $value$plusargs("usb_ppm=%d", ppm);
    half_period = 1.0e12 / 60.0e6 / 2.0 / (1.0 + ppm * 1.0e-6);
    if ($value$plusargs("tables=%s", path))
      $readmemh(path, table_words);
    usb_rxf_n = 1'b1;
    usb_txe_n = 1'b1;
  end

  // bridge clock
  real clock_start;
  integer clock_edges;

  initial begin
    usb_clkout = 1'b0;
    clock_start = 1234.0;
    clock_edges = 0;
    forever begin
      clock_edges = clock_edges + 1;
      #(clock_start + clock_edges * half_period - $realtime);
      usb_clkout = ~usb_clkout;
    end
  end

  // bridge chip side of the 245 synchronous FIFO
  reg [7:0] drive_byte;
  reg       read_enabled_before;
  reg       siwu_before;
  integer   receive_gap, transmit_gap, gap_count;

  assign usb_data = (usb_oe_n === 1'b0) ? drive_byte : 8'bzzzzzzzz;

  initial begin
    drive_byte = 8'd0;
    read_enabled_before = 1'b0;
    siwu_before = 1'b1;
    receive_gap = 0;
    transmit_gap = 0;
    gap_count = 0;
  end

  always @(posedge usb_clkout) begin : chip
    reg read_strobe, write_strobe, output_enable;
    reg [7:0] bus;
    read_strobe = usb_rd_n === 1'b0 && usb_rxf_n === 1'b0;
    write_strobe = usb_wr_n === 1'b0 && usb_txe_n === 1'b0;
    output_enable = usb_oe_n === 1'b0;
    bus = usb_data;

    if (read_strobe && verbose)
      $display("toptb: %0.3f us: usb: host byte %02h", $realtime / MICROSECOND, to_device[to_head % DEPTH]);
    if (write_strobe && verbose)
      $display("toptb: %0.3f us: usb: estimator byte %02h", $realtime / MICROSECOND, bus);
    if (read_strobe || write_strobe)
      last_transfer = $realtime;
    if (read_strobe) begin
      if (!output_enable)
        protocol_error("byte read while usb_oe_n is high");
      to_head = to_head + 1;
      gap_count = gap_count + 1;
    end
    if (write_strobe) begin
      if (^bus === 1'bx)
        protocol_error("unknown bits in a byte written by the estimator");
      if (output_enable)
        protocol_error("byte written while usb_oe_n is low");
      if (read_enabled_before)
        protocol_error("no idle clock between reading and writing");
      from_device[from_tail % DEPTH] = bus;
      from_tail = from_tail + 1;
    end
    read_enabled_before = output_enable;

    if (usb_siwu_n === 1'b0 && siwu_before === 1'b0)
      protocol_error("usb_siwu_n low for more than one clock");
    if (usb_siwu_n === 1'b0 && siwu_before !== 1'b0)
      siwu_pulses = siwu_pulses + 1;
    siwu_before = usb_siwu_n;

    // the host fills the bridge in packets, and the bridge's own buffer fills now and then
    if (receive_gap > 0)
      receive_gap = receive_gap - 1;
    else if (gap_count >= 512) begin
      gap_count = 0;
      receive_gap = $unsigned($random(seed)) % 24;
    end
    if (transmit_gap > 0)
      transmit_gap = transmit_gap - 1;
    else if ($unsigned($random(seed)) % 48 == 0)
      transmit_gap = 1 + $unsigned($random(seed)) % 6;

    #(CLOCK_TO_OUTPUT);
    drive_byte = to_device[to_head % DEPTH];
    usb_rxf_n = !(to_head != to_tail && receive_gap == 0);
    usb_txe_n = transmit_gap != 0 || from_tail - from_head >= DEPTH - 16;
  end

  task protocol_error;
    input [8*64-1:0] message;
    begin
      if (errors < ERROR_PRINTS)
        $display("toptb: ERROR %0.3f us: usb: %0s", $realtime / MICROSECOND, message);
      errors = errors + 1;
    end
  endtask

  // byte transport
  task put;
    input [7:0] value;
    begin
      to_device[to_tail % DEPTH] = value;
      to_tail = to_tail + 1;
    end
  endtask

  task get;
    output [7:0] value;
    real deadline;
    begin
      value = 8'd0;
      deadline = $realtime + timeout;
      // the wait counts from the last byte the estimator took or sent
      while (!failed && from_head == from_tail && $realtime < deadline) begin
        @(posedge usb_clkout);
        if (last_transfer + timeout > deadline)
          deadline = last_transfer + timeout;
      end
      if (from_head != from_tail) begin
        value = from_device[from_head % DEPTH];
        from_head = from_head + 1;
      end else if (!failed) begin
        failed = 1'b1;
        errors = errors + 1;
        $display("toptb: ERROR %0.3f us: usb: no answer within %0.0f us (%0d of %0d command bytes taken)",
                 $realtime / MICROSECOND, timeout / MICROSECOND, to_head, to_tail);
      end
    end
  endtask

  task expect_byte;
    input [7:0] expected;
    input [8*32-1:0] what;
    reg [7:0] value;
    begin
      get(value);
      if (!failed && value !== expected) begin
        if (errors < ERROR_PRINTS)
          $display("toptb: ERROR %0.3f us: usb: %0s is %02h, expected %02h", $realtime / MICROSECOND,
                   what, value, expected);
        errors = errors + 1;
      end
    end
  endtask

  // after a reset of core or usb the host waits, drops what arrives and starts again
  task resynchronize;
    begin
      #(20.0 * MICROSECOND);
      to_head = to_tail;
      from_head = from_tail;
      failed = 1'b0;
    end
  endtask

  // commands
  task register_write;
    input  [15:0] address;
    input  [31:0] data;
    output [7:0]  status;
    begin
      put(8'h01);
      put(address[15:8]);
      put(address[7:0]);
      put(data[31:24]);
      put(data[23:16]);
      put(data[15:8]);
      put(data[7:0]);
      expect_byte(8'h81, "register write answer");
      get(status);
      responses = responses + 1;
    end
  endtask

  task register_read;
    input  [15:0] address;
    output [31:0] data;
    output [7:0]  status;
    reg [7:0] value;
    integer position;
    begin
      put(8'h02);
      put(address[15:8]);
      put(address[7:0]);
      expect_byte(8'h82, "register read answer");
      get(status);
      data = 32'd0;
      for (position = 0; position < 4; position = position + 1) begin
        get(value);
        data = {data[23:0], value};
      end
      responses = responses + 1;
    end
  endtask

  task burst_write;
    input  [15:0] address;
    input  integer first;
    input  integer count;
    input  [31:0] flip;
    output [7:0]  status;
    output integer written;
    reg [7:0] value;
    reg [31:0] word;
    integer position;
    begin
      put(8'h03);
      put(address[15:8]);
      put(address[7:0]);
      put(count[23:16]);
      put(count[15:8]);
      put(count[7:0]);
      for (position = 0; position < count; position = position + 1) begin
        word = table_words[first + position];
        if (position == count - 1)
          word = word ^ flip;
        put(word[31:24]);
        put(word[23:16]);
        put(word[15:8]);
        put(word[7:0]);
        // keep the queue within its depth on long bursts
        while (to_tail - to_head > DEPTH - 64 && !failed)
          @(posedge usb_clkout);
      end
      expect_byte(8'h83, "burst write answer");
      get(status);
      written = 0;
      for (position = 0; position < 3; position = position + 1) begin
        get(value);
        written = written * 256 + value;
      end
      responses = responses + 1;
    end
  endtask

  task trace_read;
    input  [31:0] offset;
    input  [31:0] count;
    output [7:0]  status;
    integer position;
    reg [7:0] value;
    begin
      put(8'h04);
      put(offset[31:24]);
      put(offset[23:16]);
      put(offset[15:8]);
      put(offset[7:0]);
      put(count[31:24]);
      put(count[23:16]);
      put(count[15:8]);
      put(count[7:0]);
      expect_byte(8'h84, "trace read answer");
      for (position = 0; position < count && !failed; position = position + 1) begin
        get(value);
        if (position < TRACE_BYTES)
          trace_bytes[position] = value;
      end
      get(status);
      responses = responses + 1;
    end
  endtask

  task status_command;
    output [31:0] status_word;
    output [31:0] flags;
    reg [7:0] value;
    integer position;
    begin
      put(8'h05);
      expect_byte(8'h85, "status answer");
      expect_byte(8'h00, "status answer byte 1");
      status_word = 32'd0;
      flags = 32'd0;
      for (position = 0; position < 4; position = position + 1) begin
        get(value);
        status_word = {status_word[23:0], value};
      end
      for (position = 0; position < 4; position = position + 1) begin
        get(value);
        flags = {flags[23:0], value};
      end
      responses = responses + 1;
    end
  endtask

  task unknown_command;
    input [7:0] command;
    begin
      put(command);
      expect_byte(8'hFF, "unknown command answer");
      expect_byte(command, "unknown command echo");
      responses = responses + 1;
    end
  endtask

  task no_operation;
    begin
      put(8'h00);
    end
  endtask

endmodule
