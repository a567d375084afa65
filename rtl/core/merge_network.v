// Merge network: ranks the five links' cells in their banks and writes them to the bank lanes.
module merge_network #(
    parameter [15:0] BASE = 16'h2000    // low address bits of the merge register window
) (
    input  wire          clk120,
    input  wire          reset120,

    // EVENT TIMER
    input  wire [5:0]    event_phase,
    // The timer's full bus is taken for a uniform hookup, and only its parity is used.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]    event_number,
    /* verilator lint_on UNUSEDSIGNAL */

    // UNPACKERS
    input  wire [4:0]    cell_valid,
    input  wire [49:0]   cell_id,        // link l at [10l+9:10l]
    input  wire [69:0]   cell_energy,    // link l at [14l+13:14l]
    input  wire [19:0]   cell_bank,      // link l at [4l+3:4l]
    input  wire [24:0]   cell_row,       // link l at [5l+4:5l]

    // LINK RECEIVERS
    input  wire [4:0]    verdict,
    input  wire [4:0]    verdict_strobe,

    // BANK WRITE PORTS
    output wire [79:0]   lane_write,     // bank b, lane k at [5b+k]
    output wire [319:0]  lane_address,   // bank b, lane k at [20b+4k+3:20b+4k]
    output wire [2319:0] lane_data,      // bank b, lane k at [145b+29k+28:145b+29k]
    output wire [191:0]  accepted_count, // bank b, parity p at [12b+6p+5:12b+6p]

    // EVENT STATE HELD PER PARITY
    output reg  [9:0]    link_good,      // parity p, link l at [5p+l]
    output reg  [1:0]    overflow_flag,  // parity p at [p]

    // REGISTER PORT
    input  wire          reg_request,
    input  wire          reg_write,
    input  wire [15:0]   reg_address,
    input  wire [31:0]   reg_write_data,
    output wire          reg_ack,
    output wire [31:0]   reg_read_data
);

    genvar link;
    genvar other;
    genvar bank;

    // LOCAL RESETS
    // One copy for the network's own control and one per bank, so that no
    // flop drives all 16 banks, and the pipeline leaves reset a clock after
    // reset120. The counters' register port stays on reset120 because the
    // domain must answer a transfer in the first clock after release.
    // A keep on a vector is lost when yosys splits it into bits, so every
    // copy is its own flop with its own keep.
    reg        control_reset;
    reg [15:0] bank_reset;

    (* keep *)
    always @(posedge clk120)
        control_reset <= reset120;

    generate
        for (bank = 0; bank < 16; bank = bank + 1) begin : reset_copies
            (* keep *)
            always @(posedge clk120)
                bank_reset[bank] <= reset120;
        end
    endgenerate

    // EVENT CONTROL
    // Cells are taken in slot phases only. Slots 48 to 50 come in phases 0 to
    // 2 of the next event's count, which leaves phases 3 to 5 as the gap. The
    // rank stage is empty in phase 6, so the running counts clear there.
    // slot_phase is decoded a clock ahead from the timer, which steps by one
    // every clock, to keep the decode off the path into the 80 match bits.
    reg slot_phase;
    reg cell_parity;        // event of the cells in the rank stage
    reg event_boundary;     // phase 60 of that event
    reg overflow_add;

    always @(posedge clk120) begin
        slot_phase <= event_phase < 6'd2 || event_phase > 6'd4;
        if (control_reset)
            cell_parity <= 1'b0;
        else if (event_phase == 6'd6)
            cell_parity <= event_number[0];
        event_boundary <= !control_reset && event_phase == 6'd5;
        overflow_add <= !control_reset && event_boundary;
    end

    // LINK VERDICTS
    // Phase 55 of an event is phase 1 of the next one. A link without a
    // strobe there is taken as bad for the event.
    always @(posedge clk120)
        if (control_reset)
            link_good <= 10'd0;
        else if (event_phase == 6'd1) begin
            if (cell_parity)
                link_good[9:5] <= verdict & verdict_strobe;
            else
                link_good[4:0] <= verdict & verdict_strobe;
        end

    // STAGE 1: BANK MATCH AND PLACE
    function [4:0] place_of;             // one-hot count of the set bits
        input [3:0] ahead;
        case (ahead)
            4'b0000:                                     place_of = 5'b00001;
            4'b0001, 4'b0010, 4'b0100, 4'b1000:          place_of = 5'b00010;
            4'b0111, 4'b1011, 4'b1101, 4'b1110:          place_of = 5'b01000;
            4'b1111:                                     place_of = 5'b10000;
            default:                                     place_of = 5'b00100;
        endcase
    endfunction

    // Number of set bits, for the bank's arrival count. It is written as
    // gates because yosys maps a sum of bits to a carry chain.
    function [2:0] count_of;
        input [4:0] links;
        reg [1:0] low;      // links 0 to 2
        reg [1:0] high;     // links 3 and 4
        reg       carry;
        begin
            low = {(links[0] & links[1]) | (links[2] & (links[0] ^ links[1])), links[0] ^ links[1] ^ links[2]};
            high = {links[3] & links[4], links[3] ^ links[4]};
            carry = low[0] & high[0];
            count_of = {(low[1] & high[1]) | (carry & (low[1] ^ high[1])), low[1] ^ high[1] ^ carry, low[0] ^ high[0]};
        end
    endfunction

    wire [144:0] data_next;
    wire [79:0]  match_next;
    wire [24:0]  prefix_next;

    generate
        for (link = 0; link < 5; link = link + 1) begin : inputs
            wire [3:0] own_bank = cell_bank[4*link +: 4];
            wire [3:0] ahead;   // lower links with a cell for the same bank

            assign data_next[29*link +: 29] =
                {cell_row[5*link +: 5], cell_id[10*link +: 10], cell_energy[14*link +: 14]};

            for (other = 0; other < 4; other = other + 1) begin : compare
                if (other < link) begin : lower
                    assign ahead[other] = cell_valid[other] && cell_bank[4*other +: 4] == own_bank;
                end else begin : upper
                    assign ahead[other] = 1'b0;
                end
            end

            // The place is decoded straight from the four compares, one LUT
            // per bit, where a sum and a shift took three levels.
            assign prefix_next[5*link +: 5] = place_of(ahead);

            for (bank = 0; bank < 16; bank = bank + 1) begin : decode
                localparam [3:0] BANK_ID = bank;
                assign match_next[5*bank + link] = slot_phase && cell_valid[link] && own_bank == BANK_ID;
            end
        end
    endgenerate

    reg [144:0] cell_data;
    reg [79:0]  cell_match;     // bank b, link l at [5b+l]
    reg [47:0]  cell_count;     // bank b at [3b+2:3b], set bits of its cell_match
    reg [24:0]  cell_prefix;    // one-hot place of link l among its bank's cells

    always @(posedge clk120) begin
        cell_data <= data_next;
        cell_prefix <= prefix_next;
    end

    // The bank's arrival count is summed here, a clock ahead of its use, so
    // that the rank state loop starts at flops.
    generate
        for (bank = 0; bank < 16; bank = bank + 1) begin : arrivals
            always @(posedge clk120) begin
                cell_match[5*bank +: 5] <= bank_reset[bank] ? 5'd0 : match_next[5*bank +: 5];
                cell_count[3*bank +: 3] <= bank_reset[bank] ? 3'd0 : count_of(match_next[5*bank +: 5]);
            end
        end
    endgenerate

    // BANKS
    wire [15:0]  bank_overflow;
    wire [127:0] overflow_count;

    generate
        for (bank = 0; bank < 16; bank = bank + 1) begin : banks
            merge_bank lanes (
                .clk120         (clk120),
                .reset120       (bank_reset[bank]),
                .event_boundary (event_boundary),
                .cell_parity    (cell_parity),
                .cell_match     (cell_match[5*bank +: 5]),
                .cell_count     (cell_count[3*bank +: 3]),
                .cell_prefix    (cell_prefix),
                .cell_data      (cell_data),
                .lane_write     (lane_write[5*bank +: 5]),
                .lane_address   (lane_address[20*bank +: 20]),
                .lane_data      (lane_data[145*bank +: 145]),
                .accepted_count (accepted_count[12*bank +: 12]),
                .overflowed     (bank_overflow[bank]),
                .overflow_count (overflow_count[8*bank +: 8])
            );
        end
    endgenerate

    // OVERFLOW FLAG
    always @(posedge clk120)
        if (control_reset)
            overflow_flag <= 2'b00;
        else if (event_boundary)
            overflow_flag[cell_parity] <= |bank_overflow;

    // COUNTERS
    merge_counters #(
        .BASE (BASE)
    ) counter_port (
        .clk120         (clk120),
        .reset120       (reset120),
        .overflow_add   (overflow_add),
        .overflow_count (overflow_count),
        .reg_request    (reg_request),
        .reg_write      (reg_write),
        .reg_address    (reg_address),
        .reg_write_data (reg_write_data),
        .reg_ack        (reg_ack),
        .reg_read_data  (reg_read_data)
    );

endmodule
