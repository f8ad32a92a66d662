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
  reg [DEPTH_BITS:0] write_pointer;
  reg [DEPTH_BITS:0] read_pointer;

  wire [DEPTH_BITS:0] stored = write_pointer - read_pointer;
  wire stored_empty = stored == 0;
  wire accept = write && !full;
  wire advance = !stored_empty && (!out_valid || read);

  assign full = stored[DEPTH_BITS];
  assign level = stored + {{DEPTH_BITS{1'b0}}, out_valid};

  always @(posedge clock)
    if (accept)
      storage[write_pointer[DEPTH_BITS-1:0]] <= write_data;

  always @(posedge clock)
    if (advance)
      out_data <= storage[read_pointer[DEPTH_BITS-1:0]];

  always @(posedge clock) begin
    if (!reset_n) begin
      write_pointer <= 0;
      read_pointer <= 0;
      out_valid <= 1'b0;
    end else begin
      if (accept)
        write_pointer <= write_pointer + 1'b1;
      if (advance)
        read_pointer <= read_pointer + 1'b1;
      if (advance)
        out_valid <= 1'b1;
      else if (read)
        out_valid <= 1'b0;
    end
  end

endmodule
