// Frame store reader in clk_host: header parse, Ethernet type dispatch and frame access.
module host_receive #(
    parameter [47:0] BOARD_MAC     = 48'h02_54_43_53_00_01,
    parameter [31:0] BOARD_IP      = 32'hC0A8_6414,
    parameter [15:0] REGISTER_PORT = 16'h5443
) (
    input  wire        clk_host,
    input  wire        host_reset,
    input  wire        mac_reset,        // receive MAC in reset, released two clocks after it

    // FRAME STORE
    output reg  [10:0] store_address,
    input  wire [8:0]  store_data,       // two clocks after store_address
    input  wire [7:0]  committed_gray,   // rgmii_rx_clk
    output reg  [11:0] released_gray,

    // PARSED FRAME
    output reg         frame_ready,      // held until frame_done
    output reg  [1:0]  frame_class,
    output reg  [31:0] peer_ip,
    output reg  [10:0] ip_length,        // IPv4 total length
    output wire [15:0] icmp_checksum,
    output reg  [7:0]  request_kind,
    output reg  [15:0] request_epoch,
    output reg  [15:0] request_seq,
    output reg  [15:0] request_nonce,
    input  wire        frame_done,       // one-clock strobe

    // FRAME ACCESS
    // A byte offset set by a register at edge k is in access_data after
    // edge k + 3.
    input  wire [10:0] access_offset,
    output wire [7:0]  access_data,

    // EVENTS
    output reg         received_strobe,
    output reg         dropped_strobe
);

    localparam [1:0]
        C_ARP      = 2'd0,
        C_ICMP     = 2'd1,
        C_DATAGRAM = 2'd2;

    localparam [2:0]
        S_WAIT    = 3'd0,
        S_FETCH   = 3'd1,
        S_DRAIN   = 3'd2,
        S_FOLD    = 3'd3,
        S_TEST    = 3'd4,
        S_DECIDE  = 3'd5,
        S_OWNED   = 3'd6,
        S_RELEASE = 3'd7;

    localparam [5:0] LAST_INDEX  = 6'd51;  // two length entries and header bytes 0 to 49
    localparam [5:0] LAST_OFFSET = 6'd49;

    // COMMITTED FRAMES
    wire [7:0] committed_seen;

    level_synchronizer #(
        .WIDTH (8)
    ) commit_sync (
        .clock (clk_host),
        .in    (committed_gray),
        .out   (committed_seen)
    );

    // STORE READ PIPELINE
    reg [2:0]  state;
    reg [11:0] frame_start;
    reg [10:0] data_start;
    reg [5:0]  issue_index;
    reg        valid_0, valid_1, valid_2;
    reg [5:0]  offset_0, offset_1, offset_2;   // header byte, the length entries as 62 and 63

    assign access_data = store_data[7:0];

    always @(posedge clk_host) begin
        store_address <= state == S_FETCH ? frame_start[10:0] + {5'd0, issue_index}
                                          : data_start + access_offset;
        valid_0 <= state == S_FETCH;
        offset_0 <= issue_index - 6'd2;
        valid_1 <= valid_0;
        offset_1 <= offset_0;
        valid_2 <= valid_1;
        offset_2 <= offset_1;
    end

    // HEADER FIELDS
    // ICMP reuses the port registers: type and code land in source_port and
    // the checksum in destination_port.
    wire [7:0] byte_in = store_data[7:0];

    reg [8:0]  length_low;
    reg [10:0] frame_bytes;              // with the FCS
    reg [7:0]  previous;
    reg [15:0] ethertype;
    reg [7:0]  protocol;
    reg [15:0] source_port;
    reg [15:0] destination_port;
    reg [15:0] udp_length;
    reg [19:0] sum;
    reg        for_board;                // destination MAC is the board's
    reg        for_all;                  // destination MAC is broadcast
    reg        arp_good;
    reg        ip_good;

    assign icmp_checksum = destination_port;

    // EXPECTED BYTES
    // The byte each test wants is looked up a clock ahead of the data. The
    // ARP test wants a request for the board's address, the IPv4 test a
    // packet without options or fragments for the board's address.
    reg       mac_test, arp_test, ip_test;
    reg [7:0] mac_expect, arp_expect, ip_expect, ip_mask;

    always @(posedge clk_host) begin
        mac_test   <= offset_1 < 6'd6;
        mac_expect <= BOARD_MAC[8 * (3'd5 - offset_1[2:0]) +: 8];

        arp_test <= 1'b1;
        case (offset_1)
            6'd14:   arp_expect <= 8'h00;
            6'd15:   arp_expect <= 8'h01;
            6'd16:   arp_expect <= 8'h08;
            6'd17:   arp_expect <= 8'h00;
            6'd18:   arp_expect <= 8'h06;
            6'd19:   arp_expect <= 8'h04;
            6'd20:   arp_expect <= 8'h00;
            6'd21:   arp_expect <= 8'h01;
            6'd38:   arp_expect <= BOARD_IP[31:24];
            6'd39:   arp_expect <= BOARD_IP[23:16];
            6'd40:   arp_expect <= BOARD_IP[15:8];
            6'd41:   arp_expect <= BOARD_IP[7:0];
            default: arp_test   <= 1'b0;
        endcase

        ip_test <= 1'b1;
        ip_mask <= 8'hFF;
        case (offset_1)
            6'd14:   ip_expect <= 8'h45;
            6'd16: begin
                     ip_expect <= 8'h00;
                     ip_mask   <= 8'hF8;
            end
            6'd20: begin
                     ip_expect <= 8'h00;
                     ip_mask   <= 8'hBF;
            end
            6'd21:   ip_expect <= 8'h00;
            6'd30:   ip_expect <= BOARD_IP[31:24];
            6'd31:   ip_expect <= BOARD_IP[23:16];
            6'd32:   ip_expect <= BOARD_IP[15:8];
            6'd33:   ip_expect <= BOARD_IP[7:0];
            default: ip_test   <= 1'b0;
        endcase
    end

    wire is_arp  = ethertype == 16'h0806;
    wire is_ipv4 = ethertype == 16'h0800;

    always @(posedge clk_host)
        if (state == S_WAIT) begin
            for_board <= 1'b1;
            for_all   <= 1'b1;
            arp_good  <= 1'b1;
            ip_good   <= 1'b1;
            sum       <= 20'd0;
        end else if (valid_2) begin
            previous <= byte_in;

            if (offset_2 == 6'd62)
                length_low <= store_data;
            else if (offset_2 == 6'd63)
                frame_bytes <= {store_data[1:0], length_low};
            else begin
                if (mac_test) begin
                    if (byte_in != mac_expect)
                        for_board <= 1'b0;
                    if (byte_in != 8'hFF)
                        for_all <= 1'b0;
                end

                if (arp_test && byte_in != arp_expect)
                    arp_good <= 1'b0;
                if (ip_test && (byte_in & ip_mask) != ip_expect)
                    ip_good <= 1'b0;

                if (offset_2 == 6'd12 || offset_2 == 6'd13)
                    ethertype <= {ethertype[7:0], byte_in};

                if (offset_2[0] && offset_2 >= 6'd15 && offset_2 < 6'd34)
                    sum <= sum + {4'd0, previous, byte_in};

                if (offset_2 == 6'd17)
                    ip_length <= {previous[2:0], byte_in};
                if (offset_2 == 6'd23)
                    protocol <= byte_in;
                if (offset_2 >= 6'd26 && offset_2 < 6'd30)
                    peer_ip <= {peer_ip[23:0], byte_in};

                if (offset_2 == 6'd34 || offset_2 == 6'd35)
                    source_port <= {source_port[7:0], byte_in};
                if (offset_2 == 6'd36 || offset_2 == 6'd37)
                    destination_port <= {destination_port[7:0], byte_in};
                if (offset_2 == 6'd38 || offset_2 == 6'd39)
                    udp_length <= {udp_length[7:0], byte_in};

                if (offset_2 == 6'd42)
                    request_kind <= byte_in;
                if (offset_2 == 6'd44 || offset_2 == 6'd45)
                    request_epoch <= {request_epoch[7:0], byte_in};
                if (offset_2 == 6'd46 || offset_2 == 6'd47)
                    request_seq <= {request_seq[7:0], byte_in};
                if (offset_2 == 6'd48 || offset_2 == 6'd49)
                    request_nonce <= {request_nonce[7:0], byte_in};
            end
        end

    // CLASSIFICATION
    // Three clocks: the checksum fold and the length tests, then the frame
    // tests, then the class. Stored frames are at least 60 bytes, so every
    // header byte read above lies inside the frame.
    reg [16:0] sum_folded;
    reg        fits;                     // IPv4 packet inside the frame
    reg        icmp_echo;
    reg        datagram;

    wire [15:0] sum_final = sum_folded[15:0] + {15'd0, sum_folded[16]};

    always @(posedge clk_host)
        if (state == S_FOLD) begin
            sum_folded <= {1'b0, sum[15:0]} + {13'd0, sum[19:16]};
            fits       <= {1'b0, ip_length} + 12'd18 <= {1'b0, frame_bytes};
            icmp_echo  <= protocol == 8'd1 && source_port == 16'h0800 && ip_length >= 11'd28;
            datagram   <= protocol == 8'd17 && destination_port == REGISTER_PORT &&
                          ip_length >= 11'd36 && udp_length == {5'd0, ip_length} - 16'd20;
        end

    reg arp_ready;
    reg ip_ready;

    always @(posedge clk_host) begin
        arp_ready <= (for_board || for_all) && is_arp && arp_good;
        ip_ready  <= (for_board || for_all) && is_ipv4 && ip_good && fits && sum_final == 16'hFFFF;
    end

    // FRAME SEQUENCE
    reg [7:0]  taken;
    reg [7:0]  taken_gray;
    reg [11:0] release_pointer;
    wire [7:0]  taken_next   = taken + 8'd1;
    wire [11:0] release_next = release_pointer + 12'd1;

    initial begin
        received_strobe = 1'b0;
        dropped_strobe  = 1'b0;
    end

    always @(posedge clk_host)
        if (host_reset) begin
            state           <= S_WAIT;
            frame_start     <= 12'd0;
            data_start      <= 11'd2;
            issue_index     <= 6'd0;
            taken           <= 8'd0;
            taken_gray      <= 8'd0;
            release_pointer <= 12'd0;
            released_gray   <= 12'd0;
            frame_ready     <= 1'b0;
            frame_class     <= C_ARP;
            received_strobe <= 1'b0;
            dropped_strobe  <= 1'b0;
        end else begin
            received_strobe <= 1'b0;
            dropped_strobe  <= 1'b0;

            // The released pointer steps by one, so its Gray code changes
            // one bit at a time on the way into rgmii_rx_clk.
            if (release_pointer != frame_start) begin
                release_pointer <= release_next;
                released_gray   <= release_next ^ {1'b0, release_next[11:1]};
            end

            case (state)
                S_WAIT:
                    if (!mac_reset && committed_seen != taken_gray) begin
                        state           <= S_FETCH;
                        issue_index     <= 6'd0;
                        received_strobe <= 1'b1;
                    end

                S_FETCH: begin
                    issue_index <= issue_index + 6'd1;
                    if (issue_index == LAST_INDEX)
                        state <= S_DRAIN;
                end

                S_DRAIN:
                    if (valid_2 && offset_2 == LAST_OFFSET)
                        state <= S_FOLD;

                S_FOLD:
                    state <= S_TEST;

                S_TEST:
                    state <= S_DECIDE;

                S_DECIDE:
                    if (arp_ready) begin
                        state       <= S_OWNED;
                        frame_ready <= 1'b1;
                        frame_class <= C_ARP;
                    end else if (ip_ready && icmp_echo) begin
                        state       <= S_OWNED;
                        frame_ready <= 1'b1;
                        frame_class <= C_ICMP;
                    end else if (ip_ready && datagram) begin
                        state       <= S_OWNED;
                        frame_ready <= 1'b1;
                        frame_class <= C_DATAGRAM;
                    end else begin
                        state          <= S_RELEASE;
                        dropped_strobe <= 1'b1;
                    end

                S_OWNED:
                    if (frame_done) begin
                        state       <= S_RELEASE;
                        frame_ready <= 1'b0;
                    end

                default: begin
                    state       <= S_WAIT;
                    frame_start <= frame_start + {1'b0, frame_bytes} + 12'd2;
                    data_start  <= frame_start[10:0] + frame_bytes + 11'd4;
                    taken       <= taken_next;
                    taken_gray  <= taken_next ^ {1'b0, taken_next[7:1]};
                end
            endcase
        end

endmodule
