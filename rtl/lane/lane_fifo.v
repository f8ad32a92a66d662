`timescale 1ps / 1ps

module lane_fifo #(
    parameter WIDTH = 16,
    parameter DEPTH_BITS = 4
) (
    input                   clock,
    input                   reset_n,

    input                   write,
    input  [WIDTH-1:0]      write_data,
    output                  full,

    input                   read,
    output reg              out_valid,
    output reg [WIDTH-1:0]  out_data,

    output [DEPTH_BITS:0]   level
);

  (* ram_style = "distributed" *)
  reg [WIDTH-1:0] storage [0:(1 << DEPTH_BITS)-1];
  reg [DEPTH_BITS-1:0] write_pointer;
  reg [DEPTH_BITS-1:0] read_pointer;

  // Full and level are counted in registers, not taken from the pointer
  // difference, so that they leave the fifo straight from flip-flops.
  reg [DEPTH_BITS:0] stored;
  reg [DEPTH_BITS:0] occupancy;

  wire stored_empty = stored == 0;
  wire accept = write && !full;
  wire advance = !stored_empty && (!out_valid || read);
  wire pop = read && out_valid;

  assign full = stored[DEPTH_BITS];
  assign level = occupancy;

  always @(posedge clock)
    if (accept)
      storage[write_pointer] <= write_data;

  always @(posedge clock)
    if (advance)
      out_data <= storage[read_pointer];

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= 0;
      read_pointer <= 0;
      stored <= 0;
      occupancy <= 0;
      out_valid <= 1'b0;
    end else begin
      if (accept)
        write_pointer <= write_pointer + 1'b1;
      if (advance)
        read_pointer <= read_pointer + 1'b1;

      if (accept && !advance)
        stored <= stored + 1'b1;
      else if (advance && !accept)
        stored <= stored - 1'b1;

      if (accept && !pop)
        occupancy <= occupancy + 1'b1;
      else if (pop && !accept)
        occupancy <= occupancy - 1'b1;

      if (advance)
        out_valid <= 1'b1;
      else if (read)
        out_valid <= 1'b0;
    end
  end

`ifdef ASSERTIONS
  always @(posedge clock)
    if (reset_n && occupancy != stored + {{DEPTH_BITS{1'b0}}, out_valid}) begin
      $display("%m: level %0d does not match %0d stored and %0d at the output", occupancy, stored,
               out_valid);
      $stop;
    end
`endif

endmodule
