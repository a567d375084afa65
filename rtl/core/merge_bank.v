// Rank state and lane write ports of one bank.
module merge_bank (
    input  wire         clk120,
    input  wire         reset120,
    input  wire         event_boundary,
    input  wire         cell_parity,
    input  wire [4:0]   cell_match,     // link l has a cell for this bank
    input  wire [2:0]   cell_count,     // set bits of cell_match
    input  wire [24:0]  cell_prefix,    // one-hot place of link l among the bank's cells
    input  wire [144:0] cell_data,      // link l at [29l+28:29l]

    output reg  [4:0]   lane_write,
    output reg  [19:0]  lane_address,   // lane k at [4k+3:4k]
    output reg  [144:0] lane_data,      // lane k at [29k+28:29k]
    output reg  [11:0]  accepted_count, // parity p at [6p+5:6p]
    output reg          overflowed,
    output reg  [7:0]   overflow_count
);

    genvar lane;
    genvar link;
    genvar place;

    // ARRIVALS THIS CLOCK
    wire [2:0] arrivals = cell_count;

    function [4:0] rotate;
        input [4:0] lane_hot;
        input [2:0] steps;
        case (steps)
            3'd1:    rotate = {lane_hot[3:0], lane_hot[4]};
            3'd2:    rotate = {lane_hot[2:0], lane_hot[4:3]};
            3'd3:    rotate = {lane_hot[1:0], lane_hot[4:2]};
            3'd4:    rotate = {lane_hot[0], lane_hot[4:1]};
            default: rotate = lane_hot;
        endcase
    endfunction

    // rank_lane values from which the arrivals wrap past lane 4
    wire [4:0] wrap_from = {arrivals >= 3'd1, arrivals >= 3'd2, arrivals >= 3'd3,
                            arrivals >= 3'd4, arrivals >= 3'd5};

    // RANK STATE
    reg [4:0] rank_lane;    // one-hot, cells so far mod 5
    reg [3:0] rank_entry;   // cells so far div 5, held at 8 once the lanes are full

    always @(posedge clk120)
        if (reset120 || event_boundary) begin
            rank_lane <= 5'b00001;
            rank_entry <= 4'd0;
        end else begin
            rank_lane <= rotate(rank_lane, arrivals);
            if (!rank_entry[3] && |(rank_lane & wrap_from))
                rank_entry <= rank_entry + 4'd1;
        end

    // EVENT COUNTS
    // The total runs a clock behind the rank state to keep its adder out of
    // the rank loop, and the overflow flag lags it by one more. The last
    // cell of an event reaches cell_total in phase 59, so both are settled
    // at the boundary in phase 60.
    reg [2:0] late_arrivals;
    reg [7:0] cell_total;   // cells of the event, dropped ones included

    always @(posedge clk120)
        if (reset120 || event_boundary) begin
            late_arrivals <= 3'd0;
            cell_total <= 8'd0;
        end else begin
            late_arrivals <= arrivals;
            cell_total <= cell_total + {5'd0, late_arrivals};
        end

    wire over = cell_total > 8'd36;

    wire [5:0] accepted = over ? 6'd36 : cell_total[5:0];

    always @(posedge clk120)
        overflowed <= over;

    always @(posedge clk120)
        if (reset120) begin
            accepted_count <= 12'd0;
            overflow_count <= 8'd0;
        end else if (event_boundary) begin
            if (cell_parity)
                accepted_count[11:6] <= accepted;
            else
                accepted_count[5:0] <= accepted;
            overflow_count <= over ? cell_total - 8'd36 : 8'd0;
        end

    // STAGE 2: LANE SELECT
    // Lane k takes rank 5 * entry + k. The entry is rank_entry, or one more
    // for the lanes below rank_lane, whose current row is already written.
    wire [24:0] select_next;    // lane k, link l at [5k+l]
    wire [4:0]  accept_next;
    wire [14:0] entry_next;

    generate
        for (lane = 0; lane < 5; lane = lane + 1) begin : lane_select
            wire [4:0] lane_place;  // place among this clock's cells that lands in the lane
            wire [3:0] entry;

            for (place = 0; place < 5; place = place + 1) begin : places
                assign lane_place[place] = rank_lane[(lane + 5 - place) % 5];
            end

            if (lane == 4) begin : top
                assign entry = rank_entry;
            end else begin : lower
                assign entry = rank_entry + {3'd0, |rank_lane[4:lane+1]};
            end

            if (lane == 0) begin : first
                assign accept_next[lane] = !entry[3];
            end else begin : rest
                assign accept_next[lane] = entry < 4'd7;
            end

            assign entry_next[3*lane +: 3] = entry[2:0];

            for (link = 0; link < 5; link = link + 1) begin : links
                assign select_next[5*lane + link] = cell_match[link] && |(cell_prefix[5*link +: 5] & lane_place);
            end
        end
    endgenerate

    reg [24:0]  select;
    reg [4:0]   accept;
    reg [14:0]  entry_select;
    reg         parity_select;
    reg [144:0] data_select;

    // Only the write enables of stages 3 and 4 take the reset. The select
    // and accept flags are settled after two clocks of reset, so stage 3
    // leaves reset with a defined enable.
    always @(posedge clk120) begin
        select <= select_next;
        accept <= accept_next;
        entry_select <= entry_next;
        parity_select <= cell_parity;
    end

    // Every bank keeps its own copy, so that the lane mux reads a register
    // beside it. Merged, one copy drove all 16 banks across the device.
    (* keep *)
    always @(posedge clk120)
        data_select <= cell_data;

    // STAGE 3: LANE MUX
    function [28:0] pick;
        input [4:0]   links;
        input [144:0] cells;
        integer index;
        begin
            pick = 29'd0;
            for (index = 0; index < 5; index = index + 1)
                pick = pick | (cells[29*index +: 29] & {29{links[index]}});
        end
    endfunction

    wire [4:0]   write_next;
    wire [19:0]  address_next;
    wire [144:0] data_next;

    generate
        for (lane = 0; lane < 5; lane = lane + 1) begin : lane_mux
            assign write_next[lane] = accept[lane] && |select[5*lane +: 5];
            assign address_next[4*lane +: 4] = {parity_select, entry_select[3*lane +: 3]};
            assign data_next[29*lane +: 29] = pick(select[5*lane +: 5], data_select);
        end
    endgenerate

    reg [4:0]   stage_write;
    reg [19:0]  stage_address;
    reg [144:0] stage_data;

    always @(posedge clk120) begin
        stage_write <= reset120 ? 5'd0 : write_next;
        stage_address <= address_next;
        stage_data <= data_next;
    end

    // STAGE 4: WRITE PORT
    // A plain copy that the placer can put beside the bank's lanes. The keep
    // stops yosys from merging the parity bits, which are equal in every lane
    // of every bank, into one register far from most banks.
    (* keep *)
    always @(posedge clk120) begin
        lane_write <= reset120 ? 5'd0 : stage_write;
        lane_address <= stage_address;
        lane_data <= stage_data;
    end

endmodule
