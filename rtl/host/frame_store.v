// Receive frame store, one EBR written in rgmii_rx_clk and read in clk_host.
module frame_store (
    input  wire        write_clock,
    input  wire        write_enable,
    input  wire [10:0] write_address,
    input  wire [8:0]  write_data,

    input  wire        read_clock,
    input  wire [10:0] read_address,
    output wire [8:0]  read_data         // two clocks after read_address
);

`ifdef SYNTHESIS

    // BLOCK RAM
    // yosys cannot infer the output register, and without it the 4.3 ns
    // clock-to-out of the block RAM leaves too little of the clk_host period
    // for the route to fabric. The pins follow the yosys mapping of the
    // same memory written behaviourally below.
    /* verilator lint_off PINCONNECTEMPTY */ // port A only writes, port B only reads
    DP16KD #(
        .DATA_WIDTH_A        (9),
        .DATA_WIDTH_B        (9),
        .REGMODE_A           ("NOREG"),
        .REGMODE_B           ("OUTREG"),
        .RESETMODE           ("SYNC"),
        .ASYNC_RESET_RELEASE ("SYNC"),
        .CSDECODE_A          ("0b000"),
        .CSDECODE_B          ("0b000"),
        .WRITEMODE_A         ("NORMAL"),
        .WRITEMODE_B         ("NORMAL"),
        .GSR                 ("DISABLED")
    ) ram (
        .CLKA  (write_clock),
        .CEA   (1'b1),
        .OCEA  (1'b0),
        .WEA   (write_enable),
        .RSTA  (1'b0),
        .CSA0  (1'b0),
        .CSA1  (1'b0),
        .CSA2  (1'b0),
        .ADA0  (1'b0),
        .ADA1  (1'b0),
        .ADA2  (1'b0),
        .ADA3  (write_address[0]),
        .ADA4  (write_address[1]),
        .ADA5  (write_address[2]),
        .ADA6  (write_address[3]),
        .ADA7  (write_address[4]),
        .ADA8  (write_address[5]),
        .ADA9  (write_address[6]),
        .ADA10 (write_address[7]),
        .ADA11 (write_address[8]),
        .ADA12 (write_address[9]),
        .ADA13 (write_address[10]),
        .DIA0  (write_data[0]),
        .DIA1  (write_data[1]),
        .DIA2  (write_data[2]),
        .DIA3  (write_data[3]),
        .DIA4  (write_data[4]),
        .DIA5  (write_data[5]),
        .DIA6  (write_data[6]),
        .DIA7  (write_data[7]),
        .DIA8  (write_data[8]),
        .DIA9  (1'b0),
        .DIA10 (1'b0),
        .DIA11 (1'b0),
        .DIA12 (1'b0),
        .DIA13 (1'b0),
        .DIA14 (1'b0),
        .DIA15 (1'b0),
        .DIA16 (1'b0),
        .DIA17 (1'b0),
        .DOA0  (),
        .DOA1  (),
        .DOA2  (),
        .DOA3  (),
        .DOA4  (),
        .DOA5  (),
        .DOA6  (),
        .DOA7  (),
        .DOA8  (),
        .DOA9  (),
        .DOA10 (),
        .DOA11 (),
        .DOA12 (),
        .DOA13 (),
        .DOA14 (),
        .DOA15 (),
        .DOA16 (),
        .DOA17 (),
        .CLKB  (read_clock),
        .CEB   (1'b1),
        .OCEB  (1'b1),
        .WEB   (1'b0),
        .RSTB  (1'b0),
        .CSB0  (1'b0),
        .CSB1  (1'b0),
        .CSB2  (1'b0),
        .ADB0  (1'b0),
        .ADB1  (1'b0),
        .ADB2  (1'b0),
        .ADB3  (read_address[0]),
        .ADB4  (read_address[1]),
        .ADB5  (read_address[2]),
        .ADB6  (read_address[3]),
        .ADB7  (read_address[4]),
        .ADB8  (read_address[5]),
        .ADB9  (read_address[6]),
        .ADB10 (read_address[7]),
        .ADB11 (read_address[8]),
        .ADB12 (read_address[9]),
        .ADB13 (read_address[10]),
        .DIB0  (1'b0),
        .DIB1  (1'b0),
        .DIB2  (1'b0),
        .DIB3  (1'b0),
        .DIB4  (1'b0),
        .DIB5  (1'b0),
        .DIB6  (1'b0),
        .DIB7  (1'b0),
        .DIB8  (1'b0),
        .DIB9  (1'b0),
        .DIB10 (1'b0),
        .DIB11 (1'b0),
        .DIB12 (1'b0),
        .DIB13 (1'b0),
        .DIB14 (1'b0),
        .DIB15 (1'b0),
        .DIB16 (1'b0),
        .DIB17 (1'b0),
        .DOB0  (read_data[0]),
        .DOB1  (read_data[1]),
        .DOB2  (read_data[2]),
        .DOB3  (read_data[3]),
        .DOB4  (read_data[4]),
        .DOB5  (read_data[5]),
        .DOB6  (read_data[6]),
        .DOB7  (read_data[7]),
        .DOB8  (read_data[8]),
        .DOB9  (),
        .DOB10 (),
        .DOB11 (),
        .DOB12 (),
        .DOB13 (),
        .DOB14 (),
        .DOB15 (),
        .DOB16 (),
        .DOB17 ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

`else

    reg [8:0] memory [0:2047];
    reg [8:0] read_word;
    reg [8:0] read_register;

    always @(posedge write_clock)
        if (write_enable)
            memory[write_address] <= write_data;

    always @(posedge read_clock) begin
        read_word     <= memory[read_address];
        read_register <= read_word;
    end

    assign read_data = read_register;

`endif

endmodule
