module bidirectional_buffer (
    input  output_data,
    input  output_enable,
    output input_data,
    inout  pad
);

  BB pad_cell (
      .I(output_data),
      .T(~output_enable),
      .O(input_data),
      .B(pad)
  );

endmodule
