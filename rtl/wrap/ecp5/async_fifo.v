module async_fifo #(
    parameter WIDTH = 16,
    parameter ADDRESS_WIDTH = 9,
    parameter DECODE_REGISTER = 1,
    parameter READ_AHEAD = 0
) (
    input                    write_clock,
    input                    write_reset_n,
    output                   write_flush,
    input                    write_enable,
    output                   write_ready,
    input  [WIDTH-1:0]       write_data,
    output [ADDRESS_WIDTH:0] write_level,

    input                    read_clock,
    input                    read_reset_n,
    output                   read_flush,
    output                   read_valid,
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
  // A reset on either side clears both pointer sets and their synchronized
  // copies, and each side leaves the flush two of its own clocks after both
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

  // pointer crossings
  reg  [ADDRESS_WIDTH:0] write_gray;
  wire [ADDRESS_WIDTH:0] released_gray;
  wire [ADDRESS_WIDTH:0] write_gray_synchronized, released_gray_synchronized;
  wire [ADDRESS_WIDTH:0] write_pointer_synchronized, released_pointer_synchronized;

  synchronizer #(
      .WIDTH(ADDRESS_WIDTH + 1)
  ) write_pointer_crossing (
      .clock(read_clock),
      .reset_n(!read_flush),
      .data_in(write_gray),
      .data_out(write_gray_synchronized)
  );

  synchronizer #(
      .WIDTH(ADDRESS_WIDTH + 1)
  ) read_pointer_crossing (
      .clock(write_clock),
      .reset_n(!write_flush),
      .data_in(released_gray),
      .data_out(released_gray_synchronized)
  );

  // The decode register adds a clock to each crossing and keeps the xor
  // chain out of the fifo control paths.
  generate
    if (DECODE_REGISTER) begin : decode_registered
      reg [ADDRESS_WIDTH:0] write_decoded, read_decoded;

      always @(posedge read_clock or posedge read_flush) begin
        if (read_flush)
          write_decoded <= {(ADDRESS_WIDTH+1){1'b0}};
        else
          write_decoded <= gray_to_binary(write_gray_synchronized);
      end

      always @(posedge write_clock or posedge write_flush) begin
        if (write_flush)
          read_decoded <= {(ADDRESS_WIDTH+1){1'b0}};
        else
          read_decoded <= gray_to_binary(released_gray_synchronized);
      end

      assign write_pointer_synchronized = write_decoded;
      assign released_pointer_synchronized = read_decoded;
    end else begin : decode_direct
      assign write_pointer_synchronized = gray_to_binary(write_gray_synchronized);
      assign released_pointer_synchronized = gray_to_binary(released_gray_synchronized);
    end
  endgenerate

  // write side
  // The level and the full test are registered, and both outcomes of a
  // write are computed ahead, so that the write enable only selects one.
  // They take a released word a clock late, which can only hold the fifo
  // full for a clock longer.
  reg  [ADDRESS_WIDTH:0] write_pointer;
  reg  [ADDRESS_WIDTH:0] write_level_held;
  reg                    write_room;
  wire [ADDRESS_WIDTH:0] write_pointer_next = write_pointer + 1'b1;
  wire                   write_accept = write_enable && write_ready;
  wire [ADDRESS_WIDTH:0] level_kept = write_pointer - released_pointer_synchronized;
  wire [ADDRESS_WIDTH:0] level_written = write_pointer_next - released_pointer_synchronized;
  wire [ADDRESS_WIDTH:0] write_level_after = write_accept ? level_written : level_kept;
  wire                   room_after = write_accept ? level_written != DEPTH : level_kept != DEPTH;

  assign write_level = write_level_held;
  assign write_ready = !write_flush && write_room;

  always @(posedge write_clock or posedge write_flush) begin
    if (write_flush) begin
      write_pointer <= {(ADDRESS_WIDTH+1){1'b0}};
      write_gray <= {(ADDRESS_WIDTH+1){1'b0}};
      write_level_held <= {(ADDRESS_WIDTH+1){1'b0}};
      write_room <= 1'b1;
    end else begin
      if (write_accept) begin
        write_pointer <= write_pointer_next;
        write_gray <= binary_to_gray(write_pointer_next);
      end
      write_level_held <= write_level_after;
      write_room <= room_after;
    end
  end

  // read side
  // A word is released back to the write side when it is taken, so both
  // levels count the words fetched ahead.
  wire                     fetch;
  wire [ADDRESS_WIDTH-1:0] fetch_address;
  wire [WIDTH-1:0]         memory_data;

  generate
    if (!READ_AHEAD) begin : first_word_through
      // the block RAM read register holds the head word
      reg [ADDRESS_WIDTH:0] read_pointer, read_gray;
      reg                   head_valid;

      wire memory_empty = DECODE_REGISTER ? read_pointer == write_pointer_synchronized :
                                            read_gray == write_gray_synchronized;
      wire [ADDRESS_WIDTH:0] read_pointer_next = read_pointer + 1'b1;

      assign fetch = !memory_empty && (!head_valid || read_ready);
      assign fetch_address = read_pointer[ADDRESS_WIDTH-1:0];
      assign released_gray = read_gray;
      assign read_valid = head_valid;
      assign read_data = memory_data;
      assign read_level = write_pointer_synchronized - read_pointer + {{ADDRESS_WIDTH{1'b0}}, head_valid};

      always @(posedge read_clock or posedge read_flush) begin
        if (read_flush) begin
          read_pointer <= {(ADDRESS_WIDTH+1){1'b0}};
          read_gray <= {(ADDRESS_WIDTH+1){1'b0}};
          head_valid <= 1'b0;
        end else begin
          if (fetch) begin
            read_pointer <= read_pointer_next;
            read_gray <= binary_to_gray(read_pointer_next);
          end
          if (fetch)
            head_valid <= 1'b1;
          else if (read_ready)
            head_valid <= 1'b0;
        end
      end
    end else begin : fetched_ahead
      // The block RAM output register makes a read take two clocks, so words
      // are fetched ahead into a queue of four. A place is held from the
      // fetch until the word is taken, which takes four clocks at one word a
      // clock.
      // The fill flag is the registered compare of the next read pointer with
      // the next synchronized write pointer, both in Gray code, so the fetch
      // starts at a flip-flop. The pointer one ahead is kept in both codes.
      reg [ADDRESS_WIDTH-1:0] read_pointer;
      reg [ADDRESS_WIDTH:0]   read_gray, read_pointer_following, read_gray_following;
      reg [ADDRESS_WIDTH:0]   taken_pointer, taken_gray;
      reg                     memory_filled;
      reg [WIDTH-1:0]         queue [0:3];
      reg [1:0]               queue_write, queue_read;
      reg [2:0]               queue_count, words_held;
      reg [1:0]               fetched;
      reg                     room, queue_valid;

      wire take = queue_valid && read_ready;
      wire arriving = fetched[1];
      wire [ADDRESS_WIDTH:0] read_pointer_after = read_pointer_following + 1'b1;
      wire [2:0] queue_count_next = queue_count + {2'd0, arriving} - {2'd0, take};
      wire [2:0] words_held_next = words_held + {2'd0, fetch} - {2'd0, take};

      assign fetch = !read_flush && memory_filled && room;
      assign fetch_address = read_pointer;
      assign released_gray = taken_gray;
      assign read_valid = queue_valid;
      assign read_data = queue[queue_read];
      assign read_level = write_pointer_synchronized - taken_pointer;

      always @(posedge read_clock or posedge read_flush) begin
        if (read_flush) begin
          read_pointer <= {ADDRESS_WIDTH{1'b0}};
          read_gray <= {(ADDRESS_WIDTH+1){1'b0}};
          read_pointer_following <= {{ADDRESS_WIDTH{1'b0}}, 1'b1};
          read_gray_following <= binary_to_gray({{ADDRESS_WIDTH{1'b0}}, 1'b1});
          memory_filled <= 1'b0;
          fetched <= 2'b00;
          taken_pointer <= {(ADDRESS_WIDTH+1){1'b0}};
          taken_gray <= {(ADDRESS_WIDTH+1){1'b0}};
          queue_write <= 2'd0;
          queue_read <= 2'd0;
          queue_count <= 3'd0;
          words_held <= 3'd0;
          room <= 1'b1;
          queue_valid <= 1'b0;
        end else begin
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
          queue_valid <= queue_count_next != 3'd0;
        end
      end

      always @(posedge read_clock)
        if (arriving)
          queue[queue_write] <= memory_data;
    end
  endgenerate

  // storage
  ram_dual_clock #(
      .WIDTH(WIDTH),
      .ADDRESS_WIDTH(ADDRESS_WIDTH),
      .OUTPUT_REGISTER(READ_AHEAD)
  ) storage (
      .write_clock(write_clock),
      .write_enable(write_accept),
      .write_address(write_pointer[ADDRESS_WIDTH-1:0]),
      .write_data(write_data),
      .read_clock(read_clock),
      .read_enable(fetch),
      .read_address(fetch_address),
      .read_data(memory_data)
  );

endmodule
