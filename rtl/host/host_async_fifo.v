`timescale 1ps / 1ps

module host_async_fifo #(
    parameter WIDTH = 8,
    parameter ADDRESS_WIDTH = 11
) (
    input                      write_clock,
    input                      write_reset,
    input                      write_valid,
    output                     write_ready,
    input  [WIDTH-1:0]         write_data,
    output [ADDRESS_WIDTH:0]   write_level,

    input                      read_clock,
    input                      read_reset,
    output reg                 read_valid,
    input                      read_ready,
    output [WIDTH-1:0]         read_data,
    output [ADDRESS_WIDTH:0]   read_level
);

  // Both resets are flushes. Each is asserted while either side is in reset,
  // so both pointer sets and their synchronized copies clear together.

  function [ADDRESS_WIDTH:0] to_gray;
    input [ADDRESS_WIDTH:0] binary;
    to_gray = binary ^ (binary >> 1);
  endfunction

  function [ADDRESS_WIDTH:0] to_binary;
    input [ADDRESS_WIDTH:0] gray;
    integer i;
    begin
      to_binary[ADDRESS_WIDTH] = gray[ADDRESS_WIDTH];
      for (i = ADDRESS_WIDTH - 1; i >= 0; i = i - 1)
        to_binary[i] = to_binary[i+1] ^ gray[i];
    end
  endfunction

  localparam [ADDRESS_WIDTH:0] DEPTH = 1 << ADDRESS_WIDTH;

  reg [ADDRESS_WIDTH:0] write_pointer, write_gray;
  reg [ADDRESS_WIDTH:0] read_pointer, read_gray;

  // write side
  reg [ADDRESS_WIDTH:0] read_gray_meta, read_gray_sync;

  wire [ADDRESS_WIDTH:0] read_pointer_seen = to_binary(read_gray_sync);
  wire [ADDRESS_WIDTH:0] write_used = write_pointer - read_pointer_seen;

  assign write_level = write_used;
  assign write_ready = !write_reset && write_used != DEPTH;
  wire write_accept = write_valid && write_ready;

  always @(posedge write_clock or posedge write_reset) begin
    if (write_reset) begin
      write_pointer <= {ADDRESS_WIDTH+1{1'b0}};
      write_gray <= {ADDRESS_WIDTH+1{1'b0}};
      read_gray_meta <= {ADDRESS_WIDTH+1{1'b0}};
      read_gray_sync <= {ADDRESS_WIDTH+1{1'b0}};
    end else begin
      read_gray_meta <= read_gray;
      read_gray_sync <= read_gray_meta;
      if (write_accept) begin
        write_pointer <= write_pointer + 1'b1;
        write_gray <= to_gray(write_pointer + 1'b1);
      end
    end
  end

  // read side, the ram output register is the head entry
  reg [ADDRESS_WIDTH:0] write_gray_meta, write_gray_sync;

  wire [ADDRESS_WIDTH:0] write_pointer_seen = to_binary(write_gray_sync);
  wire empty = read_gray == write_gray_sync;
  wire fetch = !read_reset && !empty && (!read_valid || read_ready);

  assign read_level = write_pointer_seen - read_pointer + read_valid;

  always @(posedge read_clock or posedge read_reset) begin
    if (read_reset) begin
      read_pointer <= {ADDRESS_WIDTH+1{1'b0}};
      read_gray <= {ADDRESS_WIDTH+1{1'b0}};
      write_gray_meta <= {ADDRESS_WIDTH+1{1'b0}};
      write_gray_sync <= {ADDRESS_WIDTH+1{1'b0}};
      read_valid <= 1'b0;
    end else begin
      write_gray_meta <= write_gray;
      write_gray_sync <= write_gray_meta;
      if (fetch) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray <= to_gray(read_pointer + 1'b1);
        read_valid <= 1'b1;
      end else if (read_ready) begin
        read_valid <= 1'b0;
      end
    end
  end

  ram_dual_clock #(
      .WIDTH(WIDTH),
      .ADDRESS_WIDTH(ADDRESS_WIDTH)
  ) storage (
      .write_clock(write_clock),
      .write_enable(write_accept),
      .write_address(write_pointer[ADDRESS_WIDTH-1:0]),
      .write_data(write_data),
      .read_clock(read_clock),
      .read_enable(fetch),
      .read_address(read_pointer[ADDRESS_WIDTH-1:0]),
      .read_data(read_data)
  );

endmodule
