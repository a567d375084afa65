// Timing-system model: the crossing clock, counter resets and the front-end crossing count.
`timescale 1ps/1ps

module timing_system (
    output reg        clk_bx,            // board pin, with jitter
    output reg        bx_counter_reset,  // board pin, changes mid-crossing
    output reg        clk_clean,         // front-end copy without jitter
    output reg [11:0] crossing           // front-end count, set before each clk_clean rising edge
);

`include "model_seed.vh"

    localparam real NOMINAL_PERIOD = 25000.0;

    // SETTINGS
    real    ppm;                         // frequency offset, positive is fast
    real    jitter;                      // ps, each board edge moves by up to this much either way
    reg     running;
    integer orbit_length;
    reg     orbit_resets;                // send a counter reset at every wrap of the count
    longint board_lag;                   // crossings from the front-end crossing 0 to the board's sample
    reg     reset_on_return;
    reg     verbose;

    // STATE
    longint crossing_index;              // crossings since power-up
    longint sample_index;                // crossing whose rising edge samples the counter reset
    reg     reset_requested;
    reg     frame_reset_requested;       // counter reset at the end of the current frame
    integer renumber_target;             // front-end event to start next, without telling the board
    integer counter_resets;
    real    next_edge;
    real    period;
    real    board_delay;

    initial begin
        seed_random($sformatf("%m"));
        ppm             = 0.0;
        jitter          = 0.0;
        running         = 1'b1;
        orbit_length    = 3564;
        orbit_resets    = 1'b0;
        board_lag       = 0;
        reset_on_return = 1'b0;
        verbose         = $test$plusargs("model_verbose");
        crossing_index  = 0;
        sample_index    = -1;
        reset_requested = 1'b0;
        frame_reset_requested = 1'b0;
        renumber_target = -1;
        counter_resets  = 0;
        crossing        = 12'd0;
        clk_bx          = 1'b0;
        clk_clean       = 1'b0;
        bx_counter_reset = 1'b0;
    end

    // CONTROL
    task counter_reset;
        reset_requested = 1'b1;
    endtask

    task counter_reset_at_frame_end;
        frame_reset_requested = 1'b1;
    endtask

    // Moves the front-end count at the next frame boundary. The board is not
    // told, so this is only used while it is not synchronized.
    task renumber_at_frame_end(input integer target);
        renumber_target = target;
    endtask

    function integer upcoming_event();
        if (frame_reset_requested || reset_requested)
            upcoming_event = 0;
        else if (renumber_target >= 0)
            upcoming_event = renumber_target;
        else
            upcoming_event = ({20'd0, crossing} / 18 + 1) % (orbit_length / 18);
    endfunction

    task stop;
        running = 1'b0;
    endtask

    task start;
        begin
            if (reset_on_return)
                reset_requested = 1'b1;
            running = 1'b1;
        end
    endtask

    // The board's counter reset is decided while the clock is low, half a
    // crossing ahead of the edge that samples it.
    task decide_counter_reset;
        begin
            if (frame_reset_requested && {20'd0, crossing} % 18 == 17) begin
                reset_requested = 1'b1;
                frame_reset_requested = 1'b0;
            end
            if (reset_requested || (orbit_resets && {20'd0, crossing} == orbit_length - 1))
                sample_index = crossing_index + 1 + board_lag;
            bx_counter_reset = (crossing_index + 1 == sample_index);
        end
    endtask

    // CLOCK
    // Edges are placed on absolute times so that a small offset is kept.
    initial begin
        next_edge = NOMINAL_PERIOD / 2.0;
        forever begin
            #(next_edge - $realtime);

            // A stop holds the clock low from the next rising edge on, and a
            // start gives a rising edge half a period later.
            if (!running && !clk_clean) begin
                wait (running);
                decide_counter_reset;
                next_edge = $realtime + NOMINAL_PERIOD / 2.0;
            end else begin
                period = NOMINAL_PERIOD / (1.0 + ppm * 1.0e-6);
                if (clk_clean) begin
                    decide_counter_reset;
                    clk_clean = 1'b0;
                end else begin
                    crossing_index = crossing_index + 1;
                    if (reset_requested || {20'd0, crossing} == orbit_length - 1) begin
                        crossing = 12'd0;
                        if (reset_requested)
                            counter_resets = counter_resets + 1;
                        if (verbose && reset_requested)
                            $display("%m: counter reset at %0t", $realtime);
                        reset_requested = 1'b0;
                    end else if (renumber_target >= 0 && {20'd0, crossing} % 18 == 17) begin
                        crossing = 12'(18 * renumber_target);
                        renumber_target = -1;
                    end else begin
                        crossing = crossing + 12'd1;
                    end
                    clk_clean = 1'b1;
                end
                next_edge = next_edge + period / 2.0;
            end
        end
    end

    always @(clk_clean) begin
        board_delay = jitter + jitter * uniform();
        clk_bx <= #(board_delay) clk_clean;
    end

endmodule
