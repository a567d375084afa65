# CROSSING CLOCK
LOCATE COMP "clk_bx" SITE "B11";
IOBUF PORT "clk_bx" IO_TYPE=LVCMOS25 PULLMODE=NONE;
FREQUENCY PORT "clk_bx" 40 MHz;
FREQUENCY NET "clk_ref40" 40 MHz;

# ALTERNATE REFERENCE
LOCATE COMP "clk_alternate" SITE "A6";
IOBUF PORT "clk_alternate" IO_TYPE=LVCMOS25 PULLMODE=NONE;
FREQUENCY PORT "clk_alternate" 40 MHz;

# PINS
LOCATE COMP "use_alternate" SITE "C10";
IOBUF PORT "use_alternate" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "stimulus" SITE "A15";
IOBUF PORT "stimulus" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "result80" SITE "B15";
IOBUF PORT "result80" IO_TYPE=LVCMOS25;
LOCATE COMP "result120" SITE "C15";
IOBUF PORT "result120" IO_TYPE=LVCMOS25;

# OUTPUT LANES, BANK 7
LOCATE COMP "tx_p[0]" SITE "C4";
LOCATE COMP "tx_p[1]" SITE "E4";
LOCATE COMP "tx_p[2]" SITE "F4";
LOCATE COMP "tx_p[3]" SITE "A2";
IOBUF PORT "tx_p[0]" IO_TYPE=LVDS;
IOBUF PORT "tx_p[1]" IO_TYPE=LVDS;
IOBUF PORT "tx_p[2]" IO_TYPE=LVDS;
IOBUF PORT "tx_p[3]" IO_TYPE=LVDS;

# RIGHT OUTPUT LANE, BANK 2
LOCATE COMP "tx_right" SITE "D18";
IOBUF PORT "tx_right" IO_TYPE=LVDS;
