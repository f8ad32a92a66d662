`timescale 1ps / 1ps

// the word-level sender already forwards the divided clock
module clock_divider (
    input  clock_in,
    input  reset,
    output clock_out
);

  assign clock_out = clock_in & ~reset;

endmodule
