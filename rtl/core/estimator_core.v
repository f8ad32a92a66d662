`timescale 1ps / 1ps

module estimator_core #(
    parameter LANES = 16,
    parameter WIDTH_MBS = 80
) (
    input                      clock,
    input                      reset_n,
    input                      run,
    input                      chroma_422,

    // receivers
    input                      left_control_valid,
    output                     left_control_ready,
    input      [47:0]          left_control_header,
    input      [1:0]           left_control_epoch,
    input                      left_data_valid,
    output                     left_data_ready,
    input      [143:0]         left_data_word,
    input                      left_flush,
    input                      right_control_valid,
    output                     right_control_ready,
    input      [47:0]          right_control_header,
    input      [1:0]           right_control_epoch,
    input                      right_data_valid,
    output                     right_data_ready,
    input      [143:0]         right_data_word,
    input                      right_flush,
    output     [7:0]           window_serial_gray,
    output                     window_open,

    // link
    output                     stop,
    input      [1:0]           link_epoch,
    input                      restart_notice,
    output                     restart_request,

    // result packer
    output     [LANES-1:0]     cost_valid,
    input      [LANES-1:0]     cost_ready,
    output     [LANES*5-1:0]   cost_block,
    output     [LANES*16-1:0]  cost_value,
    output     [LANES-1:0]     cost_saturated,
    output     [LANES*10-1:0]  cost_tag,
    output     [LANES-1:0]     cost_last,
    output                     dispatch_valid,
    output     [3:0]           dispatch_lane,
    output     [1:0]           dispatch_slot,
    output     [4:0]           dispatch_candidate,
    output                     open_valid,
    output     [1:0]           open_slot,
    output     [7:0]           open_serial,
    output     [11:0]          open_address,
    output                     drop_valid,
    output     [1:0]           drop_slot,
    input                      release_valid,
    input      [1:0]           release_slot,

    // tables
    input      [6:0]           frame_width,
    input      [LANES:0]       table_write,
    input      [(LANES+1)*6-1:0]  table_address,
    input      [(LANES+1)*36-1:0] table_data,
    input                      init_write,
    input      [13:0]          init_address,
    input      [6:0]           init_data,

    // trace
    output                     digest_valid,
    output     [47:0]          digest_data,
    output                     digest_last,
    output                     restart_valid,
    output     [7:0]           restart_serial,

    // status
    output     [2:0]           slots_in_use,
    output     [LANES*6-1:0]   lane_levels,
    output                     stop_rise,
    output                     macroblock_completed,
    output                     macroblock_dropped,
    output                     record_discarded,
    output                     format_mismatch,
    output                     record_held,
    output                     busy
);

  // dispatcher to lanes
  wire [LANES-1:0]    start_valid, start_ready, start_generation;
  wire [5*LANES-1:0]  start_candidate;
  wire [18*LANES-1:0] start_block_mask;
  wire [10*LANES-1:0] start_tag;
  wire [LANES-1:0]    coef_valid, coef_ready;
  wire [16*LANES-1:0] coef_data;
  wire [5*LANES-1:0]  fifo_level;
  wire [2*LANES-1:0]  generation_busy;
  wire [LANES-1:0]    lane_busy;

  // dispatcher to commit
  wire         commit_valid, commit_ready;
  wire [1:0]   commit_slot;
  wire [7:0]   commit_serial;
  wire [11:0]  commit_address;
  wire         commit_first_in_slice;
  wire [5:0]   commit_slice_qp;
  wire [95:0]  commit_modes;
  wire [15:0]  commit_frame;
  wire         commit_done;
  wire [7:0]   commit_done_serial;
  wire         commit_read_valid, commit_read_ready, commit_read_data_valid;
  wire [10:0]  commit_read_row;
  wire [255:0] commit_read_data;
  wire         slice_valid, slice_ready, slice_first;
  wire [7:0]   slice_serial;
  wire [5:0]   slice_qp;
  wire [11:0]  slice_address;
  wire         commit_restart_valid;
  wire [7:0]   commit_restart_serial;
  wire         commit_draining;

  // the trace merge discards units of the serials that a restart drops
  assign restart_valid = commit_restart_valid;
  assign restart_serial = commit_restart_serial;
  wire         generation_free, generation_ready;
  wire [7:0]   generation_free_serial, generation_serial;
  wire         dispatcher_busy, commit_busy;

  // commit to lanes
  wire [LANES-1:0]    broadcast_valid, broadcast_generation;
  wire [6*LANES-1:0]  broadcast_beat;
  wire [48*LANES-1:0] broadcast_data;

  // reset branches, one per lane and unit and one for the glue
  wire [LANES+2:0] branch_reset;

  reset_tree #(
      .BRANCHES(LANES + 3)
  ) reset_branches (
      .clock(clock),
      .reset_in(!reset_n),
      .reset_out(branch_reset)
  );

  // format copies, one per unit
  wire dispatch_chroma_422, commit_chroma_422;

  format_copy dispatch_format (
      .clock(clock),
      .in(chroma_422),
      .out(dispatch_chroma_422)
  );

  format_copy commit_format (
      .clock(clock),
      .in(chroma_422),
      .out(commit_chroma_422)
  );

  dispatcher #(
      .LANES(LANES)
  ) dispatch (
      .clock(clock),
      .reset_n(!branch_reset[LANES]),
      .run(run),
      .chroma_422(dispatch_chroma_422),
      .left_control_valid(left_control_valid),
      .left_control_ready(left_control_ready),
      .left_control_header(left_control_header),
      .left_control_epoch(left_control_epoch),
      .left_data_valid(left_data_valid),
      .left_data_ready(left_data_ready),
      .left_data_word(left_data_word),
      .left_flush(left_flush),
      .right_control_valid(right_control_valid),
      .right_control_ready(right_control_ready),
      .right_control_header(right_control_header),
      .right_control_epoch(right_control_epoch),
      .right_data_valid(right_data_valid),
      .right_data_ready(right_data_ready),
      .right_data_word(right_data_word),
      .right_flush(right_flush),
      .window_serial_gray(window_serial_gray),
      .window_open(window_open),
      .stop(stop),
      .link_epoch(link_epoch),
      .restart_notice(restart_notice),
      .restart_request(restart_request),
      .start_valid(start_valid),
      .start_ready(start_ready),
      .start_candidate(start_candidate),
      .start_generation(start_generation),
      .start_block_mask(start_block_mask),
      .start_tag(start_tag),
      .coef_valid(coef_valid),
      .coef_ready(coef_ready),
      .coef_data(coef_data),
      .fifo_level(fifo_level),
      .generation_busy(generation_busy),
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
      .commit_valid(commit_valid),
      .commit_ready(commit_ready),
      .commit_slot(commit_slot),
      .commit_serial(commit_serial),
      .commit_address(commit_address),
      .commit_first_in_slice(commit_first_in_slice),
      .commit_slice_qp(commit_slice_qp),
      .commit_modes(commit_modes),
      .commit_frame(commit_frame),
      .commit_done(commit_done),
      .commit_done_serial(commit_done_serial),
      .commit_read_valid(commit_read_valid),
      .commit_read_ready(commit_read_ready),
      .commit_read_row(commit_read_row),
      .commit_read_data_valid(commit_read_data_valid),
      .commit_read_data(commit_read_data),
      .slice_valid(slice_valid),
      .slice_ready(slice_ready),
      .slice_serial(slice_serial),
      .slice_first(slice_first),
      .slice_qp(slice_qp),
      .slice_address(slice_address),
      .commit_restart_valid(commit_restart_valid),
      .commit_restart_serial(commit_restart_serial),
      .commit_draining(commit_draining),
      .generation_free(generation_free),
      .generation_free_serial(generation_free_serial),
      .generation_ready(generation_ready),
      .generation_serial(generation_serial),
      .slots_in_use(slots_in_use),
      .stop_rise(stop_rise),
      .macroblock_completed(macroblock_completed),
      .macroblock_dropped(macroblock_dropped),
      .record_discarded(record_discarded),
      .format_mismatch(format_mismatch),
      .record_held(record_held),
      .busy(dispatcher_busy)
  );

  genvar index;
  generate
    for (index = 0; index < LANES; index = index + 1) begin : lanes
      wire lane_chroma_422;

      format_copy lane_format (
          .clock(clock),
          .in(chroma_422),
          .out(lane_chroma_422)
      );

      lane unit (
          .clock(clock),
          .reset_n(!branch_reset[index]),
          .chroma_422(lane_chroma_422),
          .start_valid(start_valid[index]),
          .start_ready(start_ready[index]),
          .start_candidate(start_candidate[5*index +: 5]),
          .start_generation(start_generation[index]),
          .start_block_mask(start_block_mask[18*index +: 18]),
          .start_tag(start_tag[10*index +: 10]),
          .coef_valid(coef_valid[index]),
          .coef_ready(coef_ready[index]),
          .coef_data(coef_data[16*index +: 16]),
          .broadcast_valid(broadcast_valid[index]),
          .broadcast_generation(broadcast_generation[index]),
          .broadcast_beat(broadcast_beat[6*index +: 6]),
          .broadcast_data(broadcast_data[48*index +: 48]),
          .table_write(table_write[index]),
          .table_address(table_address[6*index +: 6]),
          .table_data(table_data[36*index +: 36]),
          .cost_valid(cost_valid[index]),
          .cost_ready(cost_ready[index]),
          .cost_block(cost_block[5*index +: 5]),
          .cost_value(cost_value[16*index +: 16]),
          .cost_saturated(cost_saturated[index]),
          .cost_tag(cost_tag[10*index +: 10]),
          .cost_last(cost_last[index]),
          .busy(lane_busy[index]),
          .fifo_level(fifo_level[5*index +: 5]),
          .generation_busy(generation_busy[2*index +: 2])
      );

    end
  endgenerate

  // lane fifo levels for the registers
  // A register per group of four lanes keeps the long route to the
  // register block off the lane fifo pointers.
  generate
    for (index = 0; index < LANES; index = index + 4) begin : level_groups
      reg [23:0] levels;

      always @(posedge clock)
        levels <= {1'b0, fifo_level[5*(index+3) +: 5], 1'b0, fifo_level[5*(index+2) +: 5],
                   1'b0, fifo_level[5*(index+1) +: 5], 1'b0, fifo_level[5*index +: 5]};

      assign lane_levels[6*index +: 24] = levels;
    end
  endgenerate

  commit_unit #(
      .WIDTH_MBS(WIDTH_MBS),
      .LANES(LANES)
  ) commit (
      .clock(clock),
      .reset_n(!branch_reset[LANES+1]),
      .frame_width(frame_width),
      .chroma_422(commit_chroma_422),
      .commit_valid(commit_valid),
      .commit_ready(commit_ready),
      .commit_slot(commit_slot),
      .commit_serial(commit_serial),
      .commit_address(commit_address),
      .commit_first_in_slice(commit_first_in_slice),
      .commit_slice_qp(commit_slice_qp),
      .commit_modes(commit_modes),
      .commit_frame(commit_frame),
      .commit_done(commit_done),
      .commit_done_serial(commit_done_serial),
      .commit_read_valid(commit_read_valid),
      .commit_read_ready(commit_read_ready),
      .commit_read_row(commit_read_row),
      .commit_read_data_valid(commit_read_data_valid),
      .commit_read_data(commit_read_data),
      .slice_valid(slice_valid),
      .slice_ready(slice_ready),
      .slice_serial(slice_serial),
      .slice_first(slice_first),
      .slice_qp(slice_qp),
      .slice_address(slice_address),
      .commit_restart_valid(commit_restart_valid),
      .commit_restart_serial(commit_restart_serial),
      .commit_draining(commit_draining),
      .generation_free(generation_free),
      .generation_free_serial(generation_free_serial),
      .generation_ready(generation_ready),
      .generation_serial(generation_serial),
      .broadcast_valid(broadcast_valid),
      .broadcast_generation(broadcast_generation),
      .broadcast_beat(broadcast_beat),
      .broadcast_data(broadcast_data),
      .table_write(table_write[LANES]),
      .table_address(table_address[6*LANES +: 6]),
      .table_data(table_data[36*LANES +: 36]),
      .init_write(init_write),
      .init_address(init_address),
      .init_data(init_data),
      .digest_valid(digest_valid),
      .digest_data(digest_data),
      .digest_last(digest_last),
      .busy(commit_busy)
  );

  // busy for the register block
  // It is registered per lane group and again as a whole, because it gates the
  // register block's write checks across the device. Busy rises only after
  // run is set, which the register block holds itself, so a late rise is never
  // missed, and a late fall only refuses a write two clocks longer.
  reg [LANES/4-1:0] group_busy;
  reg               units_busy;

  integer group;

  always @(posedge clock or posedge branch_reset[LANES+2]) begin
    if (branch_reset[LANES+2]) begin
      group_busy <= {LANES/4{1'b0}};
      units_busy <= 1'b0;
    end else begin
      for (group = 0; group < LANES / 4; group = group + 1)
        group_busy[group] <= |lane_busy[4*group +: 4];
      units_busy <= dispatcher_busy || commit_busy || |group_busy;
    end
  end

  assign busy = units_busy;

endmodule
