module ecp5_block_ram #(
    parameter WIDTH = 18,
    parameter WRITEMODE = "NORMAL",
    parameter OUTPUT_REGISTER = 0
) (
    input         clock_a,
    input         enable_a,
    input         write_a,
    input  [13:0] address_a,
    input  [35:0] write_data_a,
    output [35:0] read_data_a,

    input         clock_b,
    input         enable_b,
    input         write_b,
    input  [13:0] address_b,
    input  [35:0] write_data_b,
    output [35:0] read_data_b
);

  // The address pins count single bits, so a word address is shifted up by
  // the log2 of the width (9 and 18 count as 8 and 16). At 18 bits the two
  // low pins are byte enables. At 36 bits port a writes through both data
  // buses and port b reads both, and the four byte enables on the low
  // address pins of port a carry the write strobe with WEA held high.
  localparam SHIFT = WIDTH == 36 ? 5 : WIDTH == 18 ? 4 : WIDTH == 9 ? 3 :
                     WIDTH == 4 ? 2 : WIDTH == 2 ? 1 : 0;
  localparam WIDE = WIDTH == 36;

  wire [13:0] address_a_shifted = address_a << SHIFT;
  wire [13:0] address_b_shifted = address_b << SHIFT;
  wire [13:0] address_a_bits = WIDE ? {address_a_shifted[13:5], 1'b0, {4{write_a}}} :
                               WIDTH == 18 ? {address_a_shifted[13:2], 2'b11} : address_a_shifted;
  wire [13:0] address_b_bits = WIDE ? address_b_shifted :
                               WIDTH == 18 ? {address_b_shifted[13:2], 2'b11} : address_b_shifted;

  localparam [35:0] MASK = WIDE ? {36{1'b1}} : (36'd1 << WIDTH) - 36'd1;

  wire [35:0] masked_a = write_data_a & MASK;
  wire [35:0] masked_b = write_data_b & MASK;
  wire [17:0] data_in_a = masked_a[17:0];
  wire [17:0] data_in_b = WIDE ? masked_a[35:18] : masked_b[17:0];
  wire [17:0] data_out_a, data_out_b;

  assign read_data_a = {18'd0, data_out_a} & MASK;
  assign read_data_b = (WIDE ? {data_out_b, data_out_a} : {18'd0, data_out_b}) & MASK;

  // Both output registers are set together, because at 36 bits the read
  // word leaves on both data buses. They load every clock (OCE high).
  localparam REGMODE = OUTPUT_REGISTER ? "OUTREG" : "NOREG";

  DP16KD #(
      .DATA_WIDTH_A(WIDTH),
      .DATA_WIDTH_B(WIDTH),
      .REGMODE_A(REGMODE),
      .REGMODE_B(REGMODE),
      .RESETMODE("SYNC"),
      .ASYNC_RESET_RELEASE("SYNC"),
      .CSDECODE_A("0b000"),
      .CSDECODE_B("0b000"),
      .WRITEMODE_A(WRITEMODE),
      .WRITEMODE_B(WRITEMODE),
      .GSR("DISABLED")
  ) block (
      .CLKA(clock_a),
      .CEA(enable_a),
      .OCEA(1'b1),
      .WEA(WIDE ? 1'b1 : write_a),
      .RSTA(1'b0),
      .CSA0(1'b0),
      .CSA1(1'b0),
      .CSA2(1'b0),
      .ADA0(address_a_bits[0]),
      .ADA1(address_a_bits[1]),
      .ADA2(address_a_bits[2]),
      .ADA3(address_a_bits[3]),
      .ADA4(address_a_bits[4]),
      .ADA5(address_a_bits[5]),
      .ADA6(address_a_bits[6]),
      .ADA7(address_a_bits[7]),
      .ADA8(address_a_bits[8]),
      .ADA9(address_a_bits[9]),
      .ADA10(address_a_bits[10]),
      .ADA11(address_a_bits[11]),
      .ADA12(address_a_bits[12]),
      .ADA13(address_a_bits[13]),
      .DIA0(data_in_a[0]),
      .DIA1(data_in_a[1]),
      .DIA2(data_in_a[2]),
      .DIA3(data_in_a[3]),
      .DIA4(data_in_a[4]),
      .DIA5(data_in_a[5]),
      .DIA6(data_in_a[6]),
      .DIA7(data_in_a[7]),
      .DIA8(data_in_a[8]),
      .DIA9(data_in_a[9]),
      .DIA10(data_in_a[10]),
      .DIA11(data_in_a[11]),
      .DIA12(data_in_a[12]),
      .DIA13(data_in_a[13]),
      .DIA14(data_in_a[14]),
      .DIA15(data_in_a[15]),
      .DIA16(data_in_a[16]),
      .DIA17(data_in_a[17]),
      .DOA0(data_out_a[0]),
      .DOA1(data_out_a[1]),
      .DOA2(data_out_a[2]),
      .DOA3(data_out_a[3]),
      .DOA4(data_out_a[4]),
      .DOA5(data_out_a[5]),
      .DOA6(data_out_a[6]),
      .DOA7(data_out_a[7]),
      .DOA8(data_out_a[8]),
      .DOA9(data_out_a[9]),
      .DOA10(data_out_a[10]),
      .DOA11(data_out_a[11]),
      .DOA12(data_out_a[12]),
      .DOA13(data_out_a[13]),
      .DOA14(data_out_a[14]),
      .DOA15(data_out_a[15]),
      .DOA16(data_out_a[16]),
      .DOA17(data_out_a[17]),
      .CLKB(clock_b),
      .CEB(enable_b),
      .OCEB(1'b1),
      .WEB(write_b),
      .RSTB(1'b0),
      .CSB0(1'b0),
      .CSB1(1'b0),
      .CSB2(1'b0),
      .ADB0(address_b_bits[0]),
      .ADB1(address_b_bits[1]),
      .ADB2(address_b_bits[2]),
      .ADB3(address_b_bits[3]),
      .ADB4(address_b_bits[4]),
      .ADB5(address_b_bits[5]),
      .ADB6(address_b_bits[6]),
      .ADB7(address_b_bits[7]),
      .ADB8(address_b_bits[8]),
      .ADB9(address_b_bits[9]),
      .ADB10(address_b_bits[10]),
      .ADB11(address_b_bits[11]),
      .ADB12(address_b_bits[12]),
      .ADB13(address_b_bits[13]),
      .DIB0(data_in_b[0]),
      .DIB1(data_in_b[1]),
      .DIB2(data_in_b[2]),
      .DIB3(data_in_b[3]),
      .DIB4(data_in_b[4]),
      .DIB5(data_in_b[5]),
      .DIB6(data_in_b[6]),
      .DIB7(data_in_b[7]),
      .DIB8(data_in_b[8]),
      .DIB9(data_in_b[9]),
      .DIB10(data_in_b[10]),
      .DIB11(data_in_b[11]),
      .DIB12(data_in_b[12]),
      .DIB13(data_in_b[13]),
      .DIB14(data_in_b[14]),
      .DIB15(data_in_b[15]),
      .DIB16(data_in_b[16]),
      .DIB17(data_in_b[17]),
      .DOB0(data_out_b[0]),
      .DOB1(data_out_b[1]),
      .DOB2(data_out_b[2]),
      .DOB3(data_out_b[3]),
      .DOB4(data_out_b[4]),
      .DOB5(data_out_b[5]),
      .DOB6(data_out_b[6]),
      .DOB7(data_out_b[7]),
      .DOB8(data_out_b[8]),
      .DOB9(data_out_b[9]),
      .DOB10(data_out_b[10]),
      .DOB11(data_out_b[11]),
      .DOB12(data_out_b[12]),
      .DOB13(data_out_b[13]),
      .DOB14(data_out_b[14]),
      .DOB15(data_out_b[15]),
      .DOB16(data_out_b[16]),
      .DOB17(data_out_b[17])
  );

endmodule
