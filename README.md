# andante-tcs

Production image of a stage-1 trigger-cell sorter for an endcap calorimeter
trigger, written in Verilog for an LFE5U-85F-8BG381. Five input links of four
LVDS pairs at 480 Mb/s bring one event every 18 crossings. Every trigger cell
is mapped to one of 288 bins, sixteen banked insertion engines keep the four
highest-energy cells of each bin, and four output links send the result at a
fixed latency of 46 crossings. An RGMII host port gives register access and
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
| `tests/cases/` | test inputs written here (stimulus, pin-check cases, I/O skeleton, hand-worked event) |
| `tests/models/` | behavioural models of the device primitives and of the board's neighbours |
| `tests/tb_core/`, `tests/tb/` | core and top-level testbenches |
| `scripts/` | lint, synthesis, place and route, pin and crossing checks |
| `runs/` | records of runs that decided something |

## Build and test

The tools are yosys (with `read_slang`), nextpnr-ecp5 0.11.1, ecppack,
Verilator 5, Icarus Verilog 13 and Python 3. The Murphi models need Debian's
`rumur`.

The test command, which CI runs through `.ci/run`:

    make -j4 test

It lints all RTL with Verilator, checks the pins against the device database,
checks the reference model under Verilator and Icarus, runs the core, host
port, link receiver and top-level testbenches (the top level on its short
set), and synthesizes and packs the whole design for the device. Every
testbench runner prints `N passed, M failed` and fails unless its failing
cases are exactly the ones listed in its `known_misses.txt`.

Outside CI:

| Target | What it does |
|---|---|
| `make model` | runs both Murphi models (each under five minutes) |
| `make model-faults` | runs the models' fault variants, each of which must fail |
| `make figures` | model figures over 100,000 events at two occupancies |
| `make mutants` | planted faults in copies of the design and constraints, each of which a check must catch |
| `make link-long`, `make top-release` | the long link run and the full top-level set |
| `make pnr` | places and routes the whole design, runs the crossing check, packs the bitstream |
| `make results` | every result above from the committed files |

`build/` holds every output. Stages key on file content, not dates.

## Status

Figures come from the run records in `runs/` and from the testbench runs of
commit e79840d on a clean clone (top-level release set and CI set under
Verilator, the other testbenches under both simulators), as noted per line.

| Target | State | Figure and source |
|---|---|---|
| Pin and bank plan frozen, every port on its pin and standard | met | pin check passes and fails on 38 bad LPFs; I/O skeleton placed, routed and packed on seeds 1 to 4 |
| Reference model bit-exact under Verilator and Icarus | met | 19 stimulus classes and a hand-worked event give identical outputs (`make model-check`) |
| Model figures | measured | truncation efficiency 0.777 at half occupancy and 0.999 at 30 percent, no overflow from clusters (`runs/model-figures.md`) |
| Murphi models under five minutes, faults found | met | 112 s and 111 s, 13 fault variants fail (`runs/murphi.md`) |
| Main path word for word against the model, at the pins | met under Verilator on 18 of 19 classes | top-level release set: 33 of 36 runs pass, misses listed in `tests/tb/known_misses.txt` |
| Fixed latency of at most 48 crossings | met in simulation, plan exceeded | 1,156.0 to 1,157.4 ns (46.24 to 46.30 crossings) over the release set, against 46 planned; within a run it moves only with the modelled PLL phase spread and clock drift; the link path is 1.1 to 1.6 clocks over its line |
| Recovery without host action | met in simulation | clock loss, clock loss with page 1, three relocks and a link slip pass at the pins |
| Host protocol and host port | met in simulation | 32 cases, the six model traces among them, under both simulators |
| Link receiver | met in simulation but for one budget case | 13 of 14 cases; `arrival_budget` misses |
| Whole design fits and meets every clock | not met | 79,364 of 83,640 LUT cells (94 percent) before the spy is wired, not routed (`runs/first-pnr/`); CI synthesis of e79840d gives 78,207 (93 percent) |
| Crossing check on routed results | not run | no routed result of the whole design |
| Planted faults caught in CI | not met | the pin fault is caught, the two merge reset-value faults are not; not in CI |

## Known issues

Each item says what is missing or failing and why. Figures name their run
record.

**Design**

