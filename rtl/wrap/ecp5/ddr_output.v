module ddr_output (
    input  clock,
    input  reset,
    input  data_rise,
    input  data_fall,
    output pad
);

  ODDRX1F #(
      .GSR("DISABLED")
  ) output_cell (
      .SCLK(clock),
      .RST(reset),
      .D0(data_rise),
      .D1(data_fall),
      .Q(pad)
  );

endmodule
