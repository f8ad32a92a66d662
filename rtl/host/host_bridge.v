`timescale 1ps / 1ps

module host_bridge #(
    parameter FIFO_ADDRESS_WIDTH = 11,
    parameter CHUNK_WIDTH = 25,
    parameter PURGE_QUIET_CYCLES = 256
) (
    // usb domain
    input                           usb_clock,
    input                           usb_reset_n,
    inout  [7:0]                    usb_data,
    input                           usb_rxf_n,
    input                           usb_txe_n,
    output                          usb_rd_n,
    output                          usb_oe_n,
    output                          usb_wr_n,
    output                          usb_siwu_n,

    output                          readback_reset,
    output                          readback_start,
    output [25:0]                   readback_offset,
    output [25:0]                   readback_length,
    input                           readback_busy,
    input                           readback_aborted,
    input                           readback_valid,
    output                          readback_ready,
    input  [7:0]                    readback_byte,

    // core domain
    input                           core_clock,
    input                           core_reset_n,

    output                          register_write,
    output                          register_read,
    output                          register_check,
    output                          register_burst,
    output [15:0]                   register_address,
    output [31:0]                   register_write_data,
    input  [31:0]                   register_read_data,
    input                           register_read_valid,
    input                           register_write_valid,
    input  [1:0]                    register_status,

    output                          unknown_command,
    output [FIFO_ADDRESS_WIDTH:0]   receive_level,
    output [FIFO_ADDRESS_WIDTH:0]   transmit_level
);

  // flush handshake
  // The flushes of the receive fifo also reset the port and the parser.
  // Both fifos take the same two resets, so the transmit fifo leaves its
  // flush on the same clocks and all four pointer sets restart together.
  // The usb side flush also resets the read-back path, so that a read cut
  // by a core reset ends there and is not read out to its end.
  wire usb_flush, core_flush;

  assign readback_reset = usb_flush;

  // pins
  wire [7:0] pin_data_in, pin_data_out;
  wire       pin_data_enable;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : data_cells
      bidirectional_buffer pad_cell (
          .output_data(pin_data_out[bit_index]),
          .output_enable(pin_data_enable),
          .input_data(pin_data_in[bit_index]),
          .pad(usb_data[bit_index])
      );
    end
  endgenerate

  // receive fifo, usb to core
  wire                        receive_write;
  wire [7:0]                  receive_write_data;
  wire [FIFO_ADDRESS_WIDTH:0] receive_write_level;
  wire                        receive_valid, receive_ready;
  wire [7:0]                  receive_data;

  async_fifo #(
      .WIDTH(8),
      .ADDRESS_WIDTH(FIFO_ADDRESS_WIDTH),
      .DECODE_REGISTER(0)
  ) receive_fifo (
      .write_clock(usb_clock),
      .write_reset_n(usb_reset_n),
      .write_flush(usb_flush),
      .write_enable(receive_write),
      .write_ready(),
      .write_data(receive_write_data),
      .write_level(receive_write_level),
      .read_clock(core_clock),
      .read_reset_n(core_reset_n),
      .read_flush(core_flush),
      .read_valid(receive_valid),
      .read_ready(receive_ready),
      .read_data(receive_data),
      .read_level(receive_level)
  );

  // transmit fifo, core to usb, entries {kind, byte}
  wire       transmit_write, transmit_write_ready;
  wire [9:0] transmit_write_data;
  wire       transmit_valid, transmit_ready;
  wire [9:0] transmit_data;

  async_fifo #(
      .WIDTH(10),
      .ADDRESS_WIDTH(FIFO_ADDRESS_WIDTH),
      .DECODE_REGISTER(0)
  ) transmit_fifo (
      .write_clock(core_clock),
      .write_reset_n(core_reset_n),
      /* verilator lint_off PINCONNECTEMPTY */
      .write_flush(),
      /* verilator lint_on PINCONNECTEMPTY */
      .write_enable(transmit_write),
      .write_ready(transmit_write_ready),
      .write_data(transmit_write_data),
      .write_level(transmit_level),
      .read_clock(usb_clock),
      .read_reset_n(usb_reset_n),
      /* verilator lint_off PINCONNECTEMPTY */
      .read_flush(),
      /* verilator lint_on PINCONNECTEMPTY */
      .read_valid(transmit_valid),
      .read_ready(transmit_ready),
      .read_data(transmit_data),
      .read_level()
  );

  // usb side
  wire trace_done_toggle;

  host_usb_port #(
      .RECEIVE_DEPTH(1 << FIFO_ADDRESS_WIDTH),
      .LEVEL_WIDTH(FIFO_ADDRESS_WIDTH + 1),
      .CHUNK_WIDTH(CHUNK_WIDTH),
      .PURGE_QUIET_CYCLES(PURGE_QUIET_CYCLES)
  ) port (
      .clock(usb_clock),
      .reset(usb_flush),
      .pin_data_in(pin_data_in),
      .pin_data_out(pin_data_out),
      .pin_data_enable(pin_data_enable),
      .pin_rxf_n(usb_rxf_n),
      .pin_txe_n(usb_txe_n),
      .pin_rd_n(usb_rd_n),
      .pin_oe_n(usb_oe_n),
      .pin_wr_n(usb_wr_n),
      .pin_siwu_n(usb_siwu_n),
      .receive_write(receive_write),
      .receive_data(receive_write_data),
      .receive_level(receive_write_level),
      .transmit_valid(transmit_valid),
      .transmit_ready(transmit_ready),
      .transmit_data(transmit_data),
      .readback_start(readback_start),
      .readback_offset(readback_offset),
      .readback_length(readback_length),
      .readback_busy(readback_busy),
      .readback_aborted(readback_aborted),
      .readback_valid(readback_valid),
      .readback_ready(readback_ready),
      .readback_byte(readback_byte),
      .trace_done(trace_done_toggle)
  );

  // trace done, toggle into core
  wire trace_done_synchronized;
  reg  trace_done_previous;

  synchronizer trace_done_crossing (
      .clock(core_clock),
      .reset_n(!core_flush),
      .data_in(trace_done_toggle),
      .data_out(trace_done_synchronized)
  );

  always @(posedge core_clock or posedge core_flush) begin
    if (core_flush)
      trace_done_previous <= 1'b0;
    else
      trace_done_previous <= trace_done_synchronized;
  end

  wire trace_done = trace_done_previous ^ trace_done_synchronized;

  // command parser, core side
  host_parser parser (
      .clock(core_clock),
      .reset(core_flush),
      .receive_valid(receive_valid),
      .receive_ready(receive_ready),
      .receive_data(receive_data),
      .transmit_valid(transmit_write),
      .transmit_ready(transmit_write_ready),
      .transmit_data(transmit_write_data),
      .trace_done(trace_done),
      .register_write(register_write),
      .register_read(register_read),
      .register_check(register_check),
      .register_burst(register_burst),
      .register_address(register_address),
      .register_write_data(register_write_data),
      .register_read_data(register_read_data),
      .register_read_valid(register_read_valid),
      .register_write_valid(register_write_valid),
      .register_status(register_status),
      .unknown_command(unknown_command)
  );

endmodule
