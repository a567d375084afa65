// Coherent copy of the side SCLK training status into clk120.
module link_snapshot #(
    parameter WIDTH = 50
) (
    input  wire             sclk,
    input  wire [WIDTH-1:0] live,
    input  wire             clk120,
    output reg  [WIDTH-1:0] copy
);

    // The request and answer toggles chase each other forever, so a copy is
    // taken only while held is steady between two answers.
    reg             request;
    reg             answer;
    reg [WIDTH-1:0] held;
    wire            request_seen;
    wire            answer_seen;

    initial begin
        request = 1'b0;
        answer  = 1'b0;
        held    = {WIDTH{1'b0}};
        copy    = {WIDTH{1'b0}};
    end

    // CLK120 SIDE
    link_sync answer_sync (
        .clock (clk120),
        .in    (answer),
        .out   (answer_seen)
    );

    always @(posedge clk120)
        if (answer_seen == request) begin
            copy <= held;
            request <= ~request;
        end

    // SIDE SCLK
    link_sync request_sync (
        .clock (sclk),
        .in    (request),
        .out   (request_seen)
    );

    always @(posedge sclk)
        if (request_seen != answer) begin
            held <= live;
            answer <= request_seen;
        end

endmodule
