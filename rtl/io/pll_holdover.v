// Holdover PLL: 40 MHz from the board oscillator while the crossing clock is lost.
module pll_holdover #(
    /* verilator lint_off UNUSEDPARAM */ // used only by the BEL attribute
    parameter PLL_SITE = "X1/Y4/EHXPLL_UL"
    /* verilator lint_on UNUSEDPARAM */
) (
    input  wire clk_osc,                 // 125 MHz
    input  wire reset,
    output wire clk_local40,
    output wire locked
);

    wire feedback;

    // 125 MHz / 25 * 8 = 40 MHz, VCO 600 MHz, phase detector at 5 MHz

    /* verilator lint_off PINCONNECTEMPTY */ // unused PLL outputs stay open
    (* BEL = PLL_SITE *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV     (25),
        .CLKFB_DIV    (8),
        .FEEDBK_PATH  ("INT_OP"),
        .CLKOP_ENABLE ("ENABLED"),
        .CLKOP_DIV    (15),
        .CLKOP_CPHASE (14),
        .CLKOP_FPHASE (0),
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
        .CLKOP        (clk_local40),
        .CLKOS        (),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (locked),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     (feedback)
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule
