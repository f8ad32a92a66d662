`timescale 1ps / 1ps

module edge_clock_sync (
    input  clock_in,
    input  stop,
    output clock_out
);

  reg stopped;

  initial stopped = 1'b1;

  always @(negedge clock_in)
    stopped <= stop;

  assign clock_out = clock_in & ~stopped;

endmodule
