`timescale 1ps / 1ps

module clock_pll #(
    parameter LOCK_CYCLES = 64
) (
    input      reference_clock,
    input      reset,
    output reg core_clock,
    output reg sdram_clock,
    output reg tx_clock,
    output reg tx_90_clock,
    output reg locked
);

  // Edge times are counted in eighths of the 600 MHz VCO period (625/3 ps)
  // from the lock instant and rounded per edge, so the outputs keep their
  // exact 12:6:5 ratios and the 90 degree offset without drift.
  localparam CORE_HALF = 48;
  localparam SDRAM_HALF = 24;
  localparam TX_HALF = 20;
  localparam TX_90_OFFSET = 10;

  reg [15:0] lock_count;

  initial locked = 1'b0;

  always @(posedge reference_clock or posedge reset) begin
    if (reset) begin
      lock_count <= 16'd0;
      locked <= 1'b0;
    end else if (!locked) begin
      if (lock_count == LOCK_CYCLES - 1)
        locked <= 1'b1;
      lock_count <= lock_count + 16'd1;
    end
  end

  function [63:0] edge_time;
    input [63:0] start;
    input [63:0] ticks;
    edge_time = start + (ticks * 64'd625) / 64'd3;
  endfunction

  // output generators
  always begin : core_generator
    reg [63:0] start, index;
    core_clock = 1'b0;
    wait (locked === 1'b1);
    start = $time;
    index = 0;
    while (locked === 1'b1) begin
      #(edge_time(start, index * CORE_HALF) - $time);
      core_clock = ~index[0];
      index = index + 1;
    end
  end

  always begin : sdram_generator
    reg [63:0] start, index;
    sdram_clock = 1'b0;
    wait (locked === 1'b1);
    start = $time;
    index = 0;
    while (locked === 1'b1) begin
      #(edge_time(start, index * SDRAM_HALF) - $time);
      sdram_clock = ~index[0];
      index = index + 1;
    end
  end

  always begin : tx_generator
    reg [63:0] start, index;
    tx_clock = 1'b0;
    wait (locked === 1'b1);
    start = $time;
    index = 0;
    while (locked === 1'b1) begin
      #(edge_time(start, index * TX_HALF) - $time);
      tx_clock = ~index[0];
      index = index + 1;
    end
  end

  always begin : tx_90_generator
    reg [63:0] start, index;
    tx_90_clock = 1'b0;
    wait (locked === 1'b1);
    start = $time;
    index = 0;
    while (locked === 1'b1) begin
      #(edge_time(start, TX_90_OFFSET + index * TX_HALF) - $time);
      tx_90_clock = ~index[0];
      index = index + 1;
    end
  end

endmodule
