module forwarded_clock_output #(
    parameter INVERT = 0
) (
    input  clock,
    input  reset,
    input  enable,
    output pad
);

  // held low while disabled
  ODDRX1F #(
      .GSR("DISABLED")
  ) output_cell (
      .SCLK(clock),
      .RST(reset),
      .D0(INVERT ? 1'b0 : enable),
      .D1(INVERT ? enable : 1'b0),
      .Q(pad)
  );

endmodule
