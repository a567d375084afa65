// Merge network against a planted copy on the same inputs, with its outputs compared on every clock as their users read them.
module merge_equivalence #(
    parameter LANE_CONTENTS  = 0,   // compare rank 0 entries as the banks read them
    parameter CELLS_SETTLED  = 1,
    parameter VERDICTS_CLEAR = 1,
    parameter PHASE_STEPS    = 0,
    parameter [15:0] BANKS   = 16'hFFFF   // banks whose lane writes are compared
) (
    input wire          clk120,
    input wire          reset120,
    input wire [5:0]    event_phase,
    input wire [7:0]    event_number,
    input wire [4:0]    cell_valid,
    input wire [49:0]   cell_id,
    input wire [69:0]   cell_energy,
    input wire [19:0]   cell_bank,
    input wire [24:0]   cell_row,
    input wire [4:0]    verdict,
    input wire [4:0]    verdict_strobe,
    input wire          reg_request,
    input wire          reg_write,
    input wire [15:0]   reg_address,
    input wire [31:0]   reg_write_data
);

    wire [79:0]   lane_write, lane_write_mutant;
    wire [319:0]  lane_address, lane_address_mutant;
    wire [2319:0] lane_data, lane_data_mutant;
    wire [191:0]  accepted_count, accepted_count_mutant;
    wire [9:0]    link_good, link_good_mutant;
    wire [1:0]    overflow_flag, overflow_flag_mutant;
    wire          reg_ack, reg_ack_mutant;
    wire [31:0]   reg_read_data, reg_read_data_mutant;

    merge_network original (
        .clk120(clk120), .reset120(reset120), .event_phase(event_phase), .event_number(event_number),
        .cell_valid(cell_valid), .cell_id(cell_id), .cell_energy(cell_energy), .cell_bank(cell_bank),
        .cell_row(cell_row), .verdict(verdict), .verdict_strobe(verdict_strobe),
        .lane_write(lane_write), .lane_address(lane_address), .lane_data(lane_data),
        .accepted_count(accepted_count), .link_good(link_good), .overflow_flag(overflow_flag),
        .reg_request(reg_request), .reg_write(reg_write), .reg_address(reg_address),
        .reg_write_data(reg_write_data), .reg_ack(reg_ack), .reg_read_data(reg_read_data)
    );

    merge_network_mutant mutant (
        .clk120(clk120), .reset120(reset120), .event_phase(event_phase), .event_number(event_number),
        .cell_valid(cell_valid), .cell_id(cell_id), .cell_energy(cell_energy), .cell_bank(cell_bank),
        .cell_row(cell_row), .verdict(verdict), .verdict_strobe(verdict_strobe),
        .lane_write(lane_write_mutant), .lane_address(lane_address_mutant), .lane_data(lane_data_mutant),
        .accepted_count(accepted_count_mutant), .link_good(link_good_mutant),
        .overflow_flag(overflow_flag_mutant),
        .reg_request(reg_request), .reg_write(reg_write), .reg_address(reg_address),
        .reg_write_data(reg_write_data), .reg_ack(reg_ack_mutant), .reg_read_data(reg_read_data_mutant)
    );

    // RESET PLAN MONITORS
    // control_copy follows the merge's own control_reset. parity_pending is
    // set from the reset until the first phase 6 after the release, the
    // clocks in which cell_parity still holds its reset value.
    reg       control_copy;
    reg       parity_pending;
    reg [5:0] phase_expected;

    always @(posedge clk120) begin
        control_copy <= reset120;
        if (control_copy)
            parity_pending <= 1'b1;
        else if (event_phase == 6'd6)
            parity_pending <= 1'b0;
        phase_expected <= (reset120 || event_phase == 6'd53) ? 6'd0 : event_phase + 6'd1;
    end

    // ASSUMPTIONS
    generate
        if (CELLS_SETTLED) begin : cells_settled
            // Specification, Unit interfaces (Unpacker to merge) and Reset plan: slot s reaches the merge at phase s + 6 of a valid event
            always @(*)
                no_cell_before_phase_6: assume (!parity_pending || event_phase == 6'd6 || cell_valid == 5'd0);
        end
        if (VERDICTS_CLEAR) begin : verdicts_clear
            // Specification, Reset plan and Unit interfaces (Link receiver to unpacker): the pending verdict is reset with the merge
            always @(*)
                no_verdict_before_phase_6: assume (!parity_pending || event_phase != 6'd1 || (verdict & verdict_strobe) == 5'd0);
        end
        if (PHASE_STEPS) begin : phase_steps
            // Specification, Event schedule: the phase is 0 after a reset, then steps by one or starts a new event at 0
            always @(*)
                phase_steps_by_one: assume (event_phase == phase_expected || event_phase == 6'd0);
        end
    endgenerate

    // EVENT STATE
    always @(*) begin
        same_accepted_count: assert (accepted_count == accepted_count_mutant);
        same_link_good:      assert (link_good == link_good_mutant);
        same_overflow_flag:  assert (overflow_flag == overflow_flag_mutant);
        same_reg_ack:        assert (reg_ack == reg_ack_mutant);
        same_reg_read_data:  assert (reg_read_data == reg_read_data_mutant);
    end

    // LANE WRITES
    // A burst lane takes its address and data only with a write, so both are
    // compared under the write enable alone. With LANE_CONTENTS set, writes
    // to rank 0 (lane 0, entry 0 of either parity) are compared as the bank
    // reads them instead. Such an entry may differ between the copies only
    // while the accepted count of its bank and parity is zero, because the
    // bank reads ranks below that count alone.
    wire [79:0] lane_agrees;
    wire [31:0] rank_0_agrees;  // bank b, parity p at [2b+p]

    genvar lane;
    genvar parity;
    generate
        for (lane = 0; lane < 80; lane = lane + 1) begin : lanes
            wire [3:0]  address        = lane_address[4*lane +: 4];
            wire [3:0]  address_mutant = lane_address_mutant[4*lane +: 4];
            wire        rank_0         = LANE_CONTENTS && lane % 5 == 0 && address[2:0] == 3'd0;
            wire        rank_0_mutant  = LANE_CONTENTS && lane % 5 == 0 && address_mutant[2:0] == 3'd0;
            wire        write          = lane_write[lane] && !rank_0;
            wire        write_mutant   = lane_write_mutant[lane] && !rank_0_mutant;

            assign lane_agrees[lane] = !BANKS[lane / 5] || write == write_mutant
                && (!write || (address == address_mutant
                               && lane_data[29*lane +: 29] == lane_data_mutant[29*lane +: 29]));

            if (LANE_CONTENTS && lane % 5 == 0) begin : first_lane
                localparam integer BANK = lane / 5;

                for (parity = 0; parity < 2; parity = parity + 1) begin : parities
                    wire written        = lane_write[lane] && rank_0 && address[3] == parity;
                    wire written_mutant = lane_write_mutant[lane] && rank_0_mutant && address_mutant[3] == parity;
                    reg  differs;

                    // Set once only one copy writes the entry or both write
                    // different data, cleared when both write the same data
                    always @(posedge clk120)
                        if (written || written_mutant)
                            differs <= !(written && written_mutant
                                         && lane_data[29*lane +: 29] == lane_data_mutant[29*lane +: 29]);

                    assign rank_0_agrees[2*BANK + parity] = !BANKS[BANK]
                        || !differs || accepted_count[12*BANK + 6*parity +: 6] == 6'd0;
                end
            end else if (lane % 5 == 0) begin : every_write
                assign rank_0_agrees[2*(lane / 5) +: 2] = 2'b11;
            end
        end
    endgenerate

    always @(*) begin
        same_lane_writes: assert (&lane_agrees);
        rank_0_read_agrees: assert (&rank_0_agrees);
    end

endmodule
