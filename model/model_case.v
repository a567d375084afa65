// Reference model run over one case file, writing its expected-output file.
module model_case;

    sorter_model model ();

    localparam integer TOKEN_CHARS = 64;
    localparam integer PATH_CHARS  = 256;
    localparam integer END_OF_FILE = -1;

    // Blanks are compared by code because Icarus reads "\r" as a plain r.
    localparam integer TAB         = 9;
    localparam integer NEWLINE     = 10;
    localparam integer RETURN      = 13;
    localparam integer SPACE       = 32;

    // FILES
    reg [8*PATH_CHARS-1:0] case_path;
    reg [8*PATH_CHARS-1:0] expected_path;
    integer case_file;
    integer expected_file;

    // TOKENIZER STATE
    reg [8*TOKEN_CHARS-1:0] token;
    integer token_length;  // zero at end of file
    integer token_line;
    reg     token_first;   // token opens its line
    integer line_number;
    reg     line_start;

    // CASE STATE
    integer event_index;
    reg     pending_page;
    reg     last_page;

    task fail(input [8*64-1:0] message);
        begin
            $display("model_case: %0s, line %0d: %0s", case_path, token_line, message);
            $fatal(1, "model_case: case rejected");
        end
    endtask

    // TOKENS
    function is_blank(input integer character);
        is_blank = character == SPACE || character == TAB || character == RETURN || character == NEWLINE;
    endfunction

    task next_token;
        integer character;
        reg done;
        begin
            token = 0;
            token_length = 0;
            token_first = 1'b0;
            done = 1'b0;
            character = $fgetc(case_file);
            while (!done) begin
                if (character == END_OF_FILE) begin
                    done = 1'b1;
                end else if (character == NEWLINE) begin
                    line_number = line_number + 1;
                    line_start = 1'b1;
                    character = $fgetc(case_file);
                end else if (is_blank(character)) begin
                    character = $fgetc(case_file);
                end else if (character == "#") begin
                    while (character != NEWLINE && character != END_OF_FILE)
                        character = $fgetc(case_file);
                end else begin
                    token_first = line_start;
                    token_line = line_number;
                    line_start = 1'b0;
                    while (character != END_OF_FILE && !is_blank(character)) begin
                        if (token_length == TOKEN_CHARS)
                            fail("token too long");
                        token = {token[8*TOKEN_CHARS-9:0], character[7:0]};
                        token_length = token_length + 1;
                        character = $fgetc(case_file);
                    end
                    if (character == NEWLINE) begin
                        line_number = line_number + 1;
                        line_start = 1'b1;
                    end
                    done = 1'b1;
                end
            end
        end
    endtask

    task next_value;
        begin
            next_token;
            if (token_length == 0 || token_first)
                fail("line ends before all its values");
        end
    endtask

    task read_decimal(input integer limit, output integer value);
        integer index, character;
        begin
            next_value;
            if (token_length > 9)
                fail("decimal value too long");
            value = 0;
            for (index = token_length - 1; index >= 0; index = index - 1) begin
                character = {24'd0, token[8 * index +: 8]};
                if (character < "0" || character > "9")
                    fail("not a decimal number");
                value = 10 * value + (character - "0");
            end
            if (value > limit)
                fail("value out of range");
        end
    endtask

    task read_hex(input integer digits, output [63:0] value);
        integer index, character, digit;
        begin
            next_value;
            if (token_length != digits)
                fail("wrong number of hex digits");
            value = 64'd0;
            for (index = token_length - 1; index >= 0; index = index - 1) begin
                character = {24'd0, token[8 * index +: 8]};
                digit = 0;
                if (character >= "0" && character <= "9")
                    digit = character - "0";
                else if (character >= "a" && character <= "f")
                    digit = character - "a" + 10;
                else if (character >= "A" && character <= "F")
                    digit = character - "A" + 10;
                else
                    fail("not a hex number");
                value = {value[59:0], digit[3:0]};
            end
        end
    endtask

    // CASE LINES
    task read_table;
        integer link, page, entry;
        reg [63:0] value;
        begin
            read_decimal(4, link);
            read_decimal(1, page);
            read_decimal(127, entry);
            read_hex(9, value);
            if (value[35:26] != 10'd0)
                fail("reserved entry bits must be zero");

            // The design refuses a write to the active page, so after the
            // first event a case may only write the page no event is using.
            if (event_index > 0 && (page == {31'd0, last_page} || page == {31'd0, pending_page}))
                fail("table write to a page in use");

            model.table_entry[link][page][entry] = value[35:0];
            next_token;
        end
    endtask

    task read_page;
        integer page;
        begin
            read_decimal(1, page);
            pending_page = page[0];
            next_token;
        end
    endtask

    task read_event;
        integer number, valid, link, frame_link, word;
        reg [63:0] value;
        begin
            read_decimal(255, number);
            read_decimal(1, valid);
            read_hex(2, value);
            if (value > 64'h1F)
                fail("lock mask has more than five links");
            model.event_number = number[7:0];
            model.event_valid = valid[0];
            model.locked = value[4:0];

            for (link = 0; link < 5; link = link + 1) begin
                next_token;
                if (token_length == 0 || !token_first || token != "frame")
                    fail("an event needs five frame lines");
                read_decimal(4, frame_link);
                if (frame_link != link)
                    fail("frame lines must come in link order");
                for (word = 0; word < 54; word = word + 1) begin
                    read_hex(4, value);
                    model.frame_in[link][word] = value[15:0];
                end
                if (model.locked[link] && model.frame_in[link][0] != model.MARKER)
                    fail("locked link without the marker in word 0");
            end

            model.active_page = pending_page;
            model.run_event;
            write_event;
            last_page = pending_page;
            event_index = event_index + 1;
            next_token;
        end
    endtask

    // EXPECTED FILE
    task write_count(input [8*16-1:0] name, input integer index, input integer value);
        $fwrite(expected_file, "count %0d %0s %0d %0d\n", event_index, name, index, value);
    endtask

    task write_event;
        integer link, word, bank;
        begin
            for (link = 0; link < 4; link = link + 1) begin
                $fwrite(expected_file, "out %0d %0d", event_index, link);
                for (word = 0; word < 54; word = word + 1)
                    $fwrite(expected_file, " %h", model.frame_out[link][word]);
                $fwrite(expected_file, "\n");
            end

            for (link = 0; link < 5; link = link + 1)
                $fwrite(expected_file, "verdict %0d %0d %0d\n", event_index, link, model.link_good[link]);

            for (link = 0; link < 5; link = link + 1)
                write_count("unmapped", link, model.unmapped[link]);
            for (link = 0; link < 5; link = link + 1)
                write_count("zero_energy", link, model.zero_energy[link]);
            for (bank = 0; bank < 16; bank = bank + 1)
                write_count("overflow", bank, model.overflow[bank]);
            for (bank = 0; bank < 16; bank = bank + 1)
                write_count("crc_skip", bank, model.crc_skip[bank]);
            for (link = 0; link < 5; link = link + 1)
                write_count("link_error", link, model.link_error[link]);
            write_count("truncated", 0, model.truncated);
            write_count("truncated_bins", 0, model.truncated_bins);
        end
    endtask

    // MAIN
    initial begin
        token_line = 0;
        if (!$value$plusargs("case=%s", case_path) || !$value$plusargs("expected=%s", expected_path))
            $fatal(1, "model_case: usage +case=FILE +expected=FILE");

        case_file = $fopen(case_path, "r");
        if (case_file == 0)
            $fatal(1, "model_case: cannot read %0s", case_path);
        expected_file = $fopen(expected_path, "w");
        if (expected_file == 0)
            $fatal(1, "model_case: cannot write %0s", expected_path);
        $fwrite(expected_file, "# generated by the reference model (model/model_case.v) from %0s, do not edit\n", case_path);

        model.clear_tables;
        line_number = 1;
        line_start = 1'b1;
        event_index = 0;
        pending_page = 1'b0;
        last_page = 1'b0;

        next_token;
        while (token_length != 0) begin
            if (!token_first)
                fail("value where a keyword is expected");
            else if (token == "table")
                read_table;
            else if (token == "page")
                read_page;
            else if (token == "event")
                read_event;
            else
                fail("unknown keyword");
        end
        if (event_index == 0)
            fail("no events");

        $fclose(case_file);
        $fclose(expected_file);
        $display("model_case: %0d events from %0s", event_index, case_path);
        $finish;
    end

endmodule
