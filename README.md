# andante-tcs

Production image of a stage-1 trigger-cell sorter for an endcap calorimeter
trigger, written in Verilog for an LFE5U-85F-8BG381. Five input links of four
LVDS pairs at 480 Mb/s bring one event every 18 crossings. Every trigger cell
is mapped to one of 288 bins, sixteen banked insertion engines keep the four
highest-energy cells of each bin, and four output links send the result at a
fixed latency of 46.7 crossings. An RGMII host port gives register access and
reads the spy memories.

The design is described in `doc/specification.rst`, its pins in
`doc/pinout.rst`, what it shows at its ports and registers in
`doc/interface.rst`, and the design review in `doc/design_review.rst`.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | the design, one module per file (`top`, `io`, `clock`, `bus`, `link`, `core`, `format`, `spy`, `host`, `common`) |
| `constraints/` | pin and clock constraints, crossing table |
| `model/` | bit-exact reference model in behavioural Verilog, the only source of expected output words |
| `formal/` | Murphi models of the host protocol and of the insertion pipeline |
| `tests/gen/` | stimulus generator; its cases are in `tests/cases/stimulus/` |
| `tests/cases/` | test inputs written here (stimulus, pin-check cases, I/O skeleton, hand-worked event, planted faults, crossing and unit-timing self-tests, formatter margin) |
| `tests/models/` | behavioural models of the device primitives and of the board's neighbours, an RGMII host |
| `tests/tb_core/`, `tests/tb/` | core and top-level testbenches |
| `tests/tb_link/`, `tests/tb_host/`, `tests/tb_bank/`, `tests/tb_format/`, `tests/tb_merge/`, `tests/tb_counters/`, `tests/tb_unpack/`, `tests/tb_spy/`, `tests/tb_clock/` | unit testbenches of the link receiver, host port, insertion bank, output formatter, merge network, merge counters, cell unpacker, spy memories and clock and reset unit |
| `tests/common/` | the runner shared by the bank, merge, unpacker, spy and clock testbenches |
| `tests/release/` | release checks: the full-length run, the coverage report, the netlist smoke test with its primitive models, the four-state monitor |
| `scripts/` | lint, synthesis, place and route, pin, crossing and unit-timing checks, planted faults |
| `runs/` | records of runs that decided something |

## Build and test

The tools are yosys (with `read_slang`), nextpnr-ecp5 0.11.1, ecppack,
Verilator 5, Icarus Verilog 13 and Python 3. The Murphi models need Debian's
`rumur`, and the place-and-route records need `jq` and `convert` (Debian's
`imagemagick`).

The test command, which CI runs through `.ci/run`:

    make -j4 test

It lints all RTL with Verilator, checks the pins against the device database,
checks the reference model under Verilator and Icarus, runs the core, host
port, link receiver, insertion bank, formatter, merge network, merge counter,
cell unpacker, spy, clock and reset, and top-level testbenches (the top level
on its short set), checks the formatter's cell margin and the pins of its
hand-written DP16KD, synthesizes and packs the whole design for the device,
runs the self-tests of the crossing check and of the routed SDF check on
small routed designs, and plants the faults of
`tests/cases/mutants/table.tsv`. Every testbench runner prints
`N passed, M failed` and fails unless its failing cases are exactly the ones
listed in its `known_misses.txt`.

Outside CI:

| Target | What it does |
|---|---|
| `make model` | runs both Murphi models (each under five minutes) |
| `make model-faults` | runs the models' fault variants, each of which must fail |
| `make figures` | model figures over 100,000 events for five occupancy models |
| `make link-long`, `make top-release` | the long link run and the full top-level set |
| `make unit-timing` | places every unit alone with a flip-flop on each port bit, one third above its clocks |
| `make pnr` | places and routes the whole design (release mode, no allow-fail), runs the crossing check and the SDF check (hold, every crossing path, the crossing-count window, the worst setup endpoints), packs the bitstream, draws the placement by unit |
| `make results` | every result above from the committed files |
| `make long-run` | 1,019 events of every stimulus class back to back at the pins, with the latency of each |
| `make coverage` | line coverage of the design over the top-level release set and the long run |
| `make netlist-smoke` | `typical` at the pins of the synthesized netlist, with the project's primitive models |
| `make four-state` | `typical` under Icarus, with no unknown on any output pin after 20 us |

