// Edge clock and divided system clock for the gearing of one side.
module edge_clock_side (
    input  wire pll_clock,               // 240 MHz from the side's main PLL
    input  wire stop,
    input  wire divider_reset,
    output wire eclk,
    output wire sclk
);

    ECLKSYNCB sync (
        .ECLKI (pll_clock),
        .STOP  (stop),
        .ECLKO (eclk)
    );

    CLKDIVF #(
        .GSR ("DISABLED"),
        .DIV ("2.0")
    ) divider (
        .CLKI    (eclk),
        .RST     (divider_reset),
        .ALIGNWD (1'b0),
        .CDIVX   (sclk)
    );

endmodule
