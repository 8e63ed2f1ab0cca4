# ----------------------------------------------------------------------------
# fixture.lpf  -  pins of the global routing fixture
# ----------------------------------------------------------------------------
LOCATE COMP "clk[0]" SITE "A12";        # PCLKT0_0
FREQUENCY PORT "clk[0]" 50 MHZ;
LOCATE COMP "clk[1]" SITE "E11";        # PCLKT0_1
FREQUENCY PORT "clk[1]" 50 MHZ;
LOCATE COMP "clk[2]" SITE "D13";        # PCLKT1_0
FREQUENCY PORT "clk[2]" 50 MHZ;
LOCATE COMP "clk[3]" SITE "E13";        # PCLKT1_1
FREQUENCY PORT "clk[3]" 50 MHZ;
LOCATE COMP "clk[4]" SITE "N21";        # PCLKT2_0
FREQUENCY PORT "clk[4]" 50 MHZ;
LOCATE COMP "clk[5]" SITE "K23";        # PCLKT2_1
FREQUENCY PORT "clk[5]" 50 MHZ;
LOCATE COMP "clk[6]" SITE "H25";        # PCLKT3_0
FREQUENCY PORT "clk[6]" 50 MHZ;
LOCATE COMP "clk[7]" SITE "H24";        # PCLKT3_1
FREQUENCY PORT "clk[7]" 50 MHZ;
LOCATE COMP "clk[8]" SITE "H2";         # PCLKT6_0
FREQUENCY PORT "clk[8]" 50 MHZ;
LOCATE COMP "clk[9]" SITE "H3";         # PCLKT6_1
FREQUENCY PORT "clk[9]" 50 MHZ;
LOCATE COMP "din[0]" SITE "B1";
LOCATE COMP "dout[0]" SITE "B24";
LOCATE COMP "din[1]" SITE "B26";
LOCATE COMP "dout[1]" SITE "B3";
LOCATE COMP "din[2]" SITE "C23";
LOCATE COMP "dout[2]" SITE "C24";
LOCATE COMP "din[3]" SITE "C3";
LOCATE COMP "dout[3]" SITE "C4";
LOCATE COMP "din[4]" SITE "D1";
LOCATE COMP "dout[4]" SITE "D2";
LOCATE COMP "din[5]" SITE "D23";
LOCATE COMP "dout[5]" SITE "D24";
LOCATE COMP "din[6]" SITE "D25";
LOCATE COMP "dout[6]" SITE "D26";
LOCATE COMP "din[7]" SITE "D3";
LOCATE COMP "dout[7]" SITE "D4";
LOCATE COMP "din[8]" SITE "E1";
LOCATE COMP "dout[8]" SITE "E23";
LOCATE COMP "din[9]" SITE "E24";
LOCATE COMP "dout[9]" SITE "E26";
IOBUF PORT "clk[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "clk[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "clk[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "clk[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "clk[4]" IO_TYPE=LVCMOS25;
IOBUF PORT "clk[5]" IO_TYPE=LVCMOS25;
IOBUF PORT "clk[6]" IO_TYPE=LVCMOS25;
IOBUF PORT "clk[7]" IO_TYPE=LVCMOS25;
IOBUF PORT "clk[8]" IO_TYPE=LVCMOS25;
IOBUF PORT "clk[9]" IO_TYPE=LVCMOS25;
IOBUF PORT "din[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "din[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "din[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "din[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "din[4]" IO_TYPE=LVCMOS25;
IOBUF PORT "din[5]" IO_TYPE=LVCMOS25;
IOBUF PORT "din[6]" IO_TYPE=LVCMOS25;
IOBUF PORT "din[7]" IO_TYPE=LVCMOS25;
IOBUF PORT "din[8]" IO_TYPE=LVCMOS25;
IOBUF PORT "din[9]" IO_TYPE=LVCMOS25;
IOBUF PORT "dout[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "dout[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "dout[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "dout[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "dout[4]" IO_TYPE=LVCMOS25;
IOBUF PORT "dout[5]" IO_TYPE=LVCMOS25;
IOBUF PORT "dout[6]" IO_TYPE=LVCMOS25;
IOBUF PORT "dout[7]" IO_TYPE=LVCMOS25;
IOBUF PORT "dout[8]" IO_TYPE=LVCMOS25;
IOBUF PORT "dout[9]" IO_TYPE=LVCMOS25;
