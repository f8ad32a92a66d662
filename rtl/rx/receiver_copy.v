`timescale 1ps / 1ps

// Copies of one register that carry the same value. Each is its own
// instance so that synthesis does not merge them back into one register
// with the whole fan-out.
(* keep_hierarchy *)
module receiver_copy #(
    parameter WIDTH = 1
) (
    input                  clock,
    input                  enable,
    input      [WIDTH-1:0] in,
    output reg [WIDTH-1:0] out
);

  always @(posedge clock)
    if (enable)
      out <= in;

endmodule
