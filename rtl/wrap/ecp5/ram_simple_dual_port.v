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

  ecp5_ram_array #(
      .WIDTH(WIDTH),
      .ADDRESS_WIDTH(ADDRESS_WIDTH),
      .SIMPLE(1),
      .OUTPUT_REGISTER(OUTPUT_REGISTER)
  ) array (
      .clock_a(clock),
      .enable_a(write_enable),
      .write_a(write_enable),
      .address_a(write_address),
      .write_data_a(write_data),
      .read_data_a(),
      .clock_b(clock),
      .enable_b(read_enable),
      .write_b(1'b0),
      .address_b(read_address),
      .write_data_b({WIDTH{1'b0}}),
      .read_data_b(read_data)
  );

endmodule
