// Input spy: one ring per input link, written from the elastic FIFO reads at clk120.
module spy_input (
    input  wire         clk120,
    input  wire         clk120_reset,
    input  wire [5:0]   event_phase,
    input  wire [79:0]  link_word,          // link l in bits 16l+15 to 16l
    input  wire [4:0]   link_word_valid,
    input  wire [4:0]   verdict,            // one per link, high when good
    input  wire         verdict_strobe,

    // CONTROL
    input  wire         run,                // sampled at phase 0
    input  wire [7:0]   previous_number,    // event that ended last
    input  wire         previous_valid,
    output wire         slot_done,          // last word pair of a slot goes in
    output wire         slot_closed,        // tag of a slot goes in
    output reg  [6:0]   last_slot,

    // READ
    input  wire         clk_host,
    input  wire [9:0]   read_address,
    input  wire [5:0]   block_clear,
    input  wire [4:0]   ring_clear,
    output wire [89:0]  ring_data
);

    localparam LINKS = 5;

    // INPUT STAGE
    reg [5:0]  phase;
    reg [79:0] words;
    reg [4:0]  valids;

    always @(posedge clk120) begin
        phase  <= event_phase;
        words  <= link_word;
        valids <= link_word_valid;
    end

    // EVENT WRITE
    // The run decision is taken once per event so a slot is never half new.
    reg writing;

    initial writing = 1'b0;

    always @(posedge clk120)
        if (clk120_reset)
            writing <= 1'b0;
        else if (event_phase == 6'd0)
            writing <= run;

    // SLOTS
    // Block selects are kept one-hot so the write enables are one gate deep
    reg  [6:0] slot;
    reg  [5:0] slot_select;
    reg  [3:0] tag_offset;               // slot within its block
    reg  [5:0] tag_select;
    reg        tag_pending;
    reg        tag_now;                  // input stage at phase 4

    wire slot_end = writing && phase == 6'd53;

    initial begin
        slot        = 7'd0;
        slot_select = 6'd1;
        last_slot   = 7'd0;
        tag_offset  = 4'd0;
        tag_select  = 6'd1;
        tag_pending = 1'b0;
        tag_now     = 1'b0;
    end

    always @(posedge clk120) begin
        if (slot_end) begin
            slot        <= slot == 7'd95 ? 7'd0 : slot + 7'd1;
            slot_select <= slot == 7'd95 ? 6'd1
                         : slot[3:0] == 4'd15 ? {slot_select[4:0], 1'b0} : slot_select;
            last_slot   <= slot;
            tag_offset  <= slot[3:0];
            tag_select  <= slot_select;
        end

        tag_now <= !clk120_reset && tag_pending && event_phase == 6'd4;

        if (clk120_reset)
            tag_pending <= 1'b0;
        else if (slot_end)
            tag_pending <= 1'b1;
        else if (event_phase == 6'd4)
            tag_pending <= 1'b0;
    end

    assign slot_done   = slot_end;
    assign slot_closed = tag_now;

    // WRITE ADDRESS
    // Words 2i and 2i+1 go in together at odd phases. The tag of a slot
    // waits for the verdict at phase 55 and is written at phase 4 of the
    // next event, into word 54 of the slot.
    reg  [8:0] write_line;
    reg  [5:0] write_low;
    reg  [5:0] write_high;

    wire pair_now = writing && phase[0];

    initial begin
        write_low  = 6'd0;
        write_high = 6'd0;
    end

    always @(posedge clk120) begin
        write_line <= tag_now ? {tag_offset, 5'd27} : {slot[3:0], phase[5:1]};
        write_low  <= tag_now ? tag_select : {6{pair_now}} & slot_select;
        write_high <= {6{pair_now}} & slot_select;
    end

    // TAG FIELDS
    reg [39:0] status_now;
    reg [39:0] status_previous;
    reg [4:0]  verdict_previous;

    integer index;

    always @(posedge clk120) begin
        for (index = 0; index < LINKS; index = index + 1)
            if (phase == 6'd1)
                status_now[8*index +: 8] <= words[16*index +: 8];

        if (phase == 6'd53)
            status_previous <= status_now;

        // A missing strobe leaves the verdict at bad
        if (event_phase == 6'd53)
            verdict_previous <= 5'd0;
        else if (verdict_strobe)
            verdict_previous <= verdict;
    end

    // RINGS
    genvar link;
    generate
        for (link = 0; link < LINKS; link = link + 1) begin : rings
            spy_ring ring (
                .clk120       (clk120),
                .word         ({valids[link], phase == 6'd0, words[16*link +: 16]}),
                .tag          ({previous_valid, verdict_previous[link],
                                status_previous[8*link +: 8], previous_number}),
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
