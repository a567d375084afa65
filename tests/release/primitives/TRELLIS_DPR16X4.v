// Distributed RAM of one slice pair, 16 words of 4 bits, written on the clock and read at once.
module TRELLIS_DPR16X4 #(
    parameter        WCKMUX  = "WCK",
    parameter        WREMUX  = "WRE",
    parameter [63:0] INITVAL = 64'h0000000000000000
) (
    input  [3:0] DI,
    input  [3:0] WAD,
    input        WRE,
    input        WCK,
    input  [3:0] RAD,
    output [3:0] DO
);

    reg [3:0] words [0:15];
    integer   index;

    initial
        for (index = 0; index < 16; index = index + 1)
            words[index] = INITVAL[4 * index +: 4];

    wire clock = WCKMUX == "INV" ? !WCK : WCK;
    wire write = WREMUX == "INV" ? !WRE : WREMUX == "1" ? 1'b1 : WREMUX == "0" ? 1'b0 : WRE;

    always @(posedge clock)
        if (write)
            words[WAD] <= DI;

    assign DO = words[RAD];

endmodule
