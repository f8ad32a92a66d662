`timescale 1ps / 1ps

module ram_dual_clock #(
    parameter WIDTH = 16,
    parameter ADDRESS_WIDTH = 10,
    parameter OUTPUT_REGISTER = 0
) (
    input                      write_clock,
    input                      write_enable,
    input  [ADDRESS_WIDTH-1:0] write_address,
    input  [WIDTH-1:0]         write_data,

    input                      read_clock,
    input                      read_enable,
    input  [ADDRESS_WIDTH-1:0] read_address,
    output [WIDTH-1:0]         read_data
);

  reg [WIDTH-1:0] memory [0:(1 << ADDRESS_WIDTH)-1];
  reg [WIDTH-1:0] read_latch;

  always @(posedge write_clock) begin
    if (write_enable)
      memory[write_address] <= write_data;
  end

  always @(posedge read_clock) begin
    if (read_enable)
      read_latch <= memory[read_address];
  end

  // output register on the read clock, loaded every clock
  generate
    if (OUTPUT_REGISTER) begin : registered
      reg [WIDTH-1:0] read_register;

      always @(posedge read_clock)
        read_register <= read_latch;

      assign read_data = read_register;
    end else begin : direct
      assign read_data = read_latch;
    end
  endgenerate

endmodule
