`timescale 1ps / 1ps

// One registered copy of the chroma format per unit. The format changes only
// while the estimator is idle, so the extra clock costs nothing, and each
// copy is its own instance so that synthesis does not merge the copies back
// into one register whose fan-out spans the device.
(* keep_hierarchy *)
module format_copy (
    input      clock,
    input      in,
    output reg out
);

  always @(posedge clock)
    out <= in;

endmodule
