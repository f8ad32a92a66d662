`timescale 1ps / 1ps

// After the forwarded clock of a side returns, the side's rx reset may be released only after the
// receiver start sequence has run again: the divider in reset while the edge clock is stopped,
// then the divider released, then the edge clock started. The first clock edges at power-on count
// as a return, so the power-on sequence is checked the same way.
module receiver_start_check (
    input forwarded_clock,
    input edge_stop,
    input divider_reset,
    input side_reset
);

  localparam real ABSENCE = 1.0e6;

  // 1 clock returned, 2 divider in reset with the edge clock stopped, 3 divider released with the
  // edge clock still stopped, 4 edge clock started
  integer stage = 0;
  real    last_edge = -1.0e12;
  real    returned = 0.0;

  task follow;
    begin
      if (stage == 1 && edge_stop === 1'b1 && divider_reset === 1'b1)
        stage = 2;
      else if (stage == 2 && edge_stop === 1'b1 && divider_reset === 1'b0)
        stage = 3;
      else if (stage == 2 && edge_stop !== 1'b1)
        stage = 1;
      else if (stage == 3 && divider_reset === 1'b1)
        stage = 2;
      else if (stage == 3 && edge_stop === 1'b0)
        stage = 4;
    end
  endtask

  always @(forwarded_clock) begin
    if ($realtime - last_edge > ABSENCE) begin
      stage = 1;
      returned = $realtime;
      follow;
    end
    last_edge = $realtime;
  end

  always @(edge_stop or divider_reset)
    follow;

  always @(negedge side_reset) begin
    if (stage == 4) begin
      $display("toptb: %0.3f us: %m: receiver start sequence ran before the rx reset release",
               $realtime / 1.0e6);
    end else if (stage != 0) begin
      $display("toptb: ERROR %0.3f us: %m: rx reset released %0.3f us after the forwarded clock returned, without the receiver start sequence (stage %0d of 4)",
               $realtime / 1.0e6, ($realtime - returned) / 1.0e6, stage);
      top_tb.errors = top_tb.errors + 1;
    end
    stage = 0;
  end

endmodule

bind galliard_top receiver_start_check left_start_check (
    .forwarded_clock(link_left_clock),
    .edge_stop(left_edge_stop),
    .divider_reset(left_divider_reset),
    .side_reset(rx_left_reset)
);

bind galliard_top receiver_start_check right_start_check (
    .forwarded_clock(link_right_clock),
    .edge_stop(right_edge_stop),
    .divider_reset(right_divider_reset),
    .side_reset(rx_right_reset)
);
