// Slice flip-flop as the yosys ECP5 flow configures it.
module TRELLIS_FF #(
    parameter GSR      = "ENABLED",
    parameter CEMUX    = "CE",
    parameter CLKMUX   = "CLK",
    parameter LSRMUX   = "LSR",
    parameter LSRONMUX = "LSRMUX",
    parameter SRMODE   = "LSR_OVER_CE",
    parameter REGSET   = "RESET",
    parameter REGMODE  = "FF"
) (
    input      CLK,
    input      LSR,
    input      CE,
    input      DI,
    input      M,
    output reg Q
);

    localparam SET_VALUE = REGSET == "SET";

    wire clock  = CLKMUX == "INV" ? !CLK : CLK;
    wire reset  = LSRMUX == "INV" ? !LSR : LSR;
    wire enable = CEMUX == "1" ? 1'b1 : CEMUX == "0" ? 1'b0 : CEMUX == "INV" ? !CE : CE;

    // yosys gives a flop's initial value as REGSET, which configuration loads
    initial Q = SET_VALUE;

    generate
        if (REGMODE != "FF" || (SRMODE != "ASYNC" && SRMODE != "LSR_OVER_CE")
            || (REGSET != "SET" && REGSET != "RESET")) begin : unsupported
            initial $fatal(1, "%m: TRELLIS_FF with REGMODE %0s, SRMODE %0s, REGSET %0s has no model", REGMODE,
                           SRMODE, REGSET);
        end else if (SRMODE == "ASYNC") begin : asynchronous
            always @(posedge clock or posedge reset)
                if (reset)
                    Q <= SET_VALUE;
                else if (enable)
                    Q <= DI;
        end else begin : synchronous
            always @(posedge clock)
                if (reset)
                    Q <= SET_VALUE;
                else if (enable)
                    Q <= DI;
        end
    endgenerate

endmodule
