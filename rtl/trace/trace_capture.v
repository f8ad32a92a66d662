`timescale 1ps / 1ps

module trace_capture #(
    parameter TRACE_FIFO_ADDRESS_WIDTH = 11,
    parameter READBACK_FIFO_ADDRESS_WIDTH = 11,
    parameter IDLE_FLUSH_CYCLES = 64,
    parameter CAS_LATENCY = 3,
    parameter T_RCD = 2,
    parameter T_RP = 2,
    parameter T_RAS = 5,
    parameter T_RC = 7,
    parameter T_WR = 2,
    parameter T_RFC = 7,
    parameter T_MRD = 2,
    parameter REFRESH_INTERVAL = 700,
    parameter POWER_UP_CYCLES = 20000,
    parameter INIT_REFRESHES = 8,
    parameter CAPTURE_DELAY = 0
) (
    // core domain
    input                                  core_clock,
    input                                  core_reset,
    input                                  trace_enable,
    input  [4:0]                           trace_ring,
    input                                  trace_valid,
    input  [47:0]                          trace_data,
    input                                  trace_last,

    output [TRACE_FIFO_ADDRESS_WIDTH:0]    trace_level,
    output [READBACK_FIFO_ADDRESS_WIDTH:0] readback_level,
    output [31:0]                          trace_pointer,
    output                                 sdram_ready,
    output                                 trace_unit_written,
    output                                 trace_unit_dropped,
    output reg                             trace_restarted,

    // sdram domain
    input                                  sdram_clock,
    input                                  sdram_power_on_reset,
    input                                  sdram_reset,
    output                                 sdram_cke,
    output                                 sdram_cs_n,
    output                                 sdram_ras_n,
    output                                 sdram_cas_n,
    output                                 sdram_we_n,
    output [1:0]                           sdram_ba,
    output [12:0]                          sdram_address,
    output [3:0]                           sdram_dqm,
    output [31:0]                          sdram_dq_out,
    output                                 sdram_dq_enable,
    input  [31:0]                          sdram_dq_in,

    // usb domain
    input                                  usb_clock,
    input                                  usb_reset,
    input                                  readback_start,
    input  [25:0]                          readback_offset,
    input  [25:0]                          readback_length,
    output                                 readback_busy,
    output                                 readback_aborted,
    output                                 readback_valid,
    input                                  readback_ready,
    output [7:0]                           readback_byte
);

  // sdram domain reset
  // The controller runs on the power-on reset alone and keeps refreshing
  // through a domain reset. The writer and read engine, which drive its
  // request ports, enter and leave the domain reset on clock edges so that
  // the controller never samples a request falling mid-cycle.
  wire sdram_domain_reset;

  synchronizer #(
      .RESET_VALUE(1'b1)
  ) sdram_reset_crossing (
      .clock(sdram_clock),
      .reset_n(!sdram_power_on_reset),
      .data_in(sdram_reset),
      .data_out(sdram_domain_reset)
  );

  // The flushes reset the fifo pointers directly and reach the logic around
  // them only through synchronizers.
  /* verilator lint_off SYNCASYNCNET */
  wire trace_write_flush, trace_read_flush;
  wire readback_write_flush, readback_read_flush;
  /* verilator lint_on SYNCASYNCNET */

  // capture tap
  wire        tap_write;
  wire [48:0] tap_data;

  trace_tap #(
      .FIFO_ADDRESS_WIDTH(TRACE_FIFO_ADDRESS_WIDTH)
  ) tap (
      .clock(core_clock),
      .reset(core_reset),
      .trace_enable(trace_enable),
      .trace_valid(trace_valid),
      .trace_data(trace_data),
      .trace_last(trace_last),
      .fifo_flush(trace_write_flush),
      .fifo_level(trace_level),
      .fifo_write(tap_write),
      .fifo_data(tap_data),
      .unit_dropped(trace_unit_dropped)
  );

  // trace fifo, core to sdram
  wire        trace_fifo_valid, trace_fifo_ready;
  wire [48:0] trace_fifo_data;

  // the tap checks the level before every unit, so write_ready is not needed
  async_fifo #(
      .WIDTH(49),
      .ADDRESS_WIDTH(TRACE_FIFO_ADDRESS_WIDTH)
  ) trace_fifo (
      .write_clock(core_clock),
      .write_reset_n(!core_reset),
      .write_flush(trace_write_flush),
      .write_enable(tap_write),
      /* verilator lint_off PINCONNECTEMPTY */
      .write_ready(),
      /* verilator lint_on PINCONNECTEMPTY */
      .write_data(tap_data),
      .write_level(trace_level),
      .read_clock(sdram_clock),
      .read_reset_n(!sdram_domain_reset),
      .read_flush(trace_read_flush),
      .read_valid(trace_fifo_valid),
      .read_ready(trace_fifo_ready),
      .read_data(trace_fifo_data),
      /* verilator lint_off PINCONNECTEMPTY */
      .read_level()
      /* verilator lint_on PINCONNECTEMPTY */
  );

  // ring size, quasi-static, changed only while capture is idle
  wire [4:0] ring_width;

  synchronizer #(
      .WIDTH(5),
      .RESET_VALUE(5'd26)
  ) ring_crossing (
      .clock(sdram_clock),
      .reset_n(!sdram_domain_reset),
      .data_in(trace_ring),
      .data_out(ring_width)
  );

  // writer
  wire        write_request, write_accept, write_done;
  wire [20:0] write_burst;
  wire [2:0]  write_beat;
  wire [31:0] write_data;
  wire [3:0]  write_byte_enable;
  wire [25:0] write_pointer;
  wire [5:0]  wrap_count;
  wire [7:0]  units_written;
  wire        restart_toggle;

  trace_writer #(
      .IDLE_FLUSH_CYCLES(IDLE_FLUSH_CYCLES)
  ) writer (
      .clock(sdram_clock),
      .reset(sdram_domain_reset),
      .ring_width(ring_width),
      .fifo_flush(trace_read_flush),
      .fifo_valid(trace_fifo_valid),
      .fifo_ready(trace_fifo_ready),
      .fifo_data(trace_fifo_data),
      .write_request(write_request),
      .write_burst(write_burst),
      .write_accept(write_accept),
      .write_beat(write_beat),
      .write_data(write_data),
      .write_byte_enable(write_byte_enable),
      .write_done(write_done),
      .write_pointer(write_pointer),
      .wrap_count(wrap_count),
      .units_written(units_written),
      .restart_toggle(restart_toggle)
  );

  // controller
  wire        controller_ready;
  wire        read_request, read_accept, read_data_valid;
  wire [20:0] read_burst;
  wire [31:0] read_data;

  trace_sdram_controller #(
      .CAS_LATENCY(CAS_LATENCY),
      .T_RCD(T_RCD),
      .T_RP(T_RP),
      .T_RAS(T_RAS),
      .T_RC(T_RC),
      .T_WR(T_WR),
      .T_RFC(T_RFC),
      .T_MRD(T_MRD),
      .REFRESH_INTERVAL(REFRESH_INTERVAL),
      .POWER_UP_CYCLES(POWER_UP_CYCLES),
      .INIT_REFRESHES(INIT_REFRESHES),
      .CAPTURE_DELAY(CAPTURE_DELAY)
  ) controller (
      .clock(sdram_clock),
      .reset(sdram_power_on_reset),
      .ready(controller_ready),
      .write_request(write_request),
      .write_burst(write_burst),
      .write_accept(write_accept),
      .write_beat(write_beat),
      .write_data(write_data),
      .write_byte_enable(write_byte_enable),
      .write_done(write_done),
      .read_request(read_request),
      .read_burst(read_burst),
      .read_accept(read_accept),
      .read_data_valid(read_data_valid),
      .read_data(read_data),
      .sdram_cke(sdram_cke),
      .sdram_cs_n(sdram_cs_n),
      .sdram_ras_n(sdram_ras_n),
      .sdram_cas_n(sdram_cas_n),
      .sdram_we_n(sdram_we_n),
      .sdram_ba(sdram_ba),
      .sdram_address(sdram_address),
      .sdram_dqm(sdram_dqm),
      .sdram_dq_out(sdram_dq_out),
      .sdram_dq_enable(sdram_dq_enable),
      .sdram_dq_in(sdram_dq_in)
  );

  // read-back request, usb to sdram
  wire        request_valid, request_ready;
  wire [51:0] request_data;
  wire        engine_request_valid, engine_request_ready;
  wire [51:0] engine_request_data;

  trace_handshake #(
      .WIDTH(52)
  ) request_crossing (
      .source_clock(usb_clock),
      .source_reset(usb_reset),
      .source_valid(request_valid),
      .source_ready(request_ready),
      .source_data(request_data),
      .destination_clock(sdram_clock),
      .destination_reset(sdram_domain_reset),
      .destination_valid(engine_request_valid),
      .destination_ready(engine_request_ready),
      .destination_data(engine_request_data)
  );

  // read engine
  wire                                 engine_write;
  wire [31:0]                          engine_data;
  wire [READBACK_FIFO_ADDRESS_WIDTH:0] readback_write_level;

  trace_read_engine #(
      .FIFO_ADDRESS_WIDTH(READBACK_FIFO_ADDRESS_WIDTH)
  ) read_engine (
      .clock(sdram_clock),
      .reset(sdram_domain_reset),
      .ring_width(ring_width),
      .request_valid(engine_request_valid),
      .request_ready(engine_request_ready),
      .request_data(engine_request_data),
      .read_request(read_request),
      .read_burst(read_burst),
      .read_accept(read_accept),
      .read_data_valid(read_data_valid),
      .read_data(read_data),
      .fifo_flush(readback_write_flush),
      .fifo_level(readback_write_level),
      .fifo_write(engine_write),
      .fifo_data(engine_data)
  );

  // read-back fifo, sdram to usb
  wire        readback_fifo_valid, readback_fifo_ready;
  wire [31:0] readback_fifo_data;

  // the read engine checks the level before every burst
  async_fifo #(
      .WIDTH(32),
      .ADDRESS_WIDTH(READBACK_FIFO_ADDRESS_WIDTH)
  ) readback_fifo (
      .write_clock(sdram_clock),
      .write_reset_n(!sdram_domain_reset),
      .write_flush(readback_write_flush),
      .write_enable(engine_write),
      /* verilator lint_off PINCONNECTEMPTY */
      .write_ready(),
      /* verilator lint_on PINCONNECTEMPTY */
      .write_data(engine_data),
      .write_level(readback_write_level),
      .read_clock(usb_clock),
      .read_reset_n(!usb_reset),
      .read_flush(readback_read_flush),
      .read_valid(readback_fifo_valid),
      .read_ready(readback_fifo_ready),
      .read_data(readback_fifo_data),
      /* verilator lint_off PINCONNECTEMPTY */
      .read_level()
      /* verilator lint_on PINCONNECTEMPTY */
  );

  trace_readback_port readback_port (
      .clock(usb_clock),
      .reset(usb_reset),
      .readback_start(readback_start),
      .readback_offset(readback_offset),
      .readback_length(readback_length),
      .readback_busy(readback_busy),
      .readback_aborted(readback_aborted),
      .readback_valid(readback_valid),
      .readback_ready(readback_ready),
      .readback_byte(readback_byte),
      .request_valid(request_valid),
      .request_ready(request_ready),
      .request_data(request_data),
      .fifo_flush(readback_read_flush),
      .fifo_valid(readback_fifo_valid),
      .fifo_ready(readback_fifo_ready),
      .fifo_data(readback_fifo_data)
  );

  // status snapshot, sdram to core
  localparam STATUS_WIDTH = READBACK_FIFO_ADDRESS_WIDTH + 1 + 26 + 6 + 8 + 1 + 1;

  wire [STATUS_WIDTH-1:0] status_source = {readback_write_level, write_pointer, wrap_count,
                                           units_written, restart_toggle, controller_ready};
  wire [STATUS_WIDTH-1:0] status_crossed;
  wire                    status_arrived;
  reg  [STATUS_WIDTH-1:0] status_held;

  trace_handshake #(
      .WIDTH(STATUS_WIDTH)
  ) status_crossing (
      .source_clock(sdram_clock),
      .source_reset(sdram_domain_reset),
      .source_valid(1'b1),
      /* verilator lint_off PINCONNECTEMPTY */
      .source_ready(),
      /* verilator lint_on PINCONNECTEMPTY */
      .source_data(status_source),
      .destination_clock(core_clock),
      .destination_reset(core_reset),
      .destination_valid(status_arrived),
      .destination_ready(1'b1),
      .destination_data(status_crossed)
  );

  wire [25:0] held_offset;
  wire [5:0]  held_wraps;
  wire [7:0]  units_reported, units_arrived;
  wire        restart_reported, restart_arrived;

  assign {readback_level, held_offset, held_wraps, units_reported, restart_reported, sdram_ready} =
      status_held;
  assign units_arrived = status_crossed[9:2];
  assign restart_arrived = status_crossed[1];
  assign trace_pointer = {held_wraps, held_offset};

  // events
  // After a core reset the counts are taken up from the first snapshot. An
  // sdram reset restarts the writer counts at zero and is itself a restart.
  // Through that reset the pointer keeps the last unit written and ready
  // keeps the controller's own, which runs on. The read-back fifo is
  // flushed by it, so its level is 0.
  wire sdram_reset_seen;
  reg  sdram_reset_previous;
  reg  primed;
  reg  [7:0] units_counted;
  reg  restart_counted;

  synchronizer sdram_reset_core_crossing (
      .clock(core_clock),
      .reset_n(!core_reset),
      .data_in(sdram_domain_reset),
      .data_out(sdram_reset_seen)
  );

  assign trace_unit_written = primed && units_counted != units_reported;

  always @(posedge core_clock or posedge core_reset) begin
    if (core_reset) begin
      status_held <= {STATUS_WIDTH{1'b0}};
      sdram_reset_previous <= 1'b0;
      primed <= 1'b0;
      units_counted <= 8'd0;
      restart_counted <= 1'b0;
      trace_restarted <= 1'b0;
    end else begin
      sdram_reset_previous <= sdram_reset_seen;
      trace_restarted <= 1'b0;

      if (status_arrived)
        status_held <= status_crossed;

      if (sdram_reset_seen) begin
        status_held <= {{(READBACK_FIFO_ADDRESS_WIDTH + 1){1'b0}}, held_offset, held_wraps, 8'd0, 1'b0,
                        sdram_ready};
        primed <= 1'b1;
        units_counted <= 8'd0;
        restart_counted <= 1'b0;
        trace_restarted <= !sdram_reset_previous;
      end else if (!primed) begin
        if (status_arrived) begin
          primed <= 1'b1;
          units_counted <= units_arrived;
          restart_counted <= restart_arrived;
        end
      end else begin
        if (trace_unit_written)
          units_counted <= units_counted + 8'd1;
        if (restart_reported != restart_counted) begin
          restart_counted <= restart_reported;
          trace_restarted <= 1'b1;
        end
      end
    end
  end

endmodule
