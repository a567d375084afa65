// Overflow counters against the add-and-clear rule, under random sweeps and clears.
`timescale 1ns / 1ps

module tb_counters;

    localparam [15:0] BASE = 16'h2000;
    localparam integer EVENTS = 400;
    localparam integer EVENT_CLOCKS = 54;

    reg clk120 = 1'b0;
    always #4.1667 clk120 = !clk120;

    reg          reset120 = 1'b1;
    reg          overflow_add = 1'b0;
    reg  [127:0] overflow_count = 128'd0;
    reg          reg_request = 1'b0;
    reg          reg_write = 1'b0;
    reg  [15:0]  reg_address = 16'd0;
    reg  [31:0]  reg_write_data = 32'd0;
    wire         reg_ack;
    wire [31:0]  reg_read_data;

    merge_counters #(
        .BASE (BASE)
    ) dut (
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

    // REFERENCE
    // The rule the counters followed before the fetch stage: a clear wins
    // the clock, otherwise the add stage adds its count to the value the
    // counter holds in that clock.
    reg [31:0] expected [0:15];
    integer    bank;
    integer    errors = 0;
    integer    adds = 0;
    integer    clears = 0;
    integer    clears_on_waiting = 0;   // a clear of the bank held in the add stage
    integer    fetches_after_clear = 0; // a fetch of the bank cleared a clock before

    initial
        for (bank = 0; bank < 16; bank = bank + 1)
            expected[bank] = 32'd0;

    reg       clear_before = 1'b0;
    reg [3:0] clear_before_bank = 4'd0;

    always @(posedge clk120) begin
        if (dut.access_clear) begin
            expected[dut.access_bank] <= 32'd0;
            clears = clears + 1;
            if (dut.adding && dut.access_bank == dut.add_bank)
                clears_on_waiting = clears_on_waiting + 1;
        end else if (dut.adding) begin
            expected[dut.add_bank] <= expected[dut.add_bank] + {24'd0, dut.add_count};
            adds = adds + 1;
        end
        if (!dut.access_clear && dut.sweep && clear_before && clear_before_bank == dut.sweep_bank)
            fetches_after_clear = fetches_after_clear + 1;
        clear_before <= dut.access_clear;
        clear_before_bank <= dut.access_bank;
    end

    // Every counter is compared after every clock
    always @(negedge clk120)
        if (!reset120)
            for (bank = 0; bank < 16; bank = bank + 1)
                if (dut.counters[bank] !== expected[bank]) begin
                    errors = errors + 1;
                    if (errors <= 5)
                        $display("ERROR clock %0t: bank %0d holds %0d, expected %0d",
                                 $time, bank, dut.counters[bank], expected[bank]);
                end

    // STIMULUS
    // Events of 54 clocks start a sweep at clock 0. Register transfers come
    // every 1 to 4 clocks, half of them clears, most aimed at the banks the
    // sweep is on.
    integer event_index;
    integer clock;
    integer gap;
    integer target;
    integer seed = 1;

    initial begin
        if ($value$plusargs("seed=%d", seed)) ;
        repeat (4) @(posedge clk120);
        reset120 <= 1'b0;
        gap = 2;

        for (event_index = 0; event_index < EVENTS; event_index = event_index + 1)
            for (clock = 0; clock < EVENT_CLOCKS; clock = clock + 1) begin
                @(posedge clk120);
                overflow_add <= clock == 0;
                if (clock == 0)
                    for (bank = 0; bank < 16; bank = bank + 1)
                        overflow_count[8*bank +: 8] <= $random(seed);

                reg_request <= 1'b0;
                gap = gap - 1;
                if (gap == 0) begin
                    gap = 1 + ({$random(seed)} % 4);
                    target = (clock < 24) ? ({$random(seed)} % 4 + clock - 2) : {$random(seed)} % 16;
                    reg_request <= 1'b1;
                    reg_write <= $random(seed);
                    reg_address <= BASE + 16 * (target & 15);
                    reg_write_data <= ({$random(seed)} % 4 == 0) ? 32'd1 : 32'd0;
                end
            end

        repeat (8) @(posedge clk120);
        $display("%0d adds, %0d clears, %0d clears of the waiting bank, %0d fetches after a clear of their bank",
                 adds, clears, clears_on_waiting, fetches_after_clear);
        if (clears_on_waiting == 0 || fetches_after_clear == 0) begin
            $display("ERROR the hazards were not reached");
            errors = errors + 1;
        end
        if (errors == 0)
            $display("PASS counters");
        else
            $display("FAIL counters: %0d errors", errors);
        $finish;
    end

endmodule
