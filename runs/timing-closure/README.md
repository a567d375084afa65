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

## ddb6e43, seeds 1 to 4

The reset tree, the registered merge arrival count, the trainer CRC from a
registered word, the bank's stage-0 list source and the formatter's first
timing pass. Seeds 1 and 2 ran in release mode (no allow-fail), 3 and 4 in
explore mode; seeds 2 and 4 carry the TX FIFO toggle floorplan, 1 and 3 none.
All four started together with four other runs on the machine.

Seed 2 routed in 7,307 s (placement 466 s, router1 6,422 s). nextpnr stopped
on the missed clocks, after it had written the report, the SDF and the
routed netlist, and the flow recorded the run as failed.

| Clock | Target (MHz) | Seed 2 (MHz) | Worst hold slack (ns) |
|---|---|---|---|
| clk120 | 120.00 | **106.12** | 0.263 |
| clk80 | 80.00 | **69.97** | 0.359 |
| sclk_left | 120.02 | 145.29 | 0.359 |
| sclk_right | 120.02 | 144.47 | 0.359 |
| clk_host | 125.00 | 148.88 | 0.359 |
| rgmii_rx_clk | 125.00 | 193.61 | 0.427 |
| clk_bx | 40.00 | 321.23 | 0.402 |

Utilisation after packing: 62,463 LUT cells (74 percent), 39,963
flip-flops, 2,046 distributed-RAM blocks, 179 EBRs. The four toggle regions
held their five cells each, and the toggles crossed in 0.85 and 0.92 ns.

Both SCLKs gained about 25 MHz on 9809e4b: the trainer's CRC left the
worst list, and the toggles sit beside their pins. clk120 has 43 failing
endpoints against 280 on 9809e4b seed 1. The leaders are now the event
timer's phase into the five link readers (-1.09 ns) and the timer's counter
reset into its own phase register:

    setup clk120: slack -1.090 ns, timer.event_phase_TRELLIS_FF_Q_1 to input_links[4].receiver.read.word_TRELLIS_FF_Q_10/DI
    setup clk120: slack -1.074 ns, timer.seen_sample_TRELLIS_FF_Q to timer.event_phase_ahead_TRELLIS_FF_Q_3/LSR

clk80 lost 22 MHz. The bank's new stage 0 chose the list source from the
window timer's parity and start, two flops that reach all 16 banks, and every
one of the 30 worst endpoints is on those nets:

    setup clk80: slack -1.792 ns, timer.windows.window_parity_TRELLIS_FF_Q to banks[13].inserter.source_block_TRELLIS_FF_Q_1/DI

The placer had already estimated clk80 at 52 to 61 MHz on all four seeds,
against 62 to 70 MHz on 9809e4b, so two runs of ddb6e43 with the 9809e4b
bank alone (seeds 1 and 2, explore mode) were started 30 minutes after the
four. The bank went back to its 9809e4b form in 8442605.

The crossing count fails here too: the reference reaches CLKI in 7.93 to
9.14 ns, the count lands 8.03 to 9.86 ns after a `clk120` edge, and the
window with margins is 6.36 to 11.54 ns against 1.0 to 7.0 ns.

Seed 3 (explore mode, no floorplan) routed in 11,894 s (router1 10,928 s)
and confirms both findings:

| Clock | Target (MHz) | Seed 3 (MHz) | Worst hold slack (ns) |
|---|---|---|---|
| clk120 | 120.00 | **108.19** | 0.263 |
| clk80 | 80.00 | **70.38** | 0.359 |
| sclk_left | 120.02 | 151.86 | 0.359 |
| sclk_right | 120.02 | 134.66 | 0.359 |
| clk_host | 125.00 | 160.57 | 0.359 |
| rgmii_rx_clk | 125.00 | 170.68 | 0.359 |
| clk_bx | 40.00 | 300.75 | 0.361 |

clk80 again fails on `timer.windows.window_parity` into a bank's
`source_block` (-1.708 ns). clk120 has 31 failing endpoints, led by the event
phase into the spy control's enables (-0.910 ns) and the offset generator's
rotations (-0.852 ns), which the formatter's second pass (6c21b1b) cut from
seven LUT levels to three. The window timer's toggle took 0.96 ns, and the
crossing-count window with margins is 5.41 to 11.01 ns.

