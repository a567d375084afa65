    // DEFAULTS
    integer setup_state;

    function automatic real uniform(input real low, input real high);
        uniform = low + (high - low) * (($random(setup_state) & 32'h7FFF_FFFF) / 2147483648.0);
    endfunction

    task setup_defaults;
        integer link, lane, index;
        begin
            setup_state = seed * 104729 + 17;
            if (!$value$plusargs("eclk_shift_ps=%d", index))
                index = 700;
            eclk_shift = index;
            drift_from = 0;
            drift_bits = 0;
            event_origin = 40;
            for (link = 0; link < LINKS; link = link + 1) begin
                tx_delay[link] = 0.0;
                fake_slot[link] = -1;
                idle_frames[link] = 1'b0;
                status_byte[link] = 8'h40 + link;
                frames_built[link] = 0;
                cell_state[link] = seed * 31 + link;
                monitor_on[link] = 1'b1;
                first_valid[link] = -1.0;
                monitor_active[link] = 1'b0;
                valid_all[link] = 1'b0;
                valid_before[link] = 1'b0;
                expect_pending[link] = 1'b0;
                clear_counts(link);
                for (index = 0; index < RING; index = index + 1) begin
                    ring_frame[link * RING + index] = -1;
                    result_event[link * RING + index] = -1;
                end
                for (lane = 0; lane < 4; lane = lane + 1) begin
                    lane_offset[4 * link + lane] = 0.0;
                    lane_jitter[4 * link + lane] = eye_jitter(BUDGET_EYE);
                    drift_peak[4 * link + lane] = 0.0;
                    tap_seen[4 * link + lane] = 0;
                    tap_events[4 * link + lane] = 0;
                end
            end
            register_error = "";
        end
    endtask

    // Peak jitter that leaves the given fraction of the unit interval open
    function automatic real eye_jitter(input real opening);
        eye_jitter = (1.0 - opening) * UNIT_INTERVAL / 2.0;
    endfunction

    // LANE PLACEMENT
    // Over rows 0 to 3 every lane takes every skew and every slip. The slip
    // square keeps the lane skewed by three words no later than the unskewed
    // one, so a link spans at most 11 bits and a phase, which the 15 bits of
    // barrel and deskew take whatever taps the lanes choose.
    function automatic integer square_slip(input integer row, input integer lane);
        reg [7:0] slips;
        begin
            case (row % 4)
                0: slips = {2'd0, 2'd3, 2'd2, 2'd1};
                1: slips = {2'd3, 2'd2, 2'd1, 2'd0};
                2: slips = {2'd2, 2'd1, 2'd0, 2'd3};
                default: slips = {2'd1, 2'd0, 2'd3, 2'd2};
            endcase
            square_slip = slips[2 * lane +: 2];
        end
    endfunction

    function automatic integer square_skew(input integer row, input integer lane);
        square_skew = (lane + row) % 4;
    endfunction

    // Row 0 puts its lanes a quarter bit apart. Its eye is the narrowest
    // (55 percent), row 1 the widest (95 percent), and the others draw.
    task place_lanes(input integer link, input integer row);
        integer lane;
        real    phase, opening;
        begin
            phase = uniform(0.0, 0.25);
            for (lane = 0; lane < 4; lane = lane + 1) begin
                if (row % 4 == 0) begin
                    phase = phase + ((lane == 0) ? 0.0 : 0.25);
                    opening = 0.55;
                end else begin
                    phase = uniform(0.0, 1.0);
                    opening = (row % 4 == 1) ? 0.95 : uniform(0.55, 0.95);
                end
                lane_offset[4 * link + lane] = 4.0 * square_skew(row, lane) + square_slip(row, lane) + phase;
                lane_jitter[4 * link + lane] = eye_jitter(opening);
            end
        end
    endtask

    // Lanes up to five bits apart at random, with the budget's eye
    task place_plain(input integer link);
        integer lane;
        begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                lane_offset[4 * link + lane] = uniform(0.0, 5.0);
                lane_jitter[4 * link + lane] = eye_jitter(BUDGET_EYE);
            end
        end
    endtask

    // Links above the count are left without clocks, frames or monitor
    task use_links(input integer count);
        link_count = count;
    endtask

    // POWER-UP
    task power_up;
        begin
            repeat (20) @(negedge sclk);
            sclk_reset = 1'b0;
            cold_start = $realtime;
            @(negedge clk120);
            clk120_reset = 1'b0;
        end
    endtask

    // STATUS DECODE
    reg [31:0] status_word;
    reg [31:0] taps_word;

    task read_training(input integer link);
        begin
            register_read(link, R_STATUS);
            status_word = read_data;
            register_read(link, R_TAPS);
            taps_word = read_data;
        end
    endtask

    // The same reads from inside the server process
    task serve_training_reads(input integer link);
        begin
            access_link = link;
            access_write = 1'b0;
            access_data = 32'd0;
            access_now = 1'b0;
            access_offset = R_STATUS;
            serve_access;
            status_word = read_data;
            access_offset = R_TAPS;
            serve_access;
            taps_word = read_data;
        end
    endtask

    // Receiver delay of a lane in bits, deskew words and bit slip together
    function automatic integer status_delay(input integer lane);
        status_delay = 4 * status_word[16 + 2 * lane +: 2] + status_word[8 + 2 * lane +: 2];
    endfunction

    // Sample position inside its bit, in unit intervals
    function automatic real sample_point(input integer link, input integer lane);
        real ahead;
        begin
            ahead = (eclk_shift - tx_delay[link] - lane_offset[4 * link + lane] * UNIT_INTERVAL
                     - taps_word[8 * lane +: 7] * TAP_PS) / UNIT_INTERVAL;
            sample_point = ahead - $floor(ahead);
        end
    endfunction

    function automatic integer sample_bit(input integer link, input integer lane);
        sample_bit = $rtoi($floor((eclk_shift - tx_delay[link] - lane_offset[4 * link + lane] * UNIT_INTERVAL
                                   - taps_word[8 * lane +: 7] * TAP_PS) / UNIT_INTERVAL));
    endfunction

    // The gearing model takes a random bit when D moved inside the window
    // before the edge, so the eye centre lies half the window late.
    function automatic real sample_margin(input integer link, input integer lane);
        real point, jitter;
        begin
            point = sample_point(link, lane) * UNIT_INTERVAL;
            jitter = lane_jitter[4 * link + lane];
            sample_margin = (point - jitter - WINDOW_PS < UNIT_INTERVAL - jitter - point)
                          ? point - jitter - WINDOW_PS : UNIT_INTERVAL - jitter - point;
        end
    endfunction

    // TRAINING CHECK
    // Every lane must land on the same bit after its own delay, and the taps
    // register must match the DELAYF moves seen at the ports.
    integer training_failures;
    string  training_error;
    string  training_text;

    task check_training(input integer link);
        begin
            training_link = link;
            call_service(SERVICE_TRAINING);
        end
    endtask

    task serve_training;
        integer link, lane, aligned, reference;
        begin
            link = training_link;
            training_failures = 0;
            training_error = "";
            training_text = "";
            serve_training_reads(link);
            if (status_word[0] !== 1'b1 || status_word[3:1] !== 3'd4 || status_word[6:4] !== 3'd0) begin
                training_failures = training_failures + 1;
                training_error = $sformatf("status %08h, expected locked in state 4", status_word);
            end
            for (lane = 0; lane < 4; lane = lane + 1) begin
                aligned = sample_bit(link, lane) - status_delay(lane);
                if (lane == 0)
                    reference = aligned;
                else if (aligned != reference && training_error == "") begin
                    training_failures = training_failures + 1;
                    training_error = $sformatf("lane %0d takes bit %0d after its delay of %0d bits, lane 0 bit %0d",
                                               lane, aligned, status_delay(lane), reference);
                end
                if (taps_word[8 * lane +: 7] != tap_seen[4 * link + lane] && training_error == "") begin
                    training_failures = training_failures + 1;
                    training_error = $sformatf("taps register gives lane %0d tap %0d, the ports moved it to %0d",
                                               lane, taps_word[8 * lane +: 7], tap_seen[4 * link + lane]);
                end
                training_text = {training_text, $sformatf(" lane %0d tap %0d slip %0d deskew %0d margin %0.0f ps off centre %0.0f ps;",
                                 lane, taps_word[8 * lane +: 7], status_word[8 + 2 * lane +: 2],
                                 status_word[16 + 2 * lane +: 2], sample_margin(link, lane),
                                 sample_point(link, lane) * UNIT_INTERVAL - (UNIT_INTERVAL + WINDOW_PS) / 2.0)};
            end
        end
    endtask
