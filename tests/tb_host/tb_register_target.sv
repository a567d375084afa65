`timescale 1ps/1ps

module tb_register_target #(
    parameter [31:0] FIRST_VALUE = 32'h1200_0000
) (
    input  wire        clock,
    input  wire        reset,
    input  wire        request,
    input  wire        write,
    input  wire [15:0] address,
    input  wire [31:0] write_data,
    output reg         ack,
    output reg  [31:0] read_data
);

    // Sixteen registers at offsets 0x00 to 0x3C. Every other offset gets no
    // acknowledge, so the bridge answers "no target".
    reg [31:0] registers [0:15];
    integer    reads;
    integer    writes;
    integer    requests;

    reg        busy;
    reg [1:0]  delay;
    reg [3:0]  index;
    reg        writing;
    reg [31:0] value;
    integer    i;

    initial begin
        for (i = 0; i < 16; i = i + 1)
            registers[i] = FIRST_VALUE + i;
        reads     = 0;
        writes    = 0;
        requests  = 0;
        ack       = 1'b0;
        read_data = 32'd0;
        busy      = 1'b0;
    end

    // The acknowledge comes two to five clocks after the request, set by
    // the offset, so the bridges see more than one latency.
    always @(posedge clock or posedge reset)
        if (reset) begin
            ack       <= 1'b0;
            read_data <= 32'd0;
            busy      <= 1'b0;
        end else begin
            ack       <= 1'b0;
            read_data <= 32'd0;
            if (request)
                requests <= requests + 1;

            if (request && address < 16'h0040) begin
                busy    <= 1'b1;
                delay   <= address[3:2];
                index   <= address[5:2];
                writing <= write;
                value   <= write_data;
            end else if (busy) begin
                if (delay == 2'd0) begin
                    busy <= 1'b0;
                    ack  <= 1'b1;
                    if (writing) begin
                        registers[index] <= value;
                        writes           <= writes + 1;
                    end else begin
                        read_data <= registers[index];
                        reads     <= reads + 1;
                    end
                end else
                    delay <= delay - 2'd1;
            end
        end

endmodule
