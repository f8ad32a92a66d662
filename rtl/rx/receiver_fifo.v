`timescale 1ps / 1ps

module receiver_fifo (
    // write side, rx domain
    input          write_clock,
    input          write_reset_n,
    input          data_write,
    input  [143:0] data_entry,
    input          commit,
    input          rollback,
    input  [45:0]  control_entry,
    output reg     room_single,
    output reg     room_short,
    output reg     room_long,
    output reg     control_full,

    // read side, core domain
    input          read_clock,
    input          read_reset_n,
    output         read_flush,
    output         control_valid,
    input          control_ready,
    output [47:0]  control_header,
    output [1:0]   control_epoch,
    output         data_valid,
    input          data_ready,
    output [143:0] data_word,
    output [9:0]   data_level,
    output [6:0]   control_level
);

  function [9:0] gray10;
    input [9:0] value;
    gray10 = value ^ (value >> 1);
  endfunction

  function [6:0] gray7;
    input [6:0] value;
    gray7 = value ^ (value >> 1);
  endfunction

  // each bit is its own xor of the code bits above it, not a ripple
  function [9:0] binary10;
    input [9:0] code;
    integer bit_index;
    for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1)
      binary10[bit_index] = ^(code >> bit_index);
  endfunction

  function [6:0] binary7;
    input [6:0] code;
    integer bit_index;
    for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1)
      binary7[bit_index] = ^(code >> bit_index);
  endfunction

  // flush handshake
  // A reset on either side clears both pointer sets and their synchronized
  // copies. Each side leaves the flush two of its own clocks after both
  // resets have ended, and its port stays idle until then.
  wire flush_request = !write_reset_n || !read_reset_n;
  wire write_flush;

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

  // write side
  // The data pointer advances speculatively through a record and goes back
  // to the committed pointer on a rollback.
  reg  [9:0] write_speculative, write_committed, committed_gray;
  reg  [6:0] control_write, control_gray;
  reg  [9:0] read_pointer, limit_single, limit_short, limit_long;
  reg  [6:0] control_read_pointer, control_limit;
  wire [9:0] read_gray_synchronized;
  wire [6:0] control_read_gray_synchronized;
  wire [9:0] speculative_next = write_speculative + {9'd0, data_write};

  // The framer registers the commit, so the entry of the record is the one
  // held from the clock before. It is written in the clock in which the
  // control pointer moves, a clock before the Gray copy shows it.
  reg [45:0] entry_held;

  always @(posedge write_clock)
    entry_held <= control_entry;

  always @(posedge write_clock or posedge write_flush) begin
    if (write_flush) begin
      write_speculative <= 10'd0;
      write_committed <= 10'd0;
      committed_gray <= 10'd0;
      control_write <= 7'd0;
      control_gray <= 7'd0;
      read_pointer <= 10'd0;
      limit_single <= 10'd512;
      limit_short <= 10'd498;
      limit_long <= 10'd484;
      control_read_pointer <= 7'd0;
      control_limit <= 7'd63;
    end else begin
      write_speculative <= rollback ? write_committed : speculative_next;
      if (commit) begin
        write_committed <= speculative_next;
        control_write <= control_write + 7'd1;
      end
      committed_gray <= gray10(write_committed);
      control_gray <= gray7(control_write);
      read_pointer <= binary10(read_gray_synchronized);
      limit_single <= read_pointer + 10'd512;
      limit_short <= read_pointer + 10'd498;
      limit_long <= read_pointer + 10'd484;
      control_read_pointer <= binary7(control_read_gray_synchronized);
      control_limit <= control_read_pointer + 7'd63;
    end
  end

  // room for a record of 1, 15 or 29 entries
  // The flags lag the write pointer by a clock. They are read in the first
  // payload clock of a record, at least two clocks after the last write of
  // the record before. The limits lag the read pointer by a further clock,
  // and the read pointer only advances, so the flags never show more room
  // than there is. Each limit is the read pointer plus the fill that still
  // leaves room. The write pointer is below a limit when their difference
  // is 512 or more, and the single entry test rules out the wrapped
  // differences of a fill above 512, so no compare follows the subtraction.
  wire below_single = write_speculative - limit_single >= 10'd512;
  wire below_short = write_speculative - limit_short >= 10'd512;
  wire below_long = write_speculative - limit_long >= 10'd512;

  // The control flag shows full at 63 entries. It lags the control pointer
  // by a clock, and the record before may commit in the very clock in which
  // the next record reads the flag, so one entry is kept for that commit.
  // As with the data limits, the write pointer is below the limit when their
  // difference is 64 or more.
  wire control_below = control_write - control_limit >= 7'd64;

  always @(posedge write_clock or posedge write_flush) begin
    if (write_flush) begin
      room_single <= 1'b0;
      room_short <= 1'b0;
      room_long <= 1'b0;
      control_full <= 1'b1;
    end else begin
      room_single <= below_single;
      room_short <= below_single && below_short;
      room_long <= below_single && below_long;
      control_full <= !control_below;
    end
  end

  // read side
  // The RAM read latch holds the head entry. An entry is fetched into
  // it when the latch is empty or its entry is taken, so one entry passes
  // per clock. The write side is given the taken pointer, not the fetch
  // pointer, so the room and level arithmetic is that of the read pointer
  // alone.
  reg  [9:0]  data_read, data_read_gray, data_limit;
  reg  [6:0]  control_read, control_read_gray, control_fetch;
  reg         head_valid, counted, fetched;
  wire [6:0]  control_gray_synchronized;
  wire [9:0]  committed_gray_synchronized;
  wire [6:0]  control_written = binary7(control_gray_synchronized);
  wire [9:0]  data_committed = binary10(committed_gray_synchronized);
  wire [45:0] head;

  wire [9:0] head_entries = head[42:41] != 2'd1 ? 10'd1 : head[45] ? 10'd15 : 10'd29;

  assign control_valid = head_valid;
  assign control_header = {2'b00, head[42:0], 3'd0};
  assign control_epoch = head[44:43];

  // A record's data words are released when its control entry reaches the
  // head, so data is never read ahead of the entry that describes it.
  wire control_pop = head_valid && control_ready;
  wire control_fetch_enable = control_fetch != control_written && (!head_valid || control_ready);
  wire data_fetch = data_read != data_limit && (!fetched || data_ready);

  always @(posedge read_clock or posedge read_flush) begin
    if (read_flush) begin
      control_read <= 7'd0;
      control_read_gray <= 7'd0;
      control_fetch <= 7'd0;
      head_valid <= 1'b0;
      data_read <= 10'd0;
      data_read_gray <= 10'd0;
      data_limit <= 10'd0;
      counted <= 1'b0;
      fetched <= 1'b0;
    end else begin
      if (control_fetch_enable) begin
        control_fetch <= control_fetch + 7'd1;
        head_valid <= 1'b1;
      end else if (control_ready) begin
        head_valid <= 1'b0;
      end

      if (head_valid && !counted)
        data_limit <= data_limit + head_entries;
      if (control_pop) begin
        control_read <= control_read + 7'd1;
        counted <= 1'b0;
      end else if (head_valid) begin
        counted <= 1'b1;
      end
      control_read_gray <= gray7(control_pop ? control_read + 7'd1 : control_read);

      if (data_fetch) begin
        data_read <= data_read + 10'd1;
        fetched <= 1'b1;
      end else if (data_ready) begin
        fetched <= 1'b0;
      end
      data_read_gray <= gray10(data_fetch ? data_read + 10'd1 : data_read);
    end
  end

  assign data_valid = fetched;
  assign data_level = data_committed - data_read + {9'd0, fetched};
  assign control_level = control_written - control_read;

  // storage
  // The control entries are kept in a RAM macro like the data, so that both
  // memories are placed at the receiver beside the framer that writes them.
  ram_dual_clock #(
      .WIDTH(46),
      .ADDRESS_WIDTH(6)
  ) control_memory (
      .write_clock(write_clock),
      .write_enable(commit),
      .write_address(control_write[5:0]),
      .write_data(entry_held),
      .read_clock(read_clock),
      .read_enable(control_fetch_enable),
      .read_address(control_fetch[5:0]),
      .read_data(head)
  );

  ram_dual_clock #(
      .WIDTH(144),
      .ADDRESS_WIDTH(9)
  ) data_memory (
      .write_clock(write_clock),
      .write_enable(data_write),
      .write_address(write_speculative[8:0]),
      .write_data(data_entry),
      .read_clock(read_clock),
      .read_enable(data_fetch),
      .read_address(data_read[8:0]),
      .read_data(data_word)
  );

  // pointer crossings
  synchronizer #(
      .WIDTH(17)
  ) write_crossing (
      .clock(read_clock),
      .reset_n(!read_flush),
      .data_in({control_gray, committed_gray}),
      .data_out({control_gray_synchronized, committed_gray_synchronized})
  );

  synchronizer #(
      .WIDTH(17)
  ) read_crossing (
      .clock(write_clock),
      .reset_n(!write_flush),
      .data_in({control_read_gray, data_read_gray}),
      .data_out({control_read_gray_synchronized, read_gray_synchronized})
  );

endmodule
