`timescale 1ps / 1ps

module link_synchronizer #(
    parameter WIDTH = 1,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input              clock,
    input              reset_n,
    input  [WIDTH-1:0] data_in,
    output [WIDTH-1:0] data_out
);

  synchronizer #(
      .WIDTH(WIDTH),
      .RESET_VALUE(RESET_VALUE)
  ) stages (
      .clock(clock),
      .reset_n(reset_n),
      .data_in(data_in),
      .data_out(data_out)
  );

endmodule
