`timescale 1ps / 1ps

module dispatch_buffer (
    input              clock,
    input      [3:0]   phase,

    // port a: row writes
    input              write_enable,
    input      [10:0]  write_row,
    input      [255:0] write_data,

    // port a: commit reads, data two clocks after the request
    input              commit_read,
    input      [10:0]  commit_read_row,
    output reg         commit_read_data_valid,
    output reg [255:0] commit_read_data,

    // port b: the row that enters bank 0 in the next clock
    input      [10:0]  lane_row,

    // lane order, four clocks after the bank 0 access
    output reg [255:0] lane_data
);

  // port b addresses
  // A lane keeps its row for a whole lap of the banks, so the row that bank 0
  // used moves on to bank 1 in the next clock, and so on.
  reg [10:0] bank_row [0:15];

  integer bank;
  always @(posedge clock) begin
    bank_row[0] <= lane_row;
    for (bank = 1; bank < 16; bank = bank + 1)
      bank_row[bank] <= bank_row[bank-1];
  end

  // banks
  wire [255:0] port_a_data;
  wire [255:0] port_b_data;
  wire [10:0]  port_a_row = commit_read ? commit_read_row : write_row;

  genvar index;
  generate
    for (index = 0; index < 16; index = index + 1) begin : banks
      ram_true_dual_port #(
          .WIDTH(16),
          .ADDRESS_WIDTH(11)
      ) bank_memory (
          .clock_a(clock),
          .enable_a(commit_read || write_enable),
          .write_enable_a(write_enable && !commit_read),
          .address_a(port_a_row),
          .write_data_a(write_data[16*index +: 16]),
          .read_data_a(port_a_data[16*index +: 16]),
          .clock_b(clock),
          .enable_b(1'b1),
          .write_enable_b(1'b0),
          .address_b(bank_row[index]),
          .write_data_b(16'd0),
          .read_data_b(port_b_data[16*index +: 16])
      );
    end
  endgenerate

  // commit read data
  reg commit_read_pending;

  always @(posedge clock) begin
    commit_read_pending <= commit_read;
    commit_read_data_valid <= commit_read_pending;
    if (commit_read_pending)
      commit_read_data <= port_a_data;
  end

  // registers after the read port
  reg [255:0] bank_data;

  always @(posedge clock)
    bank_data <= port_b_data;

  // rotation into lane order
  // bank_data of bank b belongs to lane (b - phase + 2) mod 16, so lane l
  // takes bank (l + phase - 2) mod 16. The rotation runs in two registered
  // halves, and the second half uses the amount of the first.
  wire [3:0] amount = phase - 4'd2;

  function [255:0] rotate;
    input [255:0] value;
    input integer step;
    integer lane;
    begin
      for (lane = 0; lane < 16; lane = lane + 1)
        rotate[16*lane +: 16] = value[16*((lane + step) % 16) +: 16];
    end
  endfunction

  reg [255:0] half_rotated;
  reg [1:0]   high_amount;

  wire [255:0] by_one = amount[0] ? rotate(bank_data, 1) : bank_data;
  wire [255:0] by_two = amount[1] ? rotate(by_one, 2) : by_one;
  wire [255:0] by_four = high_amount[0] ? rotate(half_rotated, 4) : half_rotated;
  wire [255:0] by_eight = high_amount[1] ? rotate(by_four, 8) : by_four;

  always @(posedge clock) begin
    half_rotated <= by_two;
    high_amount <= amount[3:2];
    lane_data <= by_eight;
  end

endmodule
