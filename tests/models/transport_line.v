// Transport delay of one signal, with a delay that can change at run time.
`timescale 1ps/1ps

// Delayed assignments are not used, because Verilator 5 keeps only the last
// of several pending ones to a signal. The edges in flight are queued here.
module transport_line (
    input  wire a,
    output reg  z
);

    localparam integer DEPTH = 256;

    real    delay;                       // ps, set by the parent and zero until then
    real    due [0:DEPTH-1];
    reg     level [0:DEPTH-1];
    integer head;
    integer tail;
    event   pushed;

    initial begin
        head = 0;
        tail = 0;
        z = 1'b0;
    end

    // Edges at time zero are dropped, so no process can see the queue
    // before it is set up.
    always @(a) if ($realtime > 0.0) begin
        if (tail - head == DEPTH)
            $fatal(1, "%m: more than %0d edges in flight", DEPTH);
        due[tail % DEPTH] = $realtime + delay;
        level[tail % DEPTH] = a;
        tail = tail + 1;
        -> pushed;
    end

    always begin
        if (head == tail || $realtime == 0.0)
            @(pushed);
        else begin
            if (due[head % DEPTH] > $realtime)
                #(due[head % DEPTH] - $realtime);
            z = level[head % DEPTH];
            head = head + 1;
        end
    end

endmodule
