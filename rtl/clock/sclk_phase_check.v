// SCLK phase check: whether the divided edge clock lands within a quarter clk120 period of clk120.
module sclk_phase_check (
    input  wire sclk,
    input  wire clk120,
    input  wire clk80,
    output reg  valid,                   // clk80, steady result for 16 clocks
    output reg  aligned                  // clk80, SCLK toggle flips within 2.08 ns of the clk120 edge
);

    // TOGGLES
    reg sclk_toggle;
    reg clock_toggle;                    // clk120 reference

    initial begin
        sclk_toggle  = 1'b0;
        clock_toggle = 1'b0;
    end

    always @(posedge sclk)
        sclk_toggle <= ~sclk_toggle;

    always @(posedge clk120)
        clock_toggle <= ~clock_toggle;

    // SAMPLES AT FALLING CLK80 EDGES
    // clk80 falls 2.08 ns before and 2.08 ns after a clk120 rising edge in
    // turn. Both toggles flip once per clk120 period, and the clk120 toggle
    // flips just after its edge, so the two samples differ by the same value
    // at every falling edge exactly when the SCLK toggle flips between the
    // same pair of falling edges. The samples are moved to the rising edge
    // over a half-period path.
    reg sclk_sample;
    reg clock_sample;

    always @(negedge clk80) begin
        sclk_sample  <= sclk_toggle;
        clock_sample <= clock_toggle;
    end

    reg sclk_held;
    reg clock_held;
    reg sclk_previous;
    reg clock_previous;
    reg sclk_older;

    always @(posedge clk80) begin
        sclk_held      <= sclk_sample;
        clock_held     <= clock_sample;
        sclk_previous  <= sclk_held;
        clock_previous <= clock_held;
        sclk_older     <= sclk_previous;
    end

    // A running SCLK flips its toggle three times in two clk80 periods.
    wire pair_aligned = (sclk_held ^ clock_held) == (sclk_previous ^ clock_previous);
    wire pair_valid   = sclk_held != sclk_older;

    // FILTER
    reg       last_aligned;
    reg [3:0] steady;

    initial begin
        steady = 4'd0;
        valid  = 1'b0;
    end

    always @(posedge clk80) begin
        last_aligned <= pair_aligned;
        if (!pair_valid || pair_aligned != last_aligned)
            steady <= 4'd0;
        else if (steady != 4'd15)
            steady <= steady + 4'd1;
        valid   <= steady == 4'd15;
        aligned <= last_aligned;
    end

endmodule
