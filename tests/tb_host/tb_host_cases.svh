    // CASE LIST
    task list_cases;
        begin
            $display("CASE arp_request");
            $display("CASE arp_ignored");
            $display("CASE icmp_echo");
            $display("CASE sync");
            $display("CASE exec_read");
            $display("CASE exec_write");
            $display("CASE exec_block_read");
            $display("CASE exec_empty");
            $display("CASE replay");
            $display("CASE drop_wrong_seq");
            $display("CASE drop_wrong_epoch");
            $display("CASE drop_other_kinds");
            $display("CASE refuse_too_many");
            $display("CASE refuse_malformed");
            $display("CASE refuse_too_long");
            $display("CASE in_reset");
            $display("CASE reset_cuts_block");
            $display("CASE stopped_clock");
            $display("CASE no_target");
            $display("CASE soft_reset");
            $display("CASE frame_errors");
            $display("CASE back_to_back");
            $display("CASE store_full");
            $display("CASE reset_mid_frame");
            $display("CASE host_reset_mid_transfer");
            $display("CASE reset_rx_clock_stopped");
            $display("CASE rx_clock_after_phy_reset");
            $display("CASE phy_pins");
            $display("CASE trace_plan");
            $display("CASE trace_no_sync");
            $display("CASE trace_no_epoch_check");
            $display("CASE trace_no_answer_tag");
            $display("CASE trace_sync_answer_reused");
            $display("CASE trace_epoch_wrap");
        end
    endtask

    task run_case;
        if      (case_name == "arp_request")               case_arp_request;
        else if (case_name == "arp_ignored")               case_arp_ignored;
        else if (case_name == "icmp_echo")                 case_icmp_echo;
        else if (case_name == "sync")                      case_sync;
        else if (case_name == "exec_read")                 case_exec_read;
        else if (case_name == "exec_write")                case_exec_write;
        else if (case_name == "exec_block_read")           case_exec_block_read;
        else if (case_name == "exec_empty")                case_exec_empty;
        else if (case_name == "replay")                    case_replay;
        else if (case_name == "drop_wrong_seq")            case_drop_wrong_seq;
        else if (case_name == "drop_wrong_epoch")          case_drop_wrong_epoch;
        else if (case_name == "drop_other_kinds")          case_drop_other_kinds;
        else if (case_name == "refuse_too_many")           case_refuse_too_many;
        else if (case_name == "refuse_malformed")          case_refuse_malformed;
        else if (case_name == "refuse_too_long")           case_refuse_too_long;
        else if (case_name == "in_reset")                  case_in_reset;
        else if (case_name == "reset_cuts_block")          case_reset_cuts_block;
        else if (case_name == "stopped_clock")             case_stopped_clock;
        else if (case_name == "no_target")                 case_no_target;
        else if (case_name == "soft_reset")                case_soft_reset;
        else if (case_name == "frame_errors")              case_frame_errors;
        else if (case_name == "back_to_back")              case_back_to_back;
        else if (case_name == "store_full")                case_store_full;
        else if (case_name == "reset_mid_frame")           case_reset_mid_frame;
        else if (case_name == "host_reset_mid_transfer")   case_host_reset_mid_transfer;
        else if (case_name == "reset_rx_clock_stopped")    case_reset_rx_clock_stopped;
        else if (case_name == "rx_clock_after_phy_reset")  case_rx_clock_after_phy_reset;
        else if (case_name == "phy_pins")                  case_phy_pins;
        else if (case_name == "trace_plan")                case_trace_plan;
        else if (case_name == "trace_no_sync")             case_trace_no_sync;
        else if (case_name == "trace_no_epoch_check")      case_trace_no_epoch_check;
        else if (case_name == "trace_no_answer_tag")       case_trace_no_answer_tag;
        else if (case_name == "trace_sync_answer_reused")  case_trace_sync_answer_reused;
        else if (case_name == "trace_epoch_wrap")          case_trace_epoch_wrap;
        else
            fail("no such case");
    endtask

    // ARP
    task check_arp_reply;
        reg got;
        integer k;
        begin
            next_frame(ANSWER_CLOCKS, got);
            if (!got)
                fail("no ARP reply");
            expect_value(answer_length, 60, "ARP reply length without FCS");
            expect_mac(answer48(0), peer_mac, "destination MAC");
            expect_mac(answer48(6), BOARD_MAC, "source MAC");
            expect_value(answer16(12), 16'h0806, "ethertype");
            expect_value(answer32(14), 32'h0001_0800, "hardware and protocol types");
            expect_value(answer16(18), 16'h0604, "address lengths");
            expect_value(answer16(20), 16'h0002, "ARP operation");
            expect_mac(answer48(22), BOARD_MAC, "sender MAC");
            expect_value(answer32(28), BOARD_IP, "sender IP");
            expect_mac(answer48(32), peer_mac, "target MAC");
            expect_value(answer32(38), peer_ip, "target IP");
            for (k = 42; k < 60; k = k + 1)
                expect_value(answer[k], 8'h00, $sformatf("padding byte %0d", k));
        end
    endtask

    task case_arp_request;
        begin
            sync_with(16'h0A01);
            read_counters;

            build_arp(48'hFFFF_FFFF_FFFF, 16'd1, BOARD_IP);
            send_frame;
            check_arp_reply;

            build_arp(BOARD_MAC, 16'd1, BOARD_IP);
            send_frame;
            check_arp_reply;

            read_counters;
            expect_counted(ARP_REPLIES, 2, "arp_replies");
            expect_counted(FRAMES_RECEIVED, 3, "frames_received");
            expect_counted(FRAMES_DROPPED, 0, "frames_dropped");
        end
    endtask

    task case_arp_ignored;
        begin
            sync_with(16'h0A02);
            read_counters;

            build_arp(48'hFFFF_FFFF_FFFF, 16'd1, BOARD_IP + 32'd1);
            send_frame;
            expect_silence("an ARP request for another address");

            build_arp(BOARD_MAC, 16'd2, BOARD_IP);
            send_frame;
            expect_silence("an ARP reply");

            build_arp(48'h02_00_00_00_00_B2, 16'd1, BOARD_IP);
            send_frame;
            expect_silence("an ARP request to another MAC");

            read_counters;
            expect_counted(ARP_REPLIES, 0, "arp_replies");
            expect_counted(FRAMES_DROPPED, 3, "frames_dropped");
            expect_counted(FRAMES_RECEIVED, 4, "frames_received");
        end
    endtask

    // ICMP ECHO
    task check_echo_reply(input [15:0] identifier, input [15:0] echo_number, input integer payload_length);
        reg got;
        integer k;
        begin
            next_frame(ANSWER_CLOCKS, got);
            if (!got)
                fail($sformatf("no echo reply for a payload of %0d bytes", payload_length));
            check_ipv4_answer(8'd1);
            expect_value(ip_total, 28 + payload_length, "echo reply IPv4 length");
            expect_value(answer[34], 8'd0, "ICMP type");
            expect_value(answer[35], 8'd0, "ICMP code");
            expect_value(answer_sum(34, ip_total - 20), 16'hFFFF, "ICMP checksum sum");
            expect_value(answer16(38), identifier, "echo identifier");
            expect_value(answer16(40), echo_number, "echo sequence number");
            for (k = 0; k < payload_length; k = k + 1)
                if (answer[42 + k] !== echo_byte(k))
                    fail($sformatf("echo payload byte %0d of %0d is 0x%02h", k, payload_length, answer[42 + k]));
        end
    endtask

    task echo_and_check(input [15:0] identifier, input [15:0] echo_number, input integer payload_length);
        begin
            build_echo(identifier, echo_number, payload_length);
            send_frame;
            check_echo_reply(identifier, echo_number, payload_length);
        end
    endtask

    task case_icmp_echo;
        begin
            sync_with(16'h0B01);
            read_counters;

            echo_and_check(16'h1234, 16'd1, 56);
            echo_and_check(16'h1234, 16'd2, 57);
            echo_and_check(16'hFFFF, 16'hFFFF, 0);
            echo_and_check(16'h0000, 16'd4, 1472);

            read_counters;
            expect_counted(ICMP_REPLIES, 4, "icmp_replies");
            expect_counted(FRAMES_RECEIVED, 5, "frames_received");
        end
    endtask

    // SYNC
    task case_sync;
        reg [31:0] value;
        begin
            sync_with(16'h5A00);
            expect_value(host_seq, 16'd1, "next number on a fresh board");
            read_counters;

            // Same nonce twice
            sync_with(16'h5A01);
            expect_value(host_seq, 16'd2, "next number after one EXEC");
            keep_answer(0);
            send_sync(16'h5A01);
            receive_answer("the repeated SYNC");
            expect_kept(0, 0, "answer to the repeated SYNC");

            // Epoch and number fields are ignored
            clear_body;
            build_request(K_SYNC, host_epoch ^ 16'h1234, 16'h0077, 16'h5A02);
            send_frame;
            receive_answer("a SYNC with a non-zero epoch");
            check_sync_answer(16'h5A02);
            expect_value(answer_epoch, host_epoch, "epoch of the SYNC answer");
            expect_value(answer_seq, 16'd2, "next number of the SYNC answer");

            // Epoch register
            read_register(32'h0000_0008, value);
            expect_value(value, {16'd0, host_epoch}, "epoch register");
            hold_frame(0);
            keep_answer(1);

            // A SYNC leaves the replay buffer alone
            sync_with(16'h5A03);
            expect_value(host_seq, 16'd3, "next number after two EXECs");
            send_held(0);
            receive_answer("the repeated read of the epoch");
            expect_kept(1, 0, "replay after a SYNC");

            read_counters;
            expect_counted(SYNCS, 4, "syncs");
            expect_counted(EXEC_EXECUTED, 2, "exec_executed");
            expect_counted(REPLAYS, 1, "replays");
            expect_counted(REQUESTS_DROPPED, 0, "requests_dropped");
        end
    endtask

    // EXEC
    task case_exec_read;
        begin
            sync_with(16'h0C01);
            clear_body;
            add_read(32'h0000_0000);
            add_read(32'h0000_0004);
            add_read(32'h0000_0008);
            add_read(32'h0000_0018);
            add_read(32'h0000_001C);
            add_read(FAST_BASE + 32'h04);
            add_read(SLOW_BASE + 32'h08);
            add_read(FAST_BASE + 32'h3C);
            add_read(COUNTER_BASE + 32'h20);
            body[2] = 8'hFF;                  // reserved bytes are ignored
            body[3] = 8'h01;
            exec_expect(8'h00);
            expect_value(answer_body, 72, "answer body length");
            expect_result(0, 8'h00, 32'h4154_4353, "board_identity");
            expect_result(1, 8'h00, 32'h0001_0000, "version");
            expect_result(2, 8'h00, {16'd0, host_epoch}, "epoch");
            expect_result(3, 8'h00, 32'd3564, "orbit_length");
            expect_result(4, 8'h00, 32'd48, "spy_k");
            expect_result(5, 8'h00, 32'h1200_0001, "clk120 register 1");
            expect_result(6, 8'h00, 32'h0800_0002, "clk80 register 2");
            expect_result(7, 8'h00, 32'h1200_000F, "clk120 register 15");
            expect_result(8, 8'h00, 32'd1, "syncs");
        end
    endtask

    task case_exec_write;
        begin
            sync_with(16'h0C02);
            clear_body;
            add_write(FAST_BASE + 32'h10, 32'hDEAD_BEEF);
            add_read(FAST_BASE + 32'h10);
            add_write(SLOW_BASE + 32'h14, 32'h0123_4567);
            add_read(SLOW_BASE + 32'h14);
            add_write(32'h0000_0010, 32'h0000_0015);
            add_read(32'h0000_0010);
            add_write(32'h0000_001C, 32'd200);
            add_read(32'h0000_001C);
            add_write(32'h0000_001C, 32'd1);
            add_read(32'h0000_001C);
            add_write(32'h0000_0008, 32'h0000_1234);
            add_read(32'h0000_0008);
            exec_expect(8'h00);
            expect_value(answer_body, 96, "answer body length");
            expect_result(0, 8'h00, 32'd0, "write of clk120 register 4");
            expect_result(1, 8'h00, 32'hDEAD_BEEF, "clk120 register 4");
            expect_result(2, 8'h00, 32'd0, "write of clk80 register 5");
            expect_result(3, 8'h00, 32'h0123_4567, "clk80 register 5");
            expect_result(4, 8'h00, 32'd0, "write of page_select");
            expect_result(5, 8'h00, 32'h0000_0015, "page_select");
            expect_result(6, 8'h00, 32'd0, "write of spy_k");
            expect_result(7, 8'h00, 32'd95, "spy_k after writing 200");
            expect_result(8, 8'h00, 32'd0, "write of spy_k");
            expect_result(9, 8'h00, 32'd3, "spy_k after writing 1");
            expect_result(10, 8'h00, 32'd0, "write of the epoch");
            expect_result(11, 8'h00, {16'd0, host_epoch}, "epoch after a write");
            expect_value(page_select, 5'h15, "page_select output");
            expect_value(fast_target.writes, 1, "clk120 writes");
            expect_value(slow_target.writes, 1, "clk80 writes");

            clear_body;
            add_read(FAST_BASE + 32'h10);
            add_read(SLOW_BASE + 32'h14);
            exec_expect(8'h00);
            expect_result(0, 8'h00, 32'hDEAD_BEEF, "clk120 register 4 in the next EXEC");
            expect_result(1, 8'h00, 32'h0123_4567, "clk80 register 5 in the next EXEC");
        end
    endtask

    // Block of count words at the answer offset, the first good words from first_value
    task expect_block(input integer offset, input [7:0] status, input [7:0] count, input integer good,
                      input [31:0] first_value, input string what);
        integer k;
        integer words;
        begin
            words = count == 8'd0 ? 256 : count;
            expect_value(answer32(offset), {status, count, 16'd0}, {what, ", header"});
            for (k = 0; k < words; k = k + 1)
                expect_value(answer32(offset + 4 + 4 * k), k < good ? first_value + k : 32'd0,
                             $sformatf("%s, word %0d", what, k));
        end
    endtask

    task case_exec_block_read;
        integer k;
        reg [31:0] expected;
        begin
            sync_with(16'h0C03);
            clear_body;
            add_block(FAST_BASE, 8'd16);
            add_block(SLOW_BASE + 32'h08, 8'd3);
            add_block(FAST_BASE + 32'h3C, 8'd1);
            add_block(FAST_BASE + 32'h38, 8'd4);
            add_block(FAST_BASE + 32'h40, 8'd2);
            exec_expect(8'h00);
            expect_value(answer_body, 68 + 16 + 8 + 20 + 12, "answer body length");
            expect_block(50, 8'h00, 8'd16, 16, 32'h1200_0000, "block of 16 in clk120");
            expect_block(118, 8'h00, 8'd3, 3, 32'h0800_0002, "block of 3 in clk80");
            expect_block(134, 8'h00, 8'd1, 1, 32'h1200_000F, "block of 1");
            expect_value(answer32(142), 32'h0204_0000, "block over the end, header");
            expect_value(answer32(146), 32'h1200_000E, "block over the end, word 0");
            expect_value(answer32(150), 32'h1200_000F, "block over the end, word 1");
            expect_value(answer32(154), 32'd0, "block over the end, word 2");
            expect_value(answer32(158), 32'd0, "block over the end, word 3");
            expect_block(162, 8'h02, 8'd2, 0, 32'd0, "block with no target");

            // Count 0 reads 256 words of the clk_host window
            clear_body;
            add_block(32'h0000_0000, 8'd0);
            exec_expect(8'h00);
            expect_value(answer_body, 1028, "256-word block answer length");
            expect_value(answer32(50), 32'h0200_0000, "256-word block header");
            for (k = 0; k < 256; k = k + 1) begin
                case (k)
                    0:       expected = 32'h4154_4353;
                    1:       expected = 32'h0001_0000;
                    2:       expected = {16'd0, host_epoch};
                    6:       expected = 32'd3564;
                    7:       expected = 32'd48;
                    64:      expected = 32'd3;           // frames_received
                    69:      expected = 32'd1;           // exec_executed
                    72:      expected = 32'd1;           // syncs
                    default: expected = 32'd0;
                endcase
                expect_value(answer32(54 + 4 * k), expected, $sformatf("256-word block, word %0d", k));
            end
        end
    endtask

    task case_exec_empty;
        begin
            sync_with(16'h0C04);
            clear_body;
            send_exec;
            hold_frame(0);
            receive_answer("an empty EXEC");
            check_exec_answer(8'h00);
            expect_value(answer_body, 0, "answer body length");
            keep_answer(0);
            host_seq = host_seq + 16'd1;

            send_held(0);
            receive_answer("the repeated empty EXEC");
            expect_kept(0, 0, "replay of the empty EXEC");

            sync_with(16'h0C05);
            expect_value(host_seq, 16'd2, "next number after an empty EXEC");
        end
    endtask

    // REPLAY
    task case_replay;
        integer fast_writes;
        integer fast_reads;
        integer slow_reads;
        begin
            sync_with(16'h0D01);
            read_counters;

            clear_body;
            add_write(FAST_BASE + 32'h20, 32'hCAFE_0001);
            add_read(FAST_BASE + 32'h20);
            add_read(SLOW_BASE);
            add_block(FAST_BASE, 8'd4);
            send_exec;
            hold_frame(0);
            receive_answer("the first EXEC");
            check_exec_answer(8'h00);
            expect_result(0, 8'h00, 32'd0, "write");
            expect_result(1, 8'h00, 32'hCAFE_0001, "clk120 register 8");
            expect_result(2, 8'h00, 32'h0800_0000, "clk80 register 0");
            expect_block(74, 8'h00, 8'd4, 4, 32'h1200_0000, "block");
            keep_answer(0);
            host_seq = host_seq + 16'd1;
            fast_writes = fast_target.writes;
            fast_reads  = fast_target.reads;
            slow_reads  = slow_target.reads;

            // Same request twice more
            send_held(0);
            receive_answer("the first repeat");
            expect_kept(0, 0, "first replay");
            send_held(0);
            receive_answer("the second repeat");
            expect_kept(0, 0, "second replay");

            // From another port
            peer_port = 16'd50001;
            build_request(K_EXEC, host_epoch, host_seq - 16'd1, host_nonce);
            send_frame;
            receive_answer("the repeat from another port");
            expect_kept(0, 42, "replay to another port");
            peer_port = 16'd50000;

            // Another nonce and body under the same number
            clear_body;
            add_write(FAST_BASE + 32'h20, 32'hBAD0_BAD0);
            build_request(K_EXEC, host_epoch, host_seq - 16'd1, host_nonce ^ 16'h0F0F);
            send_frame;
            receive_answer("the last number with another body");
            expect_kept(0, 0, "replay for another nonce and body");

            expect_value(fast_target.writes, fast_writes, "clk120 writes after the replays");
            expect_value(fast_target.reads, fast_reads, "clk120 reads after the replays");
            expect_value(slow_target.reads, slow_reads, "clk80 reads after the replays");
            expect_value(fast_target.registers[8], 32'hCAFE_0001, "clk120 register 8 after the replays");

            read_counters;
            expect_counted(EXEC_EXECUTED, 2, "exec_executed");
            expect_counted(REPLAYS, 4, "replays");
            expect_counted(FRAMES_RECEIVED, 6, "frames_received");
        end
    endtask

    // DROPS
    task send_stray_write(input [7:0] kind, input [15:0] request_epoch, input [15:0] seq, input string what);
        begin
            clear_body;
            add_write(FAST_BASE + 32'h24, 32'h0000_0BAD);
            build_request(kind, request_epoch, seq, host_nonce);
            send_frame;
            expect_silence(what);
        end
    endtask

    task case_drop_wrong_seq;
        reg [31:0] value;
        integer writes;
        begin
            sync_with(16'h0E01);
            read_counters;
            write_register(FAST_BASE + 32'h24, 32'd1);
            writes = fast_target.writes;

            send_stray_write(K_EXEC, host_epoch, host_seq + 16'd1, "an EXEC one number ahead");
            send_stray_write(K_EXEC, host_epoch, host_seq - 16'd2, "an EXEC one number behind the last");
            send_stray_write(K_EXEC, host_epoch, 16'd0, "an EXEC with number 0");
            send_stray_write(K_EXEC, host_epoch, host_seq ^ 16'h8000, "an EXEC with number 0x8003");
            expect_value(fast_target.writes, writes, "clk120 writes after the dropped EXECs");

            read_counters;
            expect_counted(REQUESTS_DROPPED, 4, "requests_dropped");
            expect_counted(EXEC_EXECUTED, 2, "exec_executed");
            expect_counted(REPLAYS, 0, "replays");
            read_register(FAST_BASE + 32'h24, value);
            expect_value(value, 32'd1, "clk120 register 9");
        end
    endtask

    task case_drop_wrong_epoch;
        integer writes;
        begin
            sync_with(16'h0E02);
            write_register(FAST_BASE + 32'h24, 32'd1);
            read_counters;
            writes = fast_target.writes;

            send_stray_write(K_EXEC, host_epoch + 16'd1, host_seq, "an EXEC of the next epoch");
            send_stray_write(K_EXEC, host_epoch - 16'd1, host_seq, "an EXEC of the previous epoch");
            send_stray_write(K_EXEC, host_epoch ^ 16'h8000, host_seq, "an EXEC of a far epoch");
            send_stray_write(K_EXEC, 16'hFFFF, host_seq, "an EXEC of epoch 0xFFFF");
            send_stray_write(K_EXEC, host_epoch + 16'd1, host_seq - 16'd1, "a repeat of the last number under another epoch");
            expect_value(fast_target.writes, writes, "clk120 writes after the dropped EXECs");

            read_counters;
            expect_counted(REQUESTS_DROPPED, 5, "requests_dropped");
            expect_counted(REPLAYS, 0, "replays");
            expect_counted(EXEC_EXECUTED, 1, "exec_executed");
        end
    endtask

    task case_drop_other_kinds;
        integer writes;
        begin
            sync_with(16'h0E03);
            read_counters;
            writes = fast_target.writes;

            send_stray_write(K_EXEC_ANSWER, host_epoch, host_seq, "an EXEC answer");
            send_stray_write(K_SYNC_ANSWER, host_epoch, host_seq, "a SYNC answer");
            send_stray_write(8'h00, host_epoch, host_seq, "kind 0x00");
            send_stray_write(8'h03, host_epoch, host_seq, "kind 0x03");
            send_stray_write(8'h41, host_epoch, host_seq, "kind 0x41");
            send_stray_write(8'hFF, host_epoch, host_seq, "kind 0xFF");
            expect_value(fast_target.writes, writes, "clk120 writes after the dropped datagrams");

            // The next number is still free
            read_counters;
            expect_counted(REQUESTS_DROPPED, 6, "requests_dropped");
            expect_counted(SYNCS, 0, "syncs");
        end
    endtask

    // REFUSALS
    task case_refuse_too_many;
        integer k;
        begin
            sync_with(16'h0F01);
            clear_body;
            for (k = 0; k < 33; k = k + 1)
                add_write(FAST_BASE + 32'h30, 32'h100 + k);
            send_exec;
            hold_frame(0);
            receive_answer("33 commands");
            check_exec_answer(8'h02);
            keep_answer(0);
            host_seq = host_seq + 16'd1;
            expect_value(fast_target.writes, 0, "clk120 writes of a refused EXEC");

            send_held(0);
            receive_answer("the repeated 33 commands");
            expect_kept(0, 0, "replay of a refused EXEC");

            sync_with(16'h0F02);
            expect_value(host_seq, 16'd2, "next number after a refused EXEC");

            clear_body;
            for (k = 0; k < 32; k = k + 1)
                add_read(FAST_BASE + 32'h30);
            exec_expect(8'h00);
            expect_value(answer_body, 256, "answer body length of 32 reads");
            for (k = 0; k < 32; k = k + 1)
                expect_result(k, 8'h00, 32'h1200_000C, $sformatf("read %0d", k));
        end
    endtask

    task case_refuse_malformed;
        integer k;
        begin
            sync_with(16'h0F03);

            clear_body;
            add_write(FAST_BASE + 32'h34, 32'h11);
            add_command(8'd4, 8'd0, FAST_BASE, 32'd0);
            exec_expect(8'h01);

            clear_body;
            add_command(8'd0, 8'd0, FAST_BASE, 32'd0);
            exec_expect(8'h01);

            clear_body;
            add_read(FAST_BASE);
            body[12] = 8'h01;
            body_length = 13;
            exec_expect(8'h01);

            clear_body;
            add_read(FAST_BASE);
            body_length = 11;
            exec_expect(8'h01);

            // Too many is checked first
            clear_body;
            for (k = 0; k < 33; k = k + 1)
                add_command(8'd9, 8'd0, FAST_BASE, 32'd0);
            body[396] = 8'h00;
            body_length = 397;
            exec_expect(8'h02);

            // Malformed before too long
            clear_body;
            add_block(FAST_BASE, 8'd0);
            add_block(FAST_BASE, 8'd0);
            add_command(8'd7, 8'd0, FAST_BASE, 32'd0);
            exec_expect(8'h01);

            expect_value(fast_target.requests, 0, "clk120 requests of refused EXECs");
            sync_with(16'h0F04);
            expect_value(host_seq, 16'd7, "next number after six refused EXECs");
        end
    endtask

    task case_refuse_too_long;
        integer requests;
        begin
            sync_with(16'h0F05);

            clear_body;
            add_block(FAST_BASE, 8'd0);
            add_block(FAST_BASE, 8'd91);
            exec_expect(8'h03);
            expect_value(fast_target.requests, 0, "clk120 requests of a refused EXEC");

            // 1,392 bytes exactly
            clear_body;
            add_block(FAST_BASE, 8'd0);
            add_block(FAST_BASE, 8'd90);
            exec_expect(8'h00);
            hold_frame(0);
            expect_value(answer_body, 1392, "answer body length");
            expect_value(answer_length, 1442, "answer frame length without FCS");
            expect_block(50, 8'h02, 8'd0, 16, 32'h1200_0000, "block of 256");
            expect_block(1078, 8'h02, 8'd90, 16, 32'h1200_0000, "block of 90");

            // The longest answer comes back whole from the replay buffer
            keep_answer(0);
            requests = fast_target.requests;
            send_held(0);
            receive_answer("the repeated EXEC with the longest answer");
            expect_kept(0, 0, "replay of the longest answer");
            expect_value(fast_target.requests, requests, "clk120 requests after the replay");
        end
    endtask

    // REGISTER BUS STATUS
    task case_in_reset;
        begin
            sync_with(16'h1001);

            // Soft reset of clk120
            clear_body;
            add_write(32'h0000_000C, 32'd1);
            add_read(FAST_BASE + 32'h04);
            add_read(SLOW_BASE + 32'h04);
            add_write(FAST_BASE + 32'h30, 32'h77);
            add_read(32'h0000_000C);
            add_write(32'h0000_000C, 32'd0);
            add_read(FAST_BASE + 32'h04);
            add_read(FAST_BASE + 32'h30);
            exec_expect(8'h00);
            expect_result(0, 8'h00, 32'd0, "write of the clk120 soft reset");
            expect_result(1, 8'h01, 32'd0, "read of clk120 in reset");
            expect_result(2, 8'h00, 32'h0800_0001, "read of clk80");
            expect_result(3, 8'h01, 32'd0, "write of clk120 in reset");
            expect_result(4, 8'h00, 32'd1, "reset register");
            expect_result(5, 8'h00, 32'd0, "write ending the clk120 soft reset");
            expect_result(6, 8'h00, 32'h1200_0001, "read of clk120 right after its reset");
            expect_result(7, 8'h00, 32'h1200_000C, "clk120 register 12");
            expect_value(fast_target.writes, 0, "clk120 writes");

            // Soft reset of clk80
            clear_body;
            add_write(32'h0000_000C, 32'd2);
            add_read(SLOW_BASE + 32'h04);
            add_write(SLOW_BASE + 32'h08, 32'h55);
            add_read(FAST_BASE + 32'h04);
            add_write(32'h0000_000C, 32'd0);
            add_read(SLOW_BASE + 32'h04);
            add_read(SLOW_BASE + 32'h08);
            exec_expect(8'h00);
            expect_result(1, 8'h01, 32'd0, "read of clk80 in reset");
            expect_result(2, 8'h01, 32'd0, "write of clk80 in reset");
            expect_result(3, 8'h00, 32'h1200_0001, "read of clk120");
            expect_result(5, 8'h00, 32'h0800_0001, "read of clk80 right after its reset");
            expect_result(6, 8'h00, 32'h0800_0002, "clk80 register 2");
            expect_value(slow_target.writes, 0, "clk80 writes");

            // Held in reset from outside, as before a PLL locks
            fast_hold = 1'b1;
            wait (clk120_reset === 1'b1);
            clear_body;
            add_read(FAST_BASE + 32'h04);
            exec_expect(8'h00);
            expect_result(0, 8'h01, 32'd0, "read of clk120 held in reset");
            fast_hold = 1'b0;
            wait (clk120_reset === 1'b0);
            exec_expect(8'h00);
            expect_result(0, 8'h00, 32'h1200_0001, "read of clk120 after its release");
        end
    endtask

    task case_reset_cuts_block;
        begin
            sync_with(16'h1002);
            cut_after_reads = slow_target.reads + 3;
            cut_clocks      = 2000;
            cut_armed       = 1'b1;
            clear_body;
            add_block(SLOW_BASE, 8'd8);
            exec_expect(8'h00);
            expect_value(answer_body, 36, "answer body length");
            expect_block(50, 8'h01, 8'd8, 3, 32'h0800_0000, "block cut by a clk80 reset");
            if (cut_armed)
                fail("the clk80 reset was never triggered");

            wait (slow_pulse === 1'b0 && clk80_reset === 1'b0);
            exec_expect(8'h00);
            expect_block(50, 8'h00, 8'd8, 8, 32'h0800_0000, "block after the clk80 reset");
        end
    endtask

    task case_stopped_clock;
        begin
            sync_with(16'h1003);
            slow_clock_run = 1'b0;
            clear_body;
            add_read(SLOW_BASE + 32'h04);
            add_read(FAST_BASE + 32'h04);
            exec_expect(8'h00);
            expect_result(0, 8'h01, 32'd0, "read of clk80 with its clock stopped");
            expect_result(1, 8'h00, 32'h1200_0001, "read of clk120");

            slow_clock_run = 1'b1;
            repeat (20) @(posedge clk_host);
            exec_expect(8'h00);
            expect_result(0, 8'h00, 32'h0800_0001, "read of clk80 with its clock back");
        end
    endtask

    task case_no_target;
        integer k;
        begin
            sync_with(16'h1004);
            clear_body;
            add_read(32'h0003_0000);
            add_read(32'h0000_0124);
            add_read(32'h0000_013C);
            add_read(32'h0000_0040);
            add_read(FAST_BASE + 32'h40);
            add_read(SLOW_BASE + 32'h80);
            add_write(32'h0020_0000, 32'd5);
            add_write(FAST_BASE + 32'hFFFC, 32'd5);
            add_read(32'hFFFF_FFFC);
            exec_expect(8'h00);
            for (k = 0; k < 9; k = k + 1)
                expect_result(k, 8'h02, 32'd0, $sformatf("command %0d", k));
            expect_value(fast_target.writes, 0, "clk120 writes");
        end
    endtask

    // HOST SOFT RESET
    task case_soft_reset;
        reg [15:0] old_epoch;
        reg [31:0] value;
        integer releases;
        begin
            sync_with(16'h3001);
            old_epoch = host_epoch;
            write_register(32'h0000_0010, 32'h0000_000A);
            write_register(FAST_BASE + 32'h14, 32'h0000_5151);
            read_counters;

            releases = host_reset_releases;
            clear_body;
            add_write(32'h0000_000C, 32'h8000_0000);
            send_exec;
            hold_frame(0);
            expect_silence("the EXEC that sets the host soft reset");
            expect_value(host_reset_releases, releases + 1, "host reset releases");

            sync_with(16'h3002);
            expect_value(host_epoch, old_epoch + 16'd1, "epoch after the host soft reset");
            expect_value(host_seq, 16'd1, "next number after the host soft reset");

            // Replay buffer empty, old epoch dead
            clear_body;
            add_write(FAST_BASE + 32'h14, 32'h0000_0BAD);
            build_request(K_EXEC, host_epoch, 16'd0, host_nonce);
            send_frame;
            expect_silence("number 0 right after the reset");
            send_held(0);
            expect_silence("the soft-reset EXEC sent again");
            expect_value(host_reset_releases, releases + 1, "host reset releases after the repeat");

            read_register(32'h0000_0008, value);
            expect_value(value, {16'd0, host_epoch}, "epoch register");
            read_register(32'h0000_0010, value);
            expect_value(value, 32'h0000_000A, "page_select after the host reset");
            read_register(FAST_BASE + 32'h14, value);
            expect_value(value, 32'h0000_5151, "clk120 register 5");
            read_register(32'h0000_000C, value);
            expect_value(value, 32'd0, "reset register");

            read_counters;
            expect_counted(SYNCS, 1, "syncs");
            expect_counted(REQUESTS_DROPPED, 2, "requests_dropped");
            if (counter[FRAMES_RECEIVED] <= counter_before[FRAMES_RECEIVED])
                fail("frames_received did not keep its value through the host reset");
            $display("INFO exec_executed rose by %0d over the snapshot, the soft-reset EXEC and four reads",
                     counter[EXEC_EXECUTED] - counter_before[EXEC_EXECUTED]);
        end
    endtask

    // FRAME FILTERS
    task refresh_ip_checksum;
        begin
            put16(24, 16'h0000);
            put16(24, frame_checksum(14, 20));
        end
    endtask

    task send_stray_sync(input string what);
        begin
            send_frame;
            expect_silence(what);
        end
    endtask

    task case_frame_errors;
        reg got;
        begin
            sync_with(16'h2001);
            read_counters;

            // MAC drops
            clear_body;
            build_request(K_SYNC, 16'd0, 16'd0, 16'h2003);
            send_raw(-1, 32'h0000_0001);
            expect_silence("a frame with a bad FCS");
            send_raw(30, 32'd0);
            expect_silence("a frame with RX_ER");
            frame_length = 50;
            send_raw(-1, 32'd0);
            expect_silence("a 54-byte frame");
            while (frame_length < 1515) begin
                frame[frame_length] = 8'h00;
                frame_length = frame_length + 1;
            end
            send_raw(-1, 32'd0);
            expect_silence("a 1,519-byte frame");

            // 1,518 bytes are taken
            frame_length = 1514;
            send_frame;
            next_frame(ANSWER_CLOCKS, got);
            if (!got)
                fail("no answer to a SYNC in a 1,518-byte frame");
            check_udp_answer;
            check_sync_answer(16'h2003);

            // The UDP checksum is not checked
            build_request(K_SYNC, 16'd0, 16'd0, 16'h200D);
            put16(40, 16'hBEEF);
            send_frame;
            receive_answer("a SYNC with a wrong UDP checksum");
            check_sync_answer(16'h200D);

            // Dispatch drops
            build_request(K_SYNC, 16'd0, 16'd0, 16'h2004);
            put48(0, 48'h02_00_00_00_00_B2);
            send_stray_sync("a frame to another MAC");

            build_request(K_SYNC, 16'd0, 16'd0, 16'h2005);
            frame[25] = frame[25] ^ 8'h01;
            send_stray_sync("a bad IPv4 header checksum");

            build_request(K_SYNC, 16'd0, 16'd0, 16'h2006);
            frame[14] = 8'h46;
            refresh_ip_checksum;
            send_stray_sync("an IPv4 header with options");

            build_request(K_SYNC, 16'd0, 16'd0, 16'h2007);
            put16(20, 16'h2000);
            refresh_ip_checksum;
            send_stray_sync("a first fragment");

            build_request(K_SYNC, 16'd0, 16'd0, 16'h2008);
            put16(20, 16'h0001);
            refresh_ip_checksum;
            send_stray_sync("a later fragment");

            build_request(K_SYNC, 16'd0, 16'd0, 16'h2009);
            put16(36, REGISTER_PORT + 16'd1);
            send_stray_sync("a datagram to another port");

            build_request(K_SYNC, 16'd0, 16'd0, 16'h200A);
            put16(38, 16'd18);
            send_stray_sync("a UDP length that disagrees with IPv4");

            build_request(K_SYNC, 16'd0, 16'd0, 16'h200B);
            put16(16, 16'd400);
            refresh_ip_checksum;
            send_stray_sync("an IPv4 length beyond the frame");

            build_request(K_SYNC, 16'd0, 16'd0, 16'h200C);
            put16(12, 16'h86DD);
            send_stray_sync("an IPv6 ethertype");

            // A damaged EXEC does not take its number
            clear_body;
            add_write(FAST_BASE + 32'h38, 32'h0000_3838);
            build_request(K_EXEC, host_epoch, host_seq, host_nonce);
            send_raw(-1, 32'h8000_0000);
            expect_silence("an EXEC with a bad FCS");
            expect_value(fast_target.writes, 0, "clk120 writes");
            exec_expect(8'h00);
            expect_value(fast_target.writes, 1, "clk120 writes");

            read_counters;
            expect_counted(CRC_ERRORS, 2, "crc_errors");
            expect_counted(FRAMES_DROPPED, 12, "frames_dropped");
            expect_counted(SYNCS, 2, "syncs");
            expect_counted(FRAMES_RECEIVED, 13, "frames_received");
            expect_counted(REQUESTS_DROPPED, 0, "requests_dropped");
        end
    endtask

    // LOAD AND RESETS
    task case_back_to_back;
        begin
            sync_with(16'h2301);

            // Six frames sent back to back, answered in order
            clear_body;
            add_write(FAST_BASE + 32'h3C, 32'h0000_0B0B);
            send_exec;
            hold_frame(0);
            send_held(0);
            send_sync(16'h2302);
            build_arp(48'hFFFF_FFFF_FFFF, 16'd1, BOARD_IP);
            send_frame;
            clear_body;
            add_read(FAST_BASE + 32'h3C);
            build_request(K_EXEC, host_epoch, host_seq + 16'd1, host_nonce);
            send_frame;
            build_echo(16'h0042, 16'd7, 100);
            send_frame;

            receive_answer("the first EXEC");
            check_exec_answer(8'h00);
            keep_answer(0);
            receive_answer("the copy of the first EXEC");
            expect_kept(0, 0, "replay at the minimum gap");
            host_seq = host_seq + 16'd1;
            receive_answer("the SYNC");
            check_sync_answer(16'h2302);
            expect_value(answer_seq, host_seq, "next number of the SYNC answer");
            check_arp_reply;
            receive_answer("the second EXEC");
            check_exec_answer(8'h00);
            expect_result(0, 8'h00, 32'h0000_0B0B, "clk120 register 15");
            check_echo_reply(16'h0042, 16'd7, 100);
            expect_value(fast_target.writes, 1, "clk120 writes");
        end
    endtask

    task case_store_full;
        begin
            sync_with(16'h2401);
            read_counters;

            // Three full frames while a long EXEC holds the store
            clear_body;
            add_block(FAST_BASE, 8'd0);
            add_block(FAST_BASE, 8'd90);
            send_exec;
            build_echo(16'h0001, 16'd1, 1472);
            send_frame;
            build_echo(16'h0001, 16'd2, 1472);
            send_frame;
            build_echo(16'h0001, 16'd3, 1472);
            send_frame;

            receive_answer("the long EXEC");
            check_exec_answer(8'h00);
            expect_value(answer_body, 1392, "answer body length");
            host_seq = host_seq + 16'd1;
            check_echo_reply(16'h0001, 16'd1, 1472);
            expect_silence("echo requests that found the store full");

            read_counters;
            expect_counted(FRAMES_DROPPED, 2, "frames_dropped");
            expect_counted(ICMP_REPLIES, 1, "icmp_replies");
        end
    endtask

    task case_reset_mid_frame;
        reg [15:0] first_epoch;
        reg [31:0] value;
        reg got;
        integer releases;
        begin
            sync_with(16'h2501);
            first_epoch = host_epoch;

            // Host reset while a frame comes in
            releases = host_reset_releases;
            reset_at_rx_byte = 400;
            build_echo(16'h0002, 16'd1, 1000);
            send_frame;
            expect_silence("an echo request cut by a host reset");
            expect_value(host_reset_releases, releases + 1, "host reset releases");
            sync_with(16'h2502);
            expect_value(host_epoch, first_epoch + 16'd1, "epoch after the first reset");
            expect_value(host_seq, 16'd1, "next number after the first reset");

            // Host reset while an answer goes out
            reset_at_tx_byte = 300;
            faults_allowed   = 1'b1;
            clear_body;
            add_block(32'h0000_0000, 8'd0);
            send_exec;
            next_frame(ANSWER_CLOCKS, got);
            if (!got)
                fail("no frame from the EXEC whose answer was cut");
            if (frame_fault != 2 && frame_fault != 4)
                fail($sformatf("the cut answer has fault code %0d and %0d bytes", frame_fault, answer_length));
            faults_allowed = 1'b0;
            expect_value(host_reset_releases, releases + 2, "host reset releases");

            sync_with(16'h2503);
            expect_value(host_epoch, first_epoch + 16'd2, "epoch after the second reset");
            expect_value(host_seq, 16'd1, "next number after the second reset");
            read_register(32'h0000_0000, value);
            expect_value(value, 32'h4154_4353, "board_identity");
        end
    endtask

    task case_host_reset_mid_transfer;
        reg [15:0] first_epoch;
        integer releases;
        begin
            sync_with(16'h2601);
            first_epoch = host_epoch;
            releases = host_reset_releases;

            // The host reset lands while the clk80 bridge waits for a word
            cut_after_reads = slow_target.reads + 2;
            host_cut_armed  = 1'b1;
            clear_body;
            add_block(SLOW_BASE, 8'd8);
            send_exec;
            expect_silence("an EXEC cut by a host reset");
            expect_value(host_reset_releases, releases + 1, "host reset releases");

            // Both bridges answer again
            sync_with(16'h2602);
            expect_value(host_epoch, first_epoch + 16'd1, "epoch after the reset");
            exec_expect(8'h00);
            expect_block(50, 8'h00, 8'd8, 8, 32'h0800_0000, "clk80 block after the reset");
            clear_body;
            add_write(SLOW_BASE + 32'h0C, 32'h0000_8080);
            add_read(SLOW_BASE + 32'h0C);
            add_read(FAST_BASE + 32'h0C);
            exec_expect(8'h00);
            expect_result(1, 8'h00, 32'h0000_8080, "clk80 register 3");
            expect_result(2, 8'h00, 32'h1200_0003, "clk120 register 3");
        end
    endtask

    // RECEIVE CLOCK STOPPED
    // The EXEC that sets the host soft reset reads six registers first, so
    // the reset lands after rgmii_rx_clk has stopped 200 ns past the frame
    // and well before it returns.
    // The clock returns 3 us after the stop in the first round and 10 us
    // after it in the second, and the host sends its SYNC 20 us after it.
    task case_reset_rx_clock_stopped;
        reg [15:0] first_epoch;
        integer round;
        integer k;
        integer releases;
        time    stopped_at;
        begin
            sync_with(16'h2701);
            first_epoch = host_epoch;

            // Some frames through the store first
            for (k = 0; k < 24; k = k + 1) begin
                build_arp(48'hFFFF_FFFF_FFFF, 16'd1, BOARD_IP);
                send_frame;
                check_arp_reply;
            end
            read_counters;

            for (round = 0; round < 2; round = round + 1) begin
                releases = host_reset_releases;
                clear_body;
                for (k = 0; k < 6; k = k + 1)
                    add_read(4 * k);
                add_write(32'h0000_000C, 32'h8000_0000);
                send_exec;
                #104000;
                rx_clock_run = 1'b0;
                stopped_at   = $time;

                k = 0;
                while (host_reset_releases == releases && k < 2000) begin
                    @(posedge clk_host);
                    k = k + 1;
                end
                expect_value(host_reset_releases, releases + 1, "host reset releases");
                expect_value(resets_rx_clock_stopped, round + 1, "host resets with rgmii_rx_clk stopped");

                if ($time - stopped_at > 2500000)
                    fail("the host reset came more than 2.5 us after rgmii_rx_clk stopped");
                while ($time < stopped_at + (round == 0 ? 3000000 : 10000000))
                    @(posedge clk_host);
                rx_clock_run = 1'b1;
                while ($time < stopped_at + 20000000)
                    @(posedge clk_host);
                sync_with(16'h2702 + round);
                expect_value(host_epoch, first_epoch + round + 1, "epoch after the clock returned");
                expect_value(host_seq, 16'd1, "next number after the host soft reset");
            end

            clear_body;
            add_read(32'h0000_0000);
            add_read(FAST_BASE + 32'h08);
            exec_expect(8'h00);
            expect_result(0, 8'h00, 32'h4154_4353, "board_identity");
            expect_result(1, 8'h00, 32'h1200_0002, "clk120 register 2");

            read_counters;
            expect_counted(FRAMES_DROPPED, 0, "frames_dropped");
            expect_counted(CRC_ERRORS, 0, "crc_errors");
        end
    endtask

    // The PHY drives no rgmii_rx_clk until well after it and the host port
    // have left reset (see the bench's main process), so the receive end of
    // the store must be clear before its first clock edge.
    task case_rx_clock_after_phy_reset;
        begin
            repeat (500) @(posedge clk_host);
            expect_value(rgmii_rx_clk, 1'b0, "rgmii_rx_clk before it starts");
            expect_value(host.committed_gray, 8'd0, "committed frames before rgmii_rx_clk starts");
            expect_value(host.receive_mac.write_pointer, 12'd0, "store write pointer before rgmii_rx_clk starts");
            rx_clock_run = 1'b1;

            sync_with(16'h2801);
            expect_value(host_epoch, 16'd1, "epoch after power-up");
            expect_value(host_seq, 16'd1, "next number after power-up");
            clear_body;
            add_read(32'h0000_0000);
            exec_expect(8'h00);
            expect_result(0, 8'h00, 32'h4154_4353, "board_identity");
        end
    endtask

    // PHY PINS
    task case_phy_pins;
        begin
            sync_with(16'h2101);
            board_reset;
            sync_with(16'h2102);
            clear_body;
            add_write(32'h0000_000C, 32'h8000_0000);
            send_exec;
            expect_silence("the EXEC that sets the host soft reset");
            sync_with(16'h2103);
            expect_value(phy_reset_n, 1'b1, "phy_reset_n");
        end
    endtask

    // MODEL TRACES
    // Each case replays the message order of one counterexample of the
    // host-protocol model against the design, with the correct protocol.

    task case_trace_plan;
        reg [15:0] old_epoch;
        reg [31:0] value;
        integer writes;
        begin
            // Command 1 runs, a copy stays in the network
            sync_with(16'h1101);
            old_epoch = host_epoch;
            clear_body;
            add_write(FAST_BASE + 32'h14, 32'hA1A1_0001);
            send_exec;
            hold_frame(0);
            receive_answer("command 1");
            check_exec_answer(8'h00);
            host_seq = host_seq + 16'd1;

            // Command 2 runs
            clear_body;
            add_write(FAST_BASE + 32'h14, 32'hB2B2_0002);
            exec_expect(8'h00);

            board_reset;

            // The copy carries the number the board now expects
            writes = fast_target.writes;
            send_held(0);
            expect_silence("the old copy of command 1 after a board reset");
            expect_value(fast_target.writes, writes, "clk120 writes");
            expect_value(fast_target.registers[5], 32'hB2B2_0002, "clk120 register 5");

            sync_with(16'h1102);
            if (host_epoch == old_epoch)
                fail("the epoch did not change at the board reset");
            expect_value(host_seq, 16'd1, "next number after the board reset");
            read_register(FAST_BASE + 32'h14, value);
            expect_value(value, 32'hB2B2_0002, "clk120 register 5 read by the host");
            read_counters;
            expect_value(counter[REQUESTS_DROPPED], 1, "requests_dropped since configuration");
        end
    endtask

    task case_trace_no_sync;
        reg [15:0] old_epoch;
        begin
            sync_with(16'h2201);
            old_epoch = host_epoch;

            // Command 1 runs, its answer is late and two copies stay behind
            clear_body;
            add_write(FAST_BASE + 32'h18, 32'hC1C1_0001);
            send_exec;
            hold_frame(0);
            receive_answer("command 1");

            board_reset;

            check_exec_answer(8'h00);
            host_seq = host_seq + 16'd1;
            send_held(0);
            expect_silence("a copy of command 1 after the board reset");
            send_held(0);
            expect_silence("another copy of command 1 after the board reset");

            // Command 2 under the old epoch is never answered
            clear_body;
            add_write(FAST_BASE + 32'h18, 32'hC2C2_0002);
            send_exec;
            expect_silence("command 2 under the old epoch");
            send_exec;
            expect_silence("command 2 under the old epoch, sent again");
            expect_value(fast_target.writes, 1, "clk120 writes");

            // The host times out into a SYNC and finishes
            sync_with(16'h2202);
            if (host_epoch == old_epoch)
                fail("the SYNC answer shows the old epoch");
            expect_value(host_seq, 16'd1, "next number after the board reset");
            exec_expect(8'h00);
            expect_result(0, 8'h00, 32'd0, "command 2");
            expect_value(fast_target.registers[6], 32'hC2C2_0002, "clk120 register 6");
            expect_value(fast_target.writes, 2, "clk120 writes");
        end
    endtask

    task case_trace_no_epoch_check;
        reg [15:0] old_epoch;
        integer releases;
        begin
            sync_with(16'h3301);
            old_epoch = host_epoch;
            clear_body;
            add_write(FAST_BASE + 32'h1C, 32'hD1D1_0001);
            send_exec;
            hold_frame(0);
            receive_answer("command 1");
            check_exec_answer(8'h00);
            host_seq = host_seq + 16'd1;

            clear_body;
            add_write(FAST_BASE + 32'h1C, 32'hD2D2_0002);
            exec_expect(8'h00);

            // This time the board reset is the host soft reset
            releases = host_reset_releases;
            clear_body;
            add_write(32'h0000_000C, 32'h8000_0000);
            send_exec;
            expect_silence("the EXEC that sets the host soft reset");
            expect_value(host_reset_releases, releases + 1, "host reset releases");

            send_held(0);
            expect_silence("the stale command 1 with the old epoch");
            expect_value(fast_target.writes, 2, "clk120 writes");
            expect_value(fast_target.registers[7], 32'hD2D2_0002, "clk120 register 7");

            sync_with(16'h3302);
            expect_value(host_epoch, old_epoch + 16'd1, "epoch after the reset");
            expect_value(host_seq, 16'd1, "next number after the reset");
            read_counters;
            expect_value(counter[REQUESTS_DROPPED], 1, "requests_dropped since configuration");
        end
    endtask

    task case_trace_no_answer_tag;
        integer reads;
        begin
            // The first program's command 1 is still in the network when
            // the program restarts
            sync_with(16'h4401);
            clear_body;
            add_read(FAST_BASE + 32'h04);
            build_request(K_EXEC, host_epoch, host_seq, host_nonce);
            hold_frame(0);

            sync_with(16'hB702);
            expect_value(host_seq, 16'd1, "next number seen by the restarted host");

            // The old command runs and its answer carries its own nonce
            send_held(0);
            receive_answer("the first program's command 1");
            expect_value(answer_kind, K_EXEC_ANSWER, "answer kind");
            expect_value(answer_status, 8'h00, "answer status");
            expect_value(answer_epoch, host_epoch, "answer epoch");
            expect_value(answer_seq, 16'd1, "answer number");
            expect_value(answer_nonce, 16'h4401, "answer nonce");
            expect_result(0, 8'h00, 32'h1200_0001, "command 1");
            if (host_accepts())
                fail("the restarted host would take the answer of the first program's command");
            keep_answer(0);

            // The restarted host's command 2 under number 1 gets the
            // stored answer, which its nonce check rejects
            reads = fast_target.reads;
            clear_body;
            add_read(FAST_BASE + 32'h08);
            send_exec;
            receive_answer("the restarted host's command 2 under number 1");
            expect_kept(0, 0, "answer to the restarted host's command 2 under number 1");
            if (host_accepts())
                fail("the restarted host would take the answer of the first program's command");
            expect_value(fast_target.reads, reads, "clk120 reads");

            // Time-out, SYNC, and command 2 under the next number
            sync_with(16'hB703);
            expect_value(host_seq, 16'd2, "next number");
            exec_expect(8'h00);
            expect_result(0, 8'h00, 32'h1200_0002, "command 2");
        end
    endtask

    task case_trace_sync_answer_reused;
        integer reads;
        begin
            // The SYNC answer is duplicated on its way
            send_sync(16'h5501);
            receive_answer("the SYNC");
            check_sync_answer(16'h5501);
            host_epoch = answer_epoch;
            host_seq   = answer_seq;
            host_nonce = 16'h5501;
            keep_answer(0);
            send_sync(16'h5501);
            receive_answer("the duplicated SYNC");
            expect_kept(0, 0, "answer to a duplicated SYNC");

            clear_body;
            add_read(FAST_BASE + 32'h0C);
            exec_expect(8'h00);
            expect_result(0, 8'h00, 32'h1200_0003, "command 1");
            keep_answer(1);

            // A late copy of the SYNC shows the new state and changes nothing
            send_sync(16'h5501);
            receive_answer("a late copy of the SYNC");
            check_sync_answer(16'h5501);
            expect_value(answer_epoch, host_epoch, "epoch");
            expect_value(answer_seq, 16'd2, "next number");

            // A host that adopted the stale copy would send command 2 under
            // number 1 with the same nonce, and gets command 1's answer
            reads = fast_target.reads;
            clear_body;
            add_read(FAST_BASE + 32'h10);
            build_request(K_EXEC, host_epoch, 16'd1, 16'h5501);
            send_frame;
            receive_answer("command 2 under number 1");
            expect_kept(1, 0, "answer to command 2 under number 1");
            expect_value(fast_target.reads, reads, "clk120 reads");
            $display("INFO command 2 under number 1 got command 1's stored answer with the same nonce 0x5501");

            // The host that ignored the copy sends number 2
            exec_expect(8'h00);
            expect_result(0, 8'h00, 32'h1200_0004, "command 2");
        end
    endtask

    task case_trace_epoch_wrap;
        reg [15:0] first_epoch;
        reg [15:0] second_epoch;
        reg [31:0] value;
        integer writes;
        begin
            sync_with(16'h6601);
            first_epoch = host_epoch;
            clear_body;
            add_write(FAST_BASE + 32'h20, 32'hE1E1_0001);
            send_exec;
            hold_frame(0);
            receive_answer("command 1");
            check_exec_answer(8'h00);
            host_seq = host_seq + 16'd1;

            board_reset;
            sync_with(16'h6602);
            second_epoch = host_epoch;
            if (second_epoch == first_epoch)
                fail("the epoch did not change at the first reset");
            read_register(32'h0000_0008, value);
            expect_value(value, {16'd0, second_epoch}, "epoch register after the first reset");

            board_reset;
            sync_with(16'h6603);
            if (host_epoch == second_epoch || host_epoch == first_epoch)
                fail($sformatf("epoch 0x%04h after the second reset repeats an earlier one", host_epoch));
            expect_value(host_seq, 16'd1, "next number after the second reset");
            $display("INFO epochs 0x%04h, 0x%04h, 0x%04h", first_epoch, second_epoch, host_epoch);

            writes = fast_target.writes;
            send_held(0);
            expect_silence("command 1 of the first epoch after two resets");
            expect_value(fast_target.writes, writes, "clk120 writes");
        end
    endtask
