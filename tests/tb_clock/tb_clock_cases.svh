// CASE PLANS
// run_case starts after the host PLL has locked and the holdover PLL has
// followed. Every case ends with the clocks settled and the strobes counted.

integer planned_sequences;
integer planned_counter_checks;

// clk120 period over 24 clocks, against a reference period
task automatic check_period(input real reference, input [8*40-1:0] source);
    real first, period;
    reg [8*200-1:0] text;
    begin
        @(posedge clk120);
        first = $realtime;
        repeat (24) @(posedge clk120);
        period = ($realtime - first) / 24.0;
        if ((period < reference / 3.0 - 0.3 || period > reference / 3.0 + 0.3) ^ planted("period")) begin
            $sformat(text, "clk120 period %0.2f ps on %0s, want %0.2f", period, source, reference / 3.0);
            fail("SWITCH", text);
        end
    end
endtask

task automatic wait_local(input real limit_us);
    real give_up;
    begin
        give_up = $realtime + limit_us * 1.0e6;
        while (!use_local && $realtime < give_up)
            @(negedge clk_host);
    end
endtask

task automatic wait_sequence(input integer side, input integer least_attempts, input real limit_us);
    real give_up;
    reg [8*200-1:0] text;
    begin
        give_up = $realtime + limit_us * 1.0e6;
        while (!(open[side] && attempts[side] >= least_attempts) && $realtime < give_up)
            @(negedge clk_host);
        if ((!(open[side] && attempts[side] >= least_attempts)) ^ planted("no_attempts")) begin
            $sformat(text, "side %0d made no %0d attempts within %0.0f us", side, least_attempts, limit_us);
            fail("GUARD", text);
        end
    end
endtask

// PHASE SWEEP
// The probe SCLK edge comes LAUNCH_DELAY after a launch edge that moves over
// the clk120 period in 100 ps steps, so the probe must be accepted for a
// launch phase within a quarter period less LAUNCH_DELAY of a rising clk120
// edge. Steps within GUARD_BAND of a boundary are not judged, because there
// the SCLK toggle and the falling clk80 edge meet in one time step and the
// simulator picks their order. Each step starts from a stopped SCLK.
localparam real SWEEP_STEP   = 100.0;
localparam real LAUNCH_DELAY = 600.0;
localparam real GUARD_BAND   = 100.0;
localparam integer SWEEP_STEPS = 84;

