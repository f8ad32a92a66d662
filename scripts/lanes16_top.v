module lanes16 (
    input  wire          clock,
    input  wire          reset_n,
    input  wire          chroma_422,
    input  wire [15:0]   start_valid,
    output wire [15:0]   start_ready,
    input  wire [16*5-1:0]  start_candidate,
    input  wire [15:0]   start_generation,
    input  wire [16*18-1:0] start_block_mask,
    input  wire [16*10-1:0] start_tag,
    input  wire [15:0]   coef_valid,
    output wire [15:0]   coef_ready,
    input  wire [16*16-1:0] coef_data,
    input  wire          broadcast_valid,
    input  wire          broadcast_generation,
    input  wire [5:0]    broadcast_beat,
    input  wire [47:0]   broadcast_data,
    input  wire          table_write,
    input  wire [5:0]    table_address,
    input  wire [35:0]   table_data,
    output wire [15:0]   cost_valid,
    input  wire [15:0]   cost_ready,
    output wire [16*5-1:0]  cost_block,
    output wire [16*16-1:0] cost_value,
    output wire [15:0]   cost_saturated,
    output wire [16*10-1:0] cost_tag,
    output wire [15:0]   cost_last
);
  genvar i;
  generate for (i = 0; i < 16; i = i + 1) begin : lane_array
    lane u_lane (
      .clock(clock), .reset_n(reset_n), .chroma_422(chroma_422),
      .start_valid(start_valid[i]), .start_ready(start_ready[i]),
      .start_candidate(start_candidate[5*i +: 5]), .start_generation(start_generation[i]),
      .start_block_mask(start_block_mask[18*i +: 18]), .start_tag(start_tag[10*i +: 10]),
      .coef_valid(coef_valid[i]), .coef_ready(coef_ready[i]), .coef_data(coef_data[16*i +: 16]),
      .broadcast_valid(broadcast_valid), .broadcast_generation(broadcast_generation),
      .broadcast_beat(broadcast_beat), .broadcast_data(broadcast_data),
      .table_write(table_write), .table_address(table_address), .table_data(table_data),
      .cost_valid(cost_valid[i]), .cost_ready(cost_ready[i]), .cost_block(cost_block[5*i +: 5]),
      .cost_value(cost_value[16*i +: 16]), .cost_saturated(cost_saturated[i]),
      .cost_tag(cost_tag[10*i +: 10]), .cost_last(cost_last[i]),
      .busy(), .fifo_level(), .generation_busy()
    );
  end endgenerate
endmodule
