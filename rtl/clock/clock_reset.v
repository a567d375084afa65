// Clock supervision, reference switch, relock sequence and domain resets.
module clock_reset #(
    parameter integer PLL_RESET_CLOCKS   = 125,      // 1 us
    parameter integer LOCK_STABLE_CLOCKS = 128,
    parameter integer STEP_CLOCKS        = 8,
    parameter integer SETTLE_CLOCKS      = 64,
    parameter integer MAX_RETRIES        = 31,
    parameter         SCLK_ALIGNED       = 1'b1      // accepted result of the SCLK phase check
) (
    // HOST CLOCK
    input  wire        clk_host,
    input  wire        host_locked,
    input  wire        host_soft_reset,
    input  wire [3:0]  soft_reset,       // {sclk_right, sclk_left, clk80, clk120}
    input  wire        restart_request,
    output reg         host_reset,

    // CROSSING CLOCK
    input  wire        clk_bx,
    output wire        bx_reset,
    input  wire        holdover_locked,
    output reg         use_local,

    // MAIN PLLS AND EDGE CLOCKS
    output reg         pll_reset,
    input  wire        left_locked,
    input  wire        right_locked,
    output reg         eclk_left_stop,
    output reg         eclk_right_stop,
    output reg         divider_left_reset,
    output reg         divider_right_reset,

    // DOMAIN CLOCKS AND RESETS
    input  wire        clk120,
    input  wire        clk80,
    input  wire        sclk_left,
    input  wire        sclk_right,
    output wire        clk120_reset,
    output wire        clk80_reset,
    output wire        sclk_left_reset,
    output wire        sclk_right_reset,

    // STATUS (clk_host)
    output wire [31:0] clock_status,
    output reg         loss_strobe,
    output reg         return_strobe,
    output reg         unlock_strobe,
    output reg  [1:0]  retry_strobe      // per side
);

    // POWER-UP AND HOST RESETS
    wire power_up_reset;

    reset_synchronizer power_up (
        .clock         (clk_host),
        .reset_request (!host_locked),
        .reset         (power_up_reset)
    );

    initial host_reset = 1'b1;

    always @(posedge clk_host or posedge power_up_reset)
        if (power_up_reset)
            host_reset <= 1'b1;
        else
            host_reset <= host_soft_reset;

    // CLK_BX EDGES
    reg bx_edge_toggle;

    initial bx_edge_toggle = 1'b0;

    always @(posedge clk_bx)
        bx_edge_toggle <= ~bx_edge_toggle;

    reg [2:0] edge_sync;

    initial edge_sync = 3'd0;

    always @(posedge clk_host)
        edge_sync <= {edge_sync[1:0], bx_edge_toggle};

    wire bx_edge = edge_sync[2] != edge_sync[1];

    // SUPERVISION
    // A 40 MHz edge comes every 3.125 clk_host clocks, so 2 or 3 quiet clocks
    // lie between edges. Gaps of 1 to 4 quiet clocks count as good clock.
    reg [4:0] quiet;                     // clk_host clocks since the last edge
    reg       bx_present;
    reg [7:0] good_edges;

    wire good_gap    = quiet >= 5'd1 && quiet <= 5'd4;
    wire bx_vanished = bx_present && !bx_edge && quiet == 5'd15;
    wire bx_returned = use_local && bx_edge && good_gap && good_edges == 8'd255;

    initial use_local = 1'b1;

    always @(posedge clk_host or posedge power_up_reset)
        if (power_up_reset) begin
            quiet         <= 5'd16;
            bx_present    <= 1'b0;
            good_edges    <= 8'd0;
            use_local     <= 1'b1;
            loss_strobe   <= 1'b0;
            return_strobe <= 1'b0;
        end else begin
            if (bx_edge)
                quiet <= 5'd0;
            else if (quiet != 5'd16)
                quiet <= quiet + 5'd1;

            if (bx_edge)
                bx_present <= 1'b1;
            else if (bx_vanished)
                bx_present <= 1'b0;

            if (!use_local || bx_vanished || (bx_edge && !good_gap))
                good_edges <= 8'd0;
            else if (bx_edge)
                good_edges <= good_edges + 8'd1;

            loss_strobe   <= bx_vanished && !use_local;
            return_strobe <= bx_returned;
            if (bx_vanished)
                use_local <= 1'b1;
            else if (bx_returned)
                use_local <= 1'b0;
        end

    // CLK_BX DOMAIN RESET
    // The request is a short pulse given while clk_bx is stopped, so the
    // domain comes out of reset on the second clk_bx edge after the clock
    // returns and a counter reset in the first crossing is still taken.
    reg [1:0] bx_reset_hold;
    reg       bx_reset_request;

    initial bx_reset_request = 1'b1;

    always @(posedge clk_host or posedge power_up_reset)
        if (power_up_reset) begin
            bx_reset_hold    <= 2'd3;
            bx_reset_request <= 1'b1;
        end else begin
            if (bx_vanished)
                bx_reset_hold <= 2'd3;
            else if (bx_reset_hold != 2'd0)
                bx_reset_hold <= bx_reset_hold - 2'd1;
            bx_reset_request <= bx_vanished || bx_reset_hold != 2'd0;
        end

    reset_synchronizer bx_domain (
        .clock         (clk_bx),
        .reset_request (bx_reset_request),
        .reset         (bx_reset)
    );

    // LOCKS AND PHASE CHECKS INTO CLK_HOST
    wire left_valid, left_aligned, right_valid, right_aligned;
    wire left_valid_sync, left_aligned_sync, right_valid_sync, right_aligned_sync;
    wire holdover_locked_sync, left_locked_sync, right_locked_sync;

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

    level_synchronizer #(
        .WIDTH (7)
    ) status_sync (
        .clock (clk_host),
        .in    ({holdover_locked, left_locked, right_locked,
                 left_valid, left_aligned, right_valid, right_aligned}),
        .out   ({holdover_locked_sync, left_locked_sync, right_locked_sync,
                 left_valid_sync, left_aligned_sync, right_valid_sync, right_aligned_sync})
    );

    wire both_locked = left_locked_sync && right_locked_sync;

    // RELOCK SEQUENCE
    localparam [2:0]
        S_PLL_RESET = 3'd0,
        S_LOCK_WAIT = 3'd1,
        S_STOP      = 3'd2,
        S_DIVIDER   = 3'd3,
        S_START     = 3'd4,
        S_CHECK     = 3'd5,
        S_RUN       = 3'd6;

    localparam integer PLL_RESET_LAST   = PLL_RESET_CLOCKS - 1;
    localparam integer LOCK_STABLE_LAST = LOCK_STABLE_CLOCKS - 1;
    localparam integer STEP_LAST        = STEP_CLOCKS - 1;
    localparam integer SETTLE_LAST      = SETTLE_CLOCKS - 1;

    reg [2:0]  state;
    reg [15:0] timer;
    reg        core_hold;                // clk120 and clk80 in reset
    reg        side_hold;                // gearing in reset, outputs low
    reg [1:0]  pending;                  // sides still to land on the chosen edge
    reg [1:0]  failed;
    reg [4:0]  left_retries;
    reg [4:0]  right_retries;

    wire       switch_reference = loss_strobe || return_strobe || restart_request;
    wire       after_lock = state != S_PLL_RESET && state != S_LOCK_WAIT;
    wire [1:0] side_ok = {right_valid_sync && right_aligned_sync == SCLK_ALIGNED,
                          left_valid_sync && left_aligned_sync == SCLK_ALIGNED};
    wire [1:0] exhausted = {right_retries == MAX_RETRIES[4:0], left_retries == MAX_RETRIES[4:0]};
    wire [1:0] retry = pending & ~side_ok & ~exhausted;

    always @(posedge clk_host or posedge power_up_reset)
        if (power_up_reset) begin
            state               <= S_PLL_RESET;
            timer               <= 16'd0;
            pll_reset           <= 1'b1;
            core_hold           <= 1'b1;
            side_hold           <= 1'b1;
            eclk_left_stop      <= 1'b1;
            eclk_right_stop     <= 1'b1;
            divider_left_reset  <= 1'b1;
            divider_right_reset <= 1'b1;
            pending             <= 2'b11;
            failed              <= 2'b00;
            left_retries        <= 5'd0;
            right_retries       <= 5'd0;
            unlock_strobe       <= 1'b0;
            retry_strobe        <= 2'b00;
        end else if (switch_reference) begin
            state               <= S_PLL_RESET;
            timer               <= 16'd0;
            pll_reset           <= 1'b1;
            core_hold           <= 1'b1;
            side_hold           <= 1'b1;
            eclk_left_stop      <= 1'b1;
            eclk_right_stop     <= 1'b1;
            divider_left_reset  <= 1'b1;
            divider_right_reset <= 1'b1;
            pending             <= 2'b11;
            unlock_strobe       <= 1'b0;
            retry_strobe        <= 2'b00;
        end else if (after_lock && !both_locked) begin
            state               <= S_LOCK_WAIT;
            timer               <= 16'd0;
            core_hold           <= 1'b1;
            side_hold           <= 1'b1;
            eclk_left_stop      <= 1'b1;
            eclk_right_stop     <= 1'b1;
            divider_left_reset  <= 1'b1;
            divider_right_reset <= 1'b1;
            unlock_strobe       <= 1'b1;
            retry_strobe        <= 2'b00;
        end else begin
            timer         <= timer + 16'd1;
            unlock_strobe <= 1'b0;
            retry_strobe  <= 2'b00;

            case (state)
                S_PLL_RESET:
                    if (timer == PLL_RESET_LAST[15:0]) begin
                        pll_reset <= 1'b0;
                        state     <= S_LOCK_WAIT;
                        timer     <= 16'd0;
                    end

                S_LOCK_WAIT:
                    if (!both_locked)
                        timer <= 16'd0;
                    else if (timer == LOCK_STABLE_LAST[15:0]) begin
                        core_hold     <= 1'b0;
                        pending       <= 2'b11;
                        failed        <= 2'b00;
                        left_retries  <= 5'd0;
                        right_retries <= 5'd0;
                        state         <= S_STOP;
                        timer         <= 16'd0;
                    end

                S_STOP: begin
                    if (pending[0]) begin
                        eclk_left_stop     <= 1'b1;
                        divider_left_reset <= 1'b1;
                    end
                    if (pending[1]) begin
                        eclk_right_stop     <= 1'b1;
                        divider_right_reset <= 1'b1;
                    end
                    if (timer == STEP_LAST[15:0]) begin
                        state <= S_DIVIDER;
                        timer <= 16'd0;
                    end
                end

                S_DIVIDER: begin
                    if (pending[0])
                        divider_left_reset <= 1'b0;
                    if (pending[1])
                        divider_right_reset <= 1'b0;
                    if (timer == STEP_LAST[15:0]) begin
                        state <= S_START;
                        timer <= 16'd0;
                    end
                end

                S_START: begin
                    if (pending[0])
                        eclk_left_stop <= 1'b0;
                    if (pending[1])
                        eclk_right_stop <= 1'b0;
                    if (timer == SETTLE_LAST[15:0]) begin
                        state <= S_CHECK;
                        timer <= 16'd0;
                    end
                end

                S_CHECK: begin
                    // A side that runs out of retries goes into service on
                    // the edge it has and is flagged, so the board still runs.
                    pending       <= retry;
                    failed        <= failed | (pending & ~side_ok & exhausted);
                    retry_strobe  <= retry;
                    left_retries  <= left_retries + {4'd0, retry[0]};
                    right_retries <= right_retries + {4'd0, retry[1]};
                    timer         <= 16'd0;
                    if (retry != 2'b00)
                        state <= S_STOP;
                    else begin
                        side_hold <= 1'b0;
                        state     <= S_RUN;
                    end
                end

                default:
                    timer <= 16'd0;
            endcase
        end

    // DOMAIN RESETS
    reg [3:0] domain_request;            // {sclk_right, sclk_left, clk80, clk120}

    initial domain_request = 4'hF;

    always @(posedge clk_host or posedge power_up_reset)
        if (power_up_reset)
            domain_request <= 4'hF;
        else
            domain_request <= {{2{side_hold}}, {2{core_hold}}} | soft_reset;

    reset_synchronizer clk120_domain (
        .clock         (clk120),
        .reset_request (domain_request[0]),
        .reset         (clk120_reset)
    );

    reset_synchronizer clk80_domain (
        .clock         (clk80),
        .reset_request (domain_request[1]),
        .reset         (clk80_reset)
    );

    reset_synchronizer sclk_left_domain (
        .clock         (sclk_left),
        .reset_request (domain_request[2]),
        .reset         (sclk_left_reset)
    );

    reset_synchronizer sclk_right_domain (
        .clock         (sclk_right),
        .reset_request (domain_request[3]),
        .reset         (sclk_right_reset)
    );

    // STATUS
    assign clock_status = {3'd0, right_retries, 3'd0, left_retries,
                           6'd0, failed, state,
                           right_locked_sync, left_locked_sync, holdover_locked_sync,
                           bx_present, use_local};

endmodule
