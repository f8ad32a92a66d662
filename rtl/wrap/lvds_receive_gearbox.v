`timescale 1ps / 1ps

module lvds_receive_gearbox #(
    parameter TAP_PICOSECONDS = 25,
    parameter TAPS = 128
) (
    input            pad,
    input            edge_clock,
    input            system_clock,
    input            reset,
    input            delay_load,
    input            delay_move,
    input            delay_direction,
    output           delay_limit,
    output reg [3:0] data
);

  // input delay line
  integer tap;
  reg delayed;

  initial tap = 0;

  always @(posedge delay_load or posedge delay_move) begin
    if (delay_load)
      tap <= 0;
    else if (!delay_direction && tap != TAPS - 1)
      tap <= tap + 1;
    else if (delay_direction && tap != 0)
      tap <= tap - 1;
  end

  assign delay_limit = delay_direction ? (tap == 0) : (tap == TAPS - 1);

  always @(pad)
    delayed <= #(tap * TAP_PICOSECONDS) pad;

  // The word is assembled at the falling edge of the edge clock, half a bit
  // before the system clock rises, so it is stable when the system clock
  // takes it. data[3] is the earliest bit.
  reg [2:0] history;
  reg [3:0] group;

  always @(edge_clock) begin
    history <= {history[1:0], delayed};
    if (edge_clock === 1'b0)
      group <= {history, delayed};
  end

  always @(posedge system_clock or posedge reset) begin
    if (reset)
      data <= 4'd0;
    else
      data <= group;
  end

endmodule
