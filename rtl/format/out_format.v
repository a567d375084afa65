// Output formatter: count capture, truncation cut, list prefetch and packing, four link framers and TX FIFOs.
module out_format #(
    parameter [15:0] BASE = 16'h3000    // low address bits of the formatter's register window
) (
    input  wire          clk120,
    input  wire          reset120,

    // EVENT TIMER
    input  wire [5:0]    event_phase,
    input  wire [7:0]    event_number,
    input  wire          event_valid,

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

    // REGISTER PORT
    input  wire          reg_request,
    input  wire          reg_write,
    input  wire [15:0]   reg_address,
    input  wire [31:0]   reg_write_data,
    output reg           reg_ack,
    output reg  [31:0]   reg_read_data
);

    // Phase 123 of event N is phase 15 of event N+2. The counts are captured
    // at the end of its phase 14 and frame word 0 is formed in phase 18.
    localparam [5:0] CAPTURE_PHASE = 6'd14;
    localparam [5:0] FRAME_PHASE = 6'd17;       // frame word 0 follows

    genvar  bank_index, link_index;

    // EVENT HISTORY
    // Each event's number and validity are taken at its phase 0. A jump of
    // the phase (a re-synchronization) or a reset drops every event that has
    // not started its frame, so those are sent idle.
    reg [5:0] phase_last;
    reg [7:0] number_now, number_last, number_before;
    reg       valid_now, valid_last, valid_before;

    wire phase_jump = event_phase != (phase_last == 6'd53 ? 6'd0 : phase_last + 6'd1);
    wire drop = reset120 || phase_jump;

    always @(posedge clk120) begin
        phase_last <= event_phase;
        if (event_phase == 6'd0) begin
            number_now <= event_number;
            number_last <= number_now;
            number_before <= number_last;
        end
        if (reset120) begin
            valid_now <= 1'b0;
            valid_last <= 1'b0;
            valid_before <= 1'b0;
        end else if (event_phase == 6'd0) begin
            valid_now <= event_valid;
            valid_last <= valid_now && !phase_jump;
            valid_before <= valid_last && !phase_jump;
        end else if (phase_jump) begin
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
    wire capture = !reset120 && event_phase == CAPTURE_PHASE;
    wire capture_parity = number_before[0];

    reg [863:0] counts;                 // bank b, row r at [54b+3r+2:54b+3r]
    reg         start;                  // phase 123, counts valid
    reg         event_parity;
    reg [1:0]   event_slot;
    reg [7:0]   captured_number;
    reg         captured_valid;
    reg         captured_overflow;
    reg [4:0]   captured_errors;

    always @(posedge clk120) begin : count_capture
        integer bank;
        start <= capture;
        if (capture) begin
            for (bank = 0; bank < 16; bank = bank + 1)
                counts[54*bank +: 54] <= bin_count[108*bank + 54*capture_parity +: 54];
            event_parity <= capture_parity;
            event_slot <= modulo_three(number_before);
            captured_number <= number_before;
            captured_overflow <= overflow_flag[capture_parity];
            captured_errors <= ~link_good[5*capture_parity +: 5];
        end
        if (drop)
            captured_valid <= 1'b0;
        else if (capture)
            captured_valid <= valid_before;
    end

    // BIN ORDER
    function automatic integer bank_of;
        input integer bin_number;
        bank_of = 4 * ((bin_number / 12) % 4) + (bin_number % 12) % 4;
    endfunction

    function automatic integer row_of;
        input integer bin_number;
        row_of = 3 * ((bin_number / 12) / 4) + (bin_number % 12) / 4;
    endfunction

    function automatic integer bin_of;
        input integer bank_number;
        input integer row_number;
        bin_of = 12 * (4 * (row_number / 3) + bank_number / 4) + 4 * (row_number % 3) + bank_number % 4;
    endfunction

    reg [863:0] codes;                  // bin b at [3b+2:3b]
    always @* begin : bin_order
        integer bin;
        for (bin = 0; bin < 288; bin = bin + 1)
            codes[3*bin +: 3] = counts[54*bank_of(bin) + 3*row_of(bin) +: 3];
    end

    // CUT AND OFFSETS
    wire [251:0] room;
    wire         truncation;
    wire [6:0]   kept_bound;
    wire [575:0] local_offset;
    wire [71:0]  octet_offset;

    format_cut cut (
        .clk120     (clk120),
        .codes      (codes),
        .room       (room),
        .truncation (truncation),
        .kept_bound (kept_bound)
    );

    format_offsets offsets (
        .clk120       (clk120),
        .codes        (codes),
        .local_offset (local_offset),
        .octet_offset (octet_offset)
    );

    // PREFETCH
    wire [191:0]  way_address;
    wire [15:0]   bypass;
    wire [15:0]   hold;
    wire [1535:0] hold_data;            // bank b at [96b+95:96b]
    wire [4607:0] way_data;             // bank b, way w at [288b+96w+95:288b+96w]
    wire [1535:0] stage_data;           // bank b at [96b+95:96b]

    generate
        for (bank_index = 0; bank_index < 16; bank_index = bank_index + 1) begin : banks
            reg [35:0] row_local;
            reg [35:0] row_octet;
            integer row;
            always @*
                for (row = 0; row < 18; row = row + 1) begin
                    row_local[2*row +: 2] = local_offset[2*bin_of(bank_index, row) +: 2];
                    row_octet[2*row +: 2] = octet_offset[2*(bin_of(bank_index, row) / 8) +: 2];
                end

            format_prefetch prefetch (
                .clk120       (clk120),
                .reset120     (reset120),
                .start        (start),
                .counts       (counts[54*bank_index +: 54]),
                .slot         (event_slot),
                .local_offset (row_local),
                .octet_offset (row_octet),
                .list_address (list_address[7*bank_index +: 7]),
                .list_data    (list_data[108*bank_index +: 108]),
                .way_address  (way_address[12*bank_index +: 12]),
                .bypass       (bypass[bank_index]),
                .hold         (hold[bank_index]),
                .way_data     (way_data[288*bank_index +: 288]),
                .hold_data    (hold_data[96*bank_index +: 96]),
                .stage_data   (stage_data[96*bank_index +: 96])
            );
        end
    endgenerate

    // LIST SEQUENCE
    wire [11:0] queue_address;
    wire [56:0] queue_data;
    wire [6:0]  produced;
    wire        finished;
    wire [6:0]  taken;

    format_producer producer (
        .clk120        (clk120),
        .reset120      (reset120),
        .start         (start),
        .codes         (codes),
        .taken         (taken),
        .queue_address (queue_address),
        .queue_data    (queue_data),
        .produced      (produced),
        .finished      (finished)
    );

    wire [3:0]  cell_write;
    wire [19:0] cell_index;
    wire        cell_parity;
    wire [13:0] written;

    format_packer packer (
        .clk120        (clk120),
        .reset120      (reset120),
        .start         (start),
        .parity        (event_parity),
        .queue_address (queue_address),
        .queue_data    (queue_data),
        .produced      (produced),
        .finished      (finished),
        .taken         (taken),
        .way_address   (way_address),
        .bypass        (bypass),
        .hold          (hold),
        .cell_write    (cell_write),
        .cell_index    (cell_index),
        .cell_parity   (cell_parity),
        .written       (written)
    );

    // LANE MERGE
    // Lists of one clock hold disjoint lanes and idle sources read zero, so
    // the ways and the bypass and hold registers are merged with ORs. The
    // ways and hold registers are read a clock ahead and merged into a
    // register.
    reg [95:0] way_lanes_next;
    reg [95:0] way_lanes;
    reg [95:0] cell_lanes;

    always @* begin : way_merge
        integer bank, way;
        way_lanes_next = 96'd0;
        for (bank = 0; bank < 16; bank = bank + 1) begin
            for (way = 0; way < 3; way = way + 1)
                way_lanes_next = way_lanes_next | way_data[288*bank + 96*way +: 96];
            way_lanes_next = way_lanes_next | hold_data[96*bank +: 96];
        end
    end

    always @(posedge clk120)
        way_lanes <= way_lanes_next;

    always @* begin : stage_merge
        integer bank;
        cell_lanes = way_lanes;
        for (bank = 0; bank < 16; bank = bank + 1)
            cell_lanes = cell_lanes | stage_data[96*bank +: 96];
    end

    // FRAME SCHEDULE
    // Frame words 2+3i and 3+3i read the pair's link words 2i and 2i+1, the
    // first nine of which are header words. A header word is selected three
    // clocks before its read. A counter follows the frame word four ahead,
    // and its link word is delayed to each use.
    reg  [5:0] frame_word;
    wire [5:0] word_next = !reset120 && event_phase == FRAME_PHASE ? 6'd0 :
                           frame_word == 6'd53 ? 6'd0 : frame_word + 6'd1;

    reg [4:0] ahead_pair;               // frame word + 4 is word 2 + 3 pair + part
    reg [1:0] ahead_part;
    reg       ahead_valid;              // frame word + 4 lies within words 2 to 52

    always @(posedge clk120) begin
        if (word_next == 6'd52) begin
            ahead_pair <= 5'd0;
            ahead_part <= 2'd0;
        end else if (word_next == 6'd0) begin
            ahead_pair <= 5'd0;
            ahead_part <= 2'd2;
        end else if (ahead_part == 2'd2) begin
            ahead_pair <= ahead_pair + 5'd1;
            ahead_part <= 2'd0;
        end else
            ahead_part <= ahead_part + 2'd1;
        ahead_valid <= word_next < 6'd49 || word_next > 6'd51;
    end

    wire       ahead_read = ahead_valid && ahead_part != 2'd2;
    wire [5:0] ahead_word = {ahead_pair, ahead_part[0]};

    reg       third_read;               // for frame word + 3
    reg [5:0] third_word;
    reg       after_read;               // for frame word + 2
    reg [5:0] after_word;
    reg       next_read;                // for frame word + 1
    reg [5:0] next_word;
    reg       read_now;
    reg       read_high;
    reg       read_header;
    reg       next_cell;
    reg [4:0] next_index;
    reg [8:0] header_select;

    always @(posedge clk120) begin : schedule
        integer link;
        frame_word <= word_next;
        third_read <= ahead_read;
        third_word <= ahead_word;
        after_read <= third_read;
        after_word <= third_word;
        next_read <= after_read;
        next_word <= after_word;
        for (link = 0; link < 9; link = link + 1)
            header_select[link] <= ahead_read && ahead_word == link[5:0];
        next_cell <= after_read && after_word > 6'd8;
        next_index <= after_word[4:0] - 5'd9;
        read_now <= next_read;
        read_high <= next_word[0];
        read_header <= next_word < 6'd9;
    end

    // FRAME STATE
    reg       frame_valid;
    reg [7:0] frame_number;
    reg       frame_parity;
    reg       frame_overflow;
    reg [4:0] frame_errors;
    reg       frame_truncated;
    reg [6:0] frame_bound;
    reg [6:0] frame_kept;
    reg       kept_known;

    wire [3:0] part_valid;
    wire [23:0] part_kept;              // link l at [6l+5:6l]
    wire [15:0] part_cut;               // link l at [4l+3:4l]
    wire [3:0]  late;
    wire [63:0] link_word_out;
    wire [3:0]  link_word_start;

    reg [7:0] parts_kept;
    reg [5:0] parts_cut;
    reg [2:0] late_cells;

    always @* begin : part_sums
        integer link;
        parts_kept = 8'd0;
        parts_cut = 6'd0;
        late_cells = 3'd0;
        for (link = 0; link < 4; link = link + 1) begin
            if (part_valid[link]) begin
                parts_kept = parts_kept + {2'd0, part_kept[6*link +: 6]};
                parts_cut = parts_cut + {2'd0, part_cut[4*link +: 4]};
            end
            late_cells = late_cells + {2'd0, late[link]};
        end
    end

    // The exact count of cells sent is the sum of the header words' kept
    // cells, complete two clocks after link word 8 is cut. Before that the
    // bound from the total masks the same cells, because it differs only
    // above 96.
    always @(posedge clk120) begin
        if (reset120)
            frame_valid <= 1'b0;
        else if (frame_word == 6'd0)
            frame_valid <= captured_valid && !drop;
        if (frame_word == 6'd0) begin
            frame_number <= captured_number;
            frame_parity <= event_parity;
            frame_overflow <= captured_overflow;
            frame_errors <= captured_errors;
            frame_kept <= 7'd0;
            kept_known <= 1'b0;
        end else begin
            frame_kept <= frame_kept + parts_kept[6:0];
            if (frame_word == 6'd15)
                kept_known <= 1'b1;
        end
        if (frame_word == 6'd1) begin
            frame_truncated <= truncation;
            frame_bound <= kept_bound;
        end
    end

    wire [15:0] frame_second = {frame_number, 1'b0, frame_errors, frame_overflow, truncation};
    wire [6:0]  kept = kept_known ? frame_kept : frame_bound;
    wire [6:0]  frame_written = written[7*frame_parity +: 7];

    // LINK FRAMERS AND TX FIFOS
    wire [3:0] misaligned;

    generate
        for (link_index = 0; link_index < 4; link_index = link_index + 1) begin : links
            reg [215:0] header_codes;
            reg [62:0]  header_room;
            integer step;
            always @*
                for (step = 0; step < 9; step = step + 1) begin
                    header_codes[24*step +: 24] = codes[24*(4*step + link_index) +: 24];
                    header_room[7*step +: 7] = room[7*(4*step + link_index) +: 7];
                end

            format_link #(
                .LINK (link_index)
            ) framer (
                .clk120        (clk120),
                .frame_word    (frame_word),
                .read_now      (read_now),
                .read_high     (read_high),
                .read_header   (read_header),
                .next_cell     (next_cell),
                .next_index    (next_index),
                .header_select (header_select),
                .frame_valid   (frame_valid),
                .frame_second  (frame_second),
                .frame_parity  (frame_parity),
                .kept          (kept),
                .written       (frame_written),
                .header_codes  (header_codes),
                .header_room   (header_room),
                .cell_write    (cell_write[link_index]),
                .cell_index    (cell_index[5*link_index +: 5]),
                .cell_parity   (cell_parity),
                .cell_data     (cell_lanes[24*link_index +: 24]),
                .word          (link_word_out[16*link_index +: 16]),
                .word_start    (link_word_start[link_index]),
                .part_valid    (part_valid[link_index]),
                .part_kept     (part_kept[6*link_index +: 6]),
                .part_cut      (part_cut[4*link_index +: 4]),
                .late          (late[link_index])
            );

            if (link_index < 2) begin : left_side
                format_tx_fifo fifo (
                    .clk120      (clk120),
                    .word        (link_word_out[16*link_index +: 16]),
                    .word_start  (link_word_start[link_index]),
                    .sclk        (sclk_left),
                    .sclk_reset  (sclk_left_reset),
                    .lanes       (tx_d[16*link_index +: 16]),
                    .lanes_start (tx_start[link_index]),
                    .misaligned  (misaligned[link_index])
                );
            end else begin : right_side
                format_tx_fifo fifo (
                    .clk120      (clk120),
                    .word        (link_word_out[16*link_index +: 16]),
                    .word_start  (link_word_start[link_index]),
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
    reg [1:0] misaligned_meta;
    reg [1:0] misaligned_seen;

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
    reg [31:0] truncated_events;
    reg [31:0] truncated_bins;
    reg [31:0] late_count;
    reg        late_seen;
    reg [7:0]  status_number;
    reg [6:0]  status_kept;

    initial begin
        truncated_events = 32'd0;
        truncated_bins = 32'd0;
        late_count = 32'd0;
        late_seen = 1'b0;
        status_number = 8'd0;
        status_kept = 7'd0;
    end

    // Byte lanes are ignored because every register is a full word.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [1:0] byte_lane = reg_address[1:0];
    /* verilator lint_on UNUSEDSIGNAL */

    wire       register_hit = reg_request && reg_address[15:4] == BASE[15:4];
    wire [1:0] register = reg_address[3:2];
    wire       clearing = register_hit && reg_write && reg_write_data == 32'd0;

    // A count in the clock of a clearing write is kept.
    wire truncated_now = frame_valid && frame_word == 6'd2 && frame_truncated;
    wire [5:0] cut_now = frame_valid ? parts_cut : 6'd0;

    always @(posedge clk120) begin
        truncated_events <= (clearing && register == R_TRUNCATED ? 32'd0 : truncated_events)
                            + {31'd0, truncated_now};
        truncated_bins <= (clearing && register == R_TRUNCATED_BINS ? 32'd0 : truncated_bins)
                          + {26'd0, cut_now};
        late_count <= (clearing && register == R_LATE_CELLS ? 32'd0 : late_count)
                      + {29'd0, late_cells};
        if (late_cells != 3'd0)
            late_seen <= 1'b1;
        else if (register_hit && reg_write && register == R_STATUS && reg_write_data[0])
            late_seen <= 1'b0;
        if (frame_valid && frame_word == 6'd53) begin
            status_number <= frame_number;
            status_kept <= frame_kept;
        end
    end

    always @(posedge clk120) begin
        reg_ack <= !reset120 && register_hit;
        reg_read_data <= 32'd0;
        if (!reset120 && register_hit && !reg_write)
            case (register)
                R_TRUNCATED:      reg_read_data <= truncated_events;
                R_TRUNCATED_BINS: reg_read_data <= truncated_bins;
                R_LATE_CELLS:     reg_read_data <= late_count;
                default:          reg_read_data <= {9'd0, status_kept, status_number,
                                                    5'd0, misaligned_seen, late_seen};
            endcase
    end

endmodule
