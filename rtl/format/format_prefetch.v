// Prefetch of one bank's non-empty lists into a FIFO split three ways by position.
module format_prefetch (
    input  wire         clk120,
    input  wire         reset120,
    input  wire         start,          // clock of the count capture
    input  wire [53:0]  counts,         // row r at [3r+2:3r]
    input  wire [1:0]   slot,
    input  wire [35:0]  local_offset,   // row r at [2r+1:2r]
    input  wire [35:0]  octet_offset,   // row r at [2r+1:2r]

    // BLOCK RAM
    output reg  [6:0]   list_address,
    input  wire [107:0] list_data,

    // PACKER
    input  wire [11:0]  way_address,    // way w at [4w+3:4w], entry 15 reads zero
    input  wire         bypass,         // take the arriving row in the next clock
    input  wire         hold,           // take it one clock later
    output wire [287:0] way_data,       // way w at [96w+95:96w]
    output reg  [95:0]  hold_data,
    output reg  [95:0]  stage_data
);

    // ROW SEARCH
    wire [17:0] present;
    reg  [17:0] remaining;

    genvar row;
    generate
        for (row = 0; row < 18; row = row + 1) begin : rows
            assign present[row] = |counts[3*row +: 3];
        end
    endgenerate

    wire [17:0] pending = start ? present : remaining;
    wire [17:0] lowest = pending & (~pending + 18'd1);

    reg [4:0] lowest_row;
    always @* begin : row_encode
        integer index;
        lowest_row = 5'd0;
        for (index = 0; index < 18; index = index + 1)
            lowest_row = lowest_row | (lowest[index] ? index[4:0] : 5'd0);
    end

    reg        issued;
    reg [17:0] issued_row;
    reg        fetched;
    reg [17:0] fetched_row;

    always @(posedge clk120) begin
        remaining <= reset120 ? 18'd0 : pending & ~lowest;
        if (|pending)
            list_address <= {slot, lowest_row};
        issued <= !reset120 && |pending;
        issued_row <= lowest;
        fetched <= !reset120 && issued;
        fetched_row <= issued_row;
    end

    // ROTATION AMOUNT
    // The row's cell start modulo four is looked up while the block RAM
    // reads, so the row is rotated as it arrives.
    reg [1:0] local_part;
    reg [1:0] octet_part;

    always @* begin : offset_lookup
        integer index;
        local_part = 2'd0;
        octet_part = 2'd0;
        for (index = 0; index < 18; index = index + 1) begin
            local_part = local_part | (fetched_row[index] ? local_offset[2*index +: 2] : 2'd0);
            octet_part = octet_part | (fetched_row[index] ? octet_offset[2*index +: 2] : 2'd0);
        end
    end

    reg       arrived;
    reg [1:0] rotation;

    always @(posedge clk120) begin
        arrived <= !reset120 && fetched;
        rotation <= local_part + octet_part;
    end

    // Cell q of a list goes to lane (start + q) mod 4, the link that sends it.
    reg [95:0] rotated;
    reg [1:0]  source_lane;
    always @* begin : lane_rotation
        integer lane;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            source_lane = lane[1:0] - rotation;
            rotated[24*lane +: 24] = list_data[24*source_lane +: 24];
        end
    end

    // FIFO WAYS
    reg [1:0] write_way;
    reg [3:0] write_entry;

    always @(posedge clk120)
        if (start) begin
            write_way <= 2'd0;
            write_entry <= 4'd0;
        end else if (arrived) begin
            write_way <= write_way == 2'd2 ? 2'd0 : write_way + 2'd1;
            if (write_way == 2'd2)
                write_entry <= write_entry + 4'd1;
        end

    genvar way;
    generate
        for (way = 0; way < 3; way = way + 1) begin : ways
            (* ram_style = "distributed" *)
            reg [95:0] entries [0:15];

            // Entry 15 is never written, so an idle way reads zero and the
            // packer can merge all ways with an OR.
            integer entry;
            initial
                for (entry = 0; entry < 16; entry = entry + 1)
                    entries[entry] = 96'd0;

            always @(posedge clk120)
                if (arrived && write_way == way)
                    entries[write_entry] <= rotated;

            assign way_data[96*way +: 96] = entries[way_address[4*way +: 4]];
        end
    endgenerate

    // BYPASS
    // A row arriving in clock 126 + o can be read from its way with an
    // address set at the edge after its write, which serves data clock
    // 129 + o on. The bypass register serves data clock 127 + o and the hold
    // register, merged with the ways, data clock 128 + o, so there is no
    // clock in which the row cannot be taken.
    always @(posedge clk120) begin
        stage_data <= bypass ? rotated : 96'd0;
        hold_data <= hold ? rotated : 96'd0;
    end

    // The spare bits and the row's own count are not used, because the
    // captured counts give every list's size.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [11:0] unused_fields = list_data[107:96];
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
