// One spy ring of six block RAMs with its word pair register and read OR.
module spy_ring (
    input  wire         clk120,
    input  wire [17:0]  word,               // {flag, word 0, frame word}
    input  wire [17:0]  tag,
    input  wire         load_tag,
    input  wire [8:0]   write_line,
    input  wire [5:0]   write_low,          // one bit per block
    input  wire [5:0]   write_high,

    input  wire         clk_host,
    input  wire [9:0]   read_address,
    input  wire [5:0]   block_clear,
    input  wire         ring_clear,
    output reg  [17:0]  read_data
);

    // WORD PAIR
    // Words are written two at a time, so every even clock leaves the write
    // port free. The tag takes the low half of the line in one of them.
    reg [17:0] high_word;
    reg [17:0] low_word;

    always @(posedge clk120) begin
        high_word <= word;
        low_word  <= load_tag ? tag : high_word;
    end

    // BLOCKS
    wire [107:0] block_data;

    genvar block;
    generate
        for (block = 0; block < 6; block = block + 1) begin : blocks
            spy_block ram (
                .clk120       (clk120),
                .write_line   (write_line),
                .write_low    (write_low[block]),
                .write_high   (write_high[block]),
                .write_data   ({high_word, low_word}),
                .clk_host     (clk_host),
                .read_address (read_address),
                .read_clear   (block_clear[block]),
                .read_data    (block_data[18*block +: 18])
            );
        end
    endgenerate

    // READ OR
    initial read_data = 18'd0;

    always @(posedge clk_host)
        read_data <= ring_clear ? 18'd0
                   : block_data[17:0] | block_data[35:18] | block_data[53:36]
                   | block_data[71:54] | block_data[89:72] | block_data[107:90];

endmodule
