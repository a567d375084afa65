// Asserts the schedule of every RAM that is written in one clock and read in another.
`timescale 1ps/1ps

// Every probe is an absolute name in the design, so a probe that moves stops
// the build rather than leaving a check without reads.
`define RAM_DUT tb_top.dut

module ram_crossings;

    localparam real CLOCK = 25000.0 / 3.0;     // ps, one clk120 clock
    localparam real NEVER = -1.0e15;

    // MARGINS
    // Each read must follow the last write to its address by at least the
    // margin and by at most the age, in ps. The age rejects data left from an
    // earlier use of the address, which a read that came too late or too
    // early would take.
    //
    // Burst buffers: three clk120 clocks (25.0 ns) from the last lane write,
    // as the specification derives under Crossings. 50 ps are taken off
    // because the bench's clk_bx jitter moves a clk120 edge against a clk80
    // edge one crossing later by up to 30 ps. The age is counted from the
    // window's first read, which its event's writes precede by 3 to 53 clk120
    // clocks and the previous event of that parity by 111 or more, so 81
    // clocks separates the two.
    real burst_margin = 3.0 * CLOCK - 50.0;
    real burst_age = 81.0 * CLOCK;

    // Block-RAM copies: four clk120 clocks (33.3 ns) from the last write, as
    // the specification derives under Crossings, less the same 50 ps. An
    // event writes its slot in window clocks 3 to 38 (up to phase 121) and
    // the formatter reads it by phase 148, while the slot's previous event
    // wrote it 162 clocks earlier, so the age is two events (108 clocks).
    real copy_margin = 4.0 * CLOCK - 50.0;
    real copy_age = 108.0 * CLOCK;

    // Elastic FIFOs: the read trails the write of its own word by 2 to 15
    // clocks, and the entry must hold the word of the read's phase.
    real elastic_margin = 2.0 * CLOCK;
    real elastic_age = 15.0 * CLOCK;

    // TX FIFOs: read 2 clocks after write, less 1.33 ns of PLL output skew
    // because the two rising edges come from different PLL outputs. An entry
    // is written again 16 clocks later, so the read must leave a clock to
    // that write, as the elastic FIFO does.
    real tx_margin = 2.0 * CLOCK - 1330.0;
    real tx_age = 15.0 * CLOCK;

    // Spy rings: no figure is given. The host reads a ring only once it has
    // stopped, and the stop reaches clk_host through a two-flop synchronizer,
    // so the last write to a word must precede the request by two clk_host
    // clocks (16 ns) and no write may land before the answer.
    real spy_margin = 16000.0;

    // PLANTED FAULT
    // +ram_plant=NAME raises the margin of one crossing above its age, which
    // no read can meet, to show that its check fails.
    string plant;

    initial begin
        if (!$value$plusargs("ram_plant=%s", plant))
            plant = "";
        if (plant == "burst")
            burst_margin = 2.0 * burst_age;
        else if (plant == "copy")
            copy_margin = 2.0 * copy_age;
        else if (plant == "elastic")
            elastic_margin = 2.0 * elastic_age;
        else if (plant == "tx")
            tx_margin = 2.0 * tx_age;
        else if (plant == "spy")
            spy_margin = 1.0e12;
        else if (plant != "")
            $fatal(1, "+ram_plant=%0s names no RAM crossing", plant);
        if (plant != "")
            $display("RAM crossing %0s planted with a margin it cannot meet", plant);
    end

    // STEADY SCHEDULE
    // A reset or a jump of the event phase voids the events in flight, so
    // the pipeline crossings rest for 200 clk120 clocks after either.
    reg [5:0] phase_last;
    integer   quiet;
    wire      steady = !`RAM_DUT.clk80_reset && !`RAM_DUT.clk120_reset && quiet >= 200
                       && `RAM_DUT.event_phase == (phase_last == 6'd53 ? 6'd0 : phase_last + 6'd1);

    initial quiet = 0;

    always @(posedge `RAM_DUT.clk120) begin
        phase_last <= `RAM_DUT.event_phase;
        if (`RAM_DUT.clk120_reset || `RAM_DUT.clk80_reset || `RAM_DUT.resync
            || `RAM_DUT.event_phase != (phase_last == 6'd53 ? 6'd0 : phase_last + 6'd1))
            quiet <= 0;
        else if (quiet < 200)
            quiet <= quiet + 1;
    end

    // RESULTS
    // One line per crossing at the end: reads checked, faults, least margin
    // and greatest age seen.
    integer reads [0:4];
    integer faults [0:4];
    real    least [0:4];
    real    oldest [0:4];

    integer index;
    initial
        for (index = 0; index < 5; index = index + 1) begin
            reads[index] = 0;
            faults[index] = 0;
            least[index] = 1.0e15;
            oldest[index] = 0.0;
        end

    function string crossing_name(input integer crossing);
        case (crossing)
            0:       crossing_name = "burst buffer";
            1:       crossing_name = "block-RAM copy";
            2:       crossing_name = "elastic FIFO";
            3:       crossing_name = "TX FIFO";
            default: crossing_name = "spy ring";
        endcase
    endfunction

    task judge(input integer crossing, input real margin, input real age, input real least_margin,
               input real greatest_age, input string where);
        begin
            reads[crossing] = reads[crossing] + 1;
            if (margin < least[crossing])
                least[crossing] = margin;
            if (age > oldest[crossing])
                oldest[crossing] = age;
            if (margin < least_margin || age > greatest_age) begin
                faults[crossing] = faults[crossing] + 1;
                tb_top.check(1'b0, $sformatf("%0s %0s read %0.3f ns after its last write (%0.3f ns and age %0.3f ns allowed)",
                                             crossing_name(crossing), where, margin / 1000.0,
                                             least_margin / 1000.0, greatest_age / 1000.0));
            end
        end
    endtask

    // BURST BUFFERS
    // A bank takes rank k in window clock k from lane k mod 5 at entry
    // {parity, k div 5}, at the clk80 edge that ends the window clock.
    real burst_written [0:16*5*16-1];
    real window_read [0:15];

    genvar bank, lane;
    generate
        for (bank = 0; bank < 16; bank = bank + 1) begin : burst
            initial window_read[bank] = NEVER;

            for (lane = 0; lane < 5; lane = lane + 1) begin : lanes
                initial
                    for (integer entry = 0; entry < 16; entry = entry + 1)
                        burst_written[80*bank + 16*lane + entry] = NEVER;

                always @(posedge `RAM_DUT.banks[bank].inserter.lanes[lane].buffer.clk120)
                    if (`RAM_DUT.banks[bank].inserter.lanes[lane].buffer.write)
                        burst_written[80*bank + 16*lane
                                      + {28'd0, `RAM_DUT.banks[bank].inserter.lanes[lane].buffer.write_address}] = $realtime;
            end

            always @(posedge `RAM_DUT.banks[bank].inserter.clk80) begin : burst_read
                reg     taken;
                reg     first;
                integer address;
                real    now;
                taken = steady && !`RAM_DUT.banks[bank].inserter.reset80 && `RAM_DUT.banks[bank].inserter.rank_valid;
                first = `RAM_DUT.banks[bank].inserter.window_start;
                address = 80*bank + 16*`RAM_DUT.banks[bank].inserter.rank_lane
                          + {28'd0, `RAM_DUT.banks[bank].inserter.window_parity, `RAM_DUT.banks[bank].inserter.rank_entry};
                now = $realtime;

                // Writes at this same instant are recorded first
                #1;
                if (first)
                    window_read[bank] = now;
                if (taken)
                    judge(0, now - burst_written[address], window_read[bank] - burst_written[address],
                          burst_margin, burst_age, $sformatf("bank %0d lane %0d entry %0d", bank,
                                                             (address / 16) % 5, address % 16));
            end
        end
    endgenerate

    // BLOCK-RAM COPIES
    // The formatter's list read of a valid frame, at the clk120 edge where
    // the block RAM registers the row.
    real copy_written [0:16*128-1];

    generate
        for (bank = 0; bank < 16; bank = bank + 1) begin : copies
            initial
                for (integer row = 0; row < 128; row = row + 1)
                    copy_written[128*bank + row] = NEVER;

            always @(posedge `RAM_DUT.banks[bank].inserter.copy.clk80)
                if (`RAM_DUT.banks[bank].inserter.copy.write)
                    copy_written[128*bank + {25'd0, `RAM_DUT.banks[bank].inserter.copy.write_address}] = $realtime;

            always @(posedge `RAM_DUT.banks[bank].inserter.copy.clk120) begin : copy_read
                reg     taken;
                integer address;
                real    now;
                taken = steady && `RAM_DUT.formatter.banks[bank].reader.issued && `RAM_DUT.formatter.captured_valid;
                address = 128*bank + {25'd0, `RAM_DUT.banks[bank].inserter.copy.read_address};
                now = $realtime;
                #1;
                if (taken)
                    judge(1, now - copy_written[address], now - copy_written[address], copy_margin, copy_age,
                          $sformatf("bank %0d slot %0d row %0d", bank, (address % 128) / 32, address % 32));
            end
        end
    endgenerate

    // ELASTIC FIFOS
    // Word w is read one clock ahead of phase w from the half chosen at word
    // 0. Only entries written while the link was locked are checked, and only
    // while the board is synchronized. When the grid moves against the links
    // a read can leave its window, which the receiver's tag check turns into
    // a link error. A read outside its window therefore fails only in a frame
    // that the receiver passes as good, judged at its verdict strobe.
    real    elastic_written [0:5*32-1];
    integer elastic_word [0:5*32-1];
    integer elastic_excused;

    initial elastic_excused = 0;

    genvar link;
    generate
        for (link = 0; link < 5; link = link + 1) begin : elastic
            integer frame_faults;
            integer last_faults;
            string  frame_fault;
            string  last_fault;

            initial begin
                for (integer entry = 0; entry < 32; entry = entry + 1) begin
                    elastic_written[32*link + entry] = NEVER;
                    elastic_word[32*link + entry] = -1;
                end
                frame_faults = 0;
                last_faults = 0;
            end

            always @(posedge `RAM_DUT.input_links[link].receiver.fifo.sclk) begin : elastic_write
                reg [4:0]  address;
                reg [18:0] data;
                address = `RAM_DUT.input_links[link].receiver.fifo.write_address;
                data = `RAM_DUT.input_links[link].receiver.fifo.write_data;
                elastic_written[32*link + {27'd0, address}] = $realtime;
                elastic_word[32*link + {27'd0, address}] = {26'd0, data[17:16], address[3:0]};
            end

            always @(posedge `RAM_DUT.input_links[link].receiver.read.clk120) begin : elastic_read
                reg     taken;
                reg     strobe;
                reg     good;
                integer address;
                integer phase;
                real    now;
                real    margin;
                taken = steady && `RAM_DUT.event_valid && !`RAM_DUT.input_links[link].receiver.read.blocked
                        && `RAM_DUT.input_links[link].receiver.read.entry_locked;
                strobe = `RAM_DUT.input_links[link].receiver.read.verdict_strobe;
                good = `RAM_DUT.input_links[link].receiver.read.verdict;
                address = 32*link + {27'd0, `RAM_DUT.input_links[link].receiver.read.pick_odd,
                                     `RAM_DUT.input_links[link].receiver.read.fifo_address};
                phase = {26'd0, `RAM_DUT.input_links[link].receiver.read.next_phase};
                now = $realtime;
                #1;

                // A reset or a jump voids the frames in flight
                if (!steady) begin
                    frame_faults = 0;
                    last_faults = 0;
                end

                // Verdict of the frame before the one being read
                if (strobe && last_faults > 0) begin
                    if (good) begin
                        faults[2] = faults[2] + last_faults;
                        tb_top.check(1'b0, $sformatf("elastic FIFO link %0d: %0d reads of a frame passed as good left their window, the first %0s",
                                                     link, last_faults, last_fault));
                    end else begin
                        elastic_excused = elastic_excused + last_faults;
                    end
                    last_faults = 0;
                end
                if (phase == 0) begin
                    last_faults = frame_faults;
                    last_fault = frame_fault;
                    frame_faults = 0;
                end

                if (taken) begin
                    margin = now - elastic_written[address];
                    reads[2] = reads[2] + 1;
                    if (margin < least[2])
                        least[2] = margin;
                    if (margin > oldest[2])
                        oldest[2] = margin;
                    if (margin < elastic_margin || margin > elastic_age || elastic_word[address] != phase) begin
                        if (frame_faults == 0)
                            frame_fault = $sformatf("word %0d read %0.3f ns after the write of word %0d", phase,
                                                    margin / 1000.0, elastic_word[address]);
                        frame_faults = frame_faults + 1;
                    end
                end
            end
        end
    endgenerate

    // TX FIFOS
    // The entry goes straight to the output gearing, which registers it on
    // the rising SCLK edge.
    real tx_written [0:4*16-1];

    generate
        for (link = 0; link < 4; link = link + 1) begin : tx
            if (link < 2) begin : left_side
                initial
                    for (integer entry = 0; entry < 16; entry = entry + 1)
                        tx_written[16*link + entry] = NEVER;

                always @(posedge `RAM_DUT.formatter.links[link].left_side.fifo.clk120)
                    tx_written[16*link + {28'd0, `RAM_DUT.formatter.links[link].left_side.fifo.write_pointer}] = $realtime;

                always @(posedge `RAM_DUT.formatter.links[link].left_side.fifo.sclk) begin : tx_read
                    reg     taken;
                    integer address;
                    real    now;
                    taken = steady && `RAM_DUT.formatter.links[link].left_side.fifo.aligned
                            && !`RAM_DUT.formatter.links[link].left_side.fifo.sclk_reset;
                    address = 16*link + {28'd0, `RAM_DUT.formatter.links[link].left_side.fifo.read_pointer};
                    now = $realtime;
                    #1;
                    if (taken)
                        judge(3, now - tx_written[address], now - tx_written[address], tx_margin, tx_age,
                              $sformatf("link %0d entry %0d", link, address % 16));
                end
            end else begin : right_side
                initial
                    for (integer entry = 0; entry < 16; entry = entry + 1)
                        tx_written[16*link + entry] = NEVER;

                always @(posedge `RAM_DUT.formatter.links[link].right_side.fifo.clk120)
                    tx_written[16*link + {28'd0, `RAM_DUT.formatter.links[link].right_side.fifo.write_pointer}] = $realtime;

                always @(posedge `RAM_DUT.formatter.links[link].right_side.fifo.sclk) begin : tx_read
                    reg     taken;
                    integer address;
                    real    now;
                    taken = steady && `RAM_DUT.formatter.links[link].right_side.fifo.aligned
                            && !`RAM_DUT.formatter.links[link].right_side.fifo.sclk_reset;
                    address = 16*link + {28'd0, `RAM_DUT.formatter.links[link].right_side.fifo.read_pointer};
                    now = $realtime;
                    #1;
                    if (taken)
                        judge(3, now - tx_written[address], now - tx_written[address], tx_margin, tx_age,
                              $sformatf("link %0d entry %0d", link, address % 16));
                end
            end
        end
    endgenerate

    // SPY RINGS
    // Rings 0 to 4 take the input links and 5 to 8 the output links. Each
    // has six blocks of 1,024 words, written in pairs.
    real spy_written [0:9*6*1024-1];

    task spy_write(input integer ring, input reg [5:0] low, input reg [5:0] high, input reg [8:0] line);
        integer block;
        begin
            for (block = 0; block < 6; block = block + 1) begin
                if (low[block])
                    spy_written[6144*ring + 1024*block + 2*line] = $realtime;
                if (high[block])
                    spy_written[6144*ring + 1024*block + 2*line + 1] = $realtime;
            end
        end
    endtask

    initial
        for (integer word = 0; word < 9*6*1024; word = word + 1)
            spy_written[word] = NEVER;

    genvar ring;
    generate
        for (ring = 0; ring < 5; ring = ring + 1) begin : input_rings
            always @(posedge `RAM_DUT.spies.inputs.rings[ring].ring.clk120)
                spy_write(ring, `RAM_DUT.spies.inputs.rings[ring].ring.write_low,
                          `RAM_DUT.spies.inputs.rings[ring].ring.write_high,
                          `RAM_DUT.spies.inputs.rings[ring].ring.write_line);
        end
        for (ring = 0; ring < 4; ring = ring + 1) begin : output_rings
            always @(posedge `RAM_DUT.spies.outputs.rings[ring].ring.clk120)
                spy_write(5 + ring, `RAM_DUT.spies.outputs.rings[ring].ring.write_low,
                          `RAM_DUT.spies.outputs.rings[ring].ring.write_high,
                          `RAM_DUT.spies.outputs.rings[ring].ring.write_line);
        end
    endgenerate

    // A read runs from the request to the answer with its address held. A
    // word outside the rings is not answered and is not checked.
    real    spy_request_time;
    integer spy_address;

    always @(posedge `RAM_DUT.spies.read.clk_host) begin : spy_read
        reg        request;
        reg        answer;
        reg [19:0] address;
        real       now;
        request = `RAM_DUT.spies.read.spy_request && !`RAM_DUT.spies.read.spy_write;
        answer = `RAM_DUT.spies.read.spy_ack && spy_address >= 0;
        address = `RAM_DUT.spies.read.spy_address;
        now = $realtime;
        #1;
        if (request) begin
            spy_request_time = now;
            spy_address = (address[19:15] < 5'd9 && address[14:12] < 3'd6)
                          ? 6144 * {27'd0, address[19:15]} + 1024 * {29'd0, address[14:12]} + {22'd0, address[11:2]} : -1;
        end else if (answer) begin
            judge(4, spy_request_time - spy_written[spy_address], now - spy_written[spy_address], spy_margin,
                  1.0e15, $sformatf("%0d word %0d", spy_address / 6144, spy_address % 6144));
            spy_address = -1;
        end
    end

    initial spy_address = -1;

    // SUMMARY
    // The closing line of tb_top has been printed by now. A crossing that
    // was never read in a run that drives the design prints a failure and a
    // new closing line, which the runner takes as the last one.
    integer unread;

    final begin
        for (index = 0; index < 5; index = index + 1)
            if (reads[index] > 0)
                $display("RAM crossing %0s: %0d reads, %0d faults, least margin %0.3f ns, greatest age %0.3f ns",
                         crossing_name(index), reads[index], faults[index], least[index] / 1000.0,
                         oldest[index] / 1000.0);
            else
                $display("RAM crossing %0s: no read", crossing_name(index));
        if (elastic_excused > 0)
            $display("RAM crossing elastic FIFO: %0d reads outside their window in frames the receiver rejected",
                     elastic_excused);
        unread = 0;
        if (!tb_top.selftest)
            for (index = 0; index < 5; index = index + 1)
                if (reads[index] == 0 && (index < 4 || tb_top.scenario == "spy_trigger")) begin
                    $display("FAIL the %0s crossing was never read", crossing_name(index));
                    unread = unread + 1;
                end
        if (unread > 0)
            $display("%0d passed, %0d failed", tb_top.passed, tb_top.failed + unread);
    end

endmodule

`undef RAM_DUT
