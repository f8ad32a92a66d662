module clock_divider (
    input  clock_in,
    input  reset,
    output clock_out
);

  CLKDIVF #(
      .DIV("2.0"),
      .GSR("DISABLED")
  ) divider (
      .CLKI(clock_in),
      .RST(reset),
      .ALIGNWD(1'b0),
      .CDIVX(clock_out)
  );

endmodule
