// CASE PLANS
// plan_case fills the event plan before the power-up release, and run_case
// arms the spies and checks each capture. Events 0 and 1 are invalid. A
// capture check reads for hundreds of events, so arms after one are placed
// from the current event.

integer planned_captures;

// K before and after the split change, every bit moves
localparam [6:0] K_OLD = 7'd95;         // 1011111
localparam [6:0] K_NEW = 7'd32;         // 0100000

function automatic integer now_event(input integer ahead);
    now_event = clock / EVENT_CLOCKS + ahead;
endfunction

task automatic plan_invalid(input integer first, input integer last, input integer share);
    integer k;
    begin
        for (k = first; k <= last; k = k + 1)
            if (plan_below(100) < share)
                plan_valid[k] = 1'b0;
    end
endtask

// Every trigger source set on event k, so only the validity of k or the
// time of the arm can keep it from firing.
task automatic plan_all_sources(input integer k);
    begin
        plan_verdict[k] = 5'b01101;
        plan_overflow[k] = 1'b1;
        plan_truncated[k] = 1'b1;
    end
endtask

task automatic plan_case;
    integer k;
    begin
        planned_captures = 1;
        if (case_name == "tagging") begin
            events = 80;
            first_number = 150;
            spy_k = 60;
            plan_noise(2, events - 1);
            plan_faults(2, events - 1, 30);
            plan_invalid(2, events - 1, 15);
        end else if (case_name == "link_error") begin
            events = 40;
            spy_k = 10;
            plan_faults(2, events - 1, 0);
            plan_all_sources(9);                // started before the arm, its verdict comes after it
            plan_valid[11] = 1'b0;
            plan_all_sources(11);
            plan_valid[12] = 1'b0;
            plan_noise(12, 12);
            plan_lost[12 * LINKS + 2] = 0;
            plan_verdict[12][2] = 1'b0;
            plan_overflow[14] = 1'b1;
            plan_truncated[14] = 1'b1;
            plan_verdict[16] = 5'b11110;
            plan_lost[16 * LINKS] = 30;
            plan_verdict[18] = 5'b00000;
        end else if (case_name == "truncation") begin
            events = 40;
            spy_k = 5;
            plan_truncated[8] = 1'b1;           // both frames start after the arm
            plan_truncated[9] = 1'b1;
            plan_valid[11] = 1'b0;
            plan_all_sources(11);
            plan_verdict[12] = 5'b00111;
            plan_overflow[13] = 1'b1;
            plan_truncated[15] = 1'b1;
            plan_truncated[16] = 1'b1;
            plan_noise(16, events - 1);
        end else if (case_name == "overflow") begin
            events = 130;
            spy_k = 95;
            plan_overflow[8] = 1'b1;
            plan_overflow[9] = 1'b1;            // flag at phase 61, after the arm
            plan_valid[10] = 1'b0;
            plan_overflow[10] = 1'b1;           // still held for its parity while event 11 runs
            plan_verdict[12] = 5'b10101;
            plan_truncated[12] = 1'b1;
            plan_overflow[14] = 1'b1;
            plan_noise(15, events - 1);
            plan_faults(15, events - 1, 40);
        end else if (case_name == "event_number") begin
            events = 40;
            first_number = 190;
            spy_k = 3;
            plan_noise(2, events - 1);
            plan_faults(2, events - 1, 30);
            plan_valid[6] = 1'b0;
            plan_valid[10] = 1'b1;
        end else if (case_name == "never") begin
            events = 190;
            spy_k = 3;
            plan_noise(2, events - 1);
            plan_faults(2, events - 1, 50);
            plan_invalid(2, events - 1, 10);
            planned_captures = 0;
        end else if (case_name == "stop_k_min") begin
            events = 30;
            spy_k = 3;
            plan_verdict[13] = 5'b11011;
            plan_faults(15, events - 1, 60);
        end else if (case_name == "stop_k_max") begin
            events = 130;
            first_number = 100;
            spy_k = 95;
            plan_truncated[11] = 1'b1;
            plan_noise(2, events - 1);
            plan_faults(13, events - 1, 30);
            plan_invalid(13, events - 1, 10);
        end else if (case_name == "same_96") begin
            events = 190;
            first_number = 120;
            spy_k = 48;
            plan_noise(2, events - 1);
            plan_faults(2, events - 1, 25);
            plan_invalid(2, events - 1, 10);
            for (k = 2; k < 127; k = k + 1)
                plan_truncated[k] = 1'b0;
            plan_truncated[127] = 1'b1;
            plan_valid[127] = 1'b1;
        end else if (case_name == "read_running" || case_name == "read_completed") begin
            events = 90;
            spy_k = 48;
            plan_faults(2, 24, 0);
            plan_verdict[25] = 5'b10111;
            plan_noise(26, events - 1);
            plan_faults(26, events - 1, 40);
            plan_invalid(26, events - 1, 10);
        end else if (case_name == "rearm") begin
            events = MAX_EVENTS;
            spy_k = 10;
            plan_overflow[8] = 1'b1;
            plan_noise(9, events - 1);
            plan_faults(9, events - 1, 20);
            plan_invalid(9, events - 1, 10);
            planned_captures = 3;
        end else if (case_name == "registers") begin
            events = 30;
            spy_k = 3;
            plan_noise(2, events - 1);
        end else if (case_name == "k_split_immediate" || case_name == "k_split_error"
                     || case_name == "k_split_truncation") begin
            events = MAX_EVENTS;
            spy_k = K_OLD;
            for (k = 2; k < events; k = k + 1)
                plan_all_sources(k);
            planned_captures = 0;
        end else begin
            fail("GUARD", "no such case");
            events = 10;
            planned_captures = 0;
        end
    end
