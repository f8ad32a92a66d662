`timescale 1ps / 1ps

module side_state_crossing (
    input            clock,
    input            reset_n,
    input      [1:0] state_in,
    output reg [1:0] state
);

  // A change from 1 to 2 or from 0 to 3 flips both bits, and a sample can
  // catch one bit old and one new, so a value is taken only when two
  // successive samples agree.
  wire [1:0] state_synchronized;
  reg  [1:0] state_previous;

  synchronizer #(
      .WIDTH(2)
  ) state_crossing (
      .clock(clock),
      .reset_n(reset_n),
      .data_in(state_in),
      .data_out(state_synchronized)
  );

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state_previous <= 2'd0;
      state <= 2'd0;
    end else begin
      state_previous <= state_synchronized;
      if (state_synchronized == state_previous)
        state <= state_synchronized;
    end
  end

endmodule
