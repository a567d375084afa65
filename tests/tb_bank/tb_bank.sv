// Insertion bank alone, judged at its formatter and register ports against a golden insertion model.
`timescale 1ps/1ps

module tb_bank;

    // SIZES
    localparam integer ROWS          = 18;
    localparam integer RANKS         = 36;
    localparam integer LINKS         = 5;
    localparam integer POSITIONS     = 255;     // slot * 5 + link
    localparam integer EVENT_CLOCKS  = 54;      // clk120
    localparam integer WINDOW_CLOCKS = 36;      // clk80
    localparam integer MAX_EVENTS    = 512;
    localparam integer MAX_RESETS    = 4;
    localparam integer ORBIT         = 198;

    // SCHEDULE
    // Event e has its phase 0 in clk120 clock FIRST_START + 54 e, and its
    // window clock 0 in clk80 clock FIRST_WINDOW + 36 e (phase 63).
    localparam integer FIRST_START  = 108;
    localparam integer FIRST_WINDOW = 2 * (FIRST_START + 63) / 3;
    localparam integer RESET_END    = 16;       // first clk80 clock after the power-up reset
    localparam integer REALIGN      = 4;        // clk80 clocks from a release to the first window the timer opens
    localparam integer SKIP_SETTLE  = 44;       // window clock by which an event's skips are in crc_skip
    localparam integer HOLD_FIRST   = 38;       // window clocks in which bin_count is held
    localparam integer HOLD_LAST    = 71;
    localparam integer EARLY_READ   = 123;      // phases of the two list read passes
    localparam integer LATE_READ    = 159;
    localparam integer READ_END     = 176;
    localparam integer SPAN         = 80;       // clk80 clocks from window clock 0 to the last check of an event

    // REGISTERS
    localparam [15:0] BASE       = 16'h0060;    // bank 3
    localparam [15:0] R_CRC_SKIP = BASE + 16'h00;
    localparam [15:0] R_STATUS   = BASE + 16'h04;

    // CLOCKS
    // Both clocks come from one 40 MHz grid: clk120 rises at 0, 8,333 and
    // 16,667 ps of every crossing and clk80 at 0 and 12,500 ps, so they share
    // the rising edge at the start of each crossing.
    localparam integer ORIGIN   = 1000;
    localparam integer CROSSING = 25000;

    reg clk120 = 1'b0;
    reg clk80  = 1'b0;

    initial begin
        #ORIGIN;
        forever begin
            clk120 = 1'b1;
            clk80  = 1'b1;
            #4167 clk120 = 1'b0;
            #2083 clk80  = 1'b0;
            #2083 clk120 = 1'b1;
            #4167 clk120 = 1'b0;
            clk80 = 1'b1;
            #4167 clk120 = 1'b1;
            #2083 clk80  = 1'b0;
            #2083 clk120 = 1'b0;
            #4167;
        end
    end

    // Index of the clock that starts at the current edge.
    function integer now120(input integer unused);
        now120 = (($time - ORIGIN) * 3 + CROSSING / 2) / CROSSING;
    endfunction

    function integer now80(input integer unused);
        now80 = (($time - ORIGIN) * 2 + CROSSING / 2) / CROSSING;
    endfunction

    // Index of the clk80 clock in progress, for the register master, which
    // drives and samples at the falling edge. Verilator resumes a process
    // that waits on a rising edge after that edge's nonblocking updates, so
    // the master keeps away from the rising edge.
    function integer clock80_at(input integer unused);
        clock80_at = (($time - ORIGIN) * 2) / CROSSING;
    endfunction

    function integer floor_divide(input integer value, input integer divisor);
        floor_divide = value >= 0 ? value / divisor : -((divisor - 1 - value) / divisor);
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
    reg          reset80 = 1'b1;
    reg  [4:0]   lane_write = 5'd0;
    reg  [19:0]  lane_address = 20'd0;
    reg  [144:0] lane_data = 145'd0;
    reg  [11:0]  accepted_count = 12'd0;
    reg  [9:0]   link_good = 10'h3FF;
    reg          window_start = 1'b0;
    reg  [5:0]   window_clock = 6'd0;
    reg          window_parity = 1'b0;
    reg  [1:0]   window_slot = 2'd0;
    wire [107:0] bin_count;
    reg  [6:0]   list_address = 7'd0;
    wire [107:0] list_data;
    reg          reg_request = 1'b0;
    reg          reg_write = 1'b0;
    reg  [15:0]  reg_address = 16'd0;
    reg  [31:0]  reg_write_data = 32'd0;
    wire         reg_ack;
    wire [31:0]  reg_read_data;

    insert_bank #(
        .BASE (BASE)
    ) dut (
        .clk80          (clk80),
        .clk120         (clk120),
        .reset80        (reset80),
        .lane_write     (lane_write),
        .lane_address   (lane_address),
        .lane_data      (lane_data),
        .accepted_count (accepted_count),
        .link_good      (link_good),
        .window_start   (window_start),
        .window_clock   (window_clock),
        .window_parity  (window_parity),
        .window_slot    (window_slot),
        .bin_count      (bin_count),
        .list_address   (list_address),
        .list_data      (list_data),
        .reg_request    (reg_request),
        .reg_write      (reg_write),
        .reg_address    (reg_address),
        .reg_write_data (reg_write_data),
        .reg_ack        (reg_ack),
        .reg_read_data  (reg_read_data)
    );

    // FAULTS
    // Each plants one fault in an expectation or an input, for the self-test.
    integer fault_code_event  = -1;     // expected code of the event's first used row off by one
    integer fault_cell_event  = -1;     // expected first cell of the event's first used row with a bit flipped
    integer fault_spare_event = -1;     // expected spare field of the event's rows not zero
    integer skip_offset       = 0;      // added to every expected crc_skip
    integer fault_no_clear    = 0;      // clears of crc_skip are not written but assumed
    integer fault_status      = 0;      // expected status with the parity bit flipped
    integer ack_limit         = 8;
    integer foreign_address   = -1;     // replaces the foreign addresses
    integer idle_flip_clock   = -1;     // expect non-zero read data without an acknowledge in this clk80 clock
    integer fault_zero        = 0;      // expect offset 0x08 to read 1
    integer keep_offset       = 0;      // added to the expected value after a release
    integer tie_ahead         = 0;      // golden model puts a cell ahead of equal energies
    integer end_early         = 0;      // the run stops this many events early
    integer drop_write_event  = -1;     // rank 0 of the event is not written to its lane
    integer single_verdict    = 0;      // link_good of both parities changes at every phase 55
    integer single_count      = 0;      // accepted_count of both parities changes at every phase 61
    integer base_shift        = 0;      // the bank's own registers are read this far off
    integer hand_offset       = 0;      // hand-worked skip counts off by this much
    integer hidden_request    = -1;     // the bus watch misses the request of this clk80 clock
    integer unknown_ack       = -1;     // the bus watch takes reg_ack as unknown in this clk80 clock
    integer no_master         = 0;      // no status read and no read around a reset

    // ERRORS
    string  case_name = "";
    // Kinds: BIN, LIST, SKIP, STATUS, ACK, REG, KEEP, GOLDEN, GUARD.
    integer errors = 0;
    integer bin_errors = 0, list_errors = 0, skip_errors = 0, status_errors = 0, ack_errors = 0;
    integer reg_errors = 0, keep_errors = 0, golden_errors = 0, guard_errors = 0;
    string  first_error = "";

    // The first ten errors of every kind are printed.
    task automatic fail(input string kind, input string text);
        integer of_kind;
        begin
            errors = errors + 1;
            if (kind == "BIN") begin
                bin_errors = bin_errors + 1;
                of_kind = bin_errors;
            end else if (kind == "LIST") begin
                list_errors = list_errors + 1;
                of_kind = list_errors;
            end else if (kind == "SKIP") begin
                skip_errors = skip_errors + 1;
                of_kind = skip_errors;
            end else if (kind == "STATUS") begin
                status_errors = status_errors + 1;
                of_kind = status_errors;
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
                $display("ERROR %s at clk80 clock %0d: %s", kind, clock80_at(0), text);
        end
    endtask

    // RANDOM STREAMS
    // One xorshift stream per process, so both simulators draw the same
    // numbers whatever order they run the processes in.
    reg [31:0] case_state   = 32'd1;
    reg [31:0] lane_state   = 32'd3;
    reg [31:0] read_state   = 32'd5;
    reg [31:0] master_state = 32'd7;

    function automatic [31:0] xorshift(input [31:0] state);
        reg [31:0] next;
        begin
            next = state ^ (state << 13);
            next = next ^ (next >> 17);
            xorshift = next ^ (next << 5);
        end
    endfunction

    // Uniform in 0 to range - 1.
    function integer draw(input integer range);
        begin
            case_state = xorshift(case_state);
            draw = (case_state >> 1) % range;
        end
    endfunction

    function [31:0] lane_noise(input integer unused);
        begin
            lane_state = xorshift(lane_state);
            lane_noise = lane_state ^ unused;
        end
    endfunction

    function [31:0] read_noise(input integer unused);
        begin
            read_state = xorshift(read_state);
            read_noise = read_state ^ unused;
        end
    endfunction

    function integer master_draw(input integer range);
        begin
            master_state = xorshift(master_state);
            master_draw = (master_state >> 1) % range;
        end
    endfunction

    // EVENTS OF THE CASE
    // The cells of an event are its accepted cells for this bank in rank
    // order. Cells of rank 36 or more are dropped by the merge and are only
    // counted here.
    integer    events = 0;
    integer    first_number = 0;
    integer    count_memory    [0:MAX_EVENTS-1];
    integer    total_memory    [0:MAX_EVENTS-1];
    integer    last_position   [0:MAX_EVENTS-1];
    reg [4:0]  good_memory     [0:MAX_EVENTS-1];
    reg [7:0]  cell_position   [0:MAX_EVENTS*RANKS-1];
    reg [4:0]  cell_row        [0:MAX_EVENTS*RANKS-1];
    reg [9:0]  cell_id         [0:MAX_EVENTS*RANKS-1];
    reg [13:0] cell_energy     [0:MAX_EVENTS*RANKS-1];

    // Golden lists, codes and skips.
    reg [2:0]  gold_code       [0:MAX_EVENTS*ROWS-1];
    reg [23:0] gold_cell       [0:MAX_EVENTS*ROWS*4-1];
    integer    gold_skips      [0:MAX_EVENTS-1];
    integer    used_rows       [0:MAX_EVENTS-1];
    reg [4:0]  used_row        [0:MAX_EVENTS*ROWS-1];
    integer    skip_prefix     [0:MAX_EVENTS];

    // Resets of the clk80 domain after the power-up reset, in clk80 clocks.
    integer    resets = 0;
    integer    reset_from      [0:MAX_RESETS-1];
    integer    reset_to        [0:MAX_RESETS-1];    // first clock after release

    function [7:0] number_of(input integer index);
        number_of = ((first_number + index) % ORBIT + ORBIT) % ORBIT;
    endfunction

    function parity_of(input integer index);
        parity_of = number_of(index) % 2;
    endfunction

    function [1:0] slot_of(input integer index);
        slot_of = number_of(index) % 3;
    endfunction

    function integer count_of(input integer index);
        count_of = index >= 0 && index < events ? count_memory[index] : 0;
    endfunction

    function [4:0] good_of(input integer index);
        good_of = index >= 0 && index < events ? good_memory[index] : 5'h1F;
    endfunction

    function integer start_of(input integer index);
        start_of = FIRST_START + EVENT_CLOCKS * index;
    endfunction

    function integer window_of(input integer index);
        window_of = FIRST_WINDOW + WINDOW_CLOCKS * index;
    endfunction

    task automatic new_event(input [4:0] good, output integer index);
        begin
            if (events >= MAX_EVENTS) begin
                $display("FAIL %s: more than %0d events", case_name, MAX_EVENTS);
                $finish;
            end
            index = events;
            events = events + 1;
            count_memory[index] = 0;
            total_memory[index] = 0;
            last_position[index] = -1;
            good_memory[index] = good;
        end
    endtask

    // Cells must come in canonical order, slot first, then link.
    task automatic add_cell(input integer index, input integer position, input integer row, input integer energy,
                            input integer address);
        integer entry;
        begin
            if (position <= last_position[index] || position >= POSITIONS || row < 0 || row >= ROWS || energy < 1
                || energy > 16383 || address < 0 || address > 127)
                fail("GUARD", $sformatf("event %0d: cell at position %0d row %0d energy %0d out of order or range",
                                        index, position, row, energy));
            else begin
                last_position[index] = position;
                total_memory[index] = total_memory[index] + 1;
                if (count_memory[index] < RANKS) begin
                    entry = index * RANKS + count_memory[index];
                    cell_position[entry] = position;
                    cell_row[entry] = row;
                    cell_id[entry] = 128 * (position % LINKS) + address;
                    cell_energy[entry] = energy;
                    count_memory[index] = count_memory[index] + 1;
                end
            end
        end
    endtask

    // The next free position, with the slot as the address.
    task automatic add_next(input integer index, input integer row, input integer energy);
        integer position;
        begin
            position = last_position[index] + 1;
            add_cell(index, position, row, energy, position / LINKS);
        end
    endtask

    // RESETS
    function in_reset(input integer clock);
        integer index;
        begin
            in_reset = clock < RESET_END;
            for (index = 0; index < resets; index = index + 1)
                if (clock >= reset_from[index] && clock < reset_to[index])
                    in_reset = 1'b1;
        end
    endfunction

    function integer last_release(input integer clock);
        integer index;
        begin
            last_release = RESET_END;
            for (index = 0; index < resets; index = index + 1)
                if (reset_to[index] <= clock && reset_to[index] > last_release)
                    last_release = reset_to[index];
        end
    endfunction

    // The timer opens the window of an event when it is out of reset and has
    // found its phase again after the last release. Events before event 0
    // are empty, so the power-up jump lands on an empty window.
    function opened(input integer index);
        integer clock;
        begin
            clock = window_of(index);
            opened = !in_reset(clock) && clock >= last_release(clock) + REALIGN;
        end
    endfunction

    // A window runs whole when it opened and no reset falls in its 36 clocks.
    function whole(input integer index);
        integer reset;
        begin
            whole = opened(index);
            for (reset = 0; reset < resets; reset = reset + 1)
                if (reset_from[reset] < window_of(index) + WINDOW_CLOCKS && reset_to[reset] > window_of(index))
                    whole = 1'b0;
        end
    endfunction

    // An event is judged when its window opened, the window before it ran
    // whole, and no reset falls between its window clock 0 and its last
    // list read. A window cut short still finishes its last two insertions
    // in the clocks after the next window start, and the specification does
    // not say what they do to a new window of the same parity (see the
    // notes, case jump_same_parity).
    integer judge_jump = 0;

    function judged(input integer index);
        integer reset;
        begin
            judged = index >= 0 && index < events && opened(index) && (whole(index - 1) || judge_jump != 0);
            for (reset = 0; reset < resets; reset = reset + 1)
                if (reset_from[reset] <= window_of(index) + SPAN && reset_to[reset] > window_of(index))
                    judged = 1'b0;
        end
    endfunction

    // GOLDEN MODEL
    reg [2:0]  work_length [0:ROWS-1];
    reg [23:0] work_cell   [0:ROWS*4-1];

    task automatic insert_event(input integer index);
        integer rank, entry, row, place, item, skips;
        reg [23:0] packed_cell;
        begin
            for (row = 0; row < ROWS; row = row + 1)
                work_length[row] = 3'd0;
            skips = 0;
            for (rank = 0; rank < count_memory[index]; rank = rank + 1) begin
                entry = index * RANKS + rank;
                row = cell_row[entry];
                packed_cell = {cell_id[entry], cell_energy[entry]};
                if (!good_memory[index][cell_position[entry] % LINKS])
                    skips = skips + 1;
                else begin
                    // place is the number of kept cells of equal or higher energy
                    place = 0;
                    for (item = 0; item < work_length[row]; item = item + 1)
                        if (work_cell[4 * row + item][13:0] > packed_cell[13:0]
                            || (!tie_ahead && work_cell[4 * row + item][13:0] == packed_cell[13:0]))
                            place = place + 1;
                    if (place < 4) begin
                        for (item = 3; item > place; item = item - 1)
                            work_cell[4 * row + item] = work_cell[4 * row + item - 1];
                        work_cell[4 * row + place] = packed_cell;
                        if (work_length[row] < 3'd4)
                            work_length[row] = work_length[row] + 3'd1;
                    end
                end
            end
            gold_skips[index] = skips;
            used_rows[index] = 0;
            for (row = 0; row < ROWS; row = row + 1) begin
                gold_code[index * ROWS + row] = work_length[row];
                for (item = 0; item < 4; item = item + 1)
                    gold_cell[(index * ROWS + row) * 4 + item] = item < work_length[row] ? work_cell[4 * row + item]
                                                                                          : 24'd0;
                if (work_length[row] != 3'd0) begin
                    used_row[index * ROWS + used_rows[index]] = row;
                    used_rows[index] = used_rows[index] + 1;
                end
            end
        end
    endtask

    // A hand-worked list of an event row, given by the ranks of its cells
    // (-1 for none), against the golden model.
    task automatic hand_list(input integer index, input integer row, input integer rank0, input integer rank1,
                             input integer rank2, input integer rank3);
        integer item, rank, length;
        reg [23:0] packed_cell;
        begin
            length = 0;
            for (item = 0; item < 4; item = item + 1) begin
                rank = item == 0 ? rank0 : item == 1 ? rank1 : item == 2 ? rank2 : rank3;
                packed_cell = rank < 0 ? 24'd0 : {cell_id[index * RANKS + rank], cell_energy[index * RANKS + rank]};
                if (rank >= 0)
                    length = length + 1;
                if (gold_cell[(index * ROWS + row) * 4 + item] !== packed_cell)
                    fail("GOLDEN", $sformatf("event %0d row %0d cell %0d is %h, worked by hand %h", index, row, item,
                                             gold_cell[(index * ROWS + row) * 4 + item], packed_cell));
            end
            if (gold_code[index * ROWS + row] != length)
                fail("GOLDEN", $sformatf("event %0d row %0d code %0d, worked by hand %0d", index, row,
                                         gold_code[index * ROWS + row], length));
        end
    endtask

    task automatic hand_skips(input integer index, input integer skips);
        if (gold_skips[index] != skips + hand_offset)
            fail("GOLDEN", $sformatf("event %0d skips %0d, worked by hand %0d", index, gold_skips[index], skips));
    endtask

    // CRC SKIP BOUNDS
    // Rank k of an event is read in window clock k, so its skip cannot be
    // counted before that clock, and every skip of an event must be counted
    // by window clock SKIP_SETTLE. Only opened windows count.
    function integer skips_by(input integer clock, input integer index);
        integer rank, entry;
        begin
            skips_by = 0;
            if (index >= 0 && index < events && opened(index))
                for (rank = 0; rank < count_memory[index]; rank = rank + 1) begin
                    entry = index * RANKS + rank;
                    if (!good_memory[index][cell_position[entry] % LINKS] && window_of(index) + rank <= clock)
                        skips_by = skips_by + 1;
                end
        end
    endfunction

    function integer clamp_event(input integer index);
        clamp_event = index < 0 ? 0 : index > events ? events : index;
    endfunction

    function integer skip_upper(input integer clock);
        integer current;
        begin
            current = floor_divide(clock - FIRST_WINDOW, WINDOW_CLOCKS);
            skip_upper = skip_prefix[clamp_event(current - 1)] + skips_by(clock, current - 1) + skips_by(clock, current);
        end
    endfunction

    function integer skip_lower(input integer clock);
        skip_lower = skip_prefix[clamp_event(floor_divide(clock - SKIP_SETTLE - FIRST_WINDOW, WINDOW_CLOCKS) + 1)];
    endfunction

    // EVENT TIMER
    // The window schedule runs freely after a release, as a timer that has
    // lost its phase does, and jumps to window clock 0 of the first event it
    // opens.
    task automatic timer_at(input integer clock, output reg start, output reg [5:0] window, output reg parity,
                            output reg [1:0] slot);
        integer released, anchor, current, offset;
        begin
            released = last_release(clock);
            anchor = floor_divide(released + REALIGN - FIRST_WINDOW + WINDOW_CLOCKS - 1, WINDOW_CLOCKS);
            if (in_reset(clock)) begin
                start = 1'b0;
                window = 6'd0;
                parity = 1'b0;
                slot = 2'd0;
            end else if (clock >= window_of(anchor)) begin
                current = floor_divide(clock - FIRST_WINDOW, WINDOW_CLOCKS);
                offset = clock - window_of(current);
                start = offset == 0;
                window = offset;
                parity = parity_of(current);
                slot = slot_of(current);
            end else begin
                offset = clock - released + 1;
                start = offset % WINDOW_CLOCKS == 0;
                window = offset % WINDOW_CLOCKS;
                parity = (offset / WINDOW_CLOCKS) % 2;
                slot = (offset / WINDOW_CLOCKS) % 3;
            end
        end
    endtask

    always @(posedge clk80) begin : timer
        integer clock;
        reg start, parity;
        reg [5:0] window;
        reg [1:0] slot;
        clock = now80(0);
        timer_at(clock, start, window, parity, slot);
        reset80 <= in_reset(clock);
        window_start <= start;
        window_clock <= window;
        window_parity <= parity;
        window_slot <= slot;
    end

    // MERGE
    // Before event 0 every lane entry of both parities is filled with
    // random cells, which stand for what older events left there.
    always @(posedge clk120) begin : merge
        integer clock, current, index, phase, rank, entry, lane, part;
        reg [4:0] writes;
        reg [19:0] addresses;
        reg [144:0] data;
        reg [2:0] entry_address;
        reg [5:0] count;
        clock = now120(0);
        writes = 5'd0;
        addresses = lane_noise(0);
        for (part = 0; part < 5; part = part + 1)
            data[29 * part +: 29] = lane_noise(part);
        if (clock >= 4 && clock < 20) begin
            writes = 5'h1F;
            for (lane = 0; lane < 5; lane = lane + 1) begin
                addresses[4 * lane +: 4] = clock - 4;
                data[29 * lane + 24 +: 5] = data[29 * lane + 24 +: 5] % ROWS;
                data[29 * lane] = 1'b1;
            end
        end
        current = floor_divide(clock - FIRST_START, EVENT_CLOCKS);
        for (index = current - 1; index <= current; index = index + 1)
            if (index >= 0) begin
                phase = clock - start_of(index);
                if (phase >= 10 && phase <= 60 && index < events)
                    for (rank = 0; rank < count_memory[index]; rank = rank + 1) begin
                        entry = index * RANKS + rank;
                        if (cell_position[entry] / LINKS == phase - 10 && !(index == drop_write_event && rank == 0)) begin
                            lane = rank % 5;
                            writes[lane] = 1'b1;
                            entry_address = rank / 5;
                            addresses[4 * lane +: 4] = {parity_of(index), entry_address};
                            data[29 * lane +: 29] = {cell_row[entry], cell_id[entry], cell_energy[entry]};
                        end
                    end
                if (phase == 55) begin
                    if (single_verdict)
                        link_good <= {2{good_of(index)}};
                    else if (parity_of(index))
                        link_good[9:5] <= good_of(index);
                    else
                        link_good[4:0] <= good_of(index);
                end
                if (phase == 61) begin
                    count = count_of(index);
                    if (single_count)
                        accepted_count <= {2{count}};
                    else if (parity_of(index))
                        accepted_count[11:6] <= count;
                    else
                        accepted_count[5:0] <= count;
                end
            end
        lane_write <= writes;
        lane_address <= addresses;
        lane_data <= data;
    end

    // LIST READS
    // Each judged event reads its used rows once from phase 123 in row order
    // and once more in reverse row order ending at phase 176, the last
    // read that cannot meet the next event's reads. Between reads the
    // address is random.
    integer list_reads = 0;
    integer list_reads_planned = 0;
    integer read_event [0:7];
    integer read_row   [0:7];

    initial begin : read_pipe_start
        integer index;
        for (index = 0; index < 8; index = index + 1)
            read_event[index] = -1;
    end

    always @(posedge clk120) begin : reader
        integer clock, current, index, phase, item, row, code, previous;
        reg [107:0] expected, mask;
        reg [6:0] address;
        reg [4:0] row_address;
        reg [2:0] code_field;
        clock = now120(0);

        // data of the address of clock - 3 is in the clock just ended
        previous = (clock + 5) % 8;
        if (clock >= 3 && read_event[previous] >= 0) begin
            index = read_event[previous];
            row = read_row[previous];
            code = gold_code[index * ROWS + row];
            code_field = code;
            expected = {9'd0, code_field, gold_cell[(index * ROWS + row) * 4 + 3], gold_cell[(index * ROWS + row) * 4 + 2],
                        gold_cell[(index * ROWS + row) * 4 + 1], gold_cell[(index * ROWS + row) * 4]};
            if (index == fault_cell_event && row == used_row[index * ROWS])
                expected[0] = !expected[0];
            if (index == fault_spare_event)
                expected[99] = 1'b1;
            // cells past the count are not given by the specification
            mask = {12'hFFF, 96'd0};
            for (item = 0; item < code; item = item + 1)
                mask[24 * item +: 24] = 24'hFFFFFF;
            if ((list_data & mask) !== expected)
                fail("LIST", $sformatf("event %0d (number %0d, slot %0d) row %0d reads %h, expected %h under mask %h",
                                       index, number_of(index), slot_of(index), row, list_data, expected, mask));
            list_reads = list_reads + 1;
        end

        read_event[clock % 8] = -1;
        address = read_noise(0);
        current = floor_divide(clock - FIRST_START, EVENT_CLOCKS);
        for (index = current - 3; index <= current - 2; index = index + 1)
            if (judged(index)) begin
                phase = clock - start_of(index);
                item = -1;
                if (phase >= EARLY_READ && phase < EARLY_READ + ROWS)
                    item = phase - EARLY_READ;
                else if (phase >= LATE_READ && phase <= READ_END)
                    item = READ_END - phase;
                if (item >= 0 && item < used_rows[index]) begin
                    row = used_row[index * ROWS + item];
                    row_address = row;
                    address = {slot_of(index), row_address};
                    read_event[clock % 8] = index;
                    read_row[clock % 8] = row;
                end
            end
        list_address <= address;
    end

    // BIN COUNTS
    // The codes of a judged event are checked in every clk80 clock from its
    // window clock 38 until its parity's next window opens.
    integer bin_samples = 0;
    integer bin_samples_planned = 0;

    always @(posedge clk80) begin : bin_watch
        integer clock, index, offset, row;
        reg [53:0] expected, seen;
        clock = now80(0) - 1;
        index = floor_divide(clock - FIRST_WINDOW, WINDOW_CLOCKS) - 1;
        offset = clock - window_of(index);
        if (judged(index) && offset >= HOLD_FIRST && offset <= HOLD_LAST) begin
            for (row = 0; row < ROWS; row = row + 1)
                expected[3 * row +: 3] = gold_code[index * ROWS + row];
            if (index == fault_code_event)
                expected[3 * used_row[index * ROWS] +: 3] = expected[3 * used_row[index * ROWS] +: 3] + 3'd1;
            seen = bin_count[54 * parity_of(index) +: 54];
            if (seen !== expected)
                fail("BIN", $sformatf("event %0d (parity %0d) window clock %0d: bin_count %h, expected %h", index,
                                      parity_of(index), offset, seen, expected));
            bin_samples = bin_samples + 1;
        end
    end

    // REGISTER BUS WATCH
    // Read data is zero without an acknowledge, and every acknowledge
    // answers one request.
    reg waiting = 1'b0;

    always @(posedge clk80) begin : bus_watch
        integer clock;
        reg request, ack;
        clock = now80(0) - 1;
        request = clock == hidden_request ? 1'b0 : reg_request;
        ack = clock == unknown_ack ? 1'bx : reg_ack;
        if (!in_reset(clock) && clock >= 0) begin
            if (ack !== 1'b1 && reg_read_data !== (clock == idle_flip_clock ? 32'd1 : 32'd0))
                fail("REG", $sformatf("read data %h without an acknowledge", reg_read_data));
            if (ack === 1'b1 && !waiting && request !== 1'b1)
                fail("REG", "acknowledge without a request");
            if (ack !== 1'b0 && ack !== 1'b1)
                fail("REG", "reg_ack unknown");
        end
        waiting <= request === 1'b1 || (waiting && ack !== 1'b1);
    end

    // REGISTER MASTER
    integer skip_base = 0;
    integer skip_reads = 0;
    integer exact_skip_reads = 0;
    integer status_reads = 0;
    integer clears = 0;
    integer foreign_reads = 0;
    integer keep_checks = 0;
    integer keep_value = -1;

    // A transfer starts in the clock in progress.
    task automatic transfer(input write, input [15:0] address, input [31:0] value, output [31:0] data,
                            output acknowledged, output integer request_clock, output integer ack_clock);
        integer waited;
        begin
            request_clock = clock80_at(0);
            reg_request <= 1'b1;
            reg_write <= write;
            reg_address <= address;
            reg_write_data <= value;
            acknowledged = 1'b0;
            data = 32'd0;
            ack_clock = -1;
            waited = 0;
            while (!acknowledged && waited < 17) begin
                @(negedge clk80);
                reg_request <= 1'b0;
                waited = waited + 1;
                if (reg_ack === 1'b1) begin
                    acknowledged = 1'b1;
                    data = reg_read_data;
                    ack_clock = clock80_at(0);
                end
            end
            if (acknowledged && ack_clock - request_clock > ack_limit)
                fail("ACK", $sformatf("%h acknowledged %0d clocks after its request", address,
                                      ack_clock - request_clock));
            reg_write <= master_draw(2);
            reg_address <= master_draw(65536);
            reg_write_data <= master_draw(1 << 30);
            @(negedge clk80);
        end
    endtask

    task automatic read_skip(input string name, output integer value);
        reg [31:0] data;
        reg acknowledged;
        integer request_clock, ack_clock, lower, upper;
        begin
            transfer(1'b0, R_CRC_SKIP + base_shift, 32'd0, data, acknowledged, request_clock, ack_clock);
            value = -1;
            if (!acknowledged)
                fail("ACK", $sformatf("no acknowledge for crc_skip (%s)", name));
            else begin
                lower = skip_lower(request_clock) - skip_base + skip_offset;
                upper = skip_upper(ack_clock) - skip_base + skip_offset;
                if (^data === 1'bx || $signed(data) < lower || $signed(data) > upper)
                    fail("SKIP", $sformatf("crc_skip (%s) reads %0d, expected %0d to %0d", name, data, lower, upper));
                skip_reads = skip_reads + 1;
                if (lower == upper)
                    exact_skip_reads = exact_skip_reads + 1;
                value = data;
            end
        end
    endtask

    // A clear is written only where no skip can land during the transfer.
    task automatic clear_skip;
        reg [31:0] data;
        reg acknowledged;
        integer request_clock, ack_clock, value;
        begin
            request_clock = clock80_at(0);
            if (fault_no_clear) begin
                repeat (3) @(negedge clk80);
                acknowledged = 1'b1;
            end else
                transfer(1'b1, R_CRC_SKIP + base_shift, 32'd0, data, acknowledged, request_clock, ack_clock);
            if (!acknowledged)
                fail("ACK", "no acknowledge for the write of zero to crc_skip");
            else begin
                skip_base = skip_lower(request_clock);
                clears = clears + 1;
                read_skip("after its clear", value);
            end
        end
    endtask

    task automatic read_status(input integer index);
        reg [31:0] data, expected;
        reg [5:0] count;
        reg acknowledged;
        integer request_clock, ack_clock;
        begin
            transfer(1'b0, R_STATUS + base_shift, 32'd0, data, acknowledged, request_clock, ack_clock);
            count = count_of(index);
            expected = {18'd0, slot_of(index), parity_of(index) ^ (fault_status != 0), good_of(index), count};
            if (!acknowledged)
                fail("ACK", "no acknowledge for status");
            else if (data !== expected)
                fail("STATUS", $sformatf("event %0d window clock %0d: status %h, expected %h", index,
                                         request_clock - window_of(index), data, expected));
            status_reads = status_reads + 1;
        end
    endtask

    task automatic read_zero(input [15:0] offset);
        reg [31:0] data;
        reg acknowledged;
        integer request_clock, ack_clock;
        begin
            transfer(1'b0, BASE + base_shift + offset, 32'd0, data, acknowledged, request_clock, ack_clock);
            if (!acknowledged)
                fail("ACK", $sformatf("no acknowledge for offset %h", offset));
            else if (data !== (offset == 16'h08 && fault_zero != 0 ? 32'd1 : 32'd0))
                fail("REG", $sformatf("offset %h reads %h", offset, data));
        end
    endtask

    task automatic read_foreign(input [15:0] address);
        reg [31:0] data;
        reg acknowledged;
        integer request_clock, ack_clock;
        begin
            transfer(1'b0, address, 32'd0, data, acknowledged, request_clock, ack_clock);
            if (acknowledged)
                fail("REG", $sformatf("the bank answered %h, outside its window", address));
            foreign_reads = foreign_reads + 1;
        end
    endtask

    function [15:0] foreign_pick(input integer choice);
        if (foreign_address >= 0)
            foreign_pick = foreign_address;
        else
            case (choice)
                0: foreign_pick = BASE + 16'h20;
                1: foreign_pick = BASE - 16'h20 + 16'h04;
                2: foreign_pick = BASE + 16'h24;
                3: foreign_pick = BASE ^ 16'h2000;
                default: foreign_pick = BASE + 16'h8004;
            endcase
    endfunction

    // No transfer may be in flight from 10 clocks before an assertion to
    // the release.
    function blocked(input integer clock, input integer length);
        integer reset;
        begin
            blocked = clock < RESET_END + 2;
            for (reset = 0; reset < resets; reset = reset + 1)
                if (clock + length >= reset_from[reset] - 10 && clock < reset_to[reset])
                    blocked = 1'b1;
        end
    endfunction

    function quiet(input integer clock);
        quiet = skip_lower(clock) == skip_upper(clock + 12);
    endfunction

    // CASES
    `include "tb_bank_cases.svh"

    // RUN
    integer final_clock = 0;

    initial begin : run
        integer seed, index, reset, row, clock, offset, value, checked_events, cells, skips, choice;
        reg [31:0] digest;
        if (!$value$plusargs("case=%s", case_name)) begin
            $display("FAIL run: no +case given");
            $finish;
        end
        seed = plusarg_or("seed", 1);
        fault_code_event = plusarg_or("fault_code_event", fault_code_event);
        fault_cell_event = plusarg_or("fault_cell_event", fault_cell_event);
        fault_spare_event = plusarg_or("fault_spare_event", fault_spare_event);
        skip_offset = plusarg_or("skip_offset", skip_offset);
        fault_no_clear = plusarg_or("fault_no_clear", fault_no_clear);
        fault_status = plusarg_or("fault_status", fault_status);
        ack_limit = plusarg_or("ack_limit", ack_limit);
        foreign_address = plusarg_or("foreign_address", foreign_address);
        idle_flip_clock = plusarg_or("idle_flip_clock", idle_flip_clock);
        fault_zero = plusarg_or("fault_zero", fault_zero);
        keep_offset = plusarg_or("keep_offset", keep_offset);
        tie_ahead = plusarg_or("tie_ahead", tie_ahead);
        end_early = plusarg_or("end_early", end_early);
        drop_write_event = plusarg_or("drop_write_event", drop_write_event);
        single_verdict = plusarg_or("single_verdict", single_verdict);
        single_count = plusarg_or("single_count", single_count);
        base_shift = plusarg_or("base_shift", base_shift);
        hand_offset = plusarg_or("hand_offset", hand_offset);
        hidden_request = plusarg_or("hidden_request", hidden_request);
        unknown_ack = plusarg_or("unknown_ack", unknown_ack);
        no_master = plusarg_or("no_master", no_master);

        case_state = xorshift(32'h9E3779B9 ^ seed);
        for (index = 0; index < case_name.len(); index = index + 1)
            case_state = xorshift(case_state ^ case_name[index]);
        lane_state = xorshift(case_state ^ 32'h5A5A5A5A);
        read_state = xorshift(lane_state ^ 32'h00FF00FF);
        master_state = xorshift(read_state ^ 32'h0F0F0F0F);

        make_case(case_name);
        spoil_case;
        if (events == 0) begin
            $display("FAIL %s: no such case", case_name);
            $finish;
        end
        for (index = 0; index < events; index = index + 1)
            insert_event(index);
        check_hands(case_name);

        // plan
        skip_prefix[0] = 0;
        checked_events = 0;
        cells = 0;
        skips = 0;
        digest = 32'd0;
        for (index = 0; index < events; index = index + 1) begin
            skip_prefix[index + 1] = skip_prefix[index] + (opened(index) ? gold_skips[index] : 0);
            if (opened(index) && !whole(index - 1) && gold_skips[index] != 0)
                fail("GUARD", $sformatf("event %0d follows a jump and has %0d skips", index, gold_skips[index]));
            cells = cells + count_memory[index];
            skips = skips + gold_skips[index];
            if (judged(index)) begin
                checked_events = checked_events + 1;
                bin_samples_planned = bin_samples_planned + HOLD_LAST - HOLD_FIRST + 1;
                list_reads_planned = list_reads_planned + 2 * used_rows[index];
            end
            // an event cut by a reset must have no skip, or crc_skip is not decided
            if (!judged(index) && gold_skips[index] != 0)
                fail("GUARD", $sformatf("event %0d is cut by a reset and has %0d skips", index, gold_skips[index]));
            for (row = 0; row < ROWS; row = row + 1) begin
                digest = xorshift(digest ^ gold_code[index * ROWS + row]);
                for (offset = 0; offset < 4; offset = offset + 1)
                    digest = xorshift(digest ^ gold_cell[(index * ROWS + row) * 4 + offset]);
            end
        end
        final_clock = window_of(events - 1 - end_early) + SPAN + 8;
        $display("case %s: seed %0d, %0d events from number %0d, %0d judged, %0d cells, %0d skips, %0d resets, digest %h",
                 case_name, seed, events, first_number, checked_events, cells, skips, resets, digest);
        if (checked_events == 0)
            fail("GUARD", "no event is judged");

        // transfers
        clock = 0;
        while (clock < final_clock) begin
            @(negedge clk80);
            clock = clock80_at(0);
            index = floor_divide(clock - FIRST_WINDOW, WINDOW_CLOCKS);
            offset = clock - window_of(index);

            // around a reset: the last read before it and the first read after it
            for (reset = 0; reset < resets && !no_master; reset = reset + 1) begin
                if (clock == reset_from[reset] - 10) begin
                    read_skip("before a reset", keep_value);
                    clock = clock80_at(0);
                end
                if (clock == reset_to[reset]) begin
                    read_skip("in the first clock after a release", value);
                    if (value != keep_value + keep_offset)
                        fail("KEEP", $sformatf("crc_skip reads %0d after the release and %0d before the reset",
                                               value, keep_value + keep_offset));
                    keep_checks = keep_checks + 1;
                    clock = clock80_at(0);
                end
            end

            if (clock80_at(0) == clock && !blocked(clock, 18)) begin
                if (offset == 3 && judged(index) && !no_master)
                    read_status(index);
                else if (offset >= 13 && offset <= 25 && master_draw(6) == 0) begin
                    choice = master_draw(10);
                    if (choice < 4)
                        read_skip("in traffic", value);
                    else if (choice < 7 && quiet(clock))
                        clear_skip;
                    else if (choice < 8)
                        read_zero(16'h08 + 16'h04 * master_draw(6));
                    else if (choice < 9)
                        read_foreign(foreign_pick(master_draw(5)));
                    else
                        read_skip("in traffic", value);
                end
            end
            clock = clock80_at(0);
        end

        // CLOSING
        // Every judged event is done by now, and every skip is counted, so
        // the last reads are exact.
        if (bin_samples != bin_samples_planned)
            fail("GUARD", $sformatf("%0d of %0d bin count samples taken", bin_samples, bin_samples_planned));
        if (list_reads != list_reads_planned)
            fail("GUARD", $sformatf("%0d of %0d list reads checked", list_reads, list_reads_planned));
        repeat (20) @(negedge clk80);
        if (!quiet(clock80_at(0)))
            fail("GUARD", "the closing reads are not in a quiet stretch");
        read_skip("at the end", value);
        for (offset = 8; offset < 32; offset = offset + 4)
            read_zero(offset);
        for (choice = 0; choice < 5; choice = choice + 1)
            read_foreign(foreign_pick(choice));
        clear_skip;

        if (keep_checks != resets)
            fail("GUARD", $sformatf("%0d of %0d reads after a release", keep_checks, resets));
        if (status_reads == 0)
            fail("GUARD", "no status read");
        $display("checks: %0d bin count samples, %0d list reads, %0d status reads, %0d crc_skip reads (%0d exact), %0d clears, %0d foreign reads",
                 bin_samples, list_reads, status_reads, skip_reads, exact_skip_reads, clears, foreign_reads);
        $display("KINDS BIN=%0d LIST=%0d SKIP=%0d STATUS=%0d ACK=%0d REG=%0d KEEP=%0d GOLDEN=%0d GUARD=%0d",
                 bin_errors, list_errors, skip_errors, status_errors, ack_errors, reg_errors, keep_errors,
                 golden_errors, guard_errors);
        if (errors == 0)
            $display("PASS %s: %0d events, %0d list reads, %0d bin count samples", case_name, events, list_reads,
                     bin_samples);
        else
            $display("FAIL %s: %0d errors, first %s", case_name, errors, first_error);
        $finish;
    end

endmodule
