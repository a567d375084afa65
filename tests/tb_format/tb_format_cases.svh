// Stimulus of the named cases, included in the module of the testbench.

    // LEAD-IN
    // Three events that start before and just after the power-up reset are
    // not valid but carry cells, so their frames must still be idle.
    task automatic lead_in;
        integer index;
        begin
            for (index = 0; index < 3; index = index + 1) begin
                new_event(1'b0);
                fill_random(200);
                good_memory[events - 1] = draw(32);
                overflow_memory[events - 1] = draw(2);
            end
        end
    endtask

    // Lists of random length in increasing bins of the newest event until
    // the cells reach the target. Gives the bin after the last list.
    task automatic fill_to(input integer first_bin, input integer target, input integer step, output integer bin);
        integer total, count;
        begin
            bin = first_bin;
            total = 0;
            while (total < target && bin < BINS) begin
                count = draw(4) + 1;
                if (total + count > target)
                    count = target - total;
                fill_bin(bin, count);
                total = total + count;
                bin = bin + 1 + draw(step);
            end
        end
    endtask

    task automatic random_flags(input integer overflow_per_mille, input integer error_per_mille);
        integer link;
        begin
            overflow_memory[events - 1] = draw(1000) < overflow_per_mille;
            for (link = 0; link < 5; link = link + 1)
                good_memory[events - 1][link] = draw(1000) >= error_per_mille;
        end
    endtask

    // One event of the random mix.
    task automatic random_event;
        integer kind, bin, first_bin, target, count;
        begin
            kind = draw(100);
            new_event(kind >= 4);
            if (kind < 8) begin
            end else if (kind < 38)
                fill_random(10 + draw(50));
            else if (kind < 68)
                fill_random(100 + draw(200));
            else if (kind < 88)
                fill_random(400 + draw(601));
            else begin
                // near the cut
                first_bin = draw(40);
                target = 95 + draw(11);
                fill_to(first_bin, target, 3, bin);
                if (draw(2) == 1 && bin < BINS) begin
                    bin = bin + draw(BINS - bin);
                    count = draw(4) + 1;
                    fill_bin(bin, count);
                end
            end
            random_flags(100, 50);
        end
    endtask

    task automatic make_case(input string name);
        integer index, bin, bank, row, rz, phi, total, link;
        begin
            // EMPTY AND IDLE
            if (name == "empty") begin
                lead_in;
                for (index = 0; index < 8; index = index + 1) begin
                    new_event(1'b1);
                    if (index >= 6)
                        random_flags(500, 500);
                end
            end

            else if (name == "idle") begin
                lead_in;
                for (index = 0; index < 8; index = index + 1) begin
                    new_event(1'b0);
                    fill_random(index * 120);
                    random_flags(500, 500);
                end
            end

            // SINGLE CELL
            // One cell per event, at the corners of the bin map, of every
            // bank and at both ends of the identifier and energy ranges.
            else if (name == "single_cell") begin
                lead_in;
                new_event(1'b1);
                set_cell(0, 0, 10'd0, 14'd1);
                new_event(1'b1);
                set_cell(287, 0, 10'd639, 14'd16383);
                new_event(1'b1);
                set_cell(143, 0, 10'd341, 14'h2AAA);
                for (bank = 0; bank < 16; bank = bank + 1) begin
                    new_event(1'b1);
                    fill_bin(bin_of(bank, draw(18)), 1);
                end
                for (index = 0; index < 6; index = index + 1) begin
                    new_event(1'b1);
                    fill_bin(draw(BINS), 1);
                end
            end

            // FULL LISTS
            else if (name == "bins25_four") begin
                lead_in;
                new_event(1'b1);
                for (bin = 0; bin < 25; bin = bin + 1)
                    fill_bin(bin, 4);
                new_event(1'b1);
                for (bin = BINS - 25; bin < BINS; bin = bin + 1)
                    fill_bin(bin, 4);
                for (index = 0; index < 4; index = index + 1) begin
                    new_event(1'b1);
                    total = 0;
                    while (total < 25) begin
                        bin = draw(BINS);
                        if (code_memory[(events - 1) * BINS + bin] == 3'd0) begin
                            fill_bin(bin, 4);
                            total = total + 1;
                        end
                    end
                end
            end

            else if (name == "all_full") begin
                lead_in;
                for (index = 0; index < 4; index = index + 1) begin
                    new_event(1'b1);
                    for (bin = 0; bin < BINS; bin = bin + 1)
                        fill_bin(bin, 4);
                    random_flags(300, 300);
                end
            end

            // DESIGN-REVIEW CASES
            // Lists of one cell at phi 0, 4 and 8 of every r/z, all in banks
            // 0, 4, 8 and 12, then the same bins with four cells.
            else if (name == "review_phi048") begin
                lead_in;
                for (index = 0; index < 3; index = index + 1) begin
                    new_event(1'b1);
                    for (rz = 0; rz < 24; rz = rz + 1)
                        for (phi = 0; phi < 12; phi = phi + 4)
                            fill_bin(12 * rz + phi, index == 2 ? 4 : 1);
                end
            end

            // 100 one-cell bins over all banks, evenly and then at random.
            else if (name == "review_spread100") begin
                lead_in;
                new_event(1'b1);
                for (index = 0; index < 100; index = index + 1)
                    fill_bin(index * BINS / 100, 1);
                for (index = 0; index < 3; index = index + 1) begin
                    new_event(1'b1);
                    total = 0;
                    while (total < 100) begin
                        bin = draw(BINS);
                        if (code_memory[(events - 1) * BINS + bin] == 3'd0) begin
                            fill_bin(bin, 1);
                            total = total + 1;
                        end
                    end
                end
            end

            // The 18 lists of bank 0 come first in bin order. Bank 0's last
            // bin is 248, so the later cells of other banks follow it.
            else if (name == "review_bank0_first") begin
                lead_in;
                for (index = 0; index < 4; index = index + 1) begin
                    new_event(1'b1);
                    for (row = 0; row < ROWS; row = row + 1)
                        fill_bin(bin_of(0, row), index == 3 ? 4 : 1);
                    if (index == 1 || index == 3)
                        for (bin = bin_of(0, ROWS - 1) + 1; bin < BINS; bin = bin + 1)
                            fill_bin(bin, 4);
                    if (index == 2)
                        for (bin = bin_of(0, ROWS - 1) + 1; bin < BINS; bin = bin + 1)
                            if (draw(2) == 1)
                                fill_bin(bin, 1);
                end
            end

            // One bank with 18 lists of four cells behind cells of earlier
            // bins, so its FIFOs fill before the framers drain them. The
            // first bin of bank b is 12 (b div 4) + b mod 4.
            else if (name == "review_fifo_fill") begin
                lead_in;
                // bank 15 behind 28 lists of one cell: exactly 100 cells
                new_event(1'b1);
                for (bin = 0; bin < 28; bin = bin + 1)
                    fill_bin(bin, 1);
                for (row = 0; row < ROWS; row = row + 1)
                    fill_bin(bin_of(15, row), 4);
                // bank 15 behind seven lists of four
                new_event(1'b1);
                for (bin = 0; bin < 7; bin = bin + 1)
                    fill_bin(bin, 4);
                for (row = 0; row < ROWS; row = row + 1)
                    fill_bin(bin_of(15, row), 4);
                // bank 12 behind 36 lists of one cell, cut inside its lists
                new_event(1'b1);
                for (bin = 0; bin < 36; bin = bin + 1)
                    fill_bin(bin, 1);
                for (row = 0; row < ROWS; row = row + 1)
                    fill_bin(bin_of(12, row), 4);
                // bank 13 behind 10 cells, other banks after it
                new_event(1'b1);
                for (bin = 0; bin < 10; bin = bin + 1)
                    fill_bin(bin, 1);
                for (row = 0; row < ROWS; row = row + 1)
                    fill_bin(bin_of(13, row), 4);
                for (bin = 40; bin < BINS; bin = bin + 1)
                    if (bank_of(bin) != 13 && draw(4) == 0)
                        fill_bin(bin, 1);
                // every bank in turn behind 20 cells
                for (bank = 0; bank < 16; bank = bank + 4) begin
                    new_event(1'b1);
                    for (bin = 0; bin < 5; bin = bin + 1)
                        if (bank_of(bin) != bank + 3)
                            fill_bin(bin, 4);
                    for (row = 0; row < ROWS; row = row + 1)
                        fill_bin(bin_of(bank + 3, row), 4);
                end
            end

            // TRUNCATION EDGES
            else if (name == "trunc_edges") begin
                lead_in;
                // exactly 100 cells in lists of four, then in mixed lists
                new_event(1'b1);
                for (bin = 0; bin < 25; bin = bin + 1)
                    fill_bin(10 * bin + 3, 4);
                new_event(1'b1);
                fill_to(0, 100, 2, bin);
                // 101: 96, then 3 kept, then a list of 2 cut inside, later
                // lists code 7 and later empty bins code 0
                new_event(1'b1);
                for (bin = 0; bin < 24; bin = bin + 1)
                    fill_bin(2 * bin, 4);
                fill_bin(60, 3);
                fill_bin(61, 2);
                fill_bin(100, 1);
                fill_bin(287, 4);
                // 97, then a list of 4 cut, then a list of 1 that would fit
                new_event(1'b1);
                for (bin = 0; bin < 24; bin = bin + 1)
                    fill_bin(bin, 4);
                fill_bin(24, 1);
                fill_bin(30, 4);
                fill_bin(31, 1);
                fill_bin(33, 2);
                // 99, then one more to reach 100, then one cut
                new_event(1'b1);
                for (bin = 0; bin < 33; bin = bin + 1)
                    fill_bin(3 * bin, 3);
                fill_bin(150, 1);
                fill_bin(151, 1);
                // exactly 100 up to bin 286 and only bin 287 cut
                new_event(1'b1);
                for (bin = 0; bin < 25; bin = bin + 1)
                    fill_bin(262 + bin, 4);
                fill_bin(287, 2);
                // 100 by the end of block 0 (bins 0 to 47), bin 48 cut
                new_event(1'b1);
                for (bin = 0; bin < 25; bin = bin + 1)
                    fill_bin(23 + bin, 4);
                fill_bin(48, 1);
                fill_bin(96, 3);
                // 98, then a list of 4 cut and a list of 2 that would fit
                new_event(1'b1);
                for (bin = 0; bin < 49; bin = bin + 1)
                    fill_bin(5 * bin, 2);
                fill_bin(250, 4);
                fill_bin(251, 2);
                // 100 with the last kept list in bank 15, row 17
                new_event(1'b1);
                for (bin = 0; bin < 24; bin = bin + 1)
                    fill_bin(12 * bin, 4);
                fill_bin(287, 4);
            end

            // FLAGS
            // Flags differ between neighbours so a flag taken from the wrong
            // parity shows. Every third event is truncated.
            else if (name == "flags") begin
                lead_in;
                for (index = 0; index < 16; index = index + 1) begin
                    new_event(1'b1);
                    overflow_memory[events - 1] = index % 3 == 1;
                    good_memory[events - 1] = index < 10 ? ~(5'd1 << (index % 5)) : draw(32);
                    if (index == 7)
                        good_memory[events - 1] = 5'd0;
                    if (index % 3 == 0)
                        fill_random(600);
                    else
                        fill_random(40);
                end
            end

            // EVENT NUMBERS
            // The orbit of 198 events wraps 197 to 0. With 256 events the
            // number wraps 255 to 0, where the slot (number mod 3) repeats, so
            // one of the two events is empty to leave the slot of the other
            // untouched.
            else if (name == "number_wrap") begin
                lead_in;
                next_number = 190;
                for (index = 0; index < 14; index = index + 1) begin
                    new_event(1'b1);
                    fill_random(150);
                    random_flags(200, 100);
                end
                orbit = 256;
                next_number = 246;
                for (index = 0; index < 16; index = index + 1) begin
                    new_event(1'b1);
                    if (number_memory[events - 1] != 8'd0)
                        fill_random(150);
                    random_flags(200, 100);
                end
                next_number = 246;
                for (index = 0; index < 16; index = index + 1) begin
                    new_event(1'b1);
                    if (number_memory[events - 1] != 8'd255)
                        fill_random(150);
                    random_flags(200, 100);
                end
            end

            // BACK TO BACK
            // Dense and sparse events alternate over both parities and all
            // three slots.
            else if (name == "back_to_back") begin
                lead_in;
                for (index = 0; index < 18; index = index + 1) begin
                    new_event(1'b1);
                    fill_random(index % 2 == 0 ? 900 : 60 + 20 * (index % 3));
                    random_flags(300, 100);
                end
            end

            // RANDOM
            else if (name == "random") begin
                lead_in;
                next_number = draw(198);
                for (index = 0; index < 400; index = index + 1)
                    random_event;
            end

            // The spare bits of every written row hold random values.
            else if (name == "spare_bits") begin
                garbage_spare = 1'b1;
                lead_in;
                for (index = 0; index < 40; index = index + 1)
                    random_event;
            end

            // The cells past the count of every written row hold random
            // values. The bank writes zeros there, but the specification
            // gives the formatter only the count.
            else if (name == "list_tails") begin
                garbage_tails = 1'b1;
                lead_in;
                for (index = 0; index < 40; index = index + 1)
                    random_event;
            end

            // RESET
            // reset120 is asserted at phase 20 of event 12 for 40 clocks. The
            // events in flight are lost, the event timer marks none valid
            // until two events after the release, and then events run again.
            else if (name == "reset_midstream") begin
                lead_in;
                for (index = 0; index < 7; index = index + 1) begin
                    new_event(1'b1);
                    fill_random(index < 4 ? 700 : 60);
                    random_flags(200, 100);
                end
                reset_start = FRAME_WORDS * events + 20 + 2 * FRAME_WORDS;
                reset_end = reset_start + 40;
                for (index = 0; index < 12; index = index + 1) begin
                    new_event(FRAME_WORDS * events < reset_start || FRAME_WORDS * events > reset_end + 2 * FRAME_WORDS);
                    fill_random(index < 6 ? 60 : 700);
                    random_flags(200, 100);
                end
            end

            // SCHEDULE JUMPS
            // A jump at phase p of the newest event comes 108 + p clocks after
            // phase 0 of the event two back, whose frame starts at its phase
            // 131. Event 6 has 98 cells and the jump comes at its frame word
            // 20. The capture the new schedule would make at phase 15 falls
            // inside that frame. A full event follows with the jump at its
            // word 26, after which two even numbers meet.
            else if (name == "jump_mid_frame") begin
                lead_in;
                for (index = 0; index < 3; index = index + 1) begin
                    new_event(1'b1);
                    fill_random(150);
                    random_flags(200, 100);
                end
                new_event(1'b1);
                fill_to(draw(12), 98, 5, bin);
                random_flags(300, 200);
                new_event(1'b1);
                fill_random(700);
                new_event(1'b1);
                fill_random(200);
                restart_schedule(43);
                for (index = 0; index < 8; index = index + 1) begin
                    new_event(1'b1);
                    fill_random(index % 2 == 0 ? 500 : 80);
                    random_flags(200, 100);
                end
                new_event(1'b1);
                for (bin = 0; bin < BINS; bin = bin + 1)
                    fill_bin(bin, 4);
                random_flags(500, 300);
                for (index = 0; index < 2; index = index + 1) begin
                    new_event(1'b1);
                    fill_random(300);
                end
                restart_schedule(49);
                for (index = 0; index < 6; index = index + 1) begin
                    new_event(1'b1);
                    fill_random(index % 2 == 0 ? 60 : 400);
                    random_flags(200, 100);
                end
            end

            // Jumps at phases 124, 125, 133, 140 and 145 of a valid event,
            // while the formatter reads its lists. The first two come before
            // its frame starts, so it is void and its truncation is not
            // counted. The others come at its frame words 2, 9 and 14 with
            // lists still to be read, the last one behind the 18 one-cell
            // lists of bank 0.
            else if (name == "jump_at_walk") begin
                lead_in;
                for (index = 0; index < 3; index = index + 1) begin
                    new_event(1'b1);
                    fill_random(150);
                    random_flags(200, 100);
                end
                for (phi = 0; phi < 5; phi = phi + 1) begin
                    new_event(1'b1);
                    if (phi < 2)
                        fill_random(400);
                    else if (phi < 4)
                        fill_to(draw(10), 99, 4, bin);
                    else begin
                        for (row = 0; row < ROWS; row = row + 1)
                            fill_bin(bin_of(0, row), 1);
                        for (bin = bin_of(0, ROWS - 1) + 1; bin < BINS; bin = bin + 1)
                            fill_bin(bin, 4);
                    end
                    random_flags(300, 200);
                    for (index = 0; index < 2; index = index + 1) begin
                        new_event(1'b1);
                        fill_random(300);
                    end
                    case (phi)
                        0: restart_schedule(16);
                        1: restart_schedule(17);
                        2: restart_schedule(25);
                        3: restart_schedule(32);
                        default: restart_schedule(37);
                    endcase
                    for (index = 0; index < 5 + phi % 2; index = index + 1) begin
                        new_event(1'b1);
                        fill_random(index % 2 == 0 ? 80 : 300);
                        random_flags(200, 100);
                    end
                end
            end

            // Three pairs of jumps. A jump one phase before the boundary
            // (53-word gap), then one at word 20 of the first new event's
            // frame, 95 cells. A jump one phase after a boundary (1-word
            // gap), then one inside the idle frame that follows. A jump with
            // a 53-word gap, then one inside that gap.
            else if (name == "jump_back_to_back") begin
                lead_in;
                for (index = 0; index < 3; index = index + 1) begin
                    new_event(1'b1);
                    fill_random(150);
                    random_flags(200, 100);
                end
                for (index = 0; index < 3; index = index + 1) begin
                    new_event(1'b1);
                    fill_random(index == 0 ? 900 : 200);
                    random_flags(200, 100);
                end
                restart_schedule(53);
                new_event(1'b1);
                fill_to(draw(20), 95, 3, bin);
                random_flags(300, 200);
                for (index = 0; index < 2; index = index + 1) begin
                    new_event(1'b1);
                    fill_random(300);
                end
                restart_schedule(43);
                for (total = 0; total < 3; total = total + 1) begin
                    for (index = 0; index < 4; index = index + 1) begin
                        new_event(1'b1);
                        fill_random(index % 2 == 0 ? 400 : 60);
                        random_flags(200, 100);
                    end
                    if (total == 0) begin
                        restart_schedule(1);
                        for (index = 0; index < 2; index = index + 1) begin
                            new_event(1'b1);
                            fill_random(200);
                        end
                        restart_schedule(10);
                    end else if (total == 1) begin
                        restart_schedule(53);
                        new_event(1'b1);
                        fill_random(200);
                        restart_schedule(40);
                    end
                end
            end

            // The resync strobe at an event boundary with no jump. The two
            // valid events whose frames have not started are sent idle, and
            // their truncation is not counted. Later the strobe comes twice
            // one event apart, where two even numbers meet.
            else if (name == "resync_in_place") begin
                lead_in;
                for (index = 0; index < 5; index = index + 1) begin
                    new_event(1'b1);
                    fill_random(index < 3 ? 150 : 700);
                    random_flags(200, 100);
                end
                restart_schedule(54);
                for (index = 0; index < 5; index = index + 1) begin
                    new_event(1'b1);
                    fill_random(index % 2 == 0 ? 500 : 80);
                    random_flags(200, 100);
                end
                restart_schedule(54);
                new_event(1'b1);
                fill_random(600);
                restart_schedule(54);
                for (index = 0; index < 6; index = index + 1) begin
                    new_event(1'b1);
                    fill_random(index % 2 == 0 ? 80 : 500);
                    random_flags(200, 100);
                end
            end
        end
    endtask
