// Spy memories alone, judged through their control registers and the ring read-out against a model of their own.
`timescale 1ps/1ps

module tb_spy;

    // SIZES
    localparam integer LINKS        = 5;
    localparam integer OUTPUTS      = 4;
    localparam integer RINGS        = 9;
    localparam integer SLOTS        = 96;
    localparam integer SLOT_WORDS   = 64;
    localparam integer FRAME_WORDS  = 54;
    localparam integer TAG_WORD     = 54;
    localparam integer EVENT_CLOCKS = 54;
    localparam integer ORBIT        = 198;
    localparam integer MAX_EVENTS   = 8000;

    // SCHEDULE
    // Event k has its phase 0 in clk120 clock 54 k, and the output frame of
    // event k starts at its phase 129 (phase 21 of event k + 2).
    localparam integer POWER_RESET   = 16;      // clk120 clocks of the power-up reset
    localparam integer FRAME_LAG     = 129;
    localparam integer VERDICT_PHASE = 55;
    localparam integer FLAG_PHASE    = 61;
    localparam integer ARM_FIRST     = 10;      // arms are sent in these phases only
    localparam integer ARM_LAST      = 40;
    localparam integer ACK_LIMIT     = 8;
    localparam integer NO_TARGET     = 16;

    // REGISTERS
    localparam [15:0] BASE     = 16'h4000;
    localparam [15:0] R_ARM    = BASE + 16'h00;
    localparam [15:0] R_STATUS = BASE + 16'h04;
    localparam [15:0] R_SLOTS  = BASE + 16'h08;

    // CLOCKS
    // clk_host runs 1.7 ns after clk120 at start and drifts against it,
    // since 8.000 ns and 8.334 ns have no common edge pattern.
    reg clk120 = 1'b0;
    reg clk_host = 1'b0;
    always #4167 clk120 = ~clk120;
    initial begin
        #1700;
        forever #4000 clk_host = ~clk_host;
    end

    // DUT
    reg          clk120_reset = 1'b1;
    reg          host_reset = 1'b1;
    reg  [5:0]   event_phase = 6'd0;
    reg  [7:0]   event_number = 8'd0;
    reg          event_valid = 1'b0;
    reg  [79:0]  link_word = 80'd0;
    reg  [4:0]   link_word_valid = 5'd0;
    reg  [4:0]   verdict = 5'd0;
    reg          verdict_strobe = 1'b0;
    reg  [1:0]   overflow_flag = 2'd0;
    reg  [63:0]  frame_word = 64'd0;
    reg          frame_start = 1'b0;
    reg  [3:0]   frame_idle = 4'hF;
    reg  [6:0]   spy_k = 7'd48;
    reg  [6:0]   k_input = 7'd48;             // spy_k as the spy control receives it
    reg          reg_request = 1'b0;
    reg          reg_write = 1'b0;
    reg  [15:0]  reg_address = 16'd0;
    reg  [31:0]  reg_write_data = 32'd0;
    reg          spy_request = 1'b0;
    reg          spy_write = 1'b0;
    reg  [19:0]  spy_address = 20'd0;

    wire         reg_ack;
    wire [31:0]  reg_read_data;
    wire         spy_ack;
    wire [31:0]  spy_read_data;

    spy #(
        .BASE (BASE)
    ) dut (
        .clk120          (clk120),
        .clk120_reset    (clk120_reset),
        .event_phase     (event_phase),
        .event_number    (event_number),
        .event_valid     (event_valid),
        .link_word       (link_word),
        .link_word_valid (link_word_valid),
        .verdict         (verdict),
        .verdict_strobe  (verdict_strobe),
        .overflow_flag   (overflow_flag),
        .frame_word      (frame_word),
        .frame_start     (frame_start),
        .frame_idle      (frame_idle),
        .spy_k           (k_input),
        .reg_request     (reg_request),
        .reg_write       (reg_write),
        .reg_address     (reg_address),
        .reg_write_data  (reg_write_data),
        .reg_ack         (reg_ack),
        .reg_read_data   (reg_read_data),
        .clk_host        (clk_host),
        .host_reset      (host_reset),
        .spy_request     (spy_request),
        .spy_write       (spy_write),
        .spy_address     (spy_address),
        .spy_ack         (spy_ack),
        .spy_read_data   (spy_read_data)
    );

    // RANDOM NUMBERS
    reg [31:0] plan_state;
    reg [31:0] pick_state;
    integer    seed;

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

    function automatic integer pick_below(input integer limit);
        begin
            pick_state = xorshift(pick_state);
            pick_below = pick_state % limit;
        end
    endfunction

    // Frame words come from a hash of event, link and word, so the model
    // needs no store of its own.
    function automatic [15:0] hash_word(input integer k, input integer link, input integer w);
        reg [31:0] x;
        begin
            x = 32'h2545_F491 ^ (k * 7919) ^ (link * 104729) ^ (w * 1299709) ^ (seed * 31);
            x = xorshift(xorshift(x | 32'd1));
            hash_word = x[15:0];
        end
    endfunction

    // EVENT PLAN
    reg        plan_valid    [0:MAX_EVENTS-1];
    reg [4:0]  plan_verdict  [0:MAX_EVENTS-1];      // high when good
    reg        plan_overflow [0:MAX_EVENTS-1];
    reg        plan_truncated[0:MAX_EVENTS-1];
    reg [7:0]  plan_status   [0:MAX_EVENTS*LINKS-1];
    reg [5:0]  plan_lost     [0:MAX_EVENTS*LINKS-1]; // first word without word_valid, 54 for none
    reg        plan_wrong    [0:MAX_EVENTS*LINKS-1]; // word 1 carries another event number
    integer    first_number;
    integer    events;
    reg [8*24-1:0] case_name;

    function automatic [7:0] number_of(input integer k);
        number_of = (first_number + k + ORBIT) % ORBIT;
    endfunction

    function automatic valid_of(input integer k);
        valid_of = k >= 0 && k < MAX_EVENTS ? plan_valid[k] : 1'b0;
    endfunction

    function automatic [7:0] flags_of(input integer k);
        flags_of = valid_of(k) ? {1'b0, ~plan_verdict[k], plan_overflow[k], plan_truncated[k]} : 8'h80;
    endfunction

    function automatic [15:0] input_word(input integer k, input integer l, input integer w);
        reg [7:0] number;
        begin
            number = number_of(k);
            if (plan_wrong[k * LINKS + l])
                number = number ^ 8'h5A;
            if (w == 0)
                input_word = 16'hC5A3;
            else if (w == 1)
                input_word = {number, plan_status[k * LINKS + l]};
            else
                input_word = hash_word(k, l, w);
        end
    endfunction

    function automatic [15:0] output_word(input integer k, input integer o, input integer w);
        begin
            if (w == 0)
                output_word = 16'hC5A3;
            else if (!valid_of(k))
                output_word = w == 1 ? 16'h0080 : w == 53 ? 16'h53A2 : 16'h0000;
            else if (w == 1)
                output_word = {number_of(k), flags_of(k)};
            else
                output_word = hash_word(k, 8 + o, w);
        end
    endfunction

    // Ring word w of the slot of event k as the interface document gives it.
    function automatic [17:0] expected_word(input integer ring, input integer k, input integer w);
        integer l;
        begin
            if (ring < LINKS) begin
                l = ring;
                if (w < FRAME_WORDS)
                    expected_word = {w < plan_lost[k * LINKS + l], w == 0, input_word(k, l, w)};
                else if (w == TAG_WORD)
                    expected_word = {plan_valid[k], plan_verdict[k][l], plan_status[k * LINKS + l], number_of(k)};
                else
                    expected_word = 18'd0;
            end else begin
                if (w < FRAME_WORDS)
                    expected_word = {!valid_of(k), w == 0, output_word(k, ring - LINKS, w)};
                else if (w == TAG_WORD)
                    expected_word = {valid_of(k), 1'b0, flags_of(k), number_of(k)};
                else
                    expected_word = 18'd0;
            end
        end
    endfunction

    task automatic clear_plan;
        integer k, l;
        begin
            for (k = 0; k < MAX_EVENTS; k = k + 1) begin
                plan_valid[k] = 1'b1;
                plan_verdict[k] = 5'b11111;
                plan_overflow[k] = 1'b0;
                plan_truncated[k] = 1'b0;
                for (l = 0; l < LINKS; l = l + 1) begin
                    plan_status[k * LINKS + l] = plan_below(256);
                    plan_lost[k * LINKS + l] = FRAME_WORDS;
                    plan_wrong[k * LINKS + l] = 1'b0;
                end
            end
            plan_valid[0] = 1'b0;
            plan_valid[1] = 1'b0;
        end
    endtask

    // Lost words and wrong event numbers. A link that loses its words has
    // an error for the event.
    task automatic plan_noise(input integer first, input integer last);
        integer k, l;
        begin
            for (k = first; k <= last; k = k + 1)
                for (l = 0; l < LINKS; l = l + 1) begin
                    if (plan_below(6) == 0) begin
                        plan_lost[k * LINKS + l] = plan_below(2) == 0 ? 0 : 1 + plan_below(53);
                        plan_verdict[k][l] = 1'b0;
                    end
                    plan_wrong[k * LINKS + l] = plan_below(8) == 0;
                end
        end
    endtask

    // Errors, overflow and truncation on random valid events.
    task automatic plan_faults(input integer first, input integer last, input integer share);
        integer k, l;
        begin
            for (k = first; k <= last; k = k + 1) begin
                if (plan_below(100) < share)
                    plan_verdict[k] = plan_below(31);
                plan_overflow[k] = plan_below(100) < share;
                plan_truncated[k] = plan_below(100) < share;
                for (l = 0; l < LINKS; l = l + 1)
                    if (plan_lost[k * LINKS + l] != FRAME_WORDS)
                        plan_verdict[k][l] = 1'b0;
            end
        end
    endtask

    // ERROR COUNTS
    integer errors_tag, errors_word, errors_trigger, errors_stop, errors_arm, errors_same, errors_ack, errors_reg;
    integer errors_golden, errors_unknown, errors_guard;
    integer printed;
    integer clock;                              // clk120 clock
    integer host_clock;

    task automatic fail(input [8*8-1:0] kind, input [8*200-1:0] text);
        begin
            if (printed < 16)
                $display("ERROR %0s clock %0d: %0s", kind, clock, text);
            printed = printed + 1;
            case (kind)
                "TAG":     errors_tag     = errors_tag + 1;
                "WORD":    errors_word    = errors_word + 1;
                "TRIGGER": errors_trigger = errors_trigger + 1;
                "STOP":    errors_stop    = errors_stop + 1;
                "ARM":     errors_arm     = errors_arm + 1;
                "SAME":    errors_same    = errors_same + 1;
                "ACK":     errors_ack     = errors_ack + 1;
                "REG":     errors_reg     = errors_reg + 1;
                "GOLDEN":  errors_golden  = errors_golden + 1;
                "UNKNOWN": errors_unknown = errors_unknown + 1;
                default:   errors_guard   = errors_guard + 1;
            endcase
        end
    endtask

    // SELF-TEST SWITCHES
    // +plant=NAME inverts the check of that name, so each check can be seen
    // to fail.
    reg [8*24-1:0] plant_name;

    function automatic planted(input [8*24-1:0] name);
        planted = plant_name == name;
    endfunction

    integer fault_tag, fault_output_tag, fault_word, fault_mark, fault_zero, fault_trigger, fault_stop;
    integer fault_count, fault_arm, fault_same, fault_golden, ack_limit, foreign_address, silent_ring;
    integer hidden_request, unknown_at, end_early, guard_plant;

    // STIMULUS
    // Inputs are driven with nonblocking assignments at the rising clk120
    // edge, so clock c carries phase c mod 54 of event c div 54.
    reg [31:0] digest;

    function automatic [31:0] mix(input [31:0] value, input [31:0] word);
        mix = xorshift(value ^ word ^ 32'h9E37_79B9);
    endfunction

    // SPLIT K
    // A new spy_k reaches the spy control in two groups of bits, the first
    // group at split_clock and the rest split_skew clocks later.
    integer   split_clock = -1;
    integer   split_skew = 1;
    reg [6:0] split_first = 7'd0;
    reg [6:0] split_to = 7'd0;

    always @(posedge clk120) begin : drive
        integer k, p, j, w, l, o;
        reg [79:0] words;
        reg [63:0] frames;
        reg [4:0]  valid_words;
        reg [6:0]  moved;
        clock = clock + 1;
        moved = 7'd0;
        if (split_clock >= 0 && clock >= split_clock)
            moved = split_first;
        if (split_clock >= 0 && clock >= split_clock + split_skew)
            moved = 7'h7F;
        k_input <= (spy_k & ~moved) | (split_to & moved);

        k = clock / EVENT_CLOCKS;
        p = clock % EVENT_CLOCKS;
        if (k < MAX_EVENTS) begin
            event_phase  <= p;
            event_number <= number_of(k);
            event_valid  <= plan_valid[k];
            for (l = 0; l < LINKS; l = l + 1) begin
                words[16 * l +: 16] = input_word(k, l, p);
                valid_words[l] = p < plan_lost[k * LINKS + l];
            end
            link_word       <= clock == unknown_at ? {words[79:16], 16'hxxxx} : words;
            link_word_valid <= valid_words;

            if (p == VERDICT_PHASE - EVENT_CLOCKS && k >= 1) begin
                verdict        <= plan_verdict[k - 1];
                verdict_strobe <= 1'b1;
            end else begin
                verdict        <= xorshift(clock * 3 + 1);
                verdict_strobe <= 1'b0;
            end
            if (p == FLAG_PHASE - EVENT_CLOCKS && k >= 1)
                overflow_flag[number_of(k - 1) % 2] <= plan_overflow[k - 1];

            j = (clock - FRAME_LAG + 2 * EVENT_CLOCKS) / EVENT_CLOCKS - 2;
            w = (clock - FRAME_LAG + 2 * EVENT_CLOCKS) % EVENT_CLOCKS;
            for (o = 0; o < OUTPUTS; o = o + 1)
                frames[16 * o +: 16] = output_word(j, o, w);
            frame_word  <= frames;
            frame_start <= w == 0;
            frame_idle  <= {4{!valid_of(j)}};
            digest = mix(digest, words[31:0] ^ words[63:32] ^ {words[79:64], 16'd0});
            digest = mix(digest, frames[31:0] ^ frames[63:32]);
        end
    end

    always @(posedge clk_host)
        host_clock = host_clock + 1;

    // CLK120 REGISTER MASTER
    // The master drives and samples 1 ps after the falling edge, after the
    // monitor below has taken the acknowledge of that clock.
    reg        bus_outstanding;
    integer    bus_ack_clock;
    reg [31:0] bus_ack_data;
    integer    bus_requests;
    // Both masters run in one process, so a transfer first waits for a
    // falling edge of its own clock when the process last waited on the
    // other one.
    reg        bus_aligned = 1'b0;
    reg        host_aligned = 1'b0;

    always @(negedge clk120) begin
        if ((reg_ack === 1'bx || (^reg_read_data) === 1'bx) ^ planted("bus_unknown"))
            fail("UNKNOWN", "reg_ack or reg_read_data unknown");
        if (reg_ack) begin
            if (!bus_outstanding || bus_ack_clock >= 0)
                fail("REG", "acknowledge without a request");
            bus_ack_clock = clock;
            bus_ack_data = reg_read_data;
        end else if ((reg_read_data != 32'd0) ^ planted("bus_idle_data"))
            fail("REG", "clk120 read data without an acknowledge");
    end

    task automatic next_fall;
        begin
            @(negedge clk120);
            #1;
            host_aligned = 1'b0;
            bus_aligned = 1'b1;
        end
    endtask

    task automatic bus_transfer(input write, input [15:0] address, input [31:0] data, output acked,
                                output [31:0] value);
        integer asked, waited;
        reg [8*200-1:0] text;
        begin
            if (!bus_aligned)
                next_fall;
            reg_request = 1'b1;
            reg_write = write;
            reg_address = address;
            reg_write_data = data;
            bus_requests = bus_requests + 1;
            bus_outstanding = bus_requests != hidden_request;
            bus_ack_clock = -1;
            asked = clock;
            next_fall;
            reg_request = 1'b0;
            waited = 1;
            while (bus_ack_clock < 0 && waited < NO_TARGET) begin
                next_fall;
                waited = waited + 1;
            end
            acked = bus_ack_clock >= 0;
            value = acked ? bus_ack_data : 32'd0;
            if (acked && bus_ack_clock - asked > ack_limit) begin
                $sformat(text, "address %h acknowledged %0d clocks after the request", address, bus_ack_clock - asked);
                fail("ACK", text);
            end
            bus_outstanding = 1'b0;
            reg_write = plan_below(2);
            reg_address = plan_below(65536);
            reg_write_data = xorshift(clock + 7);
            next_fall;
        end
    endtask

    task automatic bus_read(input [15:0] address, output [31:0] value);
        reg acked;
        reg [8*200-1:0] text;
        begin
            bus_transfer(1'b0, address, 32'd0, acked, value);
            if ((!acked) ^ planted("bus_read_ack")) begin
                $sformat(text, "no acknowledge for a read of %h", address);
                fail("ACK", text);
            end
        end
    endtask

    task automatic bus_silent(input [15:0] address, input write);
        reg acked;
        reg [31:0] value;
        reg [8*200-1:0] text;
        begin
            bus_transfer(write, address, xorshift(address), acked, value);
            if (acked) begin
                $sformat(text, "address %h outside the spy window was acknowledged", address);
                fail("REG", text);
            end
        end
    endtask

    // SPY WINDOW MASTER
    reg        host_outstanding;
    integer    host_ack_clock;
    reg [31:0] host_ack_data;
    integer    unknown_reported;
    integer    silent_checks;

    always @(negedge clk_host) begin
        if (spy_ack === 1'bx || (^spy_read_data) === 1'bx) begin
            if (unknown_reported == 0)
                fail("UNKNOWN", "spy_ack or spy_read_data unknown");
            unknown_reported = unknown_reported + 1;
        end
        if (spy_ack) begin
            if ((!host_outstanding || host_ack_clock >= 0) ^ planted("spy_ack_request"))
                fail("REG", "spy acknowledge without a request");
            host_ack_clock = host_clock;
            host_ack_data = spy_read_data;
        end else if ((spy_read_data != 32'd0) ^ planted("spy_idle_data"))
            fail("REG", "spy read data without an acknowledge");
    end

    task automatic host_fall;
        begin
            @(negedge clk_host);
            #1;
            host_aligned = 1'b1;
            bus_aligned = 1'b0;
        end
    endtask

    task automatic host_read(input [19:0] address, output acked, output [31:0] value);
        integer asked, waited;
        reg [8*200-1:0] text;
        begin
            if (!host_aligned)
                host_fall;
            spy_request = 1'b1;
            spy_write = 1'b0;
            spy_address = address;
            host_outstanding = 1'b1;
            host_ack_clock = -1;
            asked = host_clock;
            host_fall;
            spy_request = 1'b0;
            waited = 1;
            while (host_ack_clock < 0 && waited < NO_TARGET) begin
                host_fall;
                waited = waited + 1;
            end
            acked = host_ack_clock >= 0;
            value = acked ? host_ack_data : 32'd0;
            if (acked && ((host_ack_clock - asked > ack_limit) ^ planted("host_latency"))) begin
                $sformat(text, "spy address %h acknowledged %0d clocks after the request", address,
                         host_ack_clock - asked);
                fail("ACK", text);
            end
            host_outstanding = 1'b0;
            spy_address = pick_below(1 << 20);
            host_fall;
        end
    endtask

    function automatic [19:0] ring_address(input integer ring, input integer slot, input integer w);
        ring_address = 20'h08000 * ring + 4 * (SLOT_WORDS * slot + w);
    endfunction

    task automatic ring_read(input integer ring, input integer slot, input integer w, output [17:0] value);
        reg acked;
        reg [31:0] data;
        reg [8*200-1:0] text;
        begin
            host_read(ring_address(ring, slot, w), acked, data);
            if ((!acked) ^ planted("ring_ack")) begin
                $sformat(text, "no acknowledge for ring %0d slot %0d word %0d", ring, slot, w);
                fail("ACK", text);
            end
            if ((data[31:18] != 14'd0) ^ planted("ring_high_bits")) begin
                $sformat(text, "ring %0d slot %0d word %0d reads %h, bits 31:18 set", ring, slot, w, data);
                fail("WORD", text);
            end
            value = data[17:0];
        end
    endtask

    task automatic host_silent(input [19:0] address);
        reg acked;
        reg [31:0] data;
        reg [8*200-1:0] text;
        begin
            host_read(address, acked, data);
            if (acked) begin
                $sformat(text, "spy address %h beyond the rings was acknowledged", address);
                fail("REG", text);
            end
            silent_checks = silent_checks + 1;
        end
    endtask

    // WAITING
    task automatic wait_clock(input integer target);
        begin
            while (clock < target)
                next_fall;
        end
    endtask

    task automatic wait_phase(input integer k, input integer phase);
        begin
            wait_clock(EVENT_CLOCKS * k + phase);
        end
    endtask

    // ARMING
    // An arm is sent in phases 10 to 40, so the first event that starts
    // after it is the next one whatever the write latency. Slots completed
    // since the arm count the slot of the event in progress when the rings
    // were running at the arm, and output frames are counted from the
    // first one to end after the arm (running) or to start after it
    // (stopped).
    reg     rings_running;                      // from configuration until a capture has stopped
    reg     arm_running;
    integer arm_event;                          // first event that starts after the last arm
    reg [31:0] arm_value;
    integer arms;

    task automatic arm(input integer k, input [15:0] serial, input [2:0] condition, input [7:0] number);
        reg acked;
        reg [31:0] value;
        reg [8*200-1:0] text;
        integer asked;
        begin
            wait_phase(k, ARM_FIRST + pick_below(ARM_LAST - ARM_FIRST - 12));
            asked = clock;
            value = {number, 5'd0, condition, serial};
            bus_transfer(1'b1, R_ARM, value, acked, value);
            if ((!acked) ^ planted("arm_ack"))
                fail("ACK", "arm write not acknowledged");
            if ((bus_ack_clock / EVENT_CLOCKS != asked / EVENT_CLOCKS || bus_ack_clock % EVENT_CLOCKS > ARM_LAST) ^ planted("arm_phase")) begin
                $sformat(text, "arm sent at clock %0d answered at %0d, outside phases %0d to %0d", asked,
                         bus_ack_clock, ARM_FIRST, ARM_LAST);
                fail("GUARD", text);
            end
            arm_value = {number, 5'd0, condition, serial};
            arm_event = k + 1;
            arm_running = rings_running;
            rings_running = 1'b1;
            arms = arms + 1;
            check_arm_readback;
        end
    endtask

    task automatic check_arm_readback;
        reg [31:0] value, expected;
        reg [8*200-1:0] text;
        begin
            bus_read(R_ARM, value);
            expected = arm_value ^ fault_arm;
            if (value != expected) begin
                $sformat(text, "arm reads %h, accepted value %h", value, expected);
                fail("ARM", text);
            end
        end
    endtask

    // TRIGGER MODEL
    function automatic fires(input integer k, input [31:0] value);
        reg [2:0] condition;
        begin
            condition = value[18:16];
            case (condition)
                3'd0:    fires = 1'b1;
                3'd1:    fires = plan_valid[k] && plan_verdict[k] != 5'b11111;
                3'd2:    fires = plan_valid[k] && plan_truncated[k];
                3'd3:    fires = plan_valid[k] && plan_overflow[k];
                3'd4:    fires = plan_valid[k] && number_of(k) == value[31:24];
                default: fires = 1'b0;
            endcase
        end
    endfunction

    function automatic integer trigger_event(input integer first, input [31:0] value);
        integer k;
        begin
            trigger_event = -1;
            for (k = first; k < MAX_EVENTS && trigger_event < 0; k = k + 1)
                if (fires(k, value))
                    trigger_event = k;
        end
    endfunction

    // STATUS
    integer status_checks;

    task automatic read_status(output reg [31:0] status, output reg [31:0] slots);
        begin
            bus_read(R_STATUS, status);
            bus_read(R_SLOTS, slots);
            status_checks = status_checks + 1;
        end
    endtask

    // Armed and waiting: no trigger, both rings running.
    task automatic check_waiting(input [8*40-1:0] when);
        reg [31:0] status, slots;
        reg [8*200-1:0] text;
        begin
            read_status(status, slots);
            if ((status[3:0] != 4'b0001) ^ planted("waiting_status")) begin
                $sformat(text, "status %h %0s, want armed and not triggered or stopped", status, when);
                fail("TRIGGER", text);
            end
        end
    endtask

    // CAPTURE CHECK
    // Waits for both rings to stop after the trigger the model gives for
    // the last arm, then checks status, slot counts, tags and words.
    integer tags_checked, words_checked, captures_checked, same_checked;
    reg [7:0] seen_input [0:SLOTS-1];
    reg [7:0] seen_output[0:SLOTS-1];

    task automatic check_capture(input integer full_slots);
        integer t, k_stop, expected_input, least_output, most_output, limit, i, ring, w, k, slot, last, count, depth;
        reg [31:0] status, slots;
        reg [17:0] value, expected;
        reg [8*200-1:0] text;
        reg full;
        begin
            t = trigger_event(arm_event, arm_value) + fault_trigger;
            if ((t < 0) ^ planted("no_trigger")) begin
                fail("GUARD", "the case plans no trigger for its arm");
                t = arm_event;
            end
            k_stop = t + spy_k + fault_stop;
            if ((k_stop + 4 >= events) ^ planted("case_short")) begin
                fail("GUARD", "the case ends before the rings can stop");
                k_stop = events - 4;
            end

            // stop
            limit = EVENT_CLOCKS * (k_stop + 3) + 60;
            if (end_early)
                limit = EVENT_CLOCKS * (k_stop - 2);
            status = 32'd0;
            while (clock < limit && !status[3]) begin
                wait_clock(clock + 200 < limit ? clock + 200 : limit);
                read_status(status, slots);
            end
            if (!status[3]) begin
                $sformat(text, "output ring not stopped by clock %0d (trigger at event %0d, stop at %0d)", limit,
                         t, k_stop);
                fail("STOP", text);
            end
            wait_clock(clock + 40);
            read_status(status, slots);
            if (!status[1] || status[15:8] != number_of(t)) begin
                $sformat(text, "status %h, want triggered on event number %0d", status, number_of(t));
                fail("TRIGGER", text);
            end
            if (status[3:2] != 2'b11 || status[23:16] != number_of(k_stop) || status[31:24] != number_of(k_stop)) begin
                $sformat(text, "status %h, want both rings stopped on event number %0d", status, number_of(k_stop));
                fail("STOP", text);
            end

            // slot counts
            expected_input = k_stop - arm_event + 1 + arm_running;
            least_output = expected_input + 2;
            most_output = expected_input + 3;
            if (expected_input > SLOTS) expected_input = SLOTS;
            if (least_output > SLOTS) least_output = SLOTS;
            if (most_output > SLOTS) most_output = SLOTS;
            if (slots[22:16] != expected_input + fault_count) begin
                $sformat(text, "input slots completed since the arm %0d, want %0d", slots[22:16],
                         expected_input + fault_count);
                fail("STOP", text);
            end
            if ((slots[30:24] < least_output || slots[30:24] > most_output) ^ planted("output_count")) begin
                $sformat(text, "output slots completed since the arm %0d, want %0d to %0d", slots[30:24],
                         least_output, most_output);
                fail("STOP", text);
            end

            // rings
            for (ring = 0; ring < RINGS; ring = ring + 1) begin
                last = ring < LINKS ? slots[6:0] : slots[14:8];
                count = ring < LINKS ? expected_input : slots[30:24];
                if (count > most_output && ring >= LINKS)
                    count = most_output;
                for (i = 0; i < count; i = i + 1) begin
                    k = k_stop - i;
                    slot = (last - i + 2 * SLOTS) % SLOTS;
                    full = (full_slots >= SLOTS && (ring == 0 || ring == LINKS || count <= 8)) || i == 0 || k == t || i == count - 1 || i == count / 2
                           || (full_slots < SLOTS && (i * 37 + ring) % 97 < full_slots);
                    for (w = full ? 0 : TAG_WORD; w < (full ? SLOT_WORDS : TAG_WORD + 1); w = w + 1) begin
                        ring_read(ring, slot, w, value);
                        expected = expected_word(ring, k, w);
                        if (w == TAG_WORD) begin
                            if (ring == 0)
                                seen_input[i] = value[7:0];
                            if (ring == LINKS)
                                seen_output[i] = value[7:0] ^ (i == fault_same ? 8'd1 : 8'd0);
                            if (ring < LINKS && ring == fault_tag % 16 && i == fault_tag / 16)
                                expected = expected ^ 18'h100;
                            if (ring >= LINKS && ring == fault_output_tag % 16 && i == fault_output_tag / 16)
                                expected = expected ^ 18'h20000;
                            tags_checked = tags_checked + 1;
                            if (value != expected) begin
                                $sformat(text, "ring %0d slot %0d (event %0d) tag %h, want %h", ring, slot,
                                         number_of(k), value, expected);
                                fail("TAG", text);
                            end
                        end else begin
                            if (fault_word > 0 && ring == 1 && i == 0 && w == fault_word)
                                expected = expected ^ 18'h00400;
                            if (fault_mark > 0 && ring == 6 && i == 0 && w == 1)
                                expected = expected | 18'h10000;
                            if (fault_zero > 0 && ring == 2 && i == 0 && w == fault_zero)
                                expected = expected | 18'h00001;
                            words_checked = words_checked + 1;
                            if (value !== expected) begin
                                $sformat(text, "ring %0d slot %0d (event %0d) word %0d reads %h, want %h", ring,
                                         slot, number_of(k), w, value, expected);
                                fail("WORD", text);
                            end
                        end
                    end
                end
            end

            // both rings hold the same events, read from the rings alone
            depth = expected_input < slots[30:24] ? expected_input : slots[30:24];
            for (i = 0; i < depth; i = i + 1)
                if (seen_input[i] != seen_output[i]) begin
                    $sformat(text, "%0d slots back from the last, input ring 0 holds event %0d, output ring 5 event %0d",
                             i, seen_input[i], seen_output[i]);
                    fail("SAME", text);
                end
            same_checked = same_checked + depth;
            captures_checked = captures_checked + 1;
            rings_running = 1'b0;
        end
    endtask

    // GOLDEN
    // Tags worked by hand from the interface document, against the
    // model's own packing.
    task automatic check_golden;
        integer k;
        reg [17:0] expected;
        begin
            k = 20;
            plan_valid[k] = 1'b1;
            plan_verdict[k] = 5'b10111;
            plan_status[k * LINKS + 3] = 8'h5C;
            plan_truncated[k] = 1'b1;
            plan_overflow[k] = 1'b0;
            first_number = 22;                  // event 20 is number 42
            expected = fault_golden ? 18'h05C2A : 18'h25C2A;
            if (expected_word(3, k, TAG_WORD) != expected)
                fail("GOLDEN", "input tag of event 42, link 3 failed, status 5C, differs from 05C2A worked by hand");
            expected = 18'h2_212A;              // valid, flags 0x21: link 3 error and truncation
            if ((expected_word(7, k, TAG_WORD) != expected) ^ planted("golden_output"))
                fail("GOLDEN", "output tag of event 42 differs from 2212A worked by hand");
            if ((expected_word(7, k, 0) != 18'h1C5A3 || expected_word(2, k, 60) != 18'd0) ^ planted("golden_words"))
                fail("GOLDEN", "word 0 or word 60 differs from the values worked by hand");
            plan_valid[k] = 1'b0;
            if ((expected_word(5, k, 1) != 18'h20080 || expected_word(5, k, 53) != 18'h253A2) ^ planted("golden_idle"))
                fail("GOLDEN", "idle frame words 1 and 53 differ from the values worked by hand");
        end
    endtask

    `include "tb_spy_cases.svh"

    // RUN
    initial begin : main
        reg [31:0] value;
        reg [8*200-1:0] text;

        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("case=%s", case_name)) case_name = "tagging";
        if (!$value$plusargs("fault_tag=%d", fault_tag)) fault_tag = -1;
        if (!$value$plusargs("fault_output_tag=%d", fault_output_tag)) fault_output_tag = -1;
        if (!$value$plusargs("fault_word=%d", fault_word)) fault_word = 0;
        if (!$value$plusargs("fault_mark=%d", fault_mark)) fault_mark = 0;
        if (!$value$plusargs("fault_zero=%d", fault_zero)) fault_zero = 0;
        if (!$value$plusargs("fault_trigger=%d", fault_trigger)) fault_trigger = 0;
        if (!$value$plusargs("fault_stop=%d", fault_stop)) fault_stop = 0;
        if (!$value$plusargs("fault_count=%d", fault_count)) fault_count = 0;
        if (!$value$plusargs("fault_arm=%d", fault_arm)) fault_arm = 0;
        if (!$value$plusargs("fault_same=%d", fault_same)) fault_same = -1;
        if (!$value$plusargs("fault_golden=%d", fault_golden)) fault_golden = 0;
        if (!$value$plusargs("ack_limit=%d", ack_limit)) ack_limit = ACK_LIMIT;
        if (!$value$plusargs("foreign_address=%d", foreign_address)) foreign_address = -1;
        if (!$value$plusargs("silent_ring=%d", silent_ring)) silent_ring = -1;
        if (!$value$plusargs("hidden_request=%d", hidden_request)) hidden_request = -1;
        if (!$value$plusargs("unknown_at=%d", unknown_at)) unknown_at = -1;
        if (!$value$plusargs("end_early=%d", end_early)) end_early = 0;
        if (!$value$plusargs("guard_plant=%d", guard_plant)) guard_plant = 0;
        if (!$value$plusargs("plant=%s", plant_name)) plant_name = "";
        plan_state = 32'h9E37_79B9 ^ seed;
        pick_state = 32'h85EB_CA6B ^ (seed * 3);
        digest = 32'd0;
        clock = -1;
        host_clock = 0;
        printed = 0;
        errors_tag = 0; errors_word = 0; errors_trigger = 0; errors_stop = 0; errors_arm = 0; errors_same = 0;
        errors_ack = 0; errors_reg = 0; errors_golden = 0; errors_unknown = 0; errors_guard = 0;
        bus_outstanding = 1'b0; bus_ack_clock = -1; bus_requests = 0;
        host_outstanding = 1'b0; host_ack_clock = -1;
        unknown_reported = 0; silent_checks = 0; status_checks = 0;
        tags_checked = 0; words_checked = 0; captures_checked = 0; same_checked = 0;
        arm_event = 0; arm_value = 32'd0; arms = 0;
        rings_running = 1'b1; arm_running = 1'b1;

        first_number = 0;
        clear_plan;
        check_golden;
        clear_plan;
        first_number = 0;
        events = 0;
        plan_case;
        if ((events < 10 || events > MAX_EVENTS) ^ planted("event_count")) begin
            fail("GUARD", "case has no events or too many");
            events = 10;
        end

        // power-up
        wait_clock(POWER_RESET);
        next_fall;
        clk120_reset = 1'b0;
        host_fall;
        host_reset = 1'b0;
        next_fall;

        run_case;

        if (guard_plant == 1)
            captures_checked = 0;
        if (guard_plant == 2)
            tags_checked = 0;
        if ((captures_checked == 0 && planned_captures > 0) ^ planted("no_capture"))
            fail("GUARD", "no capture was checked");
        if (captures_checked != planned_captures) begin
            $sformat(text, "%0d captures checked, the case plans %0d", captures_checked, planned_captures);
            fail("GUARD", text);
        end
        if (planned_captures > 0 && tags_checked < 9 * 4 * planned_captures) begin
            $sformat(text, "only %0d tags checked", tags_checked);
            fail("GUARD", text);
        end
        if ((clock >= EVENT_CLOCKS * MAX_EVENTS) ^ planted("past_plan"))
            fail("GUARD", "the case ran past the event plan");

        $display("case %0s: seed %0d, %0d events from number %0d, %0d arms, digest %h", case_name, seed, events,
                 first_number, arms, digest);
        $display("KINDS TAG=%0d WORD=%0d TRIGGER=%0d STOP=%0d ARM=%0d SAME=%0d ACK=%0d REG=%0d GOLDEN=%0d GUARD=%0d UNKNOWN=%0d",
                 errors_tag, errors_word, errors_trigger, errors_stop, errors_arm, errors_same, errors_ack,
                 errors_reg, errors_golden, errors_guard, errors_unknown);
        if (printed == 0)
            $display("PASS %0s: %0d captures, %0d tags, %0d words, %0d slot pairs alike, %0d status reads, %0d silent addresses",
                     case_name, captures_checked, tags_checked, words_checked, same_checked, status_checks,
                     silent_checks);
        else
            $display("FAIL %0s: %0d errors", case_name, printed);
        $finish;
    end

    // A run that hangs is cut here and fails on its missing PASS line.
    initial begin
        #(64'd40000000000);
        $display("FAIL %0s: simulation limit reached", case_name);
        $finish;
    end

endmodule
