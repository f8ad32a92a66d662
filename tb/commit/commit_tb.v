`timescale 1ns / 1ps

module commit_tb #(
    parameter WIDTH_MBS = 80,
    parameter LANES = 16
);

  localparam COMMITTED = 0;
  localparam DROPPED = 1;
  localparam RESTART = 2;
  localparam END = 3;
  localparam ABANDONED = 4;
  localparam CUT = 5;
  localparam RECORDS = 1024;
  localparam TIMEOUT = 200000;

  // cut points in an abandoned commit
  localparam AFTER_ACCEPT = 0;
  localparam AFTER_SLICE = 1;
  localparam IN_RUN = 2;
  localparam BEFORE_SNAPSHOT = 3;

  // cut points after the abandoned commit is done, in and around its digest
  localparam IN_DIGEST = 4;
  localparam AT_DIGEST = 5;
  localparam BEFORE_DIGEST = 6;
  localparam AFTER_DIGEST = 7;

  // A broadcast that starts in the clock of a restart shows its first beat at the lanes this many
  // clocks later. The next epoch follows a restart by about one link handshake.
  localparam TREE_CLOCKS = 4;
  localparam HANDSHAKE_CLOCKS = 500;

  reg clock = 1'b0;
  always #10 clock = !clock;
  reg reset_n = 1'b0;
  reg chroma_422 = 1'b0;

  // run options
  reg [1023:0] folder;
  reg [1023:0] tables;
  reg [31:0]   seed;
  reg          random_reads;
  reg          slow_lanes;

  // unit ports
  reg         commit_valid = 1'b0;
  wire        commit_ready;
  reg  [1:0]  commit_slot = 2'd0;
  reg  [7:0]  commit_serial = 8'd0;
  reg  [11:0] commit_address = 12'd0;
  reg         commit_first_in_slice = 1'b0;
  reg  [5:0]  commit_slice_qp = 6'd0;
  reg  [95:0] commit_modes = 96'd0;
  reg  [15:0] commit_frame = 16'd0;
  wire        commit_done;
  wire [7:0]  commit_done_serial;

  wire         commit_read_valid;
  reg          commit_read_ready = 1'b0;
  wire [10:0]  commit_read_row;
  reg          commit_read_data_valid = 1'b0;
  reg  [255:0] commit_read_data = 256'd0;

  reg         slice_valid = 1'b0;
  wire        slice_ready;
  reg  [7:0]  slice_serial = 8'd0;
  reg         slice_first = 1'b0;
  reg  [5:0]  slice_qp = 6'd0;
  reg  [11:0] slice_address = 12'd0;

  reg         commit_restart_valid = 1'b0;
  reg  [7:0]  commit_restart_serial = 8'd0;
  wire        commit_draining;

  reg         generation_free = 1'b0;
  reg  [7:0]  generation_free_serial = 8'd0;
  wire        generation_ready;
  wire [7:0]  generation_serial;

  wire [LANES-1:0]    broadcast_valid;
  wire [LANES-1:0]    broadcast_generation;
  wire [6*LANES-1:0]  broadcast_beat;
  wire [48*LANES-1:0] broadcast_data;

  reg         table_write = 1'b0;
  reg  [5:0]  table_address = 6'd0;
  reg  [35:0] table_data = 36'd0;
  reg         init_write = 1'b0;
  reg  [13:0] init_address = 14'd0;
  reg  [6:0]  init_data = 7'd0;

  wire        digest_valid;
  wire [47:0] digest_data;
  wire        digest_last;
  wire        busy;

  commit_unit #(
      .WIDTH_MBS(WIDTH_MBS),
      .LANES(LANES)
  ) dut (
      .clock(clock),
      .reset_n(reset_n),
      .chroma_422(chroma_422),
      .frame_width(WIDTH_MBS[6:0]),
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
      .table_write(table_write),
      .table_address(table_address),
      .table_data(table_data),
      .init_write(init_write),
      .init_address(init_address),
      .init_data(init_data),
      .digest_valid(digest_valid),
      .digest_data(digest_data),
      .digest_last(digest_last),
      .busy(busy)
  );

  // xorshift, one generator per process so that the processes stay independent
  function [31:0] shuffle;
    input [31:0] value;
    reg [31:0] mixed;
    begin
      mixed = value ^ (value << 13);
      mixed = mixed ^ (mixed >> 17);
      shuffle = mixed ^ (mixed << 5);
    end
  endfunction

  reg [31:0] stimulus_random;
  reg [31:0] commit_random;
  reg [31:0] read_random;
  reg [31:0] lane_random;

  // counters
  integer cycle = 0;
  integer commit_record = 0;
  integer previous_done = 0;
  integer passed = 0;
  integer failed = 0;
  integer progress = 0;
  reg     tables_loaded = 1'b0;
  reg     stimulus_done = 1'b0;

  always @(posedge clock)
    cycle <= cycle + 1;

  // no unknown control output once reset has ended (four-state simulators only)
  always @(posedge clock) begin
    if (reset_n && ^{commit_ready, commit_done, commit_read_valid, slice_ready, generation_ready,
                     broadcast_valid, digest_valid, digest_last, busy} === 1'bx) begin
      $display("%0d: unknown control output", cycle);
      failed = failed + 1;
    end
  end

  // expected results, one record per committed macroblock
  integer    expected_count;
  reg [7:0]  expected_serial [0:RECORDS-1];
  reg [47:0] expected_beats [0:RECORDS*41-1];
  reg [7:0]  expected_states [0:RECORDS*237-1];
  reg [31:0] expected_flags [0:RECORDS-1];
  reg [47:0] expected_digest [0:RECORDS*8-1];
  reg [1:0]  record_partition [0:RECORDS-1];
  reg        record_dense [0:RECORDS-1];

  task load_expected;
    integer file, code, index, position;
    reg [47:0] word;
    begin
      file = $fopen({folder, "/expected.txt"}, "r");
      if (file == 0) begin
        $display("cannot open %0s/expected.txt", folder);
        $finish;
      end
      expected_count = 0;
      code = $fscanf(file, "%h\n", word);
      while (code == 1) begin
        index = expected_count;
        expected_serial[index] = word[7:0];
        for (position = 0; position < 41; position = position + 1) begin
          code = $fscanf(file, "%h\n", word);
          expected_beats[index*41 + position] = word;
        end
        for (position = 0; position < 237; position = position + 1) begin
          code = $fscanf(file, "%h\n", word);
          expected_states[index*237 + position] = word[7:0];
        end
        code = $fscanf(file, "%h\n", word);
        expected_flags[index] = word[31:0];
        for (position = 0; position < 8; position = position + 1) begin
          code = $fscanf(file, "%h\n", word);
          expected_digest[index*8 + position] = word;
        end
        expected_count = expected_count + 1;
        code = $fscanf(file, "%h\n", word);
      end
      $fclose(file);
    end
  endtask

  // macroblock buffer, 4 slots of 512 rows
  reg [255:0] buffer [0:2047];
  reg [3:0]   slot_busy = 4'd0;
  reg [7:0]   slot_serial [0:3];
  reg [255:0] dropped_serials = 256'd0;
  reg         dropped_released = 1'b0;

  // buffer read port: grants in the dispatcher's slots (clocks 0 and 8 of 16) or at random,
  // data two clocks after the grant
  reg [10:0] read_stage_row;
  integer    free_reads = 0;
  reg        read_stage_valid = 1'b0;

  always @(posedge clock) begin
    read_random <= shuffle(read_random);
    if (random_reads)
      commit_read_ready <= read_random[2:0] == 3'd0;
    else
      commit_read_ready <= cycle % 16 == 15 || cycle % 16 == 7;
    read_stage_valid <= commit_read_valid && commit_read_ready;
    read_stage_row <= commit_read_row;
    commit_read_data_valid <= read_stage_valid;
    commit_read_data <= read_stage_valid ? buffer[read_stage_row] : 256'd0;
    if (commit_read_valid && commit_read_ready && !slot_busy[commit_read_row[10:9]]) begin
      if (free_reads < 8)
        $display("%0d: read of row %0d in a free slot", cycle, commit_read_row);
      free_reads = free_reads + 1;
      failed = failed + 1;
    end
  end

  // requests waiting for the commit driver
  reg [7:0]  queue_serial [0:7];
  reg [1:0]  queue_slot [0:7];
  reg [11:0] queue_address [0:7];
  reg        queue_first [0:7];
  reg [5:0]  queue_qp [0:7];
  reg [15:0] queue_frame [0:7];
  reg [95:0] queue_modes [0:7];
  reg        queue_abandoned [0:7];
  integer    queue_tail = 0;
  integer    queue_head = 0;

  integer committed_pushed = 0;
  integer done_count = 0;
  integer digest_record = 0;
  integer format_changes = 0;

  // the macroblock that the next cut drops, and the cut itself
  reg [7:0]   abandoned_serial;
  reg [15:0]  abandoned_frame;
  reg         abandoned_loaded = 1'b0;
  integer     abandoned_load_cycle = 0;
  integer     dropped_broadcasts = 0;
  reg         abandoned_accepted = 1'b0;
  integer     abandoned_accept_cycle = 0;
  reg         abandoned_cut = 1'b0;
  reg         abandoned_done = 1'b0;
  integer     abandoned_done_cycle = 0;
  integer     cut_count = 0;
  integer     cut_cycle [0:255];
  reg [15:0]  cut_frame [0:255];

  integer     cut_serial;
  reg         anchor_request = 1'b0;

  initial
    for (cut_serial = 0; cut_serial < 256; cut_serial = cut_serial + 1)
      cut_cycle[cut_serial] = -1;

  // stimulus: fill slots in order, pass slice information, queue commits
  initial begin : stimulus
    integer file, code, kind, serial, address, first, qp, frame, dense, format, row, slot, pause, index;
    reg [95:0] modes;
    reg [255:0] data;
    reg finished;

    wait (tables_loaded);
    file = $fopen({folder, "/stimulus.txt"}, "r");
    if (file == 0) begin
      $display("cannot open %0s/stimulus.txt", folder);
      $finish;
    end
    slot = 0;
    finished = 1'b0;
    while (!finished) begin
      code = $fscanf(file, "%d %h %h %d %h %h %d %d\n", kind, serial, address, first, qp, frame, dense,
                     format);
      if (code != 8 || kind == END) begin
        finished = 1'b1;
      end else if (kind == CUT) begin
        cut_restart(serial[7:0], first, address);
      end else if (kind == RESTART) begin
        // every macroblock ahead of the cut is committed, then the rest are dropped
        while (done_count != committed_pushed)
          @(posedge clock);
        stimulus_random = shuffle(stimulus_random);
        repeat (stimulus_random[6:0]) @(posedge clock);
        @(negedge clock);
        commit_restart_valid = 1'b1;
        commit_restart_serial = serial[7:0];
        @(negedge clock);
        commit_restart_valid = 1'b0;
        for (index = 0; index < 4; index = index + 1)
          if (slot_busy[index] && dropped_serials[slot_serial[index]])
            slot_busy[index] = 1'b0;
        dropped_released = 1'b1;
      end else begin
        code = $fscanf(file, "%h\n", modes);

        // the format changes only while the unit is idle: every commit, digest and broadcast done
        if (format[0] != chroma_422) begin
          while (done_count != committed_pushed || digest_record != committed_pushed || busy)
            @(posedge clock);
          repeat (3) @(posedge clock);
          @(negedge clock);
          chroma_422 = format[0];
          format_changes = format_changes + 1;
        end

        while (slot_busy[slot])
          @(posedge clock);
        for (row = 0; row < 512; row = row + 1)
          buffer[slot*512 + row] = {16{16'hdead}};
        for (row = 0; row < (format[0] ? 416 : 384); row = row + 1) begin
          code = $fscanf(file, "%h\n", data);
          buffer[slot*512 + row] = data;
        end
        slot_busy[slot] = 1'b1;
        slot_serial[slot] = serial[7:0];
        if (kind == DROPPED || kind == ABANDONED)
          dropped_serials[serial[7:0]] = 1'b1;
        else
          dropped_serials[serial[7:0]] = 1'b0;

        stimulus_random = shuffle(stimulus_random);
        pause = stimulus_random[3:0] < 4'd12 ? 0 : stimulus_random[9:4];
        repeat (pause) @(posedge clock);
        @(negedge clock);
        slice_valid = 1'b1;
        slice_serial = serial[7:0];
        slice_first = first[0];
        slice_qp = qp[5:0];
        slice_address = address[11:0];
        #1;
        while (!slice_ready) begin
          @(negedge clock);
          #1;
        end
        @(negedge clock);
        slice_valid = 1'b0;

        if (kind == ABANDONED) begin
          abandoned_serial = serial[7:0];
          abandoned_frame = frame[15:0];
          abandoned_accepted = 1'b0;
          abandoned_cut = 1'b0;
          abandoned_done = 1'b0;
          abandoned_loaded = 1'b1;
          abandoned_load_cycle = cycle;
        end

        if (kind == COMMITTED || kind == ABANDONED) begin
          while (queue_tail - queue_head == 8)
            @(posedge clock);
          queue_serial[queue_tail % 8] = serial[7:0];
          queue_slot[queue_tail % 8] = slot[1:0];
          queue_address[queue_tail % 8] = address[11:0];
          queue_first[queue_tail % 8] = first[0];
          queue_qp[queue_tail % 8] = qp[5:0];
          queue_frame[queue_tail % 8] = frame[15:0];
          queue_modes[queue_tail % 8] = modes;
          queue_abandoned[queue_tail % 8] = kind == ABANDONED;
          queue_tail = queue_tail + 1;
          if (kind == COMMITTED) begin
            record_partition[committed_pushed] = modes[81:80];
            record_dense[committed_pushed] = dense[0];
            committed_pushed = committed_pushed + 1;
          end
        end
        slot = (slot + 1) % 4;
      end
    end
    $fclose(file);
    stimulus_done = 1'b1;
  end

  // commit requests, in order, sometimes as soon as the previous one is taken and sometimes
  // only after its commit is done (the dispatcher's own start rule)
  integer accept_cycle [0:RECORDS-1];
  integer accepted = 0;

  initial begin : requests
    integer pause;
    wait (tables_loaded);
    forever begin
      while (queue_head == queue_tail)
        @(posedge clock);
      commit_random = shuffle(commit_random);
      if (commit_random[1:0] == 2'd0 && !queue_abandoned[queue_head % 8]) begin
        while (done_count != accepted)
          @(posedge clock);
        pause = commit_random[7:2];
        repeat (pause) @(posedge clock);
      end
      @(negedge clock);
      commit_valid = 1'b1;
      commit_serial = queue_serial[queue_head % 8];
      commit_slot = queue_slot[queue_head % 8];
      commit_address = queue_address[queue_head % 8];
      commit_first_in_slice = queue_first[queue_head % 8];
      commit_slice_qp = queue_qp[queue_head % 8];
      commit_frame = queue_frame[queue_head % 8];
      commit_modes = queue_modes[queue_head % 8];
      #1;
      while (!commit_ready) begin
        @(negedge clock);
        #1;
      end
      @(posedge clock);
      if (queue_abandoned[queue_head % 8]) begin
        abandoned_accept_cycle = cycle;
        abandoned_accepted = 1'b1;
      end else begin
        accept_cycle[accepted] = cycle;
        accepted = accepted + 1;
      end
      queue_head = queue_head + 1;
      @(negedge clock);
      commit_valid = 1'b0;
    end
  end

  // broadcast monitor and lane model
  reg [47:0] beats [0:40];
  reg [5:0]  next_beat = 6'd0;
  reg        beats_complete = 1'b0;
  reg        beats_generation;
  integer    broadcast_record = 0;
  integer    broadcast_start;
  reg [1:0]  copy_used = 2'b00;
  reg [1:0]  copy_freed = 2'b00;
  reg [7:0]  copy_serial [0:1];
  reg [7:0]  announced;
  reg        announced_valid = 1'b0;
  integer    broadcast_cycles_total = 0;
  integer    held_clocks = 0;
  integer    held_at_done = 0;
  integer    ready_total = 0;
  integer    ready_count = 0;
  integer    ready_min = 1000000;
  integer    ready_max = 0;
  integer    held_broadcasts = 0;
  reg        held_previous = 1'b0;
  integer    broadcast_cycles_max = 0;
  integer    broadcast_count = 0;

  // generation_free follows each announce after a random time
  reg [7:0]  free_serial [0:15];
  integer    free_cycle [0:15];
  integer    free_head = 0;
  integer    free_tail = 0;

  integer lane, mismatch, position;
  reg     expected_next;
  reg     abandoned_broadcast;
  reg     shown;

  // the clock after beat 40 at the lanes, when a new serial is announced even if it equals the last
  reg     beats_ended = 1'b0;
  reg [7:0] distance;

  // A restart at a point of the abandoned commit, counted from the clock in which the request
  // was taken. Slots are freed two clocks after the pulse, as the dispatcher frees a dropped slot,
  // except the slot of the abandoned commit, which is held while the unit reports a drain.
  task cut_restart;
    input [7:0] serial;
    input integer point;
    input integer clocks;
    integer waited, entry;
    begin
      while (!abandoned_accepted)
        @(posedge clock);

      // manager states: 0 slice, 3 run, 4 flags
      waited = 0;
      @(negedge clock);
      if (point >= IN_DIGEST) begin
        while (waited < 20000 && !abandoned_done) begin
          @(negedge clock);
          waited = waited + 1;
        end
        wait_digest(serial, point, waited);
      end else if (point != AFTER_ACCEPT) begin
        while (waited < 20000 && !abandoned_done &&
               !(dut.serial == serial && ((point == AFTER_SLICE && dut.state != 3'd0) ||
                                          (point == IN_RUN && dut.state == 3'd3) ||
                                          (point == BEFORE_SNAPSHOT && dut.state == 3'd4)))) begin
          @(negedge clock);
          waited = waited + 1;
        end
      end
      repeat (clocks) @(negedge clock);
      if (point < IN_DIGEST && (abandoned_done || waited == 20000)) begin
        $display("%0d: cut point %0d of serial %0d not reached before its commit ended", cycle,
                 point, serial);
        failed = failed + 1;
      end
      if (point == IN_DIGEST && !(dut.digest.state == 2'd1 || dut.digest.state == 2'd2)) begin
        $display("%0d: cut point %0d of serial %0d is not inside its digest, digest state %0d", cycle,
                 point, serial, dut.digest.state);
        failed = failed + 1;
      end
      if (point > IN_DIGEST && waited >= 20000) begin
        $display("%0d: cut point %0d of serial %0d not reached", cycle, point, serial);
        failed = failed + 1;
      end
      if (point >= IN_DIGEST)
        $display("%0d: restart %0d clocks after commit_done of serial %0d, digest state %0d, word %0d",
                 cycle, cycle - abandoned_done_cycle, serial, dut.digest.state, dut.digest.record_word);

      $display("%0d: restart drops serial %0d at cut point %0d, %0d clocks after its commit request was taken, manager state %0d",
               cycle, serial, point, cycle - abandoned_accept_cycle, dut.state);
      commit_restart_valid = 1'b1;
      commit_restart_serial = serial;
      abandoned_cut = 1'b1;
      cut_count = cut_count + 1;
      for (entry = 0; entry < 4; entry = entry + 1)
        if (slot_busy[entry] && dropped_serials[slot_serial[entry]]) begin
          cut_cycle[slot_serial[entry]] = cycle;
          cut_frame[slot_serial[entry]] = slot_serial[entry] == abandoned_serial ?
                                          abandoned_frame : 16'hffff;
        end
      @(negedge clock);
      commit_restart_valid = 1'b0;
      repeat (2) @(negedge clock);
      for (entry = 0; entry < 4; entry = entry + 1)
        if (slot_busy[entry] && dropped_serials[slot_serial[entry]] &&
            !(commit_draining && slot_serial[entry] == serial))
          slot_busy[entry] = 1'b0;
      while (commit_draining)
        @(negedge clock);
      for (entry = 0; entry < 4; entry = entry + 1)
        if (slot_busy[entry] && dropped_serials[slot_serial[entry]])
          slot_busy[entry] = 1'b0;
      dropped_released = 1'b1;

      // by the anchor every generation of the old epoch has been released
      repeat (HANDSHAKE_CLOCKS) @(posedge clock);
      waited = 0;
      while (free_head != free_tail && waited < 8192) begin
        @(posedge clock);
        waited = waited + 1;
      end
      @(negedge clock);
      anchor_request = 1'b1;
      @(posedge clock);
    end
  endtask

  // Waits, at a falling edge, for a point of the digest of the commit just done. The restart set
  // at that edge is taken at the next rising edge.
  task wait_digest;
    input [7:0] serial;
    input integer point;
    inout integer waited;
    begin
      case (point)
        AT_DIGEST:
          while (waited < 20000 && !(digest_valid && dut.digest.serial == serial &&
                                     dut.digest.state == 2'd3 && dut.digest.record_word == 3'd1)) begin
            @(negedge clock);
            waited = waited + 1;
          end
        BEFORE_DIGEST:
          while (waited < 20000 && !(dut.digest.serial == serial && dut.digest.state == 2'd3 &&
                                     dut.digest.record_word == 3'd0)) begin
            @(negedge clock);
            waited = waited + 1;
          end
        AFTER_DIGEST:
          while (waited < 20000 && !(digest_valid && digest_last && dut.digest.serial == serial)) begin
            @(negedge clock);
            waited = waited + 1;
          end
        default: ;
      endcase
    end
  endtask

  // states in which a restart abandoned a macroblock, seen inside the unit
  reg [7:0] abandoned_states = 8'd0;

  always @(posedge clock)
    if (dut.abandon)
      abandoned_states[dut.state] <= 1'b1;

  // a broadcast that waits for generation_free, seen inside the unit
  wire held = dut.broadcast.head_valid && dut.broadcast.head_live && !dut.broadcast.streaming &&
              dut.broadcast.copy_busy[dut.broadcast.head_serial[0]];

  always @(posedge clock) begin
    held_previous <= held;
    if (held)
      held_clocks = held_clocks + 1;
    if (held && !held_previous)
      held_broadcasts = held_broadcasts + 1;
  end

  always @(posedge clock) begin
    // every lane sees the same beat
    for (lane = 1; lane < LANES; lane = lane + 1) begin
      if (broadcast_valid[lane] != broadcast_valid[0] ||
          (broadcast_valid[0] && (broadcast_generation[lane] != broadcast_generation[0] ||
                                  broadcast_beat[6*lane +: 6] != broadcast_beat[5:0] ||
                                  broadcast_data[48*lane +: 48] != broadcast_data[47:0]))) begin
        $display("%0d: lane %0d broadcast differs from lane 0", cycle, lane);
        failed = failed + 1;
      end
    end

    if (broadcast_valid[0]) begin
      if (broadcast_beat[5:0] != next_beat || (next_beat != 6'd0 && broadcast_generation[0] != beats_generation)) begin
        $display("%0d: broadcast beat %0d out of order (expected %0d)", cycle, broadcast_beat[5:0], next_beat);
        failed = failed + 1;
      end
      if (broadcast_beat[5:0] == 6'd0) begin
        broadcast_start = cycle;
        beats_generation = broadcast_generation[0];
        // the lane copy must be free
        if (copy_used[broadcast_generation[0]] && !copy_freed[broadcast_generation[0]]) begin
          $display("%0d: broadcast overwrites the copy of serial %0d before generation_free",
                   cycle, copy_serial[broadcast_generation[0]]);
          failed = failed + 1;
        end
      end
      beats[broadcast_beat[5:0]] = broadcast_data[47:0];
      next_beat <= broadcast_beat[5:0] == 6'd40 ? 6'd0 : broadcast_beat[5:0] + 6'd1;
      if (broadcast_beat[5:0] == 6'd40)
        beats_complete = 1'b1;
    end

    // announce: compare the beats with G(n) of the serial announced
    beats_ended <= broadcast_valid[0] && broadcast_beat[5:0] == 6'd40;
    if (generation_ready && (!announced_valid || generation_serial != announced || beats_ended)) begin
      announced <= generation_serial;
      announced_valid <= 1'b1;
      if (!beats_complete) begin
        $display("%0d: serial %0d announced before its broadcast ended", cycle, generation_serial);
        failed = failed + 1;
      end
      beats_complete = 1'b0;
      if (generation_serial[0] != beats_generation) begin
        $display("%0d: serial %0d broadcast with generation bit %0d", cycle, generation_serial,
                 beats_generation);
        failed = failed + 1;
      end
      copy_used[generation_serial[0]] = 1'b1;
      copy_freed[generation_serial[0]] = 1'b0;
      copy_serial[generation_serial[0]] = generation_serial;
      broadcast_count = broadcast_count + 1;
      broadcast_cycles_total = broadcast_cycles_total + cycle - broadcast_start;
      if (cycle - broadcast_start > broadcast_cycles_max)
        broadcast_cycles_max = cycle - broadcast_start;

      expected_next = broadcast_record < expected_count &&
                      generation_serial == expected_serial[broadcast_record];
      mismatch = 0;
      if (expected_next)
        for (position = 0; position < 41; position = position + 1)
          if (beats[position] != expected_beats[broadcast_record*41 + position])
            mismatch = mismatch + 1;

      // G(d) of an abandoned macroblock may be broadcast until its restart, and a broadcast that
      // began by then finishes; one that began later is stale unless it is G of the new epoch
      abandoned_broadcast = abandoned_loaded && generation_serial == abandoned_serial &&
                            broadcast_start >= abandoned_load_cycle &&
                            (!abandoned_cut || broadcast_start <= cut_cycle[generation_serial] + TREE_CLOCKS);
      if (abandoned_broadcast) begin
        dropped_broadcasts = dropped_broadcasts + 1;
      end else if (cut_cycle[generation_serial] >= 0 &&
                   broadcast_start > cut_cycle[generation_serial] + TREE_CLOCKS &&
                   !(expected_next && mismatch == 0)) begin
        $display("%0d: G(%0d) broadcast from %0d, after the restart at %0d that dropped that serial, and not the model's G of the new macroblock",
                 cycle, generation_serial, broadcast_start, cut_cycle[generation_serial]);
        failed = failed + 1;
      end else if (expected_next) begin
        shown = 1'b0;
        for (position = 0; position < 41; position = position + 1)
          if (!shown && beats[position] != expected_beats[broadcast_record*41 + position]) begin
            $display("%0d: G(%0d) beat %0d is %012x, model %012x", cycle, generation_serial,
                     position, beats[position], expected_beats[broadcast_record*41 + position]);
            shown = 1'b1;
          end
        if (mismatch == 0)
          passed = passed + 1;
        else
          failed = failed + 1;
        // latency from commit n done to G(n + 1) at the lanes, when nothing held it
        if (broadcast_record > 0 && commit_record == broadcast_record && held_clocks == held_at_done &&
            expected_beats[broadcast_record*41 + 40] != 48'd0) begin
          ready_total = ready_total + cycle - previous_done;
          ready_count = ready_count + 1;
          if (cycle - previous_done < ready_min)
            ready_min = cycle - previous_done;
          if (cycle - previous_done > ready_max)
            ready_max = cycle - previous_done;
        end
        broadcast_record = broadcast_record + 1;
      end else if (!dropped_serials[generation_serial]) begin
        $display("%0d: unexpected broadcast of serial %0d", cycle, generation_serial);
        failed = failed + 1;
      end

      // candidates of this serial start some time later
      lane_random = shuffle(lane_random);
      free_serial[free_tail % 16] = generation_serial;
      free_cycle[free_tail % 16] = cycle + (slow_lanes && lane_random[1:0] == 2'd0 ?
                                            {lane_random[14:4], 1'b0} : {lane_random[13:4]});
      free_tail = free_tail + 1;
    end

    // generation_free, a level with the newest serial whose candidates have all started, which
    // falls when the window is anchored for a new epoch
    if (anchor_request) begin
      generation_free <= 1'b0;
      anchor_request = 1'b0;
    end else if (free_head != free_tail && (cycle >= free_cycle[free_head % 16] ||
        (dropped_released && dropped_serials[free_serial[free_head % 16]]))) begin
      generation_free <= 1'b1;
      generation_free_serial <= free_serial[free_head % 16];
      free_head = free_head + 1;
    end
    if (generation_free) begin
      for (position = 0; position < 2; position = position + 1) begin
        distance = generation_free_serial - copy_serial[position];
        if (copy_used[position] && !distance[7])
          copy_freed[position] = 1'b1;
      end
    end
  end

  // commit done: S(n) in the generation store and the stored flags
  integer commit_cycles_total = 0;
  integer commit_cycles_max = 0;
  integer commit_cycles_min = 1000000;
  integer chain_total = 0;
  integer chain_count = 0;
  integer chain_max = 0;
  integer dense_max = 0;
  integer partition_total [0:3];
  integer partition_count [0:3];
  integer partition_max [0:3];
  integer category;
  integer state_index, slot_index, elapsed;
  reg [47:0] stored_word;
  reg [7:0]  stored_state;

  initial begin
    for (category = 0; category < 4; category = category + 1) begin
      partition_total[category] = 0;
      partition_count[category] = 0;
      partition_max[category] = 0;
    end
  end

  always @(posedge clock) begin
    if (commit_done && accepted == commit_record) begin
      // no request of a kept macroblock is outstanding
      progress = cycle;
      if (abandoned_accepted && !abandoned_cut && commit_done_serial == abandoned_serial) begin
        abandoned_done = 1'b1;
        abandoned_done_cycle = cycle;
      end else begin
        $display("%0d: commit done for serial %0d, which has no request outstanding%0s", cycle,
                 commit_done_serial, cut_cycle[commit_done_serial] >= 0 ? " (dropped by a restart)" : "");
        failed = failed + 1;
      end
    end else if (commit_done) begin
      progress = cycle;
      if (commit_record >= expected_count || commit_done_serial != expected_serial[commit_record]) begin
        $display("%0d: commit done for serial %0d, expected %0d", cycle, commit_done_serial,
                 commit_record < expected_count ? expected_serial[commit_record] : 0);
        failed = failed + 1;
      end else begin
        mismatch = 0;
        for (state_index = 0; state_index < 237; state_index = state_index + 1) begin
          stored_word = dut.generation_store.memory[dut.snapshot_slot * 64 + state_index / 6];
          stored_state = stored_word[8*(state_index % 6) +: 8];
          if (stored_state != expected_states[commit_record*237 + state_index]) begin
            if (mismatch == 0)
              $display("%0d: S(%0d) context %0d is %02x, model %02x", cycle, commit_done_serial,
                       state_index, stored_state, expected_states[commit_record*237 + state_index]);
            mismatch = mismatch + 1;
          end
        end
        if (mismatch == 0)
          passed = passed + 1;
        else begin
          $display("%0d: S(%0d) differs in %0d contexts", cycle, commit_done_serial, mismatch);
          failed = failed + 1;
        end
        if ({2'b00, dut.flags} != expected_flags[commit_record]) begin
          $display("%0d: stored flags of %0d are %08x, model %08x", cycle, commit_done_serial,
                   {2'b00, dut.flags}, expected_flags[commit_record]);
          failed = failed + 1;
        end else begin
          passed = passed + 1;
        end

        elapsed = cycle - accept_cycle[commit_record];
        commit_cycles_total = commit_cycles_total + elapsed;
        if (elapsed > commit_cycles_max)
          commit_cycles_max = elapsed;
        if (elapsed < commit_cycles_min)
          commit_cycles_min = elapsed;
        // partitions of the sparse macroblocks, and all-nonzero macroblocks apart
        category = record_dense[commit_record] ? 3 : record_partition[commit_record];
        partition_total[category] = partition_total[category] + elapsed;
        partition_count[category] = partition_count[category] + 1;
        if (elapsed > partition_max[category])
          partition_max[category] = elapsed;
        if (commit_record > 0 && accept_cycle[commit_record] <= previous_done &&
            !record_dense[commit_record] && !record_dense[commit_record - 1]) begin
          chain_total = chain_total + cycle - previous_done;
          chain_count = chain_count + 1;
          if (cycle - previous_done > chain_max)
            chain_max = cycle - previous_done;
        end
      end
      previous_done = cycle;
      held_at_done = held_clocks;
      commit_record = commit_record + 1;
      done_count = done_count + 1;
      for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1)
        if (slot_busy[slot_index] && slot_serial[slot_index] == commit_done_serial &&
            !dropped_serials[commit_done_serial])
          slot_busy[slot_index] = 1'b0;
    end
  end

  // digest records, in commit order
  integer digest_word = 0;
  integer digest_mismatch = 0;

  reg digest_stale = 1'b0;
  reg digest_cut = 1'b0;
  reg [7:0] stale_serial;
  integer early_records = 0;

  // A record of a dropped macroblock may leave only if its first word left by the clock of the
  // restart, and then it must be whole. The restart set at a falling edge is taken at the next
  // rising edge, where cycle still reads the value that cut_cycle took.
  always @(posedge clock) begin
    if (digest_valid && digest_word == 0) begin
      digest_cut = digest_data[47:44] == 4'hd && cut_cycle[digest_data[35:28]] >= 0 &&
                   cut_frame[digest_data[35:28]] == digest_data[15:0];
      digest_stale = digest_cut || (digest_data[47:44] == 4'hd && abandoned_done &&
                                    digest_data[35:28] == abandoned_serial &&
                                    digest_data[15:0] == abandoned_frame);
      stale_serial = digest_data[35:28];
    end
    if (digest_valid && digest_stale) begin
      if (digest_word == 0 && digest_cut && cycle > cut_cycle[digest_data[35:28]]) begin
        $display("%0d: digest record of serial %0d, frame %0d, which a restart dropped", cycle,
                 digest_data[35:28], digest_data[15:0]);
        failed = failed + 1;
      end else if (digest_word == 0) begin
        $display("%0d: digest record of dropped serial %0d, frame %0d, begun %0s the restart", cycle,
                 digest_data[35:28], digest_data[15:0], digest_cut ? "in the clock of" : "before");
        early_records = early_records + 1;
      end
      if (digest_last != (digest_word == 7)) begin
        $display("%0d: digest_last on word %0d of a record of dropped serial %0d", cycle, digest_word,
                 stale_serial);
        failed = failed + 1;
      end
      digest_word = digest_word == 7 ? 0 : digest_word + 1;
    end else if (digest_valid) begin
      if (digest_record < expected_count &&
          digest_data != expected_digest[digest_record*8 + digest_word]) begin
        if (digest_mismatch == 0)
          $display("%0d: digest word %0d of record %0d is %012x, model %012x", cycle, digest_word,
                   digest_record, digest_data, expected_digest[digest_record*8 + digest_word]);
        digest_mismatch = digest_mismatch + 1;
      end
      if (digest_last != (digest_word == 7)) begin
        $display("%0d: digest_last on word %0d", cycle, digest_word);
        digest_mismatch = digest_mismatch + 1;
      end
      if (digest_word == 7) begin
        if (digest_mismatch == 0 && digest_record < expected_count)
          passed = passed + 1;
        else
          failed = failed + 1;
        digest_mismatch = 0;
        digest_word = 0;
        digest_record = digest_record + 1;
      end else begin
        digest_word = digest_word + 1;
      end
    end
  end

  // tables, then the run, then the summary
  reg [35:0] transition_words [0:63];
  reg [6:0]  init_states [0:12323];
  integer index, width_check;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("missing +vectors=FOLDER");
      $finish;
    end
    if (!$value$plusargs("tables=%s", tables)) begin
      $display("missing +tables=FOLDER");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_reads = $test$plusargs("random_reads");
    slow_lanes = $test$plusargs("slow_lanes");
    stimulus_random = 32'h9e3779b9 ^ seed;
    commit_random = 32'h85ebca6b ^ (seed << 3);
    read_random = 32'hc2b2ae35 ^ (seed << 7);
    lane_random = 32'h27d4eb2f ^ (seed << 11);

    $readmemh({tables, "/transitions.hex"}, transition_words);
    $readmemh({tables, "/init.hex"}, init_states);
    load_expected;

    repeat (4) @(posedge clock);
    @(negedge clock);
    reset_n = 1'b1;
    for (index = 0; index < 64; index = index + 1) begin
      @(negedge clock);
      table_write = 1'b1;
      table_address = index[5:0];
      table_data = transition_words[index];
    end
    @(negedge clock);
    table_write = 1'b0;
    for (index = 0; index < 12324; index = index + 1) begin
      @(negedge clock);
      init_write = 1'b1;
      init_address = index[13:0];
      init_data = init_states[index];
    end
    @(negedge clock);
    init_write = 1'b0;
    tables_loaded = 1'b1;
    progress = cycle;

    while (!(stimulus_done && commit_record == expected_count && digest_record == expected_count &&
             !busy) && cycle - progress < TIMEOUT)
      @(posedge clock);
    repeat (10) @(posedge clock);

    if (cycle - progress >= TIMEOUT) begin
      $display("%0d: no progress for %0d clocks: %0d of %0d commits, %0d digests, %0d broadcasts checked",
               cycle, TIMEOUT, commit_record, expected_count, digest_record, broadcast_record);
      failed = failed + 1;
    end
    if (digest_word != 0) begin
      $display("digest record cut after word %0d", digest_word - 1);
      failed = failed + 1;
    end
    if (broadcast_record != expected_count) begin
      $display("%0d of %0d generations broadcast and checked", broadcast_record, expected_count);
      failed = failed + 1;
    end

    $display("%0s: %0d macroblocks committed, %0d broadcasts, %0d clocks, %0d chroma format changes",
             folder, commit_record, broadcast_count, cycle, format_changes);
    if (commit_record > 0) begin
      $display("commit clocks (accept to done): min %0d, mean %0d, max %0d",
               commit_cycles_min, commit_cycles_total / commit_record, commit_cycles_max);
      for (index = 0; index < 4; index = index + 1)
        if (partition_count[index] > 0)
          $display("  %0s: %0d commits, mean %0d, max %0d",
                   index == 0 ? "Intra 4x4" : index == 1 ? "Intra 8x8" : index == 2 ? "Intra 16x16" :
                   "all nonzero", partition_count[index],
                   partition_total[index] / partition_count[index], partition_max[index]);
    end
    if (chain_count > 0)
      $display("back-to-back sparse commits (done to done): %0d, mean %0d, max %0d", chain_count,
               chain_total / chain_count, chain_max);
    if (broadcast_count > 0)
      $display("broadcast (first beat at the lanes to generation_ready): mean %0d, max %0d",
               broadcast_cycles_total / broadcast_count, broadcast_cycles_max);
    $display("broadcasts held by generation_free: %0d, %0d clocks in all", held_broadcasts, held_clocks);
    if (ready_count > 0)
      $display("commit n done to generation_ready of n + 1 (neighbor available, not held): %0d, min %0d, mean %0d, max %0d",
               ready_count, ready_min, ready_total / ready_count, ready_max);
    if (cut_count > 0)
      $display("restarts during the commit of a dropped macroblock: %0d, dropped generations broadcast before them: %0d",
               cut_count, dropped_broadcasts);
    if (early_records > 0)
      $display("digest records of dropped macroblocks begun by the clock of their restart: %0d",
               early_records);
    if (abandoned_states != 8'd0)
      $display("restarts abandoned a macroblock in states %b (bits: 1 INIT, 2 TERMS, 3 RUN, 4 FLAGS, 5 SNAP)",
               abandoned_states);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
