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
testbenches under both simulators). The RTL at the head is that of e4507e7:
the link trainer's probes and single marker sweep of d21801e, and the TX
FIFOs' own frame start and reset copy. No layout of d21801e or later has
finished. The last finished layouts, seeds 4 and 3 of ddf37e6 with the
receiver regions of 48e6c2a, meet every clock but clk120, hold and every
bounded crossing apart from the crossing count of finding 16
(`runs/timing-closure/`, section ddf37e6 and d21801e with the receiver
regions). The layouts that meet every clock are seeds 4 and 5 of 5e00164,
whose RTL holds none of the link trainer, event timer and merge mends. The
long run, coverage, netlist smoke test and four-state run are of d21801e.
e4507e7 changes only where the TX FIFOs take their frame start and reset,
and it has been through the release set, the formatter testbench and CI,
not through those four.

| Target | State | Figure and source |
|---|---|---|
| Pin and bank plan frozen, every port on its pin and standard | met | pin check passes and fails on 38 bad LPFs; I/O skeleton placed, routed and packed on seeds 1 to 4 |
| Reference model bit-exact under Verilator and Icarus | met | 19 stimulus classes and a hand-worked event give identical outputs (`make model-check`) |
| Model figures | measured | on c32a09f, 100,000 events per model: truncation efficiency 0.777 at half occupancy, 0.999 at 30 percent and 0.394 at full occupancy (255 cells), no drops from uniform bins or 3 by 3 clusters; with a 48-cell cluster in one bank in 10 percent of light events 2.0 percent of cells are dropped, and with a 60-cell cluster in one bank at full occupancy 14.2 percent (`runs/model-figures.md`) |
| Murphi models under five minutes, faults found | met | 112 s and 111 s, 13 fault variants fail; traces b and d are now directed bank cases (`runs/murphi.md`) |
| Main path word for word against the model, at the pins | met in simulation | top-level release set on the RTL of d21801e and of e4507e7: 181 runs each, all as expected under Verilator, none listed; every stimulus class, every register transfer over RGMII, a lossy host network with a host restart, each domain reset alone, lane training with the event number over its range, with the status byte changed once in the sweep (27 seeds with jitter and drift) and with it switching every four or five frames (8 runs without and 16 with jitter and drift), a cold lock within 265 us with the training states 1, 2, 3, 1, 2, 3, 4, with the status byte fixed (8 runs) or switching under jitter (8 runs, and 8 with drift), the output grid across `clk120` resets, an orbit change while synchronized, a host reset with the PHY clock stopped, counter resets and orbit writes at the phase recovery after a `clk120` reset (`tests/tb/README.rst`, `runs/defect-fixes.md`) |
| Fixed latency of at most 48 crossings | met in simulation | 1,172.65 to 1,174.07 ns (46.91 to 46.96 crossings) over the release set of d21801e at the default read delay and PLL lag; the same after every reset; 1,170.37 to 1,178.00 ns over PLL lags of 0.5 to 8.0 ns; 1,198.83 ns (47.95 crossings) with a read delay of 4; the eye-centre and status-byte runs, which delay the links by up to 12.5 ns, measure 1,164.4 to 1,173.8 ns from the earliest first word |
| Full-length run at the pins | met in simulation | d21801e: 1,019 events of every stimulus class in consecutive slots, every word equal to the model's, latency 1,173.833 ns on every frame, 23,343 checks (`make long-run`) |
| Recovery without host action | met in simulation | clock loss, clock loss with page 1, relocks at PLL phases of 0.5 to 8.0 ns, a link slip, the first counter reset, each domain reset alone, `clk120` resets with the output grid kept, host resets with the PHY's receive clock stopped for 2 to 10 us (`tests/tb/README.rst`) |
| Spy memories hold the triggering event and the same 96 events | met in simulation | `spy_trigger` at the pins; spy testbench 15 cases under both simulators, K changes split bit by bit among them (`tests/tb_spy/`) |
| Host protocol and host port | met in simulation | 68 runs under both simulators; `host_faults` and `rx_stop_reset_*` at the pins |
| Unit and core testbenches | met in simulation | both simulators: link receiver 32 on d21801e (cold lock 227.6 to 243.4 us against 265 us), formatter 44 on e4507e7, and on the RTL of ddf37e6, whose other units are unchanged, insertion bank 24, core 27, merge network 18, cell unpacker 24, spy 30, clock and reset 22, host port 68; none failed; the link search's registered judging proved equivalent to the combinational search with `abc pdr` (`.ci/run` with an empty HOME on a clean clone of 54e5a78 passed in 1,644 s beside three routing runs, its short top-level set 46 runs) |
| Testbench covers 90 percent of the RTL's lines | met in simulation | c026fbb (the RTL of d21801e): 96.6 percent (3,215 of 3,329 lines) over 181 release runs and the long run, no line excluded; every top-level instance at 89.6 percent or more; three files under 90 percent (`reg_bridge` 89.6, `merge_counters` 89.7, `format_link` 88.0); `link_train` 91.8 (`make coverage`) |
| Smoke test on the synthesized netlist | met, one listed miss | d21801e: `typical` at the pins of the yosys netlist with the project's primitive models, 2,155 checks pass, every output word equal to the model's, latency 1,173.833 ns as in the RTL; the RAM crossing monitor's two checks that read names removed by synthesis fail and are listed (netlist build and run 6,321 s beside seven routing runs and the coverage run) |
| No unknown output after reset (Icarus) | met | d21801e, `typical`: 158,826 output samples after 20 us, none unknown, 2,154 checks pass (`make four-state`, 1,058 s beside routing runs); the run is shorter than on ddf37e6 because the links lock sooner |
| Whole design fits | routes (ddf37e6), over budget | d21801e: 70,131 of 83,640 LUT cells (83 percent) after packing, 43,317 flip-flops, 2,046 distributed-RAM blocks, 179 EBRs against the requirement's 145, 5 multipliers; ddf37e6 69,300 LUT cells, 43,062 flip-flops |
| Whole design meets every clock | not met on the head or on ddf37e6; met on two seeds of 5e00164 | ddf37e6 with the receiver regions of 48e6c2a (references bound, release mode): four seeds finished, each missing clk120 only (seeds 8 and 9 at 115.85 and 106.62 MHz, see known issues); seeds 4 and 3: clk120 105.61 and 102.11 MHz (fail), clk80 89.40 and 80.64, left SCLK 125.09 and 142.71, right SCLK 150.47 and 153.16, clk_host 139.28 and 160.85, rgmii_rx_clk 193.35 and 201.73, clk_bx 302.57 and 296.38; clk120 on seed 4 is link 2's framer into its TX FIFO at the pins (-1.136 ns, mended in e4507e7, not yet placed), on seed 3 the event phase into link 4's reader through a reader LUT placed 45 rows from it (the reader now in the receiver box, not yet placed). No layout of d21801e or later finished. 5e00164 in release mode: seed 5 clk120 120.53 MHz (0.036 ns of slack), clk80 87.70, left SCLK 137.08, right SCLK 142.76, clk_host 161.92, rgmii_rx_clk 210.75, clk_bx 307.69; seed 4 clk120 127.93, clk80 81.47 (0.226 ns of slack), left SCLK 140.43, right SCLK 127.57, clk_host 166.94, rgmii_rx_clk 201.49, clk_bx 318.88. `make release` takes seed 1 as the committed seed (`runs/timing-closure/`) |
| Hold | met | ddf37e6 seeds 4, 3, 8 and 9 (48e6c2a): worst hold slack 0.263 ns (0.317 ns on seed 9) (SDF check); 5e00164 seeds 4 and 5: 0.263 ns over 122,028 endpoints, every clock met |
| Every crossing path within its bound | not met (finding 16) | ddf37e6 seeds 4, 3, 8 and 9 (48e6c2a): every bounded pair within its bound (clk80 to clk120 at most 6.75 ns against 7.0 ns, figures below from seeds 4 and 3: TX FIFO toggles at most 0.92 ns against 2.8 ns, bridges' fields 2.55 ns at most, held settings word into `clk_bx` 5.31 ns at most against 25 ns, receive store skews 1.03 ns at most against 8 ns), both SCLK phase checks pass with the reference routes bound (right toggle -0.86 to 2.04 ns against 2.08 ns); the crossing count and the held settings word captured with it fail, 5.75 to 11.25 ns (seed 4) and 4.80 to 10.46 ns (seed 3) with margins against 1.0 to 7.0 ns (review finding 16). 5e00164 seeds 4 and 5 alike, except that the right SCLK phase check failed there with its routes unbound (review finding 36) |
| Planted faults caught in CI | met | m3 (pins), m4 and m6 caught; m1 and m2 proved equivalent with `abc pdr` under three reset-plan assumptions, m1 on bank 0 in CI and on every bank outside it (`tests/cases/mutants/README.rst`) |
| Release 1.0 (`make release` from a clean checkout) | not run | the target exists and has not run; the crossing count, the right SCLK phase and the resources fail |

## Known issues

Each item says what is missing or failing and why. Figures name their run
record or commit.

**Timing and closure**

- No layout of the head RTL (e4507e7) or of d21801e has finished; three
  seeds of d21801e were started and stopped to leave the machine to the
  ddf37e6 runs. The four finished layouts of ddf37e6 with the receiver
  regions miss clk120 and meet every other clock: 105.61, 102.11, 115.85 and
  106.62 MHz on seeds 4, 3, 8 and 9. Seed 8 misses by 0.299 ns on the
  formatter's `capture_offsets`, one flop into the reset input of every bank
  reader's rotation flops, which wants a copy per reader; seed 9 on a
  formatter reader's `walking` flop placed 72 rows from its logic, which
  wants a placement bound. Neither change is made yet. Seed 4's path is
  link 2's framer, placed with the formatter, into its TX FIFO beside the
  pins (4.07 ns of route, -1.136 ns), which e4507e7 replaces by a flop
  beside the FIFO loaded a clock ahead. Seed 3's is the event phase into
  link 4's reader through a reader LUT placed 45 rows from the link, and the
  reader and FIFO now go in the receiver box too. Neither change has been
  placed. Seed 4 also has -0.101 ns inside the event timer (`fresh` into
  `event_phase_ahead`), which no change addresses yet. The receiver regions
  did what they were for: the right SCLK, which failed on both finished
  layouts of a89f74d, has 1.7 ns to spare on both seeds.
- The output formatter placed alone misses its 160 MHz `clk120` target on
  every seed run: 154.0 and 148.6 MHz on seeds 1 and 2 of the unit flow with
  the RTL of c026fbb, 143.4 and 150.6 MHz on seeds 1 and 3 with that of
  e4507e7, each on a path inside the framer, the offset sums or a bank
  reader's rotation, none through the TX FIFO's new frame start. It is about
  15,800 LUT cells against the specification's 9,000.
- 5e00164 meets every clock on seeds 4 and 5, with thin margins: clk120 has
  0.036 ns to spare on seed 5 (the formatter's word start into the left TX
  FIFO, the path e4507e7 moves) and clk80 0.226 ns on seed 4 (a bank's
  stage 1 into its list). `make release` names seed 1 the committed seed,
  and seed 1 had not finished routing (22,836 arcs left after 4 h 50 min).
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
  On 2513e72 seed 5, a89f74d seed 7 and ddf37e6 seeds 3 and 4, with both
  routes bound, the right SCLK phase check passes (toggle -0.86 to 2.04 ns
  against 2.08 ns) and so does the left one. It is not yet the default
  because no run with it meets every clock.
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
- Routing the whole design takes 2 to 4 hours per run with router1, and
  some seeds longer (6c21b1b seed 2 took 3 h 44 min, 5e00164 seed 5 2 h 56
  min, ddf37e6 seeds 4 and 3 with the receiver regions 2 h 12 min and 3 h 6
  min beside up to eight other runs). router2 did not converge in the time router1 took on the same
  placement (`runs/full-pnr/`), and with three threads on seed 1 of 5e00164
  its overused wires rose from 46,999 to 62,183 between iterations 6 and 11.
- The EBR count is 179, over the requirement's 145. The formatter's 64 cell
  stores take one EBR each, the least for 64 writers of one cell per clock.
  The whole design is 70,131 LUT cells (d21801e) against the requirement's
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
- The link receiver is about 1,460 LUT cells (1,150 LUTs and 154 carry
  cells synthesized alone, d21801e) against its 900 share. The marker sweep
  and the probes added about 590 of them.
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
- The probes that give the link trainer its first lock judge a pair of
  probes by a shared marker position. Live data that changes between two
  probes in step with a bit edge can add a shared position across the edge
  (seen on d1ef528 in `status_toggle_230`, where it aimed lane 1 at tap 20
  in the eye below). The marker sweep then still centres the lane, but an
  aim next to an edge under jitter can fail the lock there, and the probes
  run again (about 11 us more); none of the 24 lock runs on d21801e did.
- The marker sweep holds a lane's marker position for 48 taps after it moves,
  which rests on the band of jitter at a bit edge being narrower than 48
  taps (the input eye budget's 950 ps is 38 taps). Three frames in a row in
  which jitter garbles the marker into the window one bit along, with live
  data matching there, could still move it early; no run showed this. A
  drift during the marker sweep is measured into the eye, so the centre
  lands between the eyes before and after it (the drift runs keep every lane
  within 101 ps of the eye after the drift, d21801e).
- The marker sweep dwells 3 frames per tap, where the earlier sweeps took 4,
  to bring the cold lock back under 265 us. A tap near an edge under jitter
  therefore passes a little more often, on both edges alike.
- The SCLK phase check accepts SCLK phases from about -2.4 to +1.1 ns, not
  centred on zero, because the toggle lands 0.3 to 1.0 ns after its edge and
  every fabric clock edge lies on a 2.08 ns grid. In the SDF self-test the
  right side passes its 1.33 ns phase bound by 0.03 ns.
- The window grid rests on the testbench's 4.0 ns PLL lag; the board's lag
  has not been measured.

**Verification**

- The netlist smoke test reads seven internal
  names that synthesis removed as zero (d21801e), so two checks of the RAM crossing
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
