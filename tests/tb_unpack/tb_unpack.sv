// Cell unpacker alone, judged at its merge and register ports against a golden table model.
`timescale 1ps/1ps

module tb_unpack;

    // SIZES
    localparam integer LINK        = 4;
    localparam integer MAX_CLOCKS  = 40000;
    localparam integer MAX_EVENTS  = 800;
    localparam integer MAX_QUEUE   = 4096;
    localparam integer MAX_REMOVED = 32768;
    localparam integer NEVER       = 1000000000;
    localparam integer LATENCY     = 4;         // word at phase s + 2, cell at phase s + 6
    localparam integer SETTLE      = 60;        // phase by which an event's removals are counted
    localparam integer TRANSFER    = 10;        // worst clocks per transfer, request to next request
    localparam integer SWAP_BEFORE = 8;         // a page change this close before phase 0 may miss it
    localparam integer SWAP_AFTER  = 2;         // or this far after it may still catch it

    // REGISTERS
    localparam [15:0] COUNTERS    = 16'h1000 + 16'h0040 * LINK;
    localparam [15:0] R_UNMAPPED  = COUNTERS + 16'h00;
    localparam [15:0] R_ZERO      = COUNTERS + 16'h04;
    localparam [15:0] R_STATUS    = COUNTERS + 16'h08;
    localparam [15:0] TABLES      = 16'h8000 + 16'h0800 * LINK;

    localparam integer EMPTY = 0, CELL = 1, UNMAPPED = 2, ZERO = 3;

    // CLOCK
    reg clk120 = 1'b0;

    initial begin
        #1000;
        forever begin
            clk120 = 1'b1;
            #4167 clk120 = 1'b0;
            #4166;
        end
    end

    // String literals of unequal length in a ternary are padded, so a
    // choice between two texts goes through this function.
    function string pick(input integer condition, input string yes, input string no);
        if (condition)
            pick = yes;
        else
            pick = no;
    endfunction

    function integer plusarg_or(input string name, input integer fallback);
        integer value;
        begin
            if ($value$plusargs({name, "=%d"}, value))
                plusarg_or = value;
            else
                plusarg_or = fallback;
        end
    endfunction

    // DESIGN
    reg         clk120_reset = 1'b1;
    reg  [5:0]  event_phase = 6'd0;
    reg         event_valid = 1'b0;
    reg         page_select = 1'b0;
    reg  [15:0] word = 16'd0;
    reg         word_valid = 1'b0;
    wire        cell_valid;
    wire [9:0]  cell_id;
    wire [13:0] cell_energy;
    wire [3:0]  cell_bank;
    wire [4:0]  cell_row;
    reg         reg_request = 1'b0;
    reg         reg_write = 1'b0;
    reg  [15:0] reg_address = 16'd0;
    reg  [31:0] reg_write_data = 32'd0;
    wire        reg_ack;
    wire        reg_refused;
    wire [31:0] reg_read_data;

    cell_unpack #(
        .LINK (LINK)
    ) dut (
        .clk120         (clk120),
        .clk120_reset   (clk120_reset),
        .event_phase    (event_phase),
        .event_valid    (event_valid),
        .page_select    (page_select),
        .word           (word),
        .word_valid     (word_valid),
        .cell_valid     (cell_valid),
        .cell_id        (cell_id),
        .cell_energy    (cell_energy),
        .cell_bank      (cell_bank),
        .cell_row       (cell_row),
        .reg_request    (reg_request),
        .reg_write      (reg_write),
        .reg_address    (reg_address),
        .reg_write_data (reg_write_data),
        .reg_ack        (reg_ack),
        .reg_refused    (reg_refused),
        .reg_read_data  (reg_read_data)
    );

    // FAULTS
    // Each plants one fault in an expectation or an input, for the self-test.
    integer fault_cell      = -1;   // expected energy of this judged cell with bit 0 flipped
    integer fault_gap       = 0;    // expect a cell in the first judged clock of phase 4
    integer count_offset    = 0;    // added to every expected counter
    integer fault_status    = 0;    // expected synchronized page bit flipped
    integer fault_refusal   = 0;    // expected answer of every table word 1 write flipped
    integer ack_limit       = 8;
    integer foreign_address = -1;   // replaces the foreign addresses
    integer idle_flip_clock = -1;   // expect non-zero read data without an acknowledge in this clock
    integer hidden_request  = -1;   // the bus watch misses the request of this acknowledge, counted from 0
    integer unknown_ack     = -1;   // the bus watch takes reg_ack as unknown in this clock
    integer table_reads_one = 0;    // expect table reads to return 1
    integer keep_offset     = 0;    // added to the expected counter read after a release
    integer golden_fault    = 0;    // golden model shifts one place less
    integer no_reads        = 0;    // no counter read is sent
    integer early_clear     = 0;    // a clear is sent in the middle of an event
    integer open_readings   = 0;    // set by the open cases

    // ERRORS
    string  case_name = "";
    // Kinds: CELL, COUNT, STATUS, TABLE, ACK, REG, KEEP, GOLDEN, GUARD.
    integer errors = 0;
    integer cell_errors = 0, count_errors = 0, status_errors = 0, table_errors = 0, ack_errors = 0;
    integer reg_errors = 0, keep_errors = 0, golden_errors = 0, guard_errors = 0;
    string  first_error = "";
    integer clock = -1;

    // The first ten errors of every kind are printed.
    task automatic fail(input string kind, input string text);
        integer of_kind;
        begin
            errors = errors + 1;
            of_kind = 0;
            if (kind == "CELL") begin
                cell_errors = cell_errors + 1;
                of_kind = cell_errors;
            end else if (kind == "COUNT") begin
                count_errors = count_errors + 1;
                of_kind = count_errors;
            end else if (kind == "STATUS") begin
                status_errors = status_errors + 1;
                of_kind = status_errors;
            end else if (kind == "TABLE") begin
                table_errors = table_errors + 1;
                of_kind = table_errors;
            end else if (kind == "ACK") begin
                ack_errors = ack_errors + 1;
                of_kind = ack_errors;
            end else if (kind == "REG") begin
                reg_errors = reg_errors + 1;
                of_kind = reg_errors;
            end else if (kind == "KEEP") begin
                keep_errors = keep_errors + 1;
                of_kind = keep_errors;
            end else if (kind == "GOLDEN") begin
                golden_errors = golden_errors + 1;
                of_kind = golden_errors;
            end else begin
                guard_errors = guard_errors + 1;
                of_kind = guard_errors;
            end
            if (first_error == "")
                first_error = {kind, " ", text};
            if (of_kind <= 10)
                $display("ERROR %s at clock %0d: %s", kind, clock, text);
        end
    endtask

    // RANDOM NUMBERS
    reg [31:0] random_state = 32'd1;

    function integer draw(input integer range);
        begin
            random_state = random_state ^ (random_state << 13);
            random_state = random_state ^ (random_state >> 17);
            random_state = random_state ^ (random_state << 5);
            draw = (random_state & 32'h7FFFFFFF) % range;
        end
    endfunction

    // GOLDEN CELL
    // Result is {kind[1:0], bank[3:0], row[4:0], energy[13:0]}.
    function [24:0] golden_cell(input [35:0] entry, input [15:0] cell_word);
        integer raw, rz, phi, coef, shift, energy;
        integer kind;
        begin
            raw = cell_word[8:0];
            rz = entry[4:0];
            phi = entry[8:5];
            coef = entry[21:10];
            shift = entry[25:22];
            if (golden_fault && shift > 0)
                shift = shift - 1;
            energy = (raw * coef) / (1 << shift);
            if (energy > 16383)
                energy = 16383;
            if (raw == 0)
                kind = EMPTY;
            else if (!entry[9] || rz >= 24 || phi >= 12)
                kind = UNMAPPED;
            else if (energy == 0)
                kind = ZERO;
            else
                kind = CELL;
            golden_cell = {kind[1:0], 4'((rz % 4) * 4 + phi % 4), 5'((rz / 4) * 3 + phi / 4), energy[13:0]};
        end
    endfunction

    function [35:0] entry_of(input integer rz, input integer phi, input integer valid, input integer coef,
                             input integer shift);
        entry_of = {10'd0, 4'(shift), 12'(coef), 1'(valid), 4'(phi), 5'(rz)};
    endfunction

    task automatic hand_worked(input [35:0] entry, input [15:0] cell_word, input integer kind, input integer bank,
                               input integer row, input integer energy);
        reg [24:0] result;
        begin
            result = golden_cell(entry, cell_word);
            if (result !== {kind[1:0], bank[3:0], row[4:0], energy[13:0]})
                fail("GOLDEN", $sformatf("word %h gives kind %0d bank %0d row %0d energy %0d, worked by hand %0d %0d %0d %0d",
                                          cell_word, result[24:23], result[22:19], result[18:14], result[13:0],
                                          kind, bank, row, energy));
        end
    endtask

    // TIMELINE
    // The case fills these before the run. Every value is driven for the
    // whole of its clock.
    reg [5:0]  line_phase      [0:MAX_CLOCKS-1];
    reg [15:0] line_word       [0:MAX_CLOCKS-1];
    reg        line_word_valid [0:MAX_CLOCKS-1];
    reg        line_valid      [0:MAX_CLOCKS-1];
    reg        line_reset      [0:MAX_CLOCKS-1];
    reg        line_page       [0:MAX_CLOCKS-1];
    reg        line_jump       [0:MAX_CLOCKS-1];   // phase 0 that does not follow phase 53
    integer    line_event      [0:MAX_CLOCKS-1];
    integer    build = 0;

    integer event_start [0:MAX_EVENTS-1];
    integer event_cut   [0:MAX_EVENTS-1];
    reg [1:0] event_pages [0:MAX_EVENTS-1];        // pages the event can still be using
    integer events = 0;

    reg [15:0] slot_word [0:50];
    reg        frame_valid = 1'b1;                 // event_valid of the frames built next
    reg [31:0] digest = 32'd0;

    function [31:0] mix(input [31:0] value, input [31:0] item);
        reg [31:0] state;
        begin
            state = value ^ item ^ 32'h9E3779B9;
            state = state ^ (state << 13);
            state = state ^ (state >> 17);
            mix = state ^ (state << 5);
        end
    endfunction

    task automatic put(input integer phase, input [15:0] value, input integer locked, input integer reset);
        begin
            if (build >= MAX_CLOCKS) begin
                $display("FAIL %s: more than %0d clocks", case_name, MAX_CLOCKS);
                $finish;
            end
            line_phase[build] = phase;
            line_word[build] = value;
            line_word_valid[build] = locked;
            line_valid[build] = reset ? 1'b0 : frame_valid;
            line_reset[build] = reset;
            line_jump[build] = 1'b0;
            line_event[build] = events - 1;
            if (!reset && phase == 0 && build > 0 && (line_reset[build - 1] || line_phase[build - 1] != 53))
                line_jump[build] = 1'b1;
            digest = mix(digest, {phase[5:0], locked[0], reset[0], frame_valid, value, 7'd0});
            build = build + 1;
        end
    endtask

    // One frame of LENGTH words, cut short below 54. word_valid is high from
    // word 0 when LOCKED is set and falls at phase DROP.
    task automatic frame(input integer length, input integer locked, input integer drop);
        integer phase;
        reg [15:0] value;
        begin
            if (events >= MAX_EVENTS) begin
                $display("FAIL %s: more than %0d events", case_name, MAX_EVENTS);
                $finish;
            end
            event_start[events] = build;
            event_cut[events] = 0;
            event_pages[events] = 2'b00;
            events = events + 1;
            for (phase = 0; phase < length; phase = phase + 1) begin
                if (phase == 0)
                    value = 16'hC5A3;
                else if (phase == 1)
                    value = {8'(events), 8'(draw(256))};
                else if (phase <= 52)
                    value = slot_word[phase - 2];
                else
                    value = 16'(draw(65536));
                put(phase, value, locked && phase < drop, 0);
            end
        end
    endtask

    task automatic full_frame();
        frame(54, 1, 54);
    endtask

    task automatic idle_frame();
        integer slot;
        begin
            for (slot = 0; slot < 51; slot = slot + 1)
                slot_word[slot] = 16'(draw(65536));
            frame(54, 0, 0);
        end
    endtask

    task automatic empty_slots();
        integer slot;
        begin
            for (slot = 0; slot < 51; slot = slot + 1)
                slot_word[slot] = {7'(draw(128)), 9'd0};
        end
    endtask

    // The schedule restarts at phase 0 after a reset, with no events until
    // the next jump.
    task automatic reset_span(input integer length);
        integer index;
        begin
            for (index = 0; index < length; index = index + 1)
                put(0, 16'(draw(65536)), 0, 1);
        end
    endtask

    task automatic page_from(input integer start, input integer value);
        integer index;
        begin
            for (index = start; index < MAX_CLOCKS; index = index + 1)
                line_page[index] = value;
        end
    endtask

    // Clock of phase PHASE of the frame that BUILD will start.
    function integer next_phase(input integer phase);
        next_phase = build + phase;
    endfunction

    // TRANSFERS
    integer    queue_count = 0;
    reg        queue_write    [0:MAX_QUEUE-1];
    reg [15:0] queue_address  [0:MAX_QUEUE-1];
    reg [31:0] queue_data     [0:MAX_QUEUE-1];
    integer    queue_earliest [0:MAX_QUEUE-1];
    integer    queue_deadline [0:MAX_QUEUE-1];   // last clock the request may start
    integer    queue_foreign  [0:MAX_QUEUE-1];
    integer    queue_release  [0:MAX_QUEUE-1];   // sent in the first clock after a release

    task automatic transfer(input integer write, input [15:0] address, input [31:0] data, input integer earliest,
                            input integer deadline);
        begin
            queue_write[queue_count] = write;
            queue_address[queue_count] = address;
            queue_data[queue_count] = data;
            queue_earliest[queue_count] = earliest;
            queue_deadline[queue_count] = deadline;
            queue_foreign[queue_count] = 0;
            queue_release[queue_count] = 0;
            queue_count = queue_count + 1;
        end
    endtask

    task automatic read_counters(input integer earliest);
        begin
            if (!no_reads) begin
                transfer(0, R_UNMAPPED, 0, earliest, NEVER);
                transfer(0, R_ZERO, 0, earliest, NEVER);
            end
            transfer(0, R_STATUS, 0, earliest, NEVER);
        end
    endtask

    // A clear must fall where no removal is pending, so its deadline is
    // four transfers after its earliest clock.
    task automatic clear_counters(input integer earliest);
        begin
            transfer(1, R_UNMAPPED, 0, earliest, earliest + 2 * TRANSFER);
            transfer(1, R_ZERO, 0, earliest, earliest + 3 * TRANSFER);
        end
    endtask

    task automatic load_entry(input integer page, input integer entry, input [35:0] value, input integer earliest,
                              input integer deadline);
        begin
            transfer(1, TABLES + 16'(page * 16'h400 + entry * 8), value[31:0], earliest, deadline);
            transfer(1, TABLES + 16'(page * 16'h400 + entry * 8 + 4), {28'd0, value[35:32]}, earliest, deadline);
        end
    endtask

    task automatic foreign(input [15:0] address, input integer earliest);
        begin
            transfer(0, foreign_address >= 0 ? 16'(foreign_address) : address, 0, earliest, NEVER);
            queue_foreign[queue_count - 1] = 1;
        end
    endtask

    // TABLE PLAN
    // What the case means to load. The golden tables below change only on
    // an acknowledged write.
    reg [35:0] plan   [0:255];
    reg [35:0] golden [0:255];

    // Loads every entry of PAGE and gives the clock by which the writes are
    // done at the latest.
    task automatic load_page(input integer page, input integer earliest, output integer done);
        integer entry;
        begin
            for (entry = 0; entry < 128; entry = entry + 1)
                load_entry(page, entry, plan[page * 128 + entry], earliest, NEVER);
            done = earliest + 256 * TRANSFER;
        end
    endtask

    // Idle frames up to and past clock LAST.
    task automatic idle_until(input integer last);
        begin
            while (build <= last)
                idle_frame();
        end
    endtask

    // Reset, both pages loaded, page 1 active, counters read at zero.
    task automatic power_up();
        integer done, index;
        begin
            frame_valid = 1'b0;
            reset_span(16);
            frame(7, 0, 0);
            page_from(0, 0);
            read_counters(build);
            load_page(1, build + 4 * TRANSFER, done);
            idle_until(done);
            page_from(next_phase(20), 1);
            idle_frame();
            idle_frame();
            load_page(0, build, done);
            idle_until(done);
            frame_valid = 1'b1;
            for (index = 0; index < queue_count; index = index + 1)
                queue_deadline[index] = build - 54;
        end
    endtask

    // EXPECTATIONS
    // Set when the word enters and judged LATENCY clocks later.
    localparam integer UNJUDGED = 0, NO_CELL = 1, SLOT = 2;
    integer    expect_mode  [0:7];
    integer    expect_event [0:7];
    reg [15:0] expect_word  [0:7];
    reg [24:0] expect_page0 [0:7];
    reg [24:0] expect_page1 [0:7];

    // Removals, in the order their words entered.
    integer removed_count = 0;
    integer removed_kind  [0:MAX_REMOVED-1];
    integer removed_can   [0:MAX_REMOVED-1];
    integer removed_event [0:MAX_REMOVED-1];
    integer clear_from    [0:1];                 // first removal after the last clear, per counter

    function integer removed_must(input integer index);
        integer start;
        begin
            start = event_start[removed_event[index]];
            removed_must = event_cut[removed_event[index]] ? NEVER : start + SETTLE;
        end
    endfunction

    // A cut event can still add its removals until this clock.
    function integer removed_latest(input integer index);
        removed_latest = event_start[removed_event[index]] + 2 * SETTLE;
    endfunction

    // Bounds of a counter over a transfer requested in clock FIRST and
    // acknowledged in clock LAST.
    task automatic counter_bounds(input integer counter, input integer first, input integer last,
                                  output integer low, output integer high);
        integer index;
        begin
            low = 0;
            high = 0;
            for (index = clear_from[counter]; index < removed_count; index = index + 1)
                if (removed_kind[index] == counter + UNMAPPED) begin
                    if (removed_must(index) <= first)
                        low = low + 1;
                    if (removed_can[index] <= last)
                        high = high + 1;
                end
        end
    endtask

    // MODEL STATE
    integer active_page = 0;         // page of the last event that started, when known
    integer page_changed = -1000;    // clock of the last page_select change
    reg     sticky = 1'b0;           // table_status bit 0
    reg [31:0] staged = 32'd0;
    integer staged_known = 0;

    // Event cuts follow from the timeline: a jump or a reset before an
    // event settles leaves its removals open.
    task automatic mark_cuts();
        integer index, scan, last;
        begin
            for (index = 0; index < events; index = index + 1) begin
                last = event_start[index] + SETTLE;
                for (scan = event_start[index] + 1; scan <= last && scan < build; scan = scan + 1)
                    if (line_reset[scan] || line_jump[scan])
                        event_cut[index] = 1;
                if (last >= build)
                    event_cut[index] = 1;
            end
        end
    endtask

    // COUNTS
    integer judged_clocks = 0, judged_cells = 0, judged_gaps = 0, exact_reads = 0, bound_reads = 0;
    integer status_reads = 0, refusals = 0, table_writes = 0, foreign_reads = 0, release_transfers = 0;
    integer ambiguous_events = 0, clears = 0, table_reads = 0;

    // OUTPUT CHECK
    // Cells are judged LATENCY clocks after their word. From two clocks
    // after a reset starts no cell may come out, and the cells of words
    // read before a jump are not judged.
    task automatic judge_cells();
        integer slot_index, mode, page, ok, mask, any, event_index, scan;
        reg [24:0] expected [0:1];
        reg [1:0] agrees;
        string wanted;
        begin
            slot_index = clock % 8;
            mode = expect_mode[slot_index];
            expect_mode[slot_index] = UNJUDGED;
            for (scan = clock - LATENCY + 1; scan <= clock; scan = scan + 1)
                if (scan >= 0 && line_jump[scan] === 1'b1)
                    mode = UNJUDGED;
            for (scan = clock - 1; scan <= clock; scan = scan + 1)
                if (scan >= 0 && line_reset[scan] === 1'b1)
                    mode = UNJUDGED;
            for (scan = clock - LATENCY; scan <= clock - 2; scan = scan + 1)
                if (scan >= 0 && line_reset[scan] === 1'b1)
                    mode = NO_CELL;
            if (clock < 2 + LATENCY)
                mode = UNJUDGED;
            if (mode != UNJUDGED)
                judged_clocks = judged_clocks + 1;

            if (mode == NO_CELL) begin
                any = fault_gap && line_phase[clock] == 4 && judged_gaps == 0;
                if (any)
                    judged_gaps = judged_gaps + 1;
                if (cell_valid !== 1'(any))
                    fail("CELL", $sformatf("cell_valid %b where %s (word %h of phase %0d)", cell_valid,
                                          pick(any, "a cell is due", "no cell is due"), line_word[clock - LATENCY],
                                          line_phase[clock - LATENCY]));
            end else if (mode == SLOT) begin
                event_index = expect_event[slot_index];
                expected[0] = expect_page0[slot_index];
                expected[1] = expect_page1[slot_index];
                mask = event_pages[event_index];
                agrees = 2'b00;
                any = 0;
                for (page = 0; page < 2; page = page + 1) begin
                    if (expected[page][24:23] == CELL) begin
                        any = 1;
                        if (judged_cells == fault_cell)
                            expected[page][0] = ~expected[page][0];
                        ok = cell_valid === 1'b1 && cell_id === 10'(LINK * 128 + expect_word[slot_index][15:9])
                             && cell_energy === expected[page][13:0] && cell_bank === expected[page][22:19]
                             && cell_row === expected[page][18:14];
                    end else
                        ok = cell_valid === 1'b0;
                    agrees[page] = ok;
                end
                if (any)
                    judged_cells = judged_cells + 1;
                if ((mask & agrees) == 2'b00) begin
                    page = mask[0] ? 0 : 1;
                    if (expected[page][24:23] == CELL)
                        wanted = $sformatf("id %0d energy %0d bank %0d row %0d", LINK * 128 + expect_word[slot_index][15:9],
                                           expected[page][13:0], expected[page][22:19], expected[page][18:14]);
                    else
                        wanted = "no cell";
                    fail("CELL", $sformatf("word %h of event %0d (page %0d%s): got valid %b id %0d energy %0d bank %0d row %0d, want %s",
                                          expect_word[slot_index], event_index, page, pick(mask == 2'b11, " or the other", ""),
                                          cell_valid, cell_id, cell_energy, cell_bank, cell_row, wanted));
                end else
                    event_pages[event_index] = mask & agrees;
            end
        end
    endtask

    // INPUT MODEL
    // Works out what the word entering this clock must give, and the
    // page of an event at its phase 0.
    task automatic enter_word();
        integer slot_index, event_index, phase, page, kind0, kind1, entry;
        begin
            slot_index = (clock + LATENCY) % 8;
            expect_mode[slot_index] = UNJUDGED;
            phase = line_phase[clock];
            event_index = line_event[clock];

            if (!line_reset[clock] && event_index >= 0) begin
                if (phase == 0 && event_start[event_index] == clock) begin
                    if (clock - page_changed < SWAP_BEFORE) begin
                        event_pages[event_index] = 2'b11;
                        ambiguous_events = ambiguous_events + 1;
                    end else
                        event_pages[event_index] = line_page[clock] ? 2'b10 : 2'b01;
                    active_page = line_page[clock];
                end
                if (event_start[event_index] + SWAP_AFTER >= clock && page_changed == clock
                    && event_pages[event_index] != 2'b11) begin
                    event_pages[event_index] = 2'b11;
                    ambiguous_events = ambiguous_events + 1;
                end
                expect_mode[slot_index] = NO_CELL;
            end

            if (expect_mode[slot_index] == NO_CELL && phase >= 2 && phase <= 52 && line_word_valid[clock]
                && !line_valid[clock] && !open_readings)
                fail("GUARD", "word_valid high in an event that is not valid");

            if (expect_mode[slot_index] == NO_CELL && phase >= 2 && phase <= 52 && line_word_valid[clock]
                && line_valid[clock]) begin
                entry = line_word[clock][15:9];
                expect_mode[slot_index] = SLOT;
                expect_event[slot_index] = event_index;
                expect_word[slot_index] = line_word[clock];
                expect_page0[slot_index] = golden_cell(golden[entry], line_word[clock]);
                expect_page1[slot_index] = golden_cell(golden[128 + entry], line_word[clock]);
                kind0 = expect_page0[slot_index][24:23];
                kind1 = expect_page1[slot_index][24:23];
                page = event_pages[event_index] == 2'b10 ? 1 : 0;
                if (event_pages[event_index] == 2'b11 && kind0 != kind1 && (kind0 >= UNMAPPED || kind1 >= UNMAPPED))
                    fail("GUARD", $sformatf("word %h is removed on one page only in an event of either page", line_word[clock]));
                if ((page ? kind1 : kind0) >= UNMAPPED) begin
                    if (removed_count >= MAX_REMOVED) begin
                        $display("FAIL %s: more than %0d removals", case_name, MAX_REMOVED);
                        $finish;
                    end
                    removed_kind[removed_count] = page ? kind1 : kind0;
                    removed_can[removed_count] = clock + 1;
                    removed_event[removed_count] = event_index;
                    removed_count = removed_count + 1;
                end
            end
        end
    endtask

    // REGISTER MASTER
    integer queue_head = 0;
    integer busy = 0;                // a request is outstanding
    integer request_clock = 0;
    integer last_ack = -1;
    integer acks = 0;
    integer release_clock = -1;      // first clock after the last release

    // Judges the answer of the transfer at the queue head.
    task automatic finish_transfer(input integer acknowledged);
        reg [15:0] address;
        reg [31:0] data;
        integer counter, low, high, offset, page, entry, refused, expected, index, kind_keep;
        begin
            address = queue_address[queue_head];
            data = reg_read_data;
            kind_keep = queue_release[queue_head];

            if (queue_foreign[queue_head]) begin
                foreign_reads = foreign_reads + 1;
                if (acknowledged)
                    fail("REG", $sformatf("address %h outside its window answered", address));
            end else if (!acknowledged)
                fail("ACK", $sformatf("no acknowledge for address %h in 16 clocks", address));
            else if (address == R_UNMAPPED || address == R_ZERO) begin
                counter = address == R_ZERO;
                counter_bounds(counter, request_clock, clock, low, high);
                if (queue_write[queue_head]) begin
                    for (index = clear_from[counter]; index < removed_count; index = index + 1)
                        if (removed_kind[index] == counter + UNMAPPED && removed_can[index] <= clock
                            && removed_must(index) > request_clock
                            && !(event_cut[removed_event[index]] && removed_latest(index) <= request_clock))
                            fail("GUARD", $sformatf("clear of %h meets a removal that may or may not be counted", address));
                    while (clear_from[counter] < removed_count && removed_can[clear_from[counter]] <= clock)
                        clear_from[counter] = clear_from[counter] + 1;
                    clears = clears + 1;
                end else begin
                    low = low + count_offset + (kind_keep ? keep_offset : 0);
                    high = high + count_offset + (kind_keep ? keep_offset : 0);
                    if (low == high)
                        exact_reads = exact_reads + 1;
                    else
                        bound_reads = bound_reads + 1;
                    if (data < low || data > high)
                        fail(pick(kind_keep, "KEEP", "COUNT"),
                             $sformatf("%s reads %0d, want %0d%s", pick(counter, "zero_energy", "unmapped"), data, low,
                                       pick(low == high, "", $sformatf(" to %0d", high))));
                end
            end else if (address == R_STATUS) begin
                if (queue_write[queue_head])
                    sticky = 1'b0;
                else begin
                    status_reads = status_reads + 1;
                    if (data[31:3] !== 29'd0 || data[0] !== sticky)
                        fail("STATUS", $sformatf("table_status %h, want refusal bit %b and zero above bit 2", data, sticky));
                    if (clock - page_changed > 0 && request_clock - page_changed >= 6 && request_clock - release_clock >= 6
                        && data[2] !== (line_page[clock] ^ fault_status[0]))
                        fail("STATUS", $sformatf("table_status %h, want synchronized page %b", data, line_page[clock] ^ fault_status[0]));
                    index = line_event[request_clock];
                    if (index >= 0 && line_event[clock] == index && !line_reset[request_clock]
                        && line_phase[request_clock] >= 4 && line_phase[clock] <= 50 && event_start[index] <= request_clock
                        && event_pages[index] != 2'b11 && data[1] !== event_pages[index][1])
                        fail("STATUS", $sformatf("table_status %h in event %0d, want active page %b", data, index,
                                                 event_pages[index][1]));
                end
            end else if (address >= TABLES && address < TABLES + 16'h800) begin
                offset = address - TABLES;
                page = offset / 16'h400;
                entry = (offset % 16'h400) / 8;
                if (!queue_write[queue_head]) begin
                    table_reads = table_reads + 1;
                    if (data !== (table_reads_one ? 32'd1 : 32'd0))
                        fail("REG", $sformatf("table address %h reads %h", address, data));
                end else begin
                    refused = page == active_page || page == line_page[request_clock];
                    if (clock - page_changed < 8)
                        fail("GUARD", $sformatf("table write at %h while page_select settles", address));
                    if (event_pages[line_event[request_clock]] == 2'b11)
                        fail("GUARD", $sformatf("table write at %h in an event of either page", address));
                    for (index = request_clock - 2; index <= clock + 2; index = index + 1)
                        if (index >= 64 && line_phase[index] == 0 && !line_reset[index]
                            && line_page[index] != line_page[index - 64])
                            fail("GUARD", $sformatf("table write at %h meets a page swap", address));
                    if (offset % 8 == 0) begin
                        if (!refused && data !== 32'd0)
                            fail("TABLE", $sformatf("word 0 write to page %0d entry %0d answered %h", page, entry, data));
                        staged = queue_data[queue_head];
                        staged_known = !refused;
                    end else begin
                        table_writes = table_writes + 1;
                        expected = refused ^ fault_refusal;
                        if (data !== 32'(expected))
                            fail("TABLE", $sformatf("word 1 write to page %0d entry %0d (active %0d, selected %0d) answered %h, want %0d",
                                                    page, entry, active_page, line_page[request_clock], data, expected));
                        if (refused) begin
                            refusals = refusals + 1;
                            sticky = 1'b1;
                        end else begin
                            if (!staged_known)
                                fail("GUARD", "word 1 write without an accepted word 0");
                            golden[page * 128 + entry] = {queue_data[queue_head][3:0], staged};
                        end
                    end
                end
            end

            if (acknowledged && kind_keep)
                release_transfers = release_transfers + 1;
            queue_head = queue_head + 1;
        end
    endtask

    task automatic run_master();
        integer waited;
        begin
            // bus watch
            if (clock >= 4 && !line_reset[clock - 1]) begin
                if ((reg_ack === 1'bx || reg_ack === 1'bz) ^ (clock == unknown_ack))
                    fail("REG", $sformatf("reg_ack unknown%s", pick(clock == unknown_ack, " (planted, expected unknown)", "")));
                if (reg_ack === 1'b1 && (!busy || acks == hidden_request))
                    fail("REG", "acknowledge without a request");
                if (reg_ack !== 1'b1 && ((reg_read_data !== 32'd0) ^ (clock == idle_flip_clock)))
                    fail("REG", $sformatf("read data %h without an acknowledge", reg_read_data));
            end

            reg_request = 1'b0;
            if (busy) begin
                waited = clock - request_clock;
                if (reg_ack === 1'b1) begin
                    acks = acks + 1;
                    if (waited > ack_limit)
                        fail("ACK", $sformatf("address %h acknowledged %0d clocks after its request",
                                              queue_address[queue_head], waited));
                    busy = 0;
                    last_ack = clock;
                    finish_transfer(1);
                end else if (waited >= 16) begin
                    busy = 0;
                    last_ack = clock;
                    finish_transfer(0);
                end
            end

            if (!busy && queue_head < queue_count && clock > last_ack && clock >= queue_earliest[queue_head]
                && !line_reset[clock]) begin
                if (clock > queue_deadline[queue_head])
                    fail("GUARD", $sformatf("transfer to %h starts at clock %0d, past its deadline %0d",
                                            queue_address[queue_head], clock, queue_deadline[queue_head]));
                for (waited = clock; waited < clock + 17 && waited < build; waited = waited + 1)
                    if (line_reset[waited])
                        fail("GUARD", $sformatf("transfer to %h would meet a reset", queue_address[queue_head]));
                if (clock == release_clock)
                    queue_release[queue_head] = 1;
                busy = 1;
                request_clock = clock;
                reg_request = 1'b1;
                reg_write = queue_write[queue_head];
                reg_address = queue_address[queue_head];
                reg_write_data = queue_data[queue_head];
            end else if (!busy) begin
                reg_write = 1'(draw(2));
                reg_address = 16'(draw(65536));
                reg_write_data = 32'(draw(65536)) << 16;
                reg_write_data = reg_write_data | 32'(draw(65536));
            end
        end
    endtask

`include "tb_unpack_cases.svh"

    // RUN
    integer seed;

    initial begin
        integer index;
        if (!$value$plusargs("case=%s", case_name)) begin
            $display("FAIL run: no +case given");
            $finish;
        end
        seed = plusarg_or("seed", 1);
        random_state = 32'(seed) * 32'd2654435761 + 32'd1;
        if (random_state == 0)
            random_state = 32'd1;
        fault_cell = plusarg_or("fault_cell", fault_cell);
        fault_gap = plusarg_or("fault_gap", fault_gap);
        count_offset = plusarg_or("count_offset", count_offset);
        fault_status = plusarg_or("fault_status", fault_status);
        fault_refusal = plusarg_or("fault_refusal", fault_refusal);
        ack_limit = plusarg_or("ack_limit", ack_limit);
        foreign_address = plusarg_or("foreign_address", foreign_address);
        idle_flip_clock = plusarg_or("idle_flip_clock", idle_flip_clock);
        hidden_request = plusarg_or("hidden_request", hidden_request);
        unknown_ack = plusarg_or("unknown_ack", unknown_ack);
        table_reads_one = plusarg_or("table_reads_one", table_reads_one);
        keep_offset = plusarg_or("keep_offset", keep_offset);
        golden_fault = plusarg_or("golden_fault", golden_fault);
        no_reads = plusarg_or("no_reads", no_reads);
        early_clear = plusarg_or("early_clear", early_clear);

        for (index = 0; index < 8; index = index + 1)
            expect_mode[index] = UNJUDGED;
        for (index = 0; index < 51; index = index + 1)
            slot_word[index] = 16'd0;
        clear_from[0] = 0;
        clear_from[1] = 0;

        hand_worked(entry_of(0, 0, 1, 1, 0), {7'd0, 9'd1}, CELL, 0, 0, 1);
        hand_worked(entry_of(23, 11, 1, 4095, 0), {7'd127, 9'd511}, CELL, 15, 17, 16383);
        hand_worked(entry_of(5, 6, 1, 100, 2), 16'hC5A3, CELL, 6, 4, 10475);
        hand_worked(entry_of(9, 3, 1, 3, 1), {7'd10, 9'd1}, CELL, 7, 6, 1);
        hand_worked(entry_of(2, 2, 1, 1, 1), {7'd11, 9'd1}, ZERO, 10, 0, 0);
        hand_worked(entry_of(2, 2, 1, 4095, 15), {7'd11, 9'd8}, ZERO, 10, 0, 0);
        hand_worked(entry_of(2, 2, 1, 4095, 15), {7'd11, 9'd9}, CELL, 10, 0, 1);
        hand_worked(entry_of(2, 2, 1, 64, 0), {7'd11, 9'd256}, CELL, 10, 0, 16383);
        hand_worked(entry_of(2, 2, 1, 64, 1), {7'd11, 9'd511}, CELL, 10, 0, 16352);
        hand_worked(entry_of(2, 2, 0, 9, 0), {7'd12, 9'd5}, UNMAPPED, 10, 0, 45);
        hand_worked(entry_of(24, 2, 1, 9, 0), {7'd13, 9'd5}, UNMAPPED, 2, 18, 45);
        hand_worked(entry_of(3, 12, 1, 9, 0), {7'd14, 9'd5}, UNMAPPED, 12, 3, 45);
        hand_worked(entry_of(3, 4, 1, 9, 0), {7'd14, 9'd0}, EMPTY, 12, 1, 0);

        // case builds the timeline and the transfers
        for (index = 0; index < 256; index = index + 1) begin
            plan[index] = 36'd0;
            golden[index] = 36'hX;
        end
        run_case(case_name, index);
        if (!index) begin
            $display("FAIL %s: no such case", case_name);
            $finish;
        end
        mark_cuts();
        $display("case %s: seed %0d, %0d clocks, %0d events, %0d transfers, digest %h", case_name, seed, build, events,
                 queue_count, digest);

        // play
        for (clock = 0; clock < build + 2 * LATENCY; clock = clock + 1) begin
            @(negedge clk120);
            if (clock < build && clock > 0 && line_page[clock] != line_page[clock - 1])
                page_changed = clock;
            if (clock >= LATENCY)
                judge_cells();
            if (clock < build && !line_reset[clock] && clock > 0 && line_reset[clock - 1])
                release_clock = clock;
            run_master();
            if (clock < build) begin
                enter_word();
                clk120_reset <= line_reset[clock];
                event_phase <= line_phase[clock];
                event_valid <= line_valid[clock];
                word <= line_word[clock];
                word_valid <= line_word_valid[clock];
                page_select <= line_page[clock];
            end else begin
                word_valid <= 1'b0;
                event_valid <= 1'b0;
            end
        end

        // guards
        if (queue_head < queue_count)
            fail("GUARD", $sformatf("%0d transfers not sent", queue_count - queue_head));
        if (judged_cells == 0)
            fail("GUARD", "no cell judged");
        if (exact_reads == 0)
            fail("GUARD", "no exact counter read");
        if (status_reads == 0)
            fail("GUARD", "no table_status read");
        run_guards(case_name);

        $display("checks: %0d clocks judged, %0d cells, %0d counter reads (%0d exact), %0d status reads, %0d table writes (%0d refused), %0d table reads, %0d foreign reads, %0d clears, %0d after a release, %0d events of either page",
                 judged_clocks, judged_cells, exact_reads + bound_reads, exact_reads, status_reads, table_writes, refusals,
                 table_reads, foreign_reads, clears, release_transfers, ambiguous_events);
        $display("KINDS CELL=%0d COUNT=%0d STATUS=%0d TABLE=%0d ACK=%0d REG=%0d KEEP=%0d GOLDEN=%0d GUARD=%0d",
                 cell_errors, count_errors, status_errors, table_errors, ack_errors, reg_errors, keep_errors,
                 golden_errors, guard_errors);
        if (errors == 0)
            $display("PASS %s: %0d events, %0d cells, %0d counter reads", case_name, events, judged_cells,
                     exact_reads + bound_reads);
        else
            $display("FAIL %s: %0d errors, first %s", case_name, errors, first_error);
        $finish;
    end

endmodule