`build/` holds every output. Stages key on file content, not dates.

A release is run from a clean checkout with an empty `build/`:

    make release

`scripts/release.sh` synthesizes the design, places and routes it on seeds 1
to 4 side by side (`PNR_JOBS=2` runs two at a time), checks hold and the
crossings on each routed SDF, packs the bitstream of seed 1, and then runs the
top-level release set, the full-length run, line coverage, the netlist smoke
test and the four-state run. It goes on past a failing item and exits
non-zero if any item failed. The verdict and main figure of each item go to
`build/release/record/summary.txt`, and `scripts/release_record.sh` copies
the record to `runs/release-1.0/`. The items and their pass rules are
described in `tests/release/README.rst`.

## Status

Figures come from the run records in `runs/` and from testbench runs of the
commits named per line (release set and CI set under Verilator, the unit
testbenches under both simulators). The RTL of ddf37e6 is the RTL at the head
of this landing; later commits change documents and run records only.
No routed run of ddf37e6 had finished at this landing (seeds 4 and 8 were
still routing, `runs/timing-closure/`, section a89f74d and ddf37e6), so the
routed figures below are of earlier trees. a89f74d differs from ddf37e6 only
in the link trainer's hold and registered start; its seeds 5 and 7 finished
and miss clk120 and the right SCLK on long routes. The figures that meet every
clock come from seeds 4 and 5 of 5e00164, whose RTL differs from ddf37e6 in
the link trainer, the event timer's orbit start at the phase load and the
merge's per-bank lane-select copies.

