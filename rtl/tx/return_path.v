`timescale 1ps / 1ps

module return_path #(
    parameter LANES = 16,
    parameter CLOCKS_PER_MICROSECOND = 120
) (
    input                 core_clock,
    input                 core_reset_n,
    input                 tx_clock,
    input                 tx_reset_n,
    input                 tx_power_reset_n,
    input                 rx_left_clock,
    input                 rx_left_reset_n,
    input                 rx_right_clock,
    input                 rx_right_reset_n,

    // lanes
    input  [LANES-1:0]    cost_valid,
    output [LANES-1:0]    cost_ready,
    input  [LANES*5-1:0]  cost_block,
    input  [LANES*16-1:0] cost_value,
    input  [LANES-1:0]    cost_saturated,
    input  [LANES*10-1:0] cost_tag,
    input  [LANES-1:0]    cost_last,
    input                 chroma_422,

    // dispatcher
    input                 dispatch_valid,
    input  [3:0]          dispatch_lane,
    input  [1:0]          dispatch_slot,
    input  [4:0]          dispatch_candidate,
    input                 open_valid,
    input  [1:0]          open_slot,
    input  [7:0]          open_serial,
    input  [11:0]         open_address,
    input                 drop_valid,
    input  [1:0]          drop_slot,
    input                 drop_restart_valid,
    input  [7:0]          drop_restart_serial,
    output                release_valid,
    output [1:0]          release_slot,
    input                 stop_request,
    input                 restart_request,
    output                restart_notice,

    // trace tap
    output                trace_valid,
    output [47:0]         trace_data,
    output                trace_last,

    // register block, core side
    input  [7:0]          control_interval,
    input  [15:0]         replay_timeout,
    output [1:0]          link_epoch,
    output                restart_confirmed,
    output [9:0]          result_fifo_level,
    output                packer_busy,
    output                result_completed,
    output                result_discarded,

    // register block, tx side Gray counts
    output [3:0]          records_sent_gray,
    output [3:0]          records_resent_gray,
    output [3:0]          naks_received_gray,
    output [3:0]          timer_expiries_gray,
    output [3:0]          results_discarded_gray,
    output [3:0]          control_records_gray,
    output [3:0]          restarts_gray,
    output [9:0]          replay_write_gray,
    output [9:0]          replay_free_gray,
    output [7:0]          replay_records_in_gray,
    output [7:0]          replay_records_out_gray,

    // receivers, in their own domains
    input  [7:0]          left_ack_sequence,
    input                 left_nak_toggle,
    input  [7:0]          left_nak_sequence,
    input                 left_duplicate_toggle,
    input  [1:0]          left_state,
    input  [1:0]          left_state_epoch,
    input  [7:0]          left_partner_ack_sequence,
    input                 left_partner_control_toggle,
    input  [1:0]          left_partner_epoch,
    input                 left_partner_nak_toggle,
    input  [7:0]          left_partner_nak_sequence,
    input                 left_partner_restart_toggle,
    input  [1:0]          left_partner_restart_epoch,
    input  [7:0]          right_ack_sequence,
    input                 right_nak_toggle,
    input  [7:0]          right_nak_sequence,
    input                 right_duplicate_toggle,
    input  [1:0]          right_state,
    input  [1:0]          right_state_epoch,
    input  [7:0]          right_partner_ack_sequence,
    input                 right_partner_control_toggle,
    input  [1:0]          right_partner_epoch,
    input                 right_partner_nak_toggle,
    input  [7:0]          right_partner_nak_sequence,
    input                 right_partner_restart_toggle,
    input  [1:0]          right_partner_restart_epoch,

    // tx domain
    output [2:0]          return_data,
    output                return_stop,
    output [1:0]          epoch,
    output                restart_active
);

  // result fifo
  wire        fifo_write_flush, fifo_read_flush, fifo_write, fifo_read_valid, fifo_read_ready;
  wire [50:0] fifo_write_data, fifo_read_data;
  wire [9:0]  fifo_read_level;

  result_packer #(
      .LANES(LANES)
  ) packer (
      .clock(core_clock),
      .reset_n(core_reset_n),
      .chroma_422(chroma_422),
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
      .restart_valid(drop_restart_valid),
      .restart_serial(drop_restart_serial),
      .release_valid(release_valid),
      .release_slot(release_slot),
      .link_epoch(epoch),
      .link_restart_active(restart_active),
      .epoch(link_epoch),
      .restart_confirmed(restart_confirmed),
      .restart_notice(restart_notice),
      .fifo_flush(fifo_write_flush),
      .fifo_level(result_fifo_level),
      .fifo_write(fifo_write),
      .fifo_data(fifo_write_data),
      .trace_valid(trace_valid),
      .trace_data(trace_data),
      .trace_last(trace_last),
      .busy(packer_busy),
      .result_completed(result_completed),
      .result_discarded(result_discarded)
  );

  // the packer checks the level before every record
  async_fifo #(
      .WIDTH(51),
      .ADDRESS_WIDTH(9),
      .READ_AHEAD(1)
  ) crossing (
      .write_clock(core_clock),
      .write_reset_n(core_reset_n),
      .write_flush(fifo_write_flush),
      .write_enable(fifo_write),
      /* verilator lint_off PINCONNECTEMPTY */
      .write_ready(),
      /* verilator lint_on PINCONNECTEMPTY */
      .write_data(fifo_write_data),
      .write_level(result_fifo_level),
      .read_clock(tx_clock),
      .read_reset_n(tx_reset_n),
      .read_flush(fifo_read_flush),
      .read_valid(fifo_read_valid),
      .read_ready(fifo_read_ready),
      .read_data(fifo_read_data),
      .read_level(fifo_read_level)
  );

  // receiver snapshots
  wire        left_status_flush, left_status_update, left_partner_flush, left_partner_update;
  wire        right_status_flush, right_status_update, right_partner_flush, right_partner_update;
  wire [21:0] left_status, right_status;
  wire [22:0] left_partner, right_partner;

  link_snapshot #(
      .WIDTH(22)
  ) left_status_crossing (
      .source_clock(rx_left_clock),
      .source_reset_n(rx_left_reset_n),
      .source_data({left_state_epoch, left_ack_sequence, left_nak_toggle, left_nak_sequence,
                    left_duplicate_toggle, left_state}),
      .destination_clock(tx_clock),
      .destination_reset_n(tx_reset_n),
      .destination_flush(left_status_flush),
      .destination_data(left_status),
      .destination_update(left_status_update)
  );

  link_snapshot #(
      .WIDTH(23)
  ) left_partner_crossing (
      .source_clock(rx_left_clock),
      .source_reset_n(rx_left_reset_n),
      .source_data({left_partner_ack_sequence, left_partner_control_toggle, left_partner_epoch,
                    left_partner_nak_toggle, left_partner_nak_sequence,
                    left_partner_restart_toggle, left_partner_restart_epoch}),
      .destination_clock(tx_clock),
      .destination_reset_n(tx_reset_n),
      .destination_flush(left_partner_flush),
      .destination_data(left_partner),
      .destination_update(left_partner_update)
  );

  link_snapshot #(
      .WIDTH(22)
  ) right_status_crossing (
      .source_clock(rx_right_clock),
      .source_reset_n(rx_right_reset_n),
      .source_data({right_state_epoch, right_ack_sequence, right_nak_toggle, right_nak_sequence,
                    right_duplicate_toggle, right_state}),
      .destination_clock(tx_clock),
      .destination_reset_n(tx_reset_n),
      .destination_flush(right_status_flush),
      .destination_data(right_status),
      .destination_update(right_status_update)
  );

  link_snapshot #(
      .WIDTH(23)
  ) right_partner_crossing (
      .source_clock(rx_right_clock),
      .source_reset_n(rx_right_reset_n),
      .source_data({right_partner_ack_sequence, right_partner_control_toggle, right_partner_epoch,
                    right_partner_nak_toggle, right_partner_nak_sequence,
                    right_partner_restart_toggle, right_partner_restart_epoch}),
      .destination_clock(tx_clock),
      .destination_reset_n(tx_reset_n),
      .destination_flush(right_partner_flush),
      .destination_data(right_partner),
      .destination_update(right_partner_update)
  );

  return_link #(
      .CLOCKS_PER_MICROSECOND(CLOCKS_PER_MICROSECOND)
  ) link (
      .clock(tx_clock),
      .reset_n(tx_reset_n),
      .power_reset_n(tx_power_reset_n),
      .fifo_flush(fifo_read_flush),
      .fifo_valid(fifo_read_valid),
      .fifo_ready(fifo_read_ready),
      .fifo_data(fifo_read_data),
      .fifo_level(fifo_read_level),
      .left_status_flush(left_status_flush),
      .left_status(left_status),
      .left_status_update(left_status_update),
      .left_partner_flush(left_partner_flush),
      .left_partner(left_partner),
      .left_partner_update(left_partner_update),
      .right_status_flush(right_status_flush),
      .right_status(right_status),
      .right_status_update(right_status_update),
      .right_partner_flush(right_partner_flush),
      .right_partner(right_partner),
      .right_partner_update(right_partner_update),
      .restart_request(restart_request),
      .stop_request(stop_request),
      .control_interval(control_interval),
      .replay_timeout(replay_timeout),
      .chroma_422(chroma_422),
      .return_data(return_data),
      .return_stop(return_stop),
      .epoch(epoch),
      .restart_active(restart_active),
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
      .replay_records_out_gray(replay_records_out_gray)
  );

endmodule
