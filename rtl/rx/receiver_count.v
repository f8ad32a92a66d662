`timescale 1ps / 1ps

// A free-running count, instanced once per group of its readers so that
// synthesis keeps the copies apart.
(* keep_hierarchy *)
module receiver_count #(
    parameter WIDTH = 4
) (
    input                  clock,
    input                  reset_n,
    output reg [WIDTH-1:0] count
);

  always @(posedge clock or negedge reset_n)
    if (!reset_n)
      count <= {WIDTH{1'b0}};
    else
      count <= count + {{WIDTH-1{1'b0}}, 1'b1};

endmodule
