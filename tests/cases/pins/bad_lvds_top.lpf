# CROSSING CLOCK
LOCATE COMP "clk_bx" SITE "B11";
IOBUF PORT "clk_bx" IO_TYPE=LVCMOS25 PULLMODE=NONE;
FREQUENCY PORT "clk_bx" 40 MHz;
LOCATE COMP "bx_counter_reset" SITE "C10";
IOBUF PORT "bx_counter_reset" IO_TYPE=LVDS DIFFRESISTOR=100;

# MAIN PLL REFERENCE
# The reference leaves a LUT mux, so nextpnr cannot derive its rate.
FREQUENCY NET "clk_ref40" 40 MHz;

# BOARD OSCILLATOR
LOCATE COMP "clk_osc" SITE "A6";
IOBUF PORT "clk_osc" IO_TYPE=LVCMOS25 PULLMODE=NONE;
FREQUENCY PORT "clk_osc" 125 MHz;

# INPUT LINK 0, BANK 7
LOCATE COMP "rx_p[0]" SITE "B5";
LOCATE COMP "rx_p[1]" SITE "A3";
LOCATE COMP "rx_p[2]" SITE "C3";
LOCATE COMP "rx_p[3]" SITE "E5";
IOBUF PORT "rx_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;

# INPUT LINK 1, BANK 7
LOCATE COMP "rx_p[4]" SITE "B2";
LOCATE COMP "rx_p[5]" SITE "D2";
LOCATE COMP "rx_p[6]" SITE "H5";
LOCATE COMP "rx_p[7]" SITE "F2";
IOBUF PORT "rx_p[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_p[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_p[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_p[7]" IO_TYPE=LVDS DIFFRESISTOR=100;

# INPUT LINK 2, BANK 6
LOCATE COMP "rx_p[8]" SITE "J3";
LOCATE COMP "rx_p[9]" SITE "H1";
LOCATE COMP "rx_p[10]" SITE "L4";
LOCATE COMP "rx_p[11]" SITE "N4";
IOBUF PORT "rx_p[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_p[9]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_p[10]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_p[11]" IO_TYPE=LVDS DIFFRESISTOR=100;

# INPUT LINK 3, BANK 2
LOCATE COMP "rx_p[12]" SITE "E16";
LOCATE COMP "rx_p[13]" SITE "E18";
LOCATE COMP "rx_p[14]" SITE "G16";
LOCATE COMP "rx_p[15]" SITE "J17";
IOBUF PORT "rx_p[12]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_p[13]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_p[14]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_p[15]" IO_TYPE=LVDS DIFFRESISTOR=100;

# INPUT LINK 4, BANK 3
LOCATE COMP "rx_p[16]" SITE "L18";
LOCATE COMP "rx_p[17]" SITE "N18";
LOCATE COMP "rx_p[18]" SITE "R16";
LOCATE COMP "rx_p[19]" SITE "P19";
IOBUF PORT "rx_p[16]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_p[17]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_p[18]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_p[19]" IO_TYPE=LVDS DIFFRESISTOR=100;

# OUTPUT LINK 0, BANK 7
LOCATE COMP "tx_p[0]" SITE "C4";
LOCATE COMP "tx_p[1]" SITE "E4";
LOCATE COMP "tx_p[2]" SITE "F4";
LOCATE COMP "tx_p[3]" SITE "A2";
IOBUF PORT "tx_p[0]" IO_TYPE=LVDS;
IOBUF PORT "tx_p[1]" IO_TYPE=LVDS;
IOBUF PORT "tx_p[2]" IO_TYPE=LVDS;
IOBUF PORT "tx_p[3]" IO_TYPE=LVDS;

# OUTPUT LINK 1, BANK 6
LOCATE COMP "tx_p[4]" SITE "M4";
LOCATE COMP "tx_p[5]" SITE "N3";
LOCATE COMP "tx_p[6]" SITE "N2";
LOCATE COMP "tx_p[7]" SITE "P1";
IOBUF PORT "tx_p[4]" IO_TYPE=LVDS;
IOBUF PORT "tx_p[5]" IO_TYPE=LVDS;
IOBUF PORT "tx_p[6]" IO_TYPE=LVDS;
IOBUF PORT "tx_p[7]" IO_TYPE=LVDS;

# OUTPUT LINK 2, BANK 2
LOCATE COMP "tx_p[8]" SITE "D18";
LOCATE COMP "tx_p[9]" SITE "F17";
LOCATE COMP "tx_p[10]" SITE "H18";
LOCATE COMP "tx_p[11]" SITE "K16";
IOBUF PORT "tx_p[8]" IO_TYPE=LVDS;
IOBUF PORT "tx_p[9]" IO_TYPE=LVDS;
IOBUF PORT "tx_p[10]" IO_TYPE=LVDS;
IOBUF PORT "tx_p[11]" IO_TYPE=LVDS;

# OUTPUT LINK 3, BANK 3
LOCATE COMP "tx_p[12]" SITE "N19";
LOCATE COMP "tx_p[13]" SITE "P20";
LOCATE COMP "tx_p[14]" SITE "T19";
LOCATE COMP "tx_p[15]" SITE "U18";
IOBUF PORT "tx_p[12]" IO_TYPE=LVDS;
IOBUF PORT "tx_p[13]" IO_TYPE=LVDS;
IOBUF PORT "tx_p[14]" IO_TYPE=LVDS;
IOBUF PORT "tx_p[15]" IO_TYPE=LVDS;

# RGMII RECEIVE
LOCATE COMP "rgmii_rx_clk" SITE "B12";
IOBUF PORT "rgmii_rx_clk" IO_TYPE=LVCMOS25 PULLMODE=NONE;
FREQUENCY PORT "rgmii_rx_clk" 125 MHz;
LOCATE COMP "rgmii_rx_ctl" SITE "C12";
LOCATE COMP "rgmii_rxd[0]" SITE "A12";
LOCATE COMP "rgmii_rxd[1]" SITE "A13";
LOCATE COMP "rgmii_rxd[2]" SITE "B13";
LOCATE COMP "rgmii_rxd[3]" SITE "C13";
IOBUF PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS25 PULLMODE=NONE;

# RGMII TRANSMIT
LOCATE COMP "rgmii_tx_clk" SITE "D13";
LOCATE COMP "rgmii_tx_ctl" SITE "E13";
LOCATE COMP "rgmii_txd[0]" SITE "A14";
LOCATE COMP "rgmii_txd[1]" SITE "C14";
LOCATE COMP "rgmii_txd[2]" SITE "D14";
LOCATE COMP "rgmii_txd[3]" SITE "E14";
IOBUF PORT "rgmii_tx_clk" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_tx_ctl" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# PHY MANAGEMENT
LOCATE COMP "phy_mdc" SITE "A15";
LOCATE COMP "phy_mdio" SITE "B15";
LOCATE COMP "phy_reset_n" SITE "B9";
IOBUF PORT "phy_mdc" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF PORT "phy_mdio" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP;
IOBUF PORT "phy_reset_n" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
