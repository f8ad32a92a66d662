module region_unit (
  input  wire        clock,
  input  wire [15:0] seed,
  output wire [15:0] value
);

  reg [15:0] state;
  reg [15:0] sum;

  always @(posedge clock) begin
    state <= {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]} ^ seed;
    sum <= sum + (state ^ {state[7:0], state[15:8]});
  end

  assign value = sum;

endmodule

module region_units (
  input  wire        clock,
  input  wire [15:0] seed,
  output wire [15:0] left_value,
  output wire [15:0] right_value
);

  region_unit left_unit (.clock(clock), .seed(seed), .value(left_value));
  region_unit right_unit (.clock(clock), .seed(~seed), .value(right_value));

endmodule
