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
| `tests/tb_link/`, `tests/tb_host/`, `tests/tb_bank/`, `tests/tb_format/` | unit testbenches of the link receiver, host port, insertion bank and output formatter |
| `scripts/` | lint, synthesis, place and route, pin, crossing and unit-timing checks, planted faults |
| `runs/` | records of runs that decided something |

## Build and test

The tools are yosys (with `read_slang`), nextpnr-ecp5 0.11.1, ecppack,
Verilator 5, Icarus Verilog 13 and Python 3. The Murphi models need Debian's
`rumur`, and the place-and-route records need `jq` and `rsvg-convert`
(Debian's `librsvg2-bin`).

The test command, which CI runs through `.ci/run`:

    make -j4 test

It lints all RTL with Verilator, checks the pins against the device database,
checks the reference model under Verilator and Icarus, runs the core, host
port, link receiver, insertion bank, formatter and top-level testbenches (the
top level on its short set), checks the formatter's cell margin, synthesizes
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

`build/` holds every output. Stages key on file content, not dates.

## Status

Figures come from the run records in `runs/` and from testbench runs of the
commits named per line (release set and CI set under Verilator, the unit
testbenches under both simulators).

| Target | State | Figure and source |
|---|---|---|
| Pin and bank plan frozen, every port on its pin and standard | met | pin check passes and fails on 38 bad LPFs; I/O skeleton placed, routed and packed on seeds 1 to 4 |
| Reference model bit-exact under Verilator and Icarus | met | 19 stimulus classes and a hand-worked event give identical outputs (`make model-check`) |
| Model figures | measured | truncation efficiency 0.777 at half occupancy and 0.999 at 30 percent, no overflow from clusters (`runs/model-figures.md`) |
| Murphi models under five minutes, faults found | met | 112 s and 111 s, 13 fault variants fail (`runs/murphi.md`) |
| Main path word for word against the model, at the pins | met in simulation | top-level release set of cb5c2e9: 36 of 36 runs pass, every stimulus class among them (`tests/tb/README.rst`) |
| Fixed latency of at most 48 crossings | met in simulation | 1,172.7 to 1,174.1 ns (46.91 to 46.96 crossings) over the release set of cb5c2e9; within a run it moves only with the modelled PLL phase spread and clock drift |
| Recovery without host action | met in simulation | clock loss, clock loss with page 1, three relocks, a link slip, the first counter reset and domain resets pass at the pins |
| Spy memories hold the triggering event and the same 96 events | met in simulation | `spy_trigger`: trigger on a truncated event, 864 ring slots read back over RGMII match word for word |
| Host protocol and host port | met in simulation | 32 cases, the six model traces among them, under both simulators |
| Unit and core testbenches | met in simulation | CI of acb8bf5 on a clean clone, both simulators: link receiver 30 passed, insertion bank 18, formatter 36, core 22, host port 64, none failed |
| Link receiver within its latency line | met in simulation | 3.0 to 4.0 clocks from the pins to the FIFO write over every SCLK phase (`tests/tb_link`, case `arrival_phases`) |
| Whole design fits | packs, over budget, does not route | CI synthesis of 586951b: 70,649 of 83,640 LUT cells (84 percent), 39,021 flip-flops, 2,558 distributed-RAM blocks (98 percent of the RAM LUTs), 115 EBRs, 5 multipliers |
| Whole design meets every clock | not met | whole design placed but not routed, distributed RAM in 98 percent of its slices; post-placement estimates clk120 55 to 81 MHz, clk80 46 to 55 MHz, left SCLK 79 to 86 MHz (`runs/full-pnr/`, af2673d); without its formatter it routes at clk120 108 MHz and clk80 69 MHz after the core fixes (`runs/context-pnr/`) |
| Crossing check on routed results | met without the formatter, not run on the whole design | seen to fail on a routed 16.3 ns path (`make crossings`); design without its formatter 1.4 to 2.8 ns after the core fixes against 7.0 ns (`runs/context-pnr/`); whole design not routed |
| Planted faults caught in CI | met | m1, m3 and m4 caught, m2 listed as equivalent with its reasoning (`tests/cases/mutants/README.rst`) |

## Known issues

Each item says what is missing or failing and why. Figures name their run
record or commit.

**Timing and closure**

- The whole design does not route yet. Distributed RAM fills 98 percent of the
  slices that can hold it (2,558 DPR16X4 blocks, 656 of them the formatter's 64
  link FIFOs), so the placer spreads every unit over the die. After an hour
  router1 still had a third of its arcs left on four runs and router2 stopped
  converging above 34,000 overused wires (`runs/full-pnr/`, tree of af2673d).
  Post-placement estimates are clk120 55 to 81 MHz, clk80 46 to 55 MHz and
  left SCLK 79 to 86 MHz against 120, 80 and 120. No crossing check and no
  bitstream of the whole design exist. The link FIFOs are the first thing to
  move into block RAM.
- The design without its formatter routes, at clk120 108 MHz and clk80 69 MHz
  after the core fixes, against 120 and 80 (`runs/context-pnr/`). Its clk80
  path is the insertion bank's verdict and insert enables, spread over the
  device. The left SCLK estimate of the whole design fell to 79 to 86 MHz
  after the link receiver's barrel and deskew were made to feed its FIFO
  write directly.
- The output formatter is the largest unit and misses its clock alone: with a
  flip-flop on every port it reaches 113 to 122 MHz over seeds 1 to 3 against
  the 160 MHz of the unit flow (commit acb8bf5), and `make unit-timing` on
  586951b gives 123.1 MHz on seed 1. The limit is the framer's
  merge of the cells pulled from the 16 bank FIFOs. A pipeline stage there
  needs either a look-ahead read of each FIFO or a cell margin of zero, since
  the margin is one clock today (`tests/cases/format/margin.py`).
- The formatter is about 19,600 LUT sites (13,836 LUT4, 911 carry cells, 656
  distributed-RAM blocks, commit acb8bf5) against the 9,000 of the specification's resource
  budget, and the whole design is 70,649 LUT cells (CI synthesis of 586951b)
  against the budget's 55,500.
  The 64 link FIFOs with their write steering take about 5,600 sites alone.
- Until the unit timing flow, units were timed alone without their port paths,
  which nextpnr does not time out of context. Three failing paths of the whole
  design sat there (`runs/context-pnr/`) and are fixed. The flow now shows every
  unit but the formatter meeting one third above its clocks (`make
  unit-timing`).
- In the left SCLK domain the link receiver's barrel and deskew now feed the
  FIFO write without a register, so the arrival line holds, but the route from
  the IDDRX2F to the fabric is timed only in the whole design.
- nextpnr 0.11.1 for this device reports no hold analysis, so hold is
  unchecked.
- The crossing check reads the worst path of each clock pair only, so a
  passing transfer can hide behind a failing one of the same pair. The burst
  buffers, the block-RAM copies, the elastic FIFOs and the spy rings cross
  through RAM and are bounded by the schedule alone.
- The lower bound of 1.0 ns on the `clk_bx` to `clk120` launch-to-capture
  delay is checked by nothing (1.11 to 1.20 ns were routed in
  `runs/context-pnr/`), and the SCLK phase check's chosen edge must be set from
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
- A table write to an active page is refused with read data 1 and a sticky
  bit, but the bridge does not turn it into status 3.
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

**Verification**

- The release set was run under Verilator only on the current design. Its
  Icarus figures come from earlier designs (`tests/tb/README.rst`).
- The top-level testbench loads tables by driving the register bus directly.
  Only `spy_trigger` goes through the host port over RGMII, and its host model
  never loses a datagram.
- No unit testbench by a second author exists yet for the merge network, the
  unpacker, the spy memories or the clock and reset unit.
- The equivalence of planted fault m2 rests on an argument and a simulation
  probe, not a proof.
- Line coverage, the smoke test on the synthesized netlist and the four-state
  run at the top level have not been run. A netlist simulation also needs a
  DP16KD model, which the repository does not have.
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
