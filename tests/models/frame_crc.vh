// CRC-16 (16'h1021, start 16'hFFFF) of frame words 1 to 52, most significant bit first
function [15:0] frame_crc(input [863:0] words);
    integer word, bit_index;
    reg [15:0] crc;
    begin
        crc = 16'hFFFF;
        for (word = 1; word <= 52; word = word + 1)
            for (bit_index = 15; bit_index >= 0; bit_index = bit_index - 1)
                crc = {crc[14:0], 1'b0} ^ ((words[16 * word + bit_index] ^ crc[15]) ? 16'h1021 : 16'h0000);
        frame_crc = crc;
    end
endfunction
