module galliard_top (
    input         board_clock,
    input         board_reset_n,

    input         link_left_clock,
    input  [11:0] link_left_data,
    input         link_right_clock,
    input  [11:0] link_right_data,

    output        return_clock,
    output [2:0]  return_data,
    output        return_stop,

    output        sdram_clk,
    output        sdram_cke,
    output        sdram_cs_n,
    output        sdram_ras_n,
    output        sdram_cas_n,
    output        sdram_we_n,
    output [1:0]  sdram_ba,
    output [12:0] sdram_a,
    output [3:0]  sdram_dqm,
    inout  [31:0] sdram_dq,

    input         usb_clkout,
    inout  [7:0]  usb_data,
    input         usb_rxf_n,
    input         usb_txe_n,
    output        usb_rd_n,
    output        usb_wr_n,
    output        usb_oe_n,
    output        usb_siwu_n
);

  wire board_reset = ~board_reset_n;

  // pll clocks
  wire core_clock, sdram_clock, tx_clock, tx_90_clock;
  wire pll_locked;

  clock_pll pll (
      .reference_clock(board_clock),
      .reset(board_reset),
      .core_clock(core_clock),
      .sdram_clock(sdram_clock),
      .tx_clock(tx_clock),
      .tx_90_clock(tx_90_clock),
      .locked(pll_locked)
  );

  wire pll_reset = board_reset | ~pll_locked;
  wire usb_clock = usb_clkout;

  // domain resets
  wire core_reset, sdram_reset, tx_reset, tx_90_reset, usb_reset;
  wire rx_left_reset, rx_right_reset;

  reset_synchronizer core_reset_sync (
      .clock(core_clock),
      .reset_in(pll_reset),
      .reset_out(core_reset)
  );

  reset_synchronizer sdram_reset_sync (
      .clock(sdram_clock),
      .reset_in(pll_reset),
      .reset_out(sdram_reset)
  );

  reset_synchronizer tx_reset_sync (
      .clock(tx_clock),
      .reset_in(pll_reset),
      .reset_out(tx_reset)
  );

  reset_synchronizer tx_90_reset_sync (
      .clock(tx_90_clock),
      .reset_in(pll_reset),
      .reset_out(tx_90_reset)
  );

  reset_synchronizer usb_reset_sync (
      .clock(usb_clock),
      .reset_in(board_reset),
      .reset_out(usb_reset)
  );

  // receiver start sequence
  // The divider leaves reset while the edge clock is stopped, and the edge
  // clock restarts two core clocks later, so the divided clock starts in a
  // known phase on both sides. The side's own reset is released last.
  reg  [2:0] left_start_count, right_start_count;
  reg        left_divider_reset, right_divider_reset;
  reg        left_edge_stop, right_edge_stop;
  reg        left_started, right_started;

  always @(posedge core_clock or posedge core_reset) begin
    if (core_reset) begin
      left_start_count <= 3'd0;
      left_divider_reset <= 1'b1;
      left_edge_stop <= 1'b1;
      left_started <= 1'b0;
    end else begin
      if (left_start_count != 3'd7)
        left_start_count <= left_start_count + 3'd1;
      left_divider_reset <= left_start_count < 3'd2;
      left_edge_stop <= left_start_count < 3'd4;
      left_started <= left_start_count == 3'd7;
    end
  end

  always @(posedge core_clock or posedge core_reset) begin
    if (core_reset) begin
      right_start_count <= 3'd0;
      right_divider_reset <= 1'b1;
      right_edge_stop <= 1'b1;
      right_started <= 1'b0;
    end else begin
      if (right_start_count != 3'd7)
        right_start_count <= right_start_count + 3'd1;
      right_divider_reset <= right_start_count < 3'd2;
      right_edge_stop <= right_start_count < 3'd4;
      right_started <= right_start_count == 3'd7;
    end
  end

  // left receiver front end
  wire        rx_left_edge_clock, rx_left_clock;
  wire [47:0] left_gearbox_data;
  wire [11:0] left_delay_limit;
  wire [11:0] left_delay_load = {12{rx_left_reset}};
  wire [11:0] left_delay_move = 12'd0;
  wire [11:0] left_delay_direction = 12'd0;

  edge_clock_sync left_edge_sync (
      .clock_in(link_left_clock),
      .stop(left_edge_stop),
      .clock_out(rx_left_edge_clock)
  );

  clock_divider left_divider (
      .clock_in(rx_left_edge_clock),
      .reset(left_divider_reset),
      .clock_out(rx_left_clock)
  );

  reset_synchronizer rx_left_reset_sync (
      .clock(rx_left_clock),
      .reset_in(board_reset | ~left_started),
      .reset_out(rx_left_reset)
  );

  // right receiver front end
  wire        rx_right_edge_clock, rx_right_clock;
  wire [47:0] right_gearbox_data;
  wire [11:0] right_delay_limit;
  wire [11:0] right_delay_load = {12{rx_right_reset}};
  wire [11:0] right_delay_move = 12'd0;
  wire [11:0] right_delay_direction = 12'd0;

  edge_clock_sync right_edge_sync (
      .clock_in(link_right_clock),
      .stop(right_edge_stop),
      .clock_out(rx_right_edge_clock)
  );

  clock_divider right_divider (
      .clock_in(rx_right_edge_clock),
      .reset(right_divider_reset),
      .clock_out(rx_right_clock)
  );

  reset_synchronizer rx_right_reset_sync (
      .clock(rx_right_clock),
      .reset_in(board_reset | ~right_started),
      .reset_out(rx_right_reset)
  );

  // gearboxes
  // pair p fills bits [4p+3:4p] of the side's word, earliest bit highest
  genvar pair;
  generate
    for (pair = 0; pair < 12; pair = pair + 1) begin : pairs
      lvds_receive_gearbox left_gearbox (
          .pad(link_left_data[pair]),
          .edge_clock(rx_left_edge_clock),
          .system_clock(rx_left_clock),
          .reset(left_divider_reset),
          .delay_load(left_delay_load[pair]),
          .delay_move(left_delay_move[pair]),
          .delay_direction(left_delay_direction[pair]),
          .delay_limit(left_delay_limit[pair]),
          .data(left_gearbox_data[4*pair +: 4])
      );

      lvds_receive_gearbox right_gearbox (
          .pad(link_right_data[pair]),
          .edge_clock(rx_right_edge_clock),
          .system_clock(rx_right_clock),
          .reset(right_divider_reset),
          .delay_load(right_delay_load[pair]),
          .delay_move(right_delay_move[pair]),
          .delay_direction(right_delay_direction[pair]),
          .delay_limit(right_delay_limit[pair]),
          .data(right_gearbox_data[4*pair +: 4])
      );
    end
  endgenerate

  // receiver word registers
  // Kept until the receivers are built, so the gearbox to fabric transfer
  // of both sides is placed and timed.
  (* keep *) reg [47:0] rx_left_word;
  (* keep *) reg [47:0] rx_right_word;

  always @(posedge rx_left_clock or posedge rx_left_reset) begin
    if (rx_left_reset)
      rx_left_word <= 48'd0;
    else
      rx_left_word <= left_gearbox_data;
  end

  always @(posedge rx_right_clock or posedge rx_right_reset) begin
    if (rx_right_reset)
      rx_right_word <= 48'd0;
    else
      rx_right_word <= right_gearbox_data;
  end

  // return link
  // Data idles low and stop is held high, so the partner begins no
  // macroblock until the packer drives these pins.
  genvar lane;
  generate
    for (lane = 0; lane < 3; lane = lane + 1) begin : return_lanes
      ddr_output return_output (
          .clock(tx_clock),
          .reset(tx_reset),
          .data_rise(1'b0),
          .data_fall(1'b0),
          .pad(return_data[lane])
      );
    end
  endgenerate

  forwarded_clock_output #(
      .INVERT(0)
  ) return_clock_output (
      .clock(tx_90_clock),
      .reset(tx_90_reset),
      .enable(1'b1),
      .pad(return_clock)
  );

  assign return_stop = 1'b1;

  // sdram
  // The clock leaves inverted, so the sdram samples mid-cycle.
  forwarded_clock_output #(
      .INVERT(1)
  ) sdram_clock_output (
      .clock(sdram_clock),
      .reset(sdram_reset),
      .enable(1'b1),
      .pad(sdram_clk)
  );

  assign sdram_cke = 1'b0;
  assign sdram_cs_n = 1'b1;
  assign sdram_ras_n = 1'b1;
  assign sdram_cas_n = 1'b1;
  assign sdram_we_n = 1'b1;
  assign sdram_ba = 2'd0;
  assign sdram_a = 13'd0;
  assign sdram_dqm = 4'hf;

  wire [31:0] sdram_dq_in;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : sdram_dq_cells
      bidirectional_buffer pad_cell (
          .output_data(1'b0),
          .output_enable(1'b0),
          .input_data(sdram_dq_in[bit_index]),
          .pad(sdram_dq[bit_index])
      );
    end
  endgenerate

  // usb bridge
  assign usb_rd_n = 1'b1;
  assign usb_wr_n = 1'b1;
  assign usb_oe_n = 1'b1;
  assign usb_siwu_n = 1'b1;

  wire [7:0] usb_data_in;

  generate
    for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : usb_data_cells
      bidirectional_buffer pad_cell (
          .output_data(1'b0),
          .output_enable(1'b0),
          .input_data(usb_data_in[bit_index]),
          .pad(usb_data[bit_index])
      );
    end
  endgenerate

endmodule
