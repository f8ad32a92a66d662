`timescale 1ps / 1ps

module register_counters #(
    parameter COUNTERS = 37,
    parameter INDEX_WIDTH = 6,
    parameter PENDING_WIDTH = 8
) (
    input                          clock,
    input                          reset_n,
    input                          clear,

    input      [COUNTERS*4-1:0]    events,

    input                          read,
    input      [INDEX_WIDTH-1:0]   read_index,
    output     [31:0]              read_value
);

  // The counters live in a block ram that an engine visits in turn, adding
  // what each counter's pending register collected since its last visit. A
  // read adds the pending and in-flight amounts, so it sees every event up
  // to its own clock. With reads at most every other clock, as the parser
  // issues them, a visit comes at least every 2 x COUNTERS clocks, so 8
  // pending bits hold 3 events per clock.
  reg [COUNTERS*PENDING_WIDTH-1:0] pending;
  reg [COUNTERS-1:0]               zero;
  reg [INDEX_WIDTH-1:0]            engine_index;

  wire [INDEX_WIDTH-1:0]   select = read ? read_index : engine_index;
  wire [PENDING_WIDTH-1:0] selected_pending = pending[select*PENDING_WIDTH +: PENDING_WIDTH];
  wire                     take = !read;

  // visit pipeline: ram read, add, ram write
  reg                     visit_valid, update_valid;
  reg [INDEX_WIDTH-1:0]   visit_index, update_index;
  reg [PENDING_WIDTH-1:0] visit_amount;
  reg                     visit_zero;
  reg [31:0]              update_value;

  wire [31:0] stored;

  function [31:0] saturated_sum;
    input [31:0] base;
    input [PENDING_WIDTH:0] amount;
    reg [32:0] sum;
    begin
      sum = {1'b0, base} + {{32-PENDING_WIDTH{1'b0}}, amount};
      saturated_sum = sum[32] ? 32'hFFFF_FFFF : sum[31:0];
    end
  endfunction

  ram_simple_dual_port #(
      .WIDTH(32),
      .ADDRESS_WIDTH(INDEX_WIDTH)
  ) storage (
      .clock(clock),
      .write_enable(update_valid),
      .write_address(update_index),
      .write_data(update_value),
      .read_enable(1'b1),
      .read_address(select),
      .read_data(stored)
  );

  integer k;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pending <= {COUNTERS*PENDING_WIDTH{1'b0}};
      zero <= {COUNTERS{1'b1}};
      engine_index <= {INDEX_WIDTH{1'b0}};
      visit_valid <= 1'b0;
      visit_index <= {INDEX_WIDTH{1'b0}};
      visit_amount <= {PENDING_WIDTH{1'b0}};
      visit_zero <= 1'b1;
      update_valid <= 1'b0;
      update_index <= {INDEX_WIDTH{1'b0}};
      update_value <= 32'd0;
    end else begin
      for (k = 0; k < COUNTERS; k = k + 1) begin
        if (clear)
          pending[k*PENDING_WIDTH +: PENDING_WIDTH] <= {PENDING_WIDTH{1'b0}};
        else if (take && engine_index == k[INDEX_WIDTH-1:0])
          pending[k*PENDING_WIDTH +: PENDING_WIDTH] <= {{PENDING_WIDTH-4{1'b0}}, events[k*4 +: 4]};
        else
          pending[k*PENDING_WIDTH +: PENDING_WIDTH] <=
              pending[k*PENDING_WIDTH +: PENDING_WIDTH] + {{PENDING_WIDTH-4{1'b0}}, events[k*4 +: 4]};
      end

      if (take)
        engine_index <= engine_index == COUNTERS - 1 ? {INDEX_WIDTH{1'b0}} : engine_index + 1'b1;

      visit_valid <= take && !clear;
      visit_index <= engine_index;
      visit_amount <= selected_pending;
      visit_zero <= zero[engine_index];

      update_valid <= visit_valid && !clear;
      update_index <= visit_index;
      update_value <= saturated_sum(visit_zero ? 32'd0 : stored, {1'b0, visit_amount});

      if (clear)
        zero <= {COUNTERS{1'b1}};
      else if (update_valid)
        zero[update_index] <= 1'b0;
    end
  end

  // host read
  // The ram is read in the request clock and read_value is valid in the
  // clock after it. An update writing the same counter in the request clock
  // is forwarded, because the ram returns no defined value for a read of
  // the row being written.
  reg [PENDING_WIDTH:0] read_amount;
  reg                   read_forward;
  reg [31:0]            read_forward_value;
  reg                   read_zero;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_amount <= {PENDING_WIDTH+1{1'b0}};
      read_forward <= 1'b0;
      read_forward_value <= 32'd0;
      read_zero <= 1'b1;
    end else begin
      read_amount <= {1'b0, selected_pending} +
                     ((visit_valid && visit_index == read_index) ? {1'b0, visit_amount}
                                                                 : {PENDING_WIDTH+1{1'b0}});
      read_forward <= update_valid && update_index == read_index;
      read_forward_value <= update_value;
      read_zero <= zero[read_index];
    end
  end

  assign read_value = saturated_sum(read_forward ? read_forward_value : read_zero ? 32'd0 : stored,
                                    read_amount);

endmodule
