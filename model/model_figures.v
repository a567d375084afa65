// Reference model run over generated events, printing truncation and overflow figures.
module model_figures;

    sorter_model model ();

    localparam integer POSITIONS = 255;  // slot * 5 + link
    localparam integer ORBIT_EVENTS = 198;
    localparam [31:0] DEFAULT_SEED = 32'h2545F491;

    // SETTINGS
    integer events;
    integer fill_percent;
    integer hot_percent;
    integer cluster_cells;
    reg [8*16-1:0] shape;                // window or bank
    reg bank_shape;
    reg [31:0] seed;
    reg [8*256-1:0] report_path;
    integer report_file;

    // GENERATOR
    reg [31:0] state;
    integer position_order [0:POSITIONS-1];

    // TOTALS
    integer event_index;
    integer orbit_position;
    integer total_cells;
    integer total_kept;
    integer total_sent;
    integer max_kept;
    integer truncated_events;
    integer overflow_events;
    integer overflow_drops;
    integer hot_events;

    // xorshift32 with shifts 13, 17 and 5
    task draw(input integer range, output integer value);
        begin
            state = state ^ (state << 13);
            state = state ^ (state >> 17);
            state = state ^ (state << 5);
            value = state % range;
        end
    endtask

    // The cell is given address slot on its link, and that table entry is
    // rewritten to the chosen bin, so any link can reach any bin.
    task place_cell(input integer link, input integer slot, input integer bin);
        integer raw, rz, phi;
        begin
            draw(511, raw);
            raw = raw + 1;
            rz = bin / 12;
            phi = bin % 12;
            model.table_entry[link][0][slot] = {10'd0, 4'd0, 12'd1, 1'b1, phi[3:0], rz[4:0]};
            model.frame_in[link][slot + 2] = {slot[6:0], raw[8:0]};
        end
    endtask

    task build_event;
        integer link, slot, word, position, pick, swap, chance, bin, rz, phi, row, column;
        begin
            for (link = 0; link < 5; link = link + 1)
                for (word = 2; word <= 52; word = word + 1)
                    model.frame_in[link][word] = 16'h0000;

            // background
            for (position = 0; position < POSITIONS; position = position + 1) begin
                draw(100, chance);
                if (chance < fill_percent) begin
                    draw(288, bin);
                    place_cell(position % 5, position / 5, bin);
                end
            end

            // hot cluster on distinct positions, replacing the background
            draw(100, chance);
            if (chance < hot_percent) begin
                hot_events = hot_events + 1;
                draw(bank_shape ? 4 : 22, rz);
                draw(bank_shape ? 4 : 10, phi);
                for (position = 0; position < POSITIONS; position = position + 1)
                    position_order[position] = position;
                for (pick = 0; pick < cluster_cells; pick = pick + 1) begin
                    draw(POSITIONS - pick, swap);
                    swap = swap + pick;
                    position = position_order[swap];
                    position_order[swap] = position_order[pick];
                    position_order[pick] = position;
                    // A bank holds every fourth row and column, so a hot bank
                    // spreads its cells over 6 by 3 bins.
                    if (bank_shape) begin
                        draw(6, row);
                        draw(3, column);
                        place_cell(position % 5, position / 5, 12 * (rz + 4 * row) + phi + 4 * column);
                    end else begin
                        draw(3, row);
                        draw(3, column);
                        place_cell(position % 5, position / 5, 12 * (rz + row) + phi + column);
                    end
                end
            end

            for (link = 0; link < 5; link = link + 1) begin
                model.frame_in[link][0] = model.MARKER;
                model.frame_in[link][1] = {model.event_number, 8'h00};
                model.frame_in[link][53] = model.input_crc(link);
            end
        end
    endtask

    task print_line(input [8*40-1:0] name, input real value, input integer decimals);
        begin
            if (decimals == 0) begin
                $display("%0s %0.0f", name, value);
                $fdisplay(report_file, "%0s %0.0f", name, value);
            end else if (decimals == 6) begin
                $display("%0s %0.6f", name, value);
                $fdisplay(report_file, "%0s %0.6f", name, value);
            end else begin
                $display("%0s %0.4f", name, value);
                $fdisplay(report_file, "%0s %0.4f", name, value);
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("events=%d", events))
            events = 100000;
        if (!$value$plusargs("fill=%d", fill_percent))
            fill_percent = 50;
        if (!$value$plusargs("hot=%d", hot_percent))
            hot_percent = 10;
        if (!$value$plusargs("cluster=%d", cluster_cells))
            cluster_cells = 40;
        if (!$value$plusargs("seed=%h", seed))
            seed = DEFAULT_SEED;
        if (!$value$plusargs("shape=%s", shape))
            shape = "window";
        bank_shape = shape == "bank";
        if (!$value$plusargs("report=%s", report_path))
            $fatal(1, "model_figures: usage +report=FILE [+events=N +fill=PERCENT +hot=PERCENT +cluster=N +shape=window|bank +seed=HEX]");
        if (events < 1 || fill_percent < 0 || fill_percent > 100 || hot_percent < 0 || hot_percent > 100
            || cluster_cells < 0 || cluster_cells > POSITIONS || seed == 32'd0
            || (shape != "window" && shape != "bank"))
            $fatal(1, "model_figures: setting out of range");
        report_file = $fopen(report_path, "w");
        if (report_file == 0)
            $fatal(1, "model_figures: cannot write %0s", report_path);

        // every link locked and good, unit calibration on page 0
        model.clear_tables;
        model.locked = 5'b11111;
        model.event_valid = 1'b1;
        model.active_page = 1'b0;
        state = seed;

        total_cells = 0;
        total_kept = 0;
        total_sent = 0;
        max_kept = 0;
        truncated_events = 0;
        overflow_events = 0;
        overflow_drops = 0;
        hot_events = 0;

        for (event_index = 0; event_index < events; event_index = event_index + 1) begin
            orbit_position = event_index % ORBIT_EVENTS;
            model.event_number = orbit_position[7:0];
            build_event;
            model.run_event;
            if (model.link_good != 5'b11111)
                $fatal(1, "model_figures: generated event %0d has a link error", event_index);

            total_cells = total_cells + model.cells_merged;
            total_kept = total_kept + model.cells_kept;
            total_sent = total_sent + model.cells_sent;
            if (model.cells_kept > max_kept)
                max_kept = model.cells_kept;
            truncated_events = truncated_events + model.truncated;
            overflow_drops = overflow_drops + model.overflow_total;
            if (model.overflow_total != 0)
                overflow_events = overflow_events + 1;
        end

        $display("occupancy: each of the 255 slots holds a cell with probability %0d percent, bin uniform", fill_percent);
        $display("over the 288 bins, energy uniform 1 to 511. In %0d percent of events a hot cluster of", hot_percent);
        if (bank_shape)
            $display("%0d cells lands in the 18 bins of one bank drawn uniformly, on slots drawn without repeat", cluster_cells);
        else
            $display("%0d cells lands in a 3 by 3 bin window placed uniformly, on slots drawn without repeat", cluster_cells);
        $display("that replace the background there. xorshift32 (13, 17, 5), seed %h.", seed);
        $fdisplay(report_file, "fill_percent %0d", fill_percent);
        $fdisplay(report_file, "hot_percent %0d", hot_percent);
        $fdisplay(report_file, "cluster_cells %0d", cluster_cells);
        $fdisplay(report_file, "shape %0s", bank_shape ? "bank" : "window");
        $fdisplay(report_file, "seed %h", seed);
        print_line("events", events, 0);
        print_line("hot_events", hot_events, 0);
        print_line("mean_cells", 1.0 * total_cells / events, 4);
        print_line("truncated_fraction", 1.0 * truncated_events / events, 4);
        print_line("truncation_efficiency", (total_kept == 0) ? 1.0 : 1.0 * total_sent / total_kept, 4);
        print_line("overflow_drops_per_event", 1.0 * overflow_drops / events, 4);
        print_line("overflow_fraction", 1.0 * overflow_events / events, 4);
        print_line("drop_fraction_of_cells", (total_cells == 0) ? 0.0 : 1.0 * overflow_drops / total_cells, 6);
        print_line("mean_kept_cells", 1.0 * total_kept / events, 4);
        print_line("max_kept_cells", max_kept, 0);
        print_line("mean_sent_cells", 1.0 * total_sent / events, 4);
        $fclose(report_file);
        $finish;
    end

endmodule
