// Crossing counter on clk_bx, zeroed by the timing system's counter reset.
module crossing_counter (
    input  wire        clk_bx,
    input  wire        bx_reset,             // asserted at clock loss, released on clk_bx
    input  wire        bx_counter_reset,
    input  wire [11:0] orbit_last,           // from the settings crossing, changes at a clk_bx edge
    output reg  [11:0] crossing_count,
    output reg         bx_toggle,
    output reg         counter_reset_seen
);

    // COUNTER RESET INPUT
    // The sampler is two stages deep to match the two-stage release of
    // bx_reset, so a counter reset in the first crossing after the clock
    // returns reaches the counter at its first edge out of reset. The count
    // restarts at 2 to make up for the two stages.
    reg counter_reset_pin;
    reg counter_reset_sample;

    always @(posedge clk_bx) begin
        counter_reset_pin    <= bx_counter_reset;
        counter_reset_sample <= counter_reset_pin;
    end

    // COUNT
    always @(posedge clk_bx or posedge bx_reset)
        if (bx_reset) begin
            crossing_count     <= 12'd0;
            bx_toggle          <= 1'b0;
            counter_reset_seen <= 1'b0;
        end else begin
            bx_toggle <= ~bx_toggle;
            if (counter_reset_sample) begin
                crossing_count     <= 12'd2;
                counter_reset_seen <= 1'b1;
            end else if (crossing_count >= orbit_last)
                crossing_count <= 12'd0;
            else
                crossing_count <= crossing_count + 12'd1;
        end

endmodule
