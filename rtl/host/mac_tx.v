// Transmit MAC in clk_host: ARP, ICMP echo and UDP answer frames with preamble, padding and FCS.
module mac_tx #(
    parameter [47:0] BOARD_MAC     = 48'h02_54_43_53_00_01,
    parameter [31:0] BOARD_IP      = 32'hC0A8_6414,
    parameter [15:0] REGISTER_PORT = 16'h5443
) (
    input  wire        clk_host,
    input  wire        host_reset,

    // JOB
    input  wire        send,             // one-clock strobe, fields held until send_done
    input  wire [1:0]  send_class,
    input  wire [31:0] peer_ip,
    input  wire [10:0] ip_length,        // ICMP echo request
    input  wire [15:0] icmp_checksum,    // ICMP echo request
    input  wire [7:0]  answer_kind,
    input  wire [7:0]  answer_status,
    input  wire [15:0] epoch,
    input  wire [15:0] answer_seq,
    input  wire [15:0] answer_nonce,
    input  wire [8:0]  answer_words,
    output reg         send_done,        // one-clock strobe

    // FRAME STORE AND REPLAY BUFFER
    output wire        running,
    output wire [10:0] payload_offset,   // frame store byte, in access_data three clocks on
    input  wire [7:0]  access_data,
    output wire [8:0]  replay_address,
    input  wire [31:0] replay_data,      // two clocks after replay_address

    // RGMII
    output reg  [7:0]  tx_data,          // [3:0] rising edge
    output reg  [1:0]  tx_control        // {TX_EN ^ TX_ER, TX_EN}
);

    localparam [1:0]
        C_ARP      = 2'd0,
        C_ICMP     = 2'd1;

    localparam [3:0]
        T_IDLE     = 4'd0,
        T_SETUP    = 4'd1,
        T_LENGTH   = 4'd2,
        T_PEER     = 4'd3,
        T_PEER_LOW = 4'd4,
        T_FOLD     = 4'd5,
        T_CARRY    = 4'd6,
        T_RUN      = 4'd7,
        T_DONE     = 4'd8;

    localparam [2:0]
        SEL_IDLE     = 3'd0,
        SEL_PREAMBLE = 3'd1,
        SEL_SFD      = 3'd2,
        SEL_HEADER   = 3'd3,
        SEL_STORE    = 3'd4,
        SEL_REPLAY   = 3'd5,
        SEL_PAD      = 3'd6,
        SEL_FCS      = 3'd7;

    // Header checksum words that do not depend on the job: version and
    // header length, DF, TTL 64 and the source address
    localparam [18:0] CHECKSUM_BASE = 19'h0_4500 + 19'h0_4000 + 19'h0_4000
                                    + {3'd0, BOARD_IP[31:16]} + {3'd0, BOARD_IP[15:0]};

    // SETUP
    reg [3:0]  state;
    reg        arp;
    reg        icmp;
    reg        udp;
    reg [10:0] frame_length;             // without padding and FCS
    reg [10:0] total_length;
    reg [7:0]  protocol;
    reg [16:0] icmp_sum;
    reg [15:0] icmp_reply_checksum;
    reg [18:0] sum;                      // header checksum, one word added per clock
    reg [15:0] addend;
    reg [15:0] ip_checksum;
    reg [11:0] padded_end;
    reg [11:0] fcs_end;
    reg [11:0] stop;
    reg [11:0] offset;                   // data byte being fetched, preamble negative

    wire [10:0] body_bytes = {answer_words, 2'b00};
    wire [15:0] udp_length = {5'd0, total_length} - 16'd20;

    always @(posedge clk_host)
        if (host_reset) begin
            state     <= T_IDLE;
            offset    <= 12'd0;
            send_done <= 1'b0;
        end else begin
            send_done <= 1'b0;

            case (state)
                T_IDLE:
                    if (send)
                        state <= T_SETUP;

                T_SETUP: begin
                    state        <= T_LENGTH;
                    arp          <= send_class == C_ARP;
                    icmp         <= send_class == C_ICMP;
                    udp          <= send_class != C_ARP && send_class != C_ICMP;
                    frame_length <= send_class == C_ARP  ? 11'd42
                                  : send_class == C_ICMP ? ip_length + 11'd14
                                  : body_bytes + 11'd50;
                    total_length <= send_class == C_ICMP ? ip_length : body_bytes + 11'd36;
                    protocol     <= send_class == C_ICMP ? 8'd1 : 8'd17;
                    sum          <= CHECKSUM_BASE + (send_class == C_ICMP ? 19'd1 : 19'd17);
                    addend       <= send_class == C_ICMP ? {5'd0, ip_length} : {5'd0, body_bytes + 11'd36};
                    icmp_sum     <= {1'b0, ~icmp_checksum} + 17'h0_F7FF;
                end

                // The echo reply checksum is the request's with the type
                // word changed from 0x0800 to zero.
                T_LENGTH: begin
                    state               <= T_PEER;
                    sum                 <= sum + {3'd0, addend};
                    addend              <= peer_ip[31:16];
                    icmp_reply_checksum <= ~(icmp_sum[15:0] + {15'd0, icmp_sum[16]});
                    padded_end          <= frame_length < 11'd60 ? 12'd60 : {1'b0, frame_length};
                end

                T_PEER: begin
                    state   <= T_PEER_LOW;
                    sum     <= sum + {3'd0, addend};
                    addend  <= peer_ip[15:0];
                    fcs_end <= padded_end + 12'd4;
                end

                T_PEER_LOW: begin
                    state <= T_FOLD;
                    sum   <= sum + {3'd0, addend};
                    stop  <= fcs_end + 12'd16;
                end

                T_FOLD: begin
                    state <= T_CARRY;
                    sum   <= {3'd0, sum[15:0]} + {16'd0, sum[18:16]};
                end

                T_CARRY: begin
                    state       <= T_RUN;
                    ip_checksum <= ~(sum[15:0] + {15'd0, sum[16]});
                    offset      <= 12'hFF8;
                end

                T_RUN: begin
                    offset <= offset + 12'd1;
                    if (offset == stop)
                        state <= T_DONE;
                end

                default: begin
                    state     <= T_IDLE;
                    send_done <= 1'b1;
                end
            endcase
        end

    // FETCH
    // Reply fields that repeat the request (peer MAC, peer IP, ARP sender
    // and the client port) are read back from the frame store.
    wire       header_zone = offset[11:6] == 6'd0;
    wire [5:0] low         = offset[5:0];
    reg  [5:0] source;

    always @(*)
        if (low < 6'd6)
            source = low + (arp ? 6'd22 : 6'd6);
        else if (arp && low >= 6'd32 && low < 6'd42)
            source = low - 6'd10;
        else if (!arp && low >= 6'd30 && low < 6'd34)
            source = low - 6'd4;
        else if (udp && (low == 6'd36 || low == 6'd37))
            source = low - 6'd2;
        else
            source = low;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [11:0] body_offset = offset - 12'd50;   // only the word index is used
    /* verilator lint_on UNUSEDSIGNAL */

    reg [10:0] fetch;
    reg [8:0]  fetch_word;

    always @(posedge clk_host) begin
        fetch      <= header_zone ? {5'd0, source} : offset[10:0];
        fetch_word <= body_offset[10:2];
    end

    assign running        = state == T_RUN;
    assign payload_offset = fetch;
    assign replay_address = fetch_word;

    // SELECT AND HEADER BYTE
    // Worked out two clocks behind the fetch counter and held one more, so
    // the select and the header byte meet the memory data of the same
    // offset.
    reg        run_1, run_2;
    reg [11:0] offset_1, offset_2;
    reg [31:0] word_2;
    reg [2:0]  select_3, select_4;
    reg [7:0]  low_half_3, high_half_3;  // header bytes 0 to 31 and 32 to 63
    reg        high_3;
    reg [7:0]  header_4;
    reg [1:0]  lane_3, lane_4;           // byte of the replay word, 3 the first
    reg [1:0]  fcs_lane_3, fcs_lane_4;

    wire [5:0] low_2   = offset_2[5:0];
    wire       small_2 = offset_2[11:6] == 6'd0;
    reg        copy_2;

    always @(*)
        if (!small_2)
            copy_2 = icmp;
        else if (arp)
            copy_2 = low_2 < 6'd6 || (low_2 >= 6'd32 && low_2 < 6'd42);
        else if (icmp)
            copy_2 = low_2 < 6'd6 || low_2 == 6'd16 || low_2 == 6'd17 ||
                     (low_2 >= 6'd30 && low_2 < 6'd34) || low_2 == 6'd35 || low_2 >= 6'd38;
        else
            copy_2 = low_2 < 6'd6 || (low_2 >= 6'd30 && low_2 < 6'd34) ||
                     low_2 == 6'd36 || low_2 == 6'd37;

    always @(posedge clk_host) begin
        run_1      <= running;
        run_2      <= run_1;
        offset_1   <= offset;
        offset_2   <= offset_1;
        word_2     <= replay_data;
        lane_3     <= 2'd1 - offset_2[1:0];
        fcs_lane_3 <= offset_2[1:0] - padded_end[1:0];
        select_4   <= select_3;
        header_4   <= high_3 ? high_half_3 : low_half_3;
        lane_4     <= lane_3;
        fcs_lane_4 <= fcs_lane_3;

        if (!run_2)
            select_3 <= SEL_IDLE;
        else if (offset_2[11])
            select_3 <= offset_2 == 12'hFFF ? SEL_SFD : SEL_PREAMBLE;
        else if (offset_2 < {1'b0, frame_length})
            select_3 <= copy_2 ? SEL_STORE
                      : udp && (!small_2 || low_2 >= 6'd50) ? SEL_REPLAY
                      : SEL_HEADER;
        else if (offset_2 < padded_end)
            select_3 <= SEL_PAD;
        else if (offset_2 < fcs_end)
            select_3 <= SEL_FCS;
        else
            select_3 <= SEL_IDLE;

        high_3 <= low_2[5];

        case (low_2[4:0])
            // Ethernet
            5'd6:  low_half_3 <= BOARD_MAC[47:40];
            5'd7:  low_half_3 <= BOARD_MAC[39:32];
            5'd8:  low_half_3 <= BOARD_MAC[31:24];
            5'd9:  low_half_3 <= BOARD_MAC[23:16];
            5'd10: low_half_3 <= BOARD_MAC[15:8];
            5'd11: low_half_3 <= BOARD_MAC[7:0];
            5'd12: low_half_3 <= 8'h08;
            5'd13: low_half_3 <= arp ? 8'h06 : 8'h00;

            // ARP reply or IPv4 header
            5'd14: low_half_3 <= arp ? 8'h00 : 8'h45;
            5'd15: low_half_3 <= arp ? 8'h01 : 8'h00;
            5'd16: low_half_3 <= arp ? 8'h08 : {5'd0, total_length[10:8]};
            5'd17: low_half_3 <= arp ? 8'h00 : total_length[7:0];
            5'd18: low_half_3 <= arp ? 8'h06 : 8'h00;
            5'd19: low_half_3 <= arp ? 8'h04 : 8'h00;
            5'd20: low_half_3 <= arp ? 8'h00 : 8'h40;
            5'd21: low_half_3 <= arp ? 8'h02 : 8'h00;
            5'd22: low_half_3 <= arp ? BOARD_MAC[47:40] : 8'h40;
            5'd23: low_half_3 <= arp ? BOARD_MAC[39:32] : protocol;
            5'd24: low_half_3 <= arp ? BOARD_MAC[31:24] : ip_checksum[15:8];
            5'd25: low_half_3 <= arp ? BOARD_MAC[23:16] : ip_checksum[7:0];
            5'd26: low_half_3 <= arp ? BOARD_MAC[15:8]  : BOARD_IP[31:24];
            5'd27: low_half_3 <= arp ? BOARD_MAC[7:0]   : BOARD_IP[23:16];
            5'd28: low_half_3 <= arp ? BOARD_IP[31:24]  : BOARD_IP[15:8];
            5'd29: low_half_3 <= arp ? BOARD_IP[23:16]  : BOARD_IP[7:0];
            5'd30: low_half_3 <= BOARD_IP[15:8];
            5'd31: low_half_3 <= BOARD_IP[7:0];
            default: low_half_3 <= 8'h00;
        endcase

        case (low_2[4:0])
            // ICMP or UDP header
            5'd2:  high_half_3 <= icmp ? 8'h00 : REGISTER_PORT[15:8];
            5'd3:  high_half_3 <= REGISTER_PORT[7:0];
            5'd4:  high_half_3 <= icmp_reply_checksum[15:8];
            5'd5:  high_half_3 <= icmp_reply_checksum[7:0];
            5'd6:  high_half_3 <= udp_length[15:8];
            5'd7:  high_half_3 <= udp_length[7:0];

            // Protocol header
            5'd10: high_half_3 <= answer_kind;
            5'd11: high_half_3 <= answer_status;
            5'd12: high_half_3 <= epoch[15:8];
            5'd13: high_half_3 <= epoch[7:0];
            5'd14: high_half_3 <= answer_seq[15:8];
            5'd15: high_half_3 <= answer_seq[7:0];
            5'd16: high_half_3 <= answer_nonce[15:8];
            5'd17: high_half_3 <= answer_nonce[7:0];
            default: high_half_3 <= 8'h00;
        endcase
    end

    // BYTE STREAM
    reg [7:0] byte_x;
    reg       data_x;                    // byte goes into the FCS
    reg       fcs_x;
    reg       enable_x;
    reg [1:0] fcs_lane_x;

    always @(posedge clk_host) begin
        case (select_4)
            SEL_PREAMBLE: byte_x <= 8'h55;
            SEL_SFD:      byte_x <= 8'hD5;
            SEL_HEADER:   byte_x <= header_4;
            SEL_STORE:    byte_x <= access_data;
            SEL_REPLAY:   byte_x <= word_2[8 * lane_4 +: 8];
            default:      byte_x <= 8'h00;
        endcase
        data_x     <= select_4 == SEL_HEADER || select_4 == SEL_STORE ||
                      select_4 == SEL_REPLAY || select_4 == SEL_PAD;
        fcs_x      <= select_4 == SEL_FCS;
        enable_x   <= select_4 != SEL_IDLE;
        fcs_lane_x <= fcs_lane_4;
    end

    // FCS AND OUTPUT
    reg  [31:0] crc;
    wire [31:0] crc_next;

    crc32_byte crc_step (
        .crc  (crc),
        .data (byte_x),
        .next (crc_next)
    );

    initial begin
        tx_data    = 8'd0;
        tx_control = 2'd0;
    end

    always @(posedge clk_host) begin
        if (!data_x && !fcs_x)
            crc <= 32'hFFFF_FFFF;
        else if (data_x)
            crc <= crc_next;

        tx_data    <= fcs_x ? ~crc[8 * fcs_lane_x +: 8] : byte_x;
        tx_control <= {2{enable_x}};
    end

endmodule
