`timescale 1ps / 1ps

module dispatcher #(
    parameter LANES = 16
) (
    input                     clock,
    input                     reset_n,
    input                     run,
    input                     chroma_422,

    // left receiver
    input                     left_control_valid,
    output                    left_control_ready,
    input      [47:0]         left_control_header,
    input      [1:0]          left_control_epoch,
    input                     left_data_valid,
    output                    left_data_ready,
    input      [143:0]        left_data_word,
    input                     left_flush,

    // right receiver
    input                     right_control_valid,
    output                    right_control_ready,
    input      [47:0]         right_control_header,
    input      [1:0]          right_control_epoch,
    input                     right_data_valid,
    output                    right_data_ready,
    input      [143:0]        right_data_word,
    input                     right_flush,

    // slot window and stop
    output     [7:0]          window_serial_gray,
    output                    window_open,
    output                    stop,

    // link restart
    input      [1:0]          link_epoch,
    input                     restart_notice,
    output                    restart_request,

    // lanes
    output     [LANES-1:0]    start_valid,
    input      [LANES-1:0]    start_ready,
    output     [5*LANES-1:0]  start_candidate,
    output     [LANES-1:0]    start_generation,
    output     [18*LANES-1:0] start_block_mask,
    output     [10*LANES-1:0] start_tag,
    output     [LANES-1:0]    coef_valid,
    input      [LANES-1:0]    coef_ready,
    output     [16*LANES-1:0] coef_data,
    input      [5*LANES-1:0]  fifo_level,
    input      [2*LANES-1:0]  generation_busy,

    // result packer
    output                    dispatch_valid,
    output     [3:0]          dispatch_lane,
    output     [1:0]          dispatch_slot,
    output     [4:0]          dispatch_candidate,
    output reg                open_valid,
    output reg [1:0]          open_slot,
    output reg [7:0]          open_serial,
    output reg [11:0]         open_address,
    output reg                drop_valid,
    output reg [1:0]          drop_slot,
    input                     release_valid,
    input      [1:0]          release_slot,

    // commit unit
    output                    commit_valid,
    input                     commit_ready,
    output     [1:0]          commit_slot,
    output     [7:0]          commit_serial,
    output     [11:0]         commit_address,
    output                    commit_first_in_slice,
    output     [5:0]          commit_slice_qp,
    output     [95:0]         commit_modes,
    output     [15:0]         commit_frame,
    input                     commit_done,
    input      [7:0]          commit_done_serial,
    input                     commit_read_valid,
    output                    commit_read_ready,
    input      [10:0]         commit_read_row,
    output                    commit_read_data_valid,
    output     [255:0]        commit_read_data,
    output                    slice_valid,
    input                     slice_ready,
    output     [7:0]          slice_serial,
    output                    slice_first,
    output     [5:0]          slice_qp,
    output     [11:0]         slice_address,
    output reg                commit_restart_valid,
    output reg [7:0]          commit_restart_serial,
    input                     commit_draining,
    output reg                generation_free,
    output reg [7:0]          generation_free_serial,
    input                     generation_ready,
    input      [7:0]          generation_serial,

    // status for the register block
    output     [2:0]          slots_in_use,
    output                    stop_rise,
    output reg                macroblock_completed,
    output reg                macroblock_dropped,
    output reg                record_discarded,
    output reg                format_mismatch,
    output reg                record_held,
    output                    busy
);

  localparam [25:0] ALL_CANDIDATES = 26'h3ffffff;

  // phase of the 16-clock rotation
  reg [3:0] phase;

  always @(posedge clock) begin
    if (!reset_n)
      phase <= 4'd0;
    else
      phase <= phase + 4'd1;
  end

  // sides
  wire         side_head_valid [0:1];
  wire         side_head_marker [0:1];
  wire [47:0]  side_head_header [0:1];
  wire [1:0]   side_head_epoch [0:1];
  wire [15:0]  side_head_frame [0:1];
  wire [1:0]   side_head_invalid;
  wire [1:0]   side_accept, side_discard;
  wire         side_row_valid [0:1];
  wire [10:0]  side_row_address [0:1];
  wire [255:0] side_row_data [0:1];
  wire [1:0]   side_row_taken;
  wire         side_done_valid [0:1];
  wire         side_done_modes [0:1];
  wire [7:0]   side_done_serial [0:1];
  wire [4:0]   side_done_candidate [0:1];
  wire [17:0]  side_done_mask [0:1];
  wire [95:0]  side_done_payload [0:1];
  wire [1:0]   side_done_taken;
  wire         side_writing [0:1];
  wire [1:0]   side_writing_slot [0:1];
  wire [1:0]   side_writing_candidate;
  wire [12:0]  side_writing_record [0:1];
  wire [1:0]   side_head_waiting;
  wire [1:0]   side_holding;

  dispatch_side left (
      .clock(clock),
      .reset_n(reset_n),
      .control_valid(left_control_valid),
      .control_ready(left_control_ready),
      .control_header(left_control_header),
      .control_epoch(left_control_epoch),
      .data_valid(left_data_valid),
      .data_ready(left_data_ready),
      .data_word(left_data_word),
      .flush(left_flush),
      .head_valid(side_head_valid[0]),
      .head_marker(side_head_marker[0]),
      .head_header(side_head_header[0]),
      .head_epoch(side_head_epoch[0]),
      .head_frame(side_head_frame[0]),
      .head_invalid(side_head_invalid[0]),
      .head_accept(side_accept[0]),
      .head_discard(side_discard[0]),
      .row_valid(side_row_valid[0]),
      .row_address(side_row_address[0]),
      .row_data(side_row_data[0]),
      .row_taken(side_row_taken[0]),
      .done_valid(side_done_valid[0]),
      .done_modes(side_done_modes[0]),
      .done_serial(side_done_serial[0]),
      .done_candidate(side_done_candidate[0]),
      .done_mask(side_done_mask[0]),
      .done_payload(side_done_payload[0]),
      .done_taken(side_done_taken[0]),
      .writing(side_writing[0]),
      .writing_slot(side_writing_slot[0]),
      .writing_candidate(side_writing_candidate[0]),
      .writing_record(side_writing_record[0]),
      .head_waiting(side_head_waiting[0]),
      .holding(side_holding[0])
  );

  dispatch_side right (
      .clock(clock),
      .reset_n(reset_n),
      .control_valid(right_control_valid),
      .control_ready(right_control_ready),
      .control_header(right_control_header),
      .control_epoch(right_control_epoch),
      .data_valid(right_data_valid),
      .data_ready(right_data_ready),
      .data_word(right_data_word),
      .flush(right_flush),
      .head_valid(side_head_valid[1]),
      .head_marker(side_head_marker[1]),
      .head_header(side_head_header[1]),
      .head_epoch(side_head_epoch[1]),
      .head_frame(side_head_frame[1]),
      .head_invalid(side_head_invalid[1]),
      .head_accept(side_accept[1]),
      .head_discard(side_discard[1]),
      .row_valid(side_row_valid[1]),
      .row_address(side_row_address[1]),
      .row_data(side_row_data[1]),
      .row_taken(side_row_taken[1]),
      .done_valid(side_done_valid[1]),
      .done_modes(side_done_modes[1]),
      .done_serial(side_done_serial[1]),
      .done_candidate(side_done_candidate[1]),
      .done_mask(side_done_mask[1]),
      .done_payload(side_done_payload[1]),
      .done_taken(side_done_taken[1]),
      .writing(side_writing[1]),
      .writing_slot(side_writing_slot[1]),
      .writing_candidate(side_writing_candidate[1]),
      .writing_record(side_writing_record[1]),
      .head_waiting(side_head_waiting[1]),
      .holding(side_holding[1])
  );

  // port a time slots
  // Clocks 0 and 8 of the rotation belong to the commit engines. A row write
  // takes any other clock, and a commit clock that no read uses.
  reg  commit_clock;
  wire commit_read = commit_read_valid && commit_read_ready;
  reg  write_turn;

  // phase is 0 in the first clock after reset
  always @(posedge clock) begin
    if (!reset_n)
      commit_clock <= 1'b1;
    else
      commit_clock <= phase[2:0] == 3'd7;
  end

  assign commit_read_ready = reset_n && commit_clock;

  wire write_left = side_row_valid[0] && (!side_row_valid[1] || !write_turn);
  wire write_any = (side_row_valid[0] || side_row_valid[1]) && !commit_read;

  assign side_row_taken = {write_any && !write_left, write_any && write_left};

  always @(posedge clock) begin
    if (!reset_n)
      write_turn <= 1'b0;
    else if (write_any)
      write_turn <= write_left;
  end

  // macroblock buffer
  wire [10:0]  lane_row;
  wire [255:0] lane_data;

  dispatch_buffer buffer (
      .clock(clock),
      .phase(phase),
      .write_enable(write_any),
      .write_row(write_left ? side_row_address[0] : side_row_address[1]),
      .write_data(write_left ? side_row_data[0] : side_row_data[1]),
      .commit_read(commit_read),
      .commit_read_row(commit_read_row),
      .commit_read_data_valid(commit_read_data_valid),
      .commit_read_data(commit_read_data),
      .lane_row(lane_row),
      .lane_data(lane_data)
  );

  // slot state
  reg [3:0]  live;
  reg [7:0]  slot_serial [0:3];
  reg [11:0] slot_address [0:3];
  reg [3:0]  slot_first;
  reg [5:0]  slot_qp [0:3];
  (* ram_style = "distributed" *)
  reg [15:0] slot_frame [0:3];
  reg [103:0] arrival;
  reg [103:0] taken;
  reg [25:0] named [0:3];
  (* ram_style = "distributed" *)
  reg [95:0] modes [0:3];
  reg [3:0]  modes_accepted;
  reg [3:0]  modes_valid;
  reg [3:0]  announced;
  reg [3:0]  commit_sent;
  reg [3:0]  committed;
  reg [3:0]  released;
  reg [3:0]  dropping;
  reg [3:0]  generation_passed;

  wire [3:0] complete;
  wire [3:0] all_taken;
  wire [3:0] names_present;

  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : slot_flags
      assign complete[slot] = live[slot] && modes_valid[slot] && arrival[26*slot +: 26] == ALL_CANDIDATES;
      assign all_taken[slot] = taken[26*slot +: 26] == ALL_CANDIDATES;
      assign names_present[slot] = (named[slot] & ~arrival[26*slot +: 26]) == 26'd0;
    end
  endgenerate

  // link order: head decisions, markers, window, stop and restart
  wire       claim_valid;
  wire [1:0] accept_slot;
  wire [7:0] claim_serial;
  wire [15:0] claim_frame;
  wire       accept_valid;
  wire       accept_side;
  wire       drop_request;
  wire [3:0] drop_slots;
  wire [7:0] drop_serial;
  wire       anchor_valid;
  wire [7:0] anchor_serial;
  wire [1:0] base_slot;
  wire       discard_event;
  wire       mismatch_event;
  wire       free_valid;
  wire [1:0] free_slot;

  wire [31:0]  serial_bus = {slot_serial[3], slot_serial[2], slot_serial[1], slot_serial[0]};
  wire [47:0]  address_bus = {slot_address[3], slot_address[2], slot_address[1], slot_address[0]};
  wire [23:0]  qp_bus = {slot_qp[3], slot_qp[2], slot_qp[1], slot_qp[0]};
  wire [3:0]   writing_slots = ({4{side_writing[0]}} & (4'd1 << side_writing_slot[0])) |
                               ({4{side_writing[1]}} & (4'd1 << side_writing_slot[1]));

  dispatch_order order (
      .clock(clock),
      .reset_n(reset_n),
      .run(run),
      .chroma_422(chroma_422),
      .link_epoch(link_epoch),
      .restart_notice(restart_notice),
      .restart_request(restart_request),
      .left_head_valid(side_head_valid[0]),
      .left_head_marker(side_head_marker[0]),
      .left_head_header(side_head_header[0]),
      .left_head_epoch(side_head_epoch[0]),
      .left_head_frame(side_head_frame[0]),
      .left_head_invalid(side_head_invalid[0]),
      .right_head_valid(side_head_valid[1]),
      .right_head_marker(side_head_marker[1]),
      .right_head_header(side_head_header[1]),
      .right_head_epoch(side_head_epoch[1]),
      .right_head_frame(side_head_frame[1]),
      .right_head_invalid(side_head_invalid[1]),
      .head_accept(side_accept),
      .head_discard(side_discard),
      .accept_valid(accept_valid),
      .accept_side(accept_side),
      .accept_slot(accept_slot),
      .claim_valid(claim_valid),
      .claim_serial(claim_serial),
      .claim_frame(claim_frame),
      .discard_event(discard_event),
      .format_mismatch(mismatch_event),
      .live(live),
      .dropping(dropping),
      .complete(complete),
      .announced(announced),
      .modes_accepted(modes_accepted),
      .arrival_bus(arrival),
      .writing_candidate(side_writing_candidate),
      .writing_record({side_writing_record[1], side_writing_record[0]}),
      .head_waiting(side_head_waiting),
      .serial_bus(serial_bus),
      .address_bus(address_bus),
      .first_bits(slot_first),
      .qp_bus(qp_bus),
      .free_valid(free_valid),
      .free_slot(free_slot),
      .drop_request(drop_request),
      .drop_slots(drop_slots),
      .drop_serial(drop_serial),
      .anchor_valid(anchor_valid),
      .anchor_serial(anchor_serial),
      .base_slot(base_slot),
      .window_serial_gray(window_serial_gray),
      .window_open(window_open),
      .stop(stop),
      .stop_rise(stop_rise),
      .slots_in_use(slots_in_use)
  );

  // record ends, one per clock
  // A chosen-modes record waits in its side while the one before it is decoded.
  reg         naming;
  wire [1:0]  done_ready = {side_done_valid[1] && !(side_done_modes[1] && naming),
                            side_done_valid[0] && !(side_done_modes[0] && naming)};
  wire done_left = done_ready[0];
  wire done_any = |done_ready;
  wire done_pick = !done_left;
  assign side_done_taken = {done_any && !done_left, done_left};

  wire        done_modes = side_done_modes[done_pick];
  wire [1:0]  done_slot = side_done_serial[done_pick][1:0];
  wire [4:0]  done_candidate = side_done_candidate[done_pick];
  wire [17:0] done_mask = side_done_mask[done_pick];
  wire [95:0] done_payload = side_done_payload[done_pick];

  // candidates named by a chosen-modes record, four luma blocks a clock
  // Block k of v1 to v4 names candidate mode (4x4) or 9 + mode (8x8), and the
  // 8x8 blocks are the first four of the 4x4 ones. The commit of the slot
  // waits while the record is decoded.
  function [8:0] modes_named;
    input [15:0] group;
    integer block;
    begin
      modes_named = 9'd0;
      for (block = 0; block < 4; block = block + 1)
        if (group[4*block +: 4] < 4'd9)
          modes_named[group[4*block +: 4]] = 1'b1;
    end
  endfunction

  reg  [1:0]  naming_step;
  reg  [1:0]  naming_slot;
  reg  [63:0] naming_modes;
  reg  [7:0]  naming_type;
  reg  [8:0]  naming_any;
  reg  [8:0]  naming_first;

  wire [15:0] naming_group = naming_step == 2'd0 ? naming_modes[63:48] :
                             naming_step == 2'd1 ? naming_modes[47:32] :
                             naming_step == 2'd2 ? naming_modes[31:16] : naming_modes[15:0];
  wire [8:0]  naming_all = (naming_step == 2'd0 ? 9'd0 : naming_any) | modes_named(naming_group);
  wire        naming_done = naming && naming_step == 2'd3;
  wire [25:0] naming_result = {4'd1 << naming_type[3:2],
                               naming_type[1:0] == 2'd2 ? 4'd1 << naming_type[7:4] : 4'd0,
                               naming_type[1:0] == 2'd1 ? naming_first : 9'd0,
                               naming_type[1:0] == 2'd0 ? naming_all : 9'd0};

  always @(posedge clock) begin
    if (!reset_n) begin
      naming <= 1'b0;
      naming_step <= 2'd0;
    end else if (done_any && done_modes) begin
      naming <= 1'b1;
      naming_step <= 2'd0;
    end else if (naming) begin
      naming <= !naming_done;
      naming_step <= naming_step + 2'd1;
    end
  end

  always @(posedge clock) begin
    if (done_any && done_modes) begin
      naming_slot <= done_slot;
      naming_modes <= done_payload[79:16];
      naming_type <= done_payload[87:80];
    end
    naming_any <= naming_all;
    if (naming_step == 2'd0)
      naming_first <= naming_all;
  end

  // the oldest flagged slot, counting from the window base
  function [2:0] oldest;
    input [3:0] flags;
    input [1:0] start;
    integer age;
    begin
      oldest = 3'b000;
      for (age = 3; age >= 0; age = age - 1)
        if (flags[start + age[1:0]])
          oldest = {1'b1, start + age[1:0]};
    end
  endfunction

  function [4:0] lowest;
    input [25:0] flags;
    integer index;
    begin
      lowest = 5'd0;
      for (index = 25; index >= 0; index = index - 1)
        if (flags[index])
          lowest = index[4:0];
    end
  endfunction

  // next candidate to start
  reg         generation_known;
  reg  [7:0]  generation_latest;
  reg         generation_previous;
  reg  [7:0]  generation_previous_serial;

  reg         offer_valid;
  reg  [1:0]  offer_slot;
  reg  [7:0]  offer_serial;
  reg  [4:0]  offer_candidate;
  wire        offer_taken;

  wire [3:0]  slot_reading, slot_starting;
  wire [1:0]  generation_loading;

  // A pick takes two clocks: the oldest eligible slot and its ready candidates
  // are registered first, then the lowest candidate goes to the offer. The
  // next pick starts after the taken bit is set, so no candidate goes twice.
  // An offer is loaded only while none waits, which keeps the lane handshakes
  // out of the pick and costs nothing at 26 starts per macroblock.
  wire [25:0] ready_candidates [0:3];
  reg  [3:0]  generation_ok;
  wire [3:0]  eligible;

  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : slot_ready
      assign ready_candidates[slot] = arrival[26*slot +: 26] & ~taken[26*slot +: 26];
      assign eligible[slot] = live[slot] && !dropping[slot] && announced[slot] && generation_ok[slot] &&
                              |ready_candidates[slot];

      always @(posedge clock)
        generation_ok[slot] <= generation_known && !(generation_latest - slot_serial[slot] > 8'd127);
    end
  endgenerate

  wire [2:0]  oldest_eligible = oldest(eligible, base_slot);
  reg         pick_phase;
  reg         pick_valid;
  reg  [1:0]  pick_slot;
  reg  [25:0] pick_ready;
  wire [4:0]  pick_candidate = lowest(pick_ready);
  wire        offer_load = pick_phase && pick_valid && live[pick_slot] && !dropping[pick_slot] &&
                           !offer_valid;

  always @(posedge clock) begin
    if (!reset_n) begin
      pick_phase <= 1'b0;
      pick_valid <= 1'b0;
    end else begin
      pick_phase <= !pick_phase;
      if (!pick_phase)
        pick_valid <= oldest_eligible[2];
    end
  end

  always @(posedge clock)
    if (!pick_phase) begin
      pick_slot <= oldest_eligible[1:0];
      pick_ready <= ready_candidates[oldest_eligible[1:0]];
    end

  always @(posedge clock) begin
    if (!reset_n)
      offer_valid <= 1'b0;
    else if (offer_load)
      offer_valid <= 1'b1;
    else if (offer_taken || (offer_valid && dropping[offer_slot]))
      offer_valid <= 1'b0;
  end

  always @(posedge clock)
    if (offer_load) begin
      offer_slot <= pick_slot;
      offer_serial <= slot_serial[pick_slot];
      offer_candidate <= pick_candidate;
    end

  // block masks, one per candidate of each slot
  // The mask of a candidate is read as it is loaded into the offer and holds
  // while the offer waits. Its arrival bit, set with the write, comes first.
  wire [17:0] offer_mask;

  ram_simple_dual_port #(
      .WIDTH(18),
      .ADDRESS_WIDTH(7)
  ) mask_memory (
      .clock(clock),
      .write_enable(done_any && !done_modes),
      .write_address({done_slot, done_candidate}),
      .write_data(done_mask),
      .read_enable(offer_load),
      .read_address({pick_slot, pick_candidate}),
      .read_data(offer_mask)
  );

  // chroma_422 changes only while no slot is live, so it can stand for the
  // format of every candidate offered
  wire        offer_short = offer_candidate >= 5'd22 && !chroma_422;
  wire [7:0]  offer_base = {offer_slot, 6'd0} +
                           ((offer_candidate < 5'd22 || chroma_422) ? {2'd0, offer_candidate, 1'b0} :
                            8'd44 + {3'd0, offer_candidate - 5'd22});

  wire reader_busy;

  dispatch_reader #(
      .LANES(LANES)
  ) reader (
      .clock(clock),
      .reset_n(reset_n),
      .phase(phase),
      .offer_valid(offer_valid && !dropping[offer_slot]),
      .offer_taken(offer_taken),
      .offer_slot(offer_slot),
      .offer_serial(offer_serial),
      .offer_candidate(offer_candidate),
      .offer_mask(offer_mask),
      .offer_base(offer_base),
      .offer_short(offer_short),
      .dispatch_valid(dispatch_valid),
      .dispatch_lane(dispatch_lane),
      .dispatch_slot(dispatch_slot),
      .dispatch_candidate(dispatch_candidate),
      .start_valid(start_valid),
      .start_ready(start_ready),
      .start_candidate(start_candidate),
      .start_generation(start_generation),
      .start_block_mask(start_block_mask),
      .start_tag(start_tag),
      .coef_valid(coef_valid),
      .coef_data(coef_data),
      .fifo_level(fifo_level),
      .generation_busy(generation_busy),
      .lane_row(lane_row),
      .lane_data(lane_data),
      .slot_reading(slot_reading),
      .slot_starting(slot_starting),
      .generation_loading(generation_loading),
      .busy(reader_busy)
  );

  // generations announced by the commit unit
  // A new announcement is a rise of generation_ready or a new serial. The
  // record is cleared when the window is anchored again after a restart,
  // because the serials of the new epoch need not follow the old ones.
  wire generation_new = generation_ready &&
                        (!generation_previous || generation_serial != generation_previous_serial);

  always @(posedge clock) begin
    if (!reset_n) begin
      generation_known <= 1'b0;
      generation_previous <= 1'b0;
    end else begin
      generation_previous <= generation_ready;
      if (anchor_valid)
        generation_known <= 1'b0;
      else if (generation_new)
        generation_known <= 1'b1;
    end
  end

  always @(posedge clock) begin
    generation_previous_serial <= generation_serial;
    if (generation_new)
      generation_latest <= generation_serial;
  end

  // broadcast interlock
  // free_pointer is the oldest serial whose candidates have not all started
  // and finished loading. generation_free reports the serial before it.
  reg  [7:0] free_pointer;
  wire [1:0] free_pointer_slot = free_pointer[1:0];
  wire       free_pointer_here = live[free_pointer_slot] &&
                                 slot_serial[free_pointer_slot] == free_pointer;
  wire       free_pointer_done = free_pointer_here &&
                                 (all_taken[free_pointer_slot] || dropping[free_pointer_slot]) &&
                                 !slot_starting[free_pointer_slot] &&
                                 !(offer_valid && offer_slot == free_pointer_slot) &&
                                 !generation_loading[free_pointer[0]];

  // Serials are announced in order, so a serial without a slot stops every
  // later broadcast too, and the pointer waiting there releases every copy
  // in use. At an anchor generation_free falls, because the commit unit
  // compares serials modulo 256 and a stale serial could release a new copy.
  always @(posedge clock) begin
    if (!reset_n) begin
      free_pointer <= 8'd0;
      generation_free <= 1'b0;
    end else if (anchor_valid) begin
      free_pointer <= anchor_serial;
      generation_free <= 1'b0;
    end else if (free_pointer_done) begin
      free_pointer <= free_pointer + 8'd1;
      generation_free <= 1'b1;
    end
  end

  always @(posedge clock)
    if (free_pointer_done)
      generation_free_serial <= free_pointer;

  // announcement to the packer and the commit unit, in serial order
  // Requests to the commit unit leave from registers. A request is held back
  // in the clock after its handshake and whenever its slot is being dropped.
  reg  [7:0] announce_pointer;
  wire [1:0] announce_slot = announce_pointer[1:0];
  reg        slice_request;
  reg  [1:0] slice_slot;
  reg  [7:0] slice_number;
  reg        slice_first_bit;
  reg  [5:0] slice_qp_value;
  reg  [11:0] slice_address_value;

  wire announce_ready = live[announce_slot] && !dropping[announce_slot] && !announced[announce_slot] &&
                        slot_serial[announce_slot] == announce_pointer;

  assign slice_valid = slice_request && !dropping[slice_slot];
  assign slice_serial = slice_number;
  assign slice_first = slice_first_bit;
  assign slice_qp = slice_qp_value;
  assign slice_address = slice_address_value;

  wire announce = slice_valid && slice_ready;

  always @(posedge clock) begin
    if (!reset_n)
      slice_request <= 1'b0;
    else
      slice_request <= announce_ready && !announce && !anchor_valid;
  end

  always @(posedge clock) begin
    slice_slot <= announce_slot;
    slice_number <= announce_pointer;
    slice_first_bit <= slot_first[announce_slot];
    slice_qp_value <= slot_qp[announce_slot];
    slice_address_value <= slot_address[announce_slot];
  end

  // commit requests, in serial order
  reg  [7:0] commit_pointer;
  wire [1:0] commit_pointer_slot = commit_pointer[1:0];
  reg        commit_request;
  reg  [1:0] commit_request_slot;
  reg  [7:0] commit_request_serial;
  reg  [11:0] commit_request_address;
  reg        commit_request_first;
  reg  [5:0] commit_request_qp;
  reg  [95:0] commit_request_modes;
  reg  [15:0] commit_request_frame;

  // commit n waits for the commit of n-1 to be done
  reg        commit_outstanding;
  reg  [7:0] commit_outstanding_serial;

  wire commit_rule = !commit_outstanding &&
                     live[commit_pointer_slot] && !dropping[commit_pointer_slot] &&
                     slot_serial[commit_pointer_slot] == commit_pointer &&
                     announced[commit_pointer_slot] && !commit_sent[commit_pointer_slot] &&
                     modes_valid[commit_pointer_slot] && names_present[commit_pointer_slot] &&
                     !(naming && naming_slot == commit_pointer_slot);

  assign commit_valid = commit_request && !dropping[commit_request_slot];
  assign commit_slot = commit_request_slot;
  assign commit_serial = commit_request_serial;
  assign commit_address = commit_request_address;
  assign commit_first_in_slice = commit_request_first;
  assign commit_slice_qp = commit_request_qp;
  assign commit_modes = commit_request_modes;
  assign commit_frame = commit_request_frame;

  always @(posedge clock) begin
    if (!reset_n)
      commit_request <= 1'b0;
    else
      commit_request <= commit_rule && !(commit_valid && commit_ready) && !anchor_valid;
  end

  always @(posedge clock) begin
    commit_request_slot <= commit_pointer_slot;
    commit_request_serial <= commit_pointer;
    commit_request_address <= slot_address[commit_pointer_slot];
    commit_request_first <= slot_first[commit_pointer_slot];
    commit_request_qp <= slot_qp[commit_pointer_slot];
    commit_request_modes <= modes[commit_pointer_slot];
    commit_request_frame <= slot_frame[commit_pointer_slot];
  end

  wire commit_accept = commit_valid && commit_ready;

  // A dropped macroblock may never report its commit, so a drop of its slot
  // also ends the wait.
  wire [1:0] outstanding_slot = commit_outstanding_serial[1:0];

  always @(posedge clock) begin
    if (commit_accept)
      commit_outstanding_serial <= commit_request_serial;

    if (!reset_n)
      commit_outstanding <= 1'b0;
    else if (commit_accept)
      commit_outstanding <= 1'b1;
    else if ((commit_done && commit_done_serial == commit_outstanding_serial) ||
                 dropping[outstanding_slot] || !live[outstanding_slot]) begin
      commit_outstanding <= 1'b0;
    end
  end

  // drops reported to the packer one at a time
  // A slot announced in the clock of the drop request is reported too: its
  // opening reaches the packer in the next clock, before the first report.
  // A slot that an earlier restart dropped was reported then, so a later
  // request leaves it out, and a report sent in the clock of a request is
  // cleared all the same.
  reg [3:0] drop_report;
  wire [3:0] announcing = {3'd0, announce} << slice_slot;
  wire [3:0] reported = {3'd0, drop_valid} << drop_slot;
  wire [3:0] newly_dropped = drop_slots & live & ~dropping;

  // slot release
  // A kept macroblock is freed when its commit is done and the packer has
  // sent its result. A dropped one is freed once its drop has been reported
  // to the packer, no lane and no commit still reads it, no start of it
  // waits and no side still writes it, because a started candidate or
  // commit runs to its end. An announced slot also
  // waits until free_pointer has passed its serial, because its generation
  // may have been broadcast and only that pointer releases the copy.
  wire [3:0] freeable;

  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : slot_release
      assign freeable[slot] = live[slot] && (!announced[slot] || generation_passed[slot]) &&
                              (dropping[slot] ?
                               !drop_report[slot] && !slot_reading[slot] && !writing_slots[slot] &&
                               !(commit_draining && outstanding_slot == slot) &&
                               !(offer_valid && offer_slot == slot) &&
                               !(free_pointer_here && free_pointer_slot == slot) &&
                               !(naming && naming_slot == slot) :
                               committed[slot] && released[slot]);
    end
  endgenerate

  // the oldest freeable slot first, so the window base moves one at a time
  // The choice is registered. The slot freed in a clock is left out of the
  // next choice, and nothing else can make a freeable slot busy again.
  reg  [3:0] freeable_seen;
  wire [2:0] oldest_freeable = oldest(freeable_seen, base_slot);

  assign free_valid = oldest_freeable[2];
  assign free_slot = oldest_freeable[1:0];

  always @(posedge clock) begin
    if (!reset_n)
      freeable_seen <= 4'd0;
    else
      freeable_seen <= freeable & ~({3'd0, free_valid} << free_slot);
  end


  // slot fields, qualified by live
  always @(posedge clock) begin
    if (claim_valid) begin
      slot_serial[accept_slot] <= claim_serial;
      slot_address[accept_slot] <= side_head_header[accept_side][27:16];
      slot_first[accept_slot] <= side_head_header[accept_side][10];
      slot_qp[accept_slot] <= side_head_header[accept_side][9:4];
    end
  end

  // The commit rule reads named only after the decode of the slot's own
  // chosen-modes record has written it, so a claim leaves it alone.
  always @(posedge clock)
    if (naming_done)
      named[naming_slot] <= naming_result;

  // a claim clears the candidate bits of its slot, an arrival or a pick sets one
  wire [25:0] done_bit = 26'd1 << done_candidate;
  wire [25:0] pick_bit = 26'd1 << pick_candidate;

  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : candidate_bits
      always @(posedge clock) begin
        if (claim_valid && accept_slot == slot) begin
          arrival[26*slot +: 26] <= 26'd0;
          taken[26*slot +: 26] <= 26'd0;
        end else begin
          if (done_any && !done_modes && done_slot == slot)
            arrival[26*slot +: 26] <= arrival[26*slot +: 26] | done_bit;
          if (offer_load && pick_slot == slot)
            taken[26*slot +: 26] <= taken[26*slot +: 26] | pick_bit;
        end
      end
    end
  endgenerate

  // slot flags
  always @(posedge clock) begin
    if (!reset_n) begin
      live <= 4'd0;
      modes_accepted <= 4'd0;
      modes_valid <= 4'd0;
      announced <= 4'd0;
      commit_sent <= 4'd0;
      committed <= 4'd0;
      released <= 4'd0;
      dropping <= 4'd0;
      generation_passed <= 4'd0;
      drop_report <= 4'd0;
    end else begin
      // first record of a serial claims its slot
      if (claim_valid) begin
        live[accept_slot] <= 1'b1;
        modes_accepted[accept_slot] <= 1'b0;
        modes_valid[accept_slot] <= 1'b0;
        announced[accept_slot] <= 1'b0;
        commit_sent[accept_slot] <= 1'b0;
        committed[accept_slot] <= 1'b0;
        released[accept_slot] <= 1'b0;
        dropping[accept_slot] <= 1'b0;
        generation_passed[accept_slot] <= 1'b0;
      end

      if (accept_valid && side_head_header[accept_side][47:44] == 4'h2)
        modes_accepted[accept_slot] <= 1'b1;
      if (done_any && done_modes)
        modes_valid[done_slot] <= 1'b1;

      if (announce)
        announced[slice_slot] <= 1'b1;
      if (free_pointer_done && !anchor_valid)
        generation_passed[free_pointer_slot] <= 1'b1;
      if (commit_accept)
        commit_sent[commit_request_slot] <= 1'b1;
      if (commit_done && live[commit_done_serial[1:0]] &&
          slot_serial[commit_done_serial[1:0]] == commit_done_serial)
        committed[commit_done_serial[1:0]] <= 1'b1;
      if (release_valid)
        released[release_slot] <= 1'b1;

      // restart drops
      if (drop_request)
        dropping <= dropping | (drop_slots & live);
      drop_report <= (drop_report & ~reported) |
                     (drop_request ? newly_dropped & (announced | announcing) : 4'd0);

      if (free_valid) begin
        live[free_slot] <= 1'b0;
        dropping[free_slot] <= 1'b0;
      end
    end
  end

  always @(posedge clock) begin
    if (claim_valid)
      slot_frame[accept_slot] <= claim_frame;
    if (done_any && done_modes)
      modes[done_slot] <= done_payload;
  end

  // packer events
  always @(posedge clock) begin
    if (!reset_n) begin
      open_valid <= 1'b0;
      drop_valid <= 1'b0;
    end else begin
      open_valid <= announce;
      drop_valid <= !drop_request && |drop_report && !drop_valid;
    end
  end

  always @(posedge clock) begin
    open_slot <= slice_slot;
    open_serial <= slice_number;
    open_address <= slice_address_value;
    drop_slot <= drop_report[0] ? 2'd0 : drop_report[1] ? 2'd1 : drop_report[2] ? 2'd2 : 2'd3;
  end

  // pointers
  // Restart drops only the newest macroblocks, so the pointers wait on a
  // dropped serial until the window is anchored at the first serial of the
  // new epoch.
  always @(posedge clock) begin
    if (!reset_n) begin
      announce_pointer <= 8'd0;
      commit_pointer <= 8'd0;
    end else if (anchor_valid) begin
      announce_pointer <= anchor_serial;
      commit_pointer <= anchor_serial;
    end else begin
      if (announce)
        announce_pointer <= announce_pointer + 8'd1;
      if (commit_accept)
        commit_pointer <= commit_pointer + 8'd1;
    end
  end

  // commit unit restart: the oldest dropped serial and everything after it
  // With nothing to drop it is the serial after the newest kept one, so the
  // commit unit knows where the serials of the next epoch may jump.
  always @(posedge clock) begin
    if (!reset_n)
      commit_restart_valid <= 1'b0;
    else
      commit_restart_valid <= drop_request;
    commit_restart_serial <= drop_serial;
  end

  // counters
  always @(posedge clock) begin
    if (!reset_n) begin
      macroblock_completed <= 1'b0;
      macroblock_dropped <= 1'b0;
      record_discarded <= 1'b0;
      format_mismatch <= 1'b0;
    end else begin
      macroblock_completed <= free_valid && !dropping[free_slot];
      macroblock_dropped <= free_valid && dropping[free_slot];
      record_discarded <= discard_event;
      format_mismatch <= mismatch_event;
    end
  end

  // a control entry seen at either fifo head or taken by a side and not yet decided
  always @(posedge clock) begin
    if (!reset_n)
      record_held <= 1'b0;
    else
      record_held <= left_control_valid || right_control_valid || side_holding[0] || side_holding[1];
  end

  assign busy = |live || reader_busy || side_writing[0] || side_writing[1] || offer_valid;

`ifdef SLOT_DEBUG
  // slot claims and frees for tb/dispatch/slot_lifetime.py
  always @(posedge clock) begin
    if (reset_n && claim_valid)
      $display("slot claim %0t %0d %0d", $time, accept_slot, claim_serial);
    if (reset_n && free_valid)
      $display("slot free %0t %0d %0d %0d", $time, free_slot, slot_serial[free_slot], dropping[free_slot]);
  end
