# REFERENCE
LOCATE COMP "clk_reference" SITE "B11";
IOBUF PORT "clk_reference" IO_TYPE=LVCMOS25 PULLMODE=NONE;
FREQUENCY PORT "clk_reference" 40 MHz;

# PINS
LOCATE COMP "stimulus" SITE "C10";
IOBUF PORT "stimulus" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "result80" SITE "A15";
IOBUF PORT "result80" IO_TYPE=LVCMOS25;
LOCATE COMP "result120" SITE "B15";
IOBUF PORT "result120" IO_TYPE=LVCMOS25;
