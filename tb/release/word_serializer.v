`timescale 1ps / 1ps

module forward_serializer #(
    parameter SIDE = 0
) (
    input             running,
    input      [47:0] word,
    output reg        request,
    output reg        clock_pin,
    output reg [11:0] data_pins
);

  localparam real NOMINAL_UNIT = 1.0e12 / 480.0e6;

  // settings
  integer ppm;
  integer offset;
  integer lag [0:11];
  real    unit;

  reg [8*512-1:0] path;
  integer handle, index, value, status;

  initial begin
    request = 1'b0;
    clock_pin = 1'b0;
    data_pins = 12'd0;
    ppm = 0;
    offset = SIDE ? 2 : 1;
    for (index = 0; index < 12; index = index + 1)
      lag[index] = 0;
    if (SIDE == 0) begin
      status = $value$plusargs("left_ppm=%d", ppm);
      status = $value$plusargs("left_offset_bits=%d", offset);
    end else begin
      status = $value$plusargs("right_ppm=%d", ppm);
      status = $value$plusargs("right_offset_bits=%d", offset);
    end
    unit = NOMINAL_UNIT / (1.0 + ppm * 1.0e-6);

    // static skew in whole bit periods, on top of the side's bit offset
    if ($value$plusargs("skews=%s", path)) begin
      handle = $fopen(path, "r");
      if (handle == 0) begin
        $display("toptb: cannot open skew file %0s", path);
        $finish;
      end
      for (index = 0; index < 24; index = index + 1) begin
        status = $fscanf(handle, "%d\n", value);
        if (index / 12 == SIDE)
          lag[index % 12] = $rtoi(value / NOMINAL_UNIT + 0.5);
      end
      $fclose(handle);
    end
    for (index = 0; index < 12; index = index + 1)
      lag[index] = lag[index] + offset;
  end

  // The forwarded clock pin carries the divided 120 MHz word clock, and the
  // gearbox model takes each pair's four bits from nibbles at its rising
  // edge. Nibbles change at the falling edge, half a word after the rise.
  reg [47:0] nibbles;
  reg [47:0] history [0:7];
  integer    word_index;
  real       start_time;

  initial nibbles = 48'd0;

  task wait_until;
    input real target;
    begin
      if (target > $realtime)
        #(target - $realtime);
    end
  endtask

  function stream_bit;
    input integer pair;
    input integer position;
    reg [47:0] source;
    begin
      if (position < 0) begin
        stream_bit = 1'b0;
      end else begin
        source = history[(position / 4) % 8];
        stream_bit = source[36 - 12 * (position % 4) + pair];
      end
    end
  endfunction

  // pair p fills bits [4p+3:4p], earliest bit highest, as the gearbox does
  task build_nibbles;
    integer pair, position;
    begin
      for (pair = 0; pair < 12; pair = pair + 1)
        for (position = 0; position < 4; position = position + 1)
          nibbles[4 * pair + 3 - position] = stream_bit(pair, 4 * word_index - lag[pair] + position);
    end
  endtask

  always begin
    clock_pin = 1'b0;
    wait (running === 1'b1);
    start_time = $realtime;
    word_index = 0;
    while (running === 1'b1) begin
      wait_until(start_time + 4 * word_index * unit);
      if (running === 1'b1) begin
        history[word_index % 8] = word;
        request = ~request;
        clock_pin = 1'b1;
        wait_until(start_time + (4 * word_index + 2) * unit);
        clock_pin = 1'b0;
        build_nibbles;
        word_index = word_index + 1;
      end
    end
  end

endmodule
