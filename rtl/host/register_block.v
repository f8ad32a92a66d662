`timescale 1ps / 1ps

module register_block #(
    parameter LANES = 16
) (
    input                    clock,
    input                    reset_n,
    input                    power_reset_n,

    // register bus
    input                    register_write,
    input                    register_read,
    input                    register_check,
    input                    register_burst,
    input      [15:0]        register_address,
    input      [31:0]        register_write_data,
    output reg [31:0]        register_read_data,
    output reg               register_read_valid,
    output reg               register_write_valid,
    output reg [1:0]         register_status,

    // control
    output reg               run,
    output reg               trace_enable,
    output reg               chroma_422,
    output reg               counter_clear,
    output reg               link_restart,
    output reg [5:0]         domain_reset_request,
    output reg [6:0]         frame_width,
    output reg [15:0]        replay_timeout,
    output reg [7:0]         control_interval,
    output reg [23:0]        retrain_framing,
    output reg [23:0]        retrain_crc,
    output reg [15:0]        retrain_hunt,
    output reg [4:0]         trace_ring,

    // status, core domain
    input                    units_busy,
    input                    record_held,
    input      [31:0]        trace_pointer,
    input      [14:0]        flag_set,
    input                    format_mismatch,
    input                    result_withheld,

    // status, other domains
    input                    stop,
    input                    restart_confirmed,
    input      [1:0]         epoch,
    input      [1:0]         left_state,
    input      [1:0]         right_state,
    input                    left_clock_present,
    input                    right_clock_present,
    input                    sdram_ready,

    // fifo occupancy, core domain
    input      [9:0]         left_data_level,
    input      [6:0]         left_control_level,
    input      [9:0]         right_data_level,
    input      [6:0]         right_control_level,
    input      [9:0]         result_level,
    input      [9:0]         replay_level,
    input      [6:0]         replay_records,
    input      [11:0]        trace_level,
    input      [11:0]        readback_level,
    input      [11:0]        usb_receive_level,
    input      [11:0]        usb_transmit_level,
    input      [2:0]         slots_in_use,
    input      [LANES*6-1:0] lane_levels,

    // counter events, 4-bit gray counts from rx and tx, pulses from core
    input      [43:0]        left_events,
    input      [43:0]        right_events,
    input      [27:0]        return_events,
    input      [1:0]         stop_events,
    input      [2:0]         macroblock_events,
    input      [1:0]         trace_events,

    // table loader
    output                   loader_write,
    output     [1:0]         loader_select,
    output     [31:0]        loader_write_data,
    output                   loader_refused,
    input      [13:0]        table_index,
    input      [13:0]        table_length,
    input      [4:0]         table_status,
    input      [15:0]        table_words,
    input      [31:0]        table_crc
);

  localparam ID = 16'h0000;
  localparam VERSION = 16'h0001;
  localparam CAPABILITY = 16'h0002;
  localparam CONTROL = 16'h0010;
  localparam STATUS = 16'h0011;
  localparam FLAGS = 16'h0012;
  localparam DOMAIN_RESET = 16'h0013;
  localparam FRAME_WIDTH = 16'h0014;
  localparam REPLAY_TIMEOUT = 16'h0018;
  localparam CONTROL_INTERVAL = 16'h0019;
  localparam RETRAIN_FRAMING = 16'h001A;
  localparam RETRAIN_CRC = 16'h001B;
  localparam RETRAIN_HUNT = 16'h001C;
  localparam TABLE_ADDRESS = 16'h0020;
  localparam TABLE_LENGTH = 16'h0021;
  localparam TABLE_DATA = 16'h0022;
  localparam TABLE_STATUS = 16'h0023;
  localparam TABLE_WORDS = 16'h0024;
  localparam TABLE_CRC = 16'h0025;
  localparam TRACE_POINTER = 16'h0030;
  localparam TRACE_RING = 16'h0031;

  localparam [31:0] ID_VALUE = 32'h4743_4142;
  localparam [31:0] VERSION_VALUE = 32'h0002_0000;
  localparam [31:0] CAPABILITY_VALUE = 32'h5001_0410;

  localparam FIFOS = 12;
  localparam OCCUPANCIES = FIFOS + LANES;
  localparam COUNTERS = 38;

  localparam [1:0] DONE = 2'd0;
  localparam [1:0] REFUSED = 2'd1;
  localparam [1:0] INVALID = 2'd2;

  wire table_valid = table_status[0];
  wire active = run || units_busy || record_held;
  // the table loader is locked while the estimator codes: run set or a unit busy. A record held at
  // a receiver FIFO head is not coded before run is set, and it can arrive at any clock, so it does
  // not lock the loader; this keeps a loader burst decided as a whole at its header
  wire coding = run || units_busy;

  // a result is held until the partner acknowledges it
  wire result_held = result_level != 10'd0 || replay_level != 10'd0;

  // synchronizers for status from other domains
  // stop reads 1 until its first sample arrives
  wire [10:0] status_sync;
  wire [10:0] status_live = {sdram_ready, right_clock_present, left_clock_present, epoch,
                             right_state, left_state, restart_confirmed, stop};

  synchronizer #(
      .WIDTH(11),
      .RESET_VALUE(11'h001)
  ) status_crossing (
      .clock(clock),
      .reset_n(reset_n),
      .data_in(status_live),
      .data_out(status_sync)
  );

  wire [31:0] status_value = {19'd0, status_sync, table_valid, active};

  // address decode
  localparam [4:0] LANE_COUNT = LANES;
  localparam [4:0] FIFO_COUNT = FIFOS;

  wire [4:0] fifo_number = {1'b0, register_address[3:0]};
  wire is_occupancy = register_address[15:5] == 11'h008 &&
                      (register_address[4] ? fifo_number < LANE_COUNT : fifo_number < FIFO_COUNT);
  wire [4:0] occupancy_index = register_address[4] ? FIFO_COUNT + fifo_number : fifo_number;

  reg       is_counter;
  reg [5:0] counter_index;

  always @(*) begin
    is_counter = 1'b1;
    counter_index = 6'd0;
    case (register_address[15:4])
      12'h020: begin
        counter_index = {2'd0, register_address[3:0]};
        is_counter = register_address[3:0] <= 4'hA;
      end
      12'h021: begin
        counter_index = 6'd11 + {2'd0, register_address[3:0]};
        is_counter = register_address[3:0] <= 4'hA;
      end
      12'h022: begin
        counter_index = (register_address[3] ? 6'd29 : 6'd22) + {3'd0, register_address[2:0]};
        is_counter = register_address[3] ? register_address[2:0] <= 3'd1
                                         : register_address[2:0] <= 3'd6;
      end
      12'h023: begin
        if (register_address[3:0] == 4'h3)
          counter_index = 6'd37;
        else
          counter_index = (register_address[3] ? 6'd34 : 6'd31) + {3'd0, register_address[2:0]};
        is_counter = register_address[3] ? register_address[2:0] <= 3'd1
                                         : register_address[2:0] <= 3'd3;
      end
      12'h024: begin
        counter_index = 6'd36;
        is_counter = register_address[3:0] == 4'h0;
      end
      default: is_counter = 1'b0;
    endcase
  end

  reg known, writable;

  always @(*) begin
    known = 1'b1;
    writable = 1'b1;
    case (register_address)
      ID, VERSION, CAPABILITY, STATUS, TABLE_STATUS, TABLE_WORDS, TABLE_CRC, TRACE_POINTER:
        writable = 1'b0;
      CONTROL, FLAGS, DOMAIN_RESET, FRAME_WIDTH, REPLAY_TIMEOUT, CONTROL_INTERVAL,
      RETRAIN_FRAMING, RETRAIN_CRC, RETRAIN_HUNT, TABLE_ADDRESS, TABLE_LENGTH, TABLE_DATA,
      TRACE_RING: ;
      default: begin
        known = is_occupancy || is_counter;
        writable = 1'b0;
      end
    endcase
  end

  wire loader_address = register_address == TABLE_ADDRESS || register_address == TABLE_LENGTH ||
                        register_address == TABLE_DATA;

  // write checks, against the state before the write
  reg        burst_refused;
  reg [1:0]  write_status;
  reg        run_refused;
  wire [6:0] new_width = register_write_data[6:0];
  wire [4:0] new_ring = register_write_data[4:0];

  always @(*) begin
    write_status = DONE;
    run_refused = 1'b0;
    if (!writable)
      write_status = INVALID;
    else if (register_burst && burst_refused)
      write_status = REFUSED;
    else begin
      case (register_address)
        CONTROL: begin
          if (register_write_data[3] != chroma_422 && (active || result_held || !CAPABILITY_VALUE[16]))
            write_status = REFUSED;
          else if (register_write_data[0] && !run && !table_valid) begin
            write_status = REFUSED;
            run_refused = 1'b1;
          end
        end
        FRAME_WIDTH: begin
          if (new_width == 7'd0 || new_width > 7'd80)
            write_status = INVALID;
          else if (active && new_width != frame_width)
            write_status = REFUSED;
        end
        REPLAY_TIMEOUT, RETRAIN_HUNT: begin
          if (register_write_data[15:0] == 16'd0)
            write_status = INVALID;
        end
        CONTROL_INTERVAL, RETRAIN_FRAMING: begin
          if (register_write_data[7:0] == 8'd0)
            write_status = INVALID;
        end
        TABLE_ADDRESS, TABLE_LENGTH, TABLE_DATA: begin
          if (coding)
            write_status = REFUSED;
        end
        TRACE_RING: begin
          if (new_ring < 5'd12 || new_ring > 5'd26)
            write_status = INVALID;
          else if ((trace_enable || trace_level != 12'd0) && new_ring != trace_ring)
            write_status = REFUSED;
        end
        default: ;
      endcase
    end
  end

  // a burst is refused as a whole when its header finds the loader locked
  wire [1:0] check_status = !writable ? INVALID :
                            loader_address && coding ? REFUSED : DONE;

  wire write_done = register_write && write_status == DONE;
  wire write_refused = register_write && write_status == REFUSED;

  assign loader_write = write_done && loader_address;
  assign loader_select = register_address[1:0];
  assign loader_write_data = register_write_data;
  assign loader_refused = write_refused && loader_address;

  // chroma format
  // A core reset keeps the format, as the tx domain keeps the link epoch, so
  // a partner that resumes in 4:2:2 after the restart is still understood.
  // Only the reset of the whole chip clears it.
  wire format_change = write_done && register_address == CONTROL && register_write_data[3] != chroma_422;

  always @(posedge clock or negedge power_reset_n) begin
    if (!power_reset_n)
      chroma_422 <= 1'b0;
    else if (format_change)
      chroma_422 <= register_write_data[3];
  end

  // The restart of a format change is held back 4 clocks, so that the new
  // format crosses to the return link ahead of the restart request and the
  // first restart record of the new epoch carries it.
  reg [2:0] format_restart_delay;

  // control and settings
  reg [15:0] flags;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      run <= 1'b0;
      trace_enable <= 1'b0;
      counter_clear <= 1'b0;
      link_restart <= 1'b0;
      domain_reset_request <= 6'd0;
      frame_width <= 7'd80;
      replay_timeout <= 16'd64;
      control_interval <= 8'd2;
      retrain_framing <= 24'h001004;
      retrain_crc <= 24'h010020;
      retrain_hunt <= 16'd128;
      trace_ring <= 5'd26;
      flags <= 16'd0;
      burst_refused <= 1'b0;
      format_restart_delay <= 3'd0;
    end else begin
      counter_clear <= 1'b0;
      link_restart <= format_restart_delay[2];
      domain_reset_request <= 6'd0;
      format_restart_delay <= {format_restart_delay[1:0], format_change};

      if (register_check)
        burst_refused <= check_status == REFUSED;

      if (write_done) begin
        case (register_address)
          CONTROL: begin
            run <= register_write_data[0];
            trace_enable <= register_write_data[1];
            counter_clear <= register_write_data[2];
            link_restart <= register_write_data[4] || format_restart_delay[2];
          end
          DOMAIN_RESET: domain_reset_request <= register_write_data[5:0];
          FRAME_WIDTH: frame_width <= new_width;
          REPLAY_TIMEOUT: replay_timeout <= register_write_data[15:0];
          CONTROL_INTERVAL: control_interval <= register_write_data[7:0];
          RETRAIN_FRAMING: retrain_framing <= register_write_data[23:0];
          RETRAIN_CRC: retrain_crc <= register_write_data[23:0];
          RETRAIN_HUNT: retrain_hunt <= register_write_data[15:0];
          TRACE_RING: trace_ring <= new_ring;
          default: ;
        endcase
      end

      // a set in the clock of a clearing write wins
      flags <= (flags & ~((write_done && register_address == FLAGS) ? register_write_data[15:0] : 16'd0)) |
               {format_mismatch, flag_set} |
               {3'b000, write_refused && run_refused, write_refused && !run_refused, 11'd0};
    end
  end

  // fifo occupancy, current and largest since the last clear
  wire [OCCUPANCIES*12-1:0] levels;

  assign levels[12*0 +: 12] = {2'd0, left_data_level};
  assign levels[12*1 +: 12] = {5'd0, left_control_level};
  assign levels[12*2 +: 12] = {2'd0, right_data_level};
  assign levels[12*3 +: 12] = {5'd0, right_control_level};
  assign levels[12*4 +: 12] = {2'd0, result_level};
  assign levels[12*5 +: 12] = {2'd0, replay_level};
  assign levels[12*6 +: 12] = {5'd0, replay_records};
  assign levels[12*7 +: 12] = trace_level;
  assign levels[12*8 +: 12] = readback_level;
  assign levels[12*9 +: 12] = usb_receive_level;
  assign levels[12*10 +: 12] = usb_transmit_level;
  assign levels[12*11 +: 12] = {9'd0, slots_in_use};

  genvar g;
  generate
    for (g = 0; g < LANES; g = g + 1) begin : lane_occupancy
      assign levels[12*(FIFOS+g) +: 12] = {6'd0, lane_levels[6*g +: 6]};
    end
  endgenerate

  // largest occupancies are kept at each fifo's own width
  function integer level_width;
    input integer fifo;
    case (fifo)
      0, 2, 4, 5: level_width = 10;
      1, 3, 6: level_width = 7;
      7, 8, 9, 10: level_width = 12;
      11: level_width = 3;
      default: level_width = 6;
    endcase
  endfunction

  wire [OCCUPANCIES*12-1:0] largest;

  generate
    for (g = 0; g < OCCUPANCIES; g = g + 1) begin : largest_occupancy
      localparam WIDTH = level_width(g);

      reg  [WIDTH-1:0] value;
      wire [WIDTH-1:0] level = levels[12*g +: WIDTH];

      always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
          value <= {WIDTH{1'b0}};
        else if (counter_clear)
          value <= {WIDTH{1'b0}};
        else if (level > value)
          value <= level;
      end

      if (WIDTH < 12) begin : padded
        assign largest[12*g +: 12] = {{12-WIDTH{1'b0}}, value};
      end else begin : full
        assign largest[12*g +: 12] = value;
      end
    end
  endgenerate

  // counter events
  // Gray event counts from other domains are sampled every clock and their
  // differences counted. For three clocks after reset the first samples
  // only set the reference, so counts made before the reset are not taken.
  localparam GRAY_COUNTERS = 29;

  wire [GRAY_COUNTERS*4-1:0] gray_events = {return_events, right_events, left_events};
  wire [GRAY_COUNTERS*4-1:0] gray_sync;
  reg  [GRAY_COUNTERS*4-1:0] gray_previous;
  wire [GRAY_COUNTERS*4-1:0] gray_binary;
  wire [GRAY_COUNTERS*4-1:0] gray_delta;
  reg  [1:0]                 gray_prime;

  generate
    for (g = 0; g < GRAY_COUNTERS; g = g + 1) begin : gray_counters
      wire [3:0] code = gray_sync[4*g +: 4];
      assign gray_binary[4*g +: 4] = {code[3], ^code[3:2], ^code[3:1], ^code[3:0]};
      assign gray_delta[4*g +: 4] = gray_prime == 2'd3 ?
                                    gray_binary[4*g +: 4] - gray_previous[4*g +: 4] : 4'd0;
    end
  endgenerate

  synchronizer #(
      .WIDTH(GRAY_COUNTERS * 4)
  ) gray_crossing (
      .clock(clock),
      .reset_n(reset_n),
      .data_in(gray_events),
      .data_out(gray_sync)
  );

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      gray_previous <= {GRAY_COUNTERS*4{1'b0}};
      gray_prime <= 2'd0;
    end else begin
      gray_previous <= gray_binary;
      if (gray_prime != 2'd3)
        gray_prime <= gray_prime + 2'd1;
    end
  end

  wire [COUNTERS*4-1:0] counter_events;

  // The packer withholds the results of macroblocks kept at a restart, and
  // they are counted with the results that the return link discards.
  localparam RESULTS_DISCARDED = 26;

  assign counter_events[0 +: RESULTS_DISCARDED*4] = gray_delta[0 +: RESULTS_DISCARDED*4];
  assign counter_events[RESULTS_DISCARDED*4 +: 4] = gray_delta[RESULTS_DISCARDED*4 +: 4] +
                                                    {3'd0, result_withheld};
  assign counter_events[(RESULTS_DISCARDED+1)*4 +: (GRAY_COUNTERS-RESULTS_DISCARDED-1)*4] =
      gray_delta[(RESULTS_DISCARDED+1)*4 +: (GRAY_COUNTERS-RESULTS_DISCARDED-1)*4];

  wire [8:0] pulses = {format_mismatch, write_refused, trace_events, macroblock_events, stop_events};

  generate
    for (g = 0; g < 9; g = g + 1) begin : pulse_counters
      assign counter_events[4*(GRAY_COUNTERS+g) +: 4] = {3'd0, pulses[g]};
    end
  endgenerate

  wire        counter_read = register_read && is_counter;
  wire [31:0] counter_value;

  register_counters #(
      .COUNTERS(COUNTERS),
      .INDEX_WIDTH(6)
  ) counters (
      .clock(clock),
      .reset_n(reset_n),
      .clear(counter_clear),
      .events(counter_events),
      .read(counter_read),
      .read_index(counter_index),
      .read_value(counter_value)
  );

  // read data, two clocks after the request
  reg [31:0] read_value;
  reg        read_counter;
  reg        read_pending, write_pending;
  reg [1:0]  pending_status;

  always @(*) begin
    case (register_address)
      ID: read_value = ID_VALUE;
      VERSION: read_value = VERSION_VALUE;
      CAPABILITY: read_value = CAPABILITY_VALUE;
      CONTROL: read_value = {28'd0, chroma_422, 1'b0, trace_enable, run};
      STATUS: read_value = status_value;
      FLAGS: read_value = {16'd0, flags};
      FRAME_WIDTH: read_value = {25'd0, frame_width};
      REPLAY_TIMEOUT: read_value = {16'd0, replay_timeout};
      CONTROL_INTERVAL: read_value = {24'd0, control_interval};
      RETRAIN_FRAMING: read_value = {8'd0, retrain_framing};
      RETRAIN_CRC: read_value = {8'd0, retrain_crc};
      RETRAIN_HUNT: read_value = {16'd0, retrain_hunt};
      TABLE_ADDRESS: read_value = {18'd0, table_index};
      TABLE_LENGTH: read_value = {18'd0, table_length};
      TABLE_STATUS: read_value = {27'd0, table_status};
      TABLE_WORDS: read_value = {16'd0, table_words};
      TABLE_CRC: read_value = table_crc;
      TRACE_POINTER: read_value = trace_pointer;
      TRACE_RING: read_value = {27'd0, trace_ring};
      default: read_value = is_occupancy ? {4'd0, largest[12*occupancy_index +: 12],
                                            4'd0, levels[12*occupancy_index +: 12]} : 32'd0;
    endcase
  end

  reg [31:0] read_stage;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_stage <= 32'd0;
      read_counter <= 1'b0;
      read_pending <= 1'b0;
      write_pending <= 1'b0;
      pending_status <= DONE;
      register_read_data <= 32'd0;
      register_read_valid <= 1'b0;
      register_write_valid <= 1'b0;
      register_status <= DONE;
    end else begin
      read_stage <= read_value;
      read_counter <= is_counter;
      read_pending <= register_read;
      write_pending <= register_write || register_check;
      pending_status <= register_read ? (known ? DONE : INVALID) :
                        register_check ? check_status : write_status;

      register_read_data <= !read_pending ? 32'd0 : read_counter ? counter_value : read_stage;
      register_read_valid <= read_pending;
      register_write_valid <= write_pending;
      register_status <= pending_status;
    end
  end

endmodule
