`timescale 1ps / 1ps

module lane_flags (
    input         chroma_422,
    input  [1:0]  candidate_type,
    input  [4:0]  block,
    input  [2:0]  category,
    input  [17:0] mask,
    input  [47:0] neighbors,

    output        pattern_first,
    output [4:0]  pattern_first_context,
    output        pattern_first_bin,
    output        pattern_second,
    output [4:0]  pattern_second_context,
    output        pattern_second_bin,
    output        flag_present,
    output [4:0]  flag_context,
    output        flag_bin,
    output        map_coded
);

  // neighbor terms, left in the low half, top in the high half
  wire       left_available = neighbors[0];
  wire [3:0] left_luma = neighbors[4:1];
  wire       left_luma_dc = neighbors[5];
  wire       left_cb_dc = neighbors[6];
  wire       left_cr_dc = neighbors[7];
  wire [3:0] left_cb = neighbors[11:8];
  wire [3:0] left_cr = neighbors[15:12];
  wire [3:0] left_pattern_luma = neighbors[19:16];
  wire [1:0] left_pattern_chroma = neighbors[21:20];

  wire       top_available = neighbors[24];
  wire [3:0] top_luma = neighbors[28:25];
  wire       top_luma_dc = neighbors[29];
  wire       top_cb_dc = neighbors[30];
  wire       top_cr_dc = neighbors[31];
  wire [1:0] top_cb = neighbors[33:32];
  wire [1:0] top_cr = neighbors[37:36];
  wire [3:0] top_pattern_luma = neighbors[43:40];
  wire [1:0] top_pattern_chroma = neighbors[45:44];

  wire luma4x4 = candidate_type == 2'd0;
  wire luma8x8 = candidate_type == 2'd1;
  wire luma16x16 = candidate_type == 2'd2;
  wire chroma = candidate_type == 2'd3;

  // coded_block_pattern luma
  wire [3:0] pattern_luma = luma4x4 ? {|mask[15:12], |mask[11:8], |mask[7:4], |mask[3:0]} : mask[3:0];
  wire [1:0] quadrant = luma4x4 ? block[3:2] : block[1:0];
  wire [1:0] quadrant_left = quadrant - 2'd1;
  wire [1:0] quadrant_up = quadrant - 2'd2;
  wire luma_pattern_a = quadrant[0] ? !pattern_luma[quadrant_left] :
                        left_available && !left_pattern_luma[quadrant + 2'd1];
  wire luma_pattern_b = quadrant[1] ? !pattern_luma[quadrant_up] :
                        top_available && !top_pattern_luma[quadrant + 2'd2];

  // coded_block_pattern chroma
  wire chroma_ac = chroma_422 ? |mask[17:2] : |mask[9:2];
  wire chroma_any = chroma_ac || |mask[1:0];
  wire chroma_zero_a = left_available && left_pattern_chroma != 2'd0;
  wire chroma_zero_b = top_available && top_pattern_chroma != 2'd0;
  wire chroma_one_a = left_available && left_pattern_chroma == 2'd2;
  wire chroma_one_b = top_available && top_pattern_chroma == 2'd2;

  assign pattern_first = (luma4x4 && block[1:0] == 2'd0) || luma8x8 || (chroma && block == 5'd0);
  assign pattern_first_context = chroma ? {3'b001, chroma_zero_b, chroma_zero_a} :
                                          {3'b000, luma_pattern_b, luma_pattern_a};
  assign pattern_first_bin = chroma ? chroma_any : pattern_luma[quadrant];
  assign pattern_second = chroma && block == 5'd0 && chroma_any;
  assign pattern_second_context = {3'b010, chroma_one_b, chroma_one_a};
  assign pattern_second_bin = chroma_ac;

  // luma 4x4 neighbors, luma4x4BlkIdx bits {y1, x1, y0, x0}
  wire [3:0]  luma_block = luma16x16 ? block[3:0] - 4'd1 : block[3:0];
  wire [15:0] luma_mask = luma16x16 ? mask[16:1] : mask[15:0];
  wire [1:0]  x = {luma_block[2], luma_block[0]};
  wire [1:0]  y = {luma_block[3], luma_block[1]};
  wire [1:0]  x_left = x - 2'd1;
  wire [1:0]  y_up = y - 2'd1;
  wire luma_a = x != 2'd0 ? luma_mask[{y[1], x_left[1], y[0], x_left[0]}] :
                !left_available || left_luma[y];
  wire luma_b = y != 2'd0 ? luma_mask[{y_up[1], x[1], y_up[0], x[0]}] :
                !top_available || top_luma[x];

  // chroma neighbors, AC blocks in raster order, two wide per component
  wire [3:0] chroma_index = block[3:0] - 4'd2;
  wire       component = block < 5'd2 ? block[0] :
                         chroma_422 ? chroma_index[3] : chroma_index[2];
  wire       chroma_x = chroma_index[0];
  wire [1:0] chroma_y = {chroma_422 && chroma_index[2], chroma_index[1]};
  wire [1:0] chroma_y_up = chroma_y - 2'd1;
  wire [7:0] component_mask = chroma_422 ? (component ? mask[17:10] : mask[9:2]) :
                                           {4'd0, component ? mask[9:6] : mask[5:2]};
  wire chroma_dc_a = !left_available || (component ? left_cr_dc : left_cb_dc);
  wire chroma_dc_b = !top_available || (component ? top_cr_dc : top_cb_dc);
  wire chroma_ac_a = chroma_x ? component_mask[{chroma_y, 1'b0}] :
                     !left_available || (component ? left_cr[chroma_y] : left_cb[chroma_y]);
  wire chroma_ac_b = chroma_y != 2'd0 ? component_mask[{chroma_y_up, chroma_x}] :
                     !top_available || (component ? top_cr[chroma_x] : top_cb[chroma_x]);

  // coded_block_flag
  reg flag_a;
  reg flag_b;
  always @* begin
    case (category)
      3'd0: begin
        flag_a = !left_available || left_luma_dc;
        flag_b = !top_available || top_luma_dc;
      end
      3'd3: begin
        flag_a = chroma_dc_a;
        flag_b = chroma_dc_b;
      end
      3'd4: begin
        flag_a = chroma_ac_a;
        flag_b = chroma_ac_b;
      end
      default: begin
        flag_a = luma_a;
        flag_b = luma_b;
      end
    endcase
  end

  assign flag_present = luma4x4 ? pattern_luma[quadrant] :
                        luma8x8 ? 1'b0 :
                        luma16x16 ? (block == 5'd0 || |mask[16:1]) :
                        block < 5'd2 ? chroma_any : chroma_ac;
  assign flag_context = 5'd12 + {category, 2'b00} + {3'b000, flag_b, flag_a};
  assign flag_bin = mask[block];
  assign map_coded = mask[block];

endmodule
