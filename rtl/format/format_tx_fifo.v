// TX FIFO of one output link from clk120 into its side SCLK, read two clocks after write.
// Registers take their start values in the declaration, which Icarus applies
// ahead of a clock edge at time zero, where an initial block may come too late.
/* verilator lint_off PROCASSINIT */
module format_tx_fifo (
    input  wire        clk120,
    input  wire        reset120,
    input  wire [15:0] word,
    input  wire        word_start_ahead,  // the framer's word_start a clock early

    input  wire        sclk,
    input  wire        sclk_reset,
    output wire [15:0] lanes,           // lane k at [4k+3:4k], the ODDRX2F d[3:0], d[0] sent first
    output wire        lanes_start,     // the lanes carry frame word 0
    output reg         misaligned = 1'b0    // the read pointer had to move after alignment
);

    // Both pointers run freely. The write pointer toggles a flag each time
    // it writes entry 0, and the SCLK side sets its read pointer from the
    // toggle so that entry 0 is read two clocks after its write.

    // IDLE FRAMES
    // From the first clock after reset120 rises, the FIFO writes its own
    // words in place of the framer's: an idle frame at every word 0 of the
    // link's frame grid that follows a clock of reset120, and zero words
    // outside those frames. The framer needs about 20 clocks after the
    // release for its first frame, so the word 0 after the release still
    // opens an idle frame unless the framer starts one there. A framer start
    // on a word 0 is always taken, and one inside an idle frame is passed
    // over, so frames stay whole on the pins.
    localparam [15:0] MARKER      = 16'hC5A3;
    localparam [15:0] IDLE_SECOND = 16'h0080;
    localparam [15:0] IDLE_CRC    = 16'h53A2;

    // The word counter restarts at every frame start taken from the framer
    // and otherwise runs on modulo 54, through the reset as well. Its next
    // value is formed inside the process, because a continuous assignment
    // can still be unknown at a clock edge at time zero and the counter has
    // no reset to clear it.
    reg [5:0]  word_count = 6'd0;       // frame word written in the last clock
    reg        word_last = 1'b0;        // that word was word 53
    reg        own_words = 1'b1;        // write own words, not the framer's
    reg        idle_open = 1'b0;        // this clock writes a word of an own idle frame
    reg        idle_again = 1'b0;       // reset120 was seen since the last word 53
    reg [16:0] idle_entry = 17'd0;      // own entry for this clock, {start, word}

    // The FIFO sits beside its pins, far from the framer, so it keeps its own
    // copy of the frame start, loaded from the framer's value a clock ahead.
    reg        word_start = 1'b0;

    always @(posedge clk120)
        word_start <= word_start_ahead;

    // WRITE SIDE
    (* ram_style = "distributed" *)
    reg [16:0] entries [0:15];
    reg [3:0]  write_pointer = 4'd0;
    reg        wrap_toggle = 1'b0;

    integer entry;
    initial
        for (entry = 0; entry < 16; entry = entry + 1)
            entries[entry] = 17'd0;

    // The own entry is set a clock ahead, so the count is one word behind it
    always @(posedge clk120) begin : write_side
        reg       take_framer;
        reg [5:0] count_now;
        reg       frame_end;
        reg       open_ahead;

        take_framer = !own_words || (word_start && !reset120 && (!idle_open || word_last));
        count_now = take_framer && word_start ? 6'd0 : word_last ? 6'd0 : word_count + 6'd1;
        frame_end = count_now == 6'd53;
        open_ahead = ((reset120 || idle_again) && frame_end) || (idle_open && own_words && !frame_end);

        entries[write_pointer] <= take_framer ? {word_start, word} : idle_entry;
        write_pointer <= write_pointer + 4'd1;
        if (write_pointer == 4'd0)
            wrap_toggle <= !wrap_toggle;

        word_count <= count_now;
        word_last <= frame_end;
        own_words <= reset120 || (own_words && !take_framer);
        idle_open <= open_ahead;
        idle_again <= reset120 || (idle_again && own_words && !frame_end);
        if (open_ahead && frame_end)
            idle_entry <= {1'b1, MARKER};
        else if (open_ahead && count_now == 6'd0)
            idle_entry <= {1'b0, IDLE_SECOND};
        else if (open_ahead && count_now == 6'd52)
            idle_entry <= {1'b0, IDLE_CRC};
        else
            idle_entry <= 17'd0;
    end

    // READ SIDE
    // The toggle is taken on the falling SCLK edge, half a clock after the
    // clk120 edge that launched it, because the two rising edges are aligned
    // to within the PLL skew and a capture on them would land on either
    // side of the change. The path must therefore stay under 2.8 ns (half a
    // clock less 1.33 ns of skew), tighter than the general crossing bound.
    reg       toggle_fall = 1'b0;
    reg [1:0] toggle_seen = 2'd0;
    reg [3:0] read_pointer = 4'd0;
    reg       aligned = 1'b0;

    wire wrapped = toggle_seen[0] != toggle_seen[1];

    always @(negedge sclk)
        toggle_fall <= wrap_toggle;

    always @(posedge sclk) begin
        toggle_seen <= {toggle_seen[0], toggle_fall};
        if (sclk_reset) begin
            read_pointer <= 4'd0;
            aligned <= 1'b0;
            misaligned <= 1'b0;
        end else begin
            read_pointer <= wrapped ? 4'd1 : read_pointer + 4'd1;
            if (wrapped) begin
                aligned <= 1'b1;
                if (aligned && read_pointer != 4'd0)
                    misaligned <= 1'b1;
            end
        end
    end

    // The entry goes straight to the gearing, which registers it. Lane k
    // sends bit 4k+3 first.
    wire [16:0] entry_read = entries[read_pointer];

    genvar lane, bit_index;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lane_order
            for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : bits
                assign lanes[4*lane + bit_index] = entry_read[4*lane + 3 - bit_index];
            end
        end
    endgenerate

    assign lanes_start = entry_read[16];

endmodule
