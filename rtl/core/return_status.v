`timescale 1ps / 1ps

module return_status (
    input             clock,
    input             reset_n,

    input             tx_reset,
    input      [9:0]  replay_write_gray,
    input      [9:0]  replay_free_gray,
    input      [7:0]  replay_records_in_gray,
    input      [7:0]  replay_records_out_gray,
    input      [23:0] events_gray,
    input             restart_notice,

    output reg [9:0]  replay_level,
    output reg [6:0]  replay_records,
    output reg        results_discarded,
    output     [27:0] counts_gray
);

  localparam EVENTS = 6;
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

  // tx pointers and counts, Gray coded, so each bit is synchronized alone
  reg [59:0] gray_meta, gray_sync;
  reg        tx_reset_meta, tx_reset_sync;
  reg [2:0]  tx_reset_history;
  reg [1:0]  primed;

  wire [59:0] gray_live = {events_gray, replay_records_out_gray, replay_records_in_gray,
                           replay_free_gray, replay_write_gray};

  wire [9:0] write_binary = binary10(gray_sync[9:0]);
  wire [9:0] free_binary = binary10(gray_sync[19:10]);
  wire [9:0] records_in_binary = binary10({2'b00, gray_sync[27:20]});
  wire [9:0] records_out_binary = binary10({2'b00, gray_sync[35:28]});
  wire [9:0] records_difference = records_in_binary - records_out_binary;

  // A tx reset clears the event counts of the return link. Differences
  // are not taken around it, so the counters here never see the drop.
  wire taking = primed == 2'd3 && !tx_reset_meta && !tx_reset_sync && tx_reset_history == 3'd0;

  reg [4*EVENTS-1:0] previous, counts;
  reg [3:0]          restarts;

  integer event_index;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      gray_meta <= 60'd0;
      gray_sync <= 60'd0;
      tx_reset_meta <= 1'b1;
      tx_reset_sync <= 1'b1;
      tx_reset_history <= 3'b111;
      primed <= 2'd0;
      previous <= {4*EVENTS{1'b0}};
      counts <= {4*EVENTS{1'b0}};
      restarts <= 4'd0;
      replay_level <= 10'd0;
      replay_records <= 7'd0;
      results_discarded <= 1'b0;
    end else begin
      gray_meta <= gray_live;
      gray_sync <= gray_meta;
      tx_reset_meta <= tx_reset;
      tx_reset_sync <= tx_reset_meta;
      tx_reset_history <= {tx_reset_history[1:0], tx_reset_sync};
      if (primed != 2'd3)
        primed <= primed + 2'd1;

      results_discarded <= 1'b0;
      for (event_index = 0; event_index < EVENTS; event_index = event_index + 1) begin
        previous[4*event_index +: 4] <= binary4(gray_sync[36 + 4*event_index +: 4]);
        if (taking) begin
          counts[4*event_index +: 4] <= counts[4*event_index +: 4] +
                                        binary4(gray_sync[36 + 4*event_index +: 4]) -
                                        previous[4*event_index +: 4];
          if (event_index == DISCARDED &&
              binary4(gray_sync[36 + 4*event_index +: 4]) != previous[4*event_index +: 4])
            results_discarded <= 1'b1;
        end
      end

      // link restarts
      // They are counted from the packer's notice, because a tx reset is a
      // restart that the return link cannot count.
      if (restart_notice)
        restarts <= restarts + 4'd1;

      replay_level <= write_binary - free_binary;
      replay_records <= records_difference[6:0];
    end
  end

  genvar g;
  generate
    for (g = 0; g < EVENTS; g = g + 1) begin : event_codes
      assign counts_gray[4*g +: 4] = counts[4*g +: 4] ^ (counts[4*g +: 4] >> 1);
    end
  endgenerate

  assign counts_gray[27:24] = restarts ^ (restarts >> 1);

endmodule
