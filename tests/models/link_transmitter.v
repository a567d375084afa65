// Link transmitter model: one input link of four lanes at 480 Mb/s, timed from the crossing clock.
`timescale 1ps/1ps

module link_transmitter #(
    parameter LINK = 0
) (
    input  wire         clk_clean,
    input  wire [11:0]  crossing,
    input  wire [863:0] frame,           // word w in bits 16w+15..16w
    input  wire         filler,          // send an empty frame numbered from the crossing count instead
    output reg          frame_taken,     // toggles when frame is latched for sending
    output wire [3:0]   lane
);

`include "model_seed.vh"
`include "frame_crc.vh"

    localparam real NOMINAL_PERIOD = 25000.0;

    // SETTINGS
    reg     enabled;
    real    link_delay;                  // ps, arrival skew of the whole link
    real    next_link_delay;             // ps, taken as link_delay at the next frame start when not negative
    real    lane_skew [0:3];             // ps, added to the link delay per lane
    real    jitter;                      // ps, every edge moves by up to this much either way of its mean
    integer slip;                        // bits to insert (or drop, if negative) at the next crossing
    integer crc_corruptions;             // frames still to be sent with a wrong CRC
    integer status_byte;                 // word 1 bits 7..0 of every frame from the next start, -1 keeps the frame's own

    // STATE
    reg  [863:0] sending;
    reg  [3:0]   scheduled;              // last level scheduled per lane
    integer      bit_offset;             // unit intervals added by every slip so far
    real         last_edge;
    real         period;
    real         unit_interval;
    real         word0_time;             // ps, first bit of word 0 of the frame latched last, earliest lane
    integer      frames_sent;
    reg          verbose;

    // EDGES IN FLIGHT
    // Each lane queues its scheduled edges, because Verilator 5 keeps only the
    // last of several pending delayed assignments to one signal.
    localparam integer DEPTH = 512;
    real    due [0:3][0:DEPTH-1];
    reg     due_level [0:3][0:DEPTH-1];
    integer tail [0:3];
    event   pushed;

    integer lane_index, bit_index, word_index;
    reg [15:0] word;
    reg        bit_level;
    reg [15:0] crc_error;
    real       edge_time;
    real       earliest;

    initial begin
        seed_random($sformatf("%m"));
        enabled         = 1'b1;
        link_delay      = 0.0;
        next_link_delay = -1.0;
        for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1)
            lane_skew[lane_index] = 0.0;
        jitter          = 0.0;
        slip            = 0;
        crc_corruptions = 0;
        status_byte     = -1;
        sending         = 864'd0;
        scheduled       = 4'd0;
        bit_offset      = 0;
        last_edge       = -1.0;
        word0_time      = -1.0;
        frames_sent     = 0;
        verbose         = $test$plusargs("model_verbose");
        frame_taken     = 1'b0;
        for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1)
            tail[lane_index] = 0;
    end

    // The bits of a crossing are scheduled at its rising edge on absolute
    // times, so the link follows every drift of the crossing clock.
    always @(posedge clk_clean) begin
        period = (last_edge >= 0.0 && $realtime - last_edge < 1.5 * NOMINAL_PERIOD)
                 ? $realtime - last_edge : NOMINAL_PERIOD;
        last_edge = $realtime;
        unit_interval = period / 12.0;
        if (slip != 0 && verbose)
            $display("input link %0d: slip of %0d bits at %0t", LINK, slip, $realtime);
        bit_offset = bit_offset + slip;
        slip = 0;

        // FRAME START
        if ({20'd0, crossing} % 18 == 0) begin
            if (next_link_delay >= 0.0) begin
                link_delay = next_link_delay;
                next_link_delay = -1.0;
            end
            if (filler) begin
                sending = 864'd0;
                sending[15:0] = 16'hC5A3;
                sending[31:24] = 8'({20'd0, crossing} / 18);
                sending[16 * 53 +: 16] = frame_crc(sending);
            end else begin
                sending = frame;
            end

            // The CRC is computed again over the new byte, and a case frame
            // sent with a wrong CRC keeps exactly its error.
            if (status_byte >= 0) begin
                crc_error = sending[16 * 53 +: 16] ^ frame_crc(sending);
                sending[23:16] = status_byte[7:0];
                sending[16 * 53 +: 16] = frame_crc(sending) ^ crc_error;
            end
            if (crc_corruptions > 0) begin
                sending[16 * 53] = !sending[16 * 53];
                crc_corruptions = crc_corruptions - 1;
            end
            earliest = lane_skew[0];
            for (lane_index = 1; lane_index < 4; lane_index = lane_index + 1)
                if (lane_skew[lane_index] < earliest)
                    earliest = lane_skew[lane_index];
            word0_time = $realtime + bit_offset * unit_interval + link_delay + earliest + jitter;
            frames_sent = frames_sent + 1;
            frame_taken = !frame_taken;
        end

        // LANES
        for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1)
            for (bit_index = 0; bit_index < 12; bit_index = bit_index + 1) begin
                word_index = 3 * ({20'd0, crossing} % 18) + bit_index / 4;
                word = sending[16 * word_index +: 16];
                bit_level = enabled && word[4 * lane_index + 3 - bit_index % 4];
                if (bit_level != scheduled[lane_index]) begin
                    scheduled[lane_index] = bit_level;
                    edge_time = $realtime + (bit_index + bit_offset) * unit_interval + link_delay
                                + lane_skew[lane_index] + jitter + jitter * uniform();
                    due[lane_index][tail[lane_index] % DEPTH] = edge_time;
                    due_level[lane_index][tail[lane_index] % DEPTH] = bit_level;
                    tail[lane_index] = tail[lane_index] + 1;
                end
            end
        -> pushed;
    end

    genvar driven;
    generate
        for (driven = 0; driven < 4; driven = driven + 1) begin : lane_driver
            reg     level;
            integer head;

            initial begin
                level = 1'b0;
                head = 0;
                @(pushed);
                forever begin
                    if (head == tail[driven])
                        @(pushed);
                    else begin
                        if (tail[driven] - head > DEPTH)
                            $fatal(1, "%m: more than %0d edges in flight", DEPTH);
                        if (due[driven][head % DEPTH] > $realtime)
                            #(due[driven][head % DEPTH] - $realtime);
                        level = due_level[driven][head % DEPTH];
                        head = head + 1;
                    end
                end
            end

            assign lane[driven] = level;
        end
    endgenerate

endmodule
