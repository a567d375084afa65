// Probe unit with one adder between its input ports and its output register.
module timing_probe (
    input  wire        clk120,
    input  wire [31:0] value,
    input  wire [31:0] step,
    output reg  [31:0] result
);

    always @(posedge clk120)
        result <= value + step;

endmodule
