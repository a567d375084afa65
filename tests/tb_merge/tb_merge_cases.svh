// CASE PLANS
// plan_case fills the events from FIRST_EVENT on, and run_case drives the
// register traffic while they run. An expected count of -1 judges every
// event in full.

function automatic integer start_of(input integer k);
    start_of = EVENT_CLOCKS * k;
endfunction

task automatic plan_random(input integer k, input integer density, input integer hot_bank, input integer hot_share);
    integer s, l;
    begin
        for (s = 0; s < SLOTS; s = s + 1)
            for (l = 0; l < LINKS; l = l + 1)
                if (plan_below(100) < density && !plan_valid[cell_index(k, s, l)])
                    put_random(k, s, l, plan_below(100) < hot_share ? hot_bank : plan_below(BANKS));
    end
endtask

task automatic random_verdicts(input integer k);
    integer l;
    begin
        for (l = 0; l < LINKS; l = l + 1)
            plan_good[k][l] = plan_below(4) != 0;
    end
endtask

// Spreads count cells of one bank over random positions of event k.
task automatic plan_bank_cells(input integer k, input integer b, input integer count);
    integer placed, s, l;
    begin
        placed = 0;
        while (placed < count) begin
            s = plan_below(SLOTS);
            l = plan_below(LINKS);
            if (!plan_valid[cell_index(k, s, l)]) begin
                put_random(k, s, l, b);
                placed = placed + 1;
            end
        end
    end
endtask

