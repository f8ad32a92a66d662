`timescale 1ps / 1ps

// a reload_in_commit restart must land in the commit of the held macroblock
module commit_restart_check (
    input       clock,
    input       commit_valid,
    input       commit_ready,
    input [7:0] commit_serial,
    input       commit_done,
    input [7:0] commit_done_serial,
    input       commit_restart_valid,
    input [7:0] commit_restart_serial
);

  reg       running = 1'b0;
  reg [7:0] running_serial;
  reg       checked = 1'b0;

  always @(posedge clock) begin
    if (commit_valid && commit_ready) begin
      running <= 1'b1;
      running_serial <= commit_serial;
    end else if (commit_done && commit_done_serial == running_serial) begin
      running <= 1'b0;
    end

    if (commit_restart_valid && top_tb.partner_model.held_stage == 2 && !checked) begin
      checked <= 1'b1;
      $display("toptb: %0.3f us: commit unit restart from serial %0d, commit of serial %0d %0s",
               $realtime / 1.0e6, commit_restart_serial, running_serial, running ? "running" : "done");
      if (!running || running_serial != top_tb.partner_model.mb_serial[top_tb.partner_model.held_mb]) begin
        $display("toptb: ERROR %m: the restart missed the commit of the macroblock with the held candidate");
        $stop;
      end
    end
  end

endmodule

bind commit_unit commit_restart_check restart_check (
    .clock(clock),
    .commit_valid(commit_valid),
    .commit_ready(commit_ready),
    .commit_serial(commit_serial),
    .commit_done(commit_done),
    .commit_done_serial(commit_done_serial),
    .commit_restart_valid(commit_restart_valid),
    .commit_restart_serial(commit_restart_serial)
);
