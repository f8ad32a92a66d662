`timescale 1ps / 1ps

module trace_async_fifo #(
    parameter WIDTH = 49,
    parameter ADDRESS_WIDTH = 10
) (
    input                    write_clock,
    input                    write_reset,
    output                   write_flush,
    input                    write_enable,
    input  [WIDTH-1:0]       write_data,
    output [ADDRESS_WIDTH:0] write_level,

    input                    read_clock,
    input                    read_reset,
    output                   read_flush,
    output reg               read_valid,
    input                    read_ready,
    output [WIDTH-1:0]       read_data
);

  function [ADDRESS_WIDTH:0] binary_to_gray;
    input [ADDRESS_WIDTH:0] value;
    binary_to_gray = value ^ (value >> 1);
  endfunction

  // each bit reduced on its own, not rippled
  function [ADDRESS_WIDTH:0] gray_to_binary;
    input [ADDRESS_WIDTH:0] value;
    integer bit_index;
    for (bit_index = 0; bit_index <= ADDRESS_WIDTH; bit_index = bit_index + 1)
      gray_to_binary[bit_index] = ^(value >> bit_index);
  endfunction

  // flush handshake
  // A reset on either side resets both pointer sets and their synchronized
  // copies at once, and each side leaves the flush on its own clock only
  // after both resets have ended.
  wire flush_request = write_reset | read_reset;

  reset_synchronizer write_bridge (
      .clock(write_clock),
      .reset_in(flush_request),
      .reset_out(write_flush)
  );

  reset_synchronizer read_bridge (
      .clock(read_clock),
      .reset_in(flush_request),
      .reset_out(read_flush)
  );

  reg  [ADDRESS_WIDTH:0] write_pointer, write_gray;
  reg  [ADDRESS_WIDTH:0] read_pointer, read_gray;

  // write side
  // The far pointer is decoded into a register, which keeps the level
  // conservative by one more clock.
  wire [ADDRESS_WIDTH:0] read_gray_synchronized;
  reg  [ADDRESS_WIDTH:0] read_pointer_synchronized;

  always @(posedge write_clock or posedge write_flush) begin
    if (write_flush)
      read_pointer_synchronized <= {(ADDRESS_WIDTH+1){1'b0}};
    else
      read_pointer_synchronized <= gray_to_binary(read_gray_synchronized);
  end

  assign write_level = write_pointer - read_pointer_synchronized;

  // full is registered from the pointers after this clock's write
  reg  write_full;
  wire write_accept = write_enable && !write_full;
  wire [ADDRESS_WIDTH:0] write_pointer_next = write_pointer + 1'b1;
  wire [ADDRESS_WIDTH:0] write_pointer_after = write_accept ? write_pointer_next : write_pointer;

  always @(posedge write_clock or posedge write_flush) begin
    if (write_flush) begin
      write_pointer <= {(ADDRESS_WIDTH+1){1'b0}};
      write_gray <= {(ADDRESS_WIDTH+1){1'b0}};
      write_full <= 1'b0;
    end else begin
      write_pointer <= write_pointer_after;
      write_gray <= binary_to_gray(write_pointer_after);
      write_full <= write_pointer_after == {~read_pointer_synchronized[ADDRESS_WIDTH],
                                            read_pointer_synchronized[ADDRESS_WIDTH-1:0]};
    end
  end

  trace_synchronizer #(
      .WIDTH(ADDRESS_WIDTH + 1)
  ) read_pointer_crossing (
      .clock(write_clock),
      .reset(write_flush),
      .data_in(read_gray),
      .data_out(read_gray_synchronized)
  );

  // read side, first word falls through
  wire [ADDRESS_WIDTH:0] write_gray_synchronized;
  reg  [ADDRESS_WIDTH:0] write_pointer_synchronized;

  always @(posedge read_clock or posedge read_flush) begin
    if (read_flush)
      write_pointer_synchronized <= {(ADDRESS_WIDTH+1){1'b0}};
    else
      write_pointer_synchronized <= gray_to_binary(write_gray_synchronized);
  end

  wire memory_empty = read_pointer == write_pointer_synchronized;
  wire fetch = !memory_empty && (!read_valid || read_ready);
  wire [ADDRESS_WIDTH:0] read_pointer_next = read_pointer + 1'b1;

  always @(posedge read_clock or posedge read_flush) begin
    if (read_flush) begin
      read_pointer <= {(ADDRESS_WIDTH+1){1'b0}};
      read_gray <= {(ADDRESS_WIDTH+1){1'b0}};
      read_valid <= 1'b0;
    end else begin
      if (fetch) begin
        read_pointer <= read_pointer_next;
        read_gray <= binary_to_gray(read_pointer_next);
      end
      if (fetch)
        read_valid <= 1'b1;
      else if (read_ready)
        read_valid <= 1'b0;
    end
  end

  trace_synchronizer #(
      .WIDTH(ADDRESS_WIDTH + 1)
  ) write_pointer_crossing (
      .clock(read_clock),
      .reset(read_flush),
      .data_in(write_gray),
      .data_out(write_gray_synchronized)
  );

  // storage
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
