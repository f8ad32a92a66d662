`timescale 1ps / 1ps

module receiver_crc (
    input  [15:0] crc_in,
    input  [47:0] word,
    output [15:0] crc_out
);

  // polynomial 0x1021, bit 47 first
  function [15:0] next_crc;
    input [15:0] crc;
    input [47:0] data;
    integer bit_index;
    reg feedback;
    begin
      next_crc = crc;
      for (bit_index = 47; bit_index >= 0; bit_index = bit_index - 1) begin
        feedback = next_crc[15] ^ data[bit_index];
        next_crc = {next_crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
      end
    end
  endfunction

  // inputs that reach output bit `target`
  function [63:0] input_mask;
    input [3:0] target;
    integer source;
    reg [15:0] state_part;
    reg [15:0] word_part;
    begin
      for (source = 0; source < 16; source = source + 1) begin
        state_part = next_crc(16'd1 << source, 48'd0);
        input_mask[48 + source] = state_part[target];
      end
      for (source = 0; source < 48; source = source + 1) begin
        word_part = next_crc(16'd0, 48'd1 << source);
        input_mask[source] = word_part[target];
      end
    end
  endfunction

  // each output bit is one xor of the inputs that reach it, so the tree is balanced
  genvar target;
  generate
    for (target = 0; target < 16; target = target + 1) begin : bits
      localparam [63:0] MASK = input_mask(target);
      assign crc_out[target] = ^({crc_in, word} & MASK);
    end
  endgenerate

endmodule
