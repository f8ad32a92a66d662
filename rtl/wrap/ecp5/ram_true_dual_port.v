module ram_true_dual_port #(
    parameter WIDTH = 16,
    parameter ADDRESS_WIDTH = 10
) (
    input                      clock_a,
    input                      enable_a,
    input                      write_enable_a,
    input  [ADDRESS_WIDTH-1:0] address_a,
    input  [WIDTH-1:0]         write_data_a,
    output [WIDTH-1:0]         read_data_a,

    input                      clock_b,
    input                      enable_b,
    input                      write_enable_b,
    input  [ADDRESS_WIDTH-1:0] address_b,
    input  [WIDTH-1:0]         write_data_b,
    output [WIDTH-1:0]         read_data_b
);

  ecp5_ram_array #(
      .WIDTH(WIDTH),
      .ADDRESS_WIDTH(ADDRESS_WIDTH),
      .SIMPLE(0)
  ) array (
      .clock_a(clock_a),
      .enable_a(enable_a),
      .write_a(write_enable_a),
      .address_a(address_a),
      .write_data_a(write_data_a),
      .read_data_a(read_data_a),
      .clock_b(clock_b),
      .enable_b(enable_b),
      .write_b(write_enable_b),
      .address_b(address_b),
      .write_data_b(write_data_b),
      .read_data_b(read_data_b)
  );

endmodule
