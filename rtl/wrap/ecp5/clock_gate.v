module clock_gate (
    input  clock,
    input  enable,
    output gated_clock
);

  reg enable_low;

  // enable is taken while the clock is low
  always @(negedge clock)
    enable_low <= enable;

  DCCA buffer (
      .CLKI(clock),
      .CE(enable_low),
      .CLKO(gated_clock)
  );

endmodule
