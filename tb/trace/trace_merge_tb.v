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
  reg         restart_valid = 1'b0;
  reg  [7:0]  restart_serial = 8'd0;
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
      .restart_valid(restart_valid),
      .restart_serial(restart_serial),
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

  // Every word of the restart cases carries its serial and a tag that tells the frames apart.
  localparam UNIT_WORDS = RESULT_WORDS + DIGEST_WORDS;
  localparam [15:0] OLD = 16'h0a1d;
  localparam [15:0] KEPT = 16'h0cee;
  localparam [15:0] NEW = 16'h0e3a;

  function [47:0] result_word;
    input [7:0]  serial;
    input [15:0] tag;
    input integer index;
    begin
      result_word = index == 0 ? {4'h1, 8'h00, serial, 12'd0, tag}
                               : {serial, tag, 8'd0, index[15:0]};
    end
  endfunction

  function [47:0] digest_word;
    input [7:0]  serial;
    input [15:0] tag;
    input integer index;
    begin
      digest_word = index == 0 ? {4'hd, 8'h00, serial, 12'd0, tag}
                               : {8'hdd, serial, tag, index[15:0]};
    end
  endfunction

  // output capture
  reg [47:0] seen [0:4095];
  reg        seen_last [0:4095];
  integer    seen_count = 0;

  always @(posedge clock)
    if (trace_valid === 1'b1 && seen_count < 4096) begin
      seen[seen_count] = trace_data;
      seen_last[seen_count] = trace_last;
      seen_count = seen_count + 1;
    end

  reg [7:0]  expected_serial [0:31];
  reg [15:0] expected_tag [0:31];
  integer    expected_units = 0;
  integer    drops_before = 0;

  task fresh_start;
    begin
      @(posedge clock);
      reset_n <= 1'b0;
      result_valid <= 1'b0;
      result_last <= 1'b0;
      digest_valid <= 1'b0;
      digest_last <= 1'b0;
      tap_dropped <= 1'b0;
      restart_valid <= 1'b0;
      repeat (3) @(posedge clock);
      reset_n <= 1'b1;
      repeat (3) @(posedge clock);
      seen_count = 0;
      expected_units = 0;
      drops_before = drops;
    end
  endtask

  task expect_unit;
    input [7:0]  serial;
    input [15:0] tag;
    begin
      expected_serial[expected_units] = serial;
      expected_tag[expected_units] = tag;
      expected_units = expected_units + 1;
    end
  endtask

  // the trace stream must be exactly the expected units, each result followed by its own digest
  task check_units;
    input [8*40-1:0] name;
    integer unit, index, position, errors;
    reg [47:0] word;
    begin
      repeat (1500) @(posedge clock);
      errors = 0;
      if (seen_count != expected_units * UNIT_WORDS) begin
        $display("%0s: %0d words out, %0d expected (%0d units)", name, seen_count,
                 expected_units * UNIT_WORDS, expected_units);
        errors = errors + 1;
      end
      for (position = 0; position < seen_count && position < expected_units * UNIT_WORDS;
           position = position + 1) begin
        unit = position / UNIT_WORDS;
        index = position % UNIT_WORDS;
        word = index < RESULT_WORDS ? result_word(expected_serial[unit], expected_tag[unit], index)
                                    : digest_word(expected_serial[unit], expected_tag[unit],
                                                  index - RESULT_WORDS);
        if (seen[position] !== word ||
            seen_last[position] !== (index == RESULT_WORDS - 1 || index == UNIT_WORDS - 1)) begin
          if (errors < 4)
            $display("%0s: word %0d of unit %0d (serial %0d) is %012x last %b, expected %012x",
                     name, index, unit, expected_serial[unit], seen[position], seen_last[position],
                     word);
          errors = errors + 1;
        end
      end
      check(errors == 0, {name, ": trace units"});
      if (drops != drops_before)
        $display("%0s: %0d drops counted", name, drops - drops_before);
      check(drops == drops_before, {name, ": no drop counted"});
    end
  endtask

  task put_result;
    input [7:0]  serial;
    input [15:0] tag;
    input integer restart_index;
    input [7:0]  restart_at;
    integer index;
    begin
      for (index = 0; index < RESULT_WORDS; index = index + 1) begin
        @(posedge clock);
        result_valid <= 1'b1;
        result_last <= index == RESULT_WORDS - 1;
        result_data <= result_word(serial, tag, index);
        if (index == restart_index) begin
          restart_valid <= 1'b1;
          restart_serial <= restart_at;
        end else
          restart_valid <= 1'b0;
      end
      @(posedge clock);
      result_valid <= 1'b0;
      result_last <= 1'b0;
      restart_valid <= 1'b0;
    end
  endtask

  // with stall set, the record pauses for three clocks before word restart_index and the
  // restart falls in the middle clock of the pause
  task put_digest;
    input [7:0]  serial;
    input [15:0] tag;
    input integer restart_index;
    input [7:0]  restart_at;
    input        stall;
    integer index;
    begin
      for (index = 0; index < DIGEST_WORDS; index = index + 1) begin
        if (stall && index == restart_index) begin
          @(posedge clock);
          digest_valid <= 1'b0;
          @(posedge clock);
          restart_valid <= 1'b1;
          restart_serial <= restart_at;
          @(posedge clock);
          restart_valid <= 1'b0;
        end
        @(posedge clock);
        digest_valid <= 1'b1;
        digest_last <= index == DIGEST_WORDS - 1;
        digest_data <= digest_word(serial, tag, index);
        if (!stall && index == restart_index) begin
          restart_valid <= 1'b1;
          restart_serial <= restart_at;
        end else
          restart_valid <= 1'b0;
      end
      @(posedge clock);
      digest_valid <= 1'b0;
      digest_last <= 1'b0;
      restart_valid <= 1'b0;
    end
  endtask

  task pulse_restart;
    input [7:0] restart_at;
    begin
      @(posedge clock);
      restart_valid <= 1'b1;
      restart_serial <= restart_at;
      @(posedge clock);
      restart_valid <= 1'b0;
    end
  endtask

  // next frame, each result followed by its digest
  task next_frame;
    input [7:0] first;
    input integer units;
    integer unit;
    begin
      for (unit = 0; unit < units; unit = unit + 1) begin
        put_result(first + unit[7:0], NEW, -1, 8'd0);
        put_digest(first + unit[7:0], NEW, -1, 8'd0, 1'b0);
        expect_unit(first + unit[7:0], NEW);
      end
    end
  endtask

  // The next frame sends its eight digests before its results, so the dropped digest must have
  // left the digest buffer by then.
  task digest_queued;
    input [7:0] dropped;
    input [7:0] restart_at;
    input [7:0] first;
    integer unit;
    begin
      fresh_start;
      put_digest(dropped, OLD, -1, 8'd0, 1'b0);
      repeat (20) @(posedge clock);
      pulse_restart(restart_at);
      repeat (20) @(posedge clock);
      for (unit = 0; unit < 8; unit = unit + 1)
        put_digest(first + unit[7:0], NEW, -1, 8'd0, 1'b0);
      for (unit = 0; unit < 8; unit = unit + 1) begin
        put_result(first + unit[7:0], NEW, -1, 8'd0);
        expect_unit(first + unit[7:0], NEW);
      end
      $display("restart case a: digest %0d queued, restart %0d, next frame from %0d", dropped,
               restart_at, first);
      check_units("a: queued digest of a dropped serial");
    end
  endtask

  // queued result of a dropped serial, then five results of the next frame ahead of their digests
  task result_queued;
    input [7:0] dropped;
    input [7:0] restart_at;
    input [7:0] first;
    integer unit;
    begin
      fresh_start;
      put_result(dropped, OLD, -1, 8'd0);
      repeat (20) @(posedge clock);
      pulse_restart(restart_at);
      repeat (20) @(posedge clock);
      for (unit = 0; unit < 5; unit = unit + 1)
        put_result(first + unit[7:0], NEW, -1, 8'd0);
      for (unit = 0; unit < 5; unit = unit + 1) begin
        put_digest(first + unit[7:0], NEW, -1, 8'd0, 1'b0);
        expect_unit(first + unit[7:0], NEW);
      end
      $display("restart case b: result %0d queued, restart %0d, next frame from %0d", dropped,
               restart_at, first);
      check_units("b: queued result of a dropped serial");
    end
  endtask

  // restart in the clock of one word of an arriving digest
  task digest_arriving;
    input [7:0] dropped;
    input [7:0] restart_at;
    input integer index;
    input        stall;
    input [7:0] first;
    begin
      fresh_start;
      put_digest(dropped, OLD, index, restart_at, stall);
      repeat (20) @(posedge clock);
      next_frame(first, 4);
      $display("restart case c: digest %0d arriving, restart %0d at word %0d%0s, next frame from %0d",
               dropped, restart_at, index, stall ? " in a pause" : "", first);
      check_units("c: arriving digest of a dropped serial");
    end
  endtask

  // restart whose range covers nothing queued
  task nothing_covered;
    input [7:0] restart_at;
    begin
      fresh_start;
      put_digest(8'd10, KEPT, -1, 8'd0, 1'b0);
      put_digest(8'd11, KEPT, -1, 8'd0, 1'b0);
      put_result(8'd10, KEPT, 50, restart_at);
      put_result(8'd11, KEPT, -1, 8'd0);
      expect_unit(8'd10, KEPT);
      expect_unit(8'd11, KEPT);
      $display("restart case e: digests 10 and 11 queued, restart %0d", restart_at);
      check_units("e: restart covering no queued digest");

      fresh_start;
      put_result(8'd20, KEPT, -1, 8'd0);
      put_result(8'd21, KEPT, -1, 8'd0);
      put_digest(8'd20, KEPT, 4, restart_at + 8'd10, 1'b0);
      put_digest(8'd21, KEPT, -1, 8'd0, 1'b0);
      expect_unit(8'd20, KEPT);
      expect_unit(8'd21, KEPT);
      $display("restart case e: results 20 and 21 queued, restart %0d", restart_at + 8'd10);
      check_units("e: restart covering no queued result");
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


    // queued digest
    digest_queued(8'd250, 8'd248, 8'd250);
    digest_queued(8'd250, 8'd248, 8'd130);
    digest_queued(8'd250, 8'd248, 8'd14);
    digest_queued(8'd250, 8'd250, 8'd250);
    digest_queued(8'd250, 8'd250, 8'd130);
    digest_queued(8'd250, 8'd250, 8'd14);

    // queued result
    result_queued(8'd3, 8'd254, 8'd3);
    result_queued(8'd3, 8'd254, 8'd139);
    result_queued(8'd3, 8'd3, 8'd3);
    result_queued(8'd3, 8'd3, 8'd139);

    // arriving digest
    digest_arriving(8'd77, 8'd76, 4, 1'b0, 8'd77);
    digest_arriving(8'd77, 8'd76, 4, 1'b0, 8'd213);
    digest_arriving(8'd77, 8'd77, 0, 1'b0, 8'd77);
    digest_arriving(8'd77, 8'd77, 0, 1'b0, 8'd213);
    digest_arriving(8'd77, 8'd70, 7, 1'b0, 8'd77);
    digest_arriving(8'd77, 8'd70, 7, 1'b0, 8'd213);
    digest_arriving(8'd77, 8'd77, 4, 1'b1, 8'd77);

    // kept digests 45 to 47 wait for results, 48 is dropped
    fresh_start;
    put_digest(8'd45, KEPT, -1, 8'd0, 1'b0);
    put_digest(8'd46, KEPT, -1, 8'd0, 1'b0);
    put_digest(8'd47, KEPT, -1, 8'd0, 1'b0);
    put_digest(8'd48, OLD, -1, 8'd0, 1'b0);
    put_result(8'd45, KEPT, 50, 8'd48);
    put_result(8'd46, KEPT, -1, 8'd0);
    put_result(8'd47, KEPT, -1, 8'd0);
    expect_unit(8'd45, KEPT);
    expect_unit(8'd46, KEPT);
    expect_unit(8'd47, KEPT);
    repeat (20) @(posedge clock);
    next_frame(8'd48, 3);
    $display("restart case d: digests 45 to 48 queued, restart 48, next frame from 48");
    check_units("d: kept digests queued at a restart");

    // kept results 44 and 45 wait for digests, 46 is dropped
    fresh_start;
    put_result(8'd44, KEPT, -1, 8'd0);
    put_result(8'd45, KEPT, -1, 8'd0);
    put_result(8'd46, OLD, -1, 8'd0);
    pulse_restart(8'd46);
    put_digest(8'd44, KEPT, -1, 8'd0, 1'b0);
    put_digest(8'd45, KEPT, -1, 8'd0, 1'b0);
    expect_unit(8'd44, KEPT);
    expect_unit(8'd45, KEPT);
    repeat (20) @(posedge clock);
    next_frame(8'd46, 3);
    $display("restart case d: results 44 to 46 queued, restart 46, next frame from 46");
    check_units("d: kept results queued at a restart");

    // unit 60 is going out when the restart drops the queued pair of 61
    fresh_start;
    put_result(8'd60, KEPT, -1, 8'd0);
    put_result(8'd61, OLD, -1, 8'd0);
    put_digest(8'd60, KEPT, -1, 8'd0, 1'b0);
    put_digest(8'd61, OLD, -1, 8'd0, 1'b0);
    pulse_restart(8'd61);
    check(trace_valid === 1'b1 && seen_count > 0 && seen_count < UNIT_WORDS,
          "d: unit 60 going out at the restart");
    expect_unit(8'd60, KEPT);
    repeat (200) @(posedge clock);
    next_frame(8'd61, 2);
    $display("restart case d: unit 60 going out, pair 61 queued, restart 61, next frame from 61");
    check_units("d: kept unit out, dropped pair queued");

    // ranges that end just below and start just above what is queued
    nothing_covered(8'd12);
    nothing_covered(8'd138);

    $display("trace_merge: %0d passed, %0d failed", passed, failed);
    $finish(0);
  end

  initial begin
    #5000000.0;
    $display("FAIL watchdog");
    $display("trace_merge: %0d passed, %0d failed", passed, failed + 1);
    $finish(0);
  end

endmodule
