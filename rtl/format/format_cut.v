// Cell total of the captured codes, giving the truncation flag, a bound on the cells sent and the block sums.
// Registers take their start values in the declaration, which Icarus applies
// ahead of a clock edge at time zero, where an initial block may come too late.
/* verilator lint_off PROCASSINIT */
module format_cut (
    input  wire         clk120,
    input  wire [863:0] codes,          // bin b at [3b+2:3b]
    output reg  [47:0]  block_sums = 48'd0, // block b (bins 48b to 48b+47) at [8b+7:8b], codes of two clocks before
    output reg          truncation = 1'b0,  // the event holds more than 100 cells
    output reg  [6:0]   kept_bound = 7'd0   // cells sent, exact unless truncated (then 100)
);

    // The total has its own adder tree so that the flag is ready for frame
    // word 1, four clocks after the capture.

    // OCTET SUMS
    reg [215:0] octet_sum = 216'd0;              // octet o at [6o+5:6o]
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

    // BLOCK SUMS
    always @(posedge clk120) begin : block_adder
        integer block;
        reg [6:0] first, second, third;
        for (block = 0; block < 6; block = block + 1) begin
            first = {1'b0, octet_sum[6*(6*block) +: 6]} + {1'b0, octet_sum[6*(6*block + 1) +: 6]};
            second = {1'b0, octet_sum[6*(6*block + 2) +: 6]} + {1'b0, octet_sum[6*(6*block + 3) +: 6]};
            third = {1'b0, octet_sum[6*(6*block + 4) +: 6]} + {1'b0, octet_sum[6*(6*block + 5) +: 6]};
            block_sums[8*block +: 8] <= ({1'b0, first} + {1'b0, second}) + {1'b0, third};
        end
    end

    // TOTAL
    reg [9:0] total_low = 10'd0;                // blocks 0 to 2
    reg [9:0] total_high = 10'd0;               // blocks 3 to 5

    always @(posedge clk120) begin
        total_low <= ({2'd0, block_sums[7:0]} + {2'd0, block_sums[15:8]}) + {2'd0, block_sums[23:16]};
        total_high <= ({2'd0, block_sums[31:24]} + {2'd0, block_sums[39:32]}) + {2'd0, block_sums[47:40]};
    end

    wire [10:0] total = {1'b0, total_low} + {1'b0, total_high};

    always @(posedge clk120) begin
        truncation <= total > 11'd100;
        kept_bound <= total > 11'd100 ? 7'd100 : total[6:0];
    end

endmodule
