// List sequencer: walks the bins in order and queues every non-empty list with its bank, ordinal and cell start.
module format_producer (
    input  wire         clk120,
    input  wire         reset120,
    input  wire         start,          // clock of the count capture
    input  wire [863:0] codes,          // bin b at [3b+2:3b]
    input  wire [6:0]   taken,          // lists taken by the packer

    // LIST QUEUE
    input  wire [11:0]  queue_address,  // way w at [4w+3:4w]
    output wire [56:0]  queue_data,     // way w at [19w+18:19w], {bank, ordinal, first cell, count}
    output reg  [6:0]   produced,       // lists written to the queue
    output reg          finished        // no list follows the last one written
);

    // The walk takes a band of 48 bins (four r/z rows) at a time, skips
    // empty bands, and per clock queues the lists of ranks 3v to 3v+2 within
    // the band. Bin b of a band lies in bank 4 (b div 12) + b mod 4 whatever
    // the band.

    localparam [6:0] CELL_LIMIT = 7'd100;
    localparam [6:0] RUN_AHEAD  = 7'd24;

    // BAND SIZES
    reg [35:0] band_sizes;              // band k at [6k+5:6k], lists in it

    always @* begin : band_count
        integer band, quad;
        reg [35:0] quad_lists;
        reg [23:0] pair_lists;
        reg [14:0] triple_lists;
        for (band = 0; band < 6; band = band + 1) begin
            for (quad = 0; quad < 12; quad = quad + 1)
                quad_lists[3*quad +: 3] = {2'd0, |codes[3*(48*band + 4*quad) +: 3]}
                                          + {2'd0, |codes[3*(48*band + 4*quad + 1) +: 3]}
                                          + {2'd0, |codes[3*(48*band + 4*quad + 2) +: 3]}
                                          + {2'd0, |codes[3*(48*band + 4*quad + 3) +: 3]};
            for (quad = 0; quad < 6; quad = quad + 1)
                pair_lists[4*quad +: 4] = {1'b0, quad_lists[6*quad +: 3]} + {1'b0, quad_lists[6*quad + 3 +: 3]};
            for (quad = 0; quad < 3; quad = quad + 1)
                triple_lists[5*quad +: 5] = {1'b0, pair_lists[8*quad +: 4]} + {1'b0, pair_lists[8*quad + 4 +: 4]};
            band_sizes[6*band +: 6] = {1'b0, triple_lists[4:0]} + {1'b0, triple_lists[9:5]}
                                      + {1'b0, triple_lists[14:10]};
        end
    end

    // WALK
    reg        walking;
    reg [5:0]  bands_left;              // non-empty bands still to walk
    reg [35:0] sizes;
    reg [3:0]  triple;

    wire [5:0] band_now = bands_left & (~bands_left + 6'd1);
    wire [5:0] bands_after = bands_left & ~band_now;

    reg [5:0] size_now;
    always @* begin : head_size
        integer band;
        size_now = 6'd0;
        for (band = 0; band < 6; band = band + 1)
            size_now = size_now | (band_now[band] ? sizes[6*band +: 6] : 6'd0);
    end

    wire [5:0] triple_end = {1'b0, triple, 1'b0} + {2'd0, triple} + 6'd3;
    wire       band_done = size_now <= triple_end;
    wire       step = walking && produced - taken <= RUN_AHEAD;
    wire       walk_end = step && (bands_left == 6'd0 || band_done && bands_after == 6'd0);

    reg [5:0] bands_found;
    always @* begin : band_flags
        integer band;
        for (band = 0; band < 6; band = band + 1)
            bands_found[band] = band_sizes[6*band +: 6] != 6'd0;
    end

    always @(posedge clk120)
        if (reset120)
            walking <= 1'b0;
        else if (start) begin
            walking <= 1'b1;
            bands_left <= bands_found;
            sizes <= band_sizes;
            triple <= 4'd0;
        end else if (step) begin
            if (walk_end)
                walking <= 1'b0;
            if (band_done) begin
                bands_left <= bands_after;
                triple <= 4'd0;
            end else
                triple <= triple + 4'd1;
        end

    // STAGE 1: BAND CODES
    reg       stage1_valid;
    reg       stage1_last;
    reg [5:0] stage1_band;
    reg [3:0] stage1_triple;

    always @(posedge clk120) begin
        stage1_valid <= !reset120 && !start && step && bands_left != 6'd0;
        stage1_last <= !reset120 && !start && walk_end;
        stage1_band <= band_now;
        stage1_triple <= triple;
    end

    reg [143:0] band_codes;
    always @* begin : band_mux
        integer band;
        band_codes = 144'd0;
        for (band = 0; band < 6; band = band + 1)
            band_codes = band_codes | (stage1_band[band] ? codes[144*band +: 144] : 144'd0);
    end

    // STAGE 2: OCCUPANCY
    reg         stage2_valid;
    reg         stage2_last;
    reg [143:0] stage2_codes;
    reg [3:0]   stage2_triple;

    always @(posedge clk120) begin
        stage2_valid <= !reset120 && !start && stage1_valid;
        stage2_last <= !reset120 && !start && stage1_last;
        stage2_codes <= band_codes;
        stage2_triple <= stage1_triple;
    end

    reg [47:0] occupied;
    reg [95:0] quad_rank;               // position p at [2p+1:2p], rank within its quad
    reg [32:0] quad_size;               // quads 0 to 10 at [3q+2:3q]

    always @* begin : quad_ranks
        integer position, quad;
        for (position = 0; position < 48; position = position + 1)
            occupied[position] = |stage2_codes[3*position +: 3];
        for (quad = 0; quad < 12; quad = quad + 1) begin
            quad_rank[8*quad +: 2] = 2'd0;
            quad_rank[8*quad + 2 +: 2] = {1'b0, occupied[4*quad]};
            quad_rank[8*quad + 4 +: 2] = {1'b0, occupied[4*quad]} + {1'b0, occupied[4*quad + 1]};
            quad_rank[8*quad + 6 +: 2] = {1'b0, occupied[4*quad]} + {1'b0, occupied[4*quad + 1]}
                                       + {1'b0, occupied[4*quad + 2]};
            if (quad < 11)
                quad_size[3*quad +: 3] = {1'b0, quad_rank[8*quad + 6 +: 2]} + {2'd0, occupied[4*quad + 3]};
        end
    end

    // STAGE 3: RANKS
    reg         stage3_valid;
    reg         stage3_last;
    reg [143:0] stage3_codes;
    reg [47:0]  stage3_occupied;
    reg [95:0]  stage3_quad_rank;
    reg [32:0]  stage3_quad_size;
    reg [3:0]   stage3_triple;

    always @(posedge clk120) begin
        stage3_valid <= !reset120 && !start && stage2_valid;
        stage3_last <= !reset120 && !start && stage2_last;
        stage3_codes <= stage2_codes;
        stage3_occupied <= occupied;
        stage3_quad_rank <= quad_rank;
        stage3_quad_size <= quad_size;
        stage3_triple <= stage2_triple;
    end

    reg [71:0]  quad_scan;              // quad q at [6q+5:6q], lists up to and including it
    reg [287:0] rank;                   // position p at [6p+5:6p]

    always @* begin : rank_scan
        integer position, quad, level, source;
        quad_scan = 72'd0;
        for (quad = 0; quad < 11; quad = quad + 1)
            quad_scan[6*quad +: 6] = {3'd0, stage3_quad_size[3*quad +: 3]};
        for (level = 0; level < 4; level = level + 1)
            for (quad = 0; quad < 11; quad = quad + 1)
                if (((quad >> level) & 1) == 1) begin
                    source = ((quad >> level) << level) - 1;
                    quad_scan[6*quad +: 6] = quad_scan[6*quad +: 6] + quad_scan[6*source +: 6];
                end
        for (position = 0; position < 48; position = position + 1)
            rank[6*position +: 6] = (position < 4 ? 6'd0 : quad_scan[6*(position/4 - 1) +: 6])
                                    + {4'd0, stage3_quad_rank[2*position +: 2]};
    end

    // STAGE 4: MATCH AND ENCODE
    reg         stage4_valid;
    reg         stage4_last;
    reg [143:0] stage4_codes;
    reg [47:0]  stage4_occupied;
    reg [287:0] stage4_rank;
    reg [3:0]   stage4_triple;

    always @(posedge clk120) begin
        stage4_valid <= !reset120 && !start && stage3_valid;
        stage4_last <= !reset120 && !start && stage3_last;
        stage4_codes <= stage3_codes;
        stage4_occupied <= stage3_occupied;
        stage4_rank <= rank;
        stage4_triple <= stage3_triple;
    end

    wire [5:0] triple_first = {1'b0, stage4_triple, 1'b0} + {2'd0, stage4_triple};

    reg [2:0]  found;
    reg [17:0] found_position;          // slot s at [6s+5:6s]
    reg [8:0]  found_count;             // slot s at [3s+2:3s]
    reg        hit;

    always @* begin : hit_encode
        integer position, slot;
        for (slot = 0; slot < 3; slot = slot + 1) begin
            found[slot] = 1'b0;
            found_position[6*slot +: 6] = 6'd0;
            found_count[3*slot +: 3] = 3'd0;
            for (position = 0; position < 48; position = position + 1) begin
                hit = stage4_occupied[position] && stage4_rank[6*position +: 6] == triple_first + slot[5:0];
                if (hit) begin
                    found[slot] = 1'b1;
                    found_position[6*slot +: 6] = found_position[6*slot +: 6] | position[5:0];
                    found_count[3*slot +: 3] = found_count[3*slot +: 3] | stage4_codes[3*position +: 3];
                end
            end
        end
    end

    // STAGE 5: NUMBERING
    reg        stage5_last;
    reg [2:0]  stage5_found;
    reg [17:0] stage5_position;
    reg [8:0]  stage5_count;

    always @(posedge clk120) begin
        stage5_last <= !reset120 && !start && stage4_last;
        stage5_found <= !reset120 && !start && stage4_valid ? found : 3'd0;
        stage5_position <= found_position;
        stage5_count <= found_count;
    end

    reg [79:0] ordinals;                // bank b at [5b+4:5b], lists of the bank so far
    reg [6:0]  cells;                   // cells of the lists kept so far
    reg        cut;

    reg [11:0] slot_bank;               // slot s at [4s+3:4s]
    reg [14:0] slot_ordinal;            // slot s at [5s+4:5s]
    reg [20:0] slot_first;              // slot s at [7s+6:7s]
    reg [2:0]  slot_keep;
    reg [79:0] ordinals_next;
    reg [6:0]  cells_next;
    reg [6:0]  first;
    reg [4:0]  ordinal;
    reg [5:0]  slot_position;

    always @* begin : numbering
        integer slot, bank, earlier;
        first = cells;
        cells_next = cells;
        for (slot = 0; slot < 3; slot = slot + 1) begin
            slot_position = stage5_position[6*slot +: 6];
            slot_bank[4*slot +: 4] = {slot_position > 6'd23,
                                      slot_position > 6'd11 && slot_position < 6'd24 || slot_position > 6'd35,
                                      slot_position[1:0]};
            ordinal = 5'd0;
            for (bank = 0; bank < 16; bank = bank + 1)
                if (slot_bank[4*slot +: 4] == bank[3:0])
                    ordinal = ordinals[5*bank +: 5];
            for (earlier = 0; earlier < slot; earlier = earlier + 1)
                if (stage5_found[earlier] && slot_bank[4*earlier +: 4] == slot_bank[4*slot +: 4])
                    ordinal = ordinal + 5'd1;
            slot_ordinal[5*slot +: 5] = ordinal;
            slot_first[7*slot +: 7] = first;
            slot_keep[slot] = stage5_found[slot] && !cut
                              && first + {4'd0, stage5_count[3*slot +: 3]} <= CELL_LIMIT;
            if (slot_keep[slot])
                cells_next = first + {4'd0, stage5_count[3*slot +: 3]};
            first = first + {4'd0, stage5_count[3*slot +: 3]};
        end
        for (bank = 0; bank < 16; bank = bank + 1)
            ordinals_next[5*bank +: 5] = ordinals[5*bank +: 5]
                + {4'd0, stage5_found[0] && slot_bank[3:0] == bank[3:0]}
                + {4'd0, stage5_found[1] && slot_bank[7:4] == bank[3:0]}
                + {4'd0, stage5_found[2] && slot_bank[11:8] == bank[3:0]};
    end

    // A list that does not fit ends the walk, since every later list starts
    // beyond it. Keeping lists while their last cell is within 100 is the
    // truncation rule of the header.
    wire cut_now = |(stage5_found & ~slot_keep);

    always @(posedge clk120)
        if (start) begin
            ordinals <= 80'd0;
            cells <= 7'd0;
            cut <= 1'b0;
        end else begin
            ordinals <= ordinals_next;
            cells <= cells_next;
            cut <= cut || cut_now;
        end

    // STAGE 6: QUEUE WRITE
    reg        stage6_end;
    reg [2:0]  stage6_keep;
    reg [56:0] stage6_entry;            // slot s at [19s+18:19s]

    always @(posedge clk120) begin : queue_entries
        integer slot;
        stage6_end <= !reset120 && !start && (stage5_last || cut_now);
        stage6_keep <= reset120 || start ? 3'd0 : slot_keep;
        for (slot = 0; slot < 3; slot = slot + 1)
            stage6_entry[19*slot +: 19] <= {slot_bank[4*slot +: 4], slot_ordinal[5*slot +: 5],
                                            slot_first[7*slot +: 7], stage5_count[3*slot +: 3]};
    end

    reg [3:0] produced_entry;           // produced div 3, modulo 16
    reg [1:0] produced_way;             // produced mod 3

    wire [1:0] kept_lists = {1'b0, stage6_keep[0]} + {1'b0, stage6_keep[1]} + {1'b0, stage6_keep[2]};
    wire [2:0] way_sum = {1'b0, produced_way} + {1'b0, kept_lists};
    wire [1:0] way_wrap = way_sum[1:0] - 2'd3;

    always @(posedge clk120)
        if (reset120 || start) begin
            produced <= 7'd0;
            produced_entry <= 4'd0;
            produced_way <= 2'd0;
            finished <= 1'b0;
        end else begin
            produced <= produced + {5'd0, kept_lists};
            if (way_sum >= 3'd3) begin
                produced_way <= way_wrap;
                produced_entry <= produced_entry + 4'd1;
            end else
                produced_way <= way_sum[1:0];
            finished <= finished || stage6_end;
        end

    genvar way;
    generate
        for (way = 0; way < 3; way = way + 1) begin : ways
            (* ram_style = "distributed" *)
            reg [18:0] entries [0:15];

            wire [1:0] way_slot = way < produced_way ? 2'd3 + way[1:0] - produced_way
                                                      : way[1:0] - produced_way;
            wire [3:0] way_entry = produced_entry + {3'd0, way < produced_way};

            wire [18:0] way_write = way_slot == 2'd0 ? stage6_entry[18:0] :
                                    way_slot == 2'd1 ? stage6_entry[37:19] : stage6_entry[56:38];

            always @(posedge clk120)
                if (stage6_keep[way_slot])
                    entries[way_entry] <= way_write;

            assign queue_data[19*way +: 19] = entries[queue_address[4*way +: 4]];
        end
    endgenerate

endmodule
