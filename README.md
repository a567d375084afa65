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
| `tests/tb_link/`, `tests/tb_host/`, `tests/tb_bank/`, `tests/tb_format/`, `tests/tb_merge/`, `tests/tb_unpack/` | unit testbenches of the link receiver, host port, insertion bank, output formatter, merge network and cell unpacker |
| `tests/common/` | the runner shared by the bank, merge and unpacker testbenches |
| `tests/release/` | release checks: the full-length run, the coverage report, the netlist smoke test with its primitive models, the four-state monitor |
| `scripts/` | lint, synthesis, place and route, pin, crossing and unit-timing checks, planted faults |
| `runs/` | records of runs that decided something |

## Build and test

The tools are yosys (with `read_slang`), nextpnr-ecp5 0.11.1, ecppack,
Verilator 5, Icarus Verilog 13 and Python 3. The Murphi models need Debian's
`rumur`, and the place-and-route records need `jq`, `rsvg-convert` and
`convert` (Debian's `librsvg2-bin` and `imagemagick`).

The test command, which CI runs through `.ci/run`:

    make -j4 test

It lints all RTL with Verilator, checks the pins against the device database,
checks the reference model under Verilator and Icarus, runs the core, host
port, link receiver, insertion bank, formatter, merge network, cell unpacker
and top-level testbenches (the top level on its short set), checks the formatter's cell margin, synthesizes
and packs the whole design for the device, runs the crossing check's
self-test on a small routed design, and plants the faults of
`tests/cases/mutants/table.tsv`. Every testbench runner prints
`N passed, M failed` and fails unless its failing cases are exactly the ones
listed in its `known_misses.txt`.

Outside CI:

| Target | What it does |
|---|---|
| `make model` | runs both Murphi models (each under five minutes) |
| `make model-faults` | runs the models' fault variants, each of which must fail |
| `make figures` | model figures over 100,000 events at two occupancies |
| `make link-long`, `make top-release` | the long link run and the full top-level set |
| `make unit-timing` | places every unit alone with a flip-flop on each port bit, one third above its clocks |
| `make pnr` | places and routes the whole design, runs the crossing check, packs the bitstream, draws the placement |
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
testbenches under both simulators).

| Target | State | Figure and source |
|---|---|---|
| Pin and bank plan frozen, every port on its pin and standard | met | pin check passes and fails on 38 bad LPFs; I/O skeleton placed, routed and packed on seeds 1 to 4 |
| Reference model bit-exact under Verilator and Icarus | met | 19 stimulus classes and a hand-worked event give identical outputs (`make model-check`) |
| Model figures | measured | on c32a09f, 100,000 events per model: truncation efficiency 0.777 at half occupancy, 0.999 at 30 percent and 0.394 at full occupancy (255 cells), no drops from uniform bins or 3 by 3 clusters; with a 48-cell cluster in one bank in 10 percent of light events 2.0 percent of cells are dropped, and with a 60-cell cluster in one bank at full occupancy 14.2 percent (`runs/model-figures.md`) |
| Murphi models under five minutes, faults found | met | 112 s and 111 s, 13 fault variants fail (`runs/murphi.md`) |
| Main path word for word against the model, at the pins | met in simulation | top-level release set: 36 of 36 runs pass under Verilator on cb5c2e9 and under Icarus on 9809e4b, every stimulus class among them (`tests/tb/README.rst`) |
| Fixed latency of at most 48 crossings | met in simulation | 1,172.7 to 1,174.1 ns (46.91 to 46.96 crossings) over the release set of cb5c2e9; within a run it moves only with the modelled PLL phase spread and clock drift |
| Recovery without host action | met in simulation | clock loss, clock loss with page 1, three relocks, a link slip, the first counter reset and domain resets pass at the pins |
| Spy memories hold the triggering event and the same 96 events | met in simulation | `spy_trigger`: trigger on a truncated event, 864 ring slots read back over RGMII match word for word |
| Host protocol and host port | met in simulation | 32 cases, the six model traces among them, under both simulators |
| Unit and core testbenches | met in simulation | both simulators: insertion bank 20 passed, formatter 44 (with four schedule jumps), core 22, link receiver 30, merge network 18, cell unpacker 24 on 9809e4b and later; host port 64 on acb8bf5; none failed |
| Link receiver within its latency line | met in simulation | 3.0 to 4.0 clocks from the pins to the FIFO write over every SCLK phase (`tests/tb_link`, case `arrival_phases`) |
| Whole design fits | routes, over budget | synthesis of cb5c2e9: 66,062 of 83,640 LUT cells (78 percent), 39,239 flip-flops, 2,046 distributed-RAM blocks (78 percent of the RAM LUTs), 179 EBRs against the requirement's 145, 5 multipliers (`runs/full-pnr/`) |
| Whole design meets every clock | not met | routed on seeds 1 to 3 of cb5c2e9: clk120 103.2 to 108.7 MHz against 120, clk80 83.8 to 88.9, SCLK 120.7 to 139.6, clk_host 133.9 to 166.4 MHz. Best later run, seed 2 of 9809e4b: clk120 112.4 MHz, left SCLK 119.96 MHz against 120.02, every other clock met. Bitstreams packed (`runs/full-pnr/`) |
| Crossing check on routed results | met on five of six routed runs | seeds 1 to 3 of cb5c2e9, seed 2 of 5af36a8 and seed 2 of 9809e4b: 22 clock pairs within their bounds, clk120 to clk80 1.70 to 2.84 ns and clk80 to clk120 3.79 to 5.10 ns against 7.0 ns; seed 1 of 5af36a8 fails on the TX FIFO's falling-edge toggle, 3.62 ns against 2.8 ns (`runs/full-pnr/`); the check is seen to fail on a routed 16.3 ns path and on a 3.5 ns falling-edge path (`make crossings`) |
| Planted faults caught in CI | met | m1, m3 and m4 caught, m2 listed as equivalent with its reasoning (`tests/cases/mutants/README.rst`) |
| Full-length run at the pins | met in simulation | 1,019 events of every stimulus class in consecutive slots under Verilator, every word equal to the model's, latency 1,173.8 ns on every frame (`runs/release-checks.md`) |
| Testbench covers 90 percent of the RTL's lines | met in simulation | 95.8 percent (3,039 of 3,171 lines) over the release set and the long run, working tree of 52733b9; five files under 90 percent (`runs/release-checks.md`) |
| Smoke test on the synthesized netlist | met, one listed miss | `typical` at the pins of the netlist with the project's primitive models: every output word equal to the model's; two checks of the testbench's RAM crossing monitor read names that synthesis removed (`runs/release-checks.md`) |
| No unknown control output after reset (Icarus) | met on 52733b9 | `typical`, no output pin unknown after 20 us; failed on a later working tree (`runs/release-checks.md`) |

