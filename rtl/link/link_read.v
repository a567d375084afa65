// Scheduled read of the elastic FIFO in clk120 with the frame checks and verdict.
module link_read (
    input  wire        clk120,
    input  wire        clk120_reset,
    input  wire        side_reset,        // side SCLK reset, already synchronized
    input  wire [5:0]  event_phase,
    input  wire [5:0]  event_phase_ahead, // the phase of the next clock, from a flop
    input  wire [7:0]  event_number,
    input  wire        event_valid,

    output wire [3:0]  fifo_address,
    input  wire [18:0] fifo_even,         // {locked, word div 16, word}
    input  wire [18:0] fifo_odd,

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
    wire [5:0] next_phase = event_phase_ahead;
    // A side SCLK reset holds the write counter at word 0, so one half keeps
    // its entries and their locked flags from before the reset until the
    // second frame after the release is written. Word 0 is not taken for 128
    // clocks after the reset, which is more than two frames.
    reg  [6:0] side_quiet;               // clocks since the side SCLK reset, up to 127
    wire       blocked = clk120_reset || side_reset || (side_quiet != 7'd127);

    always @(posedge clk120)
        if (side_reset)
            side_quiet <= 7'd0;
        else if (side_quiet != 7'd127)
            side_quiet <= side_quiet + 7'd1;

    assign fifo_address = next_phase[3:0];

    // SCHEDULE JUMP
    // When the timer takes up a new schedule, phase 0 can follow any phase,
    // so word 0 was not read ahead. The half is then chosen by the tag of
    // word 1, and the event goes without the marker check.
    reg  [5:0] phase_last;
    wire       jump = (event_phase == 6'd0) && (phase_last != 6'd53);

    always @(posedge clk120)
        phase_last <= event_phase;

    // FRAME READ
    // Word 0 is taken from the half whose entry is tagged as word 0, and the
    // rest of the frame from the same half. A tag other than the word's own
    // means the read left the 2-to-15-clock window.
    reg         odd_half;
    reg         tag_ok;
    wire        frame_first  = (next_phase == 6'd0) || jump;
    wire        pick_odd     = frame_first ? (fifo_odd[17:16] == 2'd0) : odd_half;
    wire [18:0] entry        = pick_odd ? fifo_odd : fifo_even;
    wire        entry_locked = entry[18];
    wire        entry_tag_ok = (entry[17:16] == next_phase[5:4]);

    always @(posedge clk120) begin
        word <= entry[15:0];
        odd_half <= pick_odd;
        if (frame_first) begin
            tag_ok <= entry_tag_ok;
            word_valid <= entry_locked && !blocked;
        end else begin
            tag_ok <= tag_ok && entry_tag_ok;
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

    // Word 53 run through the CRC leaves zero when it matches
    wire crc_ok = (crc_next == 16'd0);

    initial begin
        side_quiet = 7'd0;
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
                marker_ok <= (word == MARKER) || jump;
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
                pending <= word_valid && crc_ok && number_ok && tag_ok && marker_ok;
                crc_error <= word_valid && !crc_ok;
                event_mismatch <= word_valid && crc_ok && !number_ok && counted;
                link_error <= !(word_valid && crc_ok && number_ok && tag_ok && marker_ok)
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
