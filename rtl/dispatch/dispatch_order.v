`timescale 1ps / 1ps

module dispatch_order (
    input              clock,
    input              reset_n,
    input              run,
    input              chroma_422,

    // link epoch and restart
    input      [1:0]   link_epoch,
    input              restart_notice,
    output reg         restart_request,

    // heads of the two sides
    input              left_head_valid,
    input              left_head_marker,
    input      [47:0]  left_head_header,
    input      [1:0]   left_head_epoch,
    input      [15:0]  left_head_frame,
    input              left_head_invalid,
    input              right_head_valid,
    input              right_head_marker,
    input      [47:0]  right_head_header,
    input      [1:0]   right_head_epoch,
    input      [15:0]  right_head_frame,
    input              right_head_invalid,
    output reg [1:0]   head_accept,
    output reg [1:0]   head_discard,

    // accepted record, and the slot it claims
    output reg         accept_valid,
    output reg         accept_side,
    output reg [1:0]   accept_slot,
    output reg         claim_valid,
    output reg [7:0]   claim_serial,
    output reg [15:0]  claim_frame,
    output reg         discard_event,
    output reg         format_mismatch,

    // slot state
    input      [3:0]   live,
    input      [3:0]   dropping,
    input      [3:0]   complete,
    input      [3:0]   announced,
    input      [3:0]   modes_accepted,
    input      [103:0] arrival_bus,
    input      [1:0]   writing_candidate,
    input      [25:0]  writing_record,
    input      [1:0]   head_waiting,
    input      [31:0]  serial_bus,
    input      [47:0]  address_bus,
    input      [3:0]   first_bits,
    input      [23:0]  qp_bus,
    input              free_valid,
    input      [1:0]   free_slot,

    // restart drops and the anchor of a new epoch
    output reg         drop_request,
    output reg [3:0]   drop_slots,
    output reg [7:0]   drop_serial,
    output reg         anchor_valid,
    output reg [7:0]   anchor_serial,

    // slot window and stop
    output     [1:0]   base_slot,
    output reg [7:0]   window_serial_gray,
    output reg         window_open,
    output reg         stop,
    output reg         stop_rise,
    output     [2:0]   slots_in_use
);

  localparam IDLE = 2'd0, SELECTED = 2'd1, DECIDE = 2'd2, APPLY = 2'd3;

  reg        anchored;
  reg [7:0]  base;
  reg [15:0] frame;
  reg [1:0]  skip;
  reg        turn;
  reg [1:0]  stage;
  reg        restart_pending;
  reg        restart_wait;
  reg [2:0]  open_delay;
  reg [7:0]  window_serial;
  reg        newest_valid;
  reg [7:0]  newest;
  reg        frame_skip;
  reg [7:0]  skip_serial;

  assign base_slot = base[1:0];
  assign slots_in_use = {2'd0, live[0]} + {2'd0, live[1]} + {2'd0, live[2]} + {2'd0, live[3]};

  // heads
  // A record of the current epoch that has the other format, or a slice_qp or
  // chosen-modes value out of range, is discarded like a record of an older
  // epoch and drops its frame. Only the other format is counted apart. A
  // frame start out of range still waits for the other side's frame start,
  // and the pair is then discarded, because the other side would otherwise
  // hold its own frame start at its head for a whole frame.
  wire left_current = left_head_epoch == link_epoch;
  wire right_current = right_head_epoch == link_epoch;
  wire left_format = left_head_header[3] == chroma_422;
  wire right_format = right_head_header[3] == chroma_422;
  wire left_usable = left_format && !left_head_invalid;
  wire right_usable = right_format && !right_head_invalid;
  wire left_old = left_head_valid && !left_current;
  wire right_old = right_head_valid && !right_current;
  wire left_other = left_head_valid && left_current && !left_usable && !(left_format && left_head_marker);
  wire right_other = right_head_valid && right_current && !right_usable && !(right_format && right_head_marker);
  wire left_marker = left_head_valid && left_current && left_format && left_head_marker;
  wire right_marker = right_head_valid && right_current && right_format && right_head_marker;
  wire left_record = left_head_valid && left_current && left_usable && !left_head_marker;
  wire right_record = right_head_valid && right_current && right_usable && !right_head_marker;
  wire markers = left_marker && right_marker && !skip[0] && !skip[1];

  // A side that skips to its next marker discards its records and stops
  // skipping when the marker reaches its head. Records of an older epoch or
  // unusable ones go first, then markers, then the other records in turn.
  wire left_drops = left_old || left_other || (skip[0] && left_record);
  wire right_drops = right_old || right_other || (skip[1] && right_record);
  wire pick_right = right_record && !skip[1] && (!(left_record && !skip[0]) || turn);
  wire pick_left = left_record && !skip[0] && !pick_right;
  wire select_right = !left_drops && (right_drops || pick_right && !markers);

  // selected record
  reg        side;
  reg        selected_drop;
  reg        selected_other;
  reg        selected_mismatch;
  reg        selected_markers;
  reg [47:0] header;
  reg [15:0] other_frame;
  reg [15:0] marker_frame;
  reg        marker_invalid;

  wire [7:0] serial = header[35:28];
  wire [1:0] slot = serial[1:0];
  wire [4:0] candidate = header[15:11];
  wire       modes = header[47:44] == 4'h2;
  wire [7:0] distance = serial - base;

  reg [25:0] slot_arrival;
  reg [7:0]  slot_serial;
  reg [11:0] slot_address;
  reg [5:0]  slot_qp;
  always @* begin
    case (slot)
      2'd0: begin
        slot_arrival = arrival_bus[25:0];
        slot_serial = serial_bus[7:0];
        slot_address = address_bus[11:0];
        slot_qp = qp_bus[5:0];
      end
      2'd1: begin
        slot_arrival = arrival_bus[51:26];
        slot_serial = serial_bus[15:8];
        slot_address = address_bus[23:12];
        slot_qp = qp_bus[11:6];
      end
      2'd2: begin
        slot_arrival = arrival_bus[77:52];
        slot_serial = serial_bus[23:16];
        slot_address = address_bus[35:24];
        slot_qp = qp_bus[17:12];
      end
      default: begin
        slot_arrival = arrival_bus[103:78];
        slot_serial = serial_bus[31:24];
        slot_address = address_bus[47:36];
        slot_qp = qp_bus[23:18];
      end
    endcase
  end

  // A record is taken when its serial has a slot, the slot holds that serial
  // or is free, the record agrees with the first header of its macroblock and
  // its arrival bit is clear. Every other record is discarded and counted.
  wire agrees = slot_address == header[27:16] && first_bits[slot] == header[10] &&
                slot_qp == header[9:4];
  // A candidate record that was taken before is either written, with its
  // arrival bit set, or still in the data stage or waiting at the head of a
  // side, so the first copy wins without a bit per accepted candidate.
  wire [12:0] record = {serial, candidate};
  wire        in_flight = (writing_candidate[0] && writing_record[12:0] == record) ||
                           (writing_candidate[1] && writing_record[25:13] == record) ||
                           (head_waiting[0] && left_head_header[47:44] == 4'h1 &&
                            {left_head_header[35:28], left_head_header[15:11]} == record) ||
                           (head_waiting[1] && right_head_header[47:44] == 4'h1 &&
                            {right_head_header[35:28], right_head_header[15:11]} == record);
  wire in_window = anchored && distance < 8'd4 && (modes || candidate < 5'd26);
  wire slot_matches = slot_serial == serial && !dropping[slot] && agrees;

  // While run is 0 a record that would open a slot newer than every claimed
  // serial stays at the head of its fifo until run returns. An older serial
  // without a slot still takes one, because the newer macroblock commits
  // after it and could not finish otherwise.
  wire newer = !newest_valid || serial - newest < 8'd128;

  // markers: frame numbers compare modulo 2^16
  wire [7:0] marker_serial = header[35:28];
  wire       same_frame = marker_frame == other_frame;
  wire       left_older = marker_frame - other_frame > 16'd32767;
  wire       serial_break = anchored && newest_valid && marker_serial != newest + 8'd1;

  // While run is 0 no serial gets a new slot, so W comes back to the newest
  // claimed serial, or below base when none is claimed. Begun macroblocks
  // still finish.
  // After an unusable record, every record up to the next frame start is
  // discarded and no slot is claimed. W then follows the newest
  // serial discarded, so the partner can send the rest of its frame and
  // reach that frame start without a NAK.
  wire [7:0] window_target = frame_skip ? skip_serial + 8'd3 :
                             run ? base + 8'd3 : newest_valid ? newest : base - 8'd1;
  wire [7:0] window_step = window_target - window_serial;
  wire [7:0] skip_distance = serial - skip_serial;
  wire       skip_newer = skip_distance != 8'd0 && skip_distance < 8'd128;

  // W restarts from the serial of the unusable record or frame start. The
  // record can be the last one of serial W, or the frame start the first
  // serial after W or of a window not yet opened, and W would otherwise
  // refuse the rest of the frame.
  wire [7:0] window_low = window_serial - 8'd3;
  wire       skip_from_record = serial - window_low < 8'd128;

  // Decision terms. The lookups of the selected header are registered in
  // SELECTED and combined in DECIDE, which keeps the head accept and discard
  // of both sides a few LUTs from flip-flops. All terms are sampled in one
  // clock, as the decision in one clock sampled its inputs.
  reg term_anchored;
  reg term_window;
  reg term_live;
  reg term_slot;
  reg term_modes;
  reg term_repeated;
  reg term_arrived;
  reg term_newer;
  reg term_hold;
  reg term_run;
  reg term_same_frame;
  reg term_left_older;
  reg term_serial_break;
  reg term_marker_pass;

  wire markers_dropped = selected_markers && term_same_frame && marker_invalid;

  wire repeated = term_repeated || (!term_modes && term_arrived);
  wire takes = term_window && (!term_live || (term_slot && !repeated));

  // restart drops: a macroblock is kept only if it and every older one is complete
  // A slot that an earlier restart dropped stays dropped. A kept slot must also
  // have been announced, so that the commit unit already holds its slice when
  // the restart reaches it. The first dropped serial counts from base whether
  // or not its slot is claimed.
  reg [3:0] drops;
  reg [2:0] kept;
  reg       keeping;
  integer   age;
  always @* begin
    keeping = 1'b1;
    drops = 4'd0;
    kept = 3'd0;
    for (age = 0; age < 4; age = age + 1) begin
      keeping = keeping && complete[base[1:0] + age[1:0]] && announced[base[1:0] + age[1:0]] &&
                !dropping[base[1:0] + age[1:0]];
      drops[base[1:0] + age[1:0]] = !keeping;
      kept = kept + {2'd0, keeping};
    end
  end

  // selected record and the fields of accepted records, frames and drops
  wire marker_pass = anchored || live == 4'd0;

  always @(posedge clock) begin
    if (stage == IDLE) begin
      header <= select_right ? right_head_header : left_head_header;
      marker_frame <= left_head_frame;
      marker_invalid <= left_head_invalid || right_head_invalid;
      other_frame <= right_head_frame;
    end

    if (stage == SELECTED) begin
      term_anchored <= anchored;
      term_window <= in_window;
      term_live <= live[slot];
      term_slot <= slot_matches;
      term_modes <= modes;
      term_repeated <= modes ? modes_accepted[slot] : in_flight;
      term_arrived <= slot_arrival[candidate];
      term_newer <= newer;
      term_hold <= !run && !live[slot] && newer;
      term_run <= run;
      term_same_frame <= same_frame;
      term_left_older <= left_older;
      term_serial_break <= serial_break;
      term_marker_pass <= marker_pass;
    end

    if (stage == DECIDE) begin
      accept_side <= side;
      accept_slot <= slot;
      claim_serial <= serial;
      claim_frame <= frame;
      if (selected_markers && term_same_frame && !marker_invalid && !term_serial_break && term_marker_pass) begin
        frame <= marker_frame;
        anchor_serial <= marker_serial;
      end
      if (!selected_drop && !selected_markers && takes && !term_hold && !term_live && term_newer)
        newest <= serial;
      if (frame_skip && (!selected_drop || selected_other) && !selected_markers &&
          header[47:44] != 4'h3 && skip_newer)
        skip_serial <= serial;
      else if (selected_drop && selected_other && anchored || markers_dropped)
        skip_serial <= skip_from_record || !anchored ? serial : window_low;
    end

    drop_slots <= drops;
    drop_serial <= base + {5'd0, kept};
  end

  always @(posedge clock) begin
    if (!reset_n) begin
      anchored <= 1'b0;
      skip <= 2'b00;
      turn <= 1'b0;
      stage <= IDLE;
      restart_pending <= 1'b0;
      restart_wait <= 1'b0;
      open_delay <= 3'd0;
      window_serial <= 8'd3;
      newest_valid <= 1'b0;
      frame_skip <= 1'b0;
      side <= 1'b0;
      selected_drop <= 1'b0;
      selected_other <= 1'b0;
      selected_mismatch <= 1'b0;
      selected_markers <= 1'b0;
      head_accept <= 2'b00;
      head_discard <= 2'b00;
      accept_valid <= 1'b0;
      claim_valid <= 1'b0;
      discard_event <= 1'b0;
      format_mismatch <= 1'b0;
      drop_request <= 1'b0;
      anchor_valid <= 1'b0;
      base <= 8'd0;
      window_serial_gray <= 8'd0;
      window_open <= 1'b0;
      stop <= 1'b0;
      stop_rise <= 1'b0;
      restart_request <= 1'b0;
    end else begin
      head_accept <= 2'b00;
      head_discard <= 2'b00;
      accept_valid <= 1'b0;
      claim_valid <= 1'b0;
      discard_event <= 1'b0;
      format_mismatch <= 1'b0;
      drop_request <= 1'b0;
      anchor_valid <= 1'b0;
      restart_request <= 1'b0;

      case (stage)
        IDLE: begin
          if (!restart_notice && !restart_pending) begin
            if (left_drops || right_drops) begin
              stage <= SELECTED;
              side <= !left_drops;
              selected_drop <= 1'b1;
              selected_other <= left_drops ? left_other : right_other;
              selected_mismatch <= left_drops ? left_head_valid && left_current && !left_format :
                                                right_head_valid && right_current && !right_format;
              selected_markers <= 1'b0;
            end else if (skip[0] && left_marker) begin
              skip[0] <= 1'b0;
            end else if (skip[1] && right_marker) begin
              skip[1] <= 1'b0;
            end else if (markers) begin
              stage <= SELECTED;
              selected_drop <= 1'b0;
              selected_markers <= 1'b1;
            end else if (pick_left || pick_right) begin
              stage <= SELECTED;
              side <= pick_right;
              selected_drop <= 1'b0;
              selected_markers <= 1'b0;
              turn <= !pick_right;
            end
          end
        end

        SELECTED: begin
          stage <= DECIDE;
        end

        DECIDE: begin
          stage <= APPLY;
          if (selected_drop) begin
            head_discard <= side ? 2'b10 : 2'b01;
            discard_event <= !selected_mismatch;
            format_mismatch <= selected_mismatch;
            // every incomplete macroblock is dropped as at a restart, and
            // the window stays open until the next frame start
            if (selected_other && anchored) begin
              anchored <= 1'b0;
              skip <= 2'b00;
              restart_pending <= 1'b1;
              frame_skip <= 1'b1;
            end
          end else if (selected_markers) begin
            if (!term_same_frame) begin
              // the side with the older frame discards up to its next marker
              head_discard <= term_left_older ? 2'b01 : 2'b10;
              skip <= term_left_older ? 2'b01 : 2'b10;
              discard_event <= 1'b1;
            end else if (marker_invalid) begin
              head_discard <= 2'b11;
              discard_event <= 1'b1;
              frame_skip <= 1'b1;
              if (anchored) begin
                anchored <= 1'b0;
                skip <= 2'b00;
                restart_pending <= 1'b1;
              end
            end else if (term_serial_break) begin
              // One break makes one request. The restart stays pending and
              // its drops wait for the notice, so no head is taken meanwhile.
              restart_request <= !restart_pending && !restart_notice;
              restart_wait <= !restart_pending;
              restart_pending <= 1'b1;
            end else if (term_marker_pass) begin
              head_accept <= 2'b11;
              if (!term_anchored) begin
                anchored <= 1'b1;
                frame_skip <= 1'b0;
                base <= marker_serial;
                window_serial <= term_run ? marker_serial + 8'd3 : marker_serial - 8'd1;
                open_delay <= 3'd4;
                anchor_valid <= 1'b1;
                newest_valid <= 1'b0;
              end
            end
          end else if (takes && !term_hold) begin
            head_accept <= side ? 2'b10 : 2'b01;
            accept_valid <= 1'b1;
            claim_valid <= !term_live;
            if (!term_live && term_newer)
              newest_valid <= 1'b1;
          end else if (!takes) begin
            head_discard <= side ? 2'b10 : 2'b01;
            discard_event <= 1'b1;
          end
        end

        default: begin
          stage <= IDLE;
          // the second frame start of a discarded pair
          discard_event <= markers_dropped;
        end
      endcase

      // Restart: the window closes at once, and the drops are taken from the
      // state that the decision in flight leaves. A notice in SELECTED is
      // already pending in DECIDE, where it still overrides the anchor and
      // the skips of that decision.
      if (restart_notice || (stage == DECIDE && restart_pending)) begin
        anchored <= 1'b0;
        skip <= 2'b00;
        restart_pending <= 1'b1;
      end else if (restart_pending && !restart_wait && stage == IDLE) begin
        restart_pending <= 1'b0;
        drop_request <= 1'b1;
      end
      if (restart_notice)
        restart_wait <= 1'b0;

      // base follows the oldest macroblock freed in order, W follows its target one step a clock
      if (free_valid && live[free_slot] && !dropping[free_slot] && serial_bus[{free_slot, 3'd0} +: 8] == base)
        base <= base + 8'd1;
      if (restart_notice)
        frame_skip <= 1'b0;
      if ((anchored || frame_skip) && window_step != 8'd0)
        window_serial <= window_step < 8'd128 ? window_serial + 8'd1 : window_serial - 8'd1;

      if (open_delay != 3'd0)
        open_delay <= open_delay - 3'd1;
      window_serial_gray <= window_serial ^ (window_serial >> 1);
      window_open <= (anchored && open_delay == 3'd0 || frame_skip) && !restart_notice;
      stop <= slots_in_use >= 3'd3;
      stop_rise <= slots_in_use >= 3'd3 && !stop;
    end
  end

endmodule
