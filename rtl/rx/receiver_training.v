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

  localparam [47:0] TRAINING_A = 48'hffffff000000;
  localparam [47:0] TRAINING_B = 48'hfff000000000;

  localparam [2:0] PHASE_START = 3'd0;
  localparam [2:0] PHASE_SCAN = 3'd1;
  localparam [2:0] PHASE_SETTLE = 3'd2;
  localparam [2:0] PHASE_SET = 3'd3;
  localparam [2:0] PHASE_SLIP = 3'd4;
  localparam [2:0] PHASE_DESKEW = 3'd5;
  localparam [2:0] PHASE_CHECK = 3'd6;
  localparam [2:0] PHASE_DONE = 3'd7;

  // step lengths in words
  // Every step watches from word 8 to word 71 of its count, so it settles
  // for 8 words and watches 64.
  localparam [10:0] WATCH_FIRST = 11'd8;
  localparam [10:0] START_LAST = 11'd47;
  localparam [10:0] STEP_LAST = 11'd71;
  localparam [10:0] SEARCH_LAST = 11'd40;
  localparam [10:0] CHECK_LAST = 11'd1022;
  localparam [7:0]  MINIMUM_RUN = 8'd8;

  reg [2:0]  phase, phase_previous;
  reg        requested, failing;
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
  reg        tap_last;

  // pair datapath
  // Each pair slips its nibble by 0 to 3 bits and keeps its last 16 nibbles
  // in a LUT RAM. The scan reads the nibble 16 words back, and afterwards
  // the RAM is the word deskew delay of 1 to 4 words.
  reg  [35:0] previous;
  reg  [47:0] nibbles, aligned;
  reg  [23:0] slip;
  reg  [35:0] lag;
  reg  [3:0]  history_index;
  wire [47:0] delayed, delayed_word;
  reg  [11:0] mismatch, shows_a, shows_b;

  genvar pair;
  generate
    for (pair = 0; pair < 12; pair = pair + 1) begin : pairs
      wire [6:0] stream = {previous[3*pair +: 3], gearbox_data[4*pair +: 4]};
      wire [4:0] coarse = slip[2*pair+1] ? stream[6:2] : stream[4:0];
      wire [3:0] fine = slip[2*pair] ? coarse[4:1] : coarse[3:0];
      reg  [3:0] history [0:15];
      reg  [3:0] read_index;

      // the read index is set a clock ahead, so a new lag shows a clock late
      always @(posedge clock) begin
        history[history_index] <= nibbles[4*pair +: 4];
        read_index <= history_index + 4'd1 - {1'b0, lag[3*pair +: 3]};
      end

      assign delayed[4*pair +: 4] = history[read_index];

      always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
          previous[3*pair +: 3] <= 3'd0;
          nibbles[4*pair +: 4] <= 4'd0;
          aligned[4*pair +: 4] <= 4'd0;
          mismatch[pair] <= 1'b0;
          shows_a[pair] <= 1'b0;
          shows_b[pair] <= 1'b0;
        end else begin
          previous[3*pair +: 3] <= gearbox_data[4*pair +: 3];
          nibbles[4*pair +: 4] <= fine;
          shows_a[pair] <= fine == 4'b1100;
          shows_b[pair] <= fine == 4'b1000;
          aligned[4*pair +: 4] <= delayed[4*pair +: 4];
          mismatch[pair] <= delayed[4*pair +: 4] != nibbles[4*pair +: 4];
        end
      end

      // pair p carries bits 36+p, 24+p, 12+p and p, in that order
      assign word[36+pair] = aligned[4*pair+3];
      assign word[24+pair] = aligned[4*pair+2];
      assign word[12+pair] = aligned[4*pair+1];
      assign word[pair] = aligned[4*pair];
      assign delayed_word[36+pair] = delayed[4*pair+3];
      assign delayed_word[24+pair] = delayed[4*pair+2];
      assign delayed_word[12+pair] = delayed[4*pair+1];
      assign delayed_word[pair] = delayed[4*pair];
    end
  endgenerate

  // training words flagged in step with the word
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      word_training_a <= 1'b0;
      word_training_b <= 1'b0;
    end else begin
      word_training_a <= delayed_word == TRAINING_A;
      word_training_b <= delayed_word == TRAINING_B;
    end
  end

  // run tracker, one pair per clock
  // Each entry holds the current run of good steps, the longest run and the
  // step at which the longest run ended. Step results move through a shift
  // register in pair order.
  reg  [22:0] tracker [0:15];
  reg  [3:0]  engine_index, write_index;
  reg         engine_busy, engine_clear, write_pending, write_clear;
  reg  [6:0]  engine_tap, write_tap;
  reg  [11:0] error, error_latched;
  reg  [22:0] entry;
  reg         entry_error;

  // read stage, then compare and write back a clock later
  wire [7:0]  run = entry[22:15];
  wire [7:0]  best_length = entry[14:7];
  wire [6:0]  best_end = entry[6:0];
  wire [7:0]  run_next = entry_error ? 8'd0 : run + 8'd1;
  wire        longer = !entry_error && run >= best_length;
  wire [22:0] entry_next = write_clear ? 23'd0 :
                           {run_next, longer ? run_next : best_length,
                            longer ? write_tap : best_end};
  wire        engine_last = engine_index == 4'd11;

  always @(posedge clock) begin
    entry <= tracker[engine_index];
    if (write_pending)
      tracker[write_index] <= entry_next;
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
  wire grouping;
  wire [11:0] lag_grow;

  generate
    for (pair = 0; pair < 12; pair = pair + 1) begin : lags
      always @(posedge clock) begin
        if (phase == PHASE_START)
          lag[3*pair +: 3] <= 3'd0;
        else if (lag_grow[pair])
          lag[3*pair +: 3] <= lag[3*pair +: 3] + 3'd1;
      end
    end
  endgenerate

  // word alignment and deskew state
  reg  [11:0] pattern_good, locked, arrived;
  reg  [1:0]  round;
  reg  [2:0]  quiet;
  reg         group;
  reg  [2:0]  group_offset;
  reg         check_found;
  reg  [3:0]  check_index;

  reg         slip_decide, all_locked, all_arrived;
  wire [11:0] pattern_now = pattern_good & (shows_a | shows_b);
  wire [11:0] locked_next = locked | pattern_now;
  wire        check_match = check_index == 4'd0 ? word_training_b : word_training_a;

  // the deskew works on the 1000 flags a clock late
  reg  [11:0] shows_b_late;
  reg         any_b;
  wire [11:0] arrived_next = arrived | shows_b_late;
  wire        group_start = phase == PHASE_DESKEW && watch && !group && any_b && quiet == 3'd4;

  assign grouping = phase == PHASE_DESKEW && watch && group && group_offset != 3'd4;
  assign lag_grow = group_start ? shows_b_late : grouping ? arrived_next : 12'd0;

  always @(posedge clock or negedge reset_n) begin : sequencer
    reg restart, fail;
    integer index;
    if (!reset_n) begin
      phase <= PHASE_START;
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
      delay_load <= 12'hfff;
      delay_move <= 12'd0;
      delay_direction <= 1'b0;
      trained <= 1'b0;
      done <= 1'b0;
      failure <= 1'b0;
      phase_previous <= PHASE_START;
      requested <= 1'b0;
      failing <= 1'b0;
      slip <= 24'd0;
      history_index <= 4'd0;
      engine_index <= 4'd0;
      engine_busy <= 1'b0;
      engine_clear <= 1'b0;
      engine_tap <= 7'd0;
      write_index <= 4'd0;
      write_pending <= 1'b0;
      write_clear <= 1'b0;
      write_tap <= 7'd0;
      entry_error <= 1'b0;
      center <= 7'd0;
      short_run <= 1'b0;
      set_wait <= 2'd0;
      moves_left <= 7'd0;
      moving <= 1'b0;
      pair_select <= 12'd1;
      error <= 12'd0;
      error_latched <= 12'd0;
      pattern_good <= 12'hfff;
      locked <= 12'd0;
      arrived <= 12'd0;
      round <= 2'd0;
      quiet <= 3'd0;
      group <= 1'b0;
      group_offset <= 3'd0;
      shows_b_late <= 12'd0;
      any_b <= 1'b0;
      slip_decide <= 1'b0;
      all_locked <= 1'b0;
      all_arrived <= 1'b0;
      check_found <= 1'b0;
      check_index <= 4'd0;
    end else begin
      history_index <= history_index + 4'd1;
      shows_b_late <= shows_b;
      any_b <= |shows_b;
      slip_decide <= 1'b0;
      done <= 1'b0;

      // every failed pass goes back to the start phase, and only a request
      // does so otherwise
      phase_previous <= phase;
      requested <= start;
      failure <= phase == PHASE_START && phase_previous != PHASE_START && !requested;
      restart = 1'b0;
      fail = 1'b0;

      // tracker engine
      write_pending <= engine_busy;
      write_index <= engine_index;
      write_clear <= engine_clear;
      write_tap <= engine_tap;
      entry_error <= error_latched[0];
      center <= entry[6:0] - entry[14:8];
      short_run <= entry[14:7] < MINIMUM_RUN;
      if (engine_busy) begin
        engine_index <= engine_last ? 4'd0 : engine_index + 4'd1;
        error_latched <= error_latched >> 1;
        if (engine_last)
          engine_busy <= 1'b0;
      end

      // a failed step returns to the start in the clock after it
      if (start || failing) begin
        phase <= PHASE_START;
        restart = 1'b1;
        trained <= 1'b0;
        delay_move <= 12'd0;
      end else begin
        case (phase)
          PHASE_START: begin
            delay_load <= watch ? 12'd0 : 12'hfff;
            delay_direction <= 1'b0;
            tap <= 7'd0;
            tap_last <= 1'b0;
            slip <= 24'd0;
            error <= 12'd0;
            pattern_good <= 12'hfff;
            locked <= 12'd0;
            round <= 2'd0;
            if (at_load_end) begin
              engine_busy <= 1'b1;
              engine_index <= 4'd0;
              engine_clear <= 1'b1;
            end
            if (at_start_last) begin
              phase <= PHASE_SCAN;
              restart = 1'b1;
            end
          end

          // step 1: watch every tap, keep the longest good run per pair
          PHASE_SCAN: begin
            delay_move <= (count_zero && tap != 7'd0) ? 12'hfff : 12'd0;
            if (watch)
              error <= error | mismatch;
            if (at_step_last) begin
              error_latched <= error | mismatch;
              error <= 12'd0;
              engine_busy <= 1'b1;
              engine_index <= 4'd0;
              engine_clear <= 1'b0;
              engine_tap <= tap;
              restart = 1'b1;
              tap_last <= tap == 7'd126;
              if (tap_last)
                phase <= PHASE_SETTLE;
              else
                tap <= tap + 7'd1;
            end
          end

          PHASE_SETTLE: begin
            delay_direction <= 1'b1;
            set_wait <= 2'd3;
            pair_select <= 12'd1;
            if (!engine_busy && !write_pending)
              phase <= PHASE_SET;
          end

          // A run shorter than 8 steps fails the pass. The center follows
          // the pair index two clocks late and is taken in the third.
          PHASE_SET: begin
            if (set_wait != 2'd0) begin
              set_wait <= set_wait - 2'd1;
              moves_left <= ~center;
              moving <= center != 7'd127;
              if (set_wait == 2'd1)
                restart = 1'b1;
            end else if (short_run) begin
              fail = 1'b1;
            end else if (recount || !count[0]) begin
              delay_move <= moving ? pair_select : 12'd0;
            end else begin
              delay_move <= 12'd0;
              if (moving) begin
                moves_left <= moves_left - 7'd1;
                moving <= moves_left != 7'd1;
              end else begin
                engine_index <= engine_index + 4'd1;
                pair_select <= pair_select << 1;
                set_wait <= 2'd3;
                if (engine_last) begin
                  phase <= PHASE_SLIP;
                  restart = 1'b1;
                  engine_index <= 4'd0;
                end
              end
            end
          end

          // step 2: slip each pair until it shows 1100 and 1000 only
          // The round is judged in the clock after its last word.
          PHASE_SLIP: begin
            if (watch)
              pattern_good <= pattern_now;
            if (at_step_last) begin
              restart = 1'b1;
              slip_decide <= 1'b1;
              pattern_good <= 12'hfff;
              locked <= locked_next;
              all_locked <= &locked_next;
              for (index = 0; index < 12; index = index + 1)
                if (!locked_next[index])
                  slip[2*index +: 2] <= slip[2*index +: 2] + 2'd1;
            end
            if (slip_decide) begin
              if (all_locked) begin
                phase <= PHASE_DESKEW;
                quiet <= 3'd0;
                group <= 1'b0;
                arrived <= 12'd0;
              end else if (round == 2'd3) begin
                fail = 1'b1;
              end else begin
                round <= round + 2'd1;
              end
            end
          end

          // step 3: the 1000 nibbles of all pairs must fall within 4 words
          // A group starts at a 1000 nibble after 4 quiet words, so a group
          // that straddles the start of the watch is never taken. The group
          // is judged in the clock after its fourth word.
          PHASE_DESKEW: begin
            if (watch) begin
              if (!group) begin
                quiet <= any_b ? 3'd0 : (quiet == 3'd4 ? 3'd4 : quiet + 3'd1);
                if (group_start) begin
                  group <= 1'b1;
                  group_offset <= 3'd1;
                  arrived <= shows_b_late;
                  all_arrived <= &shows_b_late;
                end else if (at_step_last) begin
                  fail = 1'b1;
                end
              end else if (group_offset != 3'd4) begin
                arrived <= arrived_next;
                all_arrived <= &arrived_next;
                group_offset <= group_offset + 3'd1;
              end else if (all_arrived) begin
                phase <= PHASE_CHECK;
                check_found <= 1'b0;
                restart = 1'b1;
              end else begin
                fail = 1'b1;
              end
            end
          end

          // step 4: 1,024 words equal to the training block, counted from
          // the 1000 word, which the count restarts after
          PHASE_CHECK: begin
            if (check_found) begin
              check_index <= check_index + 4'd1;
              if (!check_match) begin
                fail = 1'b1;
              end else if (at_check_last) begin
                phase <= PHASE_DONE;
                trained <= 1'b1;
                done <= 1'b1;
              end
            end else if (watch) begin
              if (word_training_b) begin
                check_found <= 1'b1;
                check_index <= 4'd1;
                restart = 1'b1;
              end else if (at_search_last) begin
                fail = 1'b1;
              end
            end
          end

          default: ;
        endcase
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