endtask

// Host reads of random ring words while the rings run. The document gives
// no content for them, so only their acknowledge is judged.
task automatic read_while_running(input integer end_clock);
    reg acked;
    reg [31:0] value;
    reg [8*200-1:0] text;
    integer ring, slot, w;
    begin
        while (clock < end_clock) begin
            ring = pick_below(RINGS);
            slot = pick_below(SLOTS);
            w = pick_below(SLOT_WORDS);
            host_read(ring_address(ring, slot, w), acked, value);
            if ((!acked) ^ planted("running_ack")) begin
                $sformat(text, "no acknowledge for ring %0d slot %0d word %0d while the rings run", ring, slot, w);
                fail("ACK", text);
            end
        end
    end
endtask

// Tags of slots completed two events back, read while the rings run.
task automatic read_completed_slots(input integer first, input integer last);
    integer k;
    reg [31:0] status, slots;
    reg [17:0] value;
    reg [8*200-1:0] text;
    begin
        for (k = first; k <= last; k = k + 1) begin
            wait_phase(k, 30);
            read_status(status, slots);
            ring_read(0, (slots[6:0] + SLOTS - 1) % SLOTS, TAG_WORD, value);
            if ((value != expected_word(0, k - 2, TAG_WORD)) ^ planted("completed_input")) begin
                $sformat(text, "while running, input slot before the last holds tag %h, event %0d has %h", value,
                         number_of(k - 2), expected_word(0, k - 2, TAG_WORD));
                fail("TAG", text);
            end
            ring_read(LINKS, (slots[14:8] + SLOTS - 1) % SLOTS, TAG_WORD, value);
            if ((value != expected_word(LINKS, k - 4, TAG_WORD)) ^ planted("completed_output")) begin
                $sformat(text, "while running, output slot before the last holds tag %h, event %0d has %h", value,
                         number_of(k - 4), expected_word(LINKS, k - 4, TAG_WORD));
                fail("TAG", text);
            end
        end
    end
endtask

