`timescale 1ps / 1ps

module window_dispatch_probe (
    input       clock,
    input       reset_n,
    input       restart_valid,
    input [7:0] restart_serial,
    input       anchor_valid,
    input [7:0] anchor_serial,
    input       generation_ready,
    input [7:0] generation_serial,
    input       generation_known,
    input [7:0] generation_latest
);

  // Every probe counts core clock edges from time 0, so the counts of the probes agree.
  integer   cycle = 0;
  reg       ready_previous = 1'b0;
  reg [7:0] serial_previous = 8'd0;
  reg       known_previous = 1'b0;

  always @(posedge clock) begin
    cycle = cycle + 1;
    ready_previous <= generation_ready;
    serial_previous <= generation_serial;
    known_previous <= generation_known;
    if (reset_n) begin
      if (restart_valid)
        $display("window: %0d restart %0d", cycle, restart_serial);
      if (anchor_valid)
        $display("window: %0d anchor %0d", cycle, anchor_serial);
      if (generation_ready && (!ready_previous || generation_serial != serial_previous))
        $display("window: %0d announce %0d", cycle, generation_serial);
      if (generation_known && !known_previous)
        $display("window: %0d known %0d", cycle, generation_latest);
    end
  end

endmodule

bind dispatcher window_dispatch_probe dispatch_probe (
    .clock(clock),
    .reset_n(reset_n),
    .restart_valid(commit_restart_valid),
    .restart_serial(commit_restart_serial),
    .anchor_valid(anchor_valid),
    .anchor_serial(anchor_serial),
    .generation_ready(generation_ready),
    .generation_serial(generation_serial),
    .generation_known(generation_known),
    .generation_latest(generation_latest)
);

module window_broadcast_probe (
    input       clock,
    input       reset_n,
    input       start,
    input [7:0] head_serial,
    input       leaf_valid,
    input [5:0] leaf_beat,
    input [7:0] leaving_serial
);

  integer cycle = 0;

  always @(posedge clock) begin
    cycle = cycle + 1;
    if (reset_n) begin
      if (start)
        $display("window: %0d stream_start %0d", cycle, head_serial);
      if (leaf_valid && leaf_beat == 6'd40)
        $display("window: %0d stream_last_beat %0d", cycle, leaving_serial);
    end
  end

endmodule

bind commit_broadcast window_broadcast_probe broadcast_probe (
    .clock(clock),
    .reset_n(reset_n),
    .start(start),
    .head_serial(head_serial),
    .leaf_valid(leaf_valid[0]),
    .leaf_beat(leaf_beat[5:0]),
    .leaving_serial(leaving_serial)
);

module window_packer_probe (
    input       clock,
    input       reset_n,
    input       start,
    input [7:0] start_serial,
    input       drop_valid,
    input [1:0] drop_slot
);

  integer cycle = 0;

  always @(posedge clock) begin
    cycle = cycle + 1;
    if (reset_n) begin
      if (start)
        $display("window: %0d packer_start %0d", cycle, start_serial);
      if (drop_valid)
        $display("window: %0d packer_drop %0d", cycle, drop_slot);
    end
  end

endmodule

bind result_packer window_packer_probe packer_probe (
    .clock(clock),
    .reset_n(reset_n),
    .start(start),
    .start_serial(header[35:28]),
    .drop_valid(drop_valid),
    .drop_slot(drop_slot)
);

module window_merge_probe (
    input       clock,
    input       reset_n,
    input       result_first,
    input [7:0] result_serial
);

  integer cycle = 0;

  always @(posedge clock) begin
    cycle = cycle + 1;
    if (reset_n && result_first)
      $display("window: %0d merge_result %0d", cycle, result_serial);
  end

endmodule

bind trace_merge window_merge_probe merge_probe (
    .clock(clock),
    .reset_n(reset_n),
    .result_first(result_first),
    .result_serial(result_data[35:28])
);
