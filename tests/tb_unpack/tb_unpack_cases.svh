// TABLE PLANS
// Unmapped entries keep a calibrated energy of at least one for every
// non-zero raw energy, so no cell is both unmapped and of zero energy.
// Draws are made one per statement, so both simulators take them in the
// same order.
function [35:0] random_entry(input integer unmapped_percent, input integer zero_percent);
    integer choice, rz, phi, coef, shift, way, big_rz, big_phi;
    begin
        choice = draw(100);
        rz = draw(24);
        phi = draw(12);
        coef = 1 + draw(4095);
        shift = draw(16);
        way = draw(3);
        big_rz = 24 + draw(8);
        big_phi = 12 + draw(4);
        if (choice < unmapped_percent) begin
            case (way)
                0: random_entry = entry_of(rz, phi, 0, coef, 0);
                1: random_entry = entry_of(big_rz, phi, 1, coef, 0);
                default: random_entry = entry_of(rz, big_phi, 1, coef, 0);
            endcase
        end else if (choice < unmapped_percent + zero_percent)
            random_entry = entry_of(rz, phi, 1, way == 0 ? 0 : 1 + coef % 15, way == 2 ? 0 : 12 + shift % 4);
        else
            random_entry = entry_of(rz, phi, 1, coef, shift);
    end
endfunction

// Mapped with a calibrated energy of at least one for every raw energy.
function [35:0] live_entry(input integer dummy);
    integer rz, phi, coef;
    begin
        rz = draw(24);
        phi = draw(12);
        coef = 1 + draw(4095);
        live_entry = entry_of(rz, phi, 1, coef, 0);
    end
endfunction

