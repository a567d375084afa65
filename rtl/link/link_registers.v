// Status, counters and control of one link receiver on the clk120 register bus.
module link_registers #(
    parameter LINK = 0
) (
    input  wire        clk120,

    input  wire        reg_request,
    input  wire        reg_write,
    // Every access is a whole register, so the byte lane bits are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0] reg_address,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0] reg_write_data,
    output reg         reg_ack,
    output reg  [31:0] reg_read_data,

    input  wire [47:0] training_status,  // {locked, state, taps, lane delays}
    input  wire        side_reset,
    input  wire        lock_loss,
    input  wire        crc_error,
    input  wire        event_mismatch,
    input  wire        link_error,
    input  wire [7:0]  link_status,
    input  wire        link_status_strobe,
    output reg         retrain
);

    localparam [7:0] PAGE = LINK;

    localparam [5:0]
        R_STATUS     = 6'd0,
        R_TAPS       = 6'd1,
        R_LINK_STATE = 6'd6,
        R_CONTROL    = 6'd7;

    // REQUEST
    reg       waiting;
    reg       write_held;
    reg [5:0] offset_held;
    reg       zero_held;
    reg       start_held;

    wire counter_offset = (offset_held[5:3] == 3'd0) && (offset_held[2] != offset_held[1]);

    // COUNTERS
    // The four counters live in distributed RAM at their word offsets and share
    // one incrementer. Events wait as pending bits, so an event that coincides
    // with a clearing write is counted after it. A clear is an increment from
    // all ones.
    (* ram_style = "distributed" *)
    reg [31:0] counts [0:15];
    reg [3:0]  pending;                  // offsets 2 to 5
    reg        writing;
    reg [3:0]  slot;
    reg [31:0] value;
    reg [7:0]  last_status;

    integer index;
    initial begin
        for (index = 0; index < 16; index = index + 1)
            counts[index] = 32'd0;
        waiting     = 1'b0;
        pending     = 4'd0;
        writing     = 1'b0;
        reg_ack     = 1'b0;
        retrain     = 1'b0;
        last_status = 8'd0;
    end

    reg [3:0] next_slot;
    always @(*)
        casez (pending)
            4'b???1: next_slot = 4'd2;
            4'b??10: next_slot = 4'd3;
            4'b?100: next_slot = 4'd4;
            default: next_slot = 4'd5;
        endcase

    wire [3:0]  read_slot = waiting ? offset_held[3:0] : next_slot;
    wire [31:0] stored = counts[read_slot];
    wire [3:0]  served = (!writing && !waiting) ? pending & (~pending + 4'd1) : 4'd0;

    // STATUS FIELDS
    wire        locked = training_status[47];
    wire [2:0]  state  = training_status[46:44];
    wire [27:0] taps   = training_status[43:16];
    wire [15:0] delays = training_status[15:0];

    reg [7:0]  slips;
    reg [7:0]  deskews;
    reg [31:0] tap_word;
    integer lane;
    always @(*)
        for (lane = 0; lane < 4; lane = lane + 1) begin
            slips[2*lane +: 2]    = delays[4*lane +: 2];
            deskews[2*lane +: 2]  = delays[4*lane + 2 +: 2];
            tap_word[8*lane +: 8] = {1'b0, taps[7*lane +: 7]};
        end

    // Offsets 0, 1 and 6 are read from a word chosen when the request is taken
    wire [5:0]  offset = reg_address[7:2];
    wire        other_offset = (offset == R_STATUS || offset == R_TAPS || offset == R_LINK_STATE);
    reg  [31:0] other_value;
    reg         other_known;

    // SEQUENCER
    always @(posedge clk120) begin
        reg_ack <= 1'b0;
        reg_read_data <= 32'd0;
        retrain <= 1'b0;
        pending <= (pending & ~served) | {link_error, event_mismatch, lock_loss, crc_error};

        if (link_status_strobe)
            last_status <= link_status;

        if (reg_request && reg_address[15:8] == PAGE) begin
            waiting     <= 1'b1;
            write_held  <= reg_write;
            offset_held <= offset;
            zero_held   <= (reg_write_data == 32'd0);
            start_held  <= reg_write_data[0];
            other_known <= other_offset;
            other_value <= offset[0] ? tap_word
                         : offset[2] ? {24'd0, last_status}
                         : {8'd0, deskews, slips, 1'b0, side_reset, 2'd0, state, locked};
        end

        if (writing) begin
            counts[slot] <= value + 32'd1;
            writing <= 1'b0;
        end else if (waiting) begin
            waiting <= 1'b0;
            reg_ack <= 1'b1;
            if (!write_held && counter_offset)
                reg_read_data <= stored;
            else if (!write_held && other_known)
                reg_read_data <= other_value;
            retrain <= write_held && offset_held == R_CONTROL && start_held;
            if (write_held && zero_held && counter_offset) begin
                slot <= offset_held[3:0];
                value <= 32'hFFFF_FFFF;
                writing <= 1'b1;
            end
        end else if (pending != 4'd0) begin
            slot <= next_slot;
            value <= stored;
            writing <= 1'b1;
        end
    end

endmodule
