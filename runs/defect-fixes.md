# Design defects found at the pins, and unbounded crossings

Five faults were reported from top-level runs at the pins and from a reading
of the constraints and flow. Each was reproduced by a new testbench case that
fails on d3e004e, mended at its cause, and the case passes on the merged tree.
The cases were written apart from the mends, from the specification and the
interface document. Figures below are Verilator runs unless a line says
otherwise. The routed figures of the corrected tree are in
`runs/timing-closure/`.

## Lane training with the event number over its range

The good-tap test compared each tap's set of marker positions with the set of
the tap before. On lane 3 a window of word 1 (the event number's high nibble)
can stay constant over a dwell and then move one bit later when the nibble
steps, which read as a bit edge inside the eye and broke the run. Each lane
now keeps a reference, the positions seen at every tap of its current run, and
a tap is good when its set shares a position with the reference and, once the
run is four taps long, none has moved one bit later.

| Run | d3e004e | After |
|---|---|---|
| link unit `eye_centres` (20 lanes, eyes inside the sweep, event numbers 0 to 197) | 13 lanes off, all lane 3, 229 to 496 ps | 60 lane checks within 4 ps |
| top level `eye_centres` (bound 13 ps) | lane 3 of links 0 to 4 off by 275, 175, 75, 0 and -25 ps | pass, 3,849 checks |
| top level `eye_centres_drift`, seeds 4, 22, 35 (650 ps jitter, 300 ps drift, bound 175 ps) | lane 3 off by up to 376 ps | pass, 7,442 to 7,458 checks |
| top level `eye_drift_planted` (1,000 ps drift) | fails | fails, 1,515 checks (CRC errors and a lock loss) |
| link receiver placed alone, side SCLK / clk120 (MHz) | 169.2 / 210.2 | 187.9 / 191.1 |

With 42 seeds of the drift case on d3e004e, 12 missed the bound, all on lane
3. No seed took a CRC error, so the lock loss of the report was not seen in
these runs. The status byte is constant in every stimulus, so its lanes were
not exercised.

## Receive store after a host reset with the PHY clock stopped

The receive MAC cleared its write pointer and committed count on
`rgmii_rx_clk` edges only, while the `clk_host` reader cleared at once. It now
clears asynchronously with its reset, starts cleared from configuration, and
the reader waits until the MAC's reset release has come back into
`clk_host`.

| Run | d3e004e | After |
|---|---|---|
| top level `rx_stop_reset_3us`, `_5us`, `_10us` | fail, 11 checks each: 2, 6 and 16 stale frames taken during the stop, no SYNC answered | pass, 5,534 checks each |
| top level `phy_clock_power_up` (clock only after `phy_reset_n`) | pass under Verilator and Icarus | pass |
| host unit `reset_rx_clock_stopped` | fails under both simulators | pass |
| host unit `rx_clock_after_phy_reset` | fails under Icarus (committed count unknown) | pass |
| host port placed alone, clk_host / rgmii_rx_clk (MHz) | | 185.4 / 211.9 |

The top-level planted power-up run forced only the committed count and passed
on the mended store, because the reader now waits for the MAC's reset. The
plant now forces that wait open as well and fails again (12 checks).

## Output grid after a clk120 reset

After the release the event timer ran its phase free from 0 until the next
orbit start, and the TX FIFO passed over a framer frame start on word 0 of its
own idle frame. The timer now derives the phase and number of the event three
crossings on from the first count it takes (a radix-4 division by 18 over four
clocks, behind registers) and loads them before the free phase reaches the
formatter's frame phase. The TX FIFO takes a framer start on a word 0 of its
grid and sends one more idle frame at the first word 0 after the release.

| Run | d3e004e | After |
|---|---|---|
| top level `reset_grid` (four releases, orbit 108) | frames off the grid by up to 17, 13, -7 and -7 words until the orbit start | pass, 3,440 checks |
| top level `reset_grid_seed_2` | 12 to 25 words off | pass, 3,284 checks |
| core testbench clk120 sweep (40 variants) | old TX FIFO fails 30 and `reset120_jump` | 40 of 40 |
| clock unit `reset120_grid` | fails with 120 errors without the recovery | pass |

The 54-zero-word outcome of the report was not seen in these runs. The
boundary-take part of the TX FIFO mend cannot be told apart at the pins,
because the framer's frame there is idle and equal to the FIFO's own.

## Orbit length and read delay crossing

Both settings now cross into `clk_bx` as one held word over a toggle
handshake, and the event timer captures the `clk_bx` copy together with the
crossing count at crossing phase 2. The same cause was found in `spy_k`, whose
seven bits crossed one by one into `clk120`; K is now taken once three
synchronized samples agree.

| Run | d3e004e | After |
|---|---|---|
| top level `orbit_change_late` (216 to 108 written at count 161) | 3 re-synchronizations | pass |
| top level `orbit_change_early` (written at count 53) | pass | pass |
| clock unit `orbit_change` | 2 with the copy taken one crossing late | pass |
| spy unit `k_split_immediate`, `_error`, `_truncation` (K 95 to 32 split over the trigger clock) | 3 of 16 runs stop on K 63 or 64 in each | pass, both simulators |

The first mend of K left the immediate and event-number triggers reading the
synchronizer output, which the split case caught (3 of 16 runs).

## Bounds of the crossings and the RGMII budget

- SCLK phase check: the samplers and the toggle are bound on neighbouring
  tiles, and the SDF check gained phase and skew lines. Its self-test showed
  the old decision (which half of the `clk120` period holds the flip)
  accepted SCLK phases from about -0.3 to +3.2 ns, so the right side failed
  even with equal reference routes. The check now samples on falling `clk80`
  edges and accepts a start within 2.08 ns of a `clk120` edge, and the
  reference switch LUT is fixed between the lower PLLs, where the I/O skeleton
  routes it 2.86 to 3.12 ns to the lower-left CLKI and 2.50 to 2.72 ns to the
  lower-right one (4.01 to 4.51 and 8.02 to 8.78 ns when placed freely). The
  clock unit's `phase_check` sweeps the SCLK phase in 100 ps steps and fails
  on the old rule with 71 errors. On the routed whole design (5e00164 seed 5)
  the left side passes and the right side fails, because the router took
  3.33 to 3.72 ns to the lower-right CLKI and 2.99 to 3.27 ns to the
  lower-left one from the same bel.
- Synchronized pairs: the bridges' held fields, the link snapshot, the held
  settings word and K have a maximum delay of one destination period, and the
  receive store's Gray pointers a skew of one `clk_host` clock, in the SDF
  check's path table. The self-test fails on each planted fault.
- RGMII: the receive data goes through an 82-tap DELAYG, which leaves 0.090 ns
  of setup and 0.098 ns of hold over an assumed clock insertion of 1.5 to 2.5
  ns (1.847 ns short on hold without it). Transmit closes with 0.366 ns on
  each side.

## Status byte change during the tap sweep

The good-tap test compared each tap's set with a reference kept over the
whole run, and from the fifth tap of a run on a position one bit later than
a reference position ended the run. With status byte A0 during the sweep,
lane 1's window of the status nibble equals its marker nibble A at every tap
and stays in the reference. When the byte becomes 50 the matching window
starts one bit later (0101 ahead of a zero bit), and the run ended inside the
eye. The new top-level runs `status_change_*` (no jitter, bound 13 ps) and
`status_drift_*` (650 ps of jitter, skews, 300 ps of drift, bound 175 ps)
show it.

A first mend (cdcf7b3) measured such a tap again against a fresh reference
one tap below, but kept the run-long reference. Under jitter a tap at the
edge of the eye can miss the marker's position while the status window stays,
and the reference then held the status window alone for the rest of the run.
When it moved, nothing was kept and the run ended without a second
measurement (a debug trace showed lane 1 at tap 43 with kept clear and
shifted set). 21 of the 27 `status_drift` seeds still failed on cdcf7b3,
always on lane 1, 176 to 1,700 ps off. In 2513e72 the reference is the set of the tap before, so the
marker's position returns one tap after a miss, and the second measurement
stays.

| Run (Verilator) | ed90f34 | cdcf7b3 | 2513e72 |
|---|---|---|---|
| `status_change_120`, `_165` | lane 1 of every link 150 to 500 ps off | pass | pass, 0 ps off |
| `status_change_156`, `_168` | pass | pass | pass, 0 ps off |
| `status_drift_*`, 27 seeds | 23 fail on lane 1 (175 to 1,700 ps off) | 21 fail on lane 1 | pass, every lane within 74 ps |
| `eye_centres`, `eye_centres_drift` (3 seeds) | pass | pass | pass, lock 12.4 us later in `eye_centres` |
| link unit testbench | 16 of 16 | 16 of 16 | 16 of 16, lock 267.2 to 267.7 us |
| link receiver alone, left SCLK | 183.9 MHz (same RTL as 5e00164) | 166.4 MHz | 169.8 MHz (needs 160) |

No run took a CRC error or a lock loss, on any tree, so the CRC errors after
the drift that a system with this fault can take were not reproduced here.
The case of a cell slot holding a marker-like nibble and then moving is not
run on its own.

## Counter reset in the clock of the phase load

After a `clk120` reset the event timer loads the phase, number and slot that
it recovers from its first count. A counter reset on a slot end away from the
wrap whose orbit start fell in the clock of that load lost to it, so the six
events up to the next orbit start carried the old count's numbers with every
link flagged. The orbit start now wins in that clock for the phase, number
and slot and for the previous event's parity and slot (4ad13b3).

| Run (Verilator) | ed90f34 | 2513e72 |
|---|---|---|
| `recover_slot` (counter reset at window crossing 3) | fails, 24 checks | pass, 5,951 checks |
| `recover_wrap`, `recover_slot_early`, `recover_slot_late` | pass | pass |
| release set | 102 runs, `recover_slot` listed | 133 runs as expected, none listed, latency 1,172.65 to 1,173.91 ns at the default read delay and PLL lag |

## Status byte switching during the tap sweep

The re-measurement of 2513e72 tells live data from a bit edge only if the
data holds still between the fresh reference one tap below and the
judgement. With the status byte switching between A0 and 50 every 228 to 235
`clk120` clocks (each value for 4 or 5 frames), lane 1's status window moved
one bit later before every measurement, all four judgements saw a shift, and
taps inside the eye were judged bad. Any test that compares live data between
dwells can be defeated the same way, so the mend looks at no live data.

After the first sweep the link locks as before, and the lock gives each
lane's marker position (word position of the map and bit slip). The lanes
walk down to tap 0, one frame per tap, following the marker across bit
edges, and sweep up to tap 127 again, four frames per tap. A tap is good
when the marker is at its position in all four frames. One bit along begins
a new run and moves the position. The marker nibble never matches itself
shifted by one bit, so no live data can match one bit beside the marker
while it holds (a89f74d). The first tree of this mend still lost the marker
under jitter: inside the band at a bit edge the marker sat one bit along for
a dwell and came back, and the status window two bits along (A0 repeats
lane 1's nibble at two and four bits) moved the position a second time. Two
links of `status_drift_3` found no good tap in the second sweep and swept
again twice (lock at 1,547 us). A lane now holds its position for 48 taps
after a move (d42922a). The link receiver placed alone then missed its
160 MHz side-SCLK target (154.5 MHz, the lock's CRC check into the target
loads and the hold count into the run lengths), so the loads take a
registered start and the hold's release is taken into a flag before each
dwell (ddf37e6). A cold link locks in about 590 us instead of 265 us.

The merge's 16 lane-select data registers, which yosys had merged into bank
0's copy (the 6.78 ns route of 2513e72 seed 5), are kept one per bank in the
same commit (a89f74d).

| Run (Verilator) | eb62860 | a89f74d | ddf37e6 |
|---|---|---|---|
| `status_toggle_228` to `_235` (no jitter, bound 13 ps) | 7 of 8 fail, lane 1 up to 1,525 ps off | pass, every lane within 1 ps | pass, every lane within 1 ps, lock 518 to 703 us |
| `status_toggle_drift_1` to `_16` (650 ps jitter, drift, bound 175 ps) | 12 of 16 fail on lane 1 | pass within 100 ps, but three runs swept again after a second sweep without a good tap (lock up to 1,696 us) | pass, within 100 ps of the eye after the drift, lock 475 to 894 us |
| `status_drift_*`, 27 seeds | pass | pass within 125 ps, lock up to 1,547 us | pass, within 125 ps, lock 469 to 481 us |
| `eye_centres`, `_window`, `_drift` (3 seeds) | pass | pass | pass, within 50 ps, lock 475 to 494 us |
| release set | | | 157 runs as expected, none listed, latency 1,172.65 to 1,174.07 ns at the default read delay and PLL lag |
| link unit testbench | 16 of 16 | 16 of 16, lock 590.8 to 593.9 us | 16 of 16, lock 590.8 to 593.9 us |
| link receiver alone, left SCLK | 169.8 MHz | 169.6 MHz | 161.0 MHz (154.5 MHz on d42922a, before the registered start and hold flag) |

The one `status_toggle_drift` run that locked at 894 us (seed 6) had a first
sweep whose centre did not lock on link 4; the link swept again from the
start. The first sweep still judges live data, so a byte that keeps switching
can make its centre miss the eye.

None of these runs took a CRC error or a lock loss on any tree, so the CRC
errors after the drift that a system with this fault can take were again not
reproduced here. A drift that overlaps training is judged against every eye
the drift passed through until the lane's sweep left its eye
(`tests/tb/README.rst`).

## Probes and one marker sweep

The marker sweep of ddf37e6 took its start from a first sweep over all 128
taps that still judged live data: a tap was good when its set of marker
positions shared one with the tap before and none had moved one bit later,
and a tap that showed a shift was measured again up to four times. A status
byte switching every 4 or 5 frames moves lane 1's status window one bit
between dwells, so many taps inside lane 1's eye were measured again, the
sweep ran long and lane 1's run split. With drift after it, the word-0
search at that centre could fail and the link swept again from tap 0. The
walk down and the second full sweep also made every cold lock about 590 us
where the specification had stated 265 us.

The first sweep is gone (d1ef528). Every lane probes taps 0, 20, 40, 60 and
80 for 3 frames each and keeps only whether two neighbouring probes share a
marker position, which the marker guarantees inside one eye and cannot give
across a bit edge. The lane aims at a probe with both neighbours sharing, or
half way between a sharing pair, steps down to it, and the link locks there.
Every tap then loads back to 0 and one marker sweep runs up at 3 frames per
tap. The aim is under one bit, so tap 0 lies at most one bit edge below it.
The first tree started every lane one bit before its marker and moved at tap
0 when no edge lay between. That move started the 48-tap hold, which then
blocked the real edge above it (`status_toggle_230` and `_233`, lane 1 of
links 3 and 4 off by 150 and 250 ps). A lane aimed at tap 10 or 20 shares
tap 0's eye, so it now starts at its marker's position (d21801e).

| Run (Verilator, lock time after the training start) | ddf37e6 | d21801e |
|---|---|---|
| `cold_lock_1` to `_8` (no jitter, fixed status byte) | all fail, lock 547 to 580 us | all pass, lock 219 to 229 us, every lane within 1 ps |
| `status_toggle_lock_1` to `_8` (byte switching, 650 ps jitter, skews) | all fail, lock 580 to 749 us | all pass, lock 219 to 232 us, within 50 ps |
| `status_toggle_lock_drift_1` to `_8` (the same with drift from 264 us) | all fail, lock 572 to 990 us, link 4 of `_6` swept again | all pass, lock 219 to 231 us, within 75 ps |
| `status_toggle_228` to `_235` | pass | pass, within 1 ps |
| `status_toggle_drift_1` to `_16`, `status_drift_*` (27 seeds) | pass | pass, within 76 and 101 ps |
| release set (157 runs) | as expected | as expected, none listed, latency 1,172.65 to 1,174.07 ns at the default read delay and PLL lag |
| long run | 1,019 events, 1,173.833 ns | the same, 23,343 checks |
| link unit testbench, both simulators | 16 of 16, lock 590.8 to 593.9 us | 16 of 16, lock 227.6 to 243.4 us against 265 us |
| link receiver alone, left SCLK and clk120 | 161.0 and 194.6 MHz | 170.0 and 189.0 MHz |

The new runs hold every link to 265 us from the start of its training and to
the training states 1, 2, 3, 1, 2, 3, 4. On ddf37e6 the lock-time check
fails on all five links of all 24 runs, and the state check on link 4 of
`status_toggle_lock_drift_6`, which went through 1, 2, 3 a third time. No run
on either tree took a CRC error or a lock loss. Synthesis of d21801e gives
70,131 LUT cells and 43,317 flip-flops, 831 and 255 more than ddf37e6, for
the probe pairs, the aims and their compares in each receiver.
