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

    input  wire [49:0] training_status,   // {locked, state, scan lane, taps, lane delays}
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
        R_CRC_ERRORS = 6'd2,
        R_LOCK_LOSS  = 6'd3,
        R_MISMATCH   = 6'd4,
        R_LINK_ERROR = 6'd5,
        R_LINK_STATE = 6'd6,
        R_CONTROL    = 6'd7;

    wire        selected = reg_request && (reg_address[15:8] == PAGE);
    wire [5:0]  offset   = reg_address[7:2];
    wire        clearing = selected && reg_write && (reg_write_data == 32'd0);

    // COUNTERS
    reg [31:0] crc_errors;
    reg [31:0] lock_losses;
    reg [31:0] mismatches;
    reg [31:0] link_errors;
    reg [7:0]  last_status;

    // Counters start at zero from configuration and keep counting through a clk120 reset
    initial begin
        reg_ack     = 1'b0;
        retrain     = 1'b0;
        crc_errors  = 32'd0;
        lock_losses = 32'd0;
        mismatches  = 32'd0;
        link_errors = 32'd0;
        last_status = 8'd0;
    end

    // An event that coincides with the clearing write is kept
    always @(posedge clk120) begin
        if (clearing && offset == R_CRC_ERRORS)
            crc_errors <= {31'd0, crc_error};
        else if (crc_error)
            crc_errors <= crc_errors + 32'd1;

        if (clearing && offset == R_LOCK_LOSS)
            lock_losses <= {31'd0, lock_loss};
        else if (lock_loss)
            lock_losses <= lock_losses + 32'd1;

        if (clearing && offset == R_MISMATCH)
            mismatches <= {31'd0, event_mismatch};
        else if (event_mismatch)
            mismatches <= mismatches + 32'd1;

        if (clearing && offset == R_LINK_ERROR)
            link_errors <= {31'd0, link_error};
        else if (link_error)
            link_errors <= link_errors + 32'd1;

        if (link_status_strobe)
            last_status <= link_status;
    end

    // STATUS FIELDS
    wire        locked    = training_status[49];
    wire [2:0]  state     = training_status[48:46];
    wire [1:0]  scan_lane = training_status[45:44];
    wire [27:0] taps      = training_status[43:16];
    wire [15:0] delays    = training_status[15:0];

    reg [7:0] slips;
    reg [7:0] deskews;
    reg [31:0] tap_word;
    integer lane;
    always @(*)
        for (lane = 0; lane < 4; lane = lane + 1) begin
            slips[2*lane +: 2]   = delays[4*lane +: 2];
            deskews[2*lane +: 2] = delays[4*lane + 2 +: 2];
            tap_word[8*lane +: 8] = {1'b0, taps[7*lane +: 7]};
        end

    // READ AND CONTROL
    reg [31:0] read_value;
    always @(*)
        case (offset)
            R_STATUS:     read_value = {8'd0, deskews, slips, 1'b0, side_reset, scan_lane, state, locked};
            R_TAPS:       read_value = tap_word;
            R_CRC_ERRORS: read_value = crc_errors;
            R_LOCK_LOSS:  read_value = lock_losses;
            R_MISMATCH:   read_value = mismatches;
            R_LINK_ERROR: read_value = link_errors;
            R_LINK_STATE: read_value = {24'd0, last_status};
            default:      read_value = 32'd0;
        endcase

    always @(posedge clk120) begin
        reg_ack <= selected;
        reg_read_data <= (selected && !reg_write) ? read_value : 32'd0;
        retrain <= selected && reg_write && (offset == R_CONTROL) && reg_write_data[0];
    end

endmodule
