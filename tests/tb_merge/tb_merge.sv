// Merge network alone, judged at its bank write ports, held event state and registers against a rank model of its own.
`timescale 1ps/1ps

module tb_merge;

    // SIZES
    localparam integer LINKS        = 5;
    localparam integer LANES        = 5;
    localparam integer BANKS        = 16;
    localparam integer SLOTS        = 51;
    localparam integer RANKS        = 36;
    localparam integer EVENT_CLOCKS = 54;
    localparam integer ORBIT        = 198;
    localparam integer MAX_EVENTS   = 96;
    localparam integer MAX_RESETS   = 4;
    localparam integer MAX_WRITES   = 4096;

    // SCHEDULE
    // Event k has its phase 0 in clk120 clock 54 k. Events 0 and 1 carry no
    // cells, and the case events start at event 2.
    localparam integer FIRST_EVENT = 2;
    localparam integer POWER_RESET = 8;         // clocks of the power-up reset
    localparam integer FREE_RUN    = 6;         // clocks the timer runs unaligned after a release
    localparam integer WRITE_DELAY = 4;         // unpacker phase s + 6 to lane write phase s + 10
    localparam integer COUNT_FIRST = 61;        // accepted_count and overflow_flag held
    localparam integer COUNT_LAST  = 168;
    localparam integer GOOD_FIRST  = 56;        // link_good held
    localparam integer GOOD_LAST   = 162;
    localparam integer ADD_FIRST   = 62;        // phases in which a counter read may see either value
    localparam integer ADD_LAST    = 78;
    localparam integer ACK_LIMIT   = 8;
    localparam integer NO_TARGET   = 16;

    // REGISTERS
    localparam [15:0] BASE = 16'h2000;

    // CLOCK
    reg clk120 = 1'b0;
    always #4167 clk120 = ~clk120;

    // DUT
    reg          reset120 = 1'b1;
    reg  [5:0]   event_phase = 6'd0;
    reg  [7:0]   event_number = 8'd0;
    reg  [4:0]   cell_valid = 5'd0;
    reg  [49:0]  cell_id = 50'd0;
    reg  [69:0]  cell_energy = 70'd0;
    reg  [19:0]  cell_bank = 20'd0;
    reg  [24:0]  cell_row = 25'd0;
    reg  [4:0]   verdict = 5'd0;
    reg  [4:0]   verdict_strobe = 5'd0;
    reg          reg_request = 1'b0;
    reg          reg_write = 1'b0;
    reg  [15:0]  reg_address = 16'd0;
    reg  [31:0]  reg_write_data = 32'd0;

    wire [79:0]   lane_write;
    wire [319:0]  lane_address;
    wire [2319:0] lane_data;
    wire [191:0]  accepted_count;
    wire [9:0]    link_good;
    wire [1:0]    overflow_flag;
    wire          reg_ack;
    wire [31:0]   reg_read_data;

    merge_network #(
        .BASE (BASE)
    ) dut (
        .clk120         (clk120),
        .reset120       (reset120),
        .event_phase    (event_phase),
        .event_number   (event_number),
        .cell_valid     (cell_valid),
        .cell_id        (cell_id),
        .cell_energy    (cell_energy),
        .cell_bank      (cell_bank),
        .cell_row       (cell_row),
        .verdict        (verdict),
        .verdict_strobe (verdict_strobe),
        .lane_write     (lane_write),
        .lane_address   (lane_address),
        .lane_data      (lane_data),
        .accepted_count (accepted_count),
        .link_good      (link_good),
        .overflow_flag  (overflow_flag),
        .reg_request    (reg_request),
        .reg_write      (reg_write),
        .reg_address    (reg_address),
        .reg_write_data (reg_write_data),
        .reg_ack        (reg_ack),
        .reg_read_data  (reg_read_data)
    );

    // RANDOM NUMBERS
    // One xorshift generator per process, so both simulators draw the same
    // stimulus whatever order they run the processes in.
    reg [31:0] plan_state;
    reg [31:0] drive_state;
    reg [31:0] master_state;

    function automatic [31:0] xorshift(input [31:0] value);
        reg [31:0] x;
        begin
            x = value;
            x = x ^ (x << 13);
            x = x ^ (x >> 17);
            x = x ^ (x << 5);
            xorshift = x;
        end
    endfunction

    function automatic integer plan_below(input integer limit);
        begin
            plan_state = xorshift(plan_state);
            plan_below = plan_state % limit;
        end
    endfunction

    function automatic [31:0] drive_word(input integer unused);
        begin
            drive_state = xorshift(drive_state);
            drive_word = drive_state;
        end
    endfunction

    function automatic [31:0] master_word(input integer unused);
        begin
            master_state = xorshift(master_state);
            master_word = master_state;
        end
    endfunction

    // EVENT PLAN
    // Cell (k, s, l) is at index (51 k + s) * 5 + l.
    reg        plan_valid  [0:MAX_EVENTS*SLOTS*LINKS-1];
    reg [6:0]  plan_address[0:MAX_EVENTS*SLOTS*LINKS-1];
    reg [13:0] plan_energy [0:MAX_EVENTS*SLOTS*LINKS-1];
    reg [3:0]  plan_bank   [0:MAX_EVENTS*SLOTS*LINKS-1];
    reg [4:0]  plan_row    [0:MAX_EVENTS*SLOTS*LINKS-1];
    reg [4:0]  plan_good   [0:MAX_EVENTS-1];
    integer    events;                          // events in the run, trailing empty ones included
    integer    first_number;
    integer    reset_start [0:MAX_RESETS-1];
    integer    reset_length[0:MAX_RESETS-1];
    integer    resets;
    integer    end_clock;
    reg [8*24-1:0] case_name;

    function automatic integer cell_index(input integer k, input integer s, input integer l);
        cell_index = (k * SLOTS + s) * LINKS + l;
    endfunction

    function automatic integer number_of(input integer k);
        number_of = (first_number - FIRST_EVENT + k + 2 * ORBIT) % ORBIT;
    endfunction

    task automatic clear_plan;
        integer index;
        begin
            for (index = 0; index < MAX_EVENTS * SLOTS * LINKS; index = index + 1) begin
                plan_valid[index]   = 1'b0;
                plan_address[index] = 7'd0;
                plan_energy[index]  = 14'd0;
                plan_bank[index]    = 4'd0;
                plan_row[index]     = 5'd0;
            end
            for (index = 0; index < MAX_EVENTS; index = index + 1)
                plan_good[index] = 5'b11111;
            resets = 0;
        end
    endtask

    task automatic put_cell(input integer k, input integer s, input integer l, input integer bank, input integer row,
                            input integer energy);
        integer index;
        begin
            index = cell_index(k, s, l);
            plan_valid[index]   = 1'b1;
            plan_address[index] = plan_below(128);
            plan_energy[index]  = energy;
            plan_bank[index]    = bank;
            plan_row[index]     = row;
        end
    endtask

    task automatic put_random(input integer k, input integer s, input integer l, input integer bank);
        integer row, energy;
        begin
            row = plan_below(18);
            energy = 1 + plan_below(16383);
            put_cell(k, s, l, bank, row, energy);
        end
    endtask

    // GOLDEN STATE
    // Filled while the cells are driven. ranked counts the cells of the
    // event seen so far per bank.
    reg        armed   [0:MAX_EVENTS-1];        // phase 0 seen on the schedule
    reg        cut     [0:MAX_EVENTS-1];        // a reset fell in its cells
    reg        full    [0:MAX_EVENTS-1];        // every slot and the verdicts delivered
    integer    ranked  [0:MAX_EVENTS*BANKS-1];
    integer    dropped [0:MAX_EVENTS*BANKS-1];
    integer    judged_clocks[0:MAX_EVENTS-1];
    integer    last_reset;

    function automatic [5:0] accepted_of(input integer k, input integer b);
        accepted_of = ranked[k * BANKS + b] > RANKS ? RANKS : ranked[k * BANKS + b];
    endfunction

    function automatic any_drop(input integer k);
        integer b;
        begin
            any_drop = 1'b0;
            for (b = 0; b < BANKS; b = b + 1)
                if (dropped[k * BANKS + b] != 0)
                    any_drop = 1'b1;
        end
    endfunction

    // A reset that starts within the event's cells or its counter update
    // leaves its overflow count undecided.
    function automatic settled(input integer k);
        integer index;
        begin
            settled = full[k];
            for (index = 0; index < resets; index = index + 1)
                if (reset_start[index] >= 54 * k && reset_start[index] <= 54 * k + ADD_LAST + 1)
                    settled = 1'b0;
        end
    endfunction

    // Expected lane writes by clock, sixteen deep.
    reg [79:0]   expect_write  [0:15];
    reg [319:0]  expect_address[0:15];
    reg [2319:0] expect_data   [0:15];
    integer      planned_writes;

    integer clock;
    integer lost_writes;
    integer lane_quiet_until;

    // FAULTS AND OPTIONS
    integer fault_write, fault_address, fault_data, fault_extra;
    integer count_offset, flag_fault, good_fault, counter_offset, keep_offset, golden_fault;
    integer ack_limit, foreign_address, hidden_request, idle_expect, target_fault, end_early, unknown_at;
    integer unknown_event_at, guard_plant, counter_shift, good_first;

    initial begin
        if (!$value$plusargs("fault_write=%d", fault_write)) fault_write = -1;
        if (!$value$plusargs("fault_address=%d", fault_address)) fault_address = -1;
        if (!$value$plusargs("fault_data=%d", fault_data)) fault_data = -1;
        if (!$value$plusargs("fault_extra=%d", fault_extra)) fault_extra = -1;
        if (!$value$plusargs("count_offset=%d", count_offset)) count_offset = 0;
        if (!$value$plusargs("flag_fault=%d", flag_fault)) flag_fault = 0;
        if (!$value$plusargs("good_fault=%d", good_fault)) good_fault = 0;
        if (!$value$plusargs("counter_offset=%d", counter_offset)) counter_offset = 0;
        if (!$value$plusargs("keep_offset=%d", keep_offset)) keep_offset = 0;
        if (!$value$plusargs("golden_fault=%d", golden_fault)) golden_fault = 0;
        if (!$value$plusargs("ack_limit=%d", ack_limit)) ack_limit = ACK_LIMIT;
        if (!$value$plusargs("foreign_address=%d", foreign_address)) foreign_address = -1;
        if (!$value$plusargs("hidden_request=%d", hidden_request)) hidden_request = -1;
        if (!$value$plusargs("idle_expect=%d", idle_expect)) idle_expect = 0;
        if (!$value$plusargs("target_fault=%d", target_fault)) target_fault = 0;
        if (!$value$plusargs("end_early=%d", end_early)) end_early = 0;
        if (!$value$plusargs("unknown_at=%d", unknown_at)) unknown_at = -1;
        if (!$value$plusargs("unknown_event_at=%d", unknown_event_at)) unknown_event_at = -1;
        if (!$value$plusargs("guard_plant=%d", guard_plant)) guard_plant = 0;
        if (!$value$plusargs("counter_shift=%d", counter_shift)) counter_shift = 0;
    end

    // ERRORS
    integer errors_write, errors_count, errors_flag, errors_good, errors_counter, errors_ack, errors_reg;
    integer errors_keep, errors_golden, errors_guard, errors_unknown;
    integer printed;

    task automatic fail(input [8*8-1:0] kind, input [8*160-1:0] text);
        begin
            if (printed < 12)
                $display("ERROR %0s clock %0d: %0s", kind, clock, text);
            printed = printed + 1;
            case (kind)
                "WRITE":   errors_write   = errors_write + 1;
                "COUNT":   errors_count   = errors_count + 1;
                "FLAG":    errors_flag    = errors_flag + 1;
                "GOOD":    errors_good    = errors_good + 1;
                "COUNTER": errors_counter = errors_counter + 1;
                "ACK":     errors_ack     = errors_ack + 1;
                "REG":     errors_reg     = errors_reg + 1;
                "KEEP":    errors_keep    = errors_keep + 1;
                "GOLDEN":  errors_golden  = errors_golden + 1;
                "UNKNOWN": errors_unknown = errors_unknown + 1;
                default:   errors_guard   = errors_guard + 1;
            endcase
        end
    endtask

    // DRIVER
    // Every input is driven at the rising edge with nonblocking
    // assignments. Fields of an idle link and the verdict outside its
    // strobe carry random data.
    reg        running;
    reg        scheduled;
    integer    free_count;
    integer    run_count [0:BANKS-1];
    reg [31:0] digest;
    integer    cells_sent;

    function automatic [31:0] mix(input [31:0] value, input [31:0] word);
        mix = (value ^ word) * 32'h0100_0193;
    endfunction

    function automatic integer reset_span(input integer t);
        integer index;
        begin
            reset_span = 0;
            for (index = 0; index < resets; index = index + 1)
                if (t == reset_start[index])
                    reset_span = reset_length[index];
        end
    endfunction

    function automatic in_reset(input integer t);
        integer index;
        begin
            in_reset = t < POWER_RESET;
            for (index = 0; index < resets; index = index + 1)
                if (t >= reset_start[index] && t < reset_start[index] + reset_length[index])
                    in_reset = 1'b1;
        end
    endfunction

    always @(posedge clk120) begin : driver
        integer    k, phase, slot, owner, l, b, r, lane, index, ring;
        reg        next_reset;
        reg [5:0]  next_phase;
        reg [7:0]  next_number;
        reg [4:0]  next_valid, next_verdict, next_strobe;
        reg [49:0] next_id;
        reg [69:0] next_energy;
        reg [19:0] next_bank;
        reg [24:0] next_row;
        reg [31:0] junk;

        clock = clock + 1;
        next_reset = in_reset(clock);
        k = clock / EVENT_CLOCKS;
        phase = clock % EVENT_CLOCKS;
        ring = (clock + WRITE_DELAY) % 16;
        expect_write[ring]   = 80'd0;
        expect_address[ring] = 320'd0;
        expect_data[ring]    = 2320'd0;

        // event timer
        if (next_reset) begin
            if (!in_reset(clock - 1))
                lane_quiet_until = clock + reset_span(clock) + WRITE_DELAY;
            last_reset = clock;
            scheduled = 1'b0;
            free_count = 0;
            next_phase = 6'd0;
            next_number = 8'd0;
            for (index = 0; index < MAX_EVENTS; index = index + 1)
                if (armed[index] && !full[index])
                    cut[index] = 1'b1;
        end else if (!scheduled && free_count < FREE_RUN) begin
            next_phase = free_count;
            next_number = 8'd0;
            free_count = free_count + 1;
        end else begin
            scheduled = 1'b1;
            next_phase = phase;
            next_number = number_of(k);
        end
        if (scheduled && phase == 0 && k < MAX_EVENTS)
            armed[k] = 1'b1;
        if (phase == 6)
            for (b = 0; b < BANKS; b = b + 1)
                run_count[b] = 0;

        // cells, slot s of event k at phase s + 6
        slot = phase >= 6 ? phase - 6 : phase + 48;
        owner = phase >= 6 ? k : k - 1;
        next_valid = 5'd0;
        junk = drive_word(0);
        next_id = {junk[17:0], drive_word(0)};
        next_energy[31:0] = drive_word(0);
        next_energy[63:32] = drive_word(0);
        next_energy[69:64] = junk[23:18];
        junk = drive_word(0);
        next_bank = junk[19:0];
        next_row = {junk[31:20], drive_word(0)};
        if (scheduled && (phase >= 6 || phase <= 2) && owner >= 0 && owner < events && armed[owner] && !cut[owner]) begin
            for (l = 0; l < LINKS; l = l + 1) begin
                index = cell_index(owner, slot, l);
                if (plan_valid[index]) begin
                    b = plan_bank[index];
                    next_valid[l] = 1'b1;
                    next_id[10*l +: 10] = 128 * l + plan_address[index];
                    next_energy[14*l +: 14] = plan_energy[index];
                    next_bank[4*l +: 4] = plan_bank[index];
                    next_row[5*l +: 5] = plan_row[index];
                    r = run_count[b];
                    run_count[b] = r + 1;
                    ranked[owner * BANKS + b] = r + 1;
                    cells_sent = cells_sent + 1;
                    if (r < RANKS) begin
                        lane = r % 5;
                        expect_write[ring][5*b + lane] = 1'b1;
                        expect_address[ring][20*b + 4*lane +: 4] = {number_of(owner) % 2 == 1, 3'(r / 5)};
                        expect_data[ring][145*b + 29*lane +: 29] = {plan_row[index], 10'(128 * l + plan_address[index]),
                                                                    plan_energy[index]};
                        planned_writes = planned_writes + 1;
                        if (planned_writes == fault_write)
                            expect_write[ring][5*b + (lane + 1) % 5] = 1'b1;
                        if (planned_writes == fault_address)
                            expect_address[ring][20*b + 4*lane + 3] = ~expect_address[ring][20*b + 4*lane + 3];
                        if (planned_writes == fault_data)
                            expect_data[ring][145*b + 29*lane] = ~expect_data[ring][145*b + 29*lane];
                    end else begin
                        dropped[owner * BANKS + b] = dropped[owner * BANKS + b] + 1;
                    end
                end
            end
        end
        if (clock == fault_extra)
            expect_write[ring][0] = 1'b1;

        // verdicts of event k - 1 at its phase 55
        next_verdict = drive_word(0);
        next_strobe = 5'd0;
        if (scheduled && phase == 1 && k >= 1 && k - 1 < events && armed[k - 1] && !cut[k - 1]) begin
            next_verdict = plan_good[k - 1];
            next_strobe = 5'b11111;
            full[k - 1] = 1'b1;
        end

        digest = mix(digest, {next_reset, next_phase, next_number, next_valid, next_verdict, next_strobe, 6'd0});
        if (next_valid != 5'd0) begin
            digest = mix(digest, next_id[31:0]);
            digest = mix(digest, {next_id[49:32], next_bank[13:0]});
            digest = mix(digest, next_energy[31:0]);
            digest = mix(digest, next_energy[63:32]);
            digest = mix(digest, {next_energy[69:64], next_row, next_bank[19:14], 15'd0});
        end

        if (running) begin
            reset120       <= next_reset;
            event_phase    <= next_phase;
            event_number   <= next_number;
            cell_valid     <= next_valid;
            cell_id        <= next_id;
            cell_energy    <= next_energy;
            cell_bank      <= next_bank;
            cell_row       <= next_row;
            verdict        <= next_verdict;
            verdict_strobe <= next_strobe;
        end
    end

    // OUTPUT CHECKS
    // Outputs are sampled at the falling edge, in the middle of the clock
    // they belong to.
    integer writes_checked, counts_checked, goods_checked;

    always @(negedge clk120) begin : output_check
        integer    ring, b, lane, p, k, first, index;
        reg [79:0] seen_write;
        reg [5:0]  seen_count, want_count;
        reg [4:0]  want_good;
        reg        want_flag;
        reg [3:0]  seen_address, want_address;
        reg [28:0] seen_data, want_data;
        reg [1:0]  seen_flag;
        reg [9:0]  seen_good;
        reg        seen_ack;
        reg [8*160-1:0] text;

        if (running && clock >= POWER_RESET) begin
            ring = clock % 16;
            seen_write = lane_write;
            seen_flag  = overflow_flag;
            seen_good  = link_good;
            seen_ack   = reg_ack;
            if (clock == unknown_at)
                seen_ack = 1'bx;
            if (clock == unknown_event_at)
                seen_flag = 2'bx0;

            // unknown bits
            if ((^{seen_write, accepted_count, seen_good, seen_flag, reg_read_data}) === 1'bx && !in_reset(clock))
                fail("UNKNOWN", "an event output holds an unknown bit");
            if (seen_ack === 1'bx)
                fail("UNKNOWN", "reg_ack unknown");

            // lane writes
            if (clock <= lane_quiet_until || in_reset(clock)) begin
                for (index = 0; index < 80; index = index + 1)
                    lost_writes = lost_writes + expect_write[ring][index];
            end else begin
                for (b = 0; b < BANKS; b = b + 1)
                    for (lane = 0; lane < LANES; lane = lane + 1) begin
                        if (seen_write[5*b + lane] !== expect_write[ring][5*b + lane]) begin
                            $sformat(text, "bank %0d lane %0d write %b, expected %b", b, lane, seen_write[5*b + lane],
                                     expect_write[ring][5*b + lane]);
                            fail("WRITE", text);
                        end else if (seen_write[5*b + lane]) begin
                            seen_address = lane_address[20*b + 4*lane +: 4];
                            want_address = expect_address[ring][20*b + 4*lane +: 4];
                            seen_data = lane_data[145*b + 29*lane +: 29];
                            want_data = expect_data[ring][145*b + 29*lane +: 29];
                            if (seen_address !== want_address) begin
                                $sformat(text, "bank %0d lane %0d address %h, expected %h", b, lane, seen_address,
                                         want_address);
                                fail("WRITE", text);
                            end
                            if (seen_data !== want_data) begin
                                $sformat(text, "bank %0d lane %0d data %h, expected %h", b, lane, seen_data, want_data);
                                fail("WRITE", text);
                            end
                            writes_checked = writes_checked + 1;
                        end
                    end
            end

            // accepted counts and overflow flags, then link verdicts
            first = (clock - COUNT_LAST) / EVENT_CLOCKS - 1;
            for (k = first; k <= first + 4; k = k + 1) begin
                p = clock - EVENT_CLOCKS * k;
                if (k >= 0 && k < events && full[k] && last_reset < EVENT_CLOCKS * k) begin
                    if (p >= COUNT_FIRST && p <= COUNT_LAST) begin
                        for (b = 0; b < BANKS; b = b + 1) begin
                            seen_count = accepted_count[12*b + 6*(number_of(k) % 2) +: 6];
                            want_count = accepted_of(k, b) + count_offset;
                            if (seen_count !== want_count) begin
                                $sformat(text, "event %0d (number %0d) phase %0d bank %0d accepted_count %0d, expected %0d",
                                         k, number_of(k), p, b, seen_count, want_count);
                                fail("COUNT", text);
                            end
                        end
                        want_flag = any_drop(k) ^ (flag_fault != 0);
                        if (seen_flag[number_of(k) % 2] !== want_flag) begin
                            $sformat(text, "event %0d phase %0d overflow_flag %b, expected %b", k, p,
                                     seen_flag[number_of(k) % 2], want_flag);
                            fail("FLAG", text);
                        end
                        counts_checked = counts_checked + 1;
                        judged_clocks[k] = judged_clocks[k] + 1;
                    end
                    if (p >= good_first && p <= GOOD_LAST) begin
                        want_good = plan_good[k] ^ good_fault;
                        if (seen_good[5*(number_of(k) % 2) +: 5] !== want_good) begin
                            $sformat(text, "event %0d phase %0d link_good %b, expected %b", k, p,
                                     seen_good[5*(number_of(k) % 2) +: 5], want_good);
                            fail("GOOD", text);
                        end
                        goods_checked = goods_checked + 1;
                    end
                end
            end
        end
    end

    // REGISTER MASTER
    // The master acts 1 ps after the falling edge, so the checks of that
    // edge have run. A request is high for one rising edge and its clock is
    // the one in which it is high at that edge.
    reg        outstanding;
    integer    request_clock;
    integer    ack_clock;
    reg [31:0] ack_data;
    integer    requests;
    integer    idle_checks;
    integer    clear_clock[0:BANKS-1];
    integer    exact_reads, bounded_reads, keep_checks, release_reads, silent_checks;

    always @(negedge clk120) begin : register_check
        reg [31:0] want_idle;
        reg [8*160-1:0] text;
        if (running && clock >= POWER_RESET) begin
            if (reg_ack === 1'b1) begin
                if (!outstanding)
                    fail("REG", "acknowledge without a request");
                outstanding = 1'b0;
                ack_clock = clock;
                ack_data = reg_read_data;
            end else begin
                want_idle = idle_expect != 0 && idle_checks == 100 ? 32'd1 : 32'd0;
                if (reg_read_data !== want_idle) begin
                    $sformat(text, "read data %h without an acknowledge", reg_read_data);
                    fail("REG", text);
                end
                idle_checks = idle_checks + 1;
            end
        end
    end

    task automatic junk_bus;
        reg [31:0] word;
        begin
            word = master_word(0);
            reg_write = word[0];
            reg_address = word[31:16];
            reg_write_data = master_word(0);
        end
    endtask

    task automatic next_fall;
        begin
            @(negedge clk120);
            #1;
        end
    endtask

    task automatic wait_clock(input integer t);
        begin
            while (clock < t)
                next_fall;
        end
    endtask

    // One transfer. acked is 0 when no acknowledge came in 16 clocks.
    task automatic transfer(input write, input [15:0] address, input [31:0] data, output acked, output [31:0] value,
                            output integer asked, output integer answered);
        integer waited;
        begin
            reg_request = 1'b1;
            reg_write = write;
            reg_address = address;
            reg_write_data = data;
            requests = requests + 1;
            outstanding = requests != hidden_request;
            asked = clock;
            ack_clock = -1;
            next_fall;
            reg_request = 1'b0;
            waited = 1;
            while (ack_clock < 0 && waited < NO_TARGET) begin
                next_fall;
                waited = waited + 1;
            end
            acked = ack_clock >= 0;
            answered = ack_clock;
            value = ack_data;
            outstanding = 1'b0;
            junk_bus;
            next_fall;
        end
    endtask

    // Counter bounds of bank b for a read asked in clock asked and
    // answered in clock answered.
    task automatic counter_bounds(input integer b, input integer asked, input integer answered, output integer low,
                                  output integer high);
        integer k, start;
        begin
            low = 0;
            high = 0;
            for (k = 0; k < events; k = k + 1) begin
                start = EVENT_CLOCKS * k;
                if (settled(k)) begin
                    if (start + ADD_FIRST > clear_clock[b] && start + ADD_LAST < asked)
                        low = low + dropped[k * BANKS + b];
                    if (start + ADD_FIRST > clear_clock[b] && start + ADD_FIRST <= answered)
                        high = high + dropped[k * BANKS + b];
                end else if (armed[k] && start > clear_clock[b] && start <= answered) begin
                    high = high + dropped[k * BANKS + b];
                end
            end
        end
    endtask

    task automatic read_counter(input integer b, output [31:0] value);
        reg        acked;
        integer    asked, answered, low, high;
        reg [8*160-1:0] text;
        begin
            transfer(1'b0, BASE + 16 * b + counter_shift, 32'd0, acked, value, asked, answered);
            if (!acked) begin
                $sformat(text, "no acknowledge for the overflow counter of bank %0d", b);
                fail("ACK", text);
            end else begin
                if (answered - asked > ack_limit) begin
                    $sformat(text, "bank %0d counter acknowledged %0d clocks after its request", b, answered - asked);
                    fail("ACK", text);
                end
                counter_bounds(b, asked, answered, low, high);
                low = low + counter_offset;
                high = high + counter_offset;
                if (value < low || value > high) begin
                    $sformat(text, "bank %0d overflow reads %0d, expected %0d to %0d", b, value, low, high);
                    fail("COUNTER", text);
                end
                if (low == high)
                    exact_reads = exact_reads + 1;
                else
                    bounded_reads = bounded_reads + 1;
            end
        end
    endtask

    task automatic clear_counter(input integer b);
        reg        acked;
        reg [31:0] value;
        integer    asked, answered;
        reg [8*160-1:0] text;
        begin
            transfer(1'b1, BASE + 16 * b, 32'd0, acked, value, asked, answered);
            if (!acked || answered - asked > ack_limit) begin
                $sformat(text, "clear of bank %0d not acknowledged within %0d clocks", b, ack_limit);
                fail("ACK", text);
            end
            clear_clock[b] = acked ? answered : clock;
        end
    endtask

    task automatic expect_silence(input [15:0] address, input write);
        reg        acked;
        reg [31:0] value;
        integer    asked, answered;
        reg [8*160-1:0] text;
        begin
            transfer(write, address, write ? 32'd0 : master_word(0), acked, value, asked, answered);
            if (acked) begin
                $sformat(text, "address %h outside its registers acknowledged", address);
                fail("REG", text);
            end
            silent_checks = silent_checks + 1;
        end
    endtask

    // Waits for a phase of the schedule in which no counter can change
    // during a transfer.
    task automatic quiet_phase;
        begin
            while (clock % EVENT_CLOCKS < 28 || clock % EVENT_CLOCKS > 44)
                next_fall;
        end
    endtask

    `include "tb_merge_cases.svh"

    // RUN
    integer seed;

    initial begin : main
        integer index;
        integer judged, expected_judged, min_writes;
        reg [31:0] value;
        reg [8*160-1:0] text;

        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("case=%s", case_name)) case_name = "single_cell";
        plan_state = 32'h9E37_79B9 ^ seed;
        drive_state = 32'h85EB_CA6B ^ (seed * 3);
        master_state = 32'hC2B2_AE35 ^ (seed * 7);
        clock = -1;
        running = 1'b0;
        scheduled = 1'b0;
        free_count = 0;
        last_reset = 0;
        digest = 32'd0;
        cells_sent = 0;
        planned_writes = 0;
        writes_checked = 0;
        counts_checked = 0;
        goods_checked = 0;
        lane_quiet_until = -1;
        lost_writes = 0;
        printed = 0;
        errors_write = 0; errors_count = 0; errors_flag = 0; errors_good = 0; errors_counter = 0; errors_ack = 0;
        errors_reg = 0; errors_keep = 0; errors_golden = 0; errors_guard = 0; errors_unknown = 0;
        outstanding = 1'b0;
        requests = 0;
        idle_checks = 0;
        exact_reads = 0; bounded_reads = 0; keep_checks = 0; release_reads = 0; silent_checks = 0;
        for (index = 0; index < BANKS; index = index + 1)
            clear_clock[index] = 0;
        for (index = 0; index < MAX_EVENTS; index = index + 1) begin
            armed[index] = 1'b0;
            cut[index] = 1'b0;
            full[index] = 1'b0;
            judged_clocks[index] = 0;
        end
        for (index = 0; index < MAX_EVENTS * BANKS; index = index + 1) begin
            ranked[index] = 0;
            dropped[index] = 0;
        end
        for (index = 0; index < 16; index = index + 1) begin
            expect_write[index] = 80'd0;
            expect_address[index] = 320'd0;
            expect_data[index] = 2320'd0;
        end
        clear_plan;
        good_first = GOOD_FIRST;
        first_number = 10;
        events = 0;
        expected_judged = 0;
        min_writes = 1;

        plan_case(expected_judged, min_writes);
        if (events == 0 || events + 3 > MAX_EVENTS) begin
            fail("GUARD", "case has no events or too many");
            events = 1;
        end
        events = events + 3;                    // trailing empty events
        end_clock = EVENT_CLOCKS * (events - 1) + COUNT_LAST + 4 - EVENT_CLOCKS * end_early;

        running = 1'b1;
        junk_bus;
        next_fall;

        // power-up: clear every counter from the first clock after the release
        wait_clock(POWER_RESET);
        for (index = 0; index < BANKS; index = index + 1)
            clear_counter(index);
        for (index = 0; index < BANKS; index = index + 1)
            read_counter(index, value);

        run_case;

        wait_clock(end_clock);
        running = 1'b0;

        // guards
        judged = 0;
        for (index = FIRST_EVENT; index < events; index = index + 1)
            if (judged_clocks[index] == COUNT_LAST - COUNT_FIRST + 1)
                judged = judged + 1;
            else if (full[index] && untouched(index)) begin
                $sformat(text, "event %0d judged in %0d of %0d clocks", index, judged_clocks[index],
                         COUNT_LAST - COUNT_FIRST + 1);
                fail("GUARD", text);
            end
        if (expected_judged < 0)
            expected_judged = events - FIRST_EVENT;
        if (guard_plant == 1)
            expected_judged = expected_judged + 1;
        if (guard_plant == 2)
            min_writes = writes_checked + 1;
        if (guard_plant == 3)
            lost_writes = lost_writes - 1;
        if (guard_plant == 4)
            exact_reads = 0;
        if (judged < expected_judged) begin
            $sformat(text, "%0d events judged, the case plans %0d", judged, expected_judged);
            fail("GUARD", text);
        end
        if (writes_checked < min_writes) begin
            $sformat(text, "%0d lane writes checked, the case plans %0d", writes_checked, min_writes);
            fail("GUARD", text);
        end
        if (writes_checked != planned_writes - lost_writes) begin
            $sformat(text, "%0d lane writes checked of %0d planned", writes_checked, planned_writes - lost_writes);
            fail("GUARD", text);
        end
        if (exact_reads == 0)
            fail("GUARD", "no exact counter read");

        $display("case %0s: seed %0d, %0d events from number %0d, %0d cells, %0d resets, digest %h", case_name, seed,
                 events, first_number, cells_sent, resets, digest);
        $display("KINDS WRITE=%0d COUNT=%0d FLAG=%0d GOOD=%0d COUNTER=%0d ACK=%0d REG=%0d KEEP=%0d GOLDEN=%0d GUARD=%0d UNKNOWN=%0d",
                 errors_write, errors_count, errors_flag, errors_good, errors_counter, errors_ack, errors_reg,
                 errors_keep, errors_golden, errors_guard, errors_unknown);
        if (printed == 0)
            $display("PASS %0s: %0d events judged, %0d lane writes, %0d count clocks, %0d exact and %0d bounded counter reads, %0d silent addresses, %0d release reads",
                     case_name, judged, writes_checked, counts_checked, exact_reads, bounded_reads, silent_checks,
                     release_reads);
        else
            $display("FAIL %0s: %0d errors", case_name, printed);
        $finish;
    end

    // An event is judged in full when no reset starts between its phase 0
    // and the end of its held counts.
    function automatic untouched(input integer k);
        integer index;
        begin
            untouched = 1'b1;
            for (index = 0; index < resets; index = index + 1)
                if (reset_start[index] >= EVENT_CLOCKS * k && reset_start[index] <= EVENT_CLOCKS * k + COUNT_LAST)
                    untouched = 1'b0;
        end
    endfunction

endmodule
