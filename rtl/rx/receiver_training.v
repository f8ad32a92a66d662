`timescale 1ps / 1ps

module receiver_training (
    input             clock,
    input             reset_n,
    input             start,
    input      [47:0] gearbox_data,
    output reg [11:0] delay_load,
    output reg [11:0] delay_move,
    output reg        delay_direction,
    output     [47:0] word,
    output reg        word_training_a,
    output reg        word_training_b,
    output reg        trained,
    output reg        done,
    output reg        failure
);

  // one-hot phase bits, each phase ending into the next
  localparam PHASE_START = 0;
  localparam PHASE_SCAN = 1;
  localparam PHASE_SETTLE = 2;
  localparam PHASE_SET = 3;
  localparam PHASE_SLIP = 4;
  localparam PHASE_DESKEW = 5;
  localparam PHASE_CHECK = 6;
  localparam PHASE_DONE = 7;

  // step lengths in words
  // Every step watches from word 8 to word 71 of its count, so it settles
  // for 8 words and watches 64.
  localparam [10:0] WATCH_FIRST = 11'd8;
  localparam [10:0] START_LAST = 11'd47;
  localparam [10:0] STEP_LAST = 11'd71;
  localparam [10:0] SEARCH_LAST = 11'd40;
  localparam [10:0] CHECK_LAST = 11'd1022;
  localparam [7:0]  MINIMUM_RUN = 8'd8;

  reg [7:0]  phase;
  reg        start_previous, requested, failing;
  reg [10:0] count;
  reg        recount, count_watch, count_load_end, count_start_last, count_step_last;
  reg        count_search_last, count_check_last;

  // A restart of the count is registered, and the clock after it counts as
  // word 0 whatever the count register holds. The decodes are registered a
  // clock ahead of the count they describe.
  wire count_zero = recount;
  wire watch = count_watch && !recount;
  wire at_load_end = count_load_end && !recount;
  wire at_start_last = count_start_last && !recount;
  wire at_step_last = count_step_last && !recount;
  wire at_search_last = count_search_last && !recount;
  wire at_check_last = count_check_last && !recount;
  reg [6:0]  tap;
  reg        tap_last, tap_moved;

  // pair datapath
  // Each pair slips its nibble by 0 to 3 bits and keeps its last 16 nibbles
  // in a LUT RAM. The scan reads the nibble 16 words back, and afterwards
  // the RAM is the word deskew delay of 1 to 4 words.
  reg  [35:0] previous;
  reg  [47:0] nibbles, aligned, aligned_late;
  reg  [23:0] slip;
  reg  [35:0] lag;
  wire [11:0] history_indices;
  wire [47:0] delayed;
  reg  [11:0] mismatch, shows_a, shows_b, pair_a, pair_b;

  // The history write index goes to every pair, so each group of four pairs
  // counts a copy of its own.
  genvar pair, quad;
  generate
    for (quad = 0; quad < 3; quad = quad + 1) begin : history_counters
      receiver_count #(
          .WIDTH(4)
      ) counter (
          .clock(clock),
          .reset_n(reset_n),
          .count(history_indices[4*quad +: 4])
      );
    end

    for (pair = 0; pair < 12; pair = pair + 1) begin : pairs
      wire [6:0] stream = {previous[3*pair +: 3], gearbox_data[4*pair +: 4]};
      wire [4:0] coarse = slip[2*pair+1] ? stream[6:2] : stream[4:0];
      wire [3:0] fine = slip[2*pair] ? coarse[4:1] : coarse[3:0];
      reg  [3:0] history [0:15];
      reg  [3:0] read_index;
      wire [3:0] history_index = history_indices[4*(pair/4) +: 4];

      // the read index is set a clock ahead, so a new lag shows a clock late
      always @(posedge clock) begin
        history[history_index] <= nibbles[4*pair +: 4];
        read_index <= history_index + 4'd1 - {1'b0, lag[3*pair +: 3]};
      end

      assign delayed[4*pair +: 4] = history[read_index];

      always @(posedge clock) begin
        previous[3*pair +: 3] <= gearbox_data[4*pair +: 3];
        nibbles[4*pair +: 4] <= fine;
        shows_a[pair] <= fine == 4'b1100;
        shows_b[pair] <= fine == 4'b1000;
        aligned[4*pair +: 4] <= delayed[4*pair +: 4];
        mismatch[pair] <= delayed[4*pair +: 4] != nibbles[4*pair +: 4];
        pair_a[pair] <= delayed[4*pair +: 4] == 4'b1100;
        pair_b[pair] <= delayed[4*pair +: 4] == 4'b1000;
      end

      // pair p carries bits 36+p, 24+p, 12+p and p, in that order
      assign word[36+pair] = aligned_late[4*pair+3];
      assign word[24+pair] = aligned_late[4*pair+2];
      assign word[12+pair] = aligned_late[4*pair+1];
      assign word[pair] = aligned_late[4*pair];
    end
  endgenerate

  // training words flagged in step with the word
  // The pairs are matched a clock ahead and joined here, so the word waits
  // a clock with them. TA shows 1100 and TB 1000 on every pair.
  always @(posedge clock) begin
    aligned_late <= aligned;
    word_training_a <= &pair_a;
    word_training_b <= &pair_b;
  end

  // run tracker, one pair per clock
  // Each entry holds the current run of good steps, the longest run and the
  // step at which the longest run ended. Step results move through a shift
  // register in pair order.
  reg  [22:0] tracker [0:15];
  reg  [3:0]  engine_index, write_index, written_index;
  reg         engine_busy, engine_clear, write_pending, write_clear, written_pending;
  reg  [6:0]  engine_tap, write_tap;
  reg  [11:0] error, error_latched;
  reg  [22:0] entry;
  reg         entry_error;

  // read stage, compare a clock later and write back a clock after that
  wire [7:0]  run = entry[22:15];
  wire [7:0]  best_length = entry[14:7];
  wire [6:0]  best_end = entry[6:0];
  wire [7:0]  run_next = entry_error ? 8'd0 : run + 8'd1;
  wire        longer = !entry_error && run >= best_length;
  wire [22:0] entry_next = write_clear ? 23'd0 :
                           {run_next, longer ? run_next : best_length,
                            longer ? write_tap : best_end};
  wire        engine_last = engine_index == 4'd11;

  // The setting steps through the pairs with an index of its own, so the
  // engine index is never loaded from the setting's move decisions. The
  // engine is idle while the setting runs.
  reg  [3:0]  set_index;
  wire        set_last = set_index == 4'd11;

  reg  [22:0] entry_written;

  always @(posedge clock) begin
    entry <= tracker[phase[PHASE_SET] ? set_index : engine_index];
    entry_written <= entry_next;
    written_index <= write_index;
    if (written_pending)
      tracker[written_index] <= entry_written;
  end

  // setting: one pair at a time steps back from tap 127 to its center,
  // 127 - center steps, which is the complement of the center
  reg  [6:0]  center, moves_left;
  reg         short_run, moving;
  reg  [1:0]  set_wait;
  reg  [11:0] pair_select;

  // word deskew
  // The lag is 0 for the scan, which reads 16 words back. A pair whose 1000
  // nibble comes t words after the first of the group grows to 4 - t. The
  // lag has no reset because the start phase, which follows reset, clears it.
  // The terms of each lag step are registered and the step is applied a
  // clock later, which only moves the deskew a clock within a group that the
  // check watches from word 8 onwards.
  wire        group_start, grouping;
  wire [11:0] arrived_next;
  reg         step_start, step_group;
  reg  [11:0] step_shows, step_arrived;
  wire [11:0] lag_step = step_start ? step_shows : step_group ? step_arrived : 12'd0;

  generate
    for (pair = 0; pair < 12; pair = pair + 1) begin : lags
      always @(posedge clock) begin
        if (phase[PHASE_START])
          lag[3*pair +: 3] <= 3'd0;
        else if (lag_step[pair])
          lag[3*pair +: 3] <= lag[3*pair +: 3] + 3'd1;
      end
    end
  endgenerate

  // word alignment state
  reg  [11:0] pattern_good, locked;
  reg  [1:0]  round;
  reg         check_found, check_first, round_last;
  reg  [3:0]  check_index;

  reg         slip_decide, all_locked;
  wire [11:0] pattern_now = pattern_good & (shows_a | shows_b);
  wire [11:0] locked_next = locked | pattern_now;
  wire        check_match = check_first ? word_training_b : word_training_a;

  // deskew state, a clock behind the watch
  // The group logic runs on the 1000 flags two clocks late and on a
  // registered copy of the deskew watch, so no count or phase decode sits in
  // front of it. The group is judged two clocks after its fourth word, when
  // all_arrived has caught up, and the registered verdict moves the phase a
  // clock later. The group flag stays set until the slip phase clears it, so
  // no group starts again after the verdict.
  reg  [11:0] shows_b_late, deskew_shows, arrived;
  reg         deskew_any, deskew_watch, deskew_last;
  reg  [1:0]  quiet;
  reg         quiet_full, group, all_arrived;
  reg  [4:0]  group_step;
  reg         deskew_pass, deskew_fail;
  wire        deskew_clear = phase[PHASE_SLIP] && slip_decide && all_locked;
  wire        group_judge = deskew_watch && group_step[4];

  assign arrived_next = arrived | deskew_shows;
  assign group_start = deskew_watch && !group && deskew_any && quiet_full;
  assign grouping = deskew_watch && |group_step[2:0];

  always @(posedge clock) begin
    step_start <= group_start;
    step_group <= grouping;
    step_shows <= deskew_shows;
    step_arrived <= arrived_next;
  end

  always @(posedge clock) begin
    shows_b_late <= shows_b;
    deskew_shows <= shows_b_late;
    deskew_any <= |shows_b_late;
  end

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      deskew_watch <= 1'b0;
      deskew_last <= 1'b0;
      quiet <= 2'd0;
      quiet_full <= 1'b0;
      group <= 1'b0;
      group_step <= 5'd0;
      arrived <= 12'd0;
      all_arrived <= 1'b0;
      deskew_pass <= 1'b0;
      deskew_fail <= 1'b0;
    end else begin
      deskew_watch <= phase[PHASE_DESKEW] && watch;
      deskew_last <= phase[PHASE_DESKEW] && at_step_last;
      all_arrived <= &arrived;
      deskew_pass <= group_judge && all_arrived;
      deskew_fail <= group_judge && !all_arrived ||
                     deskew_last && deskew_watch && !group && !group_start;

      if (deskew_clear) begin
        quiet <= 2'd0;
        quiet_full <= 1'b0;
        group <= 1'b0;
        group_step <= 5'd0;
        arrived <= 12'd0;
      end else if (deskew_watch) begin
        group_step <= {group_step[3:0], group_start};
        if (!group) begin
          quiet <= deskew_any ? 2'd0 : quiet + {1'b0, !quiet_full};
          quiet_full <= !deskew_any && (quiet_full || quiet == 2'd3);
        end
        if (group_start) begin
          group <= 1'b1;
          arrived <= deskew_shows;
        end else if (grouping) begin
          arrived <= arrived_next;
        end
      end
    end
  end

  // phase steps
  // The start request is taken a clock late, so the framer's retrain
  // register drives one flip-flop here and not the whole sequencer. The
  // framer leaves its running state in the clock it asks, so the extra clock
  // of a trained side is never used. Each phase bit is set from its own end
  // term and that of the phase before, never from one shared decode.
  reg         start_registered;
  wire        restart_all = start_registered || failing;
  wire [7:0]  leave;

  assign leave[PHASE_START] = at_start_last;
  assign leave[PHASE_SCAN] = at_step_last && tap_last;
  assign leave[PHASE_SETTLE] = !engine_busy && !write_pending && !written_pending;
  assign leave[PHASE_SET] = set_wait == 2'd0 && !short_run && !recount && count[0] && !moving &&
                            set_last;
  assign leave[PHASE_SLIP] = slip_decide && all_locked;
  assign leave[PHASE_DESKEW] = deskew_pass;
  assign leave[PHASE_CHECK] = check_found && check_match && at_check_last;
  assign leave[PHASE_DONE] = 1'b0;

  wire [7:0]  phase_next = restart_all ? 8'd1 : phase & ~leave | {phase[6:0] & leave[6:0], 1'b0};

  // count restarts and failed steps, as flat ors of short terms
  wire restart = restart_all ||
                 phase[PHASE_START] && at_start_last ||
                 phase[PHASE_SCAN] && at_step_last ||
                 phase[PHASE_SET] && set_wait == 2'd1 ||
                 phase[PHASE_SET] && leave[PHASE_SET] ||
                 phase[PHASE_SLIP] && at_step_last ||
                 phase[PHASE_DESKEW] && leave[PHASE_DESKEW] ||
                 phase[PHASE_CHECK] && !check_found && watch && word_training_b;
  wire fail = !restart_all && (
                 phase[PHASE_SET] && set_wait == 2'd0 && short_run ||
                 phase[PHASE_SLIP] && slip_decide && !all_locked && round_last ||
                 phase[PHASE_DESKEW] && deskew_fail ||
                 phase[PHASE_CHECK] && check_found && !check_match ||
                 phase[PHASE_CHECK] && !check_found && !word_training_b && at_search_last);

  // tracker and setting datapath, qualified by the engine and the phase
  always @(posedge clock) begin
    write_index <= engine_index;
    write_clear <= engine_clear;
    write_tap <= engine_tap;
    entry_error <= error_latched[0];
    center <= entry[6:0] - entry[14:8];
    short_run <= entry[14:7] < MINIMUM_RUN;
    if (engine_busy)
      error_latched <= error_latched >> 1;
    if (phase[PHASE_SCAN] && at_step_last)
      error_latched <= error | mismatch;
    if (phase[PHASE_SCAN] && at_step_last)
      engine_tap <= tap;
    if (phase[PHASE_START] || phase[PHASE_SCAN] && at_step_last)
      error <= 12'd0;
    else if (phase[PHASE_SCAN] && watch)
      error <= error | mismatch;
    if (phase[PHASE_SET] && set_wait != 2'd0)
      moves_left <= ~center;
    else if (phase[PHASE_SET] && !short_run && !recount && count[0] && moving)
      moves_left <= moves_left - 7'd1;
  end

  always @(posedge clock or negedge reset_n) begin : sequencer
    integer index;
    if (!reset_n) begin
      phase <= 8'd1;
      start_registered <= 1'b0;
      count <= 11'd0;
      recount <= 1'b1;
      count_watch <= 1'b0;
      count_load_end <= 1'b0;
      count_start_last <= 1'b0;
      count_step_last <= 1'b0;
      count_search_last <= 1'b0;
      count_check_last <= 1'b0;
      tap <= 7'd0;
      tap_last <= 1'b0;
      tap_moved <= 1'b0;
      delay_load <= 12'hfff;
      delay_move <= 12'd0;
      delay_direction <= 1'b0;
      trained <= 1'b0;
      done <= 1'b0;
      failure <= 1'b0;
      start_previous <= 1'b1;
      requested <= 1'b0;
      failing <= 1'b0;
      slip <= 24'd0;
      engine_index <= 4'd0;
      set_index <= 4'd0;
      engine_busy <= 1'b0;
      engine_clear <= 1'b0;
      write_pending <= 1'b0;
      written_pending <= 1'b0;
      moving <= 1'b0;
      set_wait <= 2'd0;
      pair_select <= 12'd1;
      pattern_good <= 12'hfff;
      locked <= 12'd0;
      round <= 2'd0;
      slip_decide <= 1'b0;
      all_locked <= 1'b0;
      check_found <= 1'b0;
      check_index <= 4'd0;
      check_first <= 1'b1;
      round_last <= 1'b0;
    end else begin
      start_registered <= start;
      slip_decide <= 1'b0;
      done <= 1'b0;
      phase <= phase_next;

      // every failed pass goes back to the start phase, and only a request
      // does so otherwise
      start_previous <= phase[PHASE_START];
      requested <= start_registered;
      round_last <= round == 2'd3;
      failure <= phase[PHASE_START] && !start_previous && !requested;

      // tracker engine
      write_pending <= engine_busy;
      written_pending <= write_pending;
      if (engine_busy) begin
        engine_index <= engine_last ? 4'd0 : engine_index + 4'd1;
        if (engine_last)
          engine_busy <= 1'b0;
      end

      // a failed step returns to the start in the clock after it
      if (restart_all) begin
        trained <= 1'b0;
        delay_move <= 12'd0;
      end else begin
        if (phase[PHASE_START]) begin
          delay_load <= watch ? 12'd0 : 12'hfff;
          delay_direction <= 1'b0;
          tap <= 7'd0;
          tap_last <= 1'b0;
          tap_moved <= 1'b0;
          slip <= 24'd0;
          pattern_good <= 12'hfff;
          locked <= 12'd0;
          round <= 2'd0;
          if (at_load_end) begin
            engine_busy <= 1'b1;
            engine_index <= 4'd0;
            engine_clear <= 1'b1;
          end
        end

        // step 1: watch every tap, keep the longest good run per pair
        if (phase[PHASE_SCAN]) begin
          // tap_moved stands for tap != 0, to keep the compare off the
          // path to the per-pair move registers
          delay_move <= count_zero && tap_moved ? 12'hfff : 12'd0;
          if (at_step_last) begin
            engine_busy <= 1'b1;
            engine_index <= 4'd0;
            engine_clear <= 1'b0;
            tap_last <= tap == 7'd126;
            tap_moved <= 1'b1;
            if (!tap_last)
              tap <= tap + 7'd1;
          end
        end

        if (phase[PHASE_SETTLE]) begin
          delay_direction <= 1'b1;
          set_wait <= 2'd3;
          set_index <= 4'd0;
          pair_select <= 12'd1;
        end

        // A run shorter than 8 steps fails the pass. The center follows
        // the pair index two clocks late and is taken in the third.
        if (phase[PHASE_SET]) begin
          if (set_wait != 2'd0) begin
            set_wait <= set_wait - 2'd1;
            moving <= center != 7'd127;
          end else if (!short_run && (recount || !count[0])) begin
            delay_move <= moving ? pair_select : 12'd0;
          end else if (!short_run) begin
            delay_move <= 12'd0;
            if (moving) begin
              moving <= moves_left != 7'd1;
            end else begin
              set_index <= set_last ? 4'd0 : set_index + 4'd1;
              pair_select <= pair_select << 1;
              set_wait <= 2'd3;
            end
          end
        end

        // step 2: slip each pair until it shows 1100 and 1000 only
        // The round is judged in the clock after its last word.
        if (phase[PHASE_SLIP]) begin
          if (watch)
            pattern_good <= pattern_now;
          if (at_step_last) begin
            slip_decide <= 1'b1;
            pattern_good <= 12'hfff;
            locked <= locked_next;
            all_locked <= &locked_next;
            for (index = 0; index < 12; index = index + 1)
              if (!locked_next[index])
                slip[2*index +: 2] <= slip[2*index +: 2] + 2'd1;
          end
          if (slip_decide && !all_locked && round != 2'd3)
            round <= round + 2'd1;
        end

        // step 3: the 1000 nibbles of all pairs must fall within 4 words
        // A group starts at a 1000 nibble after 4 quiet words, so a group
        // that straddles the start of the watch is never taken. The deskew
        // state above carries it out.
        if (phase[PHASE_DESKEW])
          check_found <= 1'b0;

        // step 4: 1,024 words equal to the training block, counted from
        // the 1000 word, which the count restarts after
        if (phase[PHASE_CHECK]) begin
          if (check_found) begin
            check_index <= check_index + 4'd1;
            check_first <= check_index == 4'd15;
            if (check_match && at_check_last) begin
              trained <= 1'b1;
              done <= 1'b1;
            end
          end else if (watch) begin
            if (word_training_b) begin
              check_found <= 1'b1;
              check_index <= 4'd1;
              check_first <= 1'b0;
            end
          end
        end
      end

      failing <= fail;

      // count and its decode
      recount <= restart;
      if (recount) begin
        count <= 11'd1;
        count_watch <= 1'b0;
        count_load_end <= 1'b0;
        count_start_last <= 1'b0;
        count_step_last <= 1'b0;
        count_search_last <= 1'b0;
        count_check_last <= 1'b0;
      end else begin
        count <= count + 11'd1;
        count_watch <= count >= WATCH_FIRST - 11'd1;
        count_load_end <= count == WATCH_FIRST - 11'd1;
        count_start_last <= count == START_LAST - 11'd1;
        count_step_last <= count == STEP_LAST - 11'd1;
        count_search_last <= count == SEARCH_LAST - 11'd1;
        count_check_last <= count == CHECK_LAST - 11'd1;
      end
    end
  end

endmodule
