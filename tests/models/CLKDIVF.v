// Behavioural ECP5 edge-clock divider by two with a random start phase.
`timescale 1ps/1ps

/* verilator lint_off UNUSEDPARAM */
module CLKDIVF #(
    parameter GSR = "DISABLED",
    parameter DIV = "2.0"
) (
/* verilator lint_on UNUSEDPARAM */
    input  wire CLKI,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  CDIVX
);

`include "model_seed.vh"

    real    output_delay;                // ps from the edge-clock edge to CDIVX
    reg     verbose;
    reg     divided;
    reg     align_seen;
    integer wait_edges;                  // edge-clock rising edges before the first toggle
    integer restarts;

    // After a reset the divider starts on one of two edge-clock edges, so its
    // phase to the edge clock is only known modulo two edges.
    task draw_start;
        begin
            wait_edges = 2 + (($random(random_state) & 1) != 0 ? 1 : 0);
            if (verbose)
                $display("%m: restart %0d at %0t starts after %0d edges", restarts, $realtime, wait_edges);
            restarts = restarts + 1;
        end
    endtask

    initial begin
        if (DIV != "2.0")
            $fatal(1, "%m: DIV %0s is not modelled", DIV);
        seed_random($sformatf("%m"));
        output_delay = plusarg_or("sclk_delay_ps", 100);
        verbose      = $test$plusargs("model_verbose");
        restarts     = 0;
        divided      = 1'b0;
        align_seen   = 1'b0;
        CDIVX        = 1'b0;
        draw_start;
    end

    always @(posedge RST)
        divided = 1'b0;

    always @(negedge RST)
        draw_start;

    // A rising ALIGNWD holds the divided clock for one edge-clock period.
    always @(posedge CLKI)
        if (!RST) begin
            if (ALIGNWD && !align_seen)
                wait_edges = 1;
            align_seen = ALIGNWD;
            if (wait_edges > 0)
                wait_edges = wait_edges - 1;
            else
                divided = !divided;
        end

    // A small delay after the edge clock keeps the gearing models free of
    // races between the two clocks, as the clock tree does in the device.
    always @(divided)
        CDIVX <= #(output_delay) divided;

endmodule
