// Training, frame lock and delay control for the side SCLK half of a link receiver.
module link_train (
    input  wire        sclk,
    input  wire        sclk_reset,
    input  wire        retrain,          // one-clock request from the register port

    // ALIGNED STREAM
    input  wire [15:0] aligned_word,
    input  wire [63:0] marker_seen,      // lane k in bits 16k+15..16k
    output reg  [15:0] lane_delay,       // lane k in bits 4k+3..4k

    // SEARCH
    input  wire [5:0]  position,
    input  wire        candidate,
    input  wire [15:0] chosen,
    input  wire [3:0]  has_next,
    output wire        training,
    output reg  [15:0] lower_bound,

    // DELAYF CONTROLS
    output reg  [3:0]  delay_loadn,
    output reg  [3:0]  delay_move,
    output reg  [3:0]  delay_direction,
    input  wire [3:0]  delay_cflag,

    // ELASTIC FIFO WRITE
    output wire [3:0]  fifo_address,
    output wire [17:0] fifo_data,        // {locked, parity, word}

    // STATUS
    output wire        locked,
    output reg  [2:0]  training_state,
    output reg  [1:0]  scan_lane,
    output wire [27:0] taps,             // lane k in bits 7k+6..7k
    output reg         lock_loss         // one-clock pulse
);

    localparam [15:0] MARKER        = 16'hC5A3;
    localparam [5:0]  ACCEPT_WORD   = 6'd3;    // aligned word index when an accept takes effect
    localparam [4:0]  COARSE_FRAMES = 5'd16;   // search time per coarse setting
    localparam [4:0]  RELOCK_FRAMES = 5'd31;
    localparam [7:0]  COARSE_STEP   = 8'd8;
    localparam [6:0]  LAST_COARSE   = 7'd120;
    localparam [2:0]  TEST_FRAMES   = 3'd4;

    localparam [3:0]
        S_LOAD        = 4'd0,
        S_COARSE_STEP = 4'd1,
        S_SEARCH      = 4'd2,
        S_VERIFY      = 4'd3,
        S_SCAN_START  = 4'd4,
        S_SCAN_TEST   = 4'd5,
        S_SCAN_NEXT   = 4'd6,
        S_SCAN_RETURN = 4'd7,
        S_SCAN_CENTRE = 4'd8,
        S_SCAN_DONE   = 4'd9,
        S_LOCKED      = 4'd10,
        S_RETRY       = 4'd11,
        S_SCAN_RESULT = 4'd12;

    localparam [2:0]
        T_RESET  = 3'd0,
        T_COARSE = 3'd1,
        T_SCAN   = 3'd2,
        T_RELOCK = 3'd3,
        T_LOCKED = 3'd4;

    reg [3:0] state;
    reg       relock;                    // search and verify belong to the final lock

    assign training = !relock;
    wire [3:0] floor_delay = relock ? 4'd0 : 4'd4;

    // FRAME COUNTER AND CHECKS
    reg  [5:0]  word_index;
    reg  [15:0] crc;
    wire [15:0] crc_next;
    reg         crc_ok;                  // previous frame, valid at word 0
    reg         alternative_seen;        // word 0 of the scanned lane one bit off, valid at word 1
    reg         parity;

    crc16_word frame_crc (
        .crc_in  (crc),
        .data    (aligned_word),
        .crc_out (crc_next)
    );

    // Frame position flags are registered beside the counter to keep the control shallow
    reg  at_word0, at_word1, at_word53;
    wire [5:0] word_after = (word_index == 6'd53) ? 6'd0 : word_index + 6'd1;

    reg        going_up;
    reg  [3:0] last_delay;
    wire       alternative_valid = going_up ? (last_delay != 4'd0) : (last_delay != 4'd15);
    wire [3:0] alternative_delay = going_up ? last_delay - 4'd1 : last_delay + 4'd1;

    reg  markers_all;                    // word 0 in every lane, valid at word 1
    reg  others_all;
    reg  last_seen;
    wire [3:0] nibble_ok;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : marker_check
            assign nibble_ok[g] = (aligned_word[4*g +: 4] == MARKER[4*g +: 4]);
        end
    endgenerate

    always @(posedge sclk) begin
        markers_all <= &nibble_ok;
        others_all <= &(nibble_ok | (4'b0001 << scan_lane));
        last_seen <= nibble_ok[scan_lane];
        alternative_seen <= alternative_valid
                            && marker_seen[{26'd0, scan_lane, alternative_delay}];
        if (at_word0)
            crc <= 16'hFFFF;
        else if (!at_word53)
            crc <= crc_next;
        if (at_word53)
            crc_ok <= (crc == aligned_word);
    end

    assign fifo_address = word_index[3:0];
    assign fifo_data    = {locked, at_word0 ? ~parity : parity, aligned_word};
    assign locked       = (state == S_LOCKED);

    // TAPS AND MOVER
    reg [6:0] tap [0:3];
    generate
        for (g = 0; g < 4; g = g + 1) begin : tap_out
            assign taps[7*g +: 7] = tap[g];
        end
    endgenerate

    reg [2:0] load_count;                // loads the DELAYF of the lanes first when non-zero
    reg [7:0] steps_left;
    reg [2:0] step_cycle;
    reg       move_up;
    reg [3:0] move_lanes;
    reg [3:0] settle;
    reg [3:0] cflag;
    reg       range_end;
    reg       busy;                      // from the start of a move to the end of its settling time
    wire      mover_ready = !busy;

    // SEARCH CONTROL
    reg        retry;
    reg  [5:0] retry_position;
    reg        skip_pending;
    reg  [2:0] search_hold;
    reg  [4:0] frames;
    reg        frames_done;              // search time used up, one clock behind frames
    reg  [5:0] accepted_position;
    reg [15:0] accepted_delay;
    reg  [3:0] accepted_next;
    reg        clean;
    reg  [2:0] good_frames;
    reg  [1:0] crc_failures;
    reg  [6:0] coarse_tap;

    // Advance an odometer over the delays each lane offers, lane 0 fastest
    reg [15:0] next_bound;
    reg        odometer_done;
    always @(*) begin
        next_bound = accepted_delay;
        odometer_done = 1'b0;
        if (accepted_next[0])
            next_bound[3:0] = accepted_delay[3:0] + 4'd1;
        else if (accepted_next[1])
            next_bound[7:0] = {accepted_delay[7:4] + 4'd1, floor_delay};
        else if (accepted_next[2])
            next_bound[11:0] = {accepted_delay[11:8] + 4'd1, floor_delay, floor_delay};
        else if (accepted_next[3])
            next_bound = {accepted_delay[15:12] + 4'd1, floor_delay, floor_delay, floor_delay};
        else
            odometer_done = 1'b1;
    end

    wire accept = (state == S_SEARCH) && (search_hold == 3'd0) && mover_ready && candidate
                  && (retry ? (position == retry_position)
                            : !(skip_pending && position == retry_position));

    // SCAN
    reg  [6:0] home_tap;
    reg  [3:0] home_delay;
    reg  [3:0] test_delay;
    reg        decided;
    reg  [6:0] run_low, run_high, best_low, best_high, first_high;
    reg  [3:0] run_delay, best_delay;
    reg  [7:0] best_length;
    reg        run_active, first_good, in_first, closed, passed;

    reg  [6:0] scan_tap;                 // tap of the scanned lane, one clock behind
    reg  [7:0] run_length;
    wire [6:0] centre     = (best_low >> 1) + (best_high >> 1) + {6'd0, best_low[0] & best_high[0]};

    // Tap and run comparisons change only between tap results, so they are registered
    reg run_better, extends_run, at_home, at_top, at_bottom, last_good_frame;
    always @(posedge sclk) begin
        scan_tap    <= tap[scan_lane];
        run_length  <= {1'b0, run_high} - {1'b0, run_low} + 8'd1;
        run_better  <= run_active && (run_length > best_length);
        extends_run <= run_active && (run_delay == test_delay);
        at_home     <= (scan_tap == home_tap);
        at_top      <= (scan_tap == 7'd127);
        at_bottom   <= (scan_tap == 7'd0);
        last_good_frame <= (good_frames == TEST_FRAMES - 3'd1);
    end

    // One tap test: pick the lane delay from word 0, then four clean frames with good CRC
    wire decide_now  = mover_ready && at_word1 && !decided;
    wire test_fail   = (decide_now && (!others_all || (!last_seen && !alternative_seen)))
                    || (mover_ready && decided && ((at_word1 && !markers_all)
                                                   || (at_word0 && clean && !crc_ok)));
    wire test_pass   = mover_ready && decided && at_word0 && clean && crc_ok && last_good_frame;

    integer lane;
    always @(posedge sclk) begin
        lock_loss <= 1'b0;
        cflag <= delay_cflag;
        delay_loadn <= 4'b1111;
        delay_move <= 4'b0000;
        delay_direction <= {4{~move_up}};   // DIRECTION low adds delay

        // Word counter runs freely and is moved only by an accepted candidate
        word_index <= word_after;
        at_word0 <= (word_after == 6'd0);
        at_word1 <= (word_after == 6'd1);
        at_word53 <= (word_after == 6'd53);
        if (at_word0)
            parity <= ~parity;

        // One tap step takes six clocks with DIRECTION steady around the MOVE pulse
        if (load_count != 3'd0) begin
            load_count <= load_count - 3'd1;
            delay_loadn <= ~move_lanes;
            for (lane = 0; lane < 4; lane = lane + 1)
                if (move_lanes[lane])
                    tap[lane] <= 7'd0;
            if (load_count == 3'd1 && steps_left == 8'd0)
                settle <= 4'd15;
        end else if (steps_left != 8'd0) begin
            step_cycle <= (step_cycle == 3'd5) ? 3'd0 : step_cycle + 3'd1;
            if (step_cycle == 3'd1 || step_cycle == 3'd2)
                delay_move <= move_lanes;
            if (step_cycle == 3'd5) begin
                steps_left <= steps_left - 8'd1;
                for (lane = 0; lane < 4; lane = lane + 1)
                    if (move_lanes[lane])
                        tap[lane] <= tap[lane] + (move_up ? 7'd1 : 7'h7F);
                if (steps_left == 8'd1) begin
                    settle <= 4'd15;
                    range_end <= cflag[scan_lane];
                end
            end
        end else if (settle != 4'd0)
            settle <= settle - 4'd1;
        else
            busy <= 1'b0;

        if (search_hold != 3'd0)
            search_hold <= search_hold - 3'd1;
        frames_done <= (frames >= (relock ? RELOCK_FRAMES : COARSE_FRAMES));

        case (state)

            // ALL TAPS TO ZERO, THEN STEP 1
            S_LOAD: begin
                training_state <= T_COARSE;
                move_lanes <= 4'b1111;
                load_count <= 3'd7;
                busy <= 1'b1;
                steps_left <= 8'd0;
                step_cycle <= 3'd0;
                coarse_tap <= 7'd0;
                relock <= 1'b0;
                state <= S_COARSE_STEP;
            end

            // STEP 1: ALL TAPS TOGETHER
            S_COARSE_STEP: begin
                retry <= 1'b0;
                skip_pending <= 1'b0;
                lower_bound <= {4{floor_delay}};
                frames <= 5'd0;
                search_hold <= 3'd7;
                if (mover_ready)
                    state <= S_SEARCH;
            end

            // CANDIDATE SEARCH
            S_SEARCH: begin
                if (at_word0)
                    frames <= frames + 5'd1;
                if (!relock && frames_done) begin
                    if (coarse_tap == LAST_COARSE)
                        state <= S_LOAD;
                    else begin
                        coarse_tap <= coarse_tap + COARSE_STEP[6:0];
                        steps_left <= COARSE_STEP;
                        busy <= 1'b1;
                        step_cycle <= 3'd0;
                        move_up <= 1'b1;
                        move_lanes <= 4'b1111;
                        state <= S_COARSE_STEP;
                    end
                end else if (relock && frames_done)
                    state <= S_LOAD;
                else if (accept) begin
                    lane_delay <= chosen;
                    word_index <= ACCEPT_WORD;
                    at_word0 <= 1'b0;
                    at_word1 <= 1'b0;
                    at_word53 <= 1'b0;
                    accepted_position <= position;
                    accepted_delay <= chosen;
                    accepted_next <= has_next;
                    clean <= 1'b0;
                    good_frames <= 3'd0;
                    state <= S_VERIFY;
                end else if (search_hold == 3'd0 && position == retry_position) begin
                    // A retried position that no longer forms a candidate is skipped once
                    skip_pending <= retry;
                    retry <= 1'b0;
                    lower_bound <= {4{floor_delay}};
                    if (retry)
                        search_hold <= 3'd4;
                end
            end

            // FOUR GOOD FRAMES ON THE CANDIDATE
            S_VERIFY: begin
                if (at_word0)
                    frames <= frames + 5'd1;
                if ((at_word1 && !markers_all) || (at_word0 && clean && !crc_ok))
                    state <= S_RETRY;
                else if (at_word1)
                    clean <= 1'b1;
                else if (at_word0 && clean) begin
                    good_frames <= good_frames + 3'd1;
                    if (good_frames == TEST_FRAMES - 3'd1) begin
                        crc_failures <= 2'd0;
                        scan_lane <= 2'd0;
                        training_state <= relock ? T_LOCKED : T_SCAN;
                        state <= relock ? S_LOCKED : S_SCAN_START;
                    end
                end
            end

            // A failed candidate tries the next delays at its position, or moves on
            S_RETRY: begin
                retry <= !odometer_done;
                skip_pending <= odometer_done;
                retry_position <= accepted_position;
                lower_bound <= odometer_done ? {4{floor_delay}} : next_bound;
                search_hold <= 3'd4;
                state <= S_SEARCH;
            end

            // STEP 2: EYE SCAN OF ONE LANE, UP FROM ITS TAP, THEN DOWN
            // A lane that has not been scanned still stands at the coarse tap
            S_SCAN_START: begin
                home_tap <= coarse_tap;
                home_delay <= lane_delay[4*scan_lane +: 4];
                last_delay <= lane_delay[4*scan_lane +: 4];
                going_up <= 1'b1;
                run_active <= 1'b0;
                first_good <= 1'b0;
                in_first <= 1'b0;
                first_high <= coarse_tap;
                best_length <= 8'd0;
                range_end <= 1'b0;
                decided <= 1'b0;
                good_frames <= 3'd0;
                state <= S_SCAN_TEST;
            end

            S_SCAN_TEST: begin
                if (test_fail || test_pass) begin
                    passed <= test_pass;
                    state <= S_SCAN_RESULT;
                end else if (decide_now) begin
                    // The lane stands at last_delay here, so a move to the other delay spoils this frame
                    decided <= 1'b1;
                    test_delay <= last_seen ? last_delay : alternative_delay;
                    if (!last_seen)
                        lane_delay[4*scan_lane +: 4] <= alternative_delay;
                    clean <= last_seen;
                end else if (mover_ready && decided && at_word1)
                    clean <= 1'b1;
                else if (mover_ready && decided && at_word0 && clean)
                    good_frames <= good_frames + 3'd1;
            end

            // Runs of good taps with one lane delay, the longest kept as best
            S_SCAN_RESULT: begin
                state <= S_SCAN_NEXT;
                if (passed) begin
                    last_delay <= test_delay;
                    if (extends_run) begin
                        if (going_up)
                            run_high <= scan_tap;
                        else
                            run_low <= scan_tap;
                    end else begin
                        run_low <= scan_tap;
                        run_high <= scan_tap;
                        run_delay <= test_delay;
                    end
                    run_active <= 1'b1;
                    if (going_up && at_home) begin
                        first_good <= 1'b1;
                        in_first <= 1'b1;
                        first_high <= scan_tap;
                    end else if (going_up && in_first && extends_run)
                        first_high <= scan_tap;
                    else
                        in_first <= 1'b0;
                end else begin
                    lane_delay[4*scan_lane +: 4] <= last_delay;
                    run_active <= 1'b0;
                    in_first <= 1'b0;
                end
                if (run_better && !(passed && extends_run)) begin
                    best_low <= run_low;
                    best_high <= run_high;
                    best_delay <= run_delay;
                    best_length <= run_length;
                end
            end

            S_SCAN_NEXT: begin
                decided <= 1'b0;
                good_frames <= 3'd0;
                step_cycle <= 3'd0;
                move_lanes <= 4'b0001 << scan_lane;
                busy <= 1'b1;
                closed <= 1'b0;
                if (going_up ? (at_top || range_end) : (at_bottom || range_end)) begin
                    move_up <= 1'b1;
                    load_count <= 3'd7;
                    steps_left <= going_up ? {1'b0, home_tap} : 8'd0;
                    state <= going_up ? S_SCAN_RETURN : S_SCAN_CENTRE;
                end else begin
                    move_up <= going_up;
                    steps_left <= 8'd1;
                    state <= S_SCAN_TEST;
                end
            end

            // Back to the starting tap through a load, then down from there
            S_SCAN_RETURN: begin
                if (mover_ready) begin
                    if (run_better) begin
                        best_low <= run_low;
                        best_high <= run_high;
                        best_delay <= run_delay;
                        best_length <= run_length;
                    end
                    lane_delay[4*scan_lane +: 4] <= home_delay;
                    last_delay <= home_delay;
                    going_up <= 1'b0;
                    range_end <= 1'b0;
                    run_active <= first_good;
                    run_low <= home_tap;
                    run_high <= first_high;
                    run_delay <= home_delay;
                    step_cycle <= 3'd0;
                    move_up <= 1'b0;
                    if (home_tap == 7'd0)
                        state <= S_SCAN_NEXT;
                    else begin
                        steps_left <= 8'd1;
                        busy <= 1'b1;
                        state <= S_SCAN_TEST;
                    end
                end
            end

            // Centre of the longest run, reached through a load
            S_SCAN_CENTRE: begin
                if (mover_ready) begin
                    closed <= 1'b1;
                    if (!closed) begin
                        if (run_better) begin
                            best_low <= run_low;
                            best_high <= run_high;
                            best_delay <= run_delay;
                            best_length <= run_length;
                        end
                        run_active <= 1'b0;
                    end else if (best_length == 8'd0)
                        state <= S_LOAD;
                    else begin
                        lane_delay[4*scan_lane +: 4] <= best_delay;
                        step_cycle <= 3'd0;
                        steps_left <= {1'b0, centre};
                        busy <= 1'b1;
                        state <= S_SCAN_DONE;
                    end
                end
            end

            S_SCAN_DONE: begin
                retry <= 1'b0;
                skip_pending <= 1'b0;
                lower_bound <= 16'd0;
                frames <= 5'd0;
                search_hold <= 3'd7;
                if (mover_ready) begin
                    scan_lane <= scan_lane + 2'd1;
                    if (scan_lane == 2'd3) begin
                        training_state <= T_RELOCK;
                        relock <= 1'b1;
                        state <= S_SEARCH;
                    end else
                        state <= S_SCAN_START;
                end
            end

            // IN SERVICE WITH TAPS FROZEN
            S_LOCKED: begin
                if (at_word1 && !markers_all) begin
                    lock_loss <= 1'b1;
                    state <= S_LOAD;
                end else if (at_word0) begin
                    if (crc_ok)
                        crc_failures <= 2'd0;
                    else if (crc_failures == 2'd3) begin
                        lock_loss <= 1'b1;
                        state <= S_LOAD;
                    end else
                        crc_failures <= crc_failures + 2'd1;
                end
            end

            default:
                state <= S_LOAD;
        endcase

        if (retrain)
            state <= S_LOAD;

        if (sclk_reset) begin
            state <= S_LOAD;
            training_state <= T_RESET;
            relock <= 1'b0;
            scan_lane <= 2'd0;
            lane_delay <= 16'd0;
            lower_bound <= {4{4'd4}};
            delay_loadn <= 4'b0000;
            delay_move <= 4'b0000;
            busy <= 1'b0;
            load_count <= 3'd0;
            steps_left <= 8'd0;
            step_cycle <= 3'd0;
            move_up <= 1'b1;
            move_lanes <= 4'b1111;
            settle <= 4'd0;
            search_hold <= 3'd7;
            word_index <= 6'd0;
            at_word0 <= 1'b1;
            at_word1 <= 1'b0;
            at_word53 <= 1'b0;
            parity <= 1'b0;
            retry <= 1'b0;
            skip_pending <= 1'b0;
            retry_position <= 6'd0;
            frames <= 5'd0;
            clean <= 1'b0;
            decided <= 1'b0;
            going_up <= 1'b1;
            range_end <= 1'b0;
            lock_loss <= 1'b0;
            for (lane = 0; lane < 4; lane = lane + 1)
                tap[lane] <= 7'd0;
        end
    end

endmodule
