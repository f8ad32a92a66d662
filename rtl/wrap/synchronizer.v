`timescale 1ps / 1ps

module synchronizer #(
    parameter WIDTH = 1,
    parameter STAGES = 2,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input              clock,
    input              reset_n,
    input  [WIDTH-1:0] data_in,
    output [WIDTH-1:0] data_out
);

  // The last stage may also drive an asynchronous reset in its own domain.
  /* verilator lint_off SYNCASYNCNET */
  reg [WIDTH*STAGES-1:0] chain;
  /* verilator lint_on SYNCASYNCNET */

  wire [WIDTH*STAGES-1:0] shifted;

  generate
    if (STAGES > 1) begin : deep
      assign shifted = {chain[WIDTH*(STAGES-1)-1:0], data_in};
    end else begin : single
      assign shifted = data_in;
    end
  endgenerate

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      chain <= {STAGES{RESET_VALUE}};
    else
      chain <= shifted;
  end

  assign data_out = chain[WIDTH*STAGES-1 -: WIDTH];

endmodule
