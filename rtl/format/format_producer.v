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
    // the band, seven clocks later.

    localparam [6:0] CELL_LIMIT = 7'd100;
    localparam [6:0] RUN_AHEAD  = 7'd21;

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
    // Every clock queues one triple: the next of the current band or, once
    // that band is done, the first of the next band. The first triple leaves
    // in the capture clock, when only the bands' occupancy is known yet. The
    // current and following bands are kept one-hot so the walk needs no
    // search in its loop.
    function automatic [5:0] lowest_of;
        input [5:0] bands;
        integer band;
        reg     below;
        begin
            below = 1'b0;
            for (band = 0; band < 6; band = band + 1) begin
                lowest_of[band] = bands[band] && !below;
                below = below || bands[band];
            end
        end
    endfunction

    function automatic [5:0] size_of;
        input [5:0]  band_select;
        input [35:0] band_sizes_in;
        integer band;
        begin
            size_of = 6'd0;
            for (band = 0; band < 6; band = band + 1)
                size_of = size_of | (band_select[band] ? band_sizes_in[6*band +: 6] : 6'd0);
        end
    endfunction

    reg [5:0] bands_found;
    always @* begin : band_flags
        integer band, position;
        for (band = 0; band < 6; band = band + 1) begin
            bands_found[band] = 1'b0;
            for (position = 0; position < 48; position = position + 1)
                bands_found[band] = bands_found[band] | (|codes[3*(48*band + position) +: 3]);
        end
    end

    wire [5:0] band_first = lowest_of(bands_found);
    wire [5:0] band_second = lowest_of(bands_found & ~band_first);

    reg        walking;
    reg [5:0]  band_now;                // current band, one-hot
    reg [5:0]  band_next;               // the non-empty band after it
    reg [5:0]  bands_rest;              // non-empty bands after that
    reg [35:0] sizes;
    reg [3:0]  triple;                  // next triple of the current band
    reg [5:0]  triple_start;            // 3 x triple
    reg        room_ahead;              // a clock old, which the queue depth allows for

    wire [5:0] band_later = lowest_of(bands_rest);
    wire       more_now = band_now != 6'd0 && size_of(band_now, sizes) > triple_start;
    wire       step = walking && room_ahead;
    wire       emit = start ? bands_found != 6'd0 : step && (more_now || band_next != 6'd0);
    wire [5:0] emit_band = start ? band_first : more_now ? band_now : band_next;
    wire [3:0] emit_triple = start || !more_now ? 4'd0 : triple;
    wire       walk_end = step && !more_now && band_next == 6'd0;

    always @(posedge clk120) begin
        room_ahead <= produced - taken <= RUN_AHEAD;
        if (reset120)
            walking <= 1'b0;
        else if (start) begin
            walking <= 1'b1;
            band_now <= band_first;
            band_next <= band_second;
            bands_rest <= bands_found & ~band_first & ~band_second;
            sizes <= band_sizes;
            triple <= 4'd1;
            triple_start <= 6'd3;
        end else if (step) begin
            if (walk_end)
                walking <= 1'b0;
            if (more_now) begin
                triple <= triple + 4'd1;
                triple_start <= triple_start + 6'd3;
            end else begin
                band_now <= band_next;
                band_next <= band_later;
                bands_rest <= bands_rest & ~band_later;
                triple <= 4'd1;
                triple_start <= 6'd3;
            end
        end
    end

    // STAGE 1: BAND CODES
    reg       stage1_valid;
    reg       stage1_last;
    reg [5:0] stage1_band;
    reg [3:0] stage1_triple;

    always @(posedge clk120) begin
        stage1_valid <= !reset120 && emit;
        stage1_last <= !reset120 && (start ? bands_found == 6'd0 : walk_end);
        stage1_band <= emit_band;
        stage1_triple <= emit_triple;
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

    // STAGE 3: QUAD STARTS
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

    always @* begin : rank_scan
        integer quad, level, source;
        quad_scan = 72'd0;
        for (quad = 0; quad < 11; quad = quad + 1)
            quad_scan[6*quad +: 6] = {3'd0, stage3_quad_size[3*quad +: 3]};
        for (level = 0; level < 4; level = level + 1)
            for (quad = 0; quad < 11; quad = quad + 1)
                if (((quad >> level) & 1) == 1) begin
                    source = ((quad >> level) << level) - 1;
                    quad_scan[6*quad +: 6] = quad_scan[6*quad +: 6] + quad_scan[6*source +: 6];
                end
    end

    // STAGE 4: RANKS
    reg         stage4_valid;
    reg         stage4_last;
    reg [143:0] stage4_codes;
    reg [47:0]  stage4_occupied;
    reg [95:0]  stage4_quad_rank;
    reg [65:0]  stage4_quad_scan;      // quads 0 to 10
    reg [3:0]   stage4_triple;

    always @(posedge clk120) begin
        stage4_valid <= !reset120 && !start && stage3_valid;
        stage4_last <= !reset120 && !start && stage3_last;
        stage4_codes <= stage3_codes;
        stage4_occupied <= stage3_occupied;
        stage4_quad_rank <= stage3_quad_rank;
        stage4_quad_scan <= quad_scan[65:0];
        stage4_triple <= stage3_triple;
    end

    reg [287:0] rank;                   // position p at [6p+5:6p]

    always @* begin : rank_sum
        integer position;
        for (position = 0; position < 48; position = position + 1)
            rank[6*position +: 6] = (position < 4 ? 6'd0 : stage4_quad_scan[6*(position/4 - 1) +: 6])
                                    + {4'd0, stage4_quad_rank[2*position +: 2]};
    end

    // STAGE 5: MATCH AND ENCODE
    reg         stage5_valid;
    reg         stage5_last;
    reg [143:0] stage5_codes;
    reg [47:0]  stage5_occupied;
    reg [287:0] stage5_rank;
    reg [17:0]  stage5_target;          // ranks of slots 0 to 2

    wire [5:0] triple_first = {1'b0, stage4_triple, 1'b0} + {2'd0, stage4_triple};

    always @(posedge clk120) begin
        stage5_valid <= !reset120 && !start && stage4_valid;
        stage5_last <= !reset120 && !start && stage4_last;
        stage5_codes <= stage4_codes;
        stage5_occupied <= stage4_occupied;
        stage5_rank <= rank;
        stage5_target <= {triple_first + 6'd2, triple_first + 6'd1, triple_first};
    end

    reg [2:0]  found;
    reg [11:0] found_bank;              // slot s at [4s+3:4s]
    reg [8:0]  found_count;             // slot s at [3s+2:3s]
    reg        hit;

    // Position p of a band holds bank 4 (p div 12) + p mod 4.
    function automatic [3:0] bank_at;
        input [5:0] position;
        bank_at = {position > 6'd23, position > 6'd11 && position < 6'd24 || position > 6'd35, position[1:0]};
    endfunction

    always @* begin : hit_encode
        integer position, slot;
        for (slot = 0; slot < 3; slot = slot + 1) begin
            found[slot] = 1'b0;
            found_bank[4*slot +: 4] = 4'd0;
            found_count[3*slot +: 3] = 3'd0;
            for (position = 0; position < 48; position = position + 1) begin
                hit = stage5_occupied[position] && stage5_rank[6*position +: 6] == stage5_target[6*slot +: 6];
                if (hit) begin
                    found[slot] = 1'b1;
                    found_bank[4*slot +: 4] = found_bank[4*slot +: 4] | bank_at(position[5:0]);
                    found_count[3*slot +: 3] = found_count[3*slot +: 3] | stage5_codes[3*position +: 3];
                end
            end
        end
    end

    // STAGE 6: NUMBERING
    reg        stage6_last;
    reg [2:0]  stage6_found;
    reg [11:0] stage6_bank;
    reg [8:0]  stage6_count;

    always @(posedge clk120) begin
        stage6_last <= !reset120 && !start && stage5_last;
        stage6_found <= !reset120 && !start && stage5_valid ? found : 3'd0;
        stage6_bank <= found_bank;
        stage6_count <= found_count;
    end

    reg [79:0] ordinals;                // bank b at [5b+4:5b], lists of the bank so far
    reg [6:0]  cells;                   // cells of the lists kept so far
    reg        cut;

    wire [11:0] slot_bank = stage6_bank;
    wire [2:0]  count0 = stage6_count[2:0];
    wire [2:0]  count1 = stage6_count[5:3];
    wire [2:0]  count2 = stage6_count[8:6];
    wire [3:0]  first_two = {1'b0, count0} + {1'b0, count1};
    wire [4:0]  all_three = {1'b0, first_two} + {2'd0, count2};
    wire [20:0] slot_first = {cells + {3'd0, first_two}, cells + {4'd0, count0}, cells};
    wire [20:0] slot_end = {cells + {2'd0, all_three}, cells + {3'd0, first_two}, cells + {4'd0, count0}};
    wire        same01 = stage6_found[0] && slot_bank[3:0] == slot_bank[7:4];
    wire        same02 = stage6_found[0] && slot_bank[3:0] == slot_bank[11:8];
    wire        same12 = stage6_found[1] && slot_bank[7:4] == slot_bank[11:8];

    reg [14:0] slot_ordinal;            // slot s at [5s+4:5s]
    reg [2:0]  slot_keep;
    reg [79:0] ordinals_next;
    reg [6:0]  cells_next;
    reg [4:0]  ordinal;

    always @* begin : numbering
        integer slot, bank;
        for (slot = 0; slot < 3; slot = slot + 1) begin
            ordinal = 5'd0;
            for (bank = 0; bank < 16; bank = bank + 1)
                ordinal = ordinal | (slot_bank[4*slot +: 4] == bank[3:0] ? ordinals[5*bank +: 5] : 5'd0);
            slot_ordinal[5*slot +: 5] = ordinal;
            slot_keep[slot] = stage6_found[slot] && !cut && slot_end[7*slot +: 7] <= CELL_LIMIT;
        end
        slot_ordinal[9:5] = slot_ordinal[9:5] + {4'd0, same01};
        slot_ordinal[14:10] = slot_ordinal[14:10] + {4'd0, same02} + {4'd0, same12};
        cells_next = slot_keep[2] ? slot_end[20:14] : slot_keep[1] ? slot_end[13:7] :
                     slot_keep[0] ? slot_end[6:0] : cells;
        for (bank = 0; bank < 16; bank = bank + 1)
            ordinals_next[5*bank +: 5] = ordinals[5*bank +: 5]
                + {4'd0, stage6_found[0] && slot_bank[3:0] == bank[3:0]}
                + {4'd0, stage6_found[1] && slot_bank[7:4] == bank[3:0]}
                + {4'd0, stage6_found[2] && slot_bank[11:8] == bank[3:0]};
    end

    // A list that does not fit ends the walk, since every later list starts
    // beyond it. Keeping lists while their last cell is within 100 is the
    // truncation rule of the header.
    wire cut_now = |(stage6_found & ~slot_keep);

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

    // STAGE 7: QUEUE WRITE
    reg        stage7_end;
    reg [2:0]  stage7_keep;
    reg [56:0] stage7_entry;            // slot s at [19s+18:19s]

    always @(posedge clk120) begin : queue_entries
        integer slot;
        stage7_end <= !reset120 && !start && (stage6_last || cut_now);
        stage7_keep <= reset120 || start ? 3'd0 : slot_keep;
        for (slot = 0; slot < 3; slot = slot + 1)
            stage7_entry[19*slot +: 19] <= {slot_bank[4*slot +: 4], slot_ordinal[5*slot +: 5],
                                            slot_first[7*slot +: 7], stage6_count[3*slot +: 3]};
    end

    reg [3:0] produced_entry;           // produced div 3, modulo 16
    reg [1:0] produced_way;             // produced mod 3

    wire [1:0] kept_lists = {1'b0, stage7_keep[0]} + {1'b0, stage7_keep[1]} + {1'b0, stage7_keep[2]};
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
            finished <= finished || stage7_end;
        end

    genvar way;
    generate
        for (way = 0; way < 3; way = way + 1) begin : ways
            (* ram_style = "distributed" *)
            reg [18:0] entries [0:15];

            wire [1:0] way_slot = way < produced_way ? 2'd3 + way[1:0] - produced_way
                                                      : way[1:0] - produced_way;
            wire [3:0] way_entry = produced_entry + {3'd0, way < produced_way};

            wire [18:0] way_write = way_slot == 2'd0 ? stage7_entry[18:0] :
                                    way_slot == 2'd1 ? stage7_entry[37:19] : stage7_entry[56:38];

            always @(posedge clk120)
                if (stage7_keep[way_slot])
                    entries[way_entry] <= way_write;

            assign queue_data[19*way +: 19] = entries[queue_address[4*way +: 4]];
        end
    endgenerate

endmodule
