// Tri-state buffer cell that yosys leaves in the netlist for the MDIO pin.
module \$_TBUF_ (
    input  A,
    input  E,
    output Y
);

    assign Y = E ? A : 1'bz;

endmodule
