// One LVDS input pair through its own input delay into 4:1 input gearing.
module lvds_rx_lane #(
    parameter DELAY_VALUE = 0
) (
    input  wire       pad,               // true pin of the pair
    input  wire       eclk,
    input  wire       sclk,
    input  wire       reset,
    input  wire       delay_load_n,      // LOADN, back to DELAY_VALUE
    input  wire       delay_move,
    input  wire       delay_direction,
    output wire       delay_limit,       // CFLAG
    output wire [3:0] q                  // q[0] received first
);

    wire delayed;

    DELAYF #(
        .DEL_MODE  ("USER_DEFINED"),
        .DEL_VALUE (DELAY_VALUE)
    ) delay (
        .A         (pad),
        .LOADN     (delay_load_n),
        .MOVE      (delay_move),
        .DIRECTION (delay_direction),
        .Z         (delayed),
        .CFLAG     (delay_limit)
    );

    // Word alignment is done in fabric, so ALIGNWD is tied off.
    IDDRX2F #(
        .GSR ("DISABLED")
    ) gearing (
        .D       (delayed),
        .SCLK    (sclk),
        .ECLK    (eclk),
        .RST     (reset),
        .ALIGNWD (1'b0),
        .Q0      (q[0]),
        .Q1      (q[1]),
        .Q2      (q[2]),
        .Q3      (q[3])
    );

endmodule
