`timescale 1ns / 1ps

module lane_icarus_tb;

  reg         clock = 1'b0;
  reg         reset_n = 1'b0;
  reg         start_valid = 1'b0;
  reg  [4:0]  start_candidate = 5'd0;
  reg         start_generation = 1'b0;
  reg  [17:0] start_block_mask = 18'd0;
  reg  [9:0]  start_tag = 10'd0;
  reg         coef_valid = 1'b0;
  reg  [15:0] coef_data = 16'd0;
  reg         broadcast_valid = 1'b0;
  reg         broadcast_generation = 1'b0;
  reg  [5:0]  broadcast_beat = 6'd0;
  reg  [47:0] broadcast_data = 48'd0;
  reg         table_write = 1'b0;
  reg  [5:0]  table_address = 6'd0;
  reg  [35:0] table_data = 36'd0;
  reg         cost_ready = 1'b0;
  reg         chroma_422 = 1'b0;

  wire        start_ready;
  wire        coef_ready;
  wire        cost_valid;
  wire [4:0]  cost_block;
  wire [15:0] cost_value;
  wire        cost_saturated;
  wire [9:0]  cost_tag;
  wire        cost_last;
  wire        busy;
  wire [4:0]  fifo_level;
  wire [1:0]  generation_busy;

  lane dut (
      .clock(clock),
      .reset_n(reset_n),
      .chroma_422(chroma_422),
      .start_valid(start_valid),
      .start_ready(start_ready),
      .start_candidate(start_candidate),
      .start_generation(start_generation),
      .start_block_mask(start_block_mask),
      .start_tag(start_tag),
      .coef_valid(coef_valid),
      .coef_ready(coef_ready),
      .coef_data(coef_data),
      .broadcast_valid(broadcast_valid),
      .broadcast_generation(broadcast_generation),
      .broadcast_beat(broadcast_beat),
      .broadcast_data(broadcast_data),
      .table_write(table_write),
      .table_address(table_address),
      .table_data(table_data),
      .cost_valid(cost_valid),
      .cost_ready(cost_ready),
      .cost_block(cost_block),
      .cost_value(cost_value),
      .cost_saturated(cost_saturated),
      .cost_tag(cost_tag),
      .cost_last(cost_last),
      .busy(busy),
      .fifo_level(fifo_level),
      .generation_busy(generation_busy)
  );

  always #10 clock = !clock;

  integer failures = 0;
  integer passed = 0;
  integer clocks = 0;
  integer seed = 1;
  reg     checking = 1'b0;
  reg     in_reset = 1'b0;

  always @(posedge clock)
    clocks <= clocks + 1;

  // control outputs
  always @(negedge clock) begin
    if (checking && ^{start_ready, coef_ready, cost_valid, busy, fifo_level, generation_busy} === 1'bx) begin
      if (failures < 20)
        $display("unknown control output at clock %0d: start_ready %b coef_ready %b cost_valid %b busy %b fifo_level %b generation_busy %b",
                 clocks, start_ready, coef_ready, cost_valid, busy, fifo_level, generation_busy);
      failures = failures + 1;
    end
    if (checking && cost_valid === 1'b1 &&
        ^{cost_block, cost_value, cost_saturated, cost_tag, cost_last} === 1'bx) begin
      if (failures < 20)
        $display("unknown cost fields at clock %0d", clocks);
      failures = failures + 1;
    end
    if (in_reset && (start_ready !== 1'b0 || coef_ready !== 1'b0 || cost_valid !== 1'b0)) begin
      if (failures < 20)
        $display("port open during reset at clock %0d", clocks);
      failures = failures + 1;
    end
  end

  // expected costs
  reg [4:0]  expected_block [0:4095];
  reg [15:0] expected_cost [0:4095];
  reg        expected_saturated [0:4095];
  reg [9:0]  expected_tag [0:4095];
  reg        expected_last [0:4095];
  integer    expected_head = 0;
  integer    expected_tail = 0;
  integer    failed = 0;
  reg        candidate_bad = 1'b0;

  always @(posedge clock) begin
    if (checking && cost_valid === 1'b1 && cost_ready) begin
      if (expected_head == expected_tail) begin
        $display("unexpected result at clock %0d: block %0d tag %03x", clocks, cost_block, cost_tag);
        failures = failures + 1;
      end else begin
        if (cost_block !== expected_block[expected_head % 4096] ||
            cost_value !== expected_cost[expected_head % 4096] ||
            cost_saturated !== expected_saturated[expected_head % 4096] ||
            cost_tag !== expected_tag[expected_head % 4096] ||
            cost_last !== expected_last[expected_head % 4096]) begin
          if (failed < 20)
            $display("mismatch tag %03x block %0d: got cost %04x saturated %b last %b, expected %04x %b %b",
                     expected_tag[expected_head % 4096], expected_block[expected_head % 4096],
                     cost_value, cost_saturated, cost_last, expected_cost[expected_head % 4096],
                     expected_saturated[expected_head % 4096], expected_last[expected_head % 4096]);
          candidate_bad = 1'b1;
        end
        if (expected_last[expected_head % 4096]) begin
          if (candidate_bad)
            failed = failed + 1;
          else
            passed = passed + 1;
          candidate_bad = 1'b0;
        end
        expected_head = expected_head + 1;
      end
    end
  end

  integer timeout = 2000000;

  always @(posedge clock)
    if (clocks == timeout) begin
      $display("time-out after %0d clocks, %0d results missing", clocks, expected_tail - expected_head);
      $display("%0d passed, %0d failed", passed, failed + failures + 1);
      $finish;
    end

  // result stalls, and no result taken until two clocks after a reset
  integer result_hold = 0;

  always @(negedge clock) begin
    if (!reset_n)
      result_hold = 3;
    else if (result_hold > 0)
      result_hold = result_hold - 1;
    cost_ready <= result_hold == 0 && ($random(seed) & 3) != 0;
  end

  // vectors
  reg [35:0]  tables [0:63];
  reg [15:0]  coefficients [0:255];
  integer     file;
  integer     status;
  reg [8*8:1] kind;
  reg [8*1024:1] rest;

  integer index;
  integer count;
  integer generation;
  integer number;
  integer mask;
  integer tag;
  integer cost;
  integer saturated;
  integer limit;
  integer started;
  integer length;
  reg [47:0] beat;
  reg [15:0] value;
  reg        offer;

  task start(input integer candidate_number, input integer candidate_generation,
             input integer candidate_mask, input integer candidate_tag);
    begin
      @(negedge clock);
      start_valid <= 1'b1;
      start_candidate <= candidate_number;
      start_generation <= candidate_generation;
      start_block_mask <= candidate_mask;
      start_tag <= candidate_tag;
      @(posedge clock);
      while (start_ready !== 1'b1)
        @(posedge clock);
      @(negedge clock);
      start_valid <= 1'b0;
    end
  endtask

  // coefficients back to back, with random gaps
  task feed(input integer length);
    begin
      index = 0;
      while (index < length) begin
        @(negedge clock);
        offer = ($random(seed) & 7) != 0;
        coef_valid <= offer;
        coef_data <= coefficients[index];
        @(posedge clock);
        if (offer && coef_ready === 1'b1)
          index = index + 1;
      end
      @(negedge clock);
      coef_valid <= 1'b0;
    end
  endtask

  task drain;
    begin
      while (expected_head != expected_tail || busy !== 1'b0)
        @(negedge clock);
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("candidates=%d", limit))
      limit = 120;
    if (!$value$plusargs("tables=%s", rest)) begin
      $display("+tables=FILE missing");
      $finish;
    end
    $readmemh(rest, tables);
    if (!$value$plusargs("vectors=%s", rest)) begin
      $display("+vectors=FILE missing");
      $finish;
    end
    file = $fopen(rest, "r");
    if (file == 0) begin
      $display("cannot open %0s", rest);
      $finish;
    end

    // power-up reset with every flip-flop unknown
    repeat (4) @(negedge clock);
    in_reset = 1'b1;
    checking = 1'b1;
    repeat (3) @(negedge clock);
    in_reset = 1'b0;
    reset_n <= 1'b1;

    // tables, written while idle
    for (index = 0; index < 64; index = index + 1) begin
      @(negedge clock);
      table_write <= 1'b1;
      table_address <= index;
      table_data <= tables[index];
    end
    @(negedge clock);
    table_write <= 1'b0;

    started = 0;
    while (started < limit && $fscanf(file, "%s", kind) == 1) begin
      if (kind == "#") begin
        status = $fgets(rest, file);
      end else if (kind == "f") begin
        status = $fscanf(file, "%d", value);
        drain;
        @(negedge clock);
        chroma_422 <= value[0];
      end else if (kind == "b") begin
        status = $fscanf(file, "%d", generation);
        while (generation_busy[generation] !== 1'b0)
          @(negedge clock);
        for (count = 0; count < 41; count = count + 1) begin
          status = $fscanf(file, "%h", beat);
          @(negedge clock);
          broadcast_valid <= 1'b1;
          broadcast_generation <= generation;
          broadcast_beat <= count;
          broadcast_data <= beat;
        end
        @(negedge clock);
        broadcast_valid <= 1'b0;
      end else if (kind == "c") begin
        status = $fscanf(file, "%d %d %h %h %d", number, generation, mask, tag, length);
        status = $fscanf(file, "%s", kind);
        for (index = 0; index < length; index = index + 1) begin
          status = $fscanf(file, "%h", value);
          coefficients[index] = value;
        end
        status = $fscanf(file, "%s %d", kind, count);
        for (index = 0; index < count; index = index + 1) begin
          status = $fscanf(file, "%h %d", cost, saturated);
          expected_block[expected_tail % 4096] = index;
          expected_cost[expected_tail % 4096] = cost;
          expected_saturated[expected_tail % 4096] = saturated;
          expected_tag[expected_tail % 4096] = tag;
          expected_last[expected_tail % 4096] = index == count - 1;
          expected_tail = expected_tail + 1;
        end
        start(number, generation, mask, tag);
        started = started + 1;
        feed(length);
      end else begin
        $display("unknown vector line '%0s'", kind);
        failures = failures + 1;
        started = limit;
      end
    end
    drain;

    // mid-traffic reset: half of the last candidate again, then a reset
    repeat_costs;
    start(number, generation, mask, tag);
    feed(length / 2);
    @(negedge clock);
    reset_n <= 1'b0;
    @(negedge clock);
    in_reset = 1'b1;
    repeat (2) @(negedge clock);
    expected_head = expected_tail;
    candidate_bad = 1'b0;
    in_reset = 1'b0;
    reset_n <= 1'b1;

    // a start in the first clock after the reset, then the whole candidate
    repeat_costs;
    start_valid <= 1'b1;
    start_candidate <= number;
    start_generation <= generation;
    start_block_mask <= mask;
    start_tag <= tag;
    @(posedge clock);
    if (start_ready !== 1'b1) begin
      $display("start refused in the first clock after reset");
      failures = failures + 1;
    end
    @(negedge clock);
    start_valid <= 1'b0;
    feed(length);
    drain;

    repeat (4) @(negedge clock);
    $display("%0d results in %0d clocks", expected_tail, clocks);
    $display("%0d passed, %0d failed", passed, failed + failures);
    $finish;
  end

  // the costs of the last candidate once more
  task repeat_costs;
    begin
      for (index = 0; index < count; index = index + 1) begin
        expected_block[expected_tail % 4096] = index;
        expected_cost[expected_tail % 4096] = expected_cost[(expected_tail - count) % 4096];
        expected_saturated[expected_tail % 4096] = expected_saturated[(expected_tail - count) % 4096];
        expected_tag[expected_tail % 4096] = tag;
        expected_last[expected_tail % 4096] = index == count - 1;
        expected_tail = expected_tail + 1;
      end
    end
  endtask

endmodule
