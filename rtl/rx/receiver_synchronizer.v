`timescale 1ps / 1ps

module receiver_synchronizer #(
    parameter WIDTH = 1,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input              clock,
    input              reset_n,
    input  [WIDTH-1:0] data_in,
    output [WIDTH-1:0] data_out
);

  reg [WIDTH-1:0] first_stage, second_stage;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= RESET_VALUE;
      second_stage <= RESET_VALUE;
    end else begin
      first_stage <= data_in;
      second_stage <= first_stage;
    end
  end

  assign data_out = second_stage;

endmodule
