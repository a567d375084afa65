// Reset synchronizer: asserted at once, released on the second clock edge.
module reset_synchronizer (
    input  wire clock,
    input  wire reset_request,           // asynchronous, active high
    output wire reset
);

    reg first;
    reg second;

    // Both stages come up asserted from configuration
    initial begin
        first  = 1'b1;
        second = 1'b1;
    end

    always @(posedge clock or posedge reset_request)
        if (reset_request) begin
            first  <= 1'b1;
            second <= 1'b1;
        end else begin
            first  <= 1'b0;
            second <= first;
        end

    assign reset = second;

endmodule
