// Output formatter alone, with every frame judged at the TX lanes against a golden frame builder.
`timescale 1ps/1ps

module tb_format;

    // SIZES
    localparam integer BANKS       = 16;
    localparam integer ROWS        = 18;
    localparam integer SLOTS       = 3;
    localparam integer BINS        = 288;
    localparam integer LINKS       = 4;
    localparam integer FRAME_WORDS = 54;
    localparam integer MAX_EVENTS  = 640;
    localparam integer MAX_CELLS   = 100;
    localparam integer TAIL_EVENTS = 5;
    localparam integer PLAN_CLOCKS = MAX_EVENTS * FRAME_WORDS + 256;
    localparam integer NEVER       = 32'h3FFFFFFF;

    localparam [15:0] MARKER      = 16'hC5A3;
    localparam [15:0] IDLE_WORD_1 = 16'h0080;
    localparam [15:0] IDLE_CRC    = 16'h53A2;

    // Word 0 is on tx_d in the clock of this phase. The ODDRX2F adds the
    // last clock to reach phase 132 at the pins.
    localparam integer LATENCY = 131;

    // The first reset ends before the first valid event, and the TX FIFOs
    // align on their first write-pointer wrap after the side reset.
    localparam integer RESET_END      = 16;
    localparam integer LEFT_RESET_END = 24;
    localparam integer RIGHT_RESET_END = 30;
    localparam integer SETTLE         = 48;     // first clock whose frame is judged, rounded up to a frame start
    localparam integer CUT_CLOCKS     = 8;      // clocks after a reset edge in which a frame may break

    // REGISTERS
    localparam [15:0] R_TRUNCATED      = 16'h3000;
    localparam [15:0] R_TRUNCATED_BINS = 16'h3004;
    localparam [15:0] R_LATE_CELLS     = 16'h3008;

    // CLOCKS
    // Both SCLK sides run at the clk120 frequency with their own fixed lag,
    // which must stay under half a clock.
    localparam integer PERIOD = 8334;
    localparam integer HALF   = PERIOD / 2;

    reg     clk120 = 1'b0;
    reg     sclk_left = 1'b0;
    reg     sclk_right = 1'b0;
    integer lag_left = 0;
    integer lag_right = 700;

    initial forever #HALF clk120 = !clk120;

    initial begin
        lag_left = plusarg_or("lag_left", lag_left);
        #(HALF + lag_left);
        forever begin
            sclk_left = 1'b1;
            #HALF;
            sclk_left = 1'b0;
            #HALF;
        end
    end

    initial begin
        lag_right = plusarg_or("lag_right", lag_right);
        #(HALF + lag_right);
        forever begin
            sclk_right = 1'b1;
            #HALF;
            sclk_right = 1'b0;
            #HALF;
        end
    end

    function integer plusarg_or(input string name, input integer fallback);
        integer value;
        begin
            if ($value$plusargs({name, "=%d"}, value))
                plusarg_or = value;
            else
                plusarg_or = fallback;
        end
    endfunction

    // clk120 clock in progress at a time, the first rising edge starting clock 0.
    function integer clock_at(input time moment);
        clock_at = moment < HALF ? -1 : (moment - HALF) / PERIOD;
    endfunction

    function integer floor_divide(input integer value, input integer divisor);
        floor_divide = value >= 0 ? value / divisor : -((divisor - 1 - value) / divisor);
    endfunction

    // DESIGN
    reg           reset120 = 1'b1;
    reg  [5:0]    event_phase = 6'd0;
    reg  [7:0]    event_number = 8'd0;
    reg           event_valid = 1'b0;
    reg           resync = 1'b0;
    reg  [9:0]    link_good = 10'h3FF;
    reg  [1:0]    overflow_flag = 2'b00;
    reg  [1727:0] bin_count = 1728'd0;
    wire [111:0]  list_address;
    reg  [1727:0] list_data = 1728'd0;
    reg           sclk_left_reset = 1'b1;
    reg           sclk_right_reset = 1'b1;
    wire [63:0]   tx_d;
    wire [3:0]    tx_start;
    reg           reg_request = 1'b0;
    reg           reg_write = 1'b0;
    reg  [15:0]   reg_address = 16'd0;
    reg  [31:0]   reg_write_data = 32'd0;
    wire          reg_ack;
    wire [31:0]   reg_read_data;

    out_format dut (
        .clk120           (clk120),
        .reset120         (reset120),
        .event_phase      (event_phase),
        .event_number     (event_number),
        .event_valid      (event_valid),
        .resync           (resync),
        .link_good        (link_good),
        .overflow_flag    (overflow_flag),
        .bin_count        (bin_count),
        .list_address     (list_address),
        .list_data        (list_data),
        .sclk_left        (sclk_left),
        .sclk_left_reset  (sclk_left_reset),
        .sclk_right       (sclk_right),
        .sclk_right_reset (sclk_right_reset),
        .tx_d             (tx_d),
        .tx_start         (tx_start),
        .reg_request      (reg_request),
        .reg_write        (reg_write),
        .reg_address      (reg_address),
        .reg_write_data   (reg_write_data),
        .reg_ack          (reg_ack),
        .reg_read_data    (reg_read_data)
    );

    // ERRORS
    string  case_name = "";
    // Kinds: WORD, START, GAP, X, REG, ACK, LATE, COUNT, GUARD, GOLDEN.
    integer errors = 0;
    integer word_errors = 0, start_errors = 0, gap_errors = 0, x_errors = 0, reg_errors = 0, ack_errors = 0;
    integer late_errors = 0, count_errors = 0, guard_errors = 0, golden_errors = 0;
    string  first_error = "";

    // The first ten errors of every kind are printed.
    task automatic fail(input string kind, input string text);
        integer of_kind;
        begin
            errors = errors + 1;
            if (kind == "WORD")
                word_errors = word_errors + 1;
            else if (kind == "START")
                start_errors = start_errors + 1;
            else if (kind == "GAP")
                gap_errors = gap_errors + 1;
            else if (kind == "X")
                x_errors = x_errors + 1;
            else if (kind == "REG")
                reg_errors = reg_errors + 1;
            else if (kind == "ACK")
                ack_errors = ack_errors + 1;
            else if (kind == "LATE")
                late_errors = late_errors + 1;
            else if (kind == "COUNT")
                count_errors = count_errors + 1;
            else if (kind == "GUARD")
                guard_errors = guard_errors + 1;
            else
                golden_errors = golden_errors + 1;
            of_kind = kind == "WORD" ? word_errors : kind == "START" ? start_errors : kind == "GAP" ? gap_errors
                      : kind == "X" ? x_errors
                      : kind == "REG" ? reg_errors : kind == "ACK" ? ack_errors : kind == "LATE" ? late_errors
                      : kind == "COUNT" ? count_errors : kind == "GUARD" ? guard_errors : golden_errors;
            if (first_error == "")
                first_error = {kind, " ", text};
            if (of_kind <= 10)
                $display("ERROR %s at clock %0d: %s", kind, clock_at($time), text);
        end
    endtask

    // Unknown values are also tallied per output: list_address, reg_ack,
    // register reads, then the four links.
    integer x_first [0:6];
    integer x_last  [0:6];
    integer x_clocks [0:6];

    initial begin : x_tally_start
        integer source;
        for (source = 0; source < 7; source = source + 1) begin
            x_first[source] = -1;
            x_last[source] = -1;
            x_clocks[source] = 0;
        end
    end

    task automatic unknown(input integer source, input string text);
        begin
            if (x_first[source] < 0)
                x_first[source] = clock_at($time);
            x_last[source] = clock_at($time);
            x_clocks[source] = x_clocks[source] + 1;
            fail("X", text);
        end
    endtask

    task automatic x_line(input integer source, input string name);
        if (x_clocks[source] != 0)
            $display("X on %0s: %0d times from clock %0d to clock %0d", name, x_clocks[source], x_first[source],
                     x_last[source]);
    endtask

    task automatic x_summary;
        begin
            x_line(0, "list_address");
            x_line(1, "reg_ack");
            x_line(2, "register reads");
            x_line(3, "link 0");
            x_line(4, "link 1");
            x_line(5, "link 2");
            x_line(6, "link 3");
        end
    endtask

    // RANDOM STREAMS
    // One xorshift stream per process, so both simulators draw the same
    // numbers whatever order they run the processes in.
    reg [31:0] case_state = 32'd1;
    reg [31:0] noise_state = 32'd7;
    reg [31:0] read_noise_state = 32'd13;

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

    function [31:0] noise(input integer unused);
        begin
            noise_state = xorshift(noise_state);
            noise = noise_state ^ unused;
        end
    endfunction

    function [31:0] read_noise(input integer unused);
        begin
            read_noise_state = xorshift(read_noise_state);
            read_noise = read_noise_state ^ unused;
        end
    endfunction

    // Draws are taken one per statement because the order in which a
    // simulator evaluates the parts of a concatenation is not defined.
    function [127:0] wide_noise(input integer unused);
        integer part;
        begin
            for (part = 0; part < 4; part = part + 1)
                wide_noise[32 * part +: 32] = noise(unused);
        end
    endfunction

    function [127:0] wide_read_noise(input integer unused);
        integer part;
        begin
            for (part = 0; part < 4; part = part + 1)
                wide_read_noise[32 * part +: 32] = read_noise(unused);
        end
    endfunction

    // BIN MAP
    function integer bank_of(input integer bin);
        bank_of = 4 * ((bin / 12) % 4) + (bin % 12) % 4;
    endfunction

    function integer row_of(input integer bin);
        row_of = 3 * ((bin / 12) / 4) + (bin % 12) / 4;
    endfunction

    function integer bin_of(input integer bank, input integer row);
        bin_of = 12 * (4 * (row / 3) + bank / 4) + 4 * (row % 3) + bank % 4;
    endfunction

    // EVENTS OF THE CASE
    // Event e has its phase 0 in clock 54 e until a case restarts the
    // schedule. Cells are {cell_id, energy}.
    integer    events = 0;
    integer    next_number = 0;
    integer    next_start = 0;
    integer    orbit = 198;                 // event numbers per orbit
    reg        restart_pending = 1'b0;
    reg [7:0]  number_memory   [0:MAX_EVENTS-1];
    reg        valid_memory    [0:MAX_EVENTS-1];
    integer    start_memory    [0:MAX_EVENTS-1];   // clock of phase 0
    reg        resync_memory   [0:MAX_EVENTS-1];   // the event opens a new schedule
    integer    cut_memory      [0:MAX_EVENTS-1];   // first jump after the event's phase 0
    reg [4:0]  good_memory     [0:MAX_EVENTS-1];
    reg        overflow_memory [0:MAX_EVENTS-1];
    reg [2:0]  code_memory     [0:MAX_EVENTS*BINS-1];
    reg [23:0] cell_memory     [0:MAX_EVENTS*BINS*4-1];
    reg        garbage_spare = 1'b0;        // spare bits of written rows are random
    reg        garbage_tails = 1'b0;        // cells past the count of written rows are random

    function [7:0] number_of(input integer index);
        if (index < 0)
            number_of = 8'd0;
        else if (index < events)
            number_of = number_memory[index];
        else
            number_of = (number_memory[events - 1] + index - events + 1) % orbit;
    endfunction

    function integer start_of(input integer index);
        if (index < 0 || events == 0)
            start_of = FRAME_WORDS * index;
        else if (index < events)
            start_of = start_memory[index];
        else
            start_of = start_memory[events - 1] + FRAME_WORDS * (index - events + 1);
    endfunction

    function integer cut_of(input integer index);
        cut_of = index >= 0 && index < events ? cut_memory[index] : NEVER;
    endfunction

    function resync_of(input integer index);
        resync_of = index >= 0 && index < events ? resync_memory[index] : 1'b0;
    endfunction

    function valid_of(input integer index);
        valid_of = index >= 0 && index < events ? valid_memory[index] : 1'b0;
    endfunction

    function [2:0] code_of(input integer index, input integer bin);
        code_of = index >= 0 && index < events ? code_memory[index * BINS + bin] : 3'd0;
    endfunction

    function [4:0] good_of(input integer index);
        good_of = index >= 0 && index < events ? good_memory[index] : 5'h1F;
    endfunction

    function overflow_of(input integer index);
        overflow_of = index >= 0 && index < events ? overflow_memory[index] : 1'b0;
    endfunction

    task automatic new_event(input valid);
        integer bin, older;
        begin
            if (events >= MAX_EVENTS - TAIL_EVENTS) begin
                $display("FAIL %s: more than %0d events", case_name, MAX_EVENTS - TAIL_EVENTS);
                $finish;
            end
            number_memory[events] = next_number[7:0];
            next_number = (next_number + 1) % orbit;
            start_memory[events] = next_start;
            resync_memory[events] = restart_pending;
            cut_memory[events] = NEVER;
            // a jump ends the windows and writes of every older event
            if (restart_pending && events > 0 && next_start != start_memory[events - 1] + FRAME_WORDS)
                for (older = 0; older < events; older = older + 1)
                    if (cut_memory[older] == NEVER)
                        cut_memory[older] = next_start;
            restart_pending = 1'b0;
            next_start = next_start + FRAME_WORDS;
            valid_memory[events] = valid;
            good_memory[events] = 5'h1F;
            overflow_memory[events] = 1'b0;
            for (bin = 0; bin < BINS; bin = bin + 1)
                code_memory[events * BINS + bin] = 3'd0;
            events = events + 1;
        end
    endtask

    // SCHEDULE RESTART
    // The newest event ends after the given number of phases, and the next
    // event opens a new schedule at phase 0 with number 0 and the resync
    // strobe in its first clock. 54 phases restart in place, without a jump.
    // The first restart of a case can be moved by +jump_phase.
    integer jump_phase = -1;
    integer restarts = 0;

    task automatic restart_schedule(input integer phases);
        integer length;
        begin
            length = restarts == 0 && jump_phase >= 0 ? jump_phase : phases;
            if (events == 0 || length < 1 || length > FRAME_WORDS) begin
                $display("FAIL %s: a restart after %0d phases of event %0d", case_name, length, events - 1);
                $finish;
            end
            next_start = start_memory[events - 1] + length;
            next_number = 0;
            restart_pending = 1'b1;
            restarts = restarts + 1;
        end
    endtask

    // A fresh energy, with a share of repeated values so that lists hold ties.
    function [13:0] new_energy(input integer unused);
        integer choice;
        begin
            choice = draw(8);
            if (choice == 0)
                new_energy = 14'd100;
            else if (choice == 1)
                new_energy = 14'd16383;
            else
                new_energy = draw(16383) + 1;
        end
    endfunction

    // Bin of the newest event gets a list of random cells in decreasing energy.
    task automatic fill_bin(input integer bin, input integer count);
        integer item, other, base;
        reg [9:0]  identifier;
        reg [23:0] swap;
        begin
            base = ((events - 1) * BINS + bin) * 4;
            code_memory[(events - 1) * BINS + bin] = count;
            for (item = 0; item < count; item = item + 1) begin
                identifier = draw(640);
                cell_memory[base + item] = {identifier, new_energy(0)};
            end
            for (item = 1; item < count; item = item + 1)
                for (other = item; other > 0; other = other - 1)
                    if (cell_memory[base + other][13:0] > cell_memory[base + other - 1][13:0]) begin
                        swap = cell_memory[base + other];
                        cell_memory[base + other] = cell_memory[base + other - 1];
                        cell_memory[base + other - 1] = swap;
                    end
            for (item = count; item < 4; item = item + 1)
                cell_memory[base + item] = 24'd0;
        end
    endtask

    task automatic set_cell(input integer bin, input integer position, input [9:0] identifier, input [13:0] energy);
        begin
            cell_memory[((events - 1) * BINS + bin) * 4 + position] = {identifier, energy};
            if (code_memory[(events - 1) * BINS + bin] <= position)
                code_memory[(events - 1) * BINS + bin] = position + 1;
        end
    endtask

    // Every bin of the newest event gets a list with this probability in
    // thousandths, of random length.
    task automatic fill_random(input integer per_mille);
        integer bin;
        begin
            for (bin = 0; bin < BINS; bin = bin + 1)
                if (draw(1000) < per_mille)
                    fill_bin(bin, draw(4) + 1);
        end
    endtask

    // GOLDEN FRAMES
    reg [15:0] frame_memory     [0:MAX_EVENTS*LINKS*FRAME_WORDS-1];
    reg        truncated_memory [0:MAX_EVENTS-1];
    integer    dropped_memory   [0:MAX_EVENTS-1];
    reg [2:0]  sent_code   [0:BINS-1];
    reg [23:0] cell_word   [0:MAX_CELLS-1];
    reg [23:0] output_word [0:135];

    function [15:0] crc_word(input [15:0] crc, input [15:0] word);
        integer position;
        reg feedback;
        begin
            crc_word = crc;
            for (position = 15; position >= 0; position = position - 1) begin
                feedback = crc_word[15] ^ word[position];
                crc_word = {crc_word[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
            end
        end
    endfunction

    task automatic build_frame(input integer index);
        integer bin, item, kept, header, link, pair, word, base;
        reg cut;
        reg [23:0] first, second;
        reg [15:0] crc;
        begin
            // truncation
            kept = 0;
            cut = 1'b0;
            dropped_memory[index] = 0;
            for (item = 0; item < MAX_CELLS; item = item + 1)
                cell_word[item] = 24'd0;
            for (bin = 0; bin < BINS; bin = bin + 1) begin
                if (!cut && kept + code_of(index, bin) <= MAX_CELLS) begin
                    sent_code[bin] = code_of(index, bin);
                    for (item = 0; item < code_of(index, bin); item = item + 1)
                        cell_word[kept + item] = cell_memory[(index * BINS + bin) * 4 + item];
                    kept = kept + code_of(index, bin);
                end else begin
                    cut = 1'b1;
                    sent_code[bin] = code_of(index, bin) != 3'd0 ? 3'd7 : 3'd0;
                    if (code_of(index, bin) != 3'd0)
                        dropped_memory[index] = dropped_memory[index] + 1;
                end
            end
            truncated_memory[index] = dropped_memory[index] != 0;

            // output words
            for (header = 0; header < 36; header = header + 1)
                for (bin = 0; bin < 8; bin = bin + 1)
                    output_word[header][3 * bin +: 3] = sent_code[8 * header + bin];
            for (item = 0; item < MAX_CELLS; item = item + 1)
                output_word[36 + item] = cell_word[item];

            // frames
            for (link = 0; link < LINKS; link = link + 1) begin
                base = (index * LINKS + link) * FRAME_WORDS;
                frame_memory[base] = MARKER;
                frame_memory[base + 1] = {number_of(index), 1'b0, ~good_of(index), overflow_of(index),
                                          truncated_memory[index]};
                for (pair = 0; pair < 17; pair = pair + 1) begin
                    first = output_word[4 * (2 * pair) + link];
                    second = output_word[4 * (2 * pair + 1) + link];
                    frame_memory[base + 2 + 3 * pair] = first[23:8];
                    frame_memory[base + 3 + 3 * pair] = {first[7:0], second[23:16]};
                    frame_memory[base + 4 + 3 * pair] = second[15:0];
                end
                crc = 16'hFFFF;
                for (word = 1; word < 53; word = word + 1)
                    crc = crc_word(crc, frame_memory[base + word]);
                frame_memory[base + 53] = crc;
            end
        end
    endtask

    // The two examples of the specification.
    integer crc_example = 16'hDF24;

    task automatic check_golden;
        integer word;
        reg [15:0] crc;
        begin
            crc = crc_word(16'hFFFF, 16'h3100);
            for (word = 2; word < 53; word = word + 1)
                crc = crc_word(crc, 16'h0000);
            if (crc !== crc_example[15:0])
                fail("GOLDEN", $sformatf("CRC of the example frame is %h, not %h", crc, crc_example[15:0]));
            crc = crc_word(16'hFFFF, IDLE_WORD_1);
            for (word = 2; word < 53; word = word + 1)
                crc = crc_word(crc, 16'h0000);
            if (crc !== IDLE_CRC)
                fail("GOLDEN", $sformatf("CRC of the idle frame is %h, not 53A2", crc));
        end
    endtask

    // RUN OPTIONS
    // All but the latency serve the self-test.
    integer latency = LATENCY;
    integer flip_event = -1, flip_link = 0, flip_word = 0, flip_bit = 0;
    integer count_offset = 0;
    integer late_expected = 0;
    integer x_event = -1;
    integer end_early = 0;
    integer swap_event = -1;
    integer ack_limit = 8;
    integer foreign_address = 16'h2000;
    integer idle_read_flip = -1;

    // RESETS
    // Besides the power-up reset, a case may assert reset120 once more.
    integer reset_start = -1;
    integer reset_end = -1;

    function in_reset(input integer clock);
        in_reset = clock < RESET_END || (clock >= reset_start && clock < reset_end);
    endfunction

    // An event is lost when reset120 is asserted between its phase 0 and
    // the end of its frame.
    function lost(input integer index);
        lost = reset_start >= 0 && reset_start < start_of(index) + latency + FRAME_WORDS
               && reset_end > start_of(index);
    endfunction

    // An event whose frame had not started at a restart is never sent.
    reg placed_memory [0:MAX_EVENTS-1];

    function placed_of(input integer index);
        placed_of = index >= 0 && index < events ? placed_memory[index] : 1'b0;
    endfunction

    function real_frame(input integer index);
        real_frame = valid_of(index) && !lost(index) && placed_of(index);
    endfunction

    // LINK PLAN
    // Every clock on tx_d gets the frame or gap it carries. The frames of a
    // schedule start at phase latency - 108 of its events. At a restart the
    // frame that has started is finished, zero words follow up to the first
    // frame start of the new schedule, and the two frames before its first
    // event are idle. Owner -1 is such an idle frame.
    localparam integer GAP       = -2;
    localparam integer UNPLANNED = -3;
    localparam integer UNDECIDED_BEFORE = 1;    // frame starts this close to a jump are refused
    localparam integer UNDECIDED_AFTER  = 4;

    integer plan_begin [0:PLAN_CLOCKS-1];
    integer plan_owner [0:PLAN_CLOCKS-1];
    integer gap_offset = 0;
    integer resync_ignored = 0;
    integer plan_end = 0;

    function opens_schedule(input integer index);
        opens_schedule = resync_memory[index]
                         && !(resync_ignored != 0 && start_memory[index] == start_memory[index - 1] + FRAME_WORDS);
    endfunction

    task automatic plan_words(input integer first, input integer length, input integer owner, input integer begin_clock);
        integer clock;
        begin
            if (first + length > PLAN_CLOCKS) begin
                $display("FAIL %s: the link plan passes clock %0d", case_name, PLAN_CLOCKS);
                $finish;
            end
            for (clock = first; clock < first + length; clock = clock + 1) begin
                plan_owner[clock] = owner;
                plan_begin[clock] = begin_clock;
            end
        end
    endtask

    task automatic plan_link;
        integer first, last, slot, offset, free, next_jump, clock, index;
        reg opened;
        string link_state;
        begin
            for (clock = 0; clock < PLAN_CLOCKS; clock = clock + 1) begin
                plan_owner[clock] = UNPLANNED;
                plan_begin[clock] = -1;
            end
            for (index = 0; index < events; index = index + 1)
                placed_memory[index] = 1'b0;
            free = -NEVER;
            link_state = "";
            first = 0;
            while (first < events) begin
                last = first;
                while (last + 1 < events && !opens_schedule(last + 1))
                    last = last + 1;
                next_jump = last + 1 < events ? start_memory[last + 1] : NEVER;

                // a frame start next to the jump may fall on either side
                if (next_jump != NEVER)
                    for (offset = -2; offset <= last - first + 2; offset = offset + 1) begin
                        slot = start_memory[first] + latency + FRAME_WORDS * offset;
                        if (slot - next_jump >= -UNDECIDED_BEFORE && slot - next_jump <= UNDECIDED_AFTER)
                            fail("GUARD", $sformatf("frame start at clock %0d is too close to the jump at clock %0d",
                                                    slot, next_jump));
                    end

                opened = first > 0;
                offset = -2;
                slot = start_memory[first] + latency + FRAME_WORDS * offset;
                while (offset <= last - first && slot <= next_jump) begin
                    if (slot >= free && slot >= 0) begin
                        plan_words(slot, FRAME_WORDS, offset < 0 ? -1 : first + offset, slot);
                        if (opened) begin
                            $display("restart at clock %0d (event %0d): %0s, then a %0d-word gap from clock %0d",
                                     start_memory[first], first, link_state, slot - free, free);
                            // +gap_offset moves the expected end of the gap, for the self-test
                            plan_words(free, slot - free + gap_offset, GAP, free);
                            opened = 1'b0;
                        end
                        if (offset >= 0)
                            placed_memory[first + offset] = 1'b1;
                        free = slot + FRAME_WORDS;
                    end
                    offset = offset + 1;
                    slot = slot + FRAME_WORDS;
                end

                if (opened)
                    $display("restart at clock %0d (event %0d): %0s, then no frame before the next restart",
                             start_memory[first], first, link_state);

                // the link at the next jump
                if (next_jump >= free)
                    link_state = "during a gap";
                else if (plan_owner[next_jump] < 0)
                    link_state = $sformatf("idle frame finished from word %0d", next_jump - plan_begin[next_jump]);
                else
                    link_state = $sformatf("frame of event %0d finished from word %0d", plan_owner[next_jump],
                                           next_jump - plan_begin[next_jump]);
                first = last + 1;
            end
            plan_end = free;
        end
    endtask

    function [15:0] expected_word(input integer index, input integer link, input integer word);
        begin
            if (!real_frame(index))
                expected_word = word == 0 ? MARKER : word == 1 ? IDLE_WORD_1 : word == 53 ? IDLE_CRC : 16'h0000;
            else
                expected_word = frame_memory[(index * LINKS + link) * FRAME_WORDS + word];
            if (flip_event >= 0 && index == flip_event && link == flip_link && word == flip_word)
                expected_word[flip_bit] = !expected_word[flip_bit];
        end
    endfunction

    // EVENT TIMER, MERGE STATE AND BIN COUNTS
    // After a jump the older events take no further step, so a cut window
    // leaves moving counts and rows of random data behind.
    integer clock = -1;
    integer current = 0;

    always @(posedge clk120) begin : stimulus
        integer phase, back, older, age, parity, bank, row;
        reg [127:0] moving;
        clock = clock + 1;
        while (start_of(current + 1) <= clock)
            current = current + 1;
        phase = clock - start_of(current);

        reset120 <= in_reset(clock);
        event_phase <= phase;
        event_number <= number_of(current);
        if (current == x_event)
            event_number <= 8'bx;               // a bad input of the self-test
        event_valid <= valid_of(current);
        resync <= phase == 0 && resync_of(current);

        for (back = 0; back < 4; back = back + 1) begin
            older = current - back;
            age = clock - start_of(older);
            parity = number_of(older) % 2;
            if (older == swap_event)
                parity = 1 - parity;
            if (older >= 0 && clock < cut_of(older)) begin
                if (age == 55)
                    link_good[5 * parity +: 5] <= good_of(older);
                if (age == 61)
                    overflow_flag[parity] <= overflow_of(older);

                // the counts move during the window and settle at phase 120
                if (age >= 63 && age < 120)
                    for (bank = 0; bank < BANKS; bank = bank + 1) begin
                        moving = wide_noise(bank);
                        bin_count[108 * bank + 54 * parity +: 54] <= moving[53:0];
                    end
                if (age == 120)
                    for (bank = 0; bank < BANKS; bank = bank + 1)
                        for (row = 0; row < ROWS; row = row + 1)
                            bin_count[108 * bank + 54 * parity + 3 * row +: 3] <= code_of(older, bin_of(bank, row));

                if (age == 64)
                    write_rows(older, 1'b0);
                if (age == 121)
                    write_rows(older, 1'b1);
            end
        end
    end

    // BLOCK-RAM COPIES
    // Slot s of bank b, row r is entry 54 b + 18 s + r. Rows an event does
    // not touch keep what an older event or the power-up left there.
    reg [107:0] list_memory [0:BANKS*SLOTS*ROWS-1];
    reg [107:0] list_stage  [0:BANKS-1];
    integer     entry;

    task automatic write_rows(input integer index, input final_list);
        integer bank, row, item, slot, bin;
        reg [107:0] list;
        begin
            slot = number_of(index) % 3;
            for (bank = 0; bank < BANKS; bank = bank + 1)
                for (row = 0; row < ROWS; row = row + 1) begin
                    bin = bin_of(bank, row);
                    if (code_of(index, bin) != 3'd0) begin
                        list = wide_noise(bin);
                        if (final_list) begin
                            if (!garbage_spare)
                                list[107:99] = 9'd0;
                            list[98:96] = code_of(index, bin);
                            for (item = 0; item < 4; item = item + 1)
                                if (item < code_of(index, bin))
                                    list[24 * item +: 24] = cell_memory[(index * BINS + bin) * 4 + item];
                                else if (!garbage_tails)
                                    list[24 * item +: 24] = 24'd0;
                        end
                        list_memory[(bank * SLOTS + slot) * ROWS + row] <= list;
                    end
                end
        end
    endtask

    always @(posedge clk120) begin : block_ram
        integer bank, slot, row;
        for (bank = 0; bank < BANKS; bank = bank + 1) begin
            slot = list_address[7 * bank + 5 +: 2];
            row = list_address[7 * bank +: 5];
            if (slot >= SLOTS || row >= ROWS)
                list_stage[bank] <= wide_read_noise(bank);
            else
                list_stage[bank] <= list_memory[(bank * SLOTS + slot) * ROWS + row];
            list_data[108 * bank +: 108] <= list_stage[bank];
        end

    end

    // SCLK RESETS
    always @(posedge sclk_left)
        sclk_left_reset <= clock_at($time) < LEFT_RESET_END;

    always @(posedge sclk_right)
        sclk_right_reset <= clock_at($time) < RIGHT_RESET_END;

    // FRAME CHECK
    // A word sampled at an SCLK edge was on tx_d in the clock before.
    integer check_from = 0;
    integer check_until = 0;
    integer frames_judged [0:LINKS-1];
    integer event_frames_judged = 0;
    integer frames_planned = 0;
    integer event_frames_planned = 0;
    integer first_start = -1;
    integer gap_words_judged = 0;

    function [15:0] word_of_lanes(input [15:0] lanes);
        integer lane, position;
        begin
            for (lane = 0; lane < 4; lane = lane + 1)
                for (position = 0; position < 4; position = position + 1)
                    word_of_lanes[4 * lane + 3 - position] = lanes[4 * lane + position];
        end
    endfunction

    function broken(input integer first_clock);
        broken = reset_start >= 0 && first_clock < reset_start + CUT_CLOCKS && first_clock + FRAME_WORDS > reset_start;
    endfunction

    task automatic observe(input integer link, input [15:0] lanes, input start, input integer sampled);
        integer index, word;
        reg [15:0] seen, expected;
        begin
            if (sampled >= (link < 2 ? LEFT_RESET_END : RIGHT_RESET_END) && (^lanes === 1'bx || ^start === 1'bx))
                unknown(3 + link, $sformatf("link %0d lanes %h start %b", link, lanes, start));
            if (start === 1'b1 && first_start < 0 && sampled >= check_from) begin
                first_start = sampled;
                $display("first frame start judged: clock %0d, phase %0d of event %0d", sampled,
                         sampled - FRAME_WORDS * floor_divide(sampled - latency, FRAME_WORDS),
                         floor_divide(sampled - latency, FRAME_WORDS));
            end
            if (sampled >= check_from && sampled < check_until) begin
                seen = word_of_lanes(lanes);
                index = plan_owner[sampled];
                word = sampled - plan_begin[sampled];
                if (index == UNPLANNED)
                    fail("GUARD", $sformatf("link %0d has no planned word", link));
                else if (index == GAP) begin
                    if (start !== 1'b0 || seen !== 16'h0000)
                        fail("GAP", $sformatf("link %0d word %0d of the gap from clock %0d is %h with frame start %b",
                                              link, word, plan_begin[sampled], seen, start));
                    gap_words_judged = gap_words_judged + 1;
                end else if (!broken(plan_begin[sampled])) begin
                    expected = expected_word(index, link, word);
                    if (start !== (word == 0))
                        fail("START", $sformatf("link %0d frame start %b at word %0d of event %0d", link, start, word,
                                                index));
                    if (seen !== expected)
                        fail("WORD", $sformatf("link %0d event %0d (number %0d, %0s) word %0d is %h, expected %h",
                                               link, index, number_of(index), real_frame(index) ? "event" : "idle",
                                               word, seen, expected));
                    if (word == FRAME_WORDS - 1) begin
                        frames_judged[link] = frames_judged[link] + 1;
                        if (real_frame(index))
                            event_frames_judged = event_frames_judged + 1;
                    end
                end
            end
        end
    endtask

    always @(posedge sclk_left) begin : left_side
        integer sampled;
        sampled = clock_at($time) - 1;
        observe(0, tx_d[15:0], tx_start[0], sampled);
        observe(1, tx_d[31:16], tx_start[1], sampled);
    end

    always @(posedge sclk_right) begin : right_side
        integer sampled;
        sampled = clock_at($time) - 1;
        observe(2, tx_d[47:32], tx_start[2], sampled);
        observe(3, tx_d[63:48], tx_start[3], sampled);
    end

    // clk120 outputs
    always @(posedge clk120) begin : outputs120
        reg [31:0] data;
        integer now;
        now = clock_at($time);
        if (now > RESET_END) begin
            if (^list_address === 1'bx)
                unknown(0, $sformatf("list_address %h", list_address));
            if (^reg_ack === 1'bx)
                unknown(1, "reg_ack unknown");
            data = reg_read_data;
            if (now == idle_read_flip)
                data[0] = !data[0];
            if (reg_ack !== 1'b1 && data !== 32'd0)
                fail("REG", $sformatf("read data %h without an acknowledge", data));
        end
    end

    // REGISTER BUS
    task automatic register_access(input write, input [15:0] address, input [31:0] value, output [31:0] data,
                                   output acknowledged);
        integer waited;
        begin
            @(posedge clk120);
            reg_request <= 1'b1;
            reg_write <= write;
            reg_address <= address;
            reg_write_data <= value;
            @(posedge clk120);
            reg_request <= 1'b0;
            acknowledged = 1'b0;
            data = 32'd0;
            waited = 0;
            while (!acknowledged && waited <= 16) begin
                if (reg_ack === 1'b1) begin
                    acknowledged = 1'b1;
                    data = reg_read_data;
                end else begin
                    @(posedge clk120);
                    waited = waited + 1;
                end
            end
            // waited counts clocks from the request clock to the acknowledge clock
            if (acknowledged && waited > ack_limit)
                fail("ACK", $sformatf("%h acknowledged %0d clocks after the request", address, waited));
            reg_write <= 1'b0;
            reg_address <= 16'h0000;
            reg_write_data <= 32'd0;
            @(posedge clk120);
        end
    endtask

    task automatic read_expect(input [15:0] address, input [31:0] expected, input string kind, input string name);
        reg [31:0] data;
        reg acknowledged;
        begin
            register_access(1'b0, address, 32'd0, data, acknowledged);
            if (!acknowledged)
                fail("ACK", $sformatf("no acknowledge for %s (%h)", name, address));
            else if (^data === 1'bx)
                unknown(2, $sformatf("%s reads %h", name, data));
            else if (data !== expected)
                fail(kind, $sformatf("%s reads %0d, expected %0d", name, data, expected));
        end
    endtask

    task automatic read_any(input [15:0] address, input string name);
        reg [31:0] data;
        reg acknowledged;
        begin
            register_access(1'b0, address, 32'd0, data, acknowledged);
            if (!acknowledged)
                fail("ACK", $sformatf("no acknowledge for %s (%h)", name, address));
            else if (^data === 1'bx)
                unknown(2, $sformatf("%s reads %h", name, data));
        end
    endtask

    task automatic clear_register(input [15:0] address, input string name);
        reg [31:0] data;
        reg acknowledged;
        begin
            register_access(1'b1, address, 32'd0, data, acknowledged);
            if (!acknowledged)
                fail("ACK", $sformatf("no acknowledge for the write of %s", name));
            read_expect(address, 32'd0, "REG", {name, " after clearing"});
        end
    endtask

    task automatic foreign_read;
        reg [31:0] data;
        reg acknowledged;
        begin
            register_access(1'b0, foreign_address, 32'd0, data, acknowledged);
            if (acknowledged)
                fail("REG", $sformatf("the formatter answered %h, outside its window", foreign_address[15:0]));
        end
    endtask

    // CASES
    `include "tb_format_cases.svh"

    // RUN
    initial begin : run
        integer seed, index, link, word, total_truncated, total_dropped, first_frame, last_frame, clock_index;
        reg [15:0] digest;
        string gap_text;
        gap_text = "";
        if (!$value$plusargs("case=%s", case_name)) begin
            $display("FAIL run: no +case given");
            $finish;
        end
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        latency = plusarg_or("latency", latency);
        flip_event = plusarg_or("flip_event", flip_event);
        flip_link = plusarg_or("flip_link", flip_link);
        flip_word = plusarg_or("flip_word", flip_word);
        flip_bit = plusarg_or("flip_bit", flip_bit);
        count_offset = plusarg_or("count_offset", count_offset);
        late_expected = plusarg_or("late_expected", late_expected);
        x_event = plusarg_or("x_event", x_event);
        swap_event = plusarg_or("swap_event", swap_event);
        end_early = plusarg_or("end_early", end_early);
        ack_limit = plusarg_or("ack_limit", ack_limit);
        foreign_address = plusarg_or("foreign_address", foreign_address);
        idle_read_flip = plusarg_or("idle_read_flip", idle_read_flip);
        crc_example = plusarg_or("crc_example", crc_example);
        gap_offset = plusarg_or("gap_offset", gap_offset);
        resync_ignored = plusarg_or("resync_ignored", resync_ignored);
        jump_phase = plusarg_or("jump_phase", jump_phase);
        if (plusarg_or("lag_left", 0) < 0 || plusarg_or("lag_left", 0) >= HALF || plusarg_or("lag_right", 0) < 0
            || plusarg_or("lag_right", 0) >= HALF) begin
            $display("FAIL %s: SCLK lags must lie in 0 to %0d ps", case_name, HALF - 1);
            $finish;
        end
        case_state = xorshift(32'h9E3779B9 ^ seed);
        for (index = 0; index < case_name.len(); index = index + 1)
            case_state = xorshift(case_state ^ case_name[index]);
        noise_state = xorshift(case_state ^ 32'h5A5A5A5A);
        read_noise_state = xorshift(noise_state ^ 32'h00FF00FF);
        for (entry = 0; entry < BANKS * SLOTS * ROWS; entry = entry + 1)
            list_memory[entry] = wide_noise(entry);

        check_golden;
        make_case(case_name);
        if (events == 0) begin
            $display("FAIL %s: no such case", case_name);
            $finish;
        end
        for (index = 0; index < TAIL_EVENTS; index = index + 1)
            new_event(1'b0);
        plan_link;

        // expectations
        total_truncated = 0;
        total_dropped = 0;
        digest = 16'hFFFF;
        for (index = 0; index < events; index = index + 1) begin
            build_frame(index);
            // word 53 is left out, because a CRC run over a frame and its own
            // CRC ends in a value that does not depend on the frame
            for (word = 0; word < LINKS * FRAME_WORDS; word = word + 1)
                if (word % FRAME_WORDS != FRAME_WORDS - 1)
                    digest = crc_word(digest, frame_memory[index * LINKS * FRAME_WORDS + word]);
            if (real_frame(index)) begin
                total_truncated = total_truncated + truncated_memory[index];
                total_dropped = total_dropped + dropped_memory[index];
            end
        end
        first_frame = floor_divide(SETTLE - latency + FRAME_WORDS - 1, FRAME_WORDS);
        last_frame = events - 1 - end_early;
        check_from = FRAME_WORDS * first_frame + latency;
        check_until = start_of(last_frame) + latency + FRAME_WORDS;
        for (link = 0; link < LINKS; link = link + 1)
            frames_judged[link] = 0;
        // a frame is counted at its last word, which +gap_offset leaves in place
        for (clock_index = check_from; clock_index < plan_end; clock_index = clock_index + 1)
            if (plan_owner[clock_index] >= -1 && clock_index - plan_begin[clock_index] == FRAME_WORDS - 1
                && plan_begin[clock_index] >= check_from && !broken(plan_begin[clock_index])) begin
                frames_planned = frames_planned + LINKS;
                if (real_frame(plan_owner[clock_index]))
                    event_frames_planned = event_frames_planned + LINKS;
            end
        $display("case %s: seed %0d, %0d events, %0d event frames and %0d frames to judge, %0d truncated, %0d bins cut, digest %h",
                 case_name, seed, events, event_frames_planned, frames_planned, total_truncated, total_dropped, digest);

        // counters start from zero at configuration
        wait (clock == RESET_END + 8);
        read_expect(R_TRUNCATED, 32'd0, "COUNT", "truncated events at start");
        read_expect(R_TRUNCATED_BINS, 32'd0, "COUNT", "truncated bins at start");
        read_expect(R_LATE_CELLS, 32'd0, "LATE", "late cells at start");

        // a transfer in the first clock after a release is answered
        if (reset_start >= 0) begin
            wait (clock == reset_end - 1);
            read_any(R_LATE_CELLS, "late cells after the release");
        end

        wait (clock == check_until + 4);
        read_expect(R_TRUNCATED, total_truncated + count_offset, "COUNT", "truncated events");
        read_expect(R_TRUNCATED_BINS, total_dropped, "COUNT", "truncated bins");
        read_expect(R_LATE_CELLS, late_expected, "LATE", "late cells");
        foreign_read;
        clear_register(R_TRUNCATED, "truncated events");
        clear_register(R_TRUNCATED_BINS, "truncated bins");
        clear_register(R_LATE_CELLS, "late cells");

        // every planned frame must have been judged
        for (link = 0; link < LINKS; link = link + 1)
            frames_planned = frames_planned - frames_judged[link];
        if (frames_planned != 0)
            fail("GUARD", $sformatf("%0d planned frames were not judged", frames_planned));
        if (event_frames_judged != event_frames_planned)
            fail("GUARD", $sformatf("%0d of %0d event frames judged", event_frames_judged, event_frames_planned));

        x_summary;
        $display("KINDS WORD=%0d START=%0d GAP=%0d X=%0d REG=%0d ACK=%0d LATE=%0d COUNT=%0d GUARD=%0d GOLDEN=%0d",
                 word_errors, start_errors, gap_errors, x_errors, reg_errors, ack_errors, late_errors, count_errors,
                 guard_errors, golden_errors);
        if (gap_words_judged != 0)
            gap_text = $sformatf(" and %0d gap words", gap_words_judged);
        if (errors == 0)
            $display("PASS %s: %0d event frames, %0d frames%0s judged", case_name, event_frames_judged,
                     frames_judged[0] + frames_judged[1] + frames_judged[2] + frames_judged[3], gap_text);
        else
            $display("FAIL %s: %0d errors, first %s", case_name, errors, first_error);
        $finish;
    end

endmodule
