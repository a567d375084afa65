// Framer of one output link: header words, merge of the cells pulled from the banks, frame words and CRC.
// Registers take their start values in the declaration, which Icarus applies
// ahead of a clock edge at time zero, where an initial block may come too late.
/* verilator lint_off PROCASSINIT */
module format_link (
    input  wire         clk120,
    input  wire         reset120,

    // FRAME SCHEDULE
    input  wire [5:0]   word_index,     // frame word formed in this clock
    input  wire         read_now,       // a link word is read in this clock
    input  wire         read_high,      // it is the second word of its pair
    input  wire [8:0]   read_select,    // the header word read, one-hot
    input  wire         read_sent,      // it is a sent cell word, taken from the banks in the last clock

    // FRAME
    input  wire         frame_valid,
    input  wire [15:0]  frame_second,   // word 1

    // HEADER
    input  wire [215:0] header_codes,   // link word j at [24j+23:24j], octet 4j + link after the cut

    // BANK PULL
    input  wire [15:0]  pulled_hit,     // bank b at [b]
    input  wire [383:0] pulled_cell,    // bank b at [24b+23:24b], its FIFO head

    // OUTPUTS
    output reg  [15:0]  word = 16'd0,
    output reg          word_start = 1'b0,
    output reg          part_valid = 1'b0, // a header word was finished
    output reg  [5:0]   part_kept = 6'd0,  // its cells that are sent
    output reg  [3:0]   part_cut = 4'd0,   // its bins sent with code 7
    output reg          late = 1'b0
);

    localparam [15:0] MARKER = 16'hC5A3;
    localparam [15:0] IDLE_SECOND = 16'h0080;
    localparam [15:0] CRC_INIT = 16'hFFFF;

    // CELL PULL
    // Exactly one bank takes a sent slot, so the banks' heads are gated by
    // their hits and merged with an OR. A sent slot that no bank had is a
    // late cell.
    reg [23:0] cell_word;

    always @* begin : pull_merge
        integer index;
        cell_word = 24'd0;
        for (index = 0; index < 16; index = index + 1)
            if (pulled_hit[index])
                cell_word = cell_word | pulled_cell[24*index +: 24];
    end

    always @(posedge clk120)
        late <= frame_valid && read_sent && pulled_hit == 16'd0;

    // HEADER WORD
    reg [23:0] header_word;

    always @* begin : header_mux
        integer index;
        header_word = 24'd0;
        for (index = 0; index < 9; index = index + 1)
            if (read_select[index])
                header_word = header_word | header_codes[24*index +: 24];
    end

    // HEADER COUNTS
    reg        counted = 1'b0;
    reg [23:0] counted_codes;

    always @(posedge clk120) begin
        counted <= |read_select;
        counted_codes <= header_word;
    end

    reg [23:0] kept_codes;              // codes of the bins that are sent
    reg [7:0]  cut_bins;

    always @* begin : header_flags
        integer index;
        for (index = 0; index < 8; index = index + 1) begin
            cut_bins[index] = counted_codes[3*index +: 3] == 3'd7;
            kept_codes[3*index +: 3] = cut_bins[index] ? 3'd0 : counted_codes[3*index +: 3];
        end
    end

    wire [3:0] kept_pair0 = {1'b0, kept_codes[2:0]} + {1'b0, kept_codes[5:3]};
    wire [3:0] kept_pair1 = {1'b0, kept_codes[8:6]} + {1'b0, kept_codes[11:9]};
    wire [3:0] kept_pair2 = {1'b0, kept_codes[14:12]} + {1'b0, kept_codes[17:15]};
    wire [3:0] kept_pair3 = {1'b0, kept_codes[20:18]} + {1'b0, kept_codes[23:21]};
    wire [5:0] kept_sum = ({2'd0, kept_pair0} + {2'd0, kept_pair1}) + ({2'd0, kept_pair2} + {2'd0, kept_pair3});
    wire [3:0] cut_count = ({3'd0, cut_bins[0]} + {3'd0, cut_bins[1]}) + ({3'd0, cut_bins[2]} + {3'd0, cut_bins[3]})
                         + (({3'd0, cut_bins[4]} + {3'd0, cut_bins[5]}) + ({3'd0, cut_bins[6]} + {3'd0, cut_bins[7]}));

    always @(posedge clk120) begin
        part_valid <= counted;
        part_kept <= kept_sum;
        part_cut <= cut_count;
    end

    // FRAME WORDS
    // A header read takes no cell, so the two are merged with an OR.
    wire [23:0] link_word = header_word | cell_word;

    reg  [7:0]  first_low = 8'd0;              // low byte of the pair's first output word
    reg  [15:0] second_low = 16'd0;             // low half of the pair's second output word
    reg  [15:0] crc = CRC_INIT;
    wire [15:0] crc_next;

    crc16_word word_crc (
        .crc_in  (crc),
        .data    (word),
        .crc_out (crc_next)
    );

    reg [15:0] word_next;

    always @* begin
        if (word_index == 6'd0)
            word_next = MARKER;
        else if (word_index == 6'd1)
            word_next = frame_valid ? frame_second : IDLE_SECOND;
        else if (word_index == 6'd53)
            word_next = crc_next;
        else if (!frame_valid)
            word_next = 16'd0;
        else if (read_now && !read_high)
            word_next = link_word[23:8];
        else if (read_now)
            word_next = {first_low, link_word[23:16]};
        else
            word_next = second_low;
    end

    always @(posedge clk120) begin
        word <= reset120 ? 16'd0 : word_next;
        word_start <= word_index == 6'd0;
        crc <= reset120 || word_start ? CRC_INIT : crc_next;
        if (read_now && !read_high)
            first_low <= link_word[7:0];
        if (read_now && read_high)
            second_low <= link_word[15:0];
    end

endmodule
