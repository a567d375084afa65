// Bit slip, word deskew and marker match for one lane of a link.
module link_lane #(
    parameter [3:0] MARKER = 4'h3
) (
    input  wire       sclk,
    input  wire [3:0] nibble,        // registered gearing output, bit 3 first
    input  wire [3:0] lane_delay,    // {deskew words, bit slip}
    output wire [3:0] aligned,
    output reg  [3:0] match          // marker under each bit slip
);

    reg [2:0] previous;                  // last three bits of the nibble before

    // BARREL AND MATCH
    wire [6:0] pair    = {previous, nibble};
    wire [5:0] half_in = lane_delay[0] ? pair[6:1] : pair[5:0];
    wire [3:0] barrel  = lane_delay[1] ? half_in[5:2] : half_in[3:0];

    always @(posedge sclk) begin
        previous <= nibble[2:0];
        match    <= {pair[6:3] == MARKER, pair[5:2] == MARKER,
                     pair[4:1] == MARKER, pair[3:0] == MARKER};
    end

    // DESKEW
    // The barrel and deskew outputs reach the FIFO and the CRC without a
    // register, so the link stays inside its line of the latency budget. A
    // lane without deskew passes the barrel straight on, and the others take
    // one register that already holds the word of their age.
    reg [3:0] barrel_before;
    reg [3:0] barrel_second;
    reg [3:0] older;

    always @(posedge sclk) begin
        barrel_before <= barrel;
        barrel_second <= barrel_before;
        case (lane_delay[3:2])
            2'd1:    older <= barrel;
            2'd2:    older <= barrel_before;
            default: older <= barrel_second;
        endcase
    end

    assign aligned = (lane_delay[3:2] == 2'd0) ? barrel : older;

endmodule
