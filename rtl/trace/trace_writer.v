`timescale 1ps / 1ps

module trace_writer #(
    parameter IDLE_FLUSH_CYCLES = 64
) (
    input             clock,
    input             reset,
    input      [4:0]  ring_width,

    input             fifo_flush,
    input             fifo_valid,
    output            fifo_ready,
    input      [48:0] fifo_data,

    output            write_request,
    output     [20:0] write_burst,
    input             write_accept,
    input      [2:0]  write_beat,
    output     [31:0] write_data,
    output     [3:0]  write_byte_enable,
    input             write_done,

    output     [25:0] write_pointer,
    output reg [5:0]  wrap_count,
    output reg [7:0]  units_written,
    output reg        restart_toggle
);

  // Offsets count halfwords from the ring start. Every trace word is three
  // halfwords, so a halfword never straddles a 32-bit word. A burst block
  // is 16 halfwords (32 bytes), and the ring is at least 4 KiB, so blocks
  // never straddle the ring end.
  reg  [4:0]  ring_active, ring_previous;
  reg  [20:0] last_block_index, last_block_next;
  reg  [24:0] pack_offset, committed_offset;
  reg  [5:0]  pack_wraps;

  // resynchronized flush of the trace fifo
  wire flush_seen;

  synchronizer #(
      .RESET_VALUE(1'b1)
  ) flush_crossing (
      .clock(clock),
      .reset_n(!reset),
      .data_in(fifo_flush),
      .data_out(flush_seen)
  );

  // a new ring size is taken once it has been stable for a clock
  wire [4:0] ring_clamped = ring_width < 5'd12 ? 5'd12 : ring_width > 5'd26 ? 5'd26 : ring_width;
  wire       ring_change = ring_clamped == ring_previous && ring_clamped != ring_active;

  reg discarding, restarting;

  // two burst buffers, one filling while the other is written
  reg        fill_index, send_index;
  reg        send_pending, send_accepted;
  reg        fill_full, fill_used;
  reg [15:0] half_valid [0:1];
  reg [20:0] buffer_block [0:1];
  reg        commit_flag [0:1];
  reg [24:0] commit_offset [0:1];
  reg [5:0]  commit_wraps [0:1];
  reg [15:0] upper_half [0:15];
  reg [15:0] lower_half [0:15];

  // packer
  reg        word_valid;
  reg [47:0] word_data;
  reg        word_end;
  reg [1:0]  half_index;

  wire [3:0] slot = pack_offset[3:0];
  wire       write_half = word_valid && !fill_full && !discarding;
  wire       word_finished = write_half && half_index == 2'd2;
  wire       block_complete = write_half && slot == 4'hf;
  // The ring can only end at the last slot of a block. The block compare is
  // registered: the block changes 15 writes before the next last slot, and a
  // rollback is followed by at least one clock without writes.
  reg        last_block;
  wire       ring_end = slot == 4'hf && last_block;
  wire [24:0] offset_next = ring_end ? 25'd0 : pack_offset + 25'd1;
  wire [5:0]  wraps_next = ring_end ? pack_wraps + 6'd1 : pack_wraps;

  reg [15:0] half_data;
  always @(*) begin
    case (half_index)
      2'd0: half_data = word_data[47:32];
      2'd1: half_data = word_data[31:16];
      default: half_data = word_data[15:0];
    endcase
  end

  assign fifo_ready = !discarding && !flush_seen && (!word_valid || word_finished);
  wire load = fifo_valid && fifo_ready;

  // a partly filled buffer is written out after the fifo has been idle
  reg  [7:0] idle_count;
  reg        idle_expired;
  wire       idle_flush = idle_expired && fill_used && !fill_full;

  wire hand_over = !send_pending && !discarding && (fill_full || block_complete || idle_flush);
  wire send_complete = write_done && send_accepted;
  wire rollback = discarding && !send_pending;

  always @(posedge clock) begin
    if (write_half) begin
      if (slot[0])
        lower_half[{fill_index, slot[3:1]}] <= half_data;
      else
        upper_half[{fill_index, slot[3:1]}] <= half_data;
    end
  end

  always @(posedge clock or posedge reset) begin
    if (reset) begin
      ring_active <= 5'd26;
      ring_previous <= 5'd26;
      last_block_index <= 21'h1fffff;
      last_block_next <= 21'h1fffff;
      last_block <= 1'b0;
      pack_offset <= 25'd0;
      pack_wraps <= 6'd0;
      committed_offset <= 25'd0;
      wrap_count <= 6'd0;
      units_written <= 8'd0;
      restart_toggle <= 1'b0;
      discarding <= 1'b0;
      restarting <= 1'b0;
      fill_index <= 1'b0;
      send_index <= 1'b1;
      send_pending <= 1'b0;
      send_accepted <= 1'b0;
      fill_full <= 1'b0;
      fill_used <= 1'b0;
      half_valid[0] <= 16'd0;
      half_valid[1] <= 16'd0;
      buffer_block[0] <= 21'd0;
      buffer_block[1] <= 21'd0;
      commit_flag[0] <= 1'b0;
      commit_flag[1] <= 1'b0;
      commit_offset[0] <= 25'd0;
      commit_offset[1] <= 25'd0;
      commit_wraps[0] <= 6'd0;
      commit_wraps[1] <= 6'd0;
      word_valid <= 1'b0;
      word_data <= 48'd0;
      word_end <= 1'b0;
      half_index <= 2'd0;
      idle_count <= 8'd0;
      idle_expired <= 1'b0;
    end else begin
      ring_previous <= ring_clamped;
      last_block_next <= ~(21'h1fffff << (ring_previous - 5'd5));
      last_block <= pack_offset[24:4] == last_block_index;

      // packing
      if (write_half) begin
        fill_used <= 1'b1;
        half_valid[fill_index][slot] <= 1'b1;
        buffer_block[fill_index] <= pack_offset[24:4];
        pack_offset <= offset_next;
        pack_wraps <= wraps_next;
        half_index <= half_index + 2'd1;
        if (word_finished && word_end) begin
          commit_flag[fill_index] <= 1'b1;
          commit_offset[fill_index] <= offset_next;
          commit_wraps[fill_index] <= wraps_next;
        end
      end

      if (load) begin
        word_valid <= 1'b1;
        word_data <= fifo_data[47:0];
        word_end <= fifo_data[48];
        half_index <= 2'd0;
      end else if (word_finished || discarding) begin
        word_valid <= 1'b0;
      end

      if (word_valid || fifo_valid || !fill_used) begin
        idle_count <= 8'd0;
        idle_expired <= 1'b0;
      end else if (!idle_expired) begin
        idle_count <= idle_count + 8'd1;
        idle_expired <= idle_count == IDLE_FLUSH_CYCLES - 1;
      end

      // buffer hand-over
      if (hand_over) begin
        send_index <= fill_index;
        fill_index <= ~fill_index;
        send_pending <= 1'b1;
        half_valid[~fill_index] <= 16'd0;
        commit_flag[~fill_index] <= 1'b0;
        fill_full <= 1'b0;
        fill_used <= 1'b0;
        idle_count <= 8'd0;
        idle_expired <= 1'b0;
      end else if (block_complete) begin
        fill_full <= 1'b1;
      end

      // one unit ends in a buffer at most, since a unit is longer than a block
      if (write_accept && send_pending)
        send_accepted <= 1'b1;
      if (send_complete) begin
        send_pending <= 1'b0;
        send_accepted <= 1'b0;
        if (commit_flag[send_index] && !discarding && !flush_seen) begin
          committed_offset <= commit_offset[send_index];
          wrap_count <= commit_wraps[send_index];
          units_written <= units_written + 8'd1;
        end
      end

      // Flush of the trace fifo: everything not yet committed is dropped
      // and packing restarts at the last unit boundary. A new ring size
      // restarts the ring at offset 0. A burst already handed over still
      // completes but commits nothing.
      if (flush_seen || ring_change)
        discarding <= 1'b1;
      else if (rollback)
        discarding <= 1'b0;

      if (ring_change)
        restarting <= 1'b1;

      if (rollback) begin
        pack_offset <= restarting ? 25'd0 : committed_offset;
        pack_wraps <= restarting ? 6'd0 : wrap_count;
        half_valid[0] <= 16'd0;
        half_valid[1] <= 16'd0;
        commit_flag[0] <= 1'b0;
        commit_flag[1] <= 1'b0;
        fill_full <= 1'b0;
        fill_used <= 1'b0;
        idle_count <= 8'd0;
        idle_expired <= 1'b0;
        if (restarting) begin
          committed_offset <= 25'd0;
          wrap_count <= 6'd0;
          ring_active <= ring_previous;
          last_block_index <= last_block_next;
          restart_toggle <= ~restart_toggle;
          restarting <= 1'b0;
        end
      end
    end
  end

  assign write_request = send_pending && !send_accepted;
  assign write_burst = buffer_block[send_index];

  wire [15:0] send_valid = half_valid[send_index];
  wire [1:0]  beat_valid = {send_valid[{write_beat, 1'b0}], send_valid[{write_beat, 1'b1}]};

  assign write_data = {upper_half[{send_index, write_beat}], lower_half[{send_index, write_beat}]};
  assign write_byte_enable = {beat_valid[1], beat_valid[1], beat_valid[0], beat_valid[0]};

  assign write_pointer = {committed_offset, 1'b0};

endmodule
