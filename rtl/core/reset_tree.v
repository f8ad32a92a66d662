`timescale 1ps / 1ps

module reset_tree #(
    parameter BRANCHES = 2
) (
    input                 clock,
    input                 reset_in,
    output [BRANCHES-1:0] reset_out
);

  // One flop per branch, each placed beside the logic it releases. Every
  // branch is one clock deep, so a domain still leaves reset in one clock.
  genvar branch;
  generate
    for (branch = 0; branch < BRANCHES; branch = branch + 1) begin : branches
      reset_synchronizer #(
          .STAGES(1)
      ) stage (
          .clock(clock),
          .reset_in(reset_in),
          .reset_out(reset_out[branch])
      );
    end
  endgenerate

endmodule
