// Bit slip, word deskew and marker match for one lane of a link.
module link_lane #(
    parameter [3:0] MARKER = 4'h3
) (
    input  wire       sclk,
    input  wire [3:0] nibble,        // registered gearing output, bit 3 first
    input  wire [3:0] lane_delay,    // {deskew words, bit slip}
    output reg  [3:0] aligned,
    output reg  [3:0] match          // marker under each bit slip
);

    reg [2:0] previous;                  // last three bits of the nibble before
    reg [3:0] barrel;

    // BARREL AND MATCH
    wire [6:0] pair    = {previous, nibble};
    wire [5:0] half_in = lane_delay[0] ? pair[6:1] : pair[5:0];

    always @(posedge sclk) begin
        previous <= nibble[2:0];
        barrel   <= lane_delay[1] ? half_in[5:2] : half_in[3:0];
        match    <= {pair[6:3] == MARKER, pair[5:2] == MARKER,
                     pair[4:1] == MARKER, pair[3:0] == MARKER};
    end

    // DESKEW
    // One word of delay, then two more, each a 2-to-1 choice
    reg  [3:0] barrel_before;
    reg  [3:0] first_held;
    reg  [3:0] second_held;
    wire [3:0] first_stage = lane_delay[2] ? barrel_before : barrel;

    always @(posedge sclk) begin
        barrel_before <= barrel;
        first_held    <= first_stage;
        second_held   <= first_held;
        aligned       <= lane_delay[3] ? second_held : first_stage;
    end

endmodule
