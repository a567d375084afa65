// Probe unit with eight dependent adders between its input ports and its output register.
module timing_probe (
    input  wire        clk120,
    input  wire [31:0] value,
    input  wire [31:0] step,
    output reg  [31:0] result
);

    // The rotation between the adders stops yosys from merging their carry
    // chains, so the path stays eight adders deep.
    reg [31:0] mixed;
    integer round;

    always @* begin
        mixed = value;
        for (round = 0; round < 8; round = round + 1)
            mixed = (mixed ^ {mixed[15:0], mixed[31:16]}) + step;
    end

    always @(posedge clk120)
        result <= mixed;

endmodule
