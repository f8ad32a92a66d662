`timescale 1ps / 1ps

module lane_level (
    input             clock,
    input             reset_n,

    input             descriptor_valid,
    input      [12:0] descriptor,
    output            descriptor_take,
    input             credit,

    output            read_enable,
    output     [8:0]  read_address,
    input      [8:0]  read_data,
    output     [9:0]  released,

    input      [1:0]  loaded,
    input             grant,

    output            op_valid,
    output            op_coded,
    output            op_buffer,
    output     [5:0]  op_address,
    output            op_bin,
    output            op_end,
    output     [4:0]  op_bypass
);

  wire [1:0] descriptor_type = descriptor[12:11];
  wire [2:0] descriptor_category = descriptor[10:8];
  wire       descriptor_buffer = descriptor[7];
  wire [6:0] descriptor_count = descriptor[6:0];

  // fetch, reverse scan order inside each block
  reg        fetch_active;
  reg [6:0]  fetch_remaining;
  reg [9:0]  fetch_address;
  reg [9:0]  block_start;
  reg [6:0]  block_count;
  reg [1:0]  fetch_type;
  reg [2:0]  fetch_category;
  reg        fetch_buffer;

  // tokens {prefix, bypass, empty, last, type, category, buffer}
  reg [16:0] tokens [0:3];
  reg [1:0]  token_write;
  reg [1:0]  token_read;
  reg [2:0]  token_count;

  reg        pending_valid;
  reg        pending_empty;
  reg        pending_last;
  reg [5:0]  pending_meta;

  wire token_room = token_count + {2'b00, pending_valid} < 3'd4;

  assign descriptor_take = !fetch_active && descriptor_valid && credit && token_room;
  wire fetch_read = fetch_active && token_room;
  wire empty_block = descriptor_take && descriptor_count == 7'd0;

  assign read_enable = fetch_read;
  assign read_address = fetch_address[8:0];
  assign released = block_start;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fetch_active <= 1'b0;
      block_start <= 10'd0;
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= fetch_read || empty_block;
      if (descriptor_take && !empty_block)
        fetch_active <= 1'b1;
      else if (fetch_read && fetch_remaining == 7'd1) begin
        fetch_active <= 1'b0;
        block_start <= block_start + {3'd0, block_count};
      end
    end
  end

  always @(posedge clock) begin
    if (descriptor_take) begin
      fetch_remaining <= descriptor_count;
      fetch_address <= block_start + {3'd0, descriptor_count} - 10'd1;
      block_count <= descriptor_count;
      fetch_type <= descriptor_type;
      fetch_category <= descriptor_category;
      fetch_buffer <= descriptor_buffer;
    end else if (fetch_read) begin
      fetch_remaining <= fetch_remaining - 7'd1;
      fetch_address <= fetch_address - 10'd1;
    end

    pending_empty <= empty_block;
    pending_last <= empty_block || fetch_remaining == 7'd1;
    pending_meta <= empty_block ? {descriptor_type, descriptor_category, descriptor_buffer} :
                                  {fetch_type, fetch_category, fetch_buffer};
  end

  // bins, one context coded bin per granted clock
  wire [16:0] head = tokens[token_read];
  wire [3:0]  prefix = head[16:13];
  wire [4:0]  bypass = head[12:8];
  wire        head_empty = head[7];
  wire        head_last = head[6];
  wire [1:0]  head_type = head[5:4];
  wire [2:0]  head_category = head[3:1];
  wire        head_buffer = head[0];

  reg [3:0] bin_index;
  reg [1:0] equal_one;
  reg [2:0] greater_one;

  wire head_valid = token_count != 3'd0 && loaded[head_buffer];
  wire issue = head_valid && grant;
  wire final_bin = head_empty || bin_index == (prefix == 4'd14 ? 4'd13 : prefix);
  wire pop = issue && final_bin;

  wire [2:0] greater_cap = head_category == 3'd3 ? 3'd3 : 3'd4;
  wire [2:0] greater_term = greater_one < greater_cap ? greater_one : greater_cap;
  wire [3:0] increment = bin_index != 4'd0 ? 4'd5 + {1'b0, greater_term} :
                         greater_one != 3'd0 ? 4'd0 : {2'b00, equal_one} + 4'd1;
  wire [4:0] base = head_type == 2'd2 && head_category == 3'd1 ? 5'd10 :
                    head_type == 2'd3 && head_category == 3'd4 ? 5'd9 : 5'd0;

  assign op_valid = issue;
  assign op_coded = !head_empty;
  assign op_buffer = head_buffer;
  assign op_address = {1'b1, base + {1'b0, increment}};
  assign op_bin = bin_index == 4'd0 ? prefix != 4'd0 : bin_index < prefix;
  assign op_end = final_bin && head_last;
  assign op_bypass = bin_index == 4'd0 && !head_empty ? bypass : 5'd0;

  always @(posedge clock) begin
    if (pending_valid)
      tokens[token_write] <= {read_data, pending_empty, pending_last, pending_meta};
  end

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      token_write <= 2'd0;
      token_read <= 2'd0;
      token_count <= 3'd0;
      bin_index <= 4'd0;
      equal_one <= 2'd0;
      greater_one <= 3'd0;
    end else begin
      if (pending_valid)
        token_write <= token_write + 2'd1;
      if (pop)
        token_read <= token_read + 2'd1;
      token_count <= token_count + {2'b00, pending_valid} - {2'b00, pop};

      if (issue) begin
        if (final_bin) begin
          bin_index <= 4'd0;
          if (head_last) begin
            equal_one <= 2'd0;
            greater_one <= 3'd0;
          end else if (prefix == 4'd0) begin
            if (equal_one != 2'd3)
              equal_one <= equal_one + 2'd1;
          end else if (greater_one != 3'd4) begin
            greater_one <= greater_one + 3'd1;
          end
        end else begin
          bin_index <= bin_index + 4'd1;
        end
      end
    end
  end

endmodule
