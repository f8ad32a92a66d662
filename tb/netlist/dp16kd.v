`timescale 1ps / 1ps

module DP16KD (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5,
           DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA,
    input  CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5,
           DOA4, DOA3, DOA2, DOA1, DOA0,

    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5,
           DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB,
    input  CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5,
           DOB4, DOB3, DOB2, DOB1, DOB0
);

  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter GSR = "ENABLED";
  parameter INIT_DATA = "STATIC";
  parameter [319:0] INITVAL_00 = 320'h0;
  parameter [319:0] INITVAL_01 = 320'h0;
  parameter [319:0] INITVAL_02 = 320'h0;
  parameter [319:0] INITVAL_03 = 320'h0;
  parameter [319:0] INITVAL_04 = 320'h0;
  parameter [319:0] INITVAL_05 = 320'h0;
  parameter [319:0] INITVAL_06 = 320'h0;
  parameter [319:0] INITVAL_07 = 320'h0;
  parameter [319:0] INITVAL_08 = 320'h0;
  parameter [319:0] INITVAL_09 = 320'h0;
  parameter [319:0] INITVAL_0A = 320'h0;
  parameter [319:0] INITVAL_0B = 320'h0;
  parameter [319:0] INITVAL_0C = 320'h0;
  parameter [319:0] INITVAL_0D = 320'h0;
  parameter [319:0] INITVAL_0E = 320'h0;
  parameter [319:0] INITVAL_0F = 320'h0;
  parameter [319:0] INITVAL_10 = 320'h0;
  parameter [319:0] INITVAL_11 = 320'h0;
  parameter [319:0] INITVAL_12 = 320'h0;
  parameter [319:0] INITVAL_13 = 320'h0;
  parameter [319:0] INITVAL_14 = 320'h0;
  parameter [319:0] INITVAL_15 = 320'h0;
  parameter [319:0] INITVAL_16 = 320'h0;
  parameter [319:0] INITVAL_17 = 320'h0;
  parameter [319:0] INITVAL_18 = 320'h0;
  parameter [319:0] INITVAL_19 = 320'h0;
  parameter [319:0] INITVAL_1A = 320'h0;
  parameter [319:0] INITVAL_1B = 320'h0;
  parameter [319:0] INITVAL_1C = 320'h0;
  parameter [319:0] INITVAL_1D = 320'h0;
  parameter [319:0] INITVAL_1E = 320'h0;
  parameter [319:0] INITVAL_1F = 320'h0;
  parameter [319:0] INITVAL_20 = 320'h0;
  parameter [319:0] INITVAL_21 = 320'h0;
  parameter [319:0] INITVAL_22 = 320'h0;
  parameter [319:0] INITVAL_23 = 320'h0;
  parameter [319:0] INITVAL_24 = 320'h0;
  parameter [319:0] INITVAL_25 = 320'h0;
  parameter [319:0] INITVAL_26 = 320'h0;
  parameter [319:0] INITVAL_27 = 320'h0;
  parameter [319:0] INITVAL_28 = 320'h0;
  parameter [319:0] INITVAL_29 = 320'h0;
  parameter [319:0] INITVAL_2A = 320'h0;
  parameter [319:0] INITVAL_2B = 320'h0;
  parameter [319:0] INITVAL_2C = 320'h0;
  parameter [319:0] INITVAL_2D = 320'h0;
  parameter [319:0] INITVAL_2E = 320'h0;
  parameter [319:0] INITVAL_2F = 320'h0;
  parameter [319:0] INITVAL_30 = 320'h0;
  parameter [319:0] INITVAL_31 = 320'h0;
  parameter [319:0] INITVAL_32 = 320'h0;
  parameter [319:0] INITVAL_33 = 320'h0;
  parameter [319:0] INITVAL_34 = 320'h0;
  parameter [319:0] INITVAL_35 = 320'h0;
  parameter [319:0] INITVAL_36 = 320'h0;
  parameter [319:0] INITVAL_37 = 320'h0;
  parameter [319:0] INITVAL_38 = 320'h0;
  parameter [319:0] INITVAL_39 = 320'h0;
  parameter [319:0] INITVAL_3A = 320'h0;
  parameter [319:0] INITVAL_3B = 320'h0;
  parameter [319:0] INITVAL_3C = 320'h0;
  parameter [319:0] INITVAL_3D = 320'h0;
  parameter [319:0] INITVAL_3E = 320'h0;
  parameter [319:0] INITVAL_3F = 320'h0;

  wire [319:0] initial_contents =
      INITVAL_00 |
      INITVAL_01 |
      INITVAL_02 |
      INITVAL_03 |
      INITVAL_04 |
      INITVAL_05 |
      INITVAL_06 |
      INITVAL_07 |
      INITVAL_08 |
      INITVAL_09 |
      INITVAL_0A |
      INITVAL_0B |
      INITVAL_0C |
      INITVAL_0D |
      INITVAL_0E |
      INITVAL_0F |
      INITVAL_10 |
      INITVAL_11 |
      INITVAL_12 |
      INITVAL_13 |
      INITVAL_14 |
      INITVAL_15 |
      INITVAL_16 |
      INITVAL_17 |
      INITVAL_18 |
      INITVAL_19 |
      INITVAL_1A |
      INITVAL_1B |
      INITVAL_1C |
      INITVAL_1D |
      INITVAL_1E |
      INITVAL_1F |
      INITVAL_20 |
      INITVAL_21 |
      INITVAL_22 |
      INITVAL_23 |
      INITVAL_24 |
      INITVAL_25 |
      INITVAL_26 |
      INITVAL_27 |
      INITVAL_28 |
      INITVAL_29 |
      INITVAL_2A |
      INITVAL_2B |
      INITVAL_2C |
      INITVAL_2D |
      INITVAL_2E |
      INITVAL_2F |
      INITVAL_30 |
      INITVAL_31 |
      INITVAL_32 |
      INITVAL_33 |
      INITVAL_34 |
      INITVAL_35 |
      INITVAL_36 |
      INITVAL_37 |
      INITVAL_38 |
      INITVAL_39 |
      INITVAL_3A |
      INITVAL_3B |
      INITVAL_3C |
      INITVAL_3D |
      INITVAL_3E |
      INITVAL_3F;

  // settings without a model here stop the simulation
  initial begin
    if (DATA_WIDTH_A != DATA_WIDTH_B || !(DATA_WIDTH_A == 1 || DATA_WIDTH_A == 2 ||
        DATA_WIDTH_A == 4 || DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18 || DATA_WIDTH_A == 36))
      $fatal(1, "DP16KD %m: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (CLKAMUX != "CLKA" || CLKBMUX != "CLKB" || RESETMODE != "SYNC" ||
        CSDECODE_A != "0b000" || CSDECODE_B != "0b000" || initial_contents != 320'h0)
      $fatal(1, "DP16KD %m: a clock, reset, chip select or initial value setting is not modelled");
    if ((REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") ||
        (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG"))
      $fatal(1, "DP16KD %m: output register modes %0s and %0s are not modelled",
             REGMODE_A, REGMODE_B);
    if ((WRITEMODE_A != "NORMAL" && WRITEMODE_A != "WRITETHROUGH" &&
         WRITEMODE_A != "READBEFOREWRITE") ||
        (WRITEMODE_B != "NORMAL" && WRITEMODE_B != "WRITETHROUGH" &&
         WRITEMODE_B != "READBEFOREWRITE"))
      $fatal(1, "DP16KD %m: write modes %0s and %0s are not modelled", WRITEMODE_A, WRITEMODE_B);
  end

  localparam WIDE = DATA_WIDTH_A == 36;

  wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7,
      DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3,
      ADA2, ADA1, ADA0};
  wire selected_a = {CSA2, CSA1, CSA0} == 3'b000;
  wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7,
      DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3,
      ADB2, ADB1, ADB0};
  wire selected_b = {CSB2, CSB1, CSB0} == 3'b000;

  // Byte widths keep 2048 bytes of nine bits and narrow widths 16384 bits. Both ports must have
  // the same width, so the two layouts never alias.
  reg [8:0] memory [0:2047];
  reg       memory_bits [0:16383];

  integer index;

  initial begin
    for (index = 0; index < 2048; index = index + 1)
      memory[index] = 9'd0;
    for (index = 0; index < 16384; index = index + 1)
      memory_bits[index] = 1'b0;
  end

  // Both ports call these in the same time step, so they must be automatic.
  function automatic [35:0] read_word;
    input [13:0] address;
    integer bit_index;
    begin
      read_word = 36'd0;
      case (DATA_WIDTH_A)
        36: read_word = {memory[{address[13:5], 2'd3}], memory[{address[13:5], 2'd2}],
                         memory[{address[13:5], 2'd1}], memory[{address[13:5], 2'd0}]};
        18: read_word[17:0] = {memory[{address[13:4], 1'b1}], memory[{address[13:4], 1'b0}]};
        9: read_word[8:0] = memory[address[13:3]];
        default:
          for (bit_index = 0; bit_index < DATA_WIDTH_A; bit_index = bit_index + 1)
            read_word[bit_index] = memory_bits[(address & ~(DATA_WIDTH_A - 1)) + bit_index];
      endcase
    end
  endfunction

  task automatic write_word;
    input [13:0] address;
    input [35:0] data;
    integer bit_index;
    begin
      case (DATA_WIDTH_A)
        36: begin
          if (address[0]) memory[{address[13:5], 2'd0}] = data[8:0];
          if (address[1]) memory[{address[13:5], 2'd1}] = data[17:9];
          if (address[2]) memory[{address[13:5], 2'd2}] = data[26:18];
          if (address[3]) memory[{address[13:5], 2'd3}] = data[35:27];
        end
        18: begin
          if (address[0]) memory[{address[13:4], 1'b0}] = data[8:0];
          if (address[1]) memory[{address[13:4], 1'b1}] = data[17:9];
        end
        9: memory[address[13:3]] = data[8:0];
        default:
          for (bit_index = 0; bit_index < DATA_WIDTH_A; bit_index = bit_index + 1)
            memory_bits[(address & ~(DATA_WIDTH_A - 1)) + bit_index] = data[bit_index];
      endcase
    end
  endtask

  // port a
  // At 36 bits port a is the write port and takes its upper half from the b data pins.
  reg [35:0] latch_a = 36'd0, register_a = 36'd0;
  wire [35:0] write_data_a = WIDE ? {data_in_b, data_in_a} : {18'd0, data_in_a};

  always @(posedge CLKA) begin
    if (REGMODE_A == "OUTREG" && OCEA)
      register_a <= RSTA ? 36'd0 : latch_a;
    if (RSTA)
      latch_a <= 36'd0;
    else if (CEA && selected_a) begin
      if (WEA) begin
        if (WRITEMODE_A == "READBEFOREWRITE")
          latch_a <= read_word(address_a);
        write_word(address_a, write_data_a);
        if (WRITEMODE_A == "WRITETHROUGH")
          latch_a <= read_word(address_a);
      end else if (!WIDE) begin
        latch_a <= read_word(address_a);
      end
    end
  end

  // port b
  reg [35:0] latch_b = 36'd0, register_b = 36'd0;

  always @(posedge CLKB) begin
    if (WIDE && CEB && WEB && selected_b)
      $fatal(1, "DP16KD %m: port b written at 36 bits");
    if (REGMODE_B == "OUTREG" && OCEB)
      register_b <= RSTB ? 36'd0 : latch_b;
    if (RSTB)
      latch_b <= 36'd0;
    else if (CEB && selected_b) begin
      if (WEB) begin
        if (WRITEMODE_B == "READBEFOREWRITE")
          latch_b <= read_word(address_b);
        write_word(address_b, {18'd0, data_in_b});
        if (WRITEMODE_B == "WRITETHROUGH")
          latch_b <= read_word(address_b);
      end else begin
        latch_b <= read_word(address_b);
      end
    end
  end

  // outputs
  // At 36 bits both halves of the word read by port b leave on the a and b pins.
  wire [35:0] word_a = REGMODE_A == "OUTREG" ? register_a : latch_a;
  wire [35:0] word_b = REGMODE_B == "OUTREG" ? register_b : latch_b;
  wire [17:0] data_out_a = WIDE ? word_b[17:0] : word_a[17:0];
  wire [17:0] data_out_b = WIDE ? word_b[35:18] : word_b[17:0];

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5,
      DOA4, DOA3, DOA2, DOA1, DOA0} = data_out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5,
      DOB4, DOB3, DOB2, DOB1, DOB0} = data_out_b;

endmodule
