`timescale 1ps / 1ps

module ram_simple_dual_port #(
    parameter WIDTH = 16,
    parameter ADDRESS_WIDTH = 10,
    parameter OUTPUT_REGISTER = 0
) (
    input                      clock,
    input                      write_enable,
    input  [ADDRESS_WIDTH-1:0] write_address,
    input  [WIDTH-1:0]         write_data,
    input                      read_enable,
    input  [ADDRESS_WIDTH-1:0] read_address,
    output [WIDTH-1:0]         read_data
);

  reg [WIDTH-1:0] memory [0:(1 << ADDRESS_WIDTH)-1];
  reg [WIDTH-1:0] read_latch;

  always @(posedge clock) begin
    if (write_enable)
      memory[write_address] <= write_data;
  end

  // reading the row being written is undefined on the block RAM
  always @(posedge clock) begin
    if (read_enable) begin
      if (write_enable && write_address == read_address)
        read_latch <= {WIDTH{1'bx}};
      else
        read_latch <= memory[read_address];
    end
  end

  // The output register loads every clock, so read data appears two clocks
  // after the address and then holds until the next read reaches it.
  generate
    if (OUTPUT_REGISTER) begin : registered
      reg [WIDTH-1:0] read_register;

      always @(posedge clock)
        read_register <= read_latch;

      assign read_data = read_register;
    end else begin : direct
      assign read_data = read_latch;
    end
  endgenerate

endmodule
