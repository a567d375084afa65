// One spy block RAM, written in word pairs at clk120 and read word by word at clk_host.
module spy_block (
    input  wire        clk120,
    input  wire [8:0]  write_line,
    input  wire        write_low,            // word 2 * write_line
    input  wire        write_high,           // word 2 * write_line + 1
    input  wire [35:0] write_data,           // {high word, low word}

    input  wire        clk_host,
    input  wire [9:0]  read_address,
    input  wire        read_clear,
    output wire [17:0] read_data             // two clocks after read_address
);

`ifdef SYNTHESIS

    // BLOCK RAM
    // yosys cannot infer the output register, and without it the block RAM's
    // 4.3 ns clock-to-out leaves too little of the clk_host period for the
    // route to fabric. The pins follow the yosys mapping of the same memory
    // written behaviourally below. The clear is the output register reset,
    // which zeroes every block but the addressed one.
    /* verilator lint_off PINCONNECTEMPTY */ // port A only writes
    DP16KD #(
        .DATA_WIDTH_A        (36),
        .DATA_WIDTH_B        (18),
        .REGMODE_A           ("NOREG"),
        .REGMODE_B           ("OUTREG"),
        .RESETMODE           ("SYNC"),
        .ASYNC_RESET_RELEASE ("SYNC"),
        .CSDECODE_A          ("0b000"),
        .CSDECODE_B          ("0b000"),
        .GSR                 ("DISABLED")
    ) ram (
        .CLKA  (clk120),
        .CEA   (1'b1),
        .OCEA  (1'b0),
        .WEA   (1'b1),
        .RSTA  (1'b0),
        .CSA0  (1'b0),
        .CSA1  (1'b0),
        .CSA2  (1'b0),
        .ADA0  (write_low),
        .ADA1  (write_low),
        .ADA2  (write_high),
        .ADA3  (write_high),
        .ADA4  (1'b0),
        .ADA5  (write_line[0]),
        .ADA6  (write_line[1]),
        .ADA7  (write_line[2]),
        .ADA8  (write_line[3]),
        .ADA9  (write_line[4]),
        .ADA10 (write_line[5]),
        .ADA11 (write_line[6]),
        .ADA12 (write_line[7]),
        .ADA13 (write_line[8]),
        .DIA0  (write_data[0]),
        .DIA1  (write_data[1]),
        .DIA2  (write_data[2]),
        .DIA3  (write_data[3]),
        .DIA4  (write_data[4]),
        .DIA5  (write_data[5]),
        .DIA6  (write_data[6]),
        .DIA7  (write_data[7]),
        .DIA8  (write_data[8]),
        .DIA9  (write_data[9]),
        .DIA10 (write_data[10]),
        .DIA11 (write_data[11]),
        .DIA12 (write_data[12]),
        .DIA13 (write_data[13]),
        .DIA14 (write_data[14]),
        .DIA15 (write_data[15]),
        .DIA16 (write_data[16]),
        .DIA17 (write_data[17]),
        .DIB0  (write_data[18]),
        .DIB1  (write_data[19]),
        .DIB2  (write_data[20]),
        .DIB3  (write_data[21]),
        .DIB4  (write_data[22]),
        .DIB5  (write_data[23]),
        .DIB6  (write_data[24]),
        .DIB7  (write_data[25]),
        .DIB8  (write_data[26]),
        .DIB9  (write_data[27]),
        .DIB10 (write_data[28]),
        .DIB11 (write_data[29]),
        .DIB12 (write_data[30]),
        .DIB13 (write_data[31]),
        .DIB14 (write_data[32]),
        .DIB15 (write_data[33]),
        .DIB16 (write_data[34]),
        .DIB17 (write_data[35]),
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
        .CLKB  (clk_host),
        .CEB   (1'b1),
        .OCEB  (1'b1),
        .WEB   (1'b0),
        .RSTB  (read_clear),
        .CSB0  (1'b0),
        .CSB1  (1'b0),
        .CSB2  (1'b0),
        .ADB0  (1'b0),
        .ADB1  (1'b0),
        .ADB2  (1'b0),
        .ADB3  (1'b0),
        .ADB4  (read_address[0]),
        .ADB5  (read_address[1]),
        .ADB6  (read_address[2]),
        .ADB7  (read_address[3]),
        .ADB8  (read_address[4]),
        .ADB9  (read_address[5]),
        .ADB10 (read_address[6]),
        .ADB11 (read_address[7]),
        .ADB12 (read_address[8]),
        .ADB13 (read_address[9]),
        .DOB0  (read_data[0]),
        .DOB1  (read_data[1]),
        .DOB2  (read_data[2]),
        .DOB3  (read_data[3]),
        .DOB4  (read_data[4]),
        .DOB5  (read_data[5]),
        .DOB6  (read_data[6]),
        .DOB7  (read_data[7]),
        .DOB8  (read_data[8]),
        .DOB9  (read_data[9]),
        .DOB10 (read_data[10]),
        .DOB11 (read_data[11]),
        .DOB12 (read_data[12]),
        .DOB13 (read_data[13]),
        .DOB14 (read_data[14]),
        .DOB15 (read_data[15]),
        .DOB16 (read_data[16]),
        .DOB17 (read_data[17])
    );
    /* verilator lint_on PINCONNECTEMPTY */

`else

    reg [17:0] words [0:1023];
    reg [17:0] word_read;
    reg [17:0] word_out;

    // Configuration loads zeros into every block RAM
    integer index;

    initial begin
        for (index = 0; index < 1024; index = index + 1)
            words[index] = 18'd0;
        word_read = 18'd0;
        word_out  = 18'd0;
    end

    // WRITE PORT
    always @(posedge clk120) begin
        if (write_low)
            words[{write_line, 1'b0}] <= write_data[17:0];
        if (write_high)
            words[{write_line, 1'b1}] <= write_data[35:18];
    end

    // READ PORT AND OUTPUT REGISTER
    always @(posedge clk_host) begin
        word_read <= words[read_address];
        word_out  <= read_clear ? 18'd0 : word_read;
    end

    assign read_data = word_out;

`endif

endmodule
