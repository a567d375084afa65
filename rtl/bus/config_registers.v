// Board identity, configuration and clock supervision registers in clk_host.
module config_registers #(
    parameter [15:0] BASE           = 16'h0000,    // low address bits of the 64-byte window
    parameter [31:0] BOARD_IDENTITY = 32'h4154_4353,
    parameter [31:0] VERSION        = 32'h0001_0000
) (
    input  wire        clk_host,
    input  wire        host_reset,

    // REGISTER BUS
    input  wire        reg_request,
    input  wire        reg_write,
    input  wire [15:0] reg_address,
    input  wire [31:0] reg_write_data,
    output reg         reg_ack,
    output reg  [31:0] reg_read_data,

    // CONFIGURATION
    output reg  [4:0]  page_select,      // one bit per input link
    output reg  [11:0] rx_read_delay,
    output reg  [11:0] orbit_length,
    output reg  [6:0]  spy_k,
    output reg  [3:0]  soft_reset,       // {sclk_right, sclk_left, clk80, clk120}
    output reg         host_soft_reset,
    output reg         restart_request,
    output reg  [15:0] epoch,

    // SUPERVISION
    input  wire [31:0] clock_status,     // clk_host, bits 12:10 zero
    input  wire        loss_strobe,
    input  wire        return_strobe,
    input  wire        unlock_strobe,
    input  wire [1:0]  retry_strobe,
    input  wire [2:0]  timer_status,     // {window_found (clk80), board_synchronized, phase_found (clk120)}
    input  wire        resync_toggle     // clk120
);

    localparam [3:0]
        R_IDENTITY      = 4'd0,
        R_VERSION       = 4'd1,
        R_EPOCH         = 4'd2,
        R_RESET         = 4'd3,
        R_PAGE_SELECT   = 4'd4,
        R_READ_DELAY    = 4'd5,
        R_ORBIT_LENGTH  = 4'd6,
        R_SPY_K         = 4'd7,
        R_CLOCK_STATUS  = 4'd8,
        R_LOSSES        = 4'd9,
        R_RETURNS       = 4'd10,
        R_UNLOCKS       = 4'd11,
        R_RETRIES       = 4'd12,
        R_RESYNCS       = 4'd13;

    // Every access is a whole register, so the byte lane bits are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    wire [1:0] byte_lane = reg_address[1:0];
    /* verilator lint_on UNUSEDSIGNAL */

    // BUS INPUT
    // The access is registered once on entry, which keeps the decoder's
    // fanout out of the settings and counters. The answer comes two clocks
    // after the request.
    reg        selected;
    reg        reading;
    reg        writing;
    reg        clearing;
    reg [3:0]  offset;
    reg [31:0] write_value;

    initial begin
        selected = 1'b0;
        writing  = 1'b0;
    end

    always @(posedge clk_host) begin
        selected    <= reg_request && reg_address[15:6] == BASE[15:6];
        reading     <= !reg_write;
        writing     <= reg_request && reg_address[15:6] == BASE[15:6] && reg_write;
        clearing    <= reg_write_data == 32'd0;
        offset      <= reg_address[5:2];
        write_value <= reg_write_data;
    end

    // TIMER STATUS INTO CLK_HOST
    wire [2:0] timer_seen;
    wire       resync_seen;
    reg        resync_previous;

    level_synchronizer #(
        .WIDTH (4)
    ) timer_sync (
        .clock (clk_host),
        .in    ({timer_status, resync_toggle}),
        .out   ({timer_seen, resync_seen})
    );

    // SETTINGS
    // Values come from configuration and no reset touches them, so the board
    // resumes with its settings after any clock loss or soft reset.
    reg [4:0] soft_reset_hold;

    reg host_reset_previous;

    initial begin
        page_select     = 5'd0;
        rx_read_delay   = 12'd0;
        orbit_length    = 12'd3564;
        spy_k           = 7'd48;
        soft_reset      = 4'd0;
        host_soft_reset = 1'b0;
        restart_request = 1'b0;
        epoch           = 16'd0;
        soft_reset_hold = 5'd0;
        resync_previous = 1'b0;
        host_reset_previous = 1'b1;
    end

    always @(posedge clk_host) begin
        restart_request <= 1'b0;

        if (writing)
            case (offset)
                R_RESET: begin
                    soft_reset      <= write_value[3:0];
                    restart_request <= write_value[8];
                    if (write_value[31])
                        soft_reset_hold <= 5'd18;
                end
                R_PAGE_SELECT:  page_select   <= write_value[4:0];
                R_READ_DELAY:   rx_read_delay <= write_value[11:0];
                R_ORBIT_LENGTH: orbit_length  <= write_value[11:0];
                R_SPY_K:
                    if (write_value[31:7] != 25'd0 || write_value[6:0] > 7'd95)
                        spy_k <= 7'd95;
                    else if (write_value[6:0] < 7'd3)
                        spy_k <= 7'd3;
                    else
                        spy_k <= write_value[6:0];
                default: ;
            endcase

        // The host reset starts three clocks after the acknowledge leaves,
        // so the decoder and the host port take the answer first. It lasts
        // 16 clocks.
        if (!(writing && offset == R_RESET && write_value[31]) && soft_reset_hold != 5'd0)
            soft_reset_hold <= soft_reset_hold - 5'd1;
        host_soft_reset <= soft_reset_hold != 5'd0 && soft_reset_hold <= 5'd16;

        resync_previous <= resync_seen;

        // Every release of the host reset starts a new epoch, whatever its
        // cause, so a datagram from before the reset can never run after it
        host_reset_previous <= host_reset;
        if (host_reset_previous && !host_reset)
            epoch <= epoch + 16'd1;
    end

    // COUNTERS
    // The clears are registered to keep the address decode out of the carry
    // chains. A count in the clock after a clearing write is kept.
    reg [31:0] losses;
    reg [31:0] returns;
    reg [31:0] unlocks;
    reg [31:0] retries;
    reg [31:0] resyncs;
    reg [4:0]  clear;                    // {resyncs, retries, unlocks, returns, losses}

    initial begin
        losses  = 32'd0;
        returns = 32'd0;
        unlocks = 32'd0;
        retries = 32'd0;
        resyncs = 32'd0;
        clear   = 5'd0;
    end

    always @(posedge clk_host) begin
        clear <= {5{writing && clearing}} & {offset == R_RESYNCS, offset == R_RETRIES,
                                             offset == R_UNLOCKS, offset == R_RETURNS,
                                             offset == R_LOSSES};

        losses  <= (clear[0] ? 32'd0 : losses) + {31'd0, loss_strobe};
        returns <= (clear[1] ? 32'd0 : returns) + {31'd0, return_strobe};
        unlocks <= (clear[2] ? 32'd0 : unlocks) + {31'd0, unlock_strobe};
        retries <= (clear[3] ? 32'd0 : retries) + {31'd0, retry_strobe[0]} + {31'd0, retry_strobe[1]};
        resyncs <= (clear[4] ? 32'd0 : resyncs) + {31'd0, resync_seen != resync_previous};
    end

    // READ
    reg [31:0] read_value;

    always @(*)
        case (offset)
            R_IDENTITY:     read_value = BOARD_IDENTITY;
            R_VERSION:      read_value = VERSION;
            R_EPOCH:        read_value = {16'd0, epoch};
            R_RESET:        read_value = {28'd0, soft_reset};
            R_PAGE_SELECT:  read_value = {27'd0, page_select};
            R_READ_DELAY:   read_value = {20'd0, rx_read_delay};
            R_ORBIT_LENGTH: read_value = {20'd0, orbit_length};
            R_SPY_K:        read_value = {25'd0, spy_k};
            R_CLOCK_STATUS: read_value = clock_status | {19'd0, timer_seen, 10'd0};
            R_LOSSES:       read_value = losses;
            R_RETURNS:      read_value = returns;
            R_UNLOCKS:      read_value = unlocks;
            R_RETRIES:      read_value = retries;
            R_RESYNCS:      read_value = resyncs;
            default:        read_value = 32'd0;
        endcase

    initial reg_ack = 1'b0;

    always @(posedge clk_host) begin
        reg_ack       <= selected;
        reg_read_data <= (selected && reading) ? read_value : 32'd0;
    end

endmodule
