// List packer: takes up to three lists and four cells per clock in bin order and steers their rows to the cell buffers.
module format_packer (
    input  wire         clk120,
    input  wire         reset120,
    input  wire         start,          // clock of the count capture
    input  wire         parity,         // cell buffer half of the event

    // LIST QUEUE
    output wire [11:0]  queue_address,  // way w at [4w+3:4w]
    input  wire [56:0]  queue_data,     // way w at [19w+18:19w], {bank, ordinal, first cell, count}
    input  wire [6:0]   produced,
    input  wire         finished,
    output reg  [6:0]   taken,

    // PREFETCH FIFOS
    output reg  [191:0] way_address,    // bank b, way w at [12b+4w+3:12b+4w]
    output reg  [15:0]  bypass,
    output reg  [15:0]  hold,

    // CELL BUFFERS
    output reg  [3:0]   cell_write,     // link l
    output reg  [19:0]  cell_index,     // link l at [5l+4:5l], link word minus 9
    output reg          cell_parity,
    output reg  [13:0]  written         // parity p at [7p+6:7p], cells in the buffer
);

    // A decision in clock t moves its lists in data clock t+3. Row o of a
    // bank arrives in clock 126 + o and can be moved from data clock 127 + o
    // on: by the bypass register in 127 + o, the hold register in 128 + o,
    // and from its way after that.

    localparam [3:0] EMPTY_ENTRY = 4'd15;

    // CLOCK COUNT
    reg [5:0] elapsed;                  // clocks since the capture clock

    always @(posedge clk120)
        if (start)
            elapsed <= 6'd1;
        else if (elapsed != 6'd63)
            elapsed <= elapsed + 6'd1;

    // QUEUE READ
    // The window holds lists taken..taken+2. The queue supplies the next
    // three, or the first three before the window is loaded.
    reg       loaded;
    reg [3:0] taken_entry;              // taken div 3, modulo 16
    reg [1:0] taken_way;                // taken mod 3
    reg [6:0] queued;                   // entries a clock old past the lists taken
    reg       finished_seen;
    wire [1:0] shift;

    genvar way_index;
    generate
        for (way_index = 0; way_index < 3; way_index = way_index + 1) begin : reads
            assign queue_address[4*way_index +: 4] = taken_entry + {3'd0, way_index < taken_way}
                                                     + {3'd0, loaded};
        end
    endgenerate

    // The count of queued lists moves by the lists produced and taken, so
    // the presence of the next three lists is known from a register.
    wire [6:0] queued_base = produced - taken;
    reg  [6:0] queued_next;

    always @* begin
        case (shift)
            2'd0:    queued_next = queued_base;
            2'd1:    queued_next = queued_base - 7'd1;
            2'd2:    queued_next = queued_base - 7'd2;
            default: queued_next = queued_base - 7'd3;
        endcase
    end

    always @(posedge clk120) begin
        queued <= start ? 7'd0 : queued_next;
        finished_seen <= !start && finished;
    end

    reg [56:0] next_lists;              // list i after the window at [19i+18:19i]
    reg [2:0]  next_present;
    reg [2:0]  next_usable;             // present, or known to be past the last list
    reg [2:0]  next_way;

    always @* begin : queue_order
        integer source;
        for (source = 0; source < 3; source = source + 1) begin
            next_way = {1'b0, taken_way} + source[2:0];
            if (next_way >= 3'd3)
                next_way = next_way - 3'd3;
            next_lists[19*source +: 19] = queue_data[19*next_way +: 19];
            next_present[source] = loaded ? queued > 7'd3 + source[6:0] : queued > source[6:0];
            next_usable[source] = next_present[source] || finished_seen;
        end
    end

    // WINDOW
    reg [56:0] window;                  // slot s at [19s+18:19s]
    reg [2:0]  window_present;
    reg [2:0]  window_ready;            // available in this clock's data clock
    reg        fit_two;                 // slots 0 and 1 hold at most four cells
    reg        fit_three;

    wire [2:0] count0 = window[2:0];
    wire [2:0] count1 = window[21:19];
    wire [2:0] count2 = window[40:38];

    // DECISION
    // A single list is always taken, so a count above four cannot stall.
    wire take0 = loaded && window_present[0] && window_ready[0];
    wire take1 = take0 && window_present[1] && window_ready[1] && fit_two;
    wire take2 = take1 && window_present[2] && window_ready[2] && fit_three;

    // The window may only move over lists the queue already holds.
    wire usable1 = next_usable[0];
    wire usable2 = usable1 && next_usable[1];
    wire usable3 = usable2 && next_usable[2];
    wire [2:0] moved = {take2 && usable3, take1 && usable2, take0 && usable1};
    assign shift = {1'b0, moved[0]} + {1'b0, moved[1]} + {1'b0, moved[2]};

    // NEXT WINDOW
    // Readiness and cell sums are formed for every possible shift ahead of
    // the shift itself, which keeps them off the decision path.
    reg [113:0] candidates;             // window then queue, list i at [19i+18:19i]
    reg [5:0]   candidate_present;
    reg [5:0]   candidate_ready;
    reg [3:0]   candidate_fit_two;      // lists k and k+1 hold at most four cells
    reg [3:0]   candidate_fit_three;
    reg [56:0]  window_next;
    reg [2:0]   present_next;
    reg [2:0]   ready_next;
    reg         fit_two_next;
    reg         fit_three_next;
    reg [4:0]   ordinal;
    reg [3:0]   pair_cells;
    reg [4:0]   triple_cells;

    always @* begin : window_shift
        integer source;
        candidates = {next_lists, window};
        candidate_present = {next_present, window_present};
        for (source = 0; source < 6; source = source + 1) begin
            ordinal = candidates[19*source + 10 +: 5];
            candidate_ready[source] = {1'b0, ordinal} <= elapsed;
        end
        for (source = 0; source < 4; source = source + 1) begin
            pair_cells = {1'b0, candidates[19*source +: 3]} + {1'b0, candidates[19*(source + 1) +: 3]};
            triple_cells = {1'b0, pair_cells} + {2'd0, candidates[19*(source + 2) +: 3]};
            candidate_fit_two[source] = pair_cells <= 4'd4;
            candidate_fit_three[source] = triple_cells <= 5'd4;
        end
        case (loaded ? shift : 2'd3)
            2'd0: begin
                window_next = candidates[56:0];
                present_next = candidate_present[2:0];
                ready_next = candidate_ready[2:0];
                fit_two_next = candidate_fit_two[0];
                fit_three_next = candidate_fit_three[0];
            end
            2'd1: begin
                window_next = candidates[75:19];
                present_next = candidate_present[3:1];
                ready_next = candidate_ready[3:1];
                fit_two_next = candidate_fit_two[1];
                fit_three_next = candidate_fit_three[1];
            end
            2'd2: begin
                window_next = candidates[94:38];
                present_next = candidate_present[4:2];
                ready_next = candidate_ready[4:2];
                fit_two_next = candidate_fit_two[2];
                fit_three_next = candidate_fit_three[2];
            end
            default: begin
                window_next = candidates[113:57];
                present_next = candidate_present[5:3];
                ready_next = candidate_ready[5:3];
                fit_two_next = candidate_fit_two[3];
                fit_three_next = candidate_fit_three[3];
            end
        endcase
    end

    wire [2:0] taken_sum = {1'b0, taken_way} + {1'b0, shift};
    wire [1:0] taken_wrap = taken_sum[1:0] - 2'd3;

    // Before the window is loaded it takes the first three lists every
    // clock, and keeps them once all three are in the queue.
    always @(posedge clk120) begin
        window <= window_next;
        window_ready <= ready_next;
        fit_two <= fit_two_next;
        fit_three <= fit_three_next;
    end

    always @(posedge clk120)
        if (reset120 || start) begin
            loaded <= 1'b0;
            taken <= 7'd0;
            taken_entry <= 4'd0;
            taken_way <= 2'd0;
            window_present <= 3'd0;
        end else begin
            if (!loaded)
                loaded <= &next_usable;
            window_present <= present_next;
            taken <= taken + {5'd0, shift};
            if (taken_sum >= 3'd3) begin
                taken_way <= taken_wrap;
                taken_entry <= taken_entry + 4'd1;
            end else
                taken_way <= taken_sum[1:0];
        end

    // TAKE RECORD
    reg [2:0]  take_slot;
    reg [11:0] take_bank;               // slot s at [4s+3:4s]
    reg [14:0] take_ordinal;            // slot s at [5s+4:5s]
    reg [2:0]  take_bypass;
    reg [2:0]  take_hold;
    reg [6:0]  take_first;
    reg [2:0]  take_cells;
    reg        take_parity;

    always @(posedge clk120) begin : take_fields
        integer slot;
        take_slot <= reset120 ? 3'd0 : moved;
        for (slot = 0; slot < 3; slot = slot + 1) begin
            take_bank[4*slot +: 4] <= window[19*slot + 15 +: 4];
            take_ordinal[5*slot +: 5] <= window[19*slot + 10 +: 5];
            take_bypass[slot] <= {1'b0, window[19*slot + 10 +: 5]} + 6'd1 == elapsed;
            take_hold[slot] <= {1'b0, window[19*slot + 10 +: 5]} + 6'd2 == elapsed;
        end
        take_first <= window[9:3];
        take_cells <= (moved[0] ? count0 : 3'd0) + (moved[1] ? count1 : 3'd0) + (moved[2] ? count2 : 3'd0);
        take_parity <= parity;
    end

    // WAY READS AND BYPASS
    // The hold register loads at the next edge, so its enable leaves here
    // without a register.
    function automatic [5:0] row_place;           // {entry, way} of a FIFO position
        input [4:0] row;
        case (row)
            5'd0:    row_place = {4'd0, 2'd0};
            5'd1:    row_place = {4'd0, 2'd1};
            5'd2:    row_place = {4'd0, 2'd2};
            5'd3:    row_place = {4'd1, 2'd0};
            5'd4:    row_place = {4'd1, 2'd1};
            5'd5:    row_place = {4'd1, 2'd2};
            5'd6:    row_place = {4'd2, 2'd0};
            5'd7:    row_place = {4'd2, 2'd1};
            5'd8:    row_place = {4'd2, 2'd2};
            5'd9:    row_place = {4'd3, 2'd0};
            5'd10:   row_place = {4'd3, 2'd1};
            5'd11:   row_place = {4'd3, 2'd2};
            5'd12:   row_place = {4'd4, 2'd0};
            5'd13:   row_place = {4'd4, 2'd1};
            5'd14:   row_place = {4'd4, 2'd2};
            5'd15:   row_place = {4'd5, 2'd0};
            5'd16:   row_place = {4'd5, 2'd1};
            default: row_place = {4'd5, 2'd2};
        endcase
    endfunction

    wire [17:0] take_place = {row_place(take_ordinal[14:10]), row_place(take_ordinal[9:5]),
                              row_place(take_ordinal[4:0])};
    wire [2:0]  from_way = take_slot & ~take_bypass & ~take_hold;
    wire [2:0]  from_bypass = take_slot & take_bypass;
    wire [2:0]  from_hold = take_slot & take_hold;

    wire [191:0] address_next;
    wire [15:0]  bypass_next;

    genvar bank_index, way_number;
    generate
        for (bank_index = 0; bank_index < 16; bank_index = bank_index + 1) begin : bank_controls
            wire [2:0] bank_match;
            assign bank_match[0] = take_bank[3:0] == bank_index;
            assign bank_match[1] = take_bank[7:4] == bank_index;
            assign bank_match[2] = take_bank[11:8] == bank_index;

            assign bypass_next[bank_index] = |(from_bypass & bank_match);
            always @*
                hold[bank_index] = |(from_hold & bank_match);

            for (way_number = 0; way_number < 3; way_number = way_number + 1) begin : way_controls
                wire [2:0] pick;
                assign pick[0] = from_way[0] && bank_match[0] && take_place[1:0] == way_number;
                assign pick[1] = from_way[1] && bank_match[1] && take_place[7:6] == way_number;
                assign pick[2] = from_way[2] && bank_match[2] && take_place[13:12] == way_number;
                assign address_next[12*bank_index + 4*way_number +: 4] =
                    pick[0] ? take_place[5:2] : pick[1] ? take_place[11:8] : pick[2] ? take_place[17:14] : EMPTY_ENTRY;
            end
        end
    endgenerate

    always @(posedge clk120) begin
        way_address <= address_next;
        bypass <= reset120 ? 16'd0 : bypass_next;
    end

    // CELL WRITES
    // The cells of one clock are consecutive, so each link takes at most one.
    reg [3:0]  link_write_next;
    reg [19:0] link_index_next;
    reg [1:0]  offset;

    always @* begin : cell_targets
        integer link;
        for (link = 0; link < 4; link = link + 1) begin
            offset = link[1:0] - take_first[1:0];
            link_write_next[link] = {1'b0, offset} < take_cells;
            link_index_next[5*link +: 5] = take_first[6:2] + {4'd0, link[1:0] < take_first[1:0]};
        end
    end

    reg [3:0]  link_write;
    reg [19:0] link_index;
    reg        link_parity;
    reg [6:0]  link_end;
    reg [6:0]  buffer_end;
    reg        buffer_parity;
    reg        buffer_update;

    always @(posedge clk120) begin
        link_write <= reset120 ? 4'd0 : link_write_next;
        link_index <= link_index_next;
        link_parity <= take_parity;
        link_end <= take_first + {4'd0, take_cells};

        cell_write <= reset120 ? 4'd0 : link_write;
        cell_index <= link_index;
        cell_parity <= link_parity;
        buffer_end <= link_end;
        buffer_parity <= link_parity;
        buffer_update <= !reset120 && |link_write;
    end

    // CELLS WRITTEN
    // The count moves at the edge that writes the buffers.
    always @(posedge clk120) begin
        if (start)
            written[7*parity +: 7] <= 7'd0;
        if (buffer_update && !(start && buffer_parity == parity))
            written[7*buffer_parity +: 7] <= buffer_end;
    end

endmodule
