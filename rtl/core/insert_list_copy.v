// Block-RAM copy of the bank's lists, three event slots written at clk80 and read at clk120.
module insert_list_copy (
    input  wire         clk80,
    input  wire         write,
    input  wire [6:0]   write_address,  // {slot, row}
    input  wire [107:0] write_data,
    input  wire         clk120,
    input  wire [6:0]   read_address,
    output reg  [107:0] read_data
);

    reg [107:0] rows [0:127];
    reg [107:0] row_read;

    always @(posedge clk80)
        if (write)
            rows[write_address] <= write_data;

    always @(posedge clk120) begin
        row_read <= rows[read_address];
        read_data <= row_read;
    end

endmodule
