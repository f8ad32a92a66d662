`timescale 1ps / 1ps

module clock_gate (
    input  clock,
    input  enable,
    output gated_clock
);

  reg enable_low;

  // enable is taken while the clock is low
  always @(negedge clock)
    enable_low <= enable;

  assign gated_clock = clock & enable_low;

endmodule
