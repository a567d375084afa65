// Output formatter: count capture, offsets and truncation cut, bank list readers, four link framers and TX FIFOs.
// Registers take their start values in the declaration, which Icarus applies
// ahead of a clock edge at time zero, where an initial block may come too late.
/* verilator lint_off PROCASSINIT */
module out_format #(
    parameter [15:0] BASE = 16'h3000    // low address bits of the formatter's register window
) (
    input  wire          clk120,
    input  wire          reset120,

    // EVENT TIMER
    input  wire [5:0]    event_phase,
    input  wire [7:0]    event_number,
    input  wire          event_valid,
    input  wire          resync,         // one-clock strobe, events in flight are void
    input  wire          window_broken,  // phase 125 strobe, the captured event is sent idle

    // MERGE STATE HELD PER PARITY
    input  wire [9:0]    link_good,      // parity p, link l at [5p+l]
    input  wire [1:0]    overflow_flag,  // parity p at [p]

    // INSERTION BANKS
    input  wire [1727:0] bin_count,      // bank b at [108b+107:108b], parity p, row r at [54p+3r+2:54p+3r]
    output wire [111:0]  list_address,   // bank b at [7b+6:7b]
    input  wire [1727:0] list_data,      // bank b at [108b+107:108b]

    // OUTPUT GEARING
    input  wire          sclk_left,      // links 0 and 1
    input  wire          sclk_left_reset,
    input  wire          sclk_right,     // links 2 and 3
    input  wire          sclk_right_reset,
    output wire [63:0]   tx_d,           // link l, lane k at [16l+4k+3:16l+4k], d[0] sent first
    output wire [3:0]    tx_start,       // link l sends frame word 0 (its side SCLK)

    // OUTPUT SPY
    output wire [63:0]   frame_word,     // link l at [16l+15:16l], as written into the TX FIFOs
    output wire          frame_start,    // frame word 0 on every link
    output wire [3:0]    frame_idle,     // link l's current frame is idle

    // REGISTER PORT
    input  wire          reg_request,
    input  wire          reg_write,
    input  wire [15:0]   reg_address,
    input  wire [31:0]   reg_write_data,
    output reg           reg_ack = 1'b0,
    output reg  [31:0]   reg_read_data = 32'd0
);

    // Phase 123 of event N is phase 15 of event N+2. The counts are captured
    // at the end of its phase 14 and the schedule forms frame word 0 in
    // phase 18. The framers send each word two clocks after the schedule,
    // so word 0 leaves them in phase 20.
    localparam [5:0] CAPTURE_PHASE = 6'd14;
    localparam [5:0] FRAME_PHASE = 6'd17;       // frame word 0 follows

    genvar  bank_index, link_index;

    // LOCAL RESETS
    // Each group has its own copy of reset120, all one register deep, so the
    // banks, links and schedule leave reset in the same clock. The register
    // port and the counter hold take reset120 itself, which keeps the first
    // clock after release open to transfers. Every copy is written in a
    // process of its own marked keep, because synthesis would merge them.
    reg        reset_control = 1'b1;    // schedule, capture, event history
    reg        reset_offsets = 1'b1;
    reg [15:0] reset_bank = 16'hFFFF;
    reg [3:0]  reset_link = 4'hF;       // framer
    reg [3:0]  reset_fifo = 4'hF;       // TX FIFO, placed beside its pins

    (* keep *) always @(posedge clk120) reset_control <= reset120;
    (* keep *) always @(posedge clk120) reset_offsets <= reset120;

    generate
        for (link_index = 0; link_index < 4; link_index = link_index + 1) begin : link_resets
            (* keep *) always @(posedge clk120) reset_link[link_index] <= reset120;
            (* keep *) always @(posedge clk120) reset_fifo[link_index] <= reset120;
        end
    endgenerate

    // EVENT HISTORY
    // Each event's number and validity are taken at its phase 0. A
    // re-synchronization, a jump of the phase or a reset drops every event
    // that has not started its frame, so those are sent idle. A counter
    // reset at an event boundary re-synchronizes without a jump.
    reg [5:0] phase_expected = 6'd1;            // the phase that follows the last one
    reg [7:0] number_now = 8'd0;
    reg [7:0] number_last = 8'd0;
    reg [7:0] number_before = 8'd0;
    reg       valid_now = 1'b0;
    reg       valid_last = 1'b0;
    reg       valid_before = 1'b0;

    wire phase_jump = event_phase != phase_expected;
    wire drop = reset_control || phase_jump || resync;

    always @(posedge clk120) begin
        phase_expected <= event_phase == 6'd53 ? 6'd0 : event_phase + 6'd1;
        if (event_phase == 6'd0) begin
            number_now <= event_number;
            number_last <= number_now;
            number_before <= number_last;
        end
        if (reset_control) begin
            valid_now <= 1'b0;
            valid_last <= 1'b0;
            valid_before <= 1'b0;
        end else if (event_phase == 6'd0) begin
            valid_now <= event_valid;
            valid_last <= valid_now && !drop;
            valid_before <= valid_last && !drop;
        end else if (drop) begin
            valid_now <= 1'b0;
            valid_last <= 1'b0;
            valid_before <= 1'b0;
        end
    end

    function automatic [1:0] modulo_three;
        input [7:0] number;
        integer step;
        reg [2:0] rest;
        begin
            rest = 3'd0;
            for (step = 7; step >= 0; step = step - 1) begin
                rest = {rest[1:0], number[step]};
                if (rest >= 3'd3)
                    rest = rest - 3'd3;
            end
            modulo_three = rest[1:0];
        end
    endfunction

    // COUNT CAPTURE
    // Bins past the cut are set to code 7 in place, one block at a time, so
    // the header words are read from the captured codes. While a valid frame
    // is on the links, an event that will be sent idle is not captured.
    // After a jump its capture could come in the middle of that frame, and
    // would overwrite the codes and the cell stores the frame still reads.
    //
    // The capture is decided a clock ahead, because it fans out to every
    // count. An event dropped in the capture clock itself is still captured,
    // at the usual distance from the frame in progress, and sent idle.
    //
    // At phase 13 there is no jump exactly when the phase before was 12,
    // which a flag keeps, so the capture needs no compare with the expected
    // phase.
    reg  frame_valid = 1'b0;            // the frame on the links carries an event
    reg  capture_due = 1'b0;            // the last phase was 12
    reg  capture_phase = 1'b0;          // phase 122
    reg  capture = 1'b0;                // phase 122, the event is captured
    wire capture_parity = number_before[0];

    wire capture_clean = !reset_control && event_phase == CAPTURE_PHASE - 6'd1 && capture_due && !resync;
    wire capture_next = capture_clean && (valid_before || !frame_valid);

    // The capture and the event parity fan out to every count, so each bank
    // has its own copies, along with its reset. The parity copies lag
    // number_before by a clock, which is harmless because it changes only at
    // phase 0.
    reg        capture_offsets = 1'b0;
    reg [15:0] capture_bank = 16'd0;
    reg [15:0] parity_bank = 16'd0;
    reg [15:0] total_load = 16'd0;      // phase 121, the total takes its copy of the counts

    always @(posedge clk120) begin
        capture_due <= event_phase == CAPTURE_PHASE - 6'd2;
        capture_phase <= capture_clean;
        capture <= capture_next;
    end

    (* keep *) always @(posedge clk120) capture_offsets <= capture_next;

    generate
        for (bank_index = 0; bank_index < 16; bank_index = bank_index + 1) begin : bank_copies
            (* keep *) always @(posedge clk120) begin
                reset_bank[bank_index] <= reset120;
                capture_bank[bank_index] <= capture_next;
                total_load[bank_index] <= event_phase == CAPTURE_PHASE - 6'd2;
                parity_bank[bank_index] <= number_before[0];
            end
        end
    endgenerate

    // The cell total reads a copy of the counts of its own, placed beside
    // its adder tree and taken in the clock before the capture, which gives
    // the tree a second clock. The counts are final 2.5 clocks before that
    // copy, and it is taken in every event, so it holds the counts of every
    // captured event. The two share their input logic.
    reg [863:0] counts = 864'd0;                 // bank b, row r at [54b+3r+2:54b+3r]
    reg [863:0] total_counts = 864'd0;
    reg         start = 1'b0;                  // phase 123, counts valid
    reg         empty_stores = 1'b0;           // phase 125
    reg         start_next = 1'b0;
    reg [1:0]   event_slot = 2'd0;
    reg [7:0]   captured_number = 8'd0;
    reg         captured_valid = 1'b0;
    reg         captured_overflow = 1'b0;
    reg [4:0]   captured_errors = 5'd0;

    wire [5:0]  cut_blocks;             // one-hot block of the cut flags
    wire [47:0] cut;                    // position p of the block at [p]

    // BIN ORDER
    function automatic integer bank_of;
        input integer bin_number;
        bank_of = 4 * ((bin_number / 12) % 4) + (bin_number % 12) % 4;
    endfunction

    function automatic integer row_of;
        input integer bin_number;
        row_of = 3 * ((bin_number / 12) / 4) + (bin_number % 12) / 4;
    endfunction

    genvar bin_index;
    generate
        for (bin_index = 0; bin_index < 288; bin_index = bin_index + 1) begin : capture_bins
            localparam integer PLACE = 54 * bank_of(bin_index) + 3 * row_of(bin_index);
            localparam integer SOURCE = 108 * bank_of(bin_index) + 3 * row_of(bin_index);
            localparam integer BANK = bank_of(bin_index);

            wire       cut_here = cut_blocks[bin_index / 48] && cut[bin_index % 48];
            wire       load = cut_here || capture_bank[BANK];
            wire [2:0] value = cut_here ? 3'd7 : parity_bank[BANK] ? bin_count[SOURCE + 54 +: 3] : bin_count[SOURCE +: 3];

            (* keep *) always @(posedge clk120)
                if (load)
                    counts[PLACE +: 3] <= value;

            (* keep *) always @(posedge clk120)
                if (total_load[BANK])
                    total_counts[PLACE +: 3] <= value;
        end
    endgenerate

    always @(posedge clk120) begin
        start <= capture;
        start_next <= !reset_control && start;
        empty_stores <= !reset_control && start_next;
        if (capture) begin
            event_slot <= modulo_three(number_before);
            captured_number <= number_before;
            captured_overflow <= overflow_flag[capture_parity];
            captured_errors <= ~link_good[5*capture_parity +: 5];
        end
        if (drop || window_broken)
            captured_valid <= 1'b0;
        else if (capture_phase)
            captured_valid <= valid_before;
    end

    wire [863:0] codes;                 // bin b at [3b+2:3b]
    wire [863:0] total_codes;
    wire [143:0] capture_codes;         // block 0 as captured in this clock, bin b at [3b+2:3b]

    generate
        for (bin_index = 0; bin_index < 288; bin_index = bin_index + 1) begin : bin_order
            assign codes[3*bin_index +: 3] = counts[54*bank_of(bin_index) + 3*row_of(bin_index) +: 3];
            assign total_codes[3*bin_index +: 3] = total_counts[54*bank_of(bin_index) + 3*row_of(bin_index) +: 3];
            if (bin_index < 48) begin : first_block
                localparam integer SOURCE = 108 * bank_of(bin_index) + 3 * row_of(bin_index);
                assign capture_codes[3*bin_index +: 3] = parity_bank[bank_of(bin_index)] ? bin_count[SOURCE + 54 +: 3]
                                                                                         : bin_count[SOURCE +: 3];
            end
        end
    endgenerate

    // TOTAL
    wire [47:0] block_sums;
    wire        truncation;
    wire [6:0]  kept_bound;

    format_cut totals (
        .clk120     (clk120),
        .codes      (total_codes),
        .block_sums (block_sums),
        .truncation (truncation),
        .kept_bound (kept_bound)
    );

    // OFFSETS
    wire         rotation_soon;
    wire [2:0]   rotation_soon_block;
    wire         rotation_write;
    wire [2:0]   rotation_block;
    wire [95:0]  rotation;
    wire         offset_soon;
    wire [2:0]   offset_soon_block;
    wire         offset_write;
    wire [2:0]   offset_block;
    wire [27:0]  line_base;
    wire [287:0] line_ahead;
    wire [95:0]  first_ahead;

    format_offsets offsets (
        .clk120              (clk120),
        .reset120            (reset_offsets),
        .begin_soon          (capture_next),
        .begin_blocks        (capture_offsets),
        .codes               (codes),
        .capture_codes       (capture_codes),
        .block_sums          (block_sums),
        .rotation_soon       (rotation_soon),
        .rotation_soon_block (rotation_soon_block),
        .rotation_write      (rotation_write),
        .rotation_block      (rotation_block),
        .rotation            (rotation),
        .offset_soon         (offset_soon),
        .offset_soon_block   (offset_soon_block),
        .offset_write        (offset_write),
        .offset_block        (offset_block),
        .line_base           (line_base),
        .line_ahead          (line_ahead),
        .first_ahead         (first_ahead),
        .cut_blocks          (cut_blocks),
        .cut                 (cut)
    );

    // BANK READERS
    // Row 3 b + c of bank 4 q + p is position 12 q + 4 c + p of block b.
    reg  [3:0]    pull_sent = 4'd0;     // link l takes a cell in this clock
    reg  [4:0]    pull_slot = 5'd0;
    wire [63:0]   bank_hit;             // bank b, link l at [4b+l]
    wire [1535:0] bank_cell;            // bank b, link l at [96b+24l+23:96b+24l]

    generate
        for (bank_index = 0; bank_index < 16; bank_index = bank_index + 1) begin : banks
            localparam integer LINE = bank_index / 4;
            localparam integer BASE_POSITION = 12 * LINE + bank_index % 4;

            format_bank reader (
                .clk120              (clk120),
                .reset120            (reset_bank[bank_index]),
                .begin_walk          (capture_bank[bank_index]),
                .clear               (empty_stores),
                .slot                (event_slot),
                .parity              (parity_bank[bank_index]),
                .bin_count           (bin_count[108*bank_index +: 108]),
                .rotation_soon       (rotation_soon),
                .rotation_soon_block (rotation_soon_block),
                .rotation_write      (rotation_write),
                .rotation_block      (rotation_block),
                .rotation_rows       ({rotation[2*(BASE_POSITION + 8) +: 2], rotation[2*(BASE_POSITION + 4) +: 2],
                                       rotation[2*BASE_POSITION +: 2]}),
                .offset_soon         (offset_soon),
                .offset_soon_block   (offset_soon_block),
                .offset_write        (offset_write),
                .offset_block        (offset_block),
                .line_base           (line_base[7*LINE +: 7]),
                .ahead_rows          ({line_ahead[6*(BASE_POSITION + 8) +: 6], line_ahead[6*(BASE_POSITION + 4) +: 6],
                                       line_ahead[6*BASE_POSITION +: 6]}),
                .first_ahead         (first_ahead[6*bank_index +: 6]),
                .list_address        (list_address[7*bank_index +: 7]),
                .list_data           (list_data[108*bank_index +: 108]),
                .pull_slot           (pull_slot),
                .pulled_hit          (bank_hit[4*bank_index +: 4]),
                .pulled_cell         (bank_cell[96*bank_index +: 96])
            );
        end
    endgenerate

    // FRAME SCHEDULE
    // Frame words 2+3i and 3+3i read the pair's link words 2i and 2i+1, the
    // first nine of which are header words. A cell is pulled from the bank
    // stores one clock before its read. A counter follows the frame word four
    // ahead, and its link word is delayed to each use. Here "read" is the
    // schedule's clock; the framers send the word two clocks later.
    //
    // A frame in progress when the schedule jumps is finished, and the links
    // then send zero words, without a frame start, up to the next frame
    // phase. A reset also leaves the counter there. The frame after such a
    // gap is always idle, so the header reads its words 2 and 3 missed do
    // not matter.
    localparam [5:0] GAP_WORD = 6'd63;

    // The counter keeps a flag for words 53 and the gap, and flags for the
    // words that load the frame state, all set a clock ahead, so that no
    // compare of the counter lies in front of a wide fan-out.
    reg  [5:0] word_index = GAP_WORD;           // frame word formed in this clock
    reg        word_done = 1'b1;                // word 53 or the gap
    reg        word_zero = 1'b0;
    reg        word_one = 1'b0;
    reg        word_two = 1'b0;
    reg        word_last = 1'b0;                // word 53
    reg        word_kept = 1'b0;                // word 18
    wire       frame_due = !reset_control && event_phase == FRAME_PHASE;
    wire       gap_next = word_done && !frame_due;
    wire [5:0] word_next = !word_done ? word_index + 6'd1 : frame_due ? 6'd0 : GAP_WORD;
    wire       last_next = !word_done && word_index == 6'd52;

    always @(posedge clk120) begin
        word_index <= reset_control ? GAP_WORD : word_next;
        word_done <= reset_control || last_next || gap_next;
        word_zero <= !reset_control && word_done && frame_due;
        word_one <= !reset_control && word_zero;
        word_two <= !reset_control && word_one;
        word_last <= !reset_control && last_next;
        word_kept <= !reset_control && !word_done && word_index == 6'd17;
    end

    reg [4:0] ahead_pair = 5'd0;               // frame word + 4 is word 2 + 3 pair + part
    reg [1:0] ahead_part = 2'd0;
    reg       ahead_valid = 1'b0;              // frame word + 4 lies within words 2 to 52

    always @(posedge clk120) begin
        if (!word_done && word_index == 6'd51) begin
            ahead_pair <= 5'd0;
            ahead_part <= 2'd0;
        end else if (word_done && frame_due) begin
            ahead_pair <= 5'd0;
            ahead_part <= 2'd2;
        end else if (ahead_part == 2'd2) begin
            ahead_pair <= ahead_pair + 5'd1;
            ahead_part <= 2'd0;
        end else
            ahead_part <= ahead_part + 2'd1;
        ahead_valid <= word_done ? frame_due : word_index < 6'd48 || word_index == 6'd51 || word_index == 6'd52;
    end

    wire       ahead_read = ahead_valid && ahead_part != 2'd2;
    wire [5:0] ahead_word = {ahead_pair, ahead_part[0]};

    reg       third_read = 1'b0;               // for frame word + 3
    reg [5:0] third_word = 6'd0;
    reg       after_read = 1'b0;               // for frame word + 2
    reg [5:0] after_word = 6'd0;
    reg       after_cell = 1'b0;               // frame word + 2 reads a cell word
    reg [4:0] after_slot = 5'd0;               // its cell slot
    reg       next_read = 1'b0;                // for frame word + 1
    reg       next_high = 1'b0;
    reg [8:0] next_select = 9'd0;              // header word read in the next clock, one-hot
    reg       read_now = 1'b0;
    reg       read_high = 1'b0;
    reg [8:0] read_select = 9'd0;              // header word read in this clock, one-hot

    always @(posedge clk120) begin : schedule
        integer header;
        third_read <= ahead_read;
        third_word <= ahead_word;
        after_read <= third_read;
        after_word <= third_word;
        after_cell <= third_word > 6'd8;
        after_slot <= third_word[4:0] - 5'd9;
        next_read <= after_read;
        next_high <= after_word[0];
        for (header = 0; header < 9; header = header + 1)
            next_select[header] <= after_read && after_word == header[5:0];
        read_select <= next_select;
        read_now <= next_read;
        read_high <= next_high;
    end

    // FRAME STATE
    reg [7:0] frame_number = 8'd0;
    reg       frame_overflow = 1'b0;
    reg [4:0] frame_errors = 5'd0;
    reg       frame_truncated = 1'b0;
    reg [6:0] frame_bound = 7'd0;
    reg [6:0] frame_kept = 7'd0;
    reg       kept_known = 1'b0;

    wire [3:0] part_valid;
    wire [23:0] part_kept;              // link l at [6l+5:6l]
    wire [15:0] part_cut;               // link l at [4l+3:4l]
    wire [3:0]  late;
    wire [63:0] link_word_out;
    // Only link 0's frame start is used here, the TX FIFOs take theirs a clock ahead
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0]  link_word_start;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [3:0]  link_word_start_ahead;

    // The part sums are registered, which keeps them off the counter adds.
    reg [6:0] parts_kept = 7'd0;        // at most 100
    reg [5:0] parts_cut = 6'd0;
    reg [2:0] late_cells = 3'd0;

    wire [23:0] valid_kept = part_kept & {{6{part_valid[3]}}, {6{part_valid[2]}}, {6{part_valid[1]}}, {6{part_valid[0]}}};
    wire [15:0] valid_cut = part_cut & {{4{part_valid[3]}}, {4{part_valid[2]}}, {4{part_valid[1]}}, {4{part_valid[0]}}};

    always @(posedge clk120) begin
        parts_kept <= ({1'b0, valid_kept[5:0]} + {1'b0, valid_kept[11:6]})
                      + ({1'b0, valid_kept[17:12]} + {1'b0, valid_kept[23:18]});
        parts_cut <= ({2'd0, valid_cut[3:0]} + {2'd0, valid_cut[7:4]})
                     + ({2'd0, valid_cut[11:8]} + {2'd0, valid_cut[15:12]});
        late_cells <= ({2'd0, late[0]} + {2'd0, late[1]}) + ({2'd0, late[2]} + {2'd0, late[3]});
    end

    // The exact count of cells sent is the sum of the header words' kept
    // cells, complete four clocks after link word 8 is read. Before that the
    // bound from the total masks the same cells, because it differs only
    // above 96.
    wire frame_valid_next = reset_control || gap_next ? 1'b0 : word_zero ? captured_valid && !drop : frame_valid;

    always @(posedge clk120) begin
        frame_valid <= frame_valid_next;
        if (word_zero) begin
            frame_number <= captured_number;
            frame_overflow <= captured_overflow;
            frame_errors <= captured_errors;
            frame_kept <= 7'd0;
            kept_known <= 1'b0;
        end else begin
            frame_kept <= frame_kept + parts_kept;
            if (word_kept)
                kept_known <= 1'b1;
        end
        if (word_one)
            frame_truncated <= truncation;
        if (word_two)
            frame_bound <= kept_bound;
    end

    wire [15:0] frame_second = {frame_number, 1'b0, frame_errors, frame_overflow, truncation};
    wire [6:0]  kept = kept_known ? frame_kept : frame_bound;

    // CELL PULL
    // Whether a cell word is sent is decided in the clock before its pull.
    // The kept count moves from the bound to the exact sum at word 19. The
    // two differ only from cell slot 24 on, which is pulled much later.
    reg [3:0] read_sent = 4'd0;         // link l reads a sent cell word in this clock

    always @(posedge clk120) begin : pull
        integer link;
        pull_slot <= after_slot;
        for (link = 0; link < 4; link = link + 1)
            pull_sent[link] <= after_read && after_cell && {after_slot, link[1:0]} < kept;
        read_sent <= pull_sent;
    end

    assign frame_word = link_word_out;
    assign frame_start = link_word_start[0];
    // The framers send two clocks after the schedule.
    reg [1:0] frame_valid_sent = 2'd0;

    always @(posedge clk120)
        frame_valid_sent <= {frame_valid_sent[0], frame_valid};

    assign frame_idle = {4{!frame_valid_sent[1]}};

    // LINK FRAMERS AND TX FIFOS
    wire [3:0] misaligned;

    // SOURCE OF THE FRAME WORD
    // The framers' one-hot choice of the frame word is decoded from the
    // schedule registers and registered in each framer.
    wire       middle = frame_valid && !word_zero && !word_one && !word_last;
    wire [6:0] take = {middle && !read_now, middle && read_now && read_high, middle && read_now && !read_high,
                       word_last, word_one && !frame_valid, word_one && frame_valid, word_zero};

    generate
        for (link_index = 0; link_index < 4; link_index = link_index + 1) begin : links
            reg [215:0] header_codes;
            reg [15:0]  header_cut;
            reg [15:0]  pulled_hit;
            reg [383:0] pulled_cell;
            integer step;
            always @* begin
                for (step = 0; step < 9; step = step + 1)
                    header_codes[24*step +: 24] = codes[24*(4*step + link_index) +: 24];
                for (step = 0; step < 8; step = step + 1) begin
                    header_cut[step] = cut_blocks[0] && cut[8*link_index + step];
                    header_cut[8 + step] = cut_blocks[(32 + 8*link_index + step) / 48]
                                           && cut[(32 + 8*link_index + step) % 48];
                end
                for (step = 0; step < 16; step = step + 1) begin
                    pulled_hit[step] = bank_hit[4*step + link_index];
                    pulled_cell[24*step +: 24] = bank_cell[96*step + 24*link_index +: 24];
                end
            end

            format_link framer (
                .clk120       (clk120),
                .reset120     (reset_link[link_index]),
                .take         (take),
                .read_now     (read_now),
                .read_high    (read_high),
                .next_select  (next_select),
                .read_select  (read_select),
                .read_sent    (read_sent[link_index]),
                .frame_valid  (frame_valid),
                .frame_second (frame_second),
                .header_codes (header_codes),
                .header_cut   (header_cut),
                .pulled_hit   (pulled_hit),
                .pulled_cell  (pulled_cell),
                .word         (link_word_out[16*link_index +: 16]),
                .word_start   (link_word_start[link_index]),
                .word_start_ahead (link_word_start_ahead[link_index]),
                .part_valid   (part_valid[link_index]),
                .part_kept    (part_kept[6*link_index +: 6]),
                .part_cut     (part_cut[4*link_index +: 4]),
                .late         (late[link_index])
            );

            if (link_index < 2) begin : left_side
                format_tx_fifo fifo (
                    .clk120      (clk120),
                    .reset120    (reset_fifo[link_index]),
                    .word        (link_word_out[16*link_index +: 16]),
                    .word_start_ahead (link_word_start_ahead[link_index]),
                    .sclk        (sclk_left),
                    .sclk_reset  (sclk_left_reset),
                    .lanes       (tx_d[16*link_index +: 16]),
                    .lanes_start (tx_start[link_index]),
                    .misaligned  (misaligned[link_index])
                );
            end else begin : right_side
                format_tx_fifo fifo (
                    .clk120      (clk120),
                    .reset120    (reset_fifo[link_index]),
                    .word        (link_word_out[16*link_index +: 16]),
                    .word_start_ahead (link_word_start_ahead[link_index]),
                    .sclk        (sclk_right),
                    .sclk_reset  (sclk_right_reset),
                    .lanes       (tx_d[16*link_index +: 16]),
                    .lanes_start (tx_start[link_index]),
                    .misaligned  (misaligned[link_index])
                );
            end
        end
    endgenerate

    // The SCLK flags hold until the side's next gearing restart, so two
    // flops bring them over.
    reg [1:0] misaligned_meta = 2'd0;
    reg [1:0] misaligned_seen = 2'd0;

    always @(posedge clk120) begin
        misaligned_meta <= {misaligned[3] | misaligned[2], misaligned[1] | misaligned[0]};
        misaligned_seen <= misaligned_meta;
    end

    // REGISTERS
    localparam [1:0]
        R_TRUNCATED      = 2'd0,
        R_TRUNCATED_BINS = 2'd1,
        R_LATE_CELLS     = 2'd2,
        R_STATUS         = 2'd3;

    // Counters keep their values through reset120 and take zero from the
    // configuration only.
    reg [31:0] truncated_events = 32'd0;
    reg [31:0] truncated_bins = 32'd0;
    reg [31:0] late_count = 32'd0;
    reg        late_seen = 1'b0;
    reg [7:0]  status_number = 8'd0;
    reg [6:0]  status_kept = 7'd0;

    // Byte lanes are ignored because every register is a full word.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [1:0] byte_lane = reg_address[1:0];
    /* verilator lint_on UNUSEDSIGNAL */

    wire       register_hit = reg_request && reg_address[15:4] == BASE[15:4];
    wire [1:0] register = reg_address[3:2];
    wire       clearing = register_hit && reg_write && reg_write_data == 32'd0;

    // The clear request is registered to keep the compare of the write data
    // off the adders. The counts and the reset are delayed by the same
    // clock, so a count in the clock of a clearing write is still kept.
    reg       counting = 1'b0;          // reset120 was low in the last clock
    reg [2:0] clear_pending = 3'd0;     // {late cells, truncated bins, truncated events}
    reg       truncated_delayed = 1'b0;
    reg [5:0] cut_delayed = 6'd0;
    reg [2:0] late_delayed = 3'd0;

    always @(posedge clk120) begin
        counting <= !reset120;
        clear_pending <= {clearing && register == R_LATE_CELLS, clearing && register == R_TRUNCATED_BINS,
                          clearing && register == R_TRUNCATED};
        truncated_delayed <= frame_valid && word_two && frame_truncated;
        cut_delayed <= frame_valid ? parts_cut : 6'd0;
        late_delayed <= late_cells;
    end

    // The counters hold while reset120 is asserted, which also keeps a clock
    // edge at time zero, before the logic ahead of them has settled, out of
    // their sums.
    always @(posedge clk120) begin
        if (counting) begin
            truncated_events <= (clear_pending[0] ? 32'd0 : truncated_events) + {31'd0, truncated_delayed};
            truncated_bins <= (clear_pending[1] ? 32'd0 : truncated_bins) + {26'd0, cut_delayed};
            late_count <= (clear_pending[2] ? 32'd0 : late_count) + {29'd0, late_delayed};
        end
        if (late_cells != 3'd0)
            late_seen <= 1'b1;
        else if (register_hit && reg_write && register == R_STATUS && reg_write_data[0])
            late_seen <= 1'b0;
        if (frame_valid && word_last) begin
            status_number <= frame_number;
            status_kept <= frame_kept;
        end
    end

    // The read value is chosen apart from the decode, which then only gates
    // it, so the address compare is not in front of the multiplexer.
    // It is a continuous assignment, because Icarus would leave a
    // combinational block unknown until one of its inputs moves.
    wire        read_hit = !reset120 && register_hit && !reg_write;
    wire [31:0] read_value = register == R_TRUNCATED      ? truncated_events
                           : register == R_TRUNCATED_BINS ? truncated_bins
                           : register == R_LATE_CELLS     ? late_count
                           : {9'd0, status_kept, status_number, 5'd0, misaligned_seen, late_seen};

    always @(posedge clk120) begin
        reg_ack <= !reset120 && register_hit;
        reg_read_data <= read_hit ? read_value : 32'd0;
    end

endmodule