// K change split in two groups of bits, the first group placed from 7
// clocks before to the clock of the trigger, the second one or two clocks
// after it. Every event has every trigger source, so the event after the
// arm triggers and fire_phase is the phase of event T that fires it.
task automatic run_k_split(input [2:0] condition, input integer fire_phase);
    integer skew, offset, t, limit, runs, old_count, new_count;
    reg [31:0] status, slots;
    reg [7:0] stop_number;
    reg [8*200-1:0] text;
    begin
        runs = 0;
        old_count = 0;
        new_count = 0;
        for (skew = 1; skew <= 2; skew = skew + 1)
            for (offset = -7; offset <= 0; offset = offset + 1) begin
                spy_k = K_OLD;
                arm(now_event(2), 16'h5000 + arms + 1, condition, 8'd0);
                t = trigger_event(arm_event, arm_value);
                if (t != arm_event) begin
                    $sformat(text, "run %0d triggers on event %0d, the case plans %0d", runs, t, arm_event);
                    fail("GUARD", text);
                    t = arm_event;
                end

                // staggered change
                split_skew = skew;
                split_first = skew == 1 ? 7'b1100000 : 7'b0011111;
                split_to = K_NEW;
                if (clock >= EVENT_CLOCKS * t + fire_phase + offset) begin
                    $sformat(text, "run %0d: clock %0d is past the planned K change", runs, clock);
                    fail("GUARD", text);
                end
                split_clock = EVENT_CLOCKS * t + fire_phase + offset;
                wait_clock(split_clock + skew);
                spy_k = K_NEW;
                split_clock = -1;

                // stop
                limit = EVENT_CLOCKS * (t + K_OLD + 3) + 60;
                status = 32'd0;
                while (clock < limit && !status[3]) begin
                    wait_clock(clock + 200 < limit ? clock + 200 : limit);
                    read_status(status, slots);
                end
                wait_clock(clock + 40);
                read_status(status, slots);
                rings_running = 1'b0;
                if (!status[1] || status[15:8] != number_of(t)) begin
                    $sformat(text, "run %0d: status %h, want triggered on event number %0d", runs, status,
                             number_of(t));
                    fail("TRIGGER", text);
                end
                stop_number = status[23:16];
                if ((status[3:2] != 2'b11 || status[31:24] != stop_number
                     || (stop_number != number_of(t + K_OLD) && stop_number != number_of(t + K_NEW)))
                    ^ planted("k_split_stop")) begin
                    $sformat(text, "run %0d (K change %0d clocks from the trigger, groups %0d apart): status %h, want both rings stopped on event number %0d (K %0d) or %0d (K %0d)",
                             runs, offset, skew, status, number_of(t + K_OLD), K_OLD, number_of(t + K_NEW), K_NEW);
                    fail("STOP", text);
                end
                if (stop_number == number_of(t + K_OLD))
                    old_count = old_count + 1;
                if (stop_number == number_of(t + K_NEW))
                    new_count = new_count + 1;
                runs = runs + 1;
            end

        // the runs must straddle the change
        if ((old_count == 0 || new_count == 0) ^ planted("k_split_sides")) begin
            $sformat(text, "%0d runs stopped with the old K and %0d with the new one, want both", old_count,
                     new_count);
            fail("GUARD", text);
        end
        $display("k split: %0d runs, %0d with K %0d, %0d with K %0d", runs, old_count, K_OLD, new_count, K_NEW);
    end
endtask

