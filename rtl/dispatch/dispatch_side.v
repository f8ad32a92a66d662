`timescale 1ps / 1ps

module dispatch_side (
    input              clock,
    input              reset_n,

    // receiver fifos
    input              control_valid,
    output             control_ready,
    input      [47:0]  control_header,
    input      [1:0]   control_epoch,
    input              data_valid,
    output             data_ready,
    input      [143:0] data_word,
    input              flush,

    // record at the head, waiting for a decision
    output             head_valid,
    output             head_marker,
    output reg [47:0]  head_header,
    output reg [1:0]   head_epoch,
    output     [15:0]  head_frame,
    output reg         head_invalid,
    input              head_accept,
    input              head_discard,

    // rows of the accepted candidate
    output             row_valid,
    output     [10:0]  row_address,
    output     [255:0] row_data,
    input              row_taken,

    // accepted record finished, held until taken
    output reg         done_valid,
    output reg         done_modes,
    output reg [7:0]   done_serial,
    output reg [4:0]   done_candidate,
    output reg [17:0]  done_mask,
    output reg [95:0]  done_payload,
    input              done_taken,

    // the accepted record still writes this slot, and the accepted record
    // that waits for the data stage
    output             writing,
    output     [1:0]   writing_slot,
    output             writing_candidate,
    output     [12:0]  writing_record,
    output             head_waiting,
    output             holding
);

  // The header stage decides on the next record while the data stage still
  // writes the rows of the previous one. A frame-start or chosen-modes record
  // has one payload word, which the header stage reads before the decision,
  // so that the decision can refuse values out of range.
  localparam IDLE = 3'd0, PAYLOAD = 3'd1, HEAD = 3'd2, SKIP = 3'd3, WAIT = 3'd4, CHECK = 3'd5;
  localparam DATA_IDLE = 2'd0, DATA_READ = 2'd1, DATA_FINISH = 2'd2;

  // A receiver fifo flush abandons the record in progress and its rows. A
  // finished record already held in done is kept.
  wire clear = !reset_n || flush;

  reg [2:0] state;
  reg [1:0] data_state;
  reg [4:0] words_left;
  reg [4:0] data_words_left;

  // A record is framed by its own format bit, so a record of the other
  // format is skipped whole.
  wire [3:0] header_type = control_header[47:44];
  wire [4:0] header_candidate = control_header[15:11];
  wire       header_chroma = header_candidate >= 5'd22;
  wire [4:0] candidate_words = header_chroma && !control_header[3] ? 5'd15 : 5'd29;

  assign control_ready = !clear && state == IDLE;
  assign head_valid = state == HEAD;
  assign head_marker = head_header[47:44] == 4'h3;

  wire head_modes = head_header[47:44] == 4'h2;
  wire head_read = head_marker || head_modes;

  // record of the data stage
  reg        reading_modes;
  reg [7:0]  serial;
  reg [4:0]  candidate;
  reg        short;
  reg        chroma;
  reg        chroma_wide;
  reg [10:0] base_row;
  reg        luma_small;
  reg        luma_large;
  wire [1:0] slot = serial[1:0];

  wire take_over = (state == WAIT || (state == HEAD && head_accept && !head_marker)) &&
                   data_state == DATA_IDLE;

  // stage 1 holds one data word
  reg         stage_valid;
  reg [143:0] stage_word;
  reg [3:0]   stage_offset;
  reg         stage_half;
  reg [3:0]   stage_count;
  reg         stage_completes;
  reg         stage_wraps;
  reg         stage_last;
  wire        stage_go;

  // words of a marker, a chosen-modes record or a discarded record follow
  // those of the record before
  wire stage_free = !stage_valid || stage_go;
  wire header_words = (state == PAYLOAD || state == SKIP) && data_state != DATA_READ;
  assign data_ready = !clear && (header_words || (data_state == DATA_READ && stage_free));

  wire data_take = data_valid && data_ready;
  wire header_take = data_valid && header_words;

  // position of the next word in the record
  reg [8:0] word_start;

  wire [8:0] record_length = short ? 9'd128 : 9'd256;
  wire [8:0] word_remaining = record_length - word_start;
  wire [3:0] word_count = word_remaining < 9'd9 ? word_remaining[3:0] : 4'd9;

  // the staged word fills bank 15 of its row, or runs on into the next row
  wire [4:0] word_end = {1'b0, word_start[3:0]} + {1'b0, word_count};

  // chosen-modes values, as the commit unit takes them
  function modes_in_range;
    input [95:0] values;
    reg   [1:0]  partition;
    reg   [3:0]  mode;
    integer      block;
    begin
      partition = values[81:80];
      modes_in_range = values[95:88] == 8'd0 && values[15:0] == 16'd0 && partition != 2'd3 &&
                       (partition == 2'd2 ? values[87:84] < 4'd4 : values[87:84] == 4'd0);
      for (block = 0; block < 16; block = block + 1) begin
        mode = values[64 - 16 * (block / 4) + 4 * (block % 4) +: 4];
        if (partition == 2'd0 || (partition == 2'd1 && block < 4))
          modes_in_range = modes_in_range && mode < 4'd9;
        else
          modes_in_range = modes_in_range && mode == 4'd0;
      end
    end
  endfunction

  reg [95:0] head_payload;

  assign head_frame = head_payload[95:80];

  always @(posedge clock) begin
    if (state == IDLE && control_valid) begin
      head_header <= control_header;
      head_epoch <= control_epoch;
    end
    if (state == PAYLOAD && header_take)
      head_payload <= data_word[143:48];
  end

  // slice_qp above 51 has no initialization states
  always @(posedge clock) begin
    if (state == IDLE)
      head_invalid <= control_header[9:4] > 6'd51;
    else if (state == CHECK)
      head_invalid <= head_invalid || !modes_in_range(head_payload);
  end

  always @(posedge clock) begin
    if (clear) begin
      state <= IDLE;
      words_left <= 5'd0;
    end else begin
      case (state)
        IDLE: begin
          if (control_valid) begin
            words_left <= header_type == 4'h1 ? candidate_words : 5'd1;
            state <= header_type == 4'h1 ? HEAD :
                     (header_type == 4'h2 || header_type == 4'h3) ? PAYLOAD : SKIP;
          end
        end

        PAYLOAD: begin
          if (header_take)
            state <= head_marker ? HEAD : CHECK;
        end

        CHECK: begin
          state <= HEAD;
        end

        HEAD: begin
          if (take_over)
            state <= IDLE;
          else if (head_accept && !head_marker)
            state <= WAIT;
          else if (head_discard && !head_read)
            state <= SKIP;
          else if (head_accept || head_discard)
            state <= IDLE;
        end

        SKIP: begin
          if (header_take) begin
            words_left <= words_left - 5'd1;
            if (words_left == 5'd1)
              state <= IDLE;
          end
        end

        default: begin
          if (take_over)
            state <= IDLE;
        end
      endcase
    end
  end

  always @(posedge clock) begin
    if (clear) begin
      data_state <= DATA_IDLE;
      data_words_left <= 5'd0;
      reading_modes <= 1'b0;
      word_start <= 9'd0;
    end else begin
      case (data_state)
        DATA_IDLE: begin
          if (take_over) begin
            data_state <= head_modes ? DATA_FINISH : DATA_READ;
            data_words_left <= words_left;
            reading_modes <= head_modes;
            word_start <= 9'd0;
          end
        end

        DATA_READ: begin
          if (data_take) begin
            data_words_left <= data_words_left - 5'd1;
            word_start <= word_start + 9'd9;
            if (data_words_left == 5'd1)
              data_state <= DATA_FINISH;
          end
        end

        default: begin
          if (done_valid && done_taken)
            data_state <= DATA_IDLE;
        end
      endcase
    end
  end

  // fields of the record, and its row base and block sizes
  // Only the chroma DC blocks and the first 16x16 block differ in size from
  // the rest of their candidate. A record that is taken has the current
  // format, so its own format bit gives the layout.
  wire [4:0] head_candidate = head_header[15:11];
  wire       head_chroma = head_candidate >= 5'd22;
  wire       head_wide = head_header[3];
  wire [6:0] size_first = head_candidate < 5'd9 ? 7'd16 : head_candidate < 5'd18 ? 7'd64 :
                          !head_chroma ? 7'd16 : head_wide ? 7'd8 : 7'd4;

  always @(posedge clock)
    if (take_over) begin
      serial <= head_header[35:28];
      candidate <= head_candidate;
      short <= head_chroma && !head_wide;
      chroma <= head_chroma;
      chroma_wide <= head_wide;
      base_row <= {head_header[29:28], 9'd0} +
                  (!head_chroma || head_wide ? {2'd0, head_candidate, 4'd0} :
                   11'd352 + {3'd0, head_candidate - 5'd22, 3'd0});
      luma_small <= head_candidate < 5'd9;
      luma_large <= head_candidate >= 5'd9 && head_candidate < 5'd18;
    end

  // stage 1 register
  always @(posedge clock) begin
    if (clear)
      stage_valid <= 1'b0;
    else if (stage_free)
      stage_valid <= data_state == DATA_READ && data_valid;
  end

  always @(posedge clock) begin
    if (stage_free) begin
      stage_word <= data_word;
      stage_offset <= word_start[3:0];
      stage_half <= word_start[4];
      stage_count <= word_count;
      stage_completes <= word_end[4];
      stage_wraps <= word_end[4] && word_end[3:0] != 4'd0;
      stage_last <= data_words_left == 5'd1;
    end
  end

  // coefficients of the staged word, first in [143:128]
  wire [15:0] coefficient [0:8];
  wire [8:0]  valid_position;
  wire [8:0]  nonzero;

  genvar position;
  generate
    for (position = 0; position < 9; position = position + 1) begin : coefficients
      assign coefficient[position] = stage_word[143-16*position -: 16];
      assign valid_position[position] = position < stage_count;
      assign nonzero[position] = valid_position[position] && |coefficient[position];
    end
  endgenerate

  // rotation into bank order
  // Coefficient k of the word belongs to bank (offset + k) mod 16.
  wire [255:0] spread;
  wire [15:0]  spread_valid;

  generate
    for (position = 0; position < 16; position = position + 1) begin : spread_positions
      if (position < 9) begin : filled
        assign spread[16*position +: 16] = coefficient[position];
        assign spread_valid[position] = valid_position[position];
      end else begin : empty
        assign spread[16*position +: 16] = 16'd0;
        assign spread_valid[position] = 1'b0;
      end
    end
  endgenerate

  function [255:0] shift_up;
    input [255:0] value;
    input integer step;
    integer bank;
    begin
      for (bank = 0; bank < 16; bank = bank + 1)
        shift_up[16*bank +: 16] = value[16*((bank + 16 - step) % 16) +: 16];
    end
  endfunction

  function [15:0] shift_flags;
    input [15:0] value;
    input integer step;
    integer bank;
    begin
      for (bank = 0; bank < 16; bank = bank + 1)
        shift_flags[bank] = value[(bank + 16 - step) % 16];
    end
  endfunction

  wire [255:0] by_one = stage_offset[0] ? shift_up(spread, 1) : spread;
  wire [255:0] by_two = stage_offset[1] ? shift_up(by_one, 2) : by_one;
  wire [255:0] by_four = stage_offset[2] ? shift_up(by_two, 4) : by_two;
  wire [255:0] rotated = stage_offset[3] ? shift_up(by_four, 8) : by_four;
  wire [15:0]  rotated_valid = shift_flags(spread_valid, {28'd0, stage_offset});

  // two row halves, by row parity
  reg [255:0] half_zero, half_one;
  reg [1:0]   pending;
  reg [4:0]   out_row;

  wire [15:0] upper = 16'hffff << stage_offset;
  wire [15:0] this_row = rotated_valid & upper;
  wire [15:0] next_row = rotated_valid & ~upper;
  wire        this_half = stage_half;

  wire conflict = pending[this_half] || (stage_wraps && pending[!this_half]);
  assign stage_go = stage_valid && !conflict;

  wire [15:0] write_zero = this_half ? next_row : this_row;
  wire [15:0] write_one = this_half ? this_row : next_row;

  integer bank;
  always @(posedge clock) begin
    if (stage_go)
      for (bank = 0; bank < 16; bank = bank + 1) begin
        if (write_zero[bank])
          half_zero[16*bank +: 16] <= rotated[16*bank +: 16];
        if (write_one[bank])
          half_one[16*bank +: 16] <= rotated[16*bank +: 16];
      end
  end

  // row output
  wire [4:0]  rows_total = short ? 5'd8 : 5'd16;

  assign row_valid = pending[out_row[0]];
  assign row_address = base_row + {6'd0, out_row};
  assign row_data = out_row[0] ? half_one : half_zero;

  always @(posedge clock) begin
    if (clear || take_over) begin
      pending <= 2'b00;
      out_row <= 5'd0;
    end else begin
      if (row_valid && row_taken) begin
        pending[out_row[0]] <= 1'b0;
        out_row <= out_row + 5'd1;
      end
      if (stage_go && stage_completes)
        pending[this_half] <= 1'b1;
    end
  end

  // coded block mask
  // Blocks are 16 (4x4), 64 (8x8), 16 then 15 (16x16), or 4 or 8 then 15
  // (chroma DC then AC) coefficients long, so one word touches at most three.
  reg [17:0] block_bit;
  reg [6:0]  block_left;
  reg [17:0] mask;

  // the next block is a chroma DC block only after block 0
  wire [6:0] size_after = luma_small ? 7'd16 : luma_large ? 7'd64 : 7'd15;
  wire [6:0] size_next = chroma && block_bit[0] ? (chroma_wide ? 7'd8 : 7'd4) : size_after;
  wire [7:0] end_first = {1'b0, block_left};
  wire [7:0] end_second = {1'b0, block_left} + {1'b0, size_next};

  // The mask follows the stage one clock behind, from registered flags. The
  // last row of a record is written a clock after its last word at the
  // earliest, so the mask is whole before the record end.
  reg       mask_step;
  reg [8:0] mask_nonzero;
  reg [3:0] mask_count;

  always @(posedge clock) begin
    if (clear)
      mask_step <= 1'b0;
    else
      mask_step <= stage_go;
    mask_nonzero <= nonzero;
    mask_count <= stage_count;
  end

  reg [2:0] touched;
  integer   index;
  always @* begin
    touched = 3'b000;
    for (index = 0; index < 9; index = index + 1)
      if (mask_nonzero[index]) begin
        if (index < end_first)
          touched[0] = 1'b1;
        else if (index < end_second)
          touched[1] = 1'b1;
        else
          touched[2] = 1'b1;
      end
  end

  wire [7:0] used = {4'd0, mask_count};

  always @(posedge clock) begin
    if (take_over) begin
      block_bit <= 18'd1;
      block_left <= size_first;
      mask <= 18'd0;
    end else if (mask_step) begin
      mask <= mask | ({18{touched[0]}} & block_bit) | ({18{touched[1]}} & {block_bit[16:0], 1'b0}) |
              ({18{touched[2]}} & {block_bit[15:0], 2'b00});
      if (used < end_first) begin
        block_left <= block_left - {3'd0, mask_count};
      end else if (used < end_second) begin
        block_bit <= {block_bit[16:0], 1'b0};
        block_left <= end_second[6:0] - {3'd0, mask_count};
      end else begin
        block_bit <= {block_bit[15:0], 2'b00};
        block_left <= end_second[6:0] + size_after - {3'd0, mask_count};
      end
    end
  end

  // record end
  reg staged_all;

  wire finishing = data_state == DATA_FINISH && !done_valid && !flush &&
                   (reading_modes || staged_all && out_row == rows_total);

  always @(posedge clock) begin
    if (!reset_n) begin
      staged_all <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      if (take_over || flush)
        staged_all <= 1'b0;
      else if (stage_go && stage_last)
        staged_all <= 1'b1;

      if (done_valid && done_taken)
        done_valid <= 1'b0;
      else if (finishing)
        done_valid <= 1'b1;
    end
  end

  always @(posedge clock) begin
    if (finishing) begin
      done_modes <= reading_modes;
      done_serial <= serial;
      done_candidate <= candidate;
      done_mask <= mask;
    end
    if (take_over && head_modes)
      done_payload <= head_payload;
  end

  assign writing = data_state != DATA_IDLE;
  assign writing_slot = slot;
  assign writing_candidate = data_state != DATA_IDLE && !reading_modes;
  assign writing_record = {serial, candidate};
  assign head_waiting = state == WAIT;
  assign holding = state != IDLE;

endmodule