## Known issues

Each item says what is missing or failing and why. Figures name their run
record or commit.

**Timing and closure**

- clk120 misses in the routed whole design: 103.2 to 108.7 MHz against 120 on
  seeds 1 to 3 of cb5c2e9, and 112.4 MHz on seed 2 of 9809e4b after the three
  worst paths of cb5c2e9 were changed (`runs/full-pnr/`). Its worst path is
  now the offset generator's line sums into the rotations (8.89 ns), and on
  5af36a8 the merge's lane arrival count (9.24 ns) and `reset120` into a
  formatter bank reader (10.18 ns, 98.2 MHz). Each domain reset now reaches
  its units through one registered copy per unit, which no routed run has
  timed yet. nextpnr reports only the
  worst path of each clock, so the paths behind these are unknown.
- The TX FIFO takes its wrap toggle on the falling SCLK edge, which leaves
  2.8 ns for the crossing from clk120 and half a clock for the flop after it.
  The placer does not see either limit across two PLL outputs. Seed 1 of
  5af36a8 placed the flops apart: 3.62 ns for the crossing and a left SCLK of
  114.4 MHz. A placement constraint that keeps each toggle's flops together is
  not written yet.
- Routing the whole design takes 1.5 to 2 hours per run, with 78 percent of
  the RAM-capable slices in use, and some seeds take longer still: three of
  six runs of the later trees had not finished after 2.5 to 2.7 hours.
- The EBR count is 179, over the requirement's 145. The formatter's 64 cell
  stores take one EBR each, the least for 64 writers of one cell per clock;
  the distributed-RAM FIFOs they replaced filled 98 percent of the RAM slices
  and the design did not route with them.
- The output formatter misses its clock alone: with a flip-flop on every port
  it reaches 106.5 to 120.8 MHz against the 160 MHz of the unit flow (seed 1,
  cb5c2e9 to 5af36a8), on the event-schedule drop logic ahead of the block
  select. It is 15,063 LUT sites (12,281 LUT4, 959 carry cells, 144
  distributed-RAM blocks, 64 EBRs) against the specification's 9,000, and the
  whole design is 66,062 LUT cells against the budget's 55,500.
- The left SCLK met by 0.6 percent on seed 3 of cb5c2e9 (120.74 MHz) and
  missed by 0.04 percent on seed 2 of 9809e4b (119.96 MHz), on the link
  trainer's frame CRC behind the unregistered barrel and deskew. A register
  ahead of that CRC moves its check to word 1, which the trainer's state
  machine would have to follow.
