// Registered and reference link searches on the same inputs, with every output compared on every clock.
module link_search_equivalence (
    input wire        sclk,
    input wire        enable,
    input wire        start,
    input wire        resume,
    input wire [15:0] marks
);

    wire        scan, scan_reference;
    wire [5:0]  scan_address, scan_address_reference;
    wire        found, found_reference;
    wire [5:0]  position, position_reference;
    wire [15:0] chosen, chosen_reference;
    wire        exhausted, exhausted_reference;

    link_search registered (
        .sclk(sclk), .enable(enable), .start(start), .resume(resume),
        .scan(scan), .scan_address(scan_address), .marks(marks),
        .found(found), .position(position), .chosen(chosen), .exhausted(exhausted)
    );

    link_search_reference reference (
        .sclk(sclk), .enable(enable), .start(start), .resume(resume),
        .scan(scan_reference), .scan_address(scan_address_reference), .marks(marks),
        .found(found_reference), .position(position_reference), .chosen(chosen_reference),
        .exhausted(exhausted_reference)
    );

    always @(*) begin
        same_scan:         assert (scan == scan_reference);
        same_scan_address: assert (scan_address == scan_address_reference);
        same_found:        assert (found == found_reference);
        same_position:     assert (position == position_reference);
        same_chosen:       assert (chosen == chosen_reference);
        same_exhausted:    assert (exhausted == exhausted_reference);
    end

endmodule
