// Host port counters and their register port in clk_host.
module host_counters #(
    parameter [15:0] BASE = 16'h0100     // low address bits of the 64-byte window
) (
    input  wire        clk_host,

    // REGISTER BUS
    input  wire        reg_request,
    input  wire        reg_write,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0] reg_address,      // byte lane bits unused
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0] reg_write_data,
    output reg         reg_ack,
    output reg  [31:0] reg_read_data,

    // EVENTS
    input  wire        received_strobe,
    input  wire        crc_error_strobe,
    input  wire [1:0]  dropped_strobe,   // {clk_host dispatch, receive MAC}
    input  wire        arp_strobe,
    input  wire        icmp_strobe,
    input  wire        exec_strobe,
    input  wire        replay_strobe,
    input  wire        request_drop_strobe,
    input  wire        sync_strobe
);

    localparam integer COUNTERS = 9;
    localparam [3:0]   LAST     = 4'd8;

    // BUS INPUT
    // Only the first nine words answer. The others are left to the decoder,
    // which reports no target.
    wire hit = reg_request && reg_address[15:6] == BASE[15:6] && reg_address[5:2] <= LAST;

    reg        selected;
    reg        reading;
    reg        clearing;
    reg [3:0]  offset;

    initial selected = 1'b0;

    always @(posedge clk_host) begin
        selected <= hit;
        reading  <= !reg_write;
        clearing <= hit && reg_write && reg_write_data == 32'd0;
        offset   <= reg_address[5:2];
    end

    // EVENTS
    // An event waits as a pending bit until the sweep adds it. The sweep
    // comes round every nine clocks, and no counter sees two events that
    // close, except the drop counter with its two sources.
    wire [COUNTERS-1:0] events = {sync_strobe, request_drop_strobe, replay_strobe, exec_strobe,
                                  icmp_strobe, arp_strobe, dropped_strobe[0], crc_error_strobe,
                                  received_strobe};

    reg [COUNTERS-1:0] pending;
    reg                pending_second;   // drop counter, clk_host dispatch
    reg [3:0]          sweep;
    wire               hold = selected;  // a register access has the RAM

    initial begin
        pending        = {COUNTERS{1'b0}};
        pending_second = 1'b0;
        sweep          = 4'd0;
    end

    wire [COUNTERS-1:0] swept = hold ? {COUNTERS{1'b0}} : {{COUNTERS-1{1'b0}}, 1'b1} << sweep;

    always @(posedge clk_host) begin
        pending        <= events | (pending & ~swept);
        pending_second <= dropped_strobe[1] | (pending_second && !swept[2]);
        if (!hold)
            sweep <= sweep == LAST ? 4'd0 : sweep + 4'd1;
    end

    // COUNTERS
    // The counters sit in distributed RAM with one adder. The sweep reads a
    // counter in one clock and writes it back in the next, and a register
    // access stops both steps for its clock. A clear zeroes a read-back of
    // the same counter, so the pending add lands on zero.
    reg [31:0] counters [0:15];
    reg [3:0]  index;
    reg [31:0] value;
    reg [1:0]  increment;

    integer entry;

    initial begin
        for (entry = 0; entry < 16; entry = entry + 1)
            counters[entry] = 32'd0;
        index     = 4'd0;
        value     = 32'd0;
        increment = 2'd0;
    end

    wire [31:0] stored = counters[hold ? offset : sweep];
    wire [1:0]  add    = {1'b0, pending[sweep]} + {1'b0, sweep == 4'd2 && pending_second};

    always @(posedge clk_host) begin
        if (!hold) begin
            index     <= sweep;
            value     <= stored;
            increment <= add;
        end else if (clearing && index == offset)
            value <= 32'd0;

        if (clearing)
            counters[offset] <= 32'd0;
        else if (!hold)
            counters[index] <= value + {30'd0, increment};
    end

    // READ
    initial reg_ack = 1'b0;

    always @(posedge clk_host) begin
        reg_ack       <= selected;
        reg_read_data <= (selected && reading) ? stored : 32'd0;
    end

endmodule
