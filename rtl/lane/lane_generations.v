`timescale 1ps / 1ps

module lane_generations (
    input             clock,

    input             broadcast_valid,
    input             broadcast_generation,
    input      [5:0]  broadcast_beat,
    input      [47:0] broadcast_data,

    input             read_enable,
    input             read_generation,
    input      [5:0]  read_beat,
    input      [2:0]  read_field,
    output     [6:0]  read_state,

    output reg [47:0] neighbors_zero,
    output reg [47:0] neighbors_one
);

  localparam NEIGHBOR_BEAT = 6'd40;

  wire context_beat = broadcast_beat < NEIGHBOR_BEAT;
  wire context_write = broadcast_valid && context_beat;

  // Five states of a beat fill the 36 bit block RAM word, the sixth goes to
  // a small side store, so both generations take one block RAM.
  wire [34:0] packed_beat = {broadcast_data[38:32], broadcast_data[30:24], broadcast_data[22:16],
                             broadcast_data[14:8], broadcast_data[6:0]};
  wire [34:0] stored;

  ram_simple_dual_port #(
      .WIDTH(35),
      .ADDRESS_WIDTH(7)
  ) store (
      .clock(clock),
      .write_enable(context_write),
      .write_address({broadcast_generation, broadcast_beat}),
      .write_data(packed_beat),
      .read_enable(read_enable),
      .read_address({read_generation, read_beat}),
      .read_data(stored)
  );

  (* ram_style = "distributed" *)
  reg [6:0] side_zero [0:39];
  (* ram_style = "distributed" *)
  reg [6:0] side_one [0:39];
  reg [6:0] side_state;
  reg [2:0] field;

  always @(posedge clock) begin
    if (context_write && !broadcast_generation)
      side_zero[broadcast_beat] <= broadcast_data[46:40];
    if (context_write && broadcast_generation)
      side_one[broadcast_beat] <= broadcast_data[46:40];
  end

  always @(posedge clock) begin
    if (read_enable) begin
      side_state <= read_generation ? side_one[read_beat] : side_zero[read_beat];
      field <= read_field;
    end
  end

  assign read_state = field == 3'd5 ? side_state : stored[7 * field +: 7];

  // neighbor-term words
  always @(posedge clock) begin
    if (broadcast_valid && broadcast_beat == NEIGHBOR_BEAT) begin
      if (broadcast_generation)
        neighbors_one <= broadcast_data;
      else
        neighbors_zero <= broadcast_data;
    end
  end

endmodule
