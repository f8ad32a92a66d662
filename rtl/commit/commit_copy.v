`timescale 1ps / 1ps

// The copies of a broadcast register carry the same value. Kept as separate
// instances so that synthesis does not merge them back into one register
// with the whole fan-out.
(* keep_hierarchy *)
module commit_copy (
    input             clock,
    input             reset_n,
    input             in_valid,
    input             in_generation,
    input      [5:0]  in_beat,
    input      [47:0] in_data,
    output reg        out_valid,
    output reg        out_generation,
    output reg [5:0]  out_beat,
    output reg [47:0] out_data
);

  always @(posedge clock) begin
    out_generation <= in_generation;
    out_beat <= in_beat;
    out_data <= in_data;
  end

  always @(posedge clock) begin
    if (!reset_n)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

endmodule
