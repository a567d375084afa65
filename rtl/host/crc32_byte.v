// Ethernet CRC-32 advanced by one byte, least significant bit first.
module crc32_byte (
    input  wire [31:0] crc,
    input  wire [7:0]  data,
    output reg  [31:0] next
);

    integer bit_index;

    always @(*) begin
        next = crc;
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
            next = {1'b0, next[31:1]} ^ ((next[0] ^ data[bit_index]) ? 32'hEDB8_8320 : 32'd0);
    end

endmodule
