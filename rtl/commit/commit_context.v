`timescale 1ps / 1ps

module commit_context #(
    parameter STORE = 0
) (
    input             clock,
    input             reset_n,

    input             table_write,
    input      [5:0]  table_address,
    input      [11:0] table_data,

    input             issue_valid,
    input             issue_coded,
    input      [1:0]  issue_type,
    input      [5:0]  issue_address,
    input             issue_bin,
    output            busy,

    input             beat_read,
    input             beat_write,
    input      [3:0]  beat_row,
    input      [5:0]  beat_mask,
    input      [41:0] beat_write_data,
    output reg [41:0] beat_read_data
);

  // Stores: 0 luma pattern, flag and significance contexts, 1 luma last and
  // level contexts, 2 and 3 the same for chroma. Every dense context belongs
  // to exactly one store. Each store is split into six banks by dense mod 6,
  // so one beat (six consecutive contexts) reads or writes in one clock. The
  // beats of a store take the rows of its banks in order, and the owner and
  // row of each beat are tabled in the commit unit.
  localparam LUMA_MAP = 0;
  localparam LUMA_LEVEL = 1;
  localparam CHROMA_MAP = 2;

  // {line, bank} of the first context of the range an engine address falls
  // in; address bit 5 selects flags or levels against significance or last.
  // The line is the bank row except in the luma level store (below).
  function [7:0] range_start;
    input [1:0] candidate_type;
    input       upper;
    begin
      case (STORE)
        LUMA_MAP:
          if (upper)
            range_start = {5'd0, 3'd0};
          else if (candidate_type == 2'd0)
            range_start = {5'd9, 3'd1};
          else if (candidate_type == 2'd1)
            range_start = {5'd12, 3'd5};
          else
            range_start = {5'd4, 3'd2};
        LUMA_LEVEL:
          if (upper)
            range_start = candidate_type == 2'd0 ? {5'd12, 3'd0} :
                          candidate_type == 2'd1 ? {5'd15, 3'd5} : {5'd8, 3'd4};
          else
            range_start = candidate_type == 2'd0 ? {5'd5, 3'd2} :
                          candidate_type == 2'd1 ? {5'd14, 3'd2} : {5'd0, 3'd3};
        CHROMA_MAP:
          range_start = upper ? {5'd0, 3'd0} : {5'd6, 3'd4};
        default:
          range_start = upper ? {5'd4, 3'd4} : {5'd0, 3'd5};
      endcase
    end
  endfunction

  // {quotient, remainder} of an offset by 6
  function [5:0] split_six;
    input [4:0] offset;
    begin
      if (offset >= 5'd30)
        split_six = {3'd5, offset[2:0] - 3'd6};
      else if (offset >= 5'd24)
        split_six = {3'd4, offset[2:0]};
      else if (offset >= 5'd18)
        split_six = {3'd3, offset[2:0] - 3'd2};
      else if (offset >= 5'd12)
        split_six = {3'd2, offset[2:0] - 3'd4};
      else if (offset >= 5'd6)
        split_six = {3'd1, offset[2:0] - 3'd6};
      else
        split_six = {3'd0, offset[2:0]};
    end
  endfunction

  // address stage, registered so that the translation starts from a register
  reg       address_valid;
  reg       address_coded;
  reg [1:0] address_type;
  reg [5:0] address_offset;
  reg       address_bin;

  always @(posedge clock) begin
    address_coded <= issue_coded;
    address_type <= issue_type;
    address_offset <= issue_address;
    address_bin <= issue_bin;
  end

  always @(posedge clock) begin
    if (!reset_n)
      address_valid <= 1'b0;
    else
      address_valid <= issue_valid;
  end

  // engine address to bank and row
  wire [7:0] start = range_start(address_type, address_offset[5]);
  wire [5:0] split = split_six(address_offset[4:0]);
  wire [3:0] bank_sum = {1'b0, start[2:0]} + {1'b0, split[2:0]};
  wire       bank_carry = bank_sum >= 4'd6;
  wire [3:0] bank_wrapped = bank_sum - 4'd6;
  wire [2:0] issue_bank = bank_carry ? bank_wrapped[2:0] : bank_sum[2:0];
  wire [4:0] issue_line = start[7:3] + {2'b00, split[5:3]} + {4'd0, bank_carry};

  // The luma last and level contexts span 18 beats. Beat 30 shares its row
  // with beat 25 and beat 39 with beat 15, because their fields do not
  // overlap, so the store keeps 16 rows.
  wire [3:0] issue_row = STORE != LUMA_LEVEL ? issue_line[3:0] :
                         issue_line == 5'd13 ? 4'd8 :
                         issue_line == 5'd17 ? 4'd0 :
                         issue_line >= 5'd14 ? issue_line[3:0] - 4'd1 : issue_line[3:0];

  // read stage
  reg                read_valid;
  reg                read_coded;
  reg [2:0]          read_bank;
  reg [3:0]          read_row;
  reg                read_bin;
  reg                read_forward;

  // compute stage
  reg                compute_valid;
  reg                compute_coded;
  reg [2:0]          compute_bank;
  reg [3:0]          compute_row;
  reg                compute_bin;
  reg [6:0]          compute_state;

  // state update
  wire [11:0] row;
  wire lps = compute_bin != compute_state[6];
  wire [5:0] next_sigma = lps ? row[5:0] : row[11:6];
  wire next_mps = compute_state[6] ^ (lps && compute_state[5:0] == 6'd0);
  wire [6:0] next_state = {next_mps, next_sigma};

  // banks
  wire [3:0]  bank_read_row = beat_read ? beat_row : read_row;
  wire [3:0]  bank_write_row = beat_write ? beat_row : compute_row;
  wire [41:0] bank_read_data;

  genvar field;
  generate
    for (field = 0; field < 6; field = field + 1) begin : banks
      (* ram_style = "distributed" *)
      reg [6:0] memory [0:15];

      wire write = beat_write ? beat_mask[field] : compute_coded && compute_bank == field;
      wire [6:0] write_state = beat_write ? beat_write_data[7*field +: 7] : next_state;

      always @(posedge clock)
        if (write)
          memory[bank_write_row] <= write_state;

      assign bank_read_data[7*field +: 7] = memory[bank_read_row];

      // fields of other stores read as zero, by the register's own reset
      always @(posedge clock) begin
        if (beat_read) begin
          if (!beat_mask[field])
            beat_read_data[7*field +: 7] <= 7'd0;
          else
            beat_read_data[7*field +: 7] <= bank_read_data[7*field +: 7];
        end
      end
    end
  endgenerate

  // The op one behind in the pipe may use the context being written this
  // clock, so the read stage takes the new state straight from the update.
  wire [6:0] stored = bank_read_data[7*read_bank +: 7];
  wire [6:0] read_state = read_forward ? next_state : stored;

  // Transition table {next_mps, next_lps}. The table is read with the state
  // that enters the compute stage, so its row arrives with compute_state.
  ram_simple_dual_port #(
      .WIDTH(12),
      .ADDRESS_WIDTH(6)
  ) transition (
      .clock(clock),
      .write_enable(table_write),
      .write_address(table_address),
      .write_data(table_data),
      .read_enable(read_valid),
      .read_address(read_state[5:0]),
      .read_data(row)
  );

  always @(posedge clock) begin
    read_coded <= address_coded;
    read_bank <= issue_bank;
    read_row <= issue_row;
    read_bin <= address_bin;
    read_forward <= address_valid && address_coded && read_valid && read_coded &&
                    issue_bank == read_bank && issue_row == read_row;

    compute_coded <= read_valid && read_coded;
    compute_bank <= read_bank;
    compute_row <= read_row;
    compute_bin <= read_bin;
    compute_state <= read_state;
  end

  always @(posedge clock) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      compute_valid <= 1'b0;
    end else begin
      read_valid <= address_valid;
      compute_valid <= read_valid;
    end
  end

  assign busy = address_valid || read_valid || compute_valid;

`ifdef ASSERTIONS
  always @(posedge clock) begin
    if (reset_n && (beat_read || beat_write) && (issue_valid || busy)) begin
      $display("%m: beat access while context ops are in flight");
      $stop;
    end
  end
`endif

endmodule
