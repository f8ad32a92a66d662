`timescale 1ps / 1ps

module trace_handshake #(
    parameter WIDTH = 32
) (
    input              source_clock,
    input              source_reset,
    input              source_valid,
    output             source_ready,
    input  [WIDTH-1:0] source_data,

    input              destination_clock,
    input              destination_reset,
    output             destination_valid,
    input              destination_ready,
    output [WIDTH-1:0] destination_data
);

  // both toggles clear together when either side resets
  wire flush_request = source_reset | destination_reset;
  wire source_flush, destination_flush;

  reset_synchronizer source_bridge (
      .clock(source_clock),
      .reset_in(flush_request),
      .reset_out(source_flush)
  );

  reset_synchronizer destination_bridge (
      .clock(destination_clock),
      .reset_in(flush_request),
      .reset_out(destination_flush)
  );

  reg             request_toggle, taken_toggle;
  reg [WIDTH-1:0] held_data;
  wire            acknowledge_synchronized, request_synchronized;

  // source side

  assign source_ready = !source_flush && request_toggle == acknowledge_synchronized;

  always @(posedge source_clock or posedge source_flush) begin
    if (source_flush) begin
      request_toggle <= 1'b0;
      held_data <= {WIDTH{1'b0}};
    end else if (source_valid && source_ready) begin
      request_toggle <= ~request_toggle;
      held_data <= source_data;
    end
  end

  synchronizer acknowledge_crossing (
      .clock(source_clock),
      .reset_n(!source_flush),
      .data_in(taken_toggle),
      .data_out(acknowledge_synchronized)
  );

  // destination side
  // held_data is stable from the request toggle until the acknowledge
  // returns, so it is sampled without synchronizers.
  assign destination_valid = !destination_flush && request_synchronized != taken_toggle;
  assign destination_data = held_data;

  always @(posedge destination_clock or posedge destination_flush) begin
    if (destination_flush)
      taken_toggle <= 1'b0;
    else if (destination_valid && destination_ready)
      taken_toggle <= ~taken_toggle;
  end

  synchronizer request_crossing (
      .clock(destination_clock),
      .reset_n(!destination_flush),
      .data_in(request_toggle),
      .data_out(request_synchronized)
  );

endmodule
