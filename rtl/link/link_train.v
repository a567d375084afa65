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
    input  wire [3:0]  shifted,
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
    localparam [1:0]  RECHECKS    = 2'd3;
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
        S_TRACK   = 4'd10;

    localparam [2:0]
        T_RESET  = 3'd0,
        T_SWEEP  = 3'd1,
        T_CENTRE = 3'd2,
        T_SEARCH = 3'd3,
        T_LOCKED = 3'd4;

    reg [3:0] state;
    reg       sweeping;                  // the first sweep runs
    reg       following;                 // the lanes follow their markers down to tap 0 and sweep again
    reg       descending;                // the walk down, one frame per tap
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
    wire [3:0] lanes_above;              // lane is above tap 0
    reg  [23:0] held;                    // lane k taps stepped since its marker moved, in bits 6k+5..6k
    wire [3:0]  released;                // lane has stepped the hold since its marker moved
    reg  [3:0]  free;                    // released, taken before each dwell for its judgement

    assign taps = tap_lanes;
    assign delay_direction = {4{back}};

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : above
            assign lanes_above[g] = (tap_lanes[7*g +: 7] != 7'd0);
            assign released[g] = (held[6*g +: 6] >= HOLD_TAPS);
        end
    endgenerate

    // DWELL
    // A dwell starts at any word position and takes 216 clocks, so every
    // position is written once in each of four frames.
    reg [5:0] dwell_start;
    reg [1:0] dwell_frame;
    wire      dwell_turn = (position == dwell_start);

    assign dwell       = (state == S_DWELL);
    assign dwell_first = (dwell_frame == 2'd0);
    assign dwell_last  = (dwell_frame == (descending ? 2'd0 : 2'd3));

    // RUNS OF GOOD TAPS
    wire [6:0]  best;
    wire [6:0]  last;
    wire [1:0]  head = timer[1:0];
    reg         empty;                   // a lane had no good tap

    // A window of live data that moved one bit later between two dwells looks
    // like a step across a bit edge in which other live data held. Such a tap
    // is measured again against a reference taken afresh one tap below, which
    // already holds the moved data, so only a bit edge still shows a shift.
    reg  [1:0] recheck;                  // 1 on the tap below, 2 back on the tap
    reg  [1:0] rechecks;                 // at this tap

    wire doubtful = (state == S_RUNS) && !following && common != 7'd0 && (kept & shifted) != 4'd0
                 && rechecks != RECHECKS;
    wire judging  = (state == S_RUNS) && !doubtful;
    wire good     = judging && (following ? on_target[head] || (on_next[head] && free[head])
                                          : common != 7'd0 && kept[head] && !shifted[head]);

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
    reg [1:0] passes;                    // search passes over the map of the centre taps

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

    // MARKER FOLLOW
    // The first lock tells each lane where its marker lies. The lanes walk
    // down to tap 0 and sweep up again, and a tap is good when the marker
    // holds that position in every frame. A marker one bit along is the next
    // bit's eye, so the position moves with it and a new run begins. Live
    // data is never looked at, so it cannot end a run inside the eye. A
    // position is counted in bits over the frame's 216, so that one bit along
    // is one step.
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
    wire       follow_judge = (state == S_TRACK) || (state == S_RUNS && following && timer == 4'd0);
    wire       lanes_left   = (move_lanes & lanes_above) != 4'd0;

    always @(posedge sclk) begin
        aged[5:0]   <= found_position;
        aged[11:6]  <= (found_position >= 6'd1) ? found_position - 6'd1 : 6'd53;
        aged[17:12] <= (found_position >= 6'd2) ? found_position - 6'd2 : found_position + 6'd52;
        aged[23:18] <= (found_position >= 6'd3) ? found_position - 6'd3 : found_position + 6'd51;
    end

    integer walk;
    always @(posedge sclk) begin
        follow_begin <= follow_start;
        if (state == S_SETTLE)
            free <= released;
        for (walk = 0; walk < 4; walk = walk + 1) begin
            if (back)
                next_targets[8*walk +: 8] <= (targets[8*walk +: 8] == 8'd0) ? 8'd215 : targets[8*walk +: 8] - 8'd1;
            else
                next_targets[8*walk +: 8] <= (targets[8*walk +: 8] == 8'd215) ? 8'd0 : targets[8*walk +: 8] + 8'd1;

            if (follow_begin)
                targets[8*walk +: 8] <= {aged[6*lane_delay[4*walk + 2 +: 2] +: 6], ~lane_delay[4*walk +: 2]};
            else if (follow_judge && !on_target[walk] && on_next[walk] && free[walk])
                targets[8*walk +: 8] <= next_targets[8*walk +: 8];

            // Taps stepped since the last move, counted afresh when the walk turns
            if (follow_begin || (state == S_TRACK && !lanes_left))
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
                recheck <= 2'd0;
                rechecks <= 2'd0;
                empty <= 1'b0;
                following <= 1'b0;
                descending <= 1'b0;
                if (sweeping)
                    followed <= 1'b0;
                if (timer == LOAD_CLOCKS) begin
                    timer <= 4'd0;
                    state <= sweeping ? S_SETTLE : S_CENTRE;
                end
            end

            S_SETTLE:
                if (timer == SETTLE) begin
                    dwell_start <= position;
                    dwell_frame <= 2'd0;
                    state <= S_DWELL;
                end

            // FOUR FRAMES AT ONE TAP
            S_DWELL: begin
                timer <= 4'd0;
                if (dwell_turn)
                    dwell_frame <= dwell_frame + 2'd1;
                if (dwell_turn && dwell_last && recheck == 2'd1) begin
                    recheck <= 2'd2;
                    state <= S_STEP;
                end else if (dwell_turn && dwell_last) begin
                    search_start <= !sweeping && !following;
                    passes <= 2'd0;
                    recheck <= 2'd0;
                    state <= descending ? S_TRACK : (sweeping || following) ? S_RUNS : S_SEARCH;
                end
            end

            S_RUNS:
                if (doubtful) begin
                    timer <= 4'd0;
                    back <= 1'b1;
                    recheck <= 2'd1;
                    rechecks <= rechecks + 2'd1;
                    state <= S_STEP;
                end else if (timer == 4'd3) begin
                    timer <= 4'd0;
                    rechecks <= 2'd0;
                    sweeping <= sweeping && common != LAST_TAP;
                    if (following && common == LAST_TAP)
                        followed <= 1'b1;
                    state <= (common == LAST_TAP) ? S_LOAD : S_STEP;
                end

            // WALK DOWN
            // Each lane stops at tap 0. The sweep up starts when all have.
            S_TRACK: begin
                timer <= 4'd0;
                move_lanes <= move_lanes & lanes_above;
                if (lanes_left)
                    state <= S_STEP;
                else begin
                    descending <= 1'b0;
                    back <= 1'b0;
                    common <= 7'd0;
                    move_lanes <= 4'b1111;
                    state <= S_SETTLE;
                end
            end

            // ONE TAP UP OR DOWN, DIRECTION STEADY AROUND THE MOVE PULSE
            S_STEP: begin
                if (timer == 4'd1 || timer == 4'd2)
                    delay_move <= move_lanes;
                if (timer == 4'd5) begin
                    timer <= 4'd0;
                    back <= descending;
                    if (!descending)
                        common <= back ? common - 7'd1 : common + 7'd1;
                    for (lane = 0; lane < 4; lane = lane + 1)
                        if (move_lanes[lane])
                            tap_lanes[7*lane +: 7] <= back ? tap_lanes[7*lane +: 7] - 7'd1 : common + 7'd1;
                    state <= (sweeping || following) ? S_SETTLE : S_CENTRE;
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
                        sweeping <= 1'b1;
                        state <= S_LOAD;
                    end else
                        state <= (move_lanes != 4'd0) ? S_STEP : S_SETTLE;
                end

            // WORD-0 SEARCH ON THE MAP OF THE CENTRE TAPS
            // Candidates can fail on a transient CRC error, so the map is searched
            // four times before the link sweeps again.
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
                    sweeping <= 1'b1;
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
                            descending <= 1'b1;
                            back <= 1'b1;
                            timer <= 4'd0;
                            move_lanes <= lanes_above;
                            state <= S_STEP;
                        end
                    end
                end

            // IN SERVICE WITH TAPS FROZEN
            S_LOCKED:
                if (at_word1 && !markers_all) begin
                    lock_loss <= 1'b1;
                    sweeping <= 1'b1;
                    timer <= 4'd0;
                    state <= S_LOAD;
                end else if (at_word1) begin
                    if (crc_ok)
                        crc_failures <= 2'd0;
                    else if (crc_failures == 2'd3) begin
                        lock_loss <= 1'b1;
                        sweeping <= 1'b1;
                        timer <= 4'd0;
                        state <= S_LOAD;
                    end else
                        crc_failures <= crc_failures + 2'd1;
                end

            default: begin
                sweeping <= 1'b1;
                timer <= 4'd0;
                state <= S_LOAD;
            end
        endcase

        if (retrain) begin
            sweeping <= 1'b1;
            timer <= 4'd0;
            state <= S_LOAD;
        end

        if (sclk_reset) begin
            state <= S_LOAD;
            sweeping <= 1'b1;
            following <= 1'b0;
            descending <= 1'b0;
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
        else if (sweeping || following)
            training_state <= T_SWEEP;
        else
            training_state <= T_CENTRE;

endmodule
