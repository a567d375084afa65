// Behavioural ECP5 input delay line of 128 taps of 25 ps.
`timescale 1ps/1ps

module DELAYF #(
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  wire A,
    input  wire LOADN,
    input  wire MOVE,
    input  wire DIRECTION,               // low adds delay, high removes it
    output wire Z,
    output wire CFLAG
);

    localparam real TAP_PS = 25.0;

    integer tap;
    integer moves;                       // MOVE pulses taken since power-up

    transport_line line (
        .a (A),
        .z (Z)
    );

    task set_tap(input integer value);
        begin
            tap = value;
            line.delay = tap * TAP_PS;
        end
    endtask

    initial begin
        if (DEL_MODE != "USER_DEFINED")
            $fatal(1, "%m: DEL_MODE %0s is not modelled", DEL_MODE);
        moves = 0;
        set_tap(DEL_VALUE);
    end

    always @(negedge LOADN)
        set_tap(DEL_VALUE);

    always @(posedge MOVE)
        if (LOADN) begin
            moves = moves + 1;
            if (!DIRECTION && tap < 127)
                set_tap(tap + 1);
            else if (DIRECTION && tap > 0)
                set_tap(tap - 1);
        end

    assign CFLAG = DIRECTION ? (tap == 0) : (tap == 127);

endmodule