task automatic plan_case(output integer expected_judged, output integer min_writes);
    integer k, s, l, b, size, mask, density;
    begin
        expected_judged = -1;
        min_writes = 1;
        if (case_name == "single_cell") begin
            events = FIRST_EVENT + 4;
            put_cell(2, 0, 0, 5, 3, 100);
            put_cell(3, 50, 4, 15, 17, 16383);
            put_cell(5, 25, 2, 0, 0, 1);
            plan_good[5] = 5'b10110;
            min_writes = 3;
        end else if (case_name == "empty") begin
            events = FIRST_EVENT + 6;
            plan_good[2] = 5'b11111;
            plan_good[3] = 5'b00000;
            plan_good[4] = 5'b10101;
            plan_good[5] = 5'b01010;
            plan_good[6] = 5'b00001;
            plan_good[7] = 5'b10000;
            min_writes = 0;
        end else if (case_name == "same_clock") begin
            events = FIRST_EVENT + 6;
            // every link to one bank per slot, bank moving with the slot
            for (s = 0; s < SLOTS; s = s + 1)
                for (l = 0; l < LINKS; l = l + 1)
                    put_random(2, s, l, (7 * s) % BANKS);
            // three banks of 85 cells in groups of five, so rank 35 and ranks 36 to 39 share a clock
            for (s = 0; s < SLOTS; s = s + 1)
                for (l = 0; l < LINKS; l = l + 1)
                    put_random(3, s, l, s % 3);
            // one cell first, then groups of five that wrap the lanes
            put_random(4, 0, 3, 9);
            for (s = 1; s < SLOTS; s = s + 1)
                for (l = 0; l < LINKS; l = l + 1)
                    put_random(4, s, l, 9);
            // random link subsets of one bank per clock
            for (s = 0; s < SLOTS; s = s + 1) begin
                mask = 1 + plan_below(31);
                b = plan_below(4);
                for (l = 0; l < LINKS; l = l + 1)
                    if (mask[l])
                        put_random(5, s, l, b);
            end
            // pairs of links sharing a bank beside links on others
            for (s = 0; s < SLOTS; s = s + 1) begin
                put_random(6, s, 1, 12);
                put_random(6, s, 3, 12);
                put_random(6, s, 0, 13);
                put_random(6, s, 4, 13);
                if (s % 2 == 0)
                    put_random(6, s, 2, 12);
            end
            plan_random(7, 60, 0, 0);
            random_verdicts(7);
            min_writes = 600;
        end else if (case_name == "saturate") begin
            events = FIRST_EVENT + 5;
            for (s = 0; s < SLOTS; s = s + 1)
                for (l = 0; l < LINKS; l = l + 1)
                    put_random(2, s, l, 7);
            for (s = 0; s < 36; s = s + 1)
                put_random(3, s, 0, 2);
            for (s = 0; s < 37; s = s + 1)
                put_random(3, s, 1, 3);
            for (s = 0; s < SLOTS; s = s + 1)
                for (l = 2; l < LINKS; l = l + 1)
                    if (plan_below(2) == 0)
                        put_random(3, s, l, 4 + plan_below(12));
            for (s = 0; s < SLOTS; s = s + 1)
                for (l = 0; l < LINKS; l = l + 1)
                    put_random(4, s, l, (5 * s + l) % BANKS);
            for (s = 0; s < SLOTS; s = s + 1)
                for (l = 0; l < LINKS; l = l + 1)
                    put_random(6, s, l, 0);
            plan_good[6] = 5'b00000;
            min_writes = 36 + 73 + 255 + 36;
        end else if (case_name == "back_to_back") begin
            events = FIRST_EVENT + 8;
            plan_bank_cells(2, 4, 36);
            plan_bank_cells(3, 4, 5);
            plan_bank_cells(4, 4, 20);
            plan_bank_cells(6, 4, 36);
            plan_bank_cells(7, 4, 40);
            plan_bank_cells(8, 4, 1);
            plan_bank_cells(9, 4, 36);
            plan_bank_cells(9, 11, 36);
            plan_good[3] = 5'b11011;
            plan_good[4] = 5'b11111;
            plan_good[5] = 5'b00100;
            min_writes = 36 + 5 + 20 + 36 + 36 + 1 + 72;
        end else if (case_name == "orbit_wrap") begin
            first_number = 193;
            events = FIRST_EVENT + 10;
            for (k = FIRST_EVENT; k < events; k = k + 1) begin
                plan_random(k, 40, k % BANKS, 30);
                random_verdicts(k);
            end
            min_writes = 500;
        end else if (case_name == "good_at_55") begin
            // link_good judged from phase 55 as the interface table has it
            good_first = 55;
            events = FIRST_EVENT + 8;
            for (k = FIRST_EVENT; k < events; k = k + 1) begin
                plan_random(k, 20, 0, 0);
                random_verdicts(k);
            end
        end else if (case_name == "random") begin
            first_number = plan_below(ORBIT);
            events = FIRST_EVENT + 40;
            for (k = FIRST_EVENT; k < events; k = k + 1) begin
                case (plan_below(5))
                    0: density = 0;
                    1: density = 10;
                    2: density = 40;
                    3: density = 80;
                    default: density = 100;
                endcase
                b = plan_below(BANKS);
                plan_random(k, density, b, plan_below(2) * 50);
                random_verdicts(k);
            end
            min_writes = 2000;
        end else if (case_name == "reset_midstream") begin
            events = FIRST_EVENT + 30;
            for (k = FIRST_EVENT; k < events; k = k + 1) begin
                plan_bank_cells(k, 6, 38 + plan_below(10));
                plan_random(k, 40, 0, 0);
                random_verdicts(k);
            end
            reset_start[0] = start_of(9) + 40;
            reset_length[0] = 7;
            reset_start[1] = start_of(17) + 38;
            reset_length[1] = 40;
            reset_start[2] = start_of(24) + 45;
            reset_length[2] = 3;
            // inside the counter update of the event before
            reset_start[3] = start_of(28) + 15;
            reset_length[3] = 5;
            resets = 4;
            expected_judged = 18;
            min_writes = 1500;
        end else if (case_name == "registers") begin
            events = FIRST_EVENT + 4;
            // bank b drops exactly b cells
            for (b = 0; b < BANKS; b = b + 1)
                plan_bank_cells(b < 5 ? 2 : b < 10 ? 3 : b < 14 ? 4 : 5, b, RANKS + b);
            min_writes = 36 * BANKS;
        end else begin
            fail("GUARD", "no such case");
        end
    end
endtask

// HAND-WORKED EXPECTATIONS
task automatic hand_check(input integer k, input integer b, input integer accepted, input integer drops);
    reg [8*160-1:0] text;
    begin
        if (accepted_of(k, b) != accepted + golden_fault || dropped[k * BANKS + b] != drops) begin
            $sformat(text, "event %0d bank %0d model gives %0d accepted and %0d drops, worked by hand %0d and %0d", k, b,
                     accepted_of(k, b), dropped[k * BANKS + b], accepted + golden_fault, drops);
            fail("GOLDEN", text);
        end
    end
endtask

task automatic read_quiet(input integer b);
    reg [31:0] value;
    begin
        quiet_phase;
        read_counter(b, value);
    end
endtask

task automatic clear_quiet(input integer b);
    begin
        quiet_phase;
        clear_counter(b);
    end
endtask

