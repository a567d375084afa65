// Pin and clock skeleton of the sorter with the production ports and I/O cells.
module io_skeleton (
    input  wire [19:0] rx_p,
    output wire [15:0] tx_p,
    input  wire        clk_bx,
    input  wire        bx_counter_reset,
    input  wire        clk_osc,
    input  wire        rgmii_rx_clk,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        rgmii_tx_clk,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    output wire        phy_mdc,
    inout  wire        phy_mdio,
    output wire        phy_reset_n
);

    genvar link, lane;

    // HOST AND HOLDOVER PLLS
    wire clk_host, clk_host90, host_locked;
    wire clk_local40, holdover_locked;

    pll_host host_pll (
        .clk_osc    (clk_osc),
        .reset      (1'b0),
        .clk_host   (clk_host),
        .clk_host90 (clk_host90),
        .locked     (host_locked)
    );

    pll_holdover holdover_pll (
        .clk_osc     (clk_osc),
        .reset       (1'b0),
        .clk_local40 (clk_local40),
        .locked      (holdover_locked)
    );

    // CROSSING CLOCK
    reg        bx_reset_sample;
    reg [11:0] crossing_count;
    reg        bx_toggle;

    always @(posedge clk_bx) begin
        bx_reset_sample <= bx_counter_reset;
        crossing_count  <= bx_reset_sample ? 12'd0 : crossing_count + 12'd1;
        bx_toggle       <= ~bx_toggle;
    end

    // CLOCK SUPERVISION
    reg [2:0] bx_toggle_sync;
    reg [4:0] quiet_count;
    reg       use_local;
    reg [1:0] count_parity_sync;

    always @(posedge clk_host) begin
        bx_toggle_sync    <= {bx_toggle_sync[1:0], bx_toggle};
        count_parity_sync <= {count_parity_sync[0], ^crossing_count};
        if (bx_toggle_sync[2] != bx_toggle_sync[1])
            quiet_count <= 5'd0;
        else if (!quiet_count[4])
            quiet_count <= quiet_count + 5'd1;
        use_local <= quiet_count[4] & holdover_locked;
    end

    // MAIN PLLS
    wire clk_ref40;
    wire clk240_left, clk240_right;
    wire clk120, clk80, clk40;
    wire left_locked, right_locked;

    reference_switch holdover_switch (
        .clk_bx        (clk_bx),
        .clk_local40   (clk_local40),
        .use_local     (use_local),
        .clk_reference (clk_ref40)
    );

    pll_main left_pll (
        .clk_reference (clk_ref40),
        .reset         (1'b0),
        .clk240        (clk240_left),
        .clk120        (clk120),
        .clk80         (clk80),
        .clk40         (clk40),
        .locked        (left_locked)
    );

    /* verilator lint_off PINCONNECTEMPTY */ // the right PLL serves only the right edge clock
    pll_main #(
        .PLL_SITE ("X124/Y94/EHXPLL_LR")
    ) right_pll (
        .clk_reference (clk_ref40),
        .reset         (1'b0),
        .clk240        (clk240_right),
        .clk120        (),
        .clk80         (),
        .clk40         (),
        .locked        (right_locked)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // GEARING RESTART
    reg [1:0] locks_sync;
    reg [3:0] restart_step;
    reg       eclk_stop;
    reg       divider_reset;
    reg       gearing_reset;

    always @(posedge clk_host) begin
        locks_sync <= {locks_sync[0], left_locked & right_locked};
        if (!locks_sync[1])
            restart_step <= 4'd0;
        else if (restart_step != 4'd15)
            restart_step <= restart_step + 4'd1;
        eclk_stop     <= restart_step >= 4'd2 && restart_step < 4'd10;
        divider_reset <= restart_step < 4'd6;
        gearing_reset <= restart_step < 4'd12;
    end

    // EDGE CLOCKS
    wire eclk_left, sclk_left, eclk_right, sclk_right;

    edge_clock_side left_edge (
        .pll_clock     (clk240_left),
        .stop          (eclk_stop),
        .divider_reset (divider_reset),
        .eclk          (eclk_left),
        .sclk          (sclk_left)
    );

    edge_clock_side right_edge (
        .pll_clock     (clk240_right),
        .stop          (eclk_stop),
        .divider_reset (divider_reset),
        .eclk          (eclk_right),
        .sclk          (sclk_right)
    );

    // CORE CLOCK ACTIVITY
    reg [7:0] count120, count80, count40;

    always @(posedge clk120) count120 <= count120 + 8'd1;
    always @(posedge clk80)  count80  <= count80 + 8'd1;
    always @(posedge clk40)  count40  <= count40 + 8'd1;

    // INPUT LINKS
    wire [79:0] rx_nibbles;
    wire [19:0] delay_limits;
    wire [4:0]  delay_step;
    reg  [2:0]  delay_step_left;
    reg  [1:0]  delay_step_right;
    reg  [7:0]  step_count_left, step_count_right;

    always @(posedge sclk_left) begin
        step_count_left <= step_count_left + 8'd1;
        delay_step_left <= {3{step_count_left[7]}} & 3'b101;
    end

    always @(posedge sclk_right) begin
        step_count_right <= step_count_right + 8'd1;
        delay_step_right <= {2{step_count_right[7]}} & 2'b10;
    end

    assign delay_step = {delay_step_right, delay_step_left};

    generate
        for (link = 0; link < 5; link = link + 1) begin : rx_link
            for (lane = 0; lane < 4; lane = lane + 1) begin : rx_lane
                lvds_rx_lane receiver (
                    .pad             (rx_p[4 * link + lane]),
                    .eclk            (link < 3 ? eclk_left : eclk_right),
                    .sclk            (link < 3 ? sclk_left : sclk_right),
                    .reset           (gearing_reset),
                    .delay_load_n    (~gearing_reset),
                    .delay_move      (delay_step[link]),
                    .delay_direction (lane[0]),
                    .delay_limit     (delay_limits[4 * link + lane]),
                    .q               (rx_nibbles[16 * link + 4 * lane +: 4])
                );
            end
        end
    endgenerate

    // LINK ACTIVITY
    reg [15:0] word_link0, word_link1, word_link2;
    reg [15:0] word_link3, word_link4;
    reg [2:0]  core_sync_left;
    reg [1:0]  core_sync_right;

    always @(posedge sclk_left) begin
        word_link0     <= rx_nibbles[15:0];
        word_link1     <= rx_nibbles[31:16];
        word_link2     <= rx_nibbles[47:32] ^ {4'd0, delay_limits[11:0]};
        core_sync_left <= {core_sync_left[1:0], count120[7] ^ count80[7] ^ count40[7]};
    end

    always @(posedge sclk_right) begin
        word_link3      <= rx_nibbles[63:48];
        word_link4      <= rx_nibbles[79:64] ^ {8'd0, delay_limits[19:12]};
        core_sync_right <= {core_sync_right[0], core_sync_left[2]};
    end

    // OUTPUT LINKS
    wire [63:0] tx_nibbles;

    assign tx_nibbles[15:0]  = word_link0 ^ word_link2 ^ {15'd0, core_sync_left[2]};
    assign tx_nibbles[31:16] = word_link1 ^ {step_count_left, step_count_left};
    assign tx_nibbles[47:32] = word_link3 ^ {15'd0, core_sync_right[1]};
    assign tx_nibbles[63:48] = word_link4 ^ {step_count_right, step_count_right};

    generate
        for (link = 0; link < 4; link = link + 1) begin : tx_link
            for (lane = 0; lane < 4; lane = lane + 1) begin : tx_lane
                lvds_tx_lane transmitter (
                    .eclk  (link < 2 ? eclk_left : eclk_right),
                    .sclk  (link < 2 ? sclk_left : sclk_right),
                    .reset (gearing_reset),
                    .d     (tx_nibbles[16 * link + 4 * lane +: 4]),
                    .pad   (tx_p[4 * link + lane])
                );
            end
        end
    endgenerate

    // HOST PORT
    wire [7:0] rx_data;
    wire [1:0] rx_control;
    reg  [9:0] rx_word;
    reg  [9:0] rx_word_meta, rx_word_sync;
    reg  [9:0] host_count;
    reg  [7:0] tx_data;
    reg  [1:0] tx_control;
    reg        mdio_sample;
    reg        mdio_drive;
    reg        reset_n;

    rgmii_io host_pins (
        .rx_clk     (rgmii_rx_clk),
        .rx_reset   (1'b0),
        .rx_ctl_pin (rgmii_rx_ctl),
        .rxd_pin    (rgmii_rxd),
        .rx_data    (rx_data),
        .rx_control (rx_control),
        .clk_host   (clk_host),
        .clk_host90 (clk_host90),
        .tx_reset   (~host_locked),
        .tx_data    (tx_data),
        .tx_control (tx_control),
        .tx_clk_pin (rgmii_tx_clk),
        .tx_ctl_pin (rgmii_tx_ctl),
        .txd_pin    (rgmii_txd)
    );

    always @(posedge rgmii_rx_clk) rx_word <= {rx_control, rx_data};

    always @(posedge clk_host) begin
        rx_word_meta    <= rx_word;
        rx_word_sync    <= rx_word_meta;
        host_count      <= host_count + 10'd1;
        mdio_sample     <= phy_mdio;
        mdio_drive      <= host_count[9];
        tx_data         <= rx_word_sync[7:0] ^ host_count[7:0];
        tx_control      <= rx_word_sync[9:8] ^ {mdio_sample, count_parity_sync[1]};
        reset_n         <= host_locked & holdover_locked;
    end

    assign phy_mdc     = host_count[5];
    assign phy_mdio    = mdio_drive ? host_count[6] : 1'bz;
    assign phy_reset_n = reset_n;

endmodule
