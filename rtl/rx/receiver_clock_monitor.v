`timescale 1ps / 1ps

module receiver_clock_monitor #(
    parameter CLOCKS_PER_MICROSECOND = 50,
    parameter QUALIFY_INTERVALS = 10
) (
    input      clock,
    input      reset_n,
    input      divided_clock,
    output reg loss,
    output reg loss_flag
);

  localparam [6:0] SILENCE_LIMIT = CLOCKS_PER_MICROSECOND;
  localparam [6:0] PRESCALE_LAST = CLOCKS_PER_MICROSECOND - 1;
  localparam [3:0] QUALIFY_LAST = QUALIFY_INTERVALS - 1;

  wire divided_synchronized;
  reg  divided_previous;

  synchronizer divided_crossing (
      .clock(clock),
      .reset_n(reset_n),
      .data_in(divided_clock),
      .data_out(divided_synchronized)
  );

  wire edge_seen = divided_synchronized != divided_previous;

  // loss after a microsecond without an edge
  reg [6:0] silence;
  reg [6:0] prescaler;
  reg [3:0] good_intervals;
  reg       interval_edge;

  wire interval_end = prescaler == PRESCALE_LAST;
  wire interval_good = interval_edge || edge_seen;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      divided_previous <= 1'b0;
      silence <= 7'd0;
      prescaler <= 7'd0;
      good_intervals <= 4'd0;
      interval_edge <= 1'b0;
      loss <= 1'b0;
      loss_flag <= 1'b0;
    end else begin
      divided_previous <= divided_synchronized;
      loss_flag <= 1'b0;

      if (edge_seen)
        silence <= 7'd0;
      else if (silence != SILENCE_LIMIT)
        silence <= silence + 7'd1;

      prescaler <= interval_end ? 7'd0 : prescaler + 7'd1;
      interval_edge <= interval_end ? 1'b0 : interval_good;

      // return after edges in every one of the qualifying intervals
      if (!loss) begin
        good_intervals <= 4'd0;
        if (silence == SILENCE_LIMIT) begin
          loss <= 1'b1;
          loss_flag <= 1'b1;
        end
      end else if (interval_end) begin
        if (!interval_good)
          good_intervals <= 4'd0;
        else if (good_intervals == QUALIFY_LAST)
          loss <= 1'b0;
        else
          good_intervals <= good_intervals + 4'd1;
      end
    end
  end

endmodule
