module hold_derived #(
  parameter CAPTURE_LATE = 1
) (
  input  wire clock,
  input  wire data_in,
  output wire data_out
);

  // four lut buffers, kept so that one flop sees the clock about 2 ns after the other
  wire [4:0] delayed;
  assign delayed[0] = clock;

  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : chain
      (* keep *) LUT4 #(.INIT(16'hAAAA)) buffer (
        .A(delayed[index]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(delayed[index + 1])
      );
    end
  endgenerate

  wire launch_clock = CAPTURE_LATE ? clock : delayed[4];
  wire capture_clock = CAPTURE_LATE ? delayed[4] : clock;

  reg launch;
  reg capture;

  always @(posedge launch_clock)
    launch <= data_in;

  always @(posedge capture_clock)
    capture <= launch;

  assign data_out = capture;

endmodule
