`timescale 1ps / 1ps

module host_unit #(
    parameter LANES = 16,
    parameter COMMIT_ENGINES = 2,
    parameter CHUNK_WIDTH = 25
) (
    input                                       usb_clock,
    input                                       usb_reset_n,
    inout  [7:0]                                usb_data,
    input                                       usb_rxf_n,
    input                                       usb_txe_n,
    output                                      usb_rd_n,
    output                                      usb_oe_n,
    output                                      usb_wr_n,
    output                                      usb_siwu_n,

    output                                      readback_reset,
    output                                      readback_start,
    output [25:0]                               readback_offset,
    output [25:0]                               readback_length,
    input                                       readback_busy,
    input                                       readback_aborted,
    input                                       readback_valid,
    output                                      readback_ready,
    input  [7:0]                                readback_byte,

    input                                       core_clock,
    input                                       core_reset_n,
    input                                       core_power_reset_n,

    output                                      run,
    output                                      trace_enable,
    output                                      chroma_422,
    output                                      counter_clear,
    output                                      link_restart,
    output [5:0]                                domain_reset_request,
    output [6:0]                                frame_width,
    output [15:0]                               replay_timeout,
    output [7:0]                                control_interval,
    output [23:0]                               retrain_framing,
    output [23:0]                               retrain_crc,
    output [15:0]                               retrain_hunt,
    output [4:0]                                trace_ring,

    input                                       units_busy,
    input                                       record_held,
    input  [31:0]                               trace_pointer,
    input  [14:0]                               flag_set,
    input                                       format_mismatch,
    input                                       result_withheld,
    input                                       stop,
    input                                       restart_confirmed,
    input  [1:0]                                epoch,
    input  [1:0]                                left_state,
    input  [1:0]                                right_state,
    input                                       left_clock_present,
    input                                       right_clock_present,
    input                                       sdram_ready,

    input  [9:0]                                left_data_level,
    input  [6:0]                                left_control_level,
    input  [9:0]                                right_data_level,
    input  [6:0]                                right_control_level,
    input  [9:0]                                result_level,
    input  [9:0]                                replay_level,
    input  [6:0]                                replay_records,
    input  [11:0]                               trace_level,
    input  [11:0]                               readback_level,
    input  [2:0]                                slots_in_use,
    input  [LANES*6-1:0]                        lane_levels,

    input  [43:0]                               left_events,
    input  [43:0]                               right_events,
    input  [27:0]                               return_events,
    input  [1:0]                                stop_events,
    input  [2:0]                                macroblock_events,
    input  [1:0]                                trace_events,

    output                                      table_valid,
    output [LANES+COMMIT_ENGINES-1:0]           table_write,
    output [(LANES+COMMIT_ENGINES)*6-1:0]       table_address,
    output [(LANES+COMMIT_ENGINES)*36-1:0]      table_data,
    output                                      init_write,
    output [13:0]                               init_address,
    output [6:0]                                init_data
);

  wire        register_write, register_read, register_check, register_burst;
  wire [15:0] register_address;
  wire [31:0] register_write_data, register_read_data;
  wire        register_read_valid, register_write_valid;
  wire [1:0]  register_status;
  wire        unknown_command;
  wire [11:0] usb_receive_level, usb_transmit_level;

  host_bridge #(
      .CHUNK_WIDTH(CHUNK_WIDTH)
  ) bridge (
      .usb_clock(usb_clock),
      .usb_reset_n(usb_reset_n),
      .usb_data(usb_data),
      .usb_rxf_n(usb_rxf_n),
      .usb_txe_n(usb_txe_n),
      .usb_rd_n(usb_rd_n),
      .usb_oe_n(usb_oe_n),
      .usb_wr_n(usb_wr_n),
      .usb_siwu_n(usb_siwu_n),
      .readback_reset(readback_reset),
      .readback_start(readback_start),
      .readback_offset(readback_offset),
      .readback_length(readback_length),
      .readback_busy(readback_busy),
      .readback_aborted(readback_aborted),
      .readback_valid(readback_valid),
      .readback_ready(readback_ready),
      .readback_byte(readback_byte),
      .core_clock(core_clock),
      .core_reset_n(core_reset_n),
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
      .unknown_command(unknown_command),
      .receive_level(usb_receive_level),
      .transmit_level(usb_transmit_level)
  );

  wire        loader_write, loader_refused;
  wire [1:0]  loader_select;
  wire [31:0] loader_write_data;
  wire [13:0] table_index, table_length;
  wire [4:0]  table_status;
  wire [15:0] table_words;
  wire [31:0] table_crc;

  register_block #(
      .LANES(LANES)
  ) registers (
      .clock(core_clock),
      .reset_n(core_reset_n),
      .power_reset_n(core_power_reset_n),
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
      .run(run),
      .trace_enable(trace_enable),
      .chroma_422(chroma_422),
      .counter_clear(counter_clear),
      .link_restart(link_restart),
      .domain_reset_request(domain_reset_request),
      .frame_width(frame_width),
      .replay_timeout(replay_timeout),
      .control_interval(control_interval),
      .retrain_framing(retrain_framing),
      .retrain_crc(retrain_crc),
      .retrain_hunt(retrain_hunt),
      .trace_ring(trace_ring),
      .units_busy(units_busy),
      .record_held(record_held),
      .trace_pointer(trace_pointer),
      .flag_set(flag_set | {1'b0, unknown_command, 13'd0}),
      .format_mismatch(format_mismatch),
      .result_withheld(result_withheld),
      .stop(stop),
      .restart_confirmed(restart_confirmed),
      .epoch(epoch),
      .left_state(left_state),
      .right_state(right_state),
      .left_clock_present(left_clock_present),
      .right_clock_present(right_clock_present),
      .sdram_ready(sdram_ready),
      .left_data_level(left_data_level),
      .left_control_level(left_control_level),
      .right_data_level(right_data_level),
      .right_control_level(right_control_level),
      .result_level(result_level),
      .replay_level(replay_level),
      .replay_records(replay_records),
      .trace_level(trace_level),
      .readback_level(readback_level),
      .usb_receive_level(usb_receive_level),
      .usb_transmit_level(usb_transmit_level),
      .slots_in_use(slots_in_use),
      .lane_levels(lane_levels),
      .left_events(left_events),
      .right_events(right_events),
      .return_events(return_events),
      .stop_events(stop_events),
      .macroblock_events(macroblock_events),
      .trace_events(trace_events),
      .loader_write(loader_write),
      .loader_select(loader_select),
      .loader_write_data(loader_write_data),
      .loader_refused(loader_refused),
      .table_index(table_index),
      .table_length(table_length),
      .table_status(table_status),
      .table_words(table_words),
      .table_crc(table_crc)
  );

  table_loader #(
      .LANES(LANES),
      .COMMIT_ENGINES(COMMIT_ENGINES)
  ) loader (
      .clock(core_clock),
      .reset_n(core_reset_n),
      .loader_write(loader_write),
      .loader_select(loader_select),
      .loader_write_data(loader_write_data),
      .loader_refused(loader_refused),
      .table_index(table_index),
      .table_length(table_length),
      .table_status(table_status),
      .table_words(table_words),
      .table_crc(table_crc),
      .table_valid(table_valid),
      .table_write(table_write),
      .table_address(table_address),
      .table_data(table_data),
      .init_write(init_write),
      .init_address(init_address),
      .init_data(init_data)
  );

endmodule
