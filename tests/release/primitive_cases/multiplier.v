// Unsigned and signed products, which the ECP5 flow maps to the multiplier block.
module multiplier (
    input  wire        clock,
    input  wire [11:0] a,
    input  wire [11:0] b,
    input  wire [17:0] c,
    input  wire [17:0] d,
    output reg  [23:0] product,
    output reg  [35:0] signed_product
);

    always @(posedge clock) begin
        product <= a * b;
        signed_product <= $signed(c) * $signed(d);
    end

endmodule
