ctx.addClock("core_clock", 67)
ctx.addClock("sdram_clock", 133)
ctx.addClock("usb_clock", 80)
