`timescale 1ps / 1ps

module forwarded_clock_output #(
    parameter INVERT = 0
) (
    input  clock,
    input  reset,
    input  enable,
    output pad
);

  // held low while disabled
  ddr_output output_cell (
      .clock(clock),
      .reset(reset),
      .data_rise(INVERT ? 1'b0 : enable),
      .data_fall(INVERT ? enable : 1'b0),
      .pad(pad)
  );

endmodule
