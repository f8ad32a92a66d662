`timescale 1ps / 1ps

module table_loader #(
    parameter LANES = 16,
    parameter COMMIT_ENGINES = 2,
    parameter GROUPS = 4
) (
    input                                       clock,
    input                                       reset_n,

    // from the register block
    input                                       loader_write,
    input      [1:0]                            loader_select,
    input      [31:0]                           loader_write_data,
    input                                       loader_refused,
    output reg [13:0]                           table_index,
    output reg [13:0]                           table_length,
    output     [4:0]                            table_status,
    output reg [15:0]                           table_words,
    output reg [31:0]                           table_crc,
    output                                      table_valid,

    // lanes first, then the commit engines
    output     [LANES+COMMIT_ENGINES-1:0]       table_write,
    output     [(LANES+COMMIT_ENGINES)*6-1:0]   table_address,
    output     [(LANES+COMMIT_ENGINES)*36-1:0]  table_data,

    output reg                                  init_write,
    output reg [13:0]                           init_address,
    output reg [6:0]                            init_data
);

  localparam TARGETS = LANES + COMMIT_ENGINES;
  localparam [13:0] DATA_WORDS = 14'd12452;
  localparam [13:0] COST_START = 14'd64;
  localparam [13:0] INIT_START = 14'd128;

  localparam SELECT_ADDRESS = 2'd0;
  localparam SELECT_LENGTH = 2'd1;
  localparam SELECT_DATA = 2'd2;

  // crc-32 of ieee 802.3, reflected, each word most significant byte first
  function [31:0] crc32_word;
    input [31:0] crc;
    input [31:0] word;
    integer byte_index, bit_index;
    reg [31:0] value;
    begin
      value = crc;
      for (byte_index = 3; byte_index >= 0; byte_index = byte_index - 1)
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
          value = (value >> 1) ^ ((value[0] ^ word[8*byte_index + bit_index]) ? 32'hEDB8_8320 : 32'd0);
      crc32_word = value;
    end
  endfunction

  reg valid, crc_error, count_error, loading, refused;

  assign table_status = {refused, loading, count_error, crc_error, valid};
  assign table_valid = valid;

  wire data_write = loader_write && loader_select == SELECT_DATA;
  wire data_word = data_write && table_index < table_length;
  wire check_word = data_write && table_index == table_length;
  wire [31:0] final_crc = ~table_crc;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      table_index <= 14'd0;
      table_length <= 14'd0;
      table_words <= 16'd0;
      table_crc <= 32'hFFFF_FFFF;
      valid <= 1'b0;
      crc_error <= 1'b0;
      count_error <= 1'b0;
      loading <= 1'b0;
      refused <= 1'b0;
    end else begin
      if (loader_refused)
        refused <= 1'b1;

      if (loader_write && loader_select == SELECT_ADDRESS) begin
        table_index <= loader_write_data[13:0];
        if (loader_write_data[13:0] == 14'd0) begin
          table_words <= 16'd0;
          table_crc <= 32'hFFFF_FFFF;
          valid <= 1'b0;
          crc_error <= 1'b0;
          count_error <= 1'b0;
          loading <= 1'b0;
          refused <= 1'b0;
        end
      end

      if (loader_write && loader_select == SELECT_LENGTH)
        table_length <= loader_write_data[13:0];

      if (data_word) begin
        table_crc <= crc32_word(table_crc, loader_write_data);
        table_index <= table_index + 14'd1;
        table_words <= table_words + 16'd1;
        valid <= 1'b0;
        loading <= 1'b1;
      end else if (check_word) begin
        table_index <= table_index + 14'd1;
        table_words <= table_words + 16'd1;
        loading <= 1'b0;
        crc_error <= loader_write_data != final_crc;
        count_error <= table_length != DATA_WORDS;
        valid <= loader_write_data == final_crc && table_length == DATA_WORDS;
      end else if (data_write) begin
        count_error <= 1'b1;
        valid <= 1'b0;
      end
    end
  end

  // transitions wait in staging until their cost words arrive
  wire        transition_word = data_word && table_index < COST_START;
  wire        cost_word = data_word && table_index >= COST_START && table_index < INIT_START;
  wire        init_word = data_word && table_index >= INIT_START && table_index < DATA_WORDS;
  wire [11:0] staged_transition;

  ram_simple_dual_port #(
      .WIDTH(12),
      .ADDRESS_WIDTH(6)
  ) staging (
      .clock(clock),
      .write_enable(transition_word),
      .write_address(table_index[5:0]),
      .write_data({loader_write_data[13:8], loader_write_data[5:0]}),
      .read_enable(cost_word),
      .read_address(table_index[5:0]),
      .read_data(staged_transition)
  );

  reg        cost_pending;
  reg [5:0]  cost_address;
  reg [23:0] cost_value;
  reg        source_write;
  reg [5:0]  source_address;
  reg [35:0] source_data;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      cost_pending <= 1'b0;
      cost_address <= 6'd0;
      cost_value <= 24'd0;
      source_write <= 1'b0;
      source_address <= 6'd0;
      source_data <= 36'd0;
      init_write <= 1'b0;
      init_address <= 14'd0;
      init_data <= 7'd0;
    end else begin
      cost_pending <= cost_word;
      if (cost_word) begin
        cost_address <= table_index[5:0];
        cost_value <= {loader_write_data[11:0], loader_write_data[27:16]};
      end

      source_write <= cost_pending;
      if (cost_pending) begin
        source_address <= cost_address;
        source_data <= {staged_transition, cost_value};
      end

      init_write <= init_word;
      if (init_word) begin
        init_address <= table_index - INIT_START;
        init_data <= loader_write_data[6:0];
      end
    end
  end

  // fan-out, one register stage per level
  wire [GROUPS*43-1:0]  group_entry;
  wire [TARGETS*43-1:0] target_entry;

  genvar index;
  generate
    for (index = 0; index < GROUPS; index = index + 1) begin : groups
      table_fanout_register #(
          .WIDTH(43)
      ) group_register (
          .clock(clock),
          .reset_n(reset_n),
          .data_in({source_write, source_address, source_data}),
          .data_out(group_entry[43*index +: 43])
      );
    end

    for (index = 0; index < TARGETS; index = index + 1) begin : targets
      localparam GROUP = index < LANES ? index * GROUPS / LANES
                                       : (index - LANES) * GROUPS / COMMIT_ENGINES;

      table_fanout_register #(
          .WIDTH(43)
      ) target_register (
          .clock(clock),
          .reset_n(reset_n),
          .data_in(group_entry[43*GROUP +: 43]),
          .data_out(target_entry[43*index +: 43])
      );

      assign table_write[index] = target_entry[43*index + 42];
      assign table_address[6*index +: 6] = target_entry[43*index + 36 +: 6];
      assign table_data[36*index +: 36] = target_entry[43*index +: 36];
    end
  endgenerate

endmodule
