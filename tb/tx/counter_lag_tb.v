`timescale 1ps / 1ps

module counter_lag_tb;

  localparam CORE_PERIOD = 20000;
  localparam COUNTERS = 7;

  // A counter lags its events by at most 4 core clocks. One of them is the
  // clock that a synchronizer flop can take to resolve, which zero-delay
  // simulation never shows, so here every read sampled 3 core clocks or
  // more after an event must include it.
  localparam BOUND = 4;
  localparam SIMULATED_BOUND = BOUND - 1;

  // core 50 MHz, tx slightly off 120 MHz, so tx edges sweep the core clock
  reg core_clock = 1'b0;
  reg tx_clock = 1'b0;

  always #(CORE_PERIOD / 2) core_clock = !core_clock;
  always #4163 tx_clock = !tx_clock;

  reg core_reset_n = 1'b0;
  reg tx_power_reset_n = 1'b0;

  // return link event counts, as in return_link
  reg  [COUNTERS-1:0]   steps = {COUNTERS{1'b0}};
  wire [4*COUNTERS-1:0] events_gray;

  genvar index;
  generate
    for (index = 0; index < COUNTERS; index = index + 1) begin : events
      link_event_count count (
          .clock(tx_clock),
          .power_reset_n(tx_power_reset_n),
          .step(steps[index]),
          .count_gray(events_gray[4*index +: 4])
      );
    end
  endgenerate

  // core side
  wire [27:0] counts_gray;

  return_status status (
      .clock(core_clock),
      .reset_n(core_reset_n),
      .tx_reset_n(1'b1),
      .replay_write_gray(10'd0),
      .replay_free_gray(10'd0),
      .replay_records_in_gray(8'd0),
      .replay_records_out_gray(8'd0),
      .events_gray(events_gray),
      .replay_level(),
      .replay_records(),
      .results_discarded(),
      .counts_gray(counts_gray)
  );

  reg         register_read = 1'b0;
  reg         result_withheld = 1'b0;
  reg  [15:0] register_address = 16'd0;
  wire [31:0] register_read_data;
  wire        register_read_valid;

  register_block registers (
      .clock(core_clock),
      .reset_n(core_reset_n),
      .power_reset_n(core_reset_n),
      .register_write(1'b0),
      .register_read(register_read),
      .register_check(1'b0),
      .register_burst(1'b0),
      .register_address(register_address),
      .register_write_data(32'd0),
      .register_read_data(register_read_data),
      .register_read_valid(register_read_valid),
      .register_write_valid(),
      .register_status(),
      .run(),
      .trace_enable(),
      .chroma_422(),
      .counter_clear(),
      .link_restart(),
      .domain_reset_request(),
      .frame_width(),
      .replay_timeout(),
      .control_interval(),
      .retrain_framing(),
      .retrain_crc(),
      .retrain_hunt(),
      .trace_ring(),
      .units_busy(1'b0),
      .record_held(1'b0),
      .trace_pointer(32'd0),
      .flag_set(15'd0),
      .format_mismatch(1'b0),
      .result_withheld(result_withheld),
      .stop(1'b0),
      .restart_confirmed(1'b0),
      .epoch(2'd0),
      .left_state(2'd0),
      .right_state(2'd0),
      .left_clock_present(1'b1),
      .right_clock_present(1'b1),
      .sdram_ready(1'b1),
      .left_data_level(10'd0),
      .left_control_level(7'd0),
      .right_data_level(10'd0),
      .right_control_level(7'd0),
      .result_level(10'd0),
      .replay_level(10'd0),
      .replay_records(7'd0),
      .trace_level(12'd0),
      .readback_level(12'd0),
      .usb_receive_level(12'd0),
      .usb_transmit_level(12'd0),
      .slots_in_use(3'd0),
      .lane_levels(96'd0),
      .left_events(44'd0),
      .right_events(44'd0),
      .return_events(counts_gray),
      .stop_events(2'd0),
      .macroblock_events(3'd0),
      .trace_events(2'd0),
      .loader_write(),
      .loader_select(),
      .loader_write_data(),
      .loader_refused(),
      .table_index(14'd0),
      .table_length(14'd0),
      .table_status(5'd0),
      .table_words(16'd0),
      .table_crc(32'd0)
  );

  // A read is sampled at a core rising edge, and its value is the counter
  // as of that edge.
  time sample_time;

  task read_counter;
    input  integer number;
    input  integer edges;
    output [31:0]  value;
    integer        edge_index;
    begin
      for (edge_index = 1; edge_index < edges; edge_index = edge_index + 1)
        @(posedge core_clock);
      @(negedge core_clock);
      register_address = 16'h0220 + number;
      register_read = 1'b1;
      @(posedge core_clock);
      sample_time = $time;
      #1;
      register_read = 1'b0;
      while (!register_read_valid) begin
        @(posedge core_clock);
        #1;
      end
      value = register_read_data;
    end
  endtask

  integer    trial, trials, counter, counters, distance_edges, failures, seen, missed;
  integer    expected [0:COUNTERS-1];
  time       event_time, distance, latest_miss, earliest_seen;
  reg [31:0] before, after;

  initial begin
    if (!$value$plusargs("trials=%d", trials)) trials = 700;
    if (!$value$plusargs("counters=%d", counters)) counters = COUNTERS;
    failures = 0;
    seen = 0;
    missed = 0;
    latest_miss = 0;
    earliest_seen = 100 * CORE_PERIOD;
    for (counter = 0; counter < COUNTERS; counter = counter + 1)
      expected[counter] = 0;

    #100000;
    @(posedge tx_clock) tx_power_reset_n <= 1'b1;
    @(posedge core_clock) core_reset_n <= 1'b1;
    repeat (10) @(posedge core_clock);

    for (trial = 0; trial < trials; trial = trial + 1) begin
      counter = trial % counters;
      read_counter(counter, 1, before);

      // one event at a random tx phase, then one read 1 to 7 core edges later
      #($unsigned($random) % CORE_PERIOD);
      @(posedge tx_clock);
      #1;
      steps[counter] = 1'b1;
      @(posedge tx_clock);
      event_time = $time;
      #1;
      steps[counter] = 1'b0;
      expected[counter] = expected[counter] + 1;

      distance_edges = 1 + ($unsigned($random) % 7);
      read_counter(counter, distance_edges, after);
      distance = sample_time - event_time;

      if (after == before + 1) begin
        seen = seen + 1;
        if (distance < earliest_seen)
          earliest_seen = distance;
      end else if (after == before) begin
        missed = missed + 1;
        if (distance > latest_miss)
          latest_miss = distance;
        if (distance >= SIMULATED_BOUND * CORE_PERIOD) begin
          failures = failures + 1;
          $display("ERROR: counter %0d missed an event %0d ps old", counter, distance);
        end
      end else begin
        failures = failures + 1;
        $display("ERROR: counter %0d went from %0d to %0d after one event", counter, before, after);
      end
      repeat (12) @(posedge core_clock);
    end

    // every event counted once
    for (counter = 0; counter < counters; counter = counter + 1) begin
      read_counter(counter, 1, after);
      if (after != expected[counter]) begin
        failures = failures + 1;
        $display("ERROR: counter %0d holds %0d after %0d events", counter, after, expected[counter]);
      end
    end

    // results withheld by the packer count with the return link's discards,
    // here together with discard steps of the tx domain
    read_counter(4, 1, before);
    for (trial = 0; trial < 6; trial = trial + 1) begin
      fork
        begin
          @(posedge core_clock);
          #1;
          result_withheld = 1'b1;
          @(posedge core_clock);
          #1;
          result_withheld = 1'b0;
        end
        if (trial % 2 == 0) begin
          @(posedge tx_clock);
          #1;
          steps[4] = 1'b1;
          @(posedge tx_clock);
          #1;
          steps[4] = 1'b0;
          expected[4] = expected[4] + 1;
        end
      join
    end
    repeat (8) @(posedge core_clock);
    read_counter(4, 1, after);
    if (after != before + 9) begin
      failures = failures + 1;
      $display("ERROR: results discarded went from %0d to %0d after 6 withheld results and 3 discards",
               before, after);
    end

    // the measurement must see the lag at all
    if (missed == 0 || seen == 0) begin
      failures = failures + 1;
      $display("ERROR: no read fell on both sides of the lag (%0d seen, %0d missed)", seen, missed);
    end

    $display("counter lag: %0d events, latest read that missed its event %0d ps (%0d.%02d core clocks) after it, earliest that saw it %0d ps, limit %0d core clocks in simulation, %0d with resolution",
             trials, latest_miss, latest_miss / CORE_PERIOD, (latest_miss % CORE_PERIOD) * 100 / CORE_PERIOD,
             earliest_seen, SIMULATED_BOUND, BOUND);
    if (failures == 0)
      $display("counter_lag passed");
    else
      $display("counter_lag failed, %0d errors", failures);
    $finish;
  end

  initial begin
    #2000000000;
    $display("ERROR: timeout");
    $display("counter_lag failed, timeout");
    $finish;
  end

endmodule