function [15:0] random_word(input integer addresses, input integer empty_percent);
    integer address, empty, raw;
    begin
        address = draw(addresses);
        empty = draw(100) < empty_percent;
        raw = 1 + draw(511);
        random_word = {7'(address), empty ? 9'd0 : 9'(raw)};
    end
endfunction

task automatic plan_pages(input integer unmapped_percent, input integer zero_percent);
    integer index;
    begin
        for (index = 0; index < 256; index = index + 1)
            plan[index] = random_entry(unmapped_percent, zero_percent);
    end
endtask

task automatic plan_live();
    integer index;
    begin
        for (index = 0; index < 256; index = index + 1)
            plan[index] = live_entry(0);
    end
endtask

// SLOT FILLS
task automatic random_slots(input integer empty_percent);
    integer slot;
    begin
        for (slot = 0; slot < 51; slot = slot + 1)
            slot_word[slot] = random_word(128, empty_percent);
    end
endtask

// Every slot of the event is a cell with a non-zero raw energy.
task automatic full_slots();
    integer slot;
    begin
        for (slot = 0; slot < 51; slot = slot + 1)
            slot_word[slot] = random_word(128, 0);
    end
endtask

// Raw energies at the edges of an entry: the last that calibrates to
// zero, the first that does not, and the two around 16,384.
function [8:0] edge_raw(input [35:0] entry, input integer which);
    integer coef, scale, raw;
    begin
        coef = entry[21:10];
        scale = 1 << entry[25:22];
        raw = 1 + draw(511);
        if (coef > 0)
            case (which)
                0: raw = (scale - 1) / coef;
                1: raw = (scale - 1) / coef + 1;
                2: raw = (16384 * scale + coef - 1) / coef - 1;
                3: raw = (16384 * scale + coef - 1) / coef;
                4: raw = 511;
                default: raw = 1;
            endcase
        if (raw < 1 || raw > 511)
            raw = 1 + draw(511);
        edge_raw = raw[8:0];
    end
endfunction

// CASES
task automatic hand_event();
    begin
            empty_slots();
            slot_word[0]  = {7'd0, 9'd1};
            slot_word[1]  = {7'd127, 9'd511};
            slot_word[2]  = 16'hC5A3;
            slot_word[3]  = {7'd10, 9'd1};
            slot_word[4]  = {7'd11, 9'd1};
            slot_word[5]  = {7'd12, 9'd5};
            slot_word[6]  = {7'd13, 9'd5};
            slot_word[7]  = {7'd14, 9'd5};
            slot_word[8]  = {7'd14, 9'd0};
            slot_word[50] = {7'd127, 9'd300};
    end
endtask

task automatic case_single_cells();
    integer index, at;
    begin
        plan_live();
        plan[128 + 0]    = entry_of(0, 0, 1, 1, 0);
        plan[128 + 127]  = entry_of(23, 11, 1, 4095, 0);
        plan[128 + 7'h62] = entry_of(5, 6, 1, 100, 2);
        plan[128 + 10]   = entry_of(9, 3, 1, 3, 1);
        plan[128 + 11]   = entry_of(2, 2, 1, 1, 1);
        plan[128 + 12]   = entry_of(2, 2, 0, 9, 0);
        plan[128 + 13]   = entry_of(24, 2, 1, 9, 0);
        plan[128 + 14]   = entry_of(3, 12, 1, 9, 0);
        power_up();

        hand_event();
        full_frame();
        idle_frame();
        read_counters(build - 54 + 10);
        for (index = 0; index < 2; index = index + 1) begin
            hand_event();
            full_frame();
        end
        at = build + 10;
        idle_frame();
        read_counters(at);
        clear_counters(at + 3 * TRANSFER);
        idle_frame();
        read_counters(build - 54 + 10);
        idle_frame();
    end
endtask

task automatic case_empty_and_full();
    integer index;
    begin
        plan_pages(20, 0);
        for (index = 128; index < 256; index = index + 1)
            if (index % 3 != 0)
                plan[index] = live_entry(0);
        power_up();

        empty_slots();
        full_frame();
        full_frame();
        idle_frame();
        read_counters(build - 54 + 8);
        for (index = 0; index < 3; index = index + 1) begin
            full_slots();
            slot_word[index * 20] = 16'hC5A3;
            slot_word[50 - index] = 16'hC5A3;
            full_frame();
        end
        empty_slots();
        full_frame();
        idle_frame();
        read_counters(build - 54 + 8);
        idle_frame();
    end
endtask

task automatic case_calibration();
    integer index, slot, entry, choice;
    begin
        plan_live();
        for (index = 0; index < 128; index = index + 1) begin
            plan[128 + index] = live_entry(0);
            plan[128 + index][21:10] = index < 32 ? 4095 : index < 48 ? 1 + plan[128 + index][12:10] : plan[128 + index][21:10];
            plan[128 + index][25:22] = index % 16;
            plan[index] = live_entry(0);
            plan[index][21:10] = index < 16 ? 0 : plan[index][21:10];
            plan[index][25:22] = index % 16;
        end
        power_up();

        for (index = 0; index < 16; index = index + 1) begin
            for (slot = 0; slot < 51; slot = slot + 1) begin
                entry = index < 8 ? (index * 51 + slot) % 128 : draw(128);
                choice = draw(6);
                slot_word[slot] = {7'(entry), edge_raw(plan[128 + entry], choice)};
            end
            full_frame();
            if (index % 4 == 3) begin
                idle_frame();
                read_counters(build - 54 + 8);
            end
        end

        // page 0 holds zero coefficients in entries 0 to 15
        page_from(next_phase(20), 0);
        full_frame();
        for (index = 0; index < 8; index = index + 1) begin
            for (slot = 0; slot < 51; slot = slot + 1) begin
                entry = index < 3 ? (index * 51 + slot) % 128 : draw(128);
                choice = draw(6);
                slot_word[slot] = {7'(entry), edge_raw(plan[entry], choice)};
            end
            full_frame();
        end
        idle_frame();
        read_counters(build - 54 + 8);
        idle_frame();
    end
endtask

// Page 1 maps bins 0 to 95, page 0 bins 96 to 191, and page 1 is then
// loaded again with bins 192 to 287. Entries 96 to 127 of every page are
// unmapped in every way.
task automatic case_every_bin();
    integer index, slot, round, done, bin;
    reg [35:0] unmapped [0:31];
    begin
        for (index = 0; index < 32; index = index + 1)
            case (index % 4)
                0: unmapped[index] = entry_of(index % 24, index % 12, 0, 1 + draw(4095), 0);
                1: unmapped[index] = entry_of(24 + index / 4, index % 12, 1, 1 + draw(4095), 0);
                2: unmapped[index] = entry_of(index % 24, 12 + index / 8, 1, 1 + draw(4095), 0);
                default: unmapped[index] = entry_of(24 + index / 4, 12 + index / 8, 1, 1 + draw(4095), 0);
            endcase
        for (index = 0; index < 128; index = index + 1) begin
            bin = index;
            plan[128 + index] = index < 96 ? entry_of(bin / 12, bin % 12, 1, 1 + draw(4095), 0) : unmapped[index - 96];
            bin = 96 + index;
            plan[index] = index < 96 ? entry_of(bin / 12, bin % 12, 1, 1 + draw(4095), 0) : unmapped[(index + 7) % 32];
        end
        power_up();

        for (round = 0; round < 3; round = round + 1) begin
            for (index = 0; index < 3; index = index + 1) begin
                for (slot = 0; slot < 51; slot = slot + 1)
                    slot_word[slot] = {7'((index * 51 + slot) % 128), 9'(1 + draw(511))};
                full_frame();
            end
            idle_frame();
            read_counters(build - 54 + 8);
            if (round == 0)
                page_from(build - 54 + 40, 0);
            if (round == 1) begin
                for (index = 0; index < 96; index = index + 1) begin
                    bin = 192 + index;
                    plan[128 + index] = entry_of(bin / 12, bin % 12, 1, 1 + draw(4095), 0);
                    load_entry(1, index, plan[128 + index], build, NEVER);
                end
                done = build + 192 * TRANSFER;
                idle_until(done);
                page_from(next_phase(20), 1);
                idle_frame();
            end
        end
        idle_frame();
    end
endtask

task automatic case_word_valid();
    integer index, drop;
    integer drops [0:6];
    begin
        plan_pages(15, 10);
        power_up();
        drops[0] = 0;
        drops[1] = 2;
        drops[2] = 3;
        drops[3] = 30;
        drops[4] = 52;
        drops[5] = 53;
        drops[6] = 1;
        for (index = 0; index < 7; index = index + 1) begin
            random_slots(20);
            frame(54, 1, drops[index]);
            random_slots(20);
            full_frame();
        end
        random_slots(10);
        frame(54, 0, 0);
        idle_frame();
        read_counters(build - 54 + 8);
        for (index = 0; index < 4; index = index + 1) begin
            drop = 2 + draw(51);
            random_slots(20);
            frame(54, 1, drop);
        end
        idle_frame();
        read_counters(build - 54 + 8);
        idle_frame();
    end
endtask

task automatic case_page_swap();
    integer index, at;
    begin
        plan_pages(10, 10);
        power_up();

        // 1 to 0 and back, status read on both sides of each swap
        for (index = 0; index < 4; index = index + 1) begin
            random_slots(10);
            at = build;
            page_from(at + 20, index % 2 ? 1 : 0);
            transfer(0, R_STATUS, 0, at + 8, at + 12);
            transfer(0, R_STATUS, 0, at + 30, at + 36);
            full_frame();
            random_slots(10);
            transfer(0, R_STATUS, 0, build + 8, build + 14);
            full_frame();
        end

        // refusals: active page, page selected for the next event
        at = build;
        load_entry(1, 5, 36'h0_0000_1234, at + 4, at + 20);
        transfer(0, R_STATUS, 0, at + 22, at + 32);
        transfer(1, R_STATUS, 0, at + 34, at + 42);
        transfer(0, R_STATUS, 0, at + 44, at + 50);
        random_slots(10);
        full_frame();

        at = build;
        page_from(at + 10, 0);
        load_entry(0, 6, 36'h0_0000_5678, at + 22, at + 36);
        load_entry(1, 7, 36'h0_0000_9ABC, at + 32, at + 44);
        transfer(0, R_STATUS, 0, at + 42, at + 50);
        random_slots(10);
        full_frame();
        random_slots(10);
        full_frame();
        transfer(1, R_STATUS, 0, build, NEVER);

        // new entries on page 1, one staged word left without its high word
        at = build;
        transfer(1, TABLES + 16'h400 + 16'd8 * 20, 32'h00FF_FFFF, at, NEVER);
        plan[128 + 21] = live_entry(0);
        plan[128 + 22] = entry_of(23, 11, 1, 4095, 0);
        plan[128 + 23] = entry_of(1, 1, 0, 7, 0);
        for (index = 21; index < 24; index = index + 1)
            load_entry(1, index, plan[128 + index], at, NEVER);
        idle_until(at + 8 * TRANSFER);
        page_from(next_phase(20), 1);
        idle_frame();
        for (index = 0; index < 3; index = index + 1) begin
            random_slots(0);
            slot_word[index]      = {7'd20, 9'd500};
            slot_word[10 + index] = {7'd21, 9'd300};
            slot_word[20 + index] = {7'd22, 9'd511};
            slot_word[30 + index] = {7'd23, 9'd3};
            slot_word[40 + index] = {7'd5, 9'd200};
            slot_word[47 + index] = {7'd7, 9'd100};
            full_frame();
        end
        idle_frame();
        read_counters(build - 54 + 8);
        idle_frame();
    end
endtask

// Page changes from eight clocks before phase 0 to three clocks after it.
// An event must use one page for all its slots.
task automatic case_swap_near_boundary();
    integer offset, page;
    begin
        plan_live();
        power_up();
        page = 1;
        for (offset = -8; offset <= 3; offset = offset + 1) begin
            page = 1 - page;
            full_slots();
            full_frame();
            full_slots();
            page_from(build + 54 + offset, page);
            full_frame();
            full_slots();
            full_frame();
            full_slots();
            transfer(0, R_STATUS, 0, build + 10, build + 30);
            full_frame();
        end
        idle_frame();
        read_counters(build - 54 + 8);
        idle_frame();
    end
endtask

task automatic case_jump();
    integer index;
    integer lengths [0:7];
    begin
        plan_pages(15, 10);
        power_up();
        lengths[0] = 1;
        lengths[1] = 5;
        lengths[2] = 30;
        lengths[3] = 52;
        lengths[4] = 53;
        lengths[5] = 2;
        lengths[6] = 7;
        lengths[7] = 45;
        for (index = 0; index < 8; index = index + 1) begin
            random_slots(15);
            full_frame();
            random_slots(15);
            frame(lengths[index], 1, 54);
            random_slots(15);
            full_frame();
            idle_frame();
            read_counters(build - 54 + 8);
        end
        idle_frame();
    end
endtask

// A page change pending when the schedule jumps takes effect at the new
// phase 0.
task automatic case_jump_swap();
    integer index;
    begin
        plan_live();
        power_up();
        for (index = 0; index < 4; index = index + 1) begin
            full_slots();
            full_frame();
            page_from(build + 12, index % 2 ? 1 : 0);
            full_slots();
            frame(30 + 5 * index, 1, 54);
            full_slots();
            full_frame();
            transfer(0, R_STATUS, 0, build - 40, build - 20);
            full_slots();
            full_frame();
        end
        idle_frame();
        read_counters(build - 54 + 8);
        idle_frame();
    end
endtask

// Resets of 7, 20 and 3 clocks while cells flow. The first clock after
// each release carries a register access. Events cut by a reset have no
// removals, so the counters stay exact.
task automatic case_reset_midstream();
    integer index, at;
    begin
        plan_pages(15, 10);
        for (index = 0; index < 8; index = index + 1)
            plan[128 + index] = live_entry(0);
        power_up();

        // counter read in the first clock after the release
        random_slots(20);
        full_frame();
        random_slots(20);
        full_frame();
        transfer(0, R_UNMAPPED, 0, build + 10, build + 20);
        for (index = 0; index < 51; index = index + 1)
            slot_word[index] = random_word(8, 0);
        frame(30, 1, 54);
        reset_span(7);
        transfer(0, R_UNMAPPED, 0, build, build);
        transfer(0, R_ZERO, 0, build, NEVER);
        frame_valid = 1'b0;
        frame(9, 0, 0);
        frame_valid = 1'b1;
        for (index = 0; index < 3; index = index + 1) begin
            random_slots(20);
            full_frame();
        end
        idle_frame();
        read_counters(build - 54 + 8);

        // table writes right after the release, page 1 active
        random_slots(20);
        full_frame();
        for (index = 0; index < 51; index = index + 1)
            slot_word[index] = random_word(8, 0);
        frame(51, 1, 54);
        reset_span(20);
        plan[3] = live_entry(0);
        transfer(1, TABLES + 16'd8 * 3, plan[3][31:0], build, build);
        transfer(1, TABLES + 16'd8 * 3 + 16'd4, {28'd0, plan[3][35:32]}, build, NEVER);
        load_entry(1, 4, 36'h0_0000_0042, build, NEVER);
        transfer(0, R_STATUS, 0, build, NEVER);
        frame_valid = 1'b0;
        frame(4, 0, 0);
        frame_valid = 1'b1;
        random_slots(20);
        full_frame();
        idle_frame();
        read_counters(build - 54 + 8);
        transfer(1, R_STATUS, 0, build - 54 + 40, NEVER);

        // reset with a page change pending
        at = build;
        page_from(at + 10, 0);
        for (index = 0; index < 51; index = index + 1)
            slot_word[index] = random_word(8, 0);
        frame(33, 1, 54);
        reset_span(3);
        transfer(0, R_UNMAPPED, 0, build, build);
        transfer(0, R_STATUS, 0, build + 8, NEVER);
        frame_valid = 1'b0;
        frame(2, 0, 0);
        frame_valid = 1'b1;
        for (index = 0; index < 3; index = index + 1) begin
            random_slots(20);
            slot_word[10] = {7'd3, 9'd77};
            full_frame();
        end
        transfer(0, R_STATUS, 0, build - 40, NEVER);
        idle_frame();
        read_counters(build - 54 + 8);
        idle_frame();
    end
endtask

task automatic case_registers();
    integer index, at;
    begin
        plan_pages(20, 20);
        power_up();
        at = build;
        foreign(16'h1000 + 16'h40 * (LINK - 1), at);
        foreign(16'h1000 + 16'h40 * (LINK + 1), at);
        foreign(16'h1000, at);
        foreign(16'h8000 + 16'h800 * (LINK - 1) + 16'h400, at);
        foreign(TABLES + 16'h800, at);
        foreign(16'h2000, at);
        foreign(16'h0FFC + 16'h40 * LINK, at);
        foreign(16'h7FFC + 16'h800 * LINK, at);
        for (index = 0; index < 8; index = index + 1)
            transfer(0, TABLES + 16'(draw(2048) & 16'h7F8) + 16'(4 * (index % 2)), 0, at, NEVER);
        for (index = 0; index < 4; index = index + 1) begin
            random_slots(30);
            full_frame();
        end
        idle_until(at + 20 * (TRANSFER + 8));
        read_counters(build - 54 + 8);
        for (index = 0; index < 6; index = index + 1) begin
            random_slots(30);
            transfer(0, index % 2 ? R_ZERO : R_UNMAPPED, 0, build + 2 + 7 * index, NEVER);
            transfer(0, R_STATUS, 0, build + 20, NEVER);
            full_frame();
        end
        if (early_clear)
            clear_counters(build - 30);
        idle_frame();
        read_counters(build - 54 + 8);
        clear_counters(build - 54 + 8 + 3 * TRANSFER);
        idle_frame();
        read_counters(build - 54 + 8);
        random_slots(30);
        full_frame();
        idle_frame();
        read_counters(build - 54 + 8);
        idle_frame();
    end
endtask

// Random tables and traffic. Every tenth event is idle and carries the
// exact reads and some clears. Page swaps fall in phases 10 to 40 after
// table writes to the page that comes next.
task automatic case_random();
    integer index, choice, entry, count, at, page, offset, first, swap;
    begin
        plan_pages(15, 15);
        power_up();
        page = 1;
        for (index = 0; index < 180; index = index + 1) begin
            choice = draw(100);
            if (index % 10 == 9) begin
                at = build;
                idle_frame();
                if (draw(3) == 0)
                    clear_counters(at + 8);
                read_counters(at + 8);
            end else if (index % 30 == 14) begin
                // new entries on the page that comes next, then the swap
                at = build;
                first = queue_count;
                count = 1 + draw(8);
                for (entry = 0; entry < count; entry = entry + 1) begin
                    offset = draw(128);
                    plan[(1 - page) * 128 + offset] = random_entry(15, 15);
                    load_entry(1 - page, offset, plan[(1 - page) * 128 + offset], at, NEVER);
                end
                if (draw(2)) begin
                    offset = draw(128);
                    load_entry(page, offset, random_entry(15, 15), at, NEVER);
                end
                while (build < at + (2 * count + 2) * TRANSFER) begin
                    random_slots(draw(60));
                    full_frame();
                end
                page = 1 - page;
                swap = build + 10 + draw(31);
                page_from(swap, page);
                for (entry = first; entry < queue_count; entry = entry + 1)
                    if (queue_deadline[entry] > swap - 12)
                        queue_deadline[entry] = swap - 12;
                random_slots(draw(60));
                full_frame();
            end else begin
                random_slots(draw(60));
                if (choice < 5)
                    frame(54, 0, 0);
                else if (choice < 10)
                    frame(54, 1, draw(54));
                else
                    full_frame();
                offset = draw(54);
                entry = draw(2048);
                choice = draw(100);
                if (choice < 10)
                    transfer(0, R_STATUS, 0, build - offset, NEVER);
                else if (choice < 25)
                    transfer(0, entry % 2 ? R_ZERO : R_UNMAPPED, 0, build - offset, NEVER);
                else if (choice < 35)
                    foreign(16'h1000 + 16'h40 * (entry % LINK), build - offset);
                else if (choice < 45)
                    transfer(0, TABLES + 16'(entry & 16'h7FC), 0, build - offset, NEVER);
            end
        end
        idle_frame();
        read_counters(build - 54 + 8);
        idle_frame();
    end
endtask

// OPEN CASES
// Readings the specification leaves open, run with --open.

// Reading: a cell of an event that is not valid is neither delivered
// nor counted.
task automatic case_invalid_event();
    integer index;
    begin
        plan_pages(30, 20);
        power_up();
        open_readings = 1;
        for (index = 0; index < 6; index = index + 1) begin
            random_slots(10);
            frame_valid = index % 2;
            full_frame();
        end
        frame_valid = 1'b1;
        idle_frame();
        read_counters(build - 54 + 8);
        idle_frame();
    end
endtask

// Reading: an unmapped entry whose calibrated energy is zero counts as
// unmapped.
task automatic case_unmapped_zero();
    integer index, slot;
    begin
        plan_live();
        for (index = 0; index < 16; index = index + 1)
            plan[128 + index] = entry_of(index % 2 ? 30 : 3, index % 2 ? 3 : 14, index % 4 == 0 ? 0 : 1, 0, 0);
        power_up();
        for (index = 0; index < 3; index = index + 1) begin
            full_slots();
            for (slot = 0; slot < 51; slot = slot + 1)
                slot_word[slot][15:9] = 7'(16 + draw(112));
            slot_word[index] = {7'(index), 9'd100};
            slot_word[20 + index] = {7'(4 + index), 9'd1};
            full_frame();
        end
        idle_frame();
        read_counters(build - 54 + 8);
        idle_frame();
    end
endtask

task automatic run_case(input string name, output integer known);
    begin
        known = 1;
        if (name == "single_cells")
            case_single_cells();
        else if (name == "empty_and_full")
            case_empty_and_full();
        else if (name == "calibration")
            case_calibration();
        else if (name == "every_bin")
            case_every_bin();
        else if (name == "word_valid")
            case_word_valid();
        else if (name == "page_swap")
            case_page_swap();
        else if (name == "swap_near_boundary")
            case_swap_near_boundary();
        else if (name == "jump")
            case_jump();
        else if (name == "jump_swap")
            case_jump_swap();
        else if (name == "reset_midstream")
            case_reset_midstream();
        else if (name == "registers")
            case_registers();
        else if (name == "random")
            case_random();
        else if (name == "invalid_event")
            case_invalid_event();
        else if (name == "unmapped_zero")
            case_unmapped_zero();
        else
            known = 0;
    end
endtask

// CASE GUARDS
// Removal counts worked by hand, and the edge a case exists for.
task automatic run_guards(input string name);
    integer index, unmapped, zero;
    begin
        unmapped = 0;
        zero = 0;
        for (index = 0; index < removed_count; index = index + 1)
            if (removed_kind[index] == UNMAPPED)
                unmapped = unmapped + 1;
            else
                zero = zero + 1;
        if (name == "single_cells" && (unmapped != 9 || zero != 3))
            fail("GOLDEN", $sformatf("%0d unmapped and %0d zero-energy removals, worked by hand 9 and 3", unmapped, zero));
        if (name == "unmapped_zero" && (unmapped != 6 || zero != 0))
            fail("GOLDEN", $sformatf("%0d unmapped and %0d zero-energy removals, worked by hand 6 and 0", unmapped, zero));
        if (name == "swap_near_boundary" && ambiguous_events < 8)
            fail("GUARD", $sformatf("only %0d events near a page change", ambiguous_events));
        if (name != "swap_near_boundary" && ambiguous_events != 0)
            fail("GUARD", $sformatf("%0d events of either page", ambiguous_events));
        if (name == "page_swap" && refusals != 3)
            fail("GUARD", $sformatf("%0d of 3 refused writes", refusals));
        if (name == "reset_midstream" && refusals != 1)
            fail("GUARD", $sformatf("%0d of 1 refused writes", refusals));
        if (name == "reset_midstream" && release_transfers != 3)
            fail("GUARD", $sformatf("%0d of 3 transfers in the first clock after a release", release_transfers));
        if ((name == "registers" || name == "random") && foreign_reads == 0)
            fail("GUARD", "no foreign read");
        if (name == "registers" && clears != 2)
            fail("GUARD", $sformatf("%0d of 2 clears", clears));
    end
endtask
