// Clock-crossing case for the crossing check, with an optional long clk120 to clk80 path.
module crossing_pair #(
    parameter integer LONG_PATH = 1,
    parameter integer CHAIN_LUTS = 32
) (
    input  wire clk_reference,           // 40 MHz
    input  wire stimulus,
    output wire result80,
    output wire result120
);

    // CLOCKS
    wire clk120, clk80, locked;

    /* verilator lint_off PINCONNECTEMPTY */
    pll_main pll (
        .clk_reference (clk_reference),
        .reset         (1'b0),
        .clk240        (),
        .clk120        (clk120),
        .clk80         (clk80),
        .clk40         (),
        .locked        (locked)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // CLK120 SOURCES
    reg [15:0] count120;
    reg [1:0]  source;

    always @(posedge clk120) begin
        count120 <= count120 + 16'd1;
        source <= {source[0], stimulus};
    end

    // CLK80 SOURCE
    reg [15:0] count80;

    always @(posedge clk80)
        count80 <= count80 + 16'd1;

    // SHORT TRANSFERS
    reg toggle_sample;
    reg count_sample;

    always @(posedge clk80)
        toggle_sample <= count120[0];

    always @(posedge clk120)
        count_sample <= count80[0] ^ locked;

    // LONG TRANSFER
    // The chain is built from LUT4 cells with keep, because yosys reduces the
    // same chain written with kept wires to a single LUT.
    wire long_sample;

    generate
        if (LONG_PATH != 0) begin : long_path
            wire [CHAIN_LUTS:0] chain;
            reg                 chain_sample;
            genvar              stage;

            assign chain[0] = source[0];

            for (stage = 0; stage < CHAIN_LUTS; stage = stage + 1) begin : luts
                (* keep *)
                LUT4 #(
                    .INIT (16'h6666)         // A xor B
                ) lut (
                    .A (chain[stage]),
                    .B (source[1]),
                    .C (1'b0),
                    .D (1'b0),
                    .Z (chain[stage + 1])
                );
            end

            always @(posedge clk80)
                chain_sample <= chain[CHAIN_LUTS];

            assign long_sample = chain_sample;
        end else begin : no_long_path
            assign long_sample = 1'b0;
        end
    endgenerate

    assign result80 = toggle_sample ^ long_sample ^ (&count80);
    assign result120 = count_sample ^ source[1] ^ (&count120);

endmodule
