// Adders, compares and every flip-flop kind the ECP5 flow maps, to check the slice models.
module arithmetic (
    input  wire        clock,
    input  wire        reset,
    input  wire        enable,
    input  wire [15:0] a,
    input  wire [15:0] b,
    output reg  [16:0] sum,
    output reg  [15:0] difference,
    output reg         less,
    output reg         less_signed,
    output reg  [11:0] count,
    output reg  [7:0]  held,
    output reg  [7:0]  preset,
    output reg  [7:0]  loaded,
    output reg  [7:0]  falling
);

    always @(posedge clock) begin
        sum <= a + b;
        difference <= a - b;
        less <= a < b;
        less_signed <= $signed(a) < $signed(b);
        if (reset)
            count <= 12'd0;
        else if (enable)
            count <= count + {4'd0, a[7:0]};
    end

    always @(posedge clock or posedge reset)
        if (reset)
            held <= 8'd0;
        else if (enable)
            held <= a[7:0] ^ b[15:8];

    always @(posedge clock)
        if (reset)
            loaded <= 8'hA5;
        else if (enable)
            loaded <= b[7:0];

    always @(posedge clock or posedge reset)
        if (reset)
            preset <= 8'hFF;
        else
            preset <= a[15:8] + b[7:0];

    always @(negedge clock)
        falling <= a[7:0] - b[7:0];

endmodule
