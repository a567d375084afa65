// Block-RAM map of where each lane's marker nibble repeats, by word position and bit slip.
module link_positions (
    input  wire        sclk,
    input  wire        sclk_reset,
    input  wire [15:0] match,            // lane k slip s in bit 4k+s
    output reg  [5:0]  position,         // word position of the match input

    // DWELL
    input  wire        dwell,            // this clock writes one observation
    input  wire        dwell_first,      // first frame of the dwell
    input  wire        dwell_last,       // last frame of the dwell
    output reg  [3:0]  kept,             // lane set shares a position with the reference

    // MARKER FOLLOW
    input  wire [31:0] targets,          // lane k marker at bit 4 word + 3 - slip, in bits 8k+7..8k
    input  wire [31:0] next_targets,     // lane k bit one along the walk
    output reg  [3:0]  on_target,        // lane marker at its target in every frame of the dwell
    output reg  [3:0]  on_next,          // lane marker at the neighbour in every frame of the dwell

    // SCAN
    input  wire        scan,
    input  wire [5:0]  scan_address,
    output wire [15:0] marks             // set at the scan address, two clocks later
);

    // Bits 15:0 hold the markers seen in every frame of the dwell so far, and
    // the set of the tap once the dwell is complete. Bits 33:18 hold the
    // reference, the set of the dwell before, copied in the first frame. The two
    // fields sit in separate byte lanes of the block RAM, so each is written
    // by its byte enables alone. Reads run two positions ahead of writes and
    // never meet a write to the same word.
    (* no_rw_check *)
    reg [33:0] map [0:63];

    integer index;
    initial
        for (index = 0; index < 64; index = index + 1)
            map[index] = 34'd0;

    always @(posedge sclk)
        if (sclk_reset)
            position <= 6'd0;
        else
            position <= (position == 6'd53) ? 6'd0 : position + 6'd1;

    // READ AHEAD
    // Bits 17:16 only pad the byte lanes
    /* verilator lint_off UNUSEDSIGNAL */
    reg [33:0] read_first;
    reg [33:0] read_second;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [15:0] match_first;
    reg [15:0] match_second;
    reg [5:0]  address_first;
    reg [5:0]  address_second;

    always @(posedge sclk) begin
        read_first     <= map[scan ? scan_address : position];
        read_second    <= read_first;
        match_first    <= match;
        match_second   <= match_first;
        address_first  <= position;
        address_second <= address_first;
    end

    // UPDATE
    wire [15:0] seen      = read_second[15:0];
    wire [15:0] reference = read_second[33:18];
    wire [15:0] repeated  = dwell_first ? match_second : seen & match_second;
    always @(posedge sclk) begin
        if (dwell)
            map[address_second][17:0] <= {2'b00, repeated};
        if (dwell && dwell_first)
            map[address_second][33:18] <= seen;
    end

    // LANE FLAGS
    integer lane;
    always @(posedge sclk)
        if (dwell && dwell_first)
            kept <= 4'd0;
        else if (dwell && dwell_last)
            for (lane = 0; lane < 4; lane = lane + 1)
                if ((repeated[4*lane +: 4] & reference[4*lane +: 4]) != 4'd0)
                    kept[lane] <= 1'b1;

    // TARGET FLAGS
    // The marker nibble never matches itself shifted by one bit, so while
    // the marker holds its position no live data can match one bit beside it.
    reg        dwelling;
    wire [3:0] hit_target;
    wire [3:0] hit_next;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : follow
            assign hit_target[g] = (address_second == targets[8*g + 2 +: 6])
                                && repeated[4*g + {1'b0, ~targets[8*g +: 2]}];
            assign hit_next[g]   = (address_second == next_targets[8*g + 2 +: 6])
                                && repeated[4*g + {1'b0, ~next_targets[8*g +: 2]}];
        end
    endgenerate

    always @(posedge sclk) begin
        dwelling <= dwell;
        on_target <= ((dwell && !dwelling) ? 4'd0 : on_target)
                   | ((dwell && dwell_last) ? hit_target : 4'd0);
        on_next <= ((dwell && !dwelling) ? 4'd0 : on_next)
                       | ((dwell && dwell_last) ? hit_next : 4'd0);
    end

    assign marks = seen;

endmodule
