`timescale 1ps / 1ps

module trace_merge (
    input             clock,
    input             reset_n,

    input             result_valid,
    input      [47:0] result_data,
    input             result_last,

    input             digest_valid,
    input      [47:0] digest_data,
    input             digest_last,

    // a restart drops every serial from restart_serial on
    input             restart_valid,
    input      [7:0]  restart_serial,

    output reg        trace_valid,
    output reg [47:0] trace_data,
    output reg        trace_last,

    input             tap_dropped,
    output reg        unit_dropped
);

  // Results and digests are paired by serial and sent as result, then
  // digest. A result whose macroblock is dropped before its commit has no
  // digest. A commit still running at the restart leaves no digest, and the
  // commit unit sends none for a dropped serial unless its first word is
  // already out. Every result and digest of a dropped serial that is queued
  // or arriving at the restart is marked then and discarded when it reaches
  // the head, because serials go on modulo 256 from the partner's numbering
  // and such a unit could pair with, or be taken as newer than, a unit of the
  // next frame. Any other unpaired unit is discarded once the other queue
  // holds a newer serial.
  localparam RECORD_ROOM = 10'd112;
  localparam [3:0] QUEUE_DEPTH = 4'd8;

  // result buffer, four 4:2:0 records
  reg  [8:0]  result_write, result_read;
  reg  [9:0]  result_level;
  reg         result_in_record, result_kept;
  reg  [6:0]  result_length;
  reg  [7:0]  result_serial_pending;
  wire        result_first = result_valid && !result_in_record;
  wire        result_room = result_level <= 10'd512 - RECORD_ROOM;
  wire        result_keep = result_valid && (result_first ? result_room : result_kept);
  wire        result_read_enable;
  wire [48:0] result_read_data;

  ram_simple_dual_port #(
      .WIDTH(49),
      .ADDRESS_WIDTH(9)
  ) result_buffer (
      .clock(clock),
      .write_enable(result_keep),
      .write_address(result_write),
      .write_data({result_last, result_data}),
      .read_enable(result_read_enable),
      .read_address(result_read),
      .read_data(result_read_data)
  );

  // digest buffer, eight records
  (* ram_style = "distributed" *)
  reg  [47:0] digest_memory [0:63];
  reg  [5:0]  digest_write, digest_read;
  reg  [6:0]  digest_level;
  reg         digest_in_record, digest_kept;
  reg  [7:0]  digest_serial_pending;
  wire        digest_first = digest_valid && !digest_in_record;
  wire        digest_room = digest_level <= 7'd56;
  wire        digest_keep = digest_valid && (digest_first ? digest_room : digest_kept);

  always @(posedge clock) begin
    if (digest_keep)
      digest_memory[digest_write] <= digest_data;
  end

  // record queues
  reg [7:0] result_queue_serial [0:7];
  reg [7:0] result_queue_dead;
  reg       result_record_dead;
  reg [6:0] result_queue_length [0:7];
  reg [2:0] result_queue_write, result_queue_read;
  reg [3:0] result_queue_count;
  reg [7:0] digest_queue_serial [0:7];
  reg [7:0] digest_queue_dead;
  reg       digest_record_dead;
  reg [2:0] digest_queue_write, digest_queue_read;
  reg [3:0] digest_queue_count;

  wire result_push = result_keep && result_last;
  wire digest_push = digest_keep && digest_last;

  // restart marks
  wire       first_dropped = !(digest_data[35:28] - restart_serial > 8'd127);
  wire       pending_dropped = !(digest_serial_pending - restart_serial > 8'd127);
  wire       incoming_dead = digest_first ? restart_valid && first_dropped
                                          : digest_record_dead || (restart_valid && pending_dropped);
  wire       result_first_dropped = !(result_data[35:28] - restart_serial > 8'd127);
  wire       result_pending_dropped = !(result_serial_pending - restart_serial > 8'd127);
  wire       result_incoming_dead = result_first ? restart_valid && result_first_dropped
                                                 : result_record_dead ||
                                                   (restart_valid && result_pending_dropped);
  reg  [7:0] queue_in_range, result_in_range;
  integer    entry;

  always @(*) begin
    for (entry = 0; entry < 8; entry = entry + 1) begin
      queue_in_range[entry] = !(digest_queue_serial[entry] - restart_serial > 8'd127);
      result_in_range[entry] = !(result_queue_serial[entry] - restart_serial > 8'd127);
    end
  end

  // pairing
  localparam IDLE = 2'd0;
  localparam RESULT = 2'd1;
  localparam DIGEST = 2'd2;

  reg  [1:0] phase;
  reg        emit, digest_follows;
  reg  [6:0] remaining;

  wire [7:0] head_result = result_queue_serial[result_queue_read];
  wire [7:0] head_digest = digest_queue_serial[digest_queue_read];
  wire [7:0] serial_gap = head_result - head_digest;
  wire       both_waiting = result_queue_count != 4'd0 && digest_queue_count != 4'd0;
  wire       digest_dead = phase == IDLE && digest_queue_count != 4'd0 &&
                           digest_queue_dead[digest_queue_read];
  wire       result_dead = phase == IDLE && result_queue_count != 4'd0 &&
                           result_queue_dead[result_queue_read] && !digest_dead;
  wire       pair = phase == IDLE && both_waiting && serial_gap == 8'd0 && !digest_dead && !result_dead;
  wire       digest_stale = phase == IDLE && both_waiting && serial_gap != 8'd0 && !serial_gap[7] &&
                            !result_dead;
  wire       result_stale = phase == IDLE && both_waiting && serial_gap[7] && !digest_dead;

  assign result_read_enable = phase == RESULT;
  wire digest_read_enable = phase == DIGEST;
  wire result_pop = result_read_enable && remaining == 7'd1;
  wire digest_pop = digest_read_enable && remaining == 7'd1;

  reg        result_out, digest_out, last_out;
  reg [47:0] digest_word;

  // dropped units
  // A refused result, a refused digest and a drop in the tap can fall in
  // one clock, and the counter takes one event a clock, so the others wait.
  reg  [2:0] drops_waiting;
  wire       result_refused = result_first && !result_room;
  wire       digest_refused = digest_first && !digest_room;
  wire [2:0] drops = drops_waiting + {2'd0, result_refused} + {2'd0, digest_refused} +
                     {2'd0, tap_dropped};

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      result_write <= 9'd0;
      result_level <= 10'd0;
      result_in_record <= 1'b0;
      result_kept <= 1'b0;
      result_length <= 7'd0;
      result_serial_pending <= 8'd0;
      result_record_dead <= 1'b0;
      result_queue_dead <= 8'd0;
      digest_write <= 6'd0;
      digest_level <= 7'd0;
      digest_in_record <= 1'b0;
      digest_kept <= 1'b0;
      digest_serial_pending <= 8'd0;
      digest_record_dead <= 1'b0;
      digest_queue_dead <= 8'd0;
      result_queue_write <= 3'd0;
      result_queue_read <= 3'd0;
      result_queue_count <= 4'd0;
      digest_queue_write <= 3'd0;
      digest_queue_read <= 3'd0;
      digest_queue_count <= 4'd0;
      result_read <= 9'd0;
      digest_read <= 6'd0;
      phase <= IDLE;
      emit <= 1'b0;
      digest_follows <= 1'b0;
      remaining <= 7'd0;
      result_out <= 1'b0;
      digest_out <= 1'b0;
      last_out <= 1'b0;
      digest_word <= 48'd0;
      trace_valid <= 1'b0;
      trace_data <= 48'd0;
      trace_last <= 1'b0;
      drops_waiting <= 3'd0;
      unit_dropped <= 1'b0;
    end else begin
      // result input
      if (result_valid)
        result_in_record <= !result_last;
      if (result_first) begin
        result_kept <= result_room;
        result_serial_pending <= result_data[35:28];
        result_length <= 7'd1;
      end else if (result_valid)
        result_length <= result_length + 7'd1;
      if (result_valid)
        result_record_dead <= result_incoming_dead && !result_last;
      else if (result_in_record && restart_valid && result_pending_dropped)
        result_record_dead <= 1'b1;
      if (result_keep)
        result_write <= result_write + 9'd1;
      result_level <= result_level + {9'd0, result_keep} - {9'd0, result_read_enable};

      // digest input
      if (digest_valid)
        digest_in_record <= !digest_last;
      if (digest_first) begin
        digest_kept <= digest_room;
        digest_serial_pending <= digest_data[35:28];
      end
      if (digest_valid)
        digest_record_dead <= incoming_dead && !digest_last;
      else if (digest_in_record && restart_valid && pending_dropped)
        digest_record_dead <= 1'b1;
      if (digest_keep)
        digest_write <= digest_write + 6'd1;
      digest_level <= digest_level + {6'd0, digest_keep} - {6'd0, digest_read_enable};

      unit_dropped <= drops != 3'd0;
      drops_waiting <= drops - {2'd0, drops != 3'd0};

      // queues
      if (restart_valid)
        result_queue_dead <= result_queue_dead | result_in_range;
      if (result_push) begin
        result_queue_serial[result_queue_write] <= result_first ? result_data[35:28]
                                                                : result_serial_pending;
        result_queue_dead[result_queue_write] <= result_incoming_dead;
        result_queue_length[result_queue_write] <= result_first ? 7'd1 : result_length + 7'd1;
        result_queue_write <= result_queue_write + 3'd1;
      end
      if (restart_valid)
        digest_queue_dead <= digest_queue_dead | queue_in_range;
      if (digest_push) begin
        digest_queue_serial[digest_queue_write] <= digest_first ? digest_data[35:28]
                                                                : digest_serial_pending;
        digest_queue_dead[digest_queue_write] <= incoming_dead;
        digest_queue_write <= digest_queue_write + 3'd1;
      end
      if (result_pop)
        result_queue_read <= result_queue_read + 3'd1;
      if (digest_pop)
        digest_queue_read <= digest_queue_read + 3'd1;
      result_queue_count <= result_queue_count + {3'd0, result_push} - {3'd0, result_pop};
      digest_queue_count <= digest_queue_count + {3'd0, digest_push} - {3'd0, digest_pop};

      // output order
      case (phase)
        IDLE: begin
          if (pair || result_dead || result_stale) begin
            phase <= RESULT;
            emit <= pair;
            digest_follows <= pair;
            remaining <= result_queue_length[result_queue_read];
          end else if (digest_dead || digest_stale) begin
            phase <= DIGEST;
            emit <= 1'b0;
            remaining <= 7'd8;
          end
        end
        RESULT: begin
          result_read <= result_read + 9'd1;
          remaining <= remaining - 7'd1;
          if (remaining == 7'd1) begin
            phase <= digest_follows ? DIGEST : IDLE;
            remaining <= 7'd8;
          end
        end
        default: begin
          digest_read <= digest_read + 6'd1;
          remaining <= remaining - 7'd1;
          if (remaining == 7'd1)
            phase <= IDLE;
        end
      endcase

      // output stage, one word a clock
      result_out <= result_read_enable && emit;
      digest_out <= digest_read_enable && emit;
      last_out <= digest_read_enable && remaining == 7'd1;
      digest_word <= digest_memory[digest_read];

      trace_valid <= result_out || digest_out;
      trace_data <= result_out ? result_read_data[47:0] : digest_word;
      trace_last <= result_out ? result_read_data[48] : last_out;
    end
  end

`ifdef ASSERTIONS
  always @(posedge clock)
    if (reset_n && (result_push && result_queue_count == QUEUE_DEPTH && !result_pop ||
                    digest_push && digest_queue_count == QUEUE_DEPTH && !digest_pop)) begin
      $display("ERROR: trace_merge: record queue overflows");
      $stop;
    end
`endif

endmodule
