// Flags any unknown value on the control outputs of the top-level testbench's design after start-up.
`timescale 1ps/1ps

module unknown_monitor;

    real    armed_at;                    // ps
    real    plant_at;                    // ps, or negative
    reg     armed;
    integer unknowns;
    integer samples;
    real    last_before [0:6];           // ps, last unknown seen before arming, per output
    string  names [0:6];

    initial begin
        integer value;
        armed = 1'b0;
        unknowns = 0;
        samples = 0;
        names[0] = "tx_p";
        names[1] = "rgmii_tx_clk";
        names[2] = "rgmii_tx_ctl";
        names[3] = "rgmii_txd";
        names[4] = "phy_mdc";
        names[5] = "phy_mdio";
        names[6] = "phy_reset_n";
        for (value = 0; value < 7; value = value + 1)
            last_before[value] = -1.0;
        armed_at = $value$plusargs("unknown_after_us=%d", value) ? 1.0e6 * value : 1.0e6 * 20;
        plant_at = $value$plusargs("plant_unknown_us=%d", value) ? 1.0e6 * value : -1.0;
    end

    task sample(input integer index, input known);
        begin
            if (!known && !armed)
                last_before[index] = $realtime;
            if (armed) begin
                samples = samples + 1;
                if (!known) begin
                    unknowns = unknowns + 1;
                    if (unknowns <= 20)
                        $display("UNKNOWN %0s at %0.3f ns", names[index], $realtime / 1000.0);
                end
            end
        end
    endtask

    // OUTPUTS
    // phy_mdio is read on the board net, which is pulled up, so only a
    // driven unknown shows there.
    always @(tb_top.tx_p)         sample(0, ^tb_top.tx_p !== 1'bx);
    always @(tb_top.rgmii_tx_clk) sample(1, ^tb_top.rgmii_tx_clk !== 1'bx);
    always @(tb_top.rgmii_tx_ctl) sample(2, ^tb_top.rgmii_tx_ctl !== 1'bx);
    always @(tb_top.rgmii_txd)    sample(3, ^tb_top.rgmii_txd !== 1'bx);
    always @(tb_top.phy_mdc)      sample(4, ^tb_top.phy_mdc !== 1'bx);
    always @(tb_top.phy_mdio)     sample(5, ^tb_top.phy_mdio !== 1'bx);
    always @(tb_top.phy_reset_n)  sample(6, ^tb_top.phy_reset_n !== 1'bx);

    // ARMING
    // Every output is sampled once at the arming time as well, in case it
    // holds an unknown without a change.
    initial begin
        #(armed_at);
        armed = 1'b1;
        $display("unknown monitor armed at %0.1f us", armed_at / 1.0e6);
        sample(0, ^tb_top.tx_p !== 1'bx);
        sample(1, ^tb_top.rgmii_tx_clk !== 1'bx);
        sample(2, ^tb_top.rgmii_tx_ctl !== 1'bx);
        sample(3, ^tb_top.rgmii_txd !== 1'bx);
        sample(4, ^tb_top.phy_mdc !== 1'bx);
        sample(5, ^tb_top.phy_mdio !== 1'bx);
        sample(6, ^tb_top.phy_reset_n !== 1'bx);
    end

    // PLANTED UNKNOWN
    // For the self-test, output lane 5 is driven unknown for 1 us.
    initial begin
        wait (plant_at >= 0.0);
        #(plant_at);
        force tb_top.tx_p[5] = 1'bx;
        $display("planted an unknown on tx_p[5] at %0.1f us", $realtime / 1.0e6);
        #1000000;
        release tb_top.tx_p[5];
    end

    final begin : summary
        integer index;
        for (index = 0; index < 7; index = index + 1)
            if (last_before[index] >= 0.0)
                $display("last unknown on %0s before arming at %0.3f ns", names[index], last_before[index] / 1000.0);
            else
                $display("no unknown on %0s before arming", names[index]);
        $display("unknown monitor: %0d samples after arming, %0d unknown", samples, unknowns);
    end

endmodule
