// Elastic FIFO of sixteen frame words from the side SCLK into clk120.
module link_fifo (
    input  wire        sclk,
    input  wire [3:0]  write_address,
    input  wire [17:0] write_data,
    input  wire [3:0]  read_address,
    output wire [17:0] read_data
);

    (* ram_style = "distributed" *)
    reg [17:0] entry [0:15];

    // Power-up content reads as unlocked
    integer index;
    initial
        for (index = 0; index < 16; index = index + 1)
            entry[index] = 18'd0;

    always @(posedge sclk)
        entry[write_address] <= write_data;

    // Read without a clock, because the reader registers the word in clk120
    assign read_data = entry[read_address];

endmodule