// Reads bank b twelve clocks before reset r and in the first clock after
// its release, and wants the same value.
task automatic read_across_reset(input integer r, input integer b);
    reg [31:0] value_before, value_after;
    reg [8*160-1:0] text;
    begin
        wait_clock(reset_start[r] - 12);
        read_counter(b, value_before);
        while (!(in_reset(clock - 1) && !in_reset(clock)))
            next_fall;
        read_counter(b, value_after);
        release_reads = release_reads + 1;
        if (value_after !== value_before + keep_offset) begin
            $sformat(text, "bank %0d overflow reads %0d in the first clock after release, %0d before the reset", b,
                     value_after, value_before + keep_offset);
            fail("KEEP", text);
        end
        keep_checks = keep_checks + 1;
    end
endtask

task automatic run_case;
    integer k, b, index;
    reg [31:0] value;
    begin
        if (case_name == "single_cell" || case_name == "empty" || case_name == "same_clock"
                || case_name == "orbit_wrap" || case_name == "good_at_55") begin
            for (k = FIRST_EVENT + 1; k < events - 1; k = k + 1) begin
                wait_clock(start_of(k) + 20);
                read_quiet(plan_below(BANKS));
                read_quiet(k % BANKS);
            end
        end else if (case_name == "saturate") begin
            wait_clock(start_of(3));
            read_quiet(7);
            clear_quiet(7);
            read_quiet(7);
            wait_clock(start_of(5));
            read_quiet(2);
            read_quiet(3);
            read_quiet(7);
            wait_clock(start_of(7) + 20);
            read_quiet(0);
            hand_check(2, 7, 36, 219);
            hand_check(3, 2, 36, 0);
            hand_check(3, 3, 36, 1);
            for (b = 0; b < BANKS; b = b + 1)
                hand_check(4, b, b == 15 ? 15 : 16, 0);
            hand_check(6, 0, 36, 219);
        end else if (case_name == "back_to_back") begin
            for (k = FIRST_EVENT + 1; k < events; k = k + 1) begin
                wait_clock(start_of(k) + 20);
                read_quiet(4);
            end
            hand_check(2, 4, 36, 0);
            hand_check(3, 4, 5, 0);
            hand_check(5, 4, 0, 0);
            hand_check(7, 4, 36, 4);
            hand_check(8, 4, 1, 0);
        end else if (case_name == "random") begin
            // reads at any phase, clears only in quiet phases
            for (k = FIRST_EVENT; k < events; k = k + 1) begin
                wait_clock(start_of(k) + plan_below(40));
                read_counter(plan_below(BANKS), value);
                if (k % 5 == 0)
                    clear_quiet(plan_below(BANKS));
                read_quiet(plan_below(BANKS));
            end
        end else if (case_name == "reset_midstream") begin
            for (index = 0; index < 3; index = index + 1) begin
                read_quiet(6);
                read_across_reset(index, 6);
            end
            wait_clock(reset_start[3]);
            while (!(in_reset(clock - 1) && !in_reset(clock)))
                next_fall;
            read_counter(6, value);
            release_reads = release_reads + 1;
            if (keep_checks != 3 + (guard_plant == 5))
                fail("GUARD", "a release was not read");
            wait_clock(start_of(events - 1));
            read_quiet(6);
        end else if (case_name == "registers") begin
            wait_clock(start_of(6) + 20);
            for (b = 0; b < BANKS; b = b + 1)
                read_quiet(b);
            // offsets without a register and addresses of other units
            for (b = 0; b < BANKS; b = b + 5) begin
                expect_silence(BASE + 16 * b + 4, 1'b0);
                expect_silence(BASE + 16 * b + 8, 1'b0);
                expect_silence(BASE + 16 * b + 12, 1'b0);
                expect_silence(BASE + 16 * b + 4, 1'b1);
            end
            expect_silence(BASE + 16'h0100, 1'b0);
            expect_silence(BASE - 16'h0010, 1'b0);
            expect_silence(16'h0000, 1'b0);
            expect_silence(16'h1000, 1'b0);
            expect_silence(16'h3000, 1'b0);
            expect_silence(BASE + 16'h8000, 1'b0);
            if (foreign_address >= 0)
                expect_silence(foreign_address, 1'b0);
            if (target_fault != 0)
                expect_silence(BASE, 1'b0);
            clear_quiet(5);
            read_quiet(5);
            read_quiet(6);
            for (b = 0; b < BANKS; b = b + 1)
                hand_check(b < 5 ? 2 : b < 10 ? 3 : b < 14 ? 4 : 5, b, RANKS, b);
        end
    end
endtask
