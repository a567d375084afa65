// RGMII receive MAC: start delimiter, CRC check and frame store writes.
module mac_rx #(
    parameter integer MAX_FRAME = 1518,  // bytes with the FCS
    parameter integer MIN_FRAME = 64
) (
    input  wire        rgmii_rx_clk,
    input  wire        rx_reset,
    input  wire [7:0]  rx_data,          // [3:0] rising edge
    input  wire [1:0]  rx_control,       // {RX_DV ^ RX_ER, RX_DV}

    // FRAME STORE
    output reg         store_write,
    output reg  [10:0] store_address,
    output reg  [8:0]  store_data,
    output reg  [7:0]  committed_gray,   // frames written, Gray coded
    input  wire [11:0] released_gray,    // clk_host, entries given back, Gray coded

    // EVENTS
    output reg         crc_error_toggle,
    output reg         drop_toggle
);

    localparam [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

    localparam [2:0]
        S_IDLE        = 3'd0,
        S_PREAMBLE    = 3'd1,
        S_DATA        = 3'd2,
        S_DISCARD     = 3'd3,
        S_LENGTH_HIGH = 3'd4,
        S_COMMIT      = 3'd5,
        S_CHECK       = 3'd6;

    // INPUT REGISTERS
    reg [7:0] data_in;
    reg       valid_in;
    reg       error_in;

    always @(posedge rgmii_rx_clk) begin
        data_in  <= rx_data;
        valid_in <= rx_control[0];
        error_in <= rx_control[0] ^ rx_control[1];
    end

    // STORE SPACE
    // The released pointer only lags, so the room test is conservative. It
    // is two clocks old and the frame start reserves two entries, hence the
    // margin of eight below the store size.
    wire [11:0] released_seen;

    level_synchronizer #(
        .WIDTH (12)
    ) release_sync (
        .clock (rgmii_rx_clk),
        .in    (released_gray),
        .out   (released_seen)
    );

    reg [11:0] released_binary;
    integer    bit_index;

    always @(*) begin
        released_binary[11] = released_seen[11];
        for (bit_index = 10; bit_index >= 0; bit_index = bit_index - 1)
            released_binary[bit_index] = released_binary[bit_index + 1] ^ released_seen[bit_index];
    end

    reg [11:0] write_pointer;
    reg [11:0] released;
    reg [11:0] used;

    always @(posedge rgmii_rx_clk or posedge rx_reset)
        if (rx_reset) begin
            released <= 12'd0;
            used     <= 12'd0;
        end else begin
            released <= released_binary;
            used     <= write_pointer - released;
        end

    wire room = used < 12'd2040;

    // FRAME
    // A frame takes two entries for its length in bytes with the FCS, low
    // nine bits first, and then one entry per byte. The length is written
    // last, once the frame is known to be good.
    reg [2:0]  state;
    reg [11:0] frame_start;
    reg [10:0] frame_bytes;              // with the FCS, stops at MAX_FRAME
    reg [31:0] crc;
    reg        bad;                      // RX_ER, oversize or store full
    reg [7:0]  committed;
    wire [31:0] crc_next;
    reg        crc_match;
    reg        short;
    wire       delimiter = data_in == 8'hD5;
    wire [7:0] committed_next = committed + 8'd1;

    crc32_byte crc_step (
        .crc  (crc),
        .data (data_in),
        .next (crc_next)
    );

    // The frame end is judged a clock after RX_DV drops, on registered
    // tests of the final CRC and length.
    always @(posedge rgmii_rx_clk) begin
        crc_match <= crc == CRC_RESIDUE;
        short     <= frame_bytes < MIN_FRAME[10:0];
    end

    // The reset is asynchronous, because rgmii_rx_clk can be stopped while
    // clk_host clears its own end of the store. Configuration leaves the
    // same state.
    initial begin
        state          = S_IDLE;
        write_pointer  = 12'd0;
        frame_start    = 12'd0;
        committed      = 8'd0;
        committed_gray = 8'd0;
    end

    always @(posedge rgmii_rx_clk or posedge rx_reset)
        if (rx_reset) begin
            state          <= S_IDLE;
            write_pointer  <= 12'd0;
            frame_start    <= 12'd0;
            frame_bytes    <= 11'd0;
            crc            <= 32'hFFFF_FFFF;
            bad            <= 1'b0;
            committed      <= 8'd0;
            committed_gray <= 8'd0;
            store_write    <= 1'b0;
            store_address  <= 11'd0;
            store_data     <= 9'd0;
        end else begin
            store_write <= 1'b0;

            case (state)
                S_IDLE, S_PREAMBLE:
                    if (!valid_in)
                        state <= S_IDLE;
                    else if (delimiter) begin
                        state         <= S_DATA;
                        write_pointer <= frame_start + 12'd2;
                        frame_bytes   <= 11'd0;
                        crc           <= 32'hFFFF_FFFF;
                        bad           <= !room;
                    end else if (data_in == 8'h55)
                        state <= S_PREAMBLE;
                    else
                        state <= S_DISCARD;

                S_DATA:
                    if (valid_in) begin
                        crc <= crc_next;
                        if (error_in || frame_bytes == MAX_FRAME[10:0] || !room)
                            bad <= 1'b1;
                        else begin
                            frame_bytes <= frame_bytes + 11'd1;
                            if (!bad) begin
                                store_write   <= 1'b1;
                                store_address <= write_pointer[10:0];
                                store_data    <= {1'b0, data_in};
                                write_pointer <= write_pointer + 12'd1;
                            end
                        end
                    end else
                        state <= S_CHECK;

                S_CHECK:
                    if (bad || !crc_match || short) begin
                        state         <= S_IDLE;
                        write_pointer <= frame_start;
                    end else begin
                        state         <= S_LENGTH_HIGH;
                        store_write   <= 1'b1;
                        store_address <= frame_start[10:0];
                        store_data    <= frame_bytes[8:0];
                    end

                S_DISCARD:
                    if (!valid_in)
                        state <= S_IDLE;

                S_LENGTH_HIGH: begin
                    state         <= S_COMMIT;
                    store_write   <= 1'b1;
                    store_address <= frame_start[10:0] + 11'd1;
                    store_data    <= {7'd0, frame_bytes[10:9]};
                end

                // The count moves at the edge that writes the last entry, and
                // clk_host reads at least three of its clocks later.
                default: begin
                    state          <= S_IDLE;
                    frame_start    <= write_pointer;
                    committed      <= committed_next;
                    committed_gray <= committed_next ^ {1'b0, committed_next[7:1]};
                end
            endcase
        end

    // EVENTS
    // The event toggles are never reset, because the clk_host edge detectors
    // are not reset either and a reset of one side alone would count a
    // false event.
    initial begin
        crc_error_toggle = 1'b0;
        drop_toggle      = 1'b0;
    end

    always @(posedge rgmii_rx_clk)
        if (state == S_CHECK) begin
            if (bad || (crc_match && short))
                drop_toggle <= !drop_toggle;
            else if (!crc_match)
                crc_error_toggle <= !crc_error_toggle;
        end

endmodule
