// Routed test case for the SDF timing check: scheduled crossings, falling-edge toggles, SCLK phase checks, a Gray pointer and a late clock.
module sdf_pair #(
    parameter integer REFERENCE_SWITCH = 1,
    parameter         PLL_SITE         = "X2/Y94/EHXPLL_LL",
    parameter         RIGHT_PLL_SITE   = "X124/Y94/EHXPLL_LR",
    parameter integer COUNT_LUTS       = 0,
    parameter integer LATE_CLOCK       = 0,
    parameter integer CLOCK_LUTS       = 6
) (
    input  wire       clk_bx,                  // 40 MHz
    input  wire       clk_alternate,           // 40 MHz
    input  wire       use_alternate,
    input  wire       stimulus,
    output wire [3:0] tx_p,
    output wire       tx_right,
    output wire       result80,
    output wire       result120
);

    // CLOCKS
    wire clk_ref40;
    wire clk240, clk120, clk80, locked;
    wire eclk, sclk_left;
    wire clk240_right, right_locked;
    wire eclk_right, sclk_right;

    // With the switch, the reference reaches the PLL on general routing as in
    // the production image. Without it, nextpnr feeds the PLL from the clk_bx
    // global network, which the launch flops share.
    generate
        if (REFERENCE_SWITCH != 0) begin : switched
            reference_switch reference (
                .clk_bx        (clk_bx),
                .clk_local40   (clk_alternate),
                .use_local     (use_alternate),
                .clk_reference (clk_ref40)
            );
        end else begin : direct
            assign clk_ref40 = clk_bx;
        end
    endgenerate

    /* verilator lint_off PINCONNECTEMPTY */
    pll_main #(
        .PLL_SITE (PLL_SITE)
    ) pll (
        .clk_reference (clk_ref40),
        .reset         (1'b0),
        .clk240        (clk240),
        .clk120        (clk120),
        .clk80         (clk80),
        .clk40         (),
        .locked        (locked)
    );

    pll_main #(
        .PLL_SITE (RIGHT_PLL_SITE)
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

    edge_clock_side right_edge (
        .pll_clock     (clk240_right),
        .stop          (1'b0),
        .divider_reset (1'b0),
        .eclk          (eclk_right),
        .sclk          (sclk_right)
    );

    edge_clock_side left_edge (
        .pll_clock     (clk240),
        .stop          (1'b0),
        .divider_reset (1'b0),
        .eclk          (eclk),
        .sclk          (sclk_left)
    );

    // CROSSING COUNT
    reg [3:0] crossing_count;
    reg       bx_toggle;

    always @(posedge clk_bx) begin
        crossing_count <= crossing_count + 4'd1;
        bx_toggle <= ~bx_toggle;
    end

    // A chain of kept LUT4 cells can lengthen the crossing-count paths.
    wire [3:0] count_delayed;
    wire       toggle_delayed;

    generate
        if (COUNT_LUTS != 0) begin : count_chain
            genvar bit_index, stage;
            for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : bits
                wire [COUNT_LUTS:0] chain;

                assign chain[0] = bit_index < 4 ? crossing_count[bit_index % 4] : bx_toggle;

                for (stage = 0; stage < COUNT_LUTS; stage = stage + 1) begin : luts
                    (* keep *)
                    LUT4 #(
                        .INIT (16'hAAAA)     // A
                    ) lut (
                        .A (chain[stage]),
                        .B (1'b0),
                        .C (1'b0),
                        .D (1'b0),
                        .Z (chain[stage + 1])
                    );
                end

                if (bit_index < 4) begin : count_bit
                    assign count_delayed[bit_index] = chain[COUNT_LUTS];
                end else begin : toggle_bit
                    assign toggle_delayed = chain[COUNT_LUTS];
                end
            end
        end else begin : count_direct
            assign count_delayed = crossing_count;
            assign toggle_delayed = bx_toggle;
        end
    endgenerate

    reg [3:0] count_sample;
    reg [1:0] toggle_sample;

    always @(posedge clk120) begin
        count_sample <= count_delayed;
        toggle_sample <= {toggle_sample[0], toggle_delayed};
    end

    // CLK120 TO CLK80 AND BACK
    reg [7:0] count120;
    reg [7:0] count80;
    reg       phase_sample;
    reg       return_sample;

    always @(posedge clk120)
        count120 <= count120 + 8'd1;

    always @(posedge clk80) begin
        count80 <= count80 + 8'd1;
        phase_sample <= count120[0];
    end

    always @(posedge clk120)
        return_sample <= count80[0] ^ locked;

    // CLK80 SHIFT REGISTER
    reg [3:0] shift80;

    always @(posedge clk80)
        shift80 <= {shift80[2:0], stimulus};

    // LATE CAPTURE CLOCK
    // The chain is built from kept LUT4 cells, because yosys removes a
    // chain of buffers written as logic. Its output clocks the last stage of
    // the shift register, which then misses hold by the chain delay.
    reg late_sample;

    generate
        if (LATE_CLOCK != 0) begin : late_clock
            wire [CLOCK_LUTS:0] chain;
            genvar stage;

            assign chain[0] = clk80;

            for (stage = 0; stage < CLOCK_LUTS; stage = stage + 1) begin : luts
                (* keep *)
                LUT4 #(
                    .INIT (16'hAAAA)         // A
                ) lut (
                    .A (chain[stage]),
                    .B (1'b0),
                    .C (1'b0),
                    .D (1'b0),
                    .Z (chain[stage + 1])
                );
            end

            always @(posedge chain[CLOCK_LUTS])
                late_sample <= shift80[3];
        end else begin : direct_clock
            always @(posedge clk80)
                late_sample <= shift80[3];
        end
    endgenerate

    // SCLK PHASE CHECKS
    // The block takes the production instance name, so that the floorplan
    // finds the checks.
    wire left_valid, left_aligned, right_valid, right_aligned;

    generate
        if (1) begin : clocks
            sclk_phase_check left_check (
                .sclk    (sclk_left),
                .clk120  (clk120),
                .clk80   (clk80),
                .valid   (left_valid),
                .aligned (left_aligned)
            );

            sclk_phase_check right_check (
                .sclk    (sclk_right),
                .clk120  (clk120),
                .clk80   (clk80),
                .valid   (right_valid),
                .aligned (right_aligned)
            );
        end
    endgenerate

    // GRAY POINTER INTO THE LEFT SCLK
    reg [3:0] pointer120;
    reg [3:0] gray120;
    reg [3:0] gray_first;
    reg [3:0] gray_second;

    always @(posedge clk120) begin
        pointer120 <= pointer120 + 4'd1;
        gray120    <= pointer120 ^ {1'b0, pointer120[3:1]};
    end

    always @(posedge sclk_left) begin
        gray_first  <= gray120;
        gray_second <= gray_first;
    end

    // TX FIFO AND ONE OUTPUT LANE
    wire [15:0] lanes;
    wire        lanes_start;
    wire        misaligned;

    format_tx_fifo tx_fifo (
        .clk120      (clk120),
        .reset120    (1'b0),
        .word        ({count120, count_sample, toggle_sample, 2'b00}),
        .word_start_ahead (count120 == 8'd255),
        .sclk        (sclk_left),
        .sclk_reset  (1'b0),
        .lanes       (lanes),
        .lanes_start (lanes_start),
        .misaligned  (misaligned)
    );

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : tx_lane
            lvds_tx_lane transmitter (
                .eclk  (eclk),
                .sclk  (sclk_left),
                .reset (1'b0),
                .d     (lanes[4*lane +: 4] ^ {3'd0, lanes_start & misaligned}),
                .pad   (tx_p[lane])
            );
        end
    endgenerate

    lvds_tx_lane right_transmitter (
        .eclk  (eclk_right),
        .sclk  (sclk_right),
        .reset (1'b0),
        .d     ({right_locked, 3'd0}),
        .pad   (tx_right)
    );

    assign result80 = phase_sample ^ late_sample ^ (&count80) ^ (^gray_second) ^ right_valid ^ right_aligned;
    assign result120 = return_sample ^ toggle_sample[1] ^ (^count_sample) ^ (&count120) ^ left_valid ^ left_aligned;

endmodule
