// Behavioural ECP5 fixed input delay, passed through without its delay.
`timescale 1ps/1ps

/* verilator lint_off UNUSEDPARAM */
module DELAYG #(
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
/* verilator lint_on UNUSEDPARAM */
    input  wire A,
    output wire Z
);

    // The delay is left out, because the benches give the primary clock
    // network no insertion delay either, and the RGMII receive delay is set
    // to cancel that insertion.
    initial
        if (DEL_MODE != "USER_DEFINED")
            $fatal(1, "%m: DEL_MODE %0s is not modelled", DEL_MODE);

    assign Z = A;

endmodule
