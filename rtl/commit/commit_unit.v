`timescale 1ps / 1ps

module commit_unit #(
    parameter WIDTH_MBS = 80,
    parameter LANES = 16
) (
    input                     clock,
    input                     reset_n,
    input      [6:0]          frame_width,
    input                     chroma_422,

    input                     commit_valid,
    output                    commit_ready,
    input      [1:0]          commit_slot,
    input      [7:0]          commit_serial,
    input      [11:0]         commit_address,
    input                     commit_first_in_slice,
    input      [5:0]          commit_slice_qp,
    input      [95:0]         commit_modes,
    input      [15:0]         commit_frame,
    output reg                commit_done,
    output reg [7:0]          commit_done_serial,

    output                    commit_read_valid,
    input                     commit_read_ready,
    output     [10:0]         commit_read_row,
    input                     commit_read_data_valid,
    input      [255:0]        commit_read_data,

    input                     slice_valid,
    output                    slice_ready,
    input      [7:0]          slice_serial,
    input                     slice_first,
    input      [5:0]          slice_qp,
    input      [11:0]         slice_address,

    input                     commit_restart_valid,
    input      [7:0]          commit_restart_serial,
    output                    commit_draining,

    input                     generation_free,
    input      [7:0]          generation_free_serial,
    output                    generation_ready,
    output     [7:0]          generation_serial,

    output     [LANES-1:0]    broadcast_valid,
    output     [LANES-1:0]    broadcast_generation,
    output     [6*LANES-1:0]  broadcast_beat,
    output     [48*LANES-1:0] broadcast_data,

    input                     table_write,
    input      [5:0]          table_address,
    input      [35:0]         table_data,
    input                     init_write,
    input      [13:0]         init_address,
    input      [6:0]          init_data,

    output                    digest_valid,
    output     [47:0]         digest_data,
    output                    digest_last,

    output                    busy
);

  wire [7:0] width = {1'b0, frame_width};
  localparam [5:0] LAST_BEAT = 6'd39;
  localparam [5:0] NEIGHBOR_BEAT = 6'd40;

  // generation manager states
  localparam SLICE = 3'd0;
  localparam INIT = 3'd1;
  localparam TERMS = 3'd2;
  localparam RUN = 3'd3;
  localparam FLAGS = 3'd4;
  localparam SNAP = 3'd5;

  // transition table, one register stage before the four context stores
  reg        table_load;
  reg [5:0]  table_load_address;
  reg [11:0] table_load_data;

  always @(posedge clock) begin
    table_load <= table_write && reset_n;
    table_load_address <= table_address;
    table_load_data <= table_data[35:24];
  end

  // slice of every macroblock, in serial order
  (* ram_style = "distributed" *)
  reg [18:0] slice_queue [0:3];
  reg [7:0]  slice_queue_serial [0:3];
  reg [3:0]  slice_queue_live;
  reg [1:0]  slice_head;
  reg [1:0]  slice_tail;
  reg [2:0]  slice_count;

  wire       slice_push = slice_valid && slice_ready;
  wire       slice_pending = slice_count != 3'd0;
  wire       slice_head_live = slice_queue_live[slice_head];
  wire [7:0] head_serial = slice_queue_serial[slice_head];
  wire [18:0] head_fields = slice_queue[slice_head];
  wire       head_first = head_fields[18];
  wire [5:0] head_qp = head_fields[17:12];
  wire [11:0] head_address = head_fields[11:0];
  wire       slice_take;

  assign slice_ready = reset_n && slice_count != 3'd4;

  wire slice_pop = slice_take || (slice_pending && !slice_head_live);

  always @(posedge clock)
    if (slice_push) begin
      slice_queue[slice_tail] <= {slice_first, slice_qp, slice_address};
      slice_queue_serial[slice_tail] <= slice_serial;
    end

  integer entry;
  always @(posedge clock) begin
    if (!reset_n) begin
      slice_queue_live <= 4'd0;
      slice_head <= 2'd0;
      slice_tail <= 2'd0;
      slice_count <= 3'd0;
    end else begin
      if (slice_push)
        slice_tail <= slice_tail + 2'd1;
      for (entry = 0; entry < 4; entry = entry + 1) begin
        if (slice_push && slice_tail == entry[1:0])
          slice_queue_live[entry] <= 1'b1;
        else if (slice_pop && slice_head == entry[1:0])
          slice_queue_live[entry] <= 1'b0;
        else if (commit_restart_valid && !(slice_queue_serial[entry] - commit_restart_serial > 8'd127))
          slice_queue_live[entry] <= 1'b0;
      end
      if (slice_pop)
        slice_head <= slice_head + 2'd1;
      slice_count <= slice_count + {2'b00, slice_push} - {2'b00, slice_pop};
    end
  end

  // commit requests
  reg        engines_busy;
  reg        engines_dropped;
  reg [7:0]  commit_next;
  reg        commit_next_valid;
  reg [7:0]  engine_serial;
  reg [11:0] engine_address;
  reg [15:0] engine_frame;
  reg [95:0] engine_modes;
  reg        engine_first;
  reg [5:0]  engine_qp;

  wire commit_accept = commit_valid && commit_ready;
  assign commit_ready = reset_n && !engines_busy && commit_next_valid && commit_serial == commit_next;

  wire [15:0] value_zero = commit_modes[95:80];
  wire [63:0] luma_modes = {commit_modes[31:16], commit_modes[47:32], commit_modes[63:48],
                            commit_modes[79:64]};

  // generation manager
  reg [2:0]  state;
  reg [7:0]  serial;
  reg        first;
  reg [5:0]  qp;
  reg [11:0] address;
  reg [11:0] slice_start;
  reg        resync;
  reg        have_previous;
  reg [1:0]  last_slot;
  reg [1:0]  generation_slot;
  reg [1:0]  snapshot_slot;
  reg [1:0]  snap_target;
  reg        snap_init;
  reg        last_tentative;
  reg [3:0]  slot_broadcast;
  reg [3:0]  slot_digest;
  reg        drop_pending;
  reg [7:0]  drop_serial;

  wire [3:0] slot_free = ~(slot_broadcast | slot_digest);
  wire       any_slot_free = |slot_free;
  wire [1:0] free_slot = slot_free[0] ? 2'd0 : slot_free[1] ? 2'd1 : slot_free[2] ? 2'd2 : 2'd3;

  // While the manager waits to resync, its serial belongs to an older
  // numbering and is never compared. A drop then stays pending only while the
  // queue holds a slice that the restart kept, which the manager takes next.
  wire [7:0] drop_distance = serial - drop_serial;
  wire       serial_dropped = drop_pending && (resync ? slice_queue_live == 4'd0 : !drop_distance[7]);
  wire       engines_on_serial = engines_busy && engine_serial == serial;
  wire       abandon = serial_dropped &&
                       (state == INIT || state == TERMS || state == RUN || state == SNAP);

  // The engines cannot be stopped inside a macroblock, so a commit that a
  // restart drops after they took it runs to its end and its results are
  // thrown away. No slice starts until then, because the working contexts
  // belong to that commit.
  wire [7:0] taken_serial = commit_accept ? commit_serial : engine_serial;
  wire       engines_drop = commit_restart_valid && (engines_busy || commit_accept) &&
                            !(taken_serial - commit_restart_serial > 8'd127);

  // The dispatcher holds the slot of the dropped commit until its last read.
  // The term covers the clock of the restart, in which the flag is not yet set.
  assign commit_draining = engines_dropped || engines_drop;

  // Column of the macroblock. Within a slice the next address is the next
  // column, so only a slice start divides its address by the width (12
  // clocks, hidden behind the initialization).
  reg        divide_active;
  reg [3:0]  divide_count;
  reg [11:0] divide_bits;
  reg [7:0]  column;

  wire [8:0] divide_trial = {column, divide_bits[11]};
  wire       divide_fits = divide_trial >= {1'b0, width};
  wire [8:0] divide_rest = divide_fits ? divide_trial - {1'b0, width} : divide_trial;
  wire [7:0] next_column = column == width - 8'd1 ? 8'd0 : column + 8'd1;

  // initialization table, two states a clock
  reg        init_reading;
  reg [5:0]  init_beat;
  reg [1:0]  init_pair;
  reg [13:0] init_base;
  reg [7:0]  init_offset;
  reg        init_returned;
  reg [5:0]  init_return_beat;
  reg [1:0]  init_return_pair;
  reg        init_done;

  wire [13:0] init_read_address = init_base + {6'd0, init_offset};
  wire [6:0]  init_data_a;
  wire [6:0]  init_data_b;

  ram_true_dual_port #(
      .WIDTH(7),
      .ADDRESS_WIDTH(14)
  ) init_table (
      .clock_a(clock),
      .enable_a(init_write || init_reading),
      .write_enable_a(init_write),
      .address_a(init_write ? init_address : init_read_address),
      .write_data_a(init_data),
      .read_data_a(init_data_a),
      .clock_b(clock),
      .enable_b(init_reading),
      .write_enable_b(1'b0),
      .address_b(init_read_address + 14'd1),
      .write_data_b(7'd0),
      .read_data_b(init_data_b)
  );

  wire [5:0] init_pair_mask = 6'b000011 << {init_return_pair, 1'b0};
  wire [41:0] init_beat_data = {3{init_data_b, init_data_a}};

  // snapshot of the working contexts
  reg        snap_reading;
  reg [5:0]  snap_beat;
  reg        snap_pending;
  reg [5:0]  snap_pending_beat;
  reg        snap_returned;
  reg [5:0]  snap_return_beat;

  // Owner store of the six fields of a beat, 3 bits each (4 where dense
  // 6 beat + field is past the last context), and the bank row of the beat
  // in the luma map, luma level, chroma map and chroma level stores, 4 bits
  // each, as {rows, owners}.
  function [33:0] beat_plan;
    input [5:0] beat;
    begin
      case (beat)
        6'd0: beat_plan = {16'ha010, 18'h12000};
        6'd1: beat_plan = {16'hb121, 18'h12492};
        6'd2: beat_plan = {16'hc232, 18'h00000};
        6'd3: beat_plan = {16'hd343, 18'h00000};
        6'd4: beat_plan = {16'he453, 18'h12492};
        6'd5: beat_plan = {16'hf564, 18'h00012};
        6'd6: beat_plan = {16'h0075, 18'h00000};
        6'd7: beat_plan = {16'h1186, 18'h00000};
        6'd8: beat_plan = {16'h2297, 18'h00000};
        6'd9: beat_plan = {16'h33a8, 18'h00000};
        6'd10: beat_plan = {16'h44b9, 18'h00000};
        6'd11: beat_plan = {16'h55ca, 18'h00000};
        6'd12: beat_plan = {16'h66db, 18'h12000};
        6'd13: beat_plan = {16'h77e8, 18'h12492};
        6'd14: beat_plan = {16'h88f9, 18'h12492};
        6'd15: beat_plan = {16'h990a, 18'h09292};
        6'd16: beat_plan = {16'haa1b, 18'h09249};
        6'd17: beat_plan = {16'hbb2c, 18'h09249};
        6'd18: beat_plan = {16'hcc3d, 18'h09249};
        6'd19: beat_plan = {16'hdd4e, 18'h09249};
        6'd20: beat_plan = {16'hee5f, 18'h09249};
        6'd21: beat_plan = {16'hff60, 18'h09249};
        6'd22: beat_plan = {16'h0071, 18'h19249};
        6'd23: beat_plan = {16'h1162, 18'h1b6db};
        6'd24: beat_plan = {16'h2273, 18'h1b6db};
        6'd25: beat_plan = {16'h3384, 18'h096db};
        6'd26: beat_plan = {16'h0495, 18'h09249};
        6'd27: beat_plan = {16'h15a6, 18'h09249};
        6'd28: beat_plan = {16'h26b7, 18'h09249};
        6'd29: beat_plan = {16'h37c8, 18'h09249};
        6'd30: beat_plan = {16'h4889, 18'h1b249};
        6'd31: beat_plan = {16'h598a, 18'h1b6db};
        6'd32: beat_plan = {16'h6a9b, 18'h1b6db};
        6'd33: beat_plan = {16'h7bac, 18'h036db};
        6'd34: beat_plan = {16'h8cbd, 18'h00000};
        6'd35: beat_plan = {16'h9dce, 18'h00000};
        6'd36: beat_plan = {16'haedf, 18'h09240};
        6'd37: beat_plan = {16'hbfe0, 18'h09249};
        6'd38: beat_plan = {16'hc0f1, 18'h09249};
        6'd39: beat_plan = {16'hd102, 18'h24849};
        default: beat_plan = {16'h0000, 18'h24924};
      endcase
    end
  endfunction

  wire [5:0]  table_beat = snap_reading ? snap_beat : init_return_beat;
  wire [33:0] plan = beat_plan(table_beat);
  wire [17:0] owners = plan[17:0];
  wire [15:0] rows = plan[33:18];

  // field masks per store, restricted to the pair being written
  wire [23:0] store_masks;

  genvar store, field_index;
  generate
    for (store = 0; store < 4; store = store + 1) begin : masks
      for (field_index = 0; field_index < 6; field_index = field_index + 1) begin : fields
        assign store_masks[6*store + field_index] = owners[3*field_index +: 3] == store &&
                                                    (snap_reading || init_pair_mask[field_index]);
      end
    end
  endgenerate

  // neighbor terms
  reg        terms_read;
  reg        terms_ready;
  reg [23:0] left_half;
  reg [47:0] terms;
  wire [23:0] top_half;

  wire left_available = column != 8'd0 && address > slice_start;
  wire top_available = {1'b0, address} >= {1'b0, slice_start} + {5'd0, width};

  // engines
  wire        luma_done;
  wire        chroma_done;
  // bit 17 exists for the 4:2:2 chroma engine only
  /* verilator lint_off UNUSEDSIGNAL */
  wire [17:0] luma_mask;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [17:0] chroma_mask;
  wire [41:0] luma_beat_data;
  wire [41:0] chroma_beat_data;
  wire        luma_issue;
  wire        chroma_issue;
  wire        engines_done = luma_done && chroma_done;
  wire        engines_release = state == FLAGS || (engines_dropped && engines_done);

  // stored flags of the committed macroblock
  reg [29:0] flags;
  reg [7:0]  flags_serial;
  reg [11:0] flags_address;
  reg [15:0] flags_frame;
  reg [7:0]  flags_choice;
  reg [63:0] flags_modes;

  wire [1:0]  luma_type = engine_modes[81:80];
  wire [15:0] ac_mask = luma_mask[16:1];
  wire [3:0]  quadrants_4x4 = {|luma_mask[15:12], |luma_mask[11:8], |luma_mask[7:4], |luma_mask[3:0]};
  wire [3:0]  quadrants = luma_type == 2'd0 ? quadrants_4x4 : luma_type == 2'd1 ? luma_mask[3:0] :
                          {4{|ac_mask}};
  wire [15:0] edge_mask = luma_type == 2'd0 ? luma_mask[15:0] : ac_mask;
  wire [3:0]  luma_right = luma_type == 2'd1 ? {quadrants[3], quadrants[3], quadrants[1], quadrants[1]} :
                           {edge_mask[15], edge_mask[13], edge_mask[7], edge_mask[5]};
  wire [3:0]  luma_bottom = luma_type == 2'd1 ? {quadrants[3], quadrants[3], quadrants[2], quadrants[2]} :
                            {edge_mask[15], edge_mask[14], edge_mask[11], edge_mask[10]};
  wire        luma_dc = luma_type == 2'd2 && luma_mask[0];
  wire [1:0]  chroma_dc = chroma_mask[1:0];

  // chroma ac blocks of each component, raster in a grid two wide and two or four tall
  wire [7:0]  cb_ac = chroma_422 ? chroma_mask[9:2] : {4'd0, chroma_mask[5:2]};
  wire [7:0]  cr_ac = chroma_422 ? chroma_mask[17:10] : {4'd0, chroma_mask[9:6]};
  wire [3:0]  cb_right = {cb_ac[7], cb_ac[5], cb_ac[3], cb_ac[1]};
  wire [3:0]  cr_right = {cr_ac[7], cr_ac[5], cr_ac[3], cr_ac[1]};
  wire [1:0]  cb_bottom = chroma_422 ? cb_ac[7:6] : cb_ac[3:2];
  wire [1:0]  cr_bottom = chroma_422 ? cr_ac[7:6] : cr_ac[3:2];
  wire [1:0]  pattern_chroma = |{cb_ac, cr_ac} ? 2'd2 : |chroma_dc ? 2'd1 : 2'd0;
  wire [29:0] stored_flags = {pattern_chroma, quadrants, 1'b0, chroma_dc[1], chroma_dc[0], luma_dc,
                              cr_bottom, cb_bottom, cr_right, cb_right, luma_bottom, luma_right};

  function [23:0] half;
    input [29:0] packed_flags;
    input        bottom;
    begin
      half = {2'b00, packed_flags[29:24],
              bottom ? {2'b00, packed_flags[19:18], 2'b00, packed_flags[17:16]} : packed_flags[15:8],
              packed_flags[22:20], bottom ? packed_flags[7:4] : packed_flags[3:0], 1'b1};
    end
  endfunction

  // line store of top flags, one entry per column
  localparam LINE_BITS = WIDTH_MBS > 1 ? $clog2(WIDTH_MBS) : 1;

  reg        line_write;

  ram_simple_dual_port #(
      .WIDTH(24),
      .ADDRESS_WIDTH(LINE_BITS)
  ) line_store (
      .clock(clock),
      .write_enable(line_write),
      .write_address(column[LINE_BITS-1:0]),
      .write_data(half(flags, 1'b1)),
      .read_enable(terms_read),
      .read_address(column[LINE_BITS-1:0]),
      .read_data(top_half)
  );

  // generation store, four slots of 41 beats
  wire        store_write = snap_returned || terms_ready;
  wire [7:0]  store_write_address = snap_returned ? {snap_target, snap_return_beat} :
                                                    {generation_slot, NEIGHBOR_BEAT};
  wire [41:0] snap_states = luma_beat_data | chroma_beat_data;
  wire [47:0] snap_word = {1'b0, snap_states[41:35], 1'b0, snap_states[34:28], 1'b0, snap_states[27:21],
                           1'b0, snap_states[20:14], 1'b0, snap_states[13:7], 1'b0, snap_states[6:0]};
  wire [47:0] store_write_data = snap_returned ? snap_word :
                                 {top_available ? top_half : 24'd0, left_available ? left_half : 24'd0};

  wire        broadcast_read;
  wire [7:0]  broadcast_address;
  wire        digest_read;
  wire [7:0]  digest_address;
  wire [47:0] store_read_data;

  ram_simple_dual_port #(
      .WIDTH(48),
      .ADDRESS_WIDTH(8)
  ) generation_store (
      .clock(clock),
      .write_enable(store_write),
      .write_address(store_write_address),
      .write_data(store_write_data),
      .read_enable(broadcast_read || digest_read),
      .read_address(broadcast_read ? broadcast_address : digest_address),
      .read_data(store_read_data)
  );

  // broadcast
  wire       broadcast_full;
  wire       broadcast_release;
  wire [1:0] broadcast_release_slot;
  wire       broadcast_active;
  reg        broadcast_push;

  // The cancel holds while a drop is pending, because a request that TERMS
  // registers in the clock of the restart reaches the queue a clock later, and
  // a digest that a snapshot ending in that clock starts begins a clock later.
  wire       drop_cancel = commit_restart_valid || drop_pending;
  wire [7:0] drop_cancel_serial = commit_restart_valid ? commit_restart_serial : drop_serial;

  commit_broadcast #(
      .LANES(LANES)
  ) broadcast (
      .clock(clock),
      .reset_n(reset_n),
      .request_push(broadcast_push),
      .request_slot(generation_slot),
      .request_serial(serial),
      .request_full(broadcast_full),
      .cancel(drop_cancel),
      .cancel_serial(drop_cancel_serial),
      .release_valid(broadcast_release),
      .release_slot(broadcast_release_slot),
      .read_enable(broadcast_read),
      .read_address(broadcast_address),
      .read_data(store_read_data),
      .generation_free(generation_free),
      .generation_free_serial(generation_free_serial),
      .generation_ready(generation_ready),
      .generation_serial(generation_serial),
      .broadcast_valid(broadcast_valid),
      .broadcast_generation(broadcast_generation),
      .broadcast_beat(broadcast_beat),
      .broadcast_data(broadcast_data),
      .active(broadcast_active)
  );

  // digest
  reg  digest_start;
  wire digest_busy;

  commit_digest digest (
      .clock(clock),
      .reset_n(reset_n),
      .start(digest_start),
      .start_slot(snapshot_slot),
      .start_serial(flags_serial),
      .start_address(flags_address),
      .start_frame(flags_frame),
      .start_choice(flags_choice),
      .start_modes(flags_modes),
      .start_flags(flags),
      .busy(digest_busy),
      .cancel(drop_cancel),
      .cancel_serial(drop_cancel_serial),
      .read_enable(digest_read),
      .read_address(digest_address),
      .read_grant(digest_read && !broadcast_read),
      .read_data(store_read_data),
      .digest_valid(digest_valid),
      .digest_data(digest_data),
      .digest_last(digest_last)
  );

  // manager
  wire slice_ok = slice_pending && slice_head_live && !divide_active;
  wire slice_needs_slot = head_first;
  assign slice_take = state == SLICE && slice_ok && !engines_dropped && !(slice_needs_slot && !any_slot_free);
  wire snap_start = state == SNAP && !snap_reading && !snap_pending && !snap_returned &&
                    (snap_init || (any_slot_free && !digest_busy && !digest_start));

  always @(posedge clock) begin
    if (!reset_n) begin
      state <= SLICE;
      serial <= 8'd0;
      resync <= 1'b1;
      have_previous <= 1'b0;
      last_tentative <= 1'b0;
      slot_broadcast <= 4'd0;
      slot_digest <= 4'd0;
      commit_next_valid <= 1'b0;
      engines_busy <= 1'b0;
      engines_dropped <= 1'b0;
      drop_pending <= 1'b0;
      divide_active <= 1'b0;
      init_reading <= 1'b0;
      init_done <= 1'b0;
      snap_reading <= 1'b0;
      snap_init <= 1'b0;
      terms_read <= 1'b0;
      terms_ready <= 1'b0;
      broadcast_push <= 1'b0;
      line_write <= 1'b0;
      digest_start <= 1'b0;
      commit_done <= 1'b0;
    end else begin
      broadcast_push <= 1'b0;
      line_write <= 1'b0;
      digest_start <= 1'b0;
      commit_done <= 1'b0;
      terms_read <= 1'b0;
      terms_ready <= 1'b0;

      if (commit_restart_valid)
        drop_pending <= 1'b1;

      // requests
      if (commit_accept) begin
        engines_busy <= 1'b1;
        commit_next <= commit_next + 8'd1;
      end
      if (engines_release) begin
        engines_busy <= 1'b0;
        engines_dropped <= 1'b0;
      end else if (engines_drop) begin
        engines_dropped <= 1'b1;
      end

      // slot bookkeeping
      if (broadcast_release)
        slot_broadcast[broadcast_release_slot] <= 1'b0;
      if (digest_start)
        slot_digest[snapshot_slot] <= 1'b1;
      else if (!digest_busy)
        slot_digest <= 4'd0;

      // column
      if (divide_active) begin
        column <= divide_rest[7:0];
        divide_bits <= {divide_bits[10:0], 1'b0};
        divide_count <= divide_count - 4'd1;
        if (divide_count == 4'd1)
          divide_active <= 1'b0;
      end

      case (state)
        SLICE: begin
          if (serial_dropped && !commit_restart_valid) begin
            resync <= 1'b1;
            drop_pending <= 1'b0;
            commit_next_valid <= 1'b0;
          end else if (slice_take) begin
            serial <= head_serial;
            first <= head_first;
            qp <= head_qp;
            address <= head_address;
            divide_bits <= head_address;
            if (resync) begin
              commit_next <= head_serial;
              commit_next_valid <= 1'b1;
              resync <= 1'b0;
            end
            if (head_first) begin
              divide_active <= 1'b1;
              divide_count <= 4'd12;
              column <= 8'd0;
              slice_start <= head_address;
              generation_slot <= free_slot;
              slot_broadcast[free_slot] <= 1'b1;
              last_tentative <= 1'b0;
              if (last_tentative)
                slot_broadcast[last_slot] <= 1'b0;
              init_base <= {head_qp, 8'd0} - {4'd0, head_qp, 4'd0} - {7'd0, head_qp, 1'b0} -
                           {8'd0, head_qp};
              init_reading <= 1'b1;
              init_beat <= 6'd0;
              init_pair <= 2'd0;
              init_offset <= 8'd0;
              init_done <= 1'b0;
              state <= INIT;
            end else begin
              column <= next_column;
              generation_slot <= last_slot;
              last_tentative <= 1'b0;
              state <= TERMS;
            end
          end
        end

        INIT: begin
          if (init_reading) begin
            init_offset <= init_offset + 8'd2;
            if (init_pair == 2'd2) begin
              init_pair <= 2'd0;
              init_beat <= init_beat + 6'd1;
              if (init_beat == LAST_BEAT)
                init_reading <= 1'b0;
            end else begin
              init_pair <= init_pair + 2'd1;
            end
          end
          if (init_returned && init_return_pair == 2'd2 && init_return_beat == LAST_BEAT)
            init_done <= 1'b1;
          if (abandon) begin
            init_reading <= 1'b0;
            slot_broadcast[generation_slot] <= 1'b0;
            state <= SLICE;
          end else if (init_done) begin
            snap_init <= 1'b1;
            state <= SNAP;
          end
        end

        TERMS: begin
          if (abandon) begin
            slot_broadcast[generation_slot] <= 1'b0;
            state <= SLICE;
          end else if (terms_ready) begin
            broadcast_push <= 1'b1;
            state <= RUN;
          end else if (terms_read) begin
            terms_ready <= 1'b1;
          end else if (!divide_active && !broadcast_full) begin
            terms_read <= 1'b1;
          end
        end

        RUN: begin
          // the broadcast request owns the slot now and releases it itself
          if (abandon)
            state <= SLICE;
          else if (engines_on_serial && engines_done)
            state <= FLAGS;
        end

        FLAGS: begin
          state <= SNAP;
        end

        default: begin
          if (snap_start) begin
            snap_target <= snap_init ? generation_slot : free_slot;
            snap_reading <= 1'b1;
            snap_beat <= 6'd0;
            line_write <= !snap_init;
          end
          if (snap_reading) begin
            snap_beat <= snap_beat + 6'd1;
            if (snap_beat == LAST_BEAT)
              snap_reading <= 1'b0;
          end
          if (abandon) begin
            snap_reading <= 1'b0;
            snap_init <= 1'b0;
            if (snap_init)
              slot_broadcast[generation_slot] <= 1'b0;
            state <= SLICE;
          end else if (snap_returned && snap_return_beat == LAST_BEAT) begin
            if (snap_init) begin
              snap_init <= 1'b0;
              state <= TERMS;
            end else begin
              slot_broadcast[snap_target] <= 1'b1;
              last_tentative <= 1'b1;
              snapshot_slot <= snap_target;
              digest_start <= 1'b1;
              commit_done <= 1'b1;
              commit_done_serial <= serial;
              last_slot <= snap_target;
              have_previous <= 1'b1;
              serial <= serial + 8'd1;
              state <= SLICE;
            end
          end
        end
      endcase
    end
  end

  always @(posedge clock) begin
    if (!reset_n) begin
      init_returned <= 1'b0;
      snap_pending <= 1'b0;
      snap_returned <= 1'b0;
    end else begin
      init_returned <= init_reading;
      snap_pending <= snap_reading;
      snap_returned <= snap_pending;
    end
    init_return_beat <= init_beat;
    init_return_pair <= init_pair;
    snap_pending_beat <= snap_beat;
    snap_return_beat <= snap_pending_beat;
  end

  // manager data, qualified by the state and by drop_pending
  always @(posedge clock) begin
    if (commit_restart_valid)
      drop_serial <= commit_restart_serial;
    if (state == TERMS && terms_ready)
      terms <= store_write_data;
    if (state == FLAGS) begin
      flags <= stored_flags;
      flags_serial <= serial;
      flags_address <= address;
      flags_frame <= engine_frame;
      flags_choice <= engine_modes[87:80];
      flags_modes <= engine_modes[79:16];
      left_half <= half(stored_flags, 1'b0);
    end
  end

  always @(posedge clock) begin
    if (commit_accept) begin
      engine_serial <= commit_serial;
      engine_address <= commit_address;
      engine_frame <= commit_frame;
      engine_modes <= commit_modes;
      engine_first <= commit_first_in_slice;
      engine_qp <= commit_slice_qp;
    end
  end

  // The beat controls reach the context stores from flip-flops, a clock after
  // the beat counters, so that the beat table stays off the path from the
  // working contexts to the transition tables. A snapshot beat therefore
  // returns two clocks after it is read.
  reg        beat_read;
  reg        beat_write;
  reg [15:0] beat_rows;
  reg [23:0] beat_masks;
  reg [41:0] beat_write_data;

  always @(posedge clock) begin
    if (!reset_n) begin
      beat_read <= 1'b0;
      beat_write <= 1'b0;
    end else begin
      beat_read <= snap_reading;
      beat_write <= init_returned;
    end
    beat_rows <= rows;
    beat_masks <= store_masks;
    beat_write_data <= init_beat_data;
  end

  // A dropped commit codes into whatever the working contexts hold, but never
  // beside a beat of the initialization or of a kept snapshot, which share the
  // store ports.
  wire dropped_ready = state != INIT && state != SNAP && !init_returned && !beat_write && !beat_read;

  // the working contexts hold G(serial) from the end of its initialization,
  // or of the previous snapshot, until the commit of serial ends
  wire context_ready = engines_dropped ? dropped_ready : engines_on_serial && (state == TERMS || state == RUN);
  wire neighbors_valid = engines_dropped ? dropped_ready : engines_on_serial && state == RUN;

  // chosen block reads, one port for both engines, data returns in order
  wire        luma_request;
  wire [10:0] luma_row;
  wire        chroma_request;
  wire [10:0] chroma_row;
  reg         read_locked;
  reg         read_owner;
  reg         read_last;
  reg [3:0]   read_tags;
  reg [2:0]   read_outstanding;

  wire read_choice = read_locked ? read_owner :
                     luma_request && chroma_request ? !read_last : chroma_request;
  wire read_grant = commit_read_valid && commit_read_ready;

  assign commit_read_valid = read_locked || luma_request || chroma_request;
  assign commit_read_row = read_choice ? chroma_row : luma_row;

  wire returning_chroma = read_tags[0];

  always @(posedge clock) begin
    if (!reset_n) begin
      read_locked <= 1'b0;
      read_last <= 1'b0;
      read_outstanding <= 3'd0;
    end else begin
      if (read_grant) begin
        read_locked <= 1'b0;
        read_last <= read_choice;
      end else if (commit_read_valid) begin
        read_locked <= 1'b1;
        read_owner <= read_choice;
      end
      read_outstanding <= read_outstanding + {2'b00, read_grant} -
                          {2'b00, commit_read_data_valid};
    end
  end

  // tag of each read in flight, oldest in bit 0
  wire [3:0] tags_shifted = commit_read_data_valid ? {1'b0, read_tags[3:1]} : read_tags;
  wire [2:0] tag_position = read_outstanding - {2'b00, commit_read_data_valid};

  always @(posedge clock) begin
    if (!reset_n)
      read_tags <= 4'd0;
    else if (read_grant)
      read_tags <= tags_shifted | ({3'd0, read_choice} << tag_position);
    else
      read_tags <= tags_shifted;
  end

  commit_engine #(
      .CHROMA(0),
      .LEVEL_ADDRESS_BITS(7)
  ) luma (
      .clock(clock),
      .reset_n(reset_n),
      .chroma_422(1'b0),
      .start(commit_accept),
      .start_type(value_zero[1:0]),
      .start_slot(commit_slot),
      .start_modes(luma_modes),
      .start_mode(value_zero[7:4]),
      .start_pattern(1'b1),
      .busy(),
      .done(luma_done),
      .release_results(engines_release),
      .mask(luma_mask),
      .context_ready(context_ready),
      .neighbors_valid(neighbors_valid),
      .neighbors(terms),
      .read_request(luma_request),
      .read_row(luma_row),
      .read_grant(read_grant && !read_choice),
      .row_valid(commit_read_data_valid && !returning_chroma),
      .row_data(commit_read_data),
      .table_write(table_load),
      .table_address(table_load_address),
      .table_data(table_load_data),
      .beat_read(beat_read),
      .beat_write(beat_write),
      .beat_rows(beat_rows[7:0]),
      .beat_masks(beat_masks[11:0]),
      .beat_write_data(beat_write_data),
      .beat_read_data(luma_beat_data),
      .context_issue(luma_issue)
  );

  commit_engine #(
      .CHROMA(1),
      .LEVEL_ADDRESS_BITS(5)
  ) chroma (
      .clock(clock),
      .reset_n(reset_n),
      .chroma_422(chroma_422),
      .start(commit_accept),
      .start_type(2'd3),
      .start_slot(commit_slot),
      .start_modes(64'd0),
      .start_mode({2'b00, value_zero[3:2]}),
      .start_pattern(value_zero[1:0] != 2'd2),
      .busy(),
      .done(chroma_done),
      .release_results(engines_release),
      .mask(chroma_mask),
      .context_ready(context_ready),
      .neighbors_valid(neighbors_valid),
      .neighbors(terms),
      .read_request(chroma_request),
      .read_row(chroma_row),
      .read_grant(read_grant && read_choice),
      .row_valid(commit_read_data_valid && returning_chroma),
      .row_data(commit_read_data),
      .table_write(table_load),
      .table_address(table_load_address),
      .table_data(table_load_data),
      .beat_read(beat_read),
      .beat_write(beat_write),
      .beat_rows(beat_rows[15:8]),
      .beat_masks(beat_masks[23:12]),
      .beat_write_data(beat_write_data),
      .beat_read_data(chroma_beat_data),
      .context_issue(chroma_issue)
  );

  assign busy = engines_busy || state != SLICE || slice_pending || broadcast_active || digest_busy;

`ifdef ASSERTIONS
  // independent record of the generation held by the working contexts
  reg       held_valid;
  reg [7:0] held_serial;

  always @(posedge clock) begin
    if (!reset_n) begin
      held_valid <= 1'b0;
    end else begin
      if ((state == SLICE && slice_take && !head_first && have_previous) ||
          (state == INIT && init_done))
        held_valid <= 1'b1;
      if (state == SLICE && slice_take)
        held_serial <= head_serial;
      if (state == FLAGS || (state == SLICE && slice_take && head_first))
        held_valid <= 1'b0;

      if ((luma_issue || chroma_issue) && !engines_dropped && !(held_valid && held_serial == engine_serial)) begin
        $display("%m: commit of serial %0d codes without its start state", engine_serial);
        $stop;
      end
      if (state == SLICE && slice_take && !resync && head_serial != serial) begin
        $display("%m: slice of serial %0d arrives while %0d is expected", head_serial, serial);
        $stop;
      end
      if (state == SLICE && slice_take && !head_first && head_address != address + 12'd1) begin
        $display("%m: serial %0d at %0d does not follow address %0d", head_serial, head_address, address);
        $stop;
      end
      if (state == SLICE && slice_take && !head_first && !have_previous) begin
        $display("%m: serial %0d continues a slice that never started", head_serial);
        $stop;
      end
      if (state == RUN && engines_on_serial && (engine_address != address ||
          engine_first != first || engine_qp != qp)) begin
        $display("%m: commit request of serial %0d disagrees with its slice", serial);
        $stop;
      end
      if (commit_valid && !engines_busy && commit_next_valid && commit_serial != commit_next &&
          !drop_pending && !resync) begin
        $display("%m: commit request for serial %0d while %0d is next", commit_serial, commit_next);
        $stop;
      end
      if (slice_valid && !slice_ready) begin
        $display("%m: slice of serial %0d offered while the queue is full", slice_serial);
        $stop;
      end
      if (init_write && init_reading) begin
        $display("%m: initialization table written during a slice start");
        $stop;
      end
    end
  end

  // chosen chroma rows, from the chroma mode and the format
  reg [1:0] check_slot;
  reg [4:0] chroma_granted;
  reg       format_previous;

  wire [1:0] chroma_mode = engine_modes[83:82];
  wire [8:0] chroma_first_row = chroma_422 ? 9'd352 + {3'd0, chroma_mode, 4'd0} :
                                             9'd352 + {4'd0, chroma_mode, 3'd0};
  wire [4:0] chroma_rows = chroma_422 ? 5'd16 : 5'd8;

  always @(posedge clock) begin
    format_previous <= chroma_422;
    if (commit_accept) begin
      check_slot <= commit_slot;
      chroma_granted <= 5'd0;
    end else if (read_grant && read_choice) begin
      chroma_granted <= chroma_granted + 5'd1;
    end

    if (reset_n) begin
      if (read_grant && read_choice && (chroma_granted == chroma_rows ||
          commit_read_row != {check_slot, chroma_first_row + {4'd0, chroma_granted}})) begin
        $display("%m: chroma row %0d read as row %0d of %0d", commit_read_row, chroma_granted,
                 chroma_rows);
        $stop;
      end
      if (state == FLAGS && chroma_granted != chroma_rows) begin
        $display("%m: commit of serial %0d read %0d chroma rows of %0d", serial, chroma_granted,
                 chroma_rows);
        $stop;
      end
      if (engines_busy && chroma_422 != format_previous) begin
        $display("%m: chroma format changed during the commit of serial %0d", engine_serial);
        $stop;
      end
    end
  end
`endif

endmodule
