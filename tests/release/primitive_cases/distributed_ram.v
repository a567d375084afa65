// Small memories with a clocked write and an unclocked read, which the ECP5 flow puts in slice RAM.
module distributed_ram (
    input  wire        clock,
    input  wire        write,
    input  wire [3:0]  write_address,
    input  wire [7:0]  write_data,
    input  wire [3:0]  read_address,
    input  wire [4:0]  deep_write_address,
    input  wire [4:0]  deep_read_address,
    output wire [7:0]  read_data,
    output reg  [5:0]  deep_read_data
);

    reg [7:0] words [0:15];
    reg [5:0] deep [0:31];

    always @(posedge clock)
        if (write) begin
            words[write_address] <= write_data;
            deep[deep_write_address] <= write_data[5:0];
        end

    assign read_data = words[read_address];

    always @(posedge clock)
        deep_read_data <= deep[deep_read_address];

endmodule
