`timescale 1ns / 1ps

module dropped_result_tb;

  localparam LANES = 16;
  localparam [15:0] KEPT_COST = 16'h0a0a;
  localparam [15:0] DROPPED_COST = 16'h0bad;

  reg clock = 1'b0;
  always #10 clock = !clock;
  reg reset_n = 1'b0;

  integer offset;
  integer rank;

  // packer ports
  reg  [LANES-1:0]    cost_valid = {LANES{1'b0}};
  wire [LANES-1:0]    cost_ready;
  reg  [LANES*5-1:0]  cost_block = {LANES*5{1'b0}};
  reg  [LANES*16-1:0] cost_value = {LANES*16{1'b0}};
  reg  [LANES*10-1:0] cost_tag = {LANES*10{1'b0}};
  reg  [LANES-1:0]    cost_last = {LANES{1'b0}};
  reg        dispatch_valid = 1'b0;
  reg  [3:0] dispatch_lane = 4'd0;
  reg  [1:0] dispatch_slot = 2'd0;
  reg  [4:0] dispatch_candidate = 5'd0;
  reg        open_valid = 1'b0;
  reg  [1:0] open_slot = 2'd0;
  reg  [7:0] open_serial = 8'd0;
  reg  [11:0] open_address = 12'd0;
  reg        drop_valid = 1'b0;
  reg  [1:0] drop_slot = 2'd0;
  reg        restart_valid = 1'b0;
  reg  [7:0] restart_serial = 8'd0;
  wire       release_valid;
  wire [1:0] release_slot;
  wire [1:0] epoch;
  wire       restart_confirmed, restart_notice;
  wire       fifo_write;
  wire [50:0] fifo_data;
  wire       result_valid, result_last;
  wire [47:0] result_data;
  wire       busy, result_completed, result_discarded;

  result_packer #(
      .LANES(LANES)
  ) packer (
      .clock(clock),
      .reset_n(reset_n),
      .chroma_422(1'b0),
      .cost_valid(cost_valid),
      .cost_ready(cost_ready),
      .cost_block(cost_block),
      .cost_value(cost_value),
      .cost_saturated({LANES{1'b0}}),
      .cost_tag(cost_tag),
      .cost_last(cost_last),
      .dispatch_valid(dispatch_valid),
      .dispatch_lane(dispatch_lane),
      .dispatch_slot(dispatch_slot),
      .dispatch_candidate(dispatch_candidate),
      .open_valid(open_valid),
      .open_slot(open_slot),
      .open_serial(open_serial),
      .open_address(open_address),
      .drop_valid(drop_valid),
      .drop_slot(drop_slot),
      .restart_valid(restart_valid),
      .restart_serial(restart_serial),
      .release_valid(release_valid),
      .release_slot(release_slot),
      .link_epoch(2'd0),
      .link_restart_active(1'b0),
      .epoch(epoch),
      .restart_confirmed(restart_confirmed),
      .restart_notice(restart_notice),
      .fifo_flush(1'b0),
      .fifo_level(10'd0),
      .fifo_write(fifo_write),
      .fifo_data(fifo_data),
      .trace_valid(result_valid),
      .trace_data(result_data),
      .trace_last(result_last),
      .busy(busy),
      .result_completed(result_completed),
      .result_discarded(result_discarded)
  );

  // merge ports
  reg         digest_valid = 1'b0;
  reg  [47:0] digest_data = 48'd0;
  reg         digest_last = 1'b0;
  wire        trace_valid, trace_last, unit_dropped;
  wire [47:0] trace_data;

  trace_merge merge (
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
      .tap_dropped(1'b0),
      .unit_dropped(unit_dropped)
  );

  integer cycle = 0;
  integer pulse = -1;
  integer record_start = -1;
  integer dropped_header = -1;

  always @(posedge clock) begin
    cycle = cycle + 1;
    if (packer.start && packer.header[35:28] == 8'd11)
      record_start = cycle;
    if (result_valid && merge.result_first && result_data[35:28] == 8'd11 && dropped_header < 0)
      dropped_header = cycle;
  end

  // trace units: the serial of each result header and the first cost after it
  reg        expect_payload = 1'b0;
  reg        in_result = 1'b0;
  reg  [7:0] unit_serial = 8'd0;
  integer    stale_units = 0;
  integer    units = 0;

  always @(posedge clock) begin
    if (trace_valid) begin
      if (!in_result && trace_data[47:44] == 4'h1) begin
        in_result <= 1'b1;
        expect_payload <= 1'b1;
        unit_serial <= trace_data[35:28];
        units = units + 1;
      end else if (expect_payload) begin
        expect_payload <= 1'b0;
        if (trace_data[47:32] == DROPPED_COST) begin
          stale_units = stale_units + 1;
          $display("%0d: trace unit of serial %0d carries the costs of the dropped serial 11", cycle,
                   unit_serial);
        end
      end
      if (trace_last)
        in_result <= 1'b0;
    end
  end

  task open_macroblock;
    input [1:0] slot;
    input [7:0] serial;
    begin
      @(negedge clock);
      open_valid = 1'b1;
      open_slot = slot;
      open_serial = serial;
      open_address = {4'd0, serial};
      @(negedge clock);
      open_valid = 1'b0;
    end
  endtask

  function integer blocks;
    input integer candidate;
    begin
      blocks = candidate < 9 ? 16 : candidate < 18 ? 4 : candidate < 22 ? 17 : 10;
    end
  endfunction

  // every cost of every candidate, one lane per candidate
  task cost_macroblock;
    input [1:0] slot;
    input [7:0] serial;
    input [15:0] value;
    integer candidate, block, lane;
    begin
      for (candidate = 0; candidate < 26; candidate = candidate + 1) begin
        lane = candidate % LANES;
        @(negedge clock);
        dispatch_valid = 1'b1;
        dispatch_lane = lane;
        dispatch_slot = slot;
        dispatch_candidate = candidate;
        @(negedge clock);
        dispatch_valid = 1'b0;
        for (block = 0; block < blocks(candidate); block = block + 1) begin
          cost_valid[lane] = 1'b1;
          cost_block[lane*5 +: 5] = block;
          cost_value[lane*16 +: 16] = value;
          cost_tag[lane*10 +: 10] = {slot, serial};
          cost_last[lane] = block == blocks(candidate) - 1;
          while (!cost_ready[lane])
            @(negedge clock);
          @(negedge clock);
          cost_valid[lane] = 1'b0;
        end
      end
    end
  endtask

  task send_digest;
    input [7:0] serial;
    integer word;
    begin
      for (word = 0; word < 8; word = word + 1) begin
        @(negedge clock);
        digest_valid = 1'b1;
        digest_last = word == 7;
        digest_data = word == 0 ? {4'hd, 8'd0, serial, 4'd0, serial, 16'd0} : 48'd0;
      end
      @(negedge clock);
      digest_valid = 1'b0;
      digest_last = 1'b0;
    end
  endtask

  integer late, escaped, countdown;

  // Serial 10 (slot 2) is kept and its record is being emitted. Serial 11 (slot 3) has every cost
  // stored, so its record waits behind that emission, and a restart drops it. The pulse falls
  // +offset clocks from the clock in which the packer would start the record of 11, and the drop
  // of slot 3 follows the pulse by 1 + 2 rank clocks, because the dispatcher reports one dropped
  // slot every two clocks in slot order. The next frame then uses serial 11 again. The record of
  // 11 must not begin after the pulse clock, and only the unit of 10 may be traced.

  initial begin
    if (!$value$plusargs("offset=%d", offset))
      offset = 0;
    if (!$value$plusargs("rank=%d", rank))
      rank = 0;
    repeat (4) @(negedge clock);
    reset_n = 1'b1;
    repeat (4) @(negedge clock);

    // costs of 11 first, so that its record is released behind 10 and waits for its emission
    open_macroblock(2'd2, 8'd10);
    open_macroblock(2'd3, 8'd11);
    send_digest(8'd10);
    cost_macroblock(2'd3, 8'd11, DROPPED_COST);
    cost_macroblock(2'd2, 8'd10, KEPT_COST);

    // the record of 11 starts 19 clocks after cost 271 of 10 is read, then the pulse and the drop
    while (!(packer.reading && packer.emit_slot == 2'd2 && packer.cost_index == packer.last_cost - 9'd16))
      @(negedge clock);
    countdown = 19 + offset;
    while (countdown > 0) begin
      @(negedge clock);
      countdown = countdown - 1;
    end
    pulse = cycle + 1;
    restart_valid = 1'b1;
    restart_serial = 8'd11;
    @(negedge clock);
    restart_valid = 1'b0;
    repeat (2 * rank) @(negedge clock);
    drop_valid = 1'b1;
    drop_slot = 2'd3;
    @(negedge clock);
    drop_valid = 1'b0;

    // the next frame starts at serial 11 again
    repeat (400) @(negedge clock);
    send_digest(8'd11);
    repeat (400) @(negedge clock);

    late = record_start >= pulse;
    escaped = stale_units != 0;
    $display("offset %0d rank %0d: pulse in clock %0d, drop %0d clocks after it, %0d trace units, %0d with the dropped costs",
             offset, rank, pulse, 1 + 2 * rank, units, stale_units);
    if (record_start >= 0)
      $display("  the packer starts the record of 11 %0d clocks from the pulse", record_start - pulse);
    else
      $display("  the packer never starts the record of 11");
    if (dropped_header >= 0)
      $display("  its first word reaches the merge %0d clocks from the pulse", dropped_header - pulse);
    $display("dropped_result: offset %0d rank %0d %0s", offset, rank,
             escaped ? "OPEN, the dropped result is traced" :
             late ? "OPEN, the record of 11 begins after the pulse" :
             units != 1 ? "WRONG, the unit of 10 is not traced exactly once" :
             busy ? "WRONG, the packer stays busy" : "closed");
    $finish;
  end

endmodule
