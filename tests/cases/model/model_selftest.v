// Self-test of the reference model against constants of the specification.
module model_selftest;

    sorter_model model ();

    integer errors;
    integer checks;

    task expect_value(input [8*40-1:0] name, input integer actual, input integer wanted);
        begin
            checks = checks + 1;
            if (actual != wanted) begin
                errors = errors + 1;
                $display("model_selftest: %0s is %0h, expected %0h", name, actual, wanted);
            end
        end
    endtask

    // CRC EXAMPLE
    task check_crc;
        integer word;
        reg [15:0] crc;
        begin
            crc = model.crc_step(16'hFFFF, 16'h3100);
            for (word = 2; word <= 52; word = word + 1)
                crc = model.crc_step(crc, 16'h0000);
            expect_value("CRC of 3100 and zeros", {16'd0, crc}, 32'hDF24);
        end
    endtask

    // IDLE FRAMES
    task check_idle;
        integer link, word;
        begin
            for (link = 0; link < 5; link = link + 1)
                for (word = 0; word < 54; word = word + 1)
                    model.frame_in[link][word] = 16'h0000;
            model.locked = 5'b00000;
            model.event_number = 8'd17;
            model.event_valid = 1'b0;
            model.active_page = 1'b0;
            model.run_event;
            for (link = 0; link < 4; link = link + 1) begin
                expect_value("idle word 0", {16'd0, model.frame_out[link][0]}, 32'hC5A3);
                expect_value("idle word 1", {16'd0, model.frame_out[link][1]}, 32'h0080);
                for (word = 2; word <= 52; word = word + 1)
                    expect_value("idle payload word", {16'd0, model.frame_out[link][word]}, 0);
                expect_value("idle CRC", {16'd0, model.frame_out[link][53]}, 32'h53A2);
            end
            for (link = 0; link < 5; link = link + 1)
                expect_value("idle link_error", model.link_error[link], 0);
        end
    endtask

    // CALIBRATION
    task check_calibration;
        begin
            expect_value("511 * 4095 saturates", {18'd0, model.calibrate(9'd511, 12'd4095, 4'd0)}, 16383);
            expect_value("511 * 4095 >> 15", {18'd0, model.calibrate(9'd511, 12'd4095, 4'd15)}, 63);
            expect_value("15 * 1 >> 4", {18'd0, model.calibrate(9'd15, 12'd1, 4'd4)}, 0);
            expect_value("400 * 1 >> 4", {18'd0, model.calibrate(9'd400, 12'd1, 4'd4)}, 25);
            expect_value("171 * 3 >> 9", {18'd0, model.calibrate(9'd171, 12'd3, 4'd9)}, 1);
            expect_value("16383 exactly", {18'd0, model.calibrate(9'd16, 12'd1023, 4'd0)}, 16368);
        end
    endtask

    // BANK MAP
    task check_banks;
        integer rz, phi, row, column, bank;
        integer bins_in_bank [0:15];
        reg [15:0] seen;
        begin
            for (bank = 0; bank < 16; bank = bank + 1)
                bins_in_bank[bank] = 0;
            for (rz = 0; rz < 24; rz = rz + 1)
                for (phi = 0; phi < 12; phi = phi + 1) begin
                    bank = model.bank_of(rz, phi);
                    bins_in_bank[bank] = bins_in_bank[bank] + 1;
                end
            for (bank = 0; bank < 16; bank = bank + 1)
                expect_value("bins in a bank", bins_in_bank[bank], 18);

            for (rz = 0; rz <= 20; rz = rz + 1)
                for (phi = 0; phi <= 8; phi = phi + 1) begin
                    seen = 16'd0;
                    for (row = 0; row < 4; row = row + 1)
                        for (column = 0; column < 4; column = column + 1)
                        begin
                            bank = model.bank_of(rz + row, phi + column);
                            seen[bank] = 1'b1;
                        end
                    expect_value("banks of a 4 by 4 window", {16'd0, seen}, 32'hFFFF);
                end
        end
    endtask

    initial begin
        errors = 0;
        checks = 0;
        check_crc;
        check_idle;
        check_calibration;
        check_banks;
        if (errors != 0)
            $fatal(1, "model_selftest: %0d of %0d checks failed", errors, checks);
        $display("model_selftest: %0d checks passed", checks);
        $finish;
    end

endmodule
