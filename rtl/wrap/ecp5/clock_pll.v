module clock_pll #(
    parameter LOCK_CYCLES = 64
) (
    input  reference_clock,
    input  reset,
    output core_clock,
    output sdram_clock,
    output tx_clock,
    output tx_90_clock,
    output locked
);

  // 25 MHz / 5 x 24 = 120 MHz at the feedback output, VCO 600 MHz.
  // CLKOS3 lags CLKOP by one and a quarter VCO periods (CPHASE 3 and
  // FPHASE 2 against CPHASE 2), which is 90 degrees at 120 MHz.
  EHXPLLL #(
      .PLLRST_ENA("ENABLED"),
      .INTFB_WAKE("DISABLED"),
      .STDBY_ENABLE("DISABLED"),
      .DPHASE_SOURCE("DISABLED"),
      .OUTDIVIDER_MUXA("DIVA"),
      .OUTDIVIDER_MUXB("DIVB"),
      .OUTDIVIDER_MUXC("DIVC"),
      .OUTDIVIDER_MUXD("DIVD"),
      .CLKI_DIV(5),
      .CLKFB_DIV(24),
      .FEEDBK_PATH("CLKOP"),
      .CLKOP_ENABLE("ENABLED"),
      .CLKOP_DIV(5),
      .CLKOP_CPHASE(2),
      .CLKOP_FPHASE(0),
      .CLKOS_ENABLE("ENABLED"),
      .CLKOS_DIV(6),
      .CLKOS_CPHASE(2),
      .CLKOS_FPHASE(0),
      .CLKOS2_ENABLE("ENABLED"),
      .CLKOS2_DIV(12),
      .CLKOS2_CPHASE(2),
      .CLKOS2_FPHASE(0),
      .CLKOS3_ENABLE("ENABLED"),
      .CLKOS3_DIV(5),
      .CLKOS3_CPHASE(3),
      .CLKOS3_FPHASE(2)
  ) pll (
      .CLKI(reference_clock),
      .CLKFB(tx_clock),
      .RST(reset),
      .STDBY(1'b0),
      .PHASESEL0(1'b0),
      .PHASESEL1(1'b0),
      .PHASEDIR(1'b0),
      .PHASESTEP(1'b0),
      .PHASELOADREG(1'b0),
      .PLLWAKESYNC(1'b0),
      .ENCLKOP(1'b0),
      .ENCLKOS(1'b0),
      .ENCLKOS2(1'b0),
      .ENCLKOS3(1'b0),
      .CLKOP(tx_clock),
      .CLKOS(sdram_clock),
      .CLKOS2(core_clock),
      .CLKOS3(tx_90_clock),
      .LOCK(locked),
      .INTLOCK(),
      .REFCLK(),
      .CLKINTFB()
  );

endmodule
