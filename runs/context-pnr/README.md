# Place and route of the design without its formatter

The netlist is commit 500ff69 with the output formatter replaced by a stub that
keeps its ports and folds every `list_data` and `bin_count` bit into `tx_d`
through SCLK registers, so the banks keep their block-RAM read ports. The spy
memories were not yet in the top level. The stub adds 1,432 LUT4 and 1,196
flip-flops. nextpnr-ecp5 0.11.1, `--85k --package CABGA381 --speed 8`,
`constraints/tcs.lpf`, one thread per run, four runs side by side, routed with
`--timing-allow-fail` (an exploration run).

## Utilisation

| Resource | Used | Share |
|---|---|---|
| LUT4 (logic 32,506, carry 3,978, RAM 7,624, RAM write 3,812) | 47,920 | 57 % |
| TRELLIS_COMB | 49,375 | 59 % |
| Flip-flops | 25,766 | 30 % |
| DPR16X4 | 1,906 | 18 % |
| DP16KD | 61 | 29 % |
| MULT18X18D | 5 | 3 % |

## Results

| Run | Place / anneal / route (s) | clk120 | clk80 | sclk_left | sclk_right | clk_host | clk120 to clk80 |
|---|---|---|---|---|---|---|---|
| HeAP, seed 1 | 181 / 399 / 2,988 | 88.5 | 44.6 | 127.8 | 160.5 | 128.3 | 9.06 ns |
| HeAP, seed 2 | 179 / 507 / 1,847 | 74.6 | 44.2 | 143.0 | 155.9 | 128.3 | 9.25 ns |
| static, seed 1 | 320 / 417 / 1,478 | 95.8 | 42.8 | 119.4 | 143.8 | 140.5 | 10.88 ns |
| static, seed 2 | 340 / 391 / 1,451 | 101.4 | 41.4 | 130.9 | 141.6 | 131.9 | 11.23 ns |

Frequencies are routed MHz against 120, 80, 120, 120 and 125. `rgmii_rx_clk`
reached 164.6 to 167.0 MHz and `clk_bx` 286 to 306 MHz. Every other crossing
passed its bound, clk80 to clk120 at 1.79 to 2.21 ns and clk_bx to clk120 at
1.11 to 1.20 ns. The static placer placed and routed faster and gave the faster
clk120 in both seeds, so `scripts/pnr.sh` now uses it by default.

## Cause and what follows

Every unit had met one third above its clock placed alone, but nextpnr does not
time paths from or to the ports of an out-of-context unit, so logic right
behind an input was never timed. The three failures all sit there.

- clk80, 22.4 to 24.1 ns over 46 levels: the window clock goes through the
  divide-by-five of the rank (seven carry chains, computed once by yosys and
  routed to all 16 banks) into the burst-buffer read address.
- clk120, 9.9 to 13.4 ns: the register write data is compared with zero and
  clears the 32-bit unpacker counters in the same clock.
- clk120 to clk80, 9.1 to 11.2 ns against 7.0 ns: the link verdicts from the
  merge pass six LUTs into the bank's stage-2 enables before any clk80 flop.

The fixes are the rank held as counters in each bank, a registered clear
request, and the verdicts and accepted counts taken into clk80 flops at a
scheduled phase. The unit timing flow now registers every port, so such paths
are timed when a unit is placed alone.

The same stub around the fixed banks and unpackers of 56041c1, static placer,
seed 1, gave these routed figures.

| Build | clk120 | clk80 | clk120 to clk80 |
|---|---|---|---|
| fixes, yosys merging the equal bank registers | 102.05 MHz | 63.21 MHz | 1.36 ns |
| fixes with the bank copies kept apart | 108.17 MHz | 68.95 MHz | 2.77 ns |

The clk80 path is now the bank's stage-2 cell through the verdict and insert
enables to the bin counts, 14.5 ns of which 13.3 ns is routing inside one bank.
The clk120 path is the event phase into a link receiver's read, 9.25 ns.
