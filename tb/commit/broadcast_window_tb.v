`timescale 1ns / 1ps

module broadcast_window_tb;

  localparam LANES = 16;
  localparam LAST_BEAT_CLOCKS = 45;
  localparam ANNOUNCE_CLOCKS = 46;

  reg clock = 1'b0;
  always #10 clock = !clock;
  reg reset_n = 1'b0;

  reg        request_push = 1'b0;
  reg  [1:0] request_slot = 2'd0;
  reg  [7:0] request_serial = 8'd0;
  wire       request_full;
  reg        cancel = 1'b0;
  reg  [7:0] cancel_serial = 8'd0;
  wire       release_valid;
  wire [1:0] release_slot;
  wire       read_enable;
  wire [7:0] read_address;
  reg  [47:0] read_data = 48'd0;
  reg        generation_free = 1'b0;
  reg  [7:0] generation_free_serial = 8'd0;
  wire       generation_ready;
  wire [7:0] generation_serial;
  wire [LANES-1:0]    broadcast_valid;
  wire [LANES-1:0]    broadcast_generation;
  wire [6*LANES-1:0]  broadcast_beat;
  wire [48*LANES-1:0] broadcast_data;
  wire       active;

  commit_broadcast #(
      .LANES(LANES)
  ) dut (
      .clock(clock),
      .reset_n(reset_n),
      .request_push(request_push),
      .request_slot(request_slot),
      .request_serial(request_serial),
      .request_full(request_full),
      .cancel(cancel),
      .cancel_serial(cancel_serial),
      .release_valid(release_valid),
      .release_slot(release_slot),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(read_data),
      .generation_free(generation_free),
      .generation_free_serial(generation_free_serial),
      .generation_ready(generation_ready),
      .generation_serial(generation_serial),
      .broadcast_valid(broadcast_valid),
      .broadcast_generation(broadcast_generation),
      .broadcast_beat(broadcast_beat),
      .broadcast_data(broadcast_data),
      .active(active)
  );

  // generation store, one clock of read latency as in the commit unit
  always @(posedge clock)
    if (read_enable)
      read_data <= {40'd0, read_address};

  integer cycle = 0;
  integer pulse = -1;
  integer stream_start = -1;
  integer starts = 0;
  integer last_beat = -1;
  integer announcements = 0;
  integer announced = -1;
  integer passed = 0;
  integer failed = 0;
  reg [7:0] announced_serial = 8'd0;
  reg [7:0] serial_previous = 8'd0;
  reg       ready_previous = 1'b0;

  always @(posedge clock) begin
    cycle = cycle + 1;
    if (reset_n) begin
      if (dut.start) begin
        starts = starts + 1;
        stream_start = cycle;
        $display("%0d: stream of serial %0d starts", cycle, dut.head_serial);
      end
      if (broadcast_valid[0] && broadcast_beat[5:0] == 6'd40)
        last_beat = cycle;
      if (generation_ready && (!ready_previous || generation_serial != serial_previous)) begin
        announcements = announcements + 1;
        announced = cycle;
        announced_serial = generation_serial;
        $display("%0d: serial %0d announced", cycle, generation_serial);
      end
      ready_previous <= generation_ready;
      serial_previous <= generation_serial;
    end
  end

  task check;
    input condition;
    input [8*80-1:0] message;
    begin
      if (condition) begin
        passed = passed + 1;
      end else begin
        failed = failed + 1;
        $display("FAIL: %0s", message);
      end
    end
  endtask

  task push;
    input [1:0] slot;
    input [7:0] serial;
    begin
      request_push = 1'b1;
      request_slot = slot;
      request_serial = serial;
      @(negedge clock);
      request_push = 1'b0;
    end
  endtask

  // one clock of cancel, a given number of clocks after the stream starts or in its announcement clock
  task cancel_stream;
    input [7:0] serial;
    input integer delay;
    input [7:0] dropped;
    begin
      push(2'd0, serial);
      while (!dut.start)
        @(negedge clock);
      if (delay < 0) begin
        while (!(broadcast_valid[0] && broadcast_beat[5:0] == 6'd40))
          @(negedge clock);
      end else begin
        repeat (delay) @(negedge clock);
      end
      cancel = 1'b1;
      cancel_serial = dropped;
      @(negedge clock);
      cancel = 1'b0;
      repeat (60) @(negedge clock);
    end
  endtask

  initial begin
    repeat (4) @(negedge clock);
    reset_n = 1'b1;
    @(negedge clock);

    // the request of serial 5 reaches the queue
    push(2'd1, 8'd5);

    // The pulse falls in the clock in which the stream of serial 5 starts. Serial 6 is pushed in
    // that clock and serial 7 in the next, and only those two are cancelled.
    while (!dut.start)
      @(negedge clock);
    pulse = cycle + 1;
    cancel = 1'b1;
    cancel_serial = 8'd5;
    request_push = 1'b1;
    request_slot = 2'd2;
    request_serial = 8'd6;
    @(negedge clock);
    request_slot = 2'd3;
    request_serial = 8'd7;
    @(negedge clock);
    request_push = 1'b0;
    repeat (4) @(negedge clock);
    cancel = 1'b0;

    // the copies are free, so nothing but the cancel holds serials 6 and 7
    generation_free = 1'b1;
    generation_free_serial = 8'd12;
    repeat (200) @(negedge clock);

    $display("restart pulse in clock %0d, last beat at the lanes %0d clocks after it, %0d announcements",
             pulse, last_beat - pulse, announcements);
    check(last_beat - pulse == LAST_BEAT_CLOCKS, "last beat of the stream");
    check(announcements == 0 && !generation_ready, "no announcement of the dropped serial");
    check(starts == 1, "no stream of a cancelled request");
    check(!active, "broadcast idle");

    // a one-clock cancel in the start clock, a later clock and the announcement clock of a stream
    cancel_stream(8'd8, 0, 8'd8);
    check(last_beat - stream_start == LAST_BEAT_CLOCKS, "last beat of serial 8");
    check(announcements == 0, "no announcement of serial 8, cancelled in its start clock");
    cancel_stream(8'd9, 20, 8'd9);
    check(last_beat - stream_start == LAST_BEAT_CLOCKS, "last beat of serial 9");
    check(announcements == 0, "no announcement of serial 9, cancelled 20 clocks after its start");
    cancel_stream(8'd10, -1, 8'd10);
    check(last_beat - stream_start == LAST_BEAT_CLOCKS, "last beat of serial 10");
    check(announcements == 0, "no announcement of serial 10, cancelled in its announcement clock");

    // a cancel of later serials leaves the stream alone
    cancel_stream(8'd11, 20, 8'd12);
    check(announcements == 1 && announced - stream_start == ANNOUNCE_CLOCKS && announced_serial == 8'd11,
          "serial 11 announced 46 clocks after its start");
    check(starts == 5 && !active, "five streams, broadcast idle");

    $display("broadcast_window: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
