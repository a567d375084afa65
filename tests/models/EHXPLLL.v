// Behavioural ECP5 PLL that tracks its reference and locks after a settable delay.
`timescale 1ps/1ps

// Dynamic phase, standby, trims and the output muxes are not modelled, and
// the feedback is taken as ideal, so those parameters and pins are unused.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module EHXPLLL #(
    parameter CLKI_DIV         = 1,
    parameter CLKFB_DIV        = 1,
    parameter CLKOP_DIV        = 8,
    parameter CLKOS_DIV        = 8,
    parameter CLKOS2_DIV       = 8,
    parameter CLKOS3_DIV       = 8,
    parameter CLKOP_ENABLE     = "ENABLED",
    parameter CLKOS_ENABLE     = "DISABLED",
    parameter CLKOS2_ENABLE    = "DISABLED",
    parameter CLKOS3_ENABLE    = "DISABLED",
    parameter CLKOP_CPHASE     = 0,
    parameter CLKOS_CPHASE     = 0,
    parameter CLKOS2_CPHASE    = 0,
    parameter CLKOS3_CPHASE    = 0,
    parameter CLKOP_FPHASE     = 0,
    parameter CLKOS_FPHASE     = 0,
    parameter CLKOS2_FPHASE    = 0,
    parameter CLKOS3_FPHASE    = 0,
    parameter FEEDBK_PATH      = "CLKOP",
    parameter CLKOP_TRIM_POL   = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL   = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA  = "DIVA",
    parameter OUTDIVIDER_MUXB  = "DIVB",
    parameter OUTDIVIDER_MUXC  = "DIVC",
    parameter OUTDIVIDER_MUXD  = "DIVD",
    parameter PLL_LOCK_MODE    = 0,
    parameter PLL_LOCK_DELAY   = 200,
    parameter STDBY_ENABLE     = "DISABLED",
    parameter REFIN_RESET      = "DISABLED",
    parameter SYNC_ENABLE      = "DISABLED",
    parameter INT_LOCK_STICKY  = "ENABLED",
    parameter DPHASE_SOURCE    = "DISABLED",
    parameter PLLRST_ENA       = "DISABLED",
    parameter INTFB_WAKE       = "DISABLED"
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output wire CLKOP,
    output wire CLKOS,
    output wire CLKOS2,
    output wire CLKOS3,
    output wire LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */

`include "model_seed.vh"

    // OUTPUT DIVIDERS
    // Times are counted in sixteenths of a VCO period, so a half period of
    // output k is 8 * DIV ticks and FPHASE (eighths) is two ticks a step.
    function integer divider_of(input integer index);
        case (index)
            0:       divider_of = CLKOP_DIV;
            1:       divider_of = CLKOS_DIV;
            2:       divider_of = CLKOS2_DIV;
            default: divider_of = CLKOS3_DIV;
        endcase
    endfunction

    function longint shift_of(input integer index);
        case (index)
            0:       shift_of = 16 * (CLKOP_CPHASE - CLKOP_DIV + 1) + 2 * CLKOP_FPHASE;
            1:       shift_of = 16 * (CLKOS_CPHASE - CLKOS_DIV + 1) + 2 * CLKOS_FPHASE;
            2:       shift_of = 16 * (CLKOS2_CPHASE - CLKOS2_DIV + 1) + 2 * CLKOS2_FPHASE;
            default: shift_of = 16 * (CLKOS3_CPHASE - CLKOS3_DIV + 1) + 2 * CLKOS3_FPHASE;
        endcase
    endfunction

    localparam [3:0] ENABLED = {CLKOS3_ENABLE == "ENABLED", CLKOS2_ENABLE == "ENABLED",
                                CLKOS_ENABLE == "ENABLED", CLKOP_ENABLE == "ENABLED"};
    /* verilator lint_off WIDTHEXPAND */ // the path names differ in length
    localparam integer FEEDBACK_PATH =
        (FEEDBK_PATH == "CLKOP"  || FEEDBK_PATH == "INT_OP")  ? 0 :
        (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? 1 :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? 2 :
        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? 3 : -1;
    /* verilator lint_on WIDTHEXPAND */
    localparam integer FEEDBACK = FEEDBACK_PATH < 0 ? 0 : FEEDBACK_PATH;
    localparam longint TICKS_PER_COMPARE = 16 * CLKFB_DIV * divider_of(FEEDBACK);

    // SETTINGS
    real lock_delay;                     // ps from a steady reference to LOCK
    real tolerance;                      // ps of period change taken as a new reference
    real phase_offset;                   // ps, outputs later than the reference
    real phase_spread;                   // ps, drawn again at every lock
    reg  verbose;

    // REFERENCE TRACKING
    real    last_edge;
    real    reference_period;            // running mean
    integer reference_edges;             // since the last disturbance
    real    acquire_start;
    integer divider_count;
    reg     locked;
    real    lock_phase;

    // OUTPUT TIME BASE
    real    anchor_time;                 // a compare edge, plus the phase offset
    longint anchor_tick;
    real    tick;                        // ps per tick

    assign LOCK     = locked;
    assign INTLOCK  = locked;
    assign REFCLK   = CLKI;

    initial begin
        if (FEEDBACK_PATH < 0)
            $fatal(1, "%m: FEEDBK_PATH %0s is not modelled", FEEDBK_PATH);
        seed_random($sformatf("%m"));
        lock_delay   = 1000.0 * plusarg_or("pll_lock_ns", 5000);
        tolerance    = plusarg_or("pll_tolerance_ps", 500);
        phase_offset = plusarg_or("pll_phase_ps", 0);
        phase_spread = plusarg_or("pll_phase_spread_ps", 0);
        verbose      = $test$plusargs("model_verbose");
        locked           = 1'b0;
        last_edge        = -1.0;
        reference_period = 0.0;
        reference_edges  = 0;
        acquire_start    = 0.0;
        divider_count    = 0;
        anchor_time      = 0.0;
        anchor_tick      = 0;
        tick             = 1.0;
        lock_phase       = 0.0;
    end

    task lose_lock(input string reason);
        begin
            if (locked && verbose)
                $display("%m: lock lost at %0t (%0s)", $realtime, reason);
            locked = 1'b0;
            reference_edges = 0;
        end
    endtask

    // REFERENCE EDGES
    wire held_in_reset = RST && (PLLRST_ENA == "ENABLED");
    real period;
    real predicted;
    real vco_mhz;

    always @(posedge CLKI) begin
        if (held_in_reset) begin
            last_edge = -1.0;
        end else begin
            if (last_edge >= 0.0) begin
                period = $realtime - last_edge;
                if (reference_edges > 0 && (period > reference_period + tolerance
                                            || period < reference_period - tolerance))
                    lose_lock("reference moved");
                if (reference_edges == 0) begin
                    reference_period = period;
                    acquire_start = $realtime;
                end else begin
                    reference_period = reference_period + (period - reference_period) / 16.0;
                end
                reference_edges = reference_edges + 1;
            end
            last_edge = $realtime;

            divider_count = (divider_count + 1) % CLKI_DIV;
            if (divider_count == 0 && reference_edges > 1) begin
                // The phase follows the reference through a first-order
                // filter, so reference jitter reaches the outputs about eight
                // times smaller.
                tick = reference_period * CLKI_DIV / TICKS_PER_COMPARE;
                if (locked) begin
                    anchor_tick = anchor_tick + TICKS_PER_COMPARE;
                    predicted = anchor_time + TICKS_PER_COMPARE * tick;
                    anchor_time = predicted + ($realtime + lock_phase - predicted) / 8.0;
                end
                if (!locked && $realtime - acquire_start >= lock_delay) begin
                    lock_phase = phase_offset + phase_spread * uniform();
                    anchor_time = $realtime + lock_phase;
                    anchor_tick = 0;
                    vco_mhz = 1.0e6 / (16.0 * tick);
                    if (vco_mhz < 400.0 || vco_mhz > 800.0)
                        $display("%m: warning, VCO at %0.1f MHz is outside 400 to 800 MHz", vco_mhz);
                    if (verbose)
                        $display("%m: locked at %0t, phase offset %0.0f ps", $realtime, lock_phase);
                    locked = 1'b1;
                end
            end
        end
    end

    // Two reference periods without an edge drop the lock, so the outputs
    // stop within three periods of the reference stopping.
    integer watched_edges;
    integer quiet_periods;

    initial quiet_periods = 0;

    always begin
        watched_edges = reference_edges;
        #((reference_period > 0.0) ? reference_period : 25000.0);
        if (watched_edges != reference_edges) begin
            quiet_periods = 0;
        end else begin
            quiet_periods = quiet_periods + 1;
            if (quiet_periods == 2) begin
                if (reference_edges != 0)
                    lose_lock("reference stopped");
                last_edge = -1.0;
            end
        end
    end

    always @(posedge held_in_reset)
        lose_lock("reset");

    // OUTPUTS
    genvar output_index;
    generate
        for (output_index = 0; output_index < 4; output_index = output_index + 1) begin : divider
            localparam longint HALF   = longint'(8 * divider_of(output_index));
            localparam longint OFFSET = shift_of(output_index) - shift_of(FEEDBACK);
            reg  level;
            real position;
            real next_time;
            longint boundary;

            initial level = 1'b0;

            // Each edge is placed at an absolute tick count from the anchor,
            // so edges that coincide on two outputs land on the same picosecond.
            always begin
                if (!locked || !ENABLED[output_index]) begin
                    level = 1'b0;
                    @(posedge locked);
                end else begin
                    position = ($realtime - anchor_time) / tick + $itor(anchor_tick) - OFFSET;
                    boundary = longint'($floor(position / HALF)) + 1;
                    next_time = anchor_time + (OFFSET + $itor(boundary * HALF - anchor_tick)) * tick;
                    if (next_time - $realtime < 1.0)
                        next_time = next_time + HALF * tick;
                    #(next_time - $realtime);
                    if (locked) begin
                        position = ($realtime - anchor_time) / tick + $itor(anchor_tick) - OFFSET;
                        boundary = longint'($floor(position / HALF + 0.5));
                        level = (boundary % 2) == 0;
                    end
                end
            end

            always @(negedge locked)
                level = 1'b0;
        end
    endgenerate

    assign CLKOP    = divider[0].level;
    assign CLKOS    = divider[1].level;
    assign CLKOS2   = divider[2].level;
    assign CLKOS3   = divider[3].level;
    assign CLKINTFB = divider[FEEDBACK].level;

endmodule
