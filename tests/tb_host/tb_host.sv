`timescale 1ps/1ps

module tb_host;

    // IDENTITIES
    localparam [47:0] BOARD_MAC        = 48'h02_54_43_53_00_01;
    localparam [31:0] BOARD_IP         = 32'hC0A8_6414;
    localparam [15:0] REGISTER_PORT    = 16'h5443;
    localparam integer PHY_RESET_CLOCKS = 200;   // 1,250,000 on the board

    localparam [31:0] FAST_BASE    = 32'h0001_0000;   // clk120 target
    localparam [31:0] SLOW_BASE    = 32'h0002_0000;   // clk80 target
    localparam [31:0] COUNTER_BASE = 32'h0000_0100;

    localparam [7:0]
        K_EXEC        = 8'h01,
        K_SYNC        = 8'h02,
        K_EXEC_ANSWER = 8'h81,
        K_SYNC_ANSWER = 8'h82;

    localparam integer
        FRAMES_RECEIVED  = 0,
        CRC_ERRORS       = 1,
        FRAMES_DROPPED   = 2,
        ARP_REPLIES      = 3,
        ICMP_REPLIES     = 4,
        EXEC_EXECUTED    = 5,
        REPLAYS          = 6,
        REQUESTS_DROPPED = 7,
        SYNCS            = 8;

    // An answer must start within this many clk_host clocks. The longest
    // EXEC here reads 346 words, most of them absent clk120 registers
    // that end in the bridge's time-out, and takes about 9,000.
    localparam integer ANSWER_CLOCKS  = 40000;
    localparam integer SILENCE_CLOCKS = 3000;

    // VERDICT
    string case_name;
    reg    failed = 1'b0;

    task fail(input string reason);
        if (!failed) begin
            failed = 1'b1;
            $display("FAIL %s: %s", case_name, reason);
        end
        $finish;
    endtask

    // A mismatch is reported by a process of its own, which keeps the
    // many inlined copies of this task small. The caller waits for the
    // end of the run.
    reg [31:0] mismatch_value;
    reg [31:0] mismatch_expected;
    string     mismatch_what;
    reg        mismatch = 1'b0;

    task expect_value(input [31:0] value, input [31:0] expected, input string what);
        if (value !== expected) begin
            mismatch_value    = value;
            mismatch_expected = expected;
            mismatch_what     = what;
            mismatch          = 1'b1;
            wait (!mismatch);
        end
    endtask

    initial begin
        wait (mismatch);
        fail($sformatf("%s is 0x%08h, expected 0x%08h", mismatch_what, mismatch_value, mismatch_expected));
    end

    task expect_mac(input [47:0] value, input [47:0] expected, input string what);
        if (value !== expected)
            fail($sformatf("%s is %012h, expected %012h", what, value, expected));
    endtask

    // WORKER
    // Pin-level work and frame building run in one process that the cases
    // call through run_work. Verilator inlines every task at each call,
    // and with the cases calling these tasks directly the bench took over
    // half an hour to compile.
    localparam [2:0]
        W_SEND    = 3'd0,
        W_FRAME   = 3'd1,
        W_ANSWER  = 3'd2,
        W_SILENCE = 3'd3,
        W_BUILD   = 3'd4;

    reg [2:0]  work;
    reg        work_busy = 1'b0;
    string     work_what;
    integer    work_clocks;
    integer    work_error_at;
    reg [31:0] work_flip;
    reg        work_got;
    reg [7:0]  work_kind;
    reg [15:0] work_epoch;
    reg [15:0] work_seq;
    reg [15:0] work_nonce;

    task run_work(input [2:0] operation);
        begin
            work      = operation;
            work_busy = 1'b1;
            wait (!work_busy);
        end
    endtask

    // CLOCKS
    reg clk_host     = 1'b0;
    reg clk_host90   = 1'b0;
    reg rgmii_rx_clk = 1'b0;
    reg clk120       = 1'b0;
    reg clk80        = 1'b0;
    reg slow_clock_run = 1'b1;

    always #4000 clk_host = ~clk_host;

    initial begin
        #2000;
        forever #4000 clk_host90 = ~clk_host90;
    end

    // The PHY clock runs 250 ppm fast against clk_host. Clearing
    // rx_clock_run stops it low, as a PHY does in reset or at a link loss.
    reg rx_clock_run = 1'b1;

    initial begin
        #1300;
        forever begin
            #3999;
            if (rx_clock_run || rgmii_rx_clk)
                rgmii_rx_clk = ~rgmii_rx_clk;
        end
    end

    always #4167 clk120 = ~clk120;

    always #6250 if (slow_clock_run) clk80 = ~clk80;

    // HOST RESET
    // Same structure as the clock and reset unit: a lost host PLL lock
    // resets at once, the host soft reset is registered once.
    reg  host_locked = 1'b0;
    wire power_up_reset;
    wire host_soft_reset;
    reg  host_reset = 1'b1;
    integer host_reset_releases = 0;

    reset_synchronizer power_up (
        .clock         (clk_host),
        .reset_request (!host_locked),
        .reset         (power_up_reset)
    );

    always @(posedge clk_host or posedge power_up_reset)
        if (power_up_reset)
            host_reset <= 1'b1;
        else
            host_reset <= host_soft_reset;

    always @(negedge host_reset)
        host_reset_releases = host_reset_releases + 1;

    // A host PLL that loses lock for a moment, one of the causes of a
    // host-domain reset
    reg     lock_loss = 1'b0;
    reg     host_cut  = 1'b0;               // set from clk80
    integer reset_at_rx_byte = -1;
    integer reset_at_tx_byte = -1;

    always @(posedge clk_host)
        if (lock_loss || host_cut) begin
            host_cut    = 1'b0;
            host_locked = 1'b0;
            repeat (8) @(posedge clk_host);
            host_locked = 1'b1;
            lock_loss   = 1'b0;
        end

    // FRAMES TAKEN WITHOUT A RECEIVE CLOCK
    // A host reset while rgmii_rx_clk is stopped empties the frame store, so
    // the clk_host end must take no frame until the clock runs again.
    integer resets_rx_clock_stopped = 0;
    reg     rx_store_empty          = 1'b0;

    always @(posedge host_reset)
        if (!rx_clock_run) begin
            resets_rx_clock_stopped = resets_rx_clock_stopped + 1;
            rx_store_empty          = 1'b1;
        end

    always @(posedge rx_clock_run)
        rx_store_empty = 1'b0;

    always @(posedge clk_host)
        if (rx_store_empty && host.received_strobe === 1'b1)
            fail("a frame was taken from the store after a host reset while rgmii_rx_clk was stopped");

    // DOMAIN RESETS
    // A domain is reset by its soft reset bit or by the bench, which stands
    // in for a PLL that has not locked yet.
    wire [3:0] soft_reset;
    reg        fast_hold  = 1'b1;
    reg        slow_hold  = 1'b1;
    reg        slow_pulse = 1'b0;
    wire       clk120_reset;
    wire       clk80_reset;

    reset_synchronizer fast_reset_sync (
        .clock         (clk120),
        .reset_request (fast_hold | soft_reset[0]),
        .reset         (clk120_reset)
    );

    reset_synchronizer slow_reset_sync (
        .clock         (clk80),
        .reset_request (slow_hold | slow_pulse | soft_reset[1]),
        .reset         (clk80_reset)
    );

    initial begin
        #1000000;
        fast_hold = 1'b0;
        slow_hold = 1'b0;
    end

    // RGMII PINS
    reg  [3:0] rgmii_rxd    = 4'd0;
    reg        rgmii_rx_ctl = 1'b0;
    wire       rgmii_tx_clk;
    wire       rgmii_tx_ctl;
    wire [3:0] rgmii_txd;
    wire       phy_reset_n;
    wire       phy_mdc;
    wire       phy_mdio_enable;

    wire       rx_reset;
    wire [7:0] rx_data;
    wire [1:0] rx_control;
    wire [7:0] tx_data;
    wire [1:0] tx_control;

    rgmii_io pins (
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

    // HOST PORT
    wire        host_request;
    wire        host_write;
    wire [31:0] host_address;
    wire [31:0] host_write_data;
    wire        host_ack;
    wire [31:0] host_read_data;
    wire [1:0]  host_status;
    wire [15:0] epoch;
    wire        counter_ack;
    wire [31:0] counter_read_data;

    wire        bus_write;
    wire [15:0] bus_address;
    wire [31:0] bus_write_data;
    wire        local_request;
    wire        local_ack;
    wire [31:0] local_read_data;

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

    // REGISTER DECODE AND CONFIGURATION
    wire        spy_request;
    wire [19:0] spy_address;
    wire        clk120_request;
    wire        clk120_ack;
    wire [31:0] clk120_read_data;
    wire [1:0]  clk120_status;
    wire        clk80_request;
    wire        clk80_ack;
    wire [31:0] clk80_read_data;
    wire [1:0]  clk80_status;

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
        .spy_ack          (1'b0),            // no spy memories in this bench
        .spy_read_data    (32'd0),
        .clk120_request   (clk120_request),
        .clk120_ack       (clk120_ack),
        .clk120_read_data (clk120_read_data),
        .clk120_status    (clk120_status),
        .clk80_request    (clk80_request),
        .clk80_ack        (clk80_ack),
        .clk80_read_data  (clk80_read_data),
        .clk80_status     (clk80_status)
    );

    wire [4:0]  page_select;
    wire [11:0] rx_read_delay;
    wire [11:0] orbit_length;
    wire [6:0]  spy_k;
    wire        restart_request;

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
        .clock_status    (32'd0),
        .loss_strobe     (1'b0),
        .return_strobe   (1'b0),
        .unlock_strobe   (1'b0),
        .retry_strobe    (2'd0),
        .timer_status    (3'd0),
        .resync_toggle   (1'b0)
    );

    // BRIDGES AND TARGETS
    wire        fast_request;
    wire        fast_write;
    wire [15:0] fast_address;
    wire [31:0] fast_write_data;
    wire        fast_ack;
    wire [31:0] fast_read_data;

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
        .target_reset   (clk120_reset),
        .reg_request    (fast_request),
        .reg_write      (fast_write),
        .reg_address    (fast_address),
        .reg_write_data (fast_write_data),
        .reg_ack        (fast_ack),
        .reg_refused    (1'b0),
        .reg_read_data  (fast_read_data)
    );

    tb_register_target #(
        .FIRST_VALUE (32'h1200_0000)
    ) fast_target (
        .clock      (clk120),
        .reset      (clk120_reset),
        .request    (fast_request),
        .write      (fast_write),
        .address    (fast_address),
        .write_data (fast_write_data),
        .ack        (fast_ack),
        .read_data  (fast_read_data)
    );

    wire        slow_request;
    wire        slow_write;
    wire [15:0] slow_address;
    wire [31:0] slow_write_data;
    wire        slow_ack;
    wire [31:0] slow_read_data;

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
        .target_reset   (clk80_reset),
        .reg_request    (slow_request),
        .reg_write      (slow_write),
        .reg_address    (slow_address),
        .reg_write_data (slow_write_data),
        .reg_ack        (slow_ack),
        .reg_refused    (1'b0),
        .reg_read_data  (slow_read_data)
    );

    tb_register_target #(
        .FIRST_VALUE (32'h0800_0000)
    ) slow_target (
        .clock      (clk80),
        .reset      (clk80_reset),
        .request    (slow_request),
        .write      (slow_write),
        .address    (slow_address),
        .write_data (slow_write_data),
        .ack        (slow_ack),
        .read_data  (slow_read_data)
    );

    // RESETS IN MID-TRANSFER
    // When armed, the clk80 domain is reset at the target request that
    // follows the given number of reads and held for a number of clocks,
    // or the host PLL loses lock at that request.
    reg     cut_armed      = 1'b0;
    reg     host_cut_armed = 1'b0;
    integer cut_after_reads;
    integer cut_clocks;
    integer cut_left = 0;

    always @(posedge clk80) begin
        if (host_cut_armed && slow_request && slow_target.reads == cut_after_reads) begin
            host_cut_armed <= 1'b0;
            host_cut       <= 1'b1;
        end
        if (cut_armed && slow_request && slow_target.reads == cut_after_reads) begin
            cut_armed  <= 1'b0;
            slow_pulse <= 1'b1;
            cut_left   <= cut_clocks;
        end else if (slow_pulse) begin
            if (cut_left == 0)
                slow_pulse <= 1'b0;
            else
                cut_left <= cut_left - 1;
        end
    end

    // PHY PINS
    integer phy_low_clocks = 0;
    reg     phy_released   = 1'b0;

    always @(posedge clk_host) begin
        if (phy_reset_n === 1'b1)
            phy_released <= 1'b1;
        else begin
            phy_low_clocks <= phy_low_clocks + 1;
            if (phy_released)
                fail("phy_reset_n fell again after its release");
        end
        if (phy_mdc !== 1'b0)
            fail("phy_mdc left low");
        if (phy_mdio_enable !== 1'b0)
            fail("phy_mdio driven");
    end

    // CRC-32 OF THE FCS
    function [31:0] crc32_step(input [31:0] crc, input [7:0] data);
        integer k;
        reg [31:0] next;
        begin
            next = crc ^ {24'd0, data};
            for (k = 0; k < 8; k = k + 1)
                next = next[0] ? (next >> 1) ^ 32'hEDB8_8320 : next >> 1;
            crc32_step = next;
        end
    endfunction

    // TRANSMIT MONITOR
    // The board's frames are taken at the pins on both edges of
    // rgmii_tx_clk and kept with a fault code: 0 good, 1 preamble, 2 FCS,
    // 3 TX_ER, 4 short, 5 long, 6 gap under 12 bytes.
    localparam integer SLOTS = 16;

    reg [7:0] seen_byte [0:SLOTS-1][0:2047];
    integer   seen_length [0:SLOTS-1];
    integer   seen_fault [0:SLOTS-1];
    integer   seen_count  = 0;
    integer   taken_count = 0;
    integer   tx_starts   = 0;

    reg [7:0] raw [0:2047];
    integer   raw_length = 0;
    reg       raw_error  = 1'b0;
    reg       in_frame   = 1'b0;
    reg       gap_short  = 1'b0;
    reg [3:0] first_nibble = 4'd0;
    reg       first_enable = 1'b0;
    time      last_end = 0;

    task close_frame;
        integer k;
        integer slot;
        integer length;
        integer fault;
        reg [31:0] crc;
        begin
            fault  = 0;
            length = raw_length - 8;
            for (k = 0; k < 7; k = k + 1)
                if (raw[k] !== 8'h55)
                    fault = 1;
            if (raw[7] !== 8'hD5)
                fault = 1;
            if (raw_length < 12 || length < 64)
                fault = 4;
            else if (length > 1518)
                fault = 5;
            else begin
                crc = 32'hFFFF_FFFF;
                for (k = 8; k < raw_length - 4; k = k + 1)
                    crc = crc32_step(crc, raw[k]);
                if ({raw[raw_length - 1], raw[raw_length - 2], raw[raw_length - 3], raw[raw_length - 4]} !== ~crc)
                    fault = 2;
            end
            if (raw_error)
                fault = 3;
            if (gap_short)
                fault = 6;

            if (seen_count - taken_count >= SLOTS)
                fail("more than 16 board frames waiting");
            slot = seen_count % SLOTS;
            seen_length[slot] = length > 4 ? length - 4 : 0;
            seen_fault[slot]  = fault;
            for (k = 0; k < seen_length[slot] && k < 2048; k = k + 1)
                seen_byte[slot][k] = raw[k + 8];
            seen_count = seen_count + 1;
        end
    endtask

    always @(posedge rgmii_tx_clk) begin
        first_nibble = rgmii_txd;
        first_enable = rgmii_tx_ctl;
        if (rgmii_tx_ctl && !in_frame) begin
            in_frame   = 1'b1;
            raw_length = 0;
            raw_error  = 1'b0;
            tx_starts  = tx_starts + 1;
            gap_short  = tx_starts > 1 && ($time - last_end) < 96000;
        end else if (!rgmii_tx_ctl && in_frame) begin
            in_frame = 1'b0;
            last_end = $time;
            close_frame;
        end
    end

    always @(negedge rgmii_tx_clk)
        if (first_enable && in_frame) begin
            if (raw_length < 2048)
                raw[raw_length] = {rgmii_txd, first_nibble};
            raw_length = raw_length + 1;
            if (raw_length == reset_at_tx_byte) begin
                reset_at_tx_byte = -1;
                lock_loss        = 1'b1;
            end
            if (!rgmii_tx_ctl)
                raw_error = 1'b1;
        end

    // BOARD FRAME TAKEN BY THE BENCH
    reg [7:0] answer [0:2047];
    integer   answer_length;

    function [15:0] answer16(input integer offset);
        answer16 = {answer[offset], answer[offset + 1]};
    endfunction

    function [31:0] answer32(input integer offset);
        answer32 = {answer[offset], answer[offset + 1], answer[offset + 2], answer[offset + 3]};
    endfunction

    function [47:0] answer48(input integer offset);
        answer48 = {answer[offset], answer[offset + 1], answer[offset + 2],
                    answer[offset + 3], answer[offset + 4], answer[offset + 5]};
    endfunction

    // A case that expects a cut frame sets faults_allowed and reads the
    // fault code from frame_fault
    reg     faults_allowed = 1'b0;
    integer frame_fault    = 0;

    task take_frame(input integer clocks, output reg got);
        integer waited;
        integer slot;
        integer k;
        begin
            waited = 0;
            while (seen_count == taken_count && waited < clocks) begin
                @(posedge clk_host);
                waited = waited + 1;
            end
            got = seen_count != taken_count;
            if (got) begin
                slot = taken_count % SLOTS;
                answer_length = seen_length[slot];
                for (k = 0; k < answer_length; k = k + 1)
                    answer[k] = seen_byte[slot][k];
                taken_count = taken_count + 1;
                frame_fault = seen_fault[slot];
                if (!faults_allowed)
                    case (frame_fault)
                        0: ;
                        1: fail("board frame with a bad preamble or SFD");
                        2: fail("board frame with a bad FCS");
                        3: fail("board frame with TX_ER");
                        4: fail($sformatf("board frame of %0d bytes, under 64", answer_length + 4));
                        5: fail($sformatf("board frame of %0d bytes, over 1,518", answer_length + 4));
                        default: fail("board frames less than 12 bytes apart");
                    endcase
            end
        end
    endtask

    task wait_silence(input string what);
        integer starts;
        begin
            starts = tx_starts;
            repeat (SILENCE_CLOCKS) @(posedge clk_host);
            if (tx_starts != starts || seen_count != taken_count)
                fail({"board answered ", what});
        end
    endtask

    // KEPT ANSWERS
    reg [7:0] kept [0:3][0:2047];
    integer   kept_length [0:3];

    task keep_answer(input integer slot);
        integer k;
        begin
            kept_length[slot] = answer_length;
            for (k = 0; k < answer_length; k = k + 1)
                kept[slot][k] = answer[k];
        end
    endtask

    // Compares from the given offset on, 0 for the whole frame
    task expect_kept(input integer slot, input integer from, input string what);
        integer k;
        begin
            if (answer_length != kept_length[slot])
                fail($sformatf("%s: %0d bytes, the kept answer has %0d", what, answer_length, kept_length[slot]));
            for (k = from; k < answer_length; k = k + 1)
                if (answer[k] !== kept[slot][k])
                    fail($sformatf("%s: byte %0d is 0x%02h, the kept answer has 0x%02h",
                                   what, k, answer[k], kept[slot][k]));
        end
    endtask

    // RECEIVE DRIVER
    // Data is centred on rgmii_rx_clk as from a PHY with its clock delay:
    // the low nibble and RX_DV 2 ns before the rising edge, the high nibble
    // and RX_DV ^ RX_ER 2 ns before the falling edge.
    reg [7:0] frame [0:2047];
    integer   frame_length = 0;
    integer   frames_sent  = 0;

    task put_byte(input [7:0] value, input valid, input error);
        begin
            @(negedge rgmii_rx_clk);
            #2000;
            rgmii_rxd    = value[3:0];
            rgmii_rx_ctl = valid;
            @(posedge rgmii_rx_clk);
            #2000;
            rgmii_rxd    = value[7:4];
            rgmii_rx_ctl = valid ^ error;
        end
    endtask

    // The error goes on the byte at error_at (-1 for none), and a
    // non-zero flip is XORed into the FCS
    task transmit_frame(input integer error_at, input [31:0] flip);
        integer k;
        reg [31:0] fcs;
        begin
            fcs = 32'hFFFF_FFFF;
            for (k = 0; k < frame_length; k = k + 1)
                fcs = crc32_step(fcs, frame[k]);
            fcs = ~fcs ^ flip;
            for (k = 0; k < 7; k = k + 1)
                put_byte(8'h55, 1'b1, 1'b0);
            put_byte(8'hD5, 1'b1, 1'b0);
            for (k = 0; k < frame_length; k = k + 1) begin
                if (k == reset_at_rx_byte) begin
                    reset_at_rx_byte = -1;
                    lock_loss        = 1'b1;
                end
                put_byte(frame[k], 1'b1, k == error_at);
            end
            for (k = 0; k < 4; k = k + 1)
                put_byte(fcs[8 * k +: 8], 1'b1, 1'b0);
            for (k = 0; k < 12; k = k + 1)
                put_byte(8'h00, 1'b0, 1'b0);
            frames_sent = frames_sent + 1;
        end
    endtask


    // HELD FRAMES
    // Copies that the network keeps back and delivers later
    reg [7:0] held [0:3][0:2047];
    integer   held_length [0:3];

    task hold_frame(input integer slot);
        integer k;
        begin
            held_length[slot] = frame_length;
            for (k = 0; k < frame_length; k = k + 1)
                held[slot][k] = frame[k];
        end
    endtask

    task send_held(input integer slot);
        integer k;
        begin
            frame_length = held_length[slot];
            for (k = 0; k < frame_length; k = k + 1)
                frame[k] = held[slot][k];
            send_frame;
        end
    endtask

    // FRAME BUILDERS
    reg [47:0] peer_mac  = 48'h02_00_00_00_00_A1;
    reg [31:0] peer_ip   = 32'hC0A8_6401;
    reg [15:0] peer_port = 16'd50000;
    reg [15:0] ip_identification = 16'h1000;

    task put_bytes(input integer offset, input integer count, input [47:0] value);
        integer k;
        for (k = 0; k < count; k = k + 1)
            frame[offset + k] = value[8 * (count - 1 - k) +: 8];
    endtask

    task put16(input integer offset, input [15:0] value);
        put_bytes(offset, 2, {32'd0, value});
    endtask

    task put32(input integer offset, input [31:0] value);
        put_bytes(offset, 4, {16'd0, value});
    endtask

    task put48(input integer offset, input [47:0] value);
        put_bytes(offset, 6, value);
    endtask

    task pad_frame;
        while (frame_length < 60) begin
            frame[frame_length] = 8'h00;
            frame_length = frame_length + 1;
        end
    endtask

    function [15:0] frame_checksum(input integer start, input integer length);
        integer k;
        reg [31:0] sum;
        begin
            sum = 0;
            for (k = 0; k < length; k = k + 2)
                sum = sum + {frame[start + k], k + 1 < length ? frame[start + k + 1] : 8'h00};
            while (sum[31:16] != 0)
                sum = sum[15:0] + sum[31:16];
            frame_checksum = ~sum[15:0];
        end
    endfunction

    function [15:0] answer_sum(input integer start, input integer length);
        integer k;
        reg [31:0] sum;
        begin
            sum = 0;
            for (k = 0; k < length; k = k + 2)
                sum = sum + {answer[start + k], k + 1 < length ? answer[start + k + 1] : 8'h00};
            while (sum[31:16] != 0)
                sum = sum[15:0] + sum[31:16];
            answer_sum = sum[15:0];
        end
    endfunction

    task put_ethernet(input [47:0] destination, input [15:0] ethertype);
        begin
            put48(0, destination);
            put48(6, peer_mac);
            put16(12, ethertype);
        end
    endtask

    task put_ipv4(input [7:0] protocol, input integer payload_length);
        begin
            frame[14] = 8'h45;
            frame[15] = 8'h00;
            put16(16, 20 + payload_length);
            put16(18, ip_identification);
            ip_identification = ip_identification + 16'd1;
            put16(20, 16'h4000);
            frame[22] = 8'd64;
            frame[23] = protocol;
            put16(24, 16'h0000);
            put32(26, peer_ip);
            put32(30, BOARD_IP);
            put16(24, frame_checksum(14, 20));
        end
    endtask

    task build_arp(input [47:0] destination, input [15:0] operation, input [31:0] target_ip);
        begin
            put_ethernet(destination, 16'h0806);
            put16(14, 16'h0001);
            put16(16, 16'h0800);
            frame[18] = 8'd6;
            frame[19] = 8'd4;
            put16(20, operation);
            put48(22, peer_mac);
            put32(28, peer_ip);
            put48(32, 48'd0);
            put32(38, target_ip);
            frame_length = 42;
            pad_frame;
        end
    endtask

    function [7:0] echo_byte(input integer index);
        echo_byte = (index * 7 + 3) & 8'hFF;
    endfunction

    task build_echo(input [15:0] identifier, input [15:0] echo_number, input integer payload_length);
        integer k;
        begin
            put_ethernet(BOARD_MAC, 16'h0800);
            put_ipv4(8'd1, 8 + payload_length);
            frame[34] = 8'd8;
            frame[35] = 8'd0;
            put16(36, 16'h0000);
            put16(38, identifier);
            put16(40, echo_number);
            for (k = 0; k < payload_length; k = k + 1)
                frame[42 + k] = echo_byte(k);
            put16(36, frame_checksum(34, 8 + payload_length));
            frame_length = 42 + payload_length;
            pad_frame;
        end
    endtask

    // EXEC BODY
    reg [7:0] body [0:1599];
    integer   body_length = 0;

    task clear_body;
        body_length = 0;
    endtask

    task add_command(input [7:0] op, input [7:0] count, input [31:0] address, input [31:0] data);
        integer k;
        reg [95:0] command;
        begin
            command = {op, count, 16'd0, address, data};
            for (k = 0; k < 12; k = k + 1)
                body[body_length + k] = command[8 * (11 - k) +: 8];
            body_length = body_length + 12;
        end
    endtask

    task add_read(input [31:0] address);
        add_command(8'd1, 8'd0, address, 32'hA5A5_A5A5);
    endtask

    task add_write(input [31:0] address, input [31:0] data);
        add_command(8'd2, 8'd0, address, data);
    endtask

    task add_block(input [31:0] address, input [7:0] count);
        add_command(8'd3, count, address, 32'd0);
    endtask

    task assemble_request(input [7:0] kind, input [15:0] request_epoch, input [15:0] seq, input [15:0] nonce);
        integer k;
        begin
            put_ethernet(BOARD_MAC, 16'h0800);
            put_ipv4(8'd17, 16 + body_length);
            put16(34, peer_port);
            put16(36, REGISTER_PORT);
            put16(38, 16 + body_length);
            put16(40, 16'h0000);
            frame[42] = kind;
            frame[43] = 8'h00;
            put16(44, request_epoch);
            put16(46, seq);
            put16(48, nonce);
            for (k = 0; k < body_length; k = k + 1)
                frame[50 + k] = body[k];
            frame_length = 50 + body_length;
            pad_frame;
        end
    endtask

    // ANSWER CHECKS
    // Every IPv4 answer goes back to the MAC, address and port the request
    // came from, with TTL 64, DF, identification zero and UDP checksum zero.
    integer    ip_total;
    reg [7:0]  answer_kind;
    reg [7:0]  answer_status;
    reg [15:0] answer_epoch;
    reg [15:0] answer_seq;
    reg [15:0] answer_nonce;
    integer    answer_body;

    task check_ipv4_answer(input [7:0] protocol);
        integer k;
        integer expected_length;
        begin
            expect_mac(answer48(0), peer_mac, "destination MAC");
            expect_mac(answer48(6), BOARD_MAC, "source MAC");
            expect_value(answer16(12), 16'h0800, "ethertype");
            expect_value(answer[14], 8'h45, "IPv4 version and header length");
            ip_total = answer16(16);
            expected_length = 14 + ip_total < 60 ? 60 : 14 + ip_total;
            if (answer_length != expected_length)
                fail($sformatf("frame of %0d bytes for IPv4 total length %0d", answer_length, ip_total));
            for (k = 14 + ip_total; k < answer_length; k = k + 1)
                expect_value(answer[k], 8'h00, $sformatf("padding byte %0d", k));
            expect_value(answer16(18), 16'h0000, "IPv4 identification");
            expect_value(answer16(20), 16'h4000, "IPv4 flags and fragment offset");
            expect_value(answer[22], 8'd64, "TTL");
            expect_value(answer[23], protocol, "IPv4 protocol");
            expect_value(answer_sum(14, 20), 16'hFFFF, "IPv4 header checksum sum");
            expect_value(answer32(26), BOARD_IP, "source IP");
            expect_value(answer32(30), peer_ip, "destination IP");
        end
    endtask

    task check_udp_answer;
        begin
            check_ipv4_answer(8'd17);
            if (ip_total < 36)
                fail($sformatf("answer datagram of IPv4 length %0d", ip_total));
            expect_value(answer16(34), REGISTER_PORT, "UDP source port");
            expect_value(answer16(36), peer_port, "UDP destination port");
            expect_value(answer16(38), ip_total - 20, "UDP length");
            expect_value(answer16(40), 16'h0000, "UDP checksum");
            answer_kind   = answer[42];
            answer_status = answer[43];
            answer_epoch  = answer16(44);
            answer_seq    = answer16(46);
            answer_nonce  = answer16(48);
            answer_body   = ip_total - 36;
        end
    endtask

    // WORKER PROCESS
    // The worker polls on clk_host. Verilator 5.032 does not wake a
    // wait (work_busy) that is entered again in the time step the flag was
    // cleared, so a second job would hang.
    always @(posedge clk_host)
        if (work_busy) begin
            case (work)
                W_SEND:
                    transmit_frame(work_error_at, work_flip);
                W_FRAME:
                    take_frame(work_clocks, work_got);
                W_ANSWER: begin
                    take_frame(ANSWER_CLOCKS, work_got);
                    if (!work_got)
                        fail({"no answer to ", work_what});
                    check_udp_answer;
                end
                W_SILENCE:
                    wait_silence(work_what);
                default:
                    assemble_request(work_kind, work_epoch, work_seq, work_nonce);
            endcase
            work_busy = 1'b0;
        end

    task build_request(input [7:0] kind, input [15:0] request_epoch, input [15:0] seq, input [15:0] nonce);
        begin
            work_kind  = kind;
            work_epoch = request_epoch;
            work_seq   = seq;
            work_nonce = nonce;
            run_work(W_BUILD);
        end
    endtask

    task send_raw(input integer error_at, input [31:0] flip);
        begin
            work_error_at = error_at;
            work_flip     = flip;
            run_work(W_SEND);
        end
    endtask

    task send_frame;
        send_raw(-1, 32'd0);
    endtask

    task next_frame(input integer clocks, output reg got);
        begin
            work_clocks = clocks;
            run_work(W_FRAME);
            got = work_got;
        end
    endtask

    task receive_answer(input string what);
        begin
            work_what = what;
            run_work(W_ANSWER);
        end
    endtask

    task expect_silence(input string what);
        begin
            work_what = what;
            run_work(W_SILENCE);
        end
    endtask

    // HOST MODEL
    // The bench plays a host that keeps the rules: it adopts a SYNC answer
    // only while syncing and accepts an EXEC answer only when epoch,
    // number and nonce all match.
    reg [15:0] host_epoch = 16'd0;
    reg [15:0] host_seq   = 16'd0;
    reg [15:0] host_nonce = 16'd0;

    function host_accepts();
        host_accepts = answer_kind == K_EXEC_ANSWER && answer_epoch == host_epoch &&
                       answer_seq == host_seq && answer_nonce == host_nonce;
    endfunction

    // The EXEC body is kept, so a command can be sent again after a SYNC
    task send_sync(input [15:0] nonce);
        integer kept_body;
        begin
            kept_body   = body_length;
            body_length = 0;
            build_request(K_SYNC, 16'h0000, 16'h0000, nonce);
            body_length = kept_body;
            send_frame;
        end
    endtask

    task check_sync_answer(input [15:0] nonce);
        begin
            expect_value(answer_kind, K_SYNC_ANSWER, "SYNC answer kind");
            expect_value(answer_status, 8'h00, "SYNC answer status");
            expect_value(answer_nonce, nonce, "SYNC answer nonce");
            expect_value(answer_body, 0, "SYNC answer body length");
        end
    endtask

    task sync_with(input [15:0] nonce);
        begin
            send_sync(nonce);
            receive_answer("SYNC");
            check_sync_answer(nonce);
            host_epoch = answer_epoch;
            host_seq   = answer_seq;
            host_nonce = nonce;
        end
    endtask

    task send_exec;
        begin
            build_request(K_EXEC, host_epoch, host_seq, host_nonce);
            send_frame;
        end
    endtask

    task check_exec_answer(input [7:0] status);
        begin
            expect_value(answer_kind, K_EXEC_ANSWER, "EXEC answer kind");
            expect_value(answer_epoch, host_epoch, "EXEC answer epoch");
            expect_value(answer_seq, host_seq, "EXEC answer number");
            expect_value(answer_nonce, host_nonce, "EXEC answer nonce");
            expect_value(answer_status, status, "EXEC answer status");
            if (status != 8'h00)
                expect_value(answer_body, 0, "refused EXEC answer body length");
        end
    endtask

    task exec_expect(input [7:0] status);
        begin
            send_exec;
            receive_answer("EXEC");
            check_exec_answer(status);
            host_seq = host_seq + 16'd1;
        end
    endtask

    // Result k of a body of reads and writes
    task expect_result(input integer index, input [7:0] status, input [31:0] value, input string what);
        begin
            if (answer_body < 8 * (index + 1))
                fail($sformatf("%s: answer body of %0d bytes has no result %0d", what, answer_body, index));
            expect_value(answer32(50 + 8 * index), {status, 24'd0}, {what, ", status word"});
            expect_value(answer32(54 + 8 * index), value, what);
        end
    endtask

    task read_register(input [31:0] address, output [31:0] value);
        begin
            clear_body;
            add_read(address);
            exec_expect(8'h00);
            expect_value(answer_body, 8, "read answer body length");
            expect_value(answer32(50), 32'd0, $sformatf("status word of the read of 0x%08h", address));
            value = answer32(54);
        end
    endtask

    task write_register(input [31:0] address, input [31:0] value);
        begin
            clear_body;
            add_write(address, value);
            exec_expect(8'h00);
            expect_result(0, 8'h00, 32'd0, $sformatf("write of 0x%08h", address));
        end
    endtask

    // COUNTERS
    // A snapshot is one block read. Between two snapshots A and B,
    // frames_received counts the frames after A up to B included, and
    // exec_executed counts A and the EXECs between.
    reg [31:0] counter [0:8];
    reg [31:0] counter_before [0:8];

    task read_counters;
        integer k;
        begin
            for (k = 0; k < 9; k = k + 1)
                counter_before[k] = counter[k];
            clear_body;
            add_block(COUNTER_BASE, 8'd9);
            exec_expect(8'h00);
            expect_value(answer_body, 40, "counter block answer length");
            expect_value(answer32(50), 32'h0009_0000, "counter block header");
            for (k = 0; k < 9; k = k + 1)
                counter[k] = answer32(54 + 4 * k);
        end
    endtask

    task expect_counted(input integer index, input integer delta, input string name);
        if (counter[index] - counter_before[index] != delta)
            fail($sformatf("%s went up by %0d, expected %0d", name, counter[index] - counter_before[index], delta));
    endtask

    // BOARD RESET
    task board_reset;
        integer releases;
        begin
            releases  = host_reset_releases;
            lock_loss = 1'b1;
            wait (host_reset_releases == releases + 1);
            repeat (20) @(posedge clk_host);
        end
    endtask

    task startup;
        begin
            #100000;
            host_locked = 1'b1;
            wait (phy_reset_n === 1'b1);
            wait (host_reset === 1'b0 && clk120_reset === 1'b0 && clk80_reset === 1'b0);
            repeat (20) @(posedge clk_host);
            if (phy_low_clocks < PHY_RESET_CLOCKS || phy_low_clocks > PHY_RESET_CLOCKS + 2)
                fail($sformatf("phy_reset_n low for %0d clocks, expected %0d", phy_low_clocks, PHY_RESET_CLOCKS));
        end
    endtask

    `include "tb_host_cases.svh"

    // WATCHDOG
    integer limit_us;

    initial begin
        if (!$value$plusargs("limit_us=%d", limit_us))
            limit_us = 20000;
        repeat (limit_us) #1000000;
        fail($sformatf("time-out after %0d us of simulated time, %0d frames sent, %0d board frames, worker %s",
                       limit_us, frames_sent, tx_starts, work_busy ? "busy" : "idle"));
    end

    // MAIN
    initial begin
        if (!$value$plusargs("case=%s", case_name))
            case_name = "";
        if (case_name == "rx_clock_after_phy_reset") begin
            rx_clock_run   = 1'b0;
            rx_store_empty = 1'b1;
        end
        if ($test$plusargs("list")) begin
            list_cases;
            $finish;
        end else begin
            startup;
            run_case;
            if (!failed)
                $display("PASS %s", case_name);
            $finish;
        end
    end

endmodule
