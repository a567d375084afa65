// Event timer: crossing phase and event schedule in clk120, window schedule in clk80.
module event_timer (
    input  wire        clk120,
    input  wire        clk120_reset,
    input  wire        clk80,
    input  wire        clk80_reset,

    // CROSSING COUNTER (clk_bx)
    input  wire        bx_toggle,
    input  wire [11:0] crossing_count,
    input  wire        counter_reset_seen,

    // CONFIGURATION (clk_host, quasi-static)
    input  wire        use_local,
    input  wire [11:0] orbit_length,
    input  wire [11:0] rx_read_delay,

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

    // SETTINGS
    wire        local_setting;
    wire [11:0] orbit_setting;
    wire [11:0] delay_setting;

    level_synchronizer #(
        .WIDTH (25)
    ) settings (
        .clock (clk120),
        .in    ({use_local, orbit_length, rx_read_delay}),
        .out   ({local_setting, orbit_setting, delay_setting})
    );

    reg [11:0] orbit_last;
    reg [11:0] delay_before;             // crossing ahead of the first event of an orbit

    always @(posedge clk120) begin
        orbit_last   <= orbit_setting - 12'd1;
        delay_before <= (delay_setting == 12'd0 ? orbit_setting : delay_setting) - 12'd1;
    end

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
    reg [11:0] count_sample;
    reg        seen_sample;
    reg        fresh;

    always @(posedge clk120) begin
        if (toggle_change) begin
            count_sample <= crossing_count;
            seen_sample  <= counter_reset_seen;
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

    // EVENT SCHEDULE
    reg  [1:0] event_slot;               // event number mod 3
    reg        previous_parity;
    reg  [1:0] previous_slot;

    wire event_end   = event_phase == 6'd53;
    wire event_begin = orbit_start || event_end;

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
            if (event_begin) begin
                event_phase     <= 6'd0;
                event_phase_ahead <= 6'd1;
                previous_parity <= event_number[0];
                previous_slot   <= event_slot;
            end else begin
                event_phase <= event_phase + 6'd1;
                event_phase_ahead <= event_phase == 6'd52 ? 6'd0 : event_phase + 6'd2;
            end

            if (orbit_start) begin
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
