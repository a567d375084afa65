Design review
=============

The plan was reviewed against the requirements by reading alone, working each
suspected fault through a concrete case. The table keeps every finding that
was shown, with its fix and the test or run that covers it. A second reading
of the plan added findings 16 to 19, and the review of the formatter's
block-RAM cell stores, which replaced its distributed-RAM link FIFOs, added
findings 20 to 25. Hazards found later by reading the built design, and the
testbench runs written for them, added findings 26 onward, and faults seen
at the pins of the built design added findings 33 to 40. The status column says whether that test
or run exists and what it gave on the design as committed.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18 10

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - 1
     - Windows run back to back and stage 2 trails by two clocks. A bank takes
       36 cells in event N with ranks 34 and 35 in bin X, and N+1's rank 0 is
       also in bin X. N's list is forwarded into N+1, N's touched flag is
       cleared under it, and N's count copy misses its last increments.
     - serious
     - Every piece of per-event state is keyed by event parity. Forwarding
       compares row and parity. Counts are final at window clock 38.
     - Murphi insertion model (fault variants a, b, d); stimulus
       ``back_to_back_boundary`` through the model and the top-level testbench;
       bank testbench cases ``trace_shared_touched`` and
       ``trace_early_count_copy`` (traces b and d)
     - model passes, its fault variants fail; case passes in the core testbench (Verilator) and at the pins; both bank cases pass under both simulators and fail on a bank copy with the fault planted
   * - 2
     - Lanes are never cleared and an entry has no valid bit. A bank with 20
       cells in N-2 and 5 in N inserts ranks 5 to 19 of N-2 again in N.
     - serious
     - The accepted count travels with its event, and the bank reads only
       ranks below it.
     - Murphi insertion model (fault variant c); stimulus ``dense_then_sparse``
     - model passes, fault variant fails; case passes in the core testbench (Verilator)
   * - 3
     - Per-event state in one register. N+1's CRC verdict lands while N's
       ranks 31 to 35 are judged, and N+2 overwrites N's block-RAM half while
       N's last lists are read.
     - serious
     - Verdicts held per parity. Three block-RAM slots with the count in each
       row. Event number and flags carried with the event.
     - Murphi insertion model (fault variant e); stimuli ``crc_after_saturated``
       and ``dense_then_same_rows``
     - model passes, fault variant fails; both cases pass in the core testbench (Verilator)
   * - 4
     - nextpnr does not relate two PLL outputs. A 10.2 ns ``clk120`` to
       ``clk80`` path passes where the edges leave 4.17 ns, and hold is never
       checked.
     - serious
     - Every ``clk120``/``clk80`` transfer is scheduled with at least 8.33 ns of
       setup and hold. The crossing check fails any cross-domain delay above
       7.0 ns.
     - Crossing check on every routed run, seen to fail on a long path
     - check seen to fail on a routed 16.3 ns clk120 to clk80 path (``make crossings``, in CI); routed design without its formatter 9.1 to 11.2 ns before the bank captures were moved into clk80 flops, 1.4 to 2.8 ns after; top testbench asserts the schedule of the bank captures; whole design routed on three seeds of cb5c2e9, clk120 to clk80 1.80 to 2.84 ns and clk80 to clk120 4.37 to 5.10 ns, every pair within its bound (``runs/full-pnr/``); seed 1 of 5af36a8 puts the TX FIFO's falling-edge toggle at 3.62 ns against its 2.8 ns bound, open; hold unchecked, since nextpnr 0.11.1 reports none
   * - 5
     - ``clk_bx`` and the counter reset were planned as LVDS on banks 0 and 1,
       whose PIOs take single-ended inputs only, so the image cannot pack.
     - serious
     - Both are LVCMOS25, ``clk_bx`` on a top PCLK input.
     - Pin check against the device database; ``ecppack`` of the I/O skeleton
       and of the full image
     - met: pin check passes and fails on 38 bad inputs; I/O skeleton packs
   * - 6
     - An 8-bit lane marker spanning word 1 never locks, and word 0 alone can
       be mimicked by a cell word repeated in a fixed slot.
     - serious
     - Word 0 only. Lock per link with all lanes agreeing after deskew and four
       good CRCs; a failed candidate moves on.
     - Stimulus ``marker_mimic``; link testbench cases ``cold_lock`` and ``false_marker``; top-level ``lock_skew`` runs
     - passes in the link testbench (every slip, skews of 0 to 3 words, marker in a cell slot) and at the pins
   * - 7
     - After ``clk_bx`` returns, the counter reset is sampled only once the PLLs
       have relocked, so a counter reset sent soon after the return is lost.
     - serious
     - A crossing counter on ``clk_bx`` itself samples the counter reset from
       the first crossing after return; the PLL domains take its count after
       lock.
     - Top-level testbench: clock loss, return, counter reset at the first
       crossing after return
     - passes in the top-level release set under Verilator (``clock_loss``)
   * - 8
     - A delayed copy of request 41 runs again after 42, a host-domain reset
       forgets the replay buffer, and two outstanding requests are undefined.
     - moderate
     - Only the next number runs, the last is replayed, others are dropped.
       Answers and requests carry the epoch. One client, one outstanding
       request. Side-effect commands name their target state.
     - Murphi host-protocol model with loss, duplication, reordering, delayed
       duplicates and resets of both ends
     - model passes, six fault variants fail; host port testbench passes every trace
   * - 9
     - After a CLKDIVF reset the side SCLK starts on either of two 240 MHz
       edges, so the output latency moves by 4.17 ns between restarts.
     - moderate
     - The sequencer compares the SCLK phase with the ``clk120`` crossing phase
       and resets the divider until it lands on the chosen edge.
     - Top-level testbench: repeated relocks with a random divider start phase;
       first output word at the same time every time
     - passes in the top-level release set under Verilator (``relock``, three relocks with random divider phase and PLL phase spread)
   * - 10
     - A spy trigger on an error is known only after the event has passed the
       input spy, and two spies armed at one boundary hold different events.
     - moderate
     - Both spies write rings tagged with the event number and stop K events
       after the trigger (3 to 95).
     - Top-level testbench: trigger on a truncated event, both spies hold it
       and the same 96 events
     - passes in the top-level release set under Verilator (``spy_trigger``: trigger on event 4, both rings stop after event 34, 864 ring slots read back over RGMII match)
   * - 11
     - Kept bins at phi 0, 4 and 8 sit in one bank. At one list per clock from
       a bank, 72 one-cell bins give one cell per clock against the 2.67 the
       links need.
     - moderate
     - Every bank reads its non-empty rows at one per clock from the window's
       end and writes each list's cells into one FIFO per output link, so the
       16 banks deliver a list each per clock without arbitration. Each link
       takes the FIFO head that holds the cell slot it sends next.
     - Stimuli ``phi_0_4_8``, ``sparse_100_bins`` and ``one_bank_18_bins``;
       formatter testbench runs ``review_phi048``, ``review_spread100``,
       ``review_bank0_first`` and ``review_fifo_fill``; late-cell counter must
       stay zero
     - cases pass in the core testbench (both simulators) and in the
       formatter testbench (both simulators) with no late cell
   * - 12
     - Word 1 had to carry a 12-bit crossing number and six flags.
     - moderate
     - Word 1 is an 8-bit event number and 8 flag bits.
     - Frame checks of every output word in the top-level testbench
     - met in the core and top-level testbenches
   * - 13
     - Ranks are given before the CRC verdict. Link 0 fails with 30 cells for
       bank 3, link 1 has 12 good cells for bank 3 after them, and six good
       cells are dropped as overflow.
     - serious
     - No fix. Re-ranking costs a frame of latency or 87-entry buffers read
       five at a time. The rule is in the specification and the model, the
       drop counts report it and the event carries the link-error flag.
     - Stimulus ``crc_fail_saturated`` with its drop counts, word for word
     - case passes word for word in the core testbench and at the pins, with its drop counts
   * - 14
     - The merge network needs 9,400 to 12,200 LUT sites once distributed RAM
       is counted, and the parity fix adds about 2,300.
     - moderate
     - Resource table re-derived in the specification.
     - Utilisation of the first full placement
     - whole design of cb5c2e9 routed (``runs/full-pnr/``): 66,062 LUT cells (78 percent), over the re-derived 55,500; formatter 15,063 sites against 9,000; 179 EBRs against the requirement's 145
   * - 15
     - While the main PLLs relock after a reference switch, the outputs send
       neither idle nor frames.
     - moderate
     - Outputs held low during relock, for a bounded gap, then idle.
     - Top-level testbench: clock loss measures the gap on every output link
     - passes in the top-level release set under Verilator (``clock_loss``, gap bound 15 us with the model's lock time)
   * - 16
     - The PLL domains take the crossing count from ``clk_bx`` with no fixed
       phase. A restart can take n or n+1, so the output moves by a crossing
       and stage 2 misaligns, while simulation with ideal clocks repeats
       exactly.
     - serious
     - Scheduled crossing: launched at the ``clk_bx`` edge, captured at
       ``clk120`` phase 2, with the crossing phase found from a ``clk_bx``
       toggle. Launch-to-capture delay, skew included, bounded to 1.0 to
       7.0 ns.
     - Routed SDF check: every ``clk_bx`` to ``clk120`` path against 1.0 and
       7.0 ns, and the window with stated margins; top-level runs
       ``bx_phase_*`` restart three times at PLL phases of 0 to 8.33 ns
     - open: latency is the same at every restart from 0.5 to 8.0 ns in simulation, but on a small routed design with the production pin, switch and PLL site the window with margins is -0.49 to 4.25 ns, outside 1.0 to 7.0 ns, on the routed whole design of 5e00164 (seed 5) 5.78 to 11.30 ns, and on ddf37e6 with the receiver regions (seeds 4 and 3) 5.75 to 11.25 and 4.80 to 10.46 ns
   * - 17
     - After a reset of either end the host protocol drops every request:
       the board expects 1 while the host sends 501, and the host never
       learns of the reset.
     - serious
     - A SYNC request, answered whatever its number, returns the epoch and the
       next expected number. EXEC requests carry the epoch.
     - Murphi host-protocol model with a reset of each end
     - model passes; host port testbench passes the reset traces
   * - 18
     - Re-centring the taps of a locked link moves its only sampling point
       into the eye edges, so live events fail their CRC and lock can drop.
     - serious
     - Taps are held while locked and scanned only during training. Drift is
       in the input eye budget.
     - Link testbench case ``long_run``
     - passes in the link testbench: no tap moves and no error over 2,000 frames with drift
   * - 19
     - A PLL-domain reset after clock loss returns the active page and the
       orbit length to defaults, so cells use the old map with no flag.
     - serious
     - Configuration lives in the ``clk_host`` domain and is reset only at
       power-up. Tables sit in EBR and are never cleared.
     - Top-level testbench: clock loss with page 1 (``clock_loss_page``), and
       ``settings_kept`` (orbit length, read delay, spy settings and page 1
       through each PLL-domain reset, a relock and a clock loss)
     - both pass in the release set under Verilator; ``settings_kept`` fails with the page select forced back to 0
   * - 20
     - The bin that straddles the cut starts below cell word 100. With 96
       cells in bins 0 to 23, 3 in bin 24 and 2 in bin 25, bin 25's first
       cell is cell word 99 (link 3, slot 24) and is in its store when slot
       24 is read, though the event keeps 99 cells.
     - serious
     - A slot is taken for a link only when its cell word is below the kept
       count. Every other read is dropped by the framer.
     - Formatter testbench ``trunc_edges`` (101 cells with a list of 2 cut
       inside)
     - passes under Verilator and Icarus
   * - 21
     - Offsets past the cut reach cell word 254, so slots wrap onto sent
       slots on a 5-bit store address. With bins 0 to 49 of 4 cells, bin 49's
       slot 49 lands on bin 17's slot 17 and both banks answer.
     - serious
     - Each line's base saturates at 127, so a cell word is at most 190 and
       its slot at most 48. Slots of 32 and above are not written.
     - Formatter testbench ``all_full`` (1,152 cells, every base saturated)
     - passes under Verilator and Icarus
   * - 22
     - An unconditional clear at phase 125 after a jump of the schedule
       wipes the stores of the frame in progress, so cell words 12 to 99 go
       out as zero with a good CRC.
     - moderate
     - The stores are cleared only for an event captured at phase 123, which
       never happens while a valid frame is on the link. Events use the two
       halves of each store in turn, and only the half of the event before
       is swept.
     - Formatter testbench ``jump_mid_frame`` (a 98-cell frame cut at word
       20), ``jump_at_walk``, ``jump_back_to_back``, ``resync_in_place`` and
       ``reset_midstream``; top-level runs ``not_synchronized`` and
       ``domain_resets``
     - pass under Verilator and Icarus; ``jump_mid_frame`` and ``jump_at_walk`` fail when the capture is not held off during a valid frame
   * - 23
     - Counting every slot without a flag as late counts the unused cell
       words of any event with fewer than 100 cells.
     - minor
     - A late cell is counted only for a cell word below the kept count.
     - Formatter testbench, late-cell register checked in every run
     - passes under Verilator and Icarus
   * - 24
     - The specification still gave the old total of 46 crossings after the
       stores added two clocks.
     - minor
     - Latency budget restated as 140 clocks, 46.7 crossings.
     - Top-level testbench measures the latency of every event
     - release set of cb5c2e9 under Verilator: 1,172.7 to 1,174.1 ns (46.91 to 46.96 crossings), within 48
   * - 25
     - A 32 by 24 store maps to distributed RAM by default, and as block RAM
       yosys adds same-address bypass logic, about 2,300 LUTs and 3,500
       flip-flops over 64 stores. The EBR total is 180, over the
       requirement's 145.
     - moderate
     - A slot is never read in the clock of its write, so the stores carry
       ``no_rw_check`` and map to one DP16KD each with no bypass. The EBR
       excess stays open, because 64 stores is the least for 64 writers of
       one cell per clock.
     - Synthesis of the whole design
     - open: 180 EBRs against 145
   * - 26
     - After a re-synchronization that renumbers events, a void event's
       insertion window writes the block-RAM slot of its new number. If that
       is the slot the formatter walks for the frame on the link, the frame
       carries wrong cells with a good CRC.
     - serious
     - None needed on the design as built: the probe finds no list read of a
       row written after its walk began.
     - Top-level run ``resync_walk`` (counter reset lagged so that the
       renumbering lands 10 clocks into the walk), with a probe in every run
     - passes; ``resync_walk_planted`` (bank copy slot forced onto the walked slot) fails on word 24 with a good CRC
   * - 27
     - After a re-synchronization an idle output frame is tagged valid in the
       output spy.
     - minor
     - The tag keeps the event's valid bit as it was at phase 0 and the idle
       flag (``0x80``) marks the frame, as the interface document now states.
     - Top-level run ``resync_spy_tags`` reads the output spy back over RGMII
     - passes against the interface document; fails with a wrong tag expectation
   * - 28
     - The specification gave 29 ns from the last burst-lane write to its
       first read, but window clock 0 starts at phase 62.5, not 63, so the
       margin is 25.0 ns.
     - moderate
     - The schedule as built is kept, and the specification derives the
       25.0 ns and the block-RAM copy's 33.3 ns with their budgets.
     - RAM crossing monitor in every top-level run
     - passes; each of its five crossings fails in a planted-fault run
   * - 29
     - The window timer must take the event timer's crossing toggle at the
       ``clk80`` edge 4.17 ns after its launch, so it has 2.8 ns, while the
       crossing check held the pair to 7.0 ns. A late toggle moves the window
       grid and the banks read their lanes with stale counts.
     - serious
     - The routed SDF check holds that capture alone to 2.8 ns through its
       path table.
     - SDF check on every routed seed; self-test case ``path-tight``
     - self-test fails on a tight bound and on a renamed cell; the whole design's figure is in the run record
   * - 30
     - A ``clk80`` soft reset alone while synchronized sent the events whose
       insertion windows it touched as valid frames with every bin code 0 and
       no cells, where the reset plan gives idle frames.
     - serious
     - ``window_found`` reaches ``clk120`` through a synchronizer, an event
       that sees it low from its phase 63 to 125 is void and sent idle, and
       the window timer stays parked until the next window mark.
     - Core testbench cases ``reset80_phase0``, ``reset80_phase24`` and
       ``reset80_phase42``, and a sweep of 90 variants
     - pass under both simulators on 6c21b1b; all fail on the RTL of 4765586
   * - 31
     - A ``clk120`` soft reset alone filled the TX FIFOs with zero words, so
       the output links lost their frames instead of sending idle frames.
     - moderate
     - The TX FIFO write side writes idle frames at the frame period while
       the formatter is in reset and finishes the frame in progress at the
       release.
     - Core testbench cases ``reset120_long`` and ``reset120_jump``, and a
       sweep of 40 variants
     - pass under both simulators on 6c21b1b; all fail on the RTL of 4765586; a reset asserted before phase 25 is not covered
   * - 32
     - A host soft reset while the PHY's receive clock is stopped clears the
       receive side only when that clock returns. The host side reads stale
       frames from the receive store, and after the return the MAC's used
       count is over its limit, so every frame is dropped and the host port
       stays deaf.
     - serious
     - The receive MAC clears asynchronously with its reset and starts
       cleared, and the reader takes no frame until the MAC's reset release
       is seen in ``clk_host``.
     - Top-level runs ``rx_stop_reset_*`` and ``phy_clock_power_up``; host
       port cases ``reset_rx_clock_stopped`` and ``rx_clock_after_phy_reset``
     - pass on 13245bd; the stops of 3 to 10 us fail on d3e004e
   * - 33
     - With an orbit of 3,564 the event number's high nibble in word 1 adds
       marker positions to lane 3 during the tap sweep and moves the ends of
       its run of good taps. Lane 3 was set up to 496 ps off its eye centre.
     - serious
     - The centre comes from a sweep that follows each lane's own marker
       position, learnt at a first lock, and judges no live data (see
       findings 39 and 40).
     - Top-level runs ``eye_centres``, ``eye_centres_window`` and
       ``eye_centres_drift`` on three seeds; link case ``eye_centres``
     - pass on ddf37e6 and d21801e; fail on d3e004e
   * - 34
     - After a ``clk120`` reset the event timer ran its phase free until the
       next orbit start, so the output frames left the grid that the TX FIFOs
       kept, by up to 25 words, and came back at the orbit start.
     - moderate
     - The timer derives the event phase from the first count it takes, and
       the TX FIFO takes a framer start on a word 0 of its own idle frame.
     - Top-level runs ``reset_grid`` and ``reset_grid_seed_2``; clock case
       ``reset120_grid``; core clk120 sweep
     - pass on 13245bd; fail on d3e004e
   * - 35
     - ``orbit_length`` and ``rx_read_delay`` crossed bit by bit into
       ``clk120`` and ``clk_bx`` through separate synchronizers, so an orbit
       change counted three re-synchronizations, and a part-taken word could
       move the grid to a count never written. ``spy_k`` crossed the same
       way.
     - moderate
     - One held word into ``clk_bx`` over a toggle handshake, captured by the
       timer with the count; K taken once three samples agree.
     - Top-level runs ``orbit_change_*``; clock case ``orbit_change``; spy
       cases ``k_split_*``
     - pass on 13245bd; fail on d3e004e (K on 2659d80 as well)
   * - 36
     - The SCLK phase check's samplers had no route bound, and its decision
       (which half of the ``clk120`` period holds the flip) accepted SCLK
       phases up to 3.2 ns, against the 1.33 ns that the crossing bounds
       assume.
     - moderate
     - Samplers bound beside the toggle, decision a quarter period each side
       of the ``clk120`` edge on falling ``clk80`` edges, reference switch
       fixed between the lower PLLs, phase and skew lines in the SDF check.
     - SDF check self-test; clock case ``phase_check``; routed SDF check
     - open: on 5e00164 seed 5 the left side passes (accepted phase -0.25 to
       0.75 ns) and the right side fails, its toggle landing -0.07 to 2.82 ns
       from the edge, because the router made the right PLL's reference
       route longer than the left one; on 2513e72 seed 5, a89f74d seed 7
       and ddf37e6 seeds 3 and 4, with both reference routes bound before
       routing, both sides pass (right toggle -0.86 to 2.04 ns), but those
       runs miss clk120
   * - 37
     - A ``clk120`` reset is released, and a counter reset on a slot end away
       from the orbit wrap reaches the event timer in the clock of its phase
       load, three crossings after the first count. The load wins over the
       orbit start, so the next six events carry the old orbit's numbers (2
       to 7) with all five links flagged, up to the following orbit start.
     - moderate
     - An orbit start in the clock of the load takes the phase, number and
       slot and the previous event's parity and slot, as at any orbit start.
     - top-level ``recover_slot``; ``recover_wrap``, ``recover_slot_early``
       and ``recover_slot_late``
     - pass on 2513e72; ``recover_slot`` fails on 5e00164
   * - 38
     - Every transmitter sends status byte A0 during the tap sweep and 50 from
       then on. Lane 1's window of the status nibble, which matched its marker
       nibble A at every tap, moves one bit later ahead of a zero bit, and the
       shift ends lane 1's run inside the eye. Lane 1 was trained up to 500 ps
       off its centre without jitter, and under the budget's jitter and drift
       23 of 32 seeds missed the 175 ps bound. The status byte is the
       transmitter's own, so the input is legal.
     - serious
     - The centre comes from the marker sweep of findings 39 and 40, which
       looks only at the lane's own marker position.
     - Top-level ``status_change_120``, ``_156``, ``_165``, ``_168`` and
       ``status_drift_*`` (27 seeds)
     - pass on ddf37e6 and d21801e; ``status_change_120`` and ``_165`` and 23 of the 27
       seeds fail on ed90f34
   * - 39
     - Every transmitter switches its status byte between A0 and 50 every 228
       to 235 ``clk120`` clocks, so each value holds for 4 or 5 frames. Lane
       1's status window moves one bit later between the fresh reference of
       a re-measured tap and its judgement, every time, so all four
       judgements see a shift and a tap inside the eye is judged bad. Lane 1
       was trained up to 1,525 ps off its centre in 7 of 8 runs without
       jitter, and 12 of 16 runs with the budget's jitter and drift missed the
       175 ps bound. Any judgement that compares live data between dwells can
       be defeated this way.
     - serious
     - A first lock gives each lane's marker position (finding 40). The
       lanes then sweep up from tap 0, and a tap is good only when the
       marker is at its position in every frame. One bit along is the next
       bit's eye and begins a new run. The marker nibble never matches
       itself shifted by one bit, so no live data can appear at those
       positions while the marker holds.
     - Top-level ``status_toggle_228`` to ``_235`` and
       ``status_toggle_drift_1`` to ``_16``
     - pass on ddf37e6 and d21801e (every lane within 1 ps without jitter,
       and within 100 and 76 ps of the eye after the drift); 7 of 8 and 12
       of 16 fail on eb62860
   * - 40
     - The first lock of finding 39 came from a sweep over all 128 taps that
       still judged live data, each tap measured again up to four times. A
       status byte switching between A0 and 50 every 4 or 5 frames
       stretched that sweep to as late as 515 us and left lane 1 up to
       360 ps from its centre, and with drift after it the word-0 search
       failed and the link swept again (lock at about 1,003 us). The walk
       down and second sweep also took a cold lock from 265 us to about
       590 us.
     - serious
     - Five probes 20 taps apart replace the first sweep. A lane aims at a
       probe between two neighbours that share a marker position, or
       between a sharing pair, and the link locks there. Every tap loads
       back to 0 and one marker sweep of 3 frames per tap follows. A cold
       link locks in about 230 us.
     - Top-level ``cold_lock_*``, ``status_toggle_lock_*`` and
       ``status_toggle_lock_drift_*``; link case ``lock_time``
     - pass on d21801e (lock 219 to 232 us after the training start, every
       lane within 75 ps); all 24 fail on ddf37e6 (lock 547 to 990 us, one
       link swept a third time)
