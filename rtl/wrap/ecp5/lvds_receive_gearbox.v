module lvds_receive_gearbox #(
    parameter TAP_PICOSECONDS = 25,
    parameter TAPS = 128
) (
    input        pad,
    input        edge_clock,
    input        system_clock,
    input        reset,
    input        delay_load,
    input        delay_move,
    input        delay_direction,
    output       delay_limit,
    output [3:0] data
);

  wire delayed;

  DELAYF #(
      .DEL_MODE("USER_DEFINED"),
      .DEL_VALUE(0)
  ) delay (
      .A(pad),
      .LOADN(~delay_load),
      .MOVE(delay_move),
      .DIRECTION(delay_direction),
      .Z(delayed),
      .CFLAG(delay_limit)
  );

  // Q0 is the earliest bit
  IDDRX2F #(
      .GSR("DISABLED")
  ) gearbox (
      .D(delayed),
      .SCLK(system_clock),
      .ECLK(edge_clock),
      .RST(reset),
      .ALIGNWD(1'b0),
      .Q0(data[3]),
      .Q1(data[2]),
      .Q2(data[1]),
      .Q3(data[0])
  );

endmodule
