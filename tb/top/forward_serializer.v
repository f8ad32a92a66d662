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
  integer steps;
  integer ppm;
  integer window;
  integer skew [0:11];
  real    unit;

  reg [8*512-1:0] path;
  integer handle, index, value, status;

  initial begin
    request = 1'b0;
    clock_pin = 1'b0;
    data_pins = 12'd0;
    ppm = 0;
    window = 0;
    steps = 4;
    for (index = 0; index < 12; index = index + 1)
      skew[index] = 0;
    if (SIDE == 0)
      status = $value$plusargs("left_ppm=%d", ppm);
    else
      status = $value$plusargs("right_ppm=%d", ppm);
    status = $value$plusargs("window_ps=%d", window);
    status = $value$plusargs("phase_steps=%d", steps);
    if ($value$plusargs("skews=%s", path)) begin
      handle = $fopen(path, "r");
      if (handle == 0) begin
        $display("toptb: cannot open skew file %0s", path);
        $finish;
      end
      for (index = 0; index < 24; index = index + 1) begin
        status = $fscanf(handle, "%d\n", value);
        if (index / 12 == SIDE)
          skew[index % 12] = value;
      end
      $fclose(handle);
    end
    unit = NOMINAL_UNIT / (1.0 + ppm * 1.0e-6);
  end

  // event groups on a grid of phase steps per bit period
  // each pair changes to a random level at its skew and to the true bit one
  // window later, so samples near a transition are unreliable. Skew and
  // window are rounded to the grid to keep the number of time steps low
  // pairs that change at one step with one lag form a group
  reg [11:0] random_mask [0:63];
  integer    group_count;
  integer    group_step [0:11];
  integer    group_lag [0:11];
  reg [11:0] group_mask [0:11];
  reg        step_used [0:63];

  task build_events;
    integer pair, position, window_steps, skew_steps, step_value, lag_value, group;
    begin
      window_steps = (window * steps + $rtoi(unit) / 2) / $rtoi(unit);
      if (window > 0 && window_steps == 0)
        window_steps = 1;
      for (position = 0; position < steps; position = position + 1) begin
        random_mask[position] = 12'd0;
        step_used[position] = 1'b0;
      end
      group_count = 0;
      for (pair = 0; pair < 12; pair = pair + 1) begin
        skew_steps = (skew[pair] * steps + $rtoi(unit) / 2) / $rtoi(unit);
        if (window_steps > 0) begin
          random_mask[skew_steps % steps][pair] = 1'b1;
          step_used[skew_steps % steps] = 1'b1;
        end
        step_value = (skew_steps + window_steps) % steps;
        lag_value = (skew_steps + window_steps) / steps;
        step_used[step_value] = 1'b1;
        group = -1;
        for (position = 0; position < group_count; position = position + 1)
          if (group_step[position] == step_value && group_lag[position] == lag_value)
            group = position;
        if (group < 0) begin
          group = group_count;
          group_count = group_count + 1;
          group_step[group] = step_value;
          group_lag[group] = lag_value;
          group_mask[group] = 12'd0;
        end
        group_mask[group][pair] = 1'b1;
      end
    end
  endtask

  // word history, so lagging pairs still find their bits
  reg [47:0] history [0:15];
  integer bit_index;
  integer word_index;
  real    start_time;
  real    period_start;
  integer group_index;
  integer step;
  integer seed;
  reg [47:0] source;
  reg [11:0] slice;

  task wait_until;
    input real target;
    begin
      if (target > $realtime)
        #(target - $realtime);
    end
  endtask

  initial seed = 17 + SIDE;

  always begin
    clock_pin = 1'b0;
    data_pins = 12'd0;
    wait (running === 1'b1);
    build_events;
    start_time = $realtime;
    bit_index = 0;
    word_index = 0;
    while (running === 1'b1) begin
      period_start = start_time + bit_index * unit;
      wait_until(period_start);
      if (running === 1'b1) begin
        if (bit_index % 4 == 0) begin
          history[word_index % 16] = word;
          word_index = word_index + 1;
          request = ~request;
        end
        clock_pin = (bit_index % 2 == 0);
        for (step = 0; step < steps; step = step + 1) begin
          if (step_used[step]) begin
            if (step != 0)
              wait_until(period_start + step * unit / steps);
            // random levels first, so a zero window leaves the true bit
            if (random_mask[step] != 12'd0)
              data_pins = (data_pins & ~random_mask[step]) | ($random(seed) & random_mask[step]);
            for (group_index = 0; group_index < group_count; group_index = group_index + 1)
              if (group_step[group_index] == step) begin
                if (bit_index - group_lag[group_index] < 0) begin
                  slice = 12'd0;
                end else begin
                  source = history[((bit_index - group_lag[group_index]) / 4) % 16];
                  slice = source[36 - 12 * ((bit_index - group_lag[group_index]) % 4) +: 12];
                end
                data_pins = (data_pins & ~group_mask[group_index]) | (slice & group_mask[group_index]);
              end
          end
        end
        bit_index = bit_index + 1;
      end
    end
  end

endmodule
