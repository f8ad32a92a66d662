# bank supplies
BANK 0 VCCIO 3.3 V;
BANK 1 VCCIO 3.3 V;
BANK 2 VCCIO 2.5 V;
BANK 3 VCCIO 2.5 V;
BANK 4 VCCIO 3.3 V;
BANK 6 VCCIO 2.5 V;
BANK 7 VCCIO 2.5 V;

# board clock and reset
FREQUENCY PORT "board_clock" 25 MHZ;
LOCATE COMP "board_clock" SITE "A24";
LOCATE COMP "board_reset_n" SITE "B21";
IOBUF PORT "board_clock" IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "board_reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;

# pll outputs
FREQUENCY NET "core_clock" 50 MHZ;
FREQUENCY NET "sdram_clock" 100 MHZ;
FREQUENCY NET "tx_clock" 120 MHZ;
FREQUENCY NET "tx_90_clock" 120 MHZ;

# left receiver
FREQUENCY PORT "link_left_clock" 240 MHZ;
FREQUENCY NET "rx_left_clock" 120 MHZ;
LOCATE COMP "link_left_clock" SITE "H2";
LOCATE COMP "link_left_data[0]" SITE "K2";
LOCATE COMP "link_left_data[1]" SITE "K3";
LOCATE COMP "link_left_data[2]" SITE "L2";
LOCATE COMP "link_left_data[3]" SITE "K1";
LOCATE COMP "link_left_data[4]" SITE "N1";
LOCATE COMP "link_left_data[5]" SITE "N3";
LOCATE COMP "link_left_data[6]" SITE "P4";
LOCATE COMP "link_left_data[7]" SITE "P6";
LOCATE COMP "link_left_data[8]" SITE "R4";
LOCATE COMP "link_left_data[9]" SITE "R6";
LOCATE COMP "link_left_data[10]" SITE "V4";
LOCATE COMP "link_left_data[11]" SITE "U6";
IOBUF PORT "link_left_clock" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_left_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_left_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_left_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_left_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_left_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_left_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_left_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_left_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_left_data[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_left_data[9]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_left_data[10]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_left_data[11]" IO_TYPE=LVDS DIFFRESISTOR=100;

# right receiver
FREQUENCY PORT "link_right_clock" 240 MHZ;
FREQUENCY NET "rx_right_clock" 120 MHZ;
LOCATE COMP "link_right_clock" SITE "H25";
LOCATE COMP "link_right_data[0]" SITE "K25";
LOCATE COMP "link_right_data[1]" SITE "K24";
LOCATE COMP "link_right_data[2]" SITE "L25";
LOCATE COMP "link_right_data[3]" SITE "K26";
LOCATE COMP "link_right_data[4]" SITE "N26";
LOCATE COMP "link_right_data[5]" SITE "N24";
LOCATE COMP "link_right_data[6]" SITE "P23";
LOCATE COMP "link_right_data[7]" SITE "P21";
LOCATE COMP "link_right_data[8]" SITE "R23";
LOCATE COMP "link_right_data[9]" SITE "R21";
LOCATE COMP "link_right_data[10]" SITE "V23";
LOCATE COMP "link_right_data[11]" SITE "U21";
IOBUF PORT "link_right_clock" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_right_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_right_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_right_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_right_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_right_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_right_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_right_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_right_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_right_data[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_right_data[9]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_right_data[10]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_right_data[11]" IO_TYPE=LVDS DIFFRESISTOR=100;

# return link
LOCATE COMP "return_data[0]" SITE "D23";
LOCATE COMP "return_data[1]" SITE "D25";
LOCATE COMP "return_clock" SITE "F25";
LOCATE COMP "return_data[2]" SITE "F22";
LOCATE COMP "return_stop" SITE "J21";
IOBUF PORT "return_data[0]" IO_TYPE=LVDS;
IOBUF PORT "return_data[1]" IO_TYPE=LVDS;
IOBUF PORT "return_clock" IO_TYPE=LVDS;
IOBUF PORT "return_data[2]" IO_TYPE=LVDS;
IOBUF PORT "return_stop" IO_TYPE=LVDS;

# sdram
LOCATE COMP "sdram_dq[0]" SITE "A2";
LOCATE COMP "sdram_dq[1]" SITE "A3";
LOCATE COMP "sdram_dq[2]" SITE "B4";
LOCATE COMP "sdram_dq[3]" SITE "A4";
LOCATE COMP "sdram_dq[4]" SITE "D5";
LOCATE COMP "sdram_dq[5]" SITE "C5";
LOCATE COMP "sdram_dq[6]" SITE "E6";
LOCATE COMP "sdram_dq[7]" SITE "D6";
LOCATE COMP "sdram_dq[8]" SITE "B6";
LOCATE COMP "sdram_dq[9]" SITE "A5";
LOCATE COMP "sdram_dq[10]" SITE "A6";
LOCATE COMP "sdram_dq[11]" SITE "A8";
LOCATE COMP "sdram_dq[12]" SITE "A9";
LOCATE COMP "sdram_dq[13]" SITE "B8";
LOCATE COMP "sdram_dq[14]" SITE "C8";
LOCATE COMP "sdram_dq[15]" SITE "E8";
LOCATE COMP "sdram_dqm[0]" SITE "C6";
LOCATE COMP "sdram_dqm[1]" SITE "D8";
LOCATE COMP "sdram_a[0]" SITE "D9";
LOCATE COMP "sdram_a[1]" SITE "C9";
LOCATE COMP "sdram_a[2]" SITE "E10";
LOCATE COMP "sdram_a[3]" SITE "D10";
LOCATE COMP "sdram_a[4]" SITE "C10";
LOCATE COMP "sdram_a[5]" SITE "B10";
LOCATE COMP "sdram_a[6]" SITE "A10";
LOCATE COMP "sdram_a[7]" SITE "A11";
LOCATE COMP "sdram_a[8]" SITE "C11";
LOCATE COMP "sdram_a[9]" SITE "B11";
LOCATE COMP "sdram_a[10]" SITE "E11";
LOCATE COMP "sdram_a[11]" SITE "D11";
LOCATE COMP "sdram_a[12]" SITE "A13";
LOCATE COMP "sdram_clk" SITE "C13";
LOCATE COMP "sdram_cke" SITE "C14";
LOCATE COMP "sdram_cs_n" SITE "B13";
LOCATE COMP "sdram_ras_n" SITE "B14";
LOCATE COMP "sdram_cas_n" SITE "A14";
LOCATE COMP "sdram_we_n" SITE "A15";
LOCATE COMP "sdram_ba[0]" SITE "D16";
LOCATE COMP "sdram_ba[1]" SITE "E16";
LOCATE COMP "sdram_dq[16]" SITE "B16";
LOCATE COMP "sdram_dq[17]" SITE "C16";
LOCATE COMP "sdram_dq[18]" SITE "A16";
LOCATE COMP "sdram_dq[19]" SITE "A17";
LOCATE COMP "sdram_dq[20]" SITE "B17";
LOCATE COMP "sdram_dq[21]" SITE "C17";
LOCATE COMP "sdram_dq[22]" SITE "D17";
LOCATE COMP "sdram_dq[23]" SITE "E17";
LOCATE COMP "sdram_dq[24]" SITE "D18";
LOCATE COMP "sdram_dq[25]" SITE "E19";
LOCATE COMP "sdram_dq[26]" SITE "D19";
LOCATE COMP "sdram_dq[27]" SITE "C19";
LOCATE COMP "sdram_dq[28]" SITE "B19";
LOCATE COMP "sdram_dq[29]" SITE "A18";
LOCATE COMP "sdram_dq[30]" SITE "A19";
LOCATE COMP "sdram_dq[31]" SITE "A21";
LOCATE COMP "sdram_dqm[2]" SITE "C18";
LOCATE COMP "sdram_dqm[3]" SITE "A22";
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dqm[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# usb bridge
FREQUENCY PORT "usb_clkout" 60 MHZ;
LOCATE COMP "usb_clkout" SITE "D13";
LOCATE COMP "usb_data[0]" SITE "AA22";
LOCATE COMP "usb_data[1]" SITE "AA23";
LOCATE COMP "usb_data[2]" SITE "AB24";
LOCATE COMP "usb_data[3]" SITE "AA24";
LOCATE COMP "usb_data[4]" SITE "AB25";
LOCATE COMP "usb_data[5]" SITE "AA25";
LOCATE COMP "usb_data[6]" SITE "AE25";
LOCATE COMP "usb_data[7]" SITE "AD25";
LOCATE COMP "usb_rxf_n" SITE "AF25";
LOCATE COMP "usb_txe_n" SITE "AE26";
LOCATE COMP "usb_rd_n" SITE "AD26";
LOCATE COMP "usb_wr_n" SITE "AC26";
LOCATE COMP "usb_oe_n" SITE "AB26";
LOCATE COMP "usb_siwu_n" SITE "AA26";
IOBUF PORT "usb_clkout" IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "usb_data[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "usb_data[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "usb_data[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "usb_data[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "usb_data[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "usb_data[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "usb_data[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "usb_data[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "usb_rxf_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "usb_txe_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "usb_rd_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "usb_wr_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "usb_oe_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "usb_siwu_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
