// Trigger-cell sorter on its pins: five input links, sixteen insertion banks, four output links.
module tcs_top #(
    parameter [23:0] PHY_RESET_CLOCKS = 24'd1250000      // 10 ms of clk_host
) (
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

    genvar link, lane, bank;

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

    // CONFIGURATION
    wire [4:0]  page_select;
    wire [11:0] rx_read_delay;
    wire [11:0] orbit_length;
    wire [3:0]  soft_reset;
    wire        host_soft_reset;
    wire        restart_request;

    wire [6:0]  spy_k;
    wire [15:0] epoch;

    wire        resync;

    // No unit takes the SCLK frame starts
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0]  tx_start;
    /* verilator lint_on UNUSEDSIGNAL */

    // MAIN PLLS AND REFERENCE SWITCH
    wire use_local, pll_reset;
    wire clk_ref40;
    wire clk240_left, clk240_right;
    wire clk120, clk80;
    wire left_locked, right_locked;

    reference_switch holdover_switch (
        .clk_bx        (clk_bx),
        .clk_local40   (clk_local40),
        .use_local     (use_local),
        .clk_reference (clk_ref40)
    );

    /* verilator lint_off PINCONNECTEMPTY */ // the 40 MHz output is the PLL's own feedback
    pll_main left_pll (
        .clk_reference (clk_ref40),
        .reset         (pll_reset),
        .clk240        (clk240_left),
        .clk120        (clk120),
        .clk80         (clk80),
        .clk40         (),
        .locked        (left_locked)
    );

    pll_main #(
        .PLL_SITE ("X124/Y94/EHXPLL_LR")
    ) right_pll (
        .clk_reference (clk_ref40),
        .reset         (pll_reset),
        .clk240        (clk240_right),
        .clk120        (),
        .clk80         (),
        .clk40         (),
        .locked        (right_locked)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // EDGE CLOCKS
    wire eclk_left_stop, eclk_right_stop;
    wire divider_left_reset, divider_right_reset;
    wire eclk_left, sclk_left, eclk_right, sclk_right;

    edge_clock_side left_edge (
        .pll_clock     (clk240_left),
        .stop          (eclk_left_stop),
        .divider_reset (divider_left_reset),
        .eclk          (eclk_left),
        .sclk          (sclk_left)
    );

    edge_clock_side right_edge (
        .pll_clock     (clk240_right),
        .stop          (eclk_right_stop),
        .divider_reset (divider_right_reset),
        .eclk          (eclk_right),
        .sclk          (sclk_right)
    );

    // CLOCKS, RESETS AND SUPERVISION
    wire        host_reset, bx_reset;
    wire        clk120_reset, clk80_reset, sclk_left_reset, sclk_right_reset;
    wire [31:0] clock_status;
    wire        loss_strobe, return_strobe, unlock_strobe;
    wire [1:0]  retry_strobe;

    clock_reset clocks (
        .clk_host            (clk_host),
        .host_locked         (host_locked),
        .host_soft_reset     (host_soft_reset),
        .soft_reset          (soft_reset),
        .restart_request     (restart_request),
        .host_reset          (host_reset),
        .clk_bx              (clk_bx),
        .bx_reset            (bx_reset),
        .holdover_locked     (holdover_locked),
        .use_local           (use_local),
        .pll_reset           (pll_reset),
        .left_locked         (left_locked),
        .right_locked        (right_locked),
        .eclk_left_stop      (eclk_left_stop),
        .eclk_right_stop     (eclk_right_stop),
        .divider_left_reset  (divider_left_reset),
        .divider_right_reset (divider_right_reset),
        .clk120              (clk120),
        .clk80               (clk80),
        .sclk_left           (sclk_left),
        .sclk_right          (sclk_right),
        .clk120_reset        (clk120_reset),
        .clk80_reset         (clk80_reset),
        .sclk_left_reset     (sclk_left_reset),
        .sclk_right_reset    (sclk_right_reset),
        .clock_status        (clock_status),
        .loss_strobe         (loss_strobe),
        .return_strobe       (return_strobe),
        .unlock_strobe       (unlock_strobe),
        .retry_strobe        (retry_strobe)
    );

    // CROSSING COUNTER AND EVENT TIMER
    wire [11:0] crossing_count;
    wire        bx_toggle, counter_reset_seen;
    wire [5:0]  event_phase;
    wire [5:0]  event_phase_ahead;
    wire [7:0]  event_number;
    wire        event_valid, resync_toggle;
    wire        phase_found, board_synchronized;
    wire        window_start, window_parity, window_found, window_broken;
    wire [5:0]  window_clock;
    wire [1:0]  window_slot;

    wire [11:0] bx_orbit_last, bx_delay_before;

    settings_crossing settings (
        .clk_host      (clk_host),
        .orbit_length  (orbit_length),
        .rx_read_delay (rx_read_delay),
        .clk_bx        (clk_bx),
        .orbit_last    (bx_orbit_last),
        .delay_before  (bx_delay_before)
    );

    crossing_counter crossings (
        .clk_bx             (clk_bx),
        .bx_reset           (bx_reset),
        .bx_counter_reset   (bx_counter_reset),
        .orbit_last         (bx_orbit_last),
        .crossing_count     (crossing_count),
        .bx_toggle          (bx_toggle),
        .counter_reset_seen (counter_reset_seen)
    );

    wire timer120_reset, timer80_reset;

    reset_copy timer120_copy (
        .clock        (clk120),
        .domain_reset (clk120_reset),
        .reset        (timer120_reset)
    );

    reset_copy timer80_copy (
        .clock        (clk80),
        .domain_reset (clk80_reset),
        .reset        (timer80_reset)
    );

    event_timer timer (
        .clk120             (clk120),
        .clk120_reset       (timer120_reset),
        .clk80              (clk80),
        .clk80_reset        (timer80_reset),
        .bx_toggle          (bx_toggle),
        .crossing_count     (crossing_count),
        .counter_reset_seen (counter_reset_seen),
        .bx_orbit_last      (bx_orbit_last),
        .bx_delay_before    (bx_delay_before),
        .use_local          (use_local),
        .event_phase        (event_phase),
        .event_phase_ahead  (event_phase_ahead),
        .event_number       (event_number),
        .event_valid        (event_valid),
        .resync             (resync),
        .resync_toggle      (resync_toggle),
        .phase_found        (phase_found),
        .board_synchronized (board_synchronized),
        .window_start       (window_start),
        .window_clock       (window_clock),
        .window_parity      (window_parity),
        .window_slot        (window_slot),
        .window_found       (window_found),
        .window_broken      (window_broken)
    );

    // HOST PORT
    wire        host_request, host_write;
    wire [31:0] host_address, host_write_data;
    wire        host_ack;
    wire [31:0] host_read_data;
    wire [1:0]  host_status;
    wire        counter_ack;
    wire [31:0] counter_read_data;
    wire        rx_reset;
    wire [7:0]  rx_data, tx_data;
    wire [1:0]  rx_control, tx_control;
    wire        phy_mdio_enable;

    // REGISTER DECODE
    wire        bus_write;
    wire [15:0] bus_address;
    wire [31:0] bus_write_data;
    wire        local_request, local_ack;
    wire [31:0] local_read_data;
    wire        clk120_request, clk120_ack;
    wire [31:0] clk120_read_data;
    wire [1:0]  clk120_status;
    wire        clk80_request, clk80_ack;
    wire [31:0] clk80_read_data;
    wire [1:0]  clk80_status;
    wire        spy_request, spy_ack;
    wire [19:0] spy_address;
    wire [31:0] spy_read_data;

    reg_decode decode (
        .clk_host         (clk_host),
        .host_reset       (host_reset),
        .request          (host_request),
        .write            (host_write),
        .address          (host_address),
        .write_data       (host_write_data),
        .ack              (host_ack),
        .read_data        (host_read_data),
        .status           (host_status),
        .reg_write        (bus_write),
        .reg_address      (bus_address),
        .reg_write_data   (bus_write_data),
        .reg_request      (local_request),
        .reg_ack          (local_ack | counter_ack),
        .reg_read_data    (local_read_data | counter_read_data),
        .spy_request      (spy_request),
        .spy_address      (spy_address),
        .spy_ack          (spy_ack),
        .spy_read_data    (spy_read_data),
        .clk120_request   (clk120_request),
        .clk120_ack       (clk120_ack),
        .clk120_read_data (clk120_read_data),
        .clk120_status    (clk120_status),
        .clk80_request    (clk80_request),
        .clk80_ack        (clk80_ack),
        .clk80_read_data  (clk80_read_data),
        .clk80_status     (clk80_status)
    );

    config_registers configuration (
        .clk_host        (clk_host),
        .host_reset      (host_reset),
        .reg_request     (local_request),
        .reg_write       (bus_write),
        .reg_address     (bus_address),
        .reg_write_data  (bus_write_data),
        .reg_ack         (local_ack),
        .reg_read_data   (local_read_data),
        .page_select     (page_select),
        .rx_read_delay   (rx_read_delay),
        .orbit_length    (orbit_length),
        .spy_k           (spy_k),
        .soft_reset      (soft_reset),
        .host_soft_reset (host_soft_reset),
        .restart_request (restart_request),
        .epoch           (epoch),
        .clock_status    (clock_status),
        .loss_strobe     (loss_strobe),
        .return_strobe   (return_strobe),
        .unlock_strobe   (unlock_strobe),
        .retry_strobe    (retry_strobe),
        .timer_status    ({window_found, board_synchronized, phase_found}),
        .resync_toggle   (resync_toggle)
    );

    // CLK120 REGISTER BUS
    wire        fast_request, fast_write;
    wire [15:0] fast_address;
    wire [31:0] fast_write_data;
    wire [12:0] fast_ack;
    wire [4:0]  fast_refused;
    wire [32*13-1:0] fast_read_data;
    wire        bridge120_reset;

    reset_copy bridge120_copy (
        .clock        (clk120),
        .domain_reset (clk120_reset),
        .reset        (bridge120_reset)
    );

    reg_bridge clk120_bridge (
        .clk_host       (clk_host),
        .host_reset     (host_reset),
        .request        (clk120_request),
        .write          (bus_write),
        .address        (bus_address),
        .write_data     (bus_write_data),
        .ack            (clk120_ack),
        .read_data      (clk120_read_data),
        .status         (clk120_status),
        .target_clock   (clk120),
        .target_reset   (bridge120_reset),
        .reg_request    (fast_request),
        .reg_write      (fast_write),
        .reg_address    (fast_address),
        .reg_write_data (fast_write_data),
        .reg_ack        (|fast_ack),
        .reg_refused    (|fast_refused),
        .reg_read_data  (or_words13(fast_read_data))
    );

    // CLK80 REGISTER BUS
    wire        slow_request, slow_write;
    wire [15:0] slow_address;
    wire [31:0] slow_write_data;
    wire [15:0] slow_ack;
    wire [32*16-1:0] slow_read_data;
    wire        bridge80_reset;

    reset_copy bridge80_copy (
        .clock        (clk80),
        .domain_reset (clk80_reset),
        .reset        (bridge80_reset)
    );

    reg_bridge clk80_bridge (
        .clk_host       (clk_host),
        .host_reset     (host_reset),
        .request        (clk80_request),
        .write          (bus_write),
        .address        (bus_address),
        .write_data     (bus_write_data),
        .ack            (clk80_ack),
        .read_data      (clk80_read_data),
        .status         (clk80_status),
        .target_clock   (clk80),
        .target_reset   (bridge80_reset),
        .reg_request    (slow_request),
        .reg_write      (slow_write),
        .reg_address    (slow_address),
        .reg_write_data (slow_write_data),
        .reg_ack        (|slow_ack),
        .reg_refused    (1'b0),
        .reg_read_data  (or_words16(slow_read_data))
    );

    // Units answer only inside their own range, so their answers are ORed
    function [31:0] or_words13;
        input [32*13-1:0] words;
        integer i;
        begin
            or_words13 = 32'd0;
            for (i = 0; i < 13; i = i + 1)
                or_words13 = or_words13 | words[32*i +: 32];
        end
    endfunction

    function [31:0] or_words16;
        input [32*16-1:0] words;
        integer i;
        begin
            or_words16 = 32'd0;
            for (i = 0; i < 16; i = i + 1)
                or_words16 = or_words16 | words[32*i +: 32];
        end
    endfunction

    // INPUT LINKS
    // Links 0 to 2 sit on the left side (banks 7 and 6), links 3 and 4 on the right.
    wire [5*16-1:0] link_word;
    wire [4:0]      link_word_valid;
    wire [4:0]      link_verdict, link_verdict_strobe;

    wire [5*10-1:0] cell_id;
    wire [5*14-1:0] cell_energy;
    wire [5*4-1:0]  cell_bank;
    wire [5*5-1:0]  cell_row;
    wire [4:0]      cell_valid;

    generate
        for (link = 0; link < 5; link = link + 1) begin : input_links
            wire        link_eclk       = (link < 3) ? eclk_left : eclk_right;
            wire        link_sclk       = (link < 3) ? sclk_left : sclk_right;
            wire        link_sclk_reset, link120_reset, unpack_reset;
            wire [15:0] iddr_data;
            wire [3:0]  delay_loadn, delay_move, delay_direction, delay_cflag;

            // The gearing of the link's four lanes shares the receiver's copy
            reset_copy sclk_copy (
                .clock        (link_sclk),
                .domain_reset ((link < 3) ? sclk_left_reset : sclk_right_reset),
                .reset        (link_sclk_reset)
            );

            reset_copy receiver_copy (
                .clock        (clk120),
                .domain_reset (clk120_reset),
                .reset        (link120_reset)
            );

            reset_copy unpacker_copy (
                .clock        (clk120),
                .domain_reset (clk120_reset),
                .reset        (unpack_reset)
            );

            for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
                wire [3:0] sample;

                lvds_rx_lane receiver (
                    .pad             (rx_p[4*link + lane]),
                    .eclk            (link_eclk),
                    .sclk            (link_sclk),
                    .reset           (link_sclk_reset),
                    .delay_load_n    (delay_loadn[lane]),
                    .delay_move      (delay_move[lane]),
                    .delay_direction (delay_direction[lane]),
                    .delay_limit     (delay_cflag[lane]),
                    .q               (sample)
                );

                // The first bit received is the lane's most significant bit
                assign iddr_data[4*lane +: 4] = {sample[0], sample[1], sample[2], sample[3]};
            end

            link_rx #(
                .LINK (link)
            ) receiver (
                .sclk            (link_sclk),
                .sclk_reset      (link_sclk_reset),
                .iddr_data       (iddr_data),
                .delay_loadn     (delay_loadn),
                .delay_move      (delay_move),
                .delay_direction (delay_direction),
                .delay_cflag     (delay_cflag),
                .clk120          (clk120),
                .clk120_reset    (link120_reset),
                .event_phase     (event_phase),
                .event_phase_ahead (event_phase_ahead),
                .event_number    (event_number),
                .event_valid     (event_valid),
                .word            (link_word[16*link +: 16]),
                .word_valid      (link_word_valid[link]),
                .verdict         (link_verdict[link]),
                .verdict_strobe  (link_verdict_strobe[link]),
                .reg_request     (fast_request),
                .reg_write       (fast_write),
                .reg_address     (fast_address),
                .reg_write_data  (fast_write_data),
                .reg_ack         (fast_ack[link]),
                .reg_read_data   (fast_read_data[32*link +: 32])
            );

            cell_unpack #(
                .LINK (link)
            ) unpacker (
                .clk120         (clk120),
                .clk120_reset   (unpack_reset),
                .event_phase    (event_phase),
                .event_valid    (event_valid),
                .page_select    (page_select[link]),
                .word           (link_word[16*link +: 16]),
                .word_valid     (link_word_valid[link]),
                .cell_valid     (cell_valid[link]),
                .cell_id        (cell_id[10*link +: 10]),
                .cell_energy    (cell_energy[14*link +: 14]),
                .cell_bank      (cell_bank[4*link +: 4]),
                .cell_row       (cell_row[5*link +: 5]),
                .reg_request    (fast_request),
                .reg_write      (fast_write),
                .reg_address    (fast_address),
                .reg_write_data (fast_write_data),
                .reg_ack        (fast_ack[5 + link]),
                .reg_refused    (fast_refused[link]),
                .reg_read_data  (fast_read_data[32*(5 + link) +: 32])
            );
        end
    endgenerate

    // MERGE NETWORK
    wire [16*5-1:0]   lane_write;
    wire [16*20-1:0]  lane_address;
    wire [16*145-1:0] lane_data;
    wire [16*12-1:0]  accepted_count;
    wire [9:0]        link_good;
    wire [1:0]        overflow_flag;

    wire merge_reset;

    reset_copy merge_copy (
        .clock        (clk120),
        .domain_reset (clk120_reset),
        .reset        (merge_reset)
    );

    merge_network merge (
        .clk120         (clk120),
        .reset120       (merge_reset),
        .event_phase    (event_phase),
        .event_number   (event_number),
        .cell_valid     (cell_valid),
        .cell_id        (cell_id),
        .cell_energy    (cell_energy),
        .cell_bank      (cell_bank),
        .cell_row       (cell_row),
        .verdict        (link_verdict),
        .verdict_strobe (link_verdict_strobe),
        .lane_write     (lane_write),
        .lane_address   (lane_address),
        .lane_data      (lane_data),
        .accepted_count (accepted_count),
        .link_good      (link_good),
        .overflow_flag  (overflow_flag),
        .reg_request    (fast_request),
        .reg_write      (fast_write),
        .reg_address    (fast_address),
        .reg_write_data (fast_write_data),
        .reg_ack        (fast_ack[10]),
        .reg_read_data  (fast_read_data[32*10 +: 32])
    );

    // INSERTION BANKS
    localparam [16*16-1:0] BANK_BASE = {16'h01E0, 16'h01C0, 16'h01A0, 16'h0180, 16'h0160, 16'h0140, 16'h0120, 16'h0100, 16'h00E0, 16'h00C0, 16'h00A0, 16'h0080, 16'h0060, 16'h0040, 16'h0020, 16'h0000};

    wire [16*108-1:0] bin_count;
    wire [16*7-1:0]   list_address;
    wire [16*108-1:0] list_data;

    generate
        for (bank = 0; bank < 16; bank = bank + 1) begin : banks
            wire bank_reset;

            reset_copy bank_copy (
                .clock        (clk80),
                .domain_reset (clk80_reset),
                .reset        (bank_reset)
            );

            insert_bank #(
                .BASE (BANK_BASE[16*bank +: 16])
            ) inserter (
                .clk80          (clk80),
                .clk120         (clk120),
                .reset80        (bank_reset),
                .lane_write     (lane_write[5*bank +: 5]),
                .lane_address   (lane_address[20*bank +: 20]),
                .lane_data      (lane_data[145*bank +: 145]),
                .accepted_count (accepted_count[12*bank +: 12]),
                .link_good      (link_good),
                .window_start   (window_start),
                .window_clock   (window_clock),
                .window_parity  (window_parity),
                .window_slot    (window_slot),
                .bin_count      (bin_count[108*bank +: 108]),
                .list_address   (list_address[7*bank +: 7]),
                .list_data      (list_data[108*bank +: 108]),
                .reg_request    (slow_request),
                .reg_write      (slow_write),
                .reg_address    (slow_address),
                .reg_write_data (slow_write_data),
                .reg_ack        (slow_ack[bank]),
                .reg_read_data  (slow_read_data[32*bank +: 32])
            );
        end
    endgenerate

    // OUTPUT FORMATTER
    wire [63:0] tx_d;
    wire [63:0] frame_word;
    wire        frame_start;
    wire [3:0]  frame_idle;

    wire format_reset, format_left_reset, format_right_reset;

    reset_copy format_copy (
        .clock        (clk120),
        .domain_reset (clk120_reset),
        .reset        (format_reset)
    );

    reset_copy format_left_copy (
        .clock        (sclk_left),
        .domain_reset (sclk_left_reset),
        .reset        (format_left_reset)
    );

    reset_copy format_right_copy (
        .clock        (sclk_right),
        .domain_reset (sclk_right_reset),
        .reset        (format_right_reset)
    );

    out_format formatter (
        .clk120           (clk120),
        .reset120         (format_reset),
        .event_phase      (event_phase),
        .event_number     (event_number),
        .event_valid      (event_valid),
        .resync           (resync),
        .window_broken    (window_broken),
        .link_good        (link_good),
        .overflow_flag    (overflow_flag),
        .bin_count        (bin_count),
        .list_address     (list_address),
        .list_data        (list_data),
        .sclk_left        (sclk_left),
        .sclk_left_reset  (format_left_reset),
        .sclk_right       (sclk_right),
        .sclk_right_reset (format_right_reset),
        .tx_d             (tx_d),
        .tx_start         (tx_start),
        .frame_word       (frame_word),
        .frame_start      (frame_start),
        .frame_idle       (frame_idle),
        .reg_request      (fast_request),
        .reg_write        (fast_write),
        .reg_address      (fast_address),
        .reg_write_data   (fast_write_data),
        .reg_ack          (fast_ack[11]),
        .reg_read_data    (fast_read_data[32*11 +: 32])
    );

    // SPY MEMORIES
    // A link without a verdict strobe counts as bad, as in the merge
    wire spy_reset;

    reset_copy spy_copy (
        .clock        (clk120),
        .domain_reset (clk120_reset),
        .reset        (spy_reset)
    );

    spy spies (
        .clk120          (clk120),
        .clk120_reset    (spy_reset),
        .event_phase     (event_phase),
        .event_number    (event_number),
        .event_valid     (event_valid),
        .link_word       (link_word),
        .link_word_valid (link_word_valid),
        .verdict         (link_verdict & link_verdict_strobe),
        .verdict_strobe  (|link_verdict_strobe),
        .overflow_flag   (overflow_flag),
        .frame_word      (frame_word),
        .frame_start     (frame_start),
        .frame_idle      (frame_idle),
        .spy_k           (spy_k),
        .reg_request     (fast_request),
        .reg_write       (fast_write),
        .reg_address     (fast_address),
        .reg_write_data  (fast_write_data),
        .reg_ack         (fast_ack[12]),
        .reg_read_data   (fast_read_data[32*12 +: 32]),
        .clk_host        (clk_host),
        .host_reset      (host_reset),
        .spy_request     (spy_request),
        .spy_write       (bus_write),
        .spy_address     (spy_address),
        .spy_ack         (spy_ack),
        .spy_read_data   (spy_read_data)
    );

    // OUTPUT LINKS
    // Links 0 and 1 sit on the left side (banks 7 and 6), links 2 and 3 on the right.
    generate
        for (link = 0; link < 4; link = link + 1) begin : output_links
            wire gearing_reset;

            // The gearing reset also holds the pins low while SCLK is stopped
            reset_copy gearing_copy (
                .clock        ((link < 2) ? sclk_left : sclk_right),
                .domain_reset ((link < 2) ? sclk_left_reset : sclk_right_reset),
                .reset        (gearing_reset)
            );

            for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
                lvds_tx_lane transmitter (
                    .eclk  ((link < 2) ? eclk_left : eclk_right),
                    .sclk  ((link < 2) ? sclk_left : sclk_right),
                    .reset (gearing_reset),
                    .d     (tx_d[16*link + 4*lane +: 4]),
                    .pad   (tx_p[4*link + lane])
                );
            end
        end
    endgenerate

    // HOST PINS
    host_port #(
        .PHY_RESET_CLOCKS (PHY_RESET_CLOCKS)
    ) host (
        .rgmii_rx_clk    (rgmii_rx_clk),
        .rx_reset        (rx_reset),
        .rx_data         (rx_data),
        .rx_control      (rx_control),
        .clk_host        (clk_host),
        .host_reset      (host_reset),
        .tx_data         (tx_data),
        .tx_control      (tx_control),
        .phy_reset_n     (phy_reset_n),
        .phy_mdc         (phy_mdc),
        .phy_mdio_enable (phy_mdio_enable),
        .request         (host_request),
        .write           (host_write),
        .address         (host_address),
        .write_data      (host_write_data),
        .ack             (host_ack),
        .read_data       (host_read_data),
        .status          (host_status),
        .epoch           (epoch),
        .reg_request     (local_request),
        .reg_write       (bus_write),
        .reg_address     (bus_address),
        .reg_write_data  (bus_write_data),
        .reg_ack         (counter_ack),
        .reg_read_data   (counter_read_data)
    );

    rgmii_io host_pins (
        .rx_clk     (rgmii_rx_clk),
        .rx_reset   (rx_reset),
        .rx_ctl_pin (rgmii_rx_ctl),
        .rxd_pin    (rgmii_rxd),
        .rx_data    (rx_data),
        .rx_control (rx_control),
        .clk_host   (clk_host),
        .clk_host90 (clk_host90),
        .tx_reset   (host_reset),
        .tx_data    (tx_data),
        .tx_control (tx_control),
        .tx_clk_pin (rgmii_tx_clk),
        .tx_ctl_pin (rgmii_tx_ctl),
        .txd_pin    (rgmii_txd)
    );

    // MDIO is never driven, so the PHY keeps its strapped settings
    assign phy_mdio = phy_mdio_enable ? 1'b0 : 1'bz;

endmodule
