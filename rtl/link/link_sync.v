// Two-flop synchronizer for levels and toggles entering a link clock domain.
module link_sync #(
    parameter WIDTH = 1
) (
    input  wire             clock,
    input  wire [WIDTH-1:0] in,
    output wire [WIDTH-1:0] out
);

    reg [WIDTH-1:0] first;
    reg [WIDTH-1:0] second;

    initial begin
        first  = {WIDTH{1'b0}};
        second = {WIDTH{1'b0}};
    end

    always @(posedge clock) begin
        first  <= in;
        second <= first;
    end

    assign out = second;

endmodule
