// Clock and reset unit with its PLLs, reference switch and crossing counter, judged at its ports against a model of its own.
`timescale 1ps/1ps

// Stands in for a side's CLKDIVF. After each release it starts on the edge
// the bench plans, so the phase check sees a known SCLK phase. A start is on
// the chosen edge when the SCLK rising edge lies within a quarter clk120
// period of a rising clk120 edge.
module planned_divider (
    input  wire eclk,
    input  wire reset,
    input  wire clk120,
    output reg  sclk
);

    integer bad_starts;                  // starts still to be made off the chosen edge
    real    delay;                       // ps from the edge-clock edge to SCLK
    reg     good;                        // phase of the last start
    integer starts;

    real    last_rise;
    real    period;
    reg     waiting;
    reg     divided;
    integer wait_edges;
    real    phase;

    initial begin
        bad_starts = 0;
        delay = 600.0;
        good = 1'b0;
        starts = 0;
        last_rise = -1.0;
        period = 8333.0;
        waiting = 1'b1;
        divided = 1'b0;
        wait_edges = 2;
        sclk = 1'b0;
    end

    always @(posedge clk120) begin
        if (last_rise > 0.0 && $realtime - last_rise < 9000.0)
            period = $realtime - last_rise;
        last_rise = $realtime;
    end

    always @(posedge reset) begin
        divided = 1'b0;
        waiting = 1'b1;
    end

    always @(negedge reset)
        wait_edges = 2;

    always @(posedge eclk)
        if (!reset) begin
            if (waiting) begin
                if (wait_edges > 0)
                    wait_edges = wait_edges - 1;
                else begin
                    phase = $realtime + delay - last_rise;
                    while (phase >= period)
                        phase = phase - period;
                    if ((phase < period / 4.0 || phase > period * 3.0 / 4.0) == (bad_starts == 0)) begin
                        good = bad_starts == 0;
                        if (bad_starts > 0)
                            bad_starts = bad_starts - 1;
                        starts = starts + 1;
                        waiting = 1'b0;
                        divided = 1'b1;
                    end
                end
            end else
                divided = !divided;
        end

    always @(posedge divided or negedge divided)
        sclk <= #(delay) divided;

endmodule

module tb_clock;

    // TIMES (ps)
    localparam real HOST_PERIOD  = 8000.0;
    localparam real BX_PERIOD    = 25000.0;
    localparam real LOCAL_PERIOD = 25002.5;     // holdover clock 100 ppm slow
    localparam real MAIN_PHASE   = 4000.0;      // clk120 after its reference
    localparam real RIGHT_EXTRA  = 1000.0;      // right PLL after the left one

    // RULES
    localparam integer LOSS_CLOCKS   = 16;      // clk_host clocks without an edge
    localparam integer LOSS_SLACK    = 4;       // synchronizer and register
    localparam integer RETURN_CROSSINGS = 256;
    localparam integer MAX_RETRIES   = 31;
    localparam real    RESTART_LIMIT = 21.0e6;  // whole gearing restart of a side
    localparam real    RETRY_WINDOW  = 3.0e6;   // a retry follows a start off the chosen edge
    localparam real    CLOSE_WINDOW  = 3.0e6;   // an accepted start releases the SCLK domain
    localparam real    STEADY_TIME   = 2.0e6;
    localparam real    SYNC_TIME     = 100.0e3; // status bits follow a level held this long
    localparam [11:0]  ORBIT         = 12'd3564;

    // CLOCKS
    reg clk_host = 1'b0;
    always #4000 clk_host = ~clk_host;

    reg     clk_bx = 1'b0;
    reg     bx_running = 1'b1;
    real    last_bx_edge;
    real    bx_start;                           // first edge of the current run

    // The crossing clock starts with a rising edge at 3 ns and stops only
    // after a whole period.
    initial begin
        last_bx_edge = -1.0;
        bx_start = 3000.0;
        #3000;
        forever begin
            if (bx_running) begin
                clk_bx = 1'b1;
                if (last_bx_edge < 0.0 || $realtime - last_bx_edge > 1.5 * BX_PERIOD) begin
                    bx_start = $realtime;
                end
                last_bx_edge = $realtime;
                #12500;
                clk_bx = 1'b0;
                #12500;
            end else
                @(posedge bx_running);
        end
    end

    reg clk_local40 = 1'b0;
    initial begin
        #7000;
        forever begin
            clk_local40 = 1'b1;
            #(LOCAL_PERIOD / 2.0);
            clk_local40 = 1'b0;
            #(LOCAL_PERIOD / 2.0);
        end
    end

    // DUT INPUTS
    reg        host_locked = 1'b0;
    reg        holdover_locked = 1'b0;
    reg        host_soft_reset = 1'b0;
    reg  [3:0] soft_reset = 4'd0;
    reg        restart_request = 1'b0;
    reg        bx_counter_reset = 1'b0;

    // REFERENCE SWITCH AND MAIN PLLS
    wire use_local, pll_reset;
    wire clk_ref40;
    wire clk240_left, clk240_right, clk120, clk80;
    wire left_locked, right_locked;

    reference_switch holdover_switch (
        .clk_bx        (clk_bx),
        .clk_local40   (clk_local40),
        .use_local     (use_local),
        .clk_reference (clk_ref40)
    );

    /* verilator lint_off PINCONNECTEMPTY */
    pll_main left_pll (
        .clk_reference (clk_ref40),
        .reset         (pll_reset),
        .clk240        (clk240_left),
        .clk120        (clk120),
        .clk80         (clk80),
        .clk40         (),
        .locked        (left_locked)
    );

    pll_main right_pll (
        .clk_reference (clk_ref40),
        .reset         (pll_reset),
        .clk240        (clk240_right),
        .clk120        (),
        .clk80         (),
        .clk40         (),
        .locked        (right_locked)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // EDGE CLOCKS
    wire eclk_left_stop, eclk_right_stop, divider_left_reset, divider_right_reset;
    wire eclk_left, eclk_right, sclk_left, sclk_right;

    ECLKSYNCB left_sync (.ECLKI (clk240_left), .STOP (eclk_left_stop), .ECLKO (eclk_left));
    ECLKSYNCB right_sync (.ECLKI (clk240_right), .STOP (eclk_right_stop), .ECLKO (eclk_right));

    planned_divider left_divider (.eclk (eclk_left), .reset (divider_left_reset), .clk120 (clk120), .sclk (sclk_left));
    planned_divider right_divider (.eclk (eclk_right), .reset (divider_right_reset), .clk120 (clk120), .sclk (sclk_right));

    // DUT
    wire        host_reset, bx_reset;
    wire        clk120_reset, clk80_reset, sclk_left_reset, sclk_right_reset;
    wire [31:0] clock_status;
    wire        loss_strobe, return_strobe, unlock_strobe;
    wire [1:0]  retry_strobe;

    clock_reset dut (
        .clk_host            (clk_host),
        .host_locked         (host_locked),
        .host_soft_reset     (host_soft_reset),
        .soft_reset          (soft_reset),
        .restart_request     (restart_request),
        .host_reset          (host_reset),
        .clk_bx              (clk_bx),
        .bx_reset            (bx_reset),
        .holdover_locked     (holdover_locked),
        .use_local           (use_local),
        .pll_reset           (pll_reset),
        .left_locked         (left_locked),
        .right_locked        (right_locked),
        .eclk_left_stop      (eclk_left_stop),
        .eclk_right_stop     (eclk_right_stop),
        .divider_left_reset  (divider_left_reset),
        .divider_right_reset (divider_right_reset),
        .clk120              (clk120),
        .clk80               (clk80),
        .sclk_left           (sclk_left),
        .sclk_right          (sclk_right),
        .clk120_reset        (clk120_reset),
        .clk80_reset         (clk80_reset),
        .sclk_left_reset     (sclk_left_reset),
        .sclk_right_reset    (sclk_right_reset),
        .clock_status        (clock_status),
        .loss_strobe         (loss_strobe),
        .return_strobe       (return_strobe),
        .unlock_strobe       (unlock_strobe),
        .retry_strobe        (retry_strobe)
    );

    wire [11:0] crossing_count;
    wire        bx_toggle, counter_reset_seen;
    wire [5:0]  event_phase;
    wire [7:0]  event_number;
    wire        event_valid, phase_found, board_synchronized, window_found, resync;

    wire [11:0] bx_orbit_last, bx_delay_before;
    reg  [11:0] orbit_length = ORBIT;           // changed on clk_host falling edges only

    settings_crossing settings (
        .clk_host      (clk_host),
        .orbit_length  (orbit_length),
        .rx_read_delay (12'd0),
        .clk_bx        (clk_bx),
        .orbit_last    (bx_orbit_last),
        .delay_before  (bx_delay_before)
    );

    crossing_counter crossings (
        .clk_bx             (clk_bx),
        .bx_reset           (bx_reset),
        .bx_counter_reset   (bx_counter_reset),
        .orbit_last         (bx_orbit_last),
        .crossing_count     (crossing_count),
        .bx_toggle          (bx_toggle),
        .counter_reset_seen (counter_reset_seen)
    );

    /* verilator lint_off PINCONNECTEMPTY */
    event_timer timer (
        .clk120             (clk120),
        .clk120_reset       (clk120_reset),
        .clk80              (clk80),
        .clk80_reset        (clk80_reset),
        .bx_toggle          (bx_toggle),
        .crossing_count     (crossing_count),
        .counter_reset_seen (counter_reset_seen),
        .bx_orbit_last      (bx_orbit_last),
        .bx_delay_before    (bx_delay_before),
        .use_local          (use_local),
        .event_phase        (event_phase),
        .event_phase_ahead  (),
        .event_number       (event_number),
        .event_valid        (event_valid),
        .resync             (resync),
        .resync_toggle      (),
        .phase_found        (phase_found),
        .board_synchronized (board_synchronized),
        .window_start       (),
        .window_clock       (),
        .window_parity      (),
        .window_slot        (),
        .window_found       (window_found),
        .window_broken      ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // PHASE CHECK PROBE
    // A third phase check on the left PLL clocks, fed by an SCLK of the
    // bench whose phase the phase_check case sets.
    reg  probe_running = 1'b0;
    reg  probe_sclk = 1'b0;
    reg  probe_inverted = 1'b0;                 // probe SCLK rises after a falling clk120 edge
    real probe_delay = 0.0;                     // ps from that clk120 edge, under half a period
    wire probe_valid, probe_aligned;

    // A delay of more than half a period put the probe SCLK half a period
    // off under Verilator, so the delay stays below that and the later
    // phases follow the inverted clk120.
    always @(posedge clk120 or negedge clk120)
        if (probe_running)
            probe_sclk <= #(probe_delay) clk120 ^ probe_inverted;

    sclk_phase_check probe_check (
        .sclk    (probe_sclk),
        .clk120  (clk120),
        .clk80   (clk80),
        .valid   (probe_valid),
        .aligned (probe_aligned)
    );

    // PLL SETTINGS
    initial begin
        #1;
        left_pll.pll.phase_offset = MAIN_PHASE;
        right_pll.pll.phase_offset = MAIN_PHASE + RIGHT_EXTRA;
        left_pll.pll.phase_spread = 0.0;
        right_pll.pll.phase_spread = 0.0;
    end

    // ERRORS
    integer errors_loss, errors_return, errors_switch, errors_sequence, errors_phase, errors_flag, errors_reset;
    integer errors_status, errors_count, errors_counter, errors_unknown, errors_guard;
    integer printed;
    integer steady_checks;
    reg [8*24-1:0] case_name;
    integer seed;

    task automatic fail(input [8*8-1:0] kind, input [8*200-1:0] text);
        begin
            if (printed < 16)
                $display("ERROR %0s at %0.3f us: %0s", kind, $realtime / 1.0e6, text);
            printed = printed + 1;
            case (kind)
                "LOSS":     errors_loss     = errors_loss + 1;
                "RETURN":   errors_return   = errors_return + 1;
                "SWITCH":   errors_switch   = errors_switch + 1;
                "SEQUENCE": errors_sequence = errors_sequence + 1;
                "PHASE":    errors_phase    = errors_phase + 1;
                "FLAG":     errors_flag     = errors_flag + 1;
                "RESET":    errors_reset    = errors_reset + 1;
                "STATUS":   errors_status   = errors_status + 1;
                "COUNT":    errors_count    = errors_count + 1;
                "COUNTER":  errors_counter  = errors_counter + 1;
                "UNKNOWN":  errors_unknown  = errors_unknown + 1;
                default:    errors_guard    = errors_guard + 1;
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

    integer loss_shift, return_shift, switch_fault, retry_limit, restart_limit_us, flag_fault, status_fault;
    integer count_fault, release_fault, stop_fault, counter_shift, phase_fault, unknown_at, guard_plant;

    // SUPERVISION
    // A loss must be declared between 16 and 20 clk_host clocks after the
    // last clk_bx edge, and the references move back 255 to 258 crossings
    // after the first edge of a run.
    reg     dut_started = 1'b0;                 // host PLL locked, monitors armed
    integer releases [0:5];                     // host, clk120, clk80, left, right SCLK, bx
    real    released_at [0:5];
    integer losses_seen, returns_seen;
    reg     loss_missed_reported;
    reg     return_missed_reported;
    real    loss_time;

    always @(posedge use_local) if (dut_started && !host_reset) begin : declared
        real quiet;
        reg [8*200-1:0] text;
        quiet = $realtime - last_bx_edge;
        loss_time = $realtime;
        $display("NOTE loss declared %0.1f ns after the last clk_bx edge", quiet / 1000.0);
        losses_seen = losses_seen + 1;
        if ((bx_running || quiet < LOSS_CLOCKS * HOST_PERIOD + loss_shift * 1000.0
            || quiet > (LOSS_CLOCKS + LOSS_SLACK) * HOST_PERIOD + loss_shift * 1000.0) ^ planted("loss_window")) begin
            $sformat(text, "loss declared %0.1f ns after the last clk_bx edge, clk_bx %0s", quiet / 1000.0,
                     bx_running ? "running" : "stopped");
            fail("LOSS", text);
        end
        #(50000);
        if ((use_local && !bx_reset) ^ planted("bx_reset"))
            fail("RESET", "bx_reset not asserted 50 ns after a loss was declared");
    end

    // At power-up clk_bx runs before the unit does, so its run is counted
    // from the release of the host domain.
    function automatic real run_start(input integer unused);
        run_start = bx_start > released_at[0] ? bx_start : released_at[0];
    endfunction

    always @(negedge use_local) if (dut_started) begin : returned
        real run;
        reg [8*200-1:0] text;
        run = $realtime - run_start(0);
        returns_seen = returns_seen + 1;
        $display("NOTE references moved back %0.2f crossings after clk_bx started", run / BX_PERIOD);
        if ((!bx_running || run < (RETURN_CROSSINGS - 1) * BX_PERIOD + return_shift * 1000.0
            || run > (RETURN_CROSSINGS + 2) * BX_PERIOD + return_shift * 1000.0) ^ planted("return_window")) begin
            $sformat(text, "references moved back %0.1f crossings after clk_bx started, clk_bx %0s",
                     run / BX_PERIOD, bx_running ? "running" : "stopped");
            fail("RETURN", text);
        end
    end

    always @(negedge clk_host) begin
        if ((!use_local && !bx_running && $realtime - last_bx_edge > (LOSS_CLOCKS + LOSS_SLACK + 1) * HOST_PERIOD
            && !loss_missed_reported && dut_started) ^ planted("loss_missed")) begin
            fail("LOSS", "clk_bx stopped and no loss declared");
            loss_missed_reported = 1'b1;
        end
        if (bx_running)
            loss_missed_reported = 1'b0;
        if ((use_local && bx_running && $realtime - run_start(0) > (RETURN_CROSSINGS + 3) * BX_PERIOD
            && !return_missed_reported && dut_started) ^ planted("return_missed")) begin
            fail("RETURN", "clk_bx running for 259 crossings and the references not moved back");
            return_missed_reported = 1'b1;
        end
        if (!use_local)
            return_missed_reported = 1'b0;
    end

    // REFERENCE
    // Every reference edge must be an edge of the source use_local names.
    integer switch_checks;

    always @(posedge clk_ref40) if (dut_started) begin
        #1;
        if (((use_local ^ (switch_fault != 0)) ? !clk_local40 : !clk_bx) ^ planted("reference_source")) begin
            fail("SWITCH", use_local ? "reference edge without a clk_local40 edge while holdover is active"
                                     : "reference edge without a clk_bx edge while holdover is off");
        end
        switch_checks = switch_checks + 1;
    end

    // The left PLL must relock after every switch.
    integer relocks_due, relocks_seen;
    real    switch_time;

    always @(posedge use_local or negedge use_local) begin
        switch_time = $realtime;
        if (dut_started)
            relocks_due = relocks_due + 1;
    end

    always @(posedge left_locked)
        if (dut_started && $realtime > switch_time)
            relocks_seen = relocks_seen + 1;

    // SEQUENCE
    // Each side opens a sequence at a divider reset that follows a cause
    // (a PLL unlock, a switch, a restart request or a soft reset of the
    // side) and retries while its start is off the chosen edge, at most 31
    // times.
    integer sequences_closed [0:1];
    integer attempts         [0:1];
    reg     cause            [0:1];
    reg     open             [0:1];
    reg     last_good        [0:1];
    real    retry_due        [0:1];
    real    close_due        [0:1];
    real    sequence_start   [0:1];            // first divider release of the sequence
    integer starts_in_sequence [0:1];
    reg     soft_permit      [0:1];            // a soft reset of the side may open a sequence
    integer retries_total    [0:1];
    integer expect_retries   [0:1];
    reg     expect_flag      [0:1];
    real    settled_at       [0:1];
    integer longest_retries;
    real    longest_restart;                    // ps, first divider release to SCLK release

    wire [1:0] divider_reset = {divider_right_reset, divider_left_reset};
    wire [1:0] eclk_stop     = {eclk_right_stop, eclk_left_stop};
    wire [1:0] side_locked   = {right_locked, left_locked};
    wire [1:0] sclk_reset    = {sclk_right_reset, sclk_left_reset};

    task automatic divider_rise(input integer side);
        reg [8*200-1:0] text;
        begin
            if (!dut_started)
                ;
            else if (eclk_stop[side] == (stop_fault != 0)) begin
                $sformat(text, "side %0d divider reset asserted while its edge clock runs", side);
                fail("SEQUENCE", text);
            end
            if (!dut_started)
                ;
            else if (cause[side] || soft_permit[side] || !open[side]) begin
                if ((!cause[side] && !soft_permit[side]) ^ planted("no_cause")) begin
                    $sformat(text, "side %0d divider reset without a cause", side);
                    fail("SEQUENCE", text);
                end
                cause[side] = 1'b0;
                soft_permit[side] = 1'b0;
                open[side] = 1'b1;
                attempts[side] = 1;
                starts_in_sequence[side] = 0;
                sequence_start[side] = -1.0;
            end else begin
                if ((last_good[side] && attempts[side] > 0) ^ planted("retry_after_good")) begin
                    $sformat(text, "side %0d divider reset again after a start on the chosen edge", side);
                    fail("PHASE", text);
                end
                attempts[side] = attempts[side] + 1;
                retries_total[side] = retries_total[side] + 1;
                if ((attempts[side] > retry_limit + 1) ^ planted("retry_count")) begin
                    $sformat(text, "side %0d divider reset %0d times in one sequence, %0d retries allowed", side,
                             attempts[side], retry_limit);
                    fail("SEQUENCE", text);
                end
            end
            retry_due[side] = -1.0;
            close_due[side] = -1.0;
            last_good[side] = 1'b0;
        end
    endtask

    task automatic divider_fall(input integer side);
        reg [8*200-1:0] text;
        begin
            if (eclk_stop[side] == (stop_fault != 0)) begin
                $sformat(text, "side %0d divider reset released while its edge clock runs", side);
                fail("SEQUENCE", text);
            end
            if ((!side_locked[side]) ^ planted("fall_unlocked")) begin
                $sformat(text, "side %0d divider reset released with its PLL unlocked", side);
                fail("SEQUENCE", text);
            end

            // A divider held in reset from power-up, or held through a new
            // cause, opens its sequence here.
            if (cause[side]) begin
                cause[side] = 1'b0;
                open[side] = 1'b1;
                attempts[side] = 1;
                starts_in_sequence[side] = 0;
                last_good[side] = 1'b0;
                sequence_start[side] = -1.0;
            end
            if (open[side] && sequence_start[side] < 0.0)
                sequence_start[side] = $realtime;
        end
    endtask

    task automatic divider_started(input integer side, input good);
        reg [8*200-1:0] text;
        begin
            last_good[side] = good ^ (phase_fault != 0);
            if ((!sclk_reset[side]) ^ planted("sclk_first_edge")) begin
                $sformat(text, "side %0d SCLK domain out of reset at the first SCLK edge of a restart", side);
                fail("RESET", text);
            end
            if (open[side]) begin
                starts_in_sequence[side] = starts_in_sequence[side] + 1;
                if (!last_good[side] && attempts[side] <= MAX_RETRIES)
                    retry_due[side] = $realtime + RETRY_WINDOW;
                else begin
                    close_due[side] = $realtime + CLOSE_WINDOW;
                    if (open[1 - side] && close_due[1 - side] != -1.0)
                        close_due[1 - side] = close_due[side];
                    if (open[1 - side] && close_due[1 - side] < 0.0)
                        close_due[side] = -2.0;
                end
            end
        end
    endtask

    always @(posedge divider_left_reset) divider_rise(0);
    always @(posedge divider_right_reset) divider_rise(1);
    always @(negedge divider_left_reset) if (dut_started) divider_fall(0);
    always @(negedge divider_right_reset) if (dut_started) divider_fall(1);
    always @(left_divider.starts) if (dut_started) divider_started(0, left_divider.good);
    always @(right_divider.starts) if (dut_started) divider_started(1, right_divider.good);

    // A side closes when its SCLK domain leaves reset. Both sides may be
    // released together, so the window runs from the later side's last
    // start (a close_due of -2 waits for the other side).
    task automatic sclk_release(input integer side);
        reg [8*200-1:0] text;
        real took;
        begin
            if ((!side_locked[side] || eclk_stop[side] || divider_reset[side] || soft_reset[2 + side]) ^ planted("sclk_release")) begin
                $sformat(text, "side %0d SCLK domain released with PLL lock %b, edge clock stop %b, divider reset %b",
                         side, side_locked[side], eclk_stop[side], divider_reset[side]);
                fail("RESET", text);
            end
            if (open[side]) begin
                if ((retry_due[side] > 0.0) ^ planted("release_early")) begin
                    $sformat(text, "side %0d SCLK domain released after a start off the chosen edge with %0d retries left",
                             side, MAX_RETRIES + 1 - attempts[side]);
                    fail("PHASE", text);
                end
                took = $realtime - sequence_start[side];
                if ((took > (restart_limit_us > 0 ? restart_limit_us * 1.0e6 : RESTART_LIMIT)) ^ planted("restart_time")) begin
                    $sformat(text, "side %0d gearing restart took %0.2f us", side, took / 1.0e6);
                    fail("SEQUENCE", text);
                end
                if (took > longest_restart)
                    longest_restart = took;
                expect_retries[side] = attempts[side] - 1;
                expect_flag[side] = !last_good[side];
                if (expect_retries[side] > longest_retries)
                    longest_retries = expect_retries[side];
                settled_at[side] = $realtime;
                open[side] = 1'b0;
                close_due[side] = -1.0;
                sequences_closed[side] = sequences_closed[side] + 1;
            end
        end
    endtask

    always @(negedge sclk_left_reset) if (dut_started) sclk_release(0);
    always @(negedge sclk_right_reset) if (dut_started) sclk_release(1);

    // CAUSES
    // A cause that comes while a sequence is open and has made no start yet
    // belongs to that sequence (a switch while the dividers are held after
    // an unlock, for example).
    task automatic raise_cause(input integer side);
        begin
            if (!(open[side] && starts_in_sequence[side] == 0))
                cause[side] = 1'b1;
        end
    endtask

    always @(negedge left_locked) begin raise_cause(0); raise_cause(1); end
    always @(negedge right_locked) begin raise_cause(0); raise_cause(1); end
    always @(posedge use_local or negedge use_local) begin raise_cause(0); raise_cause(1); end
    always @(posedge restart_request) begin raise_cause(0); raise_cause(1); end
    // A soft reset of a side may restart its gearing but need not.
    always @(posedge soft_reset[2]) soft_permit[0] = 1'b1;
    always @(posedge soft_reset[3]) soft_permit[1] = 1'b1;

    always @(negedge clk_host) begin : deadlines
        integer side;
        reg [8*200-1:0] text;
        for (side = 0; side < 2; side = side + 1) begin
            if ((retry_due[side] > 0.0 && $realtime > retry_due[side] && !cause[side]) ^ planted("no_retry")) begin
                $sformat(text, "side %0d started off the chosen edge after %0d retries and no retry followed", side,
                         attempts[side] - 1);
                fail("PHASE", text);
                retry_due[side] = -1.0;
            end
            if ((close_due[side] > 0.0 && $realtime > close_due[side] && !cause[side]
                && !(open[1 - side] && close_due[1 - side] < 0.0)) ^ planted("close_late")) begin
                $sformat(text, "side %0d SCLK domain still in reset 3 us after its last start", side);
                fail("SEQUENCE", text);
                close_due[side] = -1.0;
            end
        end
    end

    // RESETS
    // A PLL domain must still be in reset at the first edge of its clock
    // after a relock, and may leave it only with its PLL locked.
    reg     clk120_fresh = 1'b1;
    reg     clk80_fresh = 1'b1;

    always @(negedge left_locked) begin
        clk120_fresh = 1'b1;
        clk80_fresh = 1'b1;
    end

    always @(posedge clk120)
        if (clk120_fresh) begin
            clk120_fresh = 1'b0;
            if ((!clk120_reset) ^ planted("clk120_first_edge"))
                fail("RESET", "clk120 domain out of reset at the first clk120 edge after a lock");
        end

    always @(posedge clk80)
        if (clk80_fresh) begin
            clk80_fresh = 1'b0;
            if ((!clk80_reset) ^ planted("clk80_first_edge"))
                fail("RESET", "clk80 domain out of reset at the first clk80 edge after a lock");
        end

    always @(negedge clk120_reset) begin
        releases[1] = releases[1] + 1;
        released_at[1] = $realtime;
        if ((!left_locked || soft_reset[0] || release_fault == 1) ^ planted("clk120_release"))
            fail("RESET", "clk120 domain released with its PLL unlocked or its soft reset set");
    end

    always @(negedge clk80_reset) begin
        releases[2] = releases[2] + 1;
        released_at[2] = $realtime;
        if ((!left_locked || soft_reset[1]) ^ planted("clk80_release"))
            fail("RESET", "clk80 domain released with its PLL unlocked or its soft reset set");
    end

    always @(negedge sclk_left_reset) begin releases[3] = releases[3] + 1; released_at[3] = $realtime; end
    always @(negedge sclk_right_reset) begin releases[4] = releases[4] + 1; released_at[4] = $realtime; end
    always @(negedge bx_reset) begin releases[5] = releases[5] + 1; released_at[5] = $realtime; end

    always @(negedge host_reset) begin
        releases[0] = releases[0] + 1;
        released_at[0] = $realtime;
        if ((!host_locked || host_soft_reset) ^ planted("host_release"))
            fail("RESET", "host domain released with its PLL unlocked or its soft reset set");
    end

    always @(negedge host_locked) begin
        #(100000);
        if ((!host_locked && !host_reset) ^ planted("host_lock_reset"))
            fail("RESET", "host domain not in reset 100 ns after the host PLL lost lock");
    end

    // STATUS
    // Status bits that mirror a level are compared once the level has held
    // for 100 ns, which covers the two-flop synchronizers.
    real    changed_at [0:3];                   // use_local, holdover, left, right
    integer status_checks;

    reg [3:0] levels_before = 4'd0;
    reg [3:0] levels_now;

    // Levels are sampled by the status watch itself, so a change in the
    // clock of a sample counts there whatever the event order.
    always @(posedge use_local or negedge use_local) changed_at[0] = $realtime;
    always @(posedge left_locked or negedge left_locked) changed_at[2] = $realtime;
    always @(posedge right_locked or negedge right_locked) changed_at[3] = $realtime;

    always @(negedge clk_host) begin : status_watch
        reg [8*200-1:0] text;
        reg [31:0] status;
        integer index;
        levels_now = {right_locked, left_locked, holdover_locked, use_local};
        for (index = 0; index < 4; index = index + 1)
            if (levels_now[index] != levels_before[index])
                changed_at[index] = $realtime;
        levels_before = levels_now;
        status = clock_status;
        if (dut_started && !host_reset) begin
            if ((^status) === 1'bx || (^{use_local, pll_reset, host_reset, bx_reset, clk120_reset, clk80_reset,
                                          sclk_left_reset, sclk_right_reset, eclk_stop, divider_reset}) === 1'bx) begin
                if (errors_unknown == 0)
                    fail("UNKNOWN", "an output of clock_reset holds an unknown bit");
                else
                    errors_unknown = errors_unknown + 1;
            end
            if (($realtime - changed_at[0] > SYNC_TIME && status[0] != use_local) ^ planted("status_local")) begin
                $sformat(text, "clock_status %h, bit 0 differs from use_local %b", status, use_local);
                fail("STATUS", text);
            end
            if (($realtime - changed_at[1] > SYNC_TIME && status[2] != holdover_locked) ^ planted("status_holdover")) begin
                $sformat(text, "clock_status %h, bit 2 differs from the holdover PLL lock", status);
                fail("STATUS", text);
            end
            if (($realtime - changed_at[2] > SYNC_TIME && status[3] != left_locked) ^ planted("status_left")) begin
                $sformat(text, "clock_status %h, bit 3 differs from the left PLL lock", status);
                fail("STATUS", text);
            end
            if (($realtime - changed_at[3] > SYNC_TIME && status[4] != right_locked) ^ planted("status_right")) begin
                $sformat(text, "clock_status %h, bit 4 differs from the right PLL lock", status);
                fail("STATUS", text);
            end
            if ((bx_running && $realtime - run_start(0) > 1.0e6 && !status[1]) ^ planted("status_present")) begin
                $sformat(text, "clock_status %h, clk_bx present bit low with clk_bx running for 1 us", status);
                fail("STATUS", text);
            end
            if ((!bx_running && use_local && $realtime - loss_time > SYNC_TIME && $realtime - last_bx_edge > 1.0e6
                && status[1]) ^ planted("status_absent")) begin
                $sformat(text, "clock_status %h, clk_bx present bit high after a loss", status);
                fail("STATUS", text);
            end
            if ((status[12:10] != 3'd0 || status[15:13] != 3'd0 || status[23:21] != 3'd0 || status[31:29] != 3'd0) ^ planted("status_unused")) begin
                $sformat(text, "clock_status %h, a bit outside the unit's fields is set", status);
                fail("STATUS", text);
            end
            if ((steady(STEADY_TIME) && status[7:5] != 3'd6 + status_fault) ^ planted("status_running")) begin
                $sformat(text, "clock_status %h, sequencer state %0d with every clock settled, want 6", status,
                         status[7:5]);
                fail("STATUS", text);
            end
            if (((!left_locked || !right_locked) && $realtime - changed_at[2] > 1.0e6 && status[7:5] == 3'd6) ^ planted("status_unlocked")) begin
                $sformat(text, "clock_status %h, sequencer running with a PLL unlocked for 1 us", status);
                fail("STATUS", text);
            end
            status_checks = status_checks + 1;
        end
    end

    // Settled: every PLL locked, both sides closed and every domain out of
    // reset for the given time.
    function automatic steady(input real time_held);
        steady = left_locked && right_locked && !open[0] && !open[1] && !cause[0] && !cause[1]
                 && !clk120_reset && !clk80_reset && !sclk_left_reset && !sclk_right_reset && !host_reset
                 && $realtime - changed_at[2] > time_held && $realtime - changed_at[3] > time_held
                 && $realtime - settled_at[0] > time_held && $realtime - settled_at[1] > time_held
                 && $realtime - released_at[1] > time_held && $realtime - released_at[2] > time_held
                 && soft_reset == 4'd0;
    endfunction

    // Retry counts and flags of the last sequence of each side.
    task automatic check_sides;
        reg [8*200-1:0] text;
        reg [31:0] status;
        integer side;
        begin
            status = clock_status;
            for (side = 0; side < 2; side = side + 1) begin
                if (((side == 0 ? status[20:16] : status[28:24]) != expect_retries[side]) ^ planted("side_retries")) begin
                    $sformat(text, "clock_status %h, side %0d shows %0d retries, its sequence made %0d", status, side,
                             side == 0 ? status[20:16] : status[28:24], expect_retries[side]);
                    fail("SEQUENCE", text);
                end
                if ((status[8 + side] != (expect_flag[side] ^ (flag_fault == side + 1))) ^ planted("side_flag")) begin
                    $sformat(text, "clock_status %h, side %0d phase check flag %b, want %b", status, side,
                             status[8 + side], expect_flag[side] ^ (flag_fault == side + 1));
                    fail("FLAG", text);
                end
            end
        end
    endtask

    // STROBES
    integer loss_strobes, return_strobes, unlock_strobes, retry_strobes [0:1], unlock_episodes, unlock_falls;

    always @(posedge clk_host) begin
        if (loss_strobe) loss_strobes = loss_strobes + 1;
        if (return_strobe) return_strobes = return_strobes + 1;
        if (unlock_strobe) unlock_strobes = unlock_strobes + 1;
        if (retry_strobe[0]) retry_strobes[0] = retry_strobes[0] + 1;
        if (retry_strobe[1]) retry_strobes[1] = retry_strobes[1] + 1;
    end

    // A lock lost while the sequencer runs and no switch of the reference
    // came in the microsecond before must be counted. Lock lost through a
    // switch or during a relock may be counted or not.
    reg both_locked_before = 1'b0;
    always @(posedge left_locked or negedge left_locked or posedge right_locked or negedge right_locked) begin
        if (both_locked_before && !(left_locked && right_locked) && clock_status[7:5] == 3'd6
            && $realtime - switch_time > 1.0e6)
            unlock_episodes = unlock_episodes + 1;
        both_locked_before = left_locked && right_locked;
    end
    always @(negedge left_locked) unlock_falls = unlock_falls + 1;
    always @(negedge right_locked) unlock_falls = unlock_falls + 1;

    task automatic check_strobes;
        reg [8*200-1:0] text;
        begin
            if ((loss_strobes != losses_seen + count_fault) ^ planted("loss_strobes")) begin
                $sformat(text, "%0d loss strobes, %0d losses declared", loss_strobes, losses_seen + count_fault);
                fail("COUNT", text);
            end
            if ((return_strobes != returns_seen - 1 && return_strobes != returns_seen) ^ planted("return_strobes")) begin
                $sformat(text, "%0d return strobes, %0d returns after the power-up one", return_strobes,
                         returns_seen - 1);
                fail("COUNT", text);
            end
            if ((unlock_strobes < unlock_episodes || unlock_strobes > unlock_falls) ^ planted("unlock_strobes")) begin
                $sformat(text, "%0d unlock strobes, %0d lock losses while running and %0d in all", unlock_strobes,
                         unlock_episodes, unlock_falls);
                fail("COUNT", text);
            end
            if ((retry_strobes[0] != retries_total[0] || retry_strobes[1] != retries_total[1]) ^ planted("retry_strobes")) begin
                $sformat(text, "retry strobes %0d and %0d, sequences retried %0d and %0d", retry_strobes[0],
                         retry_strobes[1], retries_total[0], retries_total[1]);
                fail("COUNT", text);
            end
        end
    endtask

    // EVENT NUMBERING
    // Event N starts 18 N crossings after the counter reset that numbers
    // it, plus a fixed latency. The latency of every valid event after a
    // reset given in steady running is the reference, and every valid event
    // after a reset given at the first crossing of a return must show the
    // same latency to 0.1 ns.
    reg     counter_judging = 1'b0;
    real    counter_reset_time;                 // clk_bx edge that sampled the last counter reset
    reg     reference_taken;
    real    reference_latency;                  // ps
    integer counter_checks;
    integer counter_reported;

    always @(posedge clk120) begin : numbering
        real elapsed, latency;
        reg [8*200-1:0] text;
        #1;
        if (counter_judging && event_valid && event_phase == 6'd0 && !clk120_reset) begin
            elapsed = $realtime - 1.0 - counter_reset_time;
            latency = elapsed - 18.0 * BX_PERIOD * event_number;
            while (latency > ORBIT * BX_PERIOD / 2.0)
                latency = latency - ORBIT * BX_PERIOD;
            if (!reference_taken) begin
                reference_taken = 1'b1;
                reference_latency = latency;
                $display("NOTE event %0d starts %0.3f ns from crossing 18 N after the counter reset, taken as the reference",
                         event_number, latency / 1000.0);
            end
            else begin
                counter_checks = counter_checks + 1;
                if (latency > reference_latency + counter_shift * BX_PERIOD + 100.0
                    || latency < reference_latency + counter_shift * BX_PERIOD - 100.0) begin
                    if (counter_reported < 4) begin
                        $sformat(text, "event %0d starts %0.3f ns from crossing 18 N, %0.3f ns in steady running",
                                 event_number, latency / 1000.0, (reference_latency + counter_shift * BX_PERIOD) / 1000.0);
                        fail("COUNTER", text);
                    end else
                        errors_counter = errors_counter + 1;
                    counter_reported = counter_reported + 1;
                end
            end
        end
    end

    // EVENT GRID
    // Once the reference is taken, every event that reaches phase 17, where
    // the formatter forms frame word 0, must lie on the grid of the valid
    // events, valid or not, so a clk120 reset cannot move the output frames.
    reg     grid_judging = 1'b0;
    integer grid_checks;
    integer resyncs;

    always @(posedge clk120) begin : grid
        real elapsed, latency;
        reg [8*200-1:0] text;
        #1;
        if (grid_judging && reference_taken && event_phase == 6'd17 && !clk120_reset) begin
            elapsed = $realtime - 1.0 - 17.0 * BX_PERIOD / 3.0 - counter_reset_time;
            latency = elapsed - 18.0 * BX_PERIOD * event_number;
            while (latency > ORBIT * BX_PERIOD / 2.0)
                latency = latency - ORBIT * BX_PERIOD;
            while (latency < -(ORBIT * BX_PERIOD / 2.0))
                latency = latency + ORBIT * BX_PERIOD;
            grid_checks = grid_checks + 1;
            if ((latency > reference_latency + 100.0 || latency < reference_latency - 100.0) ^ planted("grid")) begin
                $sformat(text, "event %0d (valid %0d) reaches phase 17 %0.3f ns from its grid", event_number,
                         event_valid, (latency - reference_latency) / 1000.0);
                fail("COUNTER", text);
            end
        end
    end

    always @(posedge clk120)
        if (resync)
            resyncs = resyncs + 1;

    // Held from 5 ns before the sampling edge to the falling edge after it.
    task automatic counter_reset_at_next_edge;
        begin
            @(negedge clk_bx);
            bx_counter_reset = 1'b1;
            @(posedge clk_bx);
            counter_reset_time = $realtime;
            @(negedge clk_bx);
            bx_counter_reset = 1'b0;
        end
    endtask

    task automatic return_with_counter_reset;
        begin
            bx_counter_reset = 1'b1;
            #5000;
            bx_start = $realtime;
            bx_running = 1'b1;
            @(posedge clk_bx);
            counter_reset_time = $realtime;
            @(negedge clk_bx);
            bx_counter_reset = 1'b0;
        end
    endtask

    task automatic wait_counted(input integer count, input real limit_us);
        real give_up;
        integer target;
        reg [8*200-1:0] text;
        begin
            give_up = $realtime + limit_us * 1.0e6;
            target = counter_checks + count;
            while (counter_checks < target && $realtime < give_up)
                @(negedge clk_host);
            if ((counter_checks < target) ^ planted("numbered_short")) begin
                $sformat(text, "%0d valid events numbered within %0.0f us, %0d planned", count - (target - counter_checks),
                         limit_us, count);
                fail("GUARD", text);
            end
        end
    endtask

    // SCENARIO STEPS
    task automatic wait_us(input real microseconds);
        begin
            #(microseconds * 1.0e6);
        end
    endtask

    task automatic wait_steady(input real limit_us);
        real give_up;
        reg [8*200-1:0] text;
        begin
            give_up = $realtime + limit_us * 1.0e6;
            while (!steady(STEADY_TIME) && $realtime < give_up)
                @(negedge clk_host);
            if ((!steady(STEADY_TIME)) ^ planted("not_settled")) begin
                $sformat(text, "clocks not settled within %0.0f us (locks %b%b, sides open %b%b, causes %b%b, resets %b%b%b%b%b)",
                         limit_us, left_locked, right_locked, open[0], open[1], cause[0], cause[1], host_reset,
                         clk120_reset, clk80_reset, sclk_left_reset, sclk_right_reset);
                fail("GUARD", text);
            end else begin
                check_sides;
                steady_checks = steady_checks + 1;
                soft_permit[0] = 1'b0;
                soft_permit[1] = 1'b0;
            end
        end
    endtask

    task automatic stop_bx(input real microseconds);
        begin
            @(negedge clk_bx);
            bx_running = 1'b0;
            wait_us(microseconds);
        end
    endtask

    task automatic start_bx;
        begin
            bx_start = $realtime;
            bx_running = 1'b1;
        end
    endtask

    // clk_bx back, the references moved back and everything settled
    task automatic return_bx;
        real give_up;
        begin
            bx_start = $realtime;
            bx_running = 1'b1;
            give_up = $realtime + 10.0e6;
            while (use_local && $realtime < give_up)
                @(negedge clk_host);
            if ((use_local) ^ planted("no_move_back"))
                fail("GUARD", "references not moved back within 10 us of the return");
            wait_steady(100.0);
        end
    endtask

    task automatic host_strobe;
        begin
            @(posedge clk_host);
            #1000;
            restart_request = 1'b1;
            @(posedge clk_host);
            #1000;
            restart_request = 1'b0;
        end
    endtask

    task automatic plan_starts(input integer left_bad, input integer right_bad);
        begin
            left_divider.bad_starts = left_bad;
            right_divider.bad_starts = right_bad;
        end
    endtask

    task automatic set_delays(input real left_delay, input real right_delay);
        begin
            left_divider.delay = left_delay;
            right_divider.delay = right_delay;
        end
    endtask

    `include "tb_clock_cases.svh"

    // RUN
    initial begin : main
        reg [8*200-1:0] text;
        integer index;

        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("case=%s", case_name)) case_name = "power_up";
        if (!$value$plusargs("loss_shift=%d", loss_shift)) loss_shift = 0;
        if (!$value$plusargs("return_shift=%d", return_shift)) return_shift = 0;
        if (!$value$plusargs("switch_fault=%d", switch_fault)) switch_fault = 0;
        if (!$value$plusargs("retry_limit=%d", retry_limit)) retry_limit = MAX_RETRIES;
        if (!$value$plusargs("restart_limit_us=%d", restart_limit_us)) restart_limit_us = 0;
        if (!$value$plusargs("flag_fault=%d", flag_fault)) flag_fault = 0;
        if (!$value$plusargs("status_fault=%d", status_fault)) status_fault = 0;
        if (!$value$plusargs("count_fault=%d", count_fault)) count_fault = 0;
        if (!$value$plusargs("release_fault=%d", release_fault)) release_fault = 0;
        if (!$value$plusargs("stop_fault=%d", stop_fault)) stop_fault = 0;
        if (!$value$plusargs("counter_shift=%d", counter_shift)) counter_shift = 0;
        if (!$value$plusargs("phase_fault=%d", phase_fault)) phase_fault = 0;
        if (!$value$plusargs("unknown_at=%d", unknown_at)) unknown_at = -1;
        if (!$value$plusargs("guard_plant=%d", guard_plant)) guard_plant = 0;
        if (!$value$plusargs("plant=%s", plant_name)) plant_name = "";
        printed = 0;
        errors_loss = 0; errors_return = 0; errors_switch = 0; errors_sequence = 0; errors_phase = 0;
        errors_flag = 0; errors_reset = 0; errors_status = 0; errors_count = 0; errors_counter = 0;
        errors_unknown = 0; errors_guard = 0;
        losses_seen = 0; returns_seen = 0;
        loss_missed_reported = 1'b0; return_missed_reported = 1'b0;
        loss_time = 0.0; switch_time = 0.0;
        switch_checks = 0; relocks_due = 0; relocks_seen = 0;
        status_checks = 0; steady_checks = 0; counter_checks = 0;
        counter_reported = 0; reference_taken = 1'b0; reference_latency = 0.0; counter_reset_time = 0.0;
        grid_checks = 0; resyncs = 0;
        longest_retries = 0;
        longest_restart = 0.0;
        loss_strobes = 0; return_strobes = 0; unlock_strobes = 0; unlock_episodes = 0; unlock_falls = 0;
        for (index = 0; index < 2; index = index + 1) begin
            sequences_closed[index] = 0;
            attempts[index] = 0;
            cause[index] = 1'b1;
            soft_permit[index] = 1'b0;
            open[index] = 1'b0;
            last_good[index] = 1'b0;
            retry_due[index] = -1.0;
            close_due[index] = -1.0;
            sequence_start[index] = -1.0;
            starts_in_sequence[index] = 0;
            retries_total[index] = 0;
            retry_strobes[index] = 0;
            expect_retries[index] = 0;
            expect_flag[index] = 1'b0;
            settled_at[index] = 0.0;
        end
        for (index = 0; index < 4; index = index + 1)
            changed_at[index] = 0.0;
        for (index = 0; index < 6; index = index + 1) begin
            releases[index] = 0;
            released_at[index] = 0.0;
        end

        // power-up: host PLL at 200 ns, holdover PLL at 1.5 us
        #200000;
        host_locked = 1'b1;
        #100000;
        dut_started = 1'b1;
        #1200000;
        holdover_locked = 1'b1;

        run_case;

        // closing checks
        wait_steady(200.0);
        wait_us(2.0);
        check_strobes;
        if ((relocks_seen < relocks_due) ^ planted("relocks")) begin
            $sformat(text, "%0d switches of the reference, the left PLL relocked after %0d", relocks_due,
                     relocks_seen);
            fail("SWITCH", text);
        end
        if (guard_plant == 1)
            planned_sequences = planned_sequences + 100;
        if ((sequences_closed[0] + sequences_closed[1] < planned_sequences) ^ planted("sequences_short")) begin
            $sformat(text, "%0d sequences closed, the case plans at least %0d", sequences_closed[0] + sequences_closed[1],
                     planned_sequences);
            fail("GUARD", text);
        end
        if ((counter_checks < planned_counter_checks) ^ planted("counter_plan")) begin
            $sformat(text, "%0d events numbered after a counter reset, the case plans %0d", counter_checks,
                     planned_counter_checks);
            fail("GUARD", text);
        end
        if ((releases[0] == 0 || releases[1] == 0 || releases[2] == 0 || releases[3] == 0 || releases[4] == 0) ^ planted("never_released"))
            fail("GUARD", "a domain never left reset");

        $display("case %0s: seed %0d, %0d losses, %0d returns, %0d and %0d sequences, longest %0d retries, digest %h",
                 case_name, seed, losses_seen, returns_seen, sequences_closed[0], sequences_closed[1],
                 longest_retries, {losses_seen[7:0], returns_seen[7:0], sequences_closed[0][7:0],
                 sequences_closed[1][7:0]});
        $display("KINDS LOSS=%0d RETURN=%0d SWITCH=%0d SEQUENCE=%0d PHASE=%0d FLAG=%0d RESET=%0d STATUS=%0d COUNT=%0d COUNTER=%0d GUARD=%0d UNKNOWN=%0d",
                 errors_loss, errors_return, errors_switch, errors_sequence, errors_phase, errors_flag, errors_reset,
                 errors_status, errors_count, errors_counter, errors_guard, errors_unknown);
        if (printed == 0)
            $display("PASS %0s: %0d reference edges, %0d status samples, %0d settled checks, %0d events numbered, retries %0d and %0d, longest restart %0.2f us",
                     case_name, switch_checks, status_checks, steady_checks, counter_checks, retries_total[0],
                     retries_total[1], longest_restart / 1.0e6);
        else
            $display("FAIL %0s: %0d errors", case_name, printed);
        $finish;
    end

    // unknown bit planted on an output for the self-test
    initial begin
        #1;
        if (unknown_at >= 0) begin
            #(unknown_at * 1.0e6);
            force dut.clock_status[5] = 1'bx;
            #100000;
            release dut.clock_status[5];
        end
    end

    // A run that hangs is cut here and fails on its missing PASS line.
    initial begin
        #(64'd5000000000);
        $display("FAIL %0s: simulation limit reached", case_name);
        $finish;
    end

endmodule
