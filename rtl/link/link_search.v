// Frame-repeated marker search that proposes one lane delay per lane.
module link_search (
    input  wire        sclk,
    input  wire        sclk_reset,
    input  wire [15:0] match,          // lane k slip s in bit 4k+s
    input  wire        training,       // latest lane takes delay 4 to 7, otherwise 0 to 3
    input  wire [15:0] lower_bound,    // lane k in bits 4k+3..4k, four clocks ahead of a candidate
    output reg  [5:0]  position,       // frame position label of the candidate
    output reg         candidate,
    output reg  [15:0] chosen,         // lane k in bits 4k+3..4k
    output reg  [3:0]  has_next        // lane offers a later delay than the chosen one
);

    // HISTORY OF ONE FRAME
    (* ram_style = "block" *)
    reg [15:0] history [0:63];
    reg [5:0]  write_address;
    reg [5:0]  read_address;
    reg [15:0] history_out;
    reg [15:0] previous_frame;

    integer index;
    initial
        for (index = 0; index < 64; index = index + 1)
            history[index] = 16'd0;

    // The block RAM output is registered once more in fabric, so the read runs
    // two positions ahead of the write.
    always @(posedge sclk) begin
        history[write_address] <= match;
        history_out <= history[read_address];
        previous_frame <= history_out;
    end

    always @(posedge sclk)
        if (sclk_reset) begin
            write_address <= 6'd0;
            read_address  <= 6'd2;
        end else begin
            write_address <= (write_address == 6'd53) ? 6'd0 : write_address + 6'd1;
            read_address  <= (read_address == 6'd53) ? 6'd0 : read_address + 6'd1;
        end

    // REPEATED MATCHES BY DELAY
    reg [63:0] by_age;                   // four words of age, newest in bits 15:0
    reg [5:0]  line_position;

    always @(posedge sclk) begin
        by_age <= {by_age[47:0], match & previous_frame};
        line_position <= write_address;
    end

    function [15:0] lane_vector;
        input [63:0] vectors;
        input integer lane;
        integer age;
        begin
            for (age = 0; age < 4; age = age + 1)
                lane_vector[4*age +: 4] = vectors[16*age + 4*lane +: 4];
        end
    endfunction

    // In service the latest lane sits at 0 to 3, so the others stay within 11
    function [15:0] allowed;
        input       wide;
        input [3:0] bound;
        integer delay;
        begin
            for (delay = 0; delay < 16; delay = delay + 1)
                allowed[delay] = ({28'd0, bound} <= delay) && (wide || delay <= 11);
        end
    endfunction

    function [15:0] below;               // bit i set when a lower bit of the vector is set
        input [15:0] vector;
        integer delay;
        begin
            below[0] = 1'b0;
            for (delay = 1; delay < 16; delay = delay + 1)
                below[delay] = below[delay - 1] | vector[delay - 1];
        end
    endfunction

    function [4:0] lowest;                 // {found, delay}
        input [15:0] vector;
        integer delay;
        begin
            lowest = 5'd0;
            for (delay = 15; delay >= 0; delay = delay - 1)
                if (vector[delay])
                    lowest = {1'b1, delay[3:0]};
        end
    endfunction

    // STAGE 1: LOWEST DELAY PER LANE
    reg [63:0] offered;
    reg [15:0] first_delay;
    reg [3:0]  first_found;
    reg [5:0]  first_position;
    reg        training_window;
    reg [3:0]  latest_lane;

    // Bounds change only between searches, so their masks are registered
    reg [63:0] mask;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : per_lane
            wire [15:0] vector = lane_vector(by_age, lane) & mask[16*lane +: 16];
            wire [15:0] offer  = offered[16*lane +: 16];

            always @(posedge sclk) begin
                mask[16*lane +: 16] <= allowed(training, lower_bound[4*lane +: 4]);
                offered[16*lane +: 16] <= vector;
                {first_found[lane], first_delay[4*lane +: 4]} <= lowest(vector);
            end

            // STAGE 2: CANDIDATE
            always @(*)
                latest_lane[lane] = (first_delay[4*lane+2 +: 2] == {1'b0, training_window});

            always @(posedge sclk)
                has_next[lane] <= |(offer & below(offer));
        end
    endgenerate

    always @(posedge sclk) begin
        first_position <= line_position;
        training_window <= training;
        candidate <= (&first_found) && (|latest_lane);
        chosen    <= first_delay;
        position  <= first_position;
    end

endmodule
