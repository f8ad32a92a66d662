`timescale 1ps / 1ps

module release_tb;

  localparam real CORE_PERIOD = 20000.0;

  top_tb bench ();

  // macroblock and stop log
  // Lines are "begin", "result", "stop", "writes" and "end", each with a
  // macroblock, level or count and the time in core clocks from time 0.
  // Results arrive in macroblock order, which the partner checks.
  integer log_handle;
  integer begun, received;
  reg [8*512-1:0] log_path;

  initial begin
    log_handle = 0;
    begun = 0;
    received = 0;
    if ($value$plusargs("timing_log=%s", log_path)) begin
      log_handle = $fopen(log_path, "w");
      if (log_handle == 0) begin
        $display("toptb: ERROR cannot open timing log %0s", log_path);
        $finish;
      end
    end
  end

  function real core_clocks;
    input dummy;
    core_clocks = $realtime / CORE_PERIOD;
  endfunction

  always @(bench.partner_model.next_mb) begin
    if (log_handle != 0)
      while (begun < bench.partner_model.next_mb) begin
        $fdisplay(log_handle, "begin %0d %0.1f", begun, core_clocks(0));
        begun = begun + 1;
      end
  end

  // a result belongs to the next received macroblock, past any that a restart dropped
  integer result_mb;

  initial result_mb = 0;

  always @(bench.partner_model.results_received) begin
    if (log_handle != 0)
      while (received < bench.partner_model.results_received) begin
        while (result_mb < bench.partner_model.macroblock_count &&
               bench.partner_model.mb_status[result_mb] != 2)
          result_mb = result_mb + 1;
        $fdisplay(log_handle, "result %0d %0.1f", result_mb, core_clocks(0));
        result_mb = result_mb + 1;
        received = received + 1;
      end
  end

  always @(bench.return_stop) begin
    if (log_handle != 0 && bench.partner_model.run_started)
      $fdisplay(log_handle, "stop %0d %0.1f", bench.return_stop === 1'b1, core_clocks(0));
  end

  // long runs show their progress and their first errors while they run
  always #(1.0e9) $fflush();

  // sdram write commands at the pins from the first begin, which are trace writes
  integer sdram_writes;

  initial sdram_writes = 0;

  always @(posedge bench.sdram_clk)
    if (begun > 0 && bench.sdram_cs_n === 1'b0 && bench.sdram_ras_n === 1'b1 &&
        bench.sdram_cas_n === 1'b0 && bench.sdram_we_n === 1'b0)
      sdram_writes = sdram_writes + 1;

  always @(bench.finished) begin
    if (log_handle != 0 && bench.finished) begin
      $fdisplay(log_handle, "writes %0d %0.1f", sdram_writes, core_clocks(0));
      $fdisplay(log_handle, "end %0d %0.1f", bench.errors, core_clocks(0));
      $fflush(log_handle);
    end
  end

endmodule
