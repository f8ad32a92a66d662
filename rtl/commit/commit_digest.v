`timescale 1ps / 1ps

module commit_digest (
    input             clock,
    input             reset_n,

    input             start,
    input      [1:0]  start_slot,
    input      [7:0]  start_serial,
    input      [11:0] start_address,
    input      [15:0] start_frame,
    input      [7:0]  start_choice,
    input      [63:0] start_modes,
    input      [29:0] start_flags,
    output            busy,

    // a restart drops every serial from cancel_serial on
    input             cancel,
    input      [7:0]  cancel_serial,

    output            read_enable,
    output     [7:0]  read_address,
    input             read_grant,
    input      [47:0] read_data,

    output reg        digest_valid,
    output reg [47:0] digest_data,
    output reg        digest_last
);

  localparam IDLE = 2'd0;
  localparam READ = 2'd1;
  localparam HASH = 2'd2;
  localparam SEND = 2'd3;
  localparam [5:0] LAST_BEAT = 6'd39;

  // CRC-32 of IEEE 802.3, reflected, one byte
  function [31:0] crc_byte;
    input [31:0] crc;
    input [7:0]  data;
    integer bit_index;
    reg [31:0] value;
    begin
      value = crc ^ {24'd0, data};
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
        value = (value >> 1) ^ (value[0] ? 32'hedb88320 : 32'd0);
      crc_byte = value;
    end
  endfunction

  reg [1:0]  state;
  reg [1:0]  slot;
  reg [7:0]  serial;
  reg [11:0] address;
  reg [15:0] frame;
  reg [7:0]  choice;
  reg [63:0] modes;
  reg [29:0] flags;

  reg [5:0]  beat;
  reg        word_pending;
  reg [47:0] word;
  reg [1:0]  pair;
  reg [31:0] crc;
  reg [2:0]  record_word;

  // The last beat holds three states, so its second pair codes one byte.
  wire        last_beat = beat == LAST_BEAT;
  wire [15:0] pair_bytes = word[16*pair +: 16];
  wire [31:0] crc_low = crc_byte(crc, pair_bytes[7:0]);
  wire [31:0] crc_pair = last_beat && pair == 2'd1 ? crc_low : crc_byte(crc_low, pair_bytes[15:8]);
  wire        pair_end = last_beat ? pair == 2'd1 : pair == 2'd2;

  assign read_enable = state == READ && !word_pending;
  assign read_address = {slot, beat};
  assign busy = state != IDLE;

  wire [31:0] digest_crc = ~crc;

  // A record of a dropped serial is not sent unless its first word is already
  // out, in which case the trace merge discards it. A start in the clock of the
  // cancel, or while it holds, is refused.
  wire        start_dropped = cancel && !(start_serial - cancel_serial > 8'd127);
  wire        serial_dropped = cancel && !(serial - cancel_serial > 8'd127);
  wire        cut = serial_dropped && (state == READ || state == HASH ||
                                       (state == SEND && record_word == 3'd0));

  always @(posedge clock) begin
    if (start) begin
      slot <= start_slot;
      serial <= start_serial;
      address <= start_address;
      frame <= start_frame;
      choice <= start_choice;
      modes <= start_modes;
      flags <= start_flags;
    end
  end

  always @(posedge clock) begin
    if (!reset_n) begin
      state <= IDLE;
      word_pending <= 1'b0;
      digest_valid <= 1'b0;
    end else begin
      digest_valid <= state == SEND && !cut;
      if (cut) begin
        state <= IDLE;
        word_pending <= 1'b0;
      end else case (state)
        IDLE:
          if (start && !start_dropped) begin
            state <= READ;
            beat <= 6'd0;
          end
        READ:
          if (word_pending) begin
            word_pending <= 1'b0;
            pair <= 2'd0;
            state <= HASH;
          end else if (read_grant) begin
            word_pending <= 1'b1;
          end
        HASH: begin
          pair <= pair + 2'd1;
          if (pair_end) begin
            if (last_beat) begin
              state <= SEND;
              record_word <= 3'd0;
            end else begin
              beat <= beat + 6'd1;
              state <= READ;
            end
          end
        end
        default: begin
          record_word <= record_word + 3'd1;
          if (record_word == 3'd7)
            state <= IDLE;
        end
      endcase
    end
  end

  // hash
  always @(posedge clock) begin
    if (state == IDLE && start)
      crc <= 32'hffffffff;
    else if (state == HASH)
      crc <= crc_pair;
    if (state == READ && word_pending)
      word <= read_data;
  end

  // record words, the trace tap fills in its drop count
  always @(posedge clock) begin
    digest_last <= state == SEND && record_word == 3'd7;
    case (record_word)
      3'd0: digest_data <= {4'hd, 8'd0, serial, address, frame};
      3'd1: digest_data <= {choice, 10'd0, flags};
      3'd2: digest_data <= {digest_crc, 16'd0};
      3'd3: digest_data <= modes[63:16];
      3'd4: digest_data <= {modes[15:0], 32'd0};
      default: digest_data <= 48'd0;
    endcase
  end

endmodule