`endif

`ifdef ASSERTIONS
  // rotation: a bank serves at most one lane in a clock, and it reads the row of that lane
  wire [15:0]  probe_read;
  wire [63:0]  probe_bank;
  wire [175:0] probe_row;

  genvar probe;
  generate
    for (probe = 0; probe < 16; probe = probe + 1) begin : rotation_probe
      assign probe_read[probe] = reader.readers[probe].read;
      assign probe_bank[4*probe +: 4] = reader.readers[probe].bank + probe;
      assign probe_row[11*probe +: 11] = reader.lane_rows[11*probe +: 11];
    end
  endgenerate

  /* verilator lint_off BLKSEQ */
  reg [15:0] check_valid;
  reg [10:0] check_row [0:15];
  reg [15:0] claimed;
  integer    check_lane, check_bank;

  always @(posedge clock) begin
    claimed = 16'd0;
    for (check_bank = 0; check_bank < 16; check_bank = check_bank + 1)
      if (reset_n && check_valid[check_bank] && buffer.bank_row[check_bank] != check_row[check_bank]) begin
        $display("%m: bank %0d reads row %0d, its lane wants %0d", check_bank,
                 buffer.bank_row[check_bank], check_row[check_bank]);
        $stop;
      end
    for (check_lane = 0; check_lane < 16; check_lane = check_lane + 1)
      if (reset_n && probe_read[check_lane]) begin
        if (claimed[probe_bank[4*check_lane +: 4]]) begin
          $display("%m: two lanes read bank %0d in one clock", probe_bank[4*check_lane +: 4]);
          $stop;
        end
        if (probe_bank[4*check_lane +: 4] != phase + 4'd1 + check_lane[3:0]) begin
          $display("%m: lane %0d reads bank %0d out of its turn", check_lane, probe_bank[4*check_lane +: 4]);
          $stop;
        end
        claimed[probe_bank[4*check_lane +: 4]] = 1'b1;
        check_row[probe_bank[4*check_lane +: 4]] <= probe_row[11*check_lane +: 11];
      end
    check_valid <= reset_n ? claimed : 16'd0;
  end
  /* verilator lint_on BLKSEQ */

  always @(posedge clock) begin
    if (reset_n) begin
      if (|(coef_valid & ~coef_ready)) begin
        $display("%m: coefficient sent to a full lane fifo, lanes %b", coef_valid & ~coef_ready);
        $stop;
      end
      if (write_any && commit_read) begin
        $display("%m: row write and commit read in one clock");
        $stop;
      end
    end
  end
`endif

endmodule
