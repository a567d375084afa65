# First place and route of the whole design

Netlist from `scripts/synth.sh` on the working tree of commit ee1ded2 with
the formatter files that were committed next (8fb2ab9 differs from them only in
loop-variable scoping and packer fixes), spy memories not yet wired into the
top level. nextpnr-ecp5 0.11.1, `--85k --package CABGA381 --speed 8`,
`constraints/tcs.lpf`, seed 1, one thread, run with `--timing-allow-fail`
to measure the clocks (an exploration run, never a release one).

## Utilisation (after packing)

| Resource | Used | Device | Share |
|---|---|---|---|
| LUT cells (TRELLIS_COMB) | 79,364 | 83,640 | 94 % |
| Flip-flops | 33,828 | 83,640 | 40 % |
| Distributed-RAM write ports (TRELLIS_RAMW) | 3,185 | 10,455 | 30 % |
| EBR (DP16KD) | 61 | 208 | 29 % |
| Multipliers | 10 | 156 | 6 % |
| PLLs | 4 | 4 | 100 % |
| I/O | 54 | 365 | 14 % |

Synthesis of the formatter alone gave 19,245 LUT4, 1,823 carry cells and
1,283 distributed-RAM blocks, about 31,000 LUT sites against 9,000 in the
specification's budget. The insertion banks are about 28,000 LUT sites and the
merge network 10,200.

## Placement

| Placer | Result |
|---|---|
| static | did not finish strict legalisation of 68,453 cells in over 100 minutes; stopped |
| HeAP | placed in 698 s, then routing ran for over 30 minutes with about 280,000 arcs left; stopped |

Post-placement estimates from the HeAP run (not routed):

| Clock | Target | Estimate |
|---|---|---|
| clk120 | 120 MHz | 28.1 MHz |
| clk80 | 80 MHz | 37.9 MHz |
| sclk_left | 120 MHz | 87.7 MHz |
| sclk_right | 120 MHz | 111.4 MHz |
| clk_host | 125 MHz | 132.2 MHz |
| rgmii_rx_clk | 125 MHz | 207.0 MHz |
| clk_bx | 40 MHz | 321.0 MHz |

Cross-domain estimates include clk120 to clk80 at 14.93 ns, over the 7.0 ns
bound of the crossing check. The other pairs are under 3.7 ns.

`placement.png` is the HeAP placement; the fabric is full from edge to edge.

## Cause and what follows

At 94 % of the LUT cells the placer cannot spread the logic, and the long
paths of the clk120 and clk80 estimates cross the whole die. The formatter is
three times its budget, so it is redesigned before the next run: the packer's
selection from 48 FIFO heads and the three-way distributed-RAM FIFOs are the
parts to replace. No routed result exists, so the crossing check and the
bitstream of the whole design were not run.
