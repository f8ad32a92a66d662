`timescale 1ps / 1ps

module host_tb;

  localparam LANES = 16;
  localparam TARGETS = LANES + 2;
  localparam QUEUE = 131072;
  localparam TIMEOUT = 400000;
  localparam INIT_ENTRIES = 12324;
  localparam TABLE_WORDS = 12452;

  // the bridge drops what it reads until it has been offered nothing for
  // 256 usb clocks after a core or usb reset
  localparam PURGE_WAIT = 400;

  // clocks and resets
  reg usb_clock = 1'b0;
  reg core_clock = 1'b0;
  reg usb_reset_n = 1'b0;
  reg core_reset_n = 1'b0;
  reg core_power_reset_n = 1'b0;

  always #8333 usb_clock = !usb_clock;
  always #10000 core_clock = !core_clock;

  // bridge chip model
  reg [7:0] to_device [0:QUEUE-1];
  reg [7:0] from_device [0:QUEUE-1];
  integer   to_head = 0, to_tail = 0;
  integer   from_head = 0, from_tail = 0;
  reg       bridge_rxf_n = 1'b1;
  reg       bridge_txe_n = 1'b1;
  reg [7:0] bridge_data = 8'h00;
  integer   rxf_gap_percent = 10;
  integer   txe_full_percent = 10;
  integer   siwu_count = 0;
  integer   siwu_expected = 0;

  wire [7:0] usb_data;
  wire       usb_rd_n, usb_oe_n, usb_wr_n, usb_siwu_n;

  assign usb_data = usb_oe_n ? 8'hzz : bridge_data;

  // unit under test
  wire        readback_reset, readback_start, readback_ready;
  wire [25:0] readback_offset, readback_length;
  wire        readback_busy, readback_aborted, readback_valid;
  wire [7:0]  readback_byte;
  reg         readback_abort = 1'b0;
  reg  [7:0]  readback_gap = 8'd20;

  wire        run, trace_enable, chroma_422, counter_clear, link_restart;
  wire [5:0]  domain_reset_request;
  wire [6:0]  frame_width;
  wire [15:0] replay_timeout, retrain_hunt;
  wire [7:0]  control_interval;
  wire [23:0] retrain_framing, retrain_crc;
  wire [4:0]  trace_ring;

  reg         units_busy = 1'b0;
  reg         record_held = 1'b0;
  reg  [31:0] trace_pointer = 32'd0;
  reg  [14:0] flag_set = 15'd0;
  reg         format_mismatch = 1'b0;
  reg         result_withheld = 1'b0;
  reg         stop = 1'b1;
  reg         restart_confirmed = 1'b0;
  reg  [1:0]  epoch = 2'd0;
  reg  [1:0]  left_state = 2'd0;
  reg  [1:0]  right_state = 2'd0;
  reg         left_clock_present = 1'b0;
  reg         right_clock_present = 1'b0;
  reg         sdram_ready = 1'b0;

  reg  [9:0]  left_data_level = 10'd0;
  reg  [6:0]  left_control_level = 7'd0;
  reg  [9:0]  right_data_level = 10'd0;
  reg  [6:0]  right_control_level = 7'd0;
  reg  [9:0]  result_level = 10'd0;
  reg  [9:0]  replay_level = 10'd0;
  reg  [6:0]  replay_records = 7'd0;
  reg  [11:0] trace_level = 12'd0;
  reg  [11:0] readback_level = 12'd0;
  reg  [2:0]  slots_in_use = 3'd0;
  reg  [LANES*6-1:0] lane_levels = {LANES*6{1'b0}};

  reg  [3:0]  event_binary [0:28];
  wire [43:0] left_events, right_events;
  wire [27:0] return_events;
  reg  [1:0]  stop_events = 2'd0;
  reg  [2:0]  macroblock_events = 3'd0;
  reg  [1:0]  trace_events = 2'd0;

  genvar g;
  generate
    for (g = 0; g < 11; g = g + 1) begin : gray_left
      assign left_events[4*g +: 4] = event_binary[g] ^ (event_binary[g] >> 1);
      assign right_events[4*g +: 4] = event_binary[11+g] ^ (event_binary[11+g] >> 1);
    end
    for (g = 0; g < 7; g = g + 1) begin : gray_return
      assign return_events[4*g +: 4] = event_binary[22+g] ^ (event_binary[22+g] >> 1);
    end
  endgenerate

  wire                  table_valid;
  wire [TARGETS-1:0]    table_write;
  wire [TARGETS*6-1:0]  table_address;
  wire [TARGETS*36-1:0] table_data;
  wire                  init_write;
  wire [13:0]           init_address;
  wire [6:0]            init_data;

  host_unit #(
      .LANES(LANES),
      .CHUNK_WIDTH(4)
  ) unit (
      .usb_clock(usb_clock),
      .usb_reset_n(usb_reset_n),
      .usb_data(usb_data),
      .usb_rxf_n(bridge_rxf_n),
      .usb_txe_n(bridge_txe_n),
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
      .core_reset_n(core_reset_n),
      .core_power_reset_n(core_power_reset_n),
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
      .units_busy(units_busy),
      .record_held(record_held),
      .trace_pointer(trace_pointer),
      .flag_set(flag_set),
      .format_mismatch(format_mismatch),
      .result_withheld(result_withheld),
      .stop(stop),
      .restart_confirmed(restart_confirmed),
      .epoch(epoch),
      .left_state(left_state),
      .right_state(right_state),
      .left_clock_present(left_clock_present),
      .right_clock_present(right_clock_present),
      .sdram_ready(sdram_ready),
      .left_data_level(left_data_level),
      .left_control_level(left_control_level),
      .right_data_level(right_data_level),
      .right_control_level(right_control_level),
      .result_level(result_level),
      .replay_level(replay_level),
      .replay_records(replay_records),
      .trace_level(trace_level),
      .readback_level(readback_level),
      .slots_in_use(slots_in_use),
      .lane_levels(lane_levels),
      .left_events(left_events),
      .right_events(right_events),
      .return_events(return_events),
      .stop_events(stop_events),
      .macroblock_events(macroblock_events),
      .trace_events(trace_events),
      .table_valid(table_valid),
      .table_write(table_write),
      .table_address(table_address),
      .table_data(table_data),
      .init_write(init_write),
      .init_address(init_address),
      .init_data(init_data)
  );

  // the read-back port takes the bridge's flush, as in the top
  readback_model readback (
      .clock(usb_clock),
      .reset(readback_reset),
      .readback_start(readback_start),
      .readback_offset(readback_offset),
      .readback_length(readback_length),
      .readback_busy(readback_busy),
      .readback_aborted(readback_aborted),
      .readback_valid(readback_valid),
      .readback_ready(readback_ready),
      .readback_byte(readback_byte),
      .abort(readback_abort),
      .gap_percent(readback_gap)
  );

  // bookkeeping
  integer passed = 0, failed = 0, errors = 0, test_errors = 0;
  reg [8*64:1] test_name = "startup";

  task error;
    input [8*96:1] message;
    begin
      $display("ERROR %0t [%0s] %0s", $time, test_name, message);
      errors = errors + 1;
    end
  endtask

  task start_test;
    input [8*64:1] name;
    begin
      test_name = name;
      test_errors = errors;
    end
  endtask

  task finish_test;
    begin
      if (errors == test_errors) begin
        passed = passed + 1;
        $display("pass  %0s", test_name);
      end else begin
        failed = failed + 1;
        $display("FAIL  %0s (%0d errors)", test_name, errors - test_errors);
      end
    end
  endtask

  // bridge pins, protocol checks
  reg previous_oe_n = 1'b1, previous_drive = 1'b0, previous_siwu_n = 1'b1;
  wire drive = unit.bridge.pin_data_enable;

  always @(posedge usb_clock) begin
    if (!bridge_rxf_n && !usb_rd_n) begin
      if (usb_data !== to_device[to_head % QUEUE])
        error("read data differs on the bus");
      to_head = to_head + 1;
    end
    if (!bridge_txe_n && !usb_wr_n) begin
      if (^usb_data === 1'bx)
        error("written byte unknown");
      from_device[from_tail % QUEUE] = usb_data;
      from_tail = from_tail + 1;
    end

    if (drive && !usb_oe_n)
      error("data driven while usb_oe_n is low");
    if (!usb_rd_n && (usb_oe_n || previous_oe_n))
      error("usb_rd_n low without usb_oe_n low one clock earlier");
    if (!usb_wr_n && !drive)
      error("usb_wr_n low while data is not driven");
    if (drive && !previous_oe_n)
      error("no idle clock from reading to writing");
    if (!usb_oe_n && previous_drive)
      error("no idle clock from writing to reading");
    if (!usb_siwu_n && !previous_siwu_n)
      error("usb_siwu_n low for more than one clock");
    if ((!usb_reset_n || !core_reset_n) && (!usb_rd_n || !usb_oe_n || !usb_wr_n || !usb_siwu_n || drive))
      error("bridge pins active during a reset");
    if (!usb_siwu_n)
      siwu_count = siwu_count + 1;

    previous_oe_n = usb_oe_n;
    previous_drive = drive;
    previous_siwu_n = usb_siwu_n;

    bridge_rxf_n <= to_head == to_tail || ({$random} % 100) < rxf_gap_percent;
    bridge_data <= to_device[to_head % QUEUE];
    bridge_txe_n <= ({$random} % 100) < txe_full_percent;
  end

  // no unknown control output once the first reset has been applied
  reg reset_seen = 1'b0;

  always @(posedge core_clock) begin
    if (!core_reset_n)
      reset_seen <= 1'b1;
    if (reset_seen && ^{usb_rd_n, usb_oe_n, usb_wr_n, usb_siwu_n, drive, readback_start, readback_ready,
                        run, trace_enable, chroma_422, counter_clear, link_restart, domain_reset_request,
                        frame_width, table_valid, table_write, init_write} === 1'bx)
      error("unknown control output");
  end

  // lane, commit and init table ports
  reg [35:0] target_table [0:TARGETS*64-1];
  integer    target_writes [0:TARGETS*64-1];
  reg [6:0]  init_table [0:INIT_ENTRIES-1];
  integer    init_writes [0:INIT_ENTRIES-1];
  integer    table_write_total = 0, init_write_total = 0;
  integer    t, i;

  task clear_table_ports;
    begin
      for (i = 0; i < TARGETS * 64; i = i + 1) begin
        target_table[i] = 36'd0;
        target_writes[i] = 0;
      end
      for (i = 0; i < INIT_ENTRIES; i = i + 1) begin
        init_table[i] = 7'd0;
        init_writes[i] = 0;
      end
      table_write_total = 0;
      init_write_total = 0;
    end
  endtask

  always @(posedge core_clock) begin
    for (t = 0; t < TARGETS; t = t + 1) begin
      if (table_write[t] === 1'b1) begin
        target_table[t*64 + table_address[6*t +: 6]] = table_data[36*t +: 36];
        target_writes[t*64 + table_address[6*t +: 6]] = target_writes[t*64 + table_address[6*t +: 6]] + 1;
        table_write_total = table_write_total + 1;
      end
    end
    if (init_write === 1'b1) begin
      if (init_address >= INIT_ENTRIES)
        error("init address out of range");
      else begin
        init_table[init_address] = init_data;
        init_writes[init_address] = init_writes[init_address] + 1;
      end
      init_write_total = init_write_total + 1;
    end
  end

  // control pulses
  integer counter_clear_pulses = 0, link_restart_pulses = 0;
  reg [5:0] domain_reset_seen = 6'd0;

  always @(posedge core_clock) begin
    if (counter_clear === 1'b1)
      counter_clear_pulses = counter_clear_pulses + 1;
    if (link_restart === 1'b1)
      link_restart_pulses = link_restart_pulses + 1;
    domain_reset_seen = domain_reset_seen | domain_reset_request;
  end

  // core clock of the latest CONTROL write on the register bus, of the
  // latest change of chroma_422 and of the latest link_restart pulse
  integer core_cycle = 0;
  integer control_write_cycle = 0, format_change_cycle = 0, restart_pulse_cycle = 0;
  reg     format_previous = 1'b0;

  always @(posedge core_clock) begin
    core_cycle = core_cycle + 1;
    if (unit.register_write === 1'b1 && unit.register_address == 16'h0010)
      control_write_cycle = core_cycle;
    if (chroma_422 !== format_previous)
      format_change_cycle = core_cycle;
    format_previous = chroma_422;
    if (link_restart === 1'b1)
      restart_pulse_cycle = core_cycle;
  end

  // host side
  task send_byte;
    input [7:0] value;
    begin
      to_device[to_tail % QUEUE] = value;
      to_tail = to_tail + 1;
    end
  endtask

  task send_word;
    input [31:0] value;
    begin
      send_byte(value[31:24]);
      send_byte(value[23:16]);
      send_byte(value[15:8]);
      send_byte(value[7:0]);
    end
  endtask

  task receive_byte;
    output [7:0] value;
    integer wait_cycles;
    begin
      wait_cycles = 0;
      while (from_head == from_tail && wait_cycles < TIMEOUT) begin
        @(negedge usb_clock);
        wait_cycles = wait_cycles + 1;
      end
      if (from_head == from_tail) begin
        error("no byte from the estimator");
        value = 8'hxx;
      end else begin
        value = from_device[from_head % QUEUE];
        from_head = from_head + 1;
      end
    end
  endtask

  task expect_byte;
    input [7:0] expected;
    reg [7:0] value;
    begin
      receive_byte(value);
      if (value !== expected) begin
        $display("       expected %02h, received %02h", expected, value);
        error("unexpected response byte");
      end
    end
  endtask

  task expect_word;
    input [31:0] expected;
    begin
      expect_byte(expected[31:24]);
      expect_byte(expected[23:16]);
      expect_byte(expected[15:8]);
      expect_byte(expected[7:0]);
    end
  endtask

  // every response ends with a send-immediate pulse
  task expect_siwu;
    begin
      repeat (3) @(negedge usb_clock);
      siwu_expected = siwu_expected + 1;
      if (siwu_count != siwu_expected) begin
        $display("       %0d send-immediate pulses, expected %0d", siwu_count, siwu_expected);
        error("send-immediate pulse missing or extra");
        siwu_expected = siwu_count;
      end
    end
  endtask

  task expect_silence;
    input integer cycles;
    begin
      repeat (cycles) @(negedge usb_clock);
      if (from_head != from_tail)
        error("unexpected bytes from the estimator");
      from_head = from_tail;
    end
  endtask

  task discard_received;
    begin
      from_head = from_tail;
      siwu_expected = siwu_count;
    end
  endtask

  task wait_sent;
    begin
      while (to_head != to_tail)
        @(negedge usb_clock);
    end
  endtask

  // after a reset release: bytes sent so far are read and get no answer
  task expect_purged;
    begin
      expect_silence(PURGE_WAIT);
      if (to_head != to_tail)
        error("bytes sent around the reset not read by the bridge");
    end
  endtask

  task write_register;
    input [15:0] address;
    input [31:0] data;
    input [7:0]  status;
    begin
      send_byte(8'h01);
      send_byte(address[15:8]);
      send_byte(address[7:0]);
      send_word(data);
      expect_byte(8'h81);
      expect_byte(status);
      expect_siwu;
    end
  endtask

  task read_register;
    input  [15:0] address;
    output [31:0] value;
    output [7:0]  status;
    reg    [7:0]  part;
    begin
      send_byte(8'h02);
      send_byte(address[15:8]);
      send_byte(address[7:0]);
      expect_byte(8'h82);
      receive_byte(status);
      receive_byte(part); value[31:24] = part;
      receive_byte(part); value[23:16] = part;
      receive_byte(part); value[15:8] = part;
      receive_byte(part); value[7:0] = part;
      expect_siwu;
    end
  endtask

  task check_register;
    input [15:0] address;
    input [31:0] expected;
    reg   [31:0] value;
    reg   [7:0]  status;
    begin
      read_register(address, value, status);
      if (status !== 8'h00 || value !== expected) begin
        $display("       register %04h: status %02h value %08h, expected 00 %08h",
                 address, status, value, expected);
        error("register value");
      end
    end
  endtask

  task burst_header;
    input [15:0] address;
    input [23:0] count;
    begin
      send_byte(8'h03);
      send_byte(address[15:8]);
      send_byte(address[7:0]);
      send_byte(count[23:16]);
      send_byte(count[15:8]);
      send_byte(count[7:0]);
    end
  endtask

  task expect_burst_answer;
    input [7:0]  status;
    input [23:0] written;
    begin
      expect_byte(8'h83);
      expect_byte(status);
      expect_byte(written[23:16]);
      expect_byte(written[15:8]);
      expect_byte(written[7:0]);
      expect_siwu;
    end
  endtask

  // table file words after the header: data words, then the crc word
  reg [31:0] table_file [0:TABLE_WORDS];
  reg [31:0] short_file [0:5];

  task load_table;
    input [13:0] length;
    input [31:0] crc_flip;
    integer word;
    begin
      write_register(16'h0020, 32'd0, 8'h00);
      write_register(16'h0021, {18'd0, length}, 8'h00);
      burst_header(16'h0022, TABLE_WORDS + 1);
      for (word = 0; word < TABLE_WORDS; word = word + 1)
        send_word(table_file[word]);
      send_word(table_file[TABLE_WORDS] ^ crc_flip);
      expect_burst_answer(8'h00, TABLE_WORDS + 1);
    end
  endtask

  task check_table_ports;
    reg [35:0] expected;
    integer entry, target, bad;
    begin
      bad = 0;
      for (target = 0; target < TARGETS; target = target + 1) begin
        for (entry = 0; entry < 64; entry = entry + 1) begin
          expected = {table_file[entry][13:8], table_file[entry][5:0],
                      table_file[64+entry][11:0], table_file[64+entry][27:16]};
          if (target_writes[target*64 + entry] != 1 || target_table[target*64 + entry] !== expected) begin
            if (bad < 4)
              $display("       target %0d entry %0d: %0d writes, %09h, expected %09h", target, entry,
                       target_writes[target*64 + entry], target_table[target*64 + entry], expected);
            bad = bad + 1;
          end
        end
      end
      for (entry = 0; entry < INIT_ENTRIES; entry = entry + 1) begin
        if (init_writes[entry] != 1 || init_table[entry] !== table_file[128+entry][6:0]) begin
          if (bad < 4)
            $display("       init %0d: %0d writes, %02h, expected %02h", entry, init_writes[entry],
                     init_table[entry], table_file[128+entry][6:0]);
          bad = bad + 1;
        end
      end
      if (table_write_total != TARGETS * 64 || init_write_total != INIT_ENTRIES) begin
        $display("       %0d table writes, %0d init writes", table_write_total, init_write_total);
        bad = bad + 1;
      end
      if (bad != 0)
        error("table port contents");
    end
  endtask

  // trace reads, byte k of the ring is the model's pattern
  task expect_trace_bytes;
    input [25:0]  offset;
    input integer count;
    integer k;
    begin
      for (k = 0; k < count; k = k + 1)
        expect_byte(readback.pattern(offset + k));
    end
  endtask

  task trace_request;
    input [31:0] offset;
    input [31:0] count;
    begin
      send_byte(8'h04);
      send_word(offset);
      send_word(count);
    end
  endtask

  // counter events from other domains, one gray step per usb clock
  task gray_events;
    input integer counter;
    input integer count;
    integer k;
    begin
      for (k = 0; k < count; k = k + 1) begin
        @(posedge usb_clock);
        event_binary[counter] <= event_binary[counter] + 4'd1;
      end
    end
  endtask

  task core_pulses;
    input integer counter;
    input integer count;
    integer k;
    begin
      for (k = 0; k < count; k = k + 1) begin
        @(posedge core_clock);
        case (counter)
          29: stop_events <= 2'b01;
          30: stop_events <= 2'b10;
          31: macroblock_events <= 3'b001;
          32: macroblock_events <= 3'b010;
          33: macroblock_events <= 3'b100;
          34: trace_events <= 2'b01;
          37: format_mismatch <= 1'b1;
          default: trace_events <= 2'b10;
        endcase
        @(posedge core_clock);
        stop_events <= 2'b00;
        macroblock_events <= 3'b000;
        trace_events <= 2'b00;
        format_mismatch <= 1'b0;
      end
    end
  endtask

  function [15:0] counter_address;
    input integer counter;
    begin
      if (counter < 11) counter_address = 16'h0200 + counter;
      else if (counter < 22) counter_address = 16'h0210 + counter - 11;
      else if (counter < 29) counter_address = 16'h0220 + counter - 22;
      else if (counter < 31) counter_address = 16'h0228 + counter - 29;
      else if (counter < 34) counter_address = 16'h0230 + counter - 31;
      else if (counter < 36) counter_address = 16'h0238 + counter - 34;
      else if (counter < 37) counter_address = 16'h0240;
      else counter_address = 16'h0233;
    end
  endfunction

  // register table of the interface reference
  reg [8*24:1] register_name [0:127];
  reg [15:0]   register_address [0:127];
  integer      register_access [0:127];
  reg [31:0]   register_reset [0:127];
  reg [31:0]   register_legal [0:127];
  integer      register_invalid_count [0:127];
  reg [31:0]   register_invalid [0:255];
  integer      register_count;

  localparam RO = 0, RW = 1, W1C = 2, WO = 3, RW_SC = 4;

  initial begin
`include "registers.vh"
  end

  // The usb fifos carry the read that measures them, so they cannot read
  // their reset value over the bridge. Their current occupancy reads 0 and
  // the largest is the size of a command or a response.
  function occupancy_of_bridge;
    input [15:0] address;
    occupancy_of_bridge = address == 16'h0109 || address == 16'h010A;
  endfunction

  // second register block, driven directly, for an access in the first
  // clock after its reset
  reg         direct_reset_n = 1'b0;
  reg         direct_write = 1'b0, direct_read = 1'b0;
  reg  [15:0] direct_address = 16'h0000;
  reg  [31:0] direct_data = 32'd0;
  wire [31:0] direct_read_data;
  wire        direct_read_valid, direct_write_valid;
  wire [1:0]  direct_status;
  wire [13:0] direct_index, direct_length;
  wire [4:0]  direct_table_status;
  wire [15:0] direct_words;
  wire [31:0] direct_crc;
  wire        direct_loader_write, direct_loader_refused;
  wire [1:0]  direct_loader_select;
  wire [31:0] direct_loader_data;

  register_block #(
      .LANES(LANES)
  ) direct_registers (
      .clock(core_clock),
      .reset_n(direct_reset_n),
      .power_reset_n(direct_reset_n),
      .register_write(direct_write),
      .register_read(direct_read),
      .register_check(1'b0),
      .register_burst(1'b0),
      .register_address(direct_address),
      .register_write_data(direct_data),
      .register_read_data(direct_read_data),
      .register_read_valid(direct_read_valid),
      .register_write_valid(direct_write_valid),
      .register_status(direct_status),
      .run(), .trace_enable(), .chroma_422(), .counter_clear(), .link_restart(),
      .domain_reset_request(), .frame_width(), .replay_timeout(), .control_interval(),
      .retrain_framing(), .retrain_crc(), .retrain_hunt(), .trace_ring(),
      .units_busy(1'b0), .record_held(1'b0), .trace_pointer(32'd0), .flag_set(15'd0),
      .format_mismatch(1'b0), .result_withheld(1'b0), .stop(1'b1), .restart_confirmed(1'b0), .epoch(2'd0), .left_state(2'd0), .right_state(2'd0),
      .left_clock_present(1'b0), .right_clock_present(1'b0), .sdram_ready(1'b0),
      .left_data_level(10'd0), .left_control_level(7'd0), .right_data_level(10'd0),
      .right_control_level(7'd0), .result_level(10'd0), .replay_level(10'd0), .replay_records(7'd0),
      .trace_level(12'd0), .readback_level(12'd0), .usb_receive_level(12'd0),
      .usb_transmit_level(12'd0), .slots_in_use(3'd0), .lane_levels({LANES*6{1'b0}}),
      .left_events(44'd0), .right_events(44'd0), .return_events(28'd0), .stop_events(2'd0),
      .macroblock_events(3'd0), .trace_events(2'd0),
      .loader_write(direct_loader_write),
      .loader_select(direct_loader_select),
      .loader_write_data(direct_loader_data),
      .loader_refused(direct_loader_refused),
      .table_index(direct_index),
      .table_length(direct_length),
      .table_status(direct_table_status),
      .table_words(direct_words),
      .table_crc(direct_crc)
  );

  table_loader #(
      .LANES(LANES)
  ) direct_loader (
      .clock(core_clock),
      .reset_n(direct_reset_n),
      .loader_write(direct_loader_write),
      .loader_select(direct_loader_select),
      .loader_write_data(direct_loader_data),
      .loader_refused(direct_loader_refused),
      .table_index(direct_index),
      .table_length(direct_length),
      .table_status(direct_table_status),
      .table_words(direct_words),
      .table_crc(direct_crc),
      .table_valid(),
      .table_write(),
      .table_address(),
      .table_data(),
      .init_write(),
      .init_address(),
      .init_data()
  );

  task direct_access;
    input        write;
    input [15:0] address;
    input [31:0] data;
    input [1:0]  expected_status;
    input [31:0] expected_data;
    begin
      direct_write <= write;
      direct_read <= !write;
      direct_address <= address;
      direct_data <= data;
      @(posedge core_clock);
      direct_write <= 1'b0;
      direct_read <= 1'b0;
      @(posedge core_clock);
      @(negedge core_clock);
      if ((write ? direct_write_valid : direct_read_valid) !== 1'b1 || direct_status !== expected_status ||
          (!write && direct_read_data !== expected_data)) begin
        $display("       direct %s %04h: valid %b status %0d data %08h", write ? "write" : "read",
                 address, write ? direct_write_valid : direct_read_valid, direct_status,
                 direct_read_data);
        error("register bus access");
      end
    end
  endtask

  // test sequence
  reg [31:0] value, expected;
  reg [7:0]  status;
  integer    r, k, count, base, start_count;

  initial begin
    for (k = 0; k < 29; k = k + 1)
      event_binary[k] = 4'd0;
    $readmemh({`INPUTS, "/table_words.hex"}, table_file);
    $readmemh({`INPUTS, "/short_words.hex"}, short_file);
    clear_table_ports;

    repeat (5) @(posedge core_clock);
    core_reset_n <= 1'b1;
    core_power_reset_n <= 1'b1;
    repeat (3) @(posedge usb_clock);
    usb_reset_n <= 1'b1;
    repeat (PURGE_WAIT) @(posedge usb_clock);

    start_test("reset values of every register");
    for (r = 0; r < register_count; r = r + 1) begin
      read_register(register_address[r], value, status);
      if (occupancy_of_bridge(register_address[r]) && value[15:0] == 16'd0 && value[31:16] <= 16'd10)
        value = register_reset[r];
      if (status !== 8'h00 || value !== register_reset[r]) begin
        $display("       %0s (%04h): status %02h value %08h, reset %08h", register_name[r],
                 register_address[r], status, value, register_reset[r]);
        error("reset value");
      end
    end
    finish_test;

    start_test("access type of every register");
    for (r = 0; r < register_count; r = r + 1) begin
      case (register_access[r])
        RO: begin
          write_register(register_address[r], ~register_reset[r], 8'h02);
          if (!occupancy_of_bridge(register_address[r]))
            check_register(register_address[r], register_reset[r]);
        end

        RW, RW_SC: begin
          write_register(register_address[r], register_legal[r], 8'h00);
          check_register(register_address[r], register_legal[r]);
          for (k = 0; k < register_invalid_count[r]; k = k + 1) begin
            write_register(register_address[r], register_invalid[2*r+k], 8'h02);
            check_register(register_address[r], register_legal[r]);
          end
          if (register_access[r] == RW_SC) begin
            count = counter_clear_pulses;
            base = link_restart_pulses;
            write_register(register_address[r], 32'h0000_0014, 8'h00);
            check_register(register_address[r], 32'h0000_0000);
            if (counter_clear_pulses != count + 1 || link_restart_pulses != base + 1)
              error("self-clearing bit did not pulse once");
          end
          write_register(register_address[r], register_reset[r], 8'h00);
          check_register(register_address[r], register_reset[r]);
        end

        W1C: begin
          @(posedge core_clock) flag_set <= 15'h0201;
          @(posedge core_clock) flag_set <= 15'd0;
          check_register(register_address[r], register_reset[r] | 32'h0000_0201);
          write_register(register_address[r], 32'h0000_0000, 8'h00);
          check_register(register_address[r], register_reset[r] | 32'h0000_0201);
          write_register(register_address[r], 32'h0000_0001, 8'h00);
          check_register(register_address[r], register_reset[r] | 32'h0000_0200);
          write_register(register_address[r], 32'hFFFF_FFFF, 8'h00);
          check_register(register_address[r], register_reset[r]);
        end

        default: begin
          domain_reset_seen = 6'd0;
          write_register(register_address[r], register_address[r] == 16'h0013 ? 32'h0000_0034 : 32'h0,
                         8'h00);
          check_register(register_address[r], 32'h0000_0000);
          if (register_address[r] == 16'h0013 && domain_reset_seen != 6'h34)
            error("domain reset request not issued");
          if (register_address[r] == 16'h0022)
            write_register(16'h0020, 32'd0, 8'h00);
        end
      endcase
    end

    // unlisted addresses
    for (k = 0; k < 9; k = k + 1) begin
      case (k)
        0: expected = 16'h0003;
        1: expected = 16'h0015;
        2: expected = 16'h0026;
        3: expected = 16'h0032;
        4: expected = 16'h010C;
        5: expected = 16'h020B;
        6: expected = 16'h0227;
        7: expected = 16'h0241;
        default: expected = 16'hFFFF;
      endcase
      read_register(expected[15:0], value, status);
      if (status !== 8'h02 || value !== 32'd0)
        error("unlisted address not answered with status 0x02 and data 0");
      write_register(expected[15:0], 32'h1234_5678, 8'h02);
    end

    // the table data write above counted a word, writing 0 to the address clears it
    write_register(16'h0020, 32'd0, 8'h00);
    check_register(16'h0023, 32'd0);
    check_register(16'h0024, 32'd0);
    finish_test;

    start_test("no operation and unknown command");
    send_byte(8'h00);
    expect_silence(200);
    send_byte(8'h7E);
    expect_byte(8'hFF);
    expect_byte(8'h7E);
    expect_siwu;
    send_byte(8'h00);
    send_byte(8'hC3);
    expect_byte(8'hFF);
    expect_byte(8'hC3);
    expect_siwu;
    check_register(16'h0012, 32'h0000_2000);
    write_register(16'h0012, 32'h0000_2000, 8'h00);
    check_register(16'h0000, 32'h4743_4142);
    finish_test;

    start_test("status command");
    @(posedge core_clock);
    flag_set <= 15'h0010;
    left_state <= 2'd3;
    sdram_ready <= 1'b1;
    @(posedge core_clock);
    flag_set <= 15'd0;
    repeat (5) @(posedge core_clock);
    send_byte(8'h05);
    expect_byte(8'h85);
    expect_byte(8'h00);
    expect_word(32'h0000_1034);
    expect_word(32'h0000_0010);
    expect_siwu;
    left_state <= 2'd0;
    sdram_ready <= 1'b0;
    write_register(16'h0012, 32'h0000_7FFF, 8'h00);
    finish_test;

    // commands queued back to back, so reading and writing alternate on the pins
    start_test("commands back to back");
    for (k = 0; k < 120; k = k + 1) begin
      if (k % 3 == 2) begin
        send_byte(8'h05);
      end else begin
        send_byte(8'h02);
        send_byte(8'h00);
        send_byte(k % 3 == 0 ? 8'h00 : 8'h14);
      end
    end
    for (k = 0; k < 120; k = k + 1) begin
      if (k % 3 == 2) begin
        expect_byte(8'h85);
        expect_byte(8'h00);
        expect_word(32'h0000_0004);
        expect_word(32'h0000_0000);
      end else begin
        expect_byte(8'h82);
        expect_byte(8'h00);
        expect_word(k % 3 == 0 ? 32'h4743_4142 : 32'd80);
      end
    end
    repeat (3) @(negedge usb_clock);
    if (siwu_count != siwu_expected + 120)
      error("send-immediate pulses of queued commands");
    siwu_expected = siwu_count;
    finish_test;

    start_test("burst writes to registers");
    burst_header(16'h0000, 24'd2);
    send_word(32'h1111_1111);
    send_word(32'h2222_2222);
    expect_burst_answer(8'h02, 24'd0);
    burst_header(16'h0014, 24'd3);
    send_word(32'd20);
    send_word(32'd0);
    send_word(32'd30);
    expect_burst_answer(8'h02, 24'd2);
    check_register(16'h0014, 32'd30);
    burst_header(16'h0014, 24'd0);
    expect_burst_answer(8'h00, 24'd0);
    burst_header(16'h0500, 24'd1);
    send_word(32'h0);
    expect_burst_answer(8'h02, 24'd0);
    check_register(16'h0014, 32'd30);
    finish_test;

    start_test("table with a count error");
    clear_table_ports;
    write_register(16'h0020, 32'd0, 8'h00);
    write_register(16'h0021, 32'd5, 8'h00);
    burst_header(16'h0022, 24'd6);
    for (k = 0; k < 6; k = k + 1)
      send_word(short_file[k]);
    expect_burst_answer(8'h00, 24'd6);
    check_register(16'h0023, 32'h0000_0004);
    check_register(16'h0024, 32'd6);
    write_register(16'h0022, 32'h0, 8'h00);
    check_register(16'h0023, 32'h0000_0004);
    check_register(16'h0024, 32'd6);
    check_register(16'h0020, 32'd6);
    if (table_valid !== 1'b0)
      error("table_valid set");
    finish_test;

    start_test("table with a crc error");
    rxf_gap_percent = 2;
    txe_full_percent = 2;
    clear_table_ports;
    load_table(14'd12452, 32'h0000_0100);
    check_register(16'h0023, 32'h0000_0002);
    check_register(16'h0011, 32'h0000_0004);
    if (table_valid !== 1'b0)
      error("table_valid set");
    finish_test;

    start_test("table load of tests/cases/tables.hex");
    clear_table_ports;
    load_table(14'd12452, 32'h0);
    repeat (10) @(posedge core_clock);
    check_register(16'h0023, 32'h0000_0001);
    check_register(16'h0024, TABLE_WORDS + 1);
    check_register(16'h0025, ~table_file[TABLE_WORDS]);
    check_register(16'h0011, 32'h0000_0006);
    if (table_valid !== 1'b1)
      error("table_valid not set");
    check_table_ports;
    read_register(16'h0109, value, status);
    if (value[31:16] == 16'd0 || value[31:16] > 16'd2049)
      error("usb receive fifo largest occupancy");
    finish_test;
    rxf_gap_percent = 10;
    txe_full_percent = 10;

    // records that the partner sends before run reach a receiver FIFO head at any clock; they are
    // not coded before run is set, so they never lock the table loader or split a burst
    start_test("table load while a record arrives before run");
    clear_table_ports;
    fork
      load_table(14'd12452, 32'h0);
      begin
        repeat (2000) @(posedge core_clock);
        record_held <= 1'b1;
      end
    join
    repeat (10) @(posedge core_clock);
    check_register(16'h0023, 32'h0000_0001);
    check_register(16'h0024, TABLE_WORDS + 1);
    check_register(16'h0011, 32'h0000_0007);
    check_register(16'h0240, 32'd0);
    if (table_valid !== 1'b1)
      error("table_valid not set");
    check_table_ports;
    @(posedge core_clock) record_held <= 1'b0;
    finish_test;

    start_test("table write while running");
    write_register(16'h0010, 32'h0000_0004, 8'h00);
    write_register(16'h0010, 32'h0000_0001, 8'h00);
    check_register(16'h0011, 32'h0000_0007);
    count = table_write_total;
    base = init_write_total;
    burst_header(16'h0022, 24'd3);
    send_word(32'h0000_0101);
    send_word(32'h0000_0202);
    send_word(32'h0000_0303);
    expect_burst_answer(8'h01, 24'd0);
    write_register(16'h0020, 32'd0, 8'h01);
    write_register(16'h0021, 32'd7, 8'h01);
    write_register(16'h0014, 32'd44, 8'h01);
    write_register(16'h0010, 32'h0000_0009, 8'h01);
    check_register(16'h0012, 32'h0000_0800);
    check_register(16'h0240, 32'd7);
    check_register(16'h0023, 32'h0000_0011);
    check_register(16'h0024, TABLE_WORDS + 1);
    check_register(16'h0021, 32'd12452);
    check_register(16'h0014, 32'd30);
    check_register(16'h0010, 32'h0000_0001);
    repeat (10) @(posedge core_clock);
    if (table_write_total != count || init_write_total != base)
      error("table ports written while running");
    check_table_ports;
    write_register(16'h0014, 32'd30, 8'h00);
    write_register(16'h0010, 32'h0000_0000, 8'h00);

    // a burst refused at its header stays refused when the units go idle
    @(posedge core_clock) units_busy <= 1'b1;
    write_register(16'h0010, 32'h0000_0004, 8'h00);
    burst_header(16'h0022, 24'd3);
    send_word(32'h0000_0101);
    wait_sent;
    repeat (20) @(posedge core_clock);
    units_busy <= 1'b0;
    send_word(32'h0000_0202);
    send_word(32'h0000_0303);
    expect_burst_answer(8'h01, 24'd0);
    check_register(16'h0240, 32'd3);
    check_register(16'h0024, TABLE_WORDS + 1);
    if (table_write_total != count || init_write_total != base)
      error("table ports written by a refused burst");

    @(posedge core_clock) units_busy <= 1'b1;
    write_register(16'h0022, 32'd0, 8'h01);
    write_register(16'h0031, 32'd20, 8'h00);
    @(posedge core_clock) units_busy <= 1'b0;
    write_register(16'h0031, 32'd26, 8'h00);
    write_register(16'h0012, 32'h0000_0800, 8'h00);
    check_register(16'h0023, 32'h0000_0011);
    finish_test;

    start_test("counters");
    write_register(16'h0010, 32'h0000_0004, 8'h00);
    for (k = 0; k < 38; k = k + 1)
      check_register(counter_address(k), 32'd0);
    fork
      begin
        for (k = 0; k < 29; k = k + 1)
          gray_events(k, k + 3);
      end
      begin : pulses
        integer c;
        for (c = 29; c < 36; c = c + 1)
          core_pulses(c, c - 25);
        core_pulses(37, 13);
      end
    join
    @(posedge core_clock) units_busy <= 1'b1;
    write_register(16'h0010, 32'h0000_0008, 8'h01);
    @(posedge core_clock) units_busy <= 1'b0;
    repeat (10) @(posedge core_clock);
    for (k = 0; k < 38; k = k + 1)
      check_register(counter_address(k), k < 29 ? k + 3 : k < 36 ? k - 25 : k < 37 ? 1 : 13);
    write_register(16'h0012, 32'h0000_8000, 8'h00);

    // saturation, from a value placed in the counter memory after a visit
    for (k = 0; k < 2; k = k + 1) begin
      @(posedge core_clock);
      while (!(unit.registers.counters.update_valid && unit.registers.counters.update_index == 6'd1))
        @(posedge core_clock);
      @(negedge core_clock);
      unit.registers.counters.storage.memory[1] = k == 0 ? 32'hFFFF_FFF0 : 32'hFFFF_FFFE;
      check_register(16'h0201, k == 0 ? 32'hFFFF_FFF0 : 32'hFFFF_FFFE);
      gray_events(1, 20);
      check_register(16'h0201, 32'hFFFF_FFFF);
    end

    // a clear wins, and counting resumes after it
    write_register(16'h0010, 32'h0000_0004, 8'h00);
    check_register(16'h0201, 32'd0);
    check_register(16'h0240, 32'd0);
    gray_events(3, 5);
    core_pulses(31, 2);
    repeat (10) @(posedge core_clock);
    check_register(16'h0203, 32'd5);
    check_register(16'h0230, 32'd2);
    finish_test;

    start_test("fifo occupancy");
    @(posedge core_clock);
    left_data_level <= 10'd300;
    lane_levels[6*5 +: 6] <= 6'd20;
    slots_in_use <= 3'd4;
    @(posedge core_clock);
    left_data_level <= 10'd100;
    lane_levels[6*5 +: 6] <= 6'd3;
    slots_in_use <= 3'd1;
    repeat (5) @(posedge core_clock);
    check_register(16'h0100, 32'h012C_0064);
    check_register(16'h0115, 32'h0014_0003);
    check_register(16'h010B, 32'h0004_0001);
    write_register(16'h0010, 32'h0000_0004, 8'h00);
    check_register(16'h0100, 32'h0064_0064);
    check_register(16'h0115, 32'h0003_0003);
    left_data_level <= 10'd0;
    lane_levels <= {LANES*6{1'b0}};
    slots_in_use <= 3'd0;
    finish_test;

    start_test("trace reads");
    start_count = readback.starts;
    trace_request(32'd5, 32'd40);
    send_byte(8'h02);
    send_byte(8'h00);
    send_byte(8'h00);
    expect_byte(8'h84);
    expect_trace_bytes(26'd5, 40);
    expect_byte(8'h00);
    expect_siwu;
    expect_byte(8'h82);
    expect_byte(8'h00);
    expect_word(32'h4743_4142);
    expect_siwu;
    if (readback.starts != start_count + 3 || readback.last_offset != 26'd37 || readback.last_length != 26'd8)
      error("read-back requests not split into chunks");
    trace_request(32'h0400_0000 + 32'd9, 32'd3);
    expect_byte(8'h84);
    expect_trace_bytes(26'd9, 3);
    expect_byte(8'h00);
    expect_siwu;
    trace_request(32'd0, 32'd0);
    expect_byte(8'h84);
    expect_byte(8'h00);
    expect_siwu;
    trace_request(32'd0, 32'h0400_0001);
    expect_byte(8'h84);
    expect_byte(8'h02);
    expect_siwu;

    // read-back cut, as by an sdram reset
    readback_gap = 8'd50;
    trace_request(32'd1000, 32'd100);
    base = readback.delivered;
    while (readback.delivered < base + 30)
      @(posedge usb_clock);
    readback_abort <= 1'b1;
    @(posedge usb_clock);
    readback_abort <= 1'b0;
    repeat (2) @(negedge usb_clock);
    count = readback.delivered - base;
    expect_byte(8'h84);
    expect_trace_bytes(26'd1000, count);
    for (k = count; k < 100; k = k + 1)
      expect_byte(8'h00);
    expect_byte(8'h05);
    expect_siwu;
    readback_gap = 8'd20;

    // the host stops reading for a while
    txe_full_percent = 100;
    trace_request(32'd77, 32'd30);
    repeat (300) @(negedge usb_clock);
    txe_full_percent = 10;
    expect_byte(8'h84);
    expect_trace_bytes(26'd77, 30);
    expect_byte(8'h00);
    expect_siwu;
    finish_test;

    start_test("usb reset in mid-command");
    write_register(16'h0014, 32'd30, 8'h00);
    send_byte(8'h01);
    send_byte(8'h00);
    send_byte(8'h14);
    send_byte(8'h00);
    send_byte(8'h00);
    wait_sent;
    repeat (40) @(negedge usb_clock);
    usb_reset_n <= 1'b0;
    repeat (10) @(negedge usb_clock);
    discard_received;
    send_byte(8'h02);
    send_byte(8'h00);
    send_byte(8'h14);
    @(posedge usb_clock);
    usb_reset_n <= 1'b1;
    expect_purged;
    send_byte(8'h02);
    send_byte(8'h00);
    send_byte(8'h14);
    expect_byte(8'h82);
    expect_byte(8'h00);
    expect_word(32'd30);
    expect_siwu;
    expect_silence(200);

    // burst words already written stay written
    write_register(16'h0020, 32'd0, 8'h00);
    burst_header(16'h0022, 24'd10);
    send_word(32'h1);
    send_word(32'h2);
    send_word(32'h3);
    wait_sent;
    repeat (60) @(negedge usb_clock);
    @(negedge usb_clock) usb_reset_n <= 1'b0;
    repeat (10) @(negedge usb_clock);
    discard_received;
    send_byte(8'h02);
    send_byte(8'h00);
    send_byte(8'h24);
    @(posedge usb_clock);
    usb_reset_n <= 1'b1;
    expect_purged;
    send_byte(8'h02);
    send_byte(8'h00);
    send_byte(8'h24);
    expect_byte(8'h82);
    expect_byte(8'h00);
    expect_word(32'd3);
    expect_siwu;

    // a trace read of the largest size, cancelled
    trace_request(32'd0, 32'h0400_0000);
    expect_byte(8'h84);
    expect_trace_bytes(26'd0, 50);
    @(negedge usb_clock) usb_reset_n <= 1'b0;
    repeat (10) @(negedge usb_clock);
    discard_received;
    @(posedge usb_clock);
    usb_reset_n <= 1'b1;
    expect_purged;
    trace_request(32'd11, 32'd20);
    expect_byte(8'h84);
    expect_trace_bytes(26'd11, 20);
    expect_byte(8'h00);
    expect_siwu;
    expect_silence(200);
    finish_test;

    start_test("core reset in mid-command");
    send_byte(8'h01);
    send_byte(8'h00);
    send_byte(8'h14);
    send_byte(8'h00);
    wait_sent;
    repeat (40) @(negedge usb_clock);
    @(negedge core_clock) core_reset_n <= 1'b0;
    repeat (10) @(negedge core_clock);
    discard_received;
    send_byte(8'h02);
    send_byte(8'h00);
    send_byte(8'h14);
    @(posedge core_clock);
    core_reset_n <= 1'b1;
    expect_purged;
    send_byte(8'h02);
    send_byte(8'h00);
    send_byte(8'h14);
    expect_byte(8'h82);
    expect_byte(8'h00);
    expect_word(32'd80);
    expect_siwu;
    check_register(16'h0023, 32'h0);
    check_register(16'h0011, 32'h0000_0004);
    write_register(16'h0010, 32'h0000_0001, 8'h01);
    check_register(16'h0012, 32'h0000_1000);
    check_register(16'h0010, 32'h0);

    // a trace read cut by the core reset is drained before the next one
    readback_gap = 8'd70;
    trace_request(32'd500, 32'd3000);
    expect_byte(8'h84);
    expect_trace_bytes(26'd500, 100);
    @(negedge core_clock) core_reset_n <= 1'b0;
    repeat (10) @(negedge core_clock);
    discard_received;
    send_byte(8'h02);
    send_byte(8'h00);
    send_byte(8'h00);
    @(posedge core_clock);
    core_reset_n <= 1'b1;
    expect_purged;
    send_byte(8'h02);
    send_byte(8'h00);
    send_byte(8'h00);
    expect_byte(8'h82);
    expect_byte(8'h00);
    expect_word(32'h4743_4142);
    expect_siwu;
    start_count = readback.starts;
    trace_request(32'd7, 32'd20);
    expect_byte(8'h84);
    expect_trace_bytes(26'd7, 20);
    expect_byte(8'h00);
    expect_siwu;
    if (readback.starts != start_count + 2)
      error("read-back start count after the cut read");
    readback_gap = 8'd20;
    expect_silence(200);
    finish_test;

    start_test("chroma format kept through a core reset");
    count = link_restart_pulses;
    write_register(16'h0012, 32'h0000_FFFF, 8'h00);
    @(posedge core_clock) units_busy <= 1'b1;
    write_register(16'h0010, 32'h0000_0008, 8'h01);
    @(posedge core_clock) units_busy <= 1'b0;
    record_held <= 1'b1;
    check_register(16'h0011, 32'h0000_0005);
    write_register(16'h0010, 32'h0000_0008, 8'h01);
    check_register(16'h0010, 32'h0000_0000);
    check_register(16'h0012, 32'h0000_0800);
    if (chroma_422 !== 1'b0 || link_restart_pulses != count)
      error("a format change taken while active");
    @(posedge core_clock) record_held <= 1'b0;
    check_register(16'h0011, 32'h0000_0004);
    write_register(16'h0010, 32'h0000_0008, 8'h00);
    check_register(16'h0010, 32'h0000_0008);
    if (chroma_422 !== 1'b1 || link_restart_pulses != count + 1)
      error("an accepted format change did not start one link restart");
    write_register(16'h0010, 32'h0000_000A, 8'h00);
    write_register(16'h0010, 32'h0000_0008, 8'h00);
    @(posedge core_clock) record_held <= 1'b1;
    write_register(16'h0010, 32'h0000_0000, 8'h01);
    @(posedge core_clock) record_held <= 1'b0;
    if (chroma_422 !== 1'b1 || link_restart_pulses != count + 1)
      error("a write that keeps the format started a link restart");
    write_register(16'h0012, 32'h0000_0800, 8'h00);

    @(negedge core_clock) core_reset_n <= 1'b0;
    repeat (10) @(negedge core_clock);
    if (chroma_422 !== 1'b1)
      error("chroma_422 cleared by a core reset");
    @(posedge core_clock);
    core_reset_n <= 1'b1;
    expect_purged;
    check_register(16'h0010, 32'h0000_0008);
    check_register(16'h0002, 32'h5001_0410);
    check_register(16'h0001, 32'h0002_0000);

    @(posedge core_clock) format_mismatch <= 1'b1;
    @(posedge core_clock) format_mismatch <= 1'b0;
    check_register(16'h0012, 32'h0000_8000);
    check_register(16'h0233, 32'd1);
    write_register(16'h0012, 32'h0000_8000, 8'h00);
    check_register(16'h0012, 32'h0000_0000);

    // results of kept macroblocks count with the return link's discards
    for (k = 0; k < 3; k = k + 1) begin
      @(posedge core_clock) result_withheld <= 1'b1;
      @(posedge core_clock) result_withheld <= 1'b0;
    end
    gray_events(26, 2);
    repeat (10) @(posedge core_clock);
    check_register(16'h0224, 32'd5);

    @(negedge core_clock) begin
      core_reset_n <= 1'b0;
      core_power_reset_n <= 1'b0;
    end
    repeat (10) @(negedge core_clock);
    if (chroma_422 !== 1'b0)
      error("chroma_422 kept through the power-on reset");
    @(posedge core_clock);
    core_reset_n <= 1'b1;
    core_power_reset_n <= 1'b1;
    expect_purged;
    check_register(16'h0010, 32'h0000_0000);
    finish_test;

    start_test("format change against held results, and its restart");
    count = link_restart_pulses;
    @(posedge core_clock) result_level <= 10'd97;
    check_register(16'h0011, 32'h0000_0004);
    write_register(16'h0010, 32'h0000_0008, 8'h01);
    write_register(16'h0010, 32'h0000_0002, 8'h00);
    check_register(16'h0010, 32'h0000_0002);
    @(posedge core_clock) begin
      result_level <= 10'd0;
      replay_level <= 10'd109;
    end
    write_register(16'h0010, 32'h0000_000A, 8'h01);
    check_register(16'h0010, 32'h0000_0002);
    check_register(16'h0012, 32'h0000_0800);
    check_register(16'h0240, 32'd2);
    if (chroma_422 !== 1'b0 || link_restart_pulses != count)
      error("a format change taken while a result is held");
    @(posedge core_clock) replay_level <= 10'd0;
    write_register(16'h0012, 32'h0000_0800, 8'h00);

    // the restart of a change follows it by 4 core clocks, a plain restart by 1
    write_register(16'h0010, 32'h0000_0008, 8'h00);
    if (chroma_422 !== 1'b1 || link_restart_pulses != count + 1 ||
        format_change_cycle != control_write_cycle + 1 || restart_pulse_cycle != control_write_cycle + 4) begin
      $display("       write at clock %0d, format change at %0d, restart at %0d", control_write_cycle,
               format_change_cycle, restart_pulse_cycle);
      error("format change and its restart not 1 and 4 clocks after the write");
    end
    write_register(16'h0010, 32'h0000_0018, 8'h00);
    if (link_restart_pulses != count + 2 || restart_pulse_cycle != control_write_cycle + 1) begin
      $display("       write at clock %0d, restart at %0d", control_write_cycle, restart_pulse_cycle);
      error("link_restart not 1 clock after the write");
    end
    write_register(16'h0010, 32'h0000_0000, 8'h00);
    if (chroma_422 !== 1'b0 || link_restart_pulses != count + 3 || restart_pulse_cycle != control_write_cycle + 4)
      error("format change back to 4:2:0 and its restart");
    check_register(16'h0012, 32'h0000_0000);
    finish_test;

    start_test("register block access in the first clock after reset");
    direct_write <= 1'b1;
    direct_address <= 16'h0014;
    direct_data <= 32'd50;
    repeat (3) @(posedge core_clock);
    if (direct_write_valid !== 1'b0 || direct_read_valid !== 1'b0)
      error("register bus answered during reset");
    direct_write <= 1'b0;
    @(posedge core_clock);
    direct_reset_n <= 1'b1;
    direct_access(1'b1, 16'h0014, 32'd50, 2'd0, 32'd0);
    direct_access(1'b0, 16'h0014, 32'd0, 2'd0, 32'd50);
    @(negedge core_clock) direct_reset_n <= 1'b0;
    @(posedge core_clock);
    direct_reset_n <= 1'b1;
    direct_access(1'b0, 16'h0014, 32'd0, 2'd0, 32'd80);
    direct_access(1'b0, 16'h0000, 32'd0, 2'd0, 32'h4743_4142);
    @(negedge core_clock) direct_reset_n <= 1'b0;
    @(posedge core_clock);
    direct_reset_n <= 1'b1;
    direct_access(1'b1, 16'h0021, 32'd12452, 2'd0, 32'd0);
    direct_access(1'b0, 16'h0021, 32'd0, 2'd0, 32'd12452);
    finish_test;

    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

  initial begin
    #(64'd20_000_000_000);
    $display("ERROR simulation time limit reached in [%0s]", test_name);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish(0);
  end

endmodule
