`timescale 1ps / 1ps

module clock_divider (
    input      clock_in,
    input      reset,
    output reg clock_out
);

  always @(posedge clock_in or posedge reset) begin
    if (reset)
      clock_out <= 1'b0;
    else
      clock_out <= ~clock_out;
  end

endmodule
