`timescale 1ps / 1ps

module dispatch_reader #(
    parameter LANES = 16
) (
    input                     clock,
    input                     reset_n,
    input      [3:0]          phase,

    // next candidate to start
    input                     offer_valid,
    output                    offer_taken,
    input      [1:0]          offer_slot,
    input      [7:0]          offer_serial,
    input      [4:0]          offer_candidate,
    input      [17:0]         offer_mask,
    input      [7:0]          offer_base,
    input                     offer_short,

    // start event for the packer
    output reg                dispatch_valid,
    output reg [3:0]          dispatch_lane,
    output reg [1:0]          dispatch_slot,
    output reg [4:0]          dispatch_candidate,

    // lanes
    output     [LANES-1:0]    start_valid,
    input      [LANES-1:0]    start_ready,
    output     [5*LANES-1:0]  start_candidate,
    output     [LANES-1:0]    start_generation,
    output     [18*LANES-1:0] start_block_mask,
    output     [10*LANES-1:0] start_tag,
    output     [LANES-1:0]    coef_valid,
    output     [16*LANES-1:0] coef_data,
    input      [5*LANES-1:0]  fifo_level,
    input      [2*LANES-1:0]  generation_busy,

    // buffer
    output     [10:0]         lane_row,
    input      [255:0]        lane_data,

    // slots still read by a lane or waiting for a start
    output     [3:0]          slot_reading,
    output     [3:0]          slot_starting,
    output     [1:0]          generation_loading,
    output                    busy
);

  // lane choice
  // A lane takes a second candidate while it reads its first, so the lowest
  // lane that can take a start would queue work behind a long candidate while
  // other lanes go idle. The lowest idle lane is chosen first, then the lowest
  // lane in the last four rows of its candidate, then the lowest lane that can
  // take a start. The preference is registered to keep it out of the start
  // path, and an offer that finds no preferred lane free waits one clock.
  reg  [LANES-1:0] ready_seen;
  reg  [LANES-1:0] handshake_seen;
  reg  [LANES-1:0] preference;
  wire [LANES-1:0] start_pending;
  wire [LANES-1:0] lane_idle, lane_ending;
  wire [LANES-1:0] free = ready_seen & ~start_pending & ~handshake_seen;
  wire [LANES-1:0] preferred = free & preference;
  wire [LANES-1:0] choice = preferred & (~preferred + 1'b1);

  always @(posedge clock) begin
    if (!reset_n)
      preference <= {LANES{1'b1}};
    else if (|(free & lane_idle))
      preference <= lane_idle;
    else if (|(free & lane_ending))
      preference <= lane_ending;
    else
      preference <= {LANES{1'b1}};
  end

  assign offer_taken = offer_valid && |preferred;

  reg [3:0] choice_index;
  integer   lane_index;
  always @* begin
    choice_index = 4'd0;
    for (lane_index = LANES - 1; lane_index >= 0; lane_index = lane_index - 1)
      if (preferred[lane_index])
        choice_index = lane_index[3:0];
  end

  always @(posedge clock) begin
    if (!reset_n)
      dispatch_valid <= 1'b0;
    else
      dispatch_valid <= offer_taken;
    dispatch_lane <= choice_index;
    dispatch_slot <= offer_slot;
    dispatch_candidate <= offer_candidate;
  end

  // generation loads
  // A lane shows generation_busy from the clock after its start and this side
  // sees it one clock later, so a start of generation g counts as loading for
  // two clocks.
  reg [2*LANES-1:0] busy_seen;
  reg [1:0]         recent_zero, recent_one;
  wire [LANES-1:0]  handshake = start_pending & start_ready;
  reg [1:0]         handshake_generation;
  reg [1:0]         pending_generation;

  always @* begin
    handshake_generation = 2'b00;
    pending_generation = 2'b00;
    for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin
      if (handshake[lane_index])
        handshake_generation[start_generation[lane_index]] = 1'b1;
      if (start_pending[lane_index])
        pending_generation[start_generation[lane_index]] = 1'b1;
    end
  end

  reg [1:0] busy_any;
  always @* begin
    busy_any = 2'b00;
    for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1)
      busy_any = busy_any | busy_seen[2*lane_index +: 2];
  end

  always @(posedge clock) begin
    if (!reset_n) begin
      busy_seen <= {2*LANES{1'b0}};
      recent_zero <= 2'b00;
      recent_one <= 2'b00;
      ready_seen <= {LANES{1'b0}};
      handshake_seen <= {LANES{1'b0}};
    end else begin
      busy_seen <= generation_busy;
      recent_zero <= {recent_zero[0], handshake_generation[0]};
      recent_one <= {recent_one[0], handshake_generation[1]};
      ready_seen <= start_ready;
      handshake_seen <= handshake;
    end
  end

  assign generation_loading = busy_any | pending_generation |
                              {|recent_one, |recent_zero};

  // per lane readers
  wire [3:0] turn = phase + 4'd1;
  wire [11*LANES-1:0] lane_rows;
  wire [4*LANES-1:0]  lane_reading;
  wire [4*LANES-1:0]  lane_starting;
  wire [LANES-1:0]    lane_busy;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : readers
      // start registers
      reg        pending;
      reg [4:0]  candidate;
      reg        generation;
      reg [17:0] mask;
      reg [9:0]  tag;
      reg [7:0]  first_base;
      reg        first_short;

      wire assign_here = offer_taken && choice[lane];
      wire accepted = pending && start_ready[lane];

      always @(posedge clock) begin
        if (!reset_n)
          pending <= 1'b0;
        else if (assign_here)
          pending <= 1'b1;
        else if (accepted)
          pending <= 1'b0;
      end

      always @(posedge clock)
        if (assign_here) begin
          candidate <= offer_candidate;
          generation <= offer_serial[0];
          mask <= offer_mask;
          tag <= {offer_slot, offer_serial};
          first_base <= offer_base;
          first_short <= offer_short;
        end

      assign start_pending[lane] = pending;

      assign start_valid[lane] = pending;
      assign start_candidate[5*lane +: 5] = candidate;
      assign start_generation[lane] = generation;
      assign start_block_mask[18*lane +: 18] = mask;
      assign start_tag[10*lane +: 10] = tag;

      // candidates started on the lane and not yet read completely
      // The tail of the queue is the start register itself. A lane takes its
      // next start only after the head candidate has left it, and the reader
      // has moved the tail up long before that.
      reg        head_valid, tail_valid;
      reg [7:0]  head_base;
      reg        head_short;
      reg [1:0]  head_slot;
      reg [3:0]  position;
      reg [3:0]  bank;

      // credit against the lane input fifo
      reg  [4:0] level_seen;
      reg  [2:0] in_flight;
      reg  [5:0] delivery;
      reg        returned;
      wire [5:0] committed = {1'b0, level_seen} + {3'd0, in_flight};
      wire       credit = committed <= 6'd15;

      // bank holds (coefficient - lane) mod 16, so the turn compare is shared
      localparam [3:0] FIRST_BANK = 4'd0 - lane;
      localparam [3:0] LAST_BANK = 4'd15 - lane;
      wire read = head_valid && bank == turn && credit;
      wire row_end = read && bank == LAST_BANK;
      wire candidate_end = row_end && position == (head_short ? 4'd7 : 4'd15);
      wire promote = candidate_end && tail_valid;
      wire fill = accepted && (!head_valid || (candidate_end && !tail_valid));

      always @(posedge clock) begin
        if (promote || fill) begin
          head_base <= first_base;
          head_short <= first_short;
          head_slot <= tag[9:8];
        end

        if (!reset_n) begin
          head_valid <= 1'b0;
          tail_valid <= 1'b0;
          position <= 4'd0;
          bank <= FIRST_BANK;
        end else begin
          if (read)
            bank <= bank + 4'd1;
          if (row_end)
            position <= candidate_end ? 4'd0 : position + 4'd1;

          if (candidate_end && !promote && !fill)
            head_valid <= 1'b0;
          else if (fill)
            head_valid <= 1'b1;
          if (promote)
            tail_valid <= accepted;
          else if (accepted && !fill)
            tail_valid <= 1'b1;
        end
      end

      // read issue to lane fifo write is six clocks
      always @(posedge clock) begin
        if (!reset_n) begin
          level_seen <= 5'd0;
          in_flight <= 3'd0;
          delivery <= 6'd0;
          returned <= 1'b0;
        end else begin
          level_seen <= fifo_level[5*lane +: 5];
          delivery <= {delivery[4:0], read};
          returned <= delivery[5];
          in_flight <= in_flight + {2'd0, read} - {2'd0, returned};
        end
      end

      reg [15:0] data;
      always @(posedge clock)
        data <= lane_data[16*lane +: 16];

      assign coef_valid[lane] = delivery[5];
      assign coef_data[16*lane +: 16] = data;

      assign lane_rows[11*lane +: 11] = {head_base[7:1], head_short ? head_base[0] : position[3],
                                         position[2:0]};
      assign lane_reading[4*lane +: 4] = ({4{head_valid}} & (4'd1 << head_slot)) |
                                        ({4{tail_valid || pending}} & (4'd1 << tag[9:8]));
      assign lane_starting[4*lane +: 4] = {4{pending}} & (4'd1 << tag[9:8]);
      assign lane_busy[lane] = pending || head_valid || |delivery;
      assign lane_idle[lane] = !head_valid && !tail_valid;
      assign lane_ending[lane] = head_valid && !tail_valid &&
                                 position[3:2] == (head_short ? 2'd1 : 2'd3);
    end
  endgenerate

  // bank 0 address: the lane whose turn at bank 0 comes next
  wire [3:0] next_at_zero = ~phase;

  assign lane_row = lane_rows[11*next_at_zero +: 11];

  reg [3:0] reading_any, starting_any;
  always @* begin
    reading_any = 4'd0;
    starting_any = 4'd0;
    for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin
      reading_any = reading_any | lane_reading[4*lane_index +: 4];
      starting_any = starting_any | lane_starting[4*lane_index +: 4];
    end
  end

  assign slot_reading = reading_any;
  assign slot_starting = starting_any;
  assign busy = |lane_busy;

endmodule
