`timescale 1ps/1ps

module tb_link;

    parameter integer LINKS = 5;

    localparam real    UNIT_INTERVAL = 1.0e6 / 480.0;   // ps
    localparam real    CLOCK_PERIOD  = 4.0 * UNIT_INTERVAL;
    localparam real    START         = 20000.0;          // ps, bit 0 of every transmitter
    localparam real    TAP_PS        = 25.0;
    localparam [15:0]  MARKER        = 16'hC5A3;
    localparam integer FRAME_WORDS   = 54;
    localparam integer FRAME_BITS    = 216;
    localparam integer ORBIT_EVENTS  = 198;
    localparam integer RING          = 32;              // frames and results kept per link
    localparam integer FAULTS        = 64;
    localparam integer LOCK_LIMIT_NS = 265000;          // cold lock, no tolerance
    localparam real    WINDOW_PS     = 300.0;            // sampling window of the gearing model
    localparam real    BUDGET_EYE    = 0.69;             // open after 400 ps of jitter and 250 ps of interference

    localparam integer
        F_CRC    = 1,
        F_NUMBER = 2,
        F_MARKER = 3;

    localparam [7:0]
        R_STATUS      = 8'h00,
        R_TAPS        = 8'h04,
        R_CRC_ERRORS  = 8'h08,
        R_LOCK_LOSSES = 8'h0C,
        R_MISMATCHES  = 8'h10,
        R_LINK_ERRORS = 8'h14,
        R_LINK_STATUS = 8'h18,
        R_RETRAIN     = 8'h1C;

    // VERDICTS
    string run_name;
    integer seed;
    reg     long_run;

    task verdict(input string name, input integer failures, input string reason);
        if (failures == 0)
            $display("PASS %s", name);
        else
            $display("FAIL %s: %s", name, reason);
    endtask

    function automatic string us_text(input real ps);
        us_text = $sformatf("%0.1f us", ps / 1.0e6);
    endfunction

    // CLOCKS
    // clk120, the edge clock and the transmitters share one time base, as
    // the PLLs share the crossing clock on the board.
    real eclk_shift;                     // ps, 240 MHz edge after the bit boundary
    reg  pll240 = 1'b0;
    reg  clk120 = 1'b0;
    wire eclk;
    wire sclk;

    initial begin : edge_clock
        integer edge_index;
        real    due;
        #(START / 2.0);
        edge_index = 0;
        forever begin
            due = START + eclk_shift + edge_index * UNIT_INTERVAL;
            #(due - $realtime);
            pll240 = (edge_index % 2 == 0);
            edge_index = edge_index + 1;
        end
    end

    initial begin : main_clock
        integer edge_index;
        real    due;
        #(START / 2.0);
        edge_index = 0;
        forever begin
            due = START + edge_index * 2.0 * UNIT_INTERVAL;
            #(due - $realtime);
            clk120 = (edge_index % 2 == 0);
            edge_index = edge_index + 1;
        end
    end

    edge_clock_side side (
        .pll_clock     (pll240),
        .stop          (1'b0),
        .divider_reset (1'b0),
        .eclk          (eclk),
        .sclk          (sclk)
    );

    // RESETS
    reg sclk_reset   = 1'b1;
    reg clk120_reset = 1'b1;
    real cold_start;                     // ps, last release of sclk_reset

    // TRANSMITTERS
    real    tx_delay    [0:LINKS-1];       // ps
    real    lane_offset [0:4*LINKS-1];     // unit intervals, skew words, slip and phase
    real    lane_jitter [0:4*LINKS-1];     // ps, peak either way of the bit boundary
    real    drift_peak  [0:4*LINKS-1];     // ps
    integer drift_from;                    // bit from which the drift runs
    integer drift_bits;                    // bits per drift cycle
    integer fake_slot   [0:LINKS-1];       // slot carrying the marker in every frame, or -1
    reg     idle_frames [0:LINKS-1];
    reg [7:0] status_byte [0:LINKS-1];
    reg       cells_empty = 1'b0;

    // EVENT TIMER
    // Phase 0 of event k is the clk120 edge numbered event_origin + 54 k,
    // and frame k of every transmitter carries event k.
    integer   cycle = -1;                // clk120 rising edges since START, less one
    integer   event_origin;
    integer   event_index;               // event of the current clock
    reg [5:0] event_phase  = 6'd0;
    reg [5:0] event_phase_ahead = 6'd1;  // phase of the next clock, as the event timer gives it
    reg [7:0] event_number = 8'd0;
    reg       event_valid  = 1'b0;
    reg       valid_enable = 1'b1;

    function automatic integer floor_divide(input integer value, input integer divisor);
        floor_divide = (value >= 0) ? value / divisor : -((divisor - 1 - value) / divisor);
    endfunction

    always @(posedge clk120) begin
        cycle = cycle + 1;
        event_index = floor_divide(cycle - event_origin, FRAME_WORDS);
        event_phase <= cycle - event_origin - FRAME_WORDS * event_index;
        event_phase_ahead <= cycle + 1 - event_origin - FRAME_WORDS * floor_divide(cycle + 1 - event_origin, FRAME_WORDS);
        event_number <= (event_index >= 0) ? event_index % ORBIT_EVENTS : 8'd0;
        event_valid <= valid_enable && event_index >= 0 && !clk120_reset;
    end

    // Clocks from the first bit of word 0 at the latest pin to phase 0
    function automatic real arrival_lead(input integer link);
        arrival_lead = event_origin - (tx_delay[link] + latest_lane(link) * UNIT_INTERVAL) / CLOCK_PERIOD;
    endfunction

    function automatic real latest_lane(input integer link);
        integer lane;
        begin
            latest_lane = 0.0;
            for (lane = 0; lane < 4; lane = lane + 1)
                if (lane_offset[4 * link + lane] > latest_lane)
                    latest_lane = lane_offset[4 * link + lane];
        end
    endfunction

    // Latest lane of every link lead clocks before phase 0
    task set_arrival(input real lead);
        real    latest;
        integer link;
        begin
            latest = 0.0;
            for (link = 0; link < LINKS; link = link + 1)
                if (latest_lane(link) > latest)
                    latest = latest_lane(link);
            event_origin = $rtoi(lead + latest * UNIT_INTERVAL / CLOCK_PERIOD) + 1;
            for (link = 0; link < LINKS; link = link + 1)
                tx_delay[link] = (event_origin - lead) * CLOCK_PERIOD - latest_lane(link) * UNIT_INTERVAL;
        end
    endtask

    integer fault_link  [0:FAULTS-1];
    integer fault_frame [0:FAULTS-1];
    integer fault_kind  [0:FAULTS-1];
    integer fault_count = 0;

    reg [15:0] ring_word   [0:LINKS*RING*FRAME_WORDS-1];
    integer    ring_frame  [0:LINKS*RING-1];
    reg        ring_clean  [0:LINKS*RING-1];   // sent with no fault
    integer    frames_built [0:LINKS-1];
    integer    cell_state  [0:LINKS-1];

    function automatic [15:0] crc_advance(input [15:0] crc, input [15:0] data);
        integer index;
        reg [15:0] value;
        begin
            value = crc;
            for (index = 15; index >= 0; index = index - 1)
                value = {value[14:0], 1'b0} ^ ((data[index] ^ value[15]) ? 16'h1021 : 16'h0000);
            crc_advance = value;
        end
    endfunction

    // Known CRC values
    function automatic reg crc_examples_hold();
        integer index;
        reg [15:0] first, idle;
        begin
            first = crc_advance(16'hFFFF, 16'h3100);
            idle = crc_advance(16'hFFFF, 16'h0080);
            for (index = 0; index < 51; index = index + 1) begin
                first = crc_advance(first, 16'h0000);
                idle = crc_advance(idle, 16'h0000);
            end
            crc_examples_hold = (first == 16'hDF24) && (idle == 16'h53A2);
        end
    endfunction

    task add_fault(input integer link, input integer frame, input integer kind);
        begin
            if (fault_count == FAULTS)
                $fatal(1, "more than %0d frame faults", FAULTS);
            fault_link[fault_count] = link;
            fault_frame[fault_count] = frame;
            fault_kind[fault_count] = kind;
            fault_count = fault_count + 1;
        end
    endtask

    // The loop bounds of the frame builder are variables, so Verilator keeps
    // its loops and does not unroll a frame's CRC into thousands of lines.
    integer cell_slots = 51;
    integer link_count = LINKS;            // links in use, set by the run

    task automatic build_frame(input integer link, input integer frame);
        integer base, slot, index, kind, state;
        reg [15:0] crc, cell_word;
        reg [7:0]  number;
        begin
            base = (link * RING + frame % RING) * FRAME_WORDS;
            kind = 0;
            for (index = 0; index < fault_count; index = index + 1)
                if (fault_link[index] == link && fault_frame[index] == frame)
                    kind = fault_kind[index];

            number = frame % ORBIT_EVENTS;
            if (kind == F_NUMBER)
                number = (number + 1) % ORBIT_EVENTS;
            ring_word[base] = (kind == F_MARKER) ? 16'h0000 : MARKER;
            ring_word[base + 1] = idle_frames[link] ? 16'h0080 : {number, status_byte[link]};

            // CELLS
            // About a quarter of the slots are empty.
            state = cell_state[link];
            for (slot = 0; slot < cell_slots; slot = slot + 1) begin
                cell_word = $random(state);
                if (idle_frames[link] || cells_empty || cell_word[15:14] == 2'b00)
                    cell_word = 16'h0000;
                if (slot == fake_slot[link])
                    cell_word = MARKER;
                ring_word[base + 2 + slot] = cell_word;
            end
            cell_state[link] = state;

            crc = 16'hFFFF;
            for (index = 1; index <= cell_slots + 1; index = index + 1)
                crc = crc_advance(crc, ring_word[base + index]);
            ring_word[base + 53] = (kind == F_CRC) ? crc ^ 16'h0100 : crc;

            ring_frame[link * RING + frame % RING] = frame;
            ring_clean[link * RING + frame % RING] = (kind == 0) && (ring_word[base + 1][15:8] == frame % ORBIT_EVENTS);
        end
    endtask

    function automatic real drift(input integer lane_index, input integer bit_index);
        real position;
        begin
            if (bit_index < drift_from || drift_bits == 0)
                drift = 0.0;
            else begin
                position = ((bit_index - drift_from) % drift_bits) / $itor(drift_bits);
                if (position < 0.25)
                    drift = drift_peak[lane_index] * 4.0 * position;
                else if (position < 0.75)
                    drift = drift_peak[lane_index] * (2.0 - 4.0 * position);
                else
                    drift = drift_peak[lane_index] * (4.0 * position - 4.0);
            end
        end
    endfunction

    // PORT-LEVEL TAP MIRROR
    integer tap_seen   [0:4*LINKS-1];
    integer tap_events [0:4*LINKS-1];      // loads and moves since power-up

    // MONITOR
    reg     monitor_on     [0:LINKS-1];    // asked for by the run
    reg     monitor_active [0:LINKS-1];    // on from the next phase 0
    integer words_checked  [0:LINKS-1];
    integer word_errors    [0:LINKS-1];
    integer order_errors   [0:LINKS-1];    // strobe or word_valid out of place
    integer verdict_errors [0:LINKS-1];
    integer good_verdicts  [0:LINKS-1];
    integer bad_verdicts   [0:LINKS-1];
    integer locked_events  [0:LINKS-1];    // word_valid from word 0 to word 53
    string  first_error    [0:LINKS-1];
    real    first_valid    [0:LINKS-1];    // ps, first phase 0 with word_valid since cleared
    reg     valid_all      [0:LINKS-1];
    reg     valid_before   [0:LINKS-1];
    reg     expect_pending [0:LINKS-1];
    reg     expect_good    [0:LINKS-1];
    integer expect_event   [0:LINKS-1];

    // EVENT RESULTS
    integer result_event   [0:LINKS*RING-1];
    reg     result_locked  [0:LINKS*RING-1];
    reg     result_verdict [0:LINKS*RING-1];   // x until the strobe

    task automatic note_error(input integer link, input string text);
        if (first_error[link] == "")
            first_error[link] = $sformatf("link %0d at %s: %s", link, us_text($realtime), text);
    endtask

    task clear_counts(input integer link);
        begin
            words_checked[link] = 0;
            word_errors[link] = 0;
            order_errors[link] = 0;
            verdict_errors[link] = 0;
            good_verdicts[link] = 0;
            bad_verdicts[link] = 0;
            locked_events[link] = 0;
            first_error[link] = "";
        end
    endtask

    function automatic integer link_faults(input integer link);
        link_faults = word_errors[link] + order_errors[link] + verdict_errors[link];
    endfunction

    function automatic integer ring_slot(input integer link, input integer frame);
        ring_slot = link * RING + ((frame % RING) + RING) % RING;
    endfunction

    // x when the event is no longer kept
    function automatic reg event_locked(input integer link, input integer frame);
        event_locked = (result_event[ring_slot(link, frame)] == frame) ? result_locked[ring_slot(link, frame)] : 1'bx;
    endfunction

    function automatic reg event_verdict(input integer link, input integer frame);
        event_verdict = (result_event[ring_slot(link, frame)] == frame) ? result_verdict[ring_slot(link, frame)] : 1'bx;
    endfunction

    // Runs at the falling clk120 edge, where event_phase and the receiver
    // outputs describe the same clock.
    task automatic monitor_step(input integer link, input [15:0] word, input word_valid, input verdict_value,
                                input strobe);
        integer slot, previous;
        reg     known;
        begin
            slot = ring_slot(link, event_index);
            previous = ring_slot(link, event_index - 1);
            known = event_index >= 0 && ring_frame[slot] == event_index;

            if (event_phase == 6'd0 && word_valid && first_valid[link] < 0.0)
                first_valid[link] = $realtime;
            if (!monitor_on[link])
                monitor_active[link] = 1'b0;
            else if (event_phase == 6'd0 && !monitor_active[link]) begin
                monitor_active[link] = 1'b1;
                expect_pending[link] = 1'b0;
            end

            if (monitor_active[link]) begin
                // VERDICT AT PHASE 55
                if (strobe && event_phase != 6'd1) begin
                    order_errors[link] = order_errors[link] + 1;
                    note_error(link, $sformatf("verdict_strobe at phase %0d", event_phase));
                end
                if (event_phase == 6'd1 && expect_pending[link]) begin
                    if (!strobe) begin
                        order_errors[link] = order_errors[link] + 1;
                        note_error(link, $sformatf("no verdict_strobe at phase 55 of event %0d", expect_event[link]));
                    end else begin
                        if (result_event[previous] == expect_event[link])
                            result_verdict[previous] = verdict_value;
                        if (verdict_value)
                            good_verdicts[link] = good_verdicts[link] + 1;
                        else
                            bad_verdicts[link] = bad_verdicts[link] + 1;
                        if (verdict_value !== expect_good[link]) begin
                            verdict_errors[link] = verdict_errors[link] + 1;
                            note_error(link, $sformatf("verdict %b for event %0d, expected %b", verdict_value,
                                                       expect_event[link], expect_good[link]));
                        end
                    end
                    expect_pending[link] = 1'b0;
                end

                // WORD_VALID
                if (event_phase == 6'd0)
                    valid_all[link] = word_valid;
                else if (word_valid && !valid_before[link]) begin
                    order_errors[link] = order_errors[link] + 1;
                    note_error(link, $sformatf("word_valid rose at phase %0d", event_phase));
                end
                valid_all[link] = valid_all[link] && word_valid;

                // WORDS
                if (word_valid) begin
                    words_checked[link] = words_checked[link] + 1;
                    if (!known) begin
                        word_errors[link] = word_errors[link] + 1;
                        note_error(link, $sformatf("word_valid in event %0d, which was never sent", event_index));
                    end else if (word !== ring_word[slot * FRAME_WORDS + event_phase]) begin
                        word_errors[link] = word_errors[link] + 1;
                        note_error(link, $sformatf("word %0d of event %0d is %04h, sent %04h", event_phase,
                                                   event_index, word, ring_word[slot * FRAME_WORDS + event_phase]));
                    end
                end

                if (event_phase == 6'd53 && known) begin
                    expect_pending[link] = 1'b1;
                    expect_event[link] = event_index;
                    expect_good[link] = valid_all[link] && ring_clean[slot];
                    result_event[slot] = event_index;
                    result_locked[slot] = valid_all[link];
                    result_verdict[slot] = 1'bx;
                    if (valid_all[link])
                        locked_events[link] = locked_events[link] + 1;
                end
            end
            valid_before[link] = word_valid;
        end
    endtask

    // LINKS
    wire [16*LINKS-1:0] words;
    wire [LINKS-1:0]    word_valids;
    wire [LINKS-1:0]    verdict_levels;
    wire [LINKS-1:0]    verdict_strobes;
    wire [LINKS-1:0]    reg_acks;
    wire [32*LINKS-1:0] reg_datas;
    reg                 reg_request    = 1'b0;
    reg                 reg_write      = 1'b0;
    reg  [15:0]         reg_address    = 16'd0;
    reg  [31:0]         reg_write_data = 32'd0;

    genvar l, k;
    generate
        for (l = 0; l < LINKS; l = l + 1) begin : links
            // Links the run does not use get no clocks and cost no time
            wire        link_on = (l < link_count);
            wire        link_eclk = eclk & link_on;
            wire        link_sclk = sclk & link_on;
            wire        link_clk120 = clk120 & link_on;
            wire [3:0]  pads;
            wire [15:0] iddr_data;
            wire [3:0]  delay_loadn, delay_move, delay_direction, delay_cflag;
            wire [15:0] word;
            wire        word_valid, verdict, verdict_strobe;

            assign words[16*l +: 16] = word;
            assign word_valids[l] = word_valid;
            assign verdict_levels[l] = verdict;
            assign verdict_strobes[l] = verdict_strobe;

            for (k = 0; k < 4; k = k + 1) begin : lanes
                wire [3:0] sample;
                reg        pad_level = 1'b0;

                assign pads[k] = pad_level;

                lvds_rx_lane receiver (
                    .pad             (pads[k]),
                    .eclk            (link_eclk),
                    .sclk            (link_sclk),
                    .reset           (sclk_reset),
                    .delay_load_n    (delay_loadn[k]),
                    .delay_move      (delay_move[k]),
                    .delay_direction (delay_direction[k]),
                    .delay_limit     (delay_cflag[k]),
                    .q               (sample)
                );

                assign iddr_data[4*k +: 4] = {sample[0], sample[1], sample[2], sample[3]};

                // SERIAL LANE
                // Each bit boundary gets its own uniform jitter, which closes
                // the eye by twice the peak. Only changes of level are
                // scheduled.
                initial begin : serializer
                    integer bit_index, frame, word_index, jitter_state, slot;
                    real    due;
                    reg     level;
                    wait (frames_built[l] > 2);
                    jitter_state = seed * 7919 + 4 * l + k;
                    bit_index = 0;
                    forever begin
                        frame = bit_index / FRAME_BITS;
                        word_index = (bit_index % FRAME_BITS) / 4;
                        slot = l * RING + frame % RING;
                        if (frames_built[l] <= frame)
                            wait (frames_built[l] > frame);
                        level = ring_word[slot * FRAME_WORDS + word_index][4 * k + 3 - bit_index % 4];
                        if (level != pad_level) begin
                            due = START + bit_index * UNIT_INTERVAL + tx_delay[l]
                                + lane_offset[4 * l + k] * UNIT_INTERVAL
                                + drift(4 * l + k, bit_index)
                                + lane_jitter[4 * l + k] * (($random(jitter_state) & 32'h7FFF_FFFF) / 1073741824.0 - 1.0);
                            if (due > $realtime)
                                #(due - $realtime);
                            pad_level = level;
                        end
                        bit_index = bit_index + 1;
                    end
                end

                // TAP MIRROR
                always @(negedge delay_loadn[k]) begin
                    tap_seen[4 * l + k] = 0;
                    tap_events[4 * l + k] = tap_events[4 * l + k] + 1;
                end

                always @(posedge delay_move[k])
                    if (delay_loadn[k]) begin
                        tap_events[4 * l + k] = tap_events[4 * l + k] + 1;
                        if (!delay_direction[k] && tap_seen[4 * l + k] < 127)
                            tap_seen[4 * l + k] = tap_seen[4 * l + k] + 1;
                        else if (delay_direction[k] && tap_seen[4 * l + k] > 0)
                            tap_seen[4 * l + k] = tap_seen[4 * l + k] - 1;
                    end
            end

            link_rx #(
                .LINK (l)
            ) receiver (
                .sclk            (link_sclk),
                .sclk_reset      (sclk_reset),
                .iddr_data       (iddr_data),
                .delay_loadn     (delay_loadn),
                .delay_move      (delay_move),
                .delay_direction (delay_direction),
                .delay_cflag     (delay_cflag),
                .clk120          (link_clk120),
                .clk120_reset    (clk120_reset),
                .event_phase     (event_phase),
                .event_phase_ahead (event_phase_ahead),
                .event_number    (event_number),
                .event_valid     (event_valid),
                .word            (word),
                .word_valid      (word_valid),
                .verdict         (verdict),
                .verdict_strobe  (verdict_strobe),
                .reg_request     (reg_request),
                .reg_write       (reg_write),
                .reg_address     (reg_address),
                .reg_write_data  (reg_write_data),
                .reg_ack         (reg_acks[l]),
                .reg_read_data   (reg_datas[32*l +: 32])
            );

        end
    endgenerate

    // FRAME BUILDER
    // Two frames ahead of the transmitters
    initial begin : builder
        integer frame, link;
        #(START / 2.0);
        frame = 0;
        forever begin
            if (START + (frame - 2) * FRAME_BITS * UNIT_INTERVAL > $realtime)
                #(START + (frame - 2) * FRAME_BITS * UNIT_INTERVAL - $realtime);
            for (link = 0; link < link_count; link = link + 1) begin
                build_frame(link, frame);
                frames_built[link] = frame + 1;
            end
            frame = frame + 1;
        end
    end

    always @(negedge clk120) begin : monitor
        integer link;
        for (link = 0; link < link_count; link = link + 1)
            monitor_step(link, words[16*link +: 16], word_valids[link], verdict_levels[link], verdict_strobes[link]);
    end

    // REGISTER PORT
    reg [31:0] read_data;
    integer    ack_clocks;
    integer    register_errors = 0;
    string     register_error;

    task register_note(input string text);
        begin
            register_errors = register_errors + 1;
            if (register_error == "")
                register_error = text;
        end
    endtask

    // SERVICES
    // The larger tasks run once, in a process of their own, and the callers
    // hand over through these variables. Otherwise Verilator copies them
    // into every place they are called from and the build takes minutes.
    localparam integer
        SERVICE_ACCESS   = 1,
        SERVICE_TRAINING = 2;

    integer    service = 0;
    integer    access_link;
    reg        access_write;
    reg [7:0]  access_offset;
    reg [31:0] access_data;
    reg        access_now;
    integer    training_link;

    task call_service(input integer what);
        begin
            service = what;
            wait (service == 0);
        end
    endtask

    // Requests are driven and answers sampled at falling edges, because the
    // two simulators order a bench change at the receiver's own edge
    // differently. A request driven in clock c and answered in clock c + n
    // takes n clocks. With now set it goes out at once, for the first clock
    // after a reset.
    task register_access(input integer link, input write, input [7:0] offset, input [31:0] data, input now);
        begin
            access_link = link;
            access_write = write;
            access_offset = offset;
            access_data = data;
            access_now = now;
            call_service(SERVICE_ACCESS);
        end
    endtask

    task serve_access;
        integer clocks;
        reg     answered;
        begin
            if (!access_now)
                @(negedge clk120);
            reg_request = 1'b1;
            reg_write = access_write;
            reg_address = {access_link[7:0], access_offset};
            reg_write_data = access_data;
            answered = 1'b0;
            read_data = 32'd0;
            for (clocks = 1; clocks <= 16 && !answered; clocks = clocks + 1) begin
                @(negedge clk120);
                reg_request = 1'b0;
                if (reg_acks != 0) begin
                    answered = 1'b1;
                    ack_clocks = clocks;
                    read_data = reg_datas[32*access_link +: 32];
                    if (reg_acks != (1 << access_link))
                        register_note($sformatf("access to link %0d offset %02h answered by links %b", access_link,
                                                access_offset, reg_acks));
                end
            end
            if (!answered) begin
                ack_clocks = 99;
                register_note($sformatf("access to link %0d offset %02h not answered in 16 clocks", access_link,
                                        access_offset));
            end else if (ack_clocks > 8)
                register_note($sformatf("access to link %0d offset %02h answered after %0d clocks", access_link,
                                        access_offset, ack_clocks));
        end
    endtask

    task register_read(input integer link, input [7:0] offset);
        register_access(link, 1'b0, offset, 32'd0, 1'b0);
    endtask

    task register_write(input integer link, input [7:0] offset, input [31:0] data);
        register_access(link, 1'b1, offset, data, 1'b0);
    endtask

    // WAITING
    // Waits end just after a falling edge, once the monitor has taken it.
    task wait_events(input integer count);
        integer target;
        begin
            target = event_index + count;
            @(negedge clk120) #1;
            while (event_index < target)
                @(negedge clk120) #1;
        end
    endtask

    task wait_phase(input integer phase);
        begin
            @(negedge clk120) #1;
            while (event_phase != phase)
                @(negedge clk120) #1;
        end
    endtask

    // The caller clears first_valid once the link is out of lock
    task wait_lock(input integer link, input real since, input integer limit_ns, output real lock_ps);
        begin
            while (first_valid[link] < 0.0 && $realtime - since < limit_ns * 1000.0)
                wait_events(1);
            lock_ps = (first_valid[link] < 0.0) ? -1.0 : first_valid[link] - since;
        end
    endtask

    `include "tb_link_setup.svh"
    `include "tb_link_runs.svh"

    // WATCHDOG
    initial begin : watchdog
        integer limit_us;
        if (!$value$plusargs("limit_us=%d", limit_us))
            limit_us = 4000;
        repeat (limit_us) #1000000;
        $display("FAIL %s: no end after %0d us of simulated time", run_name, limit_us);
        $finish;
    end

    initial forever begin : server
        wait (service != 0);
        if (service == SERVICE_ACCESS)
            serve_access;
        else if (service == SERVICE_TRAINING)
            serve_training;
        service = 0;
    end

    // MAIN
    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        long_run = $test$plusargs("long");
        if ($test$plusargs("list")) begin
            list_cases;
            $finish;
        end
        if (!$value$plusargs("run=%s", run_name))
            run_name = "";
        setup_defaults;
        if (!crc_examples_hold())
            $display("FAIL %s: the bench CRC does not give DF24 and 53A2 for the two known frames", run_name);
        else
            do_run;
        $finish;
    end

endmodule
