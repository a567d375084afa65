# Place and route of the whole design

The whole design routes since its formatter keeps the banks' cells in block
RAM. Netlist from `scripts/synth.sh` on the tree of commit cb5c2e9 (cell
stores in EBR, link verdict taken in the bank's stage 1). nextpnr-ecp5 0.11.1,
`--85k --package CABGA381 --speed 8`, `constraints/tcs.lpf`, static placer,
one thread per run, seeds 1 to 3 side by side through `scripts/pnr.sh
--explore`. `placement.png` is seed 3, drawn by the same script.

## Utilisation (after packing, the same in every run)

| Resource | Used | Device | Share |
|---|---|---|---|
| LUT4 (logic) | 45,407 | 83,640 | 54 % |
| carry LUTs (2,963 CCU2C) | 5,926 | 83,640 | 7 % |
| RAM LUTs (2,046 DPR16X4) | 8,184 | 10,455 | 78 % |
| TRELLIS_COMB | 66,062 | 83,640 | 78 % |
| Flip-flops | 39,239 | 83,640 | 46 % |
| DP16KD | 179 | 208 | 86 % |
| MULT18X18D | 5 | 156 | 3 % |

## Results

Routed MHz against 120, 80, 120, 120 and 125.

| Seed | Place / route (s) | clk120 | clk80 | sclk_left | sclk_right | clk_host | Crossings |
|---|---|---|---|---|---|---|---|
| 1 | 516 / 6,952 | **108.71** | 88.89 | 124.29 | 127.94 | 145.29 | 22 within bounds |
| 2 | 594 / 6,764 | **106.09** | 83.81 | 132.52 | 139.57 | 133.94 | 22 within bounds |
| 3 | 562 / 6,223 | **103.24** | 88.25 | 120.74 | 124.98 | 166.39 | 22 within bounds |

`rgmii_rx_clk` reached 204.5 MHz and `clk_bx` 316 MHz on seed 3, and both
passed on the others. Every run packed a bitstream. The crossing check found
all 22 clock pairs in its table and within their bounds, for example on seed 3:

    ok   clk120 -> clk80: 1.80 ns within 7.00 ns (rule line 9, timer.window_mark to timer.windows.mark_sample)
    ok   clk80 -> clk120: 4.49 ns within 7.00 ns (rule line 10, banks[7].inserter.bin_count to formatter.offsets.block_codes)
    ok   clk_bx -> clk120: 1.16 ns within 7.00 ns (rule line 8, crossings.crossing_count to timer.count_sample)

clk120 to clk80 was 1.80 to 2.84 ns and clk80 to clk120 4.37 to 5.10 ns over
the three seeds. The latency of the same RTL was measured in simulation only:
1,172.7 to 1,174.1 ns (46.91 to 46.96 crossings) over the top-level release
set of cb5c2e9.

## Before and after

| Build | RAM LUTs | Placement estimate clk120 / clk80 | Routed |
|---|---|---|---|
| af2673d, link FIFOs in distributed RAM | 98 % | 55 to 81 / 46 to 55 MHz | none of six runs after 80 minutes |
| cb5c2e9, cell stores in EBR | 78 % | 81 to 86 / 63 to 66 MHz | three of three in 103 to 116 minutes |

The 64 link FIFOs took 656 distributed-RAM blocks. As block-RAM stores they
take 64 EBRs, which brings the design to 179 of the device's 208 against the
requirement's 145. Taking the link verdict in the bank's stage 1 lifted clk80
from 69 MHz (design without its formatter, `runs/context-pnr/`) to 84 to 89
MHz.

## Later netlists

The same flow on two later trees, three seeds each, started together. Three
runs were still routing after 2.5 to 2.7 hours (12,000 to 49,000 arcs left,
clearing a few arcs a second) and were stopped unfinished.

| Tree | Seed | Place / route (s) | clk120 | clk80 | sclk_left | sclk_right | clk_host | Crossings |
|---|---|---|---|---|---|---|---|---|
| 5af36a8 (formatter block select registered) | 1 | 378 / 6,100 | **108.23** | 96.46 | **114.39** | 151.15 | 163.64 | TX FIFO toggle **3.62 ns** over 2.8 ns |
| 5af36a8 | 2 | 468 / 8,921 | **98.19** | 83.29 | 125.09 | 151.77 | 147.69 | 22 within bounds |
| 9809e4b (and link next phase, merge place) | 2 | 384 / 5,456 | **112.44** | 84.52 | **119.96** | 137.80 | 160.77 | 22 within bounds |

All three packed a bitstream. clk120 to clk80 was 1.70 to 2.10 ns, clk80 to
clk120 3.79 to 3.83 ns, and clk_bx to clk120 1.14 to 1.17 ns.

- On 5af36a8 seed 1 the left SCLK failed on a half-clock path inside the
  formatter's TX FIFO, from the wrap toggle taken on the falling SCLK edge to
  its rising-edge sample (4.37 ns of routing). The toggle's own crossing from
  clk120 took 3.62 ns, which the TX FIFO's design allows no more than 2.8 ns
  for. The crossing check judged it against the general 7.0 ns at the time,
  and names falling-edge ends apart since 01a2b59, so it now fails this run.
  The two flops of each toggle need a placement constraint that keeps them
  together; the placer does not see the half clock across two PLL outputs.
- On 9809e4b seed 2 the left SCLK missed by 0.04 percent on the link
  trainer's frame CRC behind the barrel and deskew (8.34 ns), the path that
  was thinnest on cb5c2e9 too.
- The worst clk120 paths moved to the merge's lane arrival count into the
  rank entry (9.24 ns, 5af36a8 seed 1), `reset120` into a formatter bank
  reader's row register (10.18 ns, 5af36a8 seed 2) and the offset
  generator's line sums into the rotations (8.89 ns, 9809e4b). clk120 is
  0.56 ns short on 9809e4b. `reset120` comes from one flop and reaches
  logic across the whole die, so a local copy per unit is the next step
  there.

## Router comparison

router2 was run once on the netlist and seed of the best router1 run
(9809e4b, seed 2, static placer, the same LPF and nextpnr 0.11.1), with
`--router router2` as the only change. Its placement gave the same estimates
as router1's run. Its overused wires fell to 21,700 by iteration 10 and then
rose again, to 53,525 at iteration 24, after about 1 h 56 min of routing, and
the run was stopped there. router1 routed the same placement completely in
5,456 s (1 h 31 min).

| Router | Routing time | State at the end |
|---|---|---|
| router1 | 5,456 s | routed, clk120 112.44 MHz |
| router2 | about 7,000 s, stopped | iteration 24, 53,525 overused wires and rising |

router1 stays the flow's router (`scripts/pnr.sh --router` still offers
both).

## What failed and what follows

clk120 misses by 0.9 to 1.4 ns, and each seed names a different path:

| Seed | Worst clk120 path | ns | Change since |
|---|---|---|---|
| 3 | `reset120` through the offset generator's block select into its 144-bit multiplexer | 9.69 | select registered a clock ahead (5af36a8) |
| 1 | `event_phase` through each link receiver's next-phase adder, shared by yosys over the five links, into the elastic-FIFO read | 9.20 | next phase taken from a flop of the event timer (9809e4b) |
| 2 | an unpacker's cell bank through the merge's place count (sum and shift) | 9.43 | place decoded from the four compares in one LUT (9809e4b) |

nextpnr reports only the worst path of each clock, so paths close behind
these are not known. The clk80 worst path is the bank's stage 1, from the
cell's row through the touched-flag multiplexer to the list register (11.25
to 11.93 ns of 12.5). The SCLK margin is thin on seed 3 (120.74 MHz), on the
link trainer's frame CRC behind the barrel and deskew. Hold is not analysed
by nextpnr 0.11.1 and is unchecked. Routing took close to two hours per run.
