module ecp5_ram_array #(
    parameter WIDTH = 16,
    parameter ADDRESS_WIDTH = 10,
    parameter SIMPLE = 0,
    parameter OUTPUT_REGISTER = 0
) (
    input                      clock_a,
    input                      enable_a,
    input                      write_a,
    input  [ADDRESS_WIDTH-1:0] address_a,
    input  [WIDTH-1:0]         write_data_a,
    output [WIDTH-1:0]         read_data_a,

    input                      clock_b,
    input                      enable_b,
    input                      write_b,
    input  [ADDRESS_WIDTH-1:0] address_b,
    input  [WIDTH-1:0]         write_data_b,
    output [WIDTH-1:0]         read_data_b
);

  // tile geometry
  // A simple array (port a writes, port b reads) of 512 rows or fewer uses
  // the 36 bit pseudo dual port mode, which halves the block count.
  localparam TILE_WIDTH = (SIMPLE && ADDRESS_WIDTH <= 9) ? 36 :
                          ADDRESS_WIDTH <= 10 ? 18 :
                          ADDRESS_WIDTH == 11 ? 9 :
                          ADDRESS_WIDTH == 12 ? 4 :
                          ADDRESS_WIDTH == 13 ? 2 : 1;
  localparam TILE_ADDRESS = ADDRESS_WIDTH > 14 ? 14 : ADDRESS_WIDTH;
  localparam COLUMNS = (WIDTH + TILE_WIDTH - 1) / TILE_WIDTH;
  localparam ROW_BITS = ADDRESS_WIDTH > 14 ? ADDRESS_WIDTH - 14 : 1;
  localparam ROWS = ADDRESS_WIDTH > 14 ? 1 << (ADDRESS_WIDTH - 14) : 1;
  localparam SPAN = COLUMNS * TILE_WIDTH;

  wire [SPAN+35:0] data_a = write_data_a;
  wire [SPAN+35:0] data_b = write_data_b;
  wire [ROWS*SPAN-1:0] row_data_a, row_data_b;

  wire [13:0] tile_address_a = address_a[TILE_ADDRESS-1:0];
  wire [13:0] tile_address_b = address_b[TILE_ADDRESS-1:0];

  // row selection
  wire [ROW_BITS-1:0] row_a, row_b;

  // The output of the row read last is selected. A write leaves the select
  // alone, and only the addressed row is enabled, so read data holds.
  generate
    if (ADDRESS_WIDTH > 14) begin : deep
      reg [ROW_BITS-1:0] read_row_a, read_row_b;

      assign row_a = address_a[ADDRESS_WIDTH-1:14];
      assign row_b = address_b[ADDRESS_WIDTH-1:14];

      always @(posedge clock_a)
        if (enable_a && !write_a)
          read_row_a <= row_a;

      always @(posedge clock_b)
        if (enable_b && !write_b)
          read_row_b <= row_b;

      // the select follows the data through the output register
      if (OUTPUT_REGISTER) begin : registered
        reg [ROW_BITS-1:0] output_row_a, output_row_b;

        always @(posedge clock_a)
          output_row_a <= read_row_a;

        always @(posedge clock_b)
          output_row_b <= read_row_b;

        assign read_data_a = row_data_a[output_row_a*SPAN +: WIDTH];
        assign read_data_b = row_data_b[output_row_b*SPAN +: WIDTH];
      end else begin : direct
        assign read_data_a = row_data_a[read_row_a*SPAN +: WIDTH];
        assign read_data_b = row_data_b[read_row_b*SPAN +: WIDTH];
      end
    end else begin : shallow
      assign row_a = 1'b0;
      assign row_b = 1'b0;
      assign read_data_a = row_data_a[WIDTH-1:0];
      assign read_data_b = row_data_b[WIDTH-1:0];
    end
  endgenerate

  // tiles
  genvar row, column;
  generate
    for (row = 0; row < ROWS; row = row + 1) begin : rows
      wire selected_a = row_a == row;
      wire selected_b = row_b == row;

      for (column = 0; column < COLUMNS; column = column + 1) begin : columns
        wire [35:0] tile_read_a, tile_read_b;

        ecp5_block_ram #(
            .WIDTH(TILE_WIDTH),
            .WRITEMODE("NORMAL"),
            .OUTPUT_REGISTER(OUTPUT_REGISTER)
        ) tile (
            .clock_a(clock_a),
            .enable_a(enable_a & selected_a),
            .write_a(write_a & selected_a),
            .address_a(tile_address_a),
            .write_data_a(data_a[column*TILE_WIDTH +: 36]),
            .read_data_a(tile_read_a),
            .clock_b(clock_b),
            .enable_b(enable_b & selected_b),
            .write_b(write_b & selected_b),
            .address_b(tile_address_b),
            .write_data_b(data_b[column*TILE_WIDTH +: 36]),
            .read_data_b(tile_read_b)
        );

        assign row_data_a[(row*COLUMNS + column)*TILE_WIDTH +: TILE_WIDTH] = tile_read_a[TILE_WIDTH-1:0];
        assign row_data_b[(row*COLUMNS + column)*TILE_WIDTH +: TILE_WIDTH] = tile_read_b[TILE_WIDTH-1:0];
      end
    end
  endgenerate

endmodule