| Target | State | Figure and source |
|---|---|---|
| Pin and bank plan frozen, every port on its pin and standard | met | pin check passes and fails on 38 bad LPFs; I/O skeleton placed, routed and packed on seeds 1 to 4 |
| Reference model bit-exact under Verilator and Icarus | met | 19 stimulus classes and a hand-worked event give identical outputs (`make model-check`) |
| Model figures | measured | on c32a09f, 100,000 events per model: truncation efficiency 0.777 at half occupancy, 0.999 at 30 percent and 0.394 at full occupancy (255 cells), no drops from uniform bins or 3 by 3 clusters; with a 48-cell cluster in one bank in 10 percent of light events 2.0 percent of cells are dropped, and with a 60-cell cluster in one bank at full occupancy 14.2 percent (`runs/model-figures.md`) |
| Murphi models under five minutes, faults found | met | 112 s and 111 s, 13 fault variants fail; traces b and d are now directed bank cases (`runs/murphi.md`) |
| Main path word for word against the model, at the pins | met in simulation | top-level release set on the RTL of ddf37e6: 157 runs, all as expected under Verilator, none listed; every stimulus class, every register transfer over RGMII, a lossy host network with a host restart, each domain reset alone, lane training with the event number over its range, with the status byte changed once in the sweep (27 seeds with jitter and drift) and with it switching every four or five frames (8 runs without and 16 with jitter and drift), the output grid across `clk120` resets, an orbit change while synchronized, a host reset with the PHY clock stopped, counter resets and orbit writes at the phase recovery after a `clk120` reset (`tests/tb/README.rst`, `runs/defect-fixes.md`) |
| Fixed latency of at most 48 crossings | met in simulation | 1,172.65 to 1,174.07 ns (46.91 to 46.96 crossings) over the release set of ddf37e6 at the default read delay and PLL lag; the same after every reset; 1,170.37 to 1,178.00 ns over PLL lags of 0.5 to 8.0 ns; 1,198.83 ns (47.95 crossings) with a read delay of 4; the eye-centre and status-byte drift runs, which delay the links by up to 12.5 ns, measure 1,164.4 to 1,173.5 ns from the earliest first word |
| Full-length run at the pins | met in simulation | ddf37e6: 1,019 events of every stimulus class in consecutive slots, every word equal to the model's, latency 1,173.833 ns on every frame, 23,343 checks (`make long-run`) |
| Recovery without host action | met in simulation | clock loss, clock loss with page 1, relocks at PLL phases of 0.5 to 8.0 ns, a link slip, the first counter reset, each domain reset alone, `clk120` resets with the output grid kept, host resets with the PHY's receive clock stopped for 2 to 10 us (`tests/tb/README.rst`) |
| Spy memories hold the triggering event and the same 96 events | met in simulation | `spy_trigger` at the pins; spy testbench 15 cases under both simulators, K changes split bit by bit among them (`tests/tb_spy/`) |
| Host protocol and host port | met in simulation | 68 runs under both simulators; `host_faults` and `rx_stop_reset_*` at the pins |
| Unit and core testbenches | met in simulation | both simulators, on the RTL of ddf37e6: insertion bank 24, formatter 44, core 27, link receiver 32, merge network 18, cell unpacker 24, spy 30, clock and reset 22, host port 68; none failed; the link search's registered judging proved equivalent to the combinational search with `abc pdr` (`.ci/run` with an empty HOME on a clean clone of a020c97 passed in 1,045 s beside ten routing runs, its short top-level set 40 runs) |
| Testbench covers 90 percent of the RTL's lines | met in simulation | ddf37e6: 96.8 percent (3,204 of 3,311 lines) over 157 release runs and the long run, no line excluded; every top-level instance at 89.6 percent or more; three files under 90 percent (`reg_bridge` 89.6, `merge_counters` 89.7, `format_link` 88.0); `link_train` 93.4 (`make coverage`) |
| Smoke test on the synthesized netlist | met, one listed miss | ddf37e6: `typical` at the pins of the yosys netlist with the project's primitive models, 2,155 checks pass, every output word equal to the model's, latency 1,173.833 ns as in the RTL; the RAM crossing monitor's two checks that read names removed by synthesis fail and are listed (netlist build and run 2,116 s beside ten routing runs) |
| No unknown output after reset (Icarus) | met | ddf37e6, `typical`: 184,637 output samples after 20 us, none unknown, 3,539 checks pass (`make four-state`, 510 s beside ten routing runs) |
| Whole design fits | routes (a89f74d), over budget | ddf37e6: 69,300 of 83,640 LUT cells (82 percent) after packing, 43,062 flip-flops (the merge's lane-select data now one copy per bank), 2,046 distributed-RAM blocks, 179 EBRs against the requirement's 145, 5 multipliers |
| Whole design meets every clock | met on two seeds of 5e00164; not met on a89f74d or 2513e72; ddf37e6 not yet routed | a89f74d seeds 5 and 7 (references bound, release mode): clk120 109.76 and 80.54 MHz and right SCLK 107.34 and 105.94 MHz, on routes of 4 to 6 ns between flops placed far apart (the right SCLK both times link 3's search into a `chosen` flop placed away from the link); seed 7: clk80 90.43, left SCLK 142.69, clk_host 135.46, rgmii_rx_clk 197.90, clk_bx 295.95; hold met (0.263 ns), both SCLK phase checks pass, the crossing count fails (finding 16). 2513e72 seed 5: clk120 119.42 MHz (-0.041 ns, the merge's lane select, now copied per bank), every other clock met. 5e00164 in release mode (no allow-fail, bitstreams packed). Seed 5: clk120 120.53 MHz (0.036 ns of slack), clk80 87.70, left SCLK 137.08, right SCLK 142.76, clk_host 161.92, rgmii_rx_clk 210.75, clk_bx 307.69. Seed 4: clk120 127.93, clk80 81.47 (0.226 ns of slack), left SCLK 140.43, right SCLK 127.57, clk_host 166.94, rgmii_rx_clk 201.49, clk_bx 318.88. `make release` takes seed 1 as the committed seed (`runs/timing-closure/`) |
| Hold | met | 5e00164 seeds 4 and 5: worst hold slack 0.263 ns over 122,028 endpoints, every clock met (SDF check); a89f74d seed 7: 0.263 ns, every clock |
| Every crossing path within its bound | not met | a89f74d seed 7: two clk80-to-clk120 bin-count paths at 7.00 and 7.01 ns against 7.0 ns, the crossing count 2.68 to 8.98 ns with margins against 1.0 to 7.0 ns, both SCLK phase checks pass with the reference routes bound. 5e00164 seed 5 (seed 4 alike): every bounded pair within its bound (TX FIFO toggles 0.85 and 0.92 ns and the window timer's toggle 1.11 ns against 2.8 ns, bridges' fields 1.98 ns at most against 8.3 and 12.5 ns, link snapshots 2.19 ns against 8.3 ns, held settings word into `clk_bx` 5.04 ns against 25 ns, K 1.31 ns against 8.3 ns, receive store Gray pointers 0.61 and 0.66 ns of skew against 8 ns), left SCLK phase passes. Two fail: the crossing count and the held settings word captured with it, 5.78 to 11.30 ns with margins against 1.0 to 7.0 ns (4.25 to 10.23 ns on seed 4, review finding 16); the right SCLK phase check, whose toggle lands -0.07 to 2.82 ns from its edge against 2.08 ns (-0.48 to 2.38 ns on seed 4, review finding 36) |
| Planted faults caught in CI | met | m3 (pins), m4 and m6 caught; m1 and m2 proved equivalent with `abc pdr` under three reset-plan assumptions, m1 on bank 0 in CI and on every bank outside it (`tests/cases/mutants/README.rst`) |
| Release 1.0 (`make release` from a clean checkout) | not run | the target exists and has not run; the crossing count, the right SCLK phase and the resources fail |

## Known issues

Each item says what is missing or failing and why. Figures name their run
record or commit.

**Timing and closure**

- ddf37e6, the RTL at the head, has no finished routed run. Seeds 4 and 8
  were still routing at this landing after about 2 h 50 min (11,879 and
  22,483 arcs left); routing now takes
  longer than on 2513e72 (82 against 79 percent of the LUT cells). The one
  finished runs of a89f74d (seeds 7 and 5, 14,676 and 16,035 s of routing)
  miss clk120 (80.54 and 109.76 MHz) and the right SCLK (105.94 and 107.34
  MHz) on routes of 4 to 6 ns between flops placed far apart. On both the
  right SCLK path is link 3's search into a `chosen` flop placed away from
  the link, as on 6c21b1b seed 2, so that compare wants a register or a
  placement bound next. On seed 7 two clk80-to-clk120 bin-count paths land
  at 7.00 and 7.01 ns against their 7.0 ns bound. Hold and both SCLK phase
  checks pass on both. 2513e72 seed 5
  missed clk120 by 0.041 ns on the merge's lane select, whose register yosys
  had merged across the 16 banks; it is now one copy per bank, and no
  finished run shows what that gave.
- 5e00164 meets every clock on seeds 4 and 5, with thin margins: clk120 has
  0.036 ns to spare on seed 5 (the formatter's word start into the left TX
  FIFO) and clk80 0.226 ns on seed 4 (a bank's stage 1 into its list).
  `make release` names seed 1 the committed seed, and seed 1 had not
  finished routing at this landing (22,836 arcs left after 4 h 50 min).
- The right SCLK phase check fails on 5e00164 seeds 4 and 5. On seed 5 the router took the
  switch LUT's route to the lower-right PLL in 3.33 to 3.72 ns and to the
  lower-left PLL in 2.99 to 3.27 ns, where the specification needs the right
  one 0.3 to 0.5 ns shorter (the I/O skeleton, with the switch on the same
  bel, routed them in 2.50 to 2.72 and 2.87 to 3.12 ns). The toggle then
  lands -0.07 to 2.82 ns from its `clk120` edge, across a falling `clk80`
  edge, so the check may take a different divider start after each restart.
  Binding the LUT's bel does not bind its routes. `scripts/pnr.sh
  --bind-references` now binds both routes as the I/O skeleton routed them
  (`constraints/reference_routes.txt`, 0.388 ns shorter to the right PLL),
  and keeps them on the skeleton over seeds 1 to 4
  (`tests/cases/io_skeleton/reference_routes.sh`). It is off by default.
  On 2513e72 seed 5 and a89f74d seed 7, with both routes bound, the right
  SCLK phase check passes (toggle -0.86 to 2.04 ns against 2.08 ns) and so
  does the left one. It is not yet the default because no run with it meets
  every clock.
- The crossing count fails review finding 16 on every routed design: the
  `clk_bx` reference reaches the main PLL's CLKI through the switch LUT in
  7.9 to 11.8 ns (8.43 to 9.64 ns on 5e00164 seed 5), so the count, and the
  held settings word captured with it, land 3.3 to 11.3 ns after a `clk120`
  edge with the stated margins, against 1.0 to 7.0 ns. The corrected tree fixes the
  switch LUT between the lower PLLs for the SCLK phase, and no LUT site
  serves this window as well (I/O skeleton routes in `doc/specification.rst`,
  Crossing-count phase). A phase that follows a 7 to 12 ns route cannot be
  held in a 6 ns window by placement alone; the capture must measure the
  `clk_bx` phase at lock (both `clk120` edges) and steer the main PLL's
  phase, or the reference must reach CLKI on a dedicated path.
- The output formatter is 154.0 MHz placed alone on seed 1 of the unit flow
  (the RTL of 13245bd), against 160 MHz, its worst path in the offset
  generator's count sums; other seeds were not run. It is about
  15,800 LUT cells against the specification's 9,000.
- Routing the whole design takes 2 to 4 hours per run with router1, and
  some seeds longer (6c21b1b seed 2 took 3 h 44 min, 5e00164 seed 5 2 h 56
  min). router2 did not converge in the time router1 took on the same
  placement (`runs/full-pnr/`), and with three threads on seed 1 of 5e00164
  its overused wires rose from 46,999 to 62,183 between iterations 6 and 11.
- The EBR count is 179, over the requirement's 145. The formatter's 64 cell
  stores take one EBR each, the least for 64 writers of one cell per clock.
  The whole design is 69,300 LUT cells (ddf37e6) against the requirement's
  49,200.
- The TX FIFO wrap-toggle flops are bound to fixed tiles beside their pins,
  because neither placer legalised a small region around them. Placement-only
  runs estimated the SCLKs lower with the binding; routed, seed 2 of ddb6e43
  met both SCLKs at 144.5 and 145.3 MHz with it (`doc/floorplan.rst`).
- nextpnr writes zero delay on the global clock networks, so the SDF check's
  hold and crossing figures carry no skew inside one global clock, and the
  skew between PLL outputs is the specification's assumed 1.33 ns.
- The burst-buffer read margin is 25.0 ns and the block-RAM copy margin 33.3
  ns; the latter has no device figure to compare with.

**Design**

- The reference switch is a LUT multiplexer, not the DCSC, because nextpnr
  0.11.1 routes no DCSC output (see finding 16 above).
- The link receiver is about 1,350 LUT cells (1,106 LUTs and 120 carry
  cells synthesized alone, ddf37e6) against its 900 share. The second sweep
  added about 480 of them.
- The DP16KD instance with its output register is written out four times
  (host frame store, replay buffer, spy block, formatter cell store), because
  yosys does not infer the output register.
- After a re-synchronization an idle output frame is tagged valid in the
  output spy, with its idle flag set, as the interface document states.
- After a re-synchronization that moves the grid, a stage-2 receiver sees the
  marker move once, by up to 53 words.
- The RGMII receive budget closes with 0.090 ns of setup and 0.098 ns of hold
  margin, and only over an assumed clock insertion delay of 1.5 to 2.5 ns,
  for which neither the device data nor nextpnr give a figure. The 82-tap
  DELAYG that centres the sample is passed through undelayed by the
  testbenches' model.
- After a `clk120` reset the event timer needs nine clocks after its first
  count to load the recovered phase. Counter resets on slot ends in those
  clocks delay the load to 19 and 21 clocks after the release, and the grid
  holds because the reset's own orbit start sets the phase (`recover_window`
  runs). A settings write in those clocks is not run, because the host port
  cannot place one there (nearest 1.9 crossings after the load), and a
  counter reset off a slot end is not run either.
- The link trainer's centre comes from a second sweep that follows each
  lane's marker from the first lock, so a cold link locks in about 590 us
  instead of 265 us (link unit testbench, ddf37e6). The first sweep still
  judges live data: with the status byte switching every four or five
  frames its centre on link 4 of `status_toggle_drift_6` missed the lock, and
  the link swept again from the start (lock at 894 us, ddf37e6).
- The second sweep holds a lane's marker position for 48 taps after it moves,
  which rests on the band of jitter at a bit edge being narrower than 48
  taps (the input eye budget's 950 ps is 38 taps). Four frames in a row in
  which jitter garbles the marker into the window one bit along, with live
  data matching there, could still move it early; no run showed this. A
  drift during the walk down or the second sweep is measured into the eye,
  so the centre lands between the eyes before and after it (the drift runs
  keep every lane within 150 ps of the eye after the drift).
- The SCLK phase check accepts SCLK phases from about -2.4 to +1.1 ns, not
  centred on zero, because the toggle lands 0.3 to 1.0 ns after its edge and
  every fabric clock edge lies on a 2.08 ns grid. In the SDF self-test the
  right side passes its 1.33 ns phase bound by 0.03 ns.
- The window grid rests on the testbench's 4.0 ns PLL lag; the board's lag
  has not been measured.

**Verification**

- The netlist smoke test reads five internal
  names that synthesis removed as zero, so two checks of the RAM crossing
  monitor cannot pass on the netlist. The primitive models follow the yosys
  mapping and were not compared with the device documentation.
- A setting taken in part by a synchronizer cannot be shown in simulation,
  where every bit crosses in the same clock. The held settings word and K
  are tested with their bits split by the testbench, not through the
  synchronizers themselves.
- The 54 zero words after a `clk120` reset that the TX FIFO could send were
  not seen in any run, and the part of its mend that takes a framer start on
  a word 0 of its own idle frame cannot be told apart at the pins.
- The first-clock checks of the bridges and the host decoder force a request
  line for one clock, because a datagram cannot be placed on a given clock
  (`tests/tb/README.rst`). The SCLK first-clock check cannot tell lane bits
  from zeros on a filler.
- The two reset-plan departures fixed in 6c21b1b (a `clk80` reset alone sent
  empty frames as valid, a `clk120` reset sent zero words) are caught by five
  core testbench cases, but not by the top-level `domain_resets` run, which
  passed before and after the fix. A `clk120` reset asserted before phase 25
  is not covered.
- `tests/tb_core/negative.sh`, outside CI, stops at its older fault plants,
  whose text no longer matches the RTL; only its single-domain reset section
  was run, from a copy.
- The proofs that planted faults m1 and m2 are equivalent assume three
  properties of the merge's surroundings under the reset plan (no cell and no
  link verdict before phase 6 after a release, an event phase that steps by
  one or restarts at 0) instead of proving them, and a recovered phase that
  the event timer loads away from the one it would have reached lies outside
  them. CI proves m1 on bank 0 alone, because all 16 banks in one proof did
  not finish in 600 s; `--every-bank` proves the others one at a time.
- The spy and clock testbenches found gaps in the documents, now answered in
  `doc/interface.rst` from the RTL; most of those answers are not tested.
- The testbenches repeat some code: the formatter and bank testbenches share
  register-bus tasks and runner code, the RGMII host model repeats the
  host port testbench's framing, the `recover_window` scenario repeats parts
  of `reset_grid`, and the two proof runners repeat their sby wrapper.

**Specification and figures**

- The holdover relock gap rests on an assumed PLL lock time of 15 ms.
- The epoch starts from the same value after configuration, so the host
  protocol assumes no datagram outlives a reconfiguration.