## ddb6e43 with the 9809e4b bank, seed 2

The bank alone returned to its 9809e4b form, the rest of ddb6e43 unchanged,
placed and routed with the flow of ddb6e43 (explore mode, no floorplan, no
SDF, so hold was not checked on this run). It took 12,293 s (router1 11,168 s):

| Clock | Target (MHz) | Achieved (MHz) |
|---|---|---|
| clk120 | 120.00 | **113.78** |
| clk80 | 80.00 | 106.87 |
| sclk_left | 120.02 | 146.03 |
| sclk_right | 120.02 | 143.00 |
| clk_host | 125.00 | 147.99 |
| rgmii_rx_clk | 125.00 | 202.80 |
| clk_bx | 40.00 | 307.03 |

clk80 is met with a third to spare, against 69.97 and 70.38 MHz with the
bank of ddb6e43, which confirms the revert of 8442605. All 22 clock pairs of
nextpnr's report are within their bounds. clk120 is the best of every run so
far, 0.55 ns short, and its worst path starts at the event timer's
`seen_sample`, the counter-reset sample that also leads the failing list of
seed 2 above.

Seeds 1 and 4 of ddb6e43 and two runs with the 9809e4b bank and the newer
flow were still routing when this record was written, and nothing from them
is recorded here.



## 6c21b1b, seed 2

The tree before the defect mends (formatter second pass, both reset-plan
fixes, the 9809e4b bank), in release mode with the TX toggle floorplan and
SDF. Placement took 311 s and routing 13,439 s (3 h 44 min). nextpnr stopped
with an error on the right SCLK, after writing its report and SDF:

| Clock | Target (MHz) | Achieved (MHz) | Worst hold slack (ns) |
|---|---|---|---|
| clk120 | 120.00 | **121.82** | 0.358 |
| clk80 | 80.00 | 84.21 | 0.359 |
| sclk_left | 120.02 | 140.00 | 0.359 |
| sclk_right | 120.02 | **99.99** | 0.359 |
| clk_host | 125.00 | 161.24 | 0.359 |
| rgmii_rx_clk | 125.00 | 170.47 | 0.359 |
| clk_bx | 40.00 | 291.21 | 0.361 |

This is the first whole-design run to meet clk120. Its least slack, 0.124
ns, is the merge's lane data select into bank 15, then the event timer's
phase into the formatter's select and `fresh` into `event_phase_ahead`.

The right SCLK misses by 1.67 ns in the word-0 search of links 3 and 4:

    setup sclk_right: slack -1.669 ns, input_links[4].receiver.search.cycle_TRELLIS_FF_Q_2 to input_links[4].receiver.search.chosen_TRELLIS_FF_Q_4/LSR
    setup sclk_right: slack -1.351 ns, input_links[3].receiver.search.bound_TRELLIS_FF_Q_15 to input_links[3].receiver.search.chosen_TRELLIS_FF_Q_13/LSR

The search compares its cycle and bound and loads `chosen` through six logic
levels, which met the unit flow on its own. The other right-side paths have
room.

The checks ran with the crossing tables of the corrected tree, whose phase
check lines name cells that this netlist does not have, so the SDF check
stopped on a path line that matches nothing and the report check lists the
old phase check's falling-edge sampler as a pair not in the table. Of what it
did check, hold is met in every clock, every bounded pair is within its
bound, and the crossing count fails as before (review finding 16): the
reference route is 10.59 to 11.83 ns, and the count lands up to 7.13 ns after
a `clk120` edge, 3.28 to 9.20 ns with the margins, against 1.0 to 7.0 ns.
Seed 1 of the same tree was still routing when this record was written.

The placement picture of this run is `placement.png` (colour by top-level
unit, key in the picture). The right SCLK's failing search sits in the link
receivers at the upper right, beside the formatter.

## 13245bd, seeds 1 to 6 (not finished)

The corrected tree (lane training, receive store, output grid, held settings
word, quarter-period SCLK phase check) in release mode, with the floorplan
that now also fixes both phase checks and the reference switch:

    floorplan: region sclk_check_left X3..5 Y50 takes 6 cells, fixed on their bels
    floorplan: region sclk_check_right X121..123 Y50 takes 6 cells, fixed on their bels
    floorplan: region reference_switch X69 Y92 takes 1 cells, left_pll.clk_reference_LUT4_Z fixed on its bel

