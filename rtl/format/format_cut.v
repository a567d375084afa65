// Cell sums of the captured codes, giving the truncation flag and the room left for each header octet.
module format_cut (
    input  wire         clk120,
    input  wire [863:0] codes,          // bin b at [3b+2:3b]
    output reg  [251:0] room,           // octet o at [7o+6:7o], {spent, cells left up to 63}
    output reg          truncation,     // the event holds more than 100 cells
    output reg  [6:0]   kept_bound      // cells sent, exact unless truncated (then 100)
);

    // Octets are grouped four to a group. Groups 0 and 1 feed the first two
    // header words, which are needed early, so their rooms are formed from
    // partial sums two and one clocks ahead of the rest. Sums past 100 only
    // mark an octet as spent, so they saturate at 255.

    function automatic [6:0] room_of;
        input [7:0] ahead_cells;        // cells kept ahead of the octet
        begin
            if (ahead_cells > 8'd100)
                room_of = {1'b1, 6'd0};
            else if (ahead_cells < 8'd37)
                room_of = {1'b0, 6'd63};
            else
                room_of = 7'd100 - ahead_cells[6:0];
        end
    endfunction

    function automatic [7:0] saturated_sum;
        input [7:0] first;
        input [7:0] second;
        reg   [8:0] sum;
        begin
            sum = {1'b0, first} + {1'b0, second};
            saturated_sum = sum[8] ? 8'd255 : sum[7:0];
        end
    endfunction

    // OCTET SUMS
    reg [215:0] octet_sum;              // octet o at [6o+5:6o]
    reg [215:0] octet_sum_next;

    always @* begin : octet_adder
        integer octet, pair;
        reg [15:0] pairs;
        reg [9:0]  quads;
        for (octet = 0; octet < 36; octet = octet + 1) begin
            for (pair = 0; pair < 4; pair = pair + 1)
                pairs[4*pair +: 4] = {1'b0, codes[3*(8*octet + 2*pair) +: 3]}
                                     + {1'b0, codes[3*(8*octet + 2*pair + 1) +: 3]};
            quads[4:0] = {1'b0, pairs[3:0]} + {1'b0, pairs[7:4]};
            quads[9:5] = {1'b0, pairs[11:8]} + {1'b0, pairs[15:12]};
            octet_sum_next[6*octet +: 6] = {1'b0, quads[4:0]} + {1'b0, quads[9:5]};
        end
    end

    always @(posedge clk120)
        octet_sum <= octet_sum_next;

    // GROUP SUMS
    reg [287:0] ahead;                  // octet o at [8o+7:8o], cells before it in its group
    reg [71:0]  group_sum;              // group g at [8g+7:8g]
    reg [287:0] ahead_next;
    reg [71:0]  group_sum_next;

    always @* begin : group_adder
        integer group;
        reg [7:0] first, second, third, fourth, first_two;
        for (group = 0; group < 9; group = group + 1) begin
            first = {2'd0, octet_sum[6*(4*group) +: 6]};
            second = {2'd0, octet_sum[6*(4*group + 1) +: 6]};
            third = {2'd0, octet_sum[6*(4*group + 2) +: 6]};
            fourth = {2'd0, octet_sum[6*(4*group + 3) +: 6]};
            first_two = first + second;
            ahead_next[32*group +: 8] = 8'd0;
            ahead_next[32*group + 8 +: 8] = first;
            ahead_next[32*group + 16 +: 8] = first_two;
            ahead_next[32*group + 24 +: 8] = first_two + third;
            group_sum_next[8*group +: 8] = first_two + third + fourth;
        end
    end

    always @(posedge clk120) begin
        ahead <= ahead_next;
        group_sum <= group_sum_next;
    end

    // GROUP STARTS
    reg [71:0]  scan;                   // group g at [8g+7:8g], inclusive
    reg [71:0]  scan_half;
    reg [71:0]  scan_full;
    reg [287:0] ahead_late;
    reg [287:0] ahead_last;
    reg [31:0]  second_group;           // group 1 octets, cells kept ahead of each

    always @* begin : group_scan_low
        integer group, level, source;
        scan = group_sum;
        for (level = 0; level < 2; level = level + 1)
            for (group = 0; group < 9; group = group + 1)
                if (((group >> level) & 1) == 1) begin
                    source = ((group >> level) << level) - 1;
                    scan[8*group +: 8] = saturated_sum(scan[8*group +: 8], scan[8*source +: 8]);
                end
    end

    always @(posedge clk120) begin : first_rooms
        integer index;
        scan_half <= scan;
        ahead_late <= ahead;
        ahead_last <= ahead_late;
        for (index = 0; index < 4; index = index + 1) begin
            second_group[8*index +: 8] <= saturated_sum(group_sum[7:0], ahead[8*(4 + index) +: 8]);
            room[7*index +: 7] <= room_of(ahead[8*index +: 8]);
        end
    end

    always @* begin : group_scan_high
        integer group, level, source;
        scan_full = scan_half;
        for (level = 2; level < 4; level = level + 1)
            for (group = 0; group < 9; group = group + 1)
                if (((group >> level) & 1) == 1) begin
                    source = ((group >> level) << level) - 1;
                    scan_full[8*group +: 8] = saturated_sum(scan_full[8*group +: 8], scan_full[8*source +: 8]);
                end
    end

    // TOTAL
    // The total takes its own adder tree, without saturation, so the
    // truncation flag is ready for frame word 1.
    reg [10:0] total_low;               // groups 0 to 3
    reg [10:0] total_high;              // groups 4 to 8

    always @(posedge clk120) begin
        total_low <= ({3'd0, group_sum[7:0]} + {3'd0, group_sum[15:8]})
                     + ({3'd0, group_sum[23:16]} + {3'd0, group_sum[31:24]});
        total_high <= ({3'd0, group_sum[39:32]} + {3'd0, group_sum[47:40]})
                      + ({3'd0, group_sum[55:48]} + {3'd0, group_sum[63:56]}) + {3'd0, group_sum[71:64]};
    end

    wire [10:0] total = total_low + total_high;

    // LATE ROOMS
    reg [71:0] group_end;

    always @(posedge clk120) begin : second_rooms
        integer index;
        group_end <= scan_full;
        truncation <= total > 11'd100;
        kept_bound <= total > 11'd100 ? 7'd100 : total[6:0];
        for (index = 0; index < 4; index = index + 1)
            room[7*(4 + index) +: 7] <= room_of(second_group[8*index +: 8]);
    end

    always @(posedge clk120) begin : late_rooms
        integer octet;
        for (octet = 8; octet < 36; octet = octet + 1)
            room[7*octet +: 7] <= room_of(saturated_sum(group_end[8*(octet/4 - 1) +: 8], ahead_last[8*octet +: 8]));
    end

endmodule
