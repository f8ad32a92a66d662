`timescale 1ps / 1ps

module lane (
    input             clock,
    input             reset_n,
    input             chroma_422,

    input             start_valid,
    output            start_ready,
    input      [4:0]  start_candidate,
    input             start_generation,
    input      [17:0] start_block_mask,
    input      [9:0]  start_tag,

    input             coef_valid,
    output            coef_ready,
    input      [15:0] coef_data,

    input             broadcast_valid,
    input             broadcast_generation,
    input      [5:0]  broadcast_beat,
    input      [47:0] broadcast_data,

    input             table_write,
    input      [5:0]  table_address,
    input      [35:0] table_data,

    output            cost_valid,
    input             cost_ready,
    output reg [4:0]  cost_block,
    output reg [15:0] cost_value,
    output reg        cost_saturated,
    output reg [9:0]  cost_tag,
    output reg        cost_last,

    output            busy,
    output     [4:0]  fifo_level,
    output     [1:0]  generation_busy
);

  // Two candidates can be in flight, each with its own working-context
  // buffer. The loader fills a buffer from the generation copy when the
  // candidate starts, so the copy is needed only until the load ends
  // (generation_busy), not until the candidate's last cost.
  reg [1:0]  allocated;
  reg [1:0]  loaded;
  reg [1:0]  scan_pending;
  reg        next_buffer;
  reg        scan_buffer;
  reg        output_buffer;
  reg [1:0]  type_zero, type_one;
  reg [17:0] mask_zero, mask_one;
  reg [9:0]  tag_zero, tag_one;
  reg [47:0] neighbors_zero, neighbors_one;

  wire [1:0] start_type = start_candidate < 5'd9 ? 2'd0 :
                          start_candidate < 5'd18 ? 2'd1 :
                          start_candidate < 5'd22 ? 2'd2 : 2'd3;

  wire loader_busy;
  wire loader_generation;
  wire start_accept = start_valid && start_ready;

  // no port takes a transfer while the lane is in reset
  wire table_load = table_write && reset_n;

  reg        start_open;
  reg [1:0]  generation_loading;
  reg        occupied;

  assign start_ready = reset_n && start_open;
  assign generation_busy = generation_loading;

  // generation copies
  wire        loader_read;
  wire [5:0]  loader_beat;
  wire [2:0]  loader_field;
  wire [6:0]  loader_state;
  wire [47:0] generation_neighbors_zero;
  wire [47:0] generation_neighbors_one;

  lane_generations generations (
      .clock(clock),
      .broadcast_valid(broadcast_valid && reset_n),
      .broadcast_generation(broadcast_generation),
      .broadcast_beat(broadcast_beat),
      .broadcast_data(broadcast_data),
      .read_enable(loader_read),
      .read_generation(loader_generation),
      .read_beat(loader_beat),
      .read_field(loader_field),
      .read_state(loader_state),
      .neighbors_zero(generation_neighbors_zero),
      .neighbors_one(generation_neighbors_one)
  );

  // start-state loader
  wire       load_write_map;
  wire       load_write_last;
  wire       load_buffer;
  wire [5:0] load_address;
  wire [6:0] load_state;
  wire       load_done;

  lane_loader loader (
      .clock(clock),
      .reset_n(reset_n),
      .start(start_accept),
      .start_buffer(next_buffer),
      .start_generation(start_generation),
      .start_type(start_type),
      .busy(loader_busy),
      .generation(loader_generation),
      .read_enable(loader_read),
      .read_beat(loader_beat),
      .read_field(loader_field),
      .read_state(loader_state),
      .load_write_map(load_write_map),
      .load_write_last(load_write_last),
      .load_buffer(load_buffer),
      .load_address(load_address),
      .load_state(load_state),
      .done(load_done)
  );

  // input fifo
  wire        coefficient_valid;
  wire [15:0] coefficient_data;
  wire        coefficient_take;
  wire        input_full;

  lane_fifo #(
      .WIDTH(16),
      .DEPTH_BITS(4)
  ) input_fifo (
      .clock(clock),
      .reset_n(reset_n),
      .write(coef_valid && reset_n),
      .write_data(coef_data),
      .full(input_full),
      .read(coefficient_take),
      .out_valid(coefficient_valid),
      .out_data(coefficient_data),
      .level(fifo_level)
  );

  assign coef_ready = reset_n && !input_full;

  // scan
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

  // The room flag is registered from the previous clock's pointers, so one
  // write can land while it is stale. The flag drops one entry early, and
  // that write fills the 512th entry.
  wire [9:0] level_used = level_pointer - level_released;
  reg        level_room;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      level_room <= 1'b1;
    else
      level_room <= level_used < 10'd511;
  end

  lane_scan #(
      .TAKE_FROM_REGISTERS(1)
  ) scan (
      .clock(clock),
      .reset_n(reset_n),
      .chroma_422(chroma_422),
      .candidate_valid(scan_pending[scan_buffer]),
      .candidate_type(scan_buffer ? type_one : type_zero),
      .candidate_buffer(scan_buffer),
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

  // level buffer, nonzero levels in scan order
  // The entry is written one clock after its take. The level engine reads
  // a block only after its descriptor has passed the descriptor fifo,
  // two clocks or more after the last take of the block.
  reg        level_store;
  reg [8:0]  level_store_address;
  reg [8:0]  level_store_data;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      level_store <= 1'b0;
    else
      level_store <= level_write;
  end

  always @(posedge clock) begin
    level_store_address <= level_pointer[8:0];
    level_store_data <= level_data;
  end

  wire       level_read_enable;
  wire [8:0] level_read_address;
  wire [8:0] level_read_data;

  ram_simple_dual_port #(
      .WIDTH(9),
      .ADDRESS_WIDTH(9)
  ) level_buffer (
      .clock(clock),
      .write_enable(level_store),
      .write_address(level_store_address),
      .write_data(level_store_data),
      .read_enable(level_read_enable),
      .read_address(level_read_address),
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

  // credits against the block sum fifos
  localparam SUM_DEPTH_BITS = 4;

  reg [SUM_DEPTH_BITS:0] map_outstanding;
  reg [SUM_DEPTH_BITS:0] level_outstanding;
  wire merge;

  // significance engine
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
      .candidate_type(hand_buffer ? type_one : type_zero),
      .candidate_mask(hand_buffer ? mask_one : mask_zero),
      .candidate_neighbors(hand_buffer ? neighbors_one : neighbors_zero),
      .candidate_loaded(loaded[hand_buffer]),
      .credit(!map_outstanding[SUM_DEPTH_BITS]),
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
      .credit(!level_outstanding[SUM_DEPTH_BITS]),
      .read_enable(level_read_enable),
      .read_address(level_read_address),
      .read_data(level_read_data),
      .released(level_released),
      .loaded(loaded),
      .grant(!last_valid),
      .op_valid(level_valid),
      .op_coded(level_coded),
      .op_buffer(level_buffer_select),
      .op_address(level_address),
      .op_bin(level_bin),
      .op_end(level_end),
      .op_bypass(level_bypass)
  );

  // port a: pattern, flag and significance contexts
  wire        map_cost_enable;
  wire [6:0]  map_cost_address;
  wire        map_result_valid;
  wire        map_result_coded;
  wire [7:0]  map_result_side;

  lane_port #(
      .SIDE_WIDTH(8)
  ) map_port (
      .clock(clock),
      .reset_n(reset_n),
      .table_write(table_load),
      .table_address(table_address),
      .table_data(table_data[35:24]),
      .load_write(load_write_map),
      .load_buffer(load_buffer),
      .load_address(load_address),
      .load_state(load_state),
      .issue_valid(map_valid),
      .issue_coded(map_coded),
      .issue_buffer(map_buffer),
      .issue_address(map_address),
      .issue_bin(map_bin),
      .issue_side({map_end, map_final, map_buffer, map_block}),
      .cost_enable(map_cost_enable),
      .cost_address(map_cost_address),
      .result_valid(map_result_valid),
      .result_coded(map_result_coded),
      .result_side(map_result_side)
  );

  // port b: last bins of the significance engine first, level bins in the
  // clocks it leaves free
  wire        last_cost_enable;
  wire [6:0]  last_cost_address;
  wire        last_result_valid;
  wire        last_result_coded;
  wire [6:0]  last_result_side;

  lane_port #(
      .SIDE_WIDTH(7)
  ) last_port (
      .clock(clock),
      .reset_n(reset_n),
      .table_write(table_load),
      .table_address(table_address),
      .table_data(table_data[35:24]),
      .load_write(load_write_last),
      .load_buffer(load_buffer),
      .load_address(load_address),
      .load_state(load_state),
      .issue_valid(last_valid || level_valid),
      .issue_coded(last_valid || level_coded),
      .issue_buffer(last_valid ? map_buffer : level_buffer_select),
      .issue_address(last_valid ? last_address : level_address),
      .issue_bin(last_valid ? last_bin : level_bin),
      .issue_side(last_valid ? 7'd0 : {1'b1, level_end, level_bypass}),
      .cost_enable(last_cost_enable),
      .cost_address(last_cost_address),
      .result_valid(last_result_valid),
      .result_coded(last_result_coded),
      .result_side(last_result_side)
  );

  wire last_from_level = last_result_side[6];

  // cost table, {lps, sigma}: both ports read one true dual port RAM, the
  // table load writes cost_mps through one port and cost_lps through the other
  wire [11:0] map_cost_read;
  wire [11:0] last_cost_read;

  ram_true_dual_port #(
      .WIDTH(12),
      .ADDRESS_WIDTH(7)
  ) cost_table (
      .clock_a(clock),
      .enable_a(table_load || map_cost_enable),
      .write_enable_a(table_load),
      .address_a(table_load ? {1'b0, table_address} : map_cost_address),
      .write_data_a(table_data[23:12]),
      .read_data_a(map_cost_read),
      .clock_b(clock),
      .enable_b(table_load || last_cost_enable),
      .write_enable_b(table_load),
      .address_b(table_load ? {1'b1, table_address} : last_cost_address),
      .write_data_b(table_data[11:0]),
      .read_data_b(last_cost_read)
  );

  wire [11:0] map_result_cost = map_result_coded ? map_cost_read : 12'd0;
  wire [11:0] last_result_cost = last_result_coded ? last_cost_read : 12'd0;

  // block sums
  reg [19:0] map_accumulator;
  reg [21:0] level_accumulator;

  wire [19:0] map_sum = map_accumulator + {8'd0, map_result_cost} +
                        (last_result_valid && !last_from_level ? {8'd0, last_result_cost} : 20'd0);
  wire [21:0] level_sum = level_accumulator + {10'd0, last_result_cost} +
                          {9'd0, last_result_side[4:0], 8'd0};
  wire map_push = map_result_valid && map_result_side[7];
  wire level_push = last_result_valid && last_from_level && last_result_side[5];

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      map_accumulator <= 20'd0;
      level_accumulator <= 22'd0;
    end else begin
      if (map_result_valid)
        map_accumulator <= map_push ? 20'd0 : map_sum;
      if (last_result_valid && last_from_level)
        level_accumulator <= level_push ? 22'd0 : level_sum;
    end
  end

  wire        map_sum_valid;
  wire [26:0] map_sum_head;
  wire        level_sum_valid;
  wire [21:0] level_sum_head;

  lane_fifo #(
      .WIDTH(27),
      .DEPTH_BITS(SUM_DEPTH_BITS)
  ) map_sums (
      .clock(clock),
      .reset_n(reset_n),
      .write(map_push),
      .write_data({map_result_side[6:0], map_sum}),
      .full(),
      .read(merge),
      .out_valid(map_sum_valid),
      .out_data(map_sum_head),
      .level()
  );

  lane_fifo #(
      .WIDTH(22),
      .DEPTH_BITS(SUM_DEPTH_BITS)
  ) level_sums (
      .clock(clock),
      .reset_n(reset_n),
      .write(level_push),
      .write_data(level_sum),
      .full(),
      .read(merge),
      .out_valid(level_sum_valid),
      .out_data(level_sum_head),
      .level()
  );

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      map_outstanding <= 0;
      level_outstanding <= 0;
    end else begin
      map_outstanding <= map_outstanding + {{SUM_DEPTH_BITS{1'b0}}, hand_take} -
                         {{SUM_DEPTH_BITS{1'b0}}, merge};
      level_outstanding <= level_outstanding + {{SUM_DEPTH_BITS{1'b0}}, descriptor_take} -
                           {{SUM_DEPTH_BITS{1'b0}}, merge};
    end
  end

  // block cost, 1/16 bit rounded down and saturated
  // cost_valid is the flop itself, which the reset clears asynchronously, so
  // the port stays closed in reset. A reset_n term here put the lane's reset
  // branch at the start of the core's worst path, through the packer's
  // arbitration into the other lanes' merge.
  reg result_valid;

  assign cost_valid = result_valid;
  assign merge = map_sum_valid && level_sum_valid && (!result_valid || cost_ready);

  wire [22:0] total = {3'd0, map_sum_head[19:0]} + {1'b0, level_sum_head};
  wire        merge_final = map_sum_head[26];
  wire        merge_buffer = map_sum_head[25];
  wire        release_buffer = cost_valid && cost_ready && cost_last;

  always @(posedge clock) begin
    if (merge) begin
      cost_block <= map_sum_head[24:20];
      cost_value <= |total[22:20] ? 16'hffff : total[19:4];
      cost_saturated <= |total[22:20];
      cost_tag <= merge_buffer ? tag_one : tag_zero;
      cost_last <= merge_final;
      output_buffer <= merge_buffer;
    end
  end

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      result_valid <= 1'b0;
    else if (merge)
      result_valid <= 1'b1;
    else if (cost_ready)
      result_valid <= 1'b0;
  end

  // buffer bookkeeping
  always @(posedge clock) begin
    if (start_accept) begin
      if (next_buffer) begin
        type_one <= start_type;
        mask_one <= start_block_mask;
        tag_one <= start_tag;
      end else begin
        type_zero <= start_type;
        mask_zero <= start_block_mask;
        tag_zero <= start_tag;
      end
    end
    if (start_accept) begin
      if (next_buffer)
        neighbors_one <= start_generation ? generation_neighbors_one : generation_neighbors_zero;
      else
        neighbors_zero <= start_generation ? generation_neighbors_one : generation_neighbors_zero;
    end
  end

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      allocated <= 2'b00;
      loaded <= 2'b00;
      scan_pending <= 2'b00;
      next_buffer <= 1'b0;
      scan_buffer <= 1'b0;
    end else begin
      if (start_accept) begin
        allocated[next_buffer] <= 1'b1;
        scan_pending[next_buffer] <= 1'b1;
        next_buffer <= !next_buffer;
      end
      if (load_done)
        loaded[load_buffer] <= 1'b1;
      if (candidate_done) begin
        scan_pending[scan_buffer] <= 1'b0;
        scan_buffer <= !scan_buffer;
      end
      if (release_buffer) begin
        allocated[output_buffer] <= 1'b0;
        loaded[output_buffer] <= 1'b0;
      end
    end
  end

  // port status
  // These flags are computed from the next state, so they match the lane state
  // of the same clock but leave the lane from flip-flops for the distant
  // dispatcher and register block.
  wire [1:0] release_mask = {release_buffer && output_buffer, release_buffer && !output_buffer};
  wire       loader_staying = loader_busy && !load_done;
  wire       next_staying = allocated[next_buffer] && !release_mask[next_buffer];
  wire       input_accept = coef_valid && coef_ready;
  wire       input_staying = fifo_level != 5'd0 && !(fifo_level == 5'd1 && coefficient_take);

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      start_open <= 1'b1;
      generation_loading <= 2'b00;
      occupied <= 1'b0;
    end else begin
      start_open <= !start_accept && !loader_staying && !next_staying;
      if (start_accept)
        generation_loading <= {start_generation, !start_generation};
      else if (load_done)
        generation_loading <= 2'b00;
      occupied <= start_accept || |(allocated & ~release_mask) || input_accept || input_staying;
    end
  end

  assign busy = occupied;

`ifdef ASSERTIONS
  always @(posedge clock) begin
    if (reset_n && (start_open != (!loader_busy && !allocated[next_buffer]) ||
                    generation_loading != {loader_busy && loader_generation,
                                           loader_busy && !loader_generation} ||
                    occupied != (|allocated || fifo_level != 5'd0))) begin
      $display("%m: registered port status differs from the lane state");
      $stop;
    end
  end

  always @(posedge clock) begin
    if (reset_n && (level_used > 10'd512 || (level_write && level_used == 10'd512))) begin
      $display("%m: level buffer overfilled, %0d entries in use", level_used);
      $stop;
    end
    if (reset_n && level_store && level_read_enable && level_read_address == level_store_address) begin
      $display("%m: level buffer entry %0d read in the clock it is written", level_read_address);
      $stop;
    end
  end

  // the upstream interlock keeps broadcasts off a copy that a candidate is loading from
  always @(posedge clock) begin
    if (reset_n && start_accept && start_candidate > 5'd25) begin
      $display("%m: candidate number %0d out of range", start_candidate);
      $stop;
    end
    if (reset_n && broadcast_valid && broadcast_beat <= 6'd40 &&
        (generation_busy[broadcast_generation] ||
         (start_accept && start_generation == broadcast_generation))) begin
      $display("%m: broadcast beat %0d overwrites generation %0d while a candidate loads from it",
               broadcast_beat, broadcast_generation);
      $stop;
    end
    if (table_load && busy) begin
      $display("%m: table write while the lane is busy");
      $stop;
    end
  end

  reg chroma_held;

  always @(posedge clock) begin
    chroma_held <= chroma_422;
    if (reset_n && busy && chroma_422 != chroma_held) begin
      $display("%m: chroma format changed while the lane is busy");
      $stop;
    end
  end
`endif

endmodule
