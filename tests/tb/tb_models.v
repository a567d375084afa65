// Self-checking testbench of the primitive and board models on their own.
`timescale 1ps/1ps

module tb_models;

`include "frame_crc.vh"

    integer passed;
    integer failed;

    task check(input condition, input string what);
        begin
            if (condition) begin
                passed = passed + 1;
                $display("pass: %0s", what);
            end else begin
                failed = failed + 1;
                $display("FAIL: %0s", what);
            end
        end
    endtask

    function real absolute(input real value);
        absolute = value < 0.0 ? -value : value;
    endfunction

    // CLOCKS
    wire       clk_bx, bx_counter_reset, clk_clean;
    wire [11:0] crossing;
    wire       clk_osc;

    timing_system timing (
        .clk_bx           (clk_bx),
        .bx_counter_reset (bx_counter_reset),
        .clk_clean        (clk_clean),
        .crossing         (crossing)
    );

    oscillator #(.FREQUENCY_HZ(125.0e6)) board_oscillator (.clock(clk_osc));

    // PLLS THROUGH THE DESIGN WRAPPERS
    reg  use_local;
    reg  pll_reset;
    wire clk_local40, holdover_locked;
    wire clk_host, clk_host90, host_locked;
    wire clk_ref40;
    wire clk240, clk120, clk80, clk40, main_locked;

    pll_holdover holdover_pll (
        .clk_osc     (clk_osc),
        .reset       (1'b0),
        .clk_local40 (clk_local40),
        .locked      (holdover_locked)
    );

    pll_host host_pll (
        .clk_osc    (clk_osc),
        .reset      (1'b0),
        .clk_host   (clk_host),
        .clk_host90 (clk_host90),
        .locked     (host_locked)
    );

    reference_switch switch (
        .clk_bx        (clk_bx),
        .clk_local40   (clk_local40),
        .use_local     (use_local),
        .clk_reference (clk_ref40)
    );

    pll_main main_pll (
        .clk_reference (clk_ref40),
        .reset         (pll_reset),
        .clk240        (clk240),
        .clk120        (clk120),
        .clk80         (clk80),
        .clk40         (clk40),
        .locked        (main_locked)
    );

    // CLOCK SELECT
    reg  select_local;
    wire async_selected, glitchless_selected;

    DCSC #(.DCSMODE("POS")) async_select (
        .CLK1    (clk_local40),
        .CLK0    (clk_bx),
        .SEL1    (select_local),
        .SEL0    (!select_local),
        .MODESEL (1'b1),
        .DCSOUT  (async_selected)
    );

    DCSC #(.DCSMODE("POS")) glitchless_select (
        .CLK1    (clk_local40),
        .CLK0    (clk_bx),
        .SEL1    (select_local),
        .SEL0    (!select_local),
        .MODESEL (1'b0),
        .DCSOUT  (glitchless_selected)
    );

    real select_rise, select_fall, shortest_select_pulse;
    real local_rise, async_rise;
    initial select_rise = -1.0;
    always @(posedge glitchless_selected) select_rise = $realtime;
    always @(negedge glitchless_selected) begin
        select_fall = $realtime;
        if (select_rise >= 0.0 && select_fall - select_rise < shortest_select_pulse)
            shortest_select_pulse = select_fall - select_rise;
    end
    always @(posedge clk_local40) local_rise = $realtime;
    always @(posedge async_selected) async_rise = $realtime;

    // EDGE CLOCK AND DIVIDER
    reg  eclk_stop;
    reg  divider_reset;
    wire eclk, sclk;

    edge_clock_side edge_clock (
        .pll_clock     (clk240),
        .stop          (eclk_stop),
        .divider_reset (divider_reset),
        .eclk          (eclk),
        .sclk          (sclk)
    );

    // EDGE RECORDS
    real ref_rise, rise240, rise120, rise80, rise40, host_rise, host90_rise;
    real period240, period120, period80, period40;
    real eclk_rise, eclk_fall, shortest_eclk_pulse;
    initial eclk_rise = -1.0;
    integer edges_while_unlocked;

    always @(posedge clk_ref40) ref_rise = $realtime;
    always @(posedge clk240) begin period240 = $realtime - rise240; rise240 = $realtime; end
    always @(posedge clk120) begin period120 = $realtime - rise120; rise120 = $realtime; end
    always @(posedge clk80)  begin period80  = $realtime - rise80;  rise80  = $realtime; end
    always @(posedge clk40)  begin period40  = $realtime - rise40;  rise40  = $realtime; end
    always @(posedge clk_host)   host_rise = $realtime;
    always @(posedge clk_host90) host90_rise = $realtime;
    always @(posedge clk240 or posedge clk120 or posedge clk80 or posedge clk40)
        if (!main_locked)
            edges_while_unlocked = edges_while_unlocked + 1;

    always @(posedge eclk) eclk_rise = $realtime;
    always @(negedge eclk) begin
        eclk_fall = $realtime;
        if (eclk_rise >= 0.0 && eclk_fall - eclk_rise < shortest_eclk_pulse)
            shortest_eclk_pulse = eclk_fall - eclk_rise;
    end

    // TRANSMITTER TO RECEIVER
    reg  [863:0] sent_frame;
    wire         frame_taken;
    wire [3:0]   pair_lanes;
    wire [863:0] received_frame;
    wire         frame_ready;

    link_transmitter #(.LINK(0)) transmitter (
        .clk_clean   (clk_clean),
        .crossing    (crossing),
        .frame       (sent_frame),
        .filler      (1'b0),
        .frame_taken (frame_taken),
        .lane        (pair_lanes)
    );

    // The receiver expects aligned lanes, as the board sends them, so the
    // lane skews are taken out again in front of it.
    wire [3:0] aligned_lanes;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : deskew
            transport_line line (
                .a (pair_lanes[lane]),
                .z (aligned_lanes[lane])
            );

            initial #1 line.delay = 4000.0 - transmitter.lane_skew[lane];
        end
    endgenerate

    link_receiver #(.LINK(0)) receiver (
        .lane        (aligned_lanes),
        .frame       (received_frame),
        .frame_ready (frame_ready)
    );

    // Frames carry a running count in word 1 and a pattern in the cells.
    integer frame_serial;
    reg [863:0] history_sent [0:255];
    real        history_time [0:255];

    function [863:0] make_frame(input integer serial);
        integer word;
        reg [863:0] words;
        begin
            words = 864'd0;
            words[15:0] = 16'hC5A3;
            words[31:16] = serial[15:0];
            for (word = 2; word < 53; word = word + 1)
                words[16 * word +: 16] = serial[15:0] * 16'd977 + word[15:0] * 16'd131;
            words[16 * 53 +: 16] = frame_crc(words);
            make_frame = words;
        end
    endfunction

    always @(frame_taken) if (transmitter.frames_sent > 0) begin
        history_sent[frame_serial % 256] = sent_frame;
        history_time[frame_serial % 256] = transmitter.word0_time;
        frame_serial = frame_serial + 1;
        sent_frame = make_frame(frame_serial);
    end

    integer frames_matched, frames_wrong, frames_bad_crc, serial_seen;
    real    worst_time_error;

    always @(frame_ready) if (receiver.frames > 0) begin
        serial_seen = {16'd0, received_frame[31:16]};
        if (received_frame == history_sent[serial_seen % 256]) begin
            frames_matched = frames_matched + 1;
            if (absolute(receiver.frame_time - history_time[serial_seen % 256] - 4000.0) > worst_time_error)
                worst_time_error = absolute(receiver.frame_time - history_time[serial_seen % 256] - 4000.0);
        end else if (!receiver.crc_ok) begin
            frames_bad_crc = frames_bad_crc + 1;
        end else begin
            frames_wrong = frames_wrong + 1;
        end
    end

    // GEARING LOOP
    // An ODDRX2F sends a nibble count, a DELAYF and an IDDRX2F take it back.
    reg  [3:0] send_nibble;
    wire       gearing_pin, delayed_pin;
    wire [3:0] received_nibble;
    reg        delay_loadn, delay_move, delay_direction;
    wire       delay_flag;
    reg        gearing_reset;

    always @(posedge sclk)
        send_nibble <= gearing_reset ? 4'd0 : send_nibble + 4'd1;

    lvds_tx_lane gearing_out (
        .eclk  (eclk),
        .sclk  (sclk),
        .reset (gearing_reset),
        .d     ({send_nibble[0], send_nibble[1], send_nibble[2], send_nibble[3]}),
        .pad   (gearing_pin)
    );

    lvds_rx_lane #(.DELAY_VALUE(10)) gearing_in (
        .pad             (gearing_pin),
        .eclk            (eclk),
        .sclk            (sclk),
        .reset           (gearing_reset),
        .delay_load_n    (delay_loadn),
        .delay_move      (delay_move),
        .delay_direction (delay_direction),
        .delay_limit     (delay_flag),
        .q               (received_nibble)
    );

    assign delayed_pin = gearing_in.delayed;

    // The received bits, read at one of the four slips, must count up.
    reg [7:0] stream;                    // first bit received in bit 7
    reg [3:0] window_before [0:3];
    integer   slip_hits [0:3];
    integer   gearing_words;
    integer   offset;

    always @(posedge sclk) begin
        stream = {stream[3:0], received_nibble[0], received_nibble[1], received_nibble[2], received_nibble[3]};
        if (!gearing_reset && main_locked)
            gearing_words = gearing_words + 1;
        for (offset = 0; offset < 4; offset = offset + 1) begin
            if (!gearing_reset && main_locked && stream[7 - offset -: 4] == window_before[offset] + 4'd1)
                slip_hits[offset] = slip_hits[offset] + 1;
            window_before[offset] = stream[7 - offset -: 4];
        end
    end

    // DELAY LINE PROBE
    real pin_edge, delayed_edge;
    always @(posedge gearing_pin) pin_edge = $realtime;
    always @(posedge delayed_pin) delayed_edge = $realtime;

    task move_delay(input integer steps, input direction);
        integer step;
        begin
            delay_direction = direction;
            for (step = 0; step < steps; step = step + 1) begin
                #5000 delay_move = 1'b1;
                #5000 delay_move = 1'b0;
            end
        end
    endtask

    // SEQUENCE
    integer restarts, late_starts, index;
    real    sclk_rise, start_phase;
    real    lock_time;
    integer divider_edges [0:1];

    initial begin
        passed = 0;
        failed = 0;
        use_local = 1'b0;
        select_local = 1'b0;
        pll_reset = 1'b0;
        eclk_stop = 1'b0;
        divider_reset = 1'b1;
        gearing_reset = 1'b1;
        delay_loadn = 1'b1;
        delay_move = 1'b0;
        delay_direction = 1'b0;
        frame_serial = 0;
        frames_matched = 0;
        frames_wrong = 0;
        frames_bad_crc = 0;
        worst_time_error = 0.0;
        edges_while_unlocked = 0;
        shortest_eclk_pulse = 1.0e9;
        gearing_words = 0;
        stream = 8'd0;
        for (index = 0; index < 4; index = index + 1) begin
            slip_hits[index] = 0;
            window_before[index] = 4'd0;
        end
        sent_frame = make_frame(0);
        timing.jitter = 50.0;
        timing.ppm = 30.0;
        board_oscillator.ppm = -40.0;
        transmitter.link_delay = 3000.0;
        transmitter.lane_skew[0] = 700.0;
        transmitter.lane_skew[2] = 1500.0;
        transmitter.lane_skew[3] = 3900.0;

        // LOCK
        wait (main_locked);
        lock_time = $realtime;
        shortest_eclk_pulse = 1.0e9;
        check(lock_time >= 1000.0 * 5000 && lock_time < 1000.0 * 5200,
              $sformatf("main PLL locks 5 us after the reference starts (at %0.0f ns)", lock_time / 1000.0));
        check(edges_while_unlocked == 0, "no main PLL output edge before lock");
        #200000;
        check(absolute(period240 - 25000.0 / 6.0 / (1.0 + 30.0e-6)) < 60.0, $sformatf("240 MHz output period %0.1f ps", period240));
        check(absolute(period120 - 25000.0 / 3.0 / (1.0 + 30.0e-6)) < 60.0, $sformatf("120 MHz output period %0.1f ps", period120));
        check(absolute(period80 - 25000.0 / 2.0 / (1.0 + 30.0e-6)) < 60.0, $sformatf("80 MHz output period %0.1f ps", period80));
        check(absolute(period40 - 25000.0 / (1.0 + 30.0e-6)) < 60.0, $sformatf("40 MHz output period %0.1f ps", period40));
        @(posedge clk40);
        #300;
        check(rise40 == rise120 && rise40 == rise80 && rise40 == rise240,
              "240, 120, 80 and 40 MHz rising edges coincide every crossing");
        check(absolute(rise40 - ref_rise) < 150.0,
              $sformatf("40 MHz output %0.0f ps from the jittered reference", rise40 - ref_rise));
        wait (host_locked);
        @(posedge clk_host90);
        #1;
        check(absolute(host90_rise - host_rise - 2000.0) < 2.0,
              $sformatf("host 90 degree clock %0.0f ps after the host clock", host90_rise - host_rise));

        // DIVIDER START PHASE
        // The phase of SCLK to the aligned edge of clk120 is taken after every
        // divider reset. Both start edges must turn up.
        divider_edges[0] = 0;
        divider_edges[1] = 0;
        for (restarts = 0; restarts < 16; restarts = restarts + 1) begin
            @(posedge clk120);
            divider_reset = 1'b1;
            #20000 divider_reset = 1'b0;
            #100000;
            @(posedge sclk);
            sclk_rise = $realtime;
            start_phase = sclk_rise - rise40;
            late_starts = ($rtoi(start_phase / (25000.0 / 6.0)) % 2);
            divider_edges[late_starts] = divider_edges[late_starts] + 1;
        end
        check(divider_edges[0] > 0 && divider_edges[1] > 0,
              $sformatf("divider starts on both edges (%0d and %0d of 16)", divider_edges[0], divider_edges[1]));

        // GEARING
        gearing_reset = 1'b0;
        #2000000;
        check(slip_hits[0] >= gearing_words - 8 || slip_hits[1] >= gearing_words - 8
              || slip_hits[2] >= gearing_words - 8 || slip_hits[3] >= gearing_words - 8,
              $sformatf("ODDRX2F to IDDRX2F loop counts up at one slip (%0d %0d %0d %0d of %0d)",
                        slip_hits[0], slip_hits[1], slip_hits[2], slip_hits[3], gearing_words));

        // DELAY LINE
        @(posedge delayed_pin);
        #1;
        check(absolute(delayed_edge - pin_edge - 250.0) < 1.0,
              $sformatf("DELAYF at DEL_VALUE 10 delays by %0.0f ps", delayed_edge - pin_edge));
        move_delay(20, 1'b0);
        @(posedge delayed_pin);
        #1;
        check(absolute(delayed_edge - pin_edge - 750.0) < 1.0,
              $sformatf("DELAYF after 20 steps up delays by %0.0f ps", delayed_edge - pin_edge));
        check(!delay_flag, "CFLAG low inside the range");
        move_delay(120, 1'b0);
        check(delay_flag && gearing_in.delay.tap == 127, "CFLAG high at tap 127 going up");
        move_delay(130, 1'b1);
        check(delay_flag && gearing_in.delay.tap == 0, "CFLAG high at tap 0 going down");
        #5000 delay_loadn = 1'b0;
        #5000 delay_loadn = 1'b1;
        @(posedge delayed_pin);
        #1;
        check(absolute(delayed_edge - pin_edge - 250.0) < 1.0, "LOADN returns to DEL_VALUE");

        // EDGE CLOCK STOP
        eclk_stop = 1'b1;
        #50000;
        check(!eclk && $realtime - eclk_fall > 40000.0, "ECLKSYNCB stops the edge clock low");
        eclk_stop = 1'b0;
        #50000;
        check(shortest_eclk_pulse > 2000.0, $sformatf("shortest edge-clock pulse %0.0f ps", shortest_eclk_pulse));

        // TRANSMITTER AND RECEIVER
        check(frames_matched > 20 && frames_wrong == 0,
              $sformatf("receiver takes every frame of the transmitter (%0d right, %0d wrong)", frames_matched, frames_wrong));
        check(worst_time_error < 60.0,
              $sformatf("receiver time stamp within %0.0f ps of the transmitter's", worst_time_error));
        transmitter.slip = 1;
        #3000000;
        check(receiver.breaks == 1 && frames_bad_crc == 1 && frames_wrong == 0,
              $sformatf("a slip mid-frame gives one break (%0d), one bad CRC (%0d) and no other wrong frame",
                        receiver.breaks, frames_bad_crc));

        // CLOCK SELECT
        shortest_select_pulse = 1.0e9;
        repeat (6) begin
            #(37000 + 11000 * (passed % 3));
            select_local = !select_local;
        end
        select_local = 1'b1;
        #100000;
        @(posedge clk_local40);
        #1;
        check(async_rise == local_rise, "DCSC in asynchronous mode follows CLK1 when SEL1 is high");
        check(shortest_select_pulse > 12000.0,
              $sformatf("DCSC in glitchless mode, shortest pulse over six switches %0.0f ps", shortest_select_pulse));

        // REFERENCE SWITCH AND RELOCK
        edges_while_unlocked = 0;
        use_local = 1'b1;
        #(3 * 25000);
        check(!main_locked, "main PLL unlocks when the reference switches");
        wait (main_locked);
        check($realtime - lock_time > 1000.0 * 5000, "main PLL relocks after the lock delay");
        check(edges_while_unlocked == 0, "no output edge while relocking");
        @(posedge clk40);
        #300;
        check(absolute(rise40 - ref_rise) < 1.0, "40 MHz output aligned to the holdover reference");
        use_local = 1'b0;
        wait (!main_locked);
        wait (main_locked);

        // REFERENCE LOSS
        timing.stop;
        #(4 * 25000);
        check(!main_locked && !clk240 && !clk120, "reference loss unlocks and holds the outputs low");
        timing.start;
        wait (main_locked);
        @(posedge clk40);
        #300;
        check(absolute(rise40 - ref_rise) < 150.0, "relocked to the returned reference");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #100000000;
        $display("FAIL: time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
