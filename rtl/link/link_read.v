// Scheduled read of the elastic FIFO in clk120 with the frame checks and verdict.
module link_read (
    input  wire        clk120,
    input  wire        clk120_reset,
    input  wire        side_reset,        // side SCLK reset, already synchronized
    input  wire [5:0]  event_phase,
    input  wire [7:0]  event_number,
    input  wire        event_valid,

    output wire [3:0]  fifo_address,
    input  wire [17:0] fifo_data,         // {locked, parity, word}

    output reg  [15:0] word,
    output reg         word_valid,
    output reg         verdict,
    output reg         verdict_strobe,

    output reg         crc_error,         // one-clock event reports at phase 54
    output reg         event_mismatch,
    output reg         link_error,
    output reg  [7:0]  link_status,
    output reg         link_status_strobe
);

    localparam [15:0] MARKER = 16'hC5A3;

    // Word p is read one clock ahead so it sits in the output register at phase p
    wire       last_phase = (event_phase == 6'd53);
    wire [5:0] next_phase = last_phase ? 6'd0 : event_phase + 6'd1;
    wire       entry_locked = fifo_data[17];
    wire       entry_parity = fifo_data[16];
    wire       blocked = clk120_reset || side_reset;

    assign fifo_address = next_phase[3:0];

    // FRAME READ
    reg frame_parity;
    reg parity_ok;

    always @(posedge clk120) begin
        word <= fifo_data[15:0];
        if (next_phase == 6'd0) begin
            frame_parity <= entry_parity;
            parity_ok <= 1'b1;
            word_valid <= entry_locked && !blocked;
        end else begin
            parity_ok <= parity_ok && (entry_parity == frame_parity);
            word_valid <= word_valid && entry_locked && !blocked;
        end
    end

    // CHECKS
    reg  [15:0] crc;
    wire [15:0] crc_next;
    reg         marker_ok;
    reg         number_ok;
    reg         counted;
    reg         pending;

    crc16_word read_crc (
        .crc_in  (crc),
        .data    (word),
        .crc_out (crc_next)
    );

    wire crc_ok = (crc == word);

    initial begin
        word_valid = 1'b0;
        verdict_strobe = 1'b0;
        crc_error = 1'b0;
        event_mismatch = 1'b0;
        link_error = 1'b0;
        link_status_strobe = 1'b0;
    end

    always @(posedge clk120) begin
        link_status_strobe <= 1'b0;
        crc_error <= 1'b0;
        event_mismatch <= 1'b0;
        link_error <= 1'b0;
        verdict_strobe <= 1'b0;

        case (event_phase)
            6'd0: begin
                crc <= 16'hFFFF;
                marker_ok <= (word == MARKER);
            end
            6'd1: begin
                crc <= crc_next;
                number_ok <= (word[15:8] == event_number);
                counted <= event_valid;
                if (word_valid) begin
                    link_status <= word[7:0];
                    link_status_strobe <= 1'b1;
                end
            end
            6'd53: begin
                pending <= word_valid && crc_ok && number_ok && parity_ok && marker_ok;
                crc_error <= word_valid && !crc_ok;
                event_mismatch <= word_valid && crc_ok && !number_ok && counted;
                link_error <= !(word_valid && crc_ok && number_ok && parity_ok && marker_ok)
                              && counted;
            end
            default:
                crc <= crc_next;
        endcase

        // Phase 55 is phase 1 of the next event
        if (event_phase == 6'd0) begin
            verdict <= pending;
            verdict_strobe <= 1'b1;
        end

        if (clk120_reset) begin
            pending <= 1'b0;
            verdict <= 1'b0;
            verdict_strobe <= 1'b0;
            crc_error <= 1'b0;
            event_mismatch <= 1'b0;
            link_error <= 1'b0;
            link_status_strobe <= 1'b0;
            counted <= 1'b0;
        end
    end

endmodule
