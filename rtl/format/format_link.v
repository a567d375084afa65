// Framer of one output link: header words, merge of the cells pulled from the banks, frame words and CRC.
// Registers take their start values in the declaration, which Icarus applies
// ahead of a clock edge at time zero, where an initial block may come too late.
/* verilator lint_off PROCASSINIT */
module format_link (
    input  wire         clk120,
    input  wire         reset120,

    // FRAME SCHEDULE
    input  wire [6:0]   take,           // source of the frame word formed in this clock, one-hot
    input  wire         read_now,       // a link word is read in this clock
    input  wire         read_high,      // it is the second word of its pair
    input  wire [8:0]   next_select,    // the header word read in the next clock, one-hot
    input  wire [8:0]   read_select,    // the header word read in this clock, one-hot
    input  wire         read_sent,      // it is a sent cell word, taken from the banks in the last clock

    // FRAME
    input  wire         frame_valid,
    input  wire [15:0]  frame_second,   // word 1

    // HEADER
    input  wire [215:0] header_codes,   // link word j at [24j+23:24j], octet 4j + link after the cut
    input  wire [15:0]  header_cut,     // bins of link words 1 and 0 cut in this clock

    // BANK PULL
    input  wire [15:0]  pulled_hit,     // bank b at [b], two clocks after the pull
    input  wire [383:0] pulled_cell,    // bank b at [24b+23:24b], the slot it read

    // OUTPUTS
    output reg  [15:0]  word = 16'd0,
    output reg          word_start = 1'b0,
    output wire         word_start_ahead,  // word_start of the next clock
    output reg          part_valid = 1'b0, // a header word was finished
    output reg  [5:0]   part_kept = 6'd0,  // its cells that are sent
    output reg  [3:0]   part_cut = 4'd0,   // its bins sent with code 7
    output reg          late = 1'b0
);

    localparam [15:0] MARKER = 16'hC5A3;
    localparam [15:0] IDLE_SECOND = 16'h0080;
    localparam [15:0] CRC_INIT = 16'hFFFF;

    // WORD DELAY
    // A cell reaches the merge below three clocks after its pull, two
    // clocks later than the header word and the schedule of its read, so
    // those are delayed by two clocks here. The frame leaves two clocks
    // later than the schedule, and the header counts do not.
    reg [6:0]  take_delayed [0:1];
    reg [1:0]  read_now_delayed = 2'd0;
    reg [1:0]  read_high_delayed = 2'd0;
    reg [1:0]  read_sent_delayed = 2'd0;
    reg [1:0]  frame_valid_delayed = 2'd0;
    reg [15:0] second_delayed = 16'd0;
    reg [23:0] header_delayed [0:1];

    initial begin
        take_delayed[0] = 7'd0;
        take_delayed[1] = 7'd0;
        header_delayed[0] = 24'd0;
        header_delayed[1] = 24'd0;
    end

    reg [23:0] header_word = 24'd0;

    always @(posedge clk120) begin
        take_delayed[0] <= reset120 ? 7'd0 : take;
        take_delayed[1] <= reset120 ? 7'd0 : take_delayed[0];
        read_now_delayed <= {read_now_delayed[0], read_now};
        read_high_delayed <= {read_high_delayed[0], read_high};
        read_sent_delayed <= {read_sent_delayed[0], read_sent};
        frame_valid_delayed <= {frame_valid_delayed[0], frame_valid};
        second_delayed <= frame_second;
        header_delayed[0] <= header_word;
        header_delayed[1] <= header_delayed[0];
    end

    // Bits 1, 2 and 6 are taken a clock ahead, in the fixed part of the word.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [6:0] take_late = take_delayed[1];

    assign word_start_ahead = take_late[0];
    /* verilator lint_on UNUSEDSIGNAL */

    // CELL PULL
    // At most one bank holds a slot and the others read zero, so the banks'
    // cells are merged with an OR, in two steps of four banks each with a
    // register between. A slot that is not sent is dropped at the end, and a
    // sent slot that no bank had is a late cell.
    reg [95:0] group_cell = 96'd0;      // banks 4g to 4g + 3 at [24g+23:24g]
    reg [3:0]  group_hit = 4'd0;

    always @(posedge clk120) begin : group_merge
        integer group;
        for (group = 0; group < 4; group = group + 1) begin
            group_cell[24*group +: 24] <= (pulled_cell[96*group +: 24] | pulled_cell[96*group + 24 +: 24])
                                          | (pulled_cell[96*group + 48 +: 24] | pulled_cell[96*group + 72 +: 24]);
            group_hit[group] <= |pulled_hit[4*group +: 4];
        end
    end

    wire [23:0] cell_word = {24{read_sent_delayed[1]}}
                            & ((group_cell[23:0] | group_cell[47:24]) | (group_cell[71:48] | group_cell[95:72]));

    always @(posedge clk120)
        late <= frame_valid_delayed[1] && read_sent_delayed[1] && group_hit == 4'd0;

    // HEADER WORD
    // The frame words take the header word from a register loaded a clock
    // ahead. The cut of link words 0 and 1 can be written in that clock, so
    // it is applied on the way in, and later words are final by then. A
    // capture in that clock happens only during an idle frame, whose words
    // are zero and whose header counts are not used, so the register holds
    // the codes of the read clock in every valid frame.
    reg [23:0] header_early;

    always @* begin : header_load
        integer index;
        header_early = 24'd0;
        for (index = 0; index < 9; index = index + 1)
            if (next_select[index])
                header_early = header_early | header_codes[24*index +: 24];
        for (index = 0; index < 8; index = index + 1) begin
            if (next_select[0] && header_cut[index])
                header_early[3*index +: 3] = 3'd7;
            if (next_select[1] && header_cut[8 + index])
                header_early[3*index +: 3] = 3'd7;
        end
    end

    always @(posedge clk120)
        header_word <= header_early;

    // HEADER COUNTS
    reg        counted = 1'b0;
    reg [23:0] kept_codes = 24'd0;      // codes of the bins that are sent
    reg [7:0]  cut_bins = 8'd0;

    always @(posedge clk120) begin : header_flags
        integer index;
        counted <= |read_select;
        for (index = 0; index < 8; index = index + 1) begin
            cut_bins[index] <= header_word[3*index +: 3] == 3'd7;
            kept_codes[3*index +: 3] <= header_word[3*index +: 3] == 3'd7 ? 3'd0 : header_word[3*index +: 3];
        end
    end

    // The sums take two clocks, with the pairs registered between.
    reg        pairs_counted = 1'b0;
    reg [15:0] kept_pairs = 16'd0;      // codes 2k and 2k+1 at [4k+3:4k]
    reg [5:0]  cut_halves = 6'd0;       // bins 4h to 4h+3 at [3h+2:3h]

    always @(posedge clk120) begin : header_pairs
        integer pair;
        pairs_counted <= counted;
        for (pair = 0; pair < 4; pair = pair + 1)
            kept_pairs[4*pair +: 4] <= {1'b0, kept_codes[6*pair +: 3]} + {1'b0, kept_codes[6*pair + 3 +: 3]};
        cut_halves[2:0] <= ({2'd0, cut_bins[0]} + {2'd0, cut_bins[1]}) + ({2'd0, cut_bins[2]} + {2'd0, cut_bins[3]});
        cut_halves[5:3] <= ({2'd0, cut_bins[4]} + {2'd0, cut_bins[5]}) + ({2'd0, cut_bins[6]} + {2'd0, cut_bins[7]});
    end

    always @(posedge clk120) begin
        part_valid <= pairs_counted;
        part_kept <= ({2'd0, kept_pairs[3:0]} + {2'd0, kept_pairs[7:4]}) + ({2'd0, kept_pairs[11:8]} + {2'd0, kept_pairs[15:12]});
        part_cut <= {1'b0, cut_halves[2:0]} + {1'b0, cut_halves[5:3]};
    end

    // FRAME WORDS
    // A header read takes no cell, so the two are merged with an OR.
    wire [15:0] link_word = header_delayed[1][15:0] | cell_word[15:0];

    reg  [7:0]  first_low = 8'd0;              // low byte of the pair's first output word
    reg  [15:0] second_low = 16'd0;             // low half of the pair's second output word
    reg  [15:0] crc = CRC_INIT;
    wire [15:0] crc_next;

    // CRC
    // With a word as wide as the CRC, the next CRC depends on the CRC XOR the
    // word alone. Each bit is written as a flat XOR of at most eight of those
    // bits, which maps to two LUT levels where the shift form took five.
    function automatic [15:0] crc_row;  // bits of the CRC XOR the word that feed CRC bit k
        input [3:0] k;
        integer column, step;
        reg [15:0] value;
        begin
            crc_row = 16'd0;
            for (column = 0; column < 16; column = column + 1) begin
                value = 16'd1 << column;
                for (step = 0; step < 16; step = step + 1)
                    value = {value[14:0], 1'b0} ^ (value[15] ? 16'h1021 : 16'h0000);
                crc_row[column] = value[k];
            end
        end
    endfunction

    wire [15:0] crc_state = crc ^ word;

    genvar crc_bit;
    generate
        for (crc_bit = 0; crc_bit < 16; crc_bit = crc_bit + 1) begin : crc_bits
            localparam [3:0]  BIT = crc_bit;
            localparam [15:0] ROW = crc_row(BIT);
            assign crc_next[crc_bit] = ^(crc_state & ROW);
        end
    endgenerate

    // SOURCE
    // take is {low, half, first, CRC, idle second, second, marker}. The CRC
    // is chosen last, because its own XOR tree is the deepest source.
    // Everything but the cells is known a clock ahead and merged into a
    // register then, so only the cell merge is left in front of the word
    // register.
    wire [7:0]  first_low_next = read_now_delayed[1] && !read_high_delayed[1] ? link_word[7:0] : first_low;
    wire [15:0] second_low_next = read_now_delayed[1] && read_high_delayed[1] ? link_word[15:0] : second_low;
    reg  [15:0] fixed_word = 16'd0;

    always @(posedge clk120)
        fixed_word <= reset120 ? 16'd0 : ({16{take_delayed[0][0]}} & MARKER) | ({16{take_delayed[0][1]}} & second_delayed)
                                         | ({16{take_delayed[0][2]}} & IDLE_SECOND) | ({16{take_delayed[0][4]}} & header_delayed[0][23:8])
                                         | ({16{take_delayed[0][5]}} & {first_low_next, header_delayed[0][23:16]})
                                         | ({16{take_delayed[0][6]}} & second_low_next);

    wire [15:0] word_data = fixed_word | ({16{take_late[4]}} & cell_word[23:8]) | ({16{take_late[5]}} & {8'd0, cell_word[23:16]});

    // The CRC takes no reset, because every frame loads it at its marker
    // before its CRC word is sent.
    always @(posedge clk120) begin
        word <= reset120 ? 16'd0 : take_late[3] ? crc_next : word_data;
        word_start <= take_late[0];
        crc <= word_start ? CRC_INIT : crc_next;
        first_low <= first_low_next;
        second_low <= second_low_next;
    end

endmodule
