`timescale 1ps / 1ps

module lane_port #(
    parameter SIDE_WIDTH = 8
) (
    input                       clock,
    input                       reset_n,

    input                       table_write,
    input  [5:0]                table_address,
    input  [11:0]               table_data,

    input                       load_write,
    input                       load_buffer,
    input  [5:0]                load_address,
    input  [6:0]                load_state,

    input                       issue_valid,
    input                       issue_coded,
    input                       issue_buffer,
    input  [5:0]                issue_address,
    input                       issue_bin,
    input  [SIDE_WIDTH-1:0]     issue_side,

    output                      cost_enable,
    output [6:0]                cost_address,

    output reg                  result_valid,
    output reg                  result_coded,
    output reg [SIDE_WIDTH-1:0] result_side
);

  // transition table {next_mps, next_lps}
  reg [11:0] transition [0:63];

  always @(posedge clock)
    if (table_write)
      transition[table_address] <= table_data;

  // working contexts, one array per candidate buffer
  reg [6:0] store_zero [0:63];
  reg [6:0] store_one [0:63];

  // read stage
  reg                  read_valid;
  reg                  read_coded;
  reg                  read_buffer;
  reg [5:0]            read_address;
  reg                  read_bin;
  reg                  read_forward;
  reg [SIDE_WIDTH-1:0] read_side;

  // compute stage
  reg                  compute_valid;
  reg                  compute_coded;
  reg                  compute_buffer;
  reg [5:0]            compute_address;
  reg                  compute_bin;
  reg [6:0]            compute_state;
  reg [SIDE_WIDTH-1:0] compute_side;

  // state update
  wire [11:0] row = transition[compute_state[5:0]];
  wire lps = compute_bin != compute_state[6];
  wire [5:0] next_sigma = lps ? row[5:0] : row[11:6];
  wire next_mps = compute_state[6] ^ (lps && compute_state[5:0] == 6'd0);
  wire [6:0] next_state = {next_mps, next_sigma};

  // The op one behind in the pipe may use the context being written this
  // clock, so the read stage takes the new state straight from the update.
  wire [6:0] stored = read_buffer ? store_one[read_address] : store_zero[read_address];
  wire [6:0] read_state = read_forward ? next_state : stored;

  // store writes, the loader only fills the buffer no engine uses
  wire load_zero = load_write && !load_buffer;
  wire load_one = load_write && load_buffer;
  wire update_zero = compute_coded && !compute_buffer;
  wire update_one = compute_coded && compute_buffer;

  always @(posedge clock) begin
    if (load_zero)
      store_zero[load_address] <= load_state;
    else if (update_zero)
      store_zero[compute_address] <= next_state;
  end

  always @(posedge clock) begin
    if (load_one)
      store_one[load_address] <= load_state;
    else if (update_one)
      store_one[compute_address] <= next_state;
  end

  always @(posedge clock) begin
    read_coded <= issue_coded;
    read_buffer <= issue_buffer;
    read_address <= issue_address;
    read_bin <= issue_bin;
    read_side <= issue_side;
    read_forward <= issue_valid && issue_coded && read_valid && read_coded &&
                    issue_buffer == read_buffer && issue_address == read_address;

    compute_coded <= read_valid && read_coded;
    compute_buffer <= read_buffer;
    compute_address <= read_address;
    compute_bin <= read_bin;
    compute_state <= read_state;
    compute_side <= read_side;

    result_side <= compute_side;
  end

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      compute_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
      compute_valid <= read_valid;
      result_valid <= compute_valid;
    end
  end

  // the cost table is read with {lps, sigma}, its data arrives with the result
  assign cost_enable = compute_coded;
  assign cost_address = {lps, compute_state[5:0]};

  always @(posedge clock)
    result_coded <= compute_coded;

endmodule