Placement took 417 to 745 s per seed. Routing was still running when this
record was written, after about 11,000 to 11,500 s, with these overused
wires left:

| Seed | 1 | 2 | 3 | 4 | 5 | 6 |
|---|---|---|---|---|---|---|
| Overused wires | 21,913 | 73,335 | 54,644 | 23,381 | 69,936 | 80,274 |

Seed 1 went from 27,200 to 21,900 in the last 20 minutes, so none was near
its end. No clock, hold, crossing or phase figure of this tree exists yet.
Seed 1 of 6c21b1b was at 22,500 after 17,300 s and had not finished either.

Three of these seeds (1, 4 and 7) were placed and routed again from the same
netlist alongside the runs of 5e00164 below, and were stopped when seed 5 of
5e00164 finished, after about 11,400 s of routing, with 42,766 and 68,441
arcs left to route on seeds 1 and 7 (seed 4 was stopped earlier).

## 5e00164, seeds 1 to 6

The corrected tree with the word-0 search's judging terms registered a cycle
ahead (`link_search`), which removes the six levels in front of `chosen` that
missed the right SCLK on 6c21b1b. The floorplan is that of 13245bd. Release
mode, router1, one thread per run, seven runs side by side with the release
checks and two testbenches on the same machine. Placement took 547 to 716 s.

Seed 5 finished first. Placement took 547 s and routing 10,575 s (2 h 56
min), and nextpnr ended with status 0, every clock met:

| Clock | Target (MHz) | Achieved (MHz) | Worst hold slack (ns) | Worst setup slack (ns) |
|---|---|---|---|---|
| clk120 | 120.00 | 120.53 | 0.263 | 0.036 |
| clk80 | 80.00 | 87.70 | 0.359 | 1.097 |
| sclk_left | 120.02 | 137.08 | 0.359 | 1.037 |
| sclk_right | 120.02 | 142.76 | 0.359 | 1.327 |
| clk_host | 125.00 | 161.92 | 0.359 | 1.824 |
| rgmii_rx_clk | 125.00 | 210.75 | 0.359 | 3.255 |
| clk_bx | 40.00 | 307.69 | 0.361 | 21.750 |

The bitstream packed. clk120 has 0.036 ns to spare, on the formatter's word
start into the left TX FIFO's idle entry (LSR), then a bank reader's walk
flag and the offset block. The search's `chosen` now starts the left SCLK's
least-slack path with 1.04 ns to spare.

    setup clk120: slack 0.036 ns, formatter.links[0].framer.word_start_TRELLIS_FF_Q to formatter.links[0].left_side.fifo.idle_entry_TRELLIS_FF_Q_3/LSR
    setup sclk_left: slack 1.037 ns, input_links[0].receiver.positions.read_second_TRELLIS_FF_Q_1 to input_links[0].receiver.search.chosen_TRELLIS_FF_Q_1/LSR

The SDF check gives hold met in every clock, and every bounded pair within
its bound: the TX FIFO toggles 0.85 and 0.92 ns against 2.8 ns, the window
timer's toggle 1.11 ns against 2.8 ns, the bridges' fields 1.98 ns at most
against 8.3 and 12.5 ns, the link snapshots 2.19 ns against 8.3 ns, the held
settings word into `clk_bx` 5.04 ns against 25 ns, K 1.31 ns against 8.3 ns,
and the Gray pointers of the receive store with 0.61 and 0.66 ns of skew
against 8 ns. Three groups fail:

    FAIL clk_bx$TRELLIS_IO_IN -> clk120: 38 of 38 endpoints above 7.00 ns
    FAIL window clk_bx$TRELLIS_IO_IN -> clk120: 5.78 to 11.30 ns with margins against 1.00 to 7.00 ns, 4.78 ns above the minimum and -4.30 ns under the maximum
    FAIL phase sclk_right -> negedge clk80: for either divider start the toggle lands across a falling clk80 edge (-0.07 to 2.82 ns after a rising clk120 edge, or 4.17 ns later, against +-2.08 ns), so the check may accept a different start after each restart

