    // CASES
    task list_cases;
        begin
            $display("CASE eye_centres centres");
            $display("CASE cold_lock cold");
            $display("CASE lock_time cold");
            $display("CASE idle_lock cold");
            $display("CASE false_marker loss");
            $display("CASE word_schedule single");
            $display("CASE verdicts single");
            $display("CASE registers single");
            $display("CASE loss_marker loss");
            $display("CASE loss_crc loss");
            $display("CASE long_run long");
            $display("CASE fifo_window single");
            $display("CASE arrival_budget single");
            $display("CASE arrival_phases phases");
            $display("CASE reset_clk120 single");
            $display("CASE reset_sclk single");
        end
    endtask

    // SHARED STEPS
    localparam integer LOCK_WAIT_NS = 1200000;

    real    lock_ps [0:LINKS-1];
    integer counter_value [0:3];           // crc_errors, lock_losses, event_mismatches, link_errors
    integer failures;
    string  reason;

    task fail_with(input string text);
        begin
            failures = failures + 1;
            if (reason == "")
                reason = text;
        end
    endtask

    task start_case;
        begin
            failures = 0;
            reason = "";
        end
    endtask

    // First bit of word 0 at the latest pin, in ps
    function automatic real frame_arrival(input integer link, input integer frame);
        frame_arrival = START + frame * FRAME_BITS * UNIT_INTERVAL + tx_delay[link]
                      + latest_lane(link) * UNIT_INTERVAL;
    endfunction

    task lock_links(input integer count);
        integer link;
        begin
            for (link = 0; link < count; link = link + 1)
                first_valid[link] = -1.0;
            power_up;
            for (link = 0; link < count; link = link + 1)
                wait_lock(link, cold_start, LOCK_WAIT_NS, lock_ps[link]);
            wait_events(2);
        end
    endtask

    task read_counters(input integer link);
        integer index;
        begin
            for (index = 0; index < 4; index = index + 1) begin
                register_read(link, R_CRC_ERRORS + 4 * index);
                counter_value[index] = read_data;
            end
        end
    endtask

    // Write zero, read back
    task clear_counters(input integer link);
        integer index;
        begin
            for (index = 0; index < 4; index = index + 1)
                register_write(link, R_CRC_ERRORS + 4 * index, 32'd0);
            read_counters(link);
        end
    endtask

    function automatic string counter_text();
        counter_text = $sformatf("crc_errors %0d, lock_losses %0d, event_mismatches %0d, link_errors %0d",
                                 counter_value[0], counter_value[1], counter_value[2], counter_value[3]);
    endfunction

    function automatic integer tap_total(input integer link);
        tap_total = tap_events[4 * link] + tap_events[4 * link + 1] + tap_events[4 * link + 2]
                  + tap_events[4 * link + 3];
    endfunction

    function automatic string lock_text(input real ps);
        if (ps < 0.0)
            lock_text = "no lock";
        else
            lock_text = us_text(ps);
    endfunction

    // Verdicts counted without the monitor
    integer seen_good;
    integer seen_bad;

    task count_verdicts(input integer link, input integer events);
        integer clocks;
        begin
            seen_good = 0;
            seen_bad = 0;
            for (clocks = 0; clocks < events * FRAME_WORDS; clocks = clocks + 1) begin
                @(negedge clk120);
                if (verdict_strobes[link]) begin
                    if (verdict_levels[link])
                        seen_good = seen_good + 1;
                    else
                        seen_bad = seen_bad + 1;
                end
            end
        end
    endtask

    // EYE CENTRES
    // Twenty lanes without jitter, in a run whose gearing models have no
    // sampling window. Lane i of the twenty has a bit edge half a tap before
    // tap 2i + 1, so its eye spans taps 2i + 1 to 2i + 83 inside the sweep.
    // Cell slots are empty and the event number runs over its orbit during
    // the sweep. Every lane must end on the tap nearest its eye centre, after
    // the cold start and after side SCLK resets released 2 and 33 frames
    // later in the orbit, where the event number meets other taps.
    localparam real CENTRE_LIMIT_PS = 13.0;

    integer centre_misses;
    string  misplaced;

    task check_centres(input string when);
        integer link, lane, index;
        real    off;
        begin
            for (link = 0; link < LINKS; link = link + 1)
                if (lock_ps[link] < 0.0)
                    fail_with($sformatf("%s: link %0d did not lock in %0d us", when, link, LOCK_WAIT_NS / 1000));
                else begin
                    check_training(link);
                    if (training_failures != 0)
                        fail_with($sformatf("%s: link %0d: %s", when, link, training_error));
                    for (lane = 0; lane < 4; lane = lane + 1) begin
                        index = 4 * link + lane;
                        off = (sample_point(link, lane) - 0.5) * UNIT_INTERVAL;
                        $display("%s: link %0d lane %0d: eye centre at tap %0.1f, trained tap %0d, %0.0f ps off", when,
                                 link, lane, 2 * index + 0.5 + UNIT_INTERVAL / TAP_PS / 2.0, taps_word[8 * lane +: 7],
                                 off);
                        if (off > CENTRE_LIMIT_PS || off < -CENTRE_LIMIT_PS) begin
                            centre_misses = centre_misses + 1;
                            misplaced = {misplaced, $sformatf(" %s link %0d lane %0d tap %0d (%0.0f ps);", when, link,
                                                              lane, taps_word[8 * lane +: 7], off)};
                        end
                    end
                end
        end
    endtask

    // The release falls at the same point of the frame and of the orbit as
    // a cold start the given number of frames later.
    task restart_side(input real first_release, input integer frames);
        integer link, orbits;
        real    orbit_ps, due, released;
        begin
            orbit_ps = ORBIT_EVENTS * FRAME_BITS * UNIT_INTERVAL;
            orbits = $rtoi(($realtime - first_release) / orbit_ps) + 1;
            due = first_release + orbits * orbit_ps + frames * FRAME_BITS * UNIT_INTERVAL;
            #(due - 30.0 * CLOCK_PERIOD - $realtime);
            @(negedge sclk);
            sclk_reset = 1'b1;
            #(due - CLOCK_PERIOD / 2.0 - $realtime);
            @(negedge sclk);
            sclk_reset = 1'b0;
            released = $realtime;
            for (link = 0; link < LINKS; link = link + 1)
                first_valid[link] = -1.0;
            for (link = 0; link < LINKS; link = link + 1)
                wait_lock(link, released, LOCK_WAIT_NS, lock_ps[link]);
            wait_events(2);
        end
    endtask

    task run_centres;
        integer link, lane, index, window_ps;
        real    phase, first_release;
        begin
            start_case;
            centre_misses = 0;
            misplaced = "";
            if (!$value$plusargs("iddr_window_ps=%d", window_ps) || window_ps != 0)
                fail_with("the run needs +iddr_window_ps=0");
            else begin
                cells_empty = 1'b1;
                for (link = 0; link < LINKS; link = link + 1)
                    for (lane = 0; lane < 4; lane = lane + 1) begin
                        lane_offset[4 * link + lane] = 4.0 * square_skew(link, lane) + square_slip(link, lane);
                        lane_jitter[4 * link + lane] = 0.0;
                    end
                set_arrival(8.0);

                // Phase of each lane after the arrival is set, which moves the arrival by under a bit
                for (index = 0; index < 4 * LINKS; index = index + 1) begin
                    phase = (eclk_shift - tx_delay[index / 4] - (2 * index + 0.5) * TAP_PS) / UNIT_INTERVAL;
                    lane_offset[index] = lane_offset[index] + phase - $floor(phase);
                end
                lock_links(LINKS);
                first_release = cold_start;
                wait_events(2);
                check_centres("cold start");
                restart_side(first_release, 2);
                check_centres("2 frames later");
                restart_side(first_release, 33);
                check_centres("33 frames later");
                if (centre_misses != 0)
                    fail_with($sformatf("%0d lanes more than %0.0f ps off their eye centre:%s", centre_misses,
                                        CENTRE_LIMIT_PS, misplaced));
            end
            if (register_errors != 0)
                fail_with(register_error);
            verdict("eye_centres", failures, reason);
        end
    endtask

    // COLD LOCK
    // Five links as on the board. Links 0 to 3 take the rows of the lane
    // placement square and link 4 sends idle frames only.
    localparam integer IDLE_LINK = 4;

    task run_cold;
        integer link, lane;
        string  slips [0:3];
        string  times;
        begin
            for (link = 0; link < IDLE_LINK; link = link + 1)
                place_lanes(link, link);
            place_plain(IDLE_LINK);
            idle_frames[IDLE_LINK] = 1'b1;
            set_arrival(8.0);
            lock_links(IDLE_LINK + 1);
            for (link = 0; link <= IDLE_LINK; link = link + 1)
                clear_counts(link);
            wait_events(20);

            start_case;
            for (lane = 0; lane < 4; lane = lane + 1)
                slips[lane] = "";
            for (link = 0; link < IDLE_LINK; link = link + 1) begin
                if (lock_ps[link] < 0.0)
                    fail_with($sformatf("link %0d did not lock in %0d us", link, LOCK_WAIT_NS / 1000));
                else begin
                    check_training(link);
                    $display("link %0d: skews %0d %0d %0d %0d words, locked in %s,%s", link,
                             square_skew(link, 0), square_skew(link, 1), square_skew(link, 2), square_skew(link, 3),
                             lock_text(lock_ps[link]), training_text);
                    if (training_failures != 0)
                        fail_with($sformatf("link %0d: %s", link, training_error));
                    for (lane = 0; lane < 4; lane = lane + 1)
                        slips[lane] = {slips[lane], $sformatf(" %0d", status_word[8 + 2 * lane +: 2])};
                end
                if (link_faults(link) != 0)
                    fail_with(first_error[link]);
                if (locked_events[link] < 19 || good_verdicts[link] < 19)
                    fail_with($sformatf("link %0d delivered %0d locked events and %0d good verdicts of 20", link,
                                        locked_events[link], good_verdicts[link]));
            end
            for (lane = 0; lane < 4; lane = lane + 1)
                $display("receiver slips of lane %0d over links 0 to 3:%s", lane, slips[lane]);
            if (register_errors != 0)
                fail_with(register_error);
            verdict("cold_lock", failures, reason);

            start_case;
            times = "";
            for (link = 0; link < IDLE_LINK; link = link + 1) begin
                times = {times, (link == 0) ? "" : ", ", lock_text(lock_ps[link])};
                if (lock_ps[link] < 0.0 || lock_ps[link] > LOCK_LIMIT_NS * 1000.0)
                    fail_with($sformatf("link %0d locked in %s, limit %0d us", link, lock_text(lock_ps[link]),
                                        LOCK_LIMIT_NS / 1000));
            end
            $display("cold lock times: %s", times);
            if (failures == 0)
                $display("PASS lock_time: %s", times);
            else
                verdict("lock_time", failures, reason);

            // Idle frames carry event number 0, so their verdicts are bad
            // except in event 0, and the monitor expects exactly that.
            start_case;
            if (lock_ps[IDLE_LINK] < 0.0)
                fail_with("idle link did not lock");
            else begin
                check_training(IDLE_LINK);
                $display("idle link locked in %s,%s", lock_text(lock_ps[IDLE_LINK]), training_text);
                if (training_failures != 0)
                    fail_with(training_error);
            end
            if (link_faults(IDLE_LINK) != 0)
                fail_with(first_error[IDLE_LINK]);
            if (locked_events[IDLE_LINK] < 19 || words_checked[IDLE_LINK] < 19 * FRAME_WORDS)
                fail_with($sformatf("idle link delivered %0d locked events of 20", locked_events[IDLE_LINK]));
            if (register_errors != 0)
                fail_with(register_error);
            verdict("idle_lock", failures, reason);
        end
    endtask

    // MARKER IN A CELL SLOT
    // The links of the loss run carry the marker in a fixed cell slot of
    // every frame. Each of their locks must deliver the frames as sent for
    // 20 events and place the lanes consistently.
    integer marker_failures = 0;
    integer marker_locks = 0;
    string  marker_reason = "";

    task check_marker_lock(input integer link, input string when);
        integer faults_before, locked_before;
        begin
            faults_before = link_faults(link);
            locked_before = locked_events[link];
            wait_events(20);
            marker_locks = marker_locks + 1;
            check_training(link);
            $display("marker in slot %0d, %s: locked in %s,%s", fake_slot[link], when, lock_text(lock_ps[link]),
                     training_text);
            if (lock_ps[link] < 0.0 || training_failures != 0 || link_faults(link) != faults_before
                || locked_events[link] - locked_before < 19) begin
                marker_failures = marker_failures + 1;
                if (marker_reason == "") begin
                    if (lock_ps[link] < 0.0)
                        marker_reason = $sformatf("link %0d %s: no lock", link, when);
                    else if (training_failures != 0)
                        marker_reason = $sformatf("link %0d %s: %s", link, when, training_error);
                    else if (link_faults(link) != faults_before)
                        marker_reason = $sformatf("link %0d %s: %s", link, when, first_error[link]);
                    else
                        marker_reason = $sformatf("link %0d %s: fewer than 19 locked events of 20", link, when);
                end
            end
        end
    endtask

    // WORD SCHEDULE, VERDICTS AND REGISTERS
    task check_frames;
        integer first, frame, index, expected_counts [0:3];
        real    retrain_at;
        string  register_failure;
        integer register_fails;
        begin
            register_fails = 0;
            register_failure = "";

            // Counters after the cold start, then cleared by writing zero
            read_counters(0);
            $display("counters after the cold lock: %s", counter_text());
            clear_counters(0);
            if (counter_value[0] != 0 || counter_value[1] != 0 || counter_value[2] != 0 || counter_value[3] != 0) begin
                register_fails = register_fails + 1;
                register_failure = {"counters after writing zero: ", counter_text()};
            end

            // CLEAN FRAMES
            wait_phase(53);
            clear_counts(0);
            wait_events(11);
            start_case;
            if (lock_ps[0] < 0.0)
                fail_with("no lock");
            if (link_faults(0) != 0)
                fail_with(first_error[0]);
            if (words_checked[0] < 10 * FRAME_WORDS || locked_events[0] < 10 || good_verdicts[0] < 10)
                fail_with($sformatf("%0d words, %0d locked events and %0d good verdicts in 10 events",
                                    words_checked[0], locked_events[0], good_verdicts[0]));
            $display("word schedule: %0d words checked at their phases, %0d good verdicts", words_checked[0],
                     good_verdicts[0]);
            verdict("word_schedule", failures, reason);

            // FRAME FAULTS
            // A bad CRC, a wrong event number and three CRC failures in a row,
            // which must not cost the lock.
            clear_counts(0);
            first = event_index + 6;
            add_fault(0, first, F_CRC);
            add_fault(0, first + 3, F_NUMBER);
            for (frame = first + 6; frame < first + 9; frame = frame + 1)
                add_fault(0, frame, F_CRC);
            wait_events(first + 14 - event_index);
            wait_phase(20);

            start_case;
            for (frame = first - 2; frame < first + 13; frame = frame + 1) begin
                if (event_locked(0, frame) !== 1'b1)
                    fail_with($sformatf("event %0d was not delivered locked", frame));
                if (event_verdict(0, frame) !== ((frame == first || frame == first + 3
                                                  || (frame >= first + 6 && frame < first + 9)) ? 1'b0 : 1'b1))
                    fail_with($sformatf("event %0d has verdict %b", frame, event_verdict(0, frame)));
            end
            if (link_faults(0) != 0)
                fail_with(first_error[0]);
            $display("faults in events %0d (CRC), %0d (event number), %0d to %0d (CRC): %0d good and %0d bad verdicts",
                     first, first + 3, first + 6, first + 8, good_verdicts[0], bad_verdicts[0]);
            verdict("verdicts", failures, reason);

            // COUNTERS
            read_counters(0);
            $display("counters after the faults: %s", counter_text());
            expected_counts[0] = 4;
            expected_counts[1] = 0;
            expected_counts[2] = 1;
            expected_counts[3] = 5;
            for (index = 0; index < 4; index = index + 1)
                if (counter_value[index] != expected_counts[index] && register_failure == "") begin
                    register_fails = register_fails + 1;
                    register_failure = $sformatf("%s, expected 4, 0, 1 and 5", counter_text());
                end
            clear_counters(0);
            if ((counter_value[0] != 0 || counter_value[2] != 0 || counter_value[3] != 0) && register_failure == "") begin
                register_fails = register_fails + 1;
                register_failure = {"counters after writing zero: ", counter_text()};
            end

            // STATUS BYTE AND TRAINING
            register_read(0, R_LINK_STATUS);
            if (read_data != {24'd0, status_byte[0]} && register_failure == "") begin
                register_fails = register_fails + 1;
                register_failure = $sformatf("link_status %08h, sent %02h", read_data, status_byte[0]);
            end
            status_byte[0] = 8'h5A;
            wait_events(5);
            register_read(0, R_LINK_STATUS);
            if (read_data != 32'h0000_005A && register_failure == "") begin
                register_fails = register_fails + 1;
                register_failure = $sformatf("link_status %08h after the status byte changed to 5a", read_data);
            end
            check_training(0);
            if (training_failures != 0 && register_failure == "") begin
                register_fails = register_fails + 1;
                register_failure = training_error;
            end

            // RETRAIN
            wait_phase(10);
            register_write(0, R_RETRAIN, 32'd1);
            retrain_at = $realtime;
            monitor_on[0] = 1'b0;
            wait_events(2);
            read_training(0);
            if ((status_word[0] !== 1'b0 || status_word[3:1] == 3'd4) && register_failure == "") begin
                register_fails = register_fails + 1;
                register_failure = $sformatf("status %08h two events after a retrain request", status_word);
            end
            first_valid[0] = -1.0;
            monitor_on[0] = 1'b1;
            clear_counts(0);
            wait_lock(0, retrain_at, LOCK_WAIT_NS, lock_ps[0]);
            wait_events(5);
            $display("retrain through the register: locked again in %s", lock_text(lock_ps[0]));
            if (lock_ps[0] < 0.0 && register_failure == "") begin
                register_fails = register_fails + 1;
                register_failure = "no lock after a retrain request";
            end
            check_training(0);
            if (training_failures != 0 && register_failure == "") begin
                register_fails = register_fails + 1;
                register_failure = {"after retraining: ", training_error};
            end
            if (link_faults(0) != 0 && register_failure == "") begin
                register_fails = register_fails + 1;
                register_failure = first_error[0];
            end
            if (register_errors != 0) begin
                register_fails = register_fails + register_errors;
                if (register_failure == "")
                    register_failure = register_error;
            end
            verdict("registers", register_fails, register_failure);
        end
    endtask

    // LOCK LOSS
    // Link 0 loses its lock on a missing marker and link 1 later on four
    // CRC failures. Each time the other link must run on untouched.
    task check_bystander(input integer link, input integer taps_before, input integer events);
        begin
            if (link_faults(link) != 0)
                fail_with({"bystander: ", first_error[link]});
            if (locked_events[link] < events - 1 || bad_verdicts[link] != 0)
                fail_with($sformatf("bystander link %0d: %0d locked events and %0d bad verdicts in %0d events", link,
                                    locked_events[link], bad_verdicts[link], events));
            if (tap_total(link) != taps_before)
                fail_with($sformatf("bystander link %0d moved its taps", link));
        end
    endtask

    task run_loss;
        integer link, first, frame, taps_before, started, round, rounds;
        real    lost_at, retrain_at;
        begin
            place_plain(0);
            place_plain(1);
            fake_slot[0] = 0;
            fake_slot[1] = 50;
            set_arrival(8.0);
            lock_links(2);
            check_marker_lock(0, "cold start");
            check_marker_lock(1, "cold start");

            // MISSING MARKER
            start_case;
            if (lock_ps[0] < 0.0 || lock_ps[1] < 0.0)
                fail_with("no cold lock");
            for (link = 0; link < 2; link = link + 1) begin
                clear_counters(link);
                clear_counts(link);
            end
            taps_before = tap_total(1);
            started = event_index;
            first = event_index + 6;
            add_fault(0, first, F_MARKER);
            wait_events(first + 2 - event_index);
            wait_phase(10);
            if (event_locked(0, first - 1) !== 1'b1 || event_verdict(0, first - 1) !== 1'b1)
                fail_with($sformatf("event %0d before the fault was not good", first - 1));
            if (event_locked(0, first) !== 1'b0 || event_verdict(0, first) !== 1'b0)
                fail_with($sformatf("event %0d without a marker: locked %b, verdict %b", first,
                                    event_locked(0, first), event_verdict(0, first)));
            if (event_locked(0, first + 1) !== 1'b0)
                fail_with($sformatf("event %0d after the missing marker was delivered locked", first + 1));
            lost_at = frame_arrival(0, first);
            first_valid[0] = -1.0;
            wait_lock(0, lost_at, LOCK_WAIT_NS, lock_ps[0]);
            wait_events(3);
            $display("missing marker in event %0d: locked again %s after the frame reached the pins", first,
                     lock_text(lock_ps[0]));
            if (lock_ps[0] < 0.0)
                fail_with("no lock after the missing marker");
            check_marker_lock(0, "after the missing marker");
            read_counters(0);
            $display("link 0 counters: %s", counter_text());
            if (counter_value[1] != 1)
                fail_with($sformatf("lock_losses %0d, expected 1", counter_value[1]));
            if (word_errors[0] + order_errors[0] + verdict_errors[0] != 0)
                fail_with(first_error[0]);
            check_bystander(1, taps_before, event_index - started);
            if (register_errors != 0)
                fail_with(register_error);
            verdict("loss_marker", failures, reason);

            // FOUR CRC FAILURES
            start_case;
            for (link = 0; link < 2; link = link + 1) begin
                clear_counters(link);
                clear_counts(link);
            end
            taps_before = tap_total(0);
            started = event_index;
            first = event_index + 6;
            for (frame = first; frame < first + 4; frame = frame + 1)
                add_fault(1, frame, F_CRC);
            wait_events(first + 6 - event_index);
            wait_phase(10);
            for (frame = first; frame < first + 4; frame = frame + 1)
                if (event_verdict(1, frame) !== 1'b0)
                    fail_with($sformatf("event %0d with a bad CRC has verdict %b", frame, event_verdict(1, frame)));
            if (event_locked(1, first + 3) !== 1'b1)
                fail_with($sformatf("event %0d, the fourth with a bad CRC, was not delivered locked", first + 3));
            if (event_locked(1, first + 4) !== 1'b0 || event_verdict(1, first + 4) !== 1'b0)
                fail_with($sformatf("event %0d after the fourth CRC failure: locked %b, verdict %b", first + 4,
                                    event_locked(1, first + 4), event_verdict(1, first + 4)));
            lost_at = frame_arrival(1, first + 4);
            first_valid[1] = -1.0;
            wait_lock(1, lost_at, LOCK_WAIT_NS, lock_ps[1]);
            wait_events(3);
            $display("four CRC failures in events %0d to %0d: locked again %s after event %0d reached the pins",
                     first, first + 3, lock_text(lock_ps[1]), first + 4);
            if (lock_ps[1] < 0.0)
                fail_with("no lock after four CRC failures");
            check_marker_lock(1, "after four CRC failures");
            read_counters(1);
            $display("link 1 counters: %s", counter_text());
            if (counter_value[0] != 4 || counter_value[1] != 1)
                fail_with($sformatf("crc_errors %0d and lock_losses %0d, expected 4 and 1", counter_value[0],
                                    counter_value[1]));
            if (word_errors[1] + order_errors[1] + verdict_errors[1] != 0)
                fail_with(first_error[1]);
            check_bystander(0, taps_before, event_index - started);
            if (register_errors != 0)
                fail_with(register_error);
            verdict("loss_crc", failures, reason);

            // The release run retrains both links a few more times
            rounds = long_run ? 3 : 0;
            for (round = 1; round <= rounds; round = round + 1) begin
                for (link = 0; link < 2; link = link + 1) begin
                    register_write(link, R_RETRAIN, 32'd1);
                    monitor_on[link] = 1'b0;
                end
                retrain_at = $realtime;
                wait_events(4);
                for (link = 0; link < 2; link = link + 1) begin
                    first_valid[link] = -1.0;
                    monitor_on[link] = 1'b1;
                end
                for (link = 0; link < 2; link = link + 1)
                    wait_lock(link, retrain_at, LOCK_WAIT_NS, lock_ps[link]);
                wait_events(2);
                for (link = 0; link < 2; link = link + 1)
                    check_marker_lock(link, $sformatf("retrain %0d", round));
            end
            if (register_errors != 0 && marker_reason == "") begin
                marker_failures = marker_failures + 1;
                marker_reason = register_error;
            end
            $display("%0d locks with the marker in a cell slot", marker_locks);
            verdict("false_marker", marker_failures, marker_reason);
        end
    endtask

    // LONG RUN WITH DRIFT
    // The eye is the budget's (650 ps of jitter and interference closed)
    // and the lanes drift by up to the budget's 300 ps, two of them each way.
    localparam real DRIFT_PS = 300.0;

    task run_long;
        integer frames, taps_before, started, lane;
        real    margin;
        begin
            place_plain(0);
            set_arrival(8.0);
            for (lane = 0; lane < 4; lane = lane + 1)
                drift_peak[lane] = (lane % 2 == 0) ? DRIFT_PS : -DRIFT_PS;
            lock_links(1);
            frames = long_run ? 20000 : 2000;

            start_case;
            if (lock_ps[0] < 0.0)
                fail_with("no lock");
            clear_counters(0);
            check_training(0);
            margin = UNIT_INTERVAL;
            for (lane = 0; lane < 4; lane = lane + 1)
                if (sample_margin(0, lane) < margin)
                    margin = sample_margin(0, lane);
            $display("locked in %s,%s", lock_text(lock_ps[0]), training_text);
            $display("smallest margin %0.0f ps at lock, %0.0f ps at the peak of the drift", margin, margin - DRIFT_PS);
            wait_phase(0);
            clear_counts(0);
            taps_before = tap_total(0);
            started = event_index;
            drift_bits = frames * FRAME_BITS;
            drift_from = (event_index + 2) * FRAME_BITS;
            wait_events(frames + 2);
            read_counters(0);
            $display("%0d events with the drift: %0d locked, %0d good verdicts, %0d words checked; %s",
                     event_index - started, locked_events[0], good_verdicts[0], words_checked[0], counter_text());
            if (link_faults(0) != 0)
                fail_with(first_error[0]);
            if (tap_total(0) != taps_before)
                fail_with($sformatf("%0d tap loads or moves while locked", tap_total(0) - taps_before));
            if (locked_events[0] < frames || good_verdicts[0] < frames)
                fail_with($sformatf("%0d locked events and %0d good verdicts, expected %0d", locked_events[0],
                                    good_verdicts[0], frames));
            if (counter_value[0] != 0 || counter_value[1] != 0 || counter_value[3] != 0)
                fail_with(counter_text());
            if (register_errors != 0)
                fail_with(register_error);
            verdict("long_run", failures, reason);
        end
    endtask

    // ELASTIC FIFO WINDOW
    // The event timer moves one clock at a time against the frames. The
    // lowest good setting reads its words less than a clock after they are
    // written (SCLK lags clk120 by a fixed part of a clock), which fixes the
    // trail of every setting. Trails under 2 clocks pass in this zero-delay
    // simulation and are excluded only by the timing of the crossing.
    localparam integer SWEEP_LOW  = -12;
    localparam integer SWEEP_HIGH = 20;

    task check_fifo;
        integer origin, shift, low, high, runs, clean;
        integer outcome [SWEEP_LOW:SWEEP_HIGH];      // 1 good, 0 bad and counted, -1 neither
        real    lead, sclk_lag, fraction, trail;
        string  map;
        begin
            origin = event_origin;
            lead = arrival_lead(0);
            monitor_on[0] = 1'b0;
            @(posedge clk120);
            sclk_lag = $realtime;
            @(posedge sclk);
            sclk_lag = $realtime - sclk_lag;
            fraction = 1.0 - sclk_lag / CLOCK_PERIOD;

            start_case;
            if (lock_ps[0] < 0.0)
                fail_with("no lock");
            map = "";
            for (shift = SWEEP_LOW; shift <= SWEEP_HIGH; shift = shift + 1) begin
                wait_phase(20);
                event_origin = origin + shift;
                wait_events(3);
                wait_phase(20);
                clear_counters(0);
                count_verdicts(0, 4);
                read_counters(0);
                if (seen_good == 4 && counter_value[3] == 0)
                    outcome[shift] = 1;
                else if (seen_bad == 4 && counter_value[3] == 4)
                    outcome[shift] = 0;
                else
                    outcome[shift] = -1;
                if (outcome[shift] == 1)
                    map = {map, "+"};
                else if (outcome[shift] == 0)
                    map = {map, "-"};
                else
                    map = {map, "?"};
            end
            event_origin = origin;
            wait_events(3);
            monitor_on[0] = 1'b1;
            $display("SCLK %0.0f ps behind clk120; leads %0.2f to %0.2f clocks: %s", sclk_lag, lead + SWEEP_LOW,
                     lead + SWEEP_HIGH, map);

            low = SWEEP_HIGH + 1;
            high = SWEEP_LOW - 1;
            runs = 0;
            clean = 1;
            for (shift = SWEEP_LOW; shift <= SWEEP_HIGH; shift = shift + 1) begin
                if (outcome[shift] == 1) begin
                    if (shift == SWEEP_LOW || outcome[shift - 1] != 1)
                        runs = runs + 1;
                    if (shift < low)
                        low = shift;
                    high = shift;
                end
                if (outcome[shift] == -1)
                    clean = 0;
            end
            if (runs != 1)
                fail_with($sformatf("%0d runs of good settings", runs));
            else begin
                $display("good leads %0.2f to %0.2f clocks, %0d settings, read trailing write by %0.2f to %0.2f clocks",
                         lead + low, lead + high, high - low + 1, fraction, fraction + high - low);
                if (low == SWEEP_LOW || high == SWEEP_HIGH)
                    fail_with("the sweep did not reach a bad setting on both sides");
                else if (outcome[low - 1] != 0 || outcome[high + 1] != 0)
                    fail_with("a setting next to the window is not a counted link error");
                if (high - low + 1 < 14 || high - low + 1 > 16)
                    fail_with($sformatf("window of %0d settings, expected 14 (2 to 15 clocks) to 16", high - low + 1));
                if (fraction + high - low < 15.0 || fraction + high - low >= 16.0)
                    fail_with($sformatf("the last good setting trails by %0.2f clocks, expected 15 to 16",
                                        fraction + high - low));
            end
            if (!clean && failures == 0)
                fail_with($sformatf("settings neither good nor cleanly bad: %s", map));
            if (register_errors != 0)
                fail_with(register_error);
            verdict("fifo_window", failures, reason);

            // The first word of the latest link reaches the pins 6 clocks
            // before phase 0 and that of the earliest link 8 clocks before.
            // Both need a trail of 2 to 15 clocks.
            start_case;
            if (runs != 1)
                fail_with("no single window to judge");
            else begin
                trail = fraction + 6.0 - (lead + low);
                $display("arrival 6 to 8 clocks before phase 0: read trails write by %0.2f to %0.2f clocks", trail,
                         trail + 2.0);
                if (trail < 2.0 || trail + 2.0 >= 16.0)
                    fail_with($sformatf("a link arriving 6 to 8 clocks before phase 0 is read %0.2f to %0.2f clocks after its write, the crossing needs 2 to 15",
                                        trail, trail + 2.0));
            end
            verdict("arrival_budget", failures, reason);
        end
    endtask

    // ARRIVAL OVER SCLK PHASES
    // The edge clock is moved later in steps, which moves SCLK against clk120
    // by the same amount, and the link is relocked after a side SCLK reset at
    // every step. The steps spread over one SCLK period. At each one the
    // lowest good event-timer setting gives the trail of a link whose first
    // bit reaches the pins 6 clocks before phase 0, as in arrival_budget.
    // A word_valid sooner after the reset than a tap sweep can end is stale
    // FIFO content and fails the case.
    localparam integer PHASE_SCAN_LOW = -8;    // read at the clock of the first bit, never good
    localparam real    SWEEP_PS = 128.0 * 3.0 * FRAME_WORDS * CLOCK_PERIOD;   // shortest tap sweep, frames only

    task run_phases;
        integer steps, step, step_ps, origin, shift, low, previous, outcome, phase_failures;
        real    lead, sclk_lag, fraction, trail, trail_low, trail_high, released;
        begin
            place_plain(0);
            set_arrival(8.0);
            lock_links(1);
            steps = long_run ? 12 : 6;
            step_ps = long_run ? 700 : 1400;
            origin = event_origin;
            trail_low = 1.0e9;
            trail_high = -1.0e9;
            phase_failures = 0;

            start_case;
            for (step = 0; step < steps; step = step + 1) begin
                if (step > 0) begin
                    monitor_on[0] = 1'b0;
                    eclk_shift = eclk_shift + step_ps;
                    @(negedge sclk);
                    sclk_reset = 1'b1;
                    repeat (20) @(negedge sclk);
                    sclk_reset = 1'b0;
                    released = $realtime;
                    first_valid[0] = -1.0;
                    monitor_on[0] = 1'b1;
                    wait_lock(0, released, LOCK_WAIT_NS, lock_ps[0]);
                    wait_events(2);
                end
                lead = arrival_lead(0);
                @(posedge clk120);
                sclk_lag = $realtime;
                @(posedge sclk);
                sclk_lag = $realtime - sclk_lag;
                fraction = 1.0 - sclk_lag / CLOCK_PERIOD;

                // Lowest good setting
                monitor_on[0] = 1'b0;
                low = SWEEP_HIGH + 1;
                previous = -1;
                outcome = -1;
                if (lock_ps[0] >= 0.0)
                    for (shift = PHASE_SCAN_LOW; shift <= SWEEP_HIGH && low > SWEEP_HIGH; shift = shift + 1) begin
                        previous = outcome;
                        wait_phase(20);
                        event_origin = origin + shift;
                        wait_events(3);
                        wait_phase(20);
                        clear_counters(0);
                        count_verdicts(0, 4);
                        read_counters(0);
                        if (seen_good == 4 && counter_value[3] == 0)
                            outcome = 1;
                        else if (seen_bad == 4 && counter_value[3] == 4)
                            outcome = 0;
                        else
                            outcome = -1;
                        if (outcome == 1)
                            low = shift;
                        else if (outcome == -1)
                            fail_with($sformatf("eclk shift %0.0f ps: setting %0d neither good nor cleanly bad",
                                                eclk_shift, shift));
                    end
                event_origin = origin;
                wait_events(3);
                monitor_on[0] = 1'b1;

                if (lock_ps[0] < 0.0) begin
                    phase_failures = phase_failures + 1;
                    fail_with($sformatf("eclk shift %0.0f ps: no lock", eclk_shift));
                end else if (lock_ps[0] < SWEEP_PS) begin
                    phase_failures = phase_failures + 1;
                    fail_with($sformatf("eclk shift %0.0f ps: word_valid at word 0 %s after the side SCLK reset, before a sweep could end",
                                        eclk_shift, lock_text(lock_ps[0])));
                end else if (low > SWEEP_HIGH) begin
                    phase_failures = phase_failures + 1;
                    fail_with($sformatf("eclk shift %0.0f ps: no good setting", eclk_shift));
                end else if (low == PHASE_SCAN_LOW || previous != 0) begin
                    phase_failures = phase_failures + 1;
                    fail_with($sformatf("eclk shift %0.0f ps: the setting below the lowest good one is not a counted link error",
                                        eclk_shift));
                end else begin
                    trail = fraction + 6.0 - (lead + low);
                    if (trail < trail_low)
                        trail_low = trail;
                    if (trail > trail_high)
                        trail_high = trail;
                    $display("eclk shift %0.0f ps, SCLK %0.0f ps behind clk120, locked in %s: lowest good lead %0.2f clocks, read trails write by %0.2f to %0.2f clocks",
                             eclk_shift, sclk_lag, lock_text(lock_ps[0]), lead + low, trail, trail + 2.0);
                    if (trail < 2.0 || trail + 2.0 >= 16.0) begin
                        phase_failures = phase_failures + 1;
                        fail_with($sformatf("SCLK %0.0f ps behind clk120: a link arriving 6 to 8 clocks before phase 0 is read %0.2f to %0.2f clocks after its write, the crossing needs 2 to 15",
                                            sclk_lag, trail, trail + 2.0));
                    end
                end
            end
            if (trail_high >= trail_low)
                $display("%0d SCLK phases, %0d failed: read trails write by %0.2f to %0.2f clocks for arrival 6 clocks before phase 0",
                         steps, phase_failures, trail_low, trail_high);
            if (register_errors != 0)
                fail_with(register_error);
            verdict("arrival_phases", failures, reason);
        end
    endtask

    // DOMAIN RESETS
    integer reset_valid_clocks;          // clk120 clocks with word_valid inside a reset
    reg     counting_reset = 1'b0;

    always @(negedge clk120)
        if (counting_reset && word_valids[0])
            reset_valid_clocks = reset_valid_clocks + 1;

    task check_resets;
        integer index, counts_before [0:3];
        real    released;
        begin

            // CLK120
            start_case;
            if (lock_ps[0] < 0.0)
                fail_with("no lock");
            read_counters(0);
            for (index = 0; index < 4; index = index + 1)
                counts_before[index] = counter_value[index];
            wait_phase(20);
            monitor_on[0] = 1'b0;
            valid_enable = 1'b0;
            reset_valid_clocks = 0;
            @(negedge clk120);
            clk120_reset = 1'b1;
            @(negedge clk120);
            counting_reset = 1'b1;
            repeat (99) @(negedge clk120);
            counting_reset = 1'b0;
            clk120_reset = 1'b0;
            register_access(0, 1'b0, R_STATUS, 32'd0, 1'b1);
            $display("clk120 reset: status %08h answered %0d clocks after the release, %0d clocks of word_valid in reset",
                     read_data, ack_clocks, reset_valid_clocks);
            if (ack_clocks > 8)
                fail_with($sformatf("first access after the reset answered after %0d clocks", ack_clocks));
            if (read_data[0] !== 1'b1)
                fail_with($sformatf("status %08h after a clk120 reset, the side SCLK half should stay locked", read_data));
            if (reset_valid_clocks != 0)
                fail_with($sformatf("word_valid in %0d clocks of the reset", reset_valid_clocks));
            wait_events(1);
            valid_enable = 1'b1;
            monitor_on[0] = 1'b1;
            clear_counts(0);
            wait_events(6);
            read_counters(0);
            $display("counters before and after: %0d %0d %0d %0d, %s", counts_before[0], counts_before[1], counts_before[2], counts_before[3],
                     counter_text());
            for (index = 0; index < 4; index = index + 1)
                if (counter_value[index] != counts_before[index])
                    fail_with("counters changed across the reset");
            if (link_faults(0) != 0)
                fail_with(first_error[0]);
            if (locked_events[0] < 4 || good_verdicts[0] < 4)
                fail_with($sformatf("%0d locked events and %0d good verdicts in the first 6 events after the reset",
                                    locked_events[0], good_verdicts[0]));
            if (register_errors != 0)
                fail_with(register_error);
            verdict("reset_clk120", failures, reason);

            // SIDE SCLK
            // word_valid may run on for the two-flop crossing of the reset
            // and the registered read, so counting starts 4 clk120 clocks in.
            start_case;
            wait_phase(20);
            monitor_on[0] = 1'b0;
            reset_valid_clocks = 0;
            @(negedge sclk);
            sclk_reset = 1'b1;
            repeat (4) @(negedge clk120);
            counting_reset = 1'b1;
            repeat (20) @(negedge sclk);
            register_read(0, R_STATUS);
            $display("status in the side SCLK reset: %08h", read_data);
            if (read_data[6] !== 1'b1 || read_data[3:0] !== 4'd0)
                fail_with($sformatf("status %08h in the side SCLK reset, expected bit 6 and state 0", read_data));
            repeat (40) @(negedge sclk);
            counting_reset = 1'b0;
            sclk_reset = 1'b0;
            released = $realtime;
            register_access(0, 1'b0, R_STATUS, 32'd0, 1'b0);
            $display("side SCLK reset: status %08h answered %0d clocks after the release, %0d clocks of word_valid in reset",
                     read_data, ack_clocks, reset_valid_clocks);
            if (ack_clocks > 8)
                fail_with($sformatf("first access after the reset answered after %0d clocks", ack_clocks));
            if (reset_valid_clocks != 0)
                fail_with($sformatf("word_valid in %0d clocks of the reset", reset_valid_clocks));
            first_valid[0] = -1.0;
            monitor_on[0] = 1'b1;
            clear_counts(0);
            wait_lock(0, released, LOCK_WAIT_NS, lock_ps[0]);
            wait_events(5);
            $display("locked again %s after the side SCLK reset", lock_text(lock_ps[0]));
            if (lock_ps[0] < 0.0)
                fail_with("no lock after the side SCLK reset");
            else begin
                check_training(0);
                if (training_failures != 0)
                    fail_with(training_error);
            end
            if (link_faults(0) != 0)
                fail_with(first_error[0]);
            if (register_errors != 0)
                fail_with(register_error);
            verdict("reset_sclk", failures, reason);
        end
    endtask

    // ONE LINK
    // The frame, register, FIFO and reset cases share one link and its
    // cold lock. Each part leaves the link locked and watched.
    task run_single;
        begin
            place_plain(0);
            set_arrival(8.0);
            lock_links(1);
            check_frames;
            check_fifo;
            check_resets;
        end
    endtask

    function automatic integer run_links(input string name);
        if (name == "cold" || name == "centres")
            run_links = 5;
        else if (name == "loss")
            run_links = 2;
        else
            run_links = 1;
    endfunction

    task do_run;
        if (run_links(run_name) > LINKS)
            $display("FAIL %s: bench built with %0d links, the run needs %0d", run_name, LINKS, run_links(run_name));
        else begin
            use_links(run_links(run_name));
            if (run_name == "cold")
                run_cold;
            else if (run_name == "centres")
                run_centres;
            else if (run_name == "single")
                run_single;
            else if (run_name == "loss")
                run_loss;
            else if (run_name == "long")
                run_long;
            else if (run_name == "phases")
                run_phases;
            else
                $display("FAIL %s: no such run", run_name);
        end
    endtask
