// Elastic FIFO of 32 frame words from the side SCLK into clk120, one half per frame parity.
module link_fifo (
    input  wire        sclk,
    input  wire [4:0]  write_address,    // {parity, word mod 16}
    input  wire [18:0] write_data,       // {locked, word div 16, word}
    input  wire [3:0]  read_address,
    output wire [18:0] read_even,
    output wire [18:0] read_odd
);

    (* ram_style = "distributed" *)
    reg [18:0] even [0:15];
    (* ram_style = "distributed" *)
    reg [18:0] odd [0:15];

    // Power-up content reads as unlocked
    integer index;
    initial
        for (index = 0; index < 16; index = index + 1) begin
            even[index] = 19'd0;
            odd[index]  = 19'd0;
        end

    always @(posedge sclk)
        if (write_address[4])
            odd[write_address[3:0]] <= write_data;
        else
            even[write_address[3:0]] <= write_data;

    // Both halves are read without a clock, and the reader registers the one
    // it picks in clk120
    assign read_even = even[read_address];
    assign read_odd  = odd[read_address];

endmodule
