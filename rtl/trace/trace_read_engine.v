`timescale 1ps / 1ps

module trace_read_engine #(
    parameter FIFO_ADDRESS_WIDTH = 11
) (
    input                         clock,
    input                         reset,
    input      [4:0]              ring_width,

    input                         request_valid,
    output                        request_ready,
    input      [51:0]             request_data,

    output reg                    read_request,
    output     [20:0]             read_burst,
    input                         read_accept,
    input                         read_data_valid,
    input      [31:0]             read_data,

    input                         fifo_flush,
    input  [FIFO_ADDRESS_WIDTH:0] fifo_level,
    output reg                    fifo_write,
    output reg [31:0]             fifo_data
);

  localparam DEPTH = 1 << FIFO_ADDRESS_WIDTH;

  localparam [1:0] IDLE    = 2'd0;
  localparam [1:0] REQUEST = 2'd1;
  localparam [1:0] RECEIVE = 2'd2;

  wire flush_seen;

  synchronizer #(
      .RESET_VALUE(1'b1)
  ) flush_crossing (
      .clock(clock),
      .reset_n(!reset),
      .data_in(fifo_flush),
      .data_out(flush_seen)
  );

  // ring of 2^ring_width bytes, offsets taken modulo its size
  wire [4:0]  ring_clamped = ring_width < 5'd12 ? 5'd12 : ring_width > 5'd26 ? 5'd26 : ring_width;
  reg  [4:0]  ring_held;
  reg  [23:0] word_mask;

  reg [1:0]  state;
  reg [23:0] word_address;
  reg [24:0] words_remaining;
  reg [2:0]  beat;
  reg [2:0]  first_beat;
  reg [3:0]  burst_words;

  // request: byte offset in [51:26], byte length in [25:0]
  wire [25:0] offset = request_data[51:26];
  wire [25:0] length = request_data[25:0];
  /* verilator lint_off UNUSEDSIGNAL */
  wire [26:0] request_end = {25'd0, offset[1:0]} + {1'b0, length} + 27'd3;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [24:0] request_words = request_end[26:2];

  assign request_ready = state == IDLE && !flush_seen;
  wire take = request_valid && request_ready;

  // Room for a whole burst. The check is registered, and a request is only
  // made after the previous burst has been written, so a margin of two words
  // covers the word in flight and the stale clock.
  reg room;

  assign read_burst = word_address[23:3];

  wire [3:0] words_to_block_end = 4'd8 - {1'b0, word_address[2:0]};
  wire [3:0] burst_words_next = words_remaining < {21'd0, words_to_block_end} ?
                                words_remaining[3:0] : words_to_block_end;
  wire [3:0] beat_offset = {1'b0, beat} - {1'b0, first_beat};
  wire       beat_wanted = beat >= first_beat && beat_offset < burst_words;
  wire [23:0] next_block = {word_address[23:3] + 21'd1, 3'b000} & word_mask;

  always @(posedge clock or posedge reset) begin
    if (reset) begin
      ring_held <= 5'd26;
      word_mask <= 24'hffffff;
      room <= 1'b0;
      state <= IDLE;
      word_address <= 24'd0;
      words_remaining <= 25'd0;
      beat <= 3'd0;
      first_beat <= 3'd0;
      burst_words <= 4'd0;
      read_request <= 1'b0;
      fifo_write <= 1'b0;
      fifo_data <= 32'd0;
    end else begin
      ring_held <= ring_clamped;
      word_mask <= ~(24'hffffff << (ring_held - 5'd2));
      room <= fifo_level <= DEPTH - 10;
      fifo_write <= 1'b0;
      read_request <= state == REQUEST && words_remaining != 25'd0 && room && !read_accept &&
                      !flush_seen;

      if (flush_seen) begin
        state <= IDLE;
        read_request <= 1'b0;
      end else begin
        case (state)
          IDLE:
            if (take) begin
              word_address <= offset[25:2] & word_mask;
              words_remaining <= request_words;
              state <= REQUEST;
            end

          REQUEST:
            if (words_remaining == 25'd0) begin
              state <= IDLE;
            end else if (read_accept) begin
              beat <= 3'd0;
              first_beat <= word_address[2:0];
              burst_words <= burst_words_next;
              state <= RECEIVE;
            end

          RECEIVE:
            if (read_data_valid) begin
              fifo_write <= beat_wanted;
              fifo_data <= read_data;
              beat <= beat + 3'd1;
              if (beat == 3'd7) begin
                word_address <= next_block;
                words_remaining <= words_remaining - {21'd0, burst_words};
                state <= REQUEST;
              end
            end

          default:
            state <= IDLE;
        endcase
      end
    end
  end

endmodule
