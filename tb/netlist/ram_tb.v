`timescale 1ps / 1ps

module ram_check #(
    parameter KIND = 0,
    parameter WIDTH = 16,
    parameter ADDRESS_WIDTH = 10,
    parameter OUTPUT_REGISTER = 0
) (
    input             clock_a,
    input             clock_b,
    input             running,
    output reg [31:0] errors,
    output reg [31:0] checks
);

  localparam SIMPLE = 0, DUAL_CLOCK = 1, TRUE_DUAL = 2, SINGLE = 3;
  localparam DEPTH = 1 << ADDRESS_WIDTH;
  localparam STRIDE = DEPTH / 32 + 1;

  reg [WIDTH-1:0] reference [0:DEPTH-1];
  reg [WIDTH-1:0] expected_a, expected_b, expected_register;
  reg             valid_a, valid_b, valid_register;

  reg                     enable_a, write_a, enable_b, write_b;
  reg [ADDRESS_WIDTH-1:0] address_a, address_b;
  reg [WIDTH-1:0]         data_a, data_b;
  wire [WIDTH-1:0]        read_a, read_b;

  integer index;

  initial begin
    for (index = 0; index < DEPTH; index = index + 1)
      reference[index] = {WIDTH{1'b0}};
    errors = 0;
    checks = 0;
    valid_a = 1'b0;
    valid_b = 1'b0;
    valid_register = 1'b0;
    enable_a = 1'b0;
    write_a = 1'b0;
    enable_b = 1'b0;
    write_b = 1'b0;
  end

  // 32 addresses spread over every tile row
  function [ADDRESS_WIDTH-1:0] pick;
    input [4:0] choice;
    pick = (choice * STRIDE) % DEPTH;
  endfunction

  function [WIDTH-1:0] random_word;
    input dummy;
    reg [159:0] bits;
    begin
      bits = {$random, $random, $random, $random, $random};
      random_word = bits[WIDTH-1:0];
    end
  endfunction

  // stimulus
  // A write never meets an access of the other port to the same address in one clock.
  always @(negedge clock_a) begin
    enable_a <= running && ($random & 3) != 0;
    write_a <= KIND == SIMPLE || KIND == DUAL_CLOCK || ($random & 1);
    address_a <= pick($random);
    data_a <= random_word(0);
  end

  always @(negedge clock_b) begin
    enable_b <= running && ($random & 3) != 0;
    write_b <= KIND == TRUE_DUAL && ($random & 1);
    address_b <= pick($random);
    data_b <= random_word(0);
  end

  wire collision = KIND != DUAL_CLOCK && enable_a && enable_b && (write_a || write_b) &&
                   address_a == address_b;

  // reference
  always @(posedge clock_a) begin
    if (enable_a && !collision) begin
      if (write_a)
        reference[address_a] <= data_a;
      else begin
        expected_a <= reference[address_a];
        valid_a <= 1'b1;
      end
    end
  end

  always @(posedge clock_b) begin
    if (enable_b && !collision && KIND != SINGLE) begin
      if (write_b)
        reference[address_b] <= data_b;
      else begin
        expected_b <= reference[address_b];
        valid_b <= 1'b1;
      end
    end
    expected_register <= expected_b;
    valid_register <= valid_b;
  end

  // checks
  wire [WIDTH-1:0] expected_read_b = OUTPUT_REGISTER ? expected_register : expected_b;
  wire             valid_read_b = OUTPUT_REGISTER ? valid_register : valid_b;

  always @(negedge clock_b) begin
    if (KIND != SINGLE && valid_read_b) begin
      checks = checks + 1;
      if (read_b !== expected_read_b) begin
        if (errors < 10)
          $display("ramtb: ERROR %m: port b read %h, expected %h", read_b, expected_read_b);
        errors = errors + 1;
      end
    end
  end

  always @(negedge clock_a) begin
    if ((KIND == TRUE_DUAL || KIND == SINGLE) && valid_a) begin
      checks = checks + 1;
      if (read_a !== expected_a) begin
        if (errors < 10)
          $display("ramtb: ERROR %m: port a read %h, expected %h", read_a, expected_a);
        errors = errors + 1;
      end
    end
  end

  // memory under test
  wire enable_a_now = enable_a && !collision;
  wire enable_b_now = enable_b && !collision;

  generate
    if (KIND == SIMPLE) begin : simple
      ram_simple_dual_port #(
          .WIDTH(WIDTH),
          .ADDRESS_WIDTH(ADDRESS_WIDTH),
          .OUTPUT_REGISTER(OUTPUT_REGISTER)
      ) memory (
          .clock(clock_a),
          .write_enable(enable_a_now),
          .write_address(address_a),
          .write_data(data_a),
          .read_enable(enable_b_now),
          .read_address(address_b),
          .read_data(read_b)
      );
    end else if (KIND == DUAL_CLOCK) begin : dual_clock
      ram_dual_clock #(
          .WIDTH(WIDTH),
          .ADDRESS_WIDTH(ADDRESS_WIDTH),
          .OUTPUT_REGISTER(OUTPUT_REGISTER)
      ) memory (
          .write_clock(clock_a),
          .write_enable(enable_a_now),
          .write_address(address_a),
          .write_data(data_a),
          .read_clock(clock_b),
          .read_enable(enable_b_now),
          .read_address(address_b),
          .read_data(read_b)
      );
    end else if (KIND == TRUE_DUAL) begin : true_dual
      ram_true_dual_port #(
          .WIDTH(WIDTH),
          .ADDRESS_WIDTH(ADDRESS_WIDTH)
      ) memory (
          .clock_a(clock_a),
          .enable_a(enable_a_now),
          .write_enable_a(write_a),
          .address_a(address_a),
          .write_data_a(data_a),
          .read_data_a(read_a),
          .clock_b(clock_b),
          .enable_b(enable_b_now),
          .write_enable_b(write_b),
          .address_b(address_b),
          .write_data_b(data_b),
          .read_data_b(read_b)
      );
    end else begin : single
      ram_single_port #(
          .WIDTH(WIDTH),
          .ADDRESS_WIDTH(ADDRESS_WIDTH)
      ) memory (
          .clock(clock_a),
          .enable(enable_a_now),
          .write_enable(write_a),
          .address(address_a),
          .write_data(data_a),
          .read_data(read_a)
      );
    end
  endgenerate

endmodule

module ram_tb;

  reg clock = 1'b0;
  reg other_clock = 1'b0;
  reg running = 1'b0;

  // the two clocks never share an edge
  always #5000 clock = ~clock;

  initial begin
    #1237;
    forever #3650 other_clock = ~other_clock;
  end

  wire [31:0] errors [0:10];
  wire [31:0] checks [0:10];

  // the shapes that the design uses, one for every tile width
  ram_check #(.KIND(0), .WIDTH(48), .ADDRESS_WIDTH(9), .OUTPUT_REGISTER(1)) simple_36_registered (
      clock, clock, running, errors[0], checks[0]);
  ram_check #(.KIND(0), .WIDTH(49), .ADDRESS_WIDTH(9)) simple_36 (
      clock, clock, running, errors[1], checks[1]);
  ram_check #(.KIND(0), .WIDTH(16), .ADDRESS_WIDTH(11)) simple_9 (
      clock, clock, running, errors[2], checks[2]);
  ram_check #(.KIND(0), .WIDTH(24), .ADDRESS_WIDTH(10)) simple_18 (
      clock, clock, running, errors[3], checks[3]);
  ram_check #(.KIND(0), .WIDTH(5), .ADDRESS_WIDTH(16)) simple_rows (
      clock, clock, running, errors[4], checks[4]);
  ram_check #(.KIND(1), .WIDTH(144), .ADDRESS_WIDTH(9)) dual_clock_36 (
      clock, other_clock, running, errors[5], checks[5]);
  ram_check #(.KIND(1), .WIDTH(20), .ADDRESS_WIDTH(10), .OUTPUT_REGISTER(1)) dual_clock_registered (
      clock, other_clock, running, errors[6], checks[6]);
  ram_check #(.KIND(2), .WIDTH(7), .ADDRESS_WIDTH(14)) true_dual_1 (
      clock, clock, running, errors[7], checks[7]);
  ram_check #(.KIND(2), .WIDTH(16), .ADDRESS_WIDTH(11)) true_dual_9 (
      clock, other_clock, running, errors[8], checks[8]);
  ram_check #(.KIND(2), .WIDTH(12), .ADDRESS_WIDTH(7)) true_dual_18 (
      clock, clock, running, errors[9], checks[9]);
  ram_check #(.KIND(3), .WIDTH(10), .ADDRESS_WIDTH(12)) single_4 (
      clock, clock, running, errors[10], checks[10]);

  integer index, total_errors, total_checks;

  initial begin
    #100000;
    running = 1'b1;
    #200000000;
    running = 1'b0;
    #100000;
    total_errors = 0;
    total_checks = 0;
    for (index = 0; index <= 10; index = index + 1) begin
      total_errors = total_errors + errors[index];
      total_checks = total_checks + checks[index];
    end
    if (total_errors == 0 && total_checks > 100000)
      $display("ramtb: PASS (%0d reads checked)", total_checks);
    else
      $display("ramtb: FAIL (%0d of %0d reads wrong)", total_errors, total_checks);
    $finish;
  end

endmodule
