// Eye sweep, word-0 lock and delay control for the side SCLK half of a link receiver.
module link_train (
    input  wire        sclk,
    input  wire        sclk_reset,
    input  wire        retrain,          // one-clock request from the register port

    // ALIGNED STREAM
    input  wire [15:0] aligned_word,
    output reg  [15:0] lane_delay,       // lane k {deskew, slip} in bits 4k+3..4k

    // MARKER MAP
    input  wire [5:0]  position,
    output wire        dwell,
    output wire        dwell_first,
    output wire        dwell_last,
    input  wire [3:0]  kept,
    output reg  [31:0] targets,          // lane k marker at bit 4 word + 3 - slip, in bits 8k+7..8k
    output reg  [31:0] next_targets,     // lane k bit one along the walk
    input  wire [3:0]  on_target,
    input  wire [3:0]  on_next,

    // SEARCH
    output wire        search_enable,
    output reg         search_start,
    output reg         search_resume,
    input  wire        found,
    input  wire [5:0]  found_position,
    input  wire [15:0] chosen,
    input  wire        exhausted,

    // DELAYF CONTROLS
    output reg  [3:0]  delay_loadn,
    output reg  [3:0]  delay_move,
    output wire [3:0]  delay_direction,

    // ELASTIC FIFO WRITE
    output wire [4:0]  fifo_address,     // {parity, word mod 16}
    output wire [18:0] fifo_data,        // {locked, word div 16, word}

    // STATUS
    output wire        locked,
    output reg  [2:0]  training_state,
    output wire [27:0] taps,             // lane k in bits 7k+6..7k
    output reg         lock_loss         // one-clock pulse
);

    localparam [15:0] MARKER      = 16'hC5A3;
    localparam [6:0]  LAST_TAP    = 7'd127;
    localparam [3:0]  LOAD_CLOCKS = 4'd7;
    localparam [3:0]  SETTLE      = 4'd8;  // covers the gearing and map pipeline after a move
    localparam [2:0]  TEST_FRAMES = 3'd4;
    localparam [1:0]  DWELL_LAST  = 2'd2;  // a dwell takes three frames
    localparam [2:0]  LAST_PROBE  = 3'd4;
    localparam [4:0]  PROBE_STEP  = 5'd20; // taps between probes, 500 ps
    localparam [5:0]  HOLD_TAPS   = 6'd48;  // 1.2 ns, wider than the budget's band of jitter at an edge

    localparam [3:0]
        S_LOAD    = 4'd0,
        S_SETTLE  = 4'd1,
        S_DWELL   = 4'd2,
        S_RUNS    = 4'd3,
        S_STEP    = 4'd4,
        S_CENTRE  = 4'd5,
        S_SEARCH  = 4'd6,
        S_ALIGN   = 4'd7,
        S_VERIFY  = 4'd8,
        S_LOCKED  = 4'd9,
        S_PICK    = 4'd10,
        S_AIM     = 4'd11;

    localparam [2:0]
        T_RESET  = 3'd0,
        T_SWEEP  = 3'd1,
        T_CENTRE = 3'd2,
        T_SEARCH = 3'd3,
        T_LOCKED = 3'd4;

    reg [3:0] state;
    reg       probing;                   // the probes run
    reg       aiming;                    // the lanes step down to their probe taps
    reg       following;                 // the lanes follow their markers up from tap 0
    reg       followed;                  // the centres come from the marker sweep
    reg [3:0] timer;

    assign locked = (state == S_LOCKED);

    // FRAME COUNTER AND CHECKS
    reg  [5:0]  word_index;
    reg         at_word1, at_word53;
    reg         parity;
    reg  [15:0] crc_word;                // aligned word of the clock before
    reg  [15:0] crc;
    wire [15:0] crc_next;
    wire        crc_ok;                  // previous frame, valid at word 1
    reg         markers_all;             // word 0 in every lane, valid at word 1

    wire [5:0] word_after = (word_index == 6'd53) ? 6'd0 : word_index + 6'd1;

    crc16_word frame_crc (
        .crc_in  (crc),
        .data    (crc_word),
        .crc_out (crc_next)
    );

    // The CRC runs a word behind the frame counter on a registered copy of
    // the aligned word, because the barrel and deskew in front of it have no
    // register. Word 53 is taken in the clock of word 0 and the check falls
    // at word 1, together with the marker check.
    always @(posedge sclk) begin
        markers_all <= (aligned_word == MARKER);
        crc_word <= aligned_word;
        crc <= at_word1 ? 16'hFFFF : crc_next;
    end

    // Running the CRC on through word 53 leaves zero when word 53 matches
    assign crc_ok = (crc == 16'd0);

    assign fifo_address = {parity, word_index[3:0]};
    assign fifo_data    = {locked, word_index[5:4], aligned_word};

    // TAPS
    reg [6:0]  common;                   // tap of every lane still moving
    reg [27:0] tap_lanes;
    reg [3:0]  move_lanes;
    reg        back;                     // the step removes a tap
    reg [4:0]  stride;                   // steps left before the next probe
    reg [23:0] held;                     // lane k taps stepped since its marker moved, in bits 6k+5..6k
    wire [3:0] released;                 // lane has stepped the hold since its marker moved
    reg  [3:0] free;                     // released, taken before each dwell for its judgement

    assign taps = tap_lanes;
    assign delay_direction = {4{back}};

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : hold
            assign released[g] = (held[6*g +: 6] >= HOLD_TAPS);
        end
    endgenerate

    // DWELL
    // A dwell starts at any word position and takes 162 clocks, so every
    // position is written once in each of three frames.
    reg [5:0] dwell_start;
    reg [1:0] dwell_frame;
    wire      dwell_turn = (position == dwell_start);

    assign dwell       = (state == S_DWELL);
    assign dwell_first = (dwell_frame == 2'd0);
    assign dwell_last  = (dwell_frame == DWELL_LAST);

    // PROBES
    // Taps 0 to 80 are probed 20 taps apart. Two neighbouring probes share a
    // marker position when both lie in one eye, because the marker nibble
    // never matches itself one bit along. Every eye the budget allows is
    // wider than 40 taps, so some pair always shares, and the lane aims at a
    // probe whose neighbours both share, or else between the two of a pair.
    // Live data can only add a false pair across an edge, which costs a
    // failed lock and another round of probes.
    reg [2:0]  probe;
    reg [15:0] pairs;                    // probe j shares with probe j-1, lane k in bit 4(j-1)+k
    reg [27:0] aims;                     // lane k probe tap in bits 7k+6..7k
    reg [3:0]  near;                     // lane aims in the eye of tap 0
    reg [3:0]  paired;                   // lane has a pair
    reg [3:0]  above_aim;

    wire [3:0] pair_one   = pairs[3:0];
    wire [3:0] pair_two   = pairs[7:4];
    wire [3:0] pair_three = pairs[11:8];
    wire [3:0] pair_four  = pairs[15:12];

    integer pick;
    always @(posedge sclk)
        for (pick = 0; pick < 4; pick = pick + 1) begin
            above_aim[pick] <= (tap_lanes[7*pick +: 7] > aims[7*pick +: 7]);
            paired[pick] <= (pair_one[pick] || pair_two[pick] || pair_three[pick] || pair_four[pick]);
            near[pick] <= pair_one[pick] && (pair_two[pick] || !pair_three[pick] || !pair_four[pick]);
            if (pair_one[pick] && pair_two[pick])
                aims[7*pick +: 7] <= 7'd20;
            else if (pair_two[pick] && pair_three[pick])
                aims[7*pick +: 7] <= 7'd40;
            else if (pair_three[pick] && pair_four[pick])
                aims[7*pick +: 7] <= 7'd60;
            else if (pair_one[pick])
                aims[7*pick +: 7] <= 7'd10;
            else if (pair_two[pick])
                aims[7*pick +: 7] <= 7'd30;
            else if (pair_three[pick])
                aims[7*pick +: 7] <= 7'd50;
            else
                aims[7*pick +: 7] <= 7'd70;
        end

    // RUNS OF GOOD TAPS
    wire [6:0]  best;
    wire [6:0]  last;
    wire [1:0]  head = timer[1:0];
    reg         empty;                   // a lane had no good tap

    wire judging = (state == S_RUNS) && following;
    wire good    = judging && (on_target[head] || (on_next[head] && free[head]));

    link_runs tap_runs (
        .sclk   (sclk),
        .rotate (judging || (state == S_CENTRE && timer[3:2] == 2'd0)),
        .good   (good),
        .restart(following && !on_target[head]),
        .first  (state == S_RUNS && common == 7'd0),
        .tap    (common),
        .best   (best),
        .last   (last)
    );

    // A lane is centred when the common tap lies half its longest run below the run's end
    wire centred = (common + {1'b0, best[6:1]} == last);

    // SEARCH AND LOCK
    reg [2:0] good_frames;
    reg       clean;                     // a frame with all markers began since the candidate
    reg [1:0] crc_failures;
    reg [1:0] passes;                    // search passes over the map

    assign search_enable = (state == S_SEARCH || state == S_ALIGN || state == S_VERIFY);

    // The aligned word leads the match register by one clock and the label
    // takes a clock to load, so word 0 is labelled two positions before the
    // candidate's. The position is registered because the subtraction ahead
    // of the compare does not meet timing, and the alignment waits 4 clocks
    // anyway.
    reg [5:0] label_position;
    always @(posedge sclk)
        label_position <= (found_position >= 6'd2) ? found_position - 6'd2 : found_position + 6'd52;

    wire verify_fail = at_word1 && (!markers_all || (clean && !crc_ok));

    // MARKER SWEEP
    // The lock at the probe taps tells each lane where its marker lies. Every
    // tap goes back to 0 and the lanes sweep up, and a tap is good when the
    // marker holds that position in every frame. A marker one bit along is
    // the next bit's eye, so the position moves with it and a new run begins.
    // Live data is never looked at, so it cannot end a run inside the eye. A
    // position is counted in bits over the frame's 216, so that one bit along
    // is one step.
    //
    // The aim is at most tap 70, less than a bit, so tap 0 lies at most one
    // bit edge below it. An aim at tap 10 or 20 shares its eye with tap 0, and
    // the target starts at the lock's position. Any other aim has a probe
    // pair without a shared position below it, so tap 0 lies in the eye
    // before, or at its edge, and the target starts one bit earlier. Starting
    // one bit early and moving at tap 0 instead would start the hold there
    // and miss an edge within 48 taps above it.
    //
    // Inside the band of jitter at a bit edge the marker can sit one bit along
    // for a whole dwell and then return, and two bits from the marker live
    // data can match (status A0 repeats lane 1's marker nibble two and four
    // bits later). So a lane holds its position for 48 taps after a move,
    // which covers the band, and the next bit edge is a whole bit away.
    reg  [23:0] aged;                    // word position of the lock, deskew age a earlier in bits 6a+5..6a
    wire       follow_start = (state == S_VERIFY) && !followed && at_word1 && clean
                           && good_frames == TEST_FRAMES - 3'd1 && !verify_fail;
    reg        follow_begin;             // the targets load a clock after the lock, off the CRC path
    reg        follow_lower;             // and move one bit down the clock after
    wire       follow_judge = (state == S_RUNS && following && timer == 4'd0);

    always @(posedge sclk) begin
        aged[5:0]   <= found_position;
        aged[11:6]  <= (found_position >= 6'd1) ? found_position - 6'd1 : 6'd53;
        aged[17:12] <= (found_position >= 6'd2) ? found_position - 6'd2 : found_position + 6'd52;
        aged[23:18] <= (found_position >= 6'd3) ? found_position - 6'd3 : found_position + 6'd51;
    end

    integer walk;
    always @(posedge sclk) begin
        follow_begin <= follow_start;
        follow_lower <= follow_begin;
        if (state == S_SETTLE)
            free <= released;
        for (walk = 0; walk < 4; walk = walk + 1) begin
            next_targets[8*walk +: 8] <= (targets[8*walk +: 8] == 8'd215) ? 8'd0 : targets[8*walk +: 8] + 8'd1;

            if (follow_begin)
                targets[8*walk +: 8] <= {aged[6*lane_delay[4*walk + 2 +: 2] +: 6], ~lane_delay[4*walk +: 2]};
            else if (follow_lower && !near[walk])
                targets[8*walk +: 8] <= (targets[8*walk +: 8] == 8'd0) ? 8'd215 : targets[8*walk +: 8] - 8'd1;
            else if (follow_judge && !on_target[walk] && on_next[walk] && free[walk])
                targets[8*walk +: 8] <= next_targets[8*walk +: 8];

            // Taps stepped since the last move
            if (follow_begin)
                held[6*walk +: 6] <= HOLD_TAPS;
            else if (follow_judge && !on_target[walk] && on_next[walk] && free[walk])
                held[6*walk +: 6] <= 6'd0;
            else if (state == S_STEP && timer == 4'd5 && move_lanes[walk] && !released[walk])
                held[6*walk +: 6] <= held[6*walk +: 6] + 6'd1;
        end
    end

    integer lane;
    always @(posedge sclk) begin
        lock_loss <= 1'b0;
        search_start <= 1'b0;
        search_resume <= 1'b0;
        delay_loadn <= 4'b1111;
        delay_move <= 4'b0000;
        if (timer != 4'd15)
            timer <= timer + 4'd1;

        // Word counter runs freely and is moved only by an accepted candidate
        word_index <= word_after;
        at_word1 <= (word_after == 6'd1);
        at_word53 <= (word_after == 6'd53);
        if (at_word53)
            parity <= ~parity;

        case (state)

            // EVERY DELAYF BACK TO TAP 0
            S_LOAD: begin
                delay_loadn <= 4'b0000;
                common <= 7'd0;
                tap_lanes <= 28'd0;
                move_lanes <= 4'b1111;
                back <= 1'b0;
                probe <= 3'd0;
                empty <= 1'b0;
                if (probing || followed) begin
                    following <= 1'b0;
                    aiming <= 1'b0;
                end
                if (probing)
                    followed <= 1'b0;
                if (timer == LOAD_CLOCKS) begin
                    timer <= 4'd0;
                    state <= (probing || (following && !followed)) ? S_SETTLE : S_CENTRE;
                end
            end

            S_SETTLE:
                if (timer == SETTLE) begin
                    dwell_start <= position;
                    dwell_frame <= 2'd0;
                    state <= S_DWELL;
                end

            // THREE FRAMES AT ONE TAP
            S_DWELL: begin
                timer <= 4'd0;
                if (dwell_turn)
                    dwell_frame <= dwell_frame + 2'd1;
                if (dwell_turn && dwell_last) begin
                    search_start <= !probing && !following;
                    passes <= 2'd0;
                    state <= (probing || following) ? S_RUNS : S_SEARCH;
                end
            end

            S_RUNS:
                if (probing) begin
                    timer <= 4'd0;
                    if (probe != 3'd0)
                        pairs[4*probe - 4 +: 4] <= kept;
                    probe <= probe + 3'd1;
                    stride <= PROBE_STEP - 5'd1;
                    state <= (probe == LAST_PROBE) ? S_PICK : S_STEP;
                end else if (timer == 4'd3) begin
                    timer <= 4'd0;
                    if (common == LAST_TAP)
                        followed <= 1'b1;
                    state <= (common == LAST_TAP) ? S_LOAD : S_STEP;
                end

            // AIM OF EVERY LANE
            // A lane without a pair has no eye the budget allows, so the probes run again.
            S_PICK:
                if (timer == 4'd1) begin
                    timer <= 4'd0;
                    if (paired == 4'b1111) begin
                        probing <= 1'b0;
                        aiming <= 1'b1;
                        back <= 1'b1;
                        state <= S_AIM;
                    end else
                        state <= S_LOAD;
                end

            // Each lane steps down to its aim, and the lock follows when all have
            S_AIM: begin
                move_lanes <= above_aim;
                if (timer == 4'd1) begin
                    timer <= 4'd0;
                    if (above_aim != 4'd0)
                        state <= S_STEP;
                    else begin
                        aiming <= 1'b0;
                        back <= 1'b0;
                        state <= S_SETTLE;
                    end
                end
            end

            // ONE TAP UP OR DOWN, DIRECTION STEADY AROUND THE MOVE PULSE
            S_STEP: begin
                if (timer == 4'd1 || timer == 4'd2)
                    delay_move <= move_lanes;
                if (timer == 4'd5) begin
                    timer <= 4'd0;
                    if (!aiming)
                        common <= back ? common - 7'd1 : common + 7'd1;
                    for (lane = 0; lane < 4; lane = lane + 1)
                        if (move_lanes[lane])
                            tap_lanes[7*lane +: 7] <= back ? tap_lanes[7*lane +: 7] - 7'd1 : common + 7'd1;
                    if (probing && stride != 5'd0)
                        stride <= stride - 5'd1;
                    state <= aiming ? S_AIM
                           : (probing && stride != 5'd0) ? S_STEP
                           : (probing || following) ? S_SETTLE : S_CENTRE;
                end
            end

            // CENTRE OF THE LONGEST RUN OF EACH LANE
            // A lane stops for good once the common tap reaches its centre
            S_CENTRE:
                if (timer[3:2] == 2'd0) begin
                    if (centred)
                        move_lanes[head] <= 1'b0;
                    if (best == 7'd0)
                        empty <= 1'b1;
                end else begin
                    timer <= 4'd0;
                    if (empty) begin
                        probing <= 1'b1;
                        state <= S_LOAD;
                    end else
                        state <= (move_lanes != 4'd0) ? S_STEP : S_SETTLE;
                end

            // WORD-0 SEARCH ON THE MAP OF THE PROBE OR CENTRE TAPS
            // Candidates can fail on a transient CRC error, so the map is searched
            // four times before the link probes again.
            S_SEARCH: begin
                timer <= 4'd0;
                // found still shows the last candidate in the clock of a resume
                if (found && !search_resume) begin
                    lane_delay <= chosen;
                    state <= S_ALIGN;
                end else if (exhausted && passes != 2'd3) begin
                    search_start <= 1'b1;
                    passes <= passes + 2'd1;
                end else if (exhausted) begin
                    probing <= 1'b1;
                    state <= S_LOAD;
                end
            end

            // The deskew lines are refilled under the new delays before word 0 is labelled
            S_ALIGN:
                if (timer >= 4'd4 && position == label_position) begin
                    word_index <= 6'd0;
                    at_word1 <= 1'b0;
                    at_word53 <= 1'b0;
                    clean <= 1'b0;
                    good_frames <= 3'd0;
                    state <= S_VERIFY;
                end

            // FOUR GOOD FRAMES ON THE CANDIDATE
            S_VERIFY:
                if (verify_fail) begin
                    search_resume <= 1'b1;
                    state <= S_SEARCH;
                end else if (at_word1) begin
                    clean <= 1'b1;
                    if (clean) begin
                        good_frames <= good_frames + 3'd1;
                        if (good_frames == TEST_FRAMES - 3'd1 && followed) begin
                            crc_failures <= 2'd0;
                            state <= S_LOCKED;
                        end else if (good_frames == TEST_FRAMES - 3'd1) begin
                            following <= 1'b1;
                            timer <= 4'd0;
                            state <= S_LOAD;
                        end
                    end
                end

            // IN SERVICE WITH TAPS FROZEN
            S_LOCKED:
                if (at_word1 && !markers_all) begin
                    lock_loss <= 1'b1;
                    probing <= 1'b1;
                    timer <= 4'd0;
                    state <= S_LOAD;
                end else if (at_word1) begin
                    if (crc_ok)
                        crc_failures <= 2'd0;
                    else if (crc_failures == 2'd3) begin
                        lock_loss <= 1'b1;
                        probing <= 1'b1;
                        timer <= 4'd0;
                        state <= S_LOAD;
                    end else
                        crc_failures <= crc_failures + 2'd1;
                end

            default: begin
                probing <= 1'b1;
                timer <= 4'd0;
                state <= S_LOAD;
            end
        endcase

        if (retrain) begin
            probing <= 1'b1;
            timer <= 4'd0;
            state <= S_LOAD;
        end

        if (sclk_reset) begin
            state <= S_LOAD;
            probing <= 1'b1;
            aiming <= 1'b0;
            following <= 1'b0;
            followed <= 1'b0;
            timer <= 4'd0;
            lane_delay <= 16'd0;
            delay_loadn <= 4'b0000;
            delay_move <= 4'b0000;
            word_index <= 6'd0;
            at_word1 <= 1'b0;
            at_word53 <= 1'b0;
            parity <= 1'b0;
            lock_loss <= 1'b0;
        end
    end

    // STATUS
    always @(posedge sclk)
        if (sclk_reset)
            training_state <= T_RESET;
        else if (state == S_LOCKED)
            training_state <= T_LOCKED;
        else if (search_enable)
            training_state <= T_SEARCH;
        else if (probing || following)
            training_state <= T_SWEEP;
        else
            training_state <= T_CENTRE;

endmodule
