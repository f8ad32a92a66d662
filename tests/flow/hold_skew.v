module hold_skew (
  input  wire clock,
  input  wire data_in,
  output wire data_out
);

  reg [255:0] stage;

  always @(posedge clock)
    stage <= {stage[254:0], data_in};

  assign data_out = stage[255];

endmodule
