// Window schedule in clk80, aligned by the clk120 crossing toggle.
module window_timer (
    input  wire       clk80,
    input  wire       clk80_reset,
    input  wire       clk120,
    input  wire       clk120_reset,
    input  wire [5:0] event_phase,

    // FROM CLK120, LAUNCHED AT PHASE 2
    input  wire       crossing_toggle,
    input  wire       window_mark,       // window clock 0 two crossings on
    input  wire       mark_parity,
    input  wire [1:0] mark_slot,

    // WINDOW SCHEDULE
    output reg        window_start,
    output reg  [5:0] window_clock,
    output reg        window_parity,
    output reg  [1:0] window_slot,
    output reg        window_found,

    // REPORT TO CLK120
    output wire       window_broken      // high in phase 125 of an event to be sent idle
);

    // SAMPLES
    // Every input changes only at clk120 phase 2, 8.33 ns before the next
    // aligned edge and 20.83 ns before the mid edge, so both edges take them.
    reg       toggle_sample;
    reg       toggle_previous;
    reg       mark_sample;
    reg       parity_sample;
    reg [1:0] slot_sample;

    always @(posedge clk80) begin
        toggle_sample   <= crossing_toggle;
        toggle_previous <= toggle_sample;
        mark_sample     <= window_mark;
        parity_sample   <= mark_parity;
        slot_sample     <= mark_slot;
    end

    // ALIGNED EDGE
    // The first clk80 edge that sees the toggle flip is the aligned edge.
    reg second_half;                     // current clock began at the mid edge

    wire toggle_change = toggle_sample != toggle_previous;
    wire phase_fault   = window_found && toggle_change == second_half;

    always @(posedge clk80)
        if (clk80_reset) begin
            second_half  <= 1'b0;
            window_found <= 1'b0;
        end else if (toggle_change) begin
            second_half  <= 1'b1;
            window_found <= !phase_fault;
        end else begin
            second_half <= !second_half;
            if (phase_fault)
                window_found <= 1'b0;
        end

    // WINDOW COUNTER
    // Without a mark the counter runs on and wraps by itself, so the
    // windows keep their rhythm while the clk120 side is not aligned.
    //
    // A reset parks the counter above the last rank until a mark opens a
    // window, so no bank inserts a cell before then. A window run from the
    // reset would write the block-RAM slot of an event that the formatter
    // may still be reading.
    localparam [5:0] PARKED = 6'd63;

    wire open_window = window_found && second_half && mark_sample;
    wire last_clock  = window_clock == 6'd35;
    wire parked      = window_clock == PARKED;

    always @(posedge clk80)
        if (clk80_reset) begin
            window_start  <= 1'b0;
            window_clock  <= PARKED;
            window_parity <= 1'b0;
            window_slot   <= 2'd0;
        end else if (open_window) begin
            window_start  <= 1'b1;
            window_clock  <= 6'd0;
            window_parity <= parity_sample;
            window_slot   <= slot_sample;
        end else if (last_clock) begin
            window_start  <= 1'b1;
            window_clock  <= 6'd0;
            window_parity <= !window_parity;
            window_slot   <= window_slot == 2'd2 ? 2'd0 : window_slot + 2'd1;
        end else begin
            window_start <= 1'b0;
            if (!parked)
                window_clock <= window_clock + 6'd1;
        end

    // WINDOW FOUND IN CLK120
    // window_found is low from the first clk80 edge of a reset, which is
    // also the first edge at which the banks clear their counts, until the
    // timer is aligned again. Two flops bring it over, so found_seen follows
    // at the second or third clk120 edge after the clk80 edge.
    reg found_meta;
    reg found_seen;

    always @(posedge clk120) begin
        found_meta <= window_found;
        found_seen <= found_meta;
    end

    // VOID EVENTS
    // An event is sent idle when found_seen is low in any clock from its
    // phase 63 to its phase 125. With the clk80 edges on phases 1 and 2.5
    // modulo 3, that covers every edge from phase 61, where window_found
    // decides the window start at 62.5, to phase 122.5, the last before the
    // count capture at 123. It also holds with the edges half a phase later.
    // The range is longer than an event, so two events are tracked. The last
    // sample reaches the formatter without a register, which drops the
    // event at the end of phase 125, a clock before frame word 0.
    reg window_lost;                     // event whose window starts in this event
    reg capture_lost;                    // event before it, up to its count capture
    reg capture_end;                     // phase 125 of that event

    always @(posedge clk120)
        if (clk120_reset) begin
            window_lost  <= 1'b1;
            capture_lost <= 1'b1;
            capture_end  <= 1'b0;
        end else begin
            if (event_phase == 6'd9) begin
                window_lost  <= !found_seen;
                capture_lost <= window_lost || !found_seen;
            end else begin
                window_lost  <= window_lost || !found_seen;
                capture_lost <= capture_lost || !found_seen;
            end
            capture_end <= event_phase == 6'd16;
        end

    assign window_broken = capture_end && (capture_lost || !found_seen);

endmodule
