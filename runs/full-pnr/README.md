# Place and route of the whole design

Netlist from `scripts/synth.sh` on the tree of commit af2673d: rebuilt
formatter, spy memories wired, core timing fixes without the `keep` copies of
56041c1. nextpnr-ecp5 0.11.1, `--85k --package CABGA381 --speed 8`,
`constraints/tcs.lpf`, one thread per run, six runs side by side through
`scripts/pnr.sh --explore`: the static placer on seeds 1 to 3 and HeAP on seed
1 with the default router, and the static placer on seeds 1 and 2 with
`--router router2` (the same script with that option added). No run finished
routing, so there is no routed result, no crossing check of the whole design
and no bitstream.

## Utilisation (after packing, the same in every run)

| Resource | Used | Device | Share |
|---|---|---|---|
| LUT4 (logic) | 45,934 | 83,640 | 55 % |
| carry LUTs (2,918 CCU2C) | 5,836 | 83,640 | 7 % |
| RAM LUTs (2,558 DPR16X4) | 10,232 | 10,455 | **98 %** |
| RAM write LUTs | 5,116 | 20,910 | 24 % |
| TRELLIS_COMB | 69,511 | 83,640 | 83 % |
| Flip-flops | 38,335 | 83,640 | 46 % |
| DP16KD | 115 | 208 | 55 % |
| MULT18X18D | 5 | 156 | 3 % |

## Progress

| Run | Placement (s) | Router | Left when stopped |
|---|---|---|---|
| static, seed 1 | 568 | router1 | 94,538 of 330,591 arcs at 4,792 s |
| static, seed 2 | 583 | router1 | 130,620 arcs at 4,804 s |
| static, seed 3 | 802 | router1 | 141,605 arcs at 4,615 s |
| HeAP, seed 1 | 497 + 535 | router1 | 173,029 arcs at 4,846 s |
| static, seed 1 | 534 | router2 | 46,633 overused wires at iteration 14, lowest 34,362 at iteration 6 |
| static, seed 2 | 570 | router2 | 51,221 overused wires at iteration 10 |

The runs were stopped by hand at these points. Seed 1 of router1 was clearing
about 17 arcs a second, which would have taken another hour and a half.

Post-placement estimates (MHz, targets 120, 80, 120, 120 and 125):

| Run | clk120 | clk80 | sclk_left | sclk_right | clk_host | clk120 to clk80 | clk80 to clk120 |
|---|---|---|---|---|---|---|---|
| static, seed 1 | 80.7 | 55.4 | 78.8 | 114.4 | 134.2 | 1.95 ns | 3.98 ns |
| static, seed 2 | 79.6 | 46.0 | 80.7 | 83.7 | 109.7 | 3.31 ns | 4.35 ns |
| static, seed 3 | 75.4 | 48.0 | 81.5 | 127.0 | 138.3 | 1.63 ns | 4.03 ns |
| HeAP, seed 1 | 55.4 | 48.8 | 86.3 | 127.1 | 138.6 | 2.01 ns | 3.79 ns |

`rgmii_rx_clk` (179 to 224 MHz) and `clk_bx` (317 to 360 MHz) pass in every
run. `placement.png` is the static placement of seed 1; the fabric is full from
edge to edge.

## Cause and what follows

The design without its formatter routed in 25 to 60 minutes with 72 percent
of the RAM LUTs in use (`runs/context-pnr/`). With the formatter, distributed RAM takes
98 percent of the slices that can hold it, because the 64 link FIFOs of the
banks add 656 blocks to the banks' working copies and burst buffers. Every
RAM-capable slice of the device is then in use, so the placer cannot keep a
unit together and the router faces wide buses across the whole die: router1
was still clearing about a third of its arcs after an hour, and router2 stopped
converging above 34,000 overused wires.

- The link FIFOs go into block RAM (one DP16KD per FIFO gives 179 EBRs of the
  device's 208, over the requirement's estimate of 145), or the formatter holds
  fewer of them, to bring distributed RAM well under 80 percent.
- The clk80 estimates (46 to 55 MHz) come before the `keep` copies of
  56041c1, which lifted clk80 from 63 to 69 MHz on the design without its
  formatter. The insertion bank's verdict and insert enables are the next
  clk80 path there.
- The left SCLK estimate fell from 119 to 143 MHz (design without the
  formatter, before the link change) to 79 to 86 MHz, after the link receiver's
  barrel and deskew were made to feed the FIFO write directly.
