`timescale 1ps / 1ps

module link_snapshot #(
    parameter WIDTH = 8
) (
    input                  source_clock,
    input                  source_reset_n,
    input      [WIDTH-1:0] source_data,

    input                  destination_clock,
    input                  destination_reset_n,
    output                 destination_flush,
    output reg [WIDTH-1:0] destination_data,
    output reg             destination_update
);

  // flush handshake, as in the result fifo
  wire flush_request = !source_reset_n || !destination_reset_n;
  wire source_flush;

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

  // source side
  // The held copy changes only while no request is in flight, so it is
  // stable for at least two destination clocks before it is sampled there.
  // The first value after a flush is always sent, so the destination knows
  // the state it starts from.
  // The compare with the held copy is registered. It is a clock stale only
  // just after a request, and the acknowledgement takes longer than that to
  // return, so no change is missed.
  reg  [WIDTH-1:0] held;
  reg              request, sent, changed;
  wire             acknowledge_synchronized;
  wire             source_idle = request == acknowledge_synchronized;

  always @(posedge source_clock or posedge source_flush) begin
    if (source_flush) begin
      held <= {WIDTH{1'b0}};
      request <= 1'b0;
      sent <= 1'b0;
      changed <= 1'b0;
    end else begin
      changed <= source_data != held;
      if (source_idle && (!sent || changed)) begin
        held <= source_data;
        request <= !request;
        sent <= 1'b1;
      end
    end
  end

  // destination side
  reg  acknowledge;
  wire request_synchronized;

  always @(posedge destination_clock or posedge destination_flush) begin
    if (destination_flush) begin
      acknowledge <= 1'b0;
      destination_data <= {WIDTH{1'b0}};
      destination_update <= 1'b0;
    end else begin
      destination_update <= request_synchronized != acknowledge;
      if (request_synchronized != acknowledge) begin
        acknowledge <= request_synchronized;
        destination_data <= held;
      end
    end
  end

  synchronizer request_crossing (
      .clock(destination_clock),
      .reset_n(!destination_flush),
      .data_in(request),
      .data_out(request_synchronized)
  );

  synchronizer acknowledge_crossing (
      .clock(source_clock),
      .reset_n(!source_flush),
      .data_in(acknowledge),
      .data_out(acknowledge_synchronized)
  );

endmodule
