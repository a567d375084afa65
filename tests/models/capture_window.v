// Watches a scheduled crossing: a bus may change only away from the edges that capture it.
module capture_window #(
    parameter integer WIDTH = 1,
    parameter real    MARGIN_PS = 8333.0       // setup and hold the schedule must leave
) (
    input wire             clock,               // capturing clock
    input wire             enable,              // the capture register loads at this edge
    input wire [WIDTH-1:0] data,
    input wire             active               // checks run while high
);

    real    last_change;
    real    last_capture;
    integer captures;
    integer changes;
    integer faults;
    real    first_fault;                         // time of the first fault, or -1

    initial begin
        last_change = -1.0e9;
        last_capture = -1.0e9;
        captures = 0;
        changes = 0;
        faults = 0;
        first_fault = -1.0;
    end

    task fault;
        begin
            faults = faults + 1;
            if (first_fault < 0.0)
                first_fault = $realtime;
        end
    endtask

    // SETUP
    always @(posedge clock)
        if (active && enable) begin
            captures = captures + 1;
            if ($realtime - last_change < MARGIN_PS)
                fault;
            last_capture = $realtime;
        end

    // HOLD
    always @(data)
        if (active) begin
            changes = changes + 1;
            if ($realtime - last_capture < MARGIN_PS)
                fault;
            last_change = $realtime;
        end

endmodule
