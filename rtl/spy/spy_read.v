// Spy window in clk_host: ring and block select, read pipeline and answer.
module spy_read (
    input  wire         clk_host,
    input  wire         host_reset,

    // DECODER
    input  wire         spy_request,       // one-clock strobe
    input  wire         spy_write,
    // Every access is a whole word, so the byte lane bits are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [19:0]  spy_address,       // held until spy_ack
    /* verilator lint_on UNUSEDSIGNAL */
    output reg          spy_ack,
    output reg  [31:0]  spy_read_data,

    // RINGS
    output reg  [9:0]   read_address,
    output reg  [5:0]   block_clear,
    output reg  [8:0]   ring_clear,
    input  wire [161:0] ring_data          // ring r in bits 18r+17 to 18r
);

    localparam RINGS = 9;

    // ADDRESS
    // Ring in bits 19:15, word in bits 14:2. Words 6144 to 8191 and rings 9
    // to 31 are not answered, so the decoder reports no target for them.
    wire [4:0] ring  = spy_address[19:15];
    wire [2:0] block = spy_address[14:12];
    wire       found = ring < 5'd9 && block < 3'd6;

    initial begin
        block_clear = 6'h3F;
        ring_clear  = 9'h1FF;
    end

    always @(posedge clk_host) begin
        read_address <= spy_address[11:2];
        block_clear  <= ~(6'd1 << block);
        ring_clear   <= ~(9'd1 << ring);
    end

    // PIPELINE
    // nextpnr times the read address and clear pins of a block RAM in 36-bit
    // write mode against the write clock, so it never checks them in
    // clk_host. They are given two clocks instead. The block RAMs read every
    // clock and the answer takes the read made two clocks after the address
    // register changed. The decoder holds the address until the answer.
    reg [4:0] pending;
    reg [4:0] writing;

    initial begin
        pending       = 5'd0;
        spy_ack       = 1'b0;
        spy_read_data = 32'd0;
    end

    always @(posedge clk_host)
        if (host_reset) begin
            pending <= 5'd0;
            spy_ack <= 1'b0;
        end else begin
            pending <= {pending[3:0], spy_request && found};
            spy_ack <= pending[4];
        end

    always @(posedge clk_host)
        writing <= {writing[3:0], spy_write};

    // ANSWER
    reg [17:0] word;

    integer index;

    always @(*) begin
        word = 18'd0;
        for (index = 0; index < RINGS; index = index + 1)
            word = word | ring_data[18*index +: 18];
    end

    always @(posedge clk_host)
        spy_read_data <= (pending[4] && !writing[4] && !host_reset) ? {14'd0, word} : 32'd0;

endmodule
