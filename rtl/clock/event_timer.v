// Event timer: crossing phase and event schedule in clk120, window schedule in clk80.
module event_timer (
    input  wire        clk120,
    input  wire        clk120_reset,
    input  wire        clk80,
    input  wire        clk80_reset,

    // CROSSING COUNTER AND SETTINGS (clk_bx)
    input  wire        bx_toggle,
    input  wire [11:0] crossing_count,
    input  wire        counter_reset_seen,
    input  wire [11:0] bx_orbit_last,
    input  wire [11:0] bx_delay_before,

    // REFERENCE SELECT (clk_host)
    input  wire        use_local,

    // EVENT SCHEDULE (clk120)
    output reg  [5:0]  event_phase,
    output reg  [5:0]  event_phase_ahead,    // event_phase of the next clock unless the schedule jumps
    output reg  [7:0]  event_number,
    output reg         event_valid,
    output reg         resync,               // one-clock strobe, events in flight are void
    output reg         resync_toggle,
    output reg         phase_found,
    output reg         board_synchronized,

    // WINDOW SCHEDULE (clk80)
    output wire        window_start,
    output wire [5:0]  window_clock,
    output wire        window_parity,
    output wire [1:0]  window_slot,
    output wire        window_found,
    output wire        window_broken         // clk120 strobe in phase 125 of an event to send idle
);

    // REFERENCE SELECT
    wire local_setting;

    level_synchronizer local_sync (
        .clock (clk120),
        .in    (use_local),
        .out   (local_setting)
    );

    // CROSSING PHASE
    // bx_toggle flips at every clk_bx edge. The first clk120 edge that sees
    // it flip is phase 1, so the following edge, phase 2, captures the count.
    // While the PLLs run from clk_local40 the toggle is asynchronous and is
    // ignored.
    reg       toggle_sample;
    reg       toggle_previous;
    reg [1:0] crossing_phase;            // phase of the current clock

    always @(posedge clk120) begin
        toggle_sample   <= bx_toggle;
        toggle_previous <= toggle_sample;
    end

    wire toggle_change = !local_setting && toggle_sample != toggle_previous;
    wire phase_fault   = phase_found && toggle_change != (crossing_phase == 2'd1);
    wire crossing_end  = phase_found && crossing_phase == 2'd2;

    always @(posedge clk120)
        if (clk120_reset || local_setting) begin
            crossing_phase <= 2'd0;
            phase_found    <= 1'b0;
        end else if (toggle_change) begin
            crossing_phase <= 2'd2;
            phase_found    <= !phase_fault;
        end else begin
            crossing_phase <= crossing_phase == 2'd2 ? 2'd0 : crossing_phase + 2'd1;
            if (phase_fault)
                phase_found <= 1'b0;
        end

    // COUNT CAPTURE AT PHASE 2
    // The settings come from clk_bx with the count, so the timer counts
    // every crossing with the orbit that the crossing counter used.
    reg [11:0] count_sample;
    reg        seen_sample;
    reg [11:0] orbit_last;
    reg [11:0] delay_before;             // crossing ahead of the first event of an orbit
    reg        fresh;

    always @(posedge clk120) begin
        if (toggle_change) begin
            count_sample <= crossing_count;
            seen_sample  <= counter_reset_seen;
            orbit_last   <= bx_orbit_last;
            delay_before <= bx_delay_before;
        end
        fresh <= !clk120_reset && toggle_change && !phase_fault;
    end

    // OWN CROSSING COUNTER
    // The count is taken at every crossing once a counter reset has been
    // seen. A taken count that differs from the timer's means a counter
    // reset away from the wrap, which re-synchronizes the board.
    reg  [11:0] crossing;
    reg         schedule_good;           // schedule derived from the current count

    wire        take        = fresh && seen_sample;
    wire        mismatch    = take && board_synchronized && count_sample != crossing;
    wire [11:0] base        = take ? count_sample : crossing;
    wire        orbit_start = crossing_end && base == delay_before;

    wire schedule_next = !phase_found ? 1'b0
                       : crossing_end ? take && (orbit_start || (schedule_good && !mismatch))
                       : schedule_good;

    initial resync_toggle = 1'b0;

    always @(posedge clk120)
        if (clk120_reset) begin
            crossing           <= 12'd0;
            board_synchronized <= 1'b0;
            schedule_good      <= 1'b0;
            resync             <= 1'b0;
        end else begin
            schedule_good <= schedule_next;
            resync        <= crossing_end && mismatch;
            if (crossing_end && mismatch)
                resync_toggle <= ~resync_toggle;
            if (!phase_found)
                board_synchronized <= 1'b0;
            else if (crossing_end) begin
                board_synchronized <= take;
                crossing           <= base >= orbit_last ? 12'd0 : base + 12'd1;
            end
        end

    // PHASE RECOVERY
    // After a reset, a lock or a lost crossing phase the event phase runs
    // free from 0. The first count taken then gives the phase and number of
    // the event three crossings on, which are loaded at the crossing end
    // ahead of it, nine clocks after the count. That is before the free
    // phase reaches 17, where the formatter would start a frame off the grid
    // that the TX FIFOs kept. The events stay void up to the orbit start.
    reg        phase_known;              // event phase follows the crossing count
    reg  [8:1] recover_step;             // one-hot, clocks since the count was taken
    reg [13:0] recover_offset;           // crossing three on, from the first crossing of event 0
    reg [11:0] orbit_size;
    reg [11:0] recover_wrapped;          // the same within the orbit
    reg [11:0] recover_rest;
    reg [11:0] divisor_one;              // 18, 36 and 54 times a power of 4
    reg [11:0] divisor_two;
    reg [11:0] divisor_three;
    reg  [7:0] recover_number;
    reg  [5:0] recover_phase;
    reg  [5:0] recover_ahead;
    reg  [1:0] recover_slot;
    reg  [1:0] recover_previous;         // slot of the event before

    wire recover_start = phase_found && crossing_phase == 2'd0 && board_synchronized
                         && !phase_known && recover_step == 8'd0;
    wire recover_load  = recover_step[8] && crossing_end;

    wire [12:0] less_one   = {1'b0, recover_rest} - {1'b0, divisor_one};
    wire [12:0] less_two   = {1'b0, recover_rest} - {1'b0, divisor_two};
    wire [12:0] less_three = {1'b0, recover_rest} - {1'b0, divisor_three};
    wire  [1:0] digit      = !less_three[12] ? 2'd3 : !less_two[12] ? 2'd2 : !less_one[12] ? 2'd1 : 2'd0;

    function automatic [1:0] modulo_three;
        input [7:0] number;
        integer step;
        reg [2:0] rest;
        begin
            rest = 3'd0;
            for (step = 7; step >= 0; step = step - 1) begin
                rest = {rest[1:0], number[step]};
                if (rest >= 3'd3)
                    rest = rest - 3'd3;
            end
            modulo_three = rest[1:0];
        end
    endfunction

    always @(posedge clk120) begin
        recover_offset <= {2'd0, crossing} + 14'd2 - {2'd0, delay_before};
        orbit_size <= orbit_last + 12'd1;
        recover_wrapped <= recover_offset[13] ? recover_offset[11:0] + orbit_size
                         : recover_offset > {2'd0, orbit_last} ? recover_offset[11:0] - orbit_size
                         : recover_offset[11:0];

        if (clk120_reset || !phase_found || !board_synchronized || resync || phase_known)
            recover_step <= 8'd0;
        else
            recover_step <= {recover_step[7:1], recover_start};

        // Two quotient bits per clock over 18
        if (recover_step[2]) begin
            recover_rest   <= recover_wrapped;
            recover_number <= 8'd0;
            divisor_one    <= 12'd1152;
            divisor_two    <= 12'd2304;
            divisor_three  <= 12'd3456;
        end else if (recover_step[6:3] != 4'd0) begin
            recover_rest   <= digit == 2'd3 ? less_three[11:0] : digit == 2'd2 ? less_two[11:0]
                            : digit == 2'd1 ? less_one[11:0] : recover_rest;
            recover_number <= {recover_number[5:0], digit};
            divisor_one    <= {2'd0, divisor_one[11:2]};
            divisor_two    <= {2'd0, divisor_two[11:2]};
            divisor_three  <= {2'd0, divisor_three[11:2]};
        end

        if (recover_step[7]) begin
            recover_phase    <= {recover_rest[4:0], 1'b0} + {1'b0, recover_rest[4:0]};
            recover_ahead    <= {recover_rest[4:0], 1'b0} + {1'b0, recover_rest[4:0]} + 6'd1;
            recover_slot     <= modulo_three(recover_number);
            recover_previous <= modulo_three(recover_number + 8'd2);
        end

        if (clk120_reset || !phase_found)
            phase_known <= 1'b0;
        else if (recover_load)
            phase_known <= 1'b1;
    end

    // EVENT SCHEDULE
    reg  [1:0] event_slot;               // event number mod 3
    reg        previous_parity;
    reg  [1:0] previous_slot;

    wire event_end   = event_phase == 6'd53;
    wire event_begin = orbit_start || event_end;

    // An orbit start in the clock of the load wins over the load for the
    // phase, number and slot and for the event before, as at any orbit start:
    // its counter reset numbers the events from 0, and the recovered values
    // come from the count before it.
    wire       phase_load  = recover_load && !orbit_start;
    wire [5:0] first_phase = phase_load ? recover_phase : 6'd0;
    wire [5:0] first_ahead = phase_load ? recover_ahead : 6'd1;

    always @(posedge clk120)
        if (clk120_reset) begin
            event_phase     <= 6'd0;
            event_phase_ahead <= 6'd1;
            event_number    <= 8'd0;
            event_slot      <= 2'd0;
            event_valid     <= 1'b0;
            previous_parity <= 1'b0;
            previous_slot   <= 2'd0;
        end else begin
            if (phase_load) begin
                previous_parity <= !recover_number[0];
                previous_slot   <= recover_previous;
            end else if (event_begin) begin
                previous_parity <= event_number[0];
                previous_slot   <= event_slot;
            end

            if (event_begin || phase_load) begin
                event_phase     <= first_phase;
                event_phase_ahead <= first_ahead;
            end else begin
                event_phase <= event_phase + 6'd1;
                event_phase_ahead <= event_phase == 6'd52 ? 6'd0 : event_phase + 6'd2;
            end

            if (phase_load) begin
                event_number <= recover_number;
                event_slot   <= recover_slot;
            end else if (orbit_start) begin
                event_number <= 8'd0;
                event_slot   <= 2'd0;
            end else if (event_end) begin
                event_number <= event_number + 8'd1;
                event_slot   <= event_slot == 2'd2 ? 2'd0 : event_slot + 2'd1;
            end

            event_valid <= schedule_next && (event_begin || event_valid);
        end

    // WINDOW LAUNCH AT PHASE 2
    // Window clock 0 of event N is phase 9 of event N+1. The mark leaves at
    // phase 5 because the clk80 side takes one crossing to capture it and
    // acts at the aligned edge after that.
    reg       crossing_toggle;
    reg       window_mark;
    reg       mark_parity;
    reg [1:0] mark_slot;

    always @(posedge clk120)
        if (clk120_reset) begin
            crossing_toggle <= 1'b0;
            window_mark     <= 1'b0;
            mark_parity     <= 1'b0;
            mark_slot       <= 2'd0;
        end else if (toggle_change && !phase_fault) begin
            crossing_toggle <= ~crossing_toggle;
            window_mark     <= event_phase == 6'd4;
            mark_parity     <= previous_parity;
            mark_slot       <= previous_slot;
        end

    // WINDOW SCHEDULE
    window_timer windows (
        .clk80           (clk80),
        .clk80_reset     (clk80_reset),
        .clk120          (clk120),
        .clk120_reset    (clk120_reset),
        .event_phase     (event_phase),
        .crossing_toggle (crossing_toggle),
        .window_mark     (window_mark),
        .mark_parity     (mark_parity),
        .mark_slot       (mark_slot),
        .window_start    (window_start),
        .window_clock    (window_clock),
        .window_parity   (window_parity),
        .window_slot     (window_slot),
        .window_found    (window_found),
        .window_broken   (window_broken)
    );

endmodule
