// SCLK phase check: which half of the clk120 period the divided edge clock falls in.
module sclk_phase_check (
    input  wire sclk,
    input  wire clk120,
    output reg  valid,                   // clk120, steady result for 16 clocks
    output reg  early                    // clk120, SCLK toggle flips in the first half
);

    // SCLK TOGGLE
    reg sclk_toggle;

    initial sclk_toggle = 1'b0;

    always @(posedge sclk)
        sclk_toggle <= ~sclk_toggle;

    // SAMPLES AT BOTH CLK120 EDGES
    // SCLK and clk120 run at one frequency, so the toggle flips once per
    // clk120 period. Comparing the rising-edge sample with the falling-edge
    // sample of the same period tells which half holds the flip. The
    // falling-edge sample is moved to the rising edge over a half-period path.
    reg rise_sample;
    reg fall_sample;
    reg rise_previous;
    reg fall_previous;

    always @(negedge clk120)
        fall_sample <= sclk_toggle;

    always @(posedge clk120) begin
        rise_sample   <= sclk_toggle;
        rise_previous <= rise_sample;
        fall_previous <= fall_sample;
    end

    wire period_early = rise_previous != fall_previous;
    wire period_valid = rise_previous != rise_sample;

    // FILTER
    reg       last_early;
    reg [3:0] steady;

    initial begin
        steady = 4'd0;
        valid  = 1'b0;
    end

    always @(posedge clk120) begin
        last_early <= period_early;
        if (!period_valid || period_early != last_early)
            steady <= 4'd0;
        else if (steady != 4'd15)
            steady <= steady + 4'd1;
        valid <= steady == 4'd15;
        early <= last_early;
    end

endmodule
