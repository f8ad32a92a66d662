`timescale 1ps / 1ps

module lane_significance (
    input             clock,
    input             reset_n,
    input             chroma_422,

    input             hand_valid,
    input      [63:0] hand_vector,
    input             hand_buffer,
    input      [4:0]  hand_block,
    input      [2:0]  hand_category,
    input      [5:0]  hand_size,
    input      [5:0]  hand_last,
    input             hand_final,
    output            hand_take,

    input      [1:0]  candidate_type,
    input      [17:0] candidate_mask,
    input      [47:0] candidate_neighbors,
    input             candidate_loaded,
    input             credit,

    output            map_valid,
    output            map_coded,
    output            map_buffer,
    output     [5:0]  map_address,
    output            map_bin,
    output            map_end,
    output            map_final,
    output     [4:0]  map_block,

    output            last_valid,
    output     [5:0]  last_address,
    output            last_bin
);

  reg        active;
  reg        buffer;
  reg [4:0]  block;
  reg        final_block;
  reg        wide;
  reg        paired;
  reg [5:0]  last;
  reg [5:0]  map_stop;
  reg [5:0]  position;
  reg [63:0] vector;
  reg [4:0]  base;
  reg [4:0]  todo;
  reg [4:0]  pattern_first_context;
  reg        pattern_first_bin;
  reg [4:0]  pattern_second_context;
  reg        pattern_second_bin;
  reg [4:0]  flag_context;
  reg        flag_bin;
  reg        single_op;
  reg        at_stop;

  // flag bins of the next block
  wire       plan_pattern_first;
  wire [4:0] plan_pattern_first_context;
  wire       plan_pattern_first_bin;
  wire       plan_pattern_second;
  wire [4:0] plan_pattern_second_context;
  wire       plan_pattern_second_bin;
  wire       plan_flag;
  wire [4:0] plan_flag_context;
  wire       plan_flag_bin;
  wire       plan_map;

  lane_flags flags (
      .chroma_422(chroma_422),
      .candidate_type(candidate_type),
      .block(hand_block),
      .category(hand_category),
      .mask(candidate_mask),
      .neighbors(candidate_neighbors),
      .pattern_first(plan_pattern_first),
      .pattern_first_context(plan_pattern_first_context),
      .pattern_first_bin(plan_pattern_first_bin),
      .pattern_second(plan_pattern_second),
      .pattern_second_context(plan_pattern_second_context),
      .pattern_second_bin(plan_pattern_second_bin),
      .flag_present(plan_flag),
      .flag_context(plan_flag_context),
      .flag_bin(plan_flag_bin),
      .map_coded(plan_map)
  );

  // ops left in the block, lowest first: {bubble, map, flag, pattern second, pattern first}
  wire op_pattern_first = todo[0];
  wire op_pattern_second = todo[1:0] == 2'b10;
  wire op_map = todo[3:0] == 4'b1000;
  wire op_bubble = todo == 5'b10000;
  wire map_more = op_map && !at_stop;
  wire [4:0] todo_next = map_more ? todo : todo & (todo - 5'd1);

  // The end of the block is decoded from two registered terms, one op or
  // none left (single_op) and the map at its stop position (at_stop), to
  // keep hand_take short.
  wire finishing = active && single_op && !map_more;

  assign hand_take = hand_valid && candidate_loaded && credit && (!active || finishing);

  // 8x8 context increments, ITU-T H.264 Table 9-43 frame coded
  reg [3:0] significance_8x8;
  reg [3:0] last_8x8;

  always @* begin
    case (position)
      6'd0: significance_8x8 = 4'd0;   6'd1: significance_8x8 = 4'd1;   6'd2: significance_8x8 = 4'd2;   6'd3: significance_8x8 = 4'd3;
      6'd4: significance_8x8 = 4'd4;   6'd5: significance_8x8 = 4'd5;   6'd6: significance_8x8 = 4'd5;   6'd7: significance_8x8 = 4'd4;
      6'd8: significance_8x8 = 4'd4;   6'd9: significance_8x8 = 4'd3;   6'd10: significance_8x8 = 4'd3;  6'd11: significance_8x8 = 4'd4;
      6'd12: significance_8x8 = 4'd4;  6'd13: significance_8x8 = 4'd4;  6'd14: significance_8x8 = 4'd5;  6'd15: significance_8x8 = 4'd5;
      6'd16: significance_8x8 = 4'd4;  6'd17: significance_8x8 = 4'd4;  6'd18: significance_8x8 = 4'd4;  6'd19: significance_8x8 = 4'd4;
      6'd20: significance_8x8 = 4'd3;  6'd21: significance_8x8 = 4'd3;  6'd22: significance_8x8 = 4'd6;  6'd23: significance_8x8 = 4'd7;
      6'd24: significance_8x8 = 4'd7;  6'd25: significance_8x8 = 4'd7;  6'd26: significance_8x8 = 4'd8;  6'd27: significance_8x8 = 4'd9;
      6'd28: significance_8x8 = 4'd10; 6'd29: significance_8x8 = 4'd9;  6'd30: significance_8x8 = 4'd8;  6'd31: significance_8x8 = 4'd7;
      6'd32: significance_8x8 = 4'd7;  6'd33: significance_8x8 = 4'd6;  6'd34: significance_8x8 = 4'd11; 6'd35: significance_8x8 = 4'd12;
      6'd36: significance_8x8 = 4'd13; 6'd37: significance_8x8 = 4'd11; 6'd38: significance_8x8 = 4'd6;  6'd39: significance_8x8 = 4'd7;
      6'd40: significance_8x8 = 4'd8;  6'd41: significance_8x8 = 4'd9;  6'd42: significance_8x8 = 4'd14; 6'd43: significance_8x8 = 4'd10;
      6'd44: significance_8x8 = 4'd9;  6'd45: significance_8x8 = 4'd8;  6'd46: significance_8x8 = 4'd6;  6'd47: significance_8x8 = 4'd11;
      6'd48: significance_8x8 = 4'd12; 6'd49: significance_8x8 = 4'd13; 6'd50: significance_8x8 = 4'd11; 6'd51: significance_8x8 = 4'd6;
      6'd52: significance_8x8 = 4'd9;  6'd53: significance_8x8 = 4'd14; 6'd54: significance_8x8 = 4'd10; 6'd55: significance_8x8 = 4'd9;
      6'd56: significance_8x8 = 4'd11; 6'd57: significance_8x8 = 4'd12; 6'd58: significance_8x8 = 4'd13; 6'd59: significance_8x8 = 4'd11;
      6'd60: significance_8x8 = 4'd14; 6'd61: significance_8x8 = 4'd10; default: significance_8x8 = 4'd12;
    endcase
  end

  always @* begin
    if (position == 6'd0)
      last_8x8 = 4'd0;
    else if (position < 6'd16)
      last_8x8 = 4'd1;
    else if (position < 6'd32)
      last_8x8 = 4'd2;
    else if (position < 6'd40)
      last_8x8 = 4'd3;
    else if (position < 6'd48)
      last_8x8 = 4'd4;
    else
      last_8x8 = {2'b01, position[3:2]} + 4'd1;
  end

  // 4:2:2 chroma DC, Min(position / 2, 2)
  wire [4:0] paired_increment = {3'd0, position[2], position[1] && !position[2]};

  wire [4:0] significance_increment = wide ? {1'b0, significance_8x8} :
                                      paired ? paired_increment : position[4:0];
  wire [4:0] last_increment = wide ? {1'b0, last_8x8} :
                              paired ? paired_increment : position[4:0];

  // port a carries the pattern, flag and significance bins
  assign map_valid = active;
  assign map_coded = !op_bubble;
  assign map_buffer = buffer;
  assign map_address = op_map ? {1'b0, base + significance_increment} :
                       op_pattern_first ? {1'b1, pattern_first_context} :
                       op_pattern_second ? {1'b1, pattern_second_context} :
                                           {1'b1, flag_context};
  assign map_bin = op_map ? vector[0] :
                   op_pattern_first ? pattern_first_bin :
                   op_pattern_second ? pattern_second_bin : flag_bin;
  assign map_end = finishing;
  assign map_final = final_block;
  assign map_block = block;

  // port b carries the last bins
  assign last_valid = active && op_map && vector[0];
  assign last_address = {1'b0, base + last_increment};
  assign last_bin = position == last;

  // context base of the block's category inside the candidate's range
  wire two_categories = candidate_type[1];
  wire second_category = hand_category == 3'd1 || hand_category == 3'd4;
  wire [4:0] plan_base = !two_categories || !second_category ? 5'd0 :
                         candidate_type[0] ? 5'd3 : 5'd15;
  wire [5:0] size_stop = hand_size - 6'd2;
  wire [5:0] plan_stop = hand_last < size_stop ? hand_last : size_stop;
  wire [4:0] plan_todo = {!(plan_pattern_first || plan_flag || plan_map),
                          plan_map, plan_flag, plan_pattern_second, plan_pattern_first};

  always @(posedge clock) begin
    if (hand_take) begin
      buffer <= hand_buffer;
      block <= hand_block;
      final_block <= hand_final;
      wide <= hand_category == 3'd5;
      paired <= chroma_422 && hand_category == 3'd3;
      last <= hand_last;
      map_stop <= plan_stop;
      at_stop <= plan_stop == 6'd0;
      position <= 6'd0;
      vector <= hand_vector;
      base <= plan_base;
      pattern_first_context <= plan_pattern_first_context;
      pattern_first_bin <= plan_pattern_first_bin;
      pattern_second_context <= plan_pattern_second_context;
      pattern_second_bin <= plan_pattern_second_bin;
      flag_context <= plan_flag_context;
      flag_bin <= plan_flag_bin;
    end else if (active && op_map) begin
      at_stop <= position + 6'd1 == map_stop;
      position <= position + 6'd1;
      vector <= {1'b0, vector[63:1]};
    end
  end

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      active <= 1'b0;
      todo <= 5'd0;
      single_op <= 1'b1;
    end else if (hand_take) begin
      active <= 1'b1;
      todo <= plan_todo;
      single_op <= (plan_todo & (plan_todo - 5'd1)) == 5'd0;
    end else if (active) begin
      todo <= todo_next;
      single_op <= (todo_next & (todo_next - 5'd1)) == 5'd0;
      if (finishing)
        active <= 1'b0;
    end
  end

`ifdef ASSERTIONS
  always @(posedge clock)
    if (reset_n && (single_op != ((todo & (todo - 5'd1)) == 5'd0) ||
                    (active && at_stop != (position == map_stop)))) begin
      $display("%m: registered block end terms differ from the op list");
      $stop;
    end
`endif

endmodule