task automatic sweep_probe;
    real period, quarter, launch, phase, distance;
    reg  accept, seen, flapped, invalid_seen;
    reg  decision [0:SWEEP_STEPS-1];
    integer step, sample, judged, guarded;
    reg [8*200-1:0] text;
    begin
        period = BX_PERIOD / 3.0;
        quarter = period / 4.0;
        judged = 0;
        guarded = 0;
        for (step = 0; step < SWEEP_STEPS; step = step + 1) begin
            // stopped high and low in turn
            if (step % 2 == 1)
                @(posedge clk120);
            else
                @(negedge clk120);
            #1;
            probe_running = 1'b0;
            wait_us(0.2);
            if ((probe_valid) ^ planted("probe_stopped")) begin
                $sformat(text, "probe phase check valid with its SCLK stopped %0s for 200 ns", probe_sclk ? "high" : "low");
                fail("PHASE", text);
            end

            launch = SWEEP_STEP * step;
            phase = launch + LAUNCH_DELAY;
            while (phase >= period)
                phase = phase - period;
            accept = phase < quarter || phase > period - quarter;
            distance = phase < period / 2.0 ? phase - quarter : phase - (period - quarter);
            if (distance < 0.0)
                distance = -distance;
            probe_inverted = phase >= period / 2.0;
            probe_delay = probe_inverted ? phase - period / 2.0 : phase;
            probe_running = 1'b1;
            wait_us(0.4);

            // 16 clk80 clocks of a steady decision
            flapped = 1'b0;
            invalid_seen = 1'b0;
            @(posedge clk80);
            #1;
            seen = probe_aligned;
            for (sample = 0; sample < 16; sample = sample + 1) begin
                if (!probe_valid)
                    invalid_seen = 1'b1;
                if (probe_aligned != seen)
                    flapped = 1'b1;
                @(posedge clk80);
                #1;
            end
            decision[step] = seen;
            if (distance <= GUARD_BAND)
                guarded = guarded + 1;
            else begin
                judged = judged + 1;
                if ((invalid_seen) ^ planted("probe_valid")) begin
                    $sformat(text, "probe phase check not valid throughout at launch phase %0.1f ns", launch / 1000.0);
                    fail("PHASE", text);
                end
                if ((flapped) ^ planted("probe_steady")) begin
                    $sformat(text, "probe phase check decision changed at launch phase %0.1f ns", launch / 1000.0);
                    fail("PHASE", text);
                end
                if ((seen != accept) ^ planted("probe_aligned")) begin
                    $sformat(text, "probe SCLK at %0.1f ns from clk120 (launch phase %0.1f ns) %0s, want %0s", phase / 1000.0,
                             launch / 1000.0, seen ? "accepted" : "refused", accept ? "accepted" : "refused");
                    fail("PHASE", text);
                end
            end
        end
        probe_running = 1'b0;

        for (step = 1; step < SWEEP_STEPS; step = step + 1)
            if (decision[step] != decision[step - 1])
                $display("NOTE probe %0s between launch phases %0.1f and %0.1f ns", decision[step] ? "accepted" : "refused",
                         SWEEP_STEP * (step - 1) / 1000.0, SWEEP_STEP * step / 1000.0);
        $display("NOTE probe sweep: %0d steps judged, %0d in the guard band", judged, guarded);
        if ((judged + guarded != SWEEP_STEPS || judged < SWEEP_STEPS - 4) ^ planted("probe_judged")) begin
            $sformat(text, "probe sweep judged %0d of %0d steps", judged, SWEEP_STEPS);
            fail("GUARD", text);
        end
    end
endtask

