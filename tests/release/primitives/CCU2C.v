// Two-bit carry cell of the ECP5 slice, in the form the yosys ECP5 flow maps adders to.
module CCU2C #(
    parameter [15:0] INIT0     = 16'h0000,
    parameter [15:0] INIT1     = 16'h0000,
    parameter        INJECT1_0 = "YES",
    parameter        INJECT1_1 = "YES"
) (
    input  CIN,
    input  A0,
    input  B0,
    input  C0,
    input  D0,
    input  A1,
    input  B1,
    input  C1,
    input  D1,
    output S0,
    output S1,
    output COUT
);

    // Each half's four-input function is the propagate term, and its lower
    // two-input function (C and D low) is the generate term.
    wire propagate0 = INIT0[{D0, C0, B0, A0}];
    wire propagate1 = INIT1[{D1, C1, B1, A1}];
    wire generate0  = INIT0[{2'b00, B0, A0}];
    wire generate1  = INIT1[{2'b00, B1, A1}];
    wire carry1     = propagate0 ? CIN : generate0;

    assign S0   = propagate0 ^ CIN;
    assign S1   = propagate1 ^ carry1;
    assign COUT = propagate1 ? carry1 : generate1;

    generate
        if (INJECT1_0 != "NO" || INJECT1_1 != "NO") begin : unsupported
            initial $fatal(1, "%m: CCU2C with INJECT1 set has no model");
        end
    endgenerate

endmodule
