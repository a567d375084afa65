// Input and output spy memories with their trigger, written at clk120 and read at clk_host.
module spy #(
    parameter [15:0] BASE = 16'h4000
) (
    input  wire         clk120,
    input  wire         clk120_reset,

    // EVENT SCHEDULE
    input  wire [5:0]   event_phase,
    input  wire [7:0]   event_number,
    input  wire         event_valid,

    // INPUT LINKS
    input  wire [79:0]  link_word,          // link l in bits 16l+15 to 16l
    input  wire [4:0]   link_word_valid,
    input  wire [4:0]   verdict,
    input  wire         verdict_strobe,

    // MERGE AND FORMATTER
    input  wire [1:0]   overflow_flag,      // parity p at [p]
    input  wire [63:0]  frame_word,         // output link l in bits 16l+15 to 16l
    input  wire         frame_start,
    input  wire [3:0]   frame_idle,

    // CONFIGURATION (clk_host, quasi-static)
    input  wire [6:0]   spy_k,

    // CLK120 REGISTER BUS
    input  wire         reg_request,
    input  wire         reg_write,
    input  wire [15:0]  reg_address,
    input  wire [31:0]  reg_write_data,
    output wire         reg_ack,
    output wire [31:0]  reg_read_data,

    // SPY WINDOW (clk_host)
    input  wire         clk_host,
    input  wire         host_reset,
    input  wire         spy_request,
    input  wire         spy_write,
    input  wire [19:0]  spy_address,
    output wire         spy_ack,
    output wire [31:0]  spy_read_data
);

    // CONTROL
    wire       input_run;
    wire [7:0] previous_number;
    wire       previous_valid;
    wire       input_slot_done;
    wire       input_slot_closed;
    wire [6:0] input_last_slot;
    wire       output_run;
    wire [7:0] frame_number;
    wire       frame_valid;
    wire       frame_truncated;
    wire       output_slot_done;
    wire [6:0] output_last_slot;

    spy_control #(
        .BASE (BASE)
    ) control (
        .clk120             (clk120),
        .clk120_reset       (clk120_reset),
        .reg_request        (reg_request),
        .reg_write          (reg_write),
        .reg_address        (reg_address),
        .reg_write_data     (reg_write_data),
        .reg_ack            (reg_ack),
        .reg_read_data      (reg_read_data),
        .spy_k              (spy_k),
        .event_phase        (event_phase),
        .event_number       (event_number),
        .event_valid        (event_valid),
        .verdict            (verdict),
        .verdict_strobe     (verdict_strobe),
        .overflow_flag      (overflow_flag),
        .frame_start        (frame_start),
        .frame_truncated    (frame_truncated),
        .input_run          (input_run),
        .previous_number    (previous_number),
        .previous_valid     (previous_valid),
        .input_slot_done    (input_slot_done),
        .input_slot_closed  (input_slot_closed),
        .input_last_slot    (input_last_slot),
        .output_run         (output_run),
        .frame_number       (frame_number),
        .frame_valid        (frame_valid),
        .output_slot_done   (output_slot_done),
        .output_last_slot   (output_last_slot)
    );

    // READ SELECT
    wire [9:0]   read_address;
    wire [5:0]   block_clear;
    wire [8:0]   ring_clear;
    wire [161:0] ring_data;

    spy_read read (
        .clk_host      (clk_host),
        .host_reset    (host_reset),
        .spy_request   (spy_request),
        .spy_write     (spy_write),
        .spy_address   (spy_address),
        .spy_ack       (spy_ack),
        .spy_read_data (spy_read_data),
        .read_address  (read_address),
        .block_clear   (block_clear),
        .ring_clear    (ring_clear),
        .ring_data     (ring_data)
    );

    // INPUT RINGS 0 TO 4
    spy_input inputs (
        .clk120          (clk120),
        .clk120_reset    (clk120_reset),
        .event_phase     (event_phase),
        .link_word       (link_word),
        .link_word_valid (link_word_valid),
        .verdict         (verdict),
        .verdict_strobe  (verdict_strobe),
        .run             (input_run),
        .previous_number (previous_number),
        .previous_valid  (previous_valid),
        .slot_done       (input_slot_done),
        .slot_closed     (input_slot_closed),
        .last_slot       (input_last_slot),
        .clk_host        (clk_host),
        .read_address    (read_address),
        .block_clear     (block_clear),
        .ring_clear      (ring_clear[4:0]),
        .ring_data       (ring_data[89:0])
    );

    // OUTPUT RINGS 5 TO 8
    spy_output outputs (
        .clk120          (clk120),
        .clk120_reset    (clk120_reset),
        .frame_word      (frame_word),
        .frame_start     (frame_start),
        .frame_idle      (frame_idle),
        .run             (output_run),
        .frame_number    (frame_number),
        .frame_valid     (frame_valid),
        .frame_truncated (frame_truncated),
        .slot_done       (output_slot_done),
        .last_slot       (output_last_slot),
        .clk_host        (clk_host),
        .read_address    (read_address),
        .block_clear     (block_clear),
        .ring_clear      (ring_clear[8:5]),
        .ring_data       (ring_data[161:90])
    );

endmodule
