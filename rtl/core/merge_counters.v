// Overflow counters of the sixteen banks and their register port.
module merge_counters #(
    parameter [15:0] BASE = 16'h2000
) (
    input  wire         clk120,
    input  wire         reset120,
    input  wire         overflow_add,   // starts the bank sweep
    input  wire [127:0] overflow_count, // bank b at [8b+7:8b], held until the next event's boundary

    input  wire         reg_request,
    input  wire         reg_write,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  reg_address,    // byte lane bits unused
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0]  reg_write_data,
    output reg          reg_ack,
    output reg  [31:0]  reg_read_data
);

    // REQUEST DECODE
    // Only the first word of each bank's 16 bytes holds a register. The other
    // words are left unanswered so that the bridge reports no target.
    wire hit = reg_request && reg_address[15:8] == BASE[15:8] && reg_address[3:2] == 2'b00;

    reg       access;
    reg       access_read;
    reg       access_clear;
    reg [3:0] access_bank;

    always @(posedge clk120) begin
        access <= !reset120 && hit;
        access_read <= !reg_write;
        access_clear <= !reset120 && hit && reg_write && reg_write_data == 32'd0;
        access_bank <= reg_address[7:4];
    end

    // BANK SWEEP
    // One adder serves all banks, and bank b is added in phase 63 + b, its
    // count fetched a clock before. A clear takes the write port for its
    // clock and both sweep stages wait, so no add is lost to a clear.
    reg       sweep;
    reg [3:0] sweep_bank;
    reg       adding;
    reg [3:0] add_bank;
    reg [7:0] add_count;

    always @(posedge clk120)
        if (reset120) begin
            sweep <= 1'b0;
            sweep_bank <= 4'd0;
            adding <= 1'b0;
        end else begin
            if (!access_clear) begin
                adding <= sweep;
                add_bank <= sweep_bank;
                add_count <= overflow_count[8*sweep_bank +: 8];
                if (sweep) begin
                    sweep <= sweep_bank != 4'd15;
                    sweep_bank <= sweep_bank + 4'd1;
                end
            end
            if (overflow_add) begin
                sweep <= 1'b1;
                sweep_bank <= 4'd0;
            end
        end

    // COUNTERS
    // The counters keep their values through reset120 and take their zero
    // from the configuration only.
    reg [31:0] counters [0:15];

    integer bank;
    initial
        for (bank = 0; bank < 16; bank = bank + 1)
            counters[bank] = 32'd0;

    // The counter is fetched with its count, so the add starts at a flop.
    // A clear of the fetched bank while it waits zeroes the fetched value,
    // and a fetch in the clock after a clear of its bank takes zero rather
    // than the RAM, which nextpnr does not time from its write clock.
    reg [31:0] add_base;
    reg        clear_last;
    reg [3:0]  clear_bank;

    always @(posedge clk120) begin
        clear_last <= access_clear;
        clear_bank <= access_bank;
        if (!access_clear)
            add_base <= (clear_last && clear_bank == sweep_bank) ? 32'd0 : counters[sweep_bank];
        else if (access_bank == add_bank)
            add_base <= 32'd0;
    end

    always @(posedge clk120)
        if (access_clear)
            counters[access_bank] <= 32'd0;
        else if (adding)
            counters[add_bank] <= add_base + {24'd0, add_count};

    // ANSWER
    always @(posedge clk120) begin
        reg_ack <= !reset120 && access;
        reg_read_data <= (!reset120 && access && access_read) ? counters[access_bank] : 32'd0;
    end

endmodule
