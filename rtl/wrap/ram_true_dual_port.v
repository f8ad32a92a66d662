`timescale 1ps / 1ps

module ram_true_dual_port #(
    parameter WIDTH = 16,
    parameter ADDRESS_WIDTH = 10
) (
    input                      clock_a,
    input                      enable_a,
    input                      write_enable_a,
    input  [ADDRESS_WIDTH-1:0] address_a,
    input  [WIDTH-1:0]         write_data_a,
    output reg [WIDTH-1:0]     read_data_a,

    input                      clock_b,
    input                      enable_b,
    input                      write_enable_b,
    input  [ADDRESS_WIDTH-1:0] address_b,
    input  [WIDTH-1:0]         write_data_b,
    output reg [WIDTH-1:0]     read_data_b
);

  reg [WIDTH-1:0] memory [0:(1 << ADDRESS_WIDTH)-1];

  // port a
  always @(posedge clock_a) begin
    if (enable_a) begin
      if (write_enable_a)
        memory[address_a] <= write_data_a;
      else
        read_data_a <= memory[address_a];
    end
  end

  // port b
  always @(posedge clock_b) begin
    if (enable_b) begin
      if (write_enable_b)
        memory[address_b] <= write_data_b;
      else
        read_data_b <= memory[address_b];
    end
  end

endmodule
