FREQUENCY PORT "clock" 25 MHZ;
LOCATE COMP "clock" SITE "A24";
IOBUF PORT "clock" IO_TYPE=LVCMOS33;
LOCATE COMP "data_in" SITE "B21";
IOBUF PORT "data_in" IO_TYPE=LVCMOS33;
LOCATE COMP "data_out" SITE "C19";
IOBUF PORT "data_out" IO_TYPE=LVCMOS33;
