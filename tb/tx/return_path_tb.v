`timescale 1ps / 1ps

module return_path_tb;

  parameter CHROMA422 = 0;

  localparam LANES = 16;
  localparam RECORD_WORDS_420 = 98;
  localparam RECORD_WORDS_422 = 109;
  localparam [47:0] IDLE_WORD = 48'h0a5a5a5a5a5a;
  localparam [47:0] TRAINING_B = 48'hfff000000000;
  localparam MAX_INSTANCES = 250;

  // clocks: core 50 MHz, tx and tx_90 120 MHz, receivers near 120 MHz
  reg core_clock = 1'b0;
  reg tx_clock = 1'b0;
  reg tx_90_clock = 1'b0;
  reg rx_left_clock = 1'b0;
  reg rx_right_clock = 1'b0;

  always #10000 core_clock = !core_clock;

  initial begin
    #4167;
    forever begin
      tx_clock = 1'b1;
      #2083 tx_90_clock = 1'b1;
      #2084 tx_clock = 1'b0;
      #2083 tx_90_clock = 1'b0;
      #2083;
    end
  end

  always #4171 rx_left_clock = !rx_left_clock;
  always #4163 rx_right_clock = !rx_right_clock;

  reg core_reset_n = 1'b0;
  reg tx_reset_n = 1'b0;
  reg tx_power_reset_n = 1'b0;
  reg rx_left_reset_n = 1'b0;
  reg rx_right_reset_n = 1'b0;

  // files and scenario
  integer log_file;
  integer instance_total;
  integer vector_count;
  integer full_scenario;
  integer show_words;
  integer failures;
  reg [16:0] cost_memory [0:64*512-1];
  reg [12:0] header_memory [0:63];
  reg [13:0] layout_memory [0:25];
  reg [1023:0] path;

  // dut ports
  reg  [LANES-1:0]    cost_valid;
  wire [LANES-1:0]    cost_ready;
  reg  [LANES*5-1:0]  cost_block;
  reg  [LANES*16-1:0] cost_value;
  reg  [LANES-1:0]    cost_saturated;
  reg  [LANES*10-1:0] cost_tag;
  reg  [LANES-1:0]    cost_last;

  reg         dispatch_valid;
  reg  [3:0]  dispatch_lane;
  reg  [1:0]  dispatch_slot;
  reg  [4:0]  dispatch_candidate;
  reg         open_valid;
  reg  [1:0]  open_slot;
  reg  [7:0]  open_serial;
  reg  [11:0] open_address;
  reg         drop_valid;
  reg  [1:0]  drop_slot;
  wire        release_valid;
  wire [1:0]  release_slot;
  reg         stop_request;
  reg         restart_request;
  wire        restart_notice;

  wire        trace_valid;
  wire [47:0] trace_data;
  wire        trace_last;

  wire [1:0]  link_epoch;
  wire        restart_confirmed;
  wire [9:0]  result_fifo_level;
  wire        packer_busy;
  wire        result_completed;
  wire        result_discarded;

  wire [3:0]  records_sent_gray, records_resent_gray, naks_received_gray, timer_expiries_gray;
  wire [3:0]  results_discarded_gray, control_records_gray, restarts_gray;
  wire [9:0]  replay_write_gray, replay_free_gray;
  wire [7:0]  replay_records_in_gray, replay_records_out_gray;

  reg  [7:0]  left_ack_sequence, right_ack_sequence;
  reg         left_nak_toggle, right_nak_toggle;
  reg  [7:0]  left_nak_sequence, right_nak_sequence;
  reg         left_duplicate_toggle, right_duplicate_toggle;
  reg  [1:0]  left_state, right_state;
  reg  [22:0] left_partner_bus, right_partner_bus;

  wire [2:0]  return_data;
  wire        return_stop;
  wire [1:0]  epoch;
  wire        restart_active;

  return_path #(
      .LANES(LANES),
      .CLOCKS_PER_MICROSECOND(120)
  ) dut (
      .core_clock(core_clock),
      .core_reset_n(core_reset_n),
      .tx_clock(tx_clock),
      .tx_reset_n(tx_reset_n),
      .tx_power_reset_n(tx_power_reset_n),
      .chroma_422(CHROMA422 != 0),
      .rx_left_clock(rx_left_clock),
      .rx_left_reset_n(rx_left_reset_n),
      .rx_right_clock(rx_right_clock),
      .rx_right_reset_n(rx_right_reset_n),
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
      .drop_restart_valid(1'b0),
      .drop_restart_serial(8'd0),
      .release_valid(release_valid),
      .release_slot(release_slot),
      .stop_request(stop_request),
      .restart_request(restart_request),
      .restart_notice(restart_notice),
      .trace_valid(trace_valid),
      .trace_data(trace_data),
      .trace_last(trace_last),
      .control_interval(8'd2),
      .replay_timeout(16'd24),
      .link_epoch(link_epoch),
      .restart_confirmed(restart_confirmed),
      .result_fifo_level(result_fifo_level),
      .packer_busy(packer_busy),
      .result_completed(result_completed),
      .result_discarded(result_discarded),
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
      .left_ack_sequence(left_ack_sequence),
      .left_nak_toggle(left_nak_toggle),
      .left_nak_sequence(left_nak_sequence),
      .left_duplicate_toggle(left_duplicate_toggle),
      .left_state(left_state),
      .left_state_epoch(epoch),
      .left_partner_ack_sequence(left_partner_bus[22:15]),
      .left_partner_control_toggle(left_partner_bus[14]),
      .left_partner_epoch(left_partner_bus[13:12]),
      .left_partner_nak_toggle(left_partner_bus[11]),
      .left_partner_nak_sequence(left_partner_bus[10:3]),
      .left_partner_restart_toggle(left_partner_bus[2]),
      .left_partner_restart_epoch(left_partner_bus[1:0]),
      .right_ack_sequence(right_ack_sequence),
      .right_nak_toggle(right_nak_toggle),
      .right_nak_sequence(right_nak_sequence),
      .right_duplicate_toggle(right_duplicate_toggle),
      .right_state(right_state),
      .right_state_epoch(epoch),
      .right_partner_ack_sequence(right_partner_bus[22:15]),
      .right_partner_control_toggle(right_partner_bus[14]),
      .right_partner_epoch(right_partner_bus[13:12]),
      .right_partner_nak_toggle(right_partner_bus[11]),
      .right_partner_nak_sequence(right_partner_bus[10:3]),
      .right_partner_restart_toggle(right_partner_bus[2]),
      .right_partner_restart_epoch(right_partner_bus[1:0]),
      .return_data(return_data),
      .return_stop(return_stop),
      .epoch(epoch),
      .restart_active(restart_active)
  );

  task fail;
    input [8*96-1:0] message;
    begin
      failures = failures + 1;
      $fdisplay(log_file, "tb_error %0d %0s", $time / 1000, message);
      $display("ERROR at %0d ns: %0s", $time / 1000, message);
    end
  endtask

  // instance bookkeeping
  localparam STATE_NEW = 0;
  localparam STATE_OPEN = 1;
  localparam STATE_KEPT = 2;
  localparam STATE_DROPPED = 3;
  localparam STATE_DONE = 4;
  localparam STATE_LOST = 5;

  integer    instance_state [0:MAX_INSTANCES-1];
  integer    instance_count [0:MAX_INSTANCES-1];
  reg [25:0] instance_dispatched [0:MAX_INSTANCES-1];
  integer    slot_instance [0:3];
  reg [3:0]  slot_busy;
  reg [MAX_INSTANCES-1:0] instance_traced;
  integer    next_instance;
  integer    drop_instance;
  integer    early_instance;
  time       early_time;
  time       drop_time;
  reg        restart_wait;
  time       restart_wait_start;
  integer    segment;
  integer    pending_drops;
  integer    pending_drop_slot [0:3];

  // lanes
  integer lane_jobs [0:LANES-1];
  integer lane_instance [0:2*LANES-1];
  integer lane_candidate [0:2*LANES-1];
  integer lane_block [0:LANES-1];
  integer lane_wait [0:LANES-1];
  reg     lane_probe;

  integer lane, choice, attempt, index, slot;
  integer vector, offset, blocks, candidate;
  reg [16:0] cost_word;
  reg [1:0]  tag_slot;
  reg [7:0]  tag_serial;
  reg        handshake, next_valid;
  reg [3:0]  freed_now;

  task start_dispatch;
    input integer target;
    input integer target_candidate;
    input integer target_lane;
    begin
      lane_instance[target_lane*2 + lane_jobs[target_lane]] = target;
      lane_candidate[target_lane*2 + lane_jobs[target_lane]] = target_candidate;
      if (lane_jobs[target_lane] == 0) begin
        lane_block[target_lane] = 0;
        lane_wait[target_lane] = 3 + ($random & 7);
      end
      lane_jobs[target_lane] = lane_jobs[target_lane] + 1;
      instance_dispatched[target] = instance_dispatched[target] | (26'd1 << target_candidate);
      instance_count[target] = instance_count[target] + 1;
      dispatch_valid <= 1'b1;
      dispatch_lane <= target_lane;
      dispatch_slot <= target % 4;
      dispatch_candidate <= target_candidate;
    end
  endtask

  task open_instance;
    input integer target;
    begin
      instance_state[target] = STATE_OPEN;
      slot_busy[target % 4] = 1'b1;
      slot_instance[target % 4] = target;
      vector = target % vector_count;
      open_valid <= 1'b1;
      open_slot <= target % 4;
      open_serial <= target;
      open_address <= header_memory[vector][11:0];
      $fdisplay(log_file, "open %0d %0d %0d %0d", $time / 1000, target, vector, segment);
    end
  endtask

  task schedule_drop;
    input integer target;
    begin
      instance_state[target] = STATE_DROPPED;
      pending_drop_slot[pending_drops] = target % 4;
      pending_drops = pending_drops + 1;
      $fdisplay(log_file, "drop %0d %0d", $time / 1000, target);
    end
  endtask

  // lane and dispatcher models share the core clock block, lanes first
  always @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      for (lane = 0; lane < LANES; lane = lane + 1) begin
        lane_jobs[lane] = 0;
        lane_wait[lane] = 0;
      end
      cost_valid <= lane_probe ? {LANES{1'b1}} : {LANES{1'b0}};
      dispatch_valid <= 1'b0;
      open_valid <= 1'b0;
      drop_valid <= 1'b0;
    end else begin
      // lanes
      for (lane = 0; lane < LANES; lane = lane + 1) begin
        handshake = cost_valid[lane] && cost_ready[lane];
        next_valid = cost_valid[lane] && !handshake;
        if (lane_probe) begin
          if (cost_ready[lane])
            fail("packer took a cost in the first clock after its reset");
          next_valid = 1'b0;
        end else if (handshake) begin
          if (cost_last[lane]) begin
            lane_jobs[lane] = lane_jobs[lane] - 1;
            lane_instance[lane*2] = lane_instance[lane*2+1];
            lane_candidate[lane*2] = lane_candidate[lane*2+1];
            lane_block[lane] = 0;
            lane_wait[lane] = 3 + ($random & 7);
          end else begin
            lane_block[lane] = lane_block[lane] + 1;
            lane_wait[lane] = ($random & 3) == 0 ? ($random & 15) : 0;
          end
        end
        if (!next_valid && !lane_probe && lane_jobs[lane] > 0) begin
          if (lane_wait[lane] > 0) begin
            lane_wait[lane] = lane_wait[lane] - 1;
          end else begin
            vector = lane_instance[lane*2] % vector_count;
            candidate = lane_candidate[lane*2];
            offset = layout_memory[candidate][13:5];
            blocks = layout_memory[candidate][4:0];
            cost_word = cost_memory[vector*512 + offset + lane_block[lane]];
            next_valid = 1'b1;
            cost_block[lane*5 +: 5] <= lane_block[lane];
            cost_value[lane*16 +: 16] <= cost_word[15:0];
            cost_saturated[lane] <= cost_word[16];
            tag_slot = lane_instance[lane*2] % 4;
            tag_serial = lane_instance[lane*2];
            cost_tag[lane*10 +: 10] <= {tag_slot, tag_serial};
            cost_last[lane] <= lane_block[lane] == blocks - 1;
          end
        end
        cost_valid[lane] <= next_valid;
      end
      lane_probe = 1'b0;

      // dispatcher
      dispatch_valid <= 1'b0;
      open_valid <= 1'b0;
      drop_valid <= 1'b0;
      freed_now = 4'd0;

      if (release_valid) begin
        if (!slot_busy[release_slot])
          fail("release of a slot that is not in use");
        else if (instance_state[slot_instance[release_slot]] != STATE_OPEN &&
                 instance_state[slot_instance[release_slot]] != STATE_KEPT)
          fail("release of a dropped or finished macroblock");
        else begin
          if (instance_count[slot_instance[release_slot]] != 26)
            fail("release before every candidate was dispatched");
          instance_state[slot_instance[release_slot]] = STATE_DONE;
          slot_busy[release_slot] = 1'b0;
          freed_now[release_slot] = 1'b1;
        end
      end

      // restart: keep the complete prefix, drop the rest
      if (restart_notice) begin
        segment = segment + 1;
        $fdisplay(log_file, "segment %0d %0d", $time / 1000, segment);
        attempt = 1;
        for (index = 0; index < 4; index = index + 1) begin
          slot = (next_instance + index) % 4;
          if (slot_busy[slot] && instance_state[slot_instance[slot]] != STATE_DROPPED) begin
            if (attempt && instance_count[slot_instance[slot]] == 26) begin
              if (instance_state[slot_instance[slot]] == STATE_OPEN)
                $fdisplay(log_file, "keep %0d %0d", $time / 1000, slot_instance[slot]);
              instance_state[slot_instance[slot]] = STATE_KEPT;
            end else begin
              attempt = 0;
              schedule_drop(slot_instance[slot]);
            end
          end
        end
        restart_wait = 1'b1;
        restart_wait_start = $time;
      end

      if (restart_wait && restart_confirmed && $time - restart_wait_start > 3000000)
        restart_wait = 1'b0;

      // drop test and the early macroblock after a core reset
      if (drop_instance >= 0 && instance_state[drop_instance] == STATE_OPEN &&
          instance_count[drop_instance] == 13 && $time > drop_time + 1000000)
        schedule_drop(drop_instance);
      if (early_instance >= 0 && instance_state[early_instance] == STATE_OPEN && $time > early_time + 1000000)
        schedule_drop(early_instance);

      if (pending_drops > 0) begin
        drop_valid <= 1'b1;
        drop_slot <= pending_drop_slot[0];
        slot_busy[pending_drop_slot[0]] = 1'b0;
        freed_now[pending_drop_slot[0]] = 1'b1;
        for (index = 0; index < 3; index = index + 1)
          pending_drop_slot[index] = pending_drop_slot[index+1];
        pending_drops = pending_drops - 1;
      end

      if (!restart_wait && next_instance < instance_total && !slot_busy[next_instance % 4] &&
          !freed_now[next_instance % 4] && pending_drops == 0) begin
        open_instance(next_instance);
        next_instance = next_instance + 1;
      end

      // one dispatch per clock, mostly from the oldest macroblock
      choice = -1;
      for (index = 0; index < 4; index = index + 1) begin
        slot = (next_instance + index) % 4;
        if (slot_busy[slot] && instance_state[slot_instance[slot]] == STATE_OPEN &&
            instance_count[slot_instance[slot]] < 26 &&
            !(slot_instance[slot] == drop_instance && instance_count[drop_instance] >= 13) &&
            !(slot_instance[slot] == early_instance) &&
            (choice < 0 || ($random & 3) == 0))
          choice = slot_instance[slot];
      end
      lane = $random & 15;
      if (choice >= 0) begin
        for (attempt = 0; attempt < LANES && lane_jobs[lane] >= 2; attempt = attempt + 1)
          lane = (lane + 1) % LANES;
        if (lane_jobs[lane] < 2) begin
          candidate = $random & 31;
          while (candidate > 25 || instance_dispatched[choice][candidate])
            candidate = (candidate + 1) % 32;
          start_dispatch(choice, candidate, lane);
          if (choice == drop_instance)
            drop_time = $time;
        end
      end

      stop_request <= (slot_busy[0] + slot_busy[1] + slot_busy[2] + slot_busy[3]) >= 3;
    end
  end

  // core reset: every macroblock in the core is lost
  // It is timed to fall while the return link copies a record out of the
  // result fifo, so that the copy is cut.
  task core_reset;
    begin
      wait (dut.link.load_state == 2'd1);
      @(posedge core_clock);
      #1000;
      lane_probe = 1'b1;
      core_reset_n = 1'b0;
      for (index = 0; index < 4; index = index + 1)
        if (slot_busy[index]) begin
          if (instance_state[slot_instance[index]] == STATE_OPEN ||
              instance_state[slot_instance[index]] == STATE_KEPT)
            $fdisplay(log_file, "lost %0d %0d", $time / 1000, slot_instance[index]);
          instance_state[slot_instance[index]] = STATE_LOST;
        end
      // a released record that has not left the packer is lost as well
      for (index = 0; index < MAX_INSTANCES; index = index + 1)
        if (instance_state[index] == STATE_DONE && !instance_traced[index]) begin
          $fdisplay(log_file, "lost %0d %0d", $time / 1000, index);
          instance_state[index] = STATE_LOST;
        end
      slot_busy = 4'd0;
      pending_drops = 0;
      segment = segment + 1;
      $fdisplay(log_file, "core_reset %0d %0d", $time / 1000, segment);
      #4000000;
      @(posedge core_clock);
      core_reset_n <= 1'b1;
      restart_wait = 1'b1;
      restart_wait_start = $time;

      // first clock after the reset: probe the lane ports, open and dispatch
      #1;
      early_instance = next_instance;
      early_time = $time;
      open_instance(next_instance);
      next_instance = next_instance + 1;
      start_dispatch(early_instance, 0, 0);
      $fdisplay(log_file, "early %0d %0d", $time / 1000, early_instance);
    end
  endtask

  // tx reset: the first clock after it carries a partner control record and
  // a receiver status change
  reg [1:0] epoch_expected;

  task tx_reset;
    begin
      @(posedge tx_clock);
      #1500;
      epoch_expected = epoch + 2'd1;
      tx_reset_n = 1'b0;
      $fdisplay(log_file, "tx_reset %0d", $time / 1000);
      #4000000;
      @(posedge tx_clock);
      tx_reset_n <= 1'b1;
      #1;
      partner_control(1'b0, 8'd0, 1);
      left_duplicate_toggle = !left_duplicate_toggle;
      left_ack_sequence = left_ack_sequence + 8'd3;
      $fdisplay(log_file, "tx_release %0d", $time / 1000);
      #1000000;
      if (epoch !== epoch_expected)
        fail("epoch after a tx reset is not the next one");
    end
  endtask

  // forward receivers as seen by the return link
  integer left_naks, right_naks;

  task receiver_nak;
    input side;
    input [7:0] sequence_number;
    begin
      if (side) begin
        right_nak_sequence = sequence_number;
        right_nak_toggle = !right_nak_toggle;
        right_naks = right_naks + 1;
      end else begin
        left_nak_sequence = sequence_number;
        left_nak_toggle = !left_nak_toggle;
        left_naks = left_naks + 1;
      end
      $fdisplay(log_file, "status_nak %0d %0d %0d", $time / 1000, side, sequence_number);
    end
  endtask

  reg status_frozen;

  always begin
    #3100000;
    if (!status_frozen)
      left_ack_sequence = left_ack_sequence + 8'd1;
    #1700000;
    if (!status_frozen)
      right_ack_sequence = right_ack_sequence + 8'd2;
    if (!status_frozen && ($random & 7) == 0)
      right_duplicate_toggle = !right_duplicate_toggle;
  end

  // partner: deserializer on the forwarded clock
  reg  [2:0]  rise_sample;
  reg  [47:0] window;
  reg         aligned;
  integer     word_phase;
  reg  [47:0] word_queue [0:1023];
  integer     word_write, word_read;
  reg  [47:0] record [0:127];
  integer     record_length, record_fill;

  always @(posedge tx_90_clock)
    rise_sample <= return_data;

  always @(negedge tx_90_clock) begin
    window = {window[41:0], rise_sample, return_data};
    if (!aligned) begin
      if (window == TRAINING_B) begin
        aligned = 1'b1;
        word_phase = 0;
        word_queue[word_write % 1024] = window;
        word_write = word_write + 1;
      end
    end else begin
      word_phase = word_phase + 1;
      if (word_phase == 8) begin
        word_phase = 0;
        word_queue[word_write % 1024] = window;
        word_write = word_write + 1;
      end
    end
  end

  // return clock absence, seen by the partner after 1 us
  time clock_stopped;
  reg  clock_lost;

  always @(tx_reset_n) begin
    if (!tx_reset_n)
      clock_stopped = $time;
  end

  always @(posedge rx_left_clock)
    if (!tx_reset_n && $time - clock_stopped > 1000000) begin
      clock_lost = 1'b1;
      aligned = 1'b0;
      record_fill = 0;
      word_read = word_write;
    end

  // partner: receiver of the return link and sender of link control
  function [15:0] tb_crc;
    input [15:0] crc_in;
    input [47:0] word;
    integer byte_index, bit_index;
    begin
      tb_crc = crc_in;
      for (byte_index = 5; byte_index >= 0; byte_index = byte_index - 1) begin
        tb_crc = tb_crc ^ {word[byte_index*8 +: 8], 8'd0};
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
          tb_crc = tb_crc[15] ? {tb_crc[14:0], 1'b0} ^ 16'h1021 : {tb_crc[14:0], 1'b0};
      end
    end
  endfunction

  reg  [7:0]  expected_sequence;
  reg         nak_armed;
  reg  [1:0]  partner_epoch;
  integer     results_seen, crc_errors, injected_errors, duplicates, sequence_errors, framing_errors;
  integer     controls_seen, controls_lost, left_nak_flags, right_nak_flags, restarts_seen;
  reg  [22:0] left_bus_next, right_bus_next;
  reg         partner_side;
  time        last_control, last_restart, restart_until, lost_from, lost_to;
  reg  [47:0] last_control_header;
  integer     inject [0:7];
  integer     word_index;
  reg  [15:0] crc;

  task partner_control;
    input       nak;
    input [7:0] nak_sequence;
    input       forced_left;
    reg  [22:0] bus;
    begin
      last_control = $time;
      if ($time >= lost_from && $time < lost_to) begin
        controls_lost = controls_lost + 1;
      end else begin
        partner_side = forced_left ? 1'b0 : !partner_side;
        bus = partner_side ? right_bus_next : left_bus_next;
        bus[22:15] = expected_sequence - 8'd1;
        bus[14] = !bus[14];
        bus[13:12] = partner_epoch;
        if (nak) begin
          bus[11] = !bus[11];
          bus[10:3] = nak_sequence;
        end
        if (partner_side)
          right_bus_next = bus;
        else
          left_bus_next = bus;
      end
    end
  endtask

  task partner_restart;
    begin
      last_restart = $time;
      left_bus_next[2] = !left_bus_next[2];
      left_bus_next[1:0] = partner_epoch;
      right_bus_next[2] = !right_bus_next[2];
      right_bus_next[1:0] = partner_epoch;
    end
  endtask

  // join_armed holds back the partner's restart and control records for 2 us
  // after the next adoption, so that a receiver reset falls before the
  // confirmation
  reg join_armed;

  // After it restarts by itself, the partner takes results only once a
  // restart or control record of its new epoch has arrived, because a result
  // of the old epoch still on the wire also starts at sequence 0.
  reg epoch_confirmed = 1'b1;

  task adopt;
    input [1:0] new_epoch;
    begin
      partner_epoch = new_epoch;
      expected_sequence = 8'd0;
      nak_armed = 1'b1;
      clock_lost = 1'b0;
      restart_until = $time + 10000000;
      $fdisplay(log_file, "adopt %0d %0d", $time / 1000, new_epoch);
      if (join_armed) begin
        join_armed = 1'b0;
        last_restart = $time;
        last_control = $time;
      end else
        partner_restart;
    end
  endtask

  task handle_record;
    reg injected;
    reg [1:0] record_epoch;
    begin
      crc = 16'hffff;
      for (word_index = 0; word_index < record_length - 1; word_index = word_index + 1)
        crc = tb_crc(crc, record[word_index]);
      case (record[0][47:44])
        4'h1: begin
          injected = 1'b0;
          for (word_index = 0; word_index < 8; word_index = word_index + 1)
            if (inject[word_index] == results_seen)
              injected = 1'b1;
          results_seen = results_seen + 1;
          if (injected) begin
            record[10] = record[10] ^ 48'h20;
            injected_errors = injected_errors + 1;
          end
          if (record[record_length-1][47:16] != 32'he0000000) begin
            framing_errors = framing_errors + 1;
            fail("result trailer malformed");
          end else if (crc != record[record_length-1][15:0] || injected) begin
            crc_errors = crc_errors + 1;
            if (!injected)
              fail("result record crc differs");
            if (nak_armed)
              partner_control(1'b1, expected_sequence, 0);
            nak_armed = 1'b0;
          end else if (!epoch_confirmed) begin
            $fdisplay(log_file, "stale_result %0d %0d", $time / 1000, record[0][43:36]);
          end else if (record[0][43:36] == expected_sequence) begin
            $fwrite(log_file, "receive %0d %0d", $time / 1000, expected_sequence);
            for (word_index = 0; word_index < record_length; word_index = word_index + 1)
              $fwrite(log_file, " %012x", record[word_index]);
            $fwrite(log_file, "\n");
            expected_sequence = expected_sequence + 8'd1;
            nak_armed = 1'b1;
          end else if (expected_sequence - record[0][43:36] >= 1 &&
                       expected_sequence - record[0][43:36] <= 64) begin
            duplicates = duplicates + 1;
            partner_control(1'b0, 8'd0, 0);
          end else begin
            sequence_errors = sequence_errors + 1;
            $fdisplay(log_file, "sequence_error %0d %0d %0d %0d", $time / 1000, record[0][43:36],
                      expected_sequence, nak_armed);
            if (nak_armed)
              partner_control(1'b1, expected_sequence, 0);
            nak_armed = 1'b0;
          end
        end
        4'h4, 4'h5: begin
          if (crc != record[1][15:0] || record[1][47:16] != 32'he0000000)
            fail("link control or restart record crc differs");
          record_epoch = record[0][47:44] == 4'h4 ? record[0][9:8] : record[0][26:25];
          if (record[0][47:44] == 4'h4) begin
            controls_seen = controls_seen + 1;
            last_control_header = record[0];
            if (record[0][35]) left_nak_flags = left_nak_flags + 1;
            if (record[0][18]) right_nak_flags = right_nak_flags + 1;
            $fdisplay(log_file, "control %0d %012x", $time / 1000, record[0]);
          end else begin
            restarts_seen = restarts_seen + 1;
            if (record[0][43:27] != 17'd0 || record[0][24:4] != 21'd0)
              fail("restart record has nonzero fields");
          end
          if (record[0][3:0] != {CHROMA422 != 0, 3'd0})
            fail("link control or restart record does not carry the chroma format");
          if (record[0][47:44] == 4'h4 && !clock_lost && record_epoch != partner_epoch)
            fail("a control record announced an epoch ahead of its restart record");
          if (clock_lost || record_epoch != partner_epoch)
            adopt(record_epoch);
          epoch_confirmed = 1'b1;
        end
        default: fail("unexpected record type");
      endcase
    end
  endtask

  always @(posedge rx_left_clock) begin
    if (word_read != word_write) begin
      if (show_words)
        $fdisplay(log_file, "word %0d %012x %0d", $time / 1000, word_queue[word_read % 1024], record_fill);
      record[record_fill] = word_queue[word_read % 1024];
      word_read = word_read + 1;
      if (record_fill == 0) begin
        case (record[0][47:44])
          4'h1: record_length = record[0][3] ? RECORD_WORDS_422 : RECORD_WORDS_420;
          4'h4, 4'h5: record_length = 2;
          default: record_length = 0;
        endcase
        if (record[0][47:44] == 4'hf) begin
          if (record[0] != TRAINING_B && record[0] != 48'hffffff000000)
            fail("malformed training word");
        end else if (record_length == 0 && record[0] != IDLE_WORD) begin
          framing_errors = framing_errors + 1;
          fail("framing error on the return link");
        end else if (record_length != 0)
          record_fill = 1;
      end else begin
        record_fill = record_fill + 1;
        if (record_fill == record_length) begin
          record_fill = 0;
          handle_record;
        end
      end
    end
    if ($time - last_control > 2000000)
      partner_control(1'b0, 8'd0, 0);
    if ($time < restart_until && $time - last_restart > 2000000)
      partner_restart;
  end

  always @(posedge rx_left_clock or negedge rx_left_reset_n)
    if (!rx_left_reset_n)
      left_partner_bus <= 23'd0;
    else
      left_partner_bus <= left_bus_next;

  always @(posedge rx_right_clock or negedge rx_right_reset_n)
    if (!rx_right_reset_n)
      right_partner_bus <= 23'd0;
    else
      right_partner_bus <= right_bus_next;

  // costs held back while their slot's previous record is unread
  integer held_clocks = 0;

  always @(posedge core_clock)
    if (core_reset_n && |(cost_valid & dut.packer.lane_held))
      held_clocks = held_clocks + 1;

  // trace tap
  reg     trace_header = 1'b1;
  integer trace_serial;

  always @(posedge core_clock)
    if (!core_reset_n) begin
      trace_header <= 1'b1;
    end else if (trace_valid) begin
      $fdisplay(log_file, "trace %0d %012x %0d", $time / 1000, trace_data, trace_last);
      if (trace_header)
        trace_serial = trace_data[35:28];
      if (trace_last && trace_serial < MAX_INSTANCES)
        instance_traced[trace_serial] = 1'b1;
      trace_header <= trace_last;
    end

  // pins during resets
  integer core_reset_clocks;

  always @(posedge tx_clock) begin
    core_reset_clocks = core_reset_n ? 0 : core_reset_clocks + 1;
    if (!tx_reset_n && (return_data != 3'd0 || !return_stop))
      fail("return pins not idle during tx reset");
    if (core_reset_clocks > 6 && !return_stop)
      fail("stop low during core reset");
  end

  // no unknown control output once the resets are released
  // The slot number of a release and the trace word are data, qualified by
  // their valid bits, and carry no reset.
  reg unknown_core_seen, unknown_tx_seen;

  always @(posedge core_clock)
    if (tx_power_reset_n && core_reset_n && !unknown_core_seen &&
        ^{cost_ready, release_valid, restart_notice, trace_valid, trace_last, link_epoch,
          restart_confirmed, result_fifo_level, packer_busy, result_completed, result_discarded} === 1'bx) begin
      unknown_core_seen = 1'b1;
      fail("unknown control output in the core domain");
    end

  always @(posedge tx_clock)
    if (tx_power_reset_n && !unknown_tx_seen &&
        ^{return_data, return_stop, epoch, restart_active, records_sent_gray, records_resent_gray,
          naks_received_gray, timer_expiries_gray, results_discarded_gray, control_records_gray,
          restarts_gray, replay_write_gray, replay_free_gray, replay_records_in_gray,
          replay_records_out_gray} === 1'bx) begin
      unknown_tx_seen = 1'b1;
      fail("unknown control output in the tx domain");
    end

  // counters, accumulated from their Gray codes
  function [3:0] gray_to_binary;
    input [3:0] value;
    gray_to_binary = {value[3], ^value[3:2], ^value[3:1], ^value[3:0]};
  endfunction

  reg  [27:0] gray_previous;
  integer     sent_total, resent_total, nak_total, expiry_total, discarded_total, control_total;
  integer     restart_total;

  // the counts survive a tx reset and only a power reset clears them
  always @(posedge tx_clock) begin
    if (!tx_power_reset_n) begin
      gray_previous = 28'd0;
    end else begin
      sent_total = sent_total + ((gray_to_binary(records_sent_gray) - gray_to_binary(gray_previous[3:0])) & 15);
      resent_total = resent_total + ((gray_to_binary(records_resent_gray) - gray_to_binary(gray_previous[7:4])) & 15);
      nak_total = nak_total + ((gray_to_binary(naks_received_gray) - gray_to_binary(gray_previous[11:8])) & 15);
      expiry_total = expiry_total + ((gray_to_binary(timer_expiries_gray) - gray_to_binary(gray_previous[15:12])) & 15);
      if (timer_expiries_gray != gray_previous[15:12])
        $fdisplay(log_file, "expiry %0d", $time / 1000);
      discarded_total = discarded_total + ((gray_to_binary(results_discarded_gray) - gray_to_binary(gray_previous[19:16])) & 15);
      control_total = control_total + ((gray_to_binary(control_records_gray) - gray_to_binary(gray_previous[23:20])) & 15);
      restart_total = restart_total + ((gray_to_binary(restarts_gray) - gray_to_binary(gray_previous[27:24])) & 15);
      gray_previous = {restarts_gray, control_records_gray, results_discarded_gray, timer_expiries_gray,
                       naks_received_gray, records_resent_gray, records_sent_gray};
    end
  end

  integer completed_total, packer_discarded_total;

  always @(posedge core_clock) begin
    if (result_completed)
      completed_total = completed_total + 1;
    if (result_discarded)
      packer_discarded_total = packer_discarded_total + 1;
  end

  // scenario
  task release_all;
    begin
      fork
        begin @(posedge core_clock); core_reset_n <= 1'b1; end
        begin @(posedge tx_clock); tx_reset_n <= 1'b1; tx_power_reset_n <= 1'b1; end
        begin @(posedge rx_left_clock); rx_left_reset_n <= 1'b1; end
        begin @(posedge rx_right_clock); rx_right_reset_n <= 1'b1; end
      join
    end
  endtask

  task wait_instances;
    input integer count;
    begin
      while (next_instance < count && next_instance < instance_total)
        @(posedge core_clock);
    end
  endtask

  time quiet_since;

  initial begin
    failures = 0;
    if (!$value$plusargs("log=%s", path)) path = "return_path_tb.log";
    log_file = $fopen(path, "w");
    if (!$value$plusargs("costs=%s", path)) begin $display("ERROR: +costs missing"); $finish; end
    $readmemh(path, cost_memory);
    if (!$value$plusargs("headers=%s", path)) begin $display("ERROR: +headers missing"); $finish; end
    $readmemh(path, header_memory);
    if (!$value$plusargs("layout=%s", path)) begin $display("ERROR: +layout missing"); $finish; end
    $readmemh(path, layout_memory);
    if (!$value$plusargs("vectors=%d", vector_count)) vector_count = 1;
    if (!$value$plusargs("instances=%d", instance_total)) instance_total = 90;
    if (!$value$plusargs("full=%d", full_scenario)) full_scenario = 1;
    if (!$value$plusargs("words=%d", show_words)) show_words = 0;
    if (instance_total > MAX_INSTANCES) instance_total = MAX_INSTANCES;
    $fdisplay(log_file, "config %0d %0d %0d %0d", CHROMA422, instance_total, vector_count, full_scenario);

    for (index = 0; index < MAX_INSTANCES; index = index + 1) begin
      instance_state[index] = STATE_NEW;
      instance_traced[index] = 1'b0;
      instance_count[index] = 0;
      instance_dispatched[index] = 26'd0;
    end
    for (index = 0; index < 8; index = index + 1)
      inject[index] = -1;
    inject[0] = 3;
    inject[1] = 8;
    inject[2] = 9;
    inject[3] = 21;
    inject[4] = 50;
    slot_busy = 4'd0;
    next_instance = 0;
    drop_instance = full_scenario ? 22 : 5;
    drop_time = 0;
    early_instance = -1;
    restart_wait = 1'b1;
    restart_wait_start = 0;
    segment = 0;
    pending_drops = 0;
    lane_probe = 1'b0;
    cost_valid = {LANES{1'b0}};
    cost_block = 0;
    cost_value = 0;
    cost_saturated = 0;
    cost_tag = 0;
    cost_last = 0;
    dispatch_valid = 1'b0;
    open_valid = 1'b0;
    drop_valid = 1'b0;
    stop_request = 1'b1;
    restart_request = 1'b0;
    join_armed = 1'b0;
    left_ack_sequence = 8'd0;
    right_ack_sequence = 8'd0;
    left_nak_toggle = 1'b0;
    right_nak_toggle = 1'b0;
    left_nak_sequence = 8'd0;
    right_nak_sequence = 8'd0;
    left_duplicate_toggle = 1'b0;
    right_duplicate_toggle = 1'b0;
    left_state = 2'd3;
    right_state = 2'd3;
    status_frozen = 1'b0;
    left_naks = 0;
    right_naks = 0;
    aligned = 1'b0;
    window = 48'd0;
    word_write = 0;
    word_read = 0;
    record_fill = 0;
    expected_sequence = 8'd0;
    nak_armed = 1'b1;
    partner_epoch = 2'd0;
    clock_lost = 1'b0;
    clock_stopped = 0;
    results_seen = 0;
    crc_errors = 0;
    injected_errors = 0;
    duplicates = 0;
    sequence_errors = 0;
    framing_errors = 0;
    controls_seen = 0;
    controls_lost = 0;
    left_nak_flags = 0;
    right_nak_flags = 0;
    restarts_seen = 0;
    left_bus_next = 23'd0;
    right_bus_next = 23'd0;
    partner_side = 1'b0;
    last_control = 0;
    last_restart = 0;
    restart_until = 0;
    lost_from = 0;
    lost_to = 0;
    sent_total = 0;
    resent_total = 0;
    nak_total = 0;
    expiry_total = 0;
    discarded_total = 0;
    control_total = 0;
    restart_total = 0;
    completed_total = 0;
    packer_discarded_total = 0;
    core_reset_clocks = 0;
    gray_previous = 28'd0;
    unknown_core_seen = 1'b0;
    unknown_tx_seen = 1'b0;

    #200000;
    release_all;

    wait_instances(10);
    receiver_nak(0, 8'h21);
    wait_instances(14);
    lost_from = $time;
    lost_to = $time + 40000000;
    $fdisplay(log_file, "lost_control %0d %0d", lost_from / 1000, lost_to / 1000);
    receiver_nak(1, 8'h42);

    if (full_scenario) begin
      wait_instances(32);
      tx_reset;
      wait_instances(44);
      receiver_nak(0, 8'h63);
      core_reset;
      wait_instances(54);
      $fdisplay(log_file, "link_restart %0d", $time / 1000);
      restart_request = !restart_request;
      wait_instances(62);
      receiver_nak(1, 8'h84);
      partner_epoch = partner_epoch + 2'd1;
      epoch_confirmed = 1'b0;
      expected_sequence = 8'd0;
      nak_armed = 1'b1;
      restart_until = $time + 10000000;
      $fdisplay(log_file, "partner_restart %0d %0d", $time / 1000, partner_epoch);
      partner_restart;
      wait_instances(70);
      @(posedge rx_left_clock);
      rx_left_reset_n = 1'b0;
      left_bus_next = 23'd0;
      $fdisplay(log_file, "rx_reset %0d", $time / 1000);
      #3000000;
      @(posedge rx_left_clock);
      rx_left_reset_n <= 1'b1;
      wait_instances(78);
      receiver_nak(0, 8'ha5);

      // a receiver reset after the restart record has gone out takes the next epoch
      wait_instances(84);
      epoch_expected = epoch + 2'd2;
      join_armed = 1'b1;
      $fdisplay(log_file, "link_restart %0d", $time / 1000);
      restart_request = !restart_request;
      wait (!join_armed);
      @(posedge rx_right_clock);
      rx_right_reset_n = 1'b0;
      right_bus_next = 23'd0;
      $fdisplay(log_file, "rx_reset %0d", $time / 1000);
      #3000000;
      @(posedge rx_right_clock);
      rx_right_reset_n <= 1'b1;
      #2000000;
      if (epoch !== epoch_expected)
        fail("a receiver reset after the restart record joined the restart");
    end

    // drain: every slot free and the replay buffer empty for 40 us
    wait_instances(instance_total);
    status_frozen = 1'b1;
    quiet_since = $time;
    while ($time - quiet_since < 40000000) begin
      @(posedge core_clock);
      if (slot_busy != 4'd0 || restart_wait || replay_write_gray != replay_free_gray ||
          result_fifo_level != 10'd0)
        quiet_since = $time;
    end
    #8000000;

    if (replay_records_in_gray != replay_records_out_gray)
      fail("replay buffer record counts differ at the end");
    if (packer_busy)
      fail("packer busy at the end");
    $fdisplay(log_file, "final_status %0d %0d %0d %0d %0d %0d %0d", $time / 1000,
              left_ack_sequence, right_ack_sequence, left_state, right_state, left_naks, right_naks);
    $fdisplay(log_file, "last_control %012x", last_control_header);
    $fdisplay(log_file, "partner %0d results %0d crc_errors %0d injected %0d duplicates %0d sequence_errors %0d framing %0d controls %0d lost %0d restarts %0d nak_flags %0d %0d",
              $time / 1000, results_seen, crc_errors, injected_errors, duplicates, sequence_errors,
              framing_errors, controls_seen, controls_lost, restarts_seen, left_nak_flags, right_nak_flags);
    $fdisplay(log_file, "counters sent %0d resent %0d naks %0d expiries %0d discarded %0d controls %0d restarts %0d completed %0d packer_discarded %0d",
              sent_total, resent_total, nak_total, expiry_total, discarded_total, control_total,
              restart_total, completed_total, packer_discarded_total);
    $fdisplay(log_file, "held %0d", held_clocks);
    $fdisplay(log_file, "tb_failures %0d", failures);
    $fclose(log_file);
    $display("simulation done at %0d us, %0d testbench errors", $time / 1000000, failures);
    $finish;
  end

  initial begin
    #4000000000;
    $display("ERROR: timeout");
    $fdisplay(log_file, "tb_error %0d timeout", $time / 1000);
    $fdisplay(log_file, "tb_failures %0d", failures + 1);
    $fclose(log_file);
    $finish;
  end

endmodule
