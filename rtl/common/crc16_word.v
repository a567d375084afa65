// CRC-16 (polynomial 1021, most significant bit first) advanced by one 16-bit word.
module crc16_word (
    input  wire [15:0] crc_in,
    input  wire [15:0] data,
    output wire [15:0] crc_out
);

    function [15:0] advance;
        input [15:0] start_value;
        input [15:0] data_word;
        integer i;
        reg [15:0] value;
        reg feedback;
        begin
            value = start_value;
            for (i = 15; i >= 0; i = i - 1) begin
                feedback = data_word[i] ^ value[15];
                value = {value[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
            end
            advance = value;
        end
    endfunction

    assign crc_out = advance(crc_in, data);

endmodule
