module reset_synchronizer #(
    parameter STAGES = 2
) (
    input  clock,
    input  reset_in,
    output reset_out
);

  wire [STAGES:0] chain;

  assign chain[0] = 1'b0;

  genvar stage;
  generate
    for (stage = 0; stage < STAGES; stage = stage + 1) begin : stages
      FD1S3BX #(
          .GSR("DISABLED")
      ) flop (
          .D(chain[stage]),
          .CK(clock),
          .PD(reset_in),
          .Q(chain[stage+1])
      );
    end
  endgenerate

  assign reset_out = chain[STAGES];

endmodule
