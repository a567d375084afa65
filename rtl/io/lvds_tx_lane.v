// One LVDS output pair driven by 4:1 output gearing.
module lvds_tx_lane (
    input  wire       eclk,
    input  wire       sclk,
    input  wire       reset,
    input  wire [3:0] d,                 // d[0] sent first
    output wire       pad                // true pin of the pair
);

    ODDRX2F #(
        .GSR ("DISABLED")
    ) gearing (
        .SCLK (sclk),
        .ECLK (eclk),
        .RST  (reset),
        .D0   (d[0]),
        .D1   (d[1]),
        .D2   (d[2]),
        .D3   (d[3]),
        .Q    (pad)
    );

endmodule
