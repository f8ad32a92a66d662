`timescale 1ps / 1ps

module link_receiver #(
    parameter RX_CLOCKS_PER_MICROSECOND = 120,
    parameter CORE_CLOCKS_PER_MICROSECOND = 50
) (
    // rx domain: gearboxes and their delays
    input          rx_clock,
    input          rx_reset_n,
    input  [47:0]  gearbox_data,
    output [11:0]  delay_load,
    output [11:0]  delay_move,
    output [11:0]  delay_direction,

    // core domain: record fifos
    input          core_clock,
    input          core_reset_n,
    output         fifo_flush,
    output         control_valid,
    input          control_ready,
    output [47:0]  control_header,
    output [1:0]   control_epoch,
    output         data_valid,
    input          data_ready,
    output [143:0] data_word,

    // core domain: window, settings, status
    input  [7:0]   window_serial_gray,
    input          window_open,
    input  [23:0]  retrain_framing,
    input  [23:0]  retrain_crc,
    input  [15:0]  retrain_hunt,
    output [9:0]   data_level,
    output [6:0]   control_level,
    output         partner_loss,
    output         partner_loss_flag,
    output         retrain_flag,
    output         training_failure_flag,

    // tx domain: link epoch and restart level of the return link
    input  [1:0]   link_epoch,
    input          link_restart_active,

    // rx domain: side status and partner records for the return link
    output [1:0]   state,
    output reg [1:0] state_epoch,
    output [7:0]   ack_sequence,
    output         nak_toggle,
    output [7:0]   nak_sequence,
    output         duplicate_toggle,
    output [7:0]   partner_ack_sequence,
    output         partner_control_toggle,
    output [1:0]   partner_epoch,
    output         partner_nak_toggle,
    output [7:0]   partner_nak_sequence,
    output         partner_restart_toggle,
    output [1:0]   partner_restart_epoch,

    // rx domain: 4-bit Gray event counts for the register block
    output [43:0]  events_gray
);

  localparam [63:0] SETTINGS_RESET = {24'h001004, 24'h010020, 16'd128};

  function [7:0] binary8;
    input [7:0] code;
    integer bit_index;
    begin
      binary8[7] = code[7];
      for (bit_index = 6; bit_index >= 0; bit_index = bit_index - 1)
        binary8[bit_index] = binary8[bit_index+1] ^ code[bit_index];
    end
  endfunction

  function [3:0] gray4;
    input [3:0] value;
    gray4 = value ^ (value >> 1);
  endfunction

  // local reset branches
  // The side's reset reaches each part through a flop of its own, placed
  // beside that part, because one net to every flop of the receiver is too
  // long to route in an rx clock at this edge of the device.
  localparam PART_CROSSINGS = 0, PART_TRAINING = 1, PART_FRAMER = 2, PART_FIFO = 3;

  wire [3:0] part_reset;

  genvar part;
  generate
    for (part = 0; part < 4; part = part + 1) begin : parts
      reset_synchronizer #(
          .STAGES(1)
      ) branch (
          .clock(rx_clock),
          .reset_in(!rx_reset_n),
          .reset_out(part_reset[part])
      );
    end
  endgenerate

  wire crossings_reset_n = !part_reset[PART_CROSSINGS];

  // core reset seen in the rx domain
  // It clears the event counts, the flag toggles and the clock divider,
  // which the rx reset leaves alone, and holds the side in state 1.
  wire core_reset_rx;
  wire core_hold;

  reset_synchronizer core_reset_bridge (
      .clock(rx_clock),
      .reset_in(!core_reset_n),
      .reset_out(core_reset_rx)
  );

  synchronizer #(
      .RESET_VALUE(1'b1)
  ) core_hold_crossing (
      .clock(rx_clock),
      .reset_n(crossings_reset_n),
      .data_in(core_reset_rx),
      .data_out(core_hold)
  );

  // link epoch and restart level from tx
  // They change together and rarely, so a value is taken only after two
  // equal samples, which hides a crossing caught mid-change.
  wire [2:0] link_synchronized;
  reg  [2:0] link_previous, link_accepted;
  reg        link_restart_seen;

  synchronizer #(
      .WIDTH(3),
      .RESET_VALUE(3'b100)
  ) link_crossing (
      .clock(rx_clock),
      .reset_n(crossings_reset_n),
      .data_in({link_restart_active, link_epoch}),
      .data_out(link_synchronized)
  );

  // the restart pulse is registered with the epoch it brings
  wire link_change = link_synchronized == link_previous && link_synchronized != link_accepted;
  wire link_restarted = link_change && link_synchronized[2] &&
                        (!link_accepted[2] || link_synchronized[1:0] != link_accepted[1:0]);

  always @(posedge rx_clock or negedge crossings_reset_n) begin
    if (!crossings_reset_n) begin
      link_previous <= 3'b100;
      link_accepted <= 3'b100;
      link_restart_seen <= 1'b0;
    end else begin
      link_previous <= link_synchronized;
      link_restart_seen <= link_restarted;
      if (link_change)
        link_accepted <= link_synchronized;
    end
  end

  // slot window, Gray coded and changing one bit at a time
  wire [8:0] window_synchronized;
  reg  [7:0] window_serial;
  reg        window_open_rx;

  synchronizer #(
      .WIDTH(9)
  ) window_crossing (
      .clock(rx_clock),
      .reset_n(crossings_reset_n),
      .data_in({window_open, window_serial_gray}),
      .data_out(window_synchronized)
  );

  always @(posedge rx_clock or negedge crossings_reset_n) begin
    if (!crossings_reset_n) begin
      window_serial <= 8'd0;
      window_open_rx <= 1'b0;
    end else begin
      window_serial <= binary8(window_synchronized[7:0]);
      window_open_rx <= window_synchronized[8];
    end
  end

  // quasi-static settings, taken after two equal samples
  // The samples are compared in 16-bit pieces that are registered, and the
  // value compared is kept a clock longer so that it is the one taken.
  wire [63:0] settings_synchronized;
  reg  [63:0] settings_previous, settings_compared, settings;
  reg  [3:0]  settings_equal;

  synchronizer #(
      .WIDTH(64),
      .RESET_VALUE(SETTINGS_RESET)
  ) settings_crossing (
      .clock(rx_clock),
      .reset_n(crossings_reset_n),
      .data_in({retrain_framing, retrain_crc, retrain_hunt}),
      .data_out(settings_synchronized)
  );

  integer piece;

  always @(posedge rx_clock or negedge crossings_reset_n) begin
    if (!crossings_reset_n) begin
      settings_previous <= SETTINGS_RESET;
      settings_compared <= SETTINGS_RESET;
      settings <= SETTINGS_RESET;
      settings_equal <= 4'hf;
    end else begin
      settings_previous <= settings_synchronized;
      settings_compared <= settings_previous;
      for (piece = 0; piece < 4; piece = piece + 1)
        settings_equal[piece] <= settings_synchronized[16*piece +: 16] ==
                                 settings_previous[16*piece +: 16];
      if (&settings_equal)
        settings <= settings_compared;
    end
  end

  // training and framing
  wire [47:0]  word;
  wire         word_training_a, word_training_b;
  wire         trained, training_done, training_failure, retrain;
  wire         delay_direction_all;
  wire         data_write, commit, rollback;
  wire [143:0] data_entry;
  wire [45:0]  control_entry;
  wire         room_single, room_short, room_long;
  wire         control_full;
  wire [9:0]   framer_events;

  assign delay_direction = {12{delay_direction_all}};

  receiver_training training (
      .clock(rx_clock),
      .reset_n(!part_reset[PART_TRAINING]),
      .start(retrain),
      .gearbox_data(gearbox_data),
      .delay_load(delay_load),
      .delay_move(delay_move),
      .delay_direction(delay_direction_all),
      .word(word),
      .word_training_a(word_training_a),
      .word_training_b(word_training_b),
      .trained(trained),
      .done(training_done),
      .failure(training_failure)
  );

  receiver_framer #(
      .RX_CLOCKS_PER_MICROSECOND(RX_CLOCKS_PER_MICROSECOND)
  ) framer (
      .clock(rx_clock),
      .reset_n(!part_reset[PART_FRAMER]),
      .word(word),
      .word_training(word_training_a || word_training_b),
      .trained(trained),
      .training_done(training_done),
      .retrain(retrain),
      .core_hold(core_hold),
      .link_epoch(link_accepted[1:0]),
      .link_restarted(link_restart_seen),
      .window_serial(window_serial),
      .window_open(window_open_rx),
      .retrain_framing(settings[63:40]),
      .retrain_crc(settings[39:16]),
      .retrain_hunt(settings[15:0]),
      .room_single(room_single),
      .room_short(room_short),
      .room_long(room_long),
      .control_full(control_full),
      .data_write(data_write),
      .data_entry(data_entry),
      .commit(commit),
      .rollback(rollback),
      .control_entry(control_entry),
      .state(state),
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
      .events(framer_events)
  );

  // epoch of the side state
  // The status carries the epoch of the restart record that brought the side
  // to state 2, so that the return link never shows that state in a record of
  // another epoch. It follows the link epoch while the side is in state 1 and
  // is held from the clock in which the side leaves it. The link epoch cannot
  // change in the clock of an acceptance, so the value held is the accepted
  // epoch.
  always @(posedge rx_clock or negedge crossings_reset_n) begin
    if (!crossings_reset_n)
      state_epoch <= 2'd0;
    else if (state == 2'd1)
      state_epoch <= link_accepted[1:0];
  end

  // record fifos into the core
  receiver_fifo fifo (
      .write_clock(rx_clock),
      .write_reset_n(!part_reset[PART_FIFO]),
      .data_write(data_write),
      .data_entry(data_entry),
      .commit(commit),
      .rollback(rollback),
      .control_entry(control_entry),
      .room_single(room_single),
      .room_short(room_short),
      .room_long(room_long),
      .control_full(control_full),
      .read_clock(core_clock),
      .read_reset_n(core_reset_n),
      .read_flush(fifo_flush),
      .control_valid(control_valid),
      .control_ready(control_ready),
      .control_header(control_header),
      .control_epoch(control_epoch),
      .data_valid(data_valid),
      .data_ready(data_ready),
      .data_word(data_word),
      .data_level(data_level),
      .control_level(control_level)
  );

  // event counts and flag toggles, cleared by a core reset only
  wire [10:0] events = {training_failure, framer_events};
  reg  [43:0] event_counts, event_codes;
  reg         retrain_toggle, failure_toggle;
  reg  [3:0]  divider;

  integer counter;

  always @(posedge rx_clock or posedge core_reset_rx) begin
    if (core_reset_rx) begin
      event_counts <= 44'd0;
      event_codes <= 44'd0;
      retrain_toggle <= 1'b0;
      failure_toggle <= 1'b0;
      divider <= 4'd0;
    end else begin
      for (counter = 0; counter < 11; counter = counter + 1) begin
        if (events[counter])
          event_counts[4*counter +: 4] <= event_counts[4*counter +: 4] + 4'd1;
        event_codes[4*counter +: 4] <= gray4(event_counts[4*counter +: 4]);
      end
      if (framer_events[7])
        retrain_toggle <= !retrain_toggle;
      if (training_failure)
        failure_toggle <= !failure_toggle;
      divider <= divider + 4'd1;
    end
  end

  assign events_gray = event_codes;

  // flags into the core
  wire [1:0] toggles_synchronized;
  reg  [1:0] toggles_previous;
  reg  [1:0] flag_pulses;

  synchronizer #(
      .WIDTH(2)
  ) toggle_crossing (
      .clock(core_clock),
      .reset_n(core_reset_n),
      .data_in({failure_toggle, retrain_toggle}),
      .data_out(toggles_synchronized)
  );

  always @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      toggles_previous <= 2'b00;
      flag_pulses <= 2'b00;
    end else begin
      toggles_previous <= toggles_synchronized;
      flag_pulses <= toggles_synchronized ^ toggles_previous;
    end
  end

  assign retrain_flag = flag_pulses[0];
  assign training_failure_flag = flag_pulses[1];

  // partner reload: the divided rx clock watched from the core
  receiver_clock_monitor #(
      .CLOCKS_PER_MICROSECOND(CORE_CLOCKS_PER_MICROSECOND)
  ) clock_monitor (
      .clock(core_clock),
      .reset_n(core_reset_n),
      .divided_clock(divider[3]),
      .loss(partner_loss),
      .loss_flag(partner_loss_flag)
  );

endmodule
