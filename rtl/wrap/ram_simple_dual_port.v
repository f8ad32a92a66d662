`timescale 1ps / 1ps

module ram_simple_dual_port #(
    parameter WIDTH = 16,
    parameter ADDRESS_WIDTH = 10
) (
    input                      clock,
    input                      write_enable,
    input  [ADDRESS_WIDTH-1:0] write_address,
    input  [WIDTH-1:0]         write_data,
    input                      read_enable,
    input  [ADDRESS_WIDTH-1:0] read_address,
    output reg [WIDTH-1:0]     read_data
);

  reg [WIDTH-1:0] memory [0:(1 << ADDRESS_WIDTH)-1];

  always @(posedge clock) begin
    if (write_enable)
      memory[write_address] <= write_data;
  end

  // reading the row being written is undefined on the block RAM
  always @(posedge clock) begin
    if (read_enable) begin
      if (write_enable && write_address == read_address)
        read_data <= {WIDTH{1'bx}};
      else
        read_data <= memory[read_address];
    end
  end

endmodule
