// Behavioural ECP5 4:1 output gearing, D0 the first bit sent.
`timescale 1ps/1ps

/* verilator lint_off UNUSEDPARAM */
module ODDRX2F #(
    parameter GSR = "ENABLED"
) (
/* verilator lint_on UNUSEDPARAM */
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    input  wire D3,
    input  wire D2,
    input  wire D1,
    input  wire D0,
    output reg  Q
);

    reg [3:0] held;
    reg [3:0] shifting;

    initial begin
        held = 4'd0;
        shifting = 4'd0;
        Q = 1'b0;
    end

    always @(posedge SCLK or posedge RST)
        if (RST)
            held <= 4'd0;
        else
            held <= {D3, D2, D1, D0};

    // The first edge-clock rising edge that sees SCLK high loads the word.
    always @(posedge ECLK or posedge RST)
        if (RST) begin
            shifting = 4'd0;
            Q <= 1'b0;
        end else begin
            if (SCLK)
                shifting = held;
            Q <= shifting[0];
            shifting = {1'b0, shifting[3:1]};
        end

    always @(negedge ECLK)
        if (!RST) begin
            Q <= shifting[0];
            shifting = {1'b0, shifting[3:1]};
        end

endmodule
