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
    input  wire [8:0]   header_select,  // header word read two clocks later, one-hot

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
    reg [23:0] select_codes;
    reg [6:0]  select_room;

    always @* begin : header_mux
        integer index;
        select_codes = 24'd0;
        select_room = 7'd0;
        for (index = 0; index < 9; index = index + 1)
            if (header_select[index]) begin
                select_codes = select_codes | header_codes[24*index +: 24];
                select_room = select_room | header_room[7*index +: 7];
            end
    end

    reg [23:0] octet_codes;
    reg [6:0]  octet_room;
    reg        octet_valid;

    always @(posedge clk120) begin
        octet_codes <= select_codes;
        octet_room <= select_room;
        octet_valid <= |header_select;
    end

    // HEADER CUT
    // A bin whose last cell lies beyond 100 in bin order is sent with code 7,
    // and so is every non-empty bin after it.
    wire       spent = octet_room[6];
    wire [5:0] left = octet_room[5:0];

    reg [23:0] cut_codes;
    reg [5:0]  sum;
    reg [5:0]  kept_sum;
    reg [3:0]  cut_count;
    reg        cut_bin;
    reg [2:0]  code;

    always @* begin : header_cut
        integer index;
        sum = 6'd0;
        kept_sum = 6'd0;
        cut_count = 4'd0;
        for (index = 0; index < 8; index = index + 1) begin
            code = octet_codes[3*index +: 3];
            sum = sum + {3'd0, code};
            cut_bin = code != 3'd0 && (spent || sum > left);
            cut_codes[3*index +: 3] = cut_bin ? 3'd7 : code;
            if (cut_bin)
                cut_count = cut_count + 4'd1;
            else
                kept_sum = kept_sum + {3'd0, code};
        end
    end

    reg [23:0] header_word;

    always @(posedge clk120) begin
        header_word <= cut_codes;
        part_valid <= octet_valid;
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
