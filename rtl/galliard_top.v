`timescale 1ps / 1ps

module galliard_top (
    input         board_clock,
    input         board_reset_n,

    input         link_left_clock,
    input  [11:0] link_left_data,
    input         link_right_clock,
    input  [11:0] link_right_data,

    output        return_clock,
    output [2:0]  return_data,
    output        return_stop,

    output        sdram_clk,
    output        sdram_cke,
    output        sdram_cs_n,
    output        sdram_ras_n,
    output        sdram_cas_n,
    output        sdram_we_n,
    output [1:0]  sdram_ba,
    output [12:0] sdram_a,
    output [3:0]  sdram_dqm,
    inout  [31:0] sdram_dq,

    input         usb_clkout,
    inout  [7:0]  usb_data,
    input         usb_rxf_n,
    input         usb_txe_n,
    output        usb_rd_n,
    output        usb_wr_n,
    output        usb_oe_n,
    output        usb_siwu_n
);

  localparam LANES = 16;

  wire board_reset = ~board_reset_n;

  // pll clocks
  wire core_clock, sdram_clock, tx_clock, tx_90_clock;
  wire pll_locked;

  clock_pll pll (
      .reference_clock(board_clock),
      .reset(board_reset),
      .core_clock(core_clock),
      .sdram_clock(sdram_clock),
      .tx_clock(tx_clock),
      .tx_90_clock(tx_90_clock),
      .locked(pll_locked)
  );

  wire pll_reset = board_reset | ~pll_locked;
  wire usb_clock = usb_clkout;

  // host reset requests
  // DOMAIN_RESET pulses are stretched to 4 us in the board domain, which no
  // host-requested reset touches.
  wire       board_domain_reset, core_power_reset;
  wire [5:0] domain_reset_request;
  wire [5:0] domain_hold;

  reset_synchronizer board_reset_sync (
      .clock(board_clock),
      .reset_in(board_reset),
      .reset_out(board_domain_reset)
  );

  // the chroma format survives a loss of PLL lock, so only the board reset clears it
  wire core_board_reset;

  reset_synchronizer core_board_reset_sync (
      .clock(core_clock),
      .reset_in(board_reset),
      .reset_out(core_board_reset)
  );

  reset_synchronizer core_power_reset_sync (
      .clock(core_clock),
      .reset_in(pll_reset),
      .reset_out(core_power_reset)
  );

  domain_reset_controller #(
      .DOMAINS(6),
      .HOLD_CLOCKS(100)
  ) domain_resets (
      .request_clock(core_clock),
      .request_reset(core_power_reset),
      .request(domain_reset_request),
      .board_clock(board_clock),
      .board_reset(board_domain_reset),
      .hold(domain_hold)
  );

  // domain resets
  wire core_reset, sdram_reset, sdram_power_on_reset, tx_reset, tx_power_reset, tx_90_reset, usb_reset;
  wire rx_left_reset, rx_right_reset;
  wire left_partner_loss, right_partner_loss;

  reset_synchronizer core_reset_sync (
      .clock(core_clock),
      .reset_in(pll_reset | domain_hold[0]),
      .reset_out(core_reset)
  );

  reset_synchronizer sdram_reset_sync (
      .clock(sdram_clock),
      .reset_in(pll_reset | domain_hold[2]),
      .reset_out(sdram_reset)
  );

  reset_synchronizer sdram_power_on_reset_sync (
      .clock(sdram_clock),
      .reset_in(pll_reset),
      .reset_out(sdram_power_on_reset)
  );

  reset_synchronizer tx_reset_sync (
      .clock(tx_clock),
      .reset_in(pll_reset | domain_hold[1]),
      .reset_out(tx_reset)
  );

  reset_synchronizer tx_power_reset_sync (
      .clock(tx_clock),
      .reset_in(pll_reset),
      .reset_out(tx_power_reset)
  );

  reset_synchronizer tx_90_reset_sync (
      .clock(tx_90_clock),
      .reset_in(pll_reset | domain_hold[1]),
      .reset_out(tx_90_reset)
  );

  reset_synchronizer usb_reset_sync (
      .clock(usb_clock),
      .reset_in(board_reset | domain_hold[3]),
      .reset_out(usb_reset)
  );

  wire core_reset_n = ~core_reset;
  wire tx_reset_n = ~tx_reset;
  wire tx_power_reset_n = ~tx_power_reset;

  // reset branches
  // The core grouping splits its own reset per lane, so it takes the root.
  wire [9:0] core_branch_reset;

  reset_tree #(
      .BRANCHES(10)
  ) core_reset_branches (
      .clock(core_clock),
      .reset_in(core_reset),
      .reset_out(core_branch_reset)
  );


  // receiver start sequence
  // The divider and gearboxes leave reset while the edge clock is stopped,
  // and the edge clock restarts two core clocks later, so the divided clock
  // starts in a known phase. The side's own reset is released last. The
  // sequence runs from step 2 at the power-on reset, and from step 0 once a
  // side's clock has returned after a partner loss. The clock monitor counts
  // the divided clock, so the edge clock keeps running until the monitor has
  // qualified the return. A core domain reset leaves the sides running.
  localparam [3:0] START_POWER_ON = 4'd2;
  localparam [3:0] START_DONE = 4'd9;
  localparam [3:0] START_WAIT = 4'd15;

  reg  [3:0] left_start_step, right_start_step;
  reg        left_clock_lost, right_clock_lost;
  reg        left_divider_reset, right_divider_reset;
  reg        left_edge_stop, right_edge_stop;
  reg        left_started, right_started;

  // The loss flag is cleared asynchronously by a core reset, so it is
  // registered once before it steers the step count.
  always @(posedge core_clock or posedge core_power_reset) begin
    if (core_power_reset) begin
      left_clock_lost <= 1'b0;
      left_start_step <= START_POWER_ON;
      left_divider_reset <= 1'b1;
      left_edge_stop <= 1'b1;
      left_started <= 1'b0;
    end else begin
      left_clock_lost <= left_partner_loss;
      if (left_clock_lost)
        left_start_step <= START_WAIT;
      else if (left_start_step == START_WAIT)
        left_start_step <= 4'd0;
      else if (left_start_step != START_DONE)
        left_start_step <= left_start_step + 4'd1;
      left_divider_reset <= left_start_step >= 4'd2 && left_start_step < 4'd4;
      left_edge_stop <= left_start_step < 4'd6;
      left_started <= left_start_step == START_DONE;
    end
  end

  always @(posedge core_clock or posedge core_power_reset) begin
    if (core_power_reset) begin
      right_clock_lost <= 1'b0;
      right_start_step <= START_POWER_ON;
      right_divider_reset <= 1'b1;
      right_edge_stop <= 1'b1;
      right_started <= 1'b0;
    end else begin
      right_clock_lost <= right_partner_loss;
      if (right_clock_lost)
        right_start_step <= START_WAIT;
      else if (right_start_step == START_WAIT)
        right_start_step <= 4'd0;
      else if (right_start_step != START_DONE)
        right_start_step <= right_start_step + 4'd1;
      right_divider_reset <= right_start_step >= 4'd2 && right_start_step < 4'd4;
      right_edge_stop <= right_start_step < 4'd6;
      right_started <= right_start_step == START_DONE;
    end
  end

  // left receiver front end
  wire        rx_left_edge_clock, rx_left_clock;
  wire [47:0] left_gearbox_data;
  wire [11:0] left_delay_limit;
  wire [11:0] left_delay_load, left_delay_move, left_delay_direction;

  edge_clock_sync left_edge_sync (
      .clock_in(link_left_clock),
      .stop(left_edge_stop),
      .clock_out(rx_left_edge_clock)
  );

  clock_divider left_divider (
      .clock_in(rx_left_edge_clock),
      .reset(left_divider_reset),
      .clock_out(rx_left_clock)
  );

  // a partner reload holds the side in reset until its clock has returned
  reset_synchronizer rx_left_reset_sync (
      .clock(rx_left_clock),
      .reset_in(board_reset | ~left_started | domain_hold[4] | left_partner_loss),
      .reset_out(rx_left_reset)
  );

  // right receiver front end
  wire        rx_right_edge_clock, rx_right_clock;
  wire [47:0] right_gearbox_data;
  wire [11:0] right_delay_limit;
  wire [11:0] right_delay_load, right_delay_move, right_delay_direction;

  edge_clock_sync right_edge_sync (
      .clock_in(link_right_clock),
      .stop(right_edge_stop),
      .clock_out(rx_right_edge_clock)
  );

  clock_divider right_divider (
      .clock_in(rx_right_edge_clock),
      .reset(right_divider_reset),
      .clock_out(rx_right_clock)
  );

  reset_synchronizer rx_right_reset_sync (
      .clock(rx_right_clock),
      .reset_in(board_reset | ~right_started | domain_hold[5] | right_partner_loss),
      .reset_out(rx_right_reset)
  );

  wire [1:0] left_branch_reset, right_branch_reset;

  reset_tree #(
      .BRANCHES(2)
  ) left_reset_branches (
      .clock(rx_left_clock),
      .reset_in(rx_left_reset),
      .reset_out(left_branch_reset)
  );

  reset_tree #(
      .BRANCHES(2)
  ) right_reset_branches (
      .clock(rx_right_clock),
      .reset_in(rx_right_reset),
      .reset_out(right_branch_reset)
  );

  wire [1:0] left_branch_reset_n = ~left_branch_reset;
  wire [1:0] right_branch_reset_n = ~right_branch_reset;

  // gearboxes
  // pair p fills bits [4p+3:4p] of the side's word, earliest bit highest
  genvar pair;
  generate
    for (pair = 0; pair < 12; pair = pair + 1) begin : pairs
      lvds_receive_gearbox left_gearbox (
          .pad(link_left_data[pair]),
          .edge_clock(rx_left_edge_clock),
          .system_clock(rx_left_clock),
          .reset(left_divider_reset),
          .delay_load(left_delay_load[pair]),
          .delay_move(left_delay_move[pair]),
          .delay_direction(left_delay_direction[pair]),
          .delay_limit(left_delay_limit[pair]),
          .data(left_gearbox_data[4*pair +: 4])
      );

      lvds_receive_gearbox right_gearbox (
          .pad(link_right_data[pair]),
          .edge_clock(rx_right_edge_clock),
          .system_clock(rx_right_clock),
          .reset(right_divider_reset),
          .delay_load(right_delay_load[pair]),
          .delay_move(right_delay_move[pair]),
          .delay_direction(right_delay_direction[pair]),
          .delay_limit(right_delay_limit[pair]),
          .data(right_gearbox_data[4*pair +: 4])
      );
    end
  endgenerate

  // register block outputs
  wire        run, trace_enable, chroma_422, counter_clear, link_restart;
  wire [6:0]  frame_width;
  wire [15:0] replay_timeout;
  wire [7:0]  control_interval;
  wire [23:0] retrain_framing, retrain_crc;
  wire [15:0] retrain_hunt;
  wire [4:0]  trace_ring;

  // link state from the return path
  wire [1:0]  link_epoch_core, link_epoch_tx;
  wire        link_restart_active, restart_notice, restart_confirmed;

  // receivers
  wire         left_control_valid, left_control_ready, left_data_valid, left_data_ready;
  wire         left_fifo_flush;
  wire [47:0]  left_control_header;
  wire [1:0]   left_control_epoch;
  wire [143:0] left_data_word;
  wire [9:0]   left_data_level;
  wire [6:0]   left_control_level;
  wire         left_loss_flag, left_retrain_flag, left_failure_flag;
  wire [1:0]   left_state, left_state_epoch;
  wire [7:0]   left_ack_sequence, left_nak_sequence, left_partner_ack_sequence;
  wire [7:0]   left_partner_nak_sequence;
  wire         left_nak_toggle, left_duplicate_toggle, left_partner_control_toggle;
  wire         left_partner_nak_toggle, left_partner_restart_toggle;
  wire [1:0]   left_partner_epoch, left_partner_restart_epoch;
  wire [43:0]  left_events;

  wire         right_control_valid, right_control_ready, right_data_valid, right_data_ready;
  wire         right_fifo_flush;
  wire [47:0]  right_control_header;
  wire [1:0]   right_control_epoch;
  wire [143:0] right_data_word;
  wire [9:0]   right_data_level;
  wire [6:0]   right_control_level;
  wire         right_loss_flag, right_retrain_flag, right_failure_flag;
  wire [1:0]   right_state, right_state_epoch;
  wire [7:0]   right_ack_sequence, right_nak_sequence, right_partner_ack_sequence;
  wire [7:0]   right_partner_nak_sequence;
  wire         right_nak_toggle, right_duplicate_toggle, right_partner_control_toggle;
  wire         right_partner_nak_toggle, right_partner_restart_toggle;
  wire [1:0]   right_partner_epoch, right_partner_restart_epoch;
  wire [43:0]  right_events;

  wire [7:0]   window_serial_gray;
  wire         window_open;

  link_receiver left_receiver (
      .rx_clock(rx_left_clock),
      .rx_reset_n(left_branch_reset_n[0]),
      .gearbox_data(left_gearbox_data),
      .delay_load(left_delay_load),
      .delay_move(left_delay_move),
      .delay_direction(left_delay_direction),
      .core_clock(core_clock),
      .core_reset_n(~core_branch_reset[0]),
      .fifo_flush(left_fifo_flush),
      .control_valid(left_control_valid),
      .control_ready(left_control_ready),
      .control_header(left_control_header),
      .control_epoch(left_control_epoch),
      .data_valid(left_data_valid),
      .data_ready(left_data_ready),
      .data_word(left_data_word),
      .window_serial_gray(window_serial_gray),
      .window_open(window_open),
      .retrain_framing(retrain_framing),
      .retrain_crc(retrain_crc),
      .retrain_hunt(retrain_hunt),
      .data_level(left_data_level),
      .control_level(left_control_level),
      .partner_loss(left_partner_loss),
      .partner_loss_flag(left_loss_flag),
      .retrain_flag(left_retrain_flag),
      .training_failure_flag(left_failure_flag),
      .link_epoch(link_epoch_tx),
      .link_restart_active(link_restart_active),
      .state(left_state),
      .state_epoch(left_state_epoch),
      .ack_sequence(left_ack_sequence),
      .nak_toggle(left_nak_toggle),
      .nak_sequence(left_nak_sequence),
      .duplicate_toggle(left_duplicate_toggle),
      .partner_ack_sequence(left_partner_ack_sequence),
      .partner_control_toggle(left_partner_control_toggle),
      .partner_epoch(left_partner_epoch),
      .partner_nak_toggle(left_partner_nak_toggle),
      .partner_nak_sequence(left_partner_nak_sequence),
      .partner_restart_toggle(left_partner_restart_toggle),
      .partner_restart_epoch(left_partner_restart_epoch),
      .events_gray(left_events)
  );

  link_receiver right_receiver (
      .rx_clock(rx_right_clock),
      .rx_reset_n(right_branch_reset_n[0]),
      .gearbox_data(right_gearbox_data),
      .delay_load(right_delay_load),
      .delay_move(right_delay_move),
      .delay_direction(right_delay_direction),
      .core_clock(core_clock),
      .core_reset_n(~core_branch_reset[1]),
      .fifo_flush(right_fifo_flush),
      .control_valid(right_control_valid),
      .control_ready(right_control_ready),
      .control_header(right_control_header),
      .control_epoch(right_control_epoch),
      .data_valid(right_data_valid),
      .data_ready(right_data_ready),
      .data_word(right_data_word),
      .window_serial_gray(window_serial_gray),
      .window_open(window_open),
      .retrain_framing(retrain_framing),
      .retrain_crc(retrain_crc),
      .retrain_hunt(retrain_hunt),
      .data_level(right_data_level),
      .control_level(right_control_level),
      .partner_loss(right_partner_loss),
      .partner_loss_flag(right_loss_flag),
      .retrain_flag(right_retrain_flag),
      .training_failure_flag(right_failure_flag),
      .link_epoch(link_epoch_tx),
      .link_restart_active(link_restart_active),
      .state(right_state),
      .state_epoch(right_state_epoch),
      .ack_sequence(right_ack_sequence),
      .nak_toggle(right_nak_toggle),
      .nak_sequence(right_nak_sequence),
      .duplicate_toggle(right_duplicate_toggle),
      .partner_ack_sequence(right_partner_ack_sequence),
      .partner_control_toggle(right_partner_control_toggle),
      .partner_epoch(right_partner_epoch),
      .partner_nak_toggle(right_partner_nak_toggle),
      .partner_nak_sequence(right_partner_nak_sequence),
      .partner_restart_toggle(right_partner_restart_toggle),
      .partner_restart_epoch(right_partner_restart_epoch),
      .events_gray(right_events)
  );

  // estimator core
  wire [LANES-1:0]       cost_valid, cost_ready, cost_saturated, cost_last;
  wire [LANES*5-1:0]     cost_block;
  wire [LANES*16-1:0]    cost_value;
  wire [LANES*10-1:0]    cost_tag;
  wire                   dispatch_valid, open_valid, drop_valid, release_valid;
  wire [3:0]             dispatch_lane;
  wire [1:0]             dispatch_slot, open_slot, drop_slot, release_slot;
  wire [4:0]             dispatch_candidate;
  wire [7:0]             open_serial;
  wire [11:0]            open_address;
  wire                   core_stop, dispatch_restart;
  wire [LANES:0]         table_write;
  wire [(LANES+1)*6-1:0] table_address;
  wire [(LANES+1)*36-1:0] table_data;
  wire                   init_write;
  wire [13:0]            init_address;
  wire [6:0]             init_data;
  wire                   digest_valid, digest_last;
  wire                   core_restart_valid;
  wire       [7:0]       core_restart_serial;
  wire [47:0]            digest_data;
  wire [2:0]             slots_in_use;
  wire [LANES*6-1:0]     lane_levels;
  wire                   stop_rise, macroblock_completed, macroblock_dropped, record_discarded;
  wire                   core_busy, record_held, format_mismatch;

  estimator_core #(
      .LANES(LANES)
  ) core (
      .clock(core_clock),
      .reset_n(core_reset_n),
      .run(run),
      .chroma_422(chroma_422),
      .left_control_valid(left_control_valid),
      .left_control_ready(left_control_ready),
      .left_control_header(left_control_header),
      .left_control_epoch(left_control_epoch),
      .left_data_valid(left_data_valid),
      .left_data_ready(left_data_ready),
      .left_data_word(left_data_word),
      .left_flush(left_fifo_flush),
      .right_control_valid(right_control_valid),
      .right_control_ready(right_control_ready),
      .right_control_header(right_control_header),
      .right_control_epoch(right_control_epoch),
      .right_data_valid(right_data_valid),
      .right_data_ready(right_data_ready),
      .right_data_word(right_data_word),
      .right_flush(right_fifo_flush),
      .window_serial_gray(window_serial_gray),
      .window_open(window_open),
      .stop(core_stop),
      .link_epoch(link_epoch_core),
      .restart_notice(restart_notice),
      .restart_request(dispatch_restart),
      .cost_valid(cost_valid),
      .cost_ready(cost_ready),
      .cost_block(cost_block),
      .cost_value(cost_value),
      .cost_saturated(cost_saturated),
      .cost_tag(cost_tag),
      .cost_last(cost_last),
      .dispatch_valid(dispatch_valid),
      .dispatch_lane(dispatch_lane),
      .dispatch_slot(dispatch_slot),
      .dispatch_candidate(dispatch_candidate),
      .open_valid(open_valid),
      .open_slot(open_slot),
      .open_serial(open_serial),
      .open_address(open_address),
      .drop_valid(drop_valid),
      .drop_slot(drop_slot),
      .release_valid(release_valid),
      .release_slot(release_slot),
      .frame_width(frame_width),
      .table_write(table_write[LANES:0]),
      .table_address(table_address[(LANES+1)*6-1:0]),
      .table_data(table_data[(LANES+1)*36-1:0]),
      .init_write(init_write),
      .init_address(init_address),
      .init_data(init_data),
      .digest_valid(digest_valid),
      .digest_data(digest_data),
      .digest_last(digest_last),
      .restart_valid(core_restart_valid),
      .restart_serial(core_restart_serial),
      .slots_in_use(slots_in_use),
      .lane_levels(lane_levels),
      .stop_rise(stop_rise),
      .macroblock_completed(macroblock_completed),
      .macroblock_dropped(macroblock_dropped),
      .record_discarded(record_discarded),
      .busy(core_busy),
      .record_held(record_held),
      .format_mismatch(format_mismatch)
  );

  // link restart requests
  // The return link takes a toggle. Serial breaks from the dispatcher and
  // host requests each flip it.
  reg restart_toggle, dispatch_restart_previous;

  always @(posedge core_clock or posedge core_branch_reset[2]) begin
    if (core_branch_reset[2]) begin
      restart_toggle <= 1'b0;
      dispatch_restart_previous <= 1'b0;
    end else begin
      dispatch_restart_previous <= dispatch_restart;
      if ((dispatch_restart && !dispatch_restart_previous) || link_restart)
        restart_toggle <= !restart_toggle;
    end
  end

  // stop request
  // The slots and run are combined in a register before the tx crossing,
  // because a gate after two registers can dip while one falls and the
  // other rises, and a tx edge in the dip would pass a false low.
  reg stop_request;

  always @(posedge core_clock or posedge core_branch_reset[2]) begin
    if (core_branch_reset[2])
      stop_request <= 1'b1;
    else
      stop_request <= core_stop || !run;
  end

  // return path
  wire        result_trace_valid, result_trace_last;
  wire [47:0] result_trace_data;
  wire [9:0]  result_fifo_level;
  wire        packer_busy, result_completed, packer_discarded;
  wire [3:0]  records_sent_gray, records_resent_gray, naks_received_gray, timer_expiries_gray;
  wire [3:0]  results_discarded_gray, control_records_gray, restarts_gray;
  wire [9:0]  replay_write_gray, replay_free_gray;
  wire [7:0]  replay_records_in_gray, replay_records_out_gray;
  wire        return_stop_level;

  // receiver status towards the return link
  // Two plain register stages in each side's clock carry the status across
  // the device, so that each receiver can stay at its bank while the return
  // link sits at the other edge. Every bit passes the same stages, so a
  // snapshot still sees one coherent status.
  reg  [44:0] left_status_first, left_status_second;

  always @(posedge rx_left_clock) begin
    left_status_first <= {left_ack_sequence, left_nak_toggle, left_nak_sequence,
                          left_duplicate_toggle, left_state, left_partner_ack_sequence,
                          left_partner_control_toggle, left_partner_epoch, left_partner_nak_toggle,
                          left_partner_nak_sequence, left_partner_restart_toggle,
                          left_partner_restart_epoch, left_state_epoch};
    left_status_second <= left_status_first;
  end

  wire [7:0] left_ack_sequence_staged;
  wire       left_nak_toggle_staged;
  wire [7:0] left_nak_sequence_staged;
  wire       left_duplicate_toggle_staged;
  wire [1:0] left_state_staged, left_state_epoch_staged;
  wire [7:0] left_partner_ack_sequence_staged;
  wire       left_partner_control_toggle_staged;
  wire [1:0] left_partner_epoch_staged;
  wire       left_partner_nak_toggle_staged;
  wire [7:0] left_partner_nak_sequence_staged;
  wire       left_partner_restart_toggle_staged;
  wire [1:0] left_partner_restart_epoch_staged;

  assign {left_ack_sequence_staged, left_nak_toggle_staged, left_nak_sequence_staged,
          left_duplicate_toggle_staged, left_state_staged, left_partner_ack_sequence_staged,
          left_partner_control_toggle_staged, left_partner_epoch_staged,
          left_partner_nak_toggle_staged, left_partner_nak_sequence_staged,
          left_partner_restart_toggle_staged,
          left_partner_restart_epoch_staged, left_state_epoch_staged} = left_status_second;

  reg  [44:0] right_status_first, right_status_second;

  always @(posedge rx_right_clock) begin
    right_status_first <= {right_ack_sequence, right_nak_toggle, right_nak_sequence,
                           right_duplicate_toggle, right_state, right_partner_ack_sequence,
                           right_partner_control_toggle, right_partner_epoch,
                           right_partner_nak_toggle, right_partner_nak_sequence,
                           right_partner_restart_toggle, right_partner_restart_epoch,
                           right_state_epoch};
    right_status_second <= right_status_first;
  end

  wire [7:0] right_ack_sequence_staged;
  wire       right_nak_toggle_staged;
  wire [7:0] right_nak_sequence_staged;
  wire       right_duplicate_toggle_staged;
  wire [1:0] right_state_staged, right_state_epoch_staged;
  wire [7:0] right_partner_ack_sequence_staged;
  wire       right_partner_control_toggle_staged;
  wire [1:0] right_partner_epoch_staged;
  wire       right_partner_nak_toggle_staged;
  wire [7:0] right_partner_nak_sequence_staged;
  wire       right_partner_restart_toggle_staged;
  wire [1:0] right_partner_restart_epoch_staged;

  assign {right_ack_sequence_staged, right_nak_toggle_staged, right_nak_sequence_staged,
          right_duplicate_toggle_staged, right_state_staged, right_partner_ack_sequence_staged,
          right_partner_control_toggle_staged, right_partner_epoch_staged,
          right_partner_nak_toggle_staged, right_partner_nak_sequence_staged,
          right_partner_restart_toggle_staged,
          right_partner_restart_epoch_staged, right_state_epoch_staged} = right_status_second;

  wire return_chroma_422;

  format_copy return_format (
      .clock(core_clock),
      .in(chroma_422),
      .out(return_chroma_422)
  );

  return_path #(
      .LANES(LANES),
      .CLOCKS_PER_MICROSECOND(120)
  ) return_link_path (
      .core_clock(core_clock),
      .core_reset_n(~core_branch_reset[3]),
      .tx_clock(tx_clock),
      .tx_reset_n(tx_reset_n),
      .tx_power_reset_n(tx_power_reset_n),
      .rx_left_clock(rx_left_clock),
      .rx_left_reset_n(left_branch_reset_n[1]),
      .rx_right_clock(rx_right_clock),
      .rx_right_reset_n(right_branch_reset_n[1]),
      .cost_valid(cost_valid),
      .cost_ready(cost_ready),
      .cost_block(cost_block),
      .cost_value(cost_value),
      .cost_saturated(cost_saturated),
      .cost_tag(cost_tag),
      .cost_last(cost_last),
      .chroma_422(return_chroma_422),
      .dispatch_valid(dispatch_valid),
      .dispatch_lane(dispatch_lane),
      .dispatch_slot(dispatch_slot),
      .dispatch_candidate(dispatch_candidate),
      .open_valid(open_valid),
      .open_slot(open_slot),
      .open_serial(open_serial),
      .open_address(open_address),
      .drop_valid(drop_valid),
      .drop_slot(drop_slot),
      .drop_restart_valid(core_restart_valid),
      .drop_restart_serial(core_restart_serial),
      .release_valid(release_valid),
      .release_slot(release_slot),
      .stop_request(stop_request),
      .restart_request(restart_toggle),
      .restart_notice(restart_notice),
      .trace_valid(result_trace_valid),
      .trace_data(result_trace_data),
      .trace_last(result_trace_last),
      .control_interval(control_interval),
      .replay_timeout(replay_timeout),
      .link_epoch(link_epoch_core),
      .restart_confirmed(restart_confirmed),
      .result_fifo_level(result_fifo_level),
      .packer_busy(packer_busy),
      .result_completed(result_completed),
      .result_discarded(packer_discarded),
      .records_sent_gray(records_sent_gray),
      .records_resent_gray(records_resent_gray),
      .naks_received_gray(naks_received_gray),
      .timer_expiries_gray(timer_expiries_gray),
      .results_discarded_gray(results_discarded_gray),
      .control_records_gray(control_records_gray),
      .restarts_gray(restarts_gray),
      .replay_write_gray(replay_write_gray),
      .replay_free_gray(replay_free_gray),
      .replay_records_in_gray(replay_records_in_gray),
      .replay_records_out_gray(replay_records_out_gray),
      .left_ack_sequence(left_ack_sequence_staged),
      .left_nak_toggle(left_nak_toggle_staged),
      .left_nak_sequence(left_nak_sequence_staged),
      .left_duplicate_toggle(left_duplicate_toggle_staged),
      .left_state(left_state_staged),
      .left_state_epoch(left_state_epoch_staged),
      .left_partner_ack_sequence(left_partner_ack_sequence_staged),
      .left_partner_control_toggle(left_partner_control_toggle_staged),
      .left_partner_epoch(left_partner_epoch_staged),
      .left_partner_nak_toggle(left_partner_nak_toggle_staged),
      .left_partner_nak_sequence(left_partner_nak_sequence_staged),
      .left_partner_restart_toggle(left_partner_restart_toggle_staged),
      .left_partner_restart_epoch(left_partner_restart_epoch_staged),
      .right_ack_sequence(right_ack_sequence_staged),
      .right_nak_toggle(right_nak_toggle_staged),
      .right_nak_sequence(right_nak_sequence_staged),
      .right_duplicate_toggle(right_duplicate_toggle_staged),
      .right_state(right_state_staged),
      .right_state_epoch(right_state_epoch_staged),
      .right_partner_ack_sequence(right_partner_ack_sequence_staged),
      .right_partner_control_toggle(right_partner_control_toggle_staged),
      .right_partner_epoch(right_partner_epoch_staged),
      .right_partner_nak_toggle(right_partner_nak_toggle_staged),
      .right_partner_nak_sequence(right_partner_nak_sequence_staged),
      .right_partner_restart_toggle(right_partner_restart_toggle_staged),
      .right_partner_restart_epoch(right_partner_restart_epoch_staged),
      .return_data(return_data),
      .return_stop(return_stop_level),
      .epoch(link_epoch_tx),
      .restart_active(link_restart_active)
  );

  assign return_stop = return_stop_level;

  forwarded_clock_output #(
      .INVERT(0)
  ) return_clock_output (
      .clock(tx_90_clock),
      .reset(tx_90_reset),
      .enable(1'b1),
      .pad(return_clock)
  );

  wire [9:0] replay_level;
  wire [6:0] replay_records;
  wire       replay_discarded;
  wire [27:0] return_counts_gray;

  return_status return_levels (
      .clock(core_clock),
      .reset_n(~core_branch_reset[4]),
      .tx_reset_n(tx_reset_n),
      .replay_write_gray(replay_write_gray),
      .replay_free_gray(replay_free_gray),
      .replay_records_in_gray(replay_records_in_gray),
      .replay_records_out_gray(replay_records_out_gray),
      .events_gray({restarts_gray, control_records_gray, results_discarded_gray, timer_expiries_gray,
                    naks_received_gray, records_resent_gray, records_sent_gray}),
      .replay_level(replay_level),
      .replay_records(replay_records),
      .results_discarded(replay_discarded),
      .counts_gray(return_counts_gray)
  );

  // trace: each result record followed by the digest of its macroblock
  wire        trace_valid, trace_last, trace_dropped;
  wire [47:0] trace_data;
  wire        sdram_ready, trace_unit_written, trace_unit_dropped, trace_restarted;

  trace_merge merge (
      .clock(core_clock),
      .reset_n(~core_branch_reset[5]),
      .result_valid(result_trace_valid),
      .result_data(result_trace_data),
      .result_last(result_trace_last),
      .digest_valid(digest_valid),
      .digest_data(digest_data),
      .digest_last(digest_last),
      .restart_valid(core_restart_valid),
      .restart_serial(core_restart_serial),
      .trace_valid(trace_valid),
      .trace_data(trace_data),
      .trace_last(trace_last),
      .tap_dropped(trace_unit_dropped),
      .unit_dropped(trace_dropped)
  );

  wire [11:0] trace_level, readback_level;
  wire [31:0] trace_pointer;
  wire [31:0] sdram_dq_out, sdram_dq_in;
  wire        sdram_dq_enable;
  wire        readback_reset, readback_start, readback_busy, readback_aborted, readback_valid;
  wire        readback_ready;
  wire [25:0] readback_offset, readback_length;
  wire [7:0]  readback_byte;

  trace_capture capture (
      .core_clock(core_clock),
      .core_reset(core_branch_reset[6]),
      .trace_enable(trace_enable),
      .trace_ring(trace_ring),
      .trace_valid(trace_valid),
      .trace_data(trace_data),
      .trace_last(trace_last),
      .trace_level(trace_level),
      .readback_level(readback_level),
      .trace_pointer(trace_pointer),
      .sdram_ready(sdram_ready),
      .trace_unit_written(trace_unit_written),
      .trace_unit_dropped(trace_unit_dropped),
      .trace_restarted(trace_restarted),
      .sdram_clock(sdram_clock),
      .sdram_power_on_reset(sdram_power_on_reset),
      .sdram_reset(sdram_reset),
      .sdram_cke(sdram_cke),
      .sdram_cs_n(sdram_cs_n),
      .sdram_ras_n(sdram_ras_n),
      .sdram_cas_n(sdram_cas_n),
      .sdram_we_n(sdram_we_n),
      .sdram_ba(sdram_ba),
      .sdram_address(sdram_a),
      .sdram_dqm(sdram_dqm),
      .sdram_dq_out(sdram_dq_out),
      .sdram_dq_enable(sdram_dq_enable),
      .sdram_dq_in(sdram_dq_in),
      .usb_clock(usb_clock),
      .usb_reset(readback_reset),
      .readback_start(readback_start),
      .readback_offset(readback_offset),
      .readback_length(readback_length),
      .readback_busy(readback_busy),
      .readback_aborted(readback_aborted),
      .readback_valid(readback_valid),
      .readback_ready(readback_ready),
      .readback_byte(readback_byte)
  );

  // sdram
  // The clock leaves inverted, so the sdram samples mid-cycle.
  forwarded_clock_output #(
      .INVERT(1)
  ) sdram_clock_output (
      .clock(sdram_clock),
      .reset(sdram_power_on_reset),
      .enable(1'b1),
      .pad(sdram_clk)
  );

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : sdram_dq_cells
      bidirectional_buffer pad_cell (
          .output_data(sdram_dq_out[bit_index]),
          .output_enable(sdram_dq_enable),
          .input_data(sdram_dq_in[bit_index]),
          .pad(sdram_dq[bit_index])
      );
    end
  endgenerate

  // usb bridge and registers
  wire        register_write, register_read, register_check, register_burst;
  wire [15:0] register_address;
  wire [31:0] register_write_data, register_read_data;
  wire        register_read_valid, register_write_valid;
  wire [1:0]  register_status;
  wire        unknown_command;
  wire [11:0] usb_receive_level, usb_transmit_level;

  host_bridge bridge (
      .usb_clock(usb_clock),
      .usb_reset_n(~usb_reset),
      .usb_data(usb_data),
      .usb_rxf_n(usb_rxf_n),
      .usb_txe_n(usb_txe_n),
      .usb_rd_n(usb_rd_n),
      .usb_oe_n(usb_oe_n),
      .usb_wr_n(usb_wr_n),
      .usb_siwu_n(usb_siwu_n),
      .readback_reset(readback_reset),
      .readback_start(readback_start),
      .readback_offset(readback_offset),
      .readback_length(readback_length),
      .readback_busy(readback_busy),
      .readback_aborted(readback_aborted),
      .readback_valid(readback_valid),
      .readback_ready(readback_ready),
      .readback_byte(readback_byte),
      .core_clock(core_clock),
      .core_reset_n(~core_branch_reset[7]),
      .register_write(register_write),
      .register_read(register_read),
      .register_check(register_check),
      .register_burst(register_burst),
      .register_address(register_address),
      .register_write_data(register_write_data),
      .register_read_data(register_read_data),
      .register_read_valid(register_read_valid),
      .register_write_valid(register_write_valid),
      .register_status(register_status),
      .unknown_command(unknown_command),
      .receive_level(usb_receive_level),
      .transmit_level(usb_transmit_level)
  );

  wire        loader_write, loader_refused;
  wire [1:0]  loader_select;
  wire [31:0] loader_write_data;
  wire [13:0] table_index, table_length;
  wire [4:0]  table_status;
  wire [15:0] table_words;
  wire [31:0] table_crc;
  wire        table_valid;

  wire results_discarded = packer_discarded || replay_discarded;

  // side states for STATUS
  wire [1:0] left_state_core, right_state_core;

  side_state_crossing left_state_crossing (
      .clock(core_clock),
      .reset_n(~core_branch_reset[8]),
      .state_in(left_state),
      .state(left_state_core)
  );

  side_state_crossing right_state_crossing (
      .clock(core_clock),
      .reset_n(~core_branch_reset[8]),
      .state_in(right_state),
      .state(right_state_core)
  );

  wire [14:0] flag_set = {record_discarded, unknown_command, 2'b00, trace_restarted, trace_dropped,
                          right_failure_flag, left_failure_flag, right_retrain_flag,
                          left_retrain_flag, results_discarded, macroblock_dropped, restart_notice,
                          right_loss_flag, left_loss_flag};

  register_block #(
      .LANES(LANES)
  ) registers (
      .clock(core_clock),
      .reset_n(~core_branch_reset[8]),
      .power_reset_n(~core_board_reset),
      .register_write(register_write),
      .register_read(register_read),
      .register_check(register_check),
      .register_burst(register_burst),
      .register_address(register_address),
      .register_write_data(register_write_data),
      .register_read_data(register_read_data),
      .register_read_valid(register_read_valid),
      .register_write_valid(register_write_valid),
      .register_status(register_status),
      .run(run),
      .trace_enable(trace_enable),
      .chroma_422(chroma_422),
      .counter_clear(counter_clear),
      .link_restart(link_restart),
      .domain_reset_request(domain_reset_request),
      .frame_width(frame_width),
      .replay_timeout(replay_timeout),
      .control_interval(control_interval),
      .retrain_framing(retrain_framing),
      .retrain_crc(retrain_crc),
      .retrain_hunt(retrain_hunt),
      .trace_ring(trace_ring),
      .units_busy(core_busy || packer_busy),
      .record_held(record_held),
      .trace_pointer(trace_pointer),
      .flag_set(flag_set),
      .format_mismatch(format_mismatch),
      .result_withheld(packer_discarded),
      .stop(return_stop_level),
      .restart_confirmed(restart_confirmed),
      .epoch(link_epoch_core),
      .left_state(left_state_core),
      .right_state(right_state_core),
      .left_clock_present(!left_partner_loss),
      .right_clock_present(!right_partner_loss),
      .sdram_ready(sdram_ready),
      .left_data_level(left_data_level),
      .left_control_level(left_control_level),
      .right_data_level(right_data_level),
      .right_control_level(right_control_level),
      .result_level(result_fifo_level),
      .replay_level(replay_level),
      .replay_records(replay_records),
      .trace_level(trace_level),
      .readback_level(readback_level),
      .usb_receive_level(usb_receive_level),
      .usb_transmit_level(usb_transmit_level),
      .slots_in_use(slots_in_use),
      .lane_levels(lane_levels),
      .left_events(left_events),
      .right_events(right_events),
      .return_events(return_counts_gray),
      .stop_events({core_stop, stop_rise}),
      .macroblock_events({record_discarded, macroblock_dropped, result_completed}),
      .trace_events({trace_dropped, trace_unit_written}),
      .loader_write(loader_write),
      .loader_select(loader_select),
      .loader_write_data(loader_write_data),
      .loader_refused(loader_refused),
      .table_index(table_index),
      .table_length(table_length),
      .table_status(table_status),
      .table_words(table_words),
      .table_crc(table_crc)
  );

  table_loader #(
      .LANES(LANES),
      .COMMIT_ENGINES(1)
  ) loader (
      .clock(core_clock),
      .reset_n(~core_branch_reset[9]),
      .loader_write(loader_write),
      .loader_select(loader_select),
      .loader_write_data(loader_write_data),
      .loader_refused(loader_refused),
      .table_index(table_index),
      .table_length(table_length),
      .table_status(table_status),
      .table_words(table_words),
      .table_crc(table_crc),
      .table_valid(table_valid),
      .table_write(table_write),
      .table_address(table_address),
      .table_data(table_data),
      .init_write(init_write),
      .init_address(init_address),
      .init_data(init_data)
  );

`ifdef ASSERTIONS
  // After a partner loss a side must leave reset only once its edge clock
  // has been stopped, its divider reset and released while stopped, and its
  // edge clock started again.
  wire [1:0] check_loss = {right_partner_loss, left_partner_loss};
  wire [1:0] check_edge_stop = {right_edge_stop, left_edge_stop};
  wire [1:0] check_divider_reset = {right_divider_reset, left_divider_reset};
  wire [1:0] check_side_reset = {rx_right_reset, rx_left_reset};
  reg  [1:0] check_lost, check_edge_previous, check_side_previous;
  reg  [1:0] check_step [0:1];
  integer    check_index;

  always @(posedge core_clock or posedge core_power_reset)
    if (core_power_reset) begin
      check_edge_previous <= 2'b11;
      check_side_previous <= 2'b11;
    end else begin
      check_edge_previous <= check_edge_stop;
      check_side_previous <= check_side_reset;
    end

  always @(posedge core_clock or posedge core_power_reset)
    if (core_power_reset) begin
      check_lost <= 2'b00;
      check_step[0] <= 2'd0;
      check_step[1] <= 2'd0;
    end else for (check_index = 0; check_index < 2; check_index = check_index + 1) begin
      if (check_loss[check_index]) begin
        check_lost[check_index] <= 1'b1;
        check_step[check_index] <= 2'd0;
      end else if (check_lost[check_index]) begin
        case (check_step[check_index])
          2'd0:
            if (check_divider_reset[check_index]) begin
              if (!check_edge_previous[check_index]) begin
                $display("ERROR: galliard_top: side %0d divider reset while its edge clock runs", check_index);
                $stop;
              end
              check_step[check_index] <= 2'd1;
            end
          2'd1:
            if (!check_divider_reset[check_index]) begin
              if (!check_edge_stop[check_index]) begin
                $display("ERROR: galliard_top: side %0d edge clock started before its divider left reset",
                         check_index);
                $stop;
              end
              check_step[check_index] <= 2'd2;
            end
          2'd2:
            if (!check_edge_stop[check_index])
              check_step[check_index] <= 2'd3;
          default: ;
        endcase
        if (check_side_previous[check_index] && !check_side_reset[check_index]) begin
          if (check_step[check_index] != 2'd3) begin
            $display("ERROR: galliard_top: side %0d left reset after a partner loss without its start sequence",
                     check_index);
            $stop;
          end
          check_lost[check_index] <= 1'b0;
        end
      end
    end
`endif

endmodule
