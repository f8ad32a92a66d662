`timescale 1ps / 1ps

module lane_loader (
    input             clock,
    input             reset_n,

    input             start,
    input             start_buffer,
    input             start_generation,
    input      [1:0]  start_type,
    output reg        busy,
    output reg        generation,

    output            read_enable,
    output     [5:0]  read_beat,
    output     [2:0]  read_field,
    input      [6:0]  read_state,

    output            load_write_map,
    output            load_write_last,
    output reg        load_buffer,
    output     [5:0]  load_address,
    output     [6:0]  load_state,
    output            done
);

  // phases: flag and pattern contexts, significance, last, level
  localparam FLAG = 2'd0;
  localparam SIGNIFICANCE = 2'd1;
  localparam LAST = 2'd2;
  localparam LEVEL = 2'd3;

  reg [1:0] phase;
  reg [1:0] candidate_type;
  reg [5:0] beat;
  reg [2:0] field;
  reg [4:0] index;
  reg [5:0] remaining;

  // Beat and field (dense / 6, dense % 6) of the first context of the next
  // range, and its length. First dense contexts per candidate type: significance
  // 61, 203, 32, 76; last 122, 218, 93, 137; level 174, 227, 154, 184.
  reg [5:0] range_beat;
  reg [2:0] range_field;
  reg [5:0] range_count;
  wire [1:0] next_phase = phase + 2'd1;

  always @* begin
    case ({next_phase, candidate_type})
      {SIGNIFICANCE, 2'd0}: begin range_beat = 6'd10; range_field = 3'd1; range_count = 6'd15; end
      {SIGNIFICANCE, 2'd1}: begin range_beat = 6'd33; range_field = 3'd5; range_count = 6'd15; end
      {SIGNIFICANCE, 2'd2}: begin range_beat = 6'd5;  range_field = 3'd2; range_count = 6'd29; end
      {SIGNIFICANCE, 2'd3}: begin range_beat = 6'd12; range_field = 3'd4; range_count = 6'd17; end
      {LAST, 2'd0}:         begin range_beat = 6'd20; range_field = 3'd2; range_count = 6'd15; end
      {LAST, 2'd1}:         begin range_beat = 6'd36; range_field = 3'd2; range_count = 6'd9;  end
      {LAST, 2'd2}:         begin range_beat = 6'd15; range_field = 3'd3; range_count = 6'd29; end
      {LAST, 2'd3}:         begin range_beat = 6'd22; range_field = 3'd5; range_count = 6'd17; end
      {LEVEL, 2'd0}:        begin range_beat = 6'd29; range_field = 3'd0; range_count = 6'd10; end
      {LEVEL, 2'd1}:        begin range_beat = 6'd37; range_field = 3'd5; range_count = 6'd10; end
      {LEVEL, 2'd2}:        begin range_beat = 6'd25; range_field = 3'd4; range_count = 6'd20; end
      {LEVEL, 2'd3}:        begin range_beat = 6'd30; range_field = 3'd4; range_count = 6'd19; end
      default:              begin range_beat = 6'd0;  range_field = 3'd0; range_count = 6'd32; end
    endcase
  end

  reg  reading;
  wire phase_end = remaining == 6'd1;
  wire finish = reading && phase == LEVEL && phase_end;

  assign read_enable = reading;
  assign read_beat = beat;
  assign read_field = field;

  // The block RAM clock-to-output is long, so the state is registered once
  // more before it is written into the working stores.
  reg       capture_valid;
  reg       capture_last_port;
  reg [5:0] capture_address;
  reg       capture_done;
  reg       write_valid;
  reg       write_last_port;
  reg [5:0] write_address;
  reg [6:0] write_state;
  reg       write_done;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      reading <= 1'b0;
      capture_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      capture_valid <= reading;
      write_valid <= capture_valid;
      if (start) begin
        busy <= 1'b1;
        reading <= 1'b1;
      end else begin
        if (finish)
          reading <= 1'b0;
        if (write_valid && write_done)
          busy <= 1'b0;
      end
    end
  end

  always @(posedge clock) begin
    if (start) begin
      load_buffer <= start_buffer;
      generation <= start_generation;
      candidate_type <= start_type;
      phase <= FLAG;
      beat <= 6'd0;
      field <= 3'd0;
      remaining <= 6'd32;
      index <= 5'd0;
    end else if (reading) begin
      if (phase_end) begin
        phase <= next_phase;
        beat <= range_beat;
        field <= range_field;
        remaining <= range_count;
        index <= 5'd0;
      end else begin
        remaining <= remaining - 6'd1;
        index <= index + 5'd1;
        if (field == 3'd5) begin
          field <= 3'd0;
          beat <= beat + 6'd1;
        end else begin
          field <= field + 3'd1;
        end
      end
    end

    capture_last_port <= phase == LAST || phase == LEVEL;
    capture_address <= {phase == FLAG || phase == LEVEL, index};
    capture_done <= finish;

    write_last_port <= capture_last_port;
    write_address <= capture_address;
    write_state <= read_state;
    write_done <= capture_done;
  end

  assign load_write_map = write_valid && !write_last_port;
  assign load_write_last = write_valid && write_last_port;
  assign load_address = write_address;
  assign load_state = write_state;
  assign done = write_valid && write_done;

endmodule
