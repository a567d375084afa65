// Free-running board oscillator with a frequency offset and a random start phase.
`timescale 1ps/1ps

module oscillator #(
    parameter real FREQUENCY_HZ = 125.0e6
) (
    output reg clock
);

`include "model_seed.vh"

    real ppm;                            // frequency offset, positive is fast
    reg  running;
    real next_edge;

    // Edges are placed on absolute times, so an offset of a few ppm is not
    // lost to the picosecond rounding of every half period.
    initial begin
        seed_random($sformatf("%m"));
        ppm = 0.0;
        running = 1'b1;
        clock = 1'b0;
        next_edge = 0.5e12 / FREQUENCY_HZ * (1.0 + uniform());
        forever begin
            #(next_edge - $realtime);
            clock = running ? !clock : 1'b0;
            next_edge = next_edge + 0.5e12 / (FREQUENCY_HZ * (1.0 + ppm * 1.0e-6));
        end
    end

endmodule
