// Spy trigger, ring run control and control registers on the clk120 bus.
module spy_control #(
    parameter [15:0] BASE = 16'h4000     // low address bits of the 64-byte window
) (
    input  wire        clk120,
    input  wire        clk120_reset,

    // REGISTER BUS
    input  wire        reg_request,
    input  wire        reg_write,
    // Every access is a whole register, so the byte lane bits are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0] reg_address,
    /* verilator lint_on UNUSEDSIGNAL */
    // Bits 23:19 of the arm register are reserved and read as zero
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] reg_write_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         reg_ack,
    output reg  [31:0] reg_read_data,

    // CONFIGURATION (clk_host, quasi-static)
    input  wire [6:0]  spy_k,

    // EVENT SCHEDULE
    input  wire [5:0]  event_phase,
    input  wire [7:0]  event_number,
    input  wire        event_valid,

    // TRIGGER SOURCES
    input  wire [4:0]  verdict,            // one per link, high when good
    input  wire        verdict_strobe,     // phase 55
    input  wire [1:0]  overflow_flag,      // parity p at [p], final at phase 61
    input  wire        frame_start,
    input  wire        frame_truncated,    // word 1 of an output frame has the flag

    // INPUT RINGS
    output reg         input_run,
    output reg  [7:0]  previous_number,
    output reg         previous_valid,
    input  wire        input_slot_done,
    input  wire        input_slot_closed,
    input  wire [6:0]  input_last_slot,

    // OUTPUT RINGS
    output reg         output_run,
    output reg  [7:0]  frame_number,       // event of the current output frame
    output reg         frame_valid,
    input  wire        output_slot_done,
    input  wire [6:0]  output_last_slot
);

    localparam [2:0]
        C_IMMEDIATE  = 3'd0,
        C_LINK_ERROR = 3'd1,
        C_TRUNCATION = 3'd2,
        C_OVERFLOW   = 3'd3,
        C_NUMBER     = 3'd4;

    localparam [3:0]
        R_ARM    = 4'd0,
        R_STATUS = 4'd1,
        R_SLOTS  = 4'd2;

    // SETTINGS
    // K less the trigger's age in events, ahead of time so the trigger
    // does not wait on a subtraction. K is at least 3, so none is zero.
    wire [6:0] k_value;
    reg  [6:0] k_less_one;
    reg  [6:0] k_less_two;
    reg  [6:0] k_less_three;

    level_synchronizer #(
        .WIDTH (7)
    ) k_sync (
        .clock (clk120),
        .in    (spy_k),
        .out   (k_value)
    );

    // The bits of a new K can leave the synchronizer up to two clocks apart,
    // so K is taken only once three samples in a row agree, and a part-taken
    // value is never used.
    reg [6:0] k_previous;
    reg [6:0] k_older;
    reg [6:0] k_setting;

    always @(posedge clk120) begin
        k_previous <= k_value;
        k_older    <= k_previous;
        if (k_value == k_previous && k_previous == k_older)
            k_setting <= k_value;
        k_less_one   <= k_setting - 7'd1;
        k_less_two   <= k_setting - 7'd2;
        k_less_three <= k_setting - 7'd3;
    end

    // BUS DECODE
    reg [15:0] serial;

    wire       selected  = reg_request && reg_address[15:6] == BASE[15:6];
    wire [3:0] offset    = reg_address[5:2];
    wire       arm_write = selected && reg_write && offset == R_ARM
                           && reg_write_data[15:0] != serial;

    // EVENT HISTORY
    // Events ended one and two events ago. The verdicts and the overflow
    // flag arrive during the next event and the output frame of event N
    // starts during event N+2. Numbers are carried rather than subtracted
    // because numbering wraps at the orbit length.
    reg       current_valid;
    reg       current_captured;        // written by the input rings since the arm
    reg       previous_captured;
    reg       previous_final;          // last event of the input rings
    reg [7:0] earlier_number;
    reg       earlier_valid;
    reg       earlier_captured;
    reg       earlier_final;
    reg       frame_captured;

    wire event_start = !clk120_reset && event_phase == 6'd0;
    wire event_end   = !clk120_reset && event_phase == 6'd53;

    // TRIGGER
    reg [2:0] condition;
    reg [7:0] match_number;
    reg       armed;
    reg       triggered;
    reg       counting;
    reg [6:0] left;                    // events still to write after the current one
    reg [7:0] trigger_number;

    // The overflow flag is sampled at phase 62, one clock after it is final
    wire overflow_now = !clk120_reset && event_phase == 6'd8
                        && overflow_flag[previous_number[0]];

    wire fire_current  = event_start
                         && (condition == C_IMMEDIATE
                             || (condition == C_NUMBER && event_valid && event_number == match_number));
    wire fire_previous = previous_captured && previous_valid
                         && ((condition == C_LINK_ERROR && verdict_strobe && verdict != 5'h1F)
                             || (condition == C_OVERFLOW && overflow_now));
    wire fire_frame    = frame_captured && frame_valid
                         && condition == C_TRUNCATION && frame_truncated;
    wire fire          = armed && (fire_current || fire_previous || fire_frame);

    wire [7:0] fired_number = fire_frame ? frame_number
                            : fire_previous ? previous_number : event_number;
    wire [6:0] fired_left   = fire_frame ? k_less_two
                            : fire_previous ? k_less_one : k_setting;
    wire [6:0] ended_left   = fire_frame ? k_less_three
                            : fire_previous ? k_less_two : k_less_one;
    wire       input_stop   = event_end && counting && left == 7'd0;

    // RUN AND STATUS
    reg       input_stopped;
    reg       output_closing;
    reg       output_stopped;
    reg [7:0] input_stop_number;
    reg [7:0] output_stop_number;
    reg [6:0] input_filled;
    reg [6:0] output_filled;

    // The capture survives a clk120 reset, so a capture stopped before a
    // clock loss can still be read after it.
    initial begin
        serial             = 16'd0;
        condition          = 3'd0;
        match_number       = 8'd0;
        armed              = 1'b0;
        triggered          = 1'b0;
        counting           = 1'b0;
        left               = 7'd0;
        trigger_number     = 8'd0;
        input_run          = 1'b1;
        output_run         = 1'b1;
        input_stopped      = 1'b0;
        output_closing     = 1'b0;
        output_stopped     = 1'b0;
        input_stop_number  = 8'd0;
        output_stop_number = 8'd0;
        input_filled       = 7'd0;
        output_filled      = 7'd0;
        current_valid      = 1'b0;
        current_captured   = 1'b0;
        previous_number    = 8'd0;
        previous_valid     = 1'b0;
        previous_captured  = 1'b0;
        previous_final     = 1'b0;
        earlier_number     = 8'd0;
        earlier_valid      = 1'b0;
        earlier_captured   = 1'b0;
        earlier_final      = 1'b0;
        frame_number       = 8'd0;
        frame_valid        = 1'b0;
        frame_captured     = 1'b0;
    end

    always @(posedge clk120) begin
        if (event_start) begin
            current_valid    <= event_valid;
            current_captured <= input_run;
        end

        if (event_end) begin
            previous_number   <= event_number;
            previous_valid    <= current_valid;
            previous_captured <= current_captured;
            previous_final    <= input_stop;
            earlier_number    <= previous_number;
            earlier_valid     <= previous_valid;
            earlier_captured  <= previous_captured;
            earlier_final     <= previous_final;
        end

        if (frame_start) begin
            frame_number   <= earlier_number;
            frame_valid    <= earlier_valid;
            frame_captured <= earlier_captured;
        end

        if (arm_write || clk120_reset) begin
            current_captured  <= 1'b0;
            previous_captured <= 1'b0;
            previous_final    <= 1'b0;
            earlier_captured  <= 1'b0;
            earlier_final     <= 1'b0;
            frame_captured    <= 1'b0;
        end
    end

    always @(posedge clk120)
        if (arm_write) begin
            serial         <= reg_write_data[15:0];
            condition      <= reg_write_data[18:16];
            match_number   <= reg_write_data[31:24];
            armed          <= 1'b1;
            triggered      <= 1'b0;
            counting       <= 1'b0;
            input_run      <= 1'b1;
            output_run     <= 1'b1;
            input_stopped  <= 1'b0;
            output_closing <= 1'b0;
            output_stopped <= 1'b0;
            input_filled   <= 7'd0;
            output_filled  <= 7'd0;
        end else begin
            if (fire) begin
                armed          <= 1'b0;
                triggered      <= 1'b1;
                trigger_number <= fired_number;
                left           <= event_end ? ended_left : fired_left;
                counting       <= 1'b1;
            end else if (event_end && counting) begin
                if (left == 7'd0) begin
                    input_run         <= 1'b0;
                    counting          <= 1'b0;
                    input_stop_number <= event_number;
                end else
                    left <= left - 7'd1;
            end

            // The last slot is closed when its tag is written
            if (!input_run && (input_slot_closed || clk120_reset))
                input_stopped <= 1'b1;

            // A reset loses the mark of the last frame, so once the input
            // rings have stopped it stops the output rings where they are.
            if (frame_start && output_run && earlier_final) begin
                output_run         <= 1'b0;
                output_closing     <= 1'b1;
                output_stop_number <= earlier_number;
            end else if (output_closing && (output_slot_done || clk120_reset)) begin
                output_closing <= 1'b0;
                output_stopped <= 1'b1;
            end else if (clk120_reset && !input_run && output_run) begin
                output_run         <= 1'b0;
                output_stopped     <= 1'b1;
                output_stop_number <= frame_number;
            end

            if (input_slot_done && input_filled != 7'd96)
                input_filled <= input_filled + 7'd1;
            if (output_slot_done && output_filled != 7'd96)
                output_filled <= output_filled + 7'd1;
        end

    // READ
    reg [31:0] read_value;

    always @(*)
        case (offset)
            R_ARM:    read_value = {match_number, 5'd0, condition, serial};
            R_STATUS: read_value = {output_stop_number, input_stop_number, trigger_number,
                                    4'd0, output_stopped, input_stopped, triggered, armed};
            R_SLOTS:  read_value = {1'b0, output_filled, 1'b0, input_filled,
                                    1'b0, output_last_slot, 1'b0, input_last_slot};
            default:  read_value = 32'd0;
        endcase

    initial reg_ack = 1'b0;

    always @(posedge clk120) begin
        reg_ack       <= selected;
        reg_read_data <= (selected && !reg_write) ? read_value : 32'd0;
    end

endmodule