- Until the unit timing flow, units were timed alone without their port paths,
  which nextpnr does not time out of context. Three failing paths of the whole
  design sat there (`runs/context-pnr/`) and are fixed. The flow now shows every
  unit but the formatter meeting one third above its clocks (`make
  unit-timing`).
- In the left SCLK domain the link receiver's barrel and deskew feed the FIFO
  write without a register, so the arrival line holds. The route from the
  IDDRX2F to the fabric is timed only in the whole design, where both sides
  met on every seed of `runs/full-pnr/`.
- nextpnr 0.11.1 for this device reports no hold analysis, so hold is
  unchecked.
- The crossing check reads the worst path of each clock pair only, so a
  passing transfer can hide behind a failing one of the same pair. The burst
  buffers, the block-RAM copies, the elastic FIFOs and the spy rings cross
  through RAM and are bounded by the schedule alone.
- The lower bound of 1.0 ns on the `clk_bx` to `clk120` launch-to-capture
  delay is checked by nothing (1.12 to 1.20 ns were routed in
  `runs/full-pnr/`), and the SCLK phase check's chosen edge must be set from
  routed clock insertion delays that nextpnr does not report.
- The window grid lands half a `clk120` clock early with the top testbench's
  default PLL lag, so the window timer sees the crossing toggle 4.17 ns after
  it changes instead of 8.33 ns. The banks' captures of the verdicts and
  accepted counts are built for all three grid positions, and every run of the
  top testbench asserts their margin (`tests/tb/tb_top.v`, scheduled
  crossings).

**Design**

- The reference switch is a LUT multiplexer, not the DCSC, because nextpnr
  0.11.1 routes no DCSC output. The phase of `clk120` to `clk_bx` therefore
  depends on the placement of that route.
- The link receiver is 994 LUTs against its 900 share. Its arrival line is met
  with close to no margin when SCLK lags `clk120` by nearly a clock, in models
  with no delay from the pins to the gearing.
- The DP16KD instance with its output register is written out three times
  (host frame store, replay buffer, spy block), because yosys does not infer
  the output register. The banks' block-RAM copies are inferred from
  behavioural code. The link testbench keeps its own corrected copy of the
  IDDRX2F model.
- The spy names each output frame by assuming word 0 of event N arrives
  during event N+2, before its phase 53 (phase 21 today). An output tag's
  valid bit comes from the event timer and its idle flag from the formatter, so
  after a re-synchronization an idle frame could be tagged valid. This was
  found by reading the code; no run exercises it.
- After a re-synchronization that moves the grid, a stage-2 receiver sees the
  marker move once, by up to 53 words.
- After a re-synchronization that renumbers events, the insertion window of a
  void event writes the block-RAM slot of its new number modulo 3. If that is
  the slot the formatter is still walking for the frame in progress (phases
  124 to about 145 of its event), the frame could carry wrong cells with a
  good CRC. This was found by reasoning; no testbench run places a
  renumbering there.

**Verification**

- The top-level testbench loads tables by driving the register bus directly.
  Only `spy_trigger` goes through the host port over RGMII, and its host model
  never loses a datagram.
- No unit testbench by a second author exists yet for the spy memories or the
  clock and reset unit. The merge network and unpacker testbenches found no
  fault; they judge the counter registers against bounds where the
  specification gives no update clock, and the merge bench makes the schedule
  jump only through a reset.
- The equivalence of planted fault m2 rests on an argument and a simulation
  probe, not a proof.
- The release items ran only as a trial without place and route, on working
  trees of 52733b9 that were still changing (`runs/release-checks.md`). The
  four-state run passed on 52733b9, but on a later working tree the flags of
  word 1 of every output frame were unknown from 27.7 us, which Verilator
  cannot show.
- The netlist smoke test reads six internal names that synthesis removed as
  zero, so two checks of the RAM crossing monitor cannot pass on the netlist.
  The primitive models follow the yosys mapping and were not compared with the
  device documentation.
- Insertion-pipeline counterexamples b and d have no directed case.
- The testbenches repeat some code: the formatter and bank testbenches share
  register-bus tasks and runner code, and the RGMII host model repeats the
  host port testbench's framing.

**Specification and figures**

- The holdover relock gap rests on an assumed PLL lock time of 15 ms.
- The epoch starts from the same value after configuration, so the host
  protocol assumes no datagram outlives a reconfiguration.
- The model figures' occupancy model places clusters of 40 cells in 3 by 3
  bins, which never overflow a bank, so overflow rates come from directed
  cases only.
