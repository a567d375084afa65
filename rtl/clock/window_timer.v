// Window schedule in clk80, aligned by the clk120 crossing toggle.
module window_timer (
    input  wire       clk80,
    input  wire       clk80_reset,

    // FROM CLK120, LAUNCHED AT PHASE 2
    input  wire       crossing_toggle,
    input  wire       window_mark,       // window clock 0 two crossings on
    input  wire       mark_parity,
    input  wire [1:0] mark_slot,

    // WINDOW SCHEDULE
    output reg        window_start,
    output reg  [5:0] window_clock,
    output reg        window_parity,
    output reg  [1:0] window_slot,
    output reg        window_found
);

    // SAMPLES
    // Every input changes only at clk120 phase 2, 8.33 ns before the next
    // aligned edge and 20.83 ns before the mid edge, so both edges take them.
    reg       toggle_sample;
    reg       toggle_previous;
    reg       mark_sample;
    reg       parity_sample;
    reg [1:0] slot_sample;

    always @(posedge clk80) begin
        toggle_sample   <= crossing_toggle;
        toggle_previous <= toggle_sample;
        mark_sample     <= window_mark;
        parity_sample   <= mark_parity;
        slot_sample     <= mark_slot;
    end

    // ALIGNED EDGE
    // The first clk80 edge that sees the toggle flip is the aligned edge.
    reg second_half;                     // current clock began at the mid edge

    wire toggle_change = toggle_sample != toggle_previous;
    wire phase_fault   = window_found && toggle_change == second_half;

    always @(posedge clk80)
        if (clk80_reset) begin
            second_half  <= 1'b0;
            window_found <= 1'b0;
        end else if (toggle_change) begin
            second_half  <= 1'b1;
            window_found <= !phase_fault;
        end else begin
            second_half <= !second_half;
            if (phase_fault)
                window_found <= 1'b0;
        end

    // WINDOW COUNTER
    // Without a mark the counter runs on and wraps by itself, so the
    // windows keep their rhythm while the clk120 side is not aligned.
    wire open_window = window_found && second_half && mark_sample;
    wire last_clock  = window_clock == 6'd35;

    always @(posedge clk80)
        if (clk80_reset) begin
            window_start  <= 1'b0;
            window_clock  <= 6'd0;
            window_parity <= 1'b0;
            window_slot   <= 2'd0;
        end else if (open_window) begin
            window_start  <= 1'b1;
            window_clock  <= 6'd0;
            window_parity <= parity_sample;
            window_slot   <= slot_sample;
        end else if (last_clock) begin
            window_start  <= 1'b1;
            window_clock  <= 6'd0;
            window_parity <= !window_parity;
            window_slot   <= window_slot == 2'd2 ? 2'd0 : window_slot + 2'd1;
        end else begin
            window_start <= 1'b0;
            window_clock <= window_clock + 6'd1;
        end

endmodule
