module ram_single_port #(
    parameter WIDTH = 16,
    parameter ADDRESS_WIDTH = 10
) (
    input                      clock,
    input                      enable,
    input                      write_enable,
    input  [ADDRESS_WIDTH-1:0] address,
    input  [WIDTH-1:0]         write_data,
    output [WIDTH-1:0]         read_data
);

  ecp5_ram_array #(
      .WIDTH(WIDTH),
      .ADDRESS_WIDTH(ADDRESS_WIDTH),
      .SIMPLE(0)
  ) array (
      .clock_a(clock),
      .enable_a(enable),
      .write_a(write_enable),
      .address_a(address),
      .write_data_a(write_data),
      .read_data_a(read_data),
      .clock_b(1'b0),
      .enable_b(1'b0),
      .write_b(1'b0),
      .address_b({ADDRESS_WIDTH{1'b0}}),
      .write_data_b({WIDTH{1'b0}}),
      .read_data_b()
  );

endmodule
