`timescale 1ps / 1ps

module trace_synchronizer #(
    parameter WIDTH = 1,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input              clock,
    input              reset,
    input  [WIDTH-1:0] data_in,
    output [WIDTH-1:0] data_out
);

  // the output may also serve as a reset
  reg [WIDTH-1:0] first_stage;
  /* verilator lint_off SYNCASYNCNET */
  reg [WIDTH-1:0] second_stage;
  /* verilator lint_on SYNCASYNCNET */

  always @(posedge clock or posedge reset) begin
    if (reset) begin
      first_stage <= RESET_VALUE;
      second_stage <= RESET_VALUE;
    end else begin
      first_stage <= data_in;
      second_stage <= first_stage;
    end
  end

  assign data_out = second_stage;

endmodule
