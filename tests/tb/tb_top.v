// Self-checking top-level testbench: stimulus cases at the pins against the model's expected frames.
`timescale 1ps/1ps

module tb_top;

`include "tb_design.vh"
`include "model_seed.vh"
`include "frame_crc.vh"

    localparam real    CROSSING      = 25000.0;
    localparam real    FRAME_TIME    = 18.0 * CROSSING;
    localparam real    UNIT_INTERVAL = CROSSING / 12.0;
    localparam real    LATENCY_LIMIT = 48.0 * CROSSING;
    localparam integer MAX_EVENTS    = 1024;
    localparam integer MAX_WRITES    = 4096;
    localparam integer SLOTS         = 1024;
    localparam [15:0]  MARKER        = 16'hC5A3;

    localparam [1:0] FILLER = 2'd0,
                     PLAYED = 2'd1;      // a case event

    // SCHEDULED CROSSINGS INTO THE BANKS
    // The verdicts and accepted counts cross from clk120 into clk80 registers
    // of every bank that load on all but two window clocks of the other
    // parity's window. No capture edge may fall within 8.33 ns of a change.
    wire [31:0] bank_crossing_faults [0:15];
    wire [31:0] bank_crossing_captures [0:15];
    // The schedule breaks at a reset and at a jump of the event phase, and
    // the events in flight then are void, so the check rests for 200 clk120
    // clocks after either.
    reg  [5:0]  crossing_phase;
    integer     crossing_quiet;
    wire        crossing_active = !dut.clk80_reset && !dut.clk120_reset && crossing_quiet >= 200;

    initial crossing_quiet = 0;

    always @(posedge dut.clk120) begin
        crossing_phase <= dut.event_phase;
        if (dut.clk120_reset || dut.clk80_reset || dut.resync
            || dut.event_phase != (crossing_phase == 6'd53 ? 6'd0 : crossing_phase + 6'd1))
            crossing_quiet <= 0;
        else if (crossing_quiet < 200)
            crossing_quiet <= crossing_quiet + 1;
    end

    genvar crossing_bank;
    generate
        for (crossing_bank = 0; crossing_bank < 16; crossing_bank = crossing_bank + 1) begin : crossing_checks
            wire parity = dut.banks[crossing_bank].inserter.window_parity;
            wire accepted_busy = dut.banks[crossing_bank].inserter.accepted_busy;
            wire good_busy = dut.banks[crossing_bank].inserter.good_busy;

            capture_window #(.WIDTH(6)) accepted_even (
                .clock (dut.clk80), .enable (!(accepted_busy && parity)),
                .data (dut.banks[crossing_bank].inserter.accepted_count[5:0]), .active (crossing_active));
            capture_window #(.WIDTH(6)) accepted_odd (
                .clock (dut.clk80), .enable (!(accepted_busy && !parity)),
                .data (dut.banks[crossing_bank].inserter.accepted_count[11:6]), .active (crossing_active));
            capture_window #(.WIDTH(5)) good_even (
                .clock (dut.clk80), .enable (!(good_busy && parity)),
                .data (dut.banks[crossing_bank].inserter.link_good[4:0]), .active (crossing_active));
            capture_window #(.WIDTH(5)) good_odd (
                .clock (dut.clk80), .enable (!(good_busy && !parity)),
                .data (dut.banks[crossing_bank].inserter.link_good[9:5]), .active (crossing_active));

            assign bank_crossing_faults[crossing_bank] = accepted_even.faults + accepted_odd.faults
                                                         + good_even.faults + good_odd.faults;
            assign bank_crossing_captures[crossing_bank] = accepted_even.captures + good_even.captures;
        end
    endgenerate

    integer crossing_faults;
    integer crossing_captures;
    always @* begin : crossing_sum
        integer bank;
        crossing_faults = 0;
        crossing_captures = 0;
        for (bank = 0; bank < 16; bank = bank + 1) begin
            crossing_faults = crossing_faults + bank_crossing_faults[bank];
            crossing_captures = crossing_captures + bank_crossing_captures[bank];
        end
    end

    // FORMATTER WALK AGAINST BLOCK-RAM WRITES
    // A list that a bank writes into the copy after the formatter's walk has
    // begun and before the walk reads it reaches the frame in place of the
    // event's own list. Each such read for a valid frame is counted with the
    // walk's event number, and no run may have one.
    reg [127:0] walk_written [0:15];
    integer     walk_hits;
    integer     walk_hit_number;
    real        walk_hit_time;

    initial begin
        walk_hits = 0;
        walk_hit_number = -1;
        walk_hit_time = 0.0;
    end

    // A re-synchronization clears the captured event's valid bit, and a
    // frame that has started stays valid on the links.
    function walk_for_valid_frame();
        walk_for_valid_frame = `TB_WALK_FRAME_VALID || (`TB_FRAME_VALID && `TB_FRAME_NUMBER == `TB_WALK_NUMBER);
    endfunction

    genvar walk_bank;
    generate
        for (walk_bank = 0; walk_bank < 16; walk_bank = walk_bank + 1) begin : walk_checks
            initial walk_written[walk_bank] = 128'd0;

            always @(posedge dut.clk80)
                if (`TB_COPY_WRITE(walk_bank))
                    walk_written[walk_bank][`TB_COPY_ADDRESS(walk_bank)] = 1'b1;

            always @(posedge dut.clk120) begin
                if (`TB_WALK_BEGIN(walk_bank))
                    walk_written[walk_bank] = 128'd0;
                else if (`TB_WALK_READ(walk_bank) && walk_for_valid_frame()
                         && walk_written[walk_bank][`TB_WALK_ADDRESS(walk_bank)]) begin
                    walk_hits = walk_hits + 1;
                    walk_hit_number = {24'd0, `TB_WALK_NUMBER};
                    walk_hit_time = $realtime;
                end
            end
        end
    endgenerate

    // The formatter's state at the last re-synchronization
    integer resyncs_seen;
    integer resync_frame_number;
    reg     resync_frame_valid;
    reg     resync_walking;
    real    resync_walk_clocks;          // clk120 clocks from the last walk's begin
    real    walk_begin_time;

    always @(posedge dut.clk120)
        if (`TB_WALK_BEGIN(0))
            walk_begin_time = $realtime;

    initial resyncs_seen = 0;

    always @(posedge dut.clk120)
        if (`TB_RESYNC) begin : resync_state
            integer bank;
            resyncs_seen = resyncs_seen + 1;
            resync_frame_number = {24'd0, `TB_FRAME_NUMBER};
            resync_frame_valid = `TB_FRAME_VALID;
            resync_walk_clocks = ($realtime - walk_begin_time) / (CROSSING / 3.0);
            resync_walking = 1'b0;
            for (bank = 0; bank < 16; bank = bank + 1)
                if (walk_active(bank))
                    resync_walking = 1'b1;
        end

    function walk_active(input integer bank);
        case (bank)
            0: walk_active = `TB_WALK_ACTIVE(0);    1: walk_active = `TB_WALK_ACTIVE(1);
            2: walk_active = `TB_WALK_ACTIVE(2);    3: walk_active = `TB_WALK_ACTIVE(3);
            4: walk_active = `TB_WALK_ACTIVE(4);    5: walk_active = `TB_WALK_ACTIVE(5);
            6: walk_active = `TB_WALK_ACTIVE(6);    7: walk_active = `TB_WALK_ACTIVE(7);
            8: walk_active = `TB_WALK_ACTIVE(8);    9: walk_active = `TB_WALK_ACTIVE(9);
            10: walk_active = `TB_WALK_ACTIVE(10);  11: walk_active = `TB_WALK_ACTIVE(11);
            12: walk_active = `TB_WALK_ACTIVE(12);  13: walk_active = `TB_WALK_ACTIVE(13);
            14: walk_active = `TB_WALK_ACTIVE(14);  default: walk_active = `TB_WALK_ACTIVE(15);
        endcase
    endfunction

    ram_crossings ram_crossings ();

    // RESULTS
    integer passed;
    integer failed;
    integer messages;
    integer message_limit;
    string  last_failure;

    task check(input condition, input string what);
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                messages = messages + 1;
                last_failure = $sformatf("at %0.1f ns: %0s", $realtime / 1000.0, what);
                if (messages <= message_limit)
                    $display("FAIL %0s", last_failure);
                else if (messages == message_limit + 1)
                    $display("further failures are counted only");
            end
        end
    endtask

    function real absolute(input real value);
        absolute = value < 0.0 ? -value : value;
    endfunction

    // SETTINGS
    string  case_path, expected_path, scenario;
    reg     loopback;
    reg     selftest;
    real    latency_nominal;             // ps, used to match output frames to input events
    real    latency_given;               // ps, checked when not negative
    real    latency_tolerance;
    real    gap_bound;                   // ps between two output frames
    real    link_delay;                  // ps, base arrival delay of every input link
    integer skew_set;
    integer relocks;
    integer loss_after;                  // case event after which the crossing clock is lost
    real    loss_time;
    integer slip_link;
    integer repeats;
    integer loopback_events;
    real    train_timeout;
    integer selftest_corrupt;            // case event whose output the self-test spoils
    real    selftest_shift;              // ps added to the self-test outputs from case event 3 on
    integer spy_k;                       // events recorded after the spy trigger
    reg     latency_list;                // print the latency of every frame

    initial begin
        seed_random($sformatf("%m"));
        if (!$value$plusargs("scenario=%s", scenario))
            scenario = "case";
        loopback = scenario == "loopback";
        selftest = $test$plusargs("checker_selftest");
        latency_nominal   = 1000.0 * plusarg_or("latency_nominal_ns", 1150);
        latency_given     = plusarg_or("latency_ps", -1);
        latency_tolerance = plusarg_or("latency_tolerance_ps", 1000);
        gap_bound         = 1000.0 * plusarg_or("gap_bound_ns", 225);
        link_delay        = plusarg_or("link_delay_ps", 1000);
        skew_set          = plusarg_or("skew_set", -1);
        relocks           = plusarg_or("relocks", 0);
        loss_after        = plusarg_or("loss_after", -2);
        loss_time         = 1000.0 * plusarg_or("loss_ns", 2000);
        slip_link         = plusarg_or("slip_link", -1);
        repeats           = plusarg_or("repeats", 1);
        loopback_events   = plusarg_or("loopback_events", 40);
        train_timeout     = 1.0e6 * plusarg_or("train_timeout_us", 5000);
        selftest_corrupt  = plusarg_or("selftest_corrupt", -1);
        selftest_shift    = plusarg_or("selftest_shift_ps", 0);
        spy_k             = plusarg_or("spy_k", 30);
        latency_list      = $test$plusargs("latency_list");
    end

    // BOARD CLOCKS
    wire        clk_bx, bx_counter_reset, clk_clean;
    wire [11:0] crossing;
    wire        clk_osc, rgmii_rx_clk;

    timing_system timing (
        .clk_bx           (clk_bx),
        .bx_counter_reset (bx_counter_reset),
        .clk_clean        (clk_clean),
        .crossing         (crossing)
    );

    oscillator #(.FREQUENCY_HZ(125.0e6)) board_oscillator (.clock(clk_osc));
    oscillator #(.FREQUENCY_HZ(125.0e6)) phy_oscillator (.clock(rgmii_rx_clk));

    // INPUT LINKS
    reg  [863:0] input_frame [0:4];
    reg  [863:0] sent_frame [0:SLOTS-1][0:4];   // per slot, as the transmitters sent it
    integer      slots;                          // slots started since power-up
    reg  [4:0]   input_filler;
    wire [4:0]   frame_taken;
    wire [19:0]  rx_p;

    // Settings reach the transmitters through these arrays, because a
    // generate scope can only be named with a constant index.
    real    link_delays [0:4];
    real    lane_skews [0:4][0:3];
    real    tx_jitter;
    real    word0_times [0:4];
    real    exit_drifts [0:4][0:3];      // drift when each lane's last sweep left its eye
    integer sweep_taps [0:4][0:3];
    integer status_now;                  // status byte of every input frame, -1 keeps each frame's own
    event   configured;
    event   status_set;
    event   slip_now;

    genvar link;
    generate
        for (link = 0; link < 5; link = link + 1) begin : input_side
            link_transmitter #(.LINK(link)) transmitter (
                .clk_clean   (clk_clean),
                .crossing    (crossing),
                .frame       (input_frame[link]),
                .filler      (input_filler[link]),
                .frame_taken (frame_taken[link]),
                .lane        (rx_p[4 * link +: 4])
            );

            always @(configured) begin
                transmitter.link_delay = link_delays[link];
                transmitter.jitter = tx_jitter;
                transmitter.lane_skew[0] = lane_skews[link][0];
                transmitter.lane_skew[1] = lane_skews[link][1];
                transmitter.lane_skew[2] = lane_skews[link][2];
                transmitter.lane_skew[3] = lane_skews[link][3];
            end

            always @(status_set)
                transmitter.status_byte = status_now;

`ifdef TB_TRAINING_STATE
            always @(`TB_TRAINING_STATE(link)) note_training_state(link, `TB_TRAINING_STATE(link));
`endif

            // Taps of the sweep
`ifdef TB_DELAYF
            always @(`TB_DELAYF(link, 0).tap) note_tap(link, 0, `TB_DELAYF(link, 0).tap);
            always @(`TB_DELAYF(link, 1).tap) note_tap(link, 1, `TB_DELAYF(link, 1).tap);
            always @(`TB_DELAYF(link, 2).tap) note_tap(link, 2, `TB_DELAYF(link, 2).tap);
            always @(`TB_DELAYF(link, 3).tap) note_tap(link, 3, `TB_DELAYF(link, 3).tap);
`endif

            always @(slip_now)
                if (slip_link == link)
                    transmitter.slip = 1;

            // The slot counter moves on 1 ps later, so it still names this frame
            always @(frame_taken[link]) begin
                word0_times[link] = transmitter.word0_time;
                sent_frame[slots % SLOTS][link] = transmitter.sending;
            end
        end
    endgenerate

    // DESIGN
    wire [15:0] tx_p;
    wire        rgmii_rx_ctl, rgmii_tx_clk, rgmii_tx_ctl;
    wire [3:0]  rgmii_rxd, rgmii_txd;
    wire        phy_mdc, phy_reset_n;
    tri1        phy_mdio;

`ifndef TB_TOP_PARAMETERS
`define TB_TOP_PARAMETERS
`endif

    tcs_top `TB_TOP_PARAMETERS dut (
        .rx_p             (rx_p),
        .tx_p             (tx_p),
        .clk_bx           (clk_bx),
        .bx_counter_reset (bx_counter_reset),
        .clk_osc          (clk_osc),
        .rgmii_rx_clk     (rgmii_rx_clk),
        .rgmii_rx_ctl     (rgmii_rx_ctl),
        .rgmii_rxd        (rgmii_rxd),
        .rgmii_tx_clk     (rgmii_tx_clk),
        .rgmii_tx_ctl     (rgmii_tx_ctl),
        .rgmii_txd        (rgmii_txd),
        .phy_mdc          (phy_mdc),
        .phy_mdio         (phy_mdio),
        .phy_reset_n      (phy_reset_n)
    );

    rgmii_host register_host (
        .rgmii_rx_clk (rgmii_rx_clk),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rgmii_rxd    (rgmii_rxd),
        .rgmii_tx_clk (rgmii_tx_clk),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .rgmii_txd    (rgmii_txd),
        .phy_reset_n  (phy_reset_n)
    );

    // CHECKER SELF-TEST
    // Transmitter models send the expected frames with the nominal latency in
    // place of the design, which proves the checker without a design.
    reg  [863:0] selftest_frame [0:3];
    event        selftest_late;
    wire [3:0]   selftest_taken;
    wire [15:0]  selftest_lanes;

    genvar output_link;
    generate
        for (output_link = 0; output_link < 4; output_link = output_link + 1) begin : selftest_side
            link_transmitter #(.LINK(5 + output_link)) transmitter (
                .clk_clean   (clk_clean),
                .crossing    (crossing),
                .frame       (selftest_frame[output_link]),
                .filler      (1'b0),
                .frame_taken (selftest_taken[output_link]),
                .lane        (selftest_lanes[4 * output_link +: 4])
            );

            always @(configured) begin
                transmitter.enabled = selftest;
                transmitter.link_delay = link_delay + 10.0 * CROSSING;
            end

            always @(selftest_late)
                transmitter.next_link_delay = link_delay + 10.0 * CROSSING + selftest_shift;
        end
    endgenerate

    // OUTPUT LINKS
    reg          output_shift;               // planted fault of recover_window
    reg  [15:0]  output_late;
    wire [15:0]  output_lanes = output_shift ? output_late : selftest ? selftest_lanes : tx_p;

    initial output_shift = 1'b0;
    wire [863:0] received [0:3];
    wire [3:0]   frame_ready;

    generate
        for (output_link = 0; output_link < 4; output_link = output_link + 1) begin : output_side
            link_receiver #(.LINK(output_link)) receiver (
                .lane        (output_lanes[4 * output_link +: 4]),
                .frame       (received[output_link]),
                .frame_ready (frame_ready[output_link])
            );

            always @(frame_ready[output_link])
                if (receiver.frames > 0)
                    take_frame(output_link, received[output_link], receiver.frame_time, receiver.gap,
                               receiver.crc_ok);
        end
    endgenerate

    // CASE FILE
    integer      case_events;
    reg  [863:0] case_frame [0:MAX_EVENTS-1][0:4];
    integer      case_number [0:MAX_EVENTS-1];
    reg          case_valid [0:MAX_EVENTS-1];
    reg  [4:0]   case_unlocked [0:MAX_EVENTS-1];   // links sent without the marker
    integer      case_page [0:MAX_EVENTS-1];       // page written before the event, or -1
    integer      write_first [0:MAX_EVENTS];       // writes before event i are write_first[i] to write_first[i+1]-1
    integer      writes;
    integer      write_link [0:MAX_WRITES-1];
    integer      write_page [0:MAX_WRITES-1];
    integer      write_entry [0:MAX_WRITES-1];
    reg  [35:0]  write_value [0:MAX_WRITES-1];
    reg  [863:0] expected_frame [0:MAX_EVENTS-1][0:3];

    integer          file;
    reg [8*64-1:0]   token;
    reg [8*4096-1:0] rest_of_line;

    function starts_with_hash(input [8*64-1:0] text);
        integer index;
        reg found;
        begin
            starts_with_hash = 1'b0;
            found = 1'b0;
            for (index = 63; index >= 0; index = index - 1)
                if (!found && text[8 * index +: 8] != 8'd0) begin
                    found = 1'b1;
                    starts_with_hash = text[8 * index +: 8] == "#";
                end
        end
    endfunction

    // Reads the next token, skipping comments, and gives 0 at the end of the file.
    function integer next_token();
        integer code;
        begin
            code = $fscanf(file, "%s", token);
            while (code == 1 && starts_with_hash(token)) begin
                code = $fgets(rest_of_line, file);
                code = $fscanf(file, "%s", token);
            end
            next_token = (code == 1) ? 1 : 0;
        end
    endfunction

    function integer read_decimal(input string what, input string path);
        integer value;
        begin
            if ($fscanf(file, "%d", value) != 1)
                $fatal(1, "%0s: cannot read %0s", path, what);
            read_decimal = value;
        end
    endfunction

    function [63:0] read_hex(input string what, input string path);
        reg [63:0] value;
        begin
            if ($fscanf(file, "%h", value) != 1)
                $fatal(1, "%0s: cannot read %0s", path, what);
            read_hex = value;
        end
    endfunction

    // With +swap_pages every table line and page line names the other page,
    // so the case runs on page 1 and page 0 stays empty.
    reg swap_pages;

    initial swap_pages = $test$plusargs("swap_pages");

    task read_case;
        integer link_index, word_index, page_index, entry_index, frame_link;
        reg [63:0] value;
        begin
            file = $fopen(case_path, "r");
            if (file == 0)
                $fatal(1, "cannot read the case %0s", case_path);
            case_events = 0;
            writes = 0;
            write_first[0] = 0;
            case_page[0] = -1;
            while (next_token() != 0) begin
                if (token == "table") begin
                    if (writes == MAX_WRITES)
                        $fatal(1, "%0s: more than %0d table lines", case_path, MAX_WRITES);
                    link_index = read_decimal("table link", case_path);
                    page_index = read_decimal("table page", case_path);
                    entry_index = read_decimal("table entry", case_path);
                    value = read_hex("table value", case_path);
                    write_link[writes] = link_index;
                    write_page[writes] = swap_pages ? 1 - page_index : page_index;
                    write_entry[writes] = entry_index;
                    write_value[writes] = value[35:0];
                    writes = writes + 1;
                end else if (token == "page") begin
                    case_page[case_events] = read_decimal("page", case_path);
                    if (swap_pages)
                        case_page[case_events] = 1 - case_page[case_events];
                end else if (token == "event") begin
                    if (case_events == MAX_EVENTS)
                        $fatal(1, "%0s: more than %0d events", case_path, MAX_EVENTS);
                    case_number[case_events] = read_decimal("event number", case_path);
                    case_valid[case_events] = read_decimal("event valid", case_path) != 0;
                    value = read_hex("lock mask", case_path);
                    case_unlocked[case_events] = ~value[4:0];
                    for (link_index = 0; link_index < 5; link_index = link_index + 1) begin
                        if (next_token() == 0 || token != "frame")
                            $fatal(1, "%0s: event %0d needs five frame lines", case_path, case_events);
                        frame_link = read_decimal("frame link", case_path);
                        if (frame_link != link_index)
                            $fatal(1, "%0s: frame lines out of order", case_path);
                        for (word_index = 0; word_index < 54; word_index = word_index + 1) begin
                            value = read_hex("frame word", case_path);
                            case_frame[case_events][link_index][16 * word_index +: 16] = value[15:0];
                        end
                    end
                    case_events = case_events + 1;
                    write_first[case_events] = writes;
                    case_page[case_events] = -1;
                end else begin
                    $fatal(1, "%0s: unknown keyword %0s", case_path, token);
                end
            end
            $fclose(file);
            if (case_events == 0)
                $fatal(1, "%0s: no events", case_path);
        end
    endtask

    task read_expected;
        integer event_index, link_index, word_index, seen, skip, seen_token;
        reg [63:0] value;
        begin
            file = $fopen(expected_path, "r");
            if (file == 0)
                $fatal(1, "cannot read the expected file %0s", expected_path);
            seen = 0;
            while (next_token() != 0) begin
                if (token == "out") begin
                    event_index = read_decimal("event", expected_path);
                    link_index = read_decimal("link", expected_path);
                    if (event_index >= case_events || link_index > 3)
                        $fatal(1, "%0s: out line for event %0d link %0d", expected_path, event_index, link_index);
                    for (word_index = 0; word_index < 54; word_index = word_index + 1) begin
                        value = read_hex("word", expected_path);
                        expected_frame[event_index][link_index][16 * word_index +: 16] = value[15:0];
                    end
                    seen = seen + 1;
                end else if (token == "verdict") begin
                    for (skip = 0; skip < 3; skip = skip + 1)
                        seen_token = next_token();
                end else if (token == "count") begin
                    for (skip = 0; skip < 4; skip = skip + 1)
                        seen_token = next_token();
                end else begin
                    $fatal(1, "%0s: unknown keyword %0s", expected_path, token);
                end
            end
            $fclose(file);
            if (seen != 4 * case_events)
                $fatal(1, "%0s: %0d output frames for %0d events", expected_path, seen, case_events);
        end
    endtask

    // REGISTER ACCESS
    // Every transfer is an EXEC of the host model on the RGMII pins, and one
    // process at a time owns the host. Idempotent commands only, because the
    // host model sends a request again after a time-out.
    reg     host_busy;
    real    host_delay_low, host_delay_high;   // ps, a one-command EXEC from its send to the decoder request
    integer host_delay_samples;
    real    decoder_request_time;
    reg [31:0] decoder_request_address;

    initial begin
        host_busy = 1'b0;
        host_delay_samples = 0;
        host_delay_low = 0.0;
        host_delay_high = 0.0;
        decoder_request_time = 0.0;
        decoder_request_address = 32'd0;
    end

    // Probe of the decoder input, which the host port drives
    always @(posedge `TB_HOST_CLOCK)
        if (`TB_HOST_REQUEST) begin
            decoder_request_time = $realtime;
            decoder_request_address = `TB_HOST_ADDRESS;
        end

    task host_lock;
        begin
            while (host_busy)
                @(posedge rgmii_rx_clk);
            host_busy = 1'b1;
        end
    endtask

    task host_unlock;
        begin
            host_busy = 1'b0;
        end
    endtask

    // The caller owns the host and has filled the command list
    task automatic host_exec_at(input string what, input real send_time, output ok);
        begin
            register_host.exec_at(send_time, ok);
            check(ok && register_host.answer_status == 8'h00,
                  $sformatf("%0s answered over the host port (header status %0d, %0d tries)",
                            what, register_host.answer_status, register_host.exec_tries));
            ok = ok && register_host.answer_status == 8'h00;
        end
    endtask

    task automatic host_exec(input string what);
        reg ok;
        host_exec_at(what, 0.0, ok);
    endtask

    // A one-command write that ran at the first try, with the network
    // faults off, gives a sample of the delay from its send to the decoder
    // request.
    task automatic take_host_delay(input [31:0] address);
        real delay;
        begin
            delay = decoder_request_time - register_host.exec_started;
            if (register_host.exec_tries == 1 && decoder_request_address == address && !register_host.faults
                && register_host.exec_started > 0.0 && delay > 0.0) begin
                if (host_delay_samples == 0 || delay < host_delay_low)
                    host_delay_low = delay;
                if (host_delay_samples == 0 || delay > host_delay_high)
                    host_delay_high = delay;
                host_delay_samples = host_delay_samples + 1;
            end
        end
    endtask

    task automatic bus_access(input write, input [31:0] address, input [31:0] data,
                              output [31:0] read_data, output [1:0] status);
        reg ok;
        begin
            host_lock;
            register_host.clear;
            register_host.add(write ? 8'd2 : 8'd1, 8'd0, address, data);
            host_exec_at($sformatf("%0s of %h", write ? "write" : "read", address), 0.0, ok);
            if (ok && register_host.result_status[0] != 8'hFF) begin
                read_data = register_host.result_word[0];
                status = register_host.result_status[0][1:0];
                if (write)
                    take_host_delay(address);
            end else begin
                read_data = 32'd0;
                status = `TB_STATUS_NO_TARGET;
            end
            host_unlock;
        end
    endtask

    // A refused table write is answered with read data 1, so the read data
    // of every write must be zero as well.
    task automatic register_write(input [31:0] address, input [31:0] data);
        reg [31:0] answer;
        reg [1:0]  status;
        begin
            bus_access(1'b1, address, data, answer, status);
            check(status == `TB_STATUS_OK && answer == 32'd0,
                  $sformatf("write of %h to %h answered status %0d, data %h", data, address, status, answer));
        end
    endtask

    task automatic host_read(input [31:0] address, output [31:0] value);
        reg [1:0] status;
        begin
            bus_access(1'b0, address, 32'd0, value, status);
            check(status == `TB_STATUS_OK,
                  $sformatf("read of %h over the host port has status %0d", address, status));
        end
    endtask

    task automatic host_write(input [31:0] address, input [31:0] data);
        register_write(address, data);
    endtask

    // TIMED WRITE
    // The write is released so that it reaches the decoder at land_time,
    // from the shortest delay measured on earlier one-command writes. Faults are off
    // for it, because a retry would land a microsecond late. The caller owns
    // the host.
    task automatic timed_write(input [31:0] address, input [31:0] data, input real land_time,
                               output real landed);
        reg  ok, faults;
        real send_time;
        begin
            send_time = land_time - host_delay_low;
            check(host_delay_samples > 0, "no host delay measured before a timed write");
            check(send_time > $realtime, $sformatf("timed write to %h released %0.1f ns too late", address,
                                                 ($realtime - send_time) / 1000.0));
            faults = register_host.faults;
            register_host.faults = 1'b0;
            register_host.clear;
            register_host.add(8'd2, 8'd0, address, data);
            host_exec_at($sformatf("timed write of %h to %h", data, address), send_time, ok);
            register_host.faults = faults;
            check(ok && register_host.result_status[0] == 8'd0 && register_host.result_word[0] == 32'd0,
                  $sformatf("timed write of %h to %h has status %0d, data %h", data, address,
                            register_host.result_status[0], register_host.result_word[0]));
            check(decoder_request_address == address,
                  $sformatf("timed write to %h reached the decoder as %h", address, decoder_request_address));
            landed = decoder_request_time;
        end
    endtask

    // Table entries first to last-1 of one page (or any page for -1), 16
    // entries of two writes per EXEC. An entry takes effect with its high
    // word, so a retried EXEC writes the same entries again.
    task automatic table_writes(input integer first, input integer last, input integer page);
        integer index, entries, command;
        reg     ok;
        begin
            index = first;
            while (index < last) begin
                host_lock;
                register_host.clear;
                entries = 0;
                while (index < last && entries < 16) begin
                    if (page < 0 || write_page[index] == page) begin
                        register_host.add(8'd2, 8'd0, `TB_TABLE_ENTRY(write_link[index], write_page[index],
                                                                      write_entry[index]), write_value[index][31:0]);
                        register_host.add(8'd2, 8'd0, `TB_TABLE_ENTRY(write_link[index], write_page[index],
                                                                      write_entry[index]) + 32'd4,
                                          {28'd0, write_value[index][35:32]});
                        entries = entries + 1;
                    end
                    index = index + 1;
                end
                if (entries > 0) begin
                    host_exec_at($sformatf("table writes up to line %0d", index - 1), 0.0, ok);
                    for (command = 0; command < 2 * entries; command = command + 1)
                        check(register_host.result_status[command] == 8'd0 && register_host.result_word[command] == 32'd0,
                              $sformatf("table write to %h has status %0d, data %h",
                                        register_host.command_address[command], register_host.result_status[command],
                                        register_host.result_word[command]));
                end
                host_unlock;
            end
        end
    endtask

    task automatic links_locked(output all_locked);
        integer link_index;
        reg     ok;
        begin
            host_lock;
            register_host.clear;
            for (link_index = 0; link_index < 5; link_index = link_index + 1)
                register_host.add(8'd1, 8'd0, `TB_LINK_STATUS(link_index), 32'd0);
            host_exec_at("link status reads", 0.0, ok);
            all_locked = ok;
            for (link_index = 0; link_index < 5; link_index = link_index + 1)
                if (register_host.result_status[link_index] != 8'd0 || !register_host.result_word[link_index][0])
                    all_locked = 1'b0;
            host_unlock;
        end
    endtask

    task automatic wait_for_links(input string why);
        reg  all_locked;
        real started;
        begin
            started = $realtime;
            all_locked = 1'b0;
            while (!all_locked && $realtime - started < train_timeout) begin
                #2000000;
                links_locked(all_locked);
            end
            check(all_locked, $sformatf("all input links locked %0s", why));
            if (all_locked)
                $display("links locked %0s after %0.1f us", why, ($realtime - started) / 1.0e6);
        end
    endtask

    // FRAMES
    function [863:0] idle_frame();
        reg [863:0] words;
        begin
            words = 864'd0;
            words[15:0] = MARKER;
            words[31:16] = 16'h0080;
            words[16 * 53 +: 16] = frame_crc(words);
            idle_frame = words;
        end
    endfunction

    // An empty event as the design sends it, numbered and with no flags.
    function [863:0] empty_frame(input integer number);
        reg [863:0] words;
        begin
            words = 864'd0;
            words[15:0] = MARKER;
            words[31:24] = number[7:0];
            words[16 * 53 +: 16] = frame_crc(words);
            empty_frame = words;
        end
    endfunction

    // SLOTS
    // A slot is one frame period of the input links, numbered from power-up.
    real    slot_time [0:SLOTS-1];       // first bit of word 0, earliest link
    real    slot_start_time [0:SLOTS-1]; // when the slot's frames were taken
    real    slot_link_time [0:SLOTS-1][0:4];
    reg [1:0] slot_kind [0:SLOTS-1];
    integer slot_case [0:SLOTS-1];
    integer slot_number [0:SLOTS-1];
    reg [4:0] slot_error_allowed [0:SLOTS-1];
    reg [3:0] slot_received [0:SLOTS-1];
    reg       slot_free_running [0:SLOTS-1];   // sent before the board's first counter reset
    reg       slot_void [0:SLOTS-1];           // in flight at a re-synchronization, sent idle
    reg [3:0] slot_output_seen [0:SLOTS-1];      // any output frame with a good CRC, checked or not
    reg [863:0] received_frame [0:SLOTS-1][0:3];

    // In loopback an output link returns one input link of its own side.
    function integer loopback_source(input integer link_index);
`ifdef TB_LOOPBACK_LINK
        loopback_source = `TB_LOOPBACK_LINK(link_index);
`else
        loopback_source = link_index;
`endif
    endfunction

    // LATENCY
    // The output words follow clk120, so a latency is also taken less the
    // phase of the main PLLs, which the relock scenario moves. That steady
    // latency must be the same on every frame of an output link.
    real    latency_first [0:3];
    reg [3:0] latency_seen;
    integer latency_count;
    real    latency_low, latency_high;

    function real main_pll_phase();
`ifdef TB_LEFT_PLL
        main_pll_phase = selftest ? 0.0 : `TB_LEFT_PLL.lock_phase;
`else
        main_pll_phase = 0.0;
`endif
    endfunction

    task measure_latency(input integer slot, input integer link_index, input real arrival);
        real latency, steady;
        begin
            latency = loopback ? arrival - slot_link_time[slot % SLOTS][loopback_source(link_index)]
                               : arrival - slot_time[slot % SLOTS];
            steady = latency - main_pll_phase();
            if (!latency_seen[link_index]) begin
                latency_seen[link_index] = 1'b1;
                latency_first[link_index] = steady;
                $display("first latency on output link %0d: %0.3f ns (%0.3f crossings), %0.3f ns less the PLL phase",
                         link_index, latency / 1000.0, latency / CROSSING, steady / 1000.0);
                if (latency_given >= 0.0)
                    check(absolute(latency - latency_given) <= latency_tolerance,
                          $sformatf("latency %0.0f ps against the given %0.0f ps", latency, latency_given));
            end
            if (latency_count == 0 || latency < latency_low)
                latency_low = latency;
            if (latency_count == 0 || latency > latency_high)
                latency_high = latency;
            latency_count = latency_count + 1;
            if (latency_list)
                $display("latency of slot %0d case event %0d output link %0d: %0.1f ps", slot,
                         slot_case[slot % SLOTS], link_index, latency);
            check(absolute(steady - latency_first[link_index]) <= latency_tolerance,
                  $sformatf("latency less the PLL phase %0.0f ps in slot %0d on output link %0d, first was %0.0f ps",
                            steady, slot, link_index, latency_first[link_index]));
            if (!loopback)
                check(latency <= LATENCY_LIMIT,
                      $sformatf("latency %0.0f ps over 48 crossings", latency));
        end
    endtask

    // FRAME CHECK
    // A frame cut by a deliberate clock step or clock loss arrives with a bad
    // CRC and is only counted, from the disturbance until the links lock again.
    integer frames_checked, idle_frames, unmatched_idle, cut_frames, early_frames;
    reg     disturbed;
    real    check_after;                 // loopback frames before this are counted, not checked
    integer check_from_slot;             // frames of earlier input events are counted, not checked
    real    largest_gap [0:3];
    reg [3:0] grid_move;                 // output links that may show the gap of a grid move
    integer   grid_move_slot;

    // Slots around a re-synchronization that moves the grid, whose frames
    // are only counted and must be whole
    integer quiet_from_slot, quiet_to_slot;
    integer quiet_frames;

    initial begin
        quiet_from_slot = -1;
        quiet_to_slot = -1;
        quiet_frames = 0;
    end

    function in_quiet_window(input integer best);
        in_quiet_window = quiet_from_slot >= 0
                          && ((best >= quiet_from_slot && best <= quiet_to_slot)
                              || (best < 0 && slots >= quiet_from_slot && slots <= quiet_to_slot + 8));
    endfunction

    function integer first_difference(input [863:0] wanted, input [863:0] got);
        integer index;
        begin
            first_difference = -1;
            for (index = 53; index >= 0; index = index - 1)
                if (wanted[16 * index +: 16] != got[16 * index +: 16])
                    first_difference = index;
        end
    endfunction

    function integer matching_slot(input integer link_index, input [863:0] words, input real arrival);
        integer slot, best, number;
        real    distance, best_distance;
        begin
            best = -1;
            best_distance = FRAME_TIME;
            if (loopback) begin
                number = {24'd0, words[31:24]};
                for (slot = slots - 1; slot >= 0 && slot > slots - 16; slot = slot - 1)
                    if (best < 0 && slot_number[slot % SLOTS] % 256 == number
                        && slot_link_time[slot % SLOTS][loopback_source(link_index)] < arrival)
                        best = slot;
            end else begin
                for (slot = slots - 1; slot >= 0 && slot > slots - 16; slot = slot - 1) begin
                    distance = absolute(arrival - latency_nominal - slot_time[slot % SLOTS]);
                    if (distance < best_distance) begin
                        best = slot;
                        best_distance = distance;
                    end
                end
                if (best_distance > FRAME_TIME / 2.0)
                    best = -1;
            end
            matching_slot = best;
        end
    endfunction

    task take_frame(input integer link_index, input [863:0] words, input real arrival, input real gap,
                    input crc_ok);
        integer best, number, word_index;
        reg     empty;
        reg [863:0] reference;
        begin
            frames_checked = frames_checked + 1;
            best = matching_slot(link_index, words, arrival);
            if (best >= 0 && crc_ok) begin
                received_frame[best % SLOTS][link_index] = words;
                slot_output_seen[best % SLOTS][link_index] = 1'b1;
            end

            // Around the grid move every frame must be whole, checked or not.
            if (grid_move[link_index] && slots <= grid_move_slot + 4)
                check(crc_ok, $sformatf("frame with a bad CRC at the grid move on output link %0d", link_index));

            if ((loopback && arrival < check_after) || (!loopback && (best < 0 ? slots : best) < check_from_slot)) begin
                early_frames = early_frames + 1;
            end else if (in_quiet_window(best)) begin
                quiet_frames = quiet_frames + 1;
                check(crc_ok, $sformatf("frame with a bad CRC around a re-synchronization on output link %0d",
                                        link_index));
            end else if (!crc_ok && disturbed) begin
                cut_frames = cut_frames + 1;
            end else begin
                // The first counter reset moves the grid of a board that ran
                // unsynchronized. The frame in progress is finished, and the
                // link is silent up to the new grid, less than a frame later.
                if (gap > gap_bound && grid_move[link_index] && slots <= grid_move_slot + 4
                    && gap < FRAME_TIME) begin
                    grid_move[link_index] = 1'b0;
                    $display("grid move on output link %0d: gap of %0.1f ns", link_index, gap / 1000.0);
                end else if (gap >= 0.0) begin
                    check(gap <= gap_bound, $sformatf("gap of %0.1f ns before a frame on output link %0d",
                                                      gap / 1000.0, link_index));
                    if (gap > largest_gap[link_index])
                        largest_gap[link_index] = gap;
                end

                if (words == idle_frame() && (best < 0 || slot_kind[best % SLOTS] == FILLER)) begin
                    idle_frames = idle_frames + 1;
                    if (best < 0)
                        unmatched_idle = unmatched_idle + 1;
                end else if (best < 0) begin
                    check(1'b0, $sformatf("frame on output link %0d matches no input event (word 1 %h)",
                                          link_index, words[31:16]));
                end else begin
                    check(!slot_received[best % SLOTS][link_index],
                          $sformatf("second frame for slot %0d on output link %0d", best, link_index));
                    slot_received[best % SLOTS][link_index] = 1'b1;

                    if (loopback) begin
                        check(words == empty_frame(slot_number[best % SLOTS]),
                              $sformatf("loopback frame of slot %0d on output link %0d", best, link_index));
                        measure_latency(best, link_index, arrival);
                    end else if (slot_kind[best % SLOTS] == PLAYED) begin
                        word_index = first_difference(expected_frame[slot_case[best % SLOTS]][link_index], words);
                        check(word_index < 0,
                              $sformatf("case event %0d output link %0d word %0d is %h, expected %h",
                                        slot_case[best % SLOTS], link_index, word_index,
                                        words[16 * (word_index < 0 ? 0 : word_index) +: 16],
                                        expected_frame[slot_case[best % SLOTS]][link_index][16 * (word_index < 0 ? 0 : word_index) +: 16]));
                        if (words != idle_frame())
                            measure_latency(best, link_index, arrival);
                    end else begin
                        // A filler event has no cells, so only link-error flags of
                        // links that were disturbed on purpose may be set.
                        number = slot_number[best % SLOTS];
                        empty = words[15:0] == MARKER && words[31:24] == number[7:0]
                                && words[23:16] == {1'b0, slot_error_allowed[best % SLOTS] & words[22:18], 2'b00}
                                && words[16 * 2 +: 16 * 51] == 816'd0
                                && words[16 * 53 +: 16] == frame_crc(words);
                        // The report names the first word that differs from an
                        // empty frame with the received word 1.
                        reference = empty_frame(number);
                        reference[31:16] = words[31:16];
                        reference[16 * 53 +: 16] = frame_crc(reference);
                        word_index = first_difference(reference, words);
                        check(empty, $sformatf("filler slot %0d (event %0d) on output link %0d is not empty (word 1 %h, word %0d %h)",
                                               best, number, link_index, words[31:16], word_index,
                                               words[16 * (word_index < 0 ? 0 : word_index) +: 16]));
                        if (empty)
                            measure_latency(best, link_index, arrival);
                    end
                end
            end
        end
    endtask

    // Every case event must have its four output frames within eight slots,
    // except one sent while the board ran unsynchronized, whose frame can
    // fall into the gap of the grid move.
    task check_complete(input integer slot);
        if (slot_kind[slot % SLOTS] == PLAYED && !slot_free_running[slot % SLOTS] && !slot_void[slot % SLOTS])
            check(slot_received[slot % SLOTS] == 4'hF,
                  $sformatf("case event %0d (slot %0d) got frames on output links %b only",
                            slot_case[slot % SLOTS], slot, slot_received[slot % SLOTS]));
    endtask

    // SCHEDULER
    // At the start of every slot the frames of the next one are chosen. A
    // case event goes out only when the front-end event number is its own,
    // its table writes are done and its page select has been written.
    integer case_index;
    integer case_passes;
    reg     play_enabled;
    reg     hold_case;
    reg     board_synchronized;
    reg     writes_running;
    integer writes_done_for;             // table writes done for this case event
    integer page_done_for;               // page select written for this case event
    integer last_case_slot;
    integer pause_after;
    event   slot_started;
    event   paused;

    reg [1:0] next_kind;
    integer   next_case, next_number;
    reg [4:0] slot_error_allowed_mask;       // links whose error flag a filler may carry
    integer chosen_link;

    task choose_next_slot;
        integer wanted;
        begin
            next_kind = FILLER;
            next_case = -1;
            next_number = timing.upcoming_event();
            if (play_enabled && !hold_case && case_index < case_events
                && writes_done_for >= case_index && page_done_for >= case_index) begin
                wanted = case_number[case_index];

                // First event, or a new numbering after events sent as idle
                if (case_valid[case_index] && wanted == 0
                    && (!board_synchronized || (case_index > 0 && !case_valid[case_index - 1]))) begin
                    if (!board_synchronized) begin
                        grid_move = 4'hF;
                        grid_move_slot = slots;
                    end
                    timing.counter_reset_at_frame_end;
                    timing.orbit_resets = 1'b1;
                    board_synchronized = 1'b1;
                    next_number = 0;
                end else if (!case_valid[case_index] && !board_synchronized && next_number != wanted) begin
                    timing.renumber_at_frame_end(wanted);
                    next_number = wanted;
                end else if (case_valid[case_index] && !board_synchronized) begin
                    $fatal(1, "%0s: the first valid event must be number 0", case_path);
                end

                if (next_number == wanted) begin
                    next_kind = PLAYED;
                    next_case = case_index;
                    last_case_slot = slots;
                    case_index = case_index + 1;
                    if (case_index == pause_after + 1) begin
                        hold_case = 1'b1;
                        -> paused;
                    end
                end
            end
        end
    endtask

    task prepare_next_frames;
        integer link_index;
        reg [863:0] words;
        begin
            for (link_index = 0; link_index < 5; link_index = link_index + 1) begin
                input_filler[link_index] = next_kind == FILLER;
                if (next_kind == PLAYED)
                    input_frame[link_index] = case_frame[next_case][link_index];
            end

            // The self-test sends now what the design would send for the slot
            // two back, 10 crossings late, which is 46 crossings after it.
            for (link_index = 0; link_index < 4; link_index = link_index + 1) begin
                words = idle_frame();
                if (slots >= 2 && slot_kind[(slots - 2) % SLOTS] == PLAYED) begin
                    words = expected_frame[slot_case[(slots - 2) % SLOTS]][link_index];
                    if (slot_case[(slots - 2) % SLOTS] == 3 && link_index == 0 && selftest_shift != 0.0)
                        -> selftest_late;
                    if (slot_case[(slots - 2) % SLOTS] == selftest_corrupt && link_index == 1)
                        words[16 * 20 +: 16] = ~words[16 * 20 +: 16];
                end else if (slots >= 2 && board_synchronized) begin
                    words = empty_frame(slot_number[(slots - 2) % SLOTS]);
                end
                selftest_frame[link_index] = words;
            end
        end
    endtask

    // The page select of a case event must reach the board 200 ns into the
    // slot before it, after the board has started the previous event on the
    // old page. A datagram takes longer than that to arrive, so the request
    // is made a few slots ahead, for a target slot whose start is known, and
    // the write is released to land there. The case event is held until the
    // target slot has started.
    integer write_request;
    integer page_request;
    integer page_target;                 // slot in which the page select lands
    integer page_lead;                   // slots between the send decision and the target
    integer pages_landed;
    integer page_previous_slot;          // slot of the case event before it
    real    page_offset_low, page_offset_high;   // ps from the target slot start

    localparam real PAGE_OFFSET = 200000.0;
    real    page_late;                   // ps, planted fault that moves every timed page select

    initial page_late = 1000.0 * plusarg_or("page_late_ns", 0);

    function integer orbit_events();
        orbit_events = timing.orbit_length / 18;
    endfunction

    function integer events_ahead(input integer number);
        events_ahead = ((number % orbit_events()) + orbit_events()) % orbit_events();
    endfunction

    function real slot_period();
        slot_period = FRAME_TIME / (1.0 + timing.ppm * 1.0e-6);
    endfunction

    // Slots from the send decision to the target, enough to cover the
    // datagram's delay with 100 ns to spare.
    function integer lead_slots();
        real reach;
        begin
            reach = (host_delay_samples > 0 ? host_delay_high : 1.0e6) - PAGE_OFFSET + 100000.0;
            lead_slots = 0;
            while (lead_slots * FRAME_TIME < reach)
                lead_slots = lead_slots + 1;
        end
    endfunction

    // Runs at a slot start once the next slot is chosen. The case events
    // ahead go out in the first slot with their number as long as they need
    // no table line, so the slot before each is known from here, and the
    // page select of one of them can be sent early enough. If the page line
    // belongs to the next case event and its slot is too close, the event
    // waits an orbit.
    task request_page;
        integer ahead, target, previous_slot, previous_number, event_slot;
        reg     predictable;
        begin
            previous_slot = slots;
            previous_number = next_number;
            predictable = play_enabled && !hold_case && page_request < 0;
            for (ahead = case_index; ahead < case_events && ahead <= case_index + 8 && predictable;
                 ahead = ahead + 1) begin
                if (ahead == case_index ? writes_done_for < ahead && write_first[ahead] != write_first[ahead + 1]
                                        : write_first[ahead] != write_first[ahead + 1])
                    predictable = 1'b0;
                if (predictable && case_page[ahead] >= 0 && page_done_for < ahead) begin
                    target = previous_slot + events_ahead(case_number[ahead] - 1 - previous_number);
                    if (target - lead_slots() >= slots - 1 || ahead == case_index) begin
                        if (target - lead_slots() < slots - 1)
                            target = target + orbit_events();
                        page_lead = lead_slots();
                        page_target = target;
                        page_request = ahead;
                    end
                    predictable = 1'b0;
                end
                if (!board_synchronized || !case_valid[ahead] || case_number[ahead] == 0 || pause_after == ahead)
                    predictable = 1'b0;
                event_slot = previous_slot + events_ahead(case_number[ahead] - previous_number);
                if (event_slot == previous_slot)
                    event_slot = event_slot + orbit_events();
                previous_slot = event_slot;
                previous_number = case_number[ahead];
            end
        end
    endtask

    always begin : page_writer
        real land, landed, offset;
        wait (page_request >= 0);
        host_lock;
        while (slots - 1 < page_target - page_lead)
            @(slot_started);
        land = slot_start_time[(page_target - page_lead) % SLOTS] + page_lead * slot_period() + PAGE_OFFSET
               + page_late;
        timed_write(`TB_PAGE_SELECT, `TB_PAGE_VALUE(case_page[page_request]), land, landed);
        host_unlock;
        offset = landed - slot_start_time[page_target % SLOTS];
        check(slots - 1 >= page_target && offset >= PAGE_OFFSET - 50000.0 && offset <= PAGE_OFFSET + 50000.0,
              $sformatf("page select of case event %0d landed %0.1f ns into slot %0d, wanted %0.1f ns",
                        page_request, offset / 1000.0, page_target, PAGE_OFFSET / 1000.0));
        $display("page select of case event %0d landed %0.1f ns into slot %0d, sent from slot %0d, case event %0d in slot %0d",
                 page_request, offset / 1000.0, page_target, page_target - page_lead, page_request - 1,
                 page_previous_slot);
        if (pages_landed == 0 || offset < page_offset_low)
            page_offset_low = offset;
        if (pages_landed == 0 || offset > page_offset_high)
            page_offset_high = offset;
        pages_landed = pages_landed + 1;
        page_request = -1;
    end

    integer write_index;

    always begin
        wait (write_request >= 0);
        table_writes(write_first[write_request], write_first[write_request + 1], -1);
        writes_done_for = write_request;
        write_request = -1;
        writes_running = 1'b0;
    end

    initial begin
        slots = 0;
        case_index = 0;
        case_passes = 0;
        play_enabled = 1'b0;
        hold_case = 1'b0;
        board_synchronized = 1'b0;
        writes_running = 1'b0;
        writes_done_for = 0;
        page_done_for = 0;
        page_target = -1;
        page_lead = 0;
        pages_landed = 0;
        last_case_slot = -1;
        pause_after = -2;
        write_request = -1;
        page_request = -1;
        next_kind = FILLER;
        next_case = -1;
        input_filler = 5'h1F;
        slot_error_allowed_mask = 5'd0;
        for (chosen_link = 0; chosen_link < 5; chosen_link = chosen_link + 1)
            input_frame[chosen_link] = 864'd0;
        for (chosen_link = 0; chosen_link < 4; chosen_link = chosen_link + 1)
            selftest_frame[chosen_link] = 864'd0;
    end

    always @(frame_taken[0]) if (input_side[0].transmitter.frames_sent > 0) begin
        // Every transmitter has taken its frame one step later in this time step.
        #1;
        slot_time[slots % SLOTS] = word0_times[0];
        for (chosen_link = 0; chosen_link < 5; chosen_link = chosen_link + 1) begin
            slot_link_time[slots % SLOTS][chosen_link] = word0_times[chosen_link];
            if (slot_link_time[slots % SLOTS][chosen_link] < slot_time[slots % SLOTS])
                slot_time[slots % SLOTS] = slot_link_time[slots % SLOTS][chosen_link];
        end
        if (slots >= 8)
            check_complete(slots - 8);
        slot_kind[slots % SLOTS] = next_kind;
        slot_case[slots % SLOTS] = next_case;
        slot_number[slots % SLOTS] = {20'd0, crossing} / 18;
        slot_error_allowed[slots % SLOTS] = slot_error_allowed_mask;
        slot_received[slots % SLOTS] = 4'd0;
        slot_free_running[slots % SLOTS] = !board_synchronized;
        slot_void[slots % SLOTS] = 1'b0;
        slot_output_seen[slots % SLOTS] = 4'd0;
        if (next_kind == PLAYED && next_case > 0 && case_page[next_case] >= 0)
            check(page_target == slots - 1, $sformatf("case event %0d went out in slot %0d, its page select was for slot %0d",
                                                      next_case, slots, page_target));
        if (next_kind == PLAYED) begin
            slot_error_allowed_mask = slot_error_allowed_mask | case_unlocked[next_case];
            check(slot_number[slots % SLOTS] == case_number[next_case],
                  $sformatf("case event %0d went out as event %0d", next_case, slot_number[slots % SLOTS]));
            last_case_slot = slots;
        end
        slot_start_time[slots % SLOTS] = $realtime;
        slots = slots + 1;
        -> slot_started;

        // A timed page select lands in this slot, after the event before
        if (page_request >= 0 && page_target == slots - 1) begin
            check(case_index >= page_request,
                  $sformatf("page select of case event %0d lands before case event %0d was sent",
                            page_request, page_request - 1));
            page_done_for = page_request;
            page_previous_slot = last_case_slot;
        end

        // Table writes of the next case event start once the previous one
        // is on its way, and its page select follows them.
        if (play_enabled && case_index < case_events && writes_done_for < case_index && !writes_running) begin
            if (write_first[case_index] == write_first[case_index + 1]) begin
                writes_done_for = case_index;
            end else begin
                writes_running = 1'b1;
                write_request = case_index;
            end
        end
        if (play_enabled && case_index < case_events && writes_done_for >= case_index
            && page_done_for < case_index && case_page[case_index] < 0)
            page_done_for = case_index;
        choose_next_slot;
        prepare_next_frames;
        request_page;
    end

    // MODEL SETTINGS
    integer link_index, lane_index;
    real    skew_pattern [0:3];
    real    main_phase;                  // ps, main PLL outputs after the reference
    real    main_phase_spread;           // ps, drawn again before every relock
    real    right_extra;                 // ps, right main PLL after the left one

    // Both main PLLs share the reference, so a new phase moves them together
    // and the right one keeps its own static lag, as the routing gives it.
    task draw_main_phase;
        real phase;
        begin
            phase = main_phase + main_phase_spread * uniform();
`ifdef TB_LEFT_PLL
            `TB_LEFT_PLL.phase_offset = phase;
            `TB_RIGHT_PLL.phase_offset = phase + right_extra;
`endif
        end
    endtask

    task configure_models;
        begin
            timing.ppm = plusarg_or("ts_ppm", 0);
            timing.jitter = plusarg_or("ts_jitter_ps", 0);
            timing.board_lag = {32'd0, plusarg_or("board_lag", 0)};
            timing.orbit_length = plusarg_or("orbit_length", 3564);
            board_oscillator.ppm = plusarg_or("osc_ppm", 0);
            phy_oscillator.ppm = plusarg_or("phy_ppm", 0);
            tx_jitter = plusarg_or("tx_jitter_ps", 0);
            main_phase = plusarg_or("main_phase_ps", 4000);
            main_phase_spread = plusarg_or("main_phase_spread_ps", 0);
            right_extra = plusarg_or("right_pll_extra_ps", 0);
            draw_main_phase;
            skew_pattern[0] = 0.0;
            skew_pattern[1] = 1100.0;
            skew_pattern[2] = 2300.0;
            skew_pattern[3] = 3700.0;
            for (link_index = 0; link_index < 5; link_index = link_index + 1) begin
                link_delays[link_index] = link_delay;
                for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1)
                    lane_skews[link_index][lane_index] = 0.0;

                // Every link lands on another bit of its nibble, and the lane
                // skews stay under the 4 ns that the lane deskew covers.
                if (skew_set >= 0) begin
                    link_delays[link_index] = link_delay + ((link_index + skew_set) % 4) * UNIT_INTERVAL
                                              + 150.0 * skew_set;
                    for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1)
                        lane_skews[link_index][lane_index] = skew_pattern[(lane_index + link_index + skew_set) % 4];
                end
            end
            -> configured;
        end
    endtask

    // LONG RUN
    integer moves_at_lock [0:19];
    integer moves_now [0:19];

    task sample_moves(input at_lock);
        begin
`ifdef TB_DELAYF
            for (link_index = 0; link_index < 20; link_index = link_index + 1)
                moves_now[link_index] = -1;
            moves_now[0]  = `TB_DELAYF(0, 0).moves;  moves_now[1]  = `TB_DELAYF(0, 1).moves;
            moves_now[2]  = `TB_DELAYF(0, 2).moves;  moves_now[3]  = `TB_DELAYF(0, 3).moves;
            moves_now[4]  = `TB_DELAYF(1, 0).moves;  moves_now[5]  = `TB_DELAYF(1, 1).moves;
            moves_now[6]  = `TB_DELAYF(1, 2).moves;  moves_now[7]  = `TB_DELAYF(1, 3).moves;
            moves_now[8]  = `TB_DELAYF(2, 0).moves;  moves_now[9]  = `TB_DELAYF(2, 1).moves;
            moves_now[10] = `TB_DELAYF(2, 2).moves;  moves_now[11] = `TB_DELAYF(2, 3).moves;
            moves_now[12] = `TB_DELAYF(3, 0).moves;  moves_now[13] = `TB_DELAYF(3, 1).moves;
            moves_now[14] = `TB_DELAYF(3, 2).moves;  moves_now[15] = `TB_DELAYF(3, 3).moves;
            moves_now[16] = `TB_DELAYF(4, 0).moves;  moves_now[17] = `TB_DELAYF(4, 1).moves;
            moves_now[18] = `TB_DELAYF(4, 2).moves;  moves_now[19] = `TB_DELAYF(4, 3).moves;
            for (link_index = 0; link_index < 20; link_index = link_index + 1)
                if (at_lock)
                    moves_at_lock[link_index] = moves_now[link_index];
                else
                    check(moves_now[link_index] == moves_at_lock[link_index],
                          $sformatf("input lane %0d moved its delay %0d times while locked",
                                    link_index, moves_now[link_index] - moves_at_lock[link_index]));
`else
            if (!at_lock)
                check(1'b0, "tap moves cannot be watched, TB_DELAYF is not defined");
`endif
        end
    endtask

    // LINK STATUS BYTE
    // The change time and the drift start are drawn from a stream of their
    // own, so a run keeps its other draws whether or not it asks for them.
    integer status_first, status_second;
    real    status_change_time;
    real    drift_start_time;            // ps after power-up, or negative to drift from the first lock
    integer status_toggle_clocks;        // clk120 clocks between switches of the byte, 0 for none
    integer status_toggle_offset;        // drawn start of the switching in clk120 clocks
    integer schedule_state;

    function real schedule_uniform();
        schedule_uniform = $itor($random(schedule_state)) / 2147483648.0;
    endfunction

    function real schedule_time(input string low_name, input string high_name, input string fixed_name);
        real low, high;
        begin
            low = plusarg_or(low_name, -1);
            high = plusarg_or(high_name, low);
            schedule_time = 1.0e6 * (low + (high - low) * (schedule_uniform() + 1.0) / 2.0);
            if (low < 0.0)
                schedule_time = 1.0e6 * plusarg_or(fixed_name, -1);
        end
    endfunction

    initial begin : status_schedule
        reg [7:0] value;
        if (!$value$plusargs("seed=%d", schedule_state))
            schedule_state = 1;
        schedule_state = schedule_state * 31 + 40503;
        status_first = -1;
        status_second = -1;
        if ($value$plusargs("status_byte=%h", value))
            status_first = {24'd0, value};
        if ($value$plusargs("status_change=%h", value))
            status_second = {24'd0, value};
        status_change_time = schedule_time("status_change_low_us", "status_change_high_us", "status_change_us");
        drift_start_time = schedule_time("drift_start_low_us", "drift_start_high_us", "drift_start_us");
        status_toggle_clocks = plusarg_or("status_toggle_clocks", 0);
        status_toggle_offset = $rtoi($floor((schedule_uniform() + 1.0) / 2.0 * status_toggle_clocks));

        // The transmitters wait on the event from time 0 on
        #1;
        status_now = status_first;
        -> status_set;
        if (status_toggle_clocks > 0) begin
            if (status_first < 0 || status_second < 0)
                $fatal(1, "+status_toggle_clocks needs +status_byte and +status_change");
            $display("input status byte switches between %02h and %02h every %0d clk120 clocks, first at %0.3f us",
                     status_first[7:0], status_second[7:0], status_toggle_clocks,
                     (status_toggle_clocks + status_toggle_offset) * CROSSING / 3.0e6);
            #((status_toggle_clocks + status_toggle_offset) * CROSSING / 3.0 - 1.0);
            forever begin
                status_now = status_now == status_first ? status_second : status_first;
                -> status_set;
                #(status_toggle_clocks * CROSSING / 3.0);
            end
        end else if (status_second >= 0) begin
            if (status_change_time < 0.0)
                $fatal(1, "+status_change needs +status_change_us or +status_change_low_us");
            #(status_change_time - $realtime);
            status_now = status_second;
            -> status_set;
            $display("input status byte %02h from %0.3f us on", status_second[7:0], $realtime / 1.0e6);
        end
    end

    // LOCK TIME AND TRAINING SEQUENCE
    // Both checks probe the training state inside each link trainer. A link
    // locks when it first reaches state 4. Its states up to then are kept
    // with repeats merged and the reset state 0 left out.
    localparam integer STATE_LIMIT = 32;

    real    lock_limit;                  // ps after the training start, checked when not negative
    reg     sequence_check;
    reg     sequence_valid;              // the expected list could be read
    string  expected_text;
    integer expected_states [0:STATE_LIMIT-1];
    integer expected_count;
    integer seen_states [0:4][0:STATE_LIMIT-1];
    integer seen_count [0:4];
    integer last_state [0:4];
    real    training_start [0:4];        // ps, first state other than 0, negative before
    real    lock_time [0:4];             // ps, first state 4, negative before

    initial begin : lock_settings
        integer position, value, link_number;
        reg     digits;
        reg [7:0] character;
        lock_limit = 1.0e6 * plusarg_or("lock_limit_us", -1);
        sequence_check = $value$plusargs("training_sequence=%s", expected_text);
        sequence_valid = sequence_check;
        expected_count = 0;
        value = 0;
        digits = 1'b0;
        if (sequence_check) begin
            for (position = 0; position <= expected_text.len(); position = position + 1) begin
                character = position < expected_text.len() ? expected_text[position] : ",";
                if (character >= "0" && character <= "9") begin
                    value = 10 * value + character - "0";
                    digits = 1'b1;
                end else if (character == "," && digits && expected_count < STATE_LIMIT) begin
                    expected_states[expected_count] = value;
                    expected_count = expected_count + 1;
                    value = 0;
                    digits = 1'b0;
                end else begin
                    sequence_valid = 1'b0;
                end
            end
        end
        for (link_number = 0; link_number < 5; link_number = link_number + 1) begin
            seen_count[link_number] = 0;
            last_state[link_number] = 0;
            training_start[link_number] = -1.0;
            lock_time[link_number] = -1.0;
        end
    end

    task automatic note_training_state(input integer link_number, input [2:0] state);
        integer count;
        begin
            count = seen_count[link_number];
            if (lock_time[link_number] < 0.0 && ^state !== 1'bx && state != 3'd0) begin
                if (training_start[link_number] < 0.0)
                    training_start[link_number] = $realtime;
                if (count == 0 || last_state[link_number] != state) begin
                    if (count < STATE_LIMIT)
                        seen_states[link_number][count] = {29'd0, state};
                    seen_count[link_number] = count + 1;
                    last_state[link_number] = {29'd0, state};
                end
                if (state == 3'd4) begin
                    lock_time[link_number] = $realtime;
                    if (lock_limit >= 0.0 || sequence_check)
                        $display("input link %0d locked %0.1f us after power-up, %0.1f us after its training began, states %0s",
                                 link_number, $realtime / 1.0e6, ($realtime - training_start[link_number]) / 1.0e6,
                                 state_list(link_number));
                end
            end
        end
    endtask

    function automatic string state_list(input integer link_number);
        integer index;
        begin
            state_list = "";
            for (index = 0; index < seen_count[link_number] && index < STATE_LIMIT; index = index + 1)
                if (index == 0)
                    state_list = $sformatf("%0d", seen_states[link_number][index]);
                else
                    state_list = $sformatf("%0s,%0d", state_list, seen_states[link_number][index]);
            if (seen_count[link_number] > STATE_LIMIT)
                state_list = $sformatf("%0s and %0d more", state_list, seen_count[link_number] - STATE_LIMIT);
            if (seen_count[link_number] == 0)
                state_list = "none";
        end
    endfunction

    task check_lock_training;
        integer link_number, index;
        reg     same;
        string  outcome;
        begin
`ifdef TB_TRAINING_STATE
            if (sequence_check)
                check(sequence_valid, $sformatf("+training_sequence=%0s is not a list of states", expected_text));
            for (link_number = 0; link_number < 5; link_number = link_number + 1) begin
                if (lock_time[link_number] < 0.0)
                    outcome = "never locked";
                else
                    outcome = $sformatf("locked %0.1f us after its training began (%0.1f us after power-up)",
                                        (lock_time[link_number] - training_start[link_number]) / 1.0e6,
                                        lock_time[link_number] / 1.0e6);
                $display("input link %0d %0s, training from %0.1f us, states %0s", link_number, outcome,
                         training_start[link_number] / 1.0e6, state_list(link_number));
                if (lock_limit >= 0.0)
                    check(lock_time[link_number] >= 0.0 && lock_time[link_number] - training_start[link_number] <= lock_limit,
                          $sformatf("input link %0d %0s, limit %0.1f us", link_number, outcome, lock_limit / 1.0e6));
                if (sequence_check) begin
                    same = sequence_valid && lock_time[link_number] >= 0.0 && seen_count[link_number] == expected_count;
                    for (index = 0; index < expected_count; index = index + 1)
                        if (same && seen_states[link_number][index] != expected_states[index])
                            same = 1'b0;
                    check(same, $sformatf("input link %0d went through training states %0s and %0s, expected %0s",
                                          link_number, state_list(link_number), outcome, expected_text));
                end
            end
`else
            check(1'b0, "the training states cannot be probed, TB_TRAINING_STATE is not defined");
`endif
        end
    endtask

    // EYE CENTRES
    // With +eye_phases the bit edge of lane j (4 link + lane) meets the
    // sample point two thirds of a tap before tap 1 + 2j, so every eye lies
    // wholly inside the sweep and its run of good taps is centred exactly on
    // a tap. With +eye_skews every lane also arrives a random whole number
    // of bits late, 0 or 1 within its link and 0 to 6 between links, which
    // keeps the phases.
    localparam real TAP_PS = 25.0;

    reg     eye_phases;
    reg     eye_skews;
    reg     eye_phases_late;             // set after a side's gearing had left reset
    real    eye_bound;                   // ps from the trained tap to the eye centre, checked when not negative
    real    eye_window;                  // ps, the gearing model's window before a sampling edge
    real    drift_total;                 // ps added to every link's delay after the first lock
    real    drift_time;                  // ps the drift takes
    reg     drift_done;
    reg     drift_started;
    real    sweep_delays [0:4];          // link delays before the drift, for a drift that starts in the sweep
    event   drift_start;
    real    clean_rise;
    real    sample_rise [0:1];           // last edges of the left and right 240 MHz clocks
    real    sample_fall [0:1];
    integer crc_errors_at_lock [0:4];
    integer lock_losses_at_lock [0:4];

    initial begin : eye_settings
        integer pair;
        eye_phases      = $test$plusargs("eye_phases");
        eye_skews       = $test$plusargs("eye_skews");
        eye_phases_late = 1'b0;
        eye_bound       = plusarg_or("eye_bound_ps", -1);
        eye_window      = plusarg_or("iddr_window_ps", 300);
        drift_total     = plusarg_or("drift_ps", 0);
        drift_time      = 1.0e6 * plusarg_or("drift_us", 40);
        drift_done      = 1'b0;
        drift_started   = 1'b0;
        for (pair = 0; pair < 20; pair = pair + 1) begin
            exit_drifts[pair / 4][pair % 4] = 0.0;
            sweep_taps[pair / 4][pair % 4] = 0;
        end
        clean_rise      = 0.0;
        sample_rise[0]  = 0.0;
        sample_rise[1]  = 0.0;
        sample_fall[0]  = 0.0;
        sample_fall[1]  = 0.0;
    end

    always @(posedge clk_clean) clean_rise = $realtime;
    always @(posedge `TB_SAMPLE_CLOCK_LEFT) sample_rise[0] = $realtime;
    always @(negedge `TB_SAMPLE_CLOCK_LEFT) sample_fall[0] = $realtime;
    always @(posedge `TB_SAMPLE_CLOCK_RIGHT) sample_rise[1] = $realtime;
    always @(negedge `TB_SAMPLE_CLOCK_RIGHT) sample_fall[1] = $realtime;

    function real within_bit(input real value);
        within_bit = value - UNIT_INTERVAL * $floor(value / UNIT_INTERVAL);
    endfunction

    function integer link_side(input integer link_number);
        link_side = `TB_LINK_ON_LEFT(link_number) ? 0 : 1;
    endfunction

    // ps from a mean bit edge of the lane at its pin to the next sampling
    // edge. The transmitter puts its mean edges one jitter amplitude late.
    // Once a drift has started the eye is taken where the sweep found it.
    function real sample_after_edge(input integer link_number, input integer lane_number);
        sample_after_edge = within_bit(sample_rise[link_side(link_number)] - clean_rise
                                       - (drift_started ? sweep_delays[link_number] : link_delays[link_number])
                                       - lane_skews[link_number][lane_number] - tx_jitter);
    endfunction

    function real drift_now(input integer link_number);
        drift_now = drift_started ? link_delays[link_number] - sweep_delays[link_number] : 0.0;
    endfunction

    // A sweep has left the eye once it steps past the far bit edge, widened
    // by the jitter and two taps, or reaches the last tap. The steps up from
    // tap 0 to a centre inside the eye stay below that limit.
    task note_tap(input integer link_number, input integer lane_number, input integer tap);
        real limit;
        begin
            limit = (sample_after_edge(link_number, lane_number) - drift_now(link_number) + UNIT_INTERVAL
                     + tx_jitter) / TAP_PS + 2.0;
            if (limit > 126.0)
                limit = 126.0;
            if (sweep_taps[link_number][lane_number] <= limit && tap > limit)
                exit_drifts[link_number][lane_number] = drift_now(link_number);
            sweep_taps[link_number][lane_number] = tap;
        end
    endtask

    // A drift that overlaps training moves the eye while the lane sweeps
    // it, so the lane is judged against every eye from the drift start to
    // the last time its sweep left the eye before the check.
    function real drift_seen(input integer link_number, input integer lane_number);
`ifdef TB_DELAYF
        drift_seen = exit_drifts[link_number][lane_number];
`else
        drift_seen = drift_now(link_number);
`endif
    endfunction

    function integer whole_ps(input real value);
        whole_ps = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
    endfunction

    function real edge_setting(input integer pair);
        edge_setting = 1 + 2 * pair - 2.0 / 3.0;
    endfunction

    // The main PLLs lock first on the holdover reference and again on
    // clk_bx, so the phases are set once clk120 leaves reset, and they must
    // be in place before the gearing does.
    initial begin : set_eye_phases
        integer link_number, lane_number, tries;
        real    offset, lowest, highest;
        @(configured);
        if (eye_phases) begin
            wait (!`TB_DOMAIN_RESET_0);
            repeat (8) @(posedge `TB_SAMPLE_CLOCK_LEFT);
            repeat (8) @(posedge `TB_SAMPLE_CLOCK_RIGHT);
            @(posedge clk_clean);
            $display("240 MHz edges after a crossing edge, within the bit: left %0.1f and %0.1f ps, right %0.1f and %0.1f ps",
                     within_bit(sample_rise[0] - clean_rise), within_bit(sample_fall[0] - clean_rise),
                     within_bit(sample_rise[1] - clean_rise), within_bit(sample_fall[1] - clean_rise));
            for (link_number = 0; link_number < 5; link_number = link_number + 1) begin
                link_delays[link_number] = link_delay;
                if (eye_skews)
                    link_delays[link_number] = link_delay + $floor((uniform() + 1.0) * 3.5) * UNIT_INTERVAL;
                tries = 0;
                do begin
                    for (lane_number = 0; lane_number < 4; lane_number = lane_number + 1) begin
                        lane_skews[link_number][lane_number] = 0.0;
                        offset = sample_after_edge(link_number, lane_number)
                                 - TAP_PS * edge_setting(4 * link_number + lane_number);
                        lane_skews[link_number][lane_number] = within_bit(offset);
                        if (eye_skews && tries < 100 && uniform() >= 0.0)
                            lane_skews[link_number][lane_number] = lane_skews[link_number][lane_number] + UNIT_INTERVAL;
                    end
                    lowest = lane_skews[link_number][0];
                    highest = lane_skews[link_number][0];
                    for (lane_number = 1; lane_number < 4; lane_number = lane_number + 1) begin
                        if (lane_skews[link_number][lane_number] < lowest)
                            lowest = lane_skews[link_number][lane_number];
                        if (lane_skews[link_number][lane_number] > highest)
                            highest = lane_skews[link_number][lane_number];
                    end
                    tries = tries + 1;
                end while (highest - lowest >= 4000.0);
                $display("input link %0d: delay %0.1f ps, lane skews %0.1f, %0.1f, %0.1f, %0.1f ps", link_number,
                         link_delays[link_number], lane_skews[link_number][0], lane_skews[link_number][1],
                         lane_skews[link_number][2], lane_skews[link_number][3]);
            end
            -> configured;

            // Edges already queued keep the old phases for one crossing
            #(2.0 * CROSSING);
            eye_phases_late = !`TB_DOMAIN_RESET_2 || !`TB_DOMAIN_RESET_3;
        end
    end

    // Drift of every input link from the first lock, in steps of a crossing
    initial begin : drift_links
        integer link_number;
        real    started, fraction;
        real    base [0:4];
        #1;
        if (drift_start_time >= 0.0 && drift_total != 0.0)
            #(drift_start_time - $realtime);
        else
            @(drift_start);
        started = $realtime;
        for (link_number = 0; link_number < 5; link_number = link_number + 1) begin
            base[link_number] = link_delays[link_number];
            sweep_delays[link_number] = link_delays[link_number];
        end
        drift_started = 1'b1;
        $display("input links drift by %0.0f ps over %0.1f us from %0.3f us on", drift_total, drift_time / 1.0e6,
                 started / 1.0e6);
        fraction = 0.0;
        while (fraction < 1.0) begin
            @(posedge clk_clean);
            fraction = ($realtime - started) / drift_time;
            if (fraction > 1.0)
                fraction = 1.0;
            for (link_number = 0; link_number < 5; link_number = link_number + 1)
                link_delays[link_number] = base[link_number] + drift_total * fraction;
            -> configured;
        end
        $display("input links drifted by %0.0f ps from %0.1f to %0.1f us", drift_total, started / 1.0e6,
                 $realtime / 1.0e6);
        drift_done = 1'b1;
    end

    // Status, taps and both error counters of every link in one EXEC
    task automatic read_link_registers(input string what, output ok);
        integer link_number;
        begin
            register_host.clear;
            for (link_number = 0; link_number < 5; link_number = link_number + 1) begin
                register_host.add(8'd1, 8'd0, `TB_LINK_STATUS(link_number), 32'd0);
                register_host.add(8'd1, 8'd0, `TB_LINK_TAPS(link_number), 32'd0);
                register_host.add(8'd1, 8'd0, `TB_LINK_CRC_ERRORS(link_number), 32'd0);
                register_host.add(8'd1, 8'd0, `TB_LINK_LOCK_LOSSES(link_number), 32'd0);
            end
            host_exec_at(what, 0.0, ok);
            for (link_number = 0; link_number < 20; link_number = link_number + 1)
                if (register_host.result_status[link_number] != 8'd0)
                    ok = 1'b0;
        end
    endtask

    function [31:0] link_register(input integer link_number, input integer item);
        link_register = register_host.result_word[register_host.result_first[4 * link_number + item]];
    endfunction

    // The eye is the part of the bit outside the gearing model's window, and
    // its centre follows from the sample phase at tap 0.
    task check_eye_centres;
        integer    link_number, lane_number, pair, tap;
        real       edge_tap, centre, offset, seen, nearest;
        reg [31:0] taps;
        reg        ok, placed;
        begin
            host_lock;
            read_link_registers("the taps at the first lock", ok);
            for (link_number = 0; link_number < 5; link_number = link_number + 1) begin
                crc_errors_at_lock[link_number] = link_register(link_number, 2);
                lock_losses_at_lock[link_number] = link_register(link_number, 3);
                taps = link_register(link_number, 1);
                for (lane_number = 0; lane_number < 4; lane_number = lane_number + 1) begin
                    pair = 4 * link_number + lane_number;
                    tap = {25'd0, taps[8 * lane_number +: 7]};
                    edge_tap = sample_after_edge(link_number, lane_number) / TAP_PS;
                    centre = edge_tap + (UNIT_INTERVAL - eye_window) / (2.0 * TAP_PS);
                    offset = (tap - centre) * TAP_PS;
                    seen = drift_seen(link_number, lane_number);
                    if (offset > 0.0 && offset + seen > 0.0)
                        nearest = offset < offset + seen ? offset : offset + seen;
                    else if (offset < 0.0 && offset + seen < 0.0)
                        nearest = offset > offset + seen ? offset : offset + seen;
                    else
                        nearest = 0.0;
                    placed = !eye_phases || (!eye_phases_late && absolute(edge_tap - edge_setting(pair)) < 0.1);
                    $display("input link %0d lane %0d: tap %0d, bit edge at tap %0.2f, eye centre %0.2f, %0d ps off%0s",
                             link_number, lane_number, tap, edge_tap, centre, whole_ps(offset),
                             seen == 0.0 ? "" : $sformatf(", %0d ps after %0d ps of drift", whole_ps(offset + seen),
                                                          whole_ps(seen)));
                    check(ok && placed && absolute(nearest) <= eye_bound,
                          $sformatf("link %0d lane %0d trained at tap %0d, its eye centre is tap %0.2f%0s (%0d ps off, %0.0f allowed)%0s%0s%0s",
                                    link_number, lane_number, tap, centre,
                                    seen == 0.0 ? "" : $sformatf(" and %0.2f after the drift it saw", centre - seen / TAP_PS),
                                    whole_ps(nearest), eye_bound,
                                    ok ? "" : ", but the link registers did not read",
                                    eye_phases_late ? ", but the phases were set after the gearing left reset" : "",
                                    placed || eye_phases_late ? "" : $sformatf(", but its bit edge is at tap %0.2f, set for %0.2f",
                                                                                edge_tap, edge_setting(pair))));
                end
            end
            host_unlock;
        end
    endtask

    // No CRC error and no lock loss from the first lock to the end of the
    // run, which lasts at least 20 slots past the end of any drift
    task check_link_errors;
        integer    link_number, first_slot, slot;
        reg [31:0] status, crc_errors, lock_losses;
        reg        ok, found;
        begin
            if (drift_total != 0.0) begin
                wait (drift_done);
                repeat (20) @(slot_started);
            end
            host_lock;
            read_link_registers("the link counters at the end", ok);
            for (link_number = 0; link_number < 5; link_number = link_number + 1) begin
                status = link_register(link_number, 0);
                crc_errors = link_register(link_number, 2) - crc_errors_at_lock[link_number];
                lock_losses = link_register(link_number, 3) - lock_losses_at_lock[link_number];
                $display("input link %0d: %0d CRC errors and %0d lock losses after the first lock, status %08h",
                         link_number, crc_errors, lock_losses, status);
                check(ok && status[0] && crc_errors == 32'd0 && lock_losses == 32'd0,
                      $sformatf("link %0d took %0d CRC errors and %0d lock losses after the first lock and ends with status %08h%0s",
                                link_number, crc_errors, lock_losses, status,
                                ok ? "" : ", but the link registers did not read"));
            end
            host_unlock;

            // The status byte can switch while a read is on its way, so the
            // byte each link recorded must be that of a frame sent from the
            // slot before the request to the slot of the answer.
            if (status_now >= 0)
                for (link_number = 0; link_number < 5; link_number = link_number + 1) begin
                    first_slot = slots - 2;
                    host_read(`TB_LINK_STATUS(link_number) + 32'h18, status);
                    found = 1'b0;
                    for (slot = first_slot; slot < slots; slot = slot + 1)
                        if (status == {24'd0, sent_frame[slot % SLOTS][link_number][23:16]})
                            found = 1'b1;
                    check(found,
                          $sformatf("link_status of link %0d reads %h, which no frame of slots %0d to %0d carried (the last sent %02h)",
                                    link_number, status, first_slot, slots - 1,
                                    sent_frame[(slots - 1) % SLOTS][link_number][23:16]));
                end
        end
    endtask

    // STARTUP
    // The clk120 bridge answers "in reset" until the relock sequence has
    // released the domain, which it polls for through a link status register.
    task automatic wait_for_clk120;
        reg [31:0] data;
        reg [1:0]  status;
        real       started;
        begin
            started = $realtime;
            status = `TB_STATUS_IN_RESET;
            while (status != `TB_STATUS_OK && $realtime - started < train_timeout) begin
                #1000000;
                bus_access(1'b0, `TB_LINK_STATUS(0), 32'd0, data, status);
            end
            check(status == `TB_STATUS_OK, "clk120 domain out of reset");
        end
    endtask

    task load_tables;
        integer first_page;
        begin
            // A write to the active page is refused, so each page is loaded
            // while the other one is selected.
            register_write(`TB_PAGE_SELECT, `TB_PAGE_VALUE(1));
            #2000000;
            table_writes(0, write_first[1], 0);
            register_write(`TB_PAGE_SELECT, `TB_PAGE_VALUE(0));
            #2000000;
            table_writes(0, write_first[1], 1);
            first_page = case_page[0] >= 0 ? case_page[0] : swap_pages ? 1 : 0;
            register_write(`TB_PAGE_SELECT, `TB_PAGE_VALUE(first_page));
            page_done_for = 0;
            writes_done_for = 0;
            #2000000;
        end
    endtask

    // A host clock that never starts ends the run at the time-out. With
    // +wait_phy the first access waits for the PHY reset to end, which a top
    // with its default PHY_RESET_CLOCKS (the netlist) needs.
    task wait_host_clock;
        begin
            repeat (16) @(posedge `TB_HOST_CLOCK);
            if ($test$plusargs("wait_phy"))
                register_host.wait_phy;
        end
    endtask

    // SCENARIOS
    task play_case_once;
        begin
            case_index = 0;
            writes_done_for = 0;
            page_done_for = 0;
            hold_case = 1'b0;
            play_enabled = 1'b1;
            wait (case_index == case_events);
            case_passes = case_passes + 1;
        end
    endtask

    task wait_outputs_of_last_case_event;
        begin
            wait (slots > last_case_slot + 5);
        end
    endtask

    // Events already in flight when a disturbance starts may carry the error
    // flags of the disturbed links as well as the ones sent during it.
    task start_disturbance(input [4:0] links);
        integer back;
        begin
            disturbed = 1'b1;
            slot_error_allowed_mask = links;
            for (back = 1; back <= 3; back = back + 1)
                if (slots - back >= 0)
                    slot_error_allowed[(slots - back) % SLOTS] = slot_error_allowed[(slots - back) % SLOTS] | links;
        end
    endtask

    // The crossing clock stops for less than the supervisor's 16 host
    // clocks, so the reference is not switched, but the main PLLs see the
    // step and relock.
    task relock_once(input integer index);
        begin
            @(negedge clk_clean);
            #3000;
            draw_main_phase;
            start_disturbance(5'h1F);
            timing.stop;
            #30000;
            timing.start;
            $display("crossing clock stepped for relock %0d", index);
            wait_for_links($sformatf("after relock %0d", index));
            #(4.0 * FRAME_TIME);
            disturbed = 1'b0;
            slot_error_allowed_mask = 5'd0;
        end
    endtask

    task lose_clock;
        begin
            wait_outputs_of_last_case_event;
            @(posedge clk_clean);
            #(7 * CROSSING + 3000.0);
            timing.reset_on_return = 1'b1;
            start_disturbance(5'h1F);
            timing.stop;
            $display("crossing clock lost for %0.1f ns", loss_time / 1000.0);
            #(loss_time);
            timing.start;
            wait_for_links("after the clock returned");
            #(4.0 * FRAME_TIME);
            disturbed = 1'b0;
            slot_error_allowed_mask = 5'd0;
        end
    endtask

    // RESETS ONE DOMAIN AT A TIME
    // Each domain is reset alone between two plays of the case, while
    // fillers flow. While a PLL domain is in reset its bridge answers "in
    // reset" and the other bridge answers ok. In the first clock after the
    // release the domain must take what reaches it: the target side of a
    // bridge starts a transfer, and the gearing of an SCLK side loads lane
    // data. The testbench cannot place a datagram on that clock, because the
    // host side of a bridge sees the release two host clocks late, so it
    // forces the bridge's synchronized call level for that clock alone.
    function domain_reset_level(input integer domain);
`ifdef TB_DOMAIN_RESET_0
        case (domain)
            0:       domain_reset_level = `TB_DOMAIN_RESET_0;
            1:       domain_reset_level = `TB_DOMAIN_RESET_1;
            2:       domain_reset_level = `TB_DOMAIN_RESET_2;
            default: domain_reset_level = `TB_DOMAIN_RESET_3;
        endcase
`else
        domain_reset_level = 1'b0;
`endif
    endfunction

    integer first_clock_checks;
    reg     plant_late;                  // planted fault: every first-clock access one clock late

    initial begin
        first_clock_checks = 0;
        plant_late = $test$plusargs("plant_late_first_clock");
    end

    // The call is raised 1 ps after the edge that releases the bridge's
    // target side, so the next edge is the first that can see it. The
    // previous-call flop runs through the reset, so a call raised earlier
    // would never start.
    task automatic bridge_first_clock(input integer domain);
        real released, started;
        integer waited;
        reg answered;
        begin
            if (domain == 0) begin
                @(negedge `TB_BRIDGE_120.target_reset);
                released = $realtime;
                #1;
                check(!`TB_BRIDGE_120.reg_request && !`TB_BRIDGE_120.busy,
                      "clk120 bridge idle at the edge that releases it");
                if (plant_late) begin
                    @(posedge dut.clk120);
                    #1;
                end
                force `TB_BRIDGE_120.call_seen = 1'b1;
                @(posedge dut.clk120);
                started = $realtime;
                #1;
                check(`TB_BRIDGE_120.reg_request && `TB_BRIDGE_120.busy && started - released < 1.5 * CROSSING / 3.0,
                      $sformatf("clk120 bridge took no transfer in its first clock after the reset (%0.2f ns after the release)",
                                (started - released) / 1000.0));
                waited = 0;
                while (!`TB_BRIDGE_120.answer && waited < 20) begin
                    @(posedge dut.clk120);
                    waited = waited + 1;
                end
                #1;
                answered = `TB_BRIDGE_120.answer && `TB_BRIDGE_120.answer_status == `TB_STATUS_OK;
                release `TB_BRIDGE_120.call_seen;
            end else begin
                @(negedge `TB_BRIDGE_80.target_reset);
                released = $realtime;
                #1;
                check(!`TB_BRIDGE_80.reg_request && !`TB_BRIDGE_80.busy,
                      "clk80 bridge idle at the edge that releases it");
                if (plant_late) begin
                    @(posedge dut.clk80);
                    #1;
                end
                force `TB_BRIDGE_80.call_seen = 1'b1;
                @(posedge dut.clk80);
                started = $realtime;
                #1;
                check(`TB_BRIDGE_80.reg_request && `TB_BRIDGE_80.busy && started - released < 1.5 * CROSSING / 2.0,
                      $sformatf("clk80 bridge took no transfer in its first clock after the reset (%0.2f ns after the release)",
                                (started - released) / 1000.0));
                waited = 0;
                while (!`TB_BRIDGE_80.answer && waited < 20) begin
                    @(posedge dut.clk80);
                    waited = waited + 1;
                end
                #1;
                answered = `TB_BRIDGE_80.answer && `TB_BRIDGE_80.answer_status == `TB_STATUS_OK;
                release `TB_BRIDGE_80.call_seen;
            end
            check(answered, $sformatf("domain %0d answered the transfer of its first clock within 20 clocks", domain));
            first_clock_checks = first_clock_checks + 1;
            $display("domain %0d: bridge started a transfer %0.2f ns after its release, answered after %0d clocks",
                     domain, (started - released) / 1000.0, waited);
        end
    endtask

    // The lane gearing of an SCLK side is held at zero in reset. At the
    // first SCLK edge after the release every lane of the side's first link
    // and the formatter's side are out of reset and the gearing loads its
    // first word of lane bits.
    task automatic sclk_first_clock(input integer side);
        reg [15:0] held, loaded, gathered;
        reg [5:0]  in_reset;
        real released, started;
        begin
            if (side == 0) begin
                @(negedge `TB_LEFT_LINK.link_sclk_reset);
                released = $realtime;
                if (plant_late)
                    force `TB_LEFT_LINK.lanes[3].receiver.reset = 1'b1;
                #1;
                in_reset = {`TB_LEFT_LINK.lanes[3].receiver.reset, `TB_LEFT_LINK.lanes[2].receiver.reset,
                            `TB_LEFT_LINK.lanes[1].receiver.reset, `TB_LEFT_LINK.lanes[0].receiver.reset,
                            `TB_LEFT_LINK.link_sclk_reset, dut.formatter.sclk_left_reset};
                held = {`TB_LEFT_LINK.lanes[3].receiver.q, `TB_LEFT_LINK.lanes[2].receiver.q,
                        `TB_LEFT_LINK.lanes[1].receiver.q, `TB_LEFT_LINK.lanes[0].receiver.q};
                @(posedge `TB_LEFT_LINK.link_sclk);
                started = $realtime;
                loaded = {`TB_LEFT_LINK.lanes[3].receiver.gearing.word, `TB_LEFT_LINK.lanes[2].receiver.gearing.word,
                          `TB_LEFT_LINK.lanes[1].receiver.gearing.word, `TB_LEFT_LINK.lanes[0].receiver.gearing.word};
                #1;
                gathered = {`TB_LEFT_LINK.lanes[3].receiver.q, `TB_LEFT_LINK.lanes[2].receiver.q,
                            `TB_LEFT_LINK.lanes[1].receiver.q, `TB_LEFT_LINK.lanes[0].receiver.q};
                if (plant_late)
                    release `TB_LEFT_LINK.lanes[3].receiver.reset;
            end else begin
                @(negedge `TB_RIGHT_LINK.link_sclk_reset);
                released = $realtime;
                if (plant_late)
                    force `TB_RIGHT_LINK.lanes[3].receiver.reset = 1'b1;
                #1;
                in_reset = {`TB_RIGHT_LINK.lanes[3].receiver.reset, `TB_RIGHT_LINK.lanes[2].receiver.reset,
                            `TB_RIGHT_LINK.lanes[1].receiver.reset, `TB_RIGHT_LINK.lanes[0].receiver.reset,
                            `TB_RIGHT_LINK.link_sclk_reset, dut.formatter.sclk_right_reset};
                held = {`TB_RIGHT_LINK.lanes[3].receiver.q, `TB_RIGHT_LINK.lanes[2].receiver.q,
                        `TB_RIGHT_LINK.lanes[1].receiver.q, `TB_RIGHT_LINK.lanes[0].receiver.q};
                @(posedge `TB_RIGHT_LINK.link_sclk);
                started = $realtime;
                loaded = {`TB_RIGHT_LINK.lanes[3].receiver.gearing.word, `TB_RIGHT_LINK.lanes[2].receiver.gearing.word,
                          `TB_RIGHT_LINK.lanes[1].receiver.gearing.word, `TB_RIGHT_LINK.lanes[0].receiver.gearing.word};
                #1;
                gathered = {`TB_RIGHT_LINK.lanes[3].receiver.q, `TB_RIGHT_LINK.lanes[2].receiver.q,
                            `TB_RIGHT_LINK.lanes[1].receiver.q, `TB_RIGHT_LINK.lanes[0].receiver.q};
                if (plant_late)
                    release `TB_RIGHT_LINK.lanes[3].receiver.reset;
            end
            check(in_reset == 6'd0, $sformatf("SCLK side %0d units still in reset at its first edge: %b", side, in_reset));
            check(held == 16'd0, $sformatf("SCLK side %0d gearing gave %h while in reset", side, held));
            check(gathered == loaded && started - released < 1.5 * CROSSING / 3.0,
                  $sformatf("SCLK side %0d gearing loaded %h in its first clock, %h was sampled", side, gathered, loaded));
            first_clock_checks = first_clock_checks + 1;
            $display("SCLK side %0d: gearing loaded lane bits %h at the first edge, %0.2f ns after the release",
                     side, gathered, (started - released) / 1000.0);
        end
    endtask

    // Input links of a side, which an SCLK reset may flag
    function [4:0] side_links(input integer side);
        side_links = side == 0 ? 5'b00111 : 5'b11000;
    endfunction

    task automatic reset_domain(input integer domain);
        reg [31:0] data, address, other;
        reg [1:0]  status;
        reg [4:0]  disturbed_links;
        begin
            address = domain == 1 ? `TB_BANK_STATUS(0) : `TB_LINK_STATUS(0);
            other = domain == 1 ? `TB_LINK_STATUS(0) : `TB_BANK_STATUS(0);
            disturbed_links = domain < 2 ? 5'h1F : side_links(domain - 2);
            wait_outputs_of_last_case_event;
            start_disturbance(disturbed_links);
            register_write(`TB_SOFT_RESET, 32'd1 << domain);
            $display("domain %0d held in reset", domain);
            #2000000;
            check(domain_reset_level(domain), $sformatf("reset net of domain %0d asserted", domain));
            if (domain < 2) begin
                bus_access(1'b0, other, 32'd0, data, status);
                check(status == `TB_STATUS_OK,
                      $sformatf("access to the other PLL domain while domain %0d is in reset answered %0d", domain, status));
                bus_access(1'b0, address, 32'd0, data, status);
                check(status == `TB_STATUS_IN_RESET,
                      $sformatf("access to domain %0d in reset answered %0d", domain, status));
            end else begin
                bus_access(1'b0, `TB_LINK_STATUS(domain == 2 ? 3 : 0), 32'd0, data, status);
                check(status == `TB_STATUS_OK && data[0],
                      $sformatf("link %0d of the other side while SCLK side %0d is in reset: status %0d, %h",
                                domain == 2 ? 3 : 0, domain - 2, status, data));
            end

            // The bridge's hold fields keep the refused read, which the
            // forced call then runs.
            fork
                if (domain < 2)
                    bridge_first_clock(domain);
                else
                    sclk_first_clock(domain - 2);
                register_write(`TB_SOFT_RESET, 32'd0);
            join
            if (domain < 2) begin
                bus_access(1'b0, address, 32'd0, data, status);
                check(status == `TB_STATUS_OK,
                      $sformatf("access to domain %0d after its reset answered %0d", domain, status));
            end
            wait_for_links($sformatf("after the reset of domain %0d", domain));
            #(4.0 * FRAME_TIME);
            disturbed = 1'b0;
            slot_error_allowed_mask = 5'd0;
        end
    endtask

    // HOST RESET
    // The host soft reset is set by an EXEC that gets no answer, while the
    // case plays, and no event may be disturbed. The decoder request is
    // forced in the first host clock after the release and must be answered
    // with the board identity; one forced in the reset must get no answer.
    // The host's SYNC is released so that its first nibble is sampled in the
    // first rgmii_rx_clk clock after the receive MAC's release, and its
    // answer must carry the next epoch.
    task automatic host_first_clock;
        integer waited;
        real released;
        begin
            @(posedge `TB_HOST_RESET);
            @(posedge `TB_HOST_CLOCK);
            #100;
            force `TB_HOST_WRITE = 1'b0;
            force `TB_HOST_ADDRESS = `TB_BOARD_IDENTITY;
            force `TB_HOST_REQUEST = 1'b1;
            @(posedge `TB_HOST_CLOCK);
            #100;
            force `TB_HOST_REQUEST = 1'b0;
            waited = 0;
            while (`TB_HOST_RESET) begin
                check(!`TB_HOST_ACK, "decoder answered a request in the host reset");
                @(posedge `TB_HOST_CLOCK);
                #100;
            end
            released = $realtime;
            if (plant_late) begin
                @(posedge `TB_HOST_CLOCK);
                #100;
            end
            force `TB_HOST_REQUEST = 1'b1;
            @(posedge `TB_HOST_CLOCK);
            #100;
            force `TB_HOST_REQUEST = 1'b0;
            check(`TB_HOST_LOCAL_REQUEST && $realtime - released < 12000.0,
                  $sformatf("decoder passed no request to the clk_host window in the first host clock (%0.1f ns after the release)",
                            ($realtime - released) / 1000.0));
            while (!`TB_HOST_ACK && waited < 20) begin
                @(posedge `TB_HOST_CLOCK);
                #100;
                waited = waited + 1;
            end
            check(`TB_HOST_ACK && `TB_HOST_STATUS == `TB_STATUS_OK && `TB_HOST_READ_DATA == `TB_IDENTITY_VALUE,
                  $sformatf("decoder request of the first host clock answered %0d, status %0d, data %h",
                            `TB_HOST_ACK, `TB_HOST_STATUS, `TB_HOST_READ_DATA));
            release `TB_HOST_REQUEST;
            release `TB_HOST_WRITE;
            release `TB_HOST_ADDRESS;
            first_clock_checks = first_clock_checks + 1;
            $display("host domain: decoder took the request of its first clock, answered after %0d clocks", waited + 1);
        end
    endtask

    // The receive synchronizer's first stage falls one edge ahead of its
    // output, so a request released then leaves the queue at the releasing
    // edge and its first nibble is sampled at the next one.
    task automatic receive_first_clock(output real first_edge);
        real released;
        begin
            @(negedge `TB_RX_RESET_SYNC.second);
            released = $realtime;
            @(posedge rgmii_rx_clk);
            first_edge = $realtime;
            #1;
            check(rgmii_rx_ctl && rgmii_rxd == 4'h5,
                  $sformatf("receive pins at the first rgmii_rx_clk edge after the release: control %b, data %h",
                            rgmii_rx_ctl, rgmii_rxd));
            first_clock_checks = first_clock_checks + 1;
            $display("receive MAC: first preamble nibble sampled %0.2f ns after its release", (first_edge - released) / 1000.0);
        end
    endtask

    task reset_host;
        reg [15:0] epoch_before;
        reg        ok;
        real       first_edge;
        begin
            epoch_before = register_host.epoch;
            host_lock;
            register_host.clear;
            register_host.add(8'd2, 8'd0, `TB_SOFT_RESET, `TB_HOST_SOFT_RESET);
            fork
                host_first_clock;
                receive_first_clock(first_edge);
                begin
                    register_host.send_unanswered;
                    @(negedge `TB_RX_RESET_SYNC.first);
                    register_host.next_send_time = $realtime + 1000.0 + (plant_late ? 8000.0 : 0.0);
                    register_host.sync_board(ok);
                end
            join
            check(ok && register_host.epoch == epoch_before + 16'd1,
                  $sformatf("SYNC after the host reset answered %0d with epoch %0d, before %0d", ok, register_host.epoch,
                            epoch_before));
            host_unlock;
            $display("host reset: epoch %0d to %0d", epoch_before, register_host.epoch);
        end
    endtask

    // CLK_BX LOSS WITH THE COUNTER RESET IN THE FIRST CLOCK
    // The crossing clock stops for loss_ns and returns without a counter
    // reset. The clk_bx domain leaves its reset on the second edge, and the
    // counter reset is given so that the sampler takes it at the edge after,
    // which the counter then takes two edges later with a count of 2.
    task lose_clock_first_clock;
        real released, sampled;
        begin
            wait_outputs_of_last_case_event;
            @(posedge clk_clean);
            #(7 * CROSSING + 3000.0);
            timing.reset_on_return = 1'b0;
            start_disturbance(5'h1F);
            timing.stop;
            $display("crossing clock lost for %0.1f ns", loss_time / 1000.0);
            #(loss_time);
            check(`TB_BX_RESET, "clk_bx domain in reset while the clock is lost");
            timing.start;
            @(negedge `TB_BX_RESET);
            released = $realtime;
            if (plant_late)
                @(posedge clk_bx);
            timing.counter_reset;
            check(!`TB_COUNTER_PIN, "counter reset sampled before the first clk_bx clock after the release");
            @(posedge clk_bx);
            sampled = $realtime;
            #1;
            check(`TB_COUNTER_PIN && sampled - released < 1.1 * CROSSING,
                  $sformatf("counter reset not sampled in the first clk_bx clock after the release (%0.2f ns after it)",
                            (sampled - released) / 1000.0));
            repeat (2) @(posedge clk_bx);
            #1;
            check(`TB_COUNTER_RESET_SEEN && `TB_CROSSING_COUNT == 12'd2,
                  $sformatf("crossing counter after the counter reset of the first clock: seen %0d, count %0d",
                            `TB_COUNTER_RESET_SEEN, `TB_CROSSING_COUNT));
            first_clock_checks = first_clock_checks + 1;
            $display("clk_bx domain: counter reset sampled %0.2f ns after the release", (sampled - released) / 1000.0);
            wait_for_links("after the clock returned");
            #(4.0 * FRAME_TIME);
            disturbed = 1'b0;
            slot_error_allowed_mask = 5'd0;
        end
    endtask

    task slip_one_link;
        begin
            wait (slots > 4);
            @(slot_started);
            start_disturbance(5'b00001 << slip_link);
            #(200000.0);
            -> slip_now;
            $display("input link %0d slips one bit", slip_link);
            #(20.0 * FRAME_TIME);
            wait_for_links($sformatf("after input link %0d slipped", slip_link));
            #(4.0 * FRAME_TIME);
            disturbed = 1'b0;
            slot_error_allowed_mask = 5'd0;
        end
    endtask

    // SPY TRIGGER
    // The spy is armed on truncation through the host port, the case is
    // played, and once both rings have stopped they are read back through
    // the spy window. Every ring slot is compared with the frames the
    // transmitter models sent and the receiver models took for the same
    // event, oldest event first.
    localparam integer SPY_SLOTS = 96;
    localparam integer SPY_WORDS = 55;               // frame words 0 to 53 and the tag
    localparam integer SPY_READS = 6;                // slots per EXEC, within its 1,392-byte answer

    reg [17:0]  spy_data [0:9*SPY_SLOTS*SPY_WORDS-1];
    reg [863:0] spy_sent [0:SPY_SLOTS-1][0:4];
    reg [863:0] spy_received [0:SPY_SLOTS-1][0:3];
    reg [3:0]   spy_seen [0:SPY_SLOTS-1];
    integer     spy_number [0:SPY_SLOTS-1];

    // Frames of the 96 slots up to the last one are copied now, before the
    // slot records wrap during the read-back.
    task spy_snapshot(input integer last_number, output integer last_slot);
        integer back, position, copied_link;
        begin
            last_slot = -1;
            for (back = slots - 1; back >= 0 && back > slots - timing.orbit_length / 18 && last_slot < 0; back = back - 1)
                if (slot_number[back % SLOTS] == last_number)
                    last_slot = back;
            check(last_slot >= SPY_SLOTS, $sformatf("event %0d sent within the last orbit, with %0d slots before it",
                                                     last_number, SPY_SLOTS - 1));
            for (position = 0; position < SPY_SLOTS; position = position + 1)
                if (last_slot >= SPY_SLOTS) begin
                    spy_number[position] = slot_number[(last_slot - SPY_SLOTS + 1 + position) % SLOTS];
                    spy_seen[position] = slot_output_seen[(last_slot - SPY_SLOTS + 1 + position) % SLOTS];
                    for (copied_link = 0; copied_link < 5; copied_link = copied_link + 1)
                        spy_sent[position][copied_link] = sent_frame[(last_slot - SPY_SLOTS + 1 + position) % SLOTS][copied_link];
                    for (copied_link = 0; copied_link < 4; copied_link = copied_link + 1)
                        spy_received[position][copied_link] = received_frame[(last_slot - SPY_SLOTS + 1 + position) % SLOTS][copied_link];
                end else begin
                    spy_number[position] = -1;
                    spy_seen[position] = 4'd0;
                end
        end
    endtask

    task read_spy_rings;
        integer ring, first, read, word_index, slot;
        reg [31:0] value;
        begin
            for (ring = 0; ring < 9; ring = ring + 1)
                for (first = 0; first < SPY_SLOTS; first = first + SPY_READS) begin
                    host_lock;
                    register_host.clear;
                    for (read = 0; read < SPY_READS; read = read + 1)
                        register_host.add(8'd3, SPY_WORDS[7:0], `TB_SPY_WORD(ring, first + read, 0), 32'd0);
                    host_exec($sformatf("spy read of ring %0d slots %0d to %0d", ring, first, first + SPY_READS - 1));
                    for (read = 0; read < SPY_READS; read = read + 1) begin
                        slot = first + read;
                        check(register_host.result_status[read] == 8'd0,
                              $sformatf("spy read of ring %0d slot %0d has status %0d", ring, slot,
                                        register_host.result_status[read]));
                        for (word_index = 0; word_index < SPY_WORDS; word_index = word_index + 1) begin
                            value = register_host.result_word[register_host.result_first[read] + word_index];
                            if (value[31:18] != 14'd0)
                                check(1'b0, $sformatf("spy ring %0d slot %0d word %0d reads %h, above 18 bits",
                                                      ring, slot, word_index, value));
                            spy_data[(ring * SPY_SLOTS + slot) * SPY_WORDS + word_index] = value[17:0];
                        end
                    end
                    host_unlock;
                end
        end
    endtask

    // Word w of ring slot s as read back
    function [17:0] spy_word(input integer ring, input integer slot, input integer word_index);
        spy_word = spy_data[(ring * SPY_SLOTS + slot) * SPY_WORDS + word_index];
    endfunction

    // Input ring l holds {word_valid, word-0 mark, word} and the tag
    // {event_valid, verdict, status, number}. Output ring l holds {idle,
    // word-0 mark, word} and the tag {event_valid, 0, flags, number}.
    task check_spy_ring(input integer ring, input integer newest, input integer trigger_number);
        integer position, slot, word_index, wrong, ring_link;
        reg [17:0] wanted, got;
        reg [863:0] frame;
        reg        output_ring, trigger_seen;
        begin
            output_ring = ring >= 5;
            ring_link = output_ring ? ring - 5 : ring;
            trigger_seen = 1'b0;
            for (position = 0; position < SPY_SLOTS; position = position + 1) begin
                slot = (newest + 1 + position) % SPY_SLOTS;
                frame = output_ring ? spy_received[position][ring_link] : spy_sent[position][ring_link];
                got = spy_word(ring, slot, 54);
                wanted = {1'b1, !output_ring, frame[23:16], spy_number[position][7:0]};
                check(got == wanted, $sformatf("spy ring %0d slot %0d (position %0d) has the tag %h, expected %h",
                                               ring, slot, position, got, wanted));
                if (got[7:0] == trigger_number[7:0])
                    trigger_seen = 1'b1;
                if (output_ring)
                    check(spy_seen[position][ring_link],
                          $sformatf("no output frame of event %0d on link %0d was received to compare with the spy",
                                    spy_number[position], ring_link));
                wrong = -1;
                for (word_index = 53; word_index >= 0; word_index = word_index - 1) begin
                    wanted = {!output_ring, word_index == 0, frame[16 * word_index +: 16]};
                    if (spy_word(ring, slot, word_index) != wanted)
                        wrong = word_index;
                end
                check(wrong < 0, $sformatf("spy ring %0d slot %0d (event %0d) word %0d is %h, expected %h",
                                           ring, slot, spy_number[position], wrong,
                                           spy_word(ring, slot, wrong < 0 ? 0 : wrong),
                                           {!output_ring, wrong == 0, frame[16 * (wrong < 0 ? 0 : wrong) +: 16]}));
            end
            check(trigger_seen, $sformatf("spy ring %0d does not hold the triggering event %0d", ring, trigger_number));
        end
    endtask

    task spy_capture;
        reg [31:0] value;
        integer    trigger_case, trigger_number, last_number, polls, last_slot, ring, event_index;
        integer    input_newest, output_newest;
        begin
            trigger_case = -1;
            for (event_index = case_events - 1; event_index >= 0; event_index = event_index - 1)
                if (case_valid[event_index] && expected_frame[event_index][0][16])
                    trigger_case = event_index;
            if (trigger_case < 0)
                $fatal(1, "%0s: the spy scenario needs a truncated event", case_path);
            if (spy_k < 3 || spy_k > 95)
                $fatal(1, "+spy_k=%0d lies outside 3 to 95", spy_k);
            trigger_number = case_number[trigger_case];
            last_number = (trigger_number + spy_k) % (timing.orbit_length / 18);

            // The rings fill with events sent after the links locked
            repeat (SPY_SLOTS + 4) @(slot_started);
            register_host.wait_phy;
            host_write(`TB_SPY_K, spy_k);
            host_read(`TB_SPY_K, value);
            check(value == spy_k, $sformatf("spy_k reads %0d, written %0d", value, spy_k));
            host_write(`TB_SPY_ARM, `TB_SPY_ARM_VALUE(16'd1, `TB_SPY_TRUNCATION, 8'd0));
            host_read(`TB_SPY_STATUS, value);
            check(value[3:0] == 4'b0001, $sformatf("spy status after the arm is %h", value));
            $display("spy armed on truncation with K = %0d, case event %0d (event %0d) must trigger", spy_k,
                     trigger_case, trigger_number);

            play_case_once;

            polls = 0;
            value = 32'd0;
            while (value[3:2] != 2'b11 && polls < 200) begin
                #2000000;
                host_read(`TB_SPY_STATUS, value);
                polls = polls + 1;
            end
            check(value[3:0] == 4'b1110, $sformatf("spy status %h, the rings did not both stop", value));
            check(value[15:8] == trigger_number[7:0],
                  $sformatf("spy triggered on event %0d, expected %0d", value[15:8], trigger_number));
            check(value[23:16] == last_number[7:0] && value[31:24] == last_number[7:0],
                  $sformatf("spy rings stopped after events %0d (input) and %0d (output), expected %0d",
                            value[23:16], value[31:24], last_number));
            $display("spy stopped: trigger event %0d, input stop %0d, output stop %0d",
                     value[15:8], value[23:16], value[31:24]);

            // The output frame of the last event is at the pins a few slots later
            repeat (4) @(slot_started);
            spy_snapshot(last_number, last_slot);

            host_read(`TB_SPY_SLOTS, value);
            input_newest = {25'd0, value[6:0]};
            output_newest = {25'd0, value[14:8]};
            $display("spy slots: last input %0d, last output %0d, %0d and %0d written since the arm",
                     input_newest, output_newest, value[22:16], value[30:24]);
            check(input_newest < SPY_SLOTS && output_newest < SPY_SLOTS,
                  $sformatf("spy slots register %h", value));

            read_spy_rings;
            for (ring = 0; ring < 9; ring = ring + 1)
                check_spy_ring(ring, ring < 5 ? input_newest : output_newest, trigger_number);
            $display("spy read back: %0d EXECs, %0d SYNCs, %0d retries, %0d answers discarded, %0d broken frames",
                     register_host.execs, register_host.syncs, register_host.retries, register_host.discarded,
                     register_host.broken);
            check(register_host.retries == 0 && register_host.broken == 0,
                  "host port exchanges without a retry or a broken frame");
        end
    endtask

    // RE-SYNCHRONIZATION DURING A WALK
    // A counter reset lands at the end of the slot of case event M+1, and
    // the board samples it resync_lag crossings later, so its grid moves and
    // the numbering restarts while the formatter still walks the lists of M
    // and the window of M+1, now void, still inserts cells.
    // A second counter reset without the lag puts the grid back a few slots
    // later, and the case goes on from M+2. The spy is armed on M and its
    // output rings are read back to check the tags of the idle frames.
    localparam integer SPY_TAG = 54;

    // An idle output frame is tagged with the flags 0x80 and the schedule's
    // number, and valid as its event was at phase 0, so the frame of the void
    // event M+1 must carry {1, 0, 0x80, number}. The planted fault expects
    // the flags 0x00 and M+1 tagged not valid.
    task automatic check_output_ring_tags(input integer ring, input integer resync_event, output integer idle_slots);
        integer first, read, slot, word_index, same, found, void_found;
        reg [31:0] value, tag;
        reg [863:0] words;
        reg        idle, plant;
        reg [7:0]  idle_flags;
        begin
            plant = $test$plusargs("spy_tag_plant");
            idle_flags = plant ? 8'h00 : 8'h80;
            idle_slots = 0;
            found = 0;
            void_found = 0;
            for (first = 0; first < SPY_SLOTS; first = first + SPY_READS) begin
                host_lock;
                register_host.clear;
                for (read = 0; read < SPY_READS; read = read + 1)
                    register_host.add(8'd3, SPY_WORDS[7:0], `TB_SPY_WORD(ring, first + read, 0), 32'd0);
                host_exec($sformatf("spy read of ring %0d slots %0d to %0d", ring, first, first + SPY_READS - 1));
                for (read = 0; read < SPY_READS; read = read + 1) begin
                    slot = first + read;
                    check(register_host.result_status[read] == 8'd0,
                          $sformatf("spy read of ring %0d slot %0d has status %0d", ring, slot,
                                    register_host.result_status[read]));
                    value = register_host.result_word[register_host.result_first[read]];
                    idle = value[17];
                    for (word_index = 0; word_index < 54; word_index = word_index + 1) begin
                        value = register_host.result_word[register_host.result_first[read] + word_index];
                        words[16 * word_index +: 16] = value[15:0];
                    end
                    tag = register_host.result_word[register_host.result_first[read] + SPY_TAG];
                    if (words == idle_frame())
                        check(idle, $sformatf("spy ring %0d slot %0d holds the idle frame without the idle flag",
                                              ring, slot));
                    if (idle) begin
                        idle_slots = idle_slots + 1;
                        check(tag[15:8] == idle_flags, $sformatf("spy ring %0d slot %0d holds an idle frame with the tag %h",
                                                                 ring, slot, tag));
                        if (tag[7:0] == case_number[resync_event + 1] && tag[17] != plant)
                            void_found = void_found + 1;
                    end
                    same = words == expected_frame[resync_event][ring - 5];
                    if (same && tag[17] && tag[7:0] == case_number[resync_event])
                        found = found + 1;
                end
                host_unlock;
            end
            check(found == 1, $sformatf("spy ring %0d holds case event %0d tagged valid %0d times", ring,
                                        resync_event, found));
            check(void_found == 1, $sformatf("spy ring %0d holds the idle frame of the void case event %0d with its tag %0d times",
                                             ring, resync_event + 1, void_found));
        end
    endtask

    // Planted fault: from the re-synchronization on, bank 0 writes its
    // copy into the walked slot for 40 clk80 clocks
    task plant_copy_slot(input integer slot);
        begin
            wait (resyncs_seen > 0);
            force `TB_COPY_SLOT(0) = slot[1:0];
            repeat (40) @(posedge dut.clk80);
            release `TB_COPY_SLOT(0);
        end
    endtask

    task resync_walk_run;
        integer resync_event, lag, ring, idle_slots, polls, hits_before;
        reg [31:0] value;
        begin
            resync_event = plusarg_or("resync_event", 9);
            lag = plusarg_or("resync_lag", 10);
            pause_after = resync_event + 1;
            hits_before = walk_hits;
            host_write(`TB_SPY_K, spy_k);
            fork
                play_case_once;
                begin
                    // The spy is armed while the case runs, after the event
                    // of the same number in the orbit before
                    wait (case_index >= 1);
                    host_write(`TB_SPY_ARM, `TB_SPY_ARM_VALUE(16'd3, `TB_SPY_NUMBER, case_number[resync_event]));
                end
                begin
                    // Case event M+1 follows M and is void, so its frame is
                    // only counted
                    @(paused);
                    wait (slots > last_case_slot);
                    quiet_from_slot = slots - 1;
                    quiet_to_slot = 1 << 30;
                    slot_void[quiet_from_slot % SLOTS] = 1'b1;
                    start_disturbance(5'h1F);
                    timing.board_lag = lag;
                    timing.counter_reset_at_frame_end;
                    if ($test$plusargs("plant_copy_slot"))
                        fork
                            plant_copy_slot(case_number[resync_event] % 3);
                        join_none
                    repeat (3) @(slot_started);
                    timing.board_lag = 0;
                    check(resyncs_seen == 1 && resync_frame_valid && resync_frame_number == case_number[resync_event]
                          && resync_walking,
                          $sformatf("re-synchronization %0.1f clocks after the walk began, frame %0d on the links (%0s, %0s)",
                                    resync_walk_clocks, resync_frame_number, resync_frame_valid ? "valid" : "idle",
                                    resync_walking ? "walking" : "walk over"));
                    $display("re-synchronization %0d crossings into slot %0d, %0.1f clocks after the walk began, frame of event %0d %0s and %0s",
                             lag, quiet_from_slot + 1, resync_walk_clocks, resync_frame_number,
                             resync_frame_valid ? "valid" : "idle", resync_walking ? "still walked" : "walked");
                    repeat (3) @(slot_started);
                    timing.counter_reset_at_frame_end;
                    repeat (2) @(slot_started);
                    quiet_to_slot = slots + 4;
                    wait_for_links("after the re-synchronizations");
                    #(4.0 * FRAME_TIME);
                    disturbed = 1'b0;
                    slot_error_allowed_mask = 5'd0;
                    hold_case = 1'b0;
                end
            join
            wait_outputs_of_last_case_event;
            $display("%0d re-synchronizations seen, %0d list reads after a write into the walked slot",
                     resyncs_seen, walk_hits - hits_before);
            if ($test$plusargs("read_output_spy")) begin
                polls = 0;
                value = 32'd0;
                while (value[3:2] != 2'b11 && polls < 200) begin
                    #2000000;
                    host_read(`TB_SPY_STATUS, value);
                    polls = polls + 1;
                end
                check(value[3:0] == 4'b1110, $sformatf("spy status %h, the rings did not both stop", value));
                for (ring = 5; ring < 9; ring = ring + 1) begin
                    check_output_ring_tags(ring, resync_event, idle_slots);
                    $display("spy ring %0d: %0d idle frames of 96", ring, idle_slots);
                    check(idle_slots > 0, $sformatf("spy ring %0d holds no idle frame", ring));
                end
            end
        end
    endtask

    // ACTIVE PAGE WRITE
    // Both words of a table entry written to the active page must be refused
    // with status 3 and set the sticky bit, which a write of zero clears. The
    // value differs from the table, so an accepted write would show in the
    // frames. The planted fault writes the inactive page instead.
    task active_page_write;
        reg [31:0] data, address;
        reg [1:0]  status;
        integer    page;
        begin
            page = swap_pages ? 1 : 0;
            if ($test$plusargs("active_write_plant"))
                page = 1 - page;
            address = `TB_TABLE_ENTRY(0, page, 0);
            bus_access(1'b1, address, 32'hFFFF_FFFF, data, status);
            check(status == `TB_STATUS_PAGE_ACTIVE,
                  $sformatf("write of word 0 of entry 0 of the active page answered status %0d, data %h", status, data));
            bus_access(1'b1, address + 32'd4, 32'h0000_000F, data, status);
            check(status == `TB_STATUS_PAGE_ACTIVE,
                  $sformatf("write of word 1 of entry 0 of the active page answered status %0d, data %h", status, data));
            host_read(`TB_TABLE_STATUS(0), data);
            check(data[0] && data[1] == page[0],
                  $sformatf("table status of link 0 after the refused write is %h", data));
            register_write(`TB_TABLE_STATUS(0), 32'd0);
            host_read(`TB_TABLE_STATUS(0), data);
            check(!data[0], $sformatf("table status of link 0 after its clear is %h", data));
            $display("write to the active page answered status %0d, table status cleared", status);
        end
    endtask

    // SETTINGS KEPT
    // Every setting is given a value other than its default, which the run's
    // plusargs also give the models (+orbit_length, +rx_read_delay, +spy_k,
    // +swap_pages). After each soft reset of a PLL domain, a restart of the
    // relock sequence and a clock loss, every setting must read back and the
    // case must play word for word at the same latency with no resync counted.
    // The planted fault forces the page select back to its default after the
    // first reset.
    localparam [31:0] KEPT_ARM = `TB_SPY_ARM_VALUE(16'd9, `TB_SPY_NEVER, 8'h5A);

    task automatic check_settings(input string when);
        reg [31:0] value;
        begin
            host_read(`TB_PAGE_SELECT, value);
            check(value == `TB_PAGE_VALUE(swap_pages ? 1 : 0), $sformatf("page select %h %0s", value, when));
            host_read(`TB_READ_DELAY, value);
            check(value == plusarg_or("rx_read_delay", 3), $sformatf("read delay %0d %0s", value, when));
            host_read(`TB_ORBIT_LENGTH, value);
            check(value == timing.orbit_length, $sformatf("orbit length %0d %0s", value, when));
            host_read(`TB_SPY_K, value);
            check(value == spy_k, $sformatf("spy_k %0d %0s", value, when));
            host_read(`TB_SPY_ARM, value);
            check(value == KEPT_ARM, $sformatf("spy arm %h %0s, written %h", value, when, KEPT_ARM));
        end
    endtask

    task play_without_resync;
        reg [31:0] resyncs_before, resyncs_after;
        begin
            host_read(`TB_RESYNCS, resyncs_before);
            play_case_once;
            wait_outputs_of_last_case_event;
            host_read(`TB_RESYNCS, resyncs_after);
            check(resyncs_after == resyncs_before,
                  $sformatf("%0d resyncs counted over a play of the case", resyncs_after - resyncs_before));
        end
    endtask

    task restart_relock;
        begin
            wait_outputs_of_last_case_event;
            start_disturbance(5'h1F);
            register_write(`TB_SOFT_RESET, `TB_RELOCK_RESTART);
            $display("relock sequence restarted");
            #(4.0 * FRAME_TIME);
            wait_for_links("after the relock restart");
            #(4.0 * FRAME_TIME);
            disturbed = 1'b0;
            slot_error_allowed_mask = 5'd0;
        end
    endtask

    task settings_kept_run;
        integer    step, polls, trigger, stop_number;
        reg [31:0] value;
        begin
            host_write(`TB_SPY_K, spy_k);
            host_write(`TB_SPY_ARM, KEPT_ARM);
            check_settings("at the start");
            play_without_resync;
            for (step = 0; step < 6; step = step + 1) begin
                if (step < 4)
                    reset_domain(step);
                if (step == 0 && $test$plusargs("plant_setting_lost"))
                    force `TB_PAGE_SELECT_SETTING = 5'd0;
                else if (step == 4)
                    restart_relock;
                else
                    lose_clock;
                if (step < 4)
                    check_settings($sformatf("after the reset of domain %0d", step));
                else if (step == 4)
                    check_settings("after the relock restart");
                else
                    check_settings("after the clock loss");
                play_without_resync;
            end

            // spy_k must still act: an immediate trigger stops the rings
            // spy_k events later
            host_write(`TB_SPY_ARM, `TB_SPY_ARM_VALUE(16'd10, `TB_SPY_IMMEDIATE, 8'd0));
            polls = 0;
            value = 32'd0;
            while (value[3:2] != 2'b11 && polls < 100) begin
                #2000000;
                host_read(`TB_SPY_STATUS, value);
                polls = polls + 1;
            end
            trigger = {24'd0, value[15:8]};
            stop_number = (trigger + spy_k) % orbit_events();
            check(value[3:0] == 4'b1110 && value[23:16] == stop_number[7:0] && value[31:24] == stop_number[7:0],
                  $sformatf("spy status %h after an immediate trigger, stop expected at event %0d", value, stop_number));
        end
    endtask

    // HOST FAULTS
    // The case is played several times while a second process keeps the
    // host busy through a network that loses, duplicates and delays
    // datagrams both ways. Every EXEC writes spy_k to a value of its own and
    // reads it back, so an answer taken for the wrong request shows. The
    // host program restarts once with a request still in flight.
    reg     traffic_running;
    integer traffic_rounds;
    integer syncs_at_restart;

    task automatic traffic_round(input integer round);
        reg        ok;
        reg [31:0] spy_value, locked;
        integer    read_delay;
        begin
            spy_value = 32'd3 + round % 93;
            read_delay = plusarg_or("rx_read_delay", 3);
            host_lock;
            register_host.clear;
            register_host.add(8'd1, 8'd0, `TB_BOARD_IDENTITY, 32'd0);
            register_host.add(8'd1, 8'd0, `TB_VERSION, 32'd0);
            register_host.add(8'd1, 8'd0, `TB_EPOCH, 32'd0);
            register_host.add(8'd2, 8'd0, `TB_SPY_K, spy_value);
            register_host.add(8'd1, 8'd0, `TB_SPY_K, 32'd0);
            register_host.add(8'd2, 8'd0, `TB_READ_DELAY, read_delay);
            register_host.add(8'd1, 8'd0, `TB_READ_DELAY, 32'd0);
            register_host.add(8'd1, 8'd0, `TB_ORBIT_LENGTH, 32'd0);
            register_host.add(8'd1, 8'd0, `TB_LINK_STATUS(round % 5), 32'd0);
            register_host.add(8'd3, 8'd9, `TB_HOST_COUNTERS, 32'd0);
            host_exec_at($sformatf("traffic round %0d", round), 0.0, ok);
            if (ok) begin
                locked = register_host.result_word[8];
                check(register_host.result_word[0] == `TB_IDENTITY_VALUE
                      && register_host.result_word[1] == `TB_VERSION_VALUE
                      && register_host.result_word[2] == {16'd0, register_host.epoch}
                      && register_host.result_word[3] == 32'd0 && register_host.result_word[4] == spy_value
                      && register_host.result_word[5] == 32'd0 && register_host.result_word[6] == read_delay
                      && register_host.result_word[7] == timing.orbit_length && locked[0],
                      $sformatf("traffic round %0d read %h %h %h, spy_k %0d of %0d, read delay %0d, orbit %0d, link status %h",
                                round, register_host.result_word[0], register_host.result_word[1],
                                register_host.result_word[2], register_host.result_word[4], spy_value,
                                register_host.result_word[6], register_host.result_word[7], locked));
                for (read_delay = 0; read_delay < 10; read_delay = read_delay + 1)
                    check(register_host.result_status[read_delay] == 8'd0,
                          $sformatf("traffic round %0d command %0d has status %0d", round, read_delay,
                                    register_host.result_status[read_delay]));
            end
            host_unlock;
        end
    endtask

    // The old run's last request is sent and never waited for
    task restart_host;
        begin
            host_lock;
            register_host.clear;
            register_host.add(8'd2, 8'd0, `TB_SPY_K, 32'd48);
            register_host.send_unanswered;
            register_host.restart;
            syncs_at_restart = register_host.syncs;
            host_unlock;
            $display("host program restarted in round %0d", traffic_rounds);
        end
    endtask

    task host_fault_run;
        reg [31:0] value;
        integer    pass;
        begin
            register_host.answer_clocks = plusarg_or("host_timeout_clocks", 2500);
            register_host.max_tries = 12;
            register_host.loss_percent = plusarg_or("host_loss_percent", 10);
            register_host.duplicate_percent = plusarg_or("host_duplicate_percent", 10);
            register_host.delay_percent = plusarg_or("host_delay_percent", 10);
            register_host.delay_low = 5.0e6;
            register_host.delay_high = 60.0e6;
            register_host.accept_any = $test$plusargs("host_accept_any");
            register_host.faults = 1'b1;
            traffic_running = 1'b1;
            traffic_rounds = 0;
            syncs_at_restart = -1;
            fork
                begin
                    for (pass = 0; pass < repeats; pass = pass + 1)
                        play_case_once;
                    wait_outputs_of_last_case_event;
                    traffic_running = 1'b0;
                end
                while (traffic_running) begin
                    traffic_round(traffic_rounds);
                    traffic_rounds = traffic_rounds + 1;
                    if (case_passes >= 1 && register_host.restarts == 0)
                        restart_host;
                end
            join
            register_host.faults = 1'b0;

            $display("host under faults: %0d rounds, %0d EXECs, %0d SYNCs, %0d retries, %0d answers discarded",
                     traffic_rounds, register_host.execs, register_host.syncs, register_host.retries,
                     register_host.discarded);
            $display("network: %0d lost, %0d duplicated, %0d delayed, %0d reordered; %0d requests and %0d answers hit",
                     register_host.lost, register_host.duplicated, register_host.delayed, register_host.reordered,
                     register_host.request_faults, register_host.answer_faults);
            check(register_host.lost > 0 && register_host.duplicated > 0 && register_host.delayed > 0
                  && register_host.reordered > 0 && register_host.request_faults > 0 && register_host.answer_faults > 0,
                  "the network lost, duplicated, delayed and reordered datagrams both ways");
            check(register_host.retries > 0, "the host sent a request again after a time-out");
            check(register_host.restarts == 1 && syncs_at_restart >= 0 && register_host.syncs > syncs_at_restart,
                  "the restarted host synchronized before its first EXEC");
            host_read(`TB_REPLAYS, value);
            $display("board: %0d replays", value);
            check(value > 0, "the board replayed an answer to a repeated request");
            host_read(`TB_REQUESTS_DROPPED, value);
            $display("board: %0d requests dropped", value);
            check(value > 0, "the board dropped a request by its rules");
            host_read(`TB_EXEC_EXECUTED, value);
            $display("board: %0d EXECs executed", value);
            host_read(`TB_SYNCS, value);
            $display("board: %0d SYNCs answered", value);
        end
    endtask

    // CLK120 RESET AND THE OUTPUT GRID
    // The grid of each output link is the start of its last frame before a
    // clk120 soft reset. From the assertion to the end of the next play
    // every frame must start on that grid, after at most 53 zero words, and
    // from 100 ns after the assertion up to the first valid frame after the
    // release every frame must be the idle frame. A frame that starts at the
    // pins within 100 ns of the assertion can be the one it cuts, because
    // the FIFO and gearing are about six clocks deep.
    localparam real WORD_TIME = CROSSING / 3.0;
    localparam real CUT_ROOM  = 100000.0;

    reg     grid_watch;
    real    grid_reference [0:3];
    real    grid_asserted, grid_released;
    reg [3:0] grid_valid_seen;
    real    grid_first_valid [0:3];
    integer grid_frames, grid_off_frames, grid_zero_runs;
    integer grid_largest_shift, grid_longest_zeros;

    initial begin
        grid_watch = 1'b0;
        grid_asserted = 0.0;
        grid_released = 0.0;
        grid_valid_seen = 4'd0;
    end

    task automatic grid_frame(input integer link_index, input [863:0] words, input real start, input real gap,
                              input crc_ok);
        real    offset, late;
        integer shift, zeros;
        begin
            if (!grid_watch) begin
                if (crc_ok)
                    grid_reference[link_index] = start;
            end else begin
                grid_frames = grid_frames + 1;

                // Start against the grid, as words late (negative: early)
                offset = start - grid_reference[link_index];
                late = offset - $floor(offset / slot_period() + 0.5) * slot_period();
                shift = $rtoi(late / WORD_TIME + (late < 0.0 ? -0.5 : 0.5));
                if (shift != 0) begin
                    grid_off_frames = grid_off_frames + 1;
                    if ((shift < 0 ? -shift : shift) > (grid_largest_shift < 0 ? -grid_largest_shift : grid_largest_shift))
                        grid_largest_shift = shift;
                end
                check(shift == 0,
                      $sformatf("output link %0d: frame start at %0.1f ns, expected on the grid at %0.1f ns, %0d words %0s",
                                link_index, start / 1000.0, (start - late) / 1000.0, shift < 0 ? -shift : shift,
                                shift < 0 ? "early" : "late"));

                // Zero words before it
                if (gap >= 0.0) begin
                    zeros = $rtoi(gap / WORD_TIME + 0.5);
                    if (zeros > 0)
                        grid_zero_runs = grid_zero_runs + 1;
                    if (zeros > grid_longest_zeros)
                        grid_longest_zeros = zeros;
                    check(zeros <= 53, $sformatf("output link %0d: %0d zero words before the frame at %0.1f ns, at most 53",
                                                 link_index, zeros, start / 1000.0));
                end

                // Idle up to the first valid frame after the release
                if (start >= grid_asserted + CUT_ROOM && !grid_valid_seen[link_index]) begin
                    if (crc_ok && words != idle_frame() && grid_released > grid_asserted && start > grid_released) begin
                        grid_valid_seen[link_index] = 1'b1;
                        grid_first_valid[link_index] = start;
                    end else begin
                        check(crc_ok && words == idle_frame(),
                              $sformatf("output link %0d: frame at %0.1f ns %0s is not idle (word 1 %h, CRC %0s)",
                                        link_index, start / 1000.0,
                                        grid_released > grid_asserted ? "after the release" : "in the reset",
                                        words[31:16], crc_ok ? "good" : "bad"));
                    end
                end
            end
        end
    endtask

    generate
        for (output_link = 0; output_link < 4; output_link = output_link + 1) begin : grid_side
            always @(frame_ready[output_link])
                if (output_side[output_link].receiver.frames > 0)
                    grid_frame(output_link, received[output_link], output_side[output_link].receiver.frame_time,
                               output_side[output_link].receiver.gap, output_side[output_link].receiver.crc_ok);
        end
    endgenerate

    // Planted faults at the output pins: one frame blanked after the
    // release (gap), word 1 of an idle frame in the reset blanked (word),
    // or every link blanked from the release to the end of the watch
    // (silent). A blank starts a quarter bit into the frame's first bit.
    string grid_plant;

    initial
        if (!$value$plusargs("grid_plant=%s", grid_plant))
            grid_plant = "";

    task automatic blank_outputs(input real from, input real length);
        begin
            #(from - $realtime);
            force output_lanes = 16'd0;
            #(length);
            release output_lanes;
        end
    endtask

    task automatic grid_plant_fault;
        real next_start;
        begin
            if (grid_plant == "word") begin
                wait (grid_asserted < 1.0e17);
                #(CUT_ROOM);
                @(frame_ready[0]);
                next_start = output_side[0].receiver.frame_time + FRAME_TIME;
                blank_outputs(next_start + WORD_TIME + WORD_TIME / 16.0, WORD_TIME);
            end else begin
                wait (grid_released > grid_asserted);
                @(frame_ready[0]);
                if (grid_plant == "gap") begin
                    next_start = output_side[0].receiver.frame_time + FRAME_TIME;
                    blank_outputs(next_start + WORD_TIME / 16.0, FRAME_TIME);
                end else begin
                    force output_lanes = 16'd0;
                    wait (!grid_watch);
                    release output_lanes;
                end
            end
            $display("planted fault: output links blanked (%0s)", grid_plant);
        end
    endtask

    // The release write lands 2 to 6 us after the assertion, drawn per
    // reset. With +grid_release_word it is moved on to that word of the
    // output grid, counted at the pins from a frame start.
    integer grid_release_word;

    initial grid_release_word = plusarg_or("grid_release_word", -1);

    task automatic grid_reset(input integer index);
        real    wanted, land, landed, phase;
        integer link_index;
        begin
            wait_outputs_of_last_case_event;
            @(slot_started);
            #(FRAME_TIME * (uniform() + 1.0) / 2.0);
            start_disturbance(5'h1F);
            grid_frames = 0;
            grid_off_frames = 0;
            grid_zero_runs = 0;
            grid_largest_shift = 0;
            grid_longest_zeros = 0;
            grid_valid_seen = 4'd0;
            grid_asserted = 1.0e18;
            grid_released = 0.0;
            grid_watch = 1'b1;
            if (grid_plant != "")
                fork
                    grid_plant_fault;
                join_none

            register_write(`TB_SOFT_RESET, 32'd1);
`ifdef TB_DOMAIN_RESET_0
            check(`TB_DOMAIN_RESET_0, "clk120 reset net asserted after the write");
`else
            check(1'b0, "the clk120 reset net cannot be watched, TB_DOMAIN_RESET_0 is not defined");
`endif
            wanted = 2.0e6 + 4.0e6 * (uniform() + 1.0) / 2.0;
            land = grid_asserted + wanted;
            if (land < $realtime + host_delay_low + 50000.0)
                land = $realtime + host_delay_low + 50000.0;
            if (grid_release_word >= 0) begin
                phase = land - grid_reference[0] - grid_release_word * WORD_TIME;
                land = land + slot_period() - (phase - $floor(phase / slot_period()) * slot_period());
            end
            host_lock;
            timed_write(`TB_SOFT_RESET, 32'd0, land, landed);
            host_unlock;
            wait (grid_released > grid_asserted);
            phase = landed - grid_reference[0];
            phase = phase - $floor(phase / slot_period()) * slot_period();
            $display("clk120 reset %0d held %0.2f us, release written at word %0d of the output grid, net released %0.1f ns later",
                     index, (grid_released - grid_asserted) / 1.0e6, $rtoi(phase / WORD_TIME + 0.5) % 54,
                     (grid_released - landed) / 1000.0);

            wait_for_links($sformatf("after clk120 reset %0d", index));
            #(4.0 * FRAME_TIME);
            disturbed = 1'b0;
            slot_error_allowed_mask = 5'd0;
            play_case_once;
            wait_outputs_of_last_case_event;
            grid_watch = 1'b0;

            check(grid_frames > 0, $sformatf("no output frame watched around clk120 reset %0d", index));
            for (link_index = 0; link_index < 4; link_index = link_index + 1)
                check(grid_valid_seen[link_index],
                      $sformatf("output link %0d sent no valid frame after clk120 reset %0d", link_index, index));
            if (grid_valid_seen == 4'hF)
                $display("clk120 reset %0d: first valid frame %0.1f, %0.1f, %0.1f, %0.1f ns after the release on output links 0 to 3",
                         index, (grid_first_valid[0] - grid_released) / 1000.0, (grid_first_valid[1] - grid_released) / 1000.0,
                         (grid_first_valid[2] - grid_released) / 1000.0, (grid_first_valid[3] - grid_released) / 1000.0);
            $display("clk120 reset %0d: %0d frames watched, %0d off the grid (largest %0d words), %0d zero runs, longest %0d words",
                     index, grid_frames, grid_off_frames, grid_largest_shift, grid_zero_runs, grid_longest_zeros);
        end
    endtask

`ifdef TB_DOMAIN_RESET_0
    always @(`TB_DOMAIN_RESET_0)
        if (grid_watch) begin
            if (`TB_DOMAIN_RESET_0)
                grid_asserted = $realtime;
            else
                grid_released = $realtime;
        end
`endif

    task reset_grid_run;
        integer resets, round;
        begin
            resets = plusarg_or("grid_resets", 4);
            play_case_once;
            for (round = 1; round <= resets; round = round + 1)
                grid_reset(round);
        end
    endtask

    // COUNTER RESET OR ORBIT WRITE IN THE RECOVERY WINDOW
    // After a clk120 release the event timer takes its first count (window
    // crossing 0) and loads the recovered phase at window crossing 3, nine
    // clocks later. recover_window aims each release so that a counter reset
    // or an orbit_length write reaches the timer at a chosen crossing of that
    // window, reads back where it came, and checks the output pins as
    // reset_grid does. The counter reset lies on a slot boundary, at the
    // orbit wrap (+recover_reset=wrap) or away from it (slot), which the
    // front end takes as well, so the grid stays and only an off-wrap counter
    // reset restarts the numbering. The release is a timed write, so a
    // crossing that was missed is aimed at again, up to +recover_tries resets.
    // The orbit write (+recover_write) shares the release's EXEC, and the
    // commands between them (+recover_write_gap, negative for the write
    // first) set its place.
    localparam integer RECOVER_CROSSINGS = 16;

    reg     recover_watch;
    integer recover_ends;                        // fresh crossing ends since the release
    integer recover_count [0:RECOVER_CROSSINGS-1];
    integer recover_orbit [0:RECOVER_CROSSINGS-1];
    reg     recover_mismatch [0:RECOVER_CROSSINGS-1];
    real    recover_first_end;
    real    recover_load_time;
    integer recover_load_phase;                  // free event phase in the clock of the load
    real    recover_frame_time;                  // first framer word 0 after the release
    integer recover_frame_phase;
    integer recover_resyncs;
    real    recover_release_request, recover_orbit_request;
    real    recover_settings_load;               // clk_bx load of the last settings word
    reg     recover_load_toggle;

    initial recover_load_toggle = 1'b0;

    always @(posedge clk_bx)
        if (dut.settings.load_toggle != recover_load_toggle) begin
            recover_load_toggle = dut.settings.load_toggle;
            recover_settings_load = $realtime;
        end

    initial begin
        recover_watch = 1'b0;
        recover_ends = 0;
    end

    always @(posedge dut.clk120)
        if (recover_watch && grid_released > grid_asserted) begin
            if (dut.timer.crossing_end && dut.timer.fresh) begin
                if (recover_ends == 0)
                    recover_first_end = $realtime;
                if (recover_ends < RECOVER_CROSSINGS) begin
                    recover_count[recover_ends] = {20'd0, dut.timer.count_sample};
                    recover_orbit[recover_ends] = {20'd0, dut.timer.orbit_last} + 1;
                    recover_mismatch[recover_ends] = dut.timer.mismatch;
                end
                recover_ends = recover_ends + 1;
            end
            if (dut.timer.recover_load && recover_load_time < grid_released) begin
                recover_load_time = $realtime;
                recover_load_phase = {26'd0, dut.timer.event_phase};
            end
            if (dut.formatter.word_zero && recover_frame_time < grid_released) begin
                recover_frame_time = $realtime;
                recover_frame_phase = {26'd0, dut.timer.event_phase};
            end
            if (dut.resync)
                recover_resyncs = recover_resyncs + 1;
        end

    always @(posedge `TB_HOST_CLOCK)
        if (`TB_HOST_REQUEST && `TB_HOST_ADDRESS == `TB_SOFT_RESET)
            recover_release_request = $realtime;
        else if (`TB_HOST_REQUEST && `TB_HOST_ADDRESS == `TB_ORBIT_LENGTH)
            recover_orbit_request = $realtime;

    // Front-end rising edges at which the count passes 2 after a wrap or a
    // slot boundary, the edges at which a counter reset there sets the
    // board's count to 2
    real recover_wrap_two, recover_slot_two;

    always @(posedge clk_clean) begin
        if (crossing == 12'd2)
            recover_wrap_two = $realtime;
        if ({20'd0, crossing} % 18 == 2)
            recover_slot_two = $realtime;
    end

    function real clocks_after_release(input real time_point);
        clocks_after_release = (time_point - grid_released) / WORD_TIME;
    endfunction

    // Window crossing of the counter reset: the crossing end whose count is
    // 2, or before the window when the first count is already 3 or more.
    function integer counter_reset_crossing();
        integer index;
        begin
            counter_reset_crossing = -99;
            for (index = RECOVER_CROSSINGS - 1; index >= 0; index = index - 1)
                if (index < recover_ends && recover_count[index] == 2)
                    counter_reset_crossing = index;
            if (counter_reset_crossing == -99 && recover_ends > 0 && recover_count[0] >= 3 && recover_count[0] <= 8)
                counter_reset_crossing = 2 - recover_count[0];
        end
    endfunction

    // Window crossing of the orbit write: the first crossing end that
    // carries the new orbit, or before the window when the first already does
    function integer orbit_write_crossing(input integer old_orbit);
        integer index;
        begin
            orbit_write_crossing = -99;
            for (index = RECOVER_CROSSINGS - 1; index >= 1; index = index - 1)
                if (index < recover_ends && recover_orbit[index] != old_orbit && recover_orbit[index - 1] == old_orbit)
                    orbit_write_crossing = index;
            if (recover_ends > 0 && recover_orbit[0] != old_orbit)
                orbit_write_crossing = -1;
        end
    endfunction

    // Planted fault: the first frame on output link 0 that starts after the
    // release is sent three words late on every link, and the frame after
    // it is blanked, so only the grid check can see it. The late copy is
    // sampled every eighth of a bit and replayed 96 samples (12 bits) later.
    localparam integer LATE_SAMPLES = 96;

    reg [15:0] late_samples [0:LATE_SAMPLES-1];
    reg        late_copy_on;
    real       late_time;
    integer    late_index;

    initial late_copy_on = 1'b0;

    always begin : late_copy
        wait (late_copy_on);
        for (late_index = 0; late_index < LATE_SAMPLES; late_index = late_index + 1)
            late_samples[late_index] = tx_p;
        late_index = 0;
        late_time = $realtime;
        while (late_copy_on) begin
            late_time = late_time + UNIT_INTERVAL / 8.0;
            #(late_time - $realtime);
            output_late = late_samples[late_index];
            late_samples[late_index] = tx_p;
            late_index = (late_index + 1) % LATE_SAMPLES;
        end
    end

    task automatic recover_plant_fault;
        real next_start;
        begin
            wait (grid_released > grid_asserted);
            @(frame_ready[0]);
            next_start = output_side[0].receiver.frame_time + FRAME_TIME + WORD_TIME / 16.0;
            late_copy_on = 1'b1;
            #(next_start - $realtime);
            force output_lanes = 16'd0;
            #(3.0 * WORD_TIME);
            release output_lanes;
            output_shift = 1'b1;
            #(FRAME_TIME);
            output_shift = 1'b0;
            force output_lanes = 16'd0;
            late_copy_on = 1'b0;
            #(FRAME_TIME - 3.0 * WORD_TIME);
            release output_lanes;
            $display("planted fault: frame at %0.1f ns sent 3 words late on every output link",
                     (next_start - WORD_TIME / 16.0) / 1000.0);
        end
    endtask

    // The write lands from the middle of what the resets so far leave for
    // the lead of the counter-reset edge over the landing at window crossing
    // 0 (recover_lead_low to recover_lead_high).
    real recover_lead_low, recover_lead_high;

    task automatic recover_aim_update(input real lead, input integer position);
        real low, high;
        begin
            low = lead - (position + 1) * CROSSING;
            high = lead - position * CROSSING;
            if (low < recover_lead_high && high > recover_lead_low) begin
                if (low > recover_lead_low)
                    recover_lead_low = low;
                if (high < recover_lead_high)
                    recover_lead_high = high;
            end else begin
                recover_lead_low = low;
                recover_lead_high = high;
            end
        end
    endtask

    // The off-wrap counter reset is requested half a slot ahead of its slot
    // end, which the timing system turns into a counter reset at that end.
    real recover_request_at;

    initial recover_request_at = 0.0;

    always begin
        wait (recover_request_at > 0.0);
        #(recover_request_at - $realtime);
        timing.counter_reset_at_frame_end;
        recover_request_at = 0.0;
    end

    // One clk120 reset with its release aimed at window crossing wanted.
    // The orbit write, when there is one, goes in the EXEC of the release,
    // recover_write_gap reads after it, or before it for a negative gap.
    string  recover_reset_kind;
    integer recover_write_value;
    integer recover_write_gap;
    real    recover_exec_extra;                  // landing of a longer EXEC after the one-command aim

    task automatic recover_reset(input integer index, input integer wanted, output integer position);
        real    hold, lead, target, land, landed, orbit_time, request_lead;
        integer link_index, old_orbit, new_orbit, command;
        reg     ok, toggle_before;
        string  what, mismatches;
        begin
            wait_outputs_of_last_case_event;
            @(slot_started);
            #(FRAME_TIME * (uniform() + 1.0) / 2.0);
            start_disturbance(5'h1F);
            grid_frames = 0;
            grid_off_frames = 0;
            grid_zero_runs = 0;
            grid_largest_shift = 0;
            grid_longest_zeros = 0;
            grid_valid_seen = 4'd0;
            grid_asserted = 1.0e18;
            grid_released = 0.0;
            recover_ends = 0;
            for (command = 0; command < RECOVER_CROSSINGS; command = command + 1) begin
                recover_count[command] = -1;
                recover_orbit[command] = -1;
                recover_mismatch[command] = 1'b0;
            end
            recover_load_time = 0.0;
            recover_frame_time = 0.0;
            recover_resyncs = 0;
            recover_watch = 1'b1;
            grid_watch = 1'b1;
            if (grid_plant == "shift" && index == 1)
                fork
                    recover_plant_fault;
                join_none

            register_write(`TB_SOFT_RESET, 32'd1);
            check(`TB_DOMAIN_RESET_0, "clk120 reset net asserted after the write");

            // Counter-reset edge the release is aimed at, 2.0 to 3.2 us into
            // the reset at the earliest
            hold = 2.0e6 + 1.2e6 * (uniform() + 1.0) / 2.0;
            lead = (recover_lead_low + recover_lead_high) / 2.0 + (wanted + 0.5) * CROSSING;
            orbit_time = timing.orbit_length * slot_period() / 18.0;
            old_orbit = timing.orbit_length;
            new_orbit = old_orbit;
            if (recover_write_value >= 0) begin
                // The orbit write reaches the timer about 30 crossings after a wrap
                target = recover_wrap_two + 28.0 * CROSSING;
                while (target - lead < grid_asserted + hold)
                    target = target + orbit_time;
            end else if (recover_reset_kind == "wrap") begin
                target = recover_wrap_two;
                while (target - lead < grid_asserted + hold)
                    target = target + orbit_time;
            end else if (recover_reset_kind == "slot") begin
                // A slot boundary that is not the wrap, requested in the slot before it
                target = recover_slot_two;
                while (target - lead < grid_asserted + hold
                       || absolute(target - recover_wrap_two - $floor((target - recover_wrap_two) / orbit_time + 0.5) * orbit_time)
                          < CROSSING)
                    target = target + slot_period();
                recover_request_at = target - 2.0 * CROSSING - slot_period() / 2.0;
            end
            land = target - lead;

            host_lock;
            if (recover_write_value < 0) begin
                timed_write(`TB_SOFT_RESET, 32'd0, land, landed);
            end else begin
                new_orbit = recover_write_value == 216 && old_orbit == 216 ? 108 : recover_write_value;
                toggle_before = dut.settings.send_toggle ^ $test$plusargs("recover_plant_toggle");
                register_host.faults = 1'b0;
                register_host.clear;
                register_host.add(8'd2, 8'd0, recover_write_gap < 0 ? `TB_ORBIT_LENGTH : `TB_SOFT_RESET,
                                  recover_write_gap < 0 ? new_orbit : 0);
                for (command = 0; command < (recover_write_gap < 0 ? -recover_write_gap - 1 : recover_write_gap);
                     command = command + 1)
                    register_host.add(8'd1, 8'd0, `TB_BOARD_IDENTITY, 32'd0);
                register_host.add(8'd2, 8'd0, recover_write_gap < 0 ? `TB_SOFT_RESET : `TB_ORBIT_LENGTH,
                                  recover_write_gap < 0 ? 0 : new_orbit);
                host_exec_at("release with an orbit_length write", land - host_delay_low - recover_exec_extra, ok);
                for (command = 0; command < (recover_write_gap < 0 ? -recover_write_gap + 1 : recover_write_gap + 2);
                     command = command + 1)
                    check(ok && register_host.result_status[command] == 8'd0,
                          $sformatf("command %0d of the release EXEC has status %0d", command,
                                    register_host.result_status[command]));
                landed = recover_release_request;
                recover_exec_extra = recover_exec_extra + landed - land;
            end
            host_unlock;
            wait (grid_released > grid_asserted);
            #(20.0 * CROSSING);

            // The front end takes a new orbit while both counts are still
            // below the shorter orbit's wrap, so both wrap at the same crossing.
            if (new_orbit != old_orbit) begin
                check(timing.crossing < 100, $sformatf("front-end count %0d at the orbit change", timing.crossing));
                timing.orbit_length = new_orbit;
            end

            // Where the counter reset or the write came in the window
            lead = target - landed;
            if (recover_write_value < 0) begin
                position = counter_reset_crossing();
                what = recover_reset_kind == "wrap" ? "counter reset at the wrap" : "counter reset at a slot end";
            end else begin
                what = $sformatf("orbit_length write of %0d", new_orbit);
                position = new_orbit != old_orbit ? orbit_write_crossing(old_orbit) : -99;
                request_lead = (recover_orbit_request - recover_first_end) / CROSSING;
                $display("clk120 reset %0d: orbit_length %0d taken by the decoder %0.2f crossings after window crossing 0, %0d commands %0s the release",
                         index, new_orbit, request_lead, recover_write_gap < 0 ? -recover_write_gap : recover_write_gap + 1,
                         recover_write_gap < 0 ? "before" : "after");
                check((dut.settings.send_toggle != toggle_before) == (new_orbit != old_orbit),
                      $sformatf("orbit_length write of %0d over %0d %0s a transfer into clk_bx", new_orbit, old_orbit,
                                new_orbit != old_orbit ? "did not start" : "started"));
                if (new_orbit != old_orbit)
                    $display("clk120 reset %0d: orbit of %0d loaded in clk_bx %0.2f crossings after window crossing 0",
                             index, new_orbit, (recover_settings_load - recover_first_end) / CROSSING);
                // A write of the same value starts no transfer, so its place
                // is the crossing in which the decoder takes it
                else
                    position = $rtoi($floor(request_lead));
            end
            if (position > -99 && recover_write_value < 0)
                recover_aim_update(lead, position);
            mismatches = "";
            for (command = 0; command < RECOVER_CROSSINGS; command = command + 1)
                if (recover_mismatch[command])
                    mismatches = {mismatches, $sformatf(" %0d", command)};
            if (mismatches == "")
                mismatches = " none";
            $display("clk120 reset %0d held %0.2f us: %0s at window crossing %0d (wanted %0d), first counts %0d %0d %0d %0d %0d %0d, count mismatch at window crossings%0s",
                     index, (grid_released - grid_asserted) / 1.0e6, what, position, wanted, recover_count[0],
                     recover_count[1], recover_count[2], recover_count[3], recover_count[4], recover_count[5],
                     mismatches);
            $display("clk120 reset %0d: window crossing 0 %0.1f clocks after the release, load %0.1f clocks after it with the free phase at %0d, first framer word 0 %0.1f clocks after it at phase %0d, %0d re-synchronizations",
                     index, clocks_after_release(recover_first_end),
                     recover_load_time > grid_released ? clocks_after_release(recover_load_time) : -1.0,
                     recover_load_phase, clocks_after_release(recover_frame_time), recover_frame_phase,
                     recover_resyncs);
            check(recover_load_time > grid_released, $sformatf("no phase load after clk120 reset %0d", index));
            if (recover_write_value >= 0 && new_orbit != old_orbit)
                check(position > -99, $sformatf("the orbit of %0d did not reach the event timer after clk120 reset %0d",
                                                new_orbit, index));
            recover_watch = 1'b0;

            wait_for_links($sformatf("after clk120 reset %0d", index));
            #(4.0 * FRAME_TIME);
            disturbed = 1'b0;
            slot_error_allowed_mask = 5'd0;
            play_case_once;
            wait_outputs_of_last_case_event;
            grid_watch = 1'b0;

            check(grid_frames > 0, $sformatf("no output frame watched around clk120 reset %0d", index));
            for (link_index = 0; link_index < 4; link_index = link_index + 1)
                check(grid_valid_seen[link_index],
                      $sformatf("output link %0d sent no valid frame after clk120 reset %0d", link_index, index));
            if (grid_valid_seen == 4'hF)
                $display("clk120 reset %0d: first valid frame %0.1f, %0.1f, %0.1f, %0.1f ns after the release on output links 0 to 3",
                         index, (grid_first_valid[0] - grid_released) / 1000.0, (grid_first_valid[1] - grid_released) / 1000.0,
                         (grid_first_valid[2] - grid_released) / 1000.0, (grid_first_valid[3] - grid_released) / 1000.0);
            $display("clk120 reset %0d: %0d frames watched, %0d off the grid (largest %0d words), %0d zero runs, longest %0d words",
                     index, grid_frames, grid_off_frames, grid_largest_shift, grid_zero_runs, grid_longest_zeros);
        end
    endtask

    // Every window crossing from +recover_low to +recover_high must be hit
    // once, the missing ones aimed at again.
    task recover_window_run;
        integer low, high, tries, round, wanted, position, hits, gap_first, gap_step, gap_repeat;
        reg [31:0] covered;
        begin
            if (!$value$plusargs("recover_reset=%s", recover_reset_kind))
                recover_reset_kind = "wrap";
            recover_write_value = plusarg_or("recover_write", -1);
            gap_first = plusarg_or("recover_write_gap", 0);
            gap_step = plusarg_or("recover_write_step", 0);
            gap_repeat = plusarg_or("recover_write_repeat", 1);
            low = plusarg_or("recover_low", -1);
            high = plusarg_or("recover_high", 5);
            tries = plusarg_or("recover_tries", 2 * (high - low + 1));
            if ((recover_reset_kind != "wrap" && recover_reset_kind != "slot") || low < -1 || high > 8 || low > high)
                $fatal(1, "recover_window with +recover_reset=%0s, crossings %0d to %0d", recover_reset_kind, low, high);
            recover_lead_low = 20000.0;
            recover_lead_high = 70000.0;
            recover_exec_extra = 0.0;
            covered = 32'd0;
            play_case_once;

            // An orbit write goes a whole command before or after the
            // release, so it is placed by the command order and not aimed.
            if (recover_write_value >= 0) begin
                for (round = 1; round <= tries; round = round + 1) begin
                    recover_write_gap = gap_first + gap_step * ((round - 1) / gap_repeat);
                    recover_reset(round, 0, position);
                end
                $display("recover_window: %0d clk120 resets with an orbit_length write", tries);
            end else begin
                round = 0;
                wanted = low;
                while (round < tries && wanted <= high) begin
                    round = round + 1;
                    recover_reset(round, wanted, position);
                    if (position >= low && position <= high)
                        covered[position - low] = 1'b1;
                    wanted = low;
                    while (wanted <= high && covered[wanted - low])
                        wanted = wanted + 1;
                end
                hits = 0;
                for (wanted = low; wanted <= high; wanted = wanted + 1) begin
                    check(covered[wanted - low], $sformatf("window crossing %0d not reached in %0d clk120 resets",
                                                           wanted, round));
                    hits = hits + covered[wanted - low];
                end
                $display("recover_window: %0d of %0d window crossings reached in %0d clk120 resets", hits,
                         high - low + 1, round);
            end
        end
    endtask

    // ORBIT CHANGE WHILE SYNCHRONIZED
    // The board runs on the orbit of +orbit_length with a counter reset at
    // every wrap. orbit_length is then written to +new_orbit_length so that
    // the write reaches the decoder with the crossing count between
    // +orbit_write_low and +orbit_write_high, and the timing system takes
    // the new orbit at its own next wrap. The board's count then wraps early
    // and the next counter reset moves its grid back, which may count one
    // re-synchronization. The frames from the write to four slots after
    // that counter reset are only counted, because the board numbers them
    // on the new orbit while the links still send the old one. Two planted
    // faults: +orbit_write_aim moves the landing off the middle of the
    // range, and +orbit_plant_stay keeps the timing system on the old orbit.
    integer orbit_write_count;           // crossing count at the last decoder request
    integer orbit_resyncs;
    integer orbit_resync_counts [0:7];   // crossing count at each re-synchronization
    real    orbit_resync_times [0:7];

    initial orbit_resyncs = 0;

    always @(posedge `TB_HOST_CLOCK)
        if (`TB_HOST_REQUEST)
            orbit_write_count = {20'd0, `TB_CROSSING_COUNT};

    always @(posedge dut.clk120)
        if (`TB_RESYNC) begin
            if (orbit_resyncs < 8) begin
                orbit_resync_counts[orbit_resyncs] = {20'd0, `TB_CROSSING_COUNT};
                orbit_resync_times[orbit_resyncs] = $realtime;
            end
            orbit_resyncs = orbit_resyncs + 1;
        end

    task orbit_change_run;
        integer    new_orbit, low, high, old_orbit, seen_before, resync_index, aim, landed_count;
        real       orbit_start, land, landed;
        reg [31:0] resyncs_before, resyncs_after;
        begin
            new_orbit = plusarg_or("new_orbit_length", 108);
            low = plusarg_or("orbit_write_low", 108);
            high = plusarg_or("orbit_write_high", 215);
            old_orbit = timing.orbit_length;
            if (low < 0 || high >= old_orbit || low > high || new_orbit % 108 != 0)
                $fatal(1, "orbit change from %0d to %0d with the write at counts %0d to %0d", old_orbit, new_orbit,
                       low, high);
            play_without_resync;

            // Aim at the middle of the range, in the first orbit that leaves
            // time for the datagram
            aim = plusarg_or("orbit_write_aim", (low + high) / 2);
            host_read(`TB_RESYNCS, resyncs_before);
            seen_before = orbit_resyncs;
            host_lock;
            wait (timing.crossing == 12'd1);
            wait (timing.crossing == 12'd0);
            orbit_start = $realtime;
            land = orbit_start + aim * CROSSING + CROSSING / 2.0;
            while (land - host_delay_low < $realtime + 10000.0)
                land = land + old_orbit * CROSSING;
            quiet_from_slot = slots;
            quiet_to_slot = 1 << 30;
            start_disturbance(5'h1F);

            // The timing system takes the new orbit at its next wrap after
            // the landing, which can come before the write's answer.
            fork
                begin
                    timed_write(`TB_ORBIT_LENGTH, new_orbit, land, landed);
                    landed_count = orbit_write_count;
                    host_unlock;
                end
                begin
                    #(land - $realtime);
                    wait (timing.crossing == old_orbit - 1);
                    @(posedge clk_clean);
                    if (!$test$plusargs("orbit_plant_stay"))
                        timing.orbit_length = new_orbit;
                    $display("timing system on the orbit of %0d from %0.1f ns", timing.orbit_length,
                             $realtime / 1000.0);
                end
            join
            check(landed_count >= low && landed_count <= high,
                  $sformatf("orbit_length write landed at crossing count %0d, wanted %0d to %0d", landed_count,
                            low, high));
            $display("orbit_length %0d written at crossing count %0d, %0.1f ns", new_orbit, landed_count,
                     landed / 1000.0);

            #(20.0 * CROSSING);
            if ($realtime < landed + 2.0e6)
                #(landed + 2.0e6 - $realtime);
            host_read(`TB_RESYNCS, resyncs_after);
            for (resync_index = seen_before; resync_index < orbit_resyncs && resync_index < 8;
                 resync_index = resync_index + 1)
                $display("re-synchronization at %0.1f ns, crossing counter at %0d", orbit_resync_times[resync_index] / 1000.0,
                         orbit_resync_counts[resync_index]);
            $display("resyncs %0d before the orbit change, %0d after", resyncs_before, resyncs_after);
            check(resyncs_after - resyncs_before <= 1,
                  $sformatf("%0d re-synchronizations counted for one orbit_length change, at most 1",
                            resyncs_after - resyncs_before));

            repeat (2) @(slot_started);
            quiet_to_slot = slots + 4;
            wait_for_links("after the orbit change");
            #(4.0 * FRAME_TIME);
            disturbed = 1'b0;
            slot_error_allowed_mask = 5'd0;
            play_without_resync;
            play_without_resync;
        end
    endtask

    // RECEIVE STORE
    // Frames the clk_host reader takes from the receive store and frames the
    // receive MAC drops, counted over the whole run.
    integer rx_frames_taken;
    integer rx_mac_drops;
    real    host_reset_rise, host_reset_fall;

    initial begin
        rx_frames_taken = 0;
        rx_mac_drops = 0;
        host_reset_rise = 0.0;
        host_reset_fall = 0.0;
    end

    always @(posedge `TB_HOST_CLOCK)
        if (`TB_RX_TAKEN)
            rx_frames_taken = rx_frames_taken + 1;

    // The start value of the toggle can show as a change at time 0
    always @(`TB_RX_DROP_TOGGLE)
        if ($realtime > 0.0)
            rx_mac_drops = rx_mac_drops + 1;

    always @(posedge `TB_HOST_RESET)
        host_reset_rise = $realtime;

    always @(negedge `TB_HOST_RESET)
        host_reset_fall = $realtime;

    function [11:0] gray_to_binary(input [11:0] gray);
        integer index;
        begin
            gray_to_binary[11] = gray[11];
            for (index = 10; index >= 0; index = index - 1)
                gray_to_binary[index] = gray_to_binary[index + 1] ^ gray[index];
        end
    endfunction

    task automatic register_access_check(input string when);
        reg [31:0] value;
        begin
            host_read(`TB_BOARD_IDENTITY, value);
            check(value == `TB_IDENTITY_VALUE, $sformatf("board identity reads %h %0s", value, when));
            host_write(`TB_SPY_K, 32'd57);
            host_read(`TB_SPY_K, value);
            check(value == 32'd57, $sformatf("spy_k reads %0d %0s, written 57", value, when));
        end
    endtask

    // PHY RECEIVE CLOCK FROM THE PHY RESET
    // With +phy_clock_at_reset the PHY drives no rgmii_rx_clk until
    // phy_reset_n rises. The oscillator is stopped 1 ps after its own start,
    // ahead of its first edge. The planted fault holds the committed count
    // at 0x1A until the clock starts, as a receive MAC whose registers start
    // out of step with the clk_host reader.
    reg     phy_clock_at_reset;
    integer rx_edges_in_phy_reset;
    integer rx_taken_before_clock;
    real    phy_clock_start_time;

    initial begin
        phy_clock_at_reset = $test$plusargs("phy_clock_at_reset");
        rx_edges_in_phy_reset = 0;
        rx_taken_before_clock = -1;
        phy_clock_start_time = 0.0;
        if (phy_clock_at_reset) begin
            #1;
            phy_oscillator.running = 1'b0;
            // The plant also opens the reader's wait for the receive MAC's
            // reset, which is what keeps the design from the stale count.
            if ($test$plusargs("plant_committed_start")) begin
                force `TB_RX_COMMITTED = 8'h1A;
                force `TB_RX_MAC_RESET = 1'b0;
            end
            wait (phy_reset_n === 1'b1);
            rx_taken_before_clock = rx_frames_taken;
            phy_oscillator.running = 1'b1;
            phy_clock_start_time = $realtime;
            release `TB_RX_COMMITTED;
            release `TB_RX_MAC_RESET;
            $display("PHY receive clock started with phy_reset_n at %0.1f ns, %0d frames taken from the store before it",
                     $realtime / 1000.0, rx_taken_before_clock);
        end
    end

    always @(posedge rgmii_rx_clk)
        if (phy_reset_n !== 1'b1)
            rx_edges_in_phy_reset = rx_edges_in_phy_reset + 1;

    task phy_power_up_check;
        begin
            register_access_check("after the PHY clock started");
            check(phy_clock_start_time > 0.0 && rx_edges_in_phy_reset == 0,
                  $sformatf("%0d rgmii_rx_clk edges while phy_reset_n was low", rx_edges_in_phy_reset));
            check(rx_taken_before_clock == 0,
                  $sformatf("%0d frames taken from the receive store before rgmii_rx_clk started", rx_taken_before_clock));
            $display("after power-up: %0d frames taken, %0d dropped by the MAC, committed %0d, released %0d",
                     rx_frames_taken, rx_mac_drops, gray_to_binary({4'd0, `TB_RX_COMMITTED}),
                     gray_to_binary(`TB_RX_RELEASED));
        end
    endtask

    // HOST RESET WITH THE RECEIVE CLOCK STOPPED
    // While the case plays, one EXEC reads six registers and sets the host
    // soft reset. The PHY's receive clock stops 200 ns after the last byte
    // of that frame, as at a link loss, and runs again rx_stop_ns later. The
    // host reset must lie inside the stop, or after it with
    // +rx_reset_after_return, and no frame may be taken from the receive
    // store while the clock is stopped. The host sends a SYNC every 20 us
    // from the end of that frame, and the first one after the clock returns
    // must be answered with epoch 2 within its 20 us. A read and a write
    // that reads back follow.
    localparam real SYNC_PERIOD = 20.0e6;

    task rx_clock_stop_reset;
        reg [15:0] epoch_before;
        reg        ok;
        integer    saved_clocks, sync_index, answered, taken_at_stop, taken_at_start, drops_at_start;
        real       frame_end, stop_time, start_time, stop_length, sync_time;
        begin
            stop_length = 1000.0 * plusarg_or("rx_stop_ns", 5000);
            epoch_before = register_host.epoch;
            host_lock;
            register_host.clear;
            register_host.add(8'd1, 8'd0, `TB_BOARD_IDENTITY, 32'd0);
            register_host.add(8'd1, 8'd0, `TB_VERSION, 32'd0);
            register_host.add(8'd1, 8'd0, `TB_EPOCH, 32'd0);
            register_host.add(8'd1, 8'd0, `TB_READ_DELAY, 32'd0);
            register_host.add(8'd1, 8'd0, `TB_ORBIT_LENGTH, 32'd0);
            register_host.add(8'd1, 8'd0, `TB_SPY_K, 32'd0);
            register_host.add(8'd2, 8'd0, `TB_SOFT_RESET, `TB_HOST_SOFT_RESET);
            register_host.send_unanswered;
            @(posedge rgmii_rx_ctl);
            @(negedge rgmii_rx_ctl);
            frame_end = $realtime;

            // Link loss at the PHY
            #(200000.0);
            phy_oscillator.running = 1'b0;
            stop_time = $realtime;
            taken_at_stop = rx_frames_taken;
            #(stop_length);
            phy_oscillator.running = 1'b1;
            start_time = $realtime;
            taken_at_start = rx_frames_taken;
            drops_at_start = rx_mac_drops;
            check(taken_at_start == taken_at_stop,
                  $sformatf("%0d frames taken from the receive store while rgmii_rx_clk was stopped",
                            taken_at_start - taken_at_stop));

            // SYNCs on the 20 us grid
            saved_clocks = register_host.answer_clocks;
            register_host.answer_clocks = 2400;
            answered = 0;
            sync_time = frame_end + SYNC_PERIOD;
            while (sync_time < start_time)
                sync_time = sync_time + SYNC_PERIOD;
            for (sync_index = 1; sync_index <= 5 && answered == 0; sync_index = sync_index + 1) begin
                if (sync_time > $realtime)
                    #(sync_time - $realtime);
                register_host.sync_board(ok);
                if (ok)
                    answered = sync_index;
                sync_time = sync_time + SYNC_PERIOD;
            end
            $display("SYNCs after the clock returned: %0d sent, answer to SYNC %0d, epoch %0d before and %0d after",
                     sync_index - 1, answered, epoch_before, register_host.epoch);
            $display("receive store since the clock returned: %0d frames taken, %0d dropped by the MAC, %0d answers discarded; committed %0d, released %0d",
                     rx_frames_taken - taken_at_start, rx_mac_drops - drops_at_start, register_host.discarded,
                     gray_to_binary({4'd0, `TB_RX_COMMITTED}), gray_to_binary(`TB_RX_RELEASED));
            $display("rgmii_rx_clk stopped %0.1f ns after the reset EXEC for %0.1f us, host reset from %0.1f to %0.1f ns into the stop",
                     (stop_time - frame_end) / 1000.0, stop_length / 1.0e6, (host_reset_rise - stop_time) / 1000.0,
                     (host_reset_fall - stop_time) / 1000.0);
            if ($test$plusargs("rx_reset_after_return"))
                check(host_reset_rise > start_time && host_reset_fall > host_reset_rise,
                      "host reset asserted and released after rgmii_rx_clk returned");
            else
                check(host_reset_rise > stop_time && host_reset_fall > host_reset_rise && host_reset_fall < start_time,
                      "host reset asserted and released while rgmii_rx_clk was stopped");
            check(answered == 1, $sformatf("first SYNC after rgmii_rx_clk returned answered (answer to SYNC %0d of 5)",
                                           answered));
            check(answered > 0 && register_host.epoch == 16'd2,
                  $sformatf("SYNC answer after the host reset carries epoch %0d, expected 2", register_host.epoch));
            host_unlock;

            register_access_check("after rgmii_rx_clk returned");
            register_host.answer_clocks = saved_clocks;
        end
    endtask

    task rx_clock_stop_run;
        begin
            fork
                play_case_once;
                begin
                    wait (case_index >= 3);
                    rx_clock_stop_reset;
                end
            join
            wait_outputs_of_last_case_event;
            play_case_once;
        end
    endtask

    // MAIN
    real    finish_time;
    integer index;

    initial begin
        passed = 0;
        failed = 0;
        messages = 0;
        message_limit = plusarg_or("max_messages", 40);
        frames_checked = 0;
        idle_frames = 0;
        unmatched_idle = 0;
        cut_frames = 0;
        early_frames = 0;
        grid_move = 4'd0;
        grid_move_slot = 0;
        for (index = 0; index < 4; index = index + 1)
            largest_gap[index] = 0.0;
        check_after = 1.0e18;
        check_from_slot = selftest ? 0 : 1 << 30;
        disturbed = 1'b0;
        latency_count = 0;
        latency_seen = 4'd0;
        #1;
        if (scenario != "case" && scenario != "loopback" && scenario != "domain_resets"
            && scenario != "spy_trigger" && scenario != "host_faults" && scenario != "resync_walk"
            && scenario != "settings_kept" && scenario != "reset_grid" && scenario != "orbit_change"
            && scenario != "rx_clock_stop" && scenario != "recover_window") begin
            $fatal(1, "unknown scenario %0s", scenario);
        end
        if (!loopback) begin
            if (!$value$plusargs("case=%s", case_path) || !$value$plusargs("expected=%s", expected_path))
                $fatal(1, "usage: +case=FILE +expected=FILE, or +scenario=loopback");
            read_case;
            read_expected;
            $display("case %0s: %0d events, %0d table writes", case_path, case_events, writes);
        end else begin
            case_events = 0;
        end
        configure_models;
        if (loss_after >= 0)
            pause_after = loss_after;
        if ((repeats > 1 || relocks > 0) && !loopback && write_first[case_events] != write_first[1])
            $fatal(1, "%0s: a case with table writes between events cannot be played twice", case_path);

        wait_host_clock;
        if (phy_clock_at_reset)
            phy_power_up_check;
        if (!selftest)
            register_write(`TB_READ_DELAY, plusarg_or("rx_read_delay", 3));
        if (!selftest && timing.orbit_length != 3564)
            register_write(`TB_ORBIT_LENGTH, timing.orbit_length);

        // A counter reset moves the board's event grid and leaves a gap in
        // the output frames, so a case that starts synchronized is given its
        // first counter reset now, before any frame is checked. The case then
        // starts at the next wrap of the front-end count.
        if (!loopback && case_valid[0] && !selftest) begin
            @(slot_started);
            timing.counter_reset_at_frame_end;
            timing.orbit_resets = 1'b1;
            board_synchronized = 1'b1;
        end
        if (!loopback && !selftest) begin
            wait_for_clk120;
            load_tables;
            if ($test$plusargs("active_page_write"))
                active_page_write;
        end
        if (!selftest)
            wait_for_links("before the case");
        if (!selftest)
            sample_moves(1'b1);
        if (!selftest && eye_bound >= 0.0)
            check_eye_centres;
        if (drift_total != 0.0)
            -> drift_start;
        if (!loopback)
            check_from_slot = slots + 1;

        if (slip_link >= 0)
            slip_one_link;

        if (loopback) begin
            @(slot_started);
            timing.counter_reset_at_frame_end;
            timing.orbit_resets = 1'b1;
            board_synchronized = 1'b1;
            check_after = $realtime + 6.0 * FRAME_TIME;
            repeat (loopback_events) @(slot_started);
            for (index = 1; index <= relocks; index = index + 1) begin
                relock_once(index);
                repeat (loopback_events) @(slot_started);
            end
        end else begin
            if (scenario == "spy_trigger")
                spy_capture;
            if (scenario == "host_faults")
                host_fault_run;
            if (scenario == "resync_walk")
                resync_walk_run;
            if (scenario == "settings_kept")
                settings_kept_run;
            if (scenario == "reset_grid")
                reset_grid_run;
            if (scenario == "orbit_change")
                orbit_change_run;
            if (scenario == "rx_clock_stop")
                rx_clock_stop_run;
            if (scenario == "recover_window")
                recover_window_run;
            for (index = 0; index < repeats && scenario != "spy_trigger" && scenario != "host_faults"
                 && scenario != "resync_walk" && scenario != "settings_kept"
                 && scenario != "reset_grid" && scenario != "orbit_change" && scenario != "rx_clock_stop"
                 && scenario != "recover_window";
                 index = index + 1) begin
                if (loss_after >= 0 && index == 0) begin
                    fork
                        play_case_once;
                        begin
                            @(paused);
                            lose_clock;
                            hold_case = 1'b0;
                        end
                    join
                end else begin
                    play_case_once;
                end
            end
            for (index = 1; index <= relocks; index = index + 1) begin
                wait_outputs_of_last_case_event;
                relock_once(index);
                play_case_once;
            end
            if (scenario == "domain_resets") begin
                for (index = 0; index < 4; index = index + 1) begin
                    reset_domain(index);
                    play_case_once;
                end
                wait_outputs_of_last_case_event;
                fork
                    play_case_once;
                    begin
                        wait (case_index >= 3);
                        reset_host;
                    end
                join
                lose_clock_first_clock;
                play_case_once;
                check(first_clock_checks == 7, $sformatf("%0d of 7 first-clock checks ran", first_clock_checks));
            end
            wait_outputs_of_last_case_event;
            if ($test$plusargs("check_taps"))
                sample_moves(1'b0);
            if (eye_bound >= 0.0)
                check_link_errors;
        end

        // FINAL CHECKS
        #(2.0 * FRAME_TIME);
        if (lock_limit >= 0.0 || sequence_check)
            check_lock_training;
        if (!selftest)
            check(crossing_captures > 0, "no scheduled capture into the banks was seen");
        check(crossing_faults == 0, $sformatf("%0d changes of link_good or accepted_count within 8.33 ns of a bank capture, the first at %0.1f ns",
                                              crossing_faults, crossing_checks[0].good_even.first_fault / 1000.0));
        for (index = slots - 8; index < slots; index = index + 1)
            if (index >= 0)
                check_complete(index);
        check(walk_hits == 0, $sformatf("%0d list reads of a valid frame found a row written after the walk began, the last for event %0d at %0.1f ns",
                                        walk_hits, walk_hit_number, walk_hit_time / 1000.0));
        check(frames_checked > 0, "no output frame was received");
        check(latency_count > 0, "no latency was measured");
        if (latency_count > 0)
            $display("latency %0.3f to %0.3f ns over %0d frames", latency_low / 1000.0,
                     latency_high / 1000.0, latency_count);
        $display("largest gap between checked frames on output links 0 to 3: %0.1f, %0.1f, %0.1f, %0.1f ns",
                 largest_gap[0] / 1000.0, largest_gap[1] / 1000.0, largest_gap[2] / 1000.0, largest_gap[3] / 1000.0);
        $display("host port: %0d EXECs, %0d SYNCs, %0d retries, %0d answers discarded, %0d broken frames",
                 register_host.execs, register_host.syncs, register_host.retries, register_host.discarded,
                 register_host.broken);
        if (host_delay_samples > 0)
            $display("one-command write from its send to the decoder: %0.1f to %0.1f ns over %0d writes",
                     host_delay_low / 1000.0, host_delay_high / 1000.0, host_delay_samples);
        $display("%0d frames taken, %0d idle, %0d idle outside any event, %0d cut, %0d before checking, %0d case passes",
                 frames_checked, idle_frames, unmatched_idle, cut_frames, early_frames, case_passes);
        if (quiet_from_slot >= 0)
            $display("%0d frames counted only around the re-synchronizations", quiet_frames);
        if (failed > message_limit)
            $display("last FAIL %0s", last_failure);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        finish_time = 1.0e6 * plusarg_or("timeout_us", 20000);
        #(finish_time);
        $display("FAIL: time-out after %0.0f us", finish_time / 1.0e6);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
