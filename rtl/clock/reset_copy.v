// Local copy of a domain reset for one unit.
module reset_copy (
    input  wire clock,
    input  wire domain_reset,            // from the domain's synchronizer
    output wire reset
);

    reg copy;

    initial copy = 1'b1;

    // Keep every copy as its own flop, so yosys does not merge the copies
    // of one domain back into a single driver for the whole die. Assertion
    // stays asynchronous, because a domain is also put in reset while its
    // clock is stopped for a relock.
    (* keep *)
    always @(posedge clock or posedge domain_reset)
        if (domain_reset)
            copy <= 1'b1;
        else
            copy <= 1'b0;

    assign reset = copy;

endmodule
