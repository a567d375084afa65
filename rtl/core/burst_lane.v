// One burst-buffer lane, written by the merge at clk120 and read asynchronously by the bank.
module burst_lane (
    input  wire        clk120,
    input  wire        write,
    input  wire [3:0]  write_address,   // {parity, rank div 5}
    input  wire [28:0] write_data,      // {row, cell_id, energy}
    input  wire [3:0]  read_address,
    output wire [28:0] read_data
);

    reg [28:0] entries [0:15];

    always @(posedge clk120)
        if (write)
            entries[write_address] <= write_data;

    assign read_data = entries[read_address];

endmodule
