// Behavioural ECP5 dynamic clock select between two clocks.
`timescale 1ps/1ps

// The select encoding is this model's own reading (SEL1 picks CLK1, else
// SEL0 picks CLK0, else no clock) and must be checked against the device
// documentation before a design depends on it.
module DCSC #(
    parameter DCSMODE = "POS"
) (
    input  wire CLK1,
    input  wire CLK0,
    input  wire SEL1,
    input  wire SEL0,
    input  wire MODESEL,                 // high for the asynchronous mux
    output wire DCSOUT
);

    localparam IDLE_LEVEL = (DCSMODE == "NEG");

    initial
        if (DCSMODE != "POS" && DCSMODE != "NEG")
            $fatal(1, "%m: DCSMODE %0s is not modelled", DCSMODE);

    // The clocks are arguments, because a continuous assignment is only
    // sensitive to what it passes to a function.
    function clock_of(input [1:0] choice, input clock0, input clock1);
        case (choice)
            2'd2:    clock_of = clock1;
            2'd1:    clock_of = clock0;
            default: clock_of = IDLE_LEVEL;
        endcase
    endfunction

    wire [1:0] choice = SEL1 ? 2'd2 : SEL0 ? 2'd1 : 2'd0;

    // GLITCHLESS MODE
    // POS moves to the new clock only while both clocks are low and NEG only
    // while both are high, so the output never shows a short pulse.
    reg [1:0] current;

    initial current = 2'd0;

    always @(choice or CLK0 or CLK1)
        if (current != choice && clock_of(current, CLK0, CLK1) == IDLE_LEVEL
            && clock_of(choice, CLK0, CLK1) == IDLE_LEVEL)
            current = choice;

    // ASYNCHRONOUS MODE
    // The output follows the select at once and can cut a pulse.
    assign DCSOUT = MODESEL ? (choice == 2'd0 ? 1'b0 : clock_of(choice, CLK0, CLK1)) : clock_of(current, CLK0, CLK1);

endmodule
