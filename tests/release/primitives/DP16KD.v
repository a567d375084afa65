// 18 Kbit block RAM of the ECP5 in the 9-, 18- and 36-bit configurations that the design uses.
module DP16KD #(
    parameter DATA_WIDTH_A        = 18,
    parameter DATA_WIDTH_B        = 18,
    parameter REGMODE_A           = "NOREG",
    parameter REGMODE_B           = "NOREG",
    parameter RESETMODE           = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A          = "0b000",
    parameter CSDECODE_B          = "0b000",
    parameter WRITEMODE_A         = "NORMAL",
    parameter WRITEMODE_B         = "NORMAL",
    parameter GSR                 = "ENABLED",
    parameter CLKAMUX             = "CLKA",
    parameter CLKBMUX             = "CLKB",
    parameter INIT_DATA           = "STATIC",
    parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0,
    parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0,
    parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0,
    parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0,
    parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0,
    parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0,
    parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0,
    parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0,
    parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0,
    parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0,
    parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0,
    parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0,
    parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0,
    parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0,
    parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0,
    parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0,
    parameter WEAMUX              = "WEA",
    parameter WEBMUX              = "WEB"
) (
    input  DIA0, DIA1, DIA2, DIA3, DIA4, DIA5, DIA6, DIA7, DIA8, DIA9, DIA10, DIA11, DIA12, DIA13, DIA14, DIA15, DIA16, DIA17,
    input  ADA0, ADA1, ADA2, ADA3, ADA4, ADA5, ADA6, ADA7, ADA8, ADA9, ADA10, ADA11, ADA12, ADA13,
    input  CEA, OCEA, CLKA, WEA, CSA0, CSA1, CSA2, RSTA,
    input  DIB0, DIB1, DIB2, DIB3, DIB4, DIB5, DIB6, DIB7, DIB8, DIB9, DIB10, DIB11, DIB12, DIB13, DIB14, DIB15, DIB16, DIB17,
    input  ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6, ADB7, ADB8, ADB9, ADB10, ADB11, ADB12, ADB13,
    input  CEB, OCEB, CLKB, WEB, CSB0, CSB1, CSB2, RSTB,
    output DOA0, DOA1, DOA2, DOA3, DOA4, DOA5, DOA6, DOA7, DOA8, DOA9, DOA10, DOA11, DOA12, DOA13, DOA14, DOA15, DOA16, DOA17,
    output DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6, DOB7, DOB8, DOB9, DOB10, DOB11, DOB12, DOB13, DOB14, DOB15, DOB16, DOB17
);

    // PINS
    wire [17:0] data_a    = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b    = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire        clock_a   = CLKAMUX == "INV" ? !CLKA : CLKA;
    wire        clock_b   = CLKBMUX == "INV" ? !CLKB : CLKB;

    // The last three characters of "0bxyz" give the chip-select code
    localparam [2:0] SELECT_A = {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
    localparam [2:0] SELECT_B = {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};
    wire selected_a = {CSA2, CSA1, CSA0} == SELECT_A;
    wire selected_b = {CSB2, CSB1, CSB0} == SELECT_B;

    // 36 bits is the pseudo dual-port mode, where port A writes and port B
    // reads, and DIB and DOB carry the upper half of the word.
    localparam WIDE = DATA_WIDTH_A == 36 || DATA_WIDTH_B == 36;

    // CONFIGURATION
    initial begin
        if ((DATA_WIDTH_A != 9 && DATA_WIDTH_A != 18 && DATA_WIDTH_A != 36)
            || (DATA_WIDTH_B != 9 && DATA_WIDTH_B != 18 && DATA_WIDTH_B != 36))
            $fatal(1, "%m: DP16KD widths %0d and %0d have no model", DATA_WIDTH_A, DATA_WIDTH_B);
        if (DATA_WIDTH_B == 36 && DATA_WIDTH_A != 36)
            $fatal(1, "%m: DP16KD with a 36-bit port B must write 36 bits on port A");
        if (INITVAL_00 != 320'h0 || INITVAL_01 != 320'h0 || INITVAL_02 != 320'h0 || INITVAL_03 != 320'h0 ||
            INITVAL_04 != 320'h0 || INITVAL_05 != 320'h0 || INITVAL_06 != 320'h0 || INITVAL_07 != 320'h0 ||
            INITVAL_08 != 320'h0 || INITVAL_09 != 320'h0 || INITVAL_0A != 320'h0 || INITVAL_0B != 320'h0 ||
            INITVAL_0C != 320'h0 || INITVAL_0D != 320'h0 || INITVAL_0E != 320'h0 || INITVAL_0F != 320'h0 ||
            INITVAL_10 != 320'h0 || INITVAL_11 != 320'h0 || INITVAL_12 != 320'h0 || INITVAL_13 != 320'h0 ||
            INITVAL_14 != 320'h0 || INITVAL_15 != 320'h0 || INITVAL_16 != 320'h0 || INITVAL_17 != 320'h0 ||
            INITVAL_18 != 320'h0 || INITVAL_19 != 320'h0 || INITVAL_1A != 320'h0 || INITVAL_1B != 320'h0 ||
            INITVAL_1C != 320'h0 || INITVAL_1D != 320'h0 || INITVAL_1E != 320'h0 || INITVAL_1F != 320'h0 ||
            INITVAL_20 != 320'h0 || INITVAL_21 != 320'h0 || INITVAL_22 != 320'h0 || INITVAL_23 != 320'h0 ||
            INITVAL_24 != 320'h0 || INITVAL_25 != 320'h0 || INITVAL_26 != 320'h0 || INITVAL_27 != 320'h0 ||
            INITVAL_28 != 320'h0 || INITVAL_29 != 320'h0 || INITVAL_2A != 320'h0 || INITVAL_2B != 320'h0 ||
            INITVAL_2C != 320'h0 || INITVAL_2D != 320'h0 || INITVAL_2E != 320'h0 || INITVAL_2F != 320'h0 ||
            INITVAL_30 != 320'h0 || INITVAL_31 != 320'h0 || INITVAL_32 != 320'h0 || INITVAL_33 != 320'h0 ||
            INITVAL_34 != 320'h0 || INITVAL_35 != 320'h0 || INITVAL_36 != 320'h0 || INITVAL_37 != 320'h0 ||
            INITVAL_38 != 320'h0 || INITVAL_39 != 320'h0 || INITVAL_3A != 320'h0 || INITVAL_3B != 320'h0 ||
            INITVAL_3C != 320'h0 || INITVAL_3D != 320'h0 || INITVAL_3E != 320'h0 || INITVAL_3F != 320'h0)
            $fatal(1, "%m: DP16KD initial contents have no model");
    end

    // STORAGE
    // Held as 1,024 words of 18 bits. A 9-bit word n is half n % 2 of word
    // n / 2, and a 36-bit word m is words 2m (low) and 2m + 1 (high).
    reg [17:0] words [0:1023];
    integer    index;

    initial
        for (index = 0; index < 1024; index = index + 1)
            words[index] = 18'd0;

    function [17:0] read_word(input integer width, input [13:0] address);
        reg [17:0] word;
        begin
            if (width == 9) begin
                word = words[address[13:4]];
                read_word = {9'd0, address[3] ? word[17:9] : word[8:0]};
            end else begin
                read_word = words[address[13:4]];
            end
        end
    endfunction

    // PORT A
    reg [17:0] latch_a, register_a;
    reg [17:0] wide_low, wide_low_register;

    initial begin
        latch_a = 18'd0;
        register_a = 18'd0;
        wide_low = 18'd0;
        wide_low_register = 18'd0;
    end

    always @(posedge clock_a)
        if (CEA && selected_a) begin
            if (DATA_WIDTH_A == 36) begin
                if (WEA) begin
                    if (address_a[0]) words[{address_a[13:5], 1'b0}][8:0]  <= data_a[8:0];
                    if (address_a[1]) words[{address_a[13:5], 1'b0}][17:9] <= data_a[17:9];
                    if (address_a[2]) words[{address_a[13:5], 1'b1}][8:0]  <= data_b[8:0];
                    if (address_a[3]) words[{address_a[13:5], 1'b1}][17:9] <= data_b[17:9];
                end
            end else if (WEA) begin
                if (DATA_WIDTH_A == 9) begin
                    if (address_a[3])
                        words[address_a[13:4]][17:9] <= data_a[8:0];
                    else
                        words[address_a[13:4]][8:0] <= data_a[8:0];
                end else begin
                    if (address_a[0]) words[address_a[13:4]][8:0]  <= data_a[8:0];
                    if (address_a[1]) words[address_a[13:4]][17:9] <= data_a[17:9];
                end
                if (WRITEMODE_A == "WRITETHROUGH")
                    latch_a <= DATA_WIDTH_A == 9 ? {9'd0, data_a[8:0]} : data_a;
                else if (WRITEMODE_A == "READBEFOREWRITE")
                    latch_a <= read_word(DATA_WIDTH_A, address_a);
            end else begin
                latch_a <= read_word(DATA_WIDTH_A, address_a);
            end
            if (RESETMODE == "SYNC" && RSTA && REGMODE_A != "OUTREG")
                latch_a <= 18'd0;
        end

    always @(posedge clock_a)
        if (RESETMODE == "SYNC" && RSTA)
            register_a <= 18'd0;
        else if (OCEA)
            register_a <= latch_a;

    // PORT B
    reg [17:0] latch_b, register_b;

    initial begin
        latch_b = 18'd0;
        register_b = 18'd0;
    end

    always @(posedge clock_b)
        if (CEB && selected_b) begin
            if (DATA_WIDTH_B == 36) begin
                wide_low <= words[{address_b[13:5], 1'b0}];
                latch_b  <= words[{address_b[13:5], 1'b1}];
            end else if (WEB && !WIDE) begin
                if (DATA_WIDTH_B == 9) begin
                    if (address_b[3])
                        words[address_b[13:4]][17:9] <= data_b[8:0];
                    else
                        words[address_b[13:4]][8:0] <= data_b[8:0];
                end else begin
                    if (address_b[0]) words[address_b[13:4]][8:0]  <= data_b[8:0];
                    if (address_b[1]) words[address_b[13:4]][17:9] <= data_b[17:9];
                end
                if (WRITEMODE_B == "WRITETHROUGH")
                    latch_b <= DATA_WIDTH_B == 9 ? {9'd0, data_b[8:0]} : data_b;
                else if (WRITEMODE_B == "READBEFOREWRITE")
                    latch_b <= read_word(DATA_WIDTH_B, address_b);
            end else begin
                latch_b <= read_word(DATA_WIDTH_B, address_b);
            end
            if (RESETMODE == "SYNC" && RSTB && REGMODE_B != "OUTREG") begin
                latch_b  <= 18'd0;
                wide_low <= 18'd0;
            end
        end

    always @(posedge clock_b)
        if (RESETMODE == "SYNC" && RSTB) begin
            register_b        <= 18'd0;
            wide_low_register <= 18'd0;
        end else if (OCEB) begin
            register_b        <= latch_b;
            wide_low_register <= wide_low;
        end

    // An asynchronous reset is only modelled as never asserted
    always @(posedge RSTA or posedge RSTB)
        if (RESETMODE == "ASYNC")
            $fatal(1, "%m: DP16KD asynchronous reset asserted, which has no model");

    // OUTPUTS
    wire [17:0] out_a = DATA_WIDTH_B == 36 ? (REGMODE_B == "OUTREG" ? wide_low_register : wide_low)
                                           : (REGMODE_A == "OUTREG" ? register_a : latch_a);
    wire [17:0] out_b = REGMODE_B == "OUTREG" ? register_b : latch_b;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

endmodule
