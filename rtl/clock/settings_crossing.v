// Orbit length and read delay from clk_host into clk_bx as one held word.
module settings_crossing (
    input  wire        clk_host,
    input  wire [11:0] orbit_length,
    input  wire [11:0] rx_read_delay,

    input  wire        clk_bx,
    output reg  [11:0] orbit_last,       // last crossing of the orbit
    output reg  [11:0] delay_before      // crossing ahead of the first event of an orbit
);

    // HELD COPY IN CLK_HOST
    // A new word is taken only after clk_bx has acknowledged the last one,
    // so the copy never changes while clk_bx may load it. Neither side has
    // a reset, because the settings survive every reset but power-up, and a
    // word sent while clk_bx is stopped is loaded when it returns.
    reg  [11:0] orbit_held;
    reg  [11:0] delay_held;
    reg         send_toggle;
    wire        acknowledge;

    always @(posedge clk_host)
        if (send_toggle == acknowledge && {orbit_length, rx_read_delay} != {orbit_held, delay_held}) begin
            orbit_held  <= orbit_length;
            delay_held  <= rx_read_delay;
            send_toggle <= !send_toggle;
        end

    // LOAD IN CLK_BX
    wire send_seen;
    reg  load_toggle;

    // The defaults of the configuration registers
    initial begin
        orbit_held   = 12'd3564;
        delay_held   = 12'd0;
        send_toggle  = 1'b0;
        load_toggle  = 1'b0;
        orbit_last   = 12'd3563;
        delay_before = 12'd3563;
    end

    level_synchronizer into_bx (
        .clock (clk_bx),
        .in    (send_toggle),
        .out   (send_seen)
    );

    always @(posedge clk_bx)
        if (send_seen != load_toggle) begin
            load_toggle  <= send_seen;
            orbit_last   <= orbit_held - 12'd1;
            delay_before <= (delay_held == 12'd0 ? orbit_held : delay_held) - 12'd1;
        end

    level_synchronizer into_host (
        .clock (clk_host),
        .in    (load_toggle),
        .out   (acknowledge)
    );

endmodule
