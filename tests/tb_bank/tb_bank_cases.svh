// RANDOM EVENTS
// The cells of an event are spread over its positions by selection
// sampling, so every subset of positions is equally likely. Some events
// crowd a few hot rows, and some draw energies from a narrow range to
// make ties.
task automatic random_event(input integer allow_errors);
    integer index, cells, needed, position, low, hot, hot_count, energy_mode, row, energy, choice;
    integer hot_row [0:2];
    reg [4:0] good;
    begin
        choice = draw(100);
        good = 5'h1F;
        if (allow_errors && choice >= 65 && choice < 90) begin
            good[draw(LINKS)] = 1'b0;
            if (draw(2) == 0)
                good[draw(LINKS)] = 1'b0;
        end else if (allow_errors && choice >= 90 && choice < 96)
            good = draw(32);
        else if (allow_errors && choice >= 96)
            good = 5'h00;
        new_event(good, index);

        choice = draw(100);
        if (choice < 8)
            cells = 0;
        else if (choice < 35)
            cells = 1 + draw(10);
        else if (choice < 65)
            cells = 11 + draw(25);
        else
            cells = 36 + draw(120);
        low = draw(4) == 0 ? draw(200) : 0;
        if (cells > POSITIONS - low)
            cells = POSITIONS - low;

        hot = draw(3) == 0;
        hot_count = 1 + draw(3);
        for (row = 0; row < 3; row = row + 1)
            hot_row[row] = draw(ROWS);
        energy_mode = draw(4);

        needed = cells;
        for (position = low; position < POSITIONS; position = position + 1)
            if (draw(POSITIONS - position) < needed) begin
                needed = needed - 1;
                row = hot ? hot_row[draw(hot_count)] : draw(ROWS);
                if (energy_mode == 0)
                    energy = 1 + draw(4);
                else if (energy_mode == 1)
                    energy = 16380 + draw(4);
                else
                    energy = 1 + draw(16383);
                add_cell(index, position, row, energy, position / LINKS + 64 * draw(2));
            end
    end
endtask