* The crossing count and the held settings word that is captured with it
  land 7.53 to 9.53 ns after the launching `clk_bx` edge, folded into the
  `clk120` period, because the reference reaches the main PLL in 8.43 to
  9.64 ns (6.20 ns from the pin to the switch LUT, 3.27 ns on to CLKI). This
  is review finding 16 as before.
* The left SCLK phase check passes: accepted phase -0.25 to 0.75 ns against
  1.33 ns, toggle landing 0.13 to 1.68 ns around its `clk120` edge.
* The right SCLK phase check fails. The router took the switch LUT's route
  to the lower-right PLL in 3.33 to 3.72 ns and to the lower-left PLL in 2.99
  to 3.27 ns, so the right PLL lags where the specification needs it 0.3 to
  0.5 ns ahead. The I/O skeleton, with the switch on the same bel, routed
  them in 2.50 to 2.72 and 2.87 to 3.12 ns. Fixing the bel does not fix the
  routes, so both reference nets need their wires bound before routing.

Seed 4 finished next, after 716 s of placement and 11,671 s of routing (3 h
15 min), also with status 0 and every clock met:

| Clock | Achieved (MHz) | Worst setup slack (ns) |
|---|---|---|
| clk120 | 127.93 | 0.516 |
| clk80 | 81.47 | 0.226 |
| sclk_left | 140.43 | 1.211 |
| sclk_right | 127.57 | 0.493 |
| clk_host | 166.94 | 2.010 |
| rgmii_rx_clk | 201.49 | 3.037 |
| clk_bx | 318.88 | 21.864 |

Hold is met (0.263 ns at worst, in clk120), and every bounded pair is within
its bound (bridges 2.47 ns at most, held settings word 4.89 ns, K 2.31 ns,
Gray pointer skew 0.72 and 0.62 ns). The same three groups fail. The
reference route is 9.69 to 11.04 ns, so the count lands 4.25 to 10.23 ns
after a `clk120` edge with the margins. The two reference routes from the
switch came out nearly equal (3.30 to 3.75 ns to the right CLKI, 3.38 to 3.73
ns to the left), and the right toggle lands -0.48 to 2.38 ns from its edge,
again outside 2.08 ns.

| Run | Result |
|---|---|
| seed 5 | every clock met, hold met, crossing count and right SCLK phase fail |
| seed 4 | every clock met, hold met, crossing count and right SCLK phase fail |
| seeds 1 and 6 | still routing when this record was last written, 22,836 and 14,249 arcs left after 17,410 s |
| seed 2 | stopped after 10,925 s with 127,596 arcs left |
| seed 3 | stopped after 2,804 s with 231,739 arcs left, the slowest |
| seed 1, router2 with three threads | stopped at iteration 11, its overused wires rising from 46,999 (iteration 6) to 62,183 |

The placement picture of seed 5 was `placement.png` at the time.

## 2513e72, seeds 1 to 8

The tree with the link trainer's new tap judgement and the event timer's
orbit start at the phase load. Synthesis gives 66,570 LUT cells, 40,421
flip-flops, 2,046 distributed-RAM blocks and 179 EBRs. Release mode, router1,
one thread per run, floorplan of 13245bd. Seeds 1 to 4 route as before, and
seeds 5 to 8 bind the switch LUT's two reference routes before routing
(`--bind-references`), which nextpnr confirmed on each:

    reference routes: left_pll.pll CLKI, 21 pips from X69/Y92/F0_SLICE to X2/Y94/CLKI_PLL, 21 bound here and 0 shared
    reference routes: right_pll.pll CLKI, 19 pips from X69/Y92/F0_SLICE to X124/Y94/CLKI_PLL, 18 bound here and 1 shared

Placement took 363 to 585 s. The runs shared the machine with the release
set, `make test`, the coverage run, the netlist smoke test and a CI dry run.
Seeds 3 and 4 were stopped to leave the others more of the machine. At about
13,200 s of routing the arcs left to route were:

| Seed | 1 | 2 | 3 | 4 | 5 (bound) | 6 (bound) | 7 (bound) | 8 (bound) |
|---|---|---|---|---|---|---|---|---|
| Arcs left | 53,191 | 44,672 | 103,313 (stopped at 9,389 s) | 163,176 (stopped at 7,278 s) | 13,133 | 31,154 | 33,217 | 22,345 |

