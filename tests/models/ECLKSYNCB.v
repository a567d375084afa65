// Behavioural ECP5 edge-clock buffer with a glitch-free stop.
`timescale 1ps/1ps

module ECLKSYNCB (
    input  wire ECLKI,
    input  wire STOP,
    output wire ECLKO
);

    reg running;

    initial running = 1'b1;

    // STOP is taken while the clock is low, so a stop or a start never cuts
    // a pulse.
    always @(negedge ECLKI)
        running <= !STOP;

    assign ECLKO = ECLKI & running;

endmodule
