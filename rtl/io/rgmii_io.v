// RGMII pins of the host PHY through single-rate DDR cells.
module rgmii_io (
    input  wire       rx_clk,            // rgmii_rx_clk
    input  wire       rx_reset,
    input  wire       rx_ctl_pin,
    input  wire [3:0] rxd_pin,
    output wire [7:0] rx_data,           // [3:0] rising edge, [7:4] falling edge
    output wire [1:0] rx_control,        // {RX_DV ^ RX_ER, RX_DV}

    input  wire       clk_host,
    input  wire       clk_host90,
    input  wire       tx_reset,
    input  wire [7:0] tx_data,           // [3:0] rising edge, [7:4] falling edge
    input  wire [1:0] tx_control,        // {TX_EN ^ TX_ER, TX_EN}
    output wire       tx_clk_pin,
    output wire       tx_ctl_pin,
    output wire [3:0] txd_pin
);

    genvar bit_index;

    // RECEIVE
    // The data is delayed by 82 taps (2.05 ns) to cancel the insertion delay
    // of the primary clock network that rgmii_rx_clk takes to the IDDRX1F,
    // which would otherwise move the sample off the centre that the PHY's
    // clock delay sets up.
    localparam integer RX_DELAY_TAPS = 82;

    wire [3:0] rxd_delayed;
    wire       rx_ctl_delayed;

    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : rx_bit
            DELAYG #(
                .DEL_MODE  ("USER_DEFINED"),
                .DEL_VALUE (RX_DELAY_TAPS)
            ) align (
                .A (rxd_pin[bit_index]),
                .Z (rxd_delayed[bit_index])
            );

            IDDRX1F #(
                .GSR ("DISABLED")
            ) capture (
                .D    (rxd_delayed[bit_index]),
                .SCLK (rx_clk),
                .RST  (rx_reset),
                .Q0   (rx_data[bit_index]),
                .Q1   (rx_data[bit_index + 4])
            );
        end
    endgenerate

    DELAYG #(
        .DEL_MODE  ("USER_DEFINED"),
        .DEL_VALUE (RX_DELAY_TAPS)
    ) rx_ctl_align (
        .A (rx_ctl_pin),
        .Z (rx_ctl_delayed)
    );

    IDDRX1F #(
        .GSR ("DISABLED")
    ) rx_ctl_capture (
        .D    (rx_ctl_delayed),
        .SCLK (rx_clk),
        .RST  (rx_reset),
        .Q0   (rx_control[0]),
        .Q1   (rx_control[1])
    );

    // TRANSMIT
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : tx_bit
            ODDRX1F #(
                .GSR ("DISABLED")
            ) launch (
                .SCLK (clk_host),
                .RST  (tx_reset),
                .D0   (tx_data[bit_index]),
                .D1   (tx_data[bit_index + 4]),
                .Q    (txd_pin[bit_index])
            );
        end
    endgenerate

    ODDRX1F #(
        .GSR ("DISABLED")
    ) tx_ctl_launch (
        .SCLK (clk_host),
        .RST  (tx_reset),
        .D0   (tx_control[0]),
        .D1   (tx_control[1]),
        .Q    (tx_ctl_pin)
    );

    // The transmit clock is a DDR pattern on the 90 degree clock, so its
    // edges sit 2 ns after the data edges.
    ODDRX1F #(
        .GSR ("DISABLED")
    ) tx_clk_launch (
        .SCLK (clk_host90),
        .RST  (tx_reset),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (tx_clk_pin)
    );

endmodule
