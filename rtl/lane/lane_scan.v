`timescale 1ps / 1ps

module lane_scan #(
    parameter TAKE_FROM_REGISTERS = 0
) (
    input             clock,
    input             reset_n,
    input             chroma_422,

    input             candidate_valid,
    input      [1:0]  candidate_type,
    input             candidate_buffer,
    output            candidate_done,

    input             coefficient_valid,
    input      [15:0] coefficient_data,
    output            coefficient_take,

    output reg        hand_valid,
    output reg [63:0] hand_vector,
    output reg        hand_buffer,
    output reg [4:0]  hand_block,
    output reg [2:0]  hand_category,
    output reg [6:0]  hand_size,
    output reg [5:0]  hand_last,
    output reg        hand_final,
    input             hand_take,

    output            level_write,
    output     [9:0]  level_pointer,
    output     [8:0]  level_data,
    input             level_room,

    output            descriptor_push,
    output     [12:0] descriptor,
    input             descriptor_space
);

  reg [4:0]  block;
  reg [5:0]  position;
  reg [63:0] vector;
  reg [5:0]  last;
  reg [6:0]  count;
  reg [9:0]  write_pointer;

  wire [6:0] size;
  wire [2:0] category;
  wire       final_block;

  lane_layout layout (
      .chroma_422(chroma_422),
      .candidate_type(candidate_type),
      .block(block),
      .size(size),
      .category(category),
      .final_block(final_block)
  );

  // The block end is registered one position ahead, so that the layout
  // decode stays off the take path. The scanned candidate's type and block
  // do not change inside a block, and no block is shorter than four.
  reg block_end;

  wire nonzero = coefficient_data != 16'd0;

  // With TAKE_FROM_REGISTERS set, the take depends on flip-flops only. A
  // block ends only into an empty hand-over register, and a full level
  // buffer holds zero coefficients as well. Each costs a clock only where
  // the scan would be waiting anyway, and needs a registered level_room.
  wire hand_free = !hand_valid || (!TAKE_FROM_REGISTERS && hand_take);
  wire level_free = level_room || (!TAKE_FROM_REGISTERS && !nonzero);

  assign coefficient_take = candidate_valid && coefficient_valid && level_free &&
                            (!block_end || (hand_free && descriptor_space));
  assign candidate_done = coefficient_take && block_end && final_block;

  wire [5:0] last_next = nonzero ? position : last;
  wire [6:0] count_next = count + {6'd0, nonzero};

  reg [63:0] vector_next;
  integer bit_index;
  always @* begin
    for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1)
      vector_next[bit_index] = position == bit_index[5:0] ? nonzero : vector[bit_index];
  end

  // level entry {prefix, bypass bins}
  // Each sign works from the raw coefficient (magnitude minus one is the
  // complement of a negative value), so one carry chain sits on the path.
  wire        negative = coefficient_data[15];
  wire [14:0] positive_value = coefficient_data[14:0];
  wire [14:0] negative_value = ~coefficient_data[14:0];
  wire [3:0]  magnitude_low = negative ? negative_value[3:0] : positive_value[3:0] - 4'd1;
  wire        long_level = negative ? negative_value >= 15'd14 : positive_value >= 15'd15;
  wire [3:0]  prefix = long_level ? 4'd14 : magnitude_low;
  wire [14:0] suffix_value = negative ? negative_value - 15'd13 : positive_value - 15'd14;

  // Exp-Golomb suffix bins plus the sign, halved
  reg [3:0] bypass_half;
  integer top_index;
  always @* begin
    bypass_half = 4'd1;
    for (top_index = 1; top_index < 15; top_index = top_index + 1)
      if (suffix_value[top_index])
        bypass_half = top_index[3:0] + 4'd1;
  end

  wire [4:0] bypass = long_level ? {bypass_half, 1'b0} : 5'd1;

  assign level_write = coefficient_take && nonzero;
  assign level_pointer = write_pointer;
  assign level_data = {prefix, bypass};

  assign descriptor_push = coefficient_take && block_end;
  assign descriptor = {candidate_type, category, candidate_buffer, count_next};

  always @(posedge clock) begin
    if (coefficient_take) begin
      vector <= vector_next;
      last <= last_next;
      if (block_end) begin
        hand_vector <= vector_next;
        hand_buffer <= candidate_buffer;
        hand_block <= block;
        hand_category <= category;
        hand_size <= size;
        hand_last <= last_next;
        hand_final <= final_block;
      end
    end
  end

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      block <= 5'd0;
      position <= 6'd0;
      count <= 7'd0;
      write_pointer <= 10'd0;
      hand_valid <= 1'b0;
      block_end <= 1'b0;
    end else begin
      if (coefficient_take) begin
        block_end <= !block_end && {1'b0, position} == size - 7'd2;
        if (block_end) begin
          position <= 6'd0;
          count <= 7'd0;
          block <= final_block ? 5'd0 : block + 5'd1;
        end else begin
          position <= position + 6'd1;
          count <= count_next;
        end
        if (nonzero)
          write_pointer <= write_pointer + 10'd1;
      end

      if (coefficient_take && block_end)
        hand_valid <= 1'b1;
      else if (hand_take)
        hand_valid <= 1'b0;
    end
  end

`ifdef ASSERTIONS
  always @(posedge clock)
    if (reset_n && block_end != ({1'b0, position} == size - 7'd1)) begin
      $display("%m: registered block end differs at position %0d of a block of %0d", position, size);
      $stop;
    end
`endif

endmodule
