// Insertion bank: keeps the four highest-energy cells of each of its 18 rows per event.
module insert_bank #(
    parameter [15:0] BASE = 16'h0000    // low address bits of the bank's register window
) (
    input  wire         clk80,
    input  wire         clk120,
    input  wire         reset80,

    // MERGE WRITE PORTS (clk120)
    input  wire [4:0]   lane_write,
    input  wire [19:0]  lane_address,   // lane k at [4k+3:4k]
    input  wire [144:0] lane_data,      // lane k at [29k+28:29k]

    // EVENT STATE HELD PER PARITY
    input  wire [11:0]  accepted_count, // parity p at [6p+5:6p]
    input  wire [9:0]   link_good,      // parity p, link l at [5p+l]

    // WINDOW SCHEDULE
    input  wire         window_start,
    input  wire [5:0]   window_clock,
    input  wire         window_parity,
    input  wire [1:0]   window_slot,

    // FORMATTER
    output reg  [107:0] bin_count,      // parity p, row r at [54p+3r+2:54p+3r]
    input  wire [6:0]   list_address,
    output wire [107:0] list_data,

    // REGISTER PORT (clk80)
    input  wire         reg_request,
    input  wire         reg_write,
    input  wire [15:0]  reg_address,
    input  wire [31:0]  reg_write_data,
    output reg          reg_ack,
    output reg  [31:0]  reg_read_data
);

    // Rows 0 to 15 of each parity fill one 16-entry block, rows 16 and 17 of
    // both parities share a third, so the working copy takes 3 blocks, not 4.
    function [5:0] list_index;
        input       parity;
        input [4:0] row;
        list_index = row[4] ? {4'b1000, parity, row[0]} : {1'b0, parity, row[3:0]};
    endfunction

    // EVENT STATE CAPTURE
    // Each parity of both clk120 buses is copied into clk80, so that no clk120
    // flop drives clk80 logic. link_good of parity p changes at the start of
    // phase 56 of a parity-p event and accepted_count at the start of phase
    // 61. The window grid lies at phase 63 or half a clk120 clock either side
    // of it, depending on where the clk120 toggle lands against the clk80
    // edges, so each change falls within 4.17 ns of the end of window clock 30
    // or 31 (34 or 33 for accepted_count) of the window before. The copy skips
    // both edges, which leaves at least 8.33 ns of setup and hold at all
    // others in every case.
    //
    // These copies, the rank count and the parity and slot of every stage are
    // equal in all 16 banks. The keep stops yosys from merging them into one
    // register that drives every bank across the device.
    reg [11:0] accepted_held;      // parity p at [6p+5:6p]
    reg [9:0]  good_held;          // parity p, link l at [5p+l]

    wire accepted_busy = window_clock == 6'd33 || window_clock == 6'd34;
    wire good_busy = window_clock == 6'd30 || window_clock == 6'd31;

    (* keep *)
    always @(posedge clk80) begin
        if (!(accepted_busy && window_parity))
            accepted_held[5:0] <= accepted_count[5:0];
        if (!(accepted_busy && !window_parity))
            accepted_held[11:6] <= accepted_count[11:6];
        if (!(good_busy && window_parity))
            good_held[4:0] <= link_good[4:0];
        if (!(good_busy && !window_parity))
            good_held[9:5] <= link_good[9:5];
    end

    // STAGE 0: RANK PLACE
    // The window clock as {rank div 5, rank mod 5}, counted here so that the
    // lane read address comes from flops. The count follows window_clock,
    // which steps by one or restarts at zero with window_start, and both are
    // zero in the first clock after reset80.
    reg [2:0] count_entry;
    reg [2:0] count_lane;

    wire [2:0] rank_entry = window_start ? 3'd0 : count_entry;
    wire [2:0] rank_lane = window_start ? 3'd0 : count_lane;

    (* keep *)
    always @(posedge clk80)
        if (reset80) begin
            count_entry <= 3'd0;
            count_lane <= 3'd0;
        end else if (rank_lane == 3'd4) begin
            count_entry <= rank_entry + 3'd1;
            count_lane <= 3'd0;
        end else begin
            count_entry <= rank_entry;
            count_lane <= rank_lane + 3'd1;
        end

    // STAGE 0: BURST-BUFFER READ
    wire [5:0] accepted = window_parity ? accepted_held[11:6] : accepted_held[5:0];
    wire       rank_valid = window_clock < accepted;

    wire [144:0] lane_read;

    genvar lane;
    generate
        for (lane = 0; lane < 5; lane = lane + 1) begin : lanes
            burst_lane buffer (
                .clk120        (clk120),
                .write         (lane_write[lane]),
                .write_address (lane_address[4*lane +: 4]),
                .write_data    (lane_data[29*lane +: 29]),
                .read_address  ({window_parity, rank_entry}),
                .read_data     (lane_read[29*lane +: 29])
            );
        end
    endgenerate

    reg [28:0] rank_cell;
    always @* begin
        case (rank_lane)
            3'd0:    rank_cell = lane_read[28:0];
            3'd1:    rank_cell = lane_read[57:29];
            3'd2:    rank_cell = lane_read[86:58];
            3'd3:    rank_cell = lane_read[115:87];
            default: rank_cell = lane_read[144:116];
        endcase
    end

    reg        stage1_valid;
    reg        stage1_parity;
    reg [1:0]  stage1_slot;
    reg [28:0] stage1_cell;

    (* keep *)
    always @(posedge clk80) begin
        stage1_valid <= !reset80 && rank_valid;
        stage1_parity <= window_parity;
        stage1_slot <= window_slot;
        stage1_cell <= rank_cell;
    end

    // STAGE 1: LIST READ AND FORWARDING
    wire [4:0]  stage1_row = stage1_cell[28:24];

    reg [95:0] working [0:47];     // {cell3, cell2, cell1, cell0}
    reg [17:0] touched_even;
    reg [17:0] touched_odd;

    wire [95:0] stored_list = working[list_index(stage1_parity, stage1_row)];
    wire        stored_touched = stage1_parity ? touched_odd[stage1_row] : touched_even[stage1_row];

    reg         stage2_insert;
    reg         stage2_skip;
    reg         stage2_parity;
    reg [1:0]   stage2_slot;
    reg [4:0]   stage2_row;
    reg [23:0]  stage2_cell;       // {cell_id, energy}
    reg [95:0]  stage2_list;
    wire [95:0] inserted_list;

    reg         copy_write;
    reg         copy_parity;
    reg [6:0]   copy_address;      // {slot, row}
    reg [107:0] copy_data;

    // nextpnr has no timing arc from a distributed RAM's write clock to its
    // read data, so a list written in the previous clock is taken from the
    // copy register instead of the working copy.
    wire forward = stage2_insert && stage2_parity == stage1_parity && stage2_row == stage1_row;
    wire forward_copy = copy_write && copy_parity == stage1_parity && copy_address[4:0] == stage1_row;

    // A window start of the same parity as a cell in flight means the grid
    // jumped and cut that cell's window short. The cell is dropped, because
    // it would land in the new event's half of the working copy.
    wire stage1_stale = window_start && window_parity == stage1_parity;
    wire stage2_stale = window_start && window_parity == stage2_parity;

    // LINK VERDICT
    // Taken in stage 1, so that the insert enable leaves a flop. The
    // verdicts of a parity hold from before its window until after the two
    // clocks its last cells take into the next one.
    wire [2:0] stage1_link = stage1_cell[23:21];
    wire [4:0] stage1_verdicts = stage1_parity ? good_held[9:5] : good_held[4:0];
    wire       stage1_good = stage1_link < 3'd5 && stage1_verdicts[stage1_link];
    wire       stage1_going = !reset80 && stage1_valid && !stage1_stale;

    (* keep *)
    always @(posedge clk80) begin
        stage2_insert <= stage1_going && stage1_good;
        stage2_skip <= stage1_going && !stage1_good;
        stage2_parity <= stage1_parity;
        stage2_slot <= stage1_slot;
        stage2_row <= stage1_row;
        stage2_cell <= stage1_cell[23:0];
        stage2_list <= forward ? inserted_list :
                       forward_copy ? copy_data[95:0] :
                       stored_touched ? stored_list : 96'd0;
    end

    // STAGE 2: COMPARE AND SHIFT
    wire [3:0] stays;              // entry holds energy at or above the new cell
    wire [2:0] filled;

    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : compare
            assign stays[entry] = stage2_list[24*entry +: 14] >= stage2_cell[13:0];
        end
        for (entry = 0; entry < 3; entry = entry + 1) begin : occupancy
            assign filled[entry] = |stage2_list[24*entry +: 14];
        end
    endgenerate

    assign inserted_list[23:0] = stays[0] ? stage2_list[23:0] : stage2_cell;
    generate
        for (entry = 1; entry < 4; entry = entry + 1) begin : shift
            assign inserted_list[24*entry +: 24] =
                stays[entry]   ? stage2_list[24*entry +: 24] :
                stays[entry-1] ? stage2_cell :
                                 stage2_list[24*(entry-1) +: 24];
        end
    endgenerate

    wire [2:0] inserted_count = filled[2] ? 3'd4 : filled[1] ? 3'd3 : filled[0] ? 3'd2 : 3'd1;

    // WORKING COPY WRITE
    always @(posedge clk80)
        if (stage2_insert)
            working[list_index(stage2_parity, stage2_row)] <= inserted_list;

    // TOUCHED FLAGS AND BIN COUNTS
    integer row;
    always @(posedge clk80) begin
        for (row = 0; row < 18; row = row + 1) begin
            if (stage2_insert && stage2_row == row[4:0]) begin
                if (stage2_parity) begin
                    touched_odd[row] <= 1'b1;
                    bin_count[54 + 3*row +: 3] <= inserted_count;
                end else begin
                    touched_even[row] <= 1'b1;
                    bin_count[3*row +: 3] <= inserted_count;
                end
            end
        end

        if (reset80 || (window_start && !window_parity)) begin
            touched_even <= 18'd0;
            bin_count[53:0] <= 54'd0;
        end
        if (reset80 || (window_start && window_parity)) begin
            touched_odd <= 18'd0;
            bin_count[107:54] <= 54'd0;
        end
    end

    // STAGE 3: BLOCK-RAM COPY
    // The row is registered once more before the block RAM to keep the long
    // route to the EBRs out of the insertion loop. The last row of a window is
    // written at window clock 38, 2.5 clk120 clocks before the formatter's read.
    (* keep *)
    always @(posedge clk80) begin
        // A cut window's last insertion is still written in the clock of the
        // start, where the clear of the touched flags and counts overrides
        // it, but it must not reach the copy register, which is forwarded.
        copy_write <= !reset80 && stage2_insert && !stage2_stale;
        copy_parity <= stage2_parity;
        copy_address <= {stage2_slot, stage2_row};
        copy_data <= {9'd0, inserted_count, inserted_list};
    end

    insert_list_copy copy (
        .clk80         (clk80),
        .write         (copy_write),
        .write_address (copy_address),
        .write_data    (copy_data),
        .clk120        (clk120),
        .read_address  (list_address),
        .read_data     (list_data)
    );

    // STATUS OF THE LAST WINDOW
    reg [5:0] status_accepted;
    reg [4:0] status_verdicts;
    reg       status_parity;
    reg [1:0] status_slot;

    always @(posedge clk80)
        if (reset80) begin
            status_accepted <= 6'd0;
            status_verdicts <= 5'd0;
            status_parity <= 1'b0;
            status_slot <= 2'd0;
        end else if (window_start) begin
            status_accepted <= accepted;
            status_verdicts <= window_parity ? good_held[9:5] : good_held[4:0];
            status_parity <= window_parity;
            status_slot <= window_slot;
        end

    // REGISTERS
    // The counter keeps its value through reset80 and takes zero from the
    // configuration only, so it has an initial value and no reset.
    /* verilator lint_off PROCASSINIT */
    reg [31:0] crc_skip = 32'd0;
    reg        clear_pending = 1'b0;
    reg        skip_pending = 1'b0;
    /* verilator lint_on PROCASSINIT */

    /* verilator lint_off UNUSEDSIGNAL */
    // Byte lanes are ignored because every register is a full 32-bit word.
    wire [1:0] byte_lane = reg_address[1:0];
    /* verilator lint_on UNUSEDSIGNAL */

    wire register_hit = reg_request && reg_address[15:5] == BASE[15:5];
    wire clear_skips = register_hit && reg_write && reg_address[4:2] == 3'd0 && reg_write_data == 32'd0;

    // The clear and the skip are both applied a clock late, which keeps the
    // bus compare out of the adder. crc_skip then trails the count by a clock
    // and skip_total is the count itself, so reads take skip_total and see no
    // delay. A skip in the clock of a clearing write is counted after the
    // clear.
    wire [31:0] skip_total = (clear_pending ? 32'd0 : crc_skip) + {31'd0, skip_pending};

    always @(posedge clk80) begin
        clear_pending <= clear_skips;
        skip_pending <= stage2_skip && !reset80;
        crc_skip <= skip_total;
    end

    always @(posedge clk80) begin
        reg_ack <= !reset80 && register_hit;
        reg_read_data <= 32'd0;
        if (!reset80 && register_hit && !reg_write)
            case (reg_address[4:2])
                3'd0:    reg_read_data <= skip_total;
                3'd1:    reg_read_data <= {18'd0, status_slot, status_parity, status_verdicts, status_accepted};
                default: reg_read_data <= 32'd0;
            endcase
    end

endmodule
