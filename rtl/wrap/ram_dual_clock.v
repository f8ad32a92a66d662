`timescale 1ps / 1ps

module ram_dual_clock #(
    parameter WIDTH = 16,
    parameter ADDRESS_WIDTH = 10
) (
    input                      write_clock,
    input                      write_enable,
    input  [ADDRESS_WIDTH-1:0] write_address,
    input  [WIDTH-1:0]         write_data,

    input                      read_clock,
    input                      read_enable,
    input  [ADDRESS_WIDTH-1:0] read_address,
    output reg [WIDTH-1:0]     read_data
);

  reg [WIDTH-1:0] memory [0:(1 << ADDRESS_WIDTH)-1];

  always @(posedge write_clock) begin
    if (write_enable)
      memory[write_address] <= write_data;
  end

  always @(posedge read_clock) begin
    if (read_enable)
      read_data <= memory[read_address];
  end

endmodule
