// Table lookup, calibration and removal of empty, unmapped and zero cells for one link.
module cell_unpack #(
    parameter LINK = 0
) (
    input  wire        clk120,
    input  wire        clk120_reset,
    input  wire [5:0]  event_phase,
    input  wire        event_valid,
    input  wire        page_select,      // quasi-static, synchronized here

    input  wire [15:0] word,
    input  wire        word_valid,

    output reg         cell_valid,
    output reg  [9:0]  cell_id,
    output reg  [13:0] cell_energy,
    output reg  [3:0]  cell_bank,
    output reg  [4:0]  cell_row,

    input  wire        reg_request,
    input  wire        reg_write,
    // Every access is a whole register, so the byte lane bits are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0] reg_address,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0] reg_write_data,
    output reg         reg_ack,
    output reg         reg_refused,      // with reg_ack
    output reg  [31:0] reg_read_data
);

    localparam [4:0] TABLE_PAGE   = 5'h10 + LINK;     // 0x8000 + 0x800 LINK
    localparam [9:0] COUNTER_PAGE = 10'h040 + LINK;   // 0x1000 + 0x40 LINK
    localparam [2:0] LINK_ID      = LINK;

    // PAGE SELECT
    reg page_first, page_synced, active_page;

    initial begin
        page_first  = 1'b0;
        page_synced = 1'b0;
        active_page = 1'b0;
    end

    always @(posedge clk120) begin
        page_first  <= page_select;
        page_synced <= page_first;
        if (event_phase == 6'd0)
            active_page <= page_synced;
    end

    // TABLE
    (* ram_style = "block" *)
    reg  [35:0] table_entry [0:255];
    // Bits 35:26 are reserved for the threshold and mask of the later release
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [35:0] entry;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        table_write;
    wire [7:0]  table_address;
    wire [35:0] table_data;

    integer index;
    initial
        for (index = 0; index < 256; index = index + 1)
            table_entry[index] = 36'd0;

    always @(posedge clk120) begin
        if (table_write)
            table_entry[table_address] <= table_data;
        entry <= table_entry[{active_page, word[15:9]}];
    end

    // STAGE A: SLOT
    // Cells of an event outside synchronization are dropped here, so no unit
    // downstream counts them and the formatter sends the event idle
    wire slot = word_valid && event_valid && (event_phase >= 6'd2) && (event_phase <= 6'd52);

    reg       a_valid;
    reg [8:0] a_raw;
    reg [6:0] a_address;

    always @(posedge clk120) begin
        a_valid   <= slot && (word[8:0] != 9'd0) && !clk120_reset;
        a_raw     <= word[8:0];
        a_address <= word[15:9];
    end

    // STAGE B: ENTRY
    // The table output goes straight into flops because the block RAM clock-to-out
    // leaves no room for logic at 160 MHz.
    wire [4:0]  entry_rz    = entry[4:0];
    wire [3:0]  entry_phi   = entry[8:5];
    wire        entry_valid = entry[9];
    wire [11:0] entry_coef  = entry[21:10];
    wire [3:0]  entry_shift = entry[25:22];

    reg        b_valid;
    reg [8:0]  b_raw;
    reg [6:0]  b_address;
    reg [11:0] b_coef;
    reg [3:0]  b_shift;
    reg [4:0]  b_rz;
    reg [3:0]  b_phi;
    reg        b_entry_valid;

    always @(posedge clk120) begin
        b_valid   <= a_valid && !clk120_reset;
        b_raw     <= a_raw;
        b_address <= a_address;
        b_coef    <= entry_coef;
        b_shift   <= entry_shift;
        b_rz      <= entry_rz;
        b_phi     <= entry_phi;
        b_entry_valid <= entry_valid;
    end

    // STAGE C: PRODUCT
    reg [20:0] c_product;
    reg [20:0] c_saturating;             // product bits that reach 2^14 after the shift
    reg [20:0] c_kept;                   // product bits that survive the shift
    reg [3:0]  c_shift;
    reg        c_valid;
    reg        c_mapped;
    reg [6:0]  c_address;
    reg [3:0]  c_bank;
    reg [4:0]  c_row;

    function [20:0] at_or_above;
        input [4:0] first;
        integer position;
        begin
            for (position = 0; position < 21; position = position + 1)
                at_or_above[position] = (position >= first);
        end
    endfunction

    always @(posedge clk120) begin
        c_product    <= b_raw * b_coef;
        c_saturating <= at_or_above({1'b0, b_shift} + 5'd14);
        c_kept       <= at_or_above({1'b0, b_shift});
        c_shift   <= b_shift;
        c_valid   <= b_valid && !clk120_reset;
        c_mapped  <= b_entry_valid && (b_rz < 5'd24) && (b_phi < 4'd12);
        c_address <= b_address;
        c_bank    <= {b_rz[1:0], b_phi[1:0]};
        c_row     <= {1'b0, b_rz[4:2], 1'b0} + {2'b00, b_rz[4:2]} + {3'b000, b_phi[3:2]};
    end

    // STAGE D: SHIFT, SATURATE, REMOVE
    // Bits 20:14 of the shifted product are covered by the saturation test.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [20:0] shifted_product = c_product >> c_shift;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [13:0] shifted   = shifted_product[13:0];
    wire        saturated = |(c_product & c_saturating);
    wire        zero      = ~|(c_product & c_kept);
    wire        accepted  = c_valid && c_mapped && !zero;

    reg count_unmapped;
    reg count_zero;

    initial begin
        cell_valid = 1'b0;
        count_unmapped = 1'b0;
        count_zero = 1'b0;
    end

    always @(posedge clk120) begin
        cell_valid     <= accepted && !clk120_reset;
        cell_id        <= accepted ? {LINK_ID, c_address} : 10'd0;
        cell_energy    <= !accepted ? 14'd0 : saturated ? 14'h3FFF : shifted;
        cell_bank      <= accepted ? c_bank : 4'd0;
        cell_row       <= accepted ? c_row : 5'd0;
        count_unmapped <= c_valid && !c_mapped && !clk120_reset;
        count_zero     <= c_valid && c_mapped && zero && !clk120_reset;
    end

    // REGISTER PORT
    wire       table_selected   = reg_request && (reg_address[15:11] == TABLE_PAGE);
    wire       counter_selected = reg_request && (reg_address[15:6] == COUNTER_PAGE);
    wire [3:0] offset           = reg_address[5:2];
    wire       write_page       = reg_address[10];
    wire       high_word        = reg_address[2];

    // Refuse the page in use and the page selected for the next event, so a
    // write can never land in a page that is swapped in under it.
    wire refused = table_selected && reg_write
                   && (write_page == active_page || write_page == page_synced);

    reg [31:0] staged;
    reg [31:0] unmapped;
    reg [31:0] zero_energy;
    reg        refusal_seen;
    reg        clear_unmapped;
    reg        clear_zero;
    reg        unmapped_late;
    reg        zero_late;

    initial begin
        staged = 32'd0;
        unmapped = 32'd0;
        zero_energy = 32'd0;
        refusal_seen = 1'b0;
        clear_unmapped = 1'b0;
        clear_zero = 1'b0;
        unmapped_late = 1'b0;
        zero_late = 1'b0;
    end

    assign table_write   = table_selected && reg_write && high_word && !refused;
    assign table_address = {write_page, reg_address[9:3]};
    assign table_data    = {reg_write_data[3:0], staged};

    wire clearing = counter_selected && reg_write && (reg_write_data == 32'd0);

    // COUNTERS
    // Clears and counts are applied a clock late, which keeps the bus compare
    // out of the adders. The counters then trail the counts by a clock and the
    // totals are the counts themselves, so reads take the totals and see no
    // delay. An event that coincides with the clearing write is kept.
    wire [31:0] unmapped_total = (clear_unmapped ? 32'd0 : unmapped) + {31'd0, unmapped_late};
    wire [31:0] zero_total     = (clear_zero ? 32'd0 : zero_energy) + {31'd0, zero_late};

    always @(posedge clk120) begin
        clear_unmapped <= clearing && offset == 4'd0;
        clear_zero     <= clearing && offset == 4'd1;
        unmapped_late  <= count_unmapped;
        zero_late      <= count_zero;
        unmapped       <= unmapped_total;
        zero_energy    <= zero_total;
    end

    always @(posedge clk120) begin
        if (table_selected && reg_write && !high_word && !refused)
            staged <= reg_write_data;

        if (refused)
            refusal_seen <= 1'b1;
        else if (clearing && offset == 4'd2)
            refusal_seen <= 1'b0;

        // A refused table write is answered with reg_refused and bit 0 of
        // the read data set
        reg_ack <= table_selected || counter_selected;
        reg_refused <= refused;
        if (counter_selected && !reg_write)
            case (offset)
                4'd0:    reg_read_data <= unmapped_total;
                4'd1:    reg_read_data <= zero_total;
                4'd2:    reg_read_data <= {29'd0, page_synced, active_page, refusal_seen};
                default: reg_read_data <= 32'd0;
            endcase
        else
            reg_read_data <= {31'd0, refused};
    end

endmodule
