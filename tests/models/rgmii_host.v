// Register host behind an RGMII PHY: builds EXEC and SYNC datagrams and takes the board's answers.
`timescale 1ps/1ps

module rgmii_host #(
    parameter [47:0] BOARD_MAC     = 48'h02_54_43_53_00_01,
    parameter [31:0] BOARD_IP      = 32'hC0A8_6414,
    parameter [15:0] REGISTER_PORT = 16'h5443
) (
    input  wire       rgmii_rx_clk,      // the PHY's receive clock
    output reg        rgmii_rx_ctl,
    output reg  [3:0] rgmii_rxd,
    input  wire       rgmii_tx_clk,
    input  wire       rgmii_tx_ctl,
    input  wire [3:0] rgmii_txd,
    input  wire       phy_reset_n
);

`include "model_seed.vh"

    localparam [7:0]
        K_EXEC        = 8'h01,
        K_SYNC        = 8'h02,
        K_EXEC_ANSWER = 8'h81,
        K_SYNC_ANSWER = 8'h82;

    localparam integer MAX_COMMANDS = 32;
    localparam integer MAX_WORDS    = 346;   // answer body of 1,392 bytes less one status word
    localparam integer QUEUE        = 16;
    localparam integer SERIALS      = 64;

    reg [47:0] host_mac  = 48'h02_00_00_00_00_A1;
    reg [31:0] host_ip   = 32'hC0A8_6401;
    reg [15:0] host_port = 16'd50000;

    initial begin
        seed_random($sformatf("%m"));
        rgmii_rx_ctl = 1'b0;
        rgmii_rxd    = 4'd0;
    end

    // SETTINGS
    // An answer must arrive within answer_clocks PHY clocks. An EXEC of six
    // block reads from the spy window takes about 4,800, request and answer
    // included.
    integer answer_clocks;
    integer max_tries;
    reg     faults;                      // network faults on, in both directions
    reg     accept_any;                  // planted fault: answers are not matched to the request
    integer loss_percent;
    integer duplicate_percent;
    integer delay_percent;
    real    delay_low, delay_high;       // ps, a delayed datagram is held this long

    initial begin
        answer_clocks     = 20000;
        max_tries         = 3;
        faults            = 1'b0;
        accept_any        = 1'b0;
        loss_percent      = 0;
        duplicate_percent = 0;
        delay_percent     = 0;
        delay_low         = 0.0;
        delay_high        = 0.0;
    end

    // COMMANDS AND RESULTS
    // The caller fills the command list, runs exec and reads the results.
    // result_first[k] is the index of command k's first word in result_word.
    integer    commands;
    reg [7:0]  command_op [0:MAX_COMMANDS-1];
    reg [7:0]  command_count [0:MAX_COMMANDS-1];
    reg [31:0] command_address [0:MAX_COMMANDS-1];
    reg [31:0] command_data [0:MAX_COMMANDS-1];
    reg [7:0]  answer_status;            // header byte 1 of the accepted answer
    reg [7:0]  result_status [0:MAX_COMMANDS-1];
    integer    result_first [0:MAX_COMMANDS-1];
    reg [31:0] result_word [0:MAX_WORDS-1];
    real       exec_started;             // the accepted EXEC left the queue for the pins
    integer    exec_tries;               // requests sent by the last exec

    // STATISTICS
    integer execs;
    integer syncs;
    integer retries;
    integer discarded;                   // answers that did not match the request
    integer broken;                      // board frames with a bad preamble, FCS or length
    integer lost;                        // datagrams dropped on purpose, both directions
    integer duplicated;
    integer delayed;
    integer reordered;                   // datagrams delivered ahead of an older one
    integer request_faults;
    integer answer_faults;
    integer restarts;

    // PROTOCOL STATE
    reg [15:0] epoch;
    reg [15:0] sequence_number;
    reg [15:0] nonce;
    reg        synced;

    initial begin
        commands = 0;
        execs = 0;
        syncs = 0;
        retries = 0;
        discarded = 0;
        broken = 0;
        lost = 0;
        duplicated = 0;
        delayed = 0;
        reordered = 0;
        request_faults = 0;
        answer_faults = 0;
        restarts = 0;
        epoch = 16'd0;
        sequence_number = 16'd0;
        nonce = 16'h3A51;
        synced = 1'b0;
        exec_started = 0.0;
        exec_tries = 0;
    end

    // NETWORK FAULTS
    // One draw per datagram picks loss, duplication, delay or nothing.
    localparam [1:0] PASS = 2'd0, LOSE = 2'd1, DUPLICATE = 2'd2, DELAY = 2'd3;

    function [1:0] draw_fault(input integer dummy);
        real draw;
        begin
            draw = 50.0 * (uniform() + 1.0);
            if (!faults)
                draw_fault = PASS;
            else if (draw < loss_percent)
                draw_fault = LOSE;
            else if (draw < loss_percent + duplicate_percent)
                draw_fault = DUPLICATE;
            else if (draw < loss_percent + duplicate_percent + delay_percent)
                draw_fault = DELAY;
            else
                draw_fault = PASS;
        end
    endfunction

    function real draw_delay(input integer dummy);
        draw_delay = delay_low + (delay_high - delay_low) * 0.5 * (uniform() + 1.0);
    endfunction

    // CRC-32
    function [31:0] crc32_step(input [31:0] crc, input [7:0] data);
        integer k;
        reg [31:0] next;
        begin
            next = crc ^ {24'd0, data};
            for (k = 0; k < 8; k = k + 1)
                next = next[0] ? (next >> 1) ^ 32'hEDB8_8320 : next >> 1;
            crc32_step = next;
        end
    endfunction

    // BOARD FRAMES
    // Taken at the pins on both edges of rgmii_tx_clk, preamble and FCS
    // checked, and queued without them. A queued frame is handed out from
    // its release time on, oldest arrival first.
    reg [7:0] queue_byte [0:QUEUE-1][0:2047];
    integer   queue_length [0:QUEUE-1];
    reg       queue_full [0:QUEUE-1];
    real      queue_release [0:QUEUE-1];
    integer   queue_order [0:QUEUE-1];
    integer   arrivals;

    reg [7:0] raw [0:2047];
    integer   raw_length;
    reg       raw_error;
    reg       in_frame;
    reg [3:0] first_nibble;
    reg       first_enable;

    initial begin : queue_start
        integer k;
        arrivals = 0;
        raw_length = 0;
        raw_error = 1'b0;
        in_frame = 1'b0;
        first_nibble = 4'd0;
        first_enable = 1'b0;
        for (k = 0; k < QUEUE; k = k + 1)
            queue_full[k] = 1'b0;
    end

    task keep_frame(input real ready_time);
        integer k, free;
        begin
            free = -1;
            for (k = QUEUE - 1; k >= 0; k = k - 1)
                if (!queue_full[k])
                    free = k;
            if (free < 0) begin
                broken = broken + 1;
            end else begin
                queue_full[free] = 1'b1;
                queue_release[free] = ready_time;
                queue_order[free] = arrivals;
                arrivals = arrivals + 1;
                queue_length[free] = raw_length - 12;
                for (k = 0; k < raw_length - 12; k = k + 1)
                    queue_byte[free][k] = raw[k + 8];
            end
        end
    endtask

    task close_frame;
        integer k;
        reg [31:0] crc;
        reg        good;
        reg [1:0]  fault;
        begin
            good = raw_length >= 72 && raw_length <= 1526 && !raw_error && raw[7] == 8'hD5;
            for (k = 0; k < 7; k = k + 1)
                if (raw[k] != 8'h55)
                    good = 1'b0;
            if (good) begin
                crc = 32'hFFFF_FFFF;
                for (k = 8; k < raw_length - 4; k = k + 1)
                    crc = crc32_step(crc, raw[k]);
                good = {raw[raw_length - 1], raw[raw_length - 2], raw[raw_length - 3], raw[raw_length - 4]} == ~crc;
            end
            fault = draw_fault(0);
            if (good && fault != PASS)
                answer_faults = answer_faults + 1;
            if (!good)
                broken = broken + 1;
            else
                case (fault)
                    LOSE: lost = lost + 1;
                    DUPLICATE: begin
                        duplicated = duplicated + 1;
                        keep_frame($realtime);
                        keep_frame($realtime + draw_delay(0));
                    end
                    DELAY: begin
                        delayed = delayed + 1;
                        keep_frame($realtime + draw_delay(0));
                    end
                    default: keep_frame($realtime);
                endcase
        end
    endtask

    always @(posedge rgmii_tx_clk) begin
        first_nibble = rgmii_txd;
        first_enable = rgmii_tx_ctl;
        if (rgmii_tx_ctl && !in_frame) begin
            in_frame = 1'b1;
            raw_length = 0;
            raw_error = 1'b0;
        end else if (!rgmii_tx_ctl && in_frame) begin
            in_frame = 1'b0;
            close_frame;
        end
    end

    always @(negedge rgmii_tx_clk)
        if (first_enable && in_frame) begin
            if (raw_length < 2048)
                raw[raw_length] = {rgmii_txd, first_nibble};
            raw_length = raw_length + 1;
            if (!rgmii_tx_ctl)
                raw_error = 1'b1;
        end

    // REQUEST FRAME
    reg [7:0] frame [0:2047];
    integer   frame_length;
    reg [15:0] identification;

    initial identification = 16'h2000;

    task put16(input integer offset, input [15:0] value);
        begin
            frame[offset] = value[15:8];
            frame[offset + 1] = value[7:0];
        end
    endtask

    task put32(input integer offset, input [31:0] value);
        begin
            put16(offset, value[31:16]);
            put16(offset + 2, value[15:0]);
        end
    endtask

    task put48(input integer offset, input [47:0] value);
        begin
            put16(offset, value[47:32]);
            put32(offset + 2, value[31:0]);
        end
    endtask

    function [15:0] header_checksum(input integer dummy);
        integer k;
        reg [31:0] sum;
        begin
            sum = 32'd0;
            for (k = 14; k < 34; k = k + 2)
                sum = sum + {16'd0, frame[k], frame[k + 1]};
            while (sum[31:16] != 16'd0)
                sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
            header_checksum = ~sum[15:0];
        end
    endfunction

    task build_request(input [7:0] kind);
        integer k, body;
        begin
            body = kind == K_EXEC ? 12 * commands : 0;
            put48(0, BOARD_MAC);
            put48(6, host_mac);
            put16(12, 16'h0800);
            frame[14] = 8'h45;
            frame[15] = 8'h00;
            put16(16, 16'(36 + body));
            put16(18, identification);
            identification = identification + 16'd1;
            put16(20, 16'h4000);
            frame[22] = 8'd64;
            frame[23] = 8'd17;
            put16(24, 16'h0000);
            put32(26, host_ip);
            put32(30, BOARD_IP);
            put16(24, header_checksum(0));
            put16(34, host_port);
            put16(36, REGISTER_PORT);
            put16(38, 16'(16 + body));
            put16(40, 16'h0000);
            frame[42] = kind;
            frame[43] = 8'h00;
            put16(44, kind == K_EXEC ? epoch : 16'h0000);
            put16(46, kind == K_EXEC ? sequence_number : 16'h0000);
            put16(48, nonce);
            for (k = 0; k < commands && kind == K_EXEC; k = k + 1) begin
                frame[50 + 12 * k] = command_op[k];
                frame[51 + 12 * k] = command_count[k];
                put16(52 + 12 * k, 16'h0000);
                put32(54 + 12 * k, command_address[k]);
                put32(58 + 12 * k, command_data[k]);
            end
            frame_length = 50 + body;
            while (frame_length < 60) begin
                frame[frame_length] = 8'h00;
                frame_length = frame_length + 1;
            end
        end
    endtask

    // OUTGOING QUEUE
    // Requests wait here until their release time and leave one at a time
    // on the pins, earliest release first. Every request has a serial number
    // so that the caller can find when it went out.
    reg [7:0] out_byte [0:QUEUE-1][0:2047];
    integer   out_length [0:QUEUE-1];
    reg       out_full [0:QUEUE-1];
    real      out_release [0:QUEUE-1];
    integer   out_serial [0:QUEUE-1];
    integer   serials;
    real      serial_started [0:SERIALS-1];

    initial begin : out_start
        integer k;
        serials = 0;
        for (k = 0; k < QUEUE; k = k + 1)
            out_full[k] = 1'b0;
    end

    task queue_copy(input real send_time, input integer serial);
        integer k, free;
        begin
            free = -1;
            for (k = QUEUE - 1; k >= 0; k = k - 1)
                if (!out_full[k])
                    free = k;
            if (free < 0)
                $fatal(1, "%m: more than %0d requests waiting to be sent", QUEUE);
            out_full[free] = 1'b1;
            out_release[free] = send_time;
            out_serial[free] = serial;
            out_length[free] = frame_length;
            for (k = 0; k < frame_length; k = k + 1)
                out_byte[free][k] = frame[k];
        end
    endtask

    task queue_request(input real send_time, output integer serial);
        reg [1:0] fault;
        begin
            serial = serials;
            serials = serials + 1;
            serial_started[serial % SERIALS] = -1.0;
            fault = draw_fault(0);
            if (fault != PASS)
                request_faults = request_faults + 1;
            case (fault)
                LOSE: lost = lost + 1;
                DUPLICATE: begin
                    duplicated = duplicated + 1;
                    queue_copy(send_time, serial);
                    queue_copy(send_time + draw_delay(0), serial);
                end
                DELAY: begin
                    delayed = delayed + 1;
                    queue_copy(send_time + draw_delay(0), serial);
                end
                default: queue_copy(send_time, serial);
            endcase
        end
    endtask

    // Data is centred on rgmii_rx_clk as from a PHY with its clock delay
    task put_byte(input [7:0] value, input valid);
        begin
            @(negedge rgmii_rx_clk);
            #2000;
            rgmii_rxd = value[3:0];
            rgmii_rx_ctl = valid;
            @(posedge rgmii_rx_clk);
            #2000;
            rgmii_rxd = value[7:4];
            rgmii_rx_ctl = valid;
        end
    endtask

    task send_queued(input integer slot);
        integer k;
        reg [31:0] fcs;
        begin
            fcs = 32'hFFFF_FFFF;
            for (k = 0; k < out_length[slot]; k = k + 1)
                fcs = crc32_step(fcs, out_byte[slot][k]);
            fcs = ~fcs;
            if (serial_started[out_serial[slot] % SERIALS] < 0.0)
                serial_started[out_serial[slot] % SERIALS] = $realtime;
            for (k = 0; k < 7; k = k + 1)
                put_byte(8'h55, 1'b1);
            put_byte(8'hD5, 1'b1);
            for (k = 0; k < out_length[slot]; k = k + 1)
                put_byte(out_byte[slot][k], 1'b1);
            for (k = 0; k < 4; k = k + 1)
                put_byte(fcs[8 * k +: 8], 1'b1);
            for (k = 0; k < 12; k = k + 1)
                put_byte(8'h00, 1'b0);
        end
    endtask

    // The PHY passes nothing while phy_reset_n is low, nor for 100 clocks
    // after it rises.
    integer phy_up_clocks;

    initial phy_up_clocks = 0;

    always @(posedge rgmii_rx_clk)
        if (phy_reset_n !== 1'b1)
            phy_up_clocks <= 0;
        else if (phy_up_clocks < 100)
            phy_up_clocks <= phy_up_clocks + 1;

    initial forever begin : sender
        integer k, pick, older;
        @(posedge rgmii_rx_clk);
        pick = -1;
        if (phy_up_clocks >= 100)
            for (k = 0; k < QUEUE; k = k + 1)
                if (out_full[k] && out_release[k] <= $realtime
                    && (pick < 0 || out_release[k] < out_release[pick]))
                    pick = k;
        if (pick >= 0) begin
            older = 0;
            for (k = 0; k < QUEUE; k = k + 1)
                if (out_full[k] && out_serial[k] < out_serial[pick])
                    older = 1;
            reordered = reordered + older;
            send_queued(pick);
            out_full[pick] = 1'b0;
        end
    end

    // ANSWERS
    // Only an IPv4 UDP datagram from the register port to this host counts
    // as an answer, everything else is dropped.
    reg [7:0] answer [0:2047];
    integer   answer_length;
    integer   answer_body;               // bytes after the 8-byte header

    function [15:0] answer16(input integer offset);
        answer16 = {answer[offset], answer[offset + 1]};
    endfunction

    function [31:0] answer32(input integer offset);
        answer32 = {answer16(offset), answer16(offset + 2)};
    endfunction

    task next_answer(output got);
        integer waited, k, pick, older;
        begin
            got = 1'b0;
            waited = 0;
            while (!got && waited < answer_clocks) begin
                pick = -1;
                for (k = 0; k < QUEUE; k = k + 1)
                    if (queue_full[k] && queue_release[k] <= $realtime
                        && (pick < 0 || queue_order[k] < queue_order[pick]))
                        pick = k;
                if (pick < 0) begin
                    @(posedge rgmii_rx_clk);
                    waited = waited + 1;
                end else begin
                    older = 0;
                    for (k = 0; k < QUEUE; k = k + 1)
                        if (queue_full[k] && queue_order[k] < queue_order[pick])
                            older = 1;
                    reordered = reordered + older;
                    answer_length = queue_length[pick];
                    for (k = 0; k < answer_length; k = k + 1)
                        answer[k] = queue_byte[pick][k];
                    queue_full[pick] = 1'b0;
                    got = answer_length >= 50 && answer16(12) == 16'h0800 && answer[23] == 8'd17
                          && answer32(30) == host_ip && answer16(34) == REGISTER_PORT
                          && answer16(36) == host_port;
                    if (got)
                        answer_body = {16'd0, answer16(16)} - 36;
                end
            end
        end
    endtask

    // SYNC
    // The host adopts the epoch and next number of the answer that carries
    // the nonce it sent, and drops every other answer.
    // A caller may set next_send_time to hold back the next request that is
    // sent at once.
    real next_send_time;

    initial next_send_time = 0.0;

    function real send_time_now(input integer dummy);
        begin
            send_time_now = next_send_time > $realtime ? next_send_time : $realtime;
            next_send_time = 0.0;
        end
    endfunction

    task sync_board(output ok);
        reg     got;
        integer serial;
        begin
            nonce = nonce + 16'd1;
            build_request(K_SYNC);
            queue_request(send_time_now(0), serial);
            syncs = syncs + 1;
            ok = 1'b0;
            got = 1'b1;
            while (!ok && got) begin
                next_answer(got);
                if (got && answer[42] == K_SYNC_ANSWER && answer16(48) == nonce) begin
                    epoch = answer16(44);
                    sequence_number = answer16(46);
                    ok = 1'b1;
                end else if (got) begin
                    discarded = discarded + 1;
                end
            end
            synced = ok;
        end
    endtask

    // EXEC
    // A request that gets no matching answer is sent again under the next
    // number after a SYNC, which the protocol allows because every command
    // here is idempotent. The first try leaves at release_time or at once.
    task exec_at(input real release_time, output ok);
        reg     got, accepted, sync_ok;
        integer tries, k, offset, words, word_index, serial;
        begin
            ok = 1'b0;
            tries = 0;
            while (!ok && tries < max_tries) begin
                if (!synced) begin
                    sync_board(sync_ok);
                end
                if (synced) begin
                    build_request(K_EXEC);
                    queue_request(tries == 0 && release_time > $realtime ? release_time : $realtime, serial);
                    execs = execs + 1;
                    accepted = 1'b0;
                    got = 1'b1;
                    while (!accepted && got) begin
                        next_answer(got);
                        accepted = got && answer[42] == K_EXEC_ANSWER && (accept_any || answer16(44) == epoch
                                   && answer16(46) == sequence_number && answer16(48) == nonce);
                        if (got && !accepted)
                            discarded = discarded + 1;
                    end
                    if (accepted) begin
                        sequence_number = sequence_number + 16'd1;
                        answer_status = answer[43];
                        exec_started = serial_started[serial % SERIALS];
                        ok = 1'b1;
                    end else begin
                        synced = 1'b0;
                        retries = retries + 1;
                    end
                end
                tries = tries + 1;
            end
            exec_tries = tries;

            // Results
            offset = 50;
            word_index = 0;
            for (k = 0; k < commands; k = k + 1) begin
                result_status[k] = 8'hFF;
                result_first[k] = word_index;
                if (ok && answer_status == 8'h00 && offset + 4 <= 50 + answer_body) begin
                    result_status[k] = answer[offset];
                    words = command_op[k] == 8'd3 ? (command_count[k] == 8'd0 ? 256 : {24'd0, command_count[k]}) : 1;
                    offset = offset + 4;
                    while (words > 0 && offset + 4 <= 50 + answer_body && word_index < MAX_WORDS) begin
                        result_word[word_index] = answer32(offset);
                        word_index = word_index + 1;
                        offset = offset + 4;
                        words = words - 1;
                    end
                    if (words > 0)
                        result_status[k] = 8'hFF;
                end
            end
        end
    endtask

    task exec(output ok);
        exec_at(0.0, ok);
    endtask

    // An EXEC that is never answered, such as one that sets the host soft
    // reset. The host forgets it and syncs before the next request.
    task send_unanswered;
        integer serial;
        begin
            build_request(K_EXEC);
            queue_request($realtime, serial);
            execs = execs + 1;
            synced = 1'b0;
        end
    endtask

    // RESTART
    // A new run of the host program forgets epoch, number and nonce, and its
    // nonce counter starts from a random value. Datagrams of the old run
    // still in flight stay in flight.
    task restart;
        reg [31:0] draw;
        begin
            draw = $random(random_state);
            nonce = draw[15:0];
            epoch = 16'd0;
            sequence_number = 16'd0;
            synced = 1'b0;
            restarts = restarts + 1;
        end
    endtask

    // COMMAND LIST
    task clear;
        commands = 0;
    endtask

    task add(input [7:0] op, input [7:0] count, input [31:0] address, input [31:0] data);
        begin
            command_op[commands] = op;
            command_count[commands] = count;
            command_address[commands] = address;
            command_data[commands] = data;
            commands = commands + 1;
        end
    endtask

    // Callers that must not time out on the PHY reset wait for it here
    task wait_phy;
        while (phy_up_clocks < 100)
            @(posedge rgmii_rx_clk);
    endtask

endmodule
