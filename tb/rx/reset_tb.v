`timescale 1ps / 1ps

module reset_tb;

  reg rx_clock = 1'b0;
  reg core_clock = 1'b0;
  reg rx_reset_n = 1'b0;
  reg core_reset_n = 1'b0;

  always #4167 rx_clock = !rx_clock;
  always #10000 core_clock = !core_clock;

  // gearbox bits, unknown until the first words arrive
  reg  [47:0]  gearbox_data = 48'bx;
  integer      seed = 1;

  always @(posedge rx_clock)
    if (rx_reset_n)
      gearbox_data <= {$random(seed), $random(seed)};

  wire [11:0]  delay_load, delay_move, delay_direction;
  wire         fifo_flush, control_valid, data_valid;
  wire [47:0]  control_header;
  wire [1:0]   control_epoch;
  wire [143:0] data_word;
  wire [9:0]   data_level;
  wire [6:0]   control_level;
  wire         partner_loss, partner_loss_flag, retrain_flag, training_failure_flag;
  wire [1:0]   side_state, state_epoch;
  wire [7:0]   ack_sequence, nak_sequence, partner_ack_sequence, partner_nak_sequence;
  wire         nak_toggle, duplicate_toggle, partner_control_toggle, partner_nak_toggle;
  wire         partner_restart_toggle;
  wire [1:0]   partner_epoch, partner_restart_epoch;
  wire [43:0]  events_gray;

  link_receiver dut (
      .rx_clock(rx_clock),
      .rx_reset_n(rx_reset_n),
      .gearbox_data(gearbox_data),
      .delay_load(delay_load),
      .delay_move(delay_move),
      .delay_direction(delay_direction),
      .core_clock(core_clock),
      .core_reset_n(core_reset_n),
      .fifo_flush(fifo_flush),
      .control_valid(control_valid),
      .control_ready(1'b1),
      .control_header(control_header),
      .control_epoch(control_epoch),
      .data_valid(data_valid),
      .data_ready(1'b1),
      .data_word(data_word),
      .window_serial_gray(8'd0),
      .window_open(1'b0),
      .retrain_framing(24'h001004),
      .retrain_crc(24'h010020),
      .retrain_hunt(16'd128),
      .data_level(data_level),
      .control_level(control_level),
      .partner_loss(partner_loss),
      .partner_loss_flag(partner_loss_flag),
      .retrain_flag(retrain_flag),
      .training_failure_flag(training_failure_flag),
      .link_epoch(2'd0),
      .link_restart_active(1'b0),
      .state(side_state),
      .state_epoch(state_epoch),
      .ack_sequence(ack_sequence),
      .nak_toggle(nak_toggle),
      .nak_sequence(nak_sequence),
      .duplicate_toggle(duplicate_toggle),
      .partner_ack_sequence(partner_ack_sequence),
      .partner_control_toggle(partner_control_toggle),
      .partner_epoch(partner_epoch),
      .partner_nak_toggle(partner_nak_toggle),
      .partner_nak_sequence(partner_nak_sequence),
      .partner_restart_toggle(partner_restart_toggle),
      .partner_restart_epoch(partner_restart_epoch),
      .events_gray(events_gray)
  );

  // Control outputs and the fifo write strobes must be known in every clock
  // after a reset ends. Data words and headers are qualified by their valid
  // bits and are not checked.
  wire [192:0] control = {
      control_valid, data_valid, fifo_flush, data_level, control_level, partner_loss,
      partner_loss_flag, retrain_flag, training_failure_flag, side_state, state_epoch, ack_sequence,
      nak_toggle, nak_sequence, duplicate_toggle, partner_ack_sequence, partner_control_toggle,
      partner_epoch, partner_nak_toggle, partner_nak_sequence, partner_restart_toggle,
      partner_restart_epoch,
      events_gray, delay_load, delay_move, delay_direction,
      dut.data_write, dut.commit, dut.rollback, dut.retrain
  };

  integer passed = 0;
  integer failed = 0;
  integer unknown;
  reg     watching = 1'b0;

  always @(posedge rx_clock or posedge core_clock)
    if (watching && ^control === 1'bx)
      unknown = unknown + 1;

  task watch_after;
    input [8*40:1] name;
    begin
      unknown = 0;
      watching = 1'b1;
      repeat (600) @(posedge rx_clock);
      watching = 1'b0;
      if (unknown == 0) begin
        passed = passed + 1;
        $display("pass %0s", name);
      end else begin
        failed = failed + 1;
        $display("FAIL %0s: unknown control output in %0d clock edges", name, unknown);
      end
    end
  endtask

  initial begin
    #50000;
    @(negedge rx_clock);
    rx_reset_n = 1'b1;
    core_reset_n = 1'b1;
    watch_after("both resets");

    @(negedge rx_clock);
    rx_reset_n = 1'b0;
    repeat (3) @(negedge rx_clock);
    rx_reset_n = 1'b1;
    watch_after("rx reset alone");

    @(negedge core_clock);
    core_reset_n = 1'b0;
    repeat (3) @(negedge core_clock);
    core_reset_n = 1'b1;
    watch_after("core reset alone");

    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
