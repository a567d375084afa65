# Release checks, first runs

We ran the new release items on the working tree of 52733b9, while the RTL
and the top-level testbench were still being changed for timing and for the
host port. Place and route, the SDF check and packing were not run here
(`scripts/release.sh --no-pnr`). Figures below name the tree they come from.

## Release trial

`scripts/release.sh --no-pnr` took 33 minutes on the working tree of 52733b9:

| Item | Result |
|---|---|
| synthesis | pass: 42,053 LUT4, 2,871 CCU2C, 39,963 TRELLIS_FF, 2,046 TRELLIS_DPR16X4, 179 DP16KD, 5 MULT18X18D |
| place and route, SDF check, packing | skipped, so the trial fails |
| release set | fail: 46 runs, `resync_spy_tags` failed with 8 checks, a run added to the set that day |
| long run | pass: 1,019 events in consecutive slots, 4,012 frames, latency 1,173.833 ns on every frame |
| coverage | pass: 3,039 of 3,171 design lines, 95.8 percent |
| primitive models | pass: 7 designs |
| netlist smoke | fail: the testbench of that hour read names the first wrapper did not provide (see below for the run after the fix) |
| four-state | fail: `tb_top.v` of that hour did not build under Icarus (a string and a logic value in one conditional) |

## Full-length run

The first long case had three events on each page. The testbench sends a page
select over the host port a few slots ahead, so the second select of each page
swap waited a whole orbit, and the slot less the event index took nine values.
With six events per page the check passes:

    long run: 1019 events in consecutive slots, 1003 synchronized, 4012 frames measured,
    latency 1173.833 to 1173.833 ns (46.95 to 46.95 crossings), testbench 23342 passed, 0 failed

The Verilator build takes 92 s and the run 36 s. The latency did not move by a
picosecond, as the run has no drift or jitter. By the model's counts, 64
events of the case overflow a bank, 244 are truncated, 53 have CRC skips, 470
have unmapped cells and 58 have zero-energy cells.

## Coverage per unit

From the release trial, 46 runs of the release set and the long run:

| Instance of `tcs_top` | Lines | Hit | Percent |
|---|---|---|---|
| `banks` | 121 | 119 | 98.3 |
| `clk120_bridge`, `clk80_bridge` | 83 | 75 | 90.4 |
| `clocks` | 177 | 177 | 100.0 |
| `configuration` | 89 | 85 | 95.5 |
| `crossings` | 18 | 18 | 100.0 |
| `decode` | 67 | 61 | 91.0 |
| `formatter` | 827 | 806 | 97.5 |
| `host` | 722 | 669 | 92.7 |
| `input_links` | 528 | 497 | 94.1 |
| `merge` | 140 | 136 | 97.1 |
| `spies` | 265 | 262 | 98.9 |
| `timer` | 121 | 121 | 100.0 |
| others (`tcs_top`, copies, synchronizers, switch) | 43 | 43 | 100.0 |

Five files are under 90 percent: `mac_rx.v` (86.4), `link_train.v` (86.9),
`format_link.v` (87.0), `reg_bridge.v` (89.6) and `merge_counters.v` (89.7). The uncovered lines are listed in `uncovered.txt` of the build.
On the earlier tree with 40 runs the design was at 95.2 percent, and
`typical` alone reaches 90.7.

## Four-state run

On the committed tree of 52733b9 (`git archive`), `typical` under Icarus took
247 s: 100,563 output samples after 20 us, none unknown, and the testbench
passed 4,270 checks. `rgmii_tx_ctl` and `rgmii_txd` were last unknown at
5.04 us. A run on the working tree of about 02:05 failed: from 27.7 us the low
nibble of word 1 (the flags) was unknown on every output link, and the
testbench failed 176 checks on those frames. That tree had formatter changes
in progress, and Verilator, which has no unknown, did not show it.

## Netlist smoke test

The netlist of the release trial's synthesis (42,053 LUT4) ran `typical` at
the pins of `tb_top` under Verilator. Every output word of the 20 events
matched the model, and the latency was the RTL's:

    first latency on output link 0: 1173.833 ns (46.953 crossings), 1169.833 ns less the PLL phase
    host port: 35 EXECs, 1 SYNCs, 0 retries, 0 answers discarded, 0 broken frames
    2154 passed, 0 failed
    RAM crossing block-RAM copy: 1191 reads, 0 faults, least margin 316.667 ns, greatest age 545.833 ns
    RAM crossing TX FIFO: 5056852 reads, 0 faults, least margin 16.766 ns, greatest age 16.767 ns
    FAIL the burst buffer crossing was never read
    FAIL the elastic FIFO crossing was never read
    2155 passed, 2 failed

The two failures come from the testbench's RAM crossing monitor, which reads
`rank_valid` and `rank_lane` of the insertion banks and `blocked` of the link
readers. Synthesis merged these nets into other logic, the wrapper reads them
as zero (`absent.txt` lists six such names), and the monitor never sees those
two RAMs read. The run is listed in `tests/release/netlist_known_misses.txt`,
and a second run with that listing printed the same checks and ended with the
runner's status 0 ("1 runs, 1 failed, 1 of them known").

The simulation took 1,792 s for over 10 ms of simulated time, most of it the
10 ms PHY reset that the netlist keeps. The first build, at Verilator's
default `-Os`, spent 45 minutes of CPU on one compile unit of the 129 MB of C++
without finishing, and was stopped. At `-O0` the whole build takes 420 to
505 s, of which about 366 s is Verilator's own conversion.

## Planted faults

| Check | Bad input | Result |
|---|---|---|
| long run | passing log with one latency at 1,200.1 ns and one line removed | "1 valid events lack a latency", "1 frames over 48 crossings" |
| coverage | `checker_selftest` alone | 57.8 percent, fail |
| coverage | coverage file cut to 300 bytes | 52 files without points, fail |
| primitive models | carry mux swapped in `CCU2C` | `arithmetic`: 106,058 of 159,680 samples differ |
| primitive models | 36-bit read takes the high word twice | `insert_list_copy`: 17,047 of 19,960 samples differ |
| netlist smoke | `--hide DP16KD` | "no model for DP16KD" |
| four-state | `tx_p[5]` driven unknown for 1 us at 100 us | 27 unknown, fail |

## Not run

- Place and route of four seeds, the SDF check and packing, left to the
  release itself.
- `make coverage` and `make four-state` on the final tree of this release.

## Repeated on 6c21b1b

The release items but place and route were run again on the RTL of 6c21b1b
(formatter second pass, reset-plan fixes, the 9809e4b bank), one make target
each, with the machine busy with six place-and-route runs:

| Item | Result |
|---|---|
| release set (`run_tb.py --set release --jobs 5`) | 72 of 72 as expected, latency 1,172.65 to 1,174.07 ns at the default read delay |
| `make long-run` | pass: 1,019 events, 4,012 frames, latency 1,173.833 ns on every frame |
| `make coverage` | pass: 3,014 of 3,145 design lines, 95.8 percent, 73 runs merged, no line excluded |
| `make netlist-smoke` | pass with the listed miss: 2,155 checks pass, latency 1,173.833 ns; the RAM crossing monitor's burst-buffer and elastic-FIFO checks fail on removed names; 2,307 s |
| `make four-state` | pass: 158,856 output samples after 20 us, none unknown, 619 s under Icarus |

The earlier four-state failure (unknown word-1 flags) came from a formatter
working tree of that hour and does not occur on 6c21b1b.
