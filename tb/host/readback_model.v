`timescale 1ps / 1ps

// trace read-back port with the handshake of rtl/trace/trace_readback_port.v:
// byte k of the ring holds pattern(k), bytes come with random gaps, and
// abort ends a read early as an sdram reset does
module readback_model (
    input             clock,
    input             reset,
    input             readback_start,
    input      [25:0] readback_offset,
    input      [25:0] readback_length,
    output reg        readback_busy,
    output reg        readback_aborted,
    output            readback_valid,
    input             readback_ready,
    output     [7:0]  readback_byte,
    input             abort,
    input      [7:0]  gap_percent
);

  reg [25:0] position;
  reg [25:0] remaining;
  reg        offer;
  integer    starts;
  integer    delivered;
  reg [25:0] last_offset;
  reg [25:0] last_length;

  function [7:0] pattern;
    input [25:0] at;
    pattern = at[7:0] ^ {at[14:8], at[15]} ^ {at[19:16], at[23:20]} ^ {6'd0, at[25:24]} ^ 8'hA5;
  endfunction

  assign readback_valid = readback_busy && offer && !abort;
  assign readback_byte = pattern(position);

  initial begin
    starts = 0;
    delivered = 0;
  end

  always @(posedge clock or posedge reset) begin
    if (reset) begin
      readback_busy <= 1'b0;
      readback_aborted <= 1'b0;
      position <= 26'd0;
      remaining <= 26'd0;
      offer <= 1'b0;
    end else begin
      offer <= ({$random} % 100) >= gap_percent;
      if (readback_busy && abort) begin
        readback_busy <= 1'b0;
        readback_aborted <= 1'b1;
      end else if (readback_start && !readback_busy && readback_length != 26'd0) begin
        readback_busy <= 1'b1;
        readback_aborted <= 1'b0;
        position <= readback_offset;
        remaining <= readback_length;
        starts = starts + 1;
        last_offset = readback_offset;
        last_length = readback_length;
      end else if (readback_valid && readback_ready) begin
        position <= position + 26'd1;
        remaining <= remaining - 26'd1;
        delivered = delivered + 1;
        if (remaining == 26'd1)
          readback_busy <= 1'b0;
      end
    end
  end

endmodule
