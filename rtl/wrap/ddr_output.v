`timescale 1ps / 1ps

module ddr_output (
    input  clock,
    input  reset,
    input  data_rise,
    input  data_fall,
    output pad
);

  reg rise_register, fall_register, fall_hold;

  always @(posedge clock or posedge reset) begin
    if (reset) begin
      rise_register <= 1'b0;
      fall_register <= 1'b0;
    end else begin
      rise_register <= data_rise;
      fall_register <= data_fall;
    end
  end

  always @(negedge clock or posedge reset) begin
    if (reset)
      fall_hold <= 1'b0;
    else
      fall_hold <= fall_register;
  end

  assign pad = clock ? rise_register : fall_hold;

endmodule
