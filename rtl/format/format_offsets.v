// Cell starts of all bins modulo four, which set the lane rotation of the prefetched lists.
module format_offsets (
    input  wire         clk120,
    input  wire [863:0] codes,          // bin b at [3b+2:3b]
    output reg  [575:0] local_offset,   // bin b at [2b+1:2b], start within its octet
    output reg  [71:0]  octet_offset    // octet o at [2o+1:2o], start of the octet
);

    // Only the low two bits of a code count here, since four cells add
    // nothing modulo four.

    // OCTET SCANS
    reg [575:0] local_next;
    reg [71:0]  total_next;
    reg [15:0]  scan;

    always @* begin : octet_scan
        integer octet, level, index, source;
        for (octet = 0; octet < 36; octet = octet + 1) begin
            for (index = 0; index < 8; index = index + 1)
                scan[2*index +: 2] = codes[3*(8*octet + index) +: 2];
            for (level = 0; level < 3; level = level + 1)
                for (index = 0; index < 8; index = index + 1)
                    if (((index >> level) & 1) == 1) begin
                        source = ((index >> level) << level) - 1;
                        scan[2*index +: 2] = scan[2*index +: 2] + scan[2*source +: 2];
                    end
            local_next[16*octet +: 2] = 2'd0;
            for (index = 1; index < 8; index = index + 1)
                local_next[16*octet + 2*index +: 2] = scan[2*(index - 1) +: 2];
            total_next[2*octet +: 2] = scan[14 +: 2];
        end
    end

    reg [71:0] totals;

    always @(posedge clk120) begin
        local_offset <= local_next;
        totals <= total_next;
    end

    // OCTET STARTS
    reg [71:0] sums;
    reg [71:0] starts;

    always @* begin : octet_start_scan
        integer level, index, source;
        sums = totals;
        for (level = 0; level < 6; level = level + 1)
            for (index = 0; index < 36; index = index + 1)
                if (((index >> level) & 1) == 1) begin
                    source = ((index >> level) << level) - 1;
                    sums[2*index +: 2] = sums[2*index +: 2] + sums[2*source +: 2];
                end
        starts = {sums[69:0], 2'd0};
    end

    always @(posedge clk120)
        octet_offset <= starts;

endmodule
