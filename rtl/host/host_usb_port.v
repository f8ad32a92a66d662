`timescale 1ps / 1ps

module host_usb_port #(
    parameter RECEIVE_DEPTH = 2048,
    parameter LEVEL_WIDTH = 12,
    parameter TURN_CYCLES = 64,
    parameter CHUNK_WIDTH = 25,
    parameter PURGE_QUIET_CYCLES = 256
) (
    input                        clock,
    input                        reset,

    input      [7:0]             pin_data_in,
    output reg [7:0]             pin_data_out,
    output reg                   pin_data_enable,
    input                        pin_rxf_n,
    input                        pin_txe_n,
    output reg                   pin_rd_n,
    output reg                   pin_oe_n,
    output reg                   pin_wr_n,
    output reg                   pin_siwu_n,

    output reg                   receive_write,
    output reg [7:0]             receive_data,
    input      [LEVEL_WIDTH-1:0] receive_level,

    input                        transmit_valid,
    output                       transmit_ready,
    input      [9:0]             transmit_data,

    output                       readback_start,
    output     [25:0]            readback_offset,
    output     [25:0]            readback_length,
    input                        readback_busy,
    input                        readback_aborted,
    input                        readback_valid,
    output                       readback_ready,
    input      [7:0]             readback_byte,

    output reg                   trace_done
);

  // transmit entry kinds
  localparam KIND_LAST = 2'd1;
  localparam KIND_PARAMETER = 2'd2;
  localparam KIND_TRACE = 2'd3;

  // byte queue towards the pins, {last, byte}
  reg [8:0] queue [0:3];
  reg [1:0] queue_head, queue_tail;
  reg [2:0] queue_count;

  wire       queue_space = queue_count != 3'd4;
  wire       queue_push;
  wire [8:0] queue_entry;
  wire       queue_pop;

  always @(posedge clock) begin
    if (queue_push)
      queue[queue_tail] <= queue_entry;
  end

  always @(posedge clock or posedge reset) begin
    if (reset) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push)
        queue_tail <= queue_tail + 2'd1;
      if (queue_pop)
        queue_head <= queue_head + 2'd1;
      queue_count <= queue_count + queue_push - queue_pop;
    end
  end

  // transmit entries and trace stream
  localparam FETCH = 3'd0;
  localparam TRACE_START = 3'd1;
  localparam TRACE_DATA = 3'd2;
  localparam TRACE_FILL = 3'd3;
  localparam TRACE_STATUS = 3'd4;

  localparam [26:0] CHUNK = 27'd1 << CHUNK_WIDTH;

  reg [2:0]  stream_state;
  reg [63:0] parameters;
  reg [25:0] trace_offset;
  reg [26:0] trace_remaining;
  reg [25:0] chunk_remaining;
  reg [7:0]  trace_status;

  wire [1:0] entry_kind = transmit_data[9:8];
  wire       entry_take = transmit_valid && transmit_ready;

  wire [25:0] chunk_length = trace_remaining > CHUNK ? CHUNK[25:0] : trace_remaining[25:0];
  wire        stream_start = stream_state == TRACE_START && !readback_busy && trace_remaining != 27'd0;
  wire        stream_byte = stream_state == TRACE_DATA && readback_valid && queue_space;

  assign transmit_ready = stream_state == FETCH && queue_space;
  assign readback_start = stream_start;
  assign readback_offset = trace_offset;
  assign readback_length = chunk_length;

  // outside a stream any byte offered is taken and dropped
  assign readback_ready = !reset && (stream_state == TRACE_DATA ? queue_space : 1'b1);

  assign queue_push = (entry_take && !entry_kind[1]) || stream_byte ||
                      (stream_state == TRACE_FILL && queue_space) ||
                      (stream_state == TRACE_STATUS && queue_space);
  assign queue_entry = stream_state == TRACE_DATA ? {1'b0, readback_byte} :
                       stream_state == TRACE_FILL ? 9'h000 :
                       stream_state == TRACE_STATUS ? {1'b1, trace_status} :
                       {entry_kind == KIND_LAST, transmit_data[7:0]};

  always @(posedge clock or posedge reset) begin
    if (reset) begin
      stream_state <= FETCH;
      parameters <= 64'd0;
      trace_offset <= 26'd0;
      trace_remaining <= 27'd0;
      chunk_remaining <= 26'd0;
      trace_status <= 8'h00;
      trace_done <= 1'b0;
    end else begin
      case (stream_state)
        FETCH: begin
          if (entry_take && entry_kind == KIND_PARAMETER)
            parameters <= {parameters[55:0], transmit_data[7:0]};
          if (entry_take && entry_kind == KIND_TRACE) begin
            trace_offset <= parameters[57:32];
            trace_remaining <= parameters[26:0];
            trace_status <= 8'h00;
            stream_state <= TRACE_START;
          end
        end

        TRACE_START: begin
          if (trace_remaining == 27'd0)
            stream_state <= TRACE_STATUS;
          else if (stream_start) begin
            chunk_remaining <= chunk_length;
            stream_state <= TRACE_DATA;
          end
        end

        TRACE_DATA: begin
          if (stream_byte) begin
            chunk_remaining <= chunk_remaining - 26'd1;
            trace_remaining <= trace_remaining - 27'd1;
            if (chunk_remaining == 26'd1) begin
              trace_offset <= trace_offset + CHUNK[25:0];
              stream_state <= trace_remaining == 27'd1 ? TRACE_STATUS : TRACE_START;
            end
          end else if (readback_aborted) begin
            trace_status <= 8'h05;
            stream_state <= TRACE_FILL;
          end
        end

        TRACE_FILL: begin
          if (queue_space) begin
            trace_remaining <= trace_remaining - 27'd1;
            if (trace_remaining == 27'd1)
              stream_state <= TRACE_STATUS;
          end
        end

        default: begin
          if (queue_space) begin
            trace_done <= ~trace_done;
            stream_state <= FETCH;
          end
        end
      endcase
    end
  end

  // purge after reset
  // Bytes that the bridge still holds after a reset belong to commands that
  // the reset cut or that were sent behind it, so they are read and dropped
  // until the bridge has offered nothing for PURGE_QUIET_CYCLES clocks.
  localparam QUIET_WIDTH = $clog2(PURGE_QUIET_CYCLES + 1);
  localparam [QUIET_WIDTH-1:0] QUIET_LAST = PURGE_QUIET_CYCLES - 1;

  reg                   purging;
  reg [QUIET_WIDTH-1:0] quiet_count;

  always @(posedge clock or posedge reset) begin
    if (reset) begin
      purging <= 1'b1;
      quiet_count <= {QUIET_WIDTH{1'b0}};
    end else if (purging) begin
      if (!pin_rxf_n)
        quiet_count <= {QUIET_WIDTH{1'b0}};
      else if (quiet_count == QUIET_LAST)
        purging <= 1'b0;
      else
        quiet_count <= quiet_count + 1'b1;
    end
  end

  // pin sequencing
  localparam IDLE = 3'd0;
  localparam READ_ENABLE = 3'd1;
  localparam READ = 3'd2;
  localparam TURN = 3'd3;
  localparam WRITE = 3'd4;

  reg [2:0] mode;
  reg       rxf_sample, txe_sample;
  reg       held, held_last;
  reg       last_was_write;
  reg [6:0] mode_cycles;

  // A byte is taken at an edge where both strobes are low, so the pin
  // values at that edge decide acceptance, not the registered samples.
  wire accepted = !pin_wr_n && !pin_txe_n;
  wire held_now = held && !accepted;
  wire [8:0] queue_head_entry = queue[queue_head];

  wire receive_room = receive_level <= RECEIVE_DEPTH - 4;
  wire read_wanted = !rxf_sample && (receive_room || purging);
  wire write_wanted = !txe_sample && (held || queue_count != 3'd0);
  wire turn_due = mode_cycles == TURN_CYCLES - 1;

  wire write_leave = read_wanted && (!write_wanted || turn_due);
  wire read_leave = !read_wanted || (write_wanted && turn_due);
  wire write_load = mode == WRITE && !write_leave && !held_now && queue_count != 3'd0;

  assign queue_pop = write_load;

  always @(posedge clock or posedge reset) begin
    if (reset) begin
      rxf_sample <= 1'b1;
      txe_sample <= 1'b1;
      receive_write <= 1'b0;
      receive_data <= 8'h00;
    end else begin
      rxf_sample <= pin_rxf_n;
      txe_sample <= pin_txe_n;
      receive_write <= !pin_rxf_n && !pin_rd_n && !purging;
      receive_data <= pin_data_in;
    end
  end

  always @(posedge clock or posedge reset) begin
    if (reset) begin
      mode <= IDLE;
      pin_rd_n <= 1'b1;
      pin_oe_n <= 1'b1;
      pin_wr_n <= 1'b1;
      pin_siwu_n <= 1'b1;
      pin_data_enable <= 1'b0;
      pin_data_out <= 8'h00;
      held <= 1'b0;
      held_last <= 1'b0;
      last_was_write <= 1'b0;
      mode_cycles <= 7'd0;
    end else begin
      pin_siwu_n <= !(mode == WRITE && accepted && held_last);
      if (mode_cycles != TURN_CYCLES - 1)
        mode_cycles <= mode_cycles + 7'd1;

      case (mode)
        IDLE: begin
          mode_cycles <= 7'd0;
          if (write_wanted && (!read_wanted || !last_was_write)) begin
            pin_data_enable <= 1'b1;
            last_was_write <= 1'b1;
            mode <= WRITE;
          end else if (read_wanted) begin
            pin_oe_n <= 1'b0;
            last_was_write <= 1'b0;
            mode <= READ_ENABLE;
          end
        end

        READ_ENABLE: begin
          if (read_wanted) begin
            pin_rd_n <= 1'b0;
            mode <= READ;
          end else begin
            pin_oe_n <= 1'b1;
            mode <= TURN;
          end
        end

        READ: begin
          if (read_leave) begin
            pin_rd_n <= 1'b1;
            pin_oe_n <= 1'b1;
            mode <= TURN;
          end
        end

        WRITE: begin
          // a byte not yet taken stays in the output register across a turn
          if (write_load) begin
            pin_data_out <= queue_head_entry[7:0];
            held_last <= queue_head_entry[8];
            held <= 1'b1;
            pin_wr_n <= 1'b0;
          end else begin
            held <= held_now;
            pin_wr_n <= !(held_now && !write_leave);
          end
          if (write_leave) begin
            pin_data_enable <= 1'b0;
            mode <= TURN;
          end
        end

        default: begin
          mode <= IDLE;
        end
      endcase
    end
  end

endmodule