task automatic run_case;
    reg [8*200-1:0] text;
    integer losses_before;
    integer checks_before;
    integer step;
    integer counted_to;
    begin
        planned_sequences = 2;
        planned_counter_checks = 0;
        if (case_name == "power_up") begin
            wait_steady(150.0);
            if ((!(released_at[0] < released_at[1] && released_at[0] < released_at[2])) ^ planted("release_order"))
                fail("RESET", "a main PLL domain left reset before the host domain");
            if ((use_local) ^ planted("power_up_return"))
                fail("RETURN", "references still on the holdover clock after power-up with clk_bx running");
        end else if (case_name == "supervisor") begin
            wait_steady(150.0);
            losses_before = losses_seen;
            stop_bx(0.080);                     // 92 ns without an edge
            start_bx;
            wait_us(2.0);
            stop_bx(0.098);                     // 110 ns
            start_bx;
            wait_us(2.0);
            if ((losses_seen != losses_before) ^ planted("short_gap"))
                fail("LOSS", "a gap shorter than 16 clk_host clocks was declared a loss");
            stop_bx(0.5);
            start_bx;
            wait_us(2.5);                       // back for 100 crossings only
            stop_bx(1.0);
            start_bx;
            wait_us(9.0);
            if ((losses_seen != losses_before + 1 || use_local) ^ planted("supervisor_plan"))
                fail("GUARD", "the long gaps did not give one loss and one return");
            wait_steady(100.0);
            stop_bx(3.0);
            return_bx;
            planned_sequences = 10;
        end else if (case_name == "reference_switch") begin
            wait_steady(150.0);
            check_period(BX_PERIOD, "clk_bx");
            stop_bx(12.0);
            wait_steady(100.0);
            if ((!use_local) ^ planted("holdover_inactive"))
                fail("GUARD", "holdover not active after a loss");
            check_period(LOCAL_PERIOD, "clk_local40");
            return_bx;
            check_period(BX_PERIOD, "clk_bx");
            stop_bx(1.0);
            return_bx;
            check_period(BX_PERIOD, "clk_bx");
            planned_sequences = 8;
        end else if (case_name == "relock_retries") begin
            wait_steady(150.0);
            plan_starts(3, 7);
            stop_bx(12.0);
            wait_steady(100.0);
            if ((expect_retries[0] != 3 || expect_retries[1] != 7) ^ planted("holdover_plan"))
                fail("GUARD", "the holdover relock did not use the planned starts");
            plan_starts(5, 0);
            return_bx;
            if ((expect_retries[0] != 5 || expect_retries[1] != 0) ^ planted("return_plan"))
                fail("GUARD", "the relock after the return did not use the planned starts");
            planned_sequences = 6;
        end else if (case_name == "retry_limit") begin
            wait_steady(150.0);
            plan_starts(1000, 2);
            host_strobe;
            wait_steady(100.0);
            if ((expect_retries[0] != MAX_RETRIES || !expect_flag[0] || expect_retries[1] != 2 || expect_flag[1]) ^ planted("left_limit_plan"))
                fail("GUARD", "the left side did not run out of retries");
            plan_starts(0, 1000);
            host_strobe;
            wait_steady(100.0);
            if ((expect_flag[0] || !expect_flag[1]) ^ planted("right_limit_plan"))
                fail("GUARD", "the right side did not run out of retries");
            plan_starts(1, 0);
            host_strobe;
            wait_steady(100.0);
            planned_sequences = 8;
        end else if (case_name == "phase_check") begin
            wait_steady(150.0);
            sweep_probe;

            // Divider starts across the period, each side first off the
            // chosen edge. Every SCLK phase lies at least 117 ps from a
            // boundary on both sides.
            for (step = 0; step < 12; step = step + 1) begin
                set_delays(150.0 + 350.0 * step, 150.0 + 350.0 * step);
                plan_starts(1, 1);
                host_strobe;
                wait_steady(100.0);
            end
            set_delays(600.0, 600.0);
            planned_sequences = 26;
        end else if (case_name == "reset_order") begin
            wait_steady(150.0);
            if ((!(released_at[0] < released_at[1] && released_at[0] < released_at[2])) ^ planted("release_order_again"))
                fail("RESET", "a main PLL domain left reset before the host domain");
            soft_reset = 4'b0001;
            wait_us(3.0);
            if ((!clk120_reset || clk80_reset) ^ planted("soft_clk120"))
                fail("RESET", "soft reset bit 0 does not reset clk120 alone");
            soft_reset = 4'b0010;
            wait_us(3.0);
            if ((clk120_reset || !clk80_reset) ^ planted("soft_clk80"))
                fail("RESET", "soft reset bit 1 does not reset clk80 alone");
            soft_reset = 4'b0100;
            wait_us(3.0);
            if ((clk80_reset || !sclk_left_reset || sclk_right_reset) ^ planted("soft_left"))
                fail("RESET", "soft reset bit 2 does not reset the left SCLK domain alone");
            soft_reset = 4'b1000;
            wait_us(3.0);
            if ((sclk_left_reset || !sclk_right_reset) ^ planted("soft_right"))
                fail("RESET", "soft reset bit 3 does not reset the right SCLK domain alone");
            soft_reset = 4'b0000;
            wait_steady(100.0);

            // host soft reset of 16 clocks
            @(posedge clk_host);
            #1000;
            host_soft_reset = 1'b1;
            repeat (16) @(posedge clk_host);
            #1000;
            if ((!host_reset) ^ planted("host_soft_held"))
                fail("RESET", "host domain not in reset during a host soft reset");
            host_soft_reset = 1'b0;
            wait_us(1.0);
            if ((host_reset || clk120_reset || clk80_reset) ^ planted("host_soft_released"))
                fail("RESET", "a host soft reset left a domain in reset");

            // host PLL lock lost and back: the unit starts again
            host_locked = 1'b0;
            wait_us(1.0);
            host_locked = 1'b1;
            wait_steady(150.0);
            planned_sequences = 4;
        end else if (case_name == "loss_during_relock") begin
            wait_steady(150.0);
            stop_bx(12.0);
            wait_steady(100.0);
            plan_starts(20, 20);
            start_bx;
            wait_sequence(0, 6, 40.0);
            stop_bx(0.2);                       // lost in the middle of the retries
            wait_local(1.0);
            plan_starts(2, 0);
            wait_steady(100.0);
            if ((!use_local || expect_retries[0] != 2) ^ planted("relock_loss_plan"))
                fail("GUARD", "no holdover relock after the loss during the retries");
            plan_starts(0, 1);
            return_bx;
            planned_sequences = 6;
        end else if (case_name == "counter_reset_return") begin
            wait_steady(150.0);
            counter_judging = 1'b1;
            counter_reset_at_next_edge;
            wait_counted(20, 120.0);

            // a short loss: the return comes while the holdover relock runs
            stop_bx(3.0);
            return_with_counter_reset;
            wait_counted(20, 130.0);

            // a long loss, back on a settled holdover clock
            stop_bx(30.0);
            return_with_counter_reset;
            wait_counted(20, 130.0);
            planned_counter_checks = 60;
            planned_sequences = 6;
        end else if (case_name == "reset120_grid") begin
            wait_steady(150.0);
            counter_judging = 1'b1;
            counter_reset_at_next_edge;
            wait_counted(20, 120.0);
            grid_judging = 1'b1;

            // The release moves by one clk_host clock each time, which
            // walks it over the crossing phases and the event phases.
            for (step = 0; step < 9; step = step + 1) begin
                @(negedge clk_host);
                soft_reset = 4'b0001;
                wait_us(3.0);
                repeat (step) @(negedge clk_host);
                soft_reset = 4'b0000;
                checks_before = grid_checks;
                wait_us(3.0);
                if ((grid_checks - checks_before < 6) ^ planted("grid_short")) begin
                    $sformat(text, "%0d events judged on the grid in 3 us after the clk120 reset", grid_checks - checks_before);
                    fail("GUARD", text);
                end
            end
            wait_counted(20, 120.0);
            planned_counter_checks = 40;
        end else if (case_name == "orbit_change") begin
            // An orbit of 216 with a counter reset at every wrap, then 108
            // written while the count lies between 108 and 215
            @(negedge clk_host);
            orbit_length = 12'd216;
            wait_steady(150.0);
            fork
                forever begin
                    counter_reset_at_next_edge;
                    repeat (215) @(posedge clk_bx);
                end
            join_none
            wait_us(30.0);
            if ((!board_synchronized || resyncs != 0) ^ planted("orbit_settled"))
                fail("GUARD", "board not synchronized on an orbit of 216 without re-synchronizations");
            wait (crossing_count == 12'd173);
            @(negedge clk_host);
            orbit_length = 12'd108;
            wait_us(10.0);
            $display("NOTE %0d re-synchronizations after the orbit length changed from 216 to 108", resyncs);
            if ((resyncs > 1) ^ planted("orbit_resyncs")) begin
                $sformat(text, "%0d re-synchronizations after an orbit length change, at most 1 allowed", resyncs);
                fail("COUNTER", text);
            end
            if ((!board_synchronized || !event_valid) ^ planted("orbit_synchronized"))
                fail("GUARD", "board not synchronized with valid events 10 us after the orbit length change");
            disable fork;
            bx_counter_reset = 1'b0;

            // 216 written while clk_bx is stopped must be in use after the return
            stop_bx(5.0);
            @(negedge clk_host);
            orbit_length = 12'd216;
            wait_us(2.0);
            counted_to = 0;
            return_bx;
            repeat (300) begin
                @(posedge clk_bx);
                if (crossing_count > counted_to)
                    counted_to = crossing_count;
            end
            if ((counted_to != 215) ^ planted("orbit_stopped")) begin
                $sformat(text, "the crossing count reached %0d after an orbit of 216 was written while clk_bx was stopped",
                         counted_to);
                fail("COUNTER", text);
            end
            planned_sequences = 6;
        end else begin
            fail("GUARD", "no such case");
            planned_sequences = 0;
        end
    end
endtask