- The whole design does not fit with margin. Synthesis gives 79,364 of the
  device's 83,640 LUT cells (94 percent), 33,828 flip-flops and 3,185
  distributed-RAM blocks, before the spy memories are wired into the top level
  (`runs/first-pnr.md`). The output formatter alone takes about 31,000 LUT
  sites against the 9,000 of the specification's resource budget. Most of it
  is the packer's selection of three lists from 48 prefetch-FIFO heads and the
  1,283 distributed-RAM blocks of the three-way prefetch FIFOs. The formatter
  has to be redesigned to a smaller structure before closure can start.
- The spy memories (`rtl/spy/`) are written and pass their own smoke run, but
  the top level does not connect them yet, so the spy window answers "no
  target" and the output formatter does not yet bring out its frame words for
  the output rings.
- The link receiver needs 5.1 to 5.6 clocks from the first bit of word 0 to
  the elastic-FIFO write, 1.1 to 1.6 clocks more than its line of the latency
  budget (`tests/tb_link`, case `arrival_budget`). Either two register stages
  go, or phase 0 moves one crossing later, which makes the latency 47
  crossings.
- The reference switch is a LUT multiplexer, not the DCSC, because nextpnr
  0.11.1 routes no DCSC output. The phase of `clk120` to `clk_bx` therefore
  depends on the placement of that route.
- A table write to an active page is refused with read data 1 and a sticky
  bit, but the bridge does not turn it into status 3.
- The link receiver is 942 LUTs against its 900 share, and its SCLK side is
  limited by the block RAM's clock-to-output.
- The DP16KD instance with its output register is written out three times
  (host frame store, replay buffer, spy block), because yosys does not infer
  the output register. It belongs in one wrapper. The link testbench keeps its
  own corrected copy of the IDDRX2F model.

**Timing and closure**

- No routed result of the whole design exists yet, so no clock is known to be
  met at full size and the crossing check has not run on the design. Each unit
  met one third above its clock when placed alone (the units' figures are in
  the commit messages of their first versions).
- nextpnr 0.11.1 for this device reports no hold analysis, so hold is
  unchecked.
- The crossing check reads nextpnr's flip-flop to flip-flop crossings only.
  The burst buffers, the block-RAM copies, the elastic FIFOs and the spy rings
  cross through RAM and are bounded by the schedule alone.
- The lower bound of 1.0 ns on the `clk_bx` to `clk120` launch-to-capture
  delay is checked by nothing, and the SCLK phase check's chosen edge must be
  set from routed clock insertion delays that nextpnr does not report.
- The crossing check has not yet been seen to fail on a design with a
  deliberately long crossing path, only on a report with a tightened bound.

**Verification**

- The core testbench passes every case word for word under Verilator. Under
  Icarus the formatter's truncation and late-cell counters read unknown,
  because they accumulate from flops with no reset or initial value, so every
  case is a listed miss there (`tests/tb_core/known_misses.txt`).
- The top-level testbench misses three runs (`tests/tb/known_misses.txt`):
  `not_synchronized` (the first counter reset cuts the frame in progress, and
  events before the re-synchronization leave as valid instead of idle),
  `domain_resets` (after a clk120 soft reset the idle frame at the next orbit
  wrap is cut and the first event carries every link's error flag), and
  `spy_trigger` (the spy is not wired). The release set was last run under
  Verilator only.
- The planted-fault check is not in CI. Of the three drawn faults, the pin
  fault is caught and the two reset-value faults in the merge network are not,
  because no testbench releases a reset in mid-traffic and then compares
  counters. The runner also cannot yet run the core testbench under one
  simulator, because its known-miss list holds Icarus-only misses.
- The shared IDDRX2F model misses its sampling window under Verilator; the
  link testbench uses a corrected copy of its own.
- No unit testbench by a second author exists yet for the merge network, the
  insertion bank, the unpacker, the formatter, the spy memories or the clock
  and reset unit. Their authors' smoke runs are not committed.
- Line coverage, the smoke test on the synthesized netlist and the four-state
  run at the top level have not been run. A netlist simulation also needs a
  DP16KD model, which the repository does not have.
- Insertion-pipeline counterexamples b and d have no directed case.

**Specification and figures**

- The holdover relock gap rests on an assumed PLL lock time of 15 ms.
- The epoch starts from the same value after configuration, so the host
  protocol assumes no datagram outlives a reconfiguration.
- The model figures' occupancy model places clusters of 40 cells in 3 by 3
  bins, which never overflow a bank, so overflow rates come from directed
  cases only.
