`timescale 1ps / 1ps

module reset_synchronizer #(
    parameter STAGES = 2
) (
    input  clock,
    input  reset_in,
    output reset_out
);

  reg [STAGES-1:0] chain;

  // configuration leaves the flops set
  initial chain = {STAGES{1'b1}};

  always @(posedge clock or posedge reset_in) begin
    if (reset_in)
      chain <= {STAGES{1'b1}};
    else
      chain <= chain << 1;
  end

  assign reset_out = chain[STAGES-1];

endmodule
