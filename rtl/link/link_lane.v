// Bit alignment, word deskew and marker detection for one lane of a link.
module link_lane #(
    parameter [3:0] MARKER = 4'h3
) (
    input  wire        sclk,
    input  wire [3:0]  nibble,        // registered gearing output, bit 3 first
    input  wire [3:0]  lane_delay,    // {deskew words, bit slip}
    output reg  [3:0]  aligned,
    output reg  [3:0]  match,         // marker under each bit slip
    output reg  [15:0] marker_seen    // bit L: aligned shows the marker now under delay L
);

    reg [3:0]  previous;
    reg [3:0]  barrel;
    reg [11:0] line;

    wire [7:0] pair = {previous, nibble};

    // BARREL AND MATCH
    always @(posedge sclk) begin
        previous <= nibble;
        barrel   <= pair[{1'b0, lane_delay[1:0]} +: 4];
        match    <= {pair[6:3] == MARKER, pair[5:2] == MARKER,
                     pair[4:1] == MARKER, pair[3:0] == MARKER};
    end

    // DESKEW
    always @(posedge sclk) begin
        line <= {line[7:0], barrel};
        case (lane_delay[3:2])
            2'd0:    aligned <= barrel;
            2'd1:    aligned <= line[3:0];
            2'd2:    aligned <= line[7:4];
            default: aligned <= line[11:8];
        endcase
    end

    // Same age as aligned, so bit 4d+s is the match of slip s taken d words earlier
    always @(posedge sclk)
        marker_seen <= {marker_seen[11:0], match};

endmodule
