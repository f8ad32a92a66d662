FREQUENCY NET "core_clock" 55 MHZ;
FREQUENCY NET "sdram_clock" 100 MHZ;
FREQUENCY NET "tx_clock" 120 MHZ;
FREQUENCY NET "tx_90_clock" 120 MHZ;
FREQUENCY PORT "link_left_clock" 240 MHZ;
FREQUENCY NET "rx_left_clock" 120 MHZ;
FREQUENCY PORT "link_right_clock" 240 MHZ;
FREQUENCY NET "rx_right_clock" 120 MHZ;
FREQUENCY PORT "usb_clkout" 60 MHZ;
