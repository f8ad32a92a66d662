`timescale 1ps / 1ps

module return_status (
    input             clock,
    input             reset_n,
    input             tx_reset_n,

    input      [9:0]  replay_write_gray,
    input      [9:0]  replay_free_gray,
    input      [7:0]  replay_records_in_gray,
    input      [7:0]  replay_records_out_gray,
    input      [27:0] events_gray,

    output reg [9:0]  replay_level,
    output reg [6:0]  replay_records,
    output reg        results_discarded,
    output     [27:0] counts_gray
);

  localparam DISCARDED = 4;

  function [9:0] binary10;
    input [9:0] code;
    integer bit_index;
    begin
      binary10[9] = code[9];
      for (bit_index = 8; bit_index >= 0; bit_index = bit_index - 1)
        binary10[bit_index] = binary10[bit_index + 1] ^ code[bit_index];
    end
  endfunction

  function [3:0] binary4;
    input [3:0] code;
    binary4 = {code[3], ^code[3:2], ^code[3:1], ^code[3:0]};
  endfunction

  // event counts
  // The return link keeps its counts through a tx reset, so they go to the
  // register block as they are and are sampled there once, like the
  // receiver counts.
  assign counts_gray = events_gray;

  // replay buffer flush
  // A tx reset clears the pointers and record counts bit by bit within its
  // skew, so a copy taken then can be torn. A reset on either side holds the
  // copies and the levels cleared until two core clocks after both resets
  // end, and the tx reset must reach this flush within one core period.
  wire replay_flush;

  reset_synchronizer replay_bridge (
      .clock(clock),
      .reset_in(!reset_n || !tx_reset_n),
      .reset_out(replay_flush)
  );

  // tx pointers and counts, Gray coded, so each bit is synchronized alone
  wire [35:0] replay_sync;
  wire [3:0]  discarded_sync;
  reg  [3:0]  discarded_previous;
  reg  [1:0]  primed;

  wire [9:0] write_binary = binary10(replay_sync[9:0]);
  wire [9:0] free_binary = binary10(replay_sync[19:10]);
  wire [9:0] records_in_binary = binary10({2'b00, replay_sync[27:20]});
  wire [9:0] records_out_binary = binary10({2'b00, replay_sync[35:28]});
  wire [9:0] records_difference = records_in_binary - records_out_binary;
  wire [3:0] discarded_binary = binary4(discarded_sync);

  synchronizer #(
      .WIDTH(36)
  ) replay_crossing (
      .clock(clock),
      .reset_n(!replay_flush),
      .data_in({replay_records_out_gray, replay_records_in_gray, replay_free_gray,
                replay_write_gray}),
      .data_out(replay_sync)
  );

  // the discard count survives a tx reset, so only the core reset clears its copy
  synchronizer #(
      .WIDTH(4)
  ) discard_crossing (
      .clock(clock),
      .reset_n(reset_n),
      .data_in(events_gray[4*DISCARDED +: 4]),
      .data_out(discarded_sync)
  );

  always @(posedge clock or posedge replay_flush) begin
    if (replay_flush) begin
      replay_level <= 10'd0;
      replay_records <= 7'd0;
    end else begin
      replay_level <= write_binary - free_binary;
      replay_records <= records_difference[6:0];
    end
  end

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      discarded_previous <= 4'd0;
      primed <= 2'd0;
      results_discarded <= 1'b0;
    end else begin
      if (primed != 2'd3)
        primed <= primed + 2'd1;

      // the first samples after a core reset only set the reference
      discarded_previous <= discarded_binary;
      results_discarded <= primed == 2'd3 && discarded_binary != discarded_previous;
    end
  end

endmodule
