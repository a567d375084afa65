// List reader of one bank: walks its non-empty rows, places their cells by offset and stores them per output link.
// Registers take their start values in the declaration, which Icarus applies
// ahead of a clock edge at time zero, where an initial block may come too late.
/* verilator lint_off PROCASSINIT */

`ifdef SYNTHESIS
`include "format_ebr.vh"
`endif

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
    input  wire [5:0]   first_ahead,    // cells ahead of the first non-empty row of the block

    // BLOCK RAM
    output reg  [6:0]   list_address = 7'd0,    // {slot, row}
    input  wire [107:0] list_data,

    // LINK PULL
    input  wire [4:0]   pull_slot,      // the cell slot every link reads in this clock
    output wire [3:0]   pulled_hit,     // link l read a cell of this bank two clocks before
    output wire [95:0]  pulled_cell     // link l at [24l+23:24l], zero unless hit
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
    reg [2:0] issued_block = 3'd0, fetched_block = 3'd0;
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
    end

    integer entry;

    // ROTATION
    // The table is read in the issue clock, and a write in that clock is
    // taken from the generator's register. Block b's rotations arrive in
    // phase 125 + b, which can be the clock that decodes its first row, so
    // that clock takes them from the register again. Whether it does is
    // decided with the read.
    (* ram_style = "distributed" *)
    reg [5:0] rotation_table [0:7];

    initial
        for (entry = 0; entry < 8; entry = entry + 1)
            rotation_table[entry] = 6'd0;

    always @(posedge clk120)
        if (rotation_write)
            rotation_table[rotation_block] <= rotation_rows;

    wire [5:0] rotation_entry = rotation_write && rotation_block == issued_block ? rotation_rows
                                                                              : rotation_table[issued_block];
    wire       rotation_late = rotation_soon && rotation_soon_block == issued_block;

    reg [2:0] fetched_rows = 3'd0;      // one-hot
    reg [2:0] rotation_forward = 3'd0;  // one-hot row taken from the generator
    reg [1:0] rotation_held = 2'd0;     // zero when forwarded

    always @(posedge clk120) begin
        fetched_rows <= 3'b001 << issued_row;
        rotation_forward <= rotation_late ? 3'b001 << issued_row : 3'b000;
        rotation_held <= rotation_late ? 2'd0 : rotation_entry[2*issued_row +: 2];
    end

    wire [1:0] rotation = ({2{rotation_forward[0]}} & rotation_rows[1:0]) | ({2{rotation_forward[1]}} & rotation_rows[3:2])
                        | ({2{rotation_forward[2]}} & rotation_rows[5:4]) | rotation_held;

    reg [3:0] rotation_select = 4'd0;   // one-hot
    reg [1:0] rotation_decoded = 2'd0;

    always @(posedge clk120) begin
        rotation_select <= 4'b0001 << rotation;
        rotation_decoded <= rotation;
    end

    // OFFSET
    // Read a clock ahead in the same way. Block b's offsets arrive in phase
    // 126 + b, the earliest arrival of its first row, and are taken from the
    // generator's registers in that clock. Only the first row of a block can
    // arrive that early, so the generator's cells ahead of the bank's first
    // row serve there, and a second adder keeps the row select and the
    // register choice off that path.
    (* ram_style = "distributed" *)
    reg [24:0] offset_table [0:7];      // {line base, row 2, row 1, row 0}

    initial
        for (entry = 0; entry < 8; entry = entry + 1)
            offset_table[entry] = 25'd0;

    always @(posedge clk120)
        if (offset_write)
            offset_table[offset_block] <= {line_base, ahead_rows};

    wire [24:0] offset_entry = offset_write && offset_block == fetched_block ? {line_base, ahead_rows}
                                                                             : offset_table[fetched_block];

    reg       offset_forward = 1'b0;
    reg [6:0] base_held = 7'd0;
    reg [5:0] ahead_held = 6'd0;

    always @(posedge clk120) begin
        offset_forward <= offset_soon && offset_soon_block == fetched_block;
        base_held <= offset_entry[24:18];
        ahead_held <= ({6{fetched_rows[0]}} & offset_entry[5:0]) | ({6{fetched_rows[1]}} & offset_entry[11:6])
                      | ({6{fetched_rows[2]}} & offset_entry[17:12]);
    end

    wire [7:0] forward_offset = {1'b0, line_base} + {2'd0, first_ahead};
    wire [7:0] held_offset = {1'b0, base_held} + {2'd0, ahead_held};
    wire [7:0] offset = offset_forward ? forward_offset : held_offset;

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

            // The link's cell of the list is in the slot of the first cell
            // word when the link is at or above that word's lane, and in the
            // next slot otherwise. The step is taken from the low sum bits,
            // which leave the adder first.
            reg       placed = 1'b0;
            reg [5:0] first_slot = 6'd0;
            reg       slot_step = 1'b0;

            /* verilator lint_off UNUSEDSIGNAL */
            wire [2:0] difference = {1'b0, link[1:0]} - {1'b0, offset[1:0]};
            /* verilator lint_on UNUSEDSIGNAL */

            always @(posedge clk120) begin
                placed <= !reset120 && used;
                if (used) begin
                    first_slot <= offset[7:2];
                    slot_step <= difference[2];
                end
            end

            wire [5:0]  cell_slot = first_slot + {5'd0, slot_step};
            wire [23:0] cell_data = rotated[0][24*link +: 24] | rotated[1][24*((link + 3) % 4) +: 24]
                                    | rotated[2][24*((link + 2) % 4) +: 24] | rotated[3][24*((link + 1) % 4) +: 24];

            // A sweep write takes the rotation registers, which are zero in
            // a clock without a list.
            wire        write = placed && !cell_slot[5] || sweep_write;
            wire [5:0]  write_address = landed ? {half, cell_slot[4:0]} : {!half, sweep_slot};

            wire [24:0] store_data = {placed, cell_data};     // {valid, cell}
            wire [24:0] store_read;
            wire [5:0]  read_address = {half, pull_slot};

`ifdef SYNTHESIS

            // The block RAM is instantiated to use its output register, which
            // yosys does not infer. Without it the 4.3 ns clock-to-out leaves
            // too little of the period for the route to the framers. Port A
            // writes 36 bits and port B reads them. Both output registers are
            // set, because the 36-bit read also comes out on the pins of port A.
            /* verilator lint_off PINCONNECTEMPTY */
            DP16KD #(
                .DATA_WIDTH_A        (36),
                .DATA_WIDTH_B        (36),
                .REGMODE_A           ("OUTREG"),
                .REGMODE_B           ("OUTREG"),
                .RESETMODE           ("SYNC"),
                .ASYNC_RESET_RELEASE ("SYNC"),
                .CSDECODE_A          ("0b000"),
                .CSDECODE_B          ("0b000"),
                .WRITEMODE_A         ("NORMAL"),
                .WRITEMODE_B         ("NORMAL"),
                .GSR                 ("DISABLED")
            ) cells (
                .CLKA  (clk120), .CEA (1'b1), .OCEA (1'b1), .WEA (1'b1), .RSTA (1'b0),
                .CSA0  (1'b0), .CSA1 (1'b0), .CSA2 (1'b0),
                .ADA0  (write), .ADA1 (write), .ADA2 (write), .ADA3 (1'b0), .ADA4 (1'b0),
                .ADA5  (write_address[0]), .ADA6 (write_address[1]), .ADA7 (write_address[2]),
                .ADA8  (write_address[3]), .ADA9 (write_address[4]), .ADA10 (write_address[5]),
                .ADA11 (1'b0), .ADA12 (1'b0), .ADA13 (1'b0),
                .DIA0  (store_data[0]), .DIA1  (store_data[1]), .DIA2  (store_data[2]), .DIA3  (store_data[3]), .DIA4  (store_data[4]), .DIA5  (store_data[5]),
                .DIA6  (store_data[6]), .DIA7  (store_data[7]), .DIA8  (store_data[8]), .DIA9  (store_data[9]), .DIA10 (store_data[10]), .DIA11 (store_data[11]),
                .DIA12 (store_data[12]), .DIA13 (store_data[13]), .DIA14 (store_data[14]), .DIA15 (store_data[15]), .DIA16 (store_data[16]), .DIA17 (store_data[17]),
                .DIB0  (store_data[18]), .DIB1  (store_data[19]), .DIB2  (store_data[20]), .DIB3  (store_data[21]), .DIB4  (store_data[22]), .DIB5  (store_data[23]),
                .DIB6  (store_data[24]), .DIB7  (1'b0), .DIB8  (1'b0), .DIB9  (1'b0), .DIB10 (1'b0), .DIB11 (1'b0),
                .DIB12 (1'b0), .DIB13 (1'b0), .DIB14 (1'b0), .DIB15 (1'b0), .DIB16 (1'b0), .DIB17 (1'b0),
                .DOA0  (store_read[0]), .DOA1  (store_read[1]), .DOA2  (store_read[2]), .DOA3  (store_read[3]), .DOA4  (store_read[4]), .DOA5  (store_read[5]),
                .DOA6  (store_read[6]), .DOA7  (store_read[7]), .DOA8  (store_read[8]), .DOA9  (store_read[9]), .DOA10 (store_read[10]), .DOA11 (store_read[11]),
                .DOA12 (store_read[12]), .DOA13 (store_read[13]), .DOA14 (store_read[14]), .DOA15 (store_read[15]), .DOA16 (store_read[16]), .DOA17 (store_read[17]),
                .CLKB  (clk120), .CEB (1'b1), .OCEB (1'b1), .WEB (1'b0), .RSTB (1'b0),
                .CSB0  (1'b0), .CSB1 (1'b0), .CSB2 (1'b0),
                .ADB0  (1'b0), .ADB1 (1'b0), .ADB2 (1'b0), .ADB3 (1'b0), .ADB4 (1'b0),
                .ADB5  (read_address[0]), .ADB6 (read_address[1]), .ADB7 (read_address[2]),
                .ADB8  (read_address[3]), .ADB9 (read_address[4]), .ADB10 (read_address[5]),
                .ADB11 (1'b0), .ADB12 (1'b0), .ADB13 (1'b0),
                .DOB0  (store_read[18]), .DOB1  (store_read[19]), .DOB2  (store_read[20]), .DOB3  (store_read[21]), .DOB4  (store_read[22]), .DOB5  (store_read[23]),
                .DOB6  (store_read[24]), .DOB7  (), .DOB8  (), .DOB9  (), .DOB10 (), .DOB11 (),
                .DOB12 (), .DOB13 (), .DOB14 (), .DOB15 (), .DOB16 (), .DOB17 ()
            );
            /* verilator lint_on PINCONNECTEMPTY */

`else

            reg [24:0] cells [0:63];
            reg [24:0] read_cell = 25'd0;
            reg [24:0] read_out = 25'd0;

            integer index;
            initial
                for (index = 0; index < 64; index = index + 1)
                    cells[index] = 25'd0;

            always @(posedge clk120)
                if (write)
                    cells[write_address] <= store_data;

            // READ PORT AND OUTPUT REGISTER
            always @(posedge clk120) begin
                read_cell <= cells[read_address];
                read_out <= read_cell;
            end

            assign store_read = read_out;

`endif

            assign pulled_hit[link] = store_read[24];
            assign pulled_cell[24*link +: 24] = store_read[23:0];
        end
    endgenerate
    // The spare bits of the row are not used.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [8:0] unused_fields = list_data[107:99];
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
