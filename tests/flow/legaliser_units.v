module legaliser_group #(
  parameter WIDTH = 32,
  parameter SALT = 0
) (
  input  wire        clock,
  input  wire        reset,
  input  wire [15:0] data,
  output wire        parity
);

  reg [WIDTH-1:0] state;
  integer bit;

  always @(posedge clock) begin
    if (reset)
      state <= SALT;
    else
      for (bit = 0; bit < WIDTH; bit = bit + 1)
        state[bit] <= state[bit] ^ (state[(bit + 1) % WIDTH] & state[(bit + 3) % WIDTH]) ^ data[(bit + SALT) % 16];
  end

  assign parity = ^state;

endmodule

module legaliser_memory (
  input  wire        clock,
  input  wire        write,
  input  wire [3:0]  address,
  input  wire [3:0]  read_address,
  input  wire [3:0]  data,
  output wire [3:0]  value
);

  reg [3:0] cells [0:15];

  always @(posedge clock)
    if (write)
      cells[address] <= data;

  assign value = cells[read_address];

endmodule

// the constrained block: flop groups on RESETS reset nets (none for 0), LUT RAMs and counters
module legaliser_block #(
  parameter GROUPS = 16,
  parameter RESETS = 16,
  parameter WIDTH = 32,
  parameter MEMORIES = 0,
  parameter COUNTERS = 0
) (
  input  wire              clock,
  input  wire [GROUPS-1:0] resets,
  input  wire [15:0]       data,
  output reg               parity
);

  wire [GROUPS-1:0] group_parity;
  wire [MEMORIES*4:0] memory_parity;
  wire [COUNTERS:0] counter_parity;

  genvar index;
  generate
    for (index = 0; index < GROUPS; index = index + 1) begin : groups
      legaliser_group #(.WIDTH(WIDTH), .SALT(index)) group (
        .clock(clock), .reset(RESETS ? resets[index % (RESETS ? RESETS : 1)] : 1'b0), .data(data),
        .parity(group_parity[index]));
    end

    for (index = 0; index < MEMORIES; index = index + 1) begin : memories
      legaliser_memory memory (
        .clock(clock), .write(data[index % 16]), .address(data[3:0] ^ index[3:0]), .read_address(data[7:4]),
        .data(data[11:8] ^ index[3:0]), .value(memory_parity[index*4 +: 4]));
    end

    for (index = 0; index < COUNTERS; index = index + 1) begin : counters
      reg [15:0] count;
      always @(posedge clock)
        count <= count + {data[index % 16], data[15:1]};
      assign counter_parity[index] = ^count;
    end
  endgenerate

  assign memory_parity[MEMORIES*4] = 1'b0;
  assign counter_parity[COUNTERS] = 1'b0;

  always @(posedge clock)
    parity <= ^group_parity ^ ^memory_parity ^ ^counter_parity;

endmodule

// FILL_CLOCK 0 runs the fill from the block clock without reset, 1 from a clock of its own
module legaliser_units #(
  parameter GROUPS = 16,
  parameter RESETS = 16,
  parameter WIDTH = 32,
  parameter MEMORIES = 0,
  parameter COUNTERS = 0,
  parameter FILL_GROUPS = 0,
  parameter FILL_CLOCK = 1
) (
  input  wire              block_clock,
  input  wire              fill_clock,
  input  wire [GROUPS-1:0] resets,
  input  wire [15:0]       data,
  output wire              block_parity,
  output reg               fill_parity
);

  legaliser_block #(.GROUPS(GROUPS), .RESETS(RESETS), .WIDTH(WIDTH), .MEMORIES(MEMORIES), .COUNTERS(COUNTERS)) block (
    .clock(block_clock), .resets(resets), .data(data), .parity(block_parity));

  wire clock = FILL_CLOCK ? fill_clock : block_clock;
  wire [FILL_GROUPS:0] group_parity;

  genvar index;
  generate
    for (index = 0; index < FILL_GROUPS; index = index + 1) begin : fill
      legaliser_group #(.WIDTH(32), .SALT(index + 5)) group (
        .clock(clock), .reset(1'b0), .data(data ^ index[15:0]), .parity(group_parity[index]));
    end
  endgenerate

  assign group_parity[FILL_GROUPS] = 1'b0;

  always @(posedge clock)
    fill_parity <= ^group_parity;

endmodule
