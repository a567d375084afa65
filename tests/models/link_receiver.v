// Link receiver model: one output link, deserialized with an ideal clock recovery.
`timescale 1ps/1ps

module link_receiver #(
    parameter LINK = 0
) (
    input  wire [3:0]   lane,
    output reg  [863:0] frame,           // word w in bits 16w+15..16w
    output reg          frame_ready      // toggles for every frame delivered
);

`include "frame_crc.vh"

    localparam [15:0] MARKER = 16'hC5A3;

    // SETTINGS
    real unit_interval;                  // ps, also tracked from the lane edges
    reg  verbose;

    // DELIVERED WITH EACH FRAME
    real    frame_time;                  // ps, start of the first bit of word 0
    real    gap;                         // ps since the end of the previous frame, negative for the first
    reg     crc_ok;
    integer frames;
    integer breaks;                      // frames that did not follow the previous one
    reg     locked;

    // CLOCK RECOVERY
    real anchor;                         // last lane edge
    real sample_time;
    real interval;
    integer bits_between;

    initial begin
        unit_interval = 25000.0 / 12.0;
        verbose = $test$plusargs("model_verbose");
        anchor = -1.0;
        frame = 864'd0;
        frame_ready = 1'b0;
        frame_time = -1.0;
        gap = -1.0;
        crc_ok = 1'b0;
        frames = 0;
        breaks = 0;
        locked = 1'b0;
    end

    // Every lane edge moves the sampling phase, and runs of up to 32 bits
    // trim the unit interval.
    always @(lane) begin
        if (anchor >= 0.0) begin
            interval = $realtime - anchor;
            bits_between = $rtoi(interval / unit_interval + 0.5);
            if (bits_between >= 1 && bits_between <= 32)
                unit_interval = unit_interval + (interval / bits_between - unit_interval) / 256.0;
        end
        anchor = $realtime;
    end

    initial begin
        wait (anchor >= 0.0);
        forever begin
            sample_time = anchor + ($floor(($realtime - anchor) / unit_interval) + 0.5) * unit_interval;
            if (sample_time < $realtime + 0.5 * unit_interval)
                sample_time = sample_time + unit_interval;
            #(sample_time - $realtime);
            take_column(lane, $realtime - 0.5 * unit_interval);
        end
    end

    // FRAMING
    reg [15:0] history [0:3];            // last 16 bits per lane, newest in bit 0
    reg [15:0] words [0:53];
    reg        in_frame;
    integer    word_index;
    integer    bit_count;
    integer    columns_after;            // columns since the last frame ended
    real       start_time;
    real       last_end;

    initial begin
        history[0] = 16'd0;
        history[1] = 16'd0;
        history[2] = 16'd0;
        history[3] = 16'd0;
        in_frame = 1'b0;
        word_index = 0;
        bit_count = 0;
        columns_after = 0;
        last_end = -1.0;
    end

    function [15:0] last_word();
        last_word = {history[3][3:0], history[2][3:0], history[1][3:0], history[0][3:0]};
    endfunction

    task take_column(input [3:0] column, input real bit_start);
        integer index;
        begin
            for (index = 0; index < 4; index = index + 1)
                history[index] = {history[index][14:0], column[index]};

            if (in_frame) begin
                bit_count = bit_count + 1;
                if (bit_count == 4) begin
                    words[word_index] = last_word();
                    word_index = word_index + 1;
                    bit_count = 0;
                    if (word_index == 54)
                        finish_frame;
                end
            end else begin
                columns_after = columns_after + 1;
                if (last_word() == MARKER) begin
                    in_frame = 1'b1;
                    words[0] = MARKER;
                    word_index = 1;
                    bit_count = 0;
                    start_time = bit_start - 3.0 * unit_interval;
                end else if (locked && columns_after == 4) begin
                    locked = 1'b0;
                    breaks = breaks + 1;
                    if (verbose)
                        $display("output link %0d: frame break at %0t", LINK, $realtime);
                end
            end
        end
    endtask

    task finish_frame;
        integer index;
        reg [863:0] assembled;
        begin
            in_frame = 1'b0;
            columns_after = 0;
            for (index = 0; index < 54; index = index + 1)
                assembled[16 * index +: 16] = words[index];
            crc_ok = frame_crc(assembled) == words[53];

            // While hunting, a frame is taken only with a good CRC, so a cell
            // word that equals the marker cannot start a false frame.
            if (locked || crc_ok) begin
                frame = assembled;
                frame_time = start_time;
                gap = (last_end < 0.0) ? -1.0 : start_time - last_end;
                last_end = start_time + 216.0 * unit_interval;
                frames = frames + 1;
                locked = 1'b1;
                frame_ready = !frame_ready;
            end
        end
    endtask

endmodule
