// Link search before its judging terms were registered, kept as the reference of the equivalence proof.
module link_search_reference (
    input  wire        sclk,
    input  wire        enable,           // low holds the search idle
    input  wire        start,            // new pass from word position 0
    input  wire        resume,           // the held candidate failed its frames
    output wire        scan,
    output reg  [5:0]  scan_address,
    input  wire [15:0] marks,            // lane k slip s in bit 4k+s
    output reg         found,            // a candidate is held
    output reg  [5:0]  position,         // word position of the candidate's latest lane
    output reg  [15:0] chosen,           // lane k {deskew, slip} in bits 4k+3..4k
    output reg         exhausted         // one-clock pulse, the pass ended without a candidate
);

    localparam [1:0]
        S_IDLE = 2'd0,
        S_RUN  = 2'd1,
        S_HOLD = 2'd2;

    reg [1:0]  state;
    reg [2:0]  cycle;                    // 0 to 3 ask for ages 0 to 3, 3 to 6 judge them, 7 decides
    reg        retry;                    // this position is tried again with raised bounds
    reg [15:0] bound;                    // lowest delay each lane may offer
    reg [3:0]  lane_found;
    reg [3:0]  more;                     // lane offers a delay above the chosen one

    initial begin
        state = S_IDLE;
        cycle = 3'd7;
        found = 1'b0;
        exhausted = 1'b0;
    end

    assign scan = (state != S_IDLE);

    // Clock c of a position asks for the word min(c, 3) places back. The
    // address is registered, so the word reaches marks three clocks later.
    wire [1:0] back = (cycle[2] || cycle[1:0] == 2'd3) ? 2'd3 : cycle[1:0];

    always @(posedge sclk)
        scan_address <= (position >= {4'd0, back}) ? position - {4'd0, back}
                                                   : position + 6'd54 - {4'd0, back};

    // ONE AGE OF ALL LANES
    wire       judging = (cycle >= 3'd3) && (cycle != 3'd7);
    wire [1:0] age     = cycle[1:0] + 2'd1;

    function [1:0] lowest;               // slip 3 when none of 2 to 0 is set
        input [2:0] bits;
        begin
            if (bits[0])
                lowest = 2'd0;
            else if (bits[1])
                lowest = 2'd1;
            else if (bits[2])
                lowest = 2'd2;
            else
                lowest = 2'd3;
        end
    endfunction

    wire [15:0] offer;
    wire [3:0]  latest_lanes;
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : lanes
            // Delay 4 age + slip is offered when it is at least the lane's bound
            wire [1:0] high    = bound[4*g + 2 +: 2];
            wire [1:0] low     = bound[4*g +: 2];
            wire       beyond  = (age > high);
            wire       reached = (age >= high);

            assign offer[4*g]     = marks[4*g] && (beyond || (reached && low == 2'd0));
            assign offer[4*g + 1] = marks[4*g + 1] && (beyond || (reached && !low[1]));
            assign offer[4*g + 2] = marks[4*g + 2] && (beyond || (reached && low != 2'd3));
            assign offer[4*g + 3] = marks[4*g + 3] && reached;
            assign latest_lanes[g] = (chosen[4*g + 2 +: 2] == 2'd0);
        end
    endgenerate

    // ODOMETER
    // Lane 0 turns fastest. The lowest lane with a further delay takes it,
    // the lanes below it start again from their lowest delay, and the lanes
    // above keep theirs.
    reg [15:0] next_bound;
    always @(*) begin
        next_bound = chosen;
        casez (more)
            4'b???1: next_bound[3:0]  = chosen[3:0] + 4'd1;
            4'b??10: next_bound[7:0]  = {chosen[7:4] + 4'd1, 4'd0};
            4'b?100: next_bound[11:0] = {chosen[11:8] + 4'd1, 8'd0};
            default: next_bound       = {chosen[15:12] + 4'd1, 12'd0};
        endcase
    end

    wire candidate = (&lane_found) && (latest_lanes != 4'd0);
    wire last_position = (position == 6'd53);
    wire settled = (state == S_RUN) && (cycle == 3'd7);
    wire go_on   = (settled && !candidate) || (state == S_HOLD && resume);
    wire turn    = (more != 4'd0) && (retry || state == S_HOLD);

    // PASS OVER THE POSITIONS
    integer lane;
    always @(posedge sclk) begin
        exhausted <= 1'b0;

        if (cycle != 3'd7)
            cycle <= cycle + 3'd1;

        if (cycle == 3'd0) begin
            lane_found <= 4'd0;
            more <= 4'd0;
        end else if (judging)
            for (lane = 0; lane < 4; lane = lane + 1)
                if (offer[4*lane +: 4] != 4'd0) begin
                    if (!lane_found[lane]) begin
                        lane_found[lane] <= 1'b1;
                        chosen[4*lane +: 4] <= {age, lowest(offer[4*lane +: 3])};
                        more[lane] <= (offer[4*lane +: 4] & (offer[4*lane +: 4] - 4'd1)) != 4'd0;
                    end else
                        more[lane] <= 1'b1;
                end

        if (settled && candidate) begin
            found <= 1'b1;
            state <= S_HOLD;
        end

        if (state == S_HOLD && resume) begin
            found <= 1'b0;
            state <= S_RUN;
        end

        // A failed candidate first tries the further delays at its position
        if (go_on) begin
            cycle <= 3'd0;
            if (turn) begin
                bound <= next_bound;
                retry <= 1'b1;
            end else begin
                bound <= 16'd0;
                retry <= 1'b0;
                position <= position + 6'd1;
                if (last_position) begin
                    exhausted <= 1'b1;
                    state <= S_IDLE;
                end
            end
        end

        if (start) begin
            state <= S_RUN;
            cycle <= 3'd0;
            position <= 6'd0;
            bound <= 16'd0;
            retry <= 1'b0;
            found <= 1'b0;
        end

        if (!enable) begin
            state <= S_IDLE;
            found <= 1'b0;
        end
    end

endmodule
