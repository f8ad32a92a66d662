module crossing_good (
    input        source_clock,
    input        destination_clock,
    input        reset_n,
    input  [1:0] value,
    output [3:0] synchronized,
    output       single
);

  reg [1:0] held;
  reg       busy;

  always @(posedge source_clock or negedge reset_n) begin
    if (!reset_n) begin
      held <= 2'b00;
      busy <= 1'b0;
    end else begin
      held <= value;
      busy <= ^value;
    end
  end

  // a flop, an inverted flop and a constant
  synchronizer #(
      .WIDTH(4)
  ) bus_crossing (
      .clock(destination_clock),
      .reset_n(reset_n),
      .data_in({1'b0, !busy, held}),
      .data_out(synchronized)
  );

  synchronizer level_crossing (
      .clock(destination_clock),
      .reset_n(reset_n),
      .data_in(held[0]),
      .data_out(single)
  );

endmodule

module crossing_logic (
    input  source_clock,
    input  destination_clock,
    input  reset_n,
    input  stop,
    input  run,
    output stop_synchronized
);

  reg stop_held;
  reg run_held;

  always @(posedge source_clock or negedge reset_n) begin
    if (!reset_n) begin
      stop_held <= 1'b0;
      run_held <= 1'b0;
    end else begin
      stop_held <= stop;
      run_held <= run;
    end
  end

  synchronizer stop_crossing (
      .clock(destination_clock),
      .reset_n(reset_n),
      .data_in(stop_held || !run_held),
      .data_out(stop_synchronized)
  );

endmodule

module crossing_same_clock (
    input  clock,
    input  reset_n,
    input  stop,
    input  run,
    output stop_delayed
);

  reg stop_held;
  reg run_held;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stop_held <= 1'b0;
      run_held <= 1'b0;
    end else begin
      stop_held <= stop;
      run_held <= run;
    end
  end

  synchronizer delay (
      .clock(clock),
      .reset_n(reset_n),
      .data_in(stop_held || !run_held),
      .data_out(stop_delayed)
  );

endmodule

module crossing_port (
    input  destination_clock,
    input  reset_n,
    input  stop,
    output stop_synchronized
);

  synchronizer stop_crossing (
      .clock(destination_clock),
      .reset_n(reset_n),
      .data_in(stop),
      .data_out(stop_synchronized)
  );

endmodule

module crossing_gated_cell (
    input  source_clock,
    input  destination_clock,
    input  reset_n,
    input  value,
    input  enable,
    output synchronized
);

  reg held;

  always @(posedge source_clock or negedge reset_n) begin
    if (!reset_n)
      held <= 1'b0;
    else
      held <= value;
  end

  gated_synchronizer crossing (
      .clock(destination_clock),
      .reset_n(reset_n),
      .enable(enable),
      .data_in(held),
      .data_out(synchronized)
  );

endmodule

module gated_synchronizer (
    input  clock,
    input  reset_n,
    input  enable,
    input  data_in,
    output data_out
);

  reg [1:0] chain;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      chain <= 2'b00;
    else
      chain <= {chain[0], data_in && enable};
  end

  assign data_out = chain[1];

endmodule

module crossing_memory (
    input        source_clock,
    input        destination_clock,
    input        reset_n,
    input        write,
    input  [1:0] write_address,
    input        value,
    output       synchronized
);

  reg       flags [0:3];
  reg [1:0] read_address;

  always @(posedge source_clock)
    if (write)
      flags[write_address] <= value;

  always @(posedge destination_clock or negedge reset_n) begin
    if (!reset_n)
      read_address <= 2'd0;
    else
      read_address <= read_address + 2'd1;
  end

  // the address is in the destination clock, but the memory is written in the source clock
  synchronizer flag_crossing (
      .clock(destination_clock),
      .reset_n(reset_n),
      .data_in(flags[read_address]),
      .data_out(synchronized)
  );

endmodule
