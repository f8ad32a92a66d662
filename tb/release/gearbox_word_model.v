`timescale 1ps / 1ps

`ifndef WORD_SOURCE
`define WORD_SOURCE top_tb.partner_model
`endif

module lvds_receive_gearbox #(
    parameter TAP_PICOSECONDS = 25,
    parameter TAPS = 128
) (
    input            pad,
    input            edge_clock,
    input            system_clock,
    input            reset,
    input            delay_load,
    input            delay_move,
    input            delay_direction,
    output           delay_limit,
    output reg [3:0] data
);

  // delay line taps, kept for the limit flag only
  integer tap;

  initial tap = 0;

  always @(posedge delay_load or posedge delay_move) begin
    if (delay_load)
      tap <= 0;
    else if (!delay_direction && tap != TAPS - 1)
      tap <= tap + 1;
    else if (delay_direction && tap != 0)
      tap <= tap - 1;
  end

  assign delay_limit = delay_direction ? (tap == 0) : (tap == TAPS - 1);

  // The instance finds its side and pair in its own name (for example
  // top_tb.dut.pairs[3].right_gearbox), because the port list has neither.
  string  name;
  integer pair, right, position;

  initial begin
    name = $sformatf("%m");
    pair = -1;
    right = -1;
    for (position = 0; position + 12 <= name.len(); position = position + 1) begin
      if (name.substr(position, position + 11) == "left_gearbox")
        right = 0;
      if (position + 13 <= name.len() && name.substr(position, position + 12) == "right_gearbox")
        right = 1;
    end
    for (position = 0; position < name.len(); position = position + 1)
      if (name.getc(position) == "[")
        pair = name.substr(position + 1, name.len() - 1).atoi();
    if (pair < 0 || pair > 11 || right < 0) begin
      $display("toptb: ERROR gearbox model cannot place instance %0s", name);
      $stop;
    end
  end

  always @(posedge system_clock or posedge reset) begin
    if (reset)
      data <= 4'd0;
    else if (right == 1)
      data <= `WORD_SOURCE.right_serializer.nibbles[4 * pair +: 4];
    else
      data <= `WORD_SOURCE.left_serializer.nibbles[4 * pair +: 4];
  end

endmodule
