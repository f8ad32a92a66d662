`timescale 1ps / 1ps

module commit_broadcast #(
    parameter LANES = 16
) (
    input                     clock,
    input                     reset_n,

    input                     request_push,
    input      [1:0]          request_slot,
    input      [7:0]          request_serial,
    output                    request_full,
    input                     cancel,
    input      [7:0]          cancel_serial,
    output reg                release_valid,
    output reg [1:0]          release_slot,

    output                    read_enable,
    output     [7:0]          read_address,
    input      [47:0]         read_data,

    input                     generation_free,
    input      [7:0]          generation_free_serial,
    output reg                generation_ready,
    output reg [7:0]          generation_serial,

    output     [LANES-1:0]    broadcast_valid,
    output     [LANES-1:0]    broadcast_generation,
    output     [6*LANES-1:0]  broadcast_beat,
    output     [48*LANES-1:0] broadcast_data,

    output                    active
);

  localparam MIDDLE = (LANES + 3) / 4;
  localparam [5:0] NEIGHBOR_BEAT = 6'd40;

  // requests in serial order
  reg [1:0] queue_slot [0:3];
  reg [7:0] queue_serial [0:3];
  reg [3:0] queue_live;
  reg [1:0] queue_head;
  reg [1:0] queue_tail;
  reg [2:0] queue_count;

  wire       head_valid = queue_count != 3'd0;
  wire       head_live = queue_live[queue_head];
  wire [1:0] head_slot = queue_slot[queue_head];
  wire [7:0] head_serial = queue_serial[queue_head];

  assign request_full = queue_count == 3'd4;

  // lane copies still read by candidates, per generation bit
  reg [1:0] copy_busy;
  reg [7:0] copy_serial [0:1];

  wire [7:0] free_distance_zero = generation_free_serial - copy_serial[0];
  wire [7:0] free_distance_one = generation_free_serial - copy_serial[1];
  wire [1:0] copy_released = {generation_free && !free_distance_one[7],
                              generation_free && !free_distance_zero[7]};

  // stream
  reg       streaming;
  reg [5:0] beat;
  reg [1:0] slot;
  reg [7:0] serial;

  wire start = !streaming && head_valid && head_live && !copy_busy[head_serial[0]];
  wire drop = !streaming && head_valid && !head_live;
  wire pop = start || drop;
  wire last_read = streaming && beat == NEIGHBOR_BEAT;

  assign read_enable = streaming;
  assign read_address = {slot, beat};

  always @(posedge clock) begin
    if (request_push) begin
      queue_slot[queue_tail] <= request_slot;
      queue_serial[queue_tail] <= request_serial;
    end
  end

  integer entry;
  always @(posedge clock) begin
    if (!reset_n) begin
      queue_live <= 4'd0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (request_push)
        queue_tail <= queue_tail + 2'd1;
      for (entry = 0; entry < 4; entry = entry + 1) begin
        if (request_push && queue_tail == entry[1:0])
          queue_live[entry] <= !(cancel && !(request_serial - cancel_serial > 8'd127));
        else if (cancel && !(queue_serial[entry] - cancel_serial > 8'd127))
          queue_live[entry] <= 1'b0;
      end
      if (pop)
        queue_head <= queue_head + 2'd1;
      queue_count <= queue_count + {2'b00, request_push} - {2'b00, pop};
    end
  end

  always @(posedge clock) begin
    if (!reset_n) begin
      streaming <= 1'b0;
      copy_busy <= 2'b00;
      release_valid <= 1'b0;
    end else begin
      release_valid <= last_read || drop;
      if (start) begin
        streaming <= 1'b1;
        copy_busy[head_serial[0]] <= 1'b1;
      end else if (last_read) begin
        streaming <= 1'b0;
      end
      if (copy_released[0] && !(start && !head_serial[0]))
        copy_busy[0] <= 1'b0;
      if (copy_released[1] && !(start && head_serial[0]))
        copy_busy[1] <= 1'b0;
    end
  end

  always @(posedge clock) begin
    if (start) begin
      slot <= head_slot;
      serial <= head_serial;
      beat <= 6'd0;
      copy_serial[head_serial[0]] <= head_serial;
    end else if (streaming) begin
      beat <= beat + 6'd1;
    end
    release_slot <= last_read ? slot : head_slot;
  end

  // root stage, fed by the generation store output
  reg        read_valid;
  reg        read_generation;
  reg [5:0]  read_beat;
  reg        root_valid;
  reg        root_generation;
  reg [5:0]  root_beat;
  reg [47:0] root_data;

  always @(posedge clock) begin
    read_generation <= serial[0];
    read_beat <= beat;
    root_generation <= read_generation;
    root_beat <= read_beat;
    root_data <= read_data;
  end

  always @(posedge clock) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      root_valid <= 1'b0;
    end else begin
      read_valid <= streaming;
      root_valid <= read_valid;
    end
  end

  // tree, every register drives at most four loads
  wire [MIDDLE-1:0]    middle_valid;
  wire [MIDDLE-1:0]    middle_generation;
  wire [6*MIDDLE-1:0]  middle_beat;
  wire [48*MIDDLE-1:0] middle_data;
  wire [LANES-1:0]     leaf_valid;
  wire [LANES-1:0]     leaf_generation;
  wire [6*LANES-1:0]   leaf_beat;
  wire [48*LANES-1:0]  leaf_data;

  genvar branch, lane;
  generate
    for (branch = 0; branch < MIDDLE; branch = branch + 1) begin : middle
      commit_copy copy (
          .clock(clock),
          .reset_n(reset_n),
          .in_valid(root_valid),
          .in_generation(root_generation),
          .in_beat(root_beat),
          .in_data(root_data),
          .out_valid(middle_valid[branch]),
          .out_generation(middle_generation[branch]),
          .out_beat(middle_beat[6*branch +: 6]),
          .out_data(middle_data[48*branch +: 48])
      );
    end

    for (lane = 0; lane < LANES; lane = lane + 1) begin : leaves
      commit_copy copy (
          .clock(clock),
          .reset_n(reset_n),
          .in_valid(middle_valid[lane / 4]),
          .in_generation(middle_generation[lane / 4]),
          .in_beat(middle_beat[6*(lane / 4) +: 6]),
          .in_data(middle_data[48*(lane / 4) +: 48]),
          .out_valid(leaf_valid[lane]),
          .out_generation(leaf_generation[lane]),
          .out_beat(leaf_beat[6*lane +: 6]),
          .out_data(leaf_data[48*lane +: 48])
      );
    end
  endgenerate

  assign broadcast_valid = leaf_valid;
  assign broadcast_generation = leaf_generation;
  assign broadcast_beat = leaf_beat;
  assign broadcast_data = leaf_data;

  // announce once the neighbor-term beat has left the tree
  reg [7:0] serial_in_tree [0:3];

  always @(posedge clock) begin
    if (start)
      serial_in_tree[0] <= head_serial;
    serial_in_tree[1] <= serial_in_tree[0];
    serial_in_tree[2] <= serial_in_tree[1];
    serial_in_tree[3] <= serial_in_tree[2];
  end

  wire [7:0] leaving_serial = serial_in_tree[3];

  // A stream that has started runs to its last beat, because the lanes
  // take whole generations. A cancel that covers its serial in any clock
  // from the start to the announcement withholds the announcement instead,
  // so the dispatcher never takes a dropped serial's generation as ready.
  reg  [3:0] cancelled_in_tree;
  wire       start_covered = cancel && !(head_serial - cancel_serial > 8'd127);
  wire [3:0] covered;

  genvar stage;
  generate
    for (stage = 0; stage < 4; stage = stage + 1) begin : tree_cancel
      assign covered[stage] = cancel && !(serial_in_tree[stage] - cancel_serial > 8'd127);
    end
  endgenerate

  always @(posedge clock) begin
    if (!reset_n) begin
      cancelled_in_tree <= 4'd0;
    end else begin
      if (start)
        cancelled_in_tree[0] <= start_covered;
      else
        cancelled_in_tree[0] <= cancelled_in_tree[0] || covered[0];
      cancelled_in_tree[3:1] <= cancelled_in_tree[2:0] | covered[2:0];
    end
  end

  wire leaving_cancelled = cancelled_in_tree[3] || covered[3];
  wire announce = leaf_valid[0] && leaf_beat[5:0] == NEIGHBOR_BEAT && !leaving_cancelled;

  always @(posedge clock) begin
    if (!reset_n)
      generation_ready <= 1'b0;
    else if (announce)
      generation_ready <= 1'b1;
  end

  always @(posedge clock)
    if (announce)
      generation_serial <= leaving_serial;

  assign active = streaming || read_valid || root_valid || |middle_valid || |leaf_valid ||
                  head_valid;

`ifdef ASSERTIONS
  // independent record of what each lane copy holds and when it was freed
  reg [1:0] shadow_used;
  reg [1:0] shadow_freed;
  reg [7:0] shadow_serial [0:1];
  wire [7:0] shadow_distance_zero = generation_free_serial - shadow_serial[0];
  wire [7:0] shadow_distance_one = generation_free_serial - shadow_serial[1];

  always @(posedge clock) begin
    if (!reset_n) begin
      shadow_used <= 2'b00;
      shadow_freed <= 2'b00;
    end else begin
      if (generation_free && shadow_used[0] && !shadow_distance_zero[7])
        shadow_freed[0] <= 1'b1;
      if (generation_free && shadow_used[1] && !shadow_distance_one[7])
        shadow_freed[1] <= 1'b1;
      if (root_valid && root_beat == 6'd0) begin
        if (shadow_used[root_generation] && !shadow_freed[root_generation]) begin
          $display("%m: broadcast of serial %0d overwrites serial %0d before generation_free",
                   serial_in_tree[1], shadow_serial[root_generation]);
          $stop;
        end
        shadow_used[root_generation] <= 1'b1;
        shadow_freed[root_generation] <= 1'b0;
        shadow_serial[root_generation] <= serial_in_tree[1];
      end
    end
  end
`endif

endmodule
