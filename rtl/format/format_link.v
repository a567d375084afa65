// Framer of one output link: header codes after the cut, cell buffer, frame words and CRC.
module format_link #(
    parameter LINK = 0
) (
    input  wire         clk120,

    // FRAME SCHEDULE
    input  wire [5:0]   frame_word,     // word formed in this clock
    input  wire         read_now,       // a link word is read in this clock
    input  wire         read_high,      // it is the second word of its pair
    input  wire         read_header,    // it is a header word
    input  wire         next_cell,      // a cell word is read in the next clock
    input  wire [4:0]   next_index,     // its link word minus 9
    input  wire [8:0]   header_select,  // header word read three clocks later, one-hot

    // FRAME
    input  wire         frame_valid,
    input  wire [15:0]  frame_second,   // word 1
    input  wire         frame_parity,
    input  wire [6:0]   kept,           // cells sent
    input  wire [6:0]   written,        // cells in the buffer half of the frame

    // HEADER
    input  wire [215:0] header_codes,   // link word j at [24j+23:24j], octet 4j + LINK
    input  wire [62:0]  header_room,    // link word j at [7j+6:7j]

    // PACKER
    input  wire         cell_write,
    input  wire [4:0]   cell_index,
    input  wire         cell_parity,
    input  wire [23:0]  cell_data,

    // OUTPUTS
    output reg  [15:0]  word,
    output reg          word_start,
    output reg          part_valid,     // a header word was finished
    output reg  [5:0]   part_kept,      // its cells that are sent
    output reg  [3:0]   part_cut,       // its bins sent with code 7
    output reg          late
);

    localparam [15:0] MARKER = 16'hC5A3;
    localparam [15:0] IDLE_SECOND = 16'h0080;
    localparam [15:0] CRC_INIT = 16'hFFFF;
    localparam [3:0]  EMPTY_ENTRY = 4'd15;

    // HEADER SELECT
    // A header word is selected three clocks before its read and summed in
    // pairs, its running sums are formed two clocks before, when its octet's
    // room is known, and it is cut one clock before.
    reg [23:0] select_codes;

    always @* begin : header_mux
        integer index;
        select_codes = 24'd0;
        for (index = 0; index < 9; index = index + 1)
            if (header_select[index])
                select_codes = select_codes | header_codes[24*index +: 24];
    end

    reg [23:0] octet_codes;
    reg [15:0] pair_sums;               // bins 2k and 2k+1 at [4k+3:4k]
    reg        octet_valid;
    reg [8:0]  room_select;

    always @(posedge clk120) begin : pair_adder
        integer index;
        octet_codes <= select_codes;
        for (index = 0; index < 4; index = index + 1)
            pair_sums[4*index +: 4] <= {1'b0, select_codes[6*index +: 3]} + {1'b0, select_codes[6*index + 3 +: 3]};
        octet_valid <= |header_select;
        room_select <= header_select;
    end

    // RUNNING SUMS
    reg [6:0]  select_room;
    reg [47:0] running_next;            // bin m at [6m+5:6m], cells up to and including it

    always @* begin : running_sums
        integer index;
        reg [4:0] first_two;
        select_room = 7'd0;
        for (index = 0; index < 9; index = index + 1)
            if (room_select[index])
                select_room = select_room | header_room[7*index +: 7];
        first_two = {1'b0, pair_sums[3:0]} + {1'b0, pair_sums[7:4]};
        running_next[5:0] = {3'd0, octet_codes[2:0]};
        running_next[11:6] = {2'd0, pair_sums[3:0]};
        running_next[17:12] = {2'd0, pair_sums[3:0]} + {3'd0, octet_codes[8:6]};
        running_next[23:18] = {1'b0, first_two};
        running_next[29:24] = {1'b0, first_two} + {3'd0, octet_codes[14:12]};
        running_next[35:30] = {1'b0, first_two} + {2'd0, pair_sums[11:8]};
        running_next[41:36] = {1'b0, first_two} + {2'd0, pair_sums[11:8]} + {3'd0, octet_codes[20:18]};
        running_next[47:42] = {1'b0, first_two} + {2'd0, pair_sums[11:8]} + {2'd0, pair_sums[15:12]};
    end

    reg [23:0] summed_codes;
    reg [47:0] running;
    reg [6:0]  summed_room;
    reg        summed_valid;

    always @(posedge clk120) begin
        summed_codes <= octet_codes;
        running <= running_next;
        summed_room <= select_room;
        summed_valid <= octet_valid;
    end

    // HEADER CUT
    // A bin whose last cell lies beyond 100 in bin order is sent with code 7,
    // and so is every non-empty bin after it. The kept cells of the octet are
    // the running sum at its last bin that is not cut.
    wire       spent = summed_room[6];
    wire [5:0] left = summed_room[5:0];

    reg [7:0]  beyond;                  // running sum past the room
    reg [7:0]  cut_bins;
    reg [23:0] cut_codes;

    always @* begin : header_cut
        integer index;
        for (index = 0; index < 8; index = index + 1) begin
            beyond[index] = spent || running[6*index +: 6] > left;
            cut_bins[index] = summed_codes[3*index +: 3] != 3'd0 && beyond[index];
            cut_codes[3*index +: 3] = cut_bins[index] ? 3'd7 : summed_codes[3*index +: 3];
        end
    end

    reg [23:0] header_word;
    reg [7:0]  cut_beyond;
    reg [7:0]  cut_flags;
    reg [47:0] cut_running;
    reg        cut_valid;

    always @(posedge clk120) begin
        header_word <= cut_codes;
        cut_beyond <= beyond;
        cut_flags <= cut_bins;
        cut_running <= running;
        cut_valid <= summed_valid;
    end

    // HEADER COUNTS
    // The octet's kept cells and cut bins are counted a clock after its cut.
    reg [5:0] kept_sum;
    reg [3:0] cut_count;
    reg       last_kept;

    always @* begin : header_counts
        integer index;
        kept_sum = 6'd0;
        for (index = 0; index < 8; index = index + 1) begin
            last_kept = !cut_beyond[index] && (index == 7 ? 1'b1 : cut_beyond[(index + 1) % 8]);
            if (last_kept)
                kept_sum = kept_sum | cut_running[6*index +: 6];
        end
        cut_count = ({3'd0, cut_flags[0]} + {3'd0, cut_flags[1]}) + ({3'd0, cut_flags[2]} + {3'd0, cut_flags[3]})
                  + (({3'd0, cut_flags[4]} + {3'd0, cut_flags[5]}) + ({3'd0, cut_flags[6]} + {3'd0, cut_flags[7]}));
    end

    always @(posedge clk120) begin
        part_valid <= cut_valid;
        part_kept <= kept_sum;
        part_cut <= cut_count;
    end

    // CELL BUFFER
    // Four blocks of 16 entries: {parity, link word bit 0}. Entry 15 of each
    // stays zero, so the blocks not read, and cells past the last one sent,
    // give zero and the outputs merge with an OR.
    wire [6:0] next_cell_number = {next_index, 2'b00} + LINK;
    wire       next_sent = next_cell && next_cell_number < kept;

    reg [15:0] block_address;           // block k at [4k+3:4k]
    wire [1:0] next_block = {frame_parity, next_index[0]};

    always @(posedge clk120) begin : cell_address
        integer index;
        for (index = 0; index < 4; index = index + 1)
            block_address[4*index +: 4] <= next_sent && next_block == index[1:0] ? next_index[4:1] : EMPTY_ENTRY;
        late <= frame_valid && next_sent && next_cell_number >= written;
    end

    wire [1:0] write_block = {cell_parity, cell_index[0]};
    wire [95:0] block_data;

    genvar block;
    generate
        for (block = 0; block < 4; block = block + 1) begin : blocks
            (* ram_style = "distributed" *)
            reg [23:0] entries [0:15];

            integer entry;
            initial
                for (entry = 0; entry < 16; entry = entry + 1)
                    entries[entry] = 24'd0;

            always @(posedge clk120)
                if (cell_write && write_block == block)
                    entries[cell_index[4:1]] <= cell_data;

            assign block_data[24*block +: 24] = entries[block_address[4*block +: 4]];
        end
    endgenerate

    wire [23:0] cell_word = block_data[23:0] | block_data[47:24] | block_data[71:48] | block_data[95:72];

    // FRAME WORDS
    wire [23:0] link_word = read_header ? header_word : cell_word;

    reg  [7:0]  first_low;              // low byte of the pair's first output word
    reg  [15:0] second_low;             // low half of the pair's second output word
    reg  [15:0] crc;
    wire [15:0] crc_next;

    crc16_word word_crc (
        .crc_in  (crc),
        .data    (word),
        .crc_out (crc_next)
    );

    reg [15:0] word_next;

    always @* begin
        if (frame_word == 6'd0)
            word_next = MARKER;
        else if (frame_word == 6'd1)
            word_next = frame_valid ? frame_second : IDLE_SECOND;
        else if (frame_word == 6'd53)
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
        word <= word_next;
        word_start <= frame_word == 6'd0;
        crc <= word_start ? CRC_INIT : crc_next;
        if (read_now && !read_high)
            first_low <= link_word[7:0];
        if (read_now && read_high)
            second_low <= link_word[15:0];
    end

endmodule
