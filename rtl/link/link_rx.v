// Receiver of one four-lane input link from the gearing to the scheduled clk120 words.
module link_rx #(
    parameter LINK = 0
) (
    // SIDE SCLK
    input  wire        sclk,
    input  wire        sclk_reset,
    input  wire [15:0] iddr_data,         // lane k in bits 4k+3..4k, bit 4k+3 first
    output wire [3:0]  delay_loadn,
    output wire [3:0]  delay_move,
    output wire [3:0]  delay_direction,
    input  wire [3:0]  delay_cflag,

    // CLK120
    input  wire        clk120,
    input  wire        clk120_reset,
    input  wire [5:0]  event_phase,
    input  wire [7:0]  event_number,
    input  wire        event_valid,
    output wire [15:0] word,
    output wire        word_valid,
    output wire        verdict,
    output wire        verdict_strobe,

    // REGISTER PORT
    input  wire        reg_request,
    input  wire        reg_write,
    input  wire [15:0] reg_address,
    input  wire [31:0] reg_write_data,
    output wire        reg_ack,
    output wire [31:0] reg_read_data
);

    localparam [15:0] MARKER = 16'hC5A3;

    // GEARING INPUT
    reg [15:0] nibbles;
    always @(posedge sclk)
        nibbles <= iddr_data;

    // LANES
    wire [15:0] lane_delay;
    wire [15:0] aligned_word;
    wire [15:0] match;
    wire [63:0] marker_seen;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
            link_lane #(
                .MARKER (MARKER[4*lane +: 4])
            ) aligner (
                .sclk        (sclk),
                .nibble      (nibbles[4*lane +: 4]),
                .lane_delay  (lane_delay[4*lane +: 4]),
                .aligned     (aligned_word[4*lane +: 4]),
                .match       (match[4*lane +: 4]),
                .marker_seen (marker_seen[16*lane +: 16])
            );
        end
    endgenerate

    // SEARCH AND TRAINING
    wire        training;
    wire [15:0] lower_bound;
    wire [5:0]  position;
    wire        candidate;
    wire [15:0] chosen;
    wire [3:0]  has_next;

    link_search search (
        .sclk        (sclk),
        .sclk_reset  (sclk_reset),
        .match       (match),
        .training    (training),
        .lower_bound (lower_bound),
        .position    (position),
        .candidate   (candidate),
        .chosen      (chosen),
        .has_next    (has_next)
    );

    wire        retrain_side;
    wire [3:0]  fifo_write_address;
    wire [17:0] fifo_write_data;
    wire        locked;
    wire [2:0]  training_state;
    wire [1:0]  scan_lane;
    wire [27:0] taps;
    wire        lock_loss_side;

    link_train train (
        .sclk            (sclk),
        .sclk_reset      (sclk_reset),
        .retrain         (retrain_side),
        .aligned_word    (aligned_word),
        .marker_seen     (marker_seen),
        .lane_delay      (lane_delay),
        .position        (position),
        .candidate       (candidate),
        .chosen          (chosen),
        .has_next        (has_next),
        .training        (training),
        .lower_bound     (lower_bound),
        .delay_loadn     (delay_loadn),
        .delay_move      (delay_move),
        .delay_direction (delay_direction),
        .delay_cflag     (delay_cflag),
        .fifo_address    (fifo_write_address),
        .fifo_data       (fifo_write_data),
        .locked          (locked),
        .training_state  (training_state),
        .scan_lane       (scan_lane),
        .taps            (taps),
        .lock_loss       (lock_loss_side)
    );

    // ELASTIC FIFO
    wire [3:0]  fifo_read_address;
    wire [17:0] fifo_read_data;

    link_fifo fifo (
        .sclk          (sclk),
        .write_address (fifo_write_address),
        .write_data    (fifo_write_data),
        .read_address  (fifo_read_address),
        .read_data     (fifo_read_data)
    );

    // CROSSINGS
    reg  loss_toggle;
    reg  retrain_toggle;
    reg  loss_seen_last;
    reg  retrain_seen_last;
    wire loss_seen;
    wire retrain_seen;
    wire side_reset;
    wire retrain;
    wire [49:0] training_status;

    initial begin
        loss_toggle = 1'b0;
        retrain_toggle = 1'b0;
        loss_seen_last = 1'b0;
        retrain_seen_last = 1'b0;
    end

    always @(posedge sclk) begin
        if (lock_loss_side)
            loss_toggle <= ~loss_toggle;
        retrain_seen_last <= retrain_seen;
    end

    always @(posedge clk120) begin
        if (retrain)
            retrain_toggle <= ~retrain_toggle;
        loss_seen_last <= loss_seen;
    end

    assign retrain_side = (retrain_seen != retrain_seen_last);

    link_sync #(.WIDTH(2)) into_clk120 (
        .clock (clk120),
        .in    ({sclk_reset, loss_toggle}),
        .out   ({side_reset, loss_seen})
    );

    link_sync into_sclk (
        .clock (sclk),
        .in    (retrain_toggle),
        .out   (retrain_seen)
    );

    link_snapshot #(.WIDTH(50)) snapshot (
        .sclk   (sclk),
        .live   ({locked, training_state, scan_lane, taps, lane_delay}),
        .clk120 (clk120),
        .copy   (training_status)
    );

    // SCHEDULED READ
    wire       crc_error;
    wire       event_mismatch;
    wire       link_error;
    wire [7:0] link_status;
    wire       link_status_strobe;

    link_read read (
        .clk120             (clk120),
        .clk120_reset       (clk120_reset),
        .side_reset         (side_reset),
        .event_phase        (event_phase),
        .event_number       (event_number),
        .event_valid        (event_valid),
        .fifo_address       (fifo_read_address),
        .fifo_data          (fifo_read_data),
        .word               (word),
        .word_valid         (word_valid),
        .verdict            (verdict),
        .verdict_strobe     (verdict_strobe),
        .crc_error          (crc_error),
        .event_mismatch     (event_mismatch),
        .link_error         (link_error),
        .link_status        (link_status),
        .link_status_strobe (link_status_strobe)
    );

    // REGISTERS
    link_registers #(
        .LINK (LINK)
    ) registers (
        .clk120             (clk120),
        .reg_request        (reg_request),
        .reg_write          (reg_write),
        .reg_address        (reg_address),
        .reg_write_data     (reg_write_data),
        .reg_ack            (reg_ack),
        .reg_read_data      (reg_read_data),
        .training_status    (training_status),
        .side_reset         (side_reset),
        .lock_loss          (loss_seen != loss_seen_last),
        .crc_error          (crc_error),
        .event_mismatch     (event_mismatch),
        .link_error         (link_error),
        .link_status        (link_status),
        .link_status_strobe (link_status_strobe),
        .retrain            (retrain)
    );

endmodule
