// Register protocol engine: SYNC and EXEC rules, command execution and replay buffer.
module host_engine (
    input  wire        clk_host,
    input  wire        host_reset,
    input  wire [15:0] epoch,            // from the configuration registers

    // PARSED FRAME
    input  wire        frame_ready,
    input  wire [1:0]  frame_class,
    input  wire [10:0] ip_length,
    input  wire [7:0]  request_kind,
    input  wire [15:0] request_epoch,
    input  wire [15:0] request_seq,
    input  wire [15:0] request_nonce,
    output reg         frame_done,       // one-clock strobe
    output reg  [10:0] command_offset,
    input  wire [7:0]  access_data,

    // REGISTER MASTER
    output reg         request,          // one-clock strobe
    output reg         write,
    output reg  [31:0] address,
    output wire [31:0] write_data,       // held from the command until the next fetch
    input  wire        ack,
    input  wire [31:0] read_data,
    input  wire [1:0]  status,

    // REPLAY BUFFER
    output reg         replay_write,
    output reg  [8:0]  replay_address,
    output reg  [31:0] replay_data,

    // TRANSMIT
    output reg         send,             // one-clock strobe
    output reg  [1:0]  send_class,       // as frame_class, C_DATAGRAM for answers
    output reg  [7:0]  answer_kind,
    output reg  [7:0]  answer_status,
    output reg  [15:0] answer_seq,
    output reg  [15:0] answer_nonce,
    output reg  [8:0]  answer_words,     // body length in 32-bit words
    input  wire        send_done,

    // EVENTS
    output reg         arp_strobe,
    output reg         icmp_strobe,
    output reg         exec_strobe,
    output reg         replay_strobe,
    output reg         drop_strobe,
    output reg         sync_strobe
);

    localparam [1:0]
        C_ARP      = 2'd0,
        C_ICMP     = 2'd1,
        C_DATAGRAM = 2'd2;

    localparam [7:0]
        K_EXEC        = 8'h01,
        K_SYNC        = 8'h02,
        K_EXEC_ANSWER = 8'h81,
        K_SYNC_ANSWER = 8'h82;

    localparam [7:0]
        REFUSED_MALFORMED = 8'h01,
        REFUSED_TOO_MANY  = 8'h02,
        REFUSED_TOO_LONG  = 8'h03;

    localparam [7:0]
        OP_READ       = 8'h01,
        OP_WRITE      = 8'h02,
        OP_BLOCK_READ = 8'h03;

    localparam [10:0] BODY_OFFSET   = 11'd50;   // Ethernet, IPv4, UDP and protocol headers
    localparam [10:0] MAX_BODY      = 11'd384;  // 32 commands of 12 bytes
    localparam [15:0] MAX_ANSWER    = 16'd1392; // 1,400 bytes less the protocol header

    localparam [3:0]
        E_IDLE         = 4'd0,
        E_CHECK        = 4'd1,
        E_JUDGE        = 4'd2,
        E_SCAN_START   = 4'd3,
        E_SCAN         = 4'd4,
        E_SCAN_WAIT    = 4'd5,
        E_SCAN_END     = 4'd6,
        E_COMMAND      = 4'd7,
        E_COMMAND_WAIT = 4'd8,
        E_BUS_REQUEST  = 4'd9,
        E_BUS_WAIT     = 4'd10,
        E_RESULT_DATA  = 4'd11,
        E_BLOCK_HEADER = 4'd12,
        E_STORE        = 4'd13,
        E_SENDING      = 4'd14,
        E_FINISH       = 4'd15;

    // REQUEST TESTS
    reg [15:0] last_executed;
    reg [15:0] next_seq;
    reg        replay_valid;
    reg        epoch_match;
    reg        is_next;
    reg        is_last;
    reg [10:0] body_length;
    reg        too_many;

    // The tests are registered twice, and the fields hold still from
    // frame_ready on, so they are settled when E_JUDGE uses them.
    reg        run;
    reg        again;
    reg        sync;

    always @(posedge clk_host) begin
        next_seq    <= last_executed + 16'd1;
        epoch_match <= request_epoch == epoch;
        is_next     <= request_seq == next_seq;
        is_last     <= request_seq == last_executed;
        body_length <= ip_length - 11'd36;
        too_many    <= body_length > MAX_BODY;
        sync        <= request_kind == K_SYNC;
        run         <= request_kind == K_EXEC && epoch_match && is_next;
        again       <= request_kind == K_EXEC && epoch_match && is_last && replay_valid;
    end

    // COMMAND FETCH
    // Bytes stream in from the frame store three clocks after their offset
    // and shift into command, so a 12-byte fetch leaves
    // {op, count, reserved, address, data} and a 2-byte one {op, count}.
    reg        fetch_start;
    reg [10:0] fetch_offset;
    reg [3:0]  fetch_length;
    reg [3:0]  fetch_left;
    reg [2:0]  fetch_pipe;
    reg        fetch_busy;
    reg [95:0] command;

    assign write_data = command[31:0];

    always @(posedge clk_host) begin
        if (fetch_start) begin
            command_offset <= fetch_offset;
            fetch_left     <= fetch_length;
        end else if (fetch_left != 4'd0) begin
            command_offset <= command_offset + 11'd1;
            fetch_left     <= fetch_left - 4'd1;
        end

        fetch_pipe <= {fetch_pipe[1:0], fetch_left != 4'd0};
        if (fetch_pipe[2])
            command <= {command[87:0], access_data};

        if (fetch_start)
            fetch_busy <= 1'b1;
        else if (fetch_left == 4'd0 && fetch_pipe == 3'b100)
            fetch_busy <= 1'b0;

        if (host_reset) begin
            fetch_left <= 4'd0;
            fetch_pipe <= 3'd0;
            fetch_busy <= 1'b0;
        end
    end

    // SEQUENCE
    reg [3:0]  state;
    reg [10:0] cursor;                   // offset of the next command in the frame
    reg [10:0] remaining;                // body bytes from cursor on
    reg [15:0] answer_bytes;
    reg        answer_over;
    reg [7:0]  outcome;
    reg [8:0]  word;                     // next replay buffer word
    reg [8:0]  header_word;
    reg [7:0]  operation;
    reg [7:0]  block_count;
    reg [8:0]  words_left;
    reg [7:0]  block_status;
    reg        block;
    reg        block_failed;
    reg        last_word;
    reg [31:0] result;
    reg [7:0]  replay_status;
    reg [15:0] replay_seq;
    reg [15:0] replay_nonce;
    reg [8:0]  replay_words;

    always @(posedge clk_host) begin
        answer_over <= answer_bytes > MAX_ANSWER;
        last_word   <= words_left == 9'd1;
    end

    wire [7:0] scan_op     = command[15:8];
    wire [8:0] scan_words  = command[7:0] == 8'd0 ? 9'd256 : {1'b0, command[7:0]};
    wire [7:0] status_byte = {6'd0, status};

    // The counters are never reset, so their strobes start low from
    // configuration rather than from the first host reset.
    initial begin
        arp_strobe    = 1'b0;
        icmp_strobe   = 1'b0;
        exec_strobe   = 1'b0;
        replay_strobe = 1'b0;
        drop_strobe   = 1'b0;
        sync_strobe   = 1'b0;
    end

    always @(posedge clk_host)
        if (host_reset) begin
            state         <= E_IDLE;
            last_executed <= 16'd0;
            replay_valid  <= 1'b0;
            frame_done    <= 1'b0;
            request       <= 1'b0;
            replay_write  <= 1'b0;
            send          <= 1'b0;
            fetch_start   <= 1'b0;
            arp_strobe    <= 1'b0;
            icmp_strobe   <= 1'b0;
            exec_strobe   <= 1'b0;
            replay_strobe <= 1'b0;
            drop_strobe   <= 1'b0;
            sync_strobe   <= 1'b0;
        end else begin
            frame_done    <= 1'b0;
            request       <= 1'b0;
            replay_write  <= 1'b0;
            send          <= 1'b0;
            fetch_start   <= 1'b0;
            arp_strobe    <= 1'b0;
            icmp_strobe   <= 1'b0;
            exec_strobe   <= 1'b0;
            replay_strobe <= 1'b0;
            drop_strobe   <= 1'b0;
            sync_strobe   <= 1'b0;

            case (state)
                // DISPATCH
                E_IDLE:
                    if (frame_ready)
                        case (frame_class)
                            C_ARP: begin
                                state      <= E_SENDING;
                                send       <= 1'b1;
                                send_class <= C_ARP;
                                arp_strobe <= 1'b1;
                            end
                            C_ICMP: begin
                                state       <= E_SENDING;
                                send        <= 1'b1;
                                send_class  <= C_ICMP;
                                icmp_strobe <= 1'b1;
                            end
                            default:
                                state <= E_CHECK;
                        endcase

                E_CHECK:
                    state <= E_JUDGE;

                // BOARD RULES
                E_JUDGE: begin
                    send_class <= C_DATAGRAM;
                    if (sync) begin
                        state         <= E_SENDING;
                        send          <= 1'b1;
                        answer_kind   <= K_SYNC_ANSWER;
                        answer_status <= 8'd0;
                        answer_seq    <= next_seq;
                        answer_nonce  <= request_nonce;
                        answer_words  <= 9'd0;
                        sync_strobe   <= 1'b1;
                    end else if (run)
                        state <= E_SCAN_START;
                    else if (again) begin
                        state         <= E_SENDING;
                        send          <= 1'b1;
                        answer_kind   <= K_EXEC_ANSWER;
                        answer_status <= replay_status;
                        answer_seq    <= replay_seq;
                        answer_nonce  <= replay_nonce;
                        answer_words  <= replay_words;
                        replay_strobe <= 1'b1;
                    end else begin
                        state       <= E_FINISH;
                        frame_done  <= 1'b1;
                        drop_strobe <= 1'b1;
                    end
                end

                // LIMITS
                // The whole list is checked before the first command runs, so
                // a refused EXEC has done nothing.
                E_SCAN_START: begin
                    cursor       <= BODY_OFFSET;
                    remaining    <= body_length;
                    answer_bytes <= 16'd0;
                    word         <= 9'd0;
                    if (too_many) begin
                        state   <= E_STORE;
                        outcome <= REFUSED_TOO_MANY;
                    end else
                        state <= E_SCAN;
                end

                E_SCAN:
                    if (remaining == 11'd0)
                        state <= E_SCAN_END;
                    else if (remaining < 11'd12) begin
                        state   <= E_STORE;
                        outcome <= REFUSED_MALFORMED;
                    end else begin
                        state        <= E_SCAN_WAIT;
                        fetch_start  <= 1'b1;
                        fetch_offset <= cursor;
                        fetch_length <= 4'd2;
                    end

                E_SCAN_WAIT:
                    if (!fetch_start && !fetch_busy) begin
                        cursor    <= cursor + 11'd12;
                        remaining <= remaining - 11'd12;
                        if (scan_op == OP_READ || scan_op == OP_WRITE) begin
                            state        <= E_SCAN;
                            answer_bytes <= answer_bytes + 16'd8;
                        end else if (scan_op == OP_BLOCK_READ) begin
                            state        <= E_SCAN;
                            answer_bytes <= answer_bytes + {5'd0, scan_words, 2'd0} + 16'd4;
                        end else begin
                            state   <= E_STORE;
                            outcome <= REFUSED_MALFORMED;
                        end
                    end

                E_SCAN_END:
                    if (answer_over) begin
                        state   <= E_STORE;
                        outcome <= REFUSED_TOO_LONG;
                    end else begin
                        state     <= E_COMMAND;
                        cursor    <= BODY_OFFSET;
                        remaining <= body_length;
                    end

                // COMMANDS
                E_COMMAND:
                    if (remaining == 11'd0) begin
                        state   <= E_STORE;
                        outcome <= 8'd0;
                    end else begin
                        state        <= E_COMMAND_WAIT;
                        fetch_start  <= 1'b1;
                        fetch_offset <= cursor;
                        fetch_length <= 4'd12;
                    end

                E_COMMAND_WAIT:
                    if (!fetch_start && !fetch_busy) begin
                        state        <= E_BUS_REQUEST;
                        cursor       <= cursor + 11'd12;
                        remaining    <= remaining - 11'd12;
                        operation    <= command[95:88];
                        block_count  <= command[87:80];
                        words_left   <= command[87:80] == 8'd0 ? 9'd256 : {1'b0, command[87:80]};
                        address      <= command[63:32];
                        block_status <= 8'd0;
                        block_failed <= 1'b0;
                        block        <= command[95:88] == OP_BLOCK_READ;
                        if (command[95:88] == OP_BLOCK_READ) begin
                            header_word <= word;
                            word        <= word + 9'd1;
                        end
                    end

                E_BUS_REQUEST: begin
                    state   <= E_BUS_WAIT;
                    request <= 1'b1;
                    write   <= operation == OP_WRITE;
                end

                E_BUS_WAIT:
                    if (ack) begin
                        replay_write <= 1'b1;
                        if (block) begin
                            replay_address <= word;
                            replay_data    <= read_data;
                            word           <= word + 9'd1;
                            address        <= address + 32'd4;
                            words_left     <= words_left - 9'd1;
                            if (!block_failed) begin
                                block_status <= status_byte;
                                block_failed <= status != 2'd0;
                            end
                            state <= last_word ? E_BLOCK_HEADER : E_BUS_REQUEST;
                        end else begin
                            state          <= E_RESULT_DATA;
                            replay_address <= word;
                            replay_data    <= {status_byte, 24'd0};
                            result         <= write ? 32'd0 : read_data;
                        end
                    end

                E_RESULT_DATA: begin
                    state          <= E_COMMAND;
                    replay_write   <= 1'b1;
                    replay_address <= word + 9'd1;
                    replay_data    <= result;
                    word           <= word + 9'd2;
                end

                E_BLOCK_HEADER: begin
                    state          <= E_COMMAND;
                    replay_write   <= 1'b1;
                    replay_address <= header_word;
                    replay_data    <= {block_status, block_count, 16'd0};
                end

                // ANSWER
                // A refused EXEC takes its number like any other, so its
                // answer is kept for a replay.
                E_STORE: begin
                    state         <= E_SENDING;
                    last_executed <= request_seq;
                    replay_valid  <= 1'b1;
                    replay_status <= outcome;
                    replay_seq    <= request_seq;
                    replay_nonce  <= request_nonce;
                    replay_words  <= outcome == 8'd0 ? word : 9'd0;
                    send          <= 1'b1;
                    answer_kind   <= K_EXEC_ANSWER;
                    answer_status <= outcome;
                    answer_seq    <= request_seq;
                    answer_nonce  <= request_nonce;
                    answer_words  <= outcome == 8'd0 ? word : 9'd0;
                    exec_strobe   <= 1'b1;
                end

                E_SENDING:
                    if (send_done) begin
                        state      <= E_FINISH;
                        frame_done <= 1'b1;
                    end

                default:
                    state <= E_IDLE;
            endcase
        end

endmodule
