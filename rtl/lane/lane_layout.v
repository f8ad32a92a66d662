`timescale 1ps / 1ps

module lane_layout (
    input            chroma_422,
    input      [1:0] candidate_type,
    input      [4:0] block,
    output reg [6:0] size,
    output reg [2:0] category,
    output reg       final_block
);

  // candidate types: 0 luma 4x4, 1 luma 8x8, 2 luma 16x16, 3 chroma
  always @* begin
    case (candidate_type)
      2'd0: begin
        size = 7'd16;
        category = 3'd2;
        final_block = block == 5'd15;
      end
      2'd1: begin
        size = 7'd64;
        category = 3'd5;
        final_block = block == 5'd3;
      end
      2'd2: begin
        size = block == 5'd0 ? 7'd16 : 7'd15;
        category = block == 5'd0 ? 3'd0 : 3'd1;
        final_block = block == 5'd16;
      end
      default: begin
        size = block >= 5'd2 ? 7'd15 : chroma_422 ? 7'd8 : 7'd4;
        category = block < 5'd2 ? 3'd3 : 3'd4;
        final_block = block == (chroma_422 ? 5'd17 : 5'd9);
      end
    endcase
  end

endmodule
