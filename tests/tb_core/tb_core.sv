// Event path from the elastic-FIFO words to the formatter's frame words, compared with the reference model.
`timescale 1ps/1ps

module tb_core;

    // SIZES
    localparam integer LINKS          = 5;
    localparam integer OUTPUT_LINKS   = 4;
    localparam integer BANKS          = 16;
    localparam integer FRAME_WORDS    = 54;
    localparam integer MAX_EVENTS     = 255;
    localparam integer MAX_TABLES     = 8192;
    localparam integer MAX_SCHEDULE   = 2048;     // upper limit of +schedule_limit
    localparam integer TAIL_EVENTS    = 5;
    localparam integer ORBIT_EVENTS   = 198;
    localparam integer TIMEOUT_CLOCKS = 200000;   // default of +timeout_clocks
    localparam integer NEVER          = 32'h7FFFFFFF;

    // Reset ends on an edge shared by clk120 and clk80, and that edge starts
    // phase 0 of the first scheduled event.
    localparam integer RESET_CLOCKS = 30;
    localparam integer FIRST_CLOCK  = RESET_CLOCKS + 1;
    localparam integer FIRST_CLOCK80 = 2 * RESET_CLOCKS / 3 + 1;
    localparam integer WINDOW_OFFSET = 42;     // clk80 clocks from phase 0 to window clock 0 (phase 63)

    localparam [15:0] MARKER      = 16'hC5A3;
    localparam [15:0] IDLE_WORD_1 = 16'h0080;
    localparam [15:0] IDLE_CRC    = 16'h53A2;

    // CLOCKS
    // clk120 and clk80 divide one 240 MHz reference by 2 and 3. Its twelve
    // edges per 25 ns crossing are rounded to the picosecond, so the two
    // clocks share an edge at every crossing exactly.
    reg     clk120 = 1'b0;
    reg     clk80  = 1'b0;
    integer cycle120 = 0;                      // clk120 clock in progress, the first is 1
    integer cycle80  = 0;

    function integer step_time(input integer step);
        step_time = (step * 25000 + 6) / 12;
    endfunction

    initial begin : clock_grid
        integer step;
        forever
            for (step = 0; step < 12; step = step + 1) begin
                if (step % 4 == 0)
                    cycle120 = cycle120 + 1;
                if (step % 6 == 0)
                    cycle80 = cycle80 + 1;
                clk120 = step % 4 < 2;
                clk80  = step % 6 < 3;
                #(step_time(step + 1) - step_time(step));
            end
    end

    // Inputs are driven 1 ps after the clock edge and outputs are sampled at
    // the edge, so the testbench never races the design.
    task automatic next_clock;
        begin
            @(posedge clk120);
            #1;
        end
    endtask

    // A clk120 reset alone can restart the schedule +release_shift clocks
    // behind the old grid, as the event timer does after its release. The
    // shift is a whole number of crossings, so the clk80 windows move with it.
    integer grid_shift = 0;
    integer shift_clock120 = NEVER;            // first clk120 clock on the moved grid
    integer shift_clock80 = NEVER;

    function integer grid_clock(input integer clock);
        grid_clock = clock - FIRST_CLOCK - (clock >= shift_clock120 ? grid_shift : 0);
    endfunction

    function integer grid_clock80(input integer clock);
        grid_clock80 = clock - FIRST_CLOCK80 - (clock >= shift_clock80 ? 2 * grid_shift / 3 : 0);
    endfunction

    function integer clock_phase(input integer clock);
        clock_phase = clock < FIRST_CLOCK ? -1 : grid_clock(clock) % FRAME_WORDS;
    endfunction

    function integer clock_event(input integer clock);
        clock_event = clock < FIRST_CLOCK ? -1 : grid_clock(clock) / FRAME_WORDS;
    endfunction

    task automatic wait_phase(input integer phase);
        begin
            next_clock;
            while (clock_phase(cycle120) != phase)
                next_clock;
        end
    endtask

    // CASE
    reg [23:0]  event_line [0:MAX_EVENTS-1];   // {page, valid, lock, number}
    reg [59:0]  table_line [0:MAX_TABLES-1];   // {event it precedes, link, page, entry, value}
    reg [15:0]  frame_word [0:MAX_EVENTS*LINKS*FRAME_WORDS-1];
    reg [31:0]  sizes [0:1];
    integer     event_count;
    integer     table_count;
    reg [4:0]   case_good [0:MAX_EVENTS-1];

    string      stimulus_path;
    string      actual_path;
    integer     actual;

    function [7:0]  case_number(input integer index); case_number = event_line[index][7:0];   endfunction
    function [4:0]  case_lock(input integer index);   case_lock   = event_line[index][12:8];  endfunction
    function        case_valid(input integer index);  case_valid  = event_line[index][16];    endfunction
    function        case_page(input integer index);   case_page   = event_line[index][20];    endfunction

    function [15:0] case_word(input integer index, input integer link, input integer word);
        case_word = frame_word[(index * LINKS + link) * FRAME_WORDS + word];
    endfunction

    function [15:0] low_half(input integer value);
        low_half = value[15:0];
    endfunction

    function [15:0] crc_step(input [15:0] crc, input [15:0] word);
        integer bit_index;
        reg [15:0] value;
        begin
            value = crc;
            for (bit_index = 15; bit_index >= 0; bit_index = bit_index - 1)
                value = {value[14:0], 1'b0} ^ ((word[bit_index] ^ value[15]) ? 16'h1021 : 16'h0000);
            crc_step = value;
        end
    endfunction

    // REPORTING
    // Errors are written up to five of each kind, so one flood cannot hide
    // another kind of error.
    localparam integer GENERAL = 0, ACKNOWLEDGE = 1, FILLER_COUNT = 2, REFUSAL = 3,
                       LATE = 4, FILLER_FRAME = 5, FRAME_TIMING = 6;

    integer error_count = 0;
    integer kind_count [0:6];

    task report_error(input integer kind, input string text);
        begin
            if (kind_count[kind] < 5)
                $fwrite(actual, "error %0s\n", text);
            kind_count[kind] = kind_count[kind] + 1;
            error_count = error_count + 1;
        end
    endtask

    // SCHEDULE PLAN
    // Every scheduled event is a case event or a filler. Fillers carry no
    // cells and are not valid. They run while tables load, and they keep the
    // event number going by one modulo 198, so the parity and the number
    // modulo 3 alternate across every filler and case event.
    integer     plan_case   [0:MAX_SCHEDULE-1];
    reg [7:0]   plan_number [0:MAX_SCHEDULE-1];
    reg         plan_valid  [0:MAX_SCHEDULE-1];
    reg [4:0]   plan_lock   [0:MAX_SCHEDULE-1];
    reg [4:0]   plan_good   [0:MAX_SCHEDULE-1];
    reg         plan_lost   [0:MAX_SCHEDULE-1];  // cut by the reset, sent again later
    reg         plan_void   [0:MAX_SCHEDULE-1];  // to be sent idle after a clk80 reset alone
    integer     case_start  [0:MAX_EVENTS-1];  // scheduled event of each case event
    integer     cases_started = 0;
    integer     loaded_through = -1;           // case events whose table lines are written
    integer     gap_noted = -1;
    integer     last_event = -1;               // scheduled event after which the run ends
    integer     schedule_limit = MAX_SCHEDULE;
    integer     timeout_clocks = TIMEOUT_CLOCKS;
    reg         wanted_page = 1'b0;

    // RESET IN TRAFFIC
    // With +reset_event=K the clk120 and clk80 resets are asserted in phase
    // +reset_phase of case event K and held for at least +reset_events whole
    // events. The clock numbers stay at NEVER without a reset.
    //
    // +reset_domain=120 or 80 resets that domain alone while the other runs
    // on. A clk80 reset is held for +reset_length80 clk80 clocks.

    integer     reset_event = -1;
    integer     reset_phase = 48;
    integer     reset_events = 2;
    integer     reset_scheduled = NEVER;       // scheduled event that takes the reset
    integer     release_event = NEVER;         // scheduled event whose phase 0 ends it
    integer     assert120 = NEVER;             // first clk120 clock with the reset high
    integer     release120 = NEVER;            // first clk120 clock with it low again
    integer     assert80 = NEVER;
    integer     release80 = NEVER;
    integer     reset_domain = 0;              // 120, 80, or 0 for both
    integer     reset_length80 = 0;
    integer     planned_through = 0;           // last scheduled event planned
    integer     lost_end = NEVER;              // first scheduled event after the lost ones
    integer     resend_from = NEVER;           // first case event to send again

    // DESIGN INPUTS
    reg          reset120 = 1'b1;
    reg          reset80  = 1'b1;
    reg  [5:0]   event_phase = 6'd0;
    reg  [7:0]   event_number = 8'd0;
    reg          event_valid = 1'b0;
    reg          page_select = 1'b0;
    reg  [79:0]  link_word = 80'd0;            // link l at [16l+15:16l]
    reg  [4:0]   word_valid = 5'd0;
    reg  [4:0]   verdict = 5'd0;
    reg  [4:0]   verdict_strobe = 5'd0;
    reg          window_start = 1'b0;
    reg  [5:0]   window_clock = 6'd0;
    reg          window_parity = 1'b0;
    reg  [1:0]   window_slot = 2'd0;
    reg          reset_sclk = 1'b1;             // TX FIFO read sides

    // event timer launch, phase 2 of every crossing
    reg          crossing_toggle = 1'b0;
    reg          window_mark = 1'b0;
    reg          mark_parity = 1'b0;
    reg  [1:0]   mark_slot = 2'd0;

    // REGISTER PORTS
    // Ports 0 to 4 are the unpackers, 5 the merge and 6 the formatter. Each
    // unit has a port of its own here, so counters of different units can be
    // read in the same clock.
    localparam integer MERGE_PORT  = 5;
    localparam integer FORMAT_PORT = 6;

    reg  [6:0]   request120 = 7'd0;
    reg  [6:0]   write120 = 7'd0;
    reg  [111:0] address120 = 112'd0;
    reg  [223:0] write_data120 = 224'd0;
    wire [6:0]   ack120;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [LINKS-1:0] refused120;         // refusals are judged from the read data
    /* verilator lint_on UNUSEDSIGNAL */
    wire [223:0] read_data120;

    reg  [15:0]  request80 = 16'd0;
    reg  [255:0] address80 = 256'd0;
    wire [15:0]  ack80;
    wire [511:0] read_data80;

    // UNPACKERS
    wire [4:0]  cell_valid;
    wire [49:0] cell_id;
    wire [69:0] cell_energy;
    wire [19:0] cell_bank;
    wire [24:0] cell_row;

    genvar link_index;
    generate
        for (link_index = 0; link_index < LINKS; link_index = link_index + 1) begin : unpackers
            cell_unpack #(
                .LINK (link_index)
            ) unpack (
                .clk120         (clk120),
                .clk120_reset   (reset120),
                .event_phase    (event_phase),
                .event_valid    (event_valid),
                .page_select    (page_select),
                .word           (link_word[16*link_index +: 16]),
                .word_valid     (word_valid[link_index]),
                .cell_valid     (cell_valid[link_index]),
                .cell_id        (cell_id[10*link_index +: 10]),
                .cell_energy    (cell_energy[14*link_index +: 14]),
                .cell_bank      (cell_bank[4*link_index +: 4]),
                .cell_row       (cell_row[5*link_index +: 5]),
                .reg_request    (request120[link_index]),
                .reg_write      (write120[link_index]),
                .reg_address    (address120[16*link_index +: 16]),
                .reg_write_data (write_data120[32*link_index +: 32]),
                .reg_ack        (ack120[link_index]),
                .reg_refused    (refused120[link_index]),
                .reg_read_data  (read_data120[32*link_index +: 32])
            );
        end
    endgenerate

    // MERGE
    wire [79:0]   lane_write;
    wire [319:0]  lane_address;
    wire [2319:0] lane_data;
    wire [191:0]  accepted_count;
    wire [9:0]    link_good;
    wire [1:0]    overflow_flag;

    merge_network #(
        .BASE (16'h2000)
    ) merge (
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
        .reg_request    (request120[MERGE_PORT]),
        .reg_write      (write120[MERGE_PORT]),
        .reg_address    (address120[16*MERGE_PORT +: 16]),
        .reg_write_data (write_data120[32*MERGE_PORT +: 32]),
        .reg_ack        (ack120[MERGE_PORT]),
        .reg_read_data  (read_data120[32*MERGE_PORT +: 32])
    );

    // WINDOW TIMER
    // With a clk80 reset alone the banks take their windows from the design's
    // window timer, which also tells the formatter which events to send idle.
    // Other runs play the windows on the grid.
    wire       use_timer = reset_domain == 80;
    wire       timer_start;
    wire [5:0] timer_clock;
    wire       timer_parity;
    wire [1:0] timer_slot;
    wire       timer_found;
    wire       timer_broken;

    window_timer timer (
        .clk80           (clk80),
        .clk80_reset     (reset80),
        .clk120          (clk120),
        .clk120_reset    (reset120),
        .event_phase     (event_phase),
        .crossing_toggle (crossing_toggle),
        .window_mark     (window_mark),
        .mark_parity     (mark_parity),
        .mark_slot       (mark_slot),
        .window_start    (timer_start),
        .window_clock    (timer_clock),
        .window_parity   (timer_parity),
        .window_slot     (timer_slot),
        .window_found    (timer_found),
        .window_broken   (timer_broken)
    );

    wire       bank_start  = use_timer ? timer_start : window_start;
    wire [5:0] bank_clock  = use_timer ? timer_clock : window_clock;
    wire       bank_parity = use_timer ? timer_parity : window_parity;
    wire [1:0] bank_slot   = use_timer ? timer_slot : window_slot;

    // BANKS
    wire [1727:0] bin_count;
    wire [111:0]  list_address;
    wire [1727:0] list_data;

    genvar bank_index;
    generate
        for (bank_index = 0; bank_index < BANKS; bank_index = bank_index + 1) begin : banks
            localparam [15:0] BANK_BASE = low_half(32 * bank_index);

            insert_bank #(
                .BASE (BANK_BASE)
            ) bank (
                .clk80          (clk80),
                .clk120         (clk120),
                .reset80        (reset80),
                .lane_write     (lane_write[5*bank_index +: 5]),
                .lane_address   (lane_address[20*bank_index +: 20]),
                .lane_data      (lane_data[145*bank_index +: 145]),
                .accepted_count (accepted_count[12*bank_index +: 12]),
                .link_good      (link_good),
                .window_start   (bank_start),
                .window_clock   (bank_clock),
                .window_parity  (bank_parity),
                .window_slot    (bank_slot),
                .bin_count      (bin_count[108*bank_index +: 108]),
                .list_address   (list_address[7*bank_index +: 7]),
                .list_data      (list_data[108*bank_index +: 108]),
                .reg_request    (request80[bank_index]),
                .reg_write      (1'b0),
                .reg_address    (address80[16*bank_index +: 16]),
                .reg_write_data (32'd0),
                .reg_ack        (ack80[bank_index]),
                .reg_read_data  (read_data80[32*bank_index +: 32])
            );
        end
    endgenerate

    // FORMATTER
    // Both SCLK sides run on clk120 itself. The frame words are taken
    // before the TX FIFOs, where the formatter hands them over.
    wire [63:0] tx_d;
    wire [3:0]  tx_start;
    wire [63:0] frame_out;
    wire        frame_first;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0]  frame_idle;             // the frames are judged against the model instead
    /* verilator lint_on UNUSEDSIGNAL */

    out_format #(
        .BASE (16'h3000)
    ) formatter (
        .clk120           (clk120),
        .reset120         (reset120),
        .event_phase      (event_phase),
        .event_number     (event_number),
        .event_valid      (event_valid),
        .resync           (1'b0),
        .window_broken    (use_timer && timer_broken),
        .link_good        (link_good),
        .overflow_flag    (overflow_flag),
        .bin_count        (bin_count),
        .list_address     (list_address),
        .list_data        (list_data),
        .sclk_left        (clk120),
        .sclk_left_reset  (reset_sclk),
        .sclk_right       (clk120),
        .sclk_right_reset (reset_sclk),
        .tx_d             (tx_d),
        .tx_start         (tx_start),
        .reg_request      (request120[FORMAT_PORT]),
        .reg_write        (write120[FORMAT_PORT]),
        .reg_address      (address120[16*FORMAT_PORT +: 16]),
        .reg_write_data   (write_data120[32*FORMAT_PORT +: 32]),
        .reg_ack          (ack120[FORMAT_PORT]),
        .reg_read_data    (read_data120[32*FORMAT_PORT +: 32]),
        .frame_word       (frame_out),
        .frame_start      (frame_first),
        .frame_idle       (frame_idle)
    );

    wire [3:0]  frame_start = {4{frame_first}};

    // REGISTER ACCESS (clk120)
    // Called 1 ps after an edge. The request is high for that clock, and the
    // task returns 1 ps after the edge that starts the acknowledge clock.
    task automatic access120(input integer port, input write, input [15:0] address,
                             input [31:0] data, output [31:0] answer);
        integer waited;
        begin
            request120[port] = 1'b1;
            write120[port] = write;
            address120[16*port +: 16] = address;
            write_data120[32*port +: 32] = data;
            next_clock;
            request120[port] = 1'b0;
            waited = 1;
            while (ack120[port] !== 1'b1 && waited < 16) begin
                next_clock;
                waited = waited + 1;
            end
            answer = read_data120[32*port +: 32];

            // An access cut by the reset has no answer. It reads a count of a lost event.
            if (ack120[port] !== 1'b1 && !in_reset120(cycle120))
                report_error(ACKNOWLEDGE, $sformatf("no acknowledge from port %0d for address %h", port, address));
        end
    endtask

    // COUNTS
    task record_count(input integer scheduled, input string name, input integer index, input [31:0] amount);
        begin
            if (scheduled >= 0 && plan_lost[scheduled])
                ;
            else if (scheduled >= 0 && plan_case[scheduled] >= 0)
                $fwrite(actual, "count %0d %0s %0d %0d\n", plan_case[scheduled], name, index, amount);
            else if (scheduled >= 0 && amount !== 32'd0)
                report_error(FILLER_COUNT, $sformatf("%0s %0d counted %0d in filler event %0d", name, index, amount, scheduled));
        end
    endtask

    // The first read of a counter after the reset only takes a new base,
    // because the events cut by the reset leave counts the model does not
    // give. The counters keep their values through the reset, so the new
    // value may not be below the old one.
    function in_reset120(input integer clock);
        in_reset120 = clock >= assert120 && clock < release120;
    endfunction

    function resumed(input integer previous_read, input integer clock, input integer assert_clock);
        resumed = previous_read < assert_clock && clock >= assert_clock;
    endfunction

    task check_kept(input string name, input integer index, input [31:0] kept, input [31:0] value);
        begin
            if (value < kept)
                report_error(GENERAL, $sformatf("%0s %0d fell from %0d to %0d across the reset", name, index, kept, value));
        end
    endtask

    // SCHEDULE
    // Case events whose last frame word has not left by the assertion are
    // marked lost and sent again after the release. The events from the
    // reset to the release, and the one that starts at the release, are
    // fillers, because the event timer marks no event valid until it has a
    // synchronized crossing count again.
    task plan_reset(input integer started);
        integer scheduled, first_lost, number;
        begin
            reset_scheduled = started;
            assert120 = FIRST_CLOCK + FRAME_WORDS * started + reset_phase;
            assert80 = (4 * (assert120 - 1) + 5) / 6 + 1;
            first_lost = cases_started;
            for (scheduled = started - 2; scheduled <= started; scheduled = scheduled + 1)
                if (scheduled >= 0 && plan_case[scheduled] >= 0) begin
                    plan_lost[scheduled] = 1'b1;
                    if (plan_case[scheduled] < first_lost)
                        first_lost = plan_case[scheduled];
                    $fwrite(actual, "lost %0d\n", plan_case[scheduled]);
                end
            cases_started = first_lost;
            last_event = -1;

            // The window timer leaves reset with parity 0, so the release is
            // put on phase 0 of an event that follows an even one.
            release_event = started + reset_events + 1;
            number = ({24'd0, plan_number[started]} + release_event - 1 - started) % ORBIT_EVENTS;
            if (number % 2 != 0)
                release_event = release_event + 1;
            release120 = FIRST_CLOCK + FRAME_WORDS * release_event;
            release80 = FIRST_CLOCK80 + 36 * release_event;
            if (reset_domain == 120) begin
                assert80 = NEVER;
                release80 = NEVER;
                release120 = release120 + grid_shift;
                shift_clock120 = release120;
                shift_clock80 = FIRST_CLOCK80 + 36 * release_event + 2 * grid_shift / 3;
            end
            $fwrite(actual, "note reset from clk120 clock %0d, released at scheduled event %0d\n",
                    assert120 - FIRST_CLOCK, release_event);
        end
    endtask

    // A clk80 reset alone is asserted in phase +reset_phase of the second
    // event after the one planned here, so no line of this event or a later
    // one has been written yet. These events and every event that starts
    // less than a whole event after the release are lost and sent again.
    // While clk120 runs on, their frames are written as cut, each with the
    // void verdict of the reset plan.
    task plan_reset80(input integer started);
        integer release_clock;
        begin
            reset_scheduled = started + 2;
            assert80 = (4 * (FIRST_CLOCK + FRAME_WORDS * reset_scheduled + reset_phase - 1) + 5) / 6 + 1;
            release80 = assert80 + reset_length80;
            release_clock = (6 * (release80 - 1) + 3) / 4 + 1;
            lost_end = (release_clock + 2 * FRAME_WORDS - 1 - FIRST_CLOCK) / FRAME_WORDS;
            resend_from = plan_case[started];
            plan_lost[started] = 1'b1;
            $fwrite(actual, "lost %0d\n", resend_from);
            $fwrite(actual, "note clk80 reset from clk80 clock %0d for %0d clocks, scheduled events %0d to %0d sent again\n",
                    assert80 - FIRST_CLOCK80, reset_length80, started, lost_end - 1);
        end
    endtask

    task plan_next(input integer next);
        integer index, following;
        reg [7:0] previous;
        begin
            if (reset_domain == 80 && next == lost_end) begin
                cases_started = resend_from;
                last_event = -1;
            end
            index = cases_started;
            previous = plan_number[next - 1];
            plan_lost[next] = 1'b0;
            plan_void[next] = 1'b0;
            if (index < event_count && loaded_through >= index
                && (reset_domain == 80 || next < reset_scheduled || next > release_event)
                && ({24'd0, previous} + 1) % 6 == {24'd0, case_number(index)} % 6) begin
                plan_case[next]   = index;
                plan_number[next] = case_number(index);
                plan_valid[next]  = case_valid(index);
                plan_lock[next]   = case_lock(index);
                plan_good[next]   = case_good[index];
                case_start[index] = next;
                cases_started     = index + 1;
                wanted_page       = case_page(index);
                if (cases_started == event_count)
                    last_event = next + TAIL_EVENTS;
            end else begin
                plan_case[next]   = -1;
                following = ({24'd0, previous} + 1) % ORBIT_EVENTS;
                plan_number[next] = following[7:0];
                plan_valid[next]  = 1'b0;
                plan_lock[next]   = 5'd0;
                plan_good[next]   = 5'd0;
                if (index > 0 && index < event_count && gap_noted != index) begin
                    $fwrite(actual, "note filler events before event %0d\n", index);
                    gap_noted = index;
                end
            end
            if (reset_domain == 80 && next >= reset_scheduled - 2 && next < lost_end && plan_case[next] >= 0) begin
                plan_lost[next] = 1'b1;
                $fwrite(actual, "lost %0d\n", plan_case[next]);
            end
        end
    endtask

    // Word p of every link is presented in phase p, as the elastic FIFOs
    // deliver it. The verdicts of an event come in its phase 55, which is
    // phase 1 of the next event. While the reset is held, the timer and link
    // inputs take their reset values from the clock after the assertion.
    always @(posedge clk120) begin : schedule
        integer phase, scheduled, link, index, slot;
        #1;
        phase = clock_phase(cycle120);
        scheduled = clock_event(cycle120);
        reset120 = phase < 0 || (cycle120 >= assert120 && cycle120 < release120);
        reset_sclk = reset_domain == 120 ? phase < 0 : reset120;

        if (cycle120 > assert120 && cycle120 < release120) begin
            event_phase = 6'd0;
            event_number = 8'd0;
            event_valid = 1'b0;
            link_word = 80'd0;
            word_valid = 5'd0;
            verdict_strobe = 5'd0;
            verdict = 5'd0;
            crossing_toggle = 1'b0;
            window_mark = 1'b0;
            mark_parity = 1'b0;
            mark_slot = 2'd0;
        end else if (phase >= 0) begin
            event_phase = phase[5:0];
            if (phase == 0) begin
                event_number = plan_number[scheduled];
                event_valid = plan_valid[scheduled];
            end

            index = plan_case[scheduled];
            for (link = 0; link < LINKS; link = link + 1)
                link_word[16*link +: 16] = index >= 0 ? case_word(index, link, phase) : 16'd0;
            word_valid = plan_lock[scheduled];

            verdict_strobe = phase == 1 && scheduled > 0 ? 5'h1F : 5'h00;
            verdict = phase == 1 && scheduled > 0 ? plan_good[scheduled - 1] : 5'h00;

            // The mark for the window of event N leaves in phase 5 of event N+1
            if (phase % 3 == 2) begin
                crossing_toggle = !crossing_toggle;
                window_mark = phase == 5 && scheduled > 0;
                if (scheduled > 0) begin
                    slot = {24'd0, plan_number[scheduled - 1]} % 3;
                    mark_parity = plan_number[scheduled - 1][0];
                    mark_slot = slot[1:0];
                end
            end
        end

        if (phase == 20) begin
            if (scheduled + 1 >= schedule_limit) begin
                report_error(GENERAL, "schedule too long");
                $fclose(actual);
                $finish;
            end
            if (reset_event >= 0 && reset_scheduled == NEVER && plan_case[scheduled] == reset_event) begin
                if (reset_domain == 80)
                    plan_reset80(scheduled);
                else
                    plan_reset(scheduled);
            end

            // A moved grid repeats the first phases of the release event
            if (scheduled + 1 > planned_through) begin
                plan_next(scheduled + 1);
                planned_through = scheduled + 1;
            end
            page_select = wanted_page;
        end
    end

    // WINDOW SCHEDULE
    // Window clock 0 of an event is its phase 63, 42 clk80 clocks after its
    // phase 0. The window signals run on from the first clock after reset.
    always @(posedge clk80) begin : windows
        integer window_count, window, position, slot;
        reg [7:0] number;
        #1;
        window_count = grid_clock80(cycle80);
        reset80 = window_count < 0 || (cycle80 >= assert80 && cycle80 < release80);
        if (cycle80 > assert80 && cycle80 < release80) begin
            window_start = 1'b0;
            window_clock = 6'd0;
            window_parity = 1'b0;
            window_slot = 2'd0;
        end else if (window_count >= 0) begin
            window = (window_count + 36 - WINDOW_OFFSET) / 36 - 1;
            number = window >= 0 ? plan_number[window] : plan_number[0] - 8'd1;
            position = ((window_count - WINDOW_OFFSET) % 36 + 36) % 36;
            slot = {24'd0, number} % 3;
            window_clock = position[5:0];
            window_start = window_clock == 6'd0;
            window_parity = number[0];
            window_slot = slot[1:0];
        end
    end

    // TABLES
    // A table line is written low word first, then high word, through its
    // link's register port. The port stays clear of phases 2 to 6, where the
    // counters of the same port are read.
    task automatic write_entry(input integer link, input page, input [6:0] entry, input [35:0] value);
        reg [31:0] answer;
        reg [15:0] address;
        begin
            address = 16'h8000 + 16'h0800 * link[15:0] + {5'd0, page, 10'd0} + {6'd0, entry, 3'd0};
            while (clock_phase(cycle120) >= 2 && clock_phase(cycle120) <= 6)
                next_clock;
            access120(link, 1'b1, address, value[31:0], answer);
            if (answer[0] !== 1'b0)
                report_error(REFUSAL, $sformatf("table write refused, link %0d page %0d entry %0d", link, page, entry));
            next_clock;
            while (clock_phase(cycle120) >= 2 && clock_phase(cycle120) <= 6)
                next_clock;
            access120(link, 1'b1, address + 16'd4, {28'd0, value[35:32]}, answer);
            if (answer[0] !== 1'b0)
                report_error(REFUSAL, $sformatf("table write refused, link %0d page %0d entry %0d", link, page, entry));
            next_clock;
        end
    endtask

    task automatic load_link(input integer link, input integer for_event, input integer page);
        integer line;
        reg [59:0] item;
        begin
            for (line = 0; line < table_count; line = line + 1) begin
                item = table_line[line];
                if (item[59:52] == for_event[7:0] && item[51:48] == link[3:0]
                    && (page < 0 || item[47:44] == page[3:0]))
                    write_entry(link, item[44], item[42:36], item[35:0]);
            end
        end
    endtask

    task load_tables(input integer for_event, input integer page);
        fork
            load_link(0, for_event, page);
            load_link(1, for_event, page);
            load_link(2, for_event, page);
            load_link(3, for_event, page);
            load_link(4, for_event, page);
        join
    endtask

    // The design refuses writes to the active page and to the page selected
    // for the next event, so the lines ahead of the first event are written
    // in two turns, page 1 under page 0 and then page 0 under page 1.
    initial begin : loader
        integer index, line;
        reg pending;
        while (clock_phase(cycle120) < 8)
            next_clock;

        load_tables(0, 1);
        wanted_page = 1'b1;
        wait_phase(0);
        wait_phase(0);
        wait_phase(8);
        load_tables(0, 0);
        wanted_page = case_page(0);
        wait_phase(0);
        wait_phase(0);
        wait_phase(8);
        loaded_through = 0;

        // Lines after event k-1 are written once event k-1 runs. Its page is
        // active then, and neither it nor event k's page is written.
        for (index = 1; index < event_count; index = index + 1) begin
            pending = 1'b0;
            for (line = 0; line < table_count; line = line + 1)
                if (table_line[line][59:52] == index[7:0])
                    pending = 1'b1;
            if (pending) begin
                while (cases_started < index || clock_event(cycle120) < case_start[index - 1])
                    next_clock;
                wait_phase(8);
                load_tables(index, -1);
            end
            loaded_through = index;
        end
    end

    // COUNTER READS
    // Each counter is read where the previous event's count is complete and
    // the next event's has not begun, so the difference of two reads is one
    // event's count. The points follow the units' pipelines:
    //   unmapped, zero_energy  requested in phases 3 and 5, event before
    //   overflow bank b        requested in phase 9 + 3b, event before
    //   truncated, bins        requested in phases 40 and 42, two events before
    //   crc_skip               requested in window clock 2, window before
    generate
        for (link_index = 0; link_index < LINKS; link_index = link_index + 1) begin : unpack_counters
            initial begin : reader
                integer scheduled, previous_read;
                reg fresh;
                reg [31:0] value, unmapped, zero_energy;
                previous_read = 0;
                wait_phase(3);
                forever begin
                    scheduled = clock_event(cycle120) - 1;
                    fresh = resumed(previous_read, cycle120, assert120);
                    if (!in_reset120(cycle120)) begin
                        previous_read = cycle120;
                        access120(link_index, 1'b0, low_half(32'h1000 + 32'h40 * link_index), 32'd0, value);
                        if (fresh)
                            check_kept("unmapped", link_index, unmapped, value);
                        else
                            record_count(scheduled, "unmapped", link_index, value - unmapped);
                        unmapped = value;
                        next_clock;
                    end
                    if (!in_reset120(cycle120)) begin
                        access120(link_index, 1'b0, low_half(32'h1004 + 32'h40 * link_index), 32'd0, value);
                        if (fresh)
                            check_kept("zero_energy", link_index, zero_energy, value);
                        else
                            record_count(scheduled, "zero_energy", link_index, value - zero_energy);
                        zero_energy = value;
                    end
                    wait_phase(3);
                end
            end
        end
    endgenerate

    initial begin : overflow_reader
        integer scheduled, bank, previous_read;
        reg fresh;
        reg [31:0] value;
        reg [31:0] overflow [0:BANKS-1];
        previous_read = 0;
        wait_phase(9);
        forever begin
            scheduled = clock_event(cycle120) - 1;
            fresh = resumed(previous_read, cycle120, assert120);
            for (bank = 0; bank < BANKS; bank = bank + 1)
                if (!in_reset120(cycle120)) begin
                    previous_read = cycle120;
                    access120(MERGE_PORT, 1'b0, 16'h2000 + 16'h0010 * bank[15:0], 32'd0, value);
                    if (fresh)
                        check_kept("overflow", bank, overflow[bank], value);
                    else
                        record_count(scheduled, "overflow", bank, value - overflow[bank]);
                    overflow[bank] = value;
                    next_clock;
                end
            wait_phase(9);
        end
    end

    initial begin : truncation_reader
        integer scheduled, previous_read;
        reg fresh;
        reg [31:0] value, truncated, truncated_bins, late_cells;
        late_cells = 32'd0;
        previous_read = 0;
        wait_phase(40);
        forever begin
            scheduled = clock_event(cycle120) - 2;
            fresh = resumed(previous_read, cycle120, assert120);
            if (!in_reset120(cycle120)) begin
                previous_read = cycle120;
                access120(FORMAT_PORT, 1'b0, 16'h3000, 32'd0, value);
                if (fresh)
                    check_kept("truncated", 0, truncated, value);
                else
                    record_count(scheduled, "truncated", 0, value - truncated);
                truncated = value;
                next_clock;
            end
            if (!in_reset120(cycle120)) begin
                access120(FORMAT_PORT, 1'b0, 16'h3004, 32'd0, value);
                if (fresh)
                    check_kept("truncated_bins", 0, truncated_bins, value);
                else
                    record_count(scheduled, "truncated_bins", 0, value - truncated_bins);
                truncated_bins = value;
                next_clock;
            end
            if (!in_reset120(cycle120)) begin
                access120(FORMAT_PORT, 1'b0, 16'h3008, 32'd0, value);
                if (^value === 1'bx && !in_reset120(cycle120))
                    report_error(LATE, $sformatf("late-cell counter unknown after event %0d", scheduled));
                else if (fresh)
                    check_kept("late-cell counter", 0, late_cells, value);
                else if (value != late_cells && scheduled >= 0 && !plan_lost[scheduled])
                    report_error(LATE, $sformatf("%0d late cells in event %0d", value - late_cells, scheduled));
                late_cells = value;
            end
            wait_phase(40);
        end
    end

    // The skip of rank 35 lands in window clock 1 of the next window, and
    // the next window's first skip in its clock 3, so only clock 2 works.
    integer skip_read = 0;                     // clk80 clock of the last crc_skip read

    always @(posedge clk80) begin : skip_reader
        integer window_count, window, bank;
        reg fresh;
        reg [31:0] value;
        reg [31:0] crc_skip [0:BANKS-1];
        #1;
        window_count = grid_clock80(cycle80) - WINDOW_OFFSET;
        if (cycle80 >= assert80 && cycle80 <= release80) begin
            request80 = 16'h0000;
        end else if (window_count >= 0 && window_count % 36 == 2) begin
            for (bank = 0; bank < BANKS; bank = bank + 1)
                address80[16*bank +: 16] = 16'h0020 * bank[15:0];
            request80 = 16'hFFFF;
        end else if (window_count >= 0 && window_count % 36 == 3 && request80 == 16'hFFFF) begin
            request80 = 16'h0000;
            window = window_count / 36 - 1;
            fresh = resumed(skip_read, cycle80, assert80);
            skip_read = cycle80;
            for (bank = 0; bank < BANKS; bank = bank + 1) begin
                value = read_data80[32*bank +: 32];
                if (ack80[bank] !== 1'b1)
                    report_error(ACKNOWLEDGE, $sformatf("no acknowledge from bank %0d", bank));
                else if (fresh)
                    check_kept("crc_skip", bank, crc_skip[bank], value);
                else if (window >= 0)
                    record_count(window, "crc_skip", bank, value - crc_skip[bank]);
                crc_skip[bank] = value;
            end
        end
    end

    // OUTPUT FRAMES
    reg [15:0] captured [0:OUTPUT_LINKS-1][0:FRAME_WORDS-1];
    integer    capture_word [0:OUTPUT_LINKS-1];
    integer    capture_event [0:OUTPUT_LINKS-1];

    task finish_frame(input integer link);
        integer word, scheduled;
        reg idle;
        begin
            scheduled = capture_event[link];
            if (scheduled >= 0 && plan_case[scheduled] >= 0 && !plan_lost[scheduled]) begin
                $fwrite(actual, "out %0d %0d", plan_case[scheduled], link);
                for (word = 0; word < FRAME_WORDS; word = word + 1)
                    $fwrite(actual, " %h", captured[link][word]);
                $fwrite(actual, "\n");
            end else if (scheduled >= 0 && plan_case[scheduled] >= 0 && reset_domain == 80) begin
                $fwrite(actual, "cut %0d %0d %0s", plan_case[scheduled], link, plan_void[scheduled] ? "void" : "sent");
                for (word = 0; word < FRAME_WORDS; word = word + 1)
                    $fwrite(actual, " %h", captured[link][word]);
                $fwrite(actual, "\n");
            end else begin
                idle = captured[link][0] === MARKER && captured[link][1] === IDLE_WORD_1
                       && captured[link][53] === IDLE_CRC;
                for (word = 2; word < 53; word = word + 1)
                    idle = idle && captured[link][word] === 16'h0000;
                if (!idle)
                    report_error(FILLER_FRAME, $sformatf("frame of filler event %0d on link %0d is not idle", scheduled, link));
            end
        end
    endtask

    // Frame word 0 of event N must leave the framer in its phase 129, which
    // is phase 21 of event N+2. The reset cuts the frames in progress, and
    // the frames of the events that started before the release may be
    // missing. A frame that does come for such an event must be idle.
    always @(posedge clk120) begin : frames
        integer clock, phase, scheduled, link;
        reg excused;
        clock = cycle120 - 1;
        phase = clock_phase(clock);
        scheduled = clock_event(clock);
        excused = reset_domain != 80 && scheduled - 2 >= reset_scheduled - 1 && scheduled - 2 < release_event;
        if (clock == assert120 + 1)
            for (link = 0; link < OUTPUT_LINKS; link = link + 1)
                capture_word[link] = FRAME_WORDS;
        if (phase >= 0)
            for (link = 0; link < OUTPUT_LINKS; link = link + 1) begin
                if (frame_start[link] === 1'b1) begin
                    if (phase != 21)
                        report_error(FRAME_TIMING, $sformatf("frame start on link %0d in phase %0d of event %0d", link, phase, scheduled));
                    if (capture_word[link] != FRAME_WORDS)
                        report_error(FRAME_TIMING, $sformatf("frame on link %0d cut after %0d words", link, capture_word[link]));
                    capture_word[link] = 0;
                    capture_event[link] = scheduled - 2;
                end else if (phase == 21 && scheduled >= 2 && !excused) begin
                    report_error(FRAME_TIMING, $sformatf("no frame start on link %0d in event %0d", link, scheduled));
                end
                if (capture_word[link] < FRAME_WORDS) begin
                    captured[link][capture_word[link]] = frame_out[16*link +: 16];
                    capture_word[link] = capture_word[link] + 1;
                    if (capture_word[link] == FRAME_WORDS)
                        finish_frame(link);
                end
            end
    end

    // VOID EVENTS
    // The value that window_found takes at a clk80 edge is seen in clk120
    // from the second clk120 edge after it, not counting a shared edge. An
    // event is void when a low value is seen in any clock from its phase 63
    // to its phase 125.
    // window_found must fall at the first clk80 edge of a clk80 reset and
    // be high again within one crossing of the release.
    always @(posedge clk80) begin : void_events
        integer half, seen, scheduled;
        #1;
        half = 3 * (cycle80 - 1) + 2 - 2 * FIRST_CLOCK;
        if (use_timer && half >= 0) begin
            seen = half / 2 + 2;
            if (timer_found !== 1'b1)
                for (scheduled = seen / FRAME_WORDS - 3; scheduled <= seen / FRAME_WORDS; scheduled = scheduled + 1)
                    if (scheduled >= 0 && seen >= FRAME_WORDS * scheduled + 63 && seen <= FRAME_WORDS * scheduled + 125)
                        plan_void[scheduled] = 1'b1;

            if (cycle80 == assert80 + 1 && timer_found !== 1'b0)
                report_error(GENERAL, "window_found not low at the first clk80 edge of the reset");
            if (half >= 4 * FRAME_WORDS && (cycle80 <= assert80 || cycle80 >= release80 + 3) && timer_found !== 1'b1)
                report_error(GENERAL, $sformatf("window_found low in clk80 clock %0d, outside the reset", cycle80 - FIRST_CLOCK80));
        end
    end

    // TX FIFO WORDS
    // With a clk120 reset alone the words at the TX FIFO outputs are compared
    // with the stream of the reset plan. Up to the assertion they are the
    // framer's words. From the clock after it the FIFO sends its own words on
    // the grid of the framer's last frame, an idle frame from every word 0
    // that follows a clock in reset, and zero words outside them. The framer's
    // words are sent again from its first frame start after the release that
    // falls on a word 0 or outside an idle frame. The FIFO may see the reset
    // through one more flop of its own, so either delay is accepted.
    localparam integer TX_HISTORY = 8;

    reg [16:0] tx_expected [0:OUTPUT_LINKS-1][0:1][0:TX_HISTORY-1];
    integer    tx_word [0:OUTPUT_LINKS-1][0:1];      // grid word of the clock, -1 before the first frame
    reg        tx_own [0:OUTPUT_LINKS-1][0:1];
    reg        tx_idle [0:OUTPUT_LINKS-1][0:1];
    reg        tx_again [0:OUTPUT_LINKS-1][0:1];     // reset seen since the last word 0
    integer    tx_misses [0:OUTPUT_LINKS-1][0:1];
    integer    tx_miss_clock [0:OUTPUT_LINKS-1][0:1];
    reg [16:0] tx_miss_seen [0:OUTPUT_LINKS-1][0:1];
    reg [16:0] tx_miss_wanted [0:OUTPUT_LINKS-1][0:1];
    integer    tx_idle_frames [0:OUTPUT_LINKS-1];
    integer    tx_first_write = -1;                  // clk120 clock of the first framer frame start
    integer    tx_delay = -1;                        // clocks from a FIFO write to its word at the output

    function [15:0] idle_word(input integer word);
        idle_word = word == 0 ? MARKER : word == 1 ? IDLE_WORD_1 : word == FRAME_WORDS - 1 ? IDLE_CRC : 16'h0000;
    endfunction

    // lane k carries word bits 4k+3 down to 4k, the highest first
    function [15:0] lane_word(input [15:0] lanes);
        integer lane, position;
        begin
            for (lane = 0; lane < 4; lane = lane + 1)
                for (position = 0; position < 4; position = position + 1)
                    lane_word[4*lane + 3 - position] = lanes[4*lane + position];
        end
    endfunction

    task tx_model(input integer link, input integer delay, input integer clock);
        reg now, earlier, start;
        begin
            now = in_reset120(clock - delay);
            earlier = in_reset120(clock - delay - 1);
            start = frame_first === 1'b1;
            if (tx_word[link][delay] >= 0)
                tx_word[link][delay] = (tx_word[link][delay] + 1) % FRAME_WORDS;
            if (!tx_own[link][delay] && earlier)
                tx_own[link][delay] = 1'b1;
            if (tx_own[link][delay] && tx_word[link][delay] == 0) begin
                tx_idle[link][delay] = now || tx_again[link][delay];
                tx_again[link][delay] = now;
            end else
                tx_again[link][delay] = tx_again[link][delay] || now;
            if (tx_own[link][delay] && (!tx_idle[link][delay] || tx_word[link][delay] == 0) && !now && start) begin
                tx_own[link][delay] = 1'b0;
                tx_again[link][delay] = 1'b0;
            end

            if (!tx_own[link][delay]) begin
                tx_expected[link][delay][clock % TX_HISTORY] = {start, frame_out[16*link +: 16]};
                if (start)
                    tx_word[link][delay] = 0;
            end else if (tx_idle[link][delay]) begin
                tx_expected[link][delay][clock % TX_HISTORY] = {tx_word[link][delay] == 0, idle_word(tx_word[link][delay])};
            end else begin
                tx_expected[link][delay][clock % TX_HISTORY] = 17'd0;
            end
        end
    endtask

    always @(posedge clk120) begin : tx_words
        integer clock, link, delay;
        reg [16:0] seen;
        clock = cycle120 - 1;
        if (reset_domain == 120 && clock >= FIRST_CLOCK) begin
            if (tx_first_write < 0 && frame_first === 1'b1)
                tx_first_write = clock;
            if (tx_first_write >= 0 && tx_delay < 0 && tx_start[0] === 1'b1)
                tx_delay = clock - tx_first_write;

            for (link = 0; link < OUTPUT_LINKS; link = link + 1) begin
                for (delay = 0; delay < 2; delay = delay + 1)
                    if (tx_first_write >= 0)
                        tx_model(link, delay, clock);

                seen = {tx_start[link], lane_word(tx_d[16*link +: 16])};
                if (tx_delay >= 0 && tx_delay < TX_HISTORY && clock - tx_delay >= tx_first_write) begin
                    for (delay = 0; delay < 2; delay = delay + 1)
                        if (seen !== tx_expected[link][delay][(clock - tx_delay) % TX_HISTORY]) begin
                            if (tx_misses[link][delay] == 0) begin
                                tx_miss_clock[link][delay] = clock;
                                tx_miss_seen[link][delay] = seen;
                                tx_miss_wanted[link][delay] = tx_expected[link][delay][(clock - tx_delay) % TX_HISTORY];
                            end
                            tx_misses[link][delay] = tx_misses[link][delay] + 1;
                        end
                    if (seen === {1'b1, MARKER} && in_reset120(clock - tx_delay - 2))
                        tx_idle_frames[link] = tx_idle_frames[link] + 1;
                end
            end
        end
    end

    task report_tx;
        integer link;
        begin
            if (tx_delay < 1 || tx_delay > 4)
                report_error(FRAME_TIMING, $sformatf("TX FIFO delay of %0d clocks from the framer's first frame", tx_delay));
            for (link = 0; link < OUTPUT_LINKS; link = link + 1) begin
                $fwrite(actual, "note TX link %0d: %0d idle frames started in the clk120 reset, %0d and %0d words off the plan\n",
                        link, tx_idle_frames[link], tx_misses[link][0], tx_misses[link][1]);
                if (tx_misses[link][0] != 0 && tx_misses[link][1] != 0)
                    report_error(FRAME_TIMING, $sformatf("TX link %0d sends %h in clk120 clock %0d, reset plan gives %h",
                                 link, tx_miss_seen[link][0], tx_miss_clock[link][0] - FIRST_CLOCK, tx_miss_wanted[link][0]));
                if (tx_idle_frames[link] < (release120 - assert120) / FRAME_WORDS - 1)
                    report_error(FRAME_TIMING, $sformatf("TX link %0d sends %0d idle frames in a reset of %0d clocks",
                                 link, tx_idle_frames[link], release120 - assert120));
            end
        end
    endtask

    // BANK LISTS
    // The counts and the block-RAM rows are read straight from the banks in
    // phase 122 of their event, where the formatter takes the counts, so a
    // frame error can be put on the banks or on the formatter.
    function integer bin_of(input integer bank, input integer row);
        bin_of = 12 * (4 * (row / 3) + bank / 4) + 4 * (row % 3) + bank % 4;
    endfunction

    reg [2:0]   snapshot_count [0:BANKS-1][0:17];
    reg [107:0] snapshot_list  [0:BANKS-1][0:17];

    generate
        for (bank_index = 0; bank_index < BANKS; bank_index = bank_index + 1) begin : snapshots
            always @(posedge clk120) begin : snapshot
                integer clock, scheduled, row;
                reg [7:0] number;
                clock = cycle120 - 1;
                scheduled = clock_event(clock) - 2;
                if (clock_phase(clock) == 14 && scheduled >= 0) begin
                    number = plan_number[scheduled];
                    for (row = 0; row < 18; row = row + 1) begin
                        snapshot_count[bank_index][row] = bin_count[108*bank_index + 54*number[0] + 3*row +: 3];
                        snapshot_list[bank_index][row] = banks[bank_index].bank.copy.rows[32 * ({24'd0, number} % 3) + row];
                    end
                end
            end
        end
    endgenerate

    always @(posedge clk120) begin : lists
        integer clock, scheduled, bank, row, position;
        reg [107:0] list;
        clock = cycle120 - 1;
        scheduled = clock_event(clock) - 2;
        if (clock_phase(clock) == 15 && scheduled >= 0 && plan_case[scheduled] >= 0 && !plan_lost[scheduled])
            for (bank = 0; bank < BANKS; bank = bank + 1)
                for (row = 0; row < 18; row = row + 1)
                    if (snapshot_count[bank][row] != 3'd0) begin
                        list = snapshot_list[bank][row];
                        $fwrite(actual, "list %0d %0d %0d", plan_case[scheduled], bin_of(bank, row),
                                snapshot_count[bank][row]);
                        for (position = 0; position < 4 && position < snapshot_count[bank][row]; position = position + 1)
                            $fwrite(actual, " %h", list[24*position +: 24]);
                        $fwrite(actual, "\n");
                    end
    end

    // UNKNOWN VALUES
    // Data buses are checked while their own valid or write bit is set. The
    // list read data is left out, because rows that were never written read
    // as unknown and the formatter reads only rows with a non-zero count.
    localparam integer WATCHED = 9;

    integer unknown_first [0:WATCHED-1];
    integer unknown_last  [0:WATCHED-1];
    integer unknown_clocks [0:WATCHED-1];

    task check_known(input integer watched, input integer clock, input known);
        begin
            if (!known) begin
                if (unknown_clocks[watched] == 0)
                    unknown_first[watched] = clock;
                unknown_last[watched] = clock;
                unknown_clocks[watched] = unknown_clocks[watched] + 1;
            end
        end
    endtask

    function string watched_name(input integer watched);
        case (watched)
            0:       watched_name = "formatter frame words";
            1:       watched_name = "tx_d and tx_start";
            2:       watched_name = "list_address";
            3:       watched_name = "unpacker cells";
            4:       watched_name = "merge lane writes";
            5:       watched_name = "accepted_count, link_good, overflow_flag";
            6:       watched_name = "clk120 register answers";
            7:       watched_name = "bin_count";
            default: watched_name = "bank register answers";
        endcase
    endfunction

    function known_cells(input integer unused);
        integer link;
        begin
            known_cells = ^cell_valid !== 1'bx;
            for (link = 0; link < LINKS; link = link + 1)
                if (cell_valid[link] === 1'b1)
                    known_cells = known_cells && ^{cell_id[10*link +: 10], cell_energy[14*link +: 14],
                                                   cell_bank[4*link +: 4], cell_row[5*link +: 5]} !== 1'bx;
        end
    endfunction

    function known_lanes(input integer unused);
        integer lane;
        begin
            known_lanes = ^lane_write !== 1'bx;
            for (lane = 0; lane < 80; lane = lane + 1)
                if (lane_write[lane] === 1'b1)
                    known_lanes = known_lanes && ^{lane_address[4*lane +: 4], lane_data[29*lane +: 29]} !== 1'bx;
        end
    endfunction

    function known_answers120(input integer unused);
        integer port;
        begin
            known_answers120 = ^ack120 !== 1'bx;
            for (port = 0; port < 7; port = port + 1)
                if (ack120[port] === 1'b1)
                    known_answers120 = known_answers120 && ^read_data120[32*port +: 32] !== 1'bx;
        end
    endfunction

    function known_answers80(input integer unused);
        integer bank;
        begin
            known_answers80 = ^ack80 !== 1'bx;
            for (bank = 0; bank < BANKS; bank = bank + 1)
                if (ack80[bank] === 1'b1)
                    known_answers80 = known_answers80 && ^read_data80[32*bank +: 32] !== 1'bx;
        end
    endfunction

    always @(posedge clk120) begin : watch120
        integer clock;
        clock = cycle120 - 1 - FIRST_CLOCK;
        if (clock >= 0) begin
            check_known(0, clock, ^{frame_out, frame_start} !== 1'bx);
            check_known(1, clock, ^{tx_d, tx_start} !== 1'bx);
            check_known(2, clock, ^list_address !== 1'bx);
            check_known(3, clock, known_cells(0));
            check_known(4, clock, known_lanes(0));
            check_known(5, clock, ^{accepted_count, link_good, overflow_flag} !== 1'bx);
            check_known(6, clock, known_answers120(0));
        end
    end

    // clk80 clocks are counted in clk120 clocks of their edge
    always @(posedge clk80) begin : watch80
        integer clock;
        clock = (cycle80 - 1 - FIRST_CLOCK80) * 3 / 2;
        if (clock >= 0) begin
            check_known(7, clock, ^bin_count !== 1'bx);
            check_known(8, clock, known_answers80(0));
        end
    end

    task report_unknowns;
        integer watched;
        begin
            for (watched = 0; watched < WATCHED; watched = watched + 1)
                if (unknown_clocks[watched] != 0)
                    $fwrite(actual, "unknown %0s in %0d clk120 clocks from %0d to %0d after reset\n",
                            watched_name(watched), unknown_clocks[watched],
                            unknown_first[watched], unknown_last[watched]);
        end
    endtask

    // MAIN
    initial begin : main
        integer index, link, word;
        reg [15:0] crc, second;
        reg [4:0]  locked;
        reg [31:0] value;

        for (index = 0; index <= FRAME_TIMING; index = index + 1)
            kind_count[index] = 0;
        if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("actual=%s", actual_path))
            $fatal(1, "tb_core: usage +stimulus=DIRECTORY +actual=FILE");
        actual = $fopen(actual_path, "w");
        if (actual == 0)
            $fatal(1, "tb_core: cannot write %0s", actual_path);
        $fwrite(actual, "# core testbench output for %0s\n", stimulus_path);

        if ($value$plusargs("schedule_limit=%d", schedule_limit) && schedule_limit > MAX_SCHEDULE)
            $fatal(1, "tb_core: schedule limit above %0d", MAX_SCHEDULE);

        // The reset is planned in phase 20 of its event, so it must come
        // later. A clk80 reset alone is planned two events ahead.
        if ($value$plusargs("reset_event=%d", reset_event)) begin
            if ($value$plusargs("reset_domain=%d", reset_domain) && reset_domain != 80 && reset_domain != 120)
                $fatal(1, "tb_core: reset domain must be 80 or 120");
            if ($value$plusargs("reset_phase=%d", reset_phase)
                && (reset_phase < (reset_domain == 80 ? 0 : 21) || reset_phase > 53))
                $fatal(1, "tb_core: reset phase must be 21 to 53, or 0 to 53 for a clk80 reset alone");
            if ($value$plusargs("reset_events=%d", reset_events) && reset_events < 1)
                $fatal(1, "tb_core: at least one whole event in reset");
            if (reset_domain == 80 && (!$value$plusargs("reset_length80=%d", reset_length80)
                                       || reset_length80 < 1 || reset_length80 > 200))
                $fatal(1, "tb_core: a clk80 reset alone needs +reset_length80 of 1 to 200 clocks");
            if ($value$plusargs("release_shift=%d", grid_shift)
                && (reset_domain != 120 || grid_shift < 0 || grid_shift > 51 || grid_shift % 3 != 0))
                $fatal(1, "tb_core: +release_shift must be a multiple of 3 below 54, with a clk120 reset alone");

            // Frames start in phase 21, and the TX check needs both reset edges clear of that grid
            if (reset_domain == 120 && (reset_phase < 25 || (75 - grid_shift) % 54 < 4 || (75 - grid_shift) % 54 > 50))
                $fatal(1, "tb_core: a clk120 reset alone needs phase 25 or later and a release 4 clocks clear of the frame grid");
        end

        $readmemh({stimulus_path, "/sizes.hex"}, sizes);
        if (^{sizes[0], sizes[1]} === 1'bx)
            $fatal(1, "tb_core: no sizes in %0s", stimulus_path);
        event_count = sizes[0];
        table_count = sizes[1];
        if (event_count < 1 || event_count > MAX_EVENTS || table_count > MAX_TABLES)
            $fatal(1, "tb_core: %0d events and %0d table lines do not fit", event_count, table_count);
        if (reset_event >= event_count)
            $fatal(1, "tb_core: no case event %0d to reset in", reset_event);
        $readmemh({stimulus_path, "/events.hex"}, event_line, 0, event_count - 1);
        $readmemh({stimulus_path, "/frames.hex"}, frame_word, 0, event_count * LINKS * FRAME_WORDS - 1);
        if (table_count > 0)
            $readmemh({stimulus_path, "/tables.hex"}, table_line, 0, table_count - 1);
        for (index = 0; index < table_count; index = index + 1)
            if (table_line[index][59:52] >= event_count[7:0])
                report_error(GENERAL, $sformatf("table line %0d follows the last event and is not written", index));

        // Events sent again after the reset must find the tables they had
        for (index = 0; index < table_count; index = index + 1)
            if (reset_event >= 0 && table_line[index][59:52] != 8'd0)
                $fatal(1, "tb_core: a reset needs every table line ahead of event 0");

        // Link verdicts as the link receivers would give them
        for (index = 0; index < event_count; index = index + 1)
            for (link = 0; link < LINKS; link = link + 1) begin
                crc = 16'hFFFF;
                for (word = 1; word <= 52; word = word + 1)
                    crc = crc_step(crc, case_word(index, link, word));
                locked = case_lock(index) >> link;
                second = case_word(index, link, 1);
                case_good[index][link] = locked[0] && crc == case_word(index, link, 53)
                                         && second[15:8] == case_number(index);
                $fwrite(actual, "verdict %0d %0d %0d\n", index, link, case_good[index][link]);
            end

        for (index = 0; index < MAX_EVENTS; index = index + 1)
            case_start[index] = MAX_SCHEDULE;
        for (link = 0; link < OUTPUT_LINKS; link = link + 1)
            capture_word[link] = FRAME_WORDS;
        for (index = 0; index < WATCHED; index = index + 1)
            unknown_clocks[index] = 0;
        plan_case[0] = -1;
        plan_number[0] = 8'd0;
        plan_valid[0] = 1'b0;
        plan_lock[0] = 5'd0;
        plan_good[0] = 5'd0;
        plan_lost[0] = 1'b0;
        plan_void[0] = 1'b0;
        for (link = 0; link < OUTPUT_LINKS; link = link + 1) begin
            for (index = 0; index < 2; index = index + 1) begin
                tx_word[link][index] = -1;
                tx_own[link][index] = 1'b0;
                tx_idle[link][index] = 1'b0;
                tx_again[link][index] = 1'b0;
                tx_misses[link][index] = 0;
            end
            tx_idle_frames[link] = 0;
        end

        // Run to the end of the tail, then check the late-cell flag
        while (last_event < 0 || clock_event(cycle120) <= last_event)
            next_clock;
        access120(FORMAT_PORT, 1'b0, 16'h300C, 32'd0, value);
        if (value[0] !== 1'b0)
            report_error(LATE, "late-cell flag set in the formatter status");
        if (reset_domain == 120)
            report_tx;
        report_unknowns;
        if (error_count > 0)
            $fwrite(actual, "error %0d errors in all\n", error_count);
        $fwrite(actual, "done %0d events in %0d clk120 clocks\n", event_count, cycle120 - FIRST_CLOCK);
        $fclose(actual);
        $finish;
    end

    initial begin : watchdog
        if (!$value$plusargs("timeout_clocks=%d", timeout_clocks))
            timeout_clocks = TIMEOUT_CLOCKS;
        while (cycle120 < timeout_clocks)
            @(posedge clk120);
        report_error(GENERAL, "time-out");
        $fclose(actual);
        $finish;
    end

endmodule
