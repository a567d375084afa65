// Behavioural ECP5 4:1 input gearing, Q0 the first bit received.
`timescale 1ps/1ps

/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module IDDRX2F #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    input  wire ALIGNWD,                 // not modelled, must stay low
    output reg  Q3,
    output reg  Q2,
    output reg  Q1,
    output reg  Q0
);
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */

`include "model_seed.vh"

    real      window;                    // ps before a sampling edge in which D must not move
    real      last_change;
    reg [3:0] samples;                   // oldest in bit 0
    reg [3:0] word;

    initial begin
        seed_random($sformatf("%m"));
        window      = plusarg_or("iddr_window_ps", 300);
        last_change = -1.0e9;
        samples     = 4'd0;
        word        = 4'd0;
        {Q3, Q2, Q1, Q0} = 4'd0;
    end

    // Both edges are named because Verilator never runs a plain @(D)
    // block whose body reads no signal.
    always @(posedge D or negedge D)
        last_change = $realtime;

    // A bit that moved inside the window is read as a random value, which
    // stands for the receiver's setup and hold window.
    function sample(input level);
        if ($realtime - last_change < window)
            sample = ($random(random_state) & 1) != 0;
        else
            sample = level;
    endfunction

    always @(ALIGNWD)
        if (ALIGNWD)
            $display("%m: warning, ALIGNWD is not modelled");

    // SCLK trails the edge-clock edge that divides it, so at an edge-clock
    // rising edge a low SCLK means a new word starts with the next sample.
    always @(posedge ECLK or posedge RST)
        if (RST) begin
            samples = 4'd0;
            word = 4'd0;
        end else begin
            samples = {sample(D), samples[3:1]};
            if (!SCLK)
                word = samples;
        end

    always @(negedge ECLK)
        if (!RST)
            samples = {sample(D), samples[3:1]};

    always @(posedge SCLK or posedge RST)
        if (RST)
            {Q3, Q2, Q1, Q0} <= 4'd0;
        else
            {Q3, Q2, Q1, Q0} <= word;

endmodule
