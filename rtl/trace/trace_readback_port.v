`timescale 1ps / 1ps

module trace_readback_port (
    input             clock,
    input             reset,

    input             readback_start,
    input      [25:0] readback_offset,
    input      [25:0] readback_length,
    output            readback_busy,
    output reg        readback_aborted,
    output            readback_valid,
    input             readback_ready,
    output reg [7:0]  readback_byte,

    output            request_valid,
    input             request_ready,
    output     [51:0] request_data,

    input             fifo_flush,
    input             fifo_valid,
    output            fifo_ready,
    input      [31:0] fifo_data
);

  wire flush_seen;

  synchronizer #(
      .RESET_VALUE(1'b1)
  ) flush_crossing (
      .clock(clock),
      .reset_n(!reset),
      .data_in(fifo_flush),
      .data_out(flush_seen)
  );

  reg        busy;
  reg [25:0] bytes_remaining;
  reg [1:0]  byte_index;

  // no start is taken while either side of the path is in reset
  assign readback_busy = busy || flush_seen || !request_ready;
  wire start = readback_start && !readback_busy && readback_length != 26'd0;

  assign request_valid = start;
  assign request_data = {readback_offset, readback_length};

  assign readback_valid = busy && fifo_valid && !flush_seen;
  wire deliver = readback_valid && readback_ready;
  wire last_byte = bytes_remaining == 26'd1;
  assign fifo_ready = deliver && (byte_index == 2'd3 || last_byte);

  // byte 0 of a word is in bits [31:24]
  always @(*) begin
    case (byte_index)
      2'd0: readback_byte = fifo_data[31:24];
      2'd1: readback_byte = fifo_data[23:16];
      2'd2: readback_byte = fifo_data[15:8];
      default: readback_byte = fifo_data[7:0];
    endcase
  end

  always @(posedge clock or posedge reset) begin
    if (reset) begin
      busy <= 1'b0;
      bytes_remaining <= 26'd0;
      byte_index <= 2'd0;
      readback_aborted <= 1'b0;
    end else if (busy && flush_seen) begin
      busy <= 1'b0;
      readback_aborted <= 1'b1;
    end else if (start) begin
      busy <= 1'b1;
      bytes_remaining <= readback_length;
      byte_index <= readback_offset[1:0];
      readback_aborted <= 1'b0;
    end else if (deliver) begin
      bytes_remaining <= bytes_remaining - 26'd1;
      byte_index <= byte_index + 2'd1;
      if (last_byte)
        busy <= 1'b0;
    end
  end

endmodule
