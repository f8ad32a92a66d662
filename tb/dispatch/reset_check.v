`timescale 1ns / 1ps

module reset_check;

  reg clock = 1'b0;
  reg reset_n = 1'b0;

  always #10 clock = !clock;

  wire        left_control_ready, left_data_ready, right_control_ready, right_data_ready;
  wire [7:0]  window_serial_gray;
  wire        window_open, stop, restart_request;
  wire [15:0] start_valid, coef_valid;
  wire        dispatch_valid, open_valid, drop_valid, commit_valid, commit_read_ready;
  wire        commit_read_data_valid, slice_valid, commit_restart_valid, generation_free;
  wire [2:0]  slots_in_use;
  wire        stop_rise, macroblock_completed, macroblock_dropped, record_discarded, busy;
  wire        format_mismatch, record_held;

  dispatcher unit (
      .clock(clock),
      .reset_n(reset_n),
      .run(1'b1),
      .chroma_422(1'b0),
      .left_control_valid(1'b0),
      .left_control_ready(left_control_ready),
      .left_control_header(48'd0),
      .left_control_epoch(2'd0),
      .left_data_valid(1'b0),
      .left_data_ready(left_data_ready),
      .left_data_word(144'd0),
      .left_flush(1'b0),
      .right_control_valid(1'b0),
      .right_control_ready(right_control_ready),
      .right_control_header(48'd0),
      .right_control_epoch(2'd0),
      .right_data_valid(1'b0),
      .right_data_ready(right_data_ready),
      .right_data_word(144'd0),
      .right_flush(1'b0),
      .window_serial_gray(window_serial_gray),
      .window_open(window_open),
      .stop(stop),
      .link_epoch(2'd0),
      .restart_notice(1'b0),
      .restart_request(restart_request),
      .start_valid(start_valid),
      .start_ready(16'hffff),
      .start_candidate(),
      .start_generation(),
      .start_block_mask(),
      .start_tag(),
      .coef_valid(coef_valid),
      .coef_ready(16'hffff),
      .coef_data(),
      .fifo_level(80'd0),
      .generation_busy(32'd0),
      .dispatch_valid(dispatch_valid),
      .dispatch_lane(),
      .dispatch_slot(),
      .dispatch_candidate(),
      .open_valid(open_valid),
      .open_slot(),
      .open_serial(),
      .open_address(),
      .drop_valid(drop_valid),
      .drop_slot(),
      .release_valid(1'b0),
      .release_slot(2'd0),
      .commit_valid(commit_valid),
      .commit_ready(1'b0),
      .commit_slot(),
      .commit_serial(),
      .commit_address(),
      .commit_first_in_slice(),
      .commit_slice_qp(),
      .commit_modes(),
      .commit_frame(),
      .commit_done(1'b0),
      .commit_done_serial(8'd0),
      .commit_read_valid(1'b0),
      .commit_read_ready(commit_read_ready),
      .commit_read_row(11'd0),
      .commit_read_data_valid(commit_read_data_valid),
      .commit_read_data(),
      .slice_valid(slice_valid),
      .slice_ready(1'b1),
      .slice_serial(),
      .slice_first(),
      .slice_qp(),
      .slice_address(),
      .commit_restart_valid(commit_restart_valid),
      .commit_restart_serial(),
      .commit_draining(1'b0),
      .generation_free(generation_free),
      .generation_free_serial(),
      .generation_ready(1'b0),
      .generation_serial(8'd0),
      .slots_in_use(slots_in_use),
      .stop_rise(stop_rise),
      .macroblock_completed(macroblock_completed),
      .macroblock_dropped(macroblock_dropped),
      .record_discarded(record_discarded),
      .format_mismatch(format_mismatch),
      .record_held(record_held),
      .busy(busy)
  );

  wire [65:0] controls = {format_mismatch, record_held,
                          left_control_ready, left_data_ready, right_control_ready, right_data_ready,
                          window_serial_gray, window_open, stop, restart_request, start_valid,
                          coef_valid, dispatch_valid, open_valid, drop_valid, commit_valid,
                          commit_read_ready, commit_read_data_valid, slice_valid, commit_restart_valid,
                          generation_free, slots_in_use, stop_rise, macroblock_completed,
                          macroblock_dropped, record_discarded, busy};

  integer step;
  integer unknown = 0;

  initial begin
    repeat (4) @(posedge clock);
    #1 reset_n = 1'b1;
    for (step = 0; step < 64; step = step + 1) begin
      @(negedge clock);
      if (^controls === 1'bx) begin
        if (unknown < 5)
          $display("clock %0d after reset: unknown control output %b", step, controls);
        unknown = unknown + 1;
      end
    end
    if (unknown == 0)
      $display("reset_check: PASS");
    else
      $display("reset_check: FAIL");
    $finish;
  end

endmodule