task automatic run_case;
    reg [31:0] value, status, slots, earlier;
    reg acked;
    reg [8*200-1:0] text;
    integer index, offset;
    begin
        if (case_name == "tagging") begin
            arm(6, 16'h0001, 3'd0, 8'd0);
            check_capture(12);
        end else if (case_name == "link_error") begin
            arm(9, 16'h1234, 3'd1, 8'd0);
            wait_phase(15, 20);
            check_waiting("after errors on invalid events and on the event before the arm");
            check_capture(6);
        end else if (case_name == "truncation") begin
            arm(9, 16'h0007, 3'd2, 8'd0);
            wait_phase(14, 40);
            check_waiting("after truncated frames of events before the arm");
            check_capture(6);
        end else if (case_name == "overflow") begin
            arm(9, 16'hFFFF, 3'd3, 8'd0);
            wait_phase(13, 40);
            check_waiting("after overflow flags of the other parity and of events before the arm");
            check_capture(4);
        end else if (case_name == "event_number") begin
            arm(5, 16'h00A5, 3'd4, 8'd2);       // event 10, past the orbit wrap
            wait_phase(9, 40);
            check_waiting("before the event with the armed number");
            check_capture(6);
        end else if (case_name == "never") begin
            arm(4, 16'h0101, 3'd5, 8'd9);
            check_waiting("with condition 5");
            wait_phase(40, 30);
            read_status(status, earlier);
            wait_phase(70, 30);
            read_status(status, slots);
            if ((slots[6:0] != (earlier[6:0] + 30) % SLOTS || slots[14:8] != (earlier[14:8] + 30) % SLOTS) ^ planted("slots_moved")) begin
                $sformat(text, "over 30 events the last slots moved from %h to %h, want 30 on", earlier[14:0],
                         slots[14:0]);
                fail("STOP", text);
            end
            wait_phase(105, 30);
            read_status(status, slots);
            if ((slots[22:16] != 96 || slots[30:24] != 96) ^ planted("slots_saturated")) begin
                $sformat(text, "slots register %h after 100 events, want 96 completed in both rings", slots);
                fail("STOP", text);
            end
            check_waiting("with condition 5 after 100 events of every source");
            arm(110, 16'h0102, 3'd6, 8'd0);
            wait_phase(140, 30);
            check_waiting("with condition 6");
            arm(141, 16'h0103, 3'd7, 8'd0);
            wait_phase(180, 30);
            check_waiting("with condition 7");
        end else if (case_name == "stop_k_min") begin
            arm(10, 16'h0003, 3'd1, 8'd0);
            check_capture(SLOTS);
        end else if (case_name == "stop_k_max") begin
            arm(10, 16'h4321, 3'd2, 8'd0);
            check_capture(8);
        end else if (case_name == "same_96") begin
            arm(4, 16'h0960, 3'd2, 8'd0);
            check_capture(SLOTS);
        end else if (case_name == "read_running") begin
            arm(4, 16'h0042, 3'd1, 8'd0);
            read_while_running(EVENT_CLOCKS * 24);
            check_waiting("while host reads run");
            read_while_running(EVENT_CLOCKS * 40);
            read_status(status, slots);
            if ((status[3:0] != 4'b0011 && status[3:0] != 4'b0010) ^ planted("capturing_status")) begin
                $sformat(text, "status %h while capturing, want triggered and neither ring stopped", status);
                fail("TRIGGER", text);
            end
            read_while_running(EVENT_CLOCKS * 70);
            check_capture(6);
        end else if (case_name == "read_completed") begin
            arm(4, 16'h0042, 3'd1, 8'd0);
            read_completed_slots(10, 22);
            read_completed_slots(30, 60);
            check_capture(6);
        end else if (case_name == "rearm") begin
            arm(4, 16'h0010, 3'd3, 8'd0);
            check_capture(4);

            // a new serial after the stop restarts both rings
            spy_k = 30;
            arm(now_event(2), 16'h0011, 3'd0, 8'd0);
            check_capture(4);

            // a repeated serial is ignored, a new one restarts mid-capture
            spy_k = 40;
            arm(now_event(2), 16'h0012, 3'd1, 8'd0);
            bus_transfer(1'b1, R_ARM, {8'd33, 5'd0, 3'd0, 16'h0012}, acked, value);
            check_arm_readback;
            index = trigger_event(arm_event, arm_value);
            plan_valid[index + 60] = 1'b1;
            wait_phase(index + 5, 20);
            read_status(status, slots);
            if ((status[3:1] != 3'b001) ^ planted("triggered_running")) begin
                $sformat(text, "status %h five events after the trigger, want triggered and running", status);
                fail("TRIGGER", text);
            end
            arm(index + 6, 16'h0013, 3'd4, number_of(index + 60));
            read_status(status, slots);
            if ((status[3:1] != 3'b000) ^ planted("rearm_status")) begin
                $sformat(text, "status %h after a re-arm during a capture, want neither triggered nor stopped",
                         status);
                fail("TRIGGER", text);
            end
            check_capture(4);
        end else if (case_name == "registers") begin
            bus_read(R_ARM, value);
            if ((value != 32'd0) ^ planted("arm_zero")) begin
                $sformat(text, "arm reads %h before the first arm, want zero", value);
                fail("ARM", text);
            end
            for (offset = 16'h0C; offset < 16'h40; offset = offset + 4) begin
                bus_read(BASE + offset, value);
                if ((value != 32'd0) ^ planted("empty_offsets")) begin
                    $sformat(text, "offset %h reads %h, want zero", offset, value);
                    fail("REG", text);
                end
            end
            bus_silent(BASE - 16'h4, 1'b0);
            bus_silent(BASE + 16'h40, 1'b0);
            bus_silent(BASE + 16'h40, 1'b1);
            bus_silent(16'h0000, 1'b0);
            bus_silent(BASE ^ 16'h8000, 1'b0);
            if (foreign_address >= 0)
                bus_silent(foreign_address, 1'b0);
            host_silent(ring_address(9, 0, 0));
            host_silent(ring_address(15, 95, 63));
            host_silent(ring_address(0, 96, 0));
            host_silent(ring_address(8, 127, 63));
            if (silent_ring >= 0)
                host_silent(ring_address(silent_ring, 0, 0));
            host_read(ring_address(8, 95, 63), acked, value);
            if ((!acked) ^ planted("ring_8_ack"))
                fail("ACK", "no acknowledge for the last word of ring 8");
            arm(now_event(2), 16'h0005, 3'd0, 8'd0);
            check_capture(SLOTS);
        end else if (case_name == "k_split_immediate") begin
            run_k_split(3'd0, 0);
        end else if (case_name == "k_split_error") begin
            run_k_split(3'd1, VERDICT_PHASE);
        end else if (case_name == "k_split_truncation") begin
            run_k_split(3'd2, FRAME_LAG);
        end
    end
endtask
