`timescale 1ps / 1ps

module result_packer #(
    parameter LANES = 16
) (
    input                 clock,
    input                 reset_n,
    input                 chroma_422,

    input  [LANES-1:0]    cost_valid,
    output [LANES-1:0]    cost_ready,
    input  [LANES*5-1:0]  cost_block,
    input  [LANES*16-1:0] cost_value,
    input  [LANES-1:0]    cost_saturated,
    input  [LANES*10-1:0] cost_tag,
    input  [LANES-1:0]    cost_last,

    input                 dispatch_valid,
    input  [3:0]          dispatch_lane,
    input  [1:0]          dispatch_slot,
    input  [4:0]          dispatch_candidate,

    input                 open_valid,
    input  [1:0]          open_slot,
    input  [7:0]          open_serial,
    input  [11:0]         open_address,

    input                 drop_valid,
    input  [1:0]          drop_slot,

    // a restart drops every serial from restart_serial on
    input                 restart_valid,
    input  [7:0]          restart_serial,

    output reg            release_valid,
    output reg [1:0]      release_slot,

    input  [1:0]          link_epoch,
    input                 link_restart_active,
    output [1:0]          epoch,
    output                restart_confirmed,
    output reg            restart_notice,

    input                 fifo_flush,
    input  [9:0]          fifo_level,
    output reg            fifo_write,
    output reg [50:0]     fifo_data,

    output reg            trace_valid,
    output reg [47:0]     trace_data,
    output reg            trace_last,

    output                busy,
    output reg            result_completed,
    output reg            result_discarded
);

  // record sizes, header and payload in the result fifo
  wire [9:0] fifo_limit = chroma_422 ? 10'd404 : 10'd415;
  wire [8:0] last_cost = chroma_422 ? 9'd319 : 9'd287;

  // value number of block 0 of a candidate
  function [8:0] candidate_offset;
    input [4:0] candidate;
    input       format_422;
    begin
      case (candidate)
        5'd0:    candidate_offset = 9'd0;
        5'd1:    candidate_offset = 9'd16;
        5'd2:    candidate_offset = 9'd32;
        5'd3:    candidate_offset = 9'd48;
        5'd4:    candidate_offset = 9'd64;
        5'd5:    candidate_offset = 9'd80;
        5'd6:    candidate_offset = 9'd96;
        5'd7:    candidate_offset = 9'd112;
        5'd8:    candidate_offset = 9'd128;
        5'd9:    candidate_offset = 9'd144;
        5'd10:   candidate_offset = 9'd148;
        5'd11:   candidate_offset = 9'd152;
        5'd12:   candidate_offset = 9'd156;
        5'd13:   candidate_offset = 9'd160;
        5'd14:   candidate_offset = 9'd164;
        5'd15:   candidate_offset = 9'd168;
        5'd16:   candidate_offset = 9'd172;
        5'd17:   candidate_offset = 9'd176;
        5'd18:   candidate_offset = 9'd180;
        5'd19:   candidate_offset = 9'd197;
        5'd20:   candidate_offset = 9'd214;
        5'd21:   candidate_offset = 9'd231;
        5'd22:   candidate_offset = 9'd248;
        5'd23:   candidate_offset = format_422 ? 9'd266 : 9'd258;
        5'd24:   candidate_offset = format_422 ? 9'd284 : 9'd268;
        default: candidate_offset = format_422 ? 9'd302 : 9'd278;
      endcase
    end
  endfunction

  // link state from the tx domain
  // Epoch and restart level change together and rarely, so a value is taken
  // only after two equal samples, which hides a crossing caught mid-change.
  wire [2:0] link_synchronized;
  reg  [2:0] link_previous, link_accepted;
  reg        flush_previous;
  wire       flush_seen;

  // the flush is asserted asynchronously, so decisions use a synchronized copy
  synchronizer #(
      .RESET_VALUE(1'b1)
  ) flush_crossing (
      .clock(clock),
      .reset_n(reset_n),
      .data_in(fifo_flush),
      .data_out(flush_seen)
  );

  synchronizer #(
      .WIDTH(3),
      .RESET_VALUE(3'b100)
  ) link_crossing (
      .clock(clock),
      .reset_n(reset_n),
      .data_in({link_restart_active, link_epoch}),
      .data_out(link_synchronized)
  );

  // A restart that the partner confirms at once can be over before two equal
  // samples are seen here, so a new epoch alone counts as a restart.
  wire link_change = link_synchronized == link_previous && link_synchronized != link_accepted;
  wire link_restarted = link_change && (link_synchronized[1:0] != link_accepted[1:0] ||
                                        link_synchronized[2] && !link_accepted[2]);
  wire notice = link_restarted || (flush_seen && !flush_previous);

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      link_previous <= 3'b100;
      link_accepted <= 3'b100;
      flush_previous <= 1'b1;
      restart_notice <= 1'b0;
    end else begin
      link_previous <= link_synchronized;
      if (link_change)
        link_accepted <= link_synchronized;
      flush_previous <= flush_seen;
      restart_notice <= notice;
    end
  end

  assign epoch = link_accepted[1:0];
  assign restart_confirmed = !link_accepted[2];

  // lane cost stage
  // Every lane output is registered here before the arbitration, so no lane
  // logic reaches the block selection. A lane is ready while its stage is
  // empty, which allows one cost per lane every two clocks. The data
  // registers follow the lane while the stage is empty, so only the stage's
  // own valid bit enables them.
  reg  [LANES-1:0]    stage_valid, stage_saturated, stage_last;
  reg  [LANES*5-1:0]  stage_block;
  reg  [LANES*16-1:0] stage_value;
  reg  [LANES*10-1:0] stage_tag;
  reg  [LANES*7-1:0]  stage_head;
  reg                 accepting;
  wire [LANES-1:0]    grant;
  wire [LANES*7-1:0]  head_bus;
  integer             stage_lane;

  // no cost is taken in reset or in the first clock after it
  assign cost_ready = accepting ? ~stage_valid : {LANES{1'b0}};

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      accepting <= 1'b0;
      stage_valid <= {LANES{1'b0}};
    end else begin
      accepting <= 1'b1;
      stage_valid <= stage_valid & ~grant | cost_valid & cost_ready;
    end
  end

  always @(posedge clock) begin
    for (stage_lane = 0; stage_lane < LANES; stage_lane = stage_lane + 1)
      if (!stage_valid[stage_lane]) begin
        stage_block[stage_lane*5 +: 5] <= cost_block[stage_lane*5 +: 5];
        stage_value[stage_lane*16 +: 16] <= cost_value[stage_lane*16 +: 16];
        stage_saturated[stage_lane] <= cost_saturated[stage_lane];
        stage_tag[stage_lane*10 +: 10] <= cost_tag[stage_lane*10 +: 10];
        stage_last[stage_lane] <= cost_last[stage_lane];
        stage_head[stage_lane*7 +: 7] <= head_bus[stage_lane*7 +: 7];
      end
  end

  // costs held back from a slot whose previous record is not yet read out
  // The hold is registered for the cost that the stage holds in the next
  // clock, to keep the slot lookup out of the arbitration. It lags the slot
  // by a clock, which is safe because a slot is held from its release, long
  // before the next macroblock in it can produce a cost.
  reg  [3:0]       slot_held;
  reg  [LANES-1:0] lane_held;
  integer          held_lane;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      lane_held <= {LANES{1'b0}};
    else
      for (held_lane = 0; held_lane < LANES; held_lane = held_lane + 1)
        lane_held[held_lane] <= slot_held[stage_valid[held_lane] ? stage_tag[held_lane*10+8 +: 2] :
                                                                   cost_tag[held_lane*10+8 +: 2]];
  end

  // lane arbitration, round robin
  reg  [LANES-1:0] priority_mask;
  wire [LANES-1:0] request = stage_valid & ~lane_held;
  wire [LANES-1:0] masked_request = request & priority_mask;
  wire [LANES-1:0] eligible = |masked_request ? masked_request : request;

  assign grant = eligible & (~eligible + 1'b1);

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      priority_mask <= {LANES{1'b1}};
    else if (|grant)
      priority_mask <= ~((grant << 1) - 1'b1);
  end

  // candidate queues, one per lane
  // A lane holds at most two candidates, so two entries cover it. A queue is
  // read as its lane's cost enters the stage, and the stage keeps the entry,
  // so a lane that frees a buffer may start a candidate at once. Each entry
  // keeps the candidate and the generation of its slot, which counts the
  // openings of the slot. A cost is live only while its slot is open in the
  // same generation, so the costs that a dropped candidate still produces
  // are taken and discarded.
  reg  [3:0]         slot_open;
  reg  [7:0]         slot_generation;

  // a slot opened in this clock already has its new generation
  wire [1:0] dispatch_generation = slot_generation[dispatch_slot*2 +: 2] +
                                   {1'b0, open_valid && open_slot == dispatch_slot};

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : queues
      reg [6:0] entry_zero, entry_one;
      reg       write_index, read_index;
      reg [1:0] count;

      wire push = dispatch_valid && dispatch_lane == lane;
      wire take = cost_valid[lane] && cost_ready[lane];
      wire pop = take && cost_last[lane];

      always @(posedge clock) begin
        if (push && !write_index)
          entry_zero <= {dispatch_candidate, dispatch_generation};
        if (push && write_index)
          entry_one <= {dispatch_candidate, dispatch_generation};
      end

      always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
          write_index <= 1'b0;
          read_index <= 1'b0;
          count <= 2'd0;
        end else begin
          if (push)
            write_index <= !write_index;
          if (pop)
            read_index <= !read_index;
          count <= count + {1'b0, push} - {1'b0, pop};
        end
      end

`ifdef ASSERTIONS
      always @(posedge clock) begin
        if (reset_n && push && count == 2'd2 && !pop)
          $display("ERROR: result_packer: candidate queue of lane %0d overflows", lane);
        if (reset_n && take && count == 2'd0)
          $display("ERROR: result_packer: cost from lane %0d without a dispatched candidate", lane);
      end
`endif

      assign head_bus[lane*7 +: 7] = read_index ? entry_one : entry_zero;
    end
  endgenerate

  // granted cost
  reg [4:0]  selected_block;
  reg [6:0]  selected_head;
  reg [15:0] selected_value;
  reg [1:0]  selected_slot;
  reg        selected_saturated, selected_last;
  integer    index;

  always @* begin
    selected_block = 5'd0;
    selected_head = 7'd0;
    selected_value = 16'd0;
    selected_slot = 2'd0;
    selected_saturated = 1'b0;
    selected_last = 1'b0;
    for (index = 0; index < LANES; index = index + 1) begin
      if (grant[index]) begin
        selected_block = selected_block | stage_block[index*5 +: 5];
        selected_head = selected_head | stage_head[index*7 +: 7];
        selected_value = selected_value | stage_value[index*16 +: 16];
        selected_slot = selected_slot | stage_tag[index*10+8 +: 2];
        selected_saturated = selected_saturated | stage_saturated[index];
        selected_last = selected_last | stage_last[index];
      end
    end
  end

  wire selected_live = slot_open[selected_slot] &&
                       slot_generation[selected_slot*2 +: 2] == selected_head[1:0];

  // cost pipeline: capture, address, write
  reg        capture_valid, capture_saturated, capture_last;
  reg [4:0]  capture_block, capture_candidate;
  reg [15:0] capture_value;
  reg [1:0]  capture_slot;

  reg        store_valid, store_saturated, store_last;
  reg [10:0] store_address;
  reg [15:0] store_value;
  reg [1:0]  store_slot;

  wire capture_killed = drop_valid && drop_slot == capture_slot;
  wire store_write = store_valid && !(drop_valid && drop_slot == store_slot);

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      capture_valid <= 1'b0;
      store_valid <= 1'b0;
    end else begin
      capture_valid <= |grant && selected_live && !(drop_valid && drop_slot == selected_slot);
      store_valid <= capture_valid && !capture_killed;
    end
  end

  always @(posedge clock) begin
    capture_block <= selected_block;
    capture_candidate <= selected_head[6:2];
    capture_value <= selected_value;
    capture_slot <= selected_slot;
    capture_saturated <= selected_saturated;
    capture_last <= selected_last;

    store_address <= {capture_slot, candidate_offset(capture_candidate, chroma_422) + {4'd0, capture_block}};
    store_value <= capture_value;
    store_slot <= capture_slot;
    store_saturated <= capture_saturated;
    store_last <= capture_last;
  end

  // result buffer, 512 rows per slot
  reg        reading;
  reg [1:0]  emit_slot;
  reg [8:0]  cost_index;
  wire [15:0] read_value;

  ram_simple_dual_port #(
      .WIDTH(16),
      .ADDRESS_WIDTH(11)
  ) result_buffer (
      .clock(clock),
      .write_enable(store_write),
      .write_address(store_address),
      .write_data(store_value),
      .read_enable(reading),
      .read_address({emit_slot, cost_index}),
      .read_data(read_value)
  );

  // macroblock order
  // Slots are opened in serial order and released in that order as soon as
  // their last cost is stored, which lets the dispatcher reuse a slot while
  // its record still waits for emission. The record keeps its header fields
  // and its rows of the result buffer until emission has read them, and the
  // costs of the next macroblock in that slot are held at the lanes until
  // then. A dropped slot leaves a dead entry, which is skipped.
  reg [1:0] order_slot [0:15];
  reg [1:0] order_generation [0:15];
  reg [15:0] order_dead;
  reg [4:0] order_read, order_release, order_write;

  wire [1:0] head_slot = order_slot[order_read[3:0]];
  wire       head_dead = order_dead[order_read[3:0]];
  wire       head_released = order_read != order_release;
  wire [1:0] release_head = order_slot[order_release[3:0]];
  wire       release_waiting = order_release != order_write;
  wire       release_dead = order_dead[order_release[3:0]];

  // slot state
  // Each candidate ends with exactly one last cost, so a count of finished
  // candidates tells when the macroblock is complete.
  reg [3:0]  slot_no_send, slot_saturated;
  reg [4:0]  slot_done [0:3];
  reg [7:0]  slot_serial [0:3];
  reg [11:0] slot_address [0:3];

  // released records waiting for emission, one per slot
  reg [3:0]  record_no_send, record_saturated;
  reg [7:0]  record_serial [0:3];
  reg [11:0] record_address [0:3];

  reg  emitting, emit_to_fifo, emit_no_send;
  reg  [1:0] emit_tag;
  reg  finishing;

  // serials dropped by a restart pulse
  // The dispatcher reports dropped slots one every two clocks after the
  // pulse, so the pulse itself kills every record of a dropped serial at
  // once. An entry of the slot's current opening has the slot's serial, and
  // an older entry is the record that waits for emission.
  wire [3:0]  slot_dropped, record_dropped;
  wire [15:0] entry_dropped;
  wire        open_dropped = !(open_serial - restart_serial > 8'd127);

  genvar dropped_slot, dropped_entry;
  generate
    for (dropped_slot = 0; dropped_slot < 4; dropped_slot = dropped_slot + 1) begin : slot_restart
      assign slot_dropped[dropped_slot] = !(slot_serial[dropped_slot] - restart_serial > 8'd127);
      assign record_dropped[dropped_slot] = !(record_serial[dropped_slot] - restart_serial > 8'd127);
    end

    for (dropped_entry = 0; dropped_entry < 16; dropped_entry = dropped_entry + 1) begin : entry_restart
      localparam [3:0] INDEX = dropped_entry;
      wire [1:0] entry_slot = order_slot[dropped_entry];
      assign entry_dropped[dropped_entry] =
          open_valid && order_write[3:0] == INDEX ? open_dropped :
          order_generation[dropped_entry] == slot_generation[entry_slot*2 +: 2] ? slot_dropped[entry_slot] :
                                                                                record_dropped[entry_slot];
    end
  endgenerate

  // the head entry is marked only at the end of the pulse clock
  wire head_restart = restart_valid && record_dropped[head_slot];

  wire release_drop = drop_valid && drop_slot == release_head;
  wire release_ready = release_waiting && !release_dead && slot_done[release_head] == 5'd26 &&
                       !release_drop;
  wire release_step = release_waiting && (release_dead || release_ready);

  wire send_ready = !flush_seen && fifo_level <= fifo_limit;
  wire start = !emitting && head_released && !head_dead && !head_restart &&
               (record_no_send[head_slot] || send_ready);
  wire pop_order = head_released && !emitting && (head_dead || start);

  integer entry, slot;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      order_dead <= 16'd0;
      order_read <= 5'd0;
      order_release <= 5'd0;
      order_write <= 5'd0;
    end else begin
      if (open_valid) begin
        order_dead[order_write[3:0]] <= 1'b0;
        order_write <= order_write + 5'd1;
      end
      // A drop names the latest opening of its slot. An entry written in this
      // clock is that opening, otherwise it is the entry of the slot's
      // current generation, and an older record of the slot stays.
      for (entry = 0; entry < 16; entry = entry + 1)
        if (drop_valid &&
            (open_valid && open_slot == drop_slot ? order_write[3:0] == entry[3:0] :
             order_slot[entry] == drop_slot &&
             order_generation[entry] == slot_generation[drop_slot*2 +: 2]))
          order_dead[entry] <= 1'b1;
      for (entry = 0; entry < 16; entry = entry + 1)
        if (restart_valid && entry_dropped[entry])
          order_dead[entry] <= 1'b1;
      if (release_step)
        order_release <= order_release + 5'd1;
      if (pop_order)
        order_read <= order_read + 5'd1;
    end
  end

  always @(posedge clock)
    if (open_valid) begin
      order_slot[order_write[3:0]] <= open_slot;
      order_generation[order_write[3:0]] <= slot_generation[open_slot*2 +: 2] + 2'd1;
    end

`ifdef ASSERTIONS
  always @(posedge clock)
    if (reset_n && open_valid && order_write - order_read == 5'd16 && !pop_order)
      $display("ERROR: result_packer: macroblock order queue overflows");
  always @(posedge clock) begin
    if (reset_n && release_ready && slot_held[release_head])
      $display("ERROR: result_packer: slot %0d released over an unread record", release_head);
    if (reset_n && |grant && slot_held[selected_slot] && selected_live)
      $display("ERROR: result_packer: cost taken for slot %0d while its record is unread", selected_slot);
  end
`endif

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      slot_open <= 4'd0;
      slot_generation <= 8'd0;
      slot_no_send <= 4'd0;
      slot_held <= 4'd0;
      record_no_send <= 4'd0;
      for (slot = 0; slot < 4; slot = slot + 1)
        slot_done[slot] <= 5'd0;
    end else begin
      for (slot = 0; slot < 4; slot = slot + 1) begin
        if (open_valid && open_slot == slot[1:0]) begin
          slot_open[slot] <= 1'b1;
          slot_generation[slot*2 +: 2] <= slot_generation[slot*2 +: 2] + 2'd1;
          slot_no_send[slot] <= notice;
          slot_done[slot] <= 5'd0;
        end else begin
          if (store_write && store_slot == slot[1:0] && store_last)
            slot_done[slot] <= slot_done[slot] + 5'd1;
          if (notice && slot_open[slot])
            slot_no_send[slot] <= 1'b1;
          if (release_ready && release_head == slot[1:0])
            slot_open[slot] <= 1'b0;
        end
        if (drop_valid && drop_slot == slot[1:0]) begin
          slot_open[slot] <= 1'b0;
          slot_done[slot] <= 5'd0;
        end

        // A record is unread from its release to the end of its emission. A
        // drop of a slot that has not opened again cancels its waiting record.
        if (release_ready && release_head == slot[1:0]) begin
          slot_held[slot] <= 1'b1;
          record_no_send[slot] <= slot_no_send[slot] || notice;
        end else begin
          if (notice)
            record_no_send[slot] <= 1'b1;
          if (finishing && emit_slot == slot[1:0])
            slot_held[slot] <= 1'b0;
          if (drop_valid && drop_slot == slot[1:0] && !slot_open[slot] &&
              !(open_valid && open_slot == slot[1:0]) &&
              !(emitting && emit_slot == slot[1:0]) && !(start && head_slot == slot[1:0]))
            slot_held[slot] <= 1'b0;
        end
      end
    end
  end

  // slot header fields, read only once the slot is complete
  integer field_slot;

  always @(posedge clock) begin
    for (field_slot = 0; field_slot < 4; field_slot = field_slot + 1) begin
      if (open_valid && open_slot == field_slot[1:0]) begin
        slot_saturated[field_slot] <= 1'b0;
        slot_serial[field_slot] <= open_serial;
        slot_address[field_slot] <= open_address;
      end else if (store_write && store_slot == field_slot[1:0] && store_saturated)
        slot_saturated[field_slot] <= 1'b1;

      if (release_ready && release_head == field_slot[1:0]) begin
        record_saturated[field_slot] <= slot_saturated[field_slot];
        record_serial[field_slot] <= slot_serial[field_slot];
        record_address[field_slot] <= slot_address[field_slot];
      end
    end
  end

  // emission
  // Costs are read one per clock and packed three to a word, so a record
  // leaves at one word per three clocks. A record is started for the result
  // fifo only when the whole record fits, so it never waits halfway.
  reg        fetch_valid, fetch_last;
  reg [1:0]  read_position, fetch_position;
  reg [31:0] partial;
  reg [15:0] crc;
  wire [15:0] crc_next;

  link_crc crc_step (
      .crc_in(crc),
      .word(trace_data),
      .crc_out(crc_next)
  );

  wire [47:0] header = {4'h1, 8'd0, record_serial[head_slot], record_address[head_slot],
                        record_saturated[head_slot], 11'd0, chroma_422, 3'd0};

  reg [47:0] payload_word;
  wire       payload_ready = fetch_valid && (fetch_position == 2'd2 || fetch_last);

  always @* begin
    case (fetch_position)
      2'd0:    payload_word = {read_value, 32'd0};
      2'd1:    payload_word = {partial[31:16], read_value, 16'd0};
      default: payload_word = {partial, read_value};
    endcase
  end

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      emitting <= 1'b0;
      emit_to_fifo <= 1'b0;
      emit_no_send <= 1'b0;
      reading <= 1'b0;
      cost_index <= 9'd0;
      read_position <= 2'd0;
      fetch_valid <= 1'b0;
      fetch_last <= 1'b0;
      finishing <= 1'b0;
      trace_valid <= 1'b0;
      trace_last <= 1'b0;
      fifo_write <= 1'b0;
      release_valid <= 1'b0;
      result_completed <= 1'b0;
      result_discarded <= 1'b0;
    end else begin
      trace_valid <= 1'b0;
      trace_last <= 1'b0;
      fifo_write <= 1'b0;
      finishing <= 1'b0;
      release_valid <= 1'b0;
      result_completed <= 1'b0;
      result_discarded <= 1'b0;

      if (flush_seen)
        emit_to_fifo <= 1'b0;

      // header
      if (start) begin
        emitting <= 1'b1;
        emit_to_fifo <= !record_no_send[head_slot];
        emit_no_send <= record_no_send[head_slot];
        trace_valid <= 1'b1;
        fifo_write <= !record_no_send[head_slot];
        reading <= 1'b1;
        cost_index <= 9'd0;
        read_position <= 2'd0;
      end

      // payload
      if (reading) begin
        cost_index <= cost_index + 9'd1;
        read_position <= read_position == 2'd2 ? 2'd0 : read_position + 2'd1;
        if (cost_index == last_cost)
          reading <= 1'b0;
      end
      fetch_valid <= reading;
      fetch_last <= reading && cost_index == last_cost;

      if (payload_ready) begin
        trace_valid <= 1'b1;
        fifo_write <= emit_to_fifo && !flush_seen;
      end

      // trailer
      if (fetch_valid && fetch_last)
        finishing <= 1'b1;
      if (release_ready)
        release_valid <= 1'b1;
      if (finishing) begin
        emitting <= 1'b0;
        trace_valid <= 1'b1;
        trace_last <= 1'b1;
        result_completed <= 1'b1;
        result_discarded <= emit_no_send;
      end
    end
  end

  // emitted data, qualified by the valid bits above
  always @(posedge clock) begin
    if (trace_valid && !trace_last)
      crc <= crc_next;
    fetch_position <= read_position;
    if (fetch_valid && fetch_position == 2'd0)
      partial[31:16] <= read_value;
    if (fetch_valid && fetch_position == 2'd1)
      partial[15:0] <= read_value;

    if (start) begin
      emit_slot <= head_slot;
      emit_tag <= link_accepted[1:0];
      crc <= 16'hffff;
      trace_data <= header;
      fifo_data <= {1'b1, link_accepted[1:0], header};
    end
    if (payload_ready) begin
      trace_data <= payload_word;
      fifo_data <= {1'b0, emit_tag, payload_word};
    end
    if (finishing)
      trace_data <= {4'he, 28'd0, crc_next};
    if (release_ready)
      release_slot <= release_head;
  end

  assign busy = |slot_open || |slot_held || emitting;

endmodule
