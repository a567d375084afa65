// Runs of good taps for the four lanes of a link, updated one lane per clock in a ring.
module link_runs (
    input  wire        sclk,
    input  wire        rotate,           // update the head lane and move it to the tail
    input  wire        good,             // head lane's tap was good
    input  wire        restart,          // head lane's good tap begins a run of its own
    input  wire        first,            // head lane starts a new sweep
    input  wire [6:0]  tap,
    output wire [6:0]  best,             // head lane's longest run
    output wire [6:0]  last              // tap at the end of the head lane's longest run
);

    // Lane k sits at bits 7k+6..7k between passes, and four rotations bring
    // every lane back to its place.
    reg [27:0] runs;                     // current run length
    reg [27:0] bests;                    // longest run length
    reg [27:0] ends;                     // tap at the end of the longest run

    wire [6:0] run = runs[6:0];

    assign best = bests[6:0];
    assign last = ends[6:0];

    wire       longer = good && (restart ? best == 7'd0 : run >= best);
    wire [6:0] extended = restart ? 7'd1 : run + 7'd1;

    initial begin
        runs  = 28'd0;
        bests = 28'd0;
        ends  = 28'd0;
    end

    always @(posedge sclk)
        if (rotate) begin
            runs  <= {good ? extended : 7'd0, runs[27:7]};
            bests <= {first ? 7'd0 : longer ? extended : best, bests[27:7]};
            ends  <= {longer ? tap : last, ends[27:7]};
        end

endmodule
