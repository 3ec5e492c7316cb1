LOCATE COMP "clk_fast" SITE "H2";
LOCATE COMP "clk_slow" SITE "H25";
LOCATE COMP "invert" SITE "C4";
LOCATE COMP "d" SITE "C3";
LOCATE COMP "q" SITE "D4";
LOCATE COMP "count[0]" SITE "D3";
LOCATE COMP "count[1]" SITE "B1";
LOCATE COMP "count[2]" SITE "B3";
IOBUF PORT "clk_fast" IO_TYPE=LVCMOS33;
IOBUF PORT "clk_slow" IO_TYPE=LVCMOS33;
IOBUF PORT "invert" IO_TYPE=LVCMOS33;
IOBUF PORT "d" IO_TYPE=LVCMOS33;
IOBUF PORT "q" IO_TYPE=LVCMOS33;
IOBUF PORT "count[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "count[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "count[2]" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_fast" 250 MHZ;
FREQUENCY PORT "clk_slow" 25 MHZ;
