// Replay buffer of the last EXEC answer body, two EBRs in clk_host.
module replay_buffer (
    input  wire        clk_host,
    input  wire        write_enable,
    input  wire [8:0]  write_address,
    input  wire [31:0] write_data,
    input  wire [8:0]  read_address,
    output wire [31:0] read_data         // two clocks after read_address
);

`ifdef SYNTHESIS

    // BLOCK RAMS
    // Two blocks of 18 bits, each with its output register for the same
    // reason as in the frame store. The pins follow the yosys mapping of a
    // 512 by 18 memory.
    genvar half;

    generate
        for (half = 0; half < 2; half = half + 1) begin : block
            wire [17:0] data_in = {2'b00, write_data[16 * half +: 16]};
            /* verilator lint_off UNUSEDSIGNAL */
            wire [17:0] data_out;                // the two spare bits stay zero
            /* verilator lint_on UNUSEDSIGNAL */

            assign read_data[16 * half +: 16] = data_out[15:0];

            /* verilator lint_off PINCONNECTEMPTY */ // port A only writes
            DP16KD #(
                .DATA_WIDTH_A        (18),
                .DATA_WIDTH_B        (18),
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
                .CLKA  (clk_host),
                .CEA   (1'b1),
                .OCEA  (1'b0),
                .WEA   (write_enable),
                .RSTA  (1'b0),
                .CSA0  (1'b0),
                .CSA1  (1'b0),
                .CSA2  (1'b0),
                .ADA0  (write_enable),
                .ADA1  (write_enable),
                .ADA2  (1'b0),
                .ADA3  (1'b0),
                .ADA4  (write_address[0]),
                .ADA5  (write_address[1]),
                .ADA6  (write_address[2]),
                .ADA7  (write_address[3]),
                .ADA8  (write_address[4]),
                .ADA9  (write_address[5]),
                .ADA10 (write_address[6]),
                .ADA11 (write_address[7]),
                .ADA12 (write_address[8]),
                .ADA13 (1'b0),
                .DIA0  (data_in[0]),
                .DIA1  (data_in[1]),
                .DIA2  (data_in[2]),
                .DIA3  (data_in[3]),
                .DIA4  (data_in[4]),
                .DIA5  (data_in[5]),
                .DIA6  (data_in[6]),
                .DIA7  (data_in[7]),
                .DIA8  (data_in[8]),
                .DIA9  (data_in[9]),
                .DIA10 (data_in[10]),
                .DIA11 (data_in[11]),
                .DIA12 (data_in[12]),
                .DIA13 (data_in[13]),
                .DIA14 (data_in[14]),
                .DIA15 (data_in[15]),
                .DIA16 (data_in[16]),
                .DIA17 (data_in[17]),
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
                .RSTB  (1'b0),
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
                .ADB13 (1'b0),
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
                .DOB0  (data_out[0]),
                .DOB1  (data_out[1]),
                .DOB2  (data_out[2]),
                .DOB3  (data_out[3]),
                .DOB4  (data_out[4]),
                .DOB5  (data_out[5]),
                .DOB6  (data_out[6]),
                .DOB7  (data_out[7]),
                .DOB8  (data_out[8]),
                .DOB9  (data_out[9]),
                .DOB10 (data_out[10]),
                .DOB11 (data_out[11]),
                .DOB12 (data_out[12]),
                .DOB13 (data_out[13]),
                .DOB14 (data_out[14]),
                .DOB15 (data_out[15]),
                .DOB16 (data_out[16]),
                .DOB17 (data_out[17])
            );
            /* verilator lint_on PINCONNECTEMPTY */
        end
    endgenerate

`else

    // Reads and writes of one word never meet, so no bypass is built
    (* no_rw_check *)
    reg [31:0] memory [0:511];
    reg [31:0] read_word;
    reg [31:0] read_register;

    always @(posedge clk_host) begin
        if (write_enable)
            memory[write_address] <= write_data;
        read_word     <= memory[read_address];
        read_register <= read_word;
    end

    assign read_data = read_register;

`endif

endmodule
