// Host port: RGMII MAC, ARP, ICMP echo, UDP and the register protocol engine.
module host_port #(
    parameter [47:0] BOARD_MAC        = 48'h02_54_43_53_00_01,
    parameter [31:0] BOARD_IP         = 32'hC0A8_6414,    // 192.168.100.20
    parameter [15:0] REGISTER_PORT    = 16'h5443,
    parameter [15:0] COUNTER_BASE     = 16'h0100,
    parameter [23:0] PHY_RESET_CLOCKS = 24'd1250000       // 10 ms of clk_host
) (
    // RECEIVE (rgmii_rx_clk)
    input  wire        rgmii_rx_clk,
    output wire        rx_reset,
    input  wire [7:0]  rx_data,
    input  wire [1:0]  rx_control,

    // TRANSMIT (clk_host)
    input  wire        clk_host,
    /* verilator lint_off SYNCASYNCNET */
    input  wire        host_reset,       // also the asynchronous set of the rgmii_rx_clk reset
    /* verilator lint_on SYNCASYNCNET */
    output wire [7:0]  tx_data,
    output wire [1:0]  tx_control,

    // PHY
    output reg         phy_reset_n,
    output wire        phy_mdc,
    output wire        phy_mdio_enable,

    // REGISTER MASTER
    output wire        request,
    output wire        write,
    output wire [31:0] address,
    output wire [31:0] write_data,
    input  wire        ack,
    input  wire [31:0] read_data,
    input  wire [1:0]  status,
    input  wire [15:0] epoch,

    // COUNTER REGISTERS
    input  wire        reg_request,
    input  wire        reg_write,
    input  wire [15:0] reg_address,
    input  wire [31:0] reg_write_data,
    output wire        reg_ack,
    output wire [31:0] reg_read_data
);

    // PHY RESET AND MANAGEMENT
    // The PHY reset counts from configuration and ignores the host reset, so
    // a soft reset does not drop the link. MDC stays low and MDIO is never
    // driven, which leaves the PHY on its strapped settings.
    reg [23:0] phy_delay;

    initial begin
        phy_delay   = 24'd0;
        phy_reset_n = 1'b0;
    end

    always @(posedge clk_host)
        if (phy_delay != PHY_RESET_CLOCKS)
            phy_delay <= phy_delay + 24'd1;
        else
            phy_reset_n <= 1'b1;

    assign phy_mdc         = 1'b0;
    assign phy_mdio_enable = 1'b0;

    // RECEIVE MAC
    wire        store_write;
    wire [10:0] store_write_address;
    wire [8:0]  store_write_data;
    wire [7:0]  committed_gray;
    wire [11:0] released_gray;
    wire        crc_error_toggle;
    wire        drop_toggle;

    // The host reset clears the receive MAC at once, with or without
    // rgmii_rx_clk, and leaves it on that clock. The clk_host end of the
    // frame store takes no frame until that release has come back.
    reset_synchronizer rx_reset_sync (
        .clock         (rgmii_rx_clk),
        .reset_request (host_reset),
        .reset         (rx_reset)
    );

    wire receive_mac_reset;

    reset_synchronizer rx_reset_return (
        .clock         (clk_host),
        .reset_request (rx_reset),
        .reset         (receive_mac_reset)
    );

    mac_rx receive_mac (
        .rgmii_rx_clk     (rgmii_rx_clk),
        .rx_reset         (rx_reset),
        .rx_data          (rx_data),
        .rx_control       (rx_control),
        .store_write      (store_write),
        .store_address    (store_write_address),
        .store_data       (store_write_data),
        .committed_gray   (committed_gray),
        .released_gray    (released_gray),
        .crc_error_toggle (crc_error_toggle),
        .drop_toggle      (drop_toggle)
    );

    wire [10:0] store_read_address;
    wire [8:0]  store_read_data;

    frame_store store (
        .write_clock   (rgmii_rx_clk),
        .write_enable  (store_write),
        .write_address (store_write_address),
        .write_data    (store_write_data),
        .read_clock    (clk_host),
        .read_address  (store_read_address),
        .read_data     (store_read_data)
    );

    // RECEIVE EVENTS INTO CLK_HOST
    wire [1:0] toggles_seen;
    reg  [1:0] toggles_previous;

    level_synchronizer #(
        .WIDTH (2)
    ) event_sync (
        .clock (clk_host),
        .in    ({crc_error_toggle, drop_toggle}),
        .out   (toggles_seen)
    );

    initial toggles_previous = 2'd0;

    always @(posedge clk_host)
        toggles_previous <= toggles_seen;

    wire [1:0] mac_events = toggles_seen ^ toggles_previous;   // {crc error, drop}

    // DISPATCH
    wire        frame_ready;
    wire [1:0]  frame_class;
    wire [31:0] peer_ip;
    wire [10:0] ip_length;
    wire [15:0] icmp_checksum;
    wire [7:0]  request_kind;
    wire [15:0] request_epoch;
    wire [15:0] request_seq;
    wire [15:0] request_nonce;
    wire        frame_done;
    wire [10:0] access_offset;
    wire [7:0]  access_data;
    wire        received_strobe;
    wire        dispatch_drop_strobe;

    host_receive #(
        .BOARD_MAC     (BOARD_MAC),
        .BOARD_IP      (BOARD_IP),
        .REGISTER_PORT (REGISTER_PORT)
    ) receive (
        .clk_host        (clk_host),
        .host_reset      (host_reset),
        .mac_reset       (receive_mac_reset),
        .store_address   (store_read_address),
        .store_data      (store_read_data),
        .committed_gray  (committed_gray),
        .released_gray   (released_gray),
        .frame_ready     (frame_ready),
        .frame_class     (frame_class),
        .peer_ip         (peer_ip),
        .ip_length       (ip_length),
        .icmp_checksum   (icmp_checksum),
        .request_kind    (request_kind),
        .request_epoch   (request_epoch),
        .request_seq     (request_seq),
        .request_nonce   (request_nonce),
        .frame_done      (frame_done),
        .access_offset   (access_offset),
        .access_data     (access_data),
        .received_strobe (received_strobe),
        .dropped_strobe  (dispatch_drop_strobe)
    );

    // PROTOCOL ENGINE
    wire [10:0] command_offset;
    wire        replay_write;
    wire [8:0]  replay_write_address;
    wire [31:0] replay_write_data;
    wire        send;
    wire [1:0]  send_class;
    wire [7:0]  answer_kind;
    wire [7:0]  answer_status;
    wire [15:0] answer_seq;
    wire [15:0] answer_nonce;
    wire [8:0]  answer_words;
    wire        send_done;
    wire        arp_strobe;
    wire        icmp_strobe;
    wire        exec_strobe;
    wire        replay_strobe;
    wire        request_drop_strobe;
    wire        sync_strobe;

    host_engine engine (
        .clk_host       (clk_host),
        .host_reset     (host_reset),
        .epoch          (epoch),
        .frame_ready    (frame_ready),
        .frame_class    (frame_class),
        .ip_length      (ip_length),
        .request_kind   (request_kind),
        .request_epoch  (request_epoch),
        .request_seq    (request_seq),
        .request_nonce  (request_nonce),
        .frame_done     (frame_done),
        .command_offset (command_offset),
        .access_data    (access_data),
        .request        (request),
        .write          (write),
        .address        (address),
        .write_data     (write_data),
        .ack            (ack),
        .read_data      (read_data),
        .status         (status),
        .replay_write   (replay_write),
        .replay_address (replay_write_address),
        .replay_data    (replay_write_data),
        .send           (send),
        .send_class     (send_class),
        .answer_kind    (answer_kind),
        .answer_status  (answer_status),
        .answer_seq     (answer_seq),
        .answer_nonce   (answer_nonce),
        .answer_words   (answer_words),
        .send_done      (send_done),
        .arp_strobe     (arp_strobe),
        .icmp_strobe    (icmp_strobe),
        .exec_strobe    (exec_strobe),
        .replay_strobe  (replay_strobe),
        .drop_strobe    (request_drop_strobe),
        .sync_strobe    (sync_strobe)
    );

    wire [8:0]  replay_read_address;
    wire [31:0] replay_read_data;

    replay_buffer replay (
        .clk_host      (clk_host),
        .write_enable  (replay_write),
        .write_address (replay_write_address),
        .write_data    (replay_write_data),
        .read_address  (replay_read_address),
        .read_data     (replay_read_data)
    );

    // TRANSMIT MAC
    wire        tx_running;
    wire [10:0] payload_offset;

    assign access_offset = tx_running ? payload_offset : command_offset;

    mac_tx #(
        .BOARD_MAC     (BOARD_MAC),
        .BOARD_IP      (BOARD_IP),
        .REGISTER_PORT (REGISTER_PORT)
    ) transmit_mac (
        .clk_host       (clk_host),
        .host_reset     (host_reset),
        .send           (send),
        .send_class     (send_class),
        .peer_ip        (peer_ip),
        .ip_length      (ip_length),
        .icmp_checksum  (icmp_checksum),
        .answer_kind    (answer_kind),
        .answer_status  (answer_status),
        .epoch          (epoch),
        .answer_seq     (answer_seq),
        .answer_nonce   (answer_nonce),
        .answer_words   (answer_words),
        .send_done      (send_done),
        .running        (tx_running),
        .payload_offset (payload_offset),
        .access_data    (access_data),
        .replay_address (replay_read_address),
        .replay_data    (replay_read_data),
        .tx_data        (tx_data),
        .tx_control     (tx_control)
    );

    // COUNTERS
    host_counters #(
        .BASE (COUNTER_BASE)
    ) counter_registers (
        .clk_host            (clk_host),
        .reg_request         (reg_request),
        .reg_write           (reg_write),
        .reg_address         (reg_address),
        .reg_write_data      (reg_write_data),
        .reg_ack             (reg_ack),
        .reg_read_data       (reg_read_data),
        .received_strobe     (received_strobe),
        .crc_error_strobe    (mac_events[1]),
        .dropped_strobe      ({dispatch_drop_strobe, mac_events[0]}),
        .arp_strobe          (arp_strobe),
        .icmp_strobe         (icmp_strobe),
        .exec_strobe         (exec_strobe),
        .replay_strobe       (replay_strobe),
        .request_drop_strobe (request_drop_strobe),
        .sync_strobe         (sync_strobe)
    );

endmodule