Seed 5 (references bound) finished after 585 s of placement and 14,729 s of
routing. nextpnr ended with status 1 because clk120 missed by 0.041 ns; every
other clock met:

| Clock | Target (MHz) | Achieved (MHz) |
|---|---|---|
| clk120 | 120.00 | 119.42 (fail) |
| clk80 | 80.00 | 93.16 |
| sclk_left | 120.02 | 134.23 |
| sclk_right | 120.02 | 121.12 |
| clk_host | 125.00 | 157.08 |
| rgmii_rx_clk | 125.00 | 186.43 |
| clk_bx | 40.00 | 292.31 |

The clk120 path starts at the merge's bank 0 lane select and spends 6.78 ns on
one route from (37,26) to (4,88), into bank 10's pick and the output spy
ring's block RAM:

    routing  6.78  7.18 Net merge.banks[0].lanes.data_select[34] (37,26) -> (4,88)

The SDF check gives hold met in every clock (0.317 ns at worst, in clk120)
and every bounded pair within its bound. With the routes bound, both SCLK
phase checks pass for the first time on a whole design:

    ok   phase sclk_right -> negedge clk80: accepted SCLK phase -1.30 to 1.02 ns against +-1.33 ns (path line 24), toggle lands -0.86 to 2.04 ns around the rising clk120 edge
    ok   phase sclk_left -> negedge clk80: accepted SCLK phase -0.25 to 0.75 ns against +-1.33 ns (path line 21), toggle lands 0.13 to 1.68 ns around the rising clk120 edge

The crossing count and the held settings word still fail (finding 16): 38 of
38 endpoints above 7.00 ns, and 4.67 to 10.53 ns with margins against 1.00 to
7.00 ns, over a reference route of 9.35 to 10.65 ns. The bitstream was
written. The other five seeds were still routing at the landing (seed 8 with
14,756 arcs left at 14,252 s). `placement.png` was then seed 5 of 2513e72.


## a89f74d and ddf37e6

a89f74d adds the link trainer's second sweep and keeps the merge's
lane-select data register one copy per bank. Yosys had merged the 16 copies
into bank 0's (134 flip-flops drove all 16 lane muxes in the 2513e72
netlist), which gave the 6.78 ns clk120 route of 2513e72 seed 5. Kept apart
they add 2,175 flip-flops. Synthesis of a89f74d: 68,877 LUT cells (82
percent, against 79 percent for 2513e72; the second sweep adds about 480 per
link receiver), 42,917 flip-flops, 179 EBRs. ddf37e6, the head RTL, adds the
hold of the second sweep and a registered start: 69,300 LUT cells, 43,062
flip-flops.

All runs in release mode with `--bind-references`, router1, one thread. Eight
seeds of a89f74d started together. Seeds 1 to 4, 6 and 8 were stopped after
about an hour of routing once the hold was found to be needed; seeds 5 and 7
ran on beside the ddf37e6 runs. Seed 7 finished after 434 s of placement and
14,676 s of routing and missed two clocks:

| Clock | Target (MHz) | Achieved (MHz) |
|---|---|---|
| clk120 | 120.00 | 80.54 (fail) |
| clk80 | 80.00 | 90.43 |
| sclk_left | 120.02 | 142.69 |
| sclk_right | 120.02 | 105.94 (fail) |
| clk_host | 125.00 | 135.46 |
| rgmii_rx_clk | 125.00 | 197.90 |
| clk_bx | 40.00 | 295.95 |

Both failing paths are long detours, not logic: a formatter reader's
`walking` flop was placed at (21,6), 5.8 ns of route from its own logic at
(78,80) and back, and link 3's search reached a `chosen` flop placed on the
far side through a 5.98 ns route:

    routing  5.81  6.20 Net formatter.banks[8].reader.deciding (21,6) -> (78,80)
    routing  5.82 12.42 Net formatter.banks[8].reader.final_block_LUT4_B_Z (78,80) -> (21,6)
    routing  5.98  9.15 Net input_links[3].receiver.search.chosen_TRELLIS_FF_Q_LSR (108,19) -> (8,59)

