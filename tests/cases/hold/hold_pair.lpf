FREQUENCY PORT "clk" 125 MHz;

LOCATE COMP "clk" SITE "K4";
IOBUF PORT "clk" IO_TYPE=LVCMOS25;

LOCATE COMP "enable" SITE "H24";
IOBUF PORT "enable" IO_TYPE=LVCMOS25;
LOCATE COMP "d" SITE "L4";
IOBUF PORT "d" IO_TYPE=LVCMOS25;
LOCATE COMP "q" SITE "E4";
IOBUF PORT "q" IO_TYPE=LVCMOS25;
