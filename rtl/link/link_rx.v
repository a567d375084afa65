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
    // The sweep counts its own taps and never runs a DELAYF into its end stop
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [3:0]  delay_cflag,
    /* verilator lint_on UNUSEDSIGNAL */

    // CLK120
    input  wire        clk120,
    input  wire        clk120_reset,
    input  wire [5:0]  event_phase,
    input  wire [5:0]  event_phase_ahead,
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

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
            link_lane #(
                .MARKER (MARKER[4*lane +: 4])
            ) aligner (
                .sclk       (sclk),
                .nibble     (nibbles[4*lane +: 4]),
                .lane_delay (lane_delay[4*lane +: 4]),
                .aligned    (aligned_word[4*lane +: 4]),
                .match      (match[4*lane +: 4])
            );
        end
    endgenerate

    // MARKER MAP AND SEARCH
    wire [5:0]  position;
    wire        dwell;
    wire        dwell_first;
    wire        dwell_last;
    wire [3:0]  kept;
    wire [31:0] targets;
    wire [31:0] next_targets;
    wire [3:0]  on_target;
    wire [3:0]  on_next;
    wire        scan;
    wire [5:0]  scan_address;
    wire [15:0] marks;

    link_positions positions (
        .sclk         (sclk),
        .sclk_reset   (sclk_reset),
        .match        (match),
        .position     (position),
        .dwell        (dwell),
        .dwell_first  (dwell_first),
        .dwell_last   (dwell_last),
        .kept         (kept),
        .targets      (targets),
        .next_targets (next_targets),
        .on_target    (on_target),
        .on_next      (on_next),
        .scan         (scan),
        .scan_address (scan_address),
        .marks        (marks)
    );

    wire        search_enable;
    wire        search_start;
    wire        search_resume;
    wire        found;
    wire [5:0]  found_position;
    wire [15:0] chosen;
    wire        exhausted;

    link_search search (
        .sclk         (sclk),
        .enable       (search_enable),
        .start        (search_start),
        .resume       (search_resume),
        .scan         (scan),
        .scan_address (scan_address),
        .marks        (marks),
        .found        (found),
        .position     (found_position),
        .chosen       (chosen),
        .exhausted    (exhausted)
    );

    // TRAINING AND LOCK
    wire        retrain_side;
    wire [4:0]  fifo_write_address;
    wire [18:0] fifo_write_data;
    wire        locked;
    wire [2:0]  training_state;
    wire [27:0] taps;
    wire        lock_loss_side;

    link_train train (
        .sclk            (sclk),
        .sclk_reset      (sclk_reset),
        .retrain         (retrain_side),
        .aligned_word    (aligned_word),
        .lane_delay      (lane_delay),
        .position        (position),
        .dwell           (dwell),
        .dwell_first     (dwell_first),
        .dwell_last      (dwell_last),
        .kept            (kept),
        .targets         (targets),
        .next_targets    (next_targets),
        .on_target       (on_target),
        .on_next         (on_next),
        .search_enable   (search_enable),
        .search_start    (search_start),
        .search_resume   (search_resume),
        .found           (found),
        .found_position  (found_position),
        .chosen          (chosen),
        .exhausted       (exhausted),
        .delay_loadn     (delay_loadn),
        .delay_move      (delay_move),
        .delay_direction (delay_direction),
        .fifo_address    (fifo_write_address),
        .fifo_data       (fifo_write_data),
        .locked          (locked),
        .training_state  (training_state),
        .taps            (taps),
        .lock_loss       (lock_loss_side)
    );

    // ELASTIC FIFO
    wire [3:0]  fifo_read_address;
    wire [18:0] fifo_even;
    wire [18:0] fifo_odd;

    link_fifo fifo (
        .sclk          (sclk),
        .write_address (fifo_write_address),
        .write_data    (fifo_write_data),
        .read_address  (fifo_read_address),
        .read_even     (fifo_even),
        .read_odd      (fifo_odd)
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
    wire [47:0] training_status;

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

    link_snapshot #(.WIDTH(48)) snapshot (
        .sclk   (sclk),
        .live   ({locked, training_state, taps, lane_delay}),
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
        .event_phase_ahead  (event_phase_ahead),
        .event_number       (event_number),
        .event_valid        (event_valid),
        .fifo_address       (fifo_read_address),
        .fifo_even          (fifo_even),
        .fifo_odd           (fifo_odd),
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
