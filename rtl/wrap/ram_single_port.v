`timescale 1ps / 1ps

module ram_single_port #(
    parameter WIDTH = 16,
    parameter ADDRESS_WIDTH = 10
) (
    input                      clock,
    input                      enable,
    input                      write_enable,
    input  [ADDRESS_WIDTH-1:0] address,
    input  [WIDTH-1:0]         write_data,
    output reg [WIDTH-1:0]     read_data
);

  reg [WIDTH-1:0] memory [0:(1 << ADDRESS_WIDTH)-1];

  // a write cycle leaves read_data unchanged
  always @(posedge clock) begin
    if (enable) begin
      if (write_enable)
        memory[address] <= write_data;
      else
        read_data <= memory[address];
    end
  end

endmodule
