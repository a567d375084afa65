// Event-level reference model of the trigger-cell sorter.
module sorter_model;

    // SIZES
    localparam integer LINKS        = 5;
    localparam integer OUTPUT_LINKS = 4;
    localparam integer FRAME_WORDS  = 54;
    localparam integer SLOTS        = 51;
    localparam integer ENTRIES      = 128;
    localparam integer BINS         = 288;
    localparam integer BANKS        = 16;
    localparam integer BANK_DEPTH   = 36;
    localparam integer LIST_DEPTH   = 4;
    localparam integer HEADER_WORDS = 36;
    localparam integer CELL_WORDS   = 100;
    localparam integer PAIRS        = 17;  // output word pairs per link

    localparam [15:0] MARKER      = 16'hC5A3;
    localparam [15:0] IDLE_WORD_1 = 16'h0080;
    localparam [15:0] CRC_INIT    = 16'hFFFF;
    localparam [15:0] CRC_POLY    = 16'h1021;
    localparam [20:0] ENERGY_MAX  = 21'd16383;
    localparam [2:0]  CODE_CUT    = 3'd7;

    // EVENT INPUT
    reg [15:0]      frame_in [0:LINKS-1][0:FRAME_WORDS-1];
    reg [35:0]      table_entry [0:LINKS-1][0:1][0:ENTRIES-1];
    reg [LINKS-1:0] locked;
    reg [7:0]       event_number;
    reg             event_valid;
    reg             active_page;

    // EVENT OUTPUT
    reg [15:0]      frame_out [0:OUTPUT_LINKS-1][0:FRAME_WORDS-1];
    reg [LINKS-1:0] link_good;
    integer         unmapped [0:LINKS-1];
    integer         zero_energy [0:LINKS-1];
    integer         overflow [0:BANKS-1];
    integer         crc_skip [0:BANKS-1];
    integer         link_error [0:LINKS-1];
    integer         truncated;
    integer         truncated_bins;

    // EVENT TOTALS
    integer         cells_merged;    // cells that took a rank
    integer         cells_kept;      // sum of list sizes before the cut
    integer         cells_sent;
    integer         overflow_total;

    // WORKING STATE
    integer         bank_fill [0:BANKS-1];
    integer         list_size [0:BINS-1];
    reg [9:0]       list_id [0:BINS-1][0:LIST_DEPTH-1];
    reg [13:0]      list_energy [0:BINS-1][0:LIST_DEPTH-1];
    reg [2:0]       bin_code [0:BINS-1];
    reg [23:0]      output_word [0:HEADER_WORDS+CELL_WORDS-1];

    // WORD FUNCTIONS
    function [15:0] crc_step(input [15:0] crc, input [15:0] word);
        integer i;
        reg [15:0] value;
        begin
            value = crc;
            for (i = 15; i >= 0; i = i - 1)
                value = {value[14:0], 1'b0} ^ ((word[i] ^ value[15]) ? CRC_POLY : 16'h0000);
            crc_step = value;
        end
    endfunction

    function [13:0] calibrate(input [8:0] raw, input [11:0] coef, input [3:0] shift);
        reg [20:0] product;
        begin
            product = ({12'd0, raw} * {9'd0, coef}) >> shift;
            calibrate = (product > ENERGY_MAX) ? ENERGY_MAX[13:0] : product[13:0];
        end
    endfunction

    function integer bank_of(input integer rz, input integer phi);
        bank_of = 4 * (rz % 4) + (phi % 4);
    endfunction

    function [15:0] input_crc(input integer link);
        integer word;
        begin
            input_crc = CRC_INIT;
            for (word = 1; word <= 52; word = word + 1)
                input_crc = crc_step(input_crc, frame_in[link][word]);
        end
    endfunction

    function [15:0] output_crc(input integer link);
        integer word;
        begin
            output_crc = CRC_INIT;
            for (word = 1; word <= 52; word = word + 1)
                output_crc = crc_step(output_crc, frame_out[link][word]);
        end
    endfunction

    // TABLES
    task clear_tables;
        integer link, page, entry;
        begin
            for (link = 0; link < LINKS; link = link + 1)
                for (page = 0; page < 2; page = page + 1)
                    for (entry = 0; entry < ENTRIES; entry = entry + 1)
                        table_entry[link][page][entry] = 36'd0;
        end
    endtask

    // EVENT STEPS
    task clear_event;
        integer index, position;
        begin
            for (index = 0; index < LINKS; index = index + 1) begin
                unmapped[index] = 0;
                zero_energy[index] = 0;
                link_error[index] = 0;
            end
            for (index = 0; index < BANKS; index = index + 1) begin
                overflow[index] = 0;
                crc_skip[index] = 0;
                bank_fill[index] = 0;
            end
            for (index = 0; index < BINS; index = index + 1) begin
                list_size[index] = 0;
                bin_code[index] = 3'd0;
                for (position = 0; position < LIST_DEPTH; position = position + 1) begin
                    list_id[index][position] = 10'd0;
                    list_energy[index][position] = 14'd0;
                end
            end
            truncated = 0;
            truncated_bins = 0;
            cells_merged = 0;
            cells_kept = 0;
            cells_sent = 0;
            overflow_total = 0;
        end
    endtask

    task judge_links;
        integer link;
        begin
            for (link = 0; link < LINKS; link = link + 1)
                link_good[link] = locked[link]
                                  && input_crc(link) == frame_in[link][53]
                                  && frame_in[link][1][15:8] == event_number;
        end
    endtask

    task insert_cell(input integer bin, input [9:0] id, input [13:0] energy);
        integer position, index;
        begin
            position = 0;
            for (index = 0; index < LIST_DEPTH; index = index + 1)
                if (index < list_size[bin] && list_energy[bin][index] >= energy)
                    position = index + 1;

            if (position < LIST_DEPTH) begin
                for (index = LIST_DEPTH - 1; index > position; index = index - 1) begin
                    list_id[bin][index] = list_id[bin][index - 1];
                    list_energy[bin][index] = list_energy[bin][index - 1];
                end
                list_id[bin][position] = id;
                list_energy[bin][position] = energy;
                if (list_size[bin] < LIST_DEPTH)
                    list_size[bin] = list_size[bin] + 1;
            end
        end
    endtask

    // Cells are inserted as they take their rank. A bank inserts in rank
    // order, which is canonical order within the bank, and banks share no
    // lists, so the result equals a per-bank pass after the merge.
    task merge_cells;
        integer slot, link, rz, phi, bin, bank, rank;
        reg [15:0] word;
        reg [35:0] entry;
        reg [13:0] energy;
        reg [9:0] id;  // link * 128 + address
        begin
            for (slot = 0; slot < SLOTS; slot = slot + 1)
                for (link = 0; link < LINKS; link = link + 1) begin
                    word = frame_in[link][slot + 2];
                    entry = table_entry[link][active_page][word[15:9]];
                    rz = {27'd0, entry[4:0]};
                    phi = {28'd0, entry[8:5]};
                    energy = calibrate(word[8:0], entry[21:10], entry[25:22]);
                    id = {link[2:0], word[15:9]};

                    if (locked[link] && word[8:0] != 9'd0) begin
                        if (!entry[9] || rz >= 24 || phi >= 12) begin
                            unmapped[link] = unmapped[link] + 1;
                        end else if (energy == 14'd0) begin
                            zero_energy[link] = zero_energy[link] + 1;
                        end else begin
                            bin = 12 * rz + phi;
                            bank = bank_of(rz, phi);
                            rank = bank_fill[bank];
                            bank_fill[bank] = rank + 1;
                            cells_merged = cells_merged + 1;

                            if (rank >= BANK_DEPTH)
                                overflow[bank] = overflow[bank] + 1;
                            else if (!link_good[link])
                                crc_skip[bank] = crc_skip[bank] + 1;
                            else
                                insert_cell(bin, id, energy);
                        end
                    end
                end

            for (bank = 0; bank < BANKS; bank = bank + 1)
                overflow_total = overflow_total + overflow[bank];
        end
    endtask

    task cut_bins;
        integer bin, cut;
        begin
            cut = BINS;
            for (bin = 0; bin < BINS; bin = bin + 1) begin
                cells_kept = cells_kept + list_size[bin];
                if (cut == BINS && cells_sent + list_size[bin] > CELL_WORDS)
                    cut = bin;

                if (cut == BINS) begin
                    bin_code[bin] = list_size[bin][2:0];
                    cells_sent = cells_sent + list_size[bin];
                end else if (list_size[bin] != 0) begin
                    bin_code[bin] = CODE_CUT;
                    truncated_bins = truncated_bins + 1;
                end
            end
            truncated = (truncated_bins != 0) ? 1 : 0;
        end
    endtask

    task pack_words;
        integer header, member, bin, position, filled;
        begin
            for (header = 0; header < HEADER_WORDS; header = header + 1) begin
                output_word[header] = 24'd0;
                for (member = 0; member < 8; member = member + 1)
                    output_word[header][3 * member +: 3] = bin_code[8 * header + member];
            end

            for (filled = 0; filled < CELL_WORDS; filled = filled + 1)
                output_word[HEADER_WORDS + filled] = 24'd0;

            // bins after the cut carry code 7 and are not sent
            filled = 0;
            for (bin = 0; bin < BINS; bin = bin + 1)
                if (bin_code[bin] != CODE_CUT)
                    for (position = 0; position < list_size[bin]; position = position + 1) begin
                        output_word[HEADER_WORDS + filled] = {list_id[bin][position], list_energy[bin][position]};
                        filled = filled + 1;
                    end
        end
    endtask

    task build_frames;
        integer link, pair;
        reg [7:0] flags;
        reg [23:0] first, second;
        begin
            flags = {1'b0, ~link_good, overflow_total != 0, truncated != 0};
            for (link = 0; link < OUTPUT_LINKS; link = link + 1) begin
                frame_out[link][0] = MARKER;
                frame_out[link][1] = {event_number, flags};
                for (pair = 0; pair < PAIRS; pair = pair + 1) begin
                    first = output_word[4 * (2 * pair) + link];
                    second = output_word[4 * (2 * pair + 1) + link];
                    frame_out[link][2 + 3 * pair] = first[23:8];
                    frame_out[link][3 + 3 * pair] = {first[7:0], second[23:16]};
                    frame_out[link][4 + 3 * pair] = second[15:0];
                end
                frame_out[link][53] = output_crc(link);
            end
        end
    endtask

    task idle_frames;
        integer link, word;
        begin
            for (link = 0; link < OUTPUT_LINKS; link = link + 1) begin
                frame_out[link][0] = MARKER;
                frame_out[link][1] = IDLE_WORD_1;
                for (word = 2; word <= 52; word = word + 1)
                    frame_out[link][word] = 16'h0000;
                frame_out[link][53] = output_crc(link);
            end
        end
    endtask

    // An event that is not valid is sent idle and counts nothing. Its link
    // verdicts are still formed, because the input spy records them.
    task run_event;
        integer link;
        begin
            clear_event;
            judge_links;

            if (event_valid) begin
                merge_cells;
                cut_bins;
                pack_words;
                build_frames;
                for (link = 0; link < LINKS; link = link + 1)
                    link_error[link] = link_good[link] ? 0 : 1;
            end else begin
                idle_frames;
            end
        end
    endtask

endmodule
