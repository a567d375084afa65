// Register bridge from clk_host into the Register bus of one clock domain.
module reg_bridge (
    // HOST SIDE (clk_host)
    input  wire        clk_host,
    input  wire        host_reset,
    input  wire        request,          // one-clock strobe
    input  wire        write,
    input  wire [15:0] address,
    input  wire [31:0] write_data,
    output reg         ack,              // one-clock strobe
    output reg  [31:0] read_data,        // valid with ack, zero otherwise
    output reg  [1:0]  status,           // valid with ack

    // TARGET SIDE
    input  wire        target_clock,
    input  wire        target_reset,     // the domain's own reset, asynchronous here
    output reg         reg_request,
    output reg         reg_write,
    output reg  [15:0] reg_address,
    output reg  [31:0] reg_write_data,
    input  wire        reg_ack,
    input  wire        reg_refused,      // with reg_ack, a table write to an active page
    input  wire [31:0] reg_read_data
);

    localparam [1:0]
        OK          = 2'd0,
        IN_RESET    = 2'd1,
        NO_TARGET   = 2'd2,
        PAGE_ACTIVE = 2'd3;

    // HOST SIDE
    reg        call;                     // four-phase request level
    reg        hold_write;
    reg [15:0] hold_address;
    reg [31:0] hold_data;
    reg [1:0]  host_state;
    reg [7:0]  guard;

    localparam [1:0]
        H_IDLE  = 2'd0,
        H_START = 2'd1,
        H_WAIT  = 2'd2;

    reg        answer;                   // target side, four-phase answer level
    reg [1:0]  answer_status;
    reg [31:0] answer_data;
    wire       reset_seen;
    wire       answer_seen;

    level_synchronizer #(
        .WIDTH (2)
    ) into_host (
        .clock (clk_host),
        .in    ({target_reset, answer}),
        .out   ({reset_seen, answer_seen})
    );

    initial call = 1'b0;

    // A new call waits for the previous answer to drop, which also covers a
    // host reset in the middle of a transfer. A domain reset that cuts a
    // transfer is answered "in reset", although a write may have been done
    // by then. The guard ends a wait on a target whose clock has stopped
    // without a reset.
    always @(posedge clk_host)
        if (host_reset) begin
            host_state <= H_IDLE;
            call       <= 1'b0;
            ack        <= 1'b0;
            read_data  <= 32'd0;
            status     <= OK;
        end else begin
            ack       <= 1'b0;
            read_data <= 32'd0;

            case (host_state)
                H_IDLE:
                    if (request) begin
                        hold_write   <= write;
                        hold_address <= address;
                        hold_data    <= write_data;
                        host_state   <= H_START;
                    end

                H_START:
                    if (reset_seen) begin
                        ack        <= 1'b1;
                        status     <= IN_RESET;
                        host_state <= H_IDLE;
                    end else if (!answer_seen) begin
                        call       <= 1'b1;
                        guard      <= 8'd0;
                        host_state <= H_WAIT;
                    end

                default:
                    if (answer_seen) begin
                        call       <= 1'b0;
                        ack        <= 1'b1;
                        status     <= answer_status;
                        read_data  <= answer_data;
                        host_state <= H_IDLE;
                    end else if (reset_seen || guard == 8'd255) begin
                        call       <= 1'b0;
                        ack        <= 1'b1;
                        status     <= IN_RESET;
                        host_state <= H_IDLE;
                    end else
                        guard <= guard + 8'd1;
            endcase
        end

    // TARGET SIDE
    // Only a rising call starts a transfer. The previous-call flop has no
    // reset, so a call still high when the domain leaves reset is not run
    // a second time.
    wire      call_seen;
    reg       call_previous;
    reg       busy;
    reg [4:0] waited;

    level_synchronizer into_target (
        .clock (target_clock),
        .in    (call),
        .out   (call_seen)
    );

    initial call_previous = 1'b0;

    always @(posedge target_clock)
        call_previous <= call_seen;

    wire start = call_seen && !call_previous;

    always @(posedge target_clock or posedge target_reset)
        if (target_reset) begin
            reg_request   <= 1'b0;
            busy          <= 1'b0;
            waited        <= 5'd0;
            answer        <= 1'b0;
            answer_status <= OK;
        end else begin
            reg_request <= 1'b0;

            if (start && !busy && !answer) begin
                reg_request <= 1'b1;
                busy        <= 1'b1;
                waited      <= 5'd0;
            end else if (busy) begin
                if (reg_ack) begin
                    busy          <= 1'b0;
                    answer        <= 1'b1;
                    answer_status <= reg_refused ? PAGE_ACTIVE : OK;
                end else if (waited == 5'd16) begin
                    busy          <= 1'b0;
                    answer        <= 1'b1;
                    answer_status <= NO_TARGET;
                end else
                    waited <= waited + 5'd1;
            end else if (answer && !call_seen)
                answer <= 1'b0;
        end

    // TRANSFER FIELDS
    // No reset here. The fields are loaded with the request and the answer
    // data with the answer, and nothing reads them before that.
    always @(posedge target_clock) begin
        if (start && !busy && !answer) begin
            reg_write      <= hold_write;
            reg_address    <= hold_address;
            reg_write_data <= hold_data;
        end

        if (busy && reg_ack)
            answer_data <= reg_read_data;
        else if (busy && waited == 5'd16)
            answer_data <= 32'd0;
    end

endmodule
