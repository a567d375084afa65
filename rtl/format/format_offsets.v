// Offset generator: one block of 48 bins per clock, giving each bin the kept cells ahead of it and its cut flag.
// Registers take their start values in the declaration, which Icarus applies
// ahead of a clock edge at time zero, where an initial block may come too late.
/* verilator lint_off PROCASSINIT */
module format_offsets (
    input  wire         clk120,
    input  wire         reset120,
    input  wire         begin_soon,     // begin_blocks in the next clock
    input  wire         begin_blocks,   // phase 122, block 0 is taken in phase 123
    input  wire [863:0] codes,          // bin b at [3b+2:3b]
    input  wire [143:0] capture_codes,  // block 0 as captured with begin_blocks
    input  wire [47:0]  block_sums,     // block b at [8b+7:8b], from the codes of two clocks before

    // ROTATIONS (phase 125 + b)
    output wire         rotation_soon,          // rotation_write in the next clock
    output wire [2:0]   rotation_soon_block,
    output reg          rotation_write = 1'b0,
    output reg  [2:0]   rotation_block = 3'd0,
    output reg  [95:0]  rotation = 96'd0,       // position p at [2p+1:2p], cells ahead of it mod 4

    // OFFSETS (phase 126 + b)
    output wire         offset_soon,            // offset_write in the next clock
    output wire [2:0]   offset_soon_block,
    output reg          offset_write = 1'b0,
    output reg  [2:0]   offset_block = 3'd0,
    output reg  [27:0]  line_base = 28'd0,      // line g at [7g+6:7g], cells ahead of the line, saturated
    output reg  [287:0] line_ahead = 288'd0,    // position p at [6p+5:6p], cells ahead within its line
    output reg  [95:0]  first_ahead = 96'd0,    // bank k at [6k+5:6k], cells ahead of its first non-empty row

    // CUT (phase 127 + b)
    output reg  [5:0]   cut_blocks = 6'd0,      // one-hot block, none when no cut is written
    output reg  [47:0]  cut = 48'd0             // position p non-empty and past the cut
);

    // Position p of block b is bin 48 b + p. Quad k holds positions 4k to
    // 4k+3 and line g (one r/z row) holds quads 3g to 3g+2.

    localparam [7:0] CELL_LIMIT = 8'd100;

    function automatic [6:0] saturated;
        input [8:0] value;
        saturated = value[6:0] | {7{|value[8:7]}};
    endfunction

    // Sums modulo 4 are written out so that they map to LUTs, not carry chains.
    function automatic [1:0] add_mod4;
        input [1:0] first;
        input [1:0] second;
        add_mod4 = {first[1] ^ second[1] ^ (first[0] & second[0]), first[0] ^ second[0]};
    endfunction

    // STAGE 1: BLOCK SELECT AND QUADS (phase 123 + b)
    // The block is selected into a register a clock ahead, with the counts
    // as they will be in its own clock. Block 0 comes straight from the
    // capture, and a cut written in the select clock is applied on the way.
    // The select itself is registered a clock ahead, so that the capture's
    // fan-out stays off the block multiplexer. In the first clock of a reset
    // it can still take a block, which stage 2 drops.
    reg  [5:0]   select = 6'd0;                // one-hot block
    reg  [5:0]   select_next = 6'd0;
    reg          cut_selected = 1'b0;          // the cut is written to the block in select_next

    wire [5:0]   select_following = reset120 ? 6'd0 : begin_soon ? 6'd1 : {select_next[4:0], 1'b0};

    // Only block 0 can meet a cut in its select clock, and only one left by
    // an earlier event's generator. A capture stops that generator, so no
    // cut is written in the next four clocks, and the new event's own cut of
    // block b comes five clocks after its select.
    always @(posedge clk120) begin
        select_next <= select_following;
        cut_selected <= select_following[0] && !begin_blocks && offset_write && offset_block == 3'd0;
    end
    reg  [143:0] block_codes = 144'd0;
    reg  [2:0]   block_number = 3'd0;
    reg  [143:0] block_next;
    reg  [2:0]   number_next;

    // The select is one-hot, so the cut of the selected block is applied
    // once behind the multiplexer, decided with the select a clock ahead.
    always @* begin : block_mux
        integer index, position;
        block_next = 144'd0;
        number_next = 3'd0;
        for (index = 0; index < 6; index = index + 1)
            if (select_next[index]) begin
                block_next = block_next | (index == 0 ? capture_codes : codes[144*index +: 144]);
                number_next = number_next | index[2:0];
            end
        for (position = 0; position < 48; position = position + 1)
            if (cut_selected && cut[position])
                block_next[3*position +: 3] = 3'd7;
    end

    always @(posedge clk120) begin
        select <= select_next;
        block_number <= number_next;
    end

    // The rotations take the low code bits from a copy of their own, which
    // keeps their logic apart from the adders. Both copies are written in
    // processes marked keep, because synthesis would merge them.
    reg [95:0] block_low = 96'd0;       // position p at [2p+1:2p]

    (* keep *) always @(posedge clk120) block_codes <= block_next;

    (* keep *) always @(posedge clk120) begin : low_copy
        integer position;
        for (position = 0; position < 48; position = position + 1)
            block_low[2*position +: 2] <= block_next[3*position +: 2];
    end

    reg         stage2_valid = 1'b0;
    reg [2:0]   stage2_block = 3'd0;
    reg [5:0]   stage2_select = 6'd0;
    reg [59:0]  stage2_quad = 60'd0;    // quad k at [5k+4:5k], its cells
    reg [131:0] stage2_head = 132'd0;   // quad k at [11k+10:11k], {first three, first two, first}
    reg [47:0]  stage2_present = 48'd0;

    always @(posedge clk120) begin : quads
        integer quad, position;
        reg [2:0] code0, code1, code2, code3;
        reg [3:0] pair_low, pair_high;
        stage2_valid <= !reset120 && !begin_blocks && |select;
        stage2_block <= block_number;
        stage2_select <= select;
        for (quad = 0; quad < 12; quad = quad + 1) begin
            code0 = block_codes[12*quad +: 3];
            code1 = block_codes[12*quad + 3 +: 3];
            code2 = block_codes[12*quad + 6 +: 3];
            code3 = block_codes[12*quad + 9 +: 3];
            pair_low = {1'b0, code0} + {1'b0, code1};
            pair_high = {1'b0, code2} + {1'b0, code3};
            stage2_quad[5*quad +: 5] <= {1'b0, pair_low} + {1'b0, pair_high};
            stage2_head[11*quad +: 11] <= {pair_low + {1'b0, code2}, pair_low, code0};
        end
        for (position = 0; position < 48; position = position + 1)
            stage2_present[position] <= |block_codes[3*position +: 3];
    end

    // The rotations take their sums modulo 4 within each line here, so that
    // stage 2 only adds the lines ahead and the carry.
    reg [95:0] stage2_prefix = 96'd0;  // position p at [2p+1:2p], cells ahead of it in its line mod 4
    reg [7:0]  stage2_line_low = 8'd0; // line g at [2g+1:2g], its cells mod 4

    always @(posedge clk120) begin : line_prefix
        integer line, quad, index;
        reg [7:0] code_low;             // position 4k + i of the quad at [2i+1:2i]
        reg [7:0] head_low;             // cells ahead of position i in the quad
        reg [5:0] quad_low;             // quad k of the line at [2k+1:2k]
        reg [1:0] quad_base;
        for (line = 0; line < 4; line = line + 1) begin
            for (quad = 0; quad < 3; quad = quad + 1) begin
                for (index = 0; index < 4; index = index + 1)
                    code_low[2*index +: 2] = block_low[2*(12*line + 4*quad + index) +: 2];
                quad_low[2*quad +: 2] = add_mod4(add_mod4(code_low[1:0], code_low[3:2]),
                                                 add_mod4(code_low[5:4], code_low[7:6]));
            end
            for (quad = 0; quad < 3; quad = quad + 1) begin
                for (index = 0; index < 4; index = index + 1)
                    code_low[2*index +: 2] = block_low[2*(12*line + 4*quad + index) +: 2];
                head_low = {add_mod4(add_mod4(code_low[1:0], code_low[3:2]), code_low[5:4]),
                            add_mod4(code_low[1:0], code_low[3:2]), code_low[1:0], 2'd0};
                quad_base = quad == 0 ? 2'd0 : quad == 1 ? quad_low[1:0] : add_mod4(quad_low[1:0], quad_low[3:2]);
                for (index = 0; index < 4; index = index + 1)
                    stage2_prefix[2*(12*line + 4*quad + index) +: 2] <= add_mod4(quad_base, head_low[2*index +: 2]);
            end
            stage2_line_low[2*line +: 2] <= add_mod4(add_mod4(quad_low[1:0], quad_low[3:2]), quad_low[5:4]);
        end
    end

    // STAGE 2: LINES (phase 124 + b)
    reg [23:0]  line_sum;               // line g at [6g+5:6g]
    reg [287:0] ahead_in_line;          // position p at [6p+5:6p]

    always @* begin : lines
        integer line, quad, index;
        reg [5:0] first_two;
        reg [5:0] quad_base;
        reg [3:0] in_quad;
        reg [10:0] head;
        for (line = 0; line < 4; line = line + 1) begin
            first_two = {1'b0, stage2_quad[15*line +: 5]} + {1'b0, stage2_quad[15*line + 5 +: 5]};
            line_sum[6*line +: 6] = first_two + {1'b0, stage2_quad[15*line + 10 +: 5]};
            for (quad = 0; quad < 3; quad = quad + 1) begin
                quad_base = quad == 0 ? 6'd0 : quad == 1 ? {1'b0, stage2_quad[15*line +: 5]} : first_two;
                head = stage2_head[11*(3*line + quad) +: 11];
                for (index = 0; index < 4; index = index + 1) begin
                    case (index)
                        0: in_quad = 4'd0;
                        1: in_quad = {1'b0, head[2:0]};
                        2: in_quad = head[6:3];
                        default: in_quad = head[10:7];
                    endcase
                    ahead_in_line[6*(12*line + 4*quad + index) +: 6] = quad_base + {2'd0, in_quad};
                end
            end
        end
    end

    // The rotations run a clock ahead of the offsets, modulo 4, with their
    // own carry of the blocks ahead.
    reg [1:0]  carry_low = 2'd0;
    reg [1:0]  carry_low_next;
    reg [95:0] rotation_next;

    always @* begin : rotations
        integer line, position;
        reg [7:0] line_carry;           // line g at [2g+1:2g], carry and lines ahead of it
        reg [1:0] first_two;
        first_two = add_mod4(carry_low, stage2_line_low[1:0]);
        line_carry = {add_mod4(first_two, add_mod4(stage2_line_low[3:2], stage2_line_low[5:4])),
                      add_mod4(first_two, stage2_line_low[3:2]), first_two, carry_low};
        carry_low_next = add_mod4(first_two, add_mod4(add_mod4(stage2_line_low[3:2], stage2_line_low[5:4]),
                                                      stage2_line_low[7:6]));
        for (line = 0; line < 4; line = line + 1)
            for (position = 12 * line; position < 12 * line + 12; position = position + 1)
                rotation_next[2*position +: 2] = add_mod4(line_carry[2*line +: 2], stage2_prefix[2*position +: 2]);
    end

    assign rotation_soon = !reset120 && !begin_blocks && stage2_valid;
    assign rotation_soon_block = stage2_block;

    always @(posedge clk120) begin
        if (reset120 || begin_blocks)
            carry_low <= 2'd0;
        else if (stage2_valid)
            carry_low <= carry_low_next;
        rotation_write <= rotation_soon;
        rotation_block <= stage2_block;
        rotation <= rotation_next;
    end

    reg         stage3_valid = 1'b0;
    reg [2:0]   stage3_block = 3'd0;
    reg         stage3_first = 1'b0;     // block 0
    reg [23:0]  stage3_line = 24'd0;
    reg [287:0] stage3_ahead = 288'd0;
    reg [47:0]  stage3_present = 48'd0;
    reg [7:0]   stage3_sum = 8'd0;      // block sum of blocks 1 to 5

    always @(posedge clk120) begin : stage3_registers
        integer index;
        stage3_valid <= !reset120 && !begin_blocks && stage2_valid;
        stage3_sum <= 8'd0;
        for (index = 1; index < 6; index = index + 1)
            if (stage2_select[index])
                stage3_sum <= block_sums[8*index +: 8];
        stage3_block <= stage2_block;
        stage3_first <= stage2_select[0];
        stage3_line <= line_sum;
        stage3_ahead <= ahead_in_line;
        stage3_present <= stage2_present;
    end

    // STAGE 3: LINE BASES AND CARRY (phase 125 + b)
    // The carry adds whole block sums from the total's adder tree, which
    // keeps one adder in its loop. The tree holds the sums of the captured
    // codes from phase 125, so blocks 1 to 5 are selected into a register a
    // clock early, and only block 0 is taken from the tree in its own clock.
    //
    // The room left under the cell limit is kept beside the carry, without
    // saturation, so the cut compares against a register. It only needs its
    // sign wherever the saturated base would reach 127.
    reg [6:0]  carry = 7'd0;            // cells ahead of the block in stage 3, saturated
    reg [11:0] carry_room = {4'd0, CELL_LIMIT};     // limit less the cells ahead, signed
    reg [7:0]  block_sum;
    reg [27:0] base_next;
    reg [47:0] room_next;               // line g at [12g+11:12g], limit less the cells ahead, signed

    always @* begin : bases
        reg [7:0]  after_first;
        reg [11:0] room_after_first;
        block_sum = stage3_first ? block_sums[7:0] : stage3_sum;
        after_first = {1'b0, carry} + {2'd0, stage3_line[5:0]};
        base_next[6:0] = carry;
        base_next[13:7] = saturated({1'b0, after_first});
        base_next[20:14] = saturated({1'b0, after_first} + {3'd0, stage3_line[11:6]});
        base_next[27:21] = saturated({1'b0, after_first} + ({3'd0, stage3_line[11:6]} + {3'd0, stage3_line[17:12]}));
        room_after_first = carry_room - {6'd0, stage3_line[5:0]};
        room_next[11:0] = carry_room;
        room_next[23:12] = room_after_first;
        room_next[35:24] = room_after_first - {6'd0, stage3_line[11:6]};
        room_next[47:36] = room_after_first - ({5'd0, stage3_line[11:6]} + {5'd0, stage3_line[17:12]});
    end

    always @(posedge clk120)
        if (reset120 || begin_blocks) begin
            carry <= 7'd0;
            carry_room <= {4'd0, CELL_LIMIT};
        end else if (stage3_valid) begin
            carry <= saturated({2'd0, carry} + {1'b0, block_sum});
            carry_room <= carry_room - {4'd0, block_sum};
        end

    assign offset_soon = !reset120 && !begin_blocks && stage3_valid;
    assign offset_soon_block = stage3_block;

    reg [23:0]  stage4_line = 24'd0;
    reg [47:0]  stage4_room = 48'd0;
    reg [47:0]  stage4_present = 48'd0;
    reg [287:0] stage4_ahead = 288'd0;

    always @(posedge clk120) begin
        offset_write <= offset_soon;
        offset_block <= stage3_block;
        line_base <= base_next;
        stage4_line <= stage3_line;
        stage4_room <= room_next;
        stage4_present <= stage3_present;
    end

    // The cut reads a copy of the cells ahead of its own, because the
    // output register is placed toward the banks. Each copy is written in a
    // process marked keep, because synthesis would merge them.
    (* keep *) always @(posedge clk120) line_ahead <= stage3_ahead;
    (* keep *) always @(posedge clk120) stage4_ahead <= stage3_ahead;

    // A bank takes its offsets from these registers only for the first row
    // it reads in a block, so each bank is also given the cells ahead of
    // its first non-empty row, which spares it the row select. Row c of
    // bank 4q + k is position 12q + 4c + k.
    always @(posedge clk120) begin : first_rows
        integer bank;
        reg [5:0] row0, row1, row2;
        for (bank = 0; bank < 16; bank = bank + 1) begin
            row0 = stage3_ahead[6*(12*(bank/4) + bank%4) +: 6];
            row1 = stage3_ahead[6*(12*(bank/4) + 4 + bank%4) +: 6];
            row2 = stage3_ahead[6*(12*(bank/4) + 8 + bank%4) +: 6];
            first_ahead[6*bank +: 6] <= stage3_present[12*(bank/4) + bank%4] ? row0
                                      : stage3_present[12*(bank/4) + 4 + bank%4] ? row1 : row2;
        end
    end

    // STAGE 4: CUT (phase 126 + b)
    // A bin is kept while the cells up to and including it stay within 100.
    // Those are the cells ahead of the next position in its line, or the
    // whole line for the last position.
    reg [47:0] cut_next;

    always @* begin : cut_flags
        integer line, index;
        reg [11:0] room;                // cells the line may still take, negative when none
        reg        room_wide;           // 64 or more, beyond any line
        reg [5:0]  through;
        for (line = 0; line < 4; line = line + 1) begin
            room = stage4_room[12*line +: 12];
            room_wide = !room[11] && room[10:6] != 5'd0;
            for (index = 0; index < 12; index = index + 1) begin
                through = index == 11 ? stage4_line[6*line +: 6] : stage4_ahead[6*(12*line + index + 1) +: 6];
                cut_next[12*line + index] = stage4_present[12*line + index]
                                            && (room[11] || !room_wide && through > room[5:0]);
            end
        end
    end

    always @(posedge clk120) begin : cut_register
        integer index;
        for (index = 0; index < 6; index = index + 1)
            cut_blocks[index] <= !reset120 && !begin_blocks && offset_write && offset_block == index[2:0];
        cut <= cut_next;
    end

endmodule
