`timescale 1ns / 1ps

module trace_tb;

  parameter SEED = 1;

  localparam IMAGE_WIDTH = 20;
  localparam IMAGE_BYTES = 1 << IMAGE_WIDTH;
  localparam RESULT_WORDS_420 = 98;
  localparam RESULT_WORDS_422 = 109;
  localparam DIGEST_WORDS = 8;
  localparam UNIT_BYTES = 636;
  localparam TRACE_DEPTH = 2048;
  localparam MAX_IDS = 4096;
  localparam SMALL_RING = 14;
  localparam real REFRESH_LIMIT = 7812.5;

  integer passed = 0;
  integer failed = 0;

  task check;
    input condition;
    input [8*64-1:0] name;
    begin
      if (condition === 1'b1) begin
        passed = passed + 1;
      end else begin
        failed = failed + 1;
        $display("FAIL %0s at %0.1f ns", name, $realtime);
      end
    end
  endtask

  // clocks
  reg core_clock = 1'b0;
  reg sdram_clock = 1'b0;
  reg usb_clock = 1'b0;

  always #10.0 core_clock = ~core_clock;
  always #5.0 sdram_clock = ~sdram_clock;
  initial begin
    #3.1;
    forever #8.333 usb_clock = ~usb_clock;
  end

  // device under test
  reg         core_reset = 1'b1;
  reg         sdram_power_on_reset = 1'b1;
  reg         sdram_reset = 1'b1;
  reg         usb_reset = 1'b1;
  reg         trace_enable = 1'b1;
  reg         chroma_422 = 1'b0;
  reg  [4:0]  trace_ring = 5'd26;
  reg         trace_valid = 1'b0;
  reg  [47:0] trace_data = 48'd0;
  reg         trace_last = 1'b0;
  reg         readback_start = 1'b0;
  reg  [25:0] readback_offset = 26'd0;
  reg  [25:0] readback_length = 26'd0;
  reg         readback_ready = 1'b0;
  wire        readback_busy, readback_aborted, readback_valid;
  wire [7:0]  readback_byte;

  wire [11:0] trace_level, readback_level;
  wire [31:0] trace_pointer;
  wire        sdram_ready, trace_unit_written, trace_unit_dropped, trace_restarted;

  wire        sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0]  sdram_ba;
  wire [12:0] sdram_address;
  wire [3:0]  sdram_dqm;
  wire [31:0] sdram_dq_out;
  wire        sdram_dq_enable;
  wire [31:0] dq;

  trace_capture dut (
      .core_clock(core_clock),
      .core_reset(core_reset),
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
      .sdram_address(sdram_address),
      .sdram_dqm(sdram_dqm),
      .sdram_dq_out(sdram_dq_out),
      .sdram_dq_enable(sdram_dq_enable),
      .sdram_dq_in(dq),
      .usb_clock(usb_clock),
      .usb_reset(usb_reset),
      .readback_start(readback_start),
      .readback_offset(readback_offset),
      .readback_length(readback_length),
      .readback_busy(readback_busy),
      .readback_aborted(readback_aborted),
      .readback_valid(readback_valid),
      .readback_ready(readback_ready),
      .readback_byte(readback_byte)
  );

  // pins, 1 ns clock to output
  wire        cke_pin, cs_n_pin, ras_n_pin, cas_n_pin, we_n_pin;
  wire [1:0]  ba_pin;
  wire [12:0] address_pin;
  wire [3:0]  dqm_pin;

  assign #1 {cke_pin, cs_n_pin, ras_n_pin, cas_n_pin, we_n_pin, ba_pin, address_pin, dqm_pin} =
      {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_address, sdram_dqm};
  assign #1 dq = sdram_dq_enable ? sdram_dq_out : 32'hzzzzzzzz;

  sdram_model memory (
      .clock(sdram_clock),
      .cke(cke_pin),
      .cs_n(cs_n_pin),
      .ras_n(ras_n_pin),
      .cas_n(cas_n_pin),
      .we_n(we_n_pin),
      .ba(ba_pin),
      .address(address_pin),
      .dqm(dqm_pin),
      .dq(dq)
  );

  // record contents
  function [47:0] pattern;
    input integer id;
    input digest;
    input integer index;
    reg [63:0] mix;
    begin
      mix = {28'd0, id[19:0], digest, index[14:0]} * 64'h9e3779b97f4a7c15;
      mix = mix ^ (mix >> 29);
      pattern = mix[47:0];
    end
  endfunction

  function [47:0] record_word;
    input integer id;
    input digest;
    input integer index;
    input integer length;
    reg [47:0] value;
    begin
      value = pattern(id, digest, index);
      if (index == 0)
        record_word = {digest ? 4'hd : 4'h1, 8'h00, id[19:0], value[15:4],
                       !digest && length == RESULT_WORDS_422, value[2:0]};
      else if (!digest && index == length - 1)
        record_word = {4'he, 28'd0, value[15:0]};
      else
        record_word = value;
    end
  endfunction

  // per unit: result length, and whether its header found trace disabled
  integer result_words [0:MAX_IDS-1];
  reg     unit_uncounted [0:MAX_IDS-1];
  reg     unit_seen [0:MAX_IDS-1];
  integer digest_count [0:MAX_IDS-1];
  integer index_init;

  initial
    for (index_init = 0; index_init < MAX_IDS; index_init = index_init + 1) begin
      result_words[index_init] = RESULT_WORDS_420;
      unit_uncounted[index_init] = 1'b0;
      unit_seen[index_init] = 1'b0;
      digest_count[index_init] = -1;
    end

  // trace source, core domain, one unit per macroblock
  reg     source_enable = 1'b0;
  reg     source_full_rate = 1'b0;
  integer source_macroblocks = 0;
  integer source_next_id = 0;
  integer source_cycle = 0;
  integer source_next_start = 0;
  reg     source_in_record = 1'b0;
  reg     source_digest = 1'b0;
  integer source_id = 0;
  integer source_index = 0;
  integer source_length = 0;
  integer source_gap = 0;
  reg     source_start_now = 1'b0;
  reg     source_access_after_reset = 1'b0;
  integer source_seed = SEED;
  integer source_interrupted_id = -1;
  real    source_last_word_time = 0.0;

  function source_idle;
    input dummy;
    source_idle = source_macroblocks == 0 && !source_in_record;
  endfunction

  task source_step;
    begin
      trace_valid <= 1'b0;
      trace_last <= 1'b0;
      if (source_enable && !source_in_record && source_macroblocks > 0 &&
          (source_cycle >= source_next_start || source_start_now)) begin
        source_in_record = 1'b1;
        source_digest = 1'b0;
        source_id = source_next_id;
        source_next_id = source_next_id + 1;
        source_index = 0;
        source_length = chroma_422 ? RESULT_WORDS_422 : RESULT_WORDS_420;
        result_words[source_id] = source_length;
        unit_uncounted[source_id] = !trace_enable;
        source_gap = 0;
        source_macroblocks = source_macroblocks - 1;
        source_start_now = 1'b0;
        // 694 core clocks per macroblock on average, 45.8 MB/s
        source_next_start = source_cycle + (source_full_rate ? 0 : 594 + {$random(source_seed)} % 201);
      end
      if (source_enable && source_in_record) begin
        if (source_gap > 0) begin
          source_gap = source_gap - 1;
        end else begin
          trace_valid <= 1'b1;
          trace_data <= record_word(source_id, source_digest, source_index, source_length);
          trace_last <= source_index == source_length - 1;
          source_last_word_time = $realtime;
          source_index = source_index + 1;
          if (source_index == source_length) begin
            source_index = 0;
            if (!source_digest) begin
              source_digest = 1'b1;
              source_length = DIGEST_WORDS;
            end else begin
              source_in_record = 1'b0;
            end
          end
          if (!source_full_rate && {$random(source_seed)} % 8 == 0)
            source_gap = 1 + {$random(source_seed)} % 2;
        end
      end
    end
  endtask

  always @(posedge core_clock) begin
    source_cycle = source_cycle + 1;
    if (core_reset) begin
      trace_valid <= 1'b0;
      trace_last <= 1'b0;
      if (source_in_record) begin
        source_interrupted_id = source_id;
        source_in_record = 1'b0;
      end
    end else begin
      source_step;
    end
  end

  // a unit starts in the first cycle after the core reset ends
  always @(negedge core_reset)
    if (source_access_after_reset) begin
      source_start_now = 1'b1;
      source_step;
    end

  // parser of the read-back stream
  reg [7:0]  image [0:IMAGE_BYTES-1];
  reg [63:0] parse_total = 64'd0;
  reg [47:0] parse_word = 48'd0;
  integer    parse_bytes = 0;
  integer    parse_index = 0;
  integer    parse_length = 0;
  integer    parse_id = 0;
  reg        parse_digest = 1'b0;
  reg        parse_digest_due = 1'b0;
  integer    parse_next = 0;
  integer    parse_skipped = 0;
  integer    parse_skipped_total = 0;
  integer    parse_units = 0;
  reg        parse_failed = 1'b0;
  reg        parse_relax = 1'b0;
  integer    parse_relax_from = 0;
  integer    parse_nonzero_counts = 0;

  task parse_error;
    input [8*64-1:0] message;
    begin
      if (!parse_failed)
        $display("parse error at stream byte %0d: %0s (unit %0d, word %0d)",
                 parse_total, message, parse_id, parse_index);
      parse_failed = 1'b1;
    end
  endtask

  task parse_restart;
    begin
      parse_total = 64'd0;
      parse_bytes = 0;
      parse_index = 0;
      parse_digest_due = 1'b0;
    end
  endtask

  task parse_word_done;
    input [47:0] word;
    integer id;
    reg [47:0] expected;
    begin
      if (parse_index == 0) begin
        id = word[35:16];
        if (parse_digest_due) begin
          // the digest of the same unit follows its result
          if (word[47:44] != 4'hd || id != parse_id)
            parse_error("unit without its digest");
          parse_digest = 1'b1;
          parse_length = DIGEST_WORDS;
        end else if (word[47:44] != 4'h1) begin
          parse_error("unit does not start with a result");
        end else if (id >= MAX_IDS || id < parse_next) begin
          parse_error("unit order");
        end else begin
          parse_id = id;
          parse_digest = 1'b0;
          parse_length = result_words[id];
          while (parse_next < id) begin
            if (!unit_uncounted[parse_next]) begin
              parse_skipped = parse_skipped + 1;
              parse_skipped_total = parse_skipped_total + 1;
            end
            parse_next = parse_next + 1;
          end
          parse_next = id + 1;
          unit_seen[id] = 1'b1;
        end
      end
      expected = record_word(parse_id, parse_digest, parse_index, parse_length);
      if (parse_digest && parse_index == 2) begin
        if (word[47:16] !== expected[47:16])
          parse_error("digest word 2");
        digest_count[parse_id] = word[15:0];
        if (word[15:0] != 16'd0)
          parse_nonzero_counts = parse_nonzero_counts + 1;
        // after a flush the count covers refused units only
        if (parse_relax && parse_id >= parse_relax_from) begin
          if (word[15:0] > parse_skipped)
            parse_error("drop count above the units missing");
          parse_relax = 1'b0;
        end else if (word[15:0] != parse_skipped) begin
          parse_error("drop count differs from the units missing");
        end
        parse_skipped = 0;
      end else if (word !== expected) begin
        parse_error("record word");
      end
      parse_index = parse_index + 1;
      if (parse_index == parse_length) begin
        parse_index = 0;
        parse_digest_due = !parse_digest;
        if (parse_digest)
          parse_units = parse_units + 1;
      end
    end
  endtask

  task parse_byte;
    input [7:0] value;
    begin
      image[parse_total % IMAGE_BYTES] = value;
      parse_total = parse_total + 64'd1;
      parse_word = {parse_word[39:0], value};
      parse_bytes = parse_bytes + 1;
      if (parse_bytes == 6) begin
        parse_bytes = 0;
        if (!parse_failed)
          parse_word_done(parse_word);
      end
    end
  endtask

  // host, usb domain
  integer    host_seed = SEED + 7;
  integer    ready_mode = 0;
  integer    ready_phase = 0;
  integer    host_delivered = 0;
  integer    host_mismatches = 0;
  reg        host_refused = 1'b0;
  reg [25:0] host_offset_bias = 26'd0;
  real       host_rate = 0.0;
  integer    ring_width = 26;
  reg [63:0] ring_bytes = 64'd1 << 26;

  // absolute position of the ring end, wraps modulo 64
  function [63:0] committed_total;
    input dummy;
    committed_total = trace_pointer[31:26] * ring_bytes + trace_pointer[25:0];
  endfunction

  task drive_ready;
    begin
      ready_phase = (ready_phase + 1) % 3;
      case (ready_mode)
        0: readback_ready <= 1'b1;
        1: readback_ready <= ready_phase != 0;
        default: readback_ready <= {$random(host_seed)} % 2;
      endcase
    end
  endtask

  // Reads length bytes from the ring at stream position total_start, and
  // either parses them or compares them with the image. Stops early when
  // the port drops busy (an aborted read).
  task host_read;
    input [63:0] total_start;
    input integer length;
    input compare;
    integer idle_cycles;
    integer cycles;
    real    first_time;
    reg [63:0] position;
    begin
      host_delivered = 0;
      host_mismatches = 0;
      host_refused = 1'b0;
      idle_cycles = 0;
      @(posedge usb_clock);
      while (readback_busy !== 1'b0 && idle_cycles < 100000) begin
        @(posedge usb_clock);
        idle_cycles = idle_cycles + 1;
      end
      readback_start <= 1'b1;
      // the port takes the offset modulo the ring size itself
      readback_offset <= total_start[25:0] + host_offset_bias;
      readback_length <= length;
      @(posedge usb_clock);
      readback_start <= 1'b0;
      drive_ready;
      idle_cycles = 0;
      cycles = 0;
      first_time = 0.0;
      while (host_delivered < length && idle_cycles < 20000) begin
        @(posedge usb_clock);
        cycles = cycles + 1;
        if (readback_valid === 1'b1 && readback_ready === 1'b1) begin
          position = total_start + host_delivered;
          if (host_delivered == 0)
            first_time = $realtime;
          if (compare) begin
            if (readback_byte !== image[position % IMAGE_BYTES])
              host_mismatches = host_mismatches + 1;
          end else begin
            parse_byte(readback_byte);
          end
          host_delivered = host_delivered + 1;
          idle_cycles = 0;
        end else begin
          idle_cycles = idle_cycles + 1;
        end
        if (cycles > 2 && readback_busy === 1'b0 && host_delivered < length)
          idle_cycles = 20000;
        drive_ready;
      end
      readback_ready <= 1'b0;
      if (host_delivered > 1)
        host_rate = (host_delivered - 1) * 1000.0 / ($realtime - first_time);
    end
  endtask

  task chase;
    input integer max_chunk;
    reg [63:0] total;
    integer length;
    begin
      total = committed_total(0);
      while (total > parse_total && !parse_failed) begin
        length = 1 + {$random(host_seed)} % max_chunk;
        if (length > total - parse_total)
          length = total - parse_total;
        host_read(parse_total, length, 1'b0);
        if (host_delivered != length)
          parse_error("chase read cut short");
        total = committed_total(0);
      end
    end
  endtask

  // follows the writer until the source is idle and the ring is still
  task chase_until_settled;
    input integer max_chunk;
    reg [63:0] total;
    integer quiet;
    begin
      quiet = 0;
      while (quiet < 3 && !parse_failed) begin
        chase(max_chunk);
        #1000;
        total = committed_total(0);
        if (source_idle(0) && total == parse_total)
          quiet = quiet + 1;
        else
          quiet = 0;
      end
    end
  endtask

  task release_all;
    begin
      fork
        begin @(posedge sdram_clock); sdram_power_on_reset <= 1'b0; sdram_reset <= 1'b0; end
        begin @(posedge core_clock); core_reset <= 1'b0; end
        begin @(posedge usb_clock); usb_reset <= 1'b0; end
      join
    end
  endtask

  // monitors
  integer max_trace_level = 0;
  integer units_written = 0;
  integer units_dropped = 0;
  integer restarts = 0;
  reg [63:0] committed_seen = 64'd0;
  real       commit_change_time = 0.0;

  always @(posedge core_clock) begin
    if (trace_level > max_trace_level)
      max_trace_level = trace_level;
    if (trace_unit_written === 1'b1)
      units_written = units_written + 1;
    if (trace_unit_dropped === 1'b1)
      units_dropped = units_dropped + 1;
    if (trace_restarted === 1'b1)
      restarts = restarts + 1;
    if (committed_total(0) != committed_seen) begin
      committed_seen = committed_total(0);
      commit_change_time = $realtime;
    end
  end

  // every unit admitted with room for all of it
  integer admitted = 0;
  integer overfilled = 0;

  always @(posedge core_clock)
    if (dut.tap.opens_unit && dut.tap.kept_now) begin
      admitted = admitted + 1;
      if (dut.tap.level_pending + (chroma_422 ? 117 : 106) > TRACE_DEPTH)
        overfilled = overfilled + 1;
    end

  // the arbiter decides on the requests of the clock before an ACTIVE
  integer contested = 0;
  integer priority_violations = 0;
  reg     write_request_seen = 1'b0;
  reg     read_request_seen = 1'b0;

  always @(posedge sdram_clock) begin
    if (dut.controller.start_access) begin
      if (write_request_seen && read_request_seen)
        contested = contested + 1;
      if (write_request_seen && !dut.controller.choose_write)
        priority_violations = priority_violations + 1;
    end
    write_request_seen = dut.write_request;
    read_request_seen = dut.read_request;
  end

  integer model_errors;
  integer dropped_before, skipped_before, written_before, units_before, restarts_before;
  integer first_id;
  integer macroblock_base;
  reg [63:0] total;
  real    minimum_rate;
  integer reads_before, writes_before, refreshes_before;
  real    time_mark;

  task begin_test;
    input [8*24-1:0] name;
    begin
      $display("test %0s at %0.1f us", name, $realtime / 1000.0);
      model_errors = memory.error_count;
    end
  endtask

  task end_test;
    input [8*24-1:0] name;
    begin
      check(!parse_failed, {name, ": stream parses"});
      check(memory.error_count == model_errors, {name, ": no SDRAM command or timing violation"});
    end
  endtask

  task wait_macroblocks;
    input integer count;
    begin
      while (source_next_id < count) begin
        chase(3000);
        #500;
      end
    end
  endtask

  // tests
  initial begin
    $display("trace_tb: seed %0d", SEED);

    begin_test("power_up");
    #100;
    release_all;
    while (sdram_ready !== 1'b1 && $realtime < 260000.0)
      @(posedge core_clock);
    $display("  controller ready at %0.2f us", $realtime / 1000.0);
    check(memory.initialized === 1'b1, "power_up: initialization sequence accepted");
    check($realtime >= 200000.0 && $realtime < 202000.0, "power_up: ready 200 us after reset");
    check(memory.error_count == 0, "power_up: no SDRAM violation");

    // normal rate, reads at full speed
    begin_test("stream");
    reads_before = memory.read_count;
    writes_before = memory.write_count;
    refreshes_before = memory.refresh_count;
    time_mark = $realtime;
    source_macroblocks = 45;
    source_enable = 1'b1;
    minimum_rate = 1000.0;
    while (!source_idle(0) && !parse_failed) begin
      chase(3000);
      if (parse_total > 8192) begin
        host_read(parse_total - 8192, 8192, 1'b1);
        check(host_mismatches == 0 && host_delivered == 8192, "stream: re-read matches");
        if (host_rate < minimum_rate)
          minimum_rate = host_rate;
      end
      #2000;
    end
    chase_until_settled(3000);
    $display("  %0d units, %0d bytes, slowest re-read %0.1f MB/s", parse_units, parse_total, minimum_rate);
    $display("  SDRAM bursts: %0d writes, %0d reads, %0d refreshes in %0.1f us",
             memory.write_count - writes_before, memory.read_count - reads_before,
             memory.refresh_count - refreshes_before, ($realtime - time_mark) / 1000.0);
    // the tail of the last unit is written after the idle time
    $display("  last unit committed %0.2f us after its last word",
             (commit_change_time - source_last_word_time) / 1000.0);
    check(committed_total(0) == 45 * UNIT_BYTES && commit_change_time > source_last_word_time &&
          commit_change_time < source_last_word_time + 5000.0, "stream: last unit committed within 5 us");
    check(parse_units == 45 && units_written == 45, "stream: every unit written and read back");
    check(parse_skipped_total == 0 && units_dropped == 0, "stream: nothing dropped");
    check(minimum_rate >= 40.0, "stream: read-back at 40 MB/s or more during capture");
    end_test("stream");

    // overflow, macroblocks back to back at one word per clock
    begin_test("overflow");
    dropped_before = units_dropped;
    skipped_before = parse_skipped_total;
    written_before = units_written;
    units_before = parse_units;
    max_trace_level = 0;
    source_full_rate = 1'b1;
    source_macroblocks = 80;
    while (!source_idle(0) && !parse_failed) begin
      chase(4000);
      #500;
    end
    source_full_rate = 1'b0;
    source_macroblocks = 4;
    chase_until_settled(4000);
    $display("  %0d units dropped, peak trace fifo level %0d, %0d digests marked",
             units_dropped - dropped_before, max_trace_level, parse_nonzero_counts);
    check(units_dropped > dropped_before, "overflow: units dropped");
    check(units_dropped - dropped_before == parse_skipped_total - skipped_before,
          "overflow: drop events equal the units missing");
    check(units_written - written_before == parse_units - units_before,
          "overflow: write events equal the units read back");
    check(parse_nonzero_counts > 0, "overflow: a digest carries the drop count");
    check(max_trace_level > TRACE_DEPTH - 106 - 2, "overflow: trace fifo filled");
    end_test("overflow");

    // core reset in the middle of a result record
    begin_test("core_reset");
    source_macroblocks = 12;
    macroblock_base = source_next_id;
    fork
      begin
        wait (source_next_id == macroblock_base + 5 && source_in_record && source_index == 40);
        dropped_before = units_dropped;
        #3.3 core_reset = 1'b1;
        source_access_after_reset = 1'b1;
        first_id = source_next_id;
        #1000;
        @(posedge core_clock);
        core_reset <= 1'b0;
        @(posedge core_clock);
        source_access_after_reset = 1'b0;
      end
      wait_macroblocks(macroblock_base + 5);
    join
    parse_relax = 1'b1;
    parse_relax_from = macroblock_base + 4;
    chase_until_settled(3000);
    $display("  unit %0d interrupted, unit %0d offered in the first cycle, next digest count %0d",
             source_interrupted_id, first_id, digest_count[first_id + 1]);
    check(source_interrupted_id == macroblock_base + 4, "core_reset: reset hit a result record");
    check(unit_seen[first_id] == 1'b0, "core_reset: first-cycle unit refused");
    check(digest_count[first_id + 1] == 1 && units_dropped - dropped_before == 1,
          "core_reset: refusal counted once, in the next digest");
    check(unit_seen[first_id + 2] == 1'b1, "core_reset: capture resumes");
    end_test("core_reset");

    // usb reset while a read-back runs
    begin_test("usb_reset");
    source_macroblocks = 12;
    dropped_before = units_dropped;
    skipped_before = parse_skipped_total;
    total = parse_total;
    fork
      host_read(total - 12000, 12000, 1'b1);
      begin
        wait (host_delivered == 3000);
        #2.9 usb_reset = 1'b1;
        #500;
        @(posedge usb_clock);
        usb_reset <= 1'b0;
        readback_start <= 1'b1;
        readback_offset <= (total - 100) % ring_bytes;
        readback_length <= 100;
        @(posedge usb_clock);
        host_refused = readback_busy;
        readback_start <= 1'b0;
        readback_ready <= 1'b1;
        repeat (40) begin
          @(posedge usb_clock);
          if (readback_valid === 1'b1)
            host_refused = 1'b0;
        end
      end
    join
    $display("  read stopped after %0d bytes", host_delivered);
    check(host_delivered < 12000 && host_mismatches == 0, "usb_reset: read stopped, bytes before the reset correct");
    check(host_refused === 1'b1, "usb_reset: start in the first cycle refused");
    host_read(total - 12000, 12000, 1'b1);
    check(host_delivered == 12000 && host_mismatches == 0, "usb_reset: repeated read matches");
    chase_until_settled(3000);
    check(units_dropped == dropped_before && parse_skipped_total == skipped_before,
          "usb_reset: capture undisturbed");
    end_test("usb_reset");

    // sdram domain reset with a read-back running and units in flight
    begin_test("sdram_reset");
    source_macroblocks = 16;
    macroblock_base = source_next_id;
    total = parse_total;
    refreshes_before = memory.refresh_count;
    restarts_before = restarts;
    fork
      host_read(total - 12000, 12000, 1'b1);
      begin
        wait (source_next_id == macroblock_base + 3 && source_in_record && source_index == 30);
        #4.7 sdram_reset = 1'b1;
        #2500;
        wait (!source_in_record);
        @(posedge sdram_clock);
        sdram_reset <= 1'b0;
        first_id = source_next_id;
        source_start_now = 1'b1;
        @(posedge usb_clock);
        readback_start <= 1'b1;
        readback_offset <= 0;
        readback_length <= 6;
        @(posedge usb_clock);
        host_refused = readback_busy;
        readback_start <= 1'b0;
      end
    join
    $display("  read stopped after %0d bytes, aborted flag %0d", host_delivered, readback_aborted);
    check(host_delivered < 12000 && host_mismatches == 0 && readback_aborted === 1'b1,
          "sdram_reset: read aborted and flagged");
    check(host_refused === 1'b1, "sdram_reset: start in the first cycle refused");
    #2000;
    check(sdram_ready === 1'b1, "sdram_reset: controller kept running");
    check(restarts == restarts_before + 1, "sdram_reset: restart reported once");
    check(committed_total(0) < 4 * UNIT_BYTES, "sdram_reset: capture restarted at the ring start");
    parse_restart;
    parse_relax = 1'b1;
    parse_relax_from = macroblock_base + 2;
    chase_until_settled(3000);
    $display("  first-cycle unit %0d, next digest count %0d, %0d refreshes during the test, longest gap %0.1f ns",
             first_id, digest_count[first_id + 1], memory.refresh_count - refreshes_before,
             memory.max_refresh_gap);
    check(unit_seen[first_id] == 1'b0, "sdram_reset: first-cycle unit refused");
    check(digest_count[first_id + 1] >= 1, "sdram_reset: refusals counted in the next digest");
    check(unit_seen[first_id + 2] == 1'b1, "sdram_reset: capture resumes");
    end_test("sdram_reset");

    // trace disabled, switched in the middle of result records
    begin_test("trace_enable");
    source_macroblocks = 10;
    macroblock_base = source_next_id;
    dropped_before = units_dropped;
    written_before = units_written;
    units_before = parse_units;
    fork
      begin
        wait (source_next_id == macroblock_base + 3 && source_in_record && source_index == 40);
        trace_enable = 1'b0;
        wait (source_next_id == macroblock_base + 7 && source_in_record && source_index == 40);
        trace_enable = 1'b1;
      end
      wait_macroblocks(macroblock_base + 8);
    join
    chase_until_settled(3000);
    $display("  units %0d to %0d sent while disabled", macroblock_base + 3, macroblock_base + 6);
    check(unit_seen[macroblock_base + 2] === 1'b1 && unit_seen[macroblock_base + 3] === 1'b0 &&
          unit_seen[macroblock_base + 6] === 1'b0 && unit_seen[macroblock_base + 7] === 1'b1,
          "trace_enable: units started while disabled are not written");
    check(units_dropped == dropped_before && digest_count[macroblock_base + 7] == 0,
          "trace_enable: nothing counted while disabled");
    check(units_written - written_before == 6 && parse_units - units_before == 6,
          "trace_enable: units started while enabled are written");
    end_test("trace_enable");

    // 4:2:2 units of 117 words, back to back
    begin_test("chroma_422");
    chroma_422 = 1'b1;
    source_full_rate = 1'b1;
    source_macroblocks = 100;
    dropped_before = units_dropped;
    skipped_before = parse_skipped_total;
    units_before = parse_units;
    while (!source_idle(0) && !parse_failed) begin
      chase(4000);
      #500;
    end
    source_full_rate = 1'b0;
    source_macroblocks = 2;
    chase_until_settled(4000);
    chroma_422 = 1'b0;
    $display("  %0d units read back, %0d dropped", parse_units - units_before, units_dropped - dropped_before);
    check(parse_units - units_before + units_dropped - dropped_before == 102 &&
          units_dropped - dropped_before == parse_skipped_total - skipped_before,
          "chroma_422: every unit written or counted");
    end_test("chroma_422");

    // a smaller ring, set while capture is idle, and its wrap
    begin_test("ring");
    trace_enable = 1'b0;
    while (trace_level != 0)
      @(posedge core_clock);
    restarts_before = restarts;
    @(posedge core_clock);
    trace_ring <= SMALL_RING;
    #2000;
    ring_width = SMALL_RING;
    ring_bytes = 64'd1 << SMALL_RING;
    check(restarts == restarts_before + 1 && trace_pointer == 32'd0, "ring: new ring size restarts at 0");
    parse_restart;
    trace_enable = 1'b1;
    source_macroblocks = 3 * (1 << SMALL_RING) / UNIT_BYTES + 4;
    while (!source_idle(0) && !parse_failed) begin
      chase(4000);
      #500;
    end
    chase_until_settled(4000);
    total = committed_total(0);
    $display("  %0d bytes captured, wrap count %0d, write pointer %0d", total, trace_pointer[31:26],
             trace_pointer[25:0]);
    check(trace_pointer[31:26] >= 2 && trace_pointer[31:26] == total / ring_bytes, "ring: wrap count");
    host_read(total - ring_bytes, ring_bytes, 1'b1);
    check(host_delivered == ring_bytes && host_mismatches == 0, "ring: whole ring from the oldest byte");
    host_read(total - 1000, 1000, 1'b1);
    check(host_delivered == 1000 && host_mismatches == 0, "ring: newest bytes");
    host_offset_bias = 5 * ring_bytes;
    host_read(total - 1000, 1000, 1'b1);
    host_offset_bias = 26'd0;
    check(host_delivered == 1000 && host_mismatches == 0, "ring: offset taken modulo the ring size");
    end_test("ring");

    check(admitted > 0 && overfilled == 0, "every unit admitted with room for all its words");
    $display("arbiter: %0d ACTIVEs with a write and a read both waiting", contested);
    check(contested > 0 && priority_violations == 0, "trace writes win every contested arbitration");
    $display("refresh: longest gap %0.1f ns against %0.1f ns", memory.max_refresh_gap, REFRESH_LIMIT);
    check(memory.max_refresh_gap <= REFRESH_LIMIT, "refresh interval kept throughout");
    check(memory.error_count == 0, "SDRAM model reports no violation");
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

  initial begin
    #40000000.0;
    failed = failed + 1;
    $display("FAIL watchdog: simulation ran past 40 ms");
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
