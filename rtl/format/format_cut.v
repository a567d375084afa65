// Cell total of the captured codes, giving the truncation flag, a bound on the cells sent and the block sums.
// Registers take their start values in the declaration, which Icarus applies
// ahead of a clock edge at time zero, where an initial block may come too late.
/* verilator lint_off PROCASSINIT */
module format_cut (
    input  wire         clk120,
    input  wire [863:0] codes,          // bin b at [3b+2:3b], the copy taken in phase 121
    output reg  [47:0]  block_sums = 48'd0, // block b (bins 48b to 48b+47) at [8b+7:8b], codes of three clocks before
    output reg          truncation = 1'b0,  // the event holds more than 100 cells
    output reg  [6:0]   kept_bound = 7'd0   // cells sent, exact unless truncated (then 100), a clock after the flag
);

    // The total has its own adder tree so that the flag is ready for frame
    // word 1, four clocks after the capture, and the bound for word 2. Its
    // copy of the codes comes a clock ahead of the capture.

    // QUAD SUMS
    reg [359:0] quad_sum = 360'd0;               // quad q at [5q+4:5q]

    always @(posedge clk120) begin : quad_adder
        integer quad;
        reg [3:0] pair_low, pair_high;
        for (quad = 0; quad < 72; quad = quad + 1) begin
            pair_low = {1'b0, codes[12*quad +: 3]} + {1'b0, codes[12*quad + 3 +: 3]};
            pair_high = {1'b0, codes[12*quad + 6 +: 3]} + {1'b0, codes[12*quad + 9 +: 3]};
            quad_sum[5*quad +: 5] <= {1'b0, pair_low} + {1'b0, pair_high};
        end
    end

    // OCTET SUMS
    reg [215:0] octet_sum = 216'd0;              // octet o at [6o+5:6o]

    always @(posedge clk120) begin : octet_adder
        integer octet;
        for (octet = 0; octet < 36; octet = octet + 1)
            octet_sum[6*octet +: 6] <= {1'b0, quad_sum[10*octet +: 5]} + {1'b0, quad_sum[10*octet + 5 +: 5]};
    end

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
    reg  [10:0] total_sum = 11'd0;

    // The bound is needed a clock after the flag, so it is taken from a
    // registered total.
    always @(posedge clk120) begin
        truncation <= total > 11'd100;
        total_sum <= total;
        kept_bound <= total_sum > 11'd100 ? 7'd100 : total_sum[6:0];
    end

endmodule
