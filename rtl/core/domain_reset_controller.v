`timescale 1ps / 1ps

module domain_reset_controller #(
    parameter DOMAINS = 6,
    parameter HOLD_CLOCKS = 100
) (
    input                    request_clock,
    input                    request_reset,
    input      [DOMAINS-1:0] request,

    input                    board_clock,
    input                    board_reset,
    output reg [DOMAINS-1:0] hold
);

  // request toggles
  // They sit in the core clock but are cleared only by the power-on reset,
  // so a request that resets the core itself still reaches the board side.
  reg [DOMAINS-1:0] request_toggle;

  always @(posedge request_clock or posedge request_reset) begin
    if (request_reset)
      request_toggle <= {DOMAINS{1'b0}};
    else
      request_toggle <= request_toggle ^ request;
  end

  // hold counters, board domain
  wire [DOMAINS-1:0] toggle_sync;
  reg  [DOMAINS-1:0] toggle_previous;
  reg  [7:0]         remaining [0:DOMAINS-1];

  synchronizer #(
      .WIDTH(DOMAINS)
  ) request_crossing (
      .clock(board_clock),
      .reset_n(!board_reset),
      .data_in(request_toggle),
      .data_out(toggle_sync)
  );

  integer domain;

  always @(posedge board_clock or posedge board_reset) begin
    if (board_reset) begin
      toggle_previous <= {DOMAINS{1'b0}};
      hold <= {DOMAINS{1'b0}};
      for (domain = 0; domain < DOMAINS; domain = domain + 1)
        remaining[domain] <= 8'd0;
    end else begin
      toggle_previous <= toggle_sync;
      for (domain = 0; domain < DOMAINS; domain = domain + 1) begin
        if (toggle_sync[domain] != toggle_previous[domain]) begin
          remaining[domain] <= HOLD_CLOCKS[7:0];
          hold[domain] <= 1'b1;
        end else if (remaining[domain] != 8'd0) begin
          remaining[domain] <= remaining[domain] - 8'd1;
          hold[domain] <= remaining[domain] != 8'd1;
        end
      end
    end
  end

endmodule
