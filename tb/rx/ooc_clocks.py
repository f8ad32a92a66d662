ctx.addClock("rx_clock", 160)
ctx.addClock("core_clock", 67)
