`timescale 1ps / 1ps

module link_crc #(
    parameter WIDTH = 48
) (
    input  [15:0]      crc_in,
    input  [WIDTH-1:0] word,
    output [15:0]      crc_out
);

  localparam INPUTS = WIDTH + 16;

  // polynomial 0x1021, most significant bit first
  // The step is linear, so each output bit is the parity of a fixed set of
  // input bits. The sets are worked out at elaboration, which gives one
  // balanced xor tree per bit instead of a chain of shifts.
  function [16*INPUTS-1:0] parity_sets;
    input unused;
    integer column, row, bit_index;
    reg [15:0]      crc;
    reg [WIDTH-1:0] data;
    reg             feedback;
    begin
      parity_sets = {16*INPUTS{1'b0}};
      for (column = 0; column < INPUTS; column = column + 1) begin
        crc = column < 16 ? 16'd1 << column : 16'd0;
        data = column < 16 ? {WIDTH{1'b0}} : {{WIDTH-1{1'b0}}, 1'b1} << (column - 16);
        for (bit_index = WIDTH - 1; bit_index >= 0; bit_index = bit_index - 1) begin
          feedback = crc[15] ^ data[bit_index];
          crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
        end
        for (row = 0; row < 16; row = row + 1)
          parity_sets[row*INPUTS + column] = crc[row];
      end
    end
  endfunction

  localparam [16*INPUTS-1:0] SETS = parity_sets(1'b0);

  genvar row;
  generate
    for (row = 0; row < 16; row = row + 1) begin : rows
      assign crc_out[row] = ^({word, crc_in} & SETS[row*INPUTS +: INPUTS]);
    end
  endgenerate

endmodule
