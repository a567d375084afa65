// Behavioural ECP5 2:1 output gearing, D0 sent while the clock is high.
`timescale 1ps/1ps

/* verilator lint_off UNUSEDPARAM */
module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
/* verilator lint_on UNUSEDPARAM */
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output reg  Q
);

    reg second;

    initial begin
        second = 1'b0;
        Q = 1'b0;
    end

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            Q <= 1'b0;
            second <= 1'b0;
        end else begin
            Q <= D0;
            second <= D1;
        end

    always @(negedge SCLK)
        if (!RST)
            Q <= second;

endmodule
