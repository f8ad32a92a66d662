`timescale 1ps / 1ps

module link_event_count (
    input            clock,
    input            power_reset_n,
    input            step,
    output reg [3:0] count_gray
);

  // The count is kept in Gray code, so only the one bit that a step changes
  // depends on the step. A step caught by the asynchronous entry of a domain
  // reset then leaves either the old count or the next one.
  wire [3:0] binary = {count_gray[3], ^count_gray[3:2], ^count_gray[3:1], ^count_gray[3:0]};
  wire [3:0] following = binary + 4'd1;

  always @(posedge clock or negedge power_reset_n) begin
    if (!power_reset_n)
      count_gray <= 4'd0;
    else if (step)
      count_gray <= following ^ (following >> 1);
  end

endmodule
