module edge_clock_sync (
    input  clock_in,
    input  stop,
    output clock_out
);

  ECLKSYNCB sync (
      .ECLKI(clock_in),
      .STOP(stop),
      .ECLKO(clock_out)
  );

endmodule
