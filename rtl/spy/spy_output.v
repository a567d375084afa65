// Output spy: one ring per output link, written from the frames the formatter forms at clk120.
module spy_output (
    input  wire         clk120,
    input  wire         clk120_reset,
    input  wire [63:0]  frame_word,         // link l in bits 16l+15 to 16l
    input  wire         frame_start,        // with word 0 of every link
    input  wire [3:0]   frame_idle,         // sampled at frame start

    // CONTROL
    input  wire         run,                // sampled at frame start
    input  wire [7:0]   frame_number,       // from the clock after frame start
    input  wire         frame_valid,
    output wire         frame_truncated,    // word 1 of link 0 in the input stage
    output wire         slot_done,          // last word pair of a slot goes in
    output reg  [6:0]   last_slot,

    // READ
    input  wire         clk_host,
    input  wire [9:0]   read_address,
    input  wire [5:0]   block_clear,
    input  wire [3:0]   ring_clear,
    output wire [71:0]  ring_data
);

    localparam LINKS = 4;

    // INPUT STAGE
    reg [5:0]  phase;
    reg        counting;
    reg [63:0] words;
    reg [3:0]  idles;

    initial begin
        phase    = 6'd0;
        counting = 1'b0;
    end

    always @(posedge clk120) begin
        words <= frame_word;

        if (frame_start)
            phase <= 6'd0;
        else if (counting)
            phase <= phase + 6'd1;

        if (clk120_reset)
            counting <= 1'b0;
        else if (frame_start)
            counting <= 1'b1;
        else if (phase == 6'd53)
            counting <= 1'b0;
    end

    // FRAME WRITE
    reg writing;

    initial writing = 1'b0;

    always @(posedge clk120) begin
        if (clk120_reset)
            writing <= 1'b0;
        else if (frame_start)
            writing <= run;

        if (frame_start)
            idles <= frame_idle;
    end

    assign frame_truncated = counting && phase == 6'd1 && words[0];

    // SLOTS
    // The flags are known from word 1, so the tag goes into word 54 of the
    // frame's own slot at phase 4.
    reg  [6:0] slot;
    reg  [5:0] slot_select;              // one-hot block of the slot
    reg        tag_now;                  // input stage at phase 4

    wire active   = writing && counting;
    wire slot_end = active && phase == 6'd53;
    wire pair_now = active && phase[0];

    initial begin
        slot        = 7'd0;
        slot_select = 6'd1;
        last_slot   = 7'd0;
        tag_now     = 1'b0;
    end

    always @(posedge clk120) begin
        if (slot_end) begin
            slot        <= slot == 7'd95 ? 7'd0 : slot + 7'd1;
            slot_select <= slot == 7'd95 ? 6'd1
                         : slot[3:0] == 4'd15 ? {slot_select[4:0], 1'b0} : slot_select;
            last_slot   <= slot;
        end

        tag_now <= active && phase == 6'd3 && !frame_start && !clk120_reset;
    end

    assign slot_done = slot_end;

    // WRITE ADDRESS
    reg [8:0] write_line;
    reg [5:0] write_low;
    reg [5:0] write_high;

    initial begin
        write_low  = 6'd0;
        write_high = 6'd0;
    end

    always @(posedge clk120) begin
        write_line <= {slot[3:0], tag_now ? 5'd27 : phase[5:1]};
        write_low  <= {6{pair_now || tag_now}} & slot_select;
        write_high <= {6{pair_now}} & slot_select;
    end

    // TAG FIELDS
    reg [31:0] flags;

    integer index;

    always @(posedge clk120)
        for (index = 0; index < LINKS; index = index + 1)
            if (phase == 6'd1)
                flags[8*index +: 8] <= words[16*index +: 8];

    // RINGS
    genvar link;
    generate
        for (link = 0; link < LINKS; link = link + 1) begin : rings
            spy_ring ring (
                .clk120       (clk120),
                .word         ({idles[link], counting && phase == 6'd0, words[16*link +: 16]}),
                .tag          ({frame_valid, 1'b0, flags[8*link +: 8], frame_number}),
                .load_tag     (tag_now),
                .write_line   (write_line),
                .write_low    (write_low),
                .write_high   (write_high),
                .clk_host     (clk_host),
                .read_address (read_address),
                .block_clear  (block_clear),
                .ring_clear   (ring_clear[link]),
                .read_data    (ring_data[18*link +: 18])
            );
        end
    endgenerate

endmodule
