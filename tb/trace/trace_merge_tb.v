`timescale 1ns / 1ps

module trace_merge_tb;

  localparam RESULT_WORDS = 98;
  localparam DIGEST_WORDS = 8;

  reg clock = 1'b0;
  reg reset_n = 1'b0;

  always #10.0 clock = ~clock;

  reg         result_valid = 1'b0, result_last = 1'b0;
  reg  [47:0] result_data = 48'd0;
  reg         digest_valid = 1'b0, digest_last = 1'b0;
  reg  [47:0] digest_data = 48'd0;
  reg         tap_dropped = 1'b0;
  wire        trace_valid, trace_last, unit_dropped;
  wire [47:0] trace_data;

  trace_merge dut (
      .clock(clock),
      .reset_n(reset_n),
      .result_valid(result_valid),
      .result_data(result_data),
      .result_last(result_last),
      .digest_valid(digest_valid),
      .digest_data(digest_data),
      .digest_last(digest_last),
      .trace_valid(trace_valid),
      .trace_data(trace_data),
      .trace_last(trace_last),
      .tap_dropped(tap_dropped),
      .unit_dropped(unit_dropped)
  );

  integer passed = 0;
  integer failed = 0;

  task check;
    input condition;
    input [8*72-1:0] message;
    begin
      if (condition === 1'b1) begin
        passed = passed + 1;
      end else begin
        failed = failed + 1;
        $display("FAIL %0s at %0.1f ns", message, $realtime);
      end
    end
  endtask

  integer drops = 0;
  integer emitted = 0;

  always @(posedge clock) begin
    if (unit_dropped === 1'b1)
      drops = drops + 1;
    if (trace_valid === 1'b1)
      emitted = emitted + 1;
  end

  // the tap drops given in taps start with the record's first word
  task send_result;
    input [7:0] serial;
    input integer taps;
    integer index;
    begin
      for (index = 0; index < RESULT_WORDS; index = index + 1) begin
        @(posedge clock);
        result_valid <= 1'b1;
        result_last <= index == RESULT_WORDS - 1;
        result_data <= index == 0 ? {4'h1, 8'h00, serial, 28'd0} : {serial, 40'd0};
        tap_dropped <= index < taps;
      end
      @(posedge clock);
      result_valid <= 1'b0;
      result_last <= 1'b0;
    end
  endtask

  task send_digest;
    input [7:0] serial;
    integer index;
    begin
      for (index = 0; index < DIGEST_WORDS; index = index + 1) begin
        @(posedge clock);
        digest_valid <= 1'b1;
        digest_last <= index == DIGEST_WORDS - 1;
        digest_data <= index == 0 ? {4'hd, 8'h00, serial, 28'd0} : 48'd0;
      end
      @(posedge clock);
      digest_valid <= 1'b0;
      digest_last <= 1'b0;
    end
  endtask

  integer serial;

  initial begin
    repeat (3) @(posedge clock);
    reset_n <= 1'b1;
    repeat (3) @(posedge clock);

    // five results fill the result buffer, and the sixth is refused in the
    // clock of a tap drop
    for (serial = 1; serial <= 5; serial = serial + 1)
      send_result(serial[7:0], 0);
    repeat (5) @(posedge clock);
    check(drops == 0, "five results kept");
    send_result(8'd6, 1);
    repeat (10) @(posedge clock);
    $display("refused result with a tap drop in its clock: %0d drops", drops);
    check(drops == 2, "refused result and tap drop in one clock both counted");

    // three tap drops in a row with a refused result
    send_result(8'd7, 3);
    repeat (10) @(posedge clock);
    $display("refused result with three tap drops: %0d drops in all", drops);
    check(drops == 6, "four drops from one clock on are all counted");

    // newer digests discard the waiting results, eight are kept and two refused
    for (serial = 10; serial < 20; serial = serial + 1)
      send_digest(serial[7:0]);
    repeat (600) @(posedge clock);
    $display("ten digests without results: %0d drops in all", drops);
    check(drops == 8, "the two digests beyond the buffer are counted");
    check(emitted == 0, "no unit emitted without its pair");

    // the result of the oldest kept digest pairs with it
    send_result(8'd10, 0);
    repeat (200) @(posedge clock);
    check(emitted == RESULT_WORDS + DIGEST_WORDS, "a result and its kept digest emitted as one unit");
    check(drops == 8, "no drop counted for a paired unit");

    $display("trace_merge: %0d passed, %0d failed", passed, failed);
    $finish(0);
  end

  initial begin
    #200000.0;
    $display("FAIL watchdog");
    $display("trace_merge: %0d passed, %0d failed", passed, failed + 1);
    $finish(0);
  end

endmodule
