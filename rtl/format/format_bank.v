// List reader of one bank: walks its non-empty rows, places their cells by offset and stores them per output link.
// Registers take their start values in the declaration, which Icarus applies
// ahead of a clock edge at time zero, where an initial block may come too late.
/* verilator lint_off PROCASSINIT */
module format_bank (
    input  wire         clk120,
    input  wire         reset120,
    input  wire         begin_walk,     // phase 122, the walk decides from phase 123
    input  wire         clear,          // phase 125, every store emptied
    input  wire [1:0]   slot,           // block-RAM slot of the event
    input  wire         parity,         // parity of the event
    input  wire [107:0] bin_count,      // parity p, row r at [54p+3r+2:54p+3r]

    // OFFSET GENERATOR
    input  wire         rotation_soon,  // rotations written in the next clock
    input  wire [2:0]   rotation_soon_block,
    input  wire         rotation_write, // rotations of a block
    input  wire [2:0]   rotation_block,
    input  wire [5:0]   rotation_rows,  // row 3 block + c at [2c+1:2c], cells ahead mod 4
    input  wire         offset_soon,    // offsets written in the next clock
    input  wire [2:0]   offset_soon_block,
    input  wire         offset_write,   // offsets of a block
    input  wire [2:0]   offset_block,
    input  wire [6:0]   line_base,      // cells ahead of the bank's line in the block
    input  wire [17:0]  ahead_rows,     // row 3 block + c at [6c+5:6c], cells ahead within the line

    // BLOCK RAM
    output reg  [6:0]   list_address = 7'd0,    // {slot, row}
    input  wire [107:0] list_data,

    // LINK PULL
    input  wire [4:0]   pull_slot,      // the cell slot every link reads in this clock
    output reg  [3:0]   pulled_hit = 4'd0,      // link l read a cell of this bank two clocks before
    output reg  [95:0]  pulled_cell = 96'd0     // link l at [24l+23:24l], zero unless hit
);

    genvar link;

    // ROW PRESENCE
    // Taken from the bank's own counts in the capture clock, so the walk
    // needs nothing from the generator.
    reg [17:0] present = 18'd0;
    reg [17:0] present_next;

    always @* begin : presence
        integer row;
        for (row = 0; row < 18; row = row + 1)
            present_next[row] = |(parity ? bin_count[54 + 3*row +: 3] : bin_count[3*row +: 3]);
    end

    always @(posedge clk120)
        if (begin_walk)
            present <= present_next;

    // WALK
    // One block per clock at most, so block b is decided no earlier than
    // phase 123 + b, when its rotations are two clocks away. The rows left
    // in the current block and those of the next one are kept in registers
    // of their own, which keeps the decision short.
    reg       walking = 1'b0;
    reg [2:0] block = 3'd0;
    reg       final_block = 1'b0;              // block 5
    reg [4:0] block_row = 5'd0;                // first row of the block
    reg [2:0] current = 3'd0;                  // rows of the block not yet read
    reg [2:0] upcoming = 3'd0;                 // rows of the next block

    reg [2:0] after_next;                      // rows of the block after the next

    always @* begin : block_mux
        integer index;
        after_next = 3'd0;
        for (index = 2; index < 6; index = index + 1)
            if (block == index[2:0] - 3'd2)
                after_next = present[3*index +: 3];
    end

    wire [2:0] first = current[0] ? 3'b001 : current[1] ? 3'b010 : current[2] ? 3'b100 : 3'b000;
    wire [1:0] first_row = current[0] ? 2'd0 : current[1] ? 2'd1 : 2'd2;
    wire [2:0] rest = current & ~first;
    wire       last_row = !(current[0] && current[1]) && !(current[0] && current[2]) && !(current[1] && current[2]);
    wire       deciding = walking;

    // A read decided in the capture clock would land after the stores are
    // emptied, so the old walk issues none there.
    wire       issue = deciding && current != 3'd0 && !begin_walk;

    // The reset stops the walk alone. Its position is reloaded by the next
    // capture, so it need not hold through a reset.
    always @(posedge clk120)
        if (reset120)
            walking <= 1'b0;
        else if (begin_walk)
            walking <= 1'b1;
        else if (deciding && last_row && final_block)
            walking <= 1'b0;

    always @(posedge clk120)
        if (begin_walk) begin
            block <= 3'd0;
            final_block <= 1'b0;
            block_row <= 5'd0;
            current <= present_next[2:0];
            upcoming <= present_next[5:3];
        end else if (deciding) begin
            if (last_row) begin
                block <= block + 3'd1;
                final_block <= block == 3'd4;
                block_row <= block_row + 5'd3;
                current <= upcoming;
                upcoming <= after_next;
            end else
                current <= rest;
        end

    // READ PIPELINE
    // The row is addressed in the clock after the decision and arrives two
    // clocks later.
    reg       issued = 1'b0;
    reg       fetched = 1'b0;
    reg       arrived = 1'b0;
    reg [2:0] issued_block = 3'd0, fetched_block = 3'd0, arrived_block = 3'd0;
    reg [1:0] issued_row = 2'd0;

    always @(posedge clk120) begin
        if (issue)
            list_address <= {slot, block_row + {3'd0, first_row}};
        issued <= !reset120 && issue;
        issued_block <= block;
        issued_row <= first_row;
        fetched <= !reset120 && issued;
        fetched_block <= issued_block;
        arrived <= !reset120 && fetched;
        arrived_block <= fetched_block;
    end

    integer entry;

    // ROTATION
    // Block b's rotations arrive in phase 125 + b, which can be the clock
    // that decodes its first row, so that clock takes them from the
    // generator's register. Whether it does is decided a clock ahead.
    (* ram_style = "distributed" *)
    reg [5:0] rotation_table [0:7];

    initial
        for (entry = 0; entry < 8; entry = entry + 1)
            rotation_table[entry] = 6'd0;

    always @(posedge clk120)
        if (rotation_write)
            rotation_table[rotation_block] <= rotation_rows;

    reg       rotation_forward = 1'b0;
    reg [2:0] fetched_rows = 3'd0;      // one-hot

    always @(posedge clk120) begin
        rotation_forward <= rotation_soon && rotation_soon_block == issued_block;
        fetched_rows <= 3'b001 << issued_row;
    end

    wire [5:0] rotation_entry = rotation_forward ? rotation_rows : rotation_table[fetched_block];
    wire [1:0] rotation = ({2{fetched_rows[0]}} & rotation_entry[1:0]) | ({2{fetched_rows[1]}} & rotation_entry[3:2])
                        | ({2{fetched_rows[2]}} & rotation_entry[5:4]);

    reg [3:0] rotation_select = 4'd0;   // one-hot
    reg [1:0] rotation_decoded = 2'd0;

    always @(posedge clk120) begin
        rotation_select <= 4'b0001 << rotation;
        rotation_decoded <= rotation;
    end

    // OFFSET
    // Block b's offsets arrive in phase 126 + b, the earliest arrival of its
    // first row, and are taken from the generator's register in that clock.
    // As for the rotations, that choice and the row are decoded a clock ahead.
    (* ram_style = "distributed" *)
    reg [24:0] offset_table [0:7];      // {line base, row 2, row 1, row 0}

    initial
        for (entry = 0; entry < 8; entry = entry + 1)
            offset_table[entry] = 25'd0;

    always @(posedge clk120)
        if (offset_write)
            offset_table[offset_block] <= {line_base, ahead_rows};

    reg       offset_forward = 1'b0;
    reg [2:0] arrived_rows = 3'd0;      // one-hot

    always @(posedge clk120) begin
        offset_forward <= offset_soon && offset_soon_block == fetched_block;
        arrived_rows <= fetched_rows;
    end

    wire [24:0] offset_entry = offset_forward ? {line_base, ahead_rows} : offset_table[arrived_block];
    wire [5:0]  row_ahead = ({6{arrived_rows[0]}} & offset_entry[5:0]) | ({6{arrived_rows[1]}} & offset_entry[11:6])
                          | ({6{arrived_rows[2]}} & offset_entry[17:12]);
    wire [7:0]  offset = {1'b0, offset_entry[24:18]} + {2'd0, row_ahead};

    // ARRIVAL
    // The row is taken into one of four registers by its rotation and the
    // others are cleared, so the steering to the links is an OR of four.
    reg [95:0] rotated [0:3];

    initial
        for (entry = 0; entry < 4; entry = entry + 1)
            rotated[entry] = 96'd0;

    always @(posedge clk120) begin : arrival
        integer index;
        for (index = 0; index < 4; index = index + 1)
            rotated[index] <= rotation_select[index] && arrived ? list_data[95:0] : 96'd0;
    end

    // CELL STORES
    // Cell m of the list goes to link (offset + m) mod 4, so every link
    // takes at most one cell per list. Each link has a block-RAM store of
    // the bank's cells addressed by cell slot, each with a valid bit. The
    // link reads its slot from every bank's store in the same clock and
    // merges them with an OR, which the store of any other bank leaves
    // alone because it reads zero there. A store is written once per list
    // and read once per clock, so the walk never waits.
    //
    // A list past the cut is written too when its slot is below 32. Its
    // cells have numbers no sent slot reaches, so they are never taken. A
    // slot of 32 or more, at most 48, is not written, so it cannot wrap onto
    // a sent one.
    //
    // Events use the two halves of the store in turn. From the clear, the
    // half of the event before is swept to zero in the clocks in which no
    // list lands, 32 writes in the 56 clocks before that half is written
    // again, of which at most 18 carry lists. A capture only comes sooner
    // after a drop, whose event is sent idle, so every valid event finds its
    // half swept. Power-up leaves every store zero.
    reg       half = 1'b0;                  // half of the captured event
    reg       landed = 1'b0;                // a list is in the rotation registers
    reg       sweeping = 1'b0;
    reg [4:0] sweep_slot = 5'd0;

    always @(posedge clk120) begin
        landed <= !reset120 && arrived;
        if (begin_walk)
            half <= !half;
        if (reset120) begin
            sweeping <= 1'b0;
            sweep_slot <= 5'd0;
        end else if (clear) begin
            sweeping <= 1'b1;
            sweep_slot <= 5'd0;
        end else if (sweeping && !landed) begin
            sweep_slot <= sweep_slot + 5'd1;
            if (sweep_slot == 5'd31)
                sweeping <= 1'b0;
        end
    end

    wire sweep_write = sweeping && !landed;

    generate
        for (link = 0; link < 4; link = link + 1) begin : stores
            wire [1:0] position = link[1:0] - rotation_decoded;    // lane of the list for this link
            wire       used = arrived && {1'b0, position} < list_data[98:96];

            reg       placed = 1'b0;
            reg [7:0] first_cell = 8'd0;        // cell word of the list's first cell

            always @(posedge clk120) begin
                placed <= !reset120 && used;
                if (used)
                    first_cell <= offset;
            end

            // Its low bits are the lane, which was taken from the rotation.
            /* verilator lint_off UNUSEDSIGNAL */
            wire [2:0]  difference = {1'b0, link[1:0]} - {1'b0, first_cell[1:0]};
            /* verilator lint_on UNUSEDSIGNAL */
            wire [5:0]  cell_slot = first_cell[7:2] + {5'd0, difference[2]};
            wire [23:0] cell_data = rotated[0][24*link +: 24] | rotated[1][24*((link + 3) % 4) +: 24]
                                    | rotated[2][24*((link + 2) % 4) +: 24] | rotated[3][24*((link + 1) % 4) +: 24];

            // A sweep write takes the rotation registers, which are zero in
            // a clock without a list.
            wire        write = placed && !cell_slot[5] || sweep_write;
            wire [5:0]  write_address = landed ? {half, cell_slot[4:0]} : {!half, sweep_slot};

            (* ram_style = "block", no_rw_check *)
            reg [24:0] cells [0:63];            // {valid, cell}

            integer index;
            initial
                for (index = 0; index < 64; index = index + 1)
                    cells[index] = 25'd0;

            always @(posedge clk120)
                if (write)
                    cells[write_address] <= {placed, cell_data};

            // READ
            reg [24:0] read_cell;

            always @(posedge clk120) begin
                read_cell <= cells[{half, pull_slot}];
                pulled_hit[link] <= read_cell[24];
                pulled_cell[24*link +: 24] <= read_cell[23:0];
            end
        end
    endgenerate
    // The spare bits of the row are not used.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [8:0] unused_fields = list_data[107:99];
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
