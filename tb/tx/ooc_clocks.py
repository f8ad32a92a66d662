# clock targets for the out-of-context run, with margin over 50 and 120 MHz
ctx.addClock("core_clock", 67)
ctx.addClock("tx_clock", 160)
ctx.addClock("rx_left_clock", 160)
ctx.addClock("rx_right_clock", 160)
