`timescale 1ps / 1ps

module result_fifo #(
    parameter WIDTH = 51,
    parameter ADDRESS_WIDTH = 9
) (
    input                    write_clock,
    input                    write_reset_n,
    output                   write_flush,
    input                    write_enable,
    input  [WIDTH-1:0]       write_data,
    output [ADDRESS_WIDTH:0] write_level,

    input                    read_clock,
    input                    read_reset_n,
    output                   read_flush,
    output reg               read_valid,
    input                    read_ready,
    output [WIDTH-1:0]       read_data,
    output [ADDRESS_WIDTH:0] read_level
);

  localparam [ADDRESS_WIDTH:0] DEPTH = 1 << ADDRESS_WIDTH;

  function [ADDRESS_WIDTH:0] binary_to_gray;
    input [ADDRESS_WIDTH:0] value;
    binary_to_gray = value ^ (value >> 1);
  endfunction

  // each bit is the parity of the bits above it, taken as its own tree
  function [ADDRESS_WIDTH:0] gray_to_binary;
    input [ADDRESS_WIDTH:0] value;
    integer bit_index;
    for (bit_index = 0; bit_index <= ADDRESS_WIDTH; bit_index = bit_index + 1)
      gray_to_binary[bit_index] = ^(value >> bit_index);
  endfunction

  // flush handshake
  // A reset of either side clears both pointer sets and their synchronized
  // copies, and each side leaves the flush on its own clock once both
  // resets have ended.
  wire flush_request = !write_reset_n || !read_reset_n;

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

  reg [ADDRESS_WIDTH:0]   write_pointer, write_gray;
  reg [ADDRESS_WIDTH-1:0] read_pointer;
  reg [ADDRESS_WIDTH:0]   read_gray, read_pointer_following, read_gray_following;
  reg [ADDRESS_WIDTH:0]   taken_pointer, taken_gray;

  // The synchronized pointers are converted to binary in a register stage
  // of their own, which adds a clock to each crossing and keeps the xor
  // chain out of the fifo control paths.

  // write side
  wire [ADDRESS_WIDTH:0] read_gray_synchronized;
  reg  [ADDRESS_WIDTH:0] read_pointer_synchronized;

  assign write_level = write_pointer - read_pointer_synchronized;

  wire write_accept = write_enable && !write_flush && write_level != DEPTH;
  wire [ADDRESS_WIDTH:0] write_pointer_next = write_pointer + 1'b1;

  always @(posedge write_clock or posedge write_flush) begin
    if (write_flush) begin
      write_pointer <= {(ADDRESS_WIDTH+1){1'b0}};
      write_gray <= {(ADDRESS_WIDTH+1){1'b0}};
      read_pointer_synchronized <= {(ADDRESS_WIDTH+1){1'b0}};
    end else begin
      read_pointer_synchronized <= gray_to_binary(read_gray_synchronized);
      if (write_accept) begin
        write_pointer <= write_pointer_next;
        write_gray <= binary_to_gray(write_pointer_next);
      end
    end
  end

  link_synchronizer #(
      .WIDTH(ADDRESS_WIDTH + 1)
  ) read_pointer_crossing (
      .clock(write_clock),
      .reset_n(!write_flush),
      .data_in(taken_gray),
      .data_out(read_gray_synchronized)
  );

  // read side, first word falls through
  // The fill flag is the registered result of comparing the next read
  // pointer with the next synchronized write pointer, both in Gray code, so
  // the fetch, which enables the pointers and the block RAM, starts at a
  // flip-flop. The pointer one ahead is kept in both codes for the compare.
  wire [ADDRESS_WIDTH:0] write_gray_synchronized;
  reg  [ADDRESS_WIDTH:0] write_pointer_synchronized;
  reg                    memory_filled;

  // The block RAM output register makes a read take two clocks, so words are
  // fetched ahead into a queue of four. A place is held from the fetch until
  // the word is taken, which takes four clocks at one word a clock. The
  // write side and both levels count a word until it is taken, so the
  // queue adds nothing to the depth.
  reg  [WIDTH-1:0] queue [0:3];
  reg  [1:0]       queue_write, queue_read;
  reg  [2:0]       queue_count, words_held;
  reg  [1:0]       fetched;
  reg              room;

  wire take = read_valid && read_ready;
  wire fetch = !read_flush && memory_filled && room;
  wire arriving = fetched[1];
  wire [ADDRESS_WIDTH:0] read_pointer_after = read_pointer_following + 1'b1;
  wire [2:0] queue_count_next = queue_count + {2'd0, arriving} - {2'd0, take};
  wire [2:0] words_held_next = words_held + {2'd0, fetch} - {2'd0, take};
  wire [WIDTH-1:0] memory_data;

  assign read_data = queue[queue_read];
  assign read_level = write_pointer_synchronized - taken_pointer;

  always @(posedge read_clock or posedge read_flush) begin
    if (read_flush) begin
      read_pointer <= {ADDRESS_WIDTH{1'b0}};
      read_gray <= {(ADDRESS_WIDTH+1){1'b0}};
      read_pointer_following <= {{ADDRESS_WIDTH{1'b0}}, 1'b1};
      read_gray_following <= binary_to_gray({{ADDRESS_WIDTH{1'b0}}, 1'b1});
      write_pointer_synchronized <= {(ADDRESS_WIDTH+1){1'b0}};
      memory_filled <= 1'b0;
      fetched <= 2'b00;
      taken_pointer <= {(ADDRESS_WIDTH+1){1'b0}};
      taken_gray <= {(ADDRESS_WIDTH+1){1'b0}};
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
      words_held <= 3'd0;
      room <= 1'b1;
      read_valid <= 1'b0;
    end else begin
      write_pointer_synchronized <= gray_to_binary(write_gray_synchronized);
      memory_filled <= fetch ? read_gray_following != write_gray_synchronized :
                               read_gray != write_gray_synchronized;
      if (fetch) begin
        read_pointer <= read_pointer_following[ADDRESS_WIDTH-1:0];
        read_gray <= read_gray_following;
        read_pointer_following <= read_pointer_after;
        read_gray_following <= binary_to_gray(read_pointer_after);
      end

      fetched <= {fetched[0], fetch};
      if (arriving)
        queue_write <= queue_write + 2'd1;
      if (take) begin
        taken_pointer <= taken_pointer + 1'b1;
        taken_gray <= binary_to_gray(taken_pointer + 1'b1);
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count_next;
      words_held <= words_held_next;
      room <= words_held_next != 3'd4;
      read_valid <= queue_count_next != 3'd0;
    end
  end

  always @(posedge read_clock)
    if (arriving)
      queue[queue_write] <= memory_data;

  link_synchronizer #(
      .WIDTH(ADDRESS_WIDTH + 1)
  ) write_pointer_crossing (
      .clock(read_clock),
      .reset_n(!read_flush),
      .data_in(write_gray),
      .data_out(write_gray_synchronized)
  );

  // storage
  ram_dual_clock #(
      .WIDTH(WIDTH),
      .ADDRESS_WIDTH(ADDRESS_WIDTH),
      .OUTPUT_REGISTER(1)
  ) storage (
      .write_clock(write_clock),
      .write_enable(write_accept),
      .write_address(write_pointer[ADDRESS_WIDTH-1:0]),
      .write_data(write_data),
      .read_clock(read_clock),
      .read_enable(fetch),
      .read_address(read_pointer),
      .read_data(memory_data)
  );

endmodule
