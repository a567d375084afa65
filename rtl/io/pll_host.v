// Host PLL: 125 MHz host clock and its 90 degree copy for the RGMII transmit clock.
module pll_host #(
    /* verilator lint_off UNUSEDPARAM */ // used only by the BEL attribute
    parameter PLL_SITE = "X125/Y4/EHXPLL_UR"
    /* verilator lint_on UNUSEDPARAM */
) (
    input  wire clk_osc,                 // 125 MHz
    input  wire reset,
    output wire clk_host,
    output wire clk_host90,
    output wire locked
);

    wire feedback;

    // VCO 625 MHz. The 90 degree output lags by 1.25 VCO periods (2 ns),
    // one coarse step more plus two eighths in FPHASE.

    /* verilator lint_off PINCONNECTEMPTY */ // unused PLL outputs stay open
    (* BEL = PLL_SITE *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV     (1),
        .CLKFB_DIV    (1),
        .FEEDBK_PATH  ("INT_OP"),
        .CLKOP_ENABLE ("ENABLED"),
        .CLKOP_DIV    (5),
        .CLKOP_CPHASE (4),
        .CLKOP_FPHASE (0),
        .CLKOS_ENABLE ("ENABLED"),
        .CLKOS_DIV    (5),
        .CLKOS_CPHASE (5),
        .CLKOS_FPHASE (2),
        .PLLRST_ENA   ("ENABLED")
    ) pll (
        .CLKI         (clk_osc),
        .CLKFB        (feedback),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (reset),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (clk_host),
        .CLKOS        (clk_host90),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (locked),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     (feedback)
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule
