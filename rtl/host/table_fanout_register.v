`timescale 1ps / 1ps

// Each copy is its own instance, kept through synthesis, so that identical
// copies of a fan-out stage are not merged back into one register.
(* keep_hierarchy *)
module table_fanout_register #(
    parameter WIDTH = 43
) (
    input                  clock,
    input                  reset_n,
    input      [WIDTH-1:0] data_in,
    output reg [WIDTH-1:0] data_out
);

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      data_out <= {WIDTH{1'b0}};
    else
      data_out <= data_in;
  end

endmodule
