`timescale 1ps / 1ps

module bidirectional_buffer (
    input  output_data,
    input  output_enable,
    output input_data,
    inout  pad
);

  assign pad = output_enable ? output_data : 1'bz;
  assign input_data = pad;

endmodule
