// Holdover switch between the crossing clock and the local 40 MHz clock.
module reference_switch (
    input  wire clk_bx,
    input  wire clk_local40,
    input  wire use_local,               // straight from a register
    output wire clk_reference
);

    // A LUT mux stands in for the DCSC, because nextpnr 0.11.1 routes no
    // DCSC output at all. The output reaches the PLL inputs on general
    // routing. Like the DCSC in its asynchronous mode, the mux can cut a
    // pulse when use_local changes, and the main PLLs relock after it.
    assign clk_reference = use_local ? clk_local40 : clk_bx;

endmodule
