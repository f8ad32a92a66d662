`timescale 1ps / 1ps

// every candidate starts from the generation of its own macroblock
module lane_generation_check (
    input       clock,
    input       reset_n,
    input       start_valid,
    input       start_ready,
    input       start_generation,
    input [9:0] start_tag
);

  always @(posedge clock) begin
    if (reset_n && start_valid && start_ready && start_generation !== start_tag[0]) begin
      $display("toptb: ERROR %m: candidate of serial %0d starts with generation %0d",
               start_tag[7:0], start_generation);
      $stop;
    end
  end

endmodule

bind lane lane_generation_check generation_check (
    .clock(clock),
    .reset_n(reset_n),
    .start_valid(start_valid),
    .start_ready(start_ready),
    .start_generation(start_generation),
    .start_tag(start_tag)
);
