// Register address decode in clk_host: picks the window and answers for the local units.
module reg_decode (
    input  wire        clk_host,
    input  wire        host_reset,

    // HOST PORT
    input  wire        request,          // one-clock strobe
    input  wire        write,
    input  wire [31:0] address,
    input  wire [31:0] write_data,
    output reg         ack,              // one-clock strobe
    output reg  [31:0] read_data,        // valid with ack, zero otherwise
    output reg  [1:0]  status,           // valid with ack

    // SHARED FIELDS
    output reg         reg_write,
    output reg  [15:0] reg_address,
    output reg  [31:0] reg_write_data,

    // CLK_HOST WINDOW
    output reg         reg_request,
    input  wire        reg_ack,
    input  wire [31:0] reg_read_data,

    // SPY MEMORIES
    output reg         spy_request,
    output reg  [19:0] spy_address,
    input  wire        spy_ack,
    input  wire [31:0] spy_read_data,

    // BRIDGES
    output reg         clk120_request,
    input  wire        clk120_ack,
    input  wire [31:0] clk120_read_data,
    input  wire [1:0]  clk120_status,
    output reg         clk80_request,
    input  wire        clk80_ack,
    input  wire [31:0] clk80_read_data,
    input  wire [1:0]  clk80_status
);

    localparam [1:0]
        OK        = 2'd0,
        NO_TARGET = 2'd2;

    localparam [2:0]
        T_NONE   = 3'd0,
        T_HOST   = 3'd1,
        T_SPY    = 3'd2,
        T_CLK120 = 3'd3,
        T_CLK80  = 3'd4;

    // WINDOWS
    wire [2:0] window = address[31:16] == 16'h0000 ? T_HOST
                      : address[31:16] == 16'h0001 ? T_CLK120
                      : address[31:16] == 16'h0002 ? T_CLK80
                      : address[31:20] == 12'h001  ? T_SPY
                      : T_NONE;

    // TRANSFER
    // One transfer at a time. A request that arrives while one is open is
    // dropped, because the host port keeps a single request outstanding.
    reg [2:0] target;                    // T_NONE when idle
    reg [4:0] waited;

    always @(posedge clk_host)
        if (host_reset) begin
            target         <= T_NONE;
            waited         <= 5'd0;
            ack            <= 1'b0;
            read_data      <= 32'd0;
            status         <= OK;
            reg_write      <= 1'b0;
            reg_address    <= 16'd0;
            spy_address    <= 20'd0;
            reg_write_data <= 32'd0;
            reg_request    <= 1'b0;
            spy_request    <= 1'b0;
            clk120_request <= 1'b0;
            clk80_request  <= 1'b0;
        end else begin
            ack            <= 1'b0;
            read_data      <= 32'd0;
            reg_request    <= 1'b0;
            spy_request    <= 1'b0;
            clk120_request <= 1'b0;
            clk80_request  <= 1'b0;

            if (target == T_NONE) begin
                if (request) begin
                    reg_write      <= write;
                    reg_address    <= address[15:0];
                    spy_address    <= address[19:0];
                    reg_write_data <= write_data;
                    reg_request    <= window == T_HOST;
                    spy_request    <= window == T_SPY;
                    clk120_request <= window == T_CLK120;
                    clk80_request  <= window == T_CLK80;
                    waited         <= 5'd0;
                    if (window == T_NONE) begin
                        ack    <= 1'b1;
                        status <= NO_TARGET;
                    end else
                        target <= window;
                end
            end else begin
                waited <= waited + 5'd1;
                case (target)
                    T_CLK120:
                        if (clk120_ack) begin
                            ack       <= 1'b1;
                            status    <= clk120_status;
                            read_data <= clk120_read_data;
                            target    <= T_NONE;
                        end
                    T_CLK80:
                        if (clk80_ack) begin
                            ack       <= 1'b1;
                            status    <= clk80_status;
                            read_data <= clk80_read_data;
                            target    <= T_NONE;
                        end
                    default:
                        if (target == T_HOST ? reg_ack : spy_ack) begin
                            ack       <= 1'b1;
                            status    <= OK;
                            read_data <= target == T_HOST ? reg_read_data : spy_read_data;
                            target    <= T_NONE;
                        end else if (waited == 5'd16) begin
                            ack    <= 1'b1;
                            status <= NO_TARGET;
                            target <= T_NONE;
                        end
                endcase
            end
        end

endmodule
