// Behavioural ECP5 2:1 input gearing, Q0 the bit of the rising edge.
`timescale 1ps/1ps

/* verilator lint_off UNUSEDPARAM */
module IDDRX1F #(
    parameter GSR = "ENABLED"
) (
/* verilator lint_on UNUSEDPARAM */
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);

    reg rising;
    reg falling;

    initial begin
        rising = 1'b0;
        falling = 1'b0;
        Q0 = 1'b0;
        Q1 = 1'b0;
    end

    // Both bits of one clock period are presented together at the next
    // rising edge.
    always @(posedge SCLK or posedge RST)
        if (RST) begin
            {Q1, Q0} <= 2'd0;
            rising <= 1'b0;
        end else begin
            {Q1, Q0} <= {falling, rising};
            rising <= D;
        end

    always @(negedge SCLK)
        if (!RST)
            falling <= D;

endmodule
