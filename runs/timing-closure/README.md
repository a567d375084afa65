# Timing closure of the whole design

Whole-design runs with nextpnr 0.11.1, static placer, router1, one thread per
run. The SDF check (`scripts/check_sdf.py`) reads the routed SDF of each run
and gives hold inside every clock, every path of every clock pair, the named
captures of `constraints/crossings_paths.tsv`, the crossing-count window and
the 40 endpoints of least setup slack per clock.

## 9809e4b, seed 1, with SDF

The tree of the best earlier run, placed and routed again with `--sdf` and
`--detailed-timing-report` to try the new check on a whole design. Routing
took 12,598 s in all (3 h 30 min), the slowest run so far.

| Clock | Target (MHz) | Achieved (MHz) | Worst hold slack (ns) | Endpoints |
|---|---|---|---|---|
| clk120 | 120.00 | **105.95** | 0.263 | 62,538 |
| clk80 | 80.00 | 91.58 | 0.359 | 43,344 |
| sclk_left | 120.02 | 125.71 | 0.359 | 3,685 |
| sclk_right | 120.02 | 124.92 | 0.359 | 2,480 |
| clk_host | 125.00 | 149.88 | 0.359 | 5,071 |
| rgmii_rx_clk | 125.00 | 198.02 | 0.361 | 394 |
| clk_bx | 40.00 | 307.98 | 0.359 | 55 |

The check read 107,592 cells and 240,504 timing checks in 27 s. Hold is met
inside every clock. nextpnr writes zero delay on the global clock networks,
so the skew inside one global clock is zero in this check.

Every clock pair but one is within its bound on every path: clk120 to clk80
0.40 to 1.70 ns over 357 endpoints, clk80 to clk120 0.81 to 3.71 ns over
1,296 endpoints, the TX FIFO toggles 1.58 and 1.62 ns against 2.8 ns, and the
window timer's crossing toggle 1.51 ns against its own 2.8 ns.

The crossing count fails. The reference runs from the `clk_bx` pin through
the switch LUT to the main PLL's CLKI in 8.96 to 10.40 ns, of which the route
from the LUT to CLKI is 9.23 ns. The count therefore lands 6.77 to 8.77 ns
after a `clk120` edge, so the capture edge falls inside its spread:

    FAIL clk_bx$TRELLIS_IO_IN -> clk120: 14 of 14 endpoints above 7.00 ns
    FAIL window clk_bx$TRELLIS_IO_IN -> clk120: 5.04 to 10.52 ns with margins against 1.00 to 7.00 ns

This is review finding 16 on the routed design. The crossing phase is set by
a route of about 9 ns whose length follows placement, voltage and
temperature, and no choice of one capture edge holds across that spread.

The endpoints of least clk120 setup slack, 280 of them negative:

| Slack (ns) | From | To | Since |
|---|---|---|---|
| -1.105 | `merge.cell_match` | `merge.banks[13].lanes.rank_entry` | arrival count registered in ddb6e43 |
| -0.889 | `formatter.offsets.stage2_quad` | `formatter.offsets.rotation` | balanced mod-4 trees in ddb6e43 |
| -0.684 | `clocks.clk120_domain.second` | `spies.control.left` | reset copy per unit in ddb6e43 |

The clk80 endpoints of least slack (1.58 ns) are the bank's stage 1 into
`stage2_list`, which ddb6e43 also changed.