The SDF check gives hold met in every clock (0.263 ns worst), both SCLK
phase checks pass with the bound reference routes (right toggle -0.86 to
2.04 ns against 2.08 ns), the crossing count window fails as before (2.68 to
8.98 ns with margins against 1.00 to 7.00 ns, finding 16), and two
clk80-to-clk120 bin-count paths land at 7.00 and 7.01 ns against 7.00 ns.
The merge's lane select is not among the worst paths of this run, but one
seed with a placement this poor cannot show what the per-bank copies gave.
Seed 5 finished after 488 s of placement and 16,035 s of routing: clk120
109.76 MHz and the right SCLK 107.34 MHz (both fail), clk80 84.55, left SCLK
131.29, clk_host 151.95, rgmii_rx_clk 186.25, clk_bx 298.86. Its right-SCLK
path is the same as seed 7's, link 3's search into a `chosen` flop placed
far from the link (4.32 ns from (104,23) to (35,47)); the same compare into
`chosen` failed the right SCLK on 6c21b1b seed 2. The clk120 path spends
4.28 ns on the event timer's `event_phase_ahead` to link 3's reader. Hold is
met (0.263 ns), both SCLK phase checks pass, and the crossing count fails
(5.58 to 11.31 ns with margins against 1.00 to 7.00 ns).

    routing  4.32  9.03 Net input_links[3].receiver.search.chosen_TRELLIS_FF_Q_8_LSR (104,23) -> (35,47)
    routing  4.28  4.67 Net event_phase_ahead[1] (46,16) -> (120,31)

`placement.png` is now seed 7 of a89f74d; the link receivers spread along
the top two bands and the formatter covers most of the lower half.

Eight seeds of ddf37e6 started at once, after 5 min of synthesis. Seeds 1, 3,
5 and 7 (170,000 to 191,000 arcs left after about 65 min) and then seeds 2
and 6 (117,000 and 120,000 after about 2 h) were stopped to leave the machine
to the leaders. At this landing seeds 4 and 8 were still routing:
seed 4 with 11,879 arcs left after 9,907 s of routing and seed 8 with 22,483
after 9,507 s. No routed figure of ddf37e6 exists yet.

## ddf37e6 and d21801e with the receiver regions (48e6c2a)

The floorplan of 48e6c2a holds each link receiver's SCLK logic (`nibbles`,
lane aligners, `positions`, `search`, `train`) in a box of its side's upper
70 rows, after link 3's `chosen` flops landed on the far side of the die on
a89f74d. Release mode, `--bind-references`, router1, one thread. Ten seeds of
the ddf37e6 netlist (69,300 LUT cells) started together, and three of the
d21801e netlist (the probe trainer, 70,131 LUT cells) 70 minutes later.
Seeds 1 and 7 of ddf37e6 were stopped after placement (the placer's clk120
estimates 49.45 and 49.15 MHz against 60 to 82 on the others), seeds 2 and 5
at about 30 minutes of routing and seed 6 after 2 hours, to leave the
machine to the leaders. Every region held its cells.

Seed 4 finished after 775 s of placement and 7,899 s of routing, seed 3
after 750 s and 11,151 s. Both miss clk120 and meet every other clock:

| Clock | Target (MHz) | Seed 4 | Seed 3 |
|---|---|---|---|
| clk120 | 120.00 | 105.61 (fail) | 102.11 (fail) |
| clk80 | 80.00 | 89.40 | 80.64 |
| sclk_left | 120.02 | 125.09 | 142.71 |
| sclk_right | 120.02 | 150.47 | 153.16 |
| clk_host | 125.00 | 139.28 | 160.85 |
| rgmii_rx_clk | 125.00 | 193.35 | 201.73 |
| clk_bx | 40.00 | 302.57 | 296.38 |

The right SCLK, which missed on both finished a89f74d runs, now has 1.7 ns
to spare. clk120 fails on two kinds of long route. On seed 4 it is link 2's
framer, placed with the formatter at (66,60), into its right TX FIFO beside
the pins at (124,28), the path that had 0.036 ns of slack on 5e00164 seed 5:

    routing  4.07  4.47 Net formatter.link_word_start[2] (66,60) -> (124,28)
    setup clk120: slack -1.136 ns, formatter.links[2].framer.word_start_TRELLIS_FF_Q to formatter.links[2].right_side.fifo.idle_entry_TRELLIS_FF_Q_3/LSR
    setup clk120: slack -0.442 ns, formatter.links[3].framer.reset120_TRELLIS_FF_Q to formatter.links[3].right_side.fifo.idle_entry_TRELLIS_FF_Q_3/LSR
    setup clk120: slack -0.101 ns, timer.fresh_TRELLIS_FF_Q to timer.event_phase_ahead_TRELLIS_FF_Q_2/DI

