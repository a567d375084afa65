// Main PLL: 40 MHz reference to the 240, 120, 80 and 40 MHz link and core clocks.
module pll_main #(
    /* verilator lint_off UNUSEDPARAM */ // used only by the BEL attribute
    parameter PLL_SITE = "X2/Y94/EHXPLL_LL"
    /* verilator lint_on UNUSEDPARAM */
) (
    input  wire clk_reference,           // 40 MHz
    input  wire reset,
    output wire clk240,
    output wire clk120,
    output wire clk80,
    output wire clk40,
    output wire locked
);

    wire feedback;

    // VCO 720 MHz. Feedback comes from the 40 MHz divider with CLKFB_DIV 1,
    // so every output keeps one phase to the reference after each relock.
    // CPHASE is DIV - 1 on every output, which is zero phase.

    /* verilator lint_off PINCONNECTEMPTY */ // unused PLL outputs stay open
    (* BEL = PLL_SITE *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV      (1),
        .CLKFB_DIV     (1),
        .FEEDBK_PATH   ("INT_OS3"),
        .CLKOP_ENABLE  ("ENABLED"),
        .CLKOP_DIV     (3),
        .CLKOP_CPHASE  (2),
        .CLKOP_FPHASE  (0),
        .CLKOS_ENABLE  ("ENABLED"),
        .CLKOS_DIV     (6),
        .CLKOS_CPHASE  (5),
        .CLKOS_FPHASE  (0),
        .CLKOS2_ENABLE ("ENABLED"),
        .CLKOS2_DIV    (9),
        .CLKOS2_CPHASE (8),
        .CLKOS2_FPHASE (0),
        .CLKOS3_ENABLE ("ENABLED"),
        .CLKOS3_DIV    (18),
        .CLKOS3_CPHASE (17),
        .CLKOS3_FPHASE (0),
        .PLLRST_ENA    ("ENABLED")
    ) pll (
        .CLKI         (clk_reference),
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
        .CLKOP        (clk240),
        .CLKOS        (clk120),
        .CLKOS2       (clk80),
        .CLKOS3       (clk40),
        .LOCK         (locked),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     (feedback)
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule
