`timescale 1ps / 1ps

module commit_engine #(
    parameter CHROMA = 0,
    parameter LEVEL_ADDRESS_BITS = 7
) (
    input              clock,
    input              reset_n,
    input              chroma_422,

    input              start,
    input      [1:0]   start_type,
    input      [1:0]   start_slot,
    input      [63:0]  start_modes,
    input      [3:0]   start_mode,
    input              start_pattern,
    output reg         busy,
    output             done,
    input              release_results,
    output reg [17:0]  mask,

    input              context_ready,
    input              neighbors_valid,
    input      [47:0]  neighbors,

    output reg         read_request,
    output reg [10:0]  read_row,
    input              read_grant,
    input              row_valid,
    input      [255:0] row_data,

    input              table_write,
    input      [5:0]   table_address,
    input      [11:0]  table_data,

    input              beat_read,
    input              beat_write,
    input      [7:0]   beat_rows,
    input      [11:0]  beat_masks,
    input      [41:0]  beat_write_data,
    output     [41:0]  beat_read_data,

    output             context_issue
);

  localparam LEVEL_DEPTH = 1 << LEVEL_ADDRESS_BITS;

  wire [4:0] row_total = CHROMA && !chroma_422 ? 5'd8 : 5'd16;

  reg [1:0]  candidate_type;
  reg [1:0]  slot;
  reg [63:0] modes;
  reg [3:0]  mode;
  reg        code_pattern;

  always @(posedge clock) begin
    if (start) begin
      candidate_type <= start_type;
      slot <= start_slot;
      modes <= start_modes;
      mode <= start_mode;
      code_pattern <= start_pattern;
    end
  end

  // row requests, two rows of buffer
  reg [4:0]  request_count;
  reg [1:0]  rows_pending;
  reg        shift_full;
  reg        spare_full;

  function [8:0] candidate_row;
    input [3:0]  index;
    input [1:0]  kind;
    input [63:0] block_modes;
    input [3:0]  whole_mode;
    input        wide_chroma;
    reg   [3:0]  block_mode;
    reg   [4:0]  luma_candidate;
    reg   [8:0]  chroma_first;
    begin
      block_mode = kind == 2'd1 ? block_modes[{2'b00, index[3:2], 2'b00} +: 4] :
                                  block_modes[{index, 2'b00} +: 4];
      luma_candidate = kind == 2'd0 ? {1'b0, block_mode} :
                       kind == 2'd1 ? 5'd9 + {1'b0, block_mode} :
                                      5'd18 + {1'b0, whole_mode};
      chroma_first = wide_chroma ? {3'd0, whole_mode[1:0], 4'd0} : {4'd0, whole_mode[1:0], 3'd0};
      candidate_row = CHROMA ? 9'd352 + chroma_first + {5'd0, index} : {luma_candidate, index};
    end
  endfunction

  // Row buffer. The low bits of the shift register feed a two-entry
  // coefficient queue, and the next row waits in the spare register, so no
  // row is ever selected by coefficient index.
  reg [255:0] row_shift;
  reg [255:0] row_spare;
  reg [3:0]   column;

  // The queue moves the scan's take off the enable of the 512 row bits. The
  // shift decision uses only registered state, and a queue of two entries
  // still passes one coefficient per clock.
  reg [15:0]  queue_head;
  reg [15:0]  queue_tail;
  reg [1:0]   queue_count;

  wire        coefficient_valid = queue_count != 2'd0;
  wire [15:0] coefficient_data = queue_head;
  wire        coefficient_take;
  wire        coefficient_push = shift_full && queue_count != 2'd2;
  wire        row_done = coefficient_push && column == 4'd15;
  wire        shift_load = spare_full && (!shift_full || row_done);

  // The request and its row leave flip-flops, because the row runs through
  // the port A multiplexers to all sixteen banks of the macroblock buffer.
  // Both are computed a clock ahead: the row of request 0 from the start
  // fields, and the row of the following request at each grant.
  wire       request_taken = read_request && read_grant;
  wire [3:0] request_following = request_count[3:0] + 4'd1;
  wire [4:0] count_next = request_count + {4'd0, request_taken};
  wire [1:0] pending_next = rows_pending + {1'b0, request_taken} - {1'b0, row_valid};
  wire       shift_next = shift_load || (shift_full && !row_done);
  wire       spare_next = row_valid || (spare_full && !shift_load);
  wire [2:0] rows_next = {1'b0, pending_next} + {2'b00, shift_next} + {2'b00, spare_next};

  always @(posedge clock) begin
    if (!reset_n)
      read_request <= 1'b0;
    else if (start)
      read_request <= 1'b1;
    else
      read_request <= busy && !release_results && count_next != row_total && rows_next < 3'd2;
  end

  always @(posedge clock) begin
    if (start)
      read_row <= {start_slot, candidate_row(4'd0, start_type, start_modes, start_mode, chroma_422)};
    else if (request_taken)
      read_row <= {slot, candidate_row(request_following, candidate_type, modes, mode, chroma_422)};
  end

  always @(posedge clock) begin
    if (shift_load)
      row_shift <= row_spare;
    else if (coefficient_push)
      row_shift <= {16'd0, row_shift[255:16]};
    if (row_valid)
      row_spare <= row_data;
  end

  always @(posedge clock) begin
    if (queue_count == 2'd0 || (queue_count == 2'd1 && coefficient_take))
      queue_head <= row_shift[15:0];
    else if (coefficient_take)
      queue_head <= queue_tail;
    if (queue_count == 2'd1)
      queue_tail <= row_shift[15:0];
  end

  always @(posedge clock) begin
    if (!reset_n || start) begin
      request_count <= 5'd0;
      rows_pending <= 2'd0;
      shift_full <= 1'b0;
      spare_full <= 1'b0;
      column <= 4'd0;
      queue_count <= 2'd0;
    end else begin
      request_count <= count_next;
      rows_pending <= pending_next;
      shift_full <= shift_next;
      spare_full <= spare_next;
      if (coefficient_push)
        column <= column + 4'd1;
      queue_count <= queue_count + {1'b0, coefficient_push} - {1'b0, coefficient_take};
    end
  end

  // scan
  reg scan_done;
  reg sig_done;
  reg flags_done;
  reg [4:0] level_blocks;

  wire        candidate_done;
  wire        hand_valid;
  wire [63:0] hand_vector;
  wire        hand_buffer;
  wire [4:0]  hand_block;
  wire [2:0]  hand_category;
  wire [6:0]  hand_size;
  wire [5:0]  hand_last;
  wire        hand_final;
  wire        hand_take;
  wire        level_write;
  wire [9:0]  level_pointer;
  wire [8:0]  level_data;
  wire [9:0]  level_released;
  wire        descriptor_push;
  wire [12:0] descriptor;
  wire        descriptor_full;

  wire [9:0] level_used = level_pointer - level_released;
  wire level_room = level_used != LEVEL_DEPTH;

  lane_scan scan (
      .clock(clock),
      .reset_n(reset_n),
      .chroma_422(chroma_422),
      .candidate_valid(busy && !scan_done),
      .candidate_type(candidate_type),
      .candidate_buffer(1'b0),
      .candidate_done(candidate_done),
      .coefficient_valid(coefficient_valid),
      .coefficient_data(coefficient_data),
      .coefficient_take(coefficient_take),
      .hand_valid(hand_valid),
      .hand_vector(hand_vector),
      .hand_buffer(hand_buffer),
      .hand_block(hand_block),
      .hand_category(hand_category),
      .hand_size(hand_size),
      .hand_last(hand_last),
      .hand_final(hand_final),
      .hand_take(hand_take),
      .level_write(level_write),
      .level_pointer(level_pointer),
      .level_data(level_data),
      .level_room(level_room),
      .descriptor_push(descriptor_push),
      .descriptor(descriptor),
      .descriptor_space(!descriptor_full)
  );

  // coded block mask, built as the blocks are scanned
  reg [4:0] scan_block;
  reg       hand_nonzero;
  wire      block_nonzero = descriptor[6:0] != 7'd0;

  always @(posedge clock) begin
    if (start) begin
      scan_block <= 5'd0;
      mask <= 18'd0;
    end else if (descriptor_push) begin
      scan_block <= scan_block + 5'd1;
      mask[scan_block] <= block_nonzero;
    end
    if (descriptor_push)
      hand_nonzero <= block_nonzero;
  end

  // level buffer
  wire       level_read_enable;
  wire [8:0] level_read_address;
  wire [8:0] level_read_data;

  ram_simple_dual_port #(
      .WIDTH(9),
      .ADDRESS_WIDTH(LEVEL_ADDRESS_BITS)
  ) level_buffer (
      .clock(clock),
      .write_enable(level_write),
      .write_address(level_pointer[LEVEL_ADDRESS_BITS-1:0]),
      .write_data(level_data),
      .read_enable(level_read_enable),
      .read_address(level_read_address[LEVEL_ADDRESS_BITS-1:0]),
      .read_data(level_read_data)
  );

  wire        descriptor_valid;
  wire [12:0] descriptor_head;
  wire        descriptor_take;

  lane_fifo #(
      .WIDTH(13),
      .DEPTH_BITS(4)
  ) descriptor_fifo (
      .clock(clock),
      .reset_n(reset_n),
      .write(descriptor_push),
      .write_data(descriptor),
      .full(descriptor_full),
      .read(descriptor_take),
      .out_valid(descriptor_valid),
      .out_data(descriptor_head),
      .level()
  );

  // Significance engine. The block mask is not complete until the last
  // block is scanned, so the engine codes only the map here: its pattern
  // and flag ops are dropped, and those bins are coded afterwards from the
  // whole mask. Their contexts are disjoint from the map contexts, so the
  // states come out as in coding order.
  wire       map_valid;
  wire       map_coded;
  wire       map_buffer;
  wire [5:0] map_address;
  wire       map_bin;
  wire       map_end;
  wire       map_final;
  wire [4:0] map_block;
  wire       last_valid;
  wire [5:0] last_address;
  wire       last_bin;

  lane_significance significance (
      .clock(clock),
      .reset_n(reset_n),
      .chroma_422(chroma_422),
      .hand_valid(hand_valid),
      .hand_vector(hand_vector),
      .hand_buffer(hand_buffer),
      .hand_block(hand_block),
      .hand_category(hand_category),
      .hand_size(hand_size[5:0]),
      .hand_last(hand_last),
      .hand_final(hand_final),
      .hand_take(hand_take),
      .candidate_type(candidate_type),
      .candidate_mask({18{hand_nonzero}}),
      .candidate_neighbors(48'd0),
      .candidate_loaded(context_ready),
      .credit(1'b1),
      .map_valid(map_valid),
      .map_coded(map_coded),
      .map_buffer(map_buffer),
      .map_address(map_address),
      .map_bin(map_bin),
      .map_end(map_end),
      .map_final(map_final),
      .map_block(map_block),
      .last_valid(last_valid),
      .last_address(last_address),
      .last_bin(last_bin)
  );

  // level engine
  wire       level_valid;
  wire       level_coded;
  wire       level_buffer_select;
  wire [5:0] level_address;
  wire       level_bin;
  wire       level_end;
  wire [4:0] level_bypass;

  lane_level level (
      .clock(clock),
      .reset_n(reset_n),
      .descriptor_valid(descriptor_valid),
      .descriptor(descriptor_head),
      .descriptor_take(descriptor_take),
      .credit(1'b1),
      .read_enable(level_read_enable),
      .read_address(level_read_address),
      .read_data(level_read_data),
      .released(level_released),
      .loaded({1'b0, context_ready}),
      .grant(!last_valid),
      .op_valid(level_valid),
      .op_coded(level_coded),
      .op_buffer(level_buffer_select),
      .op_address(level_address),
      .op_bin(level_bin),
      .op_end(level_end),
      .op_bypass(level_bypass)
  );

  // pattern and flag bins from the whole mask
  reg       flags_active;
  reg [4:0] flag_block;
  reg [2:0] flag_todo;
  reg       flag_fresh;

  wire [6:0] layout_size;
  wire [2:0] flag_category;
  wire       flag_final;

  lane_layout layout (
      .chroma_422(chroma_422),
      .candidate_type(candidate_type),
      .block(flag_block),
      .size(layout_size),
      .category(flag_category),
      .final_block(flag_final)
  );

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
      .block(flag_block),
      .category(flag_category),
      .mask(mask),
      .neighbors(neighbors),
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

  // ops left in the block, lowest first: {flag, pattern second, pattern first}
  wire [2:0] flag_plan = {plan_flag, plan_pattern_second && code_pattern,
                          plan_pattern_first && code_pattern};
  wire [2:0] flag_ops = flag_fresh ? flag_plan : flag_todo;
  wire [2:0] flag_rest = flag_ops & (flag_ops - 3'd1);
  wire       flag_issue = flags_active && flag_ops != 3'd0;
  wire [4:0] flag_context = flag_ops[0] ? plan_pattern_first_context :
                            flag_ops[1] ? plan_pattern_second_context : plan_flag_context;
  wire       flag_bin = flag_ops[0] ? plan_pattern_first_bin :
                        flag_ops[1] ? plan_pattern_second_bin : plan_flag_bin;
  wire       flag_block_end = flags_active && flag_rest == 3'd0;
  wire       flags_start = busy && scan_done && sig_done && !flags_active && !flags_done &&
                           neighbors_valid && context_ready;

  always @(posedge clock) begin
    if (!reset_n || start) begin
      flags_active <= 1'b0;
      flags_done <= 1'b0;
      flag_block <= 5'd0;
      flag_todo <= 3'd0;
      flag_fresh <= 1'b1;
    end else if (flags_start) begin
      flags_active <= 1'b1;
    end else if (flags_active) begin
      if (flag_block_end) begin
        flag_fresh <= 1'b1;
        flag_block <= flag_block + 5'd1;
        if (flag_final) begin
          flags_active <= 1'b0;
          flags_done <= 1'b1;
        end
      end else begin
        flag_fresh <= 1'b0;
        flag_todo <= flag_rest;
      end
    end
  end

  // progress
  wire [4:0] block_total = candidate_type == 2'd0 ? 5'd16 : candidate_type == 2'd1 ? 5'd4 :
                           candidate_type == 2'd2 ? 5'd17 : chroma_422 ? 5'd18 : 5'd10;

  always @(posedge clock) begin
    if (!reset_n || start) begin
      scan_done <= 1'b0;
      sig_done <= 1'b0;
      level_blocks <= 5'd0;
    end else begin
      if (candidate_done)
        scan_done <= 1'b1;
      if (map_valid && map_end && map_final)
        sig_done <= 1'b1;
      if (level_valid && level_end)
        level_blocks <= level_blocks + 5'd1;
    end
  end

  // context stores
  wire map_busy;
  wire level_busy;
  wire [41:0] map_beat_data;
  wire [41:0] level_beat_data;

  // the pattern and flag ops of the significance engine are dropped here
  wire       map_kept = map_coded && !map_address[5];
  wire       port_a_valid = flags_active || map_valid;
  wire       port_a_coded = flags_active ? flag_issue : map_kept;
  wire [5:0] port_a_address = flags_active ? {1'b1, flag_context} :
                              map_address[5] ? 6'd0 : map_address;
  wire       port_a_bin = flags_active ? flag_bin : map_bin && map_kept;

  wire       port_b_valid = last_valid || level_valid;
  wire       port_b_coded = last_valid || level_coded;
  wire [5:0] port_b_address = last_valid ? last_address : level_address;
  wire       port_b_bin = last_valid ? last_bin : level_bin;

  commit_context #(
      .STORE(CHROMA ? 2 : 0)
  ) map_store (
      .clock(clock),
      .reset_n(reset_n),
      .table_write(table_write),
      .table_address(table_address),
      .table_data(table_data),
      .issue_valid(port_a_valid),
      .issue_coded(port_a_coded),
      .issue_type(candidate_type),
      .issue_address(port_a_address),
      .issue_bin(port_a_bin),
      .busy(map_busy),
      .beat_read(beat_read),
      .beat_write(beat_write),
      .beat_row(beat_rows[3:0]),
      .beat_mask(beat_masks[5:0]),
      .beat_write_data(beat_write_data),
      .beat_read_data(map_beat_data)
  );

  commit_context #(
      .STORE(CHROMA ? 3 : 1)
  ) level_store (
      .clock(clock),
      .reset_n(reset_n),
      .table_write(table_write),
      .table_address(table_address),
      .table_data(table_data),
      .issue_valid(port_b_valid),
      .issue_coded(port_b_coded),
      .issue_type(candidate_type),
      .issue_address(port_b_address),
      .issue_bin(port_b_bin),
      .busy(level_busy),
      .beat_read(beat_read),
      .beat_write(beat_write),
      .beat_row(beat_rows[7:4]),
      .beat_mask(beat_masks[11:6]),
      .beat_write_data(beat_write_data),
      .beat_read_data(level_beat_data)
  );

  assign beat_read_data = map_beat_data | level_beat_data;
  assign context_issue = (port_a_valid && port_a_coded) || (port_b_valid && port_b_coded);

  assign done = busy && flags_done && level_blocks == block_total && !map_busy && !level_busy;

  always @(posedge clock) begin
    if (!reset_n)
      busy <= 1'b0;
    else if (start)
      busy <= 1'b1;
    else if (release_results)
      busy <= 1'b0;
  end

`ifdef ASSERTIONS
  wire [1:0] rows_held = {1'b0, shift_full} + {1'b0, spare_full};
  wire       request_due = busy && request_count != row_total && rows_pending + rows_held < 2'd2;
  wire [8:0] row_due = candidate_row(request_count[3:0], candidate_type, modes, mode, chroma_422);
  reg        chroma_held;

  always @(posedge clock)
    chroma_held <= chroma_422;

  always @(posedge clock) begin
    if (reset_n && read_request != request_due) begin
      $display("%m: registered row request disagrees with the engine state");
      $stop;
    end
    if (reset_n && read_request && read_row != {slot, row_due}) begin
      $display("%m: registered row %0d, row %0d due", read_row, {slot, row_due});
      $stop;
    end
    if (reset_n && row_valid && (rows_pending == 2'd0 || (spare_full && !shift_load))) begin
      $display("%m: row returned without a request or room");
      $stop;
    end
    if (reset_n && start && busy) begin
      $display("%m: start while busy");
      $stop;
    end
    if (reset_n && busy && chroma_422 != chroma_held) begin
      $display("%m: chroma format changed during a commit");
      $stop;
    end
    if (reset_n && context_issue && !context_ready) begin
      $display("%m: context op before the start state is in place");
      $stop;
    end
  end
`endif

endmodule