On seed 3 it is the event timer's phase into link 4's reader, through a
reader LUT placed at (63,67), 45 rows from the link's FIFO at (104,25):

    routing  2.94  3.34 Net event_phase_ahead[1] (63,18) -> (63,67)
    routing  3.72  7.88 Net input_links[4].receiver.read.pick_odd_LUT4_Z_B[1] (63,67) -> (105,25)
    setup clk120: slack -1.460 ns, timer.event_phase_ahead_TRELLIS_FF_Q_1 to input_links[4].receiver.read.tag_ok_TRELLIS_FF_Q/DI

The SDF check on both: hold met in every clock (0.263 ns at worst, in
clk120), both SCLK phase checks pass with the bound reference routes (right
toggle -0.86 to 2.04 ns against 2.08 ns), every bounded crossing pair within
its bound (clk80 to clk120 at most 5.74 and 6.73 ns against 7.00 ns, the
bridges 2.55 ns at most, the held settings word 5.31 ns at most against
25 ns), and
the crossing count fails as before (finding 16): 38 of 38 endpoints above
7.00 ns, 5.75 to 11.25 ns (seed 4) and 4.80 to 10.46 ns (seed 3) with
margins against 1.00 to 7.00 ns.

Seeds 8 and 9 finished later, after 16,337 s and 15,851 s of routing beside
the other runs, and also miss only clk120:

| Clock | Target (MHz) | Seed 8 | Seed 9 |
|---|---|---|---|
| clk120 | 120.00 | 115.85 (fail) | 106.62 (fail) |
| clk80 | 80.00 | 81.77 | 85.20 |
| sclk_left | 120.02 | 130.57 | 130.16 |
| sclk_right | 120.02 | 143.68 | 138.70 |
| clk_host | 125.00 | 150.29 | 145.94 |
| rgmii_rx_clk | 125.00 | 205.97 | 154.11 |
| clk_bx | 40.00 | 316.26 | 323.31 |

Seed 8 misses by 0.299 ns on the formatter's `capture_offsets`, one flop
that reaches the rotation flops of every bank reader through their reset
input, here from (69,20) to bank 1's reader. Seed 9's worst path is a
formatter reader's `walking` flop placed at (31,19), 72 rows from its logic,
as on a89f74d seed 7, and then the event phase into link 4's reader again:

    setup clk120: slack -0.299 ns, formatter.capture_offsets_TRELLIS_FF_Q to formatter.banks[1].reader.rotation_forward_TRELLIS_FF_Q_2/LSR
    setup clk120: slack -1.046 ns, formatter.banks[14].reader.walking_TRELLIS_FF_Q to formatter.banks[14].reader.walking_TRELLIS_FF_Q/CE
    setup clk120: slack -0.450 ns, timer.event_phase_ahead_TRELLIS_FF_Q_3 to input_links[4].receiver.read.word_valid_TRELLIS_FF_Q/DI

Both pass the SDF check as seeds 3 and 4 do (hold 0.263 and 0.317 ns, every
bounded pair within its bound, both SCLK phase checks), and the crossing
count fails (3.63 to 9.70 ns and 5.06 to 10.92 ns with margins). Seed 10 was
still routing at the landing (22,648 arcs left after 16,191 s).

Two changes follow for the next layout. The formatter's TX FIFOs take their
own reset copy and their frame start a clock ahead from the framer, which
they register beside the pins (e4507e7), and the receiver boxes also take
the elastic FIFO and its `clk120` reader (1eb4827). Neither has been placed
yet. Seeds 8 and 9 point at two more: `capture_offsets` wants a copy per
bank reader, as the reset copies have, and the formatter readers' flops a
bound on their placement. Neither is made yet. `placement.png` is now seed
4 of ddf37e6 with the receiver regions.