task automatic empty_events(input integer number);
    integer index;
    repeat (number)
        new_event(5'h1F, index);
endtask

// Row of rank k that keeps clear of one row.
function integer row_beside(input integer rank, input integer avoided);
    begin
        row_beside = rank % (ROWS - 1);
        if (row_beside >= avoided)
            row_beside = row_beside + 1;
    end
endfunction

// CASES
task automatic make_case(input string name);
    integer index, rank, row, energy, reset, first;
    begin
        if (name == "single_cell") begin
            empty_events(1);
            new_event(5'h1F, index);
            add_cell(index, 17, 7, 1234, 3);
            new_event(5'h1F, index);
            add_cell(index, POSITIONS - 1, 17, 16383, 50);
            new_event(5'h1F, index);
            add_cell(index, 0, 0, 1, 0);
            empty_events(3);

        end else if (name == "one_bin_36") begin
            // ties and truncation: the list ends as ranks 35, 12, 3 and 7
            new_event(5'h1F, index);
            for (rank = 0; rank < RANKS; rank = rank + 1) begin
                energy = 100 + (rank * 37) % 200;
                if (rank == 3 || rank == 7 || rank == 19 || rank == 25)
                    energy = 500;
                if (rank == 12)
                    energy = 900;
                if (rank == 35)
                    energy = 16383;
                add_next(index, 11, energy);
            end
            // equal energies keep rank order, and ten more cells are dropped by the merge
            new_event(5'h1F, index);
            for (rank = 0; rank < 46; rank = rank + 1)
                add_cell(index, 5 * rank + rank % 5, 4, 777, rank / 1);
            // rising energies: each cell goes first
            new_event(5'h1F, index);
            for (rank = 0; rank < RANKS; rank = rank + 1)
                add_next(index, 0, 1 + rank);
            // falling energies: the first four stay
            new_event(5'h1F, index);
            for (rank = 0; rank < RANKS; rank = rank + 1)
                add_next(index, 17, 16383 - rank);
            empty_events(3);

        end else if (name == "review_back_to_back") begin
            // ranks 34 and 35 of each saturated event and rank 0 of the next in row 9
            first_number = 0;
            for (first = 0; first < 4; first = first + 1) begin
                new_event(5'h1F, index);
                for (rank = 0; rank < RANKS; rank = rank + 1) begin
                    row = rank == 0 && first > 0 || rank >= 34 ? 9 : row_beside(rank, 9);
                    energy = first == 0 ? (rank == 34 ? 5000 : rank == 35 ? 6000 : 300 + rank)
                           : first == 1 ? (rank == 0 ? 5500 : rank == 34 ? 5500 : rank == 35 ? 9000 : 300 + rank)
                           : first == 2 ? (rank == 0 || rank >= 34 ? 100 : 300 + rank)
                           : (rank == 0 ? 200 : rank == 34 ? 200 : rank == 35 ? 300 : 300 + rank);
                    add_next(index, row, energy);
                end
            end
            new_event(5'h1F, index);
            add_next(index, 9, 50);
            add_next(index, 9, 60);
            add_next(index, 3, 70);
            empty_events(3);

        end else if (name == "review_dense_sparse") begin
            // 20 cells, then 5 in the same parity two events later
            new_event(5'h1F, index);
            for (rank = 0; rank < 20; rank = rank + 1)
                add_cell(index, 3 * rank + 1, rank % ROWS, 1000 + rank, rank);
            new_event(5'h1F, index);
            add_cell(index, 30, 3, 10, 6);
            add_cell(index, 31, 4, 10, 6);
            add_cell(index, 32, 5, 10, 6);
            new_event(5'h1F, index);
            for (rank = 0; rank < 5; rank = rank + 1)
                add_cell(index, 40 + 7 * rank, rank, 10 + rank, rank);
            empty_events(1);
            // a saturated event, then an empty one of its parity
            new_event(5'h1F, index);
            for (rank = 0; rank < RANKS; rank = rank + 1)
                add_next(index, (rank * 7) % ROWS, 2000 + rank);
            empty_events(2);
            new_event(5'h1F, index);
            add_cell(index, 100, 12, 3, 20);
            empty_events(3);

        end else if (name == "review_crc_after_saturated") begin
            // verdicts of the next event land while ranks 31 to 35 are judged
            for (first = 0; first < 6; first = first + 1) begin
                new_event(first == 1 ? 5'b01010 : first == 3 ? 5'b00000 : first == 4 ? 5'b11011 : 5'h1F, index);
                for (rank = 0; rank < RANKS; rank = rank + 1)
                    add_next(index, rank >= 30 ? 12 + rank - 30 : rank % 12, rank >= 30 ? 8000 + rank : 100 + rank);
            end
            empty_events(3);

        end else if (name == "review_dense_same_rows") begin
            // full lists in rows 0 to 8 of every event, read while event N+2 writes
            for (first = 0; first < 6; first = first + 1) begin
                new_event(5'h1F, index);
                for (rank = 0; rank < RANKS; rank = rank + 1)
                    add_next(index, rank < 2 ? 0 : rank % 9, 1 + draw(16383));
            end
            new_event(5'h1F, index);
            for (rank = 0; rank < 12; rank = rank + 1)
                add_next(index, rank % 9, 1 + draw(16383));
            empty_events(3);

        end else if (name == "trace_shared_touched") begin
            // Murphi trace b: one cell of link 0 at rank 0 in row 1, then an
            // empty event of the other parity, whose window start must leave
            // the first event's count alone up to window clock 38. The trace
            // is played as found, and once more with the cell at rank 33,
            // whose insertion ends one clock before the next window as in the
            // three-clock window of the model.
            first_number = 0;
            new_event(5'h1F, index);
            add_cell(index, 0, 1, 1, 0);
            empty_events(1);
            new_event(5'h1F, index);
            for (rank = 0; rank < 33; rank = rank + 1)
                add_next(index, 2 + rank % 16, 100 + rank);
            add_cell(index, 35, 1, 1, 7);
            // The bank keeps its counts apart from the touched flags, so a
            // shared flag shows as a stale list instead: rank 35 of event 4
            // sets row 5 in clock 1 of event 5, whose rank 2 in row 5 must
            // not see event 3's list there.
            new_event(5'h1F, index);
            add_next(index, 5, 50);
            new_event(5'h1F, index);
            for (rank = 0; rank < 35; rank = rank + 1)
                add_next(index, rank % 5 == 0 ? 1 : 2 + rank % 3, 200 + rank);
            add_next(index, 5, 300);
            new_event(5'h1F, index);
            add_next(index, 2, 20);
            add_next(index, 3, 20);
            add_next(index, 5, 10);
            empty_events(4);

        end else if (name == "trace_early_count_copy") begin
            // Murphi trace d: ranks 0 and 1 in row 1 and rank 2 in row 0, all
            // of energy 1 from link 0, filling the model's window. Here they
            // are ranks 33 to 35 of a full window, so that the last insertion
            // lands in window clock 1 of the next, empty event and the count
            // of row 0 is final only at window clock 38.
            first_number = 0;
            new_event(5'h1F, index);
            for (rank = 0; rank < 33; rank = rank + 1)
                add_next(index, 2 + rank % 16, 100 + rank);
            add_cell(index, 165, 1, 1, 33);
            add_cell(index, 170, 1, 1, 34);
            add_cell(index, 175, 0, 1, 35);
            empty_events(4);

        end else if (name == "all_links_fail") begin
            for (first = 0; first < 10; first = first + 1) begin
                new_event(5'h00, index);
                for (rank = 0; rank < (first % 3 == 0 ? 36 : 5 + 3 * first); rank = rank + 1)
                    add_next(index, draw(ROWS), 1 + draw(16383));
            end
            for (first = 0; first < 3; first = first + 1)
                random_event(0);
            empty_events(3);

        end else if (name == "random") begin
            // 400 events cross the orbit wrap after event number 197
            first_number = 120;
            repeat (400)
                random_event(1);
            empty_events(3);

        end else if (name == "jump_same_parity") begin
            // The window timer jumps to event 10 while the free-running window
            // after a release reads rank 30 of the same parity. Event 10 is
            // judged although the window before it was cut.
            first_number = 0;
            judge_jump = 1;
            for (first = 0; first < 12; first = first + 1) begin
                new_event(5'h1F, index);
                for (rank = 0; rank < RANKS; rank = rank + 1)
                    add_next(index, rank >= 28 && rank <= 31 ? 5 : rank % 5, rank >= 28 && rank <= 31 ? 9000 + rank : 100 + rank);
            end
            empty_events(3);
            resets = 1;
            reset_to[0] = window_of(10) - 30;
            reset_from[0] = reset_to[0] - 10;

        end else if (name == "reset_midstream") begin
            first_number = 7;
            repeat (70)
                random_event(1);
            empty_events(3);
            resets = 3;
            reset_from[0] = window_of(15) + 10;
            reset_to[0] = reset_from[0] + 7;
            reset_from[1] = window_of(32) + 34;
            reset_to[1] = reset_from[1] + 41;
            reset_from[2] = window_of(50) + 1;
            reset_to[2] = reset_from[2] + 3;
            // no skips near a reset, so that crc_skip stays decided
            for (reset = 0; reset < resets; reset = reset + 1)
                for (index = 0; index < events; index = index + 1)
                    if (window_of(index) >= reset_from[reset] - 3 * WINDOW_CLOCKS
                        && window_of(index) <= reset_to[reset] + REALIGN + WINDOW_CLOCKS)
                        good_memory[index] = 5'h1F;
        end
    end
endtask

// BAD CASES
// Self-test only: a cell out of order, or a reset over the whole run.
task automatic spoil_case;
    begin
        if (plusarg_or("bad_cell", 0) != 0)
            add_cell(0, 0, 0, 0, 0);
        if (plusarg_or("reset_all", 0) != 0) begin
            resets = 1;
            reset_from[0] = RESET_END;
            reset_to[0] = window_of(events) + 400;
        end
        if (plusarg_or("unforced", 0) != 0) begin
            resets = 1;
            reset_from[0] = window_of(events / 2) + 10;
            reset_to[0] = reset_from[0] + 7;
        end
    end
endtask

// HAND-WORKED LISTS
task automatic check_hands(input string name);
    integer row;
    begin
        if (name == "single_cell") begin
            hand_list(1, 7, 0, -1, -1, -1);
            hand_list(2, 17, 0, -1, -1, -1);
            hand_list(3, 0, 0, -1, -1, -1);
            hand_list(1, 0, -1, -1, -1, -1);
        end else if (name == "one_bin_36") begin
            hand_list(0, 11, 35, 12, 3, 7);
            hand_list(1, 4, 0, 1, 2, 3);
            hand_list(2, 0, 35, 34, 33, 32);
            hand_list(3, 17, 0, 1, 2, 3);
        end else if (name == "review_back_to_back") begin
            hand_list(0, 9, 35, 34, -1, -1);
            hand_list(1, 9, 35, 0, 34, -1);
            hand_list(2, 9, 0, 34, 35, -1);
            hand_list(3, 9, 35, 0, 34, -1);
            hand_list(4, 9, 1, 0, -1, -1);
        end else if (name == "review_dense_sparse") begin
            for (row = 0; row < 5; row = row + 1)
                hand_list(2, row, row, -1, -1, -1);
            for (row = 5; row < ROWS; row = row + 1)
                hand_list(2, row, -1, -1, -1, -1);
            for (row = 0; row < ROWS; row = row + 1)
                hand_list(6, row, -1, -1, -1, -1);
        end else if (name == "trace_shared_touched") begin
            hand_list(0, 1, 0, -1, -1, -1);
            hand_list(0, 0, -1, -1, -1, -1);
            hand_list(2, 1, 33, -1, -1, -1);
            hand_list(2, 0, -1, -1, -1, -1);
            hand_list(4, 5, 35, -1, -1, -1);
            hand_list(5, 5, 2, -1, -1, -1);
        end else if (name == "trace_early_count_copy") begin
            hand_list(0, 1, 33, 34, -1, -1);
            hand_list(0, 0, 35, -1, -1, -1);
        end else if (name == "review_crc_after_saturated") begin
            hand_skips(0, 0);
            hand_skips(1, 22);
            hand_skips(3, 36);
            hand_skips(4, 7);
            hand_list(0, 12, 30, -1, -1, -1);
            hand_list(1, 13, 31, -1, -1, -1);
            hand_list(1, 12, -1, -1, -1, -1);
            hand_list(4, 14, -1, -1, -1, -1);
            hand_list(4, 13, 31, -1, -1, -1);
            hand_list(3, 12, -1, -1, -1, -1);
        end
    end
endtask
