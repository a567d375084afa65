Trigger-cell sorter specification
=================================

The sorter takes one event every 18 crossings from five input links, maps every
trigger cell to one of 288 bins, keeps the four highest-energy cells of each bin
and sends the result on four output links. It is built for an LFE5U-85F-8BG381.
An event's first output word leaves the board 140 ``clk120`` clocks (46.7
crossings) after the first word of its earliest input link at the nominal
arrival phase, against the 48-crossing limit of the requirements.

Everything is scheduled from a local crossing counter. The timing system's
counter reset zeroes it, and every event boundary, buffer swap and window start
is a fixed count from it. No unit waits on a data-dependent condition, so the
latency is the same on every event and after every reset.

Rates
-----

An event lasts 18 crossings: 450 ns, 54 clocks at 120 MHz or 36 clocks at
80 MHz. A link carries four lanes at 480 Mb/s, so one 16-bit word per 120 MHz
clock and 54 words (864 bits) per event.

========================  =====================================================
Figure                    Value
========================  =====================================================
Crossing clock            40 MHz (25 ns)
Event period              18 crossings, 54 ``clk120`` clocks, 36 ``clk80`` clocks
Cells per link and event  51 slots
Cells per event           255 slots
Bins                      288 (24 r/z rows by 12 phi columns)
Banks                     16, each with 18 bins and 36 insertions per event
Output words              136 of 24 bits per event (36 header, 100 cells)
Orbit length              3,564 crossings, 198 events (assumed, register)
========================  =====================================================

Frame formats
-------------

Input and output links use the same frame of 54 words of 16 bits.

====  =========================================  ===========================================
Word  Input link                                 Output link
====  =========================================  ===========================================
0     marker ``16'hC5A3``                        marker ``16'hC5A3``
1     ``{event_number[7:0], link_status[7:0]}``  ``{event_number[7:0], flags[7:0]}``
2-52  51 input cell words                        51 words carrying 34 output words of 24 bits
53    CRC-16 of words 1 to 52                    CRC-16 of words 1 to 52
====  =========================================  ===========================================

Lanes
~~~~~

Lane *k* of a link carries bits 4k+3 down to 4k of every word, most significant
bit first. The marker gives the lanes the nibbles 3, A, 5 and C (lane 0 to 3),
which are non-zero and different from each other, so a swapped or stuck lane
cannot lock. There is no training pattern: a receiver aligns on live frames.

CRC
~~~

The CRC is CRC-16 with polynomial ``x^16 + x^12 + x^5 + 1`` (``16'h1021``),
initial value ``16'hFFFF``, no reflection and no final inversion. It runs over
words 1 to 52 in order, each word most significant bit first. A frame with word
1 equal to ``16'h3100`` and zeros in words 2 to 52 has CRC ``16'hDF24``.

Input word 1
~~~~~~~~~~~~

The event number is the crossing number of the event's first crossing divided
by 18, counted from the last counter reset, modulo 256. It runs 0 to 197 with
the assumed orbit. The link status byte is the transmitter's own and is
recorded by the input spy and a status register, but it does not change how
cells are treated.

Input cell word
~~~~~~~~~~~~~~~

``{address[6:0], raw_energy[8:0]}``. A raw energy of zero is an empty slot. The
cell identifier is ``link * 128 + address`` (10 bits, 0 to 639).

Output word 1 flags
~~~~~~~~~~~~~~~~~~~

===  ======================================================================
Bit  Meaning
===  ======================================================================
0    truncation: at least one bin of the event was sent with code 7
1    overflow: at least one bank dropped a cell because its rank was 36 or more
2-6  link error of input links 0 to 4 (see `Link verdict`_)
7    idle: the frame carries no event
===  ======================================================================

Output words
~~~~~~~~~~~~

An event produces 136 output words of 24 bits: 36 header words followed by 100
cell words. Output word *j* goes to output link *j mod 4* as that link's output
word *j div 4*, so each link carries 34 of them. A link packs its output words
in pairs into three frame words, most significant bit first:

* frame word 2+3i = ``A[23:8]``
* frame word 3+3i = ``{A[7:0], B[23:16]}``
* frame word 4+3i = ``B[15:0]``

where A and B are the link's output words 2i and 2i+1 (i = 0 to 16).

Header word *h* (0 to 35) holds the codes of bins 8h to 8h+7, bin 8h+m in bits
3m+2 to 3m. A code is the number of cells kept for the bin (0 to 4), or 7 for a
bin dropped by truncation. Codes 5 and 6 are never sent.

Cell word *i* (0 to 99) is ``{cell_id[9:0], energy[13:0]}``. The kept bins are
sent in bin order, and the cells of a bin in list order (highest energy first).
Unused cell words are zero, which is never a valid cell because zero-energy
cells are removed.

Idle frame
~~~~~~~~~~

An idle frame has the marker, word 1 equal to ``16'h0080`` (event number 0,
idle flag), zeros in words 2 to 52 and ``16'h53A2`` in word 53.

Bins, banks and rows
--------------------

A bin is addressed by r/z (0 to 23) and phi (0 to 11). Its bin index, which
sets the bin order, is ``12 * rz + phi``. The bank and the row within the bank
are

* bank = ``4 * (rz mod 4) + (phi mod 4)``
* row = ``3 * (rz div 4) + (phi div 4)``

so any 4 by 4 window of bins lands in 16 different banks and every bank holds
exactly 18 bins.

Cell processing
---------------

Unpacking
~~~~~~~~~

Each link has a table of 128 entries per page and two pages. An entry has 36
bits:

=======  ============  ====================================================
Bits     Field         Meaning
=======  ============  ====================================================
4:0      ``rz``        r/z row, 0 to 23
8:5      ``phi``       phi column, 0 to 11
9        ``valid``     entry maps a cell
21:10    ``coef``      calibration coefficient, unsigned
25:22    ``shift``     right shift after the product
35:26    reserved      zero; holds the threshold and mask of the later release
=======  ============  ====================================================

Every entry is zero at configuration, so a cell is unmapped until its entry is
written.

The calibrated energy is ``(raw_energy * coef) >> shift``, saturated to 14 bits
(16,383). A cell is removed before the merge, and counted for its link, when

* its entry is not valid, or rz is 24 or more, or phi is 12 or more (unmapped),
* its calibrated energy is zero (zero energy).

An empty slot (raw energy zero) is removed and not counted. The active page is
chosen by a register. A change of the register takes effect at the next event
boundary, never inside an event.

Canonical order and rank
~~~~~~~~~~~~~~~~~~~~~~~~

The canonical order of the cells of an event is slot first, then link. A
cell's rank in its bank is the number of cells of the same event that reached
the bank before it in canonical order. Cells removed by the unpacker take no
rank. A cell of rank 36 or more is dropped and counted as an overflow of its
bank. The accepted count of a bank for an event is ``min(cells, 36)``.

Link verdict
~~~~~~~~~~~~

A link is good for an event when it is locked at the event's word 0 and stays
locked to word 53, its CRC matches, and its event number equals the board's
event number. Otherwise the link has an error for that event. A link that is
not locked at word 0 delivers no cells at all. A locked link delivers its cells
to the merge as they arrive, before its verdict is known, so its cells take
ranks and count toward the 36 of their bank even when the link then fails. The
bank skips such a cell and counts it as a CRC skip of the bank. Re-ranking after
the verdict would cost a frame of latency, which the budget does not hold. The
error flag of the link is set in the event's output frame.

Insertion
~~~~~~~~~

Each bank inserts its accepted cells in rank order into the 18 lists of the
event. A list holds at most four cells in decreasing energy. A new cell goes
behind every cell of equal or higher energy already in the list, so among equal
energies the canonical order is kept. A fifth cell that is not higher than the
fourth is discarded without a count. The code of a bin is its number of kept
cells, at most four.

Truncation
~~~~~~~~~~

The formatter keeps the longest prefix of bins in bin order whose codes add up
to at most 100. Every later bin with a non-zero code is sent with code 7 and
none of its cells, and the frame carries the truncation flag. A later bin with
no cells keeps code 0. The kept cells fill cell words 0 upward and the rest are
zero.

Counters
~~~~~~~~

The reference model and the design produce these counts per event. The design
accumulates each into a 32-bit register that wraps and is cleared by writing
zero to it. An event sent idle after its phase 0 (a re-synchronization or a
``clk80`` reset) may be left out of any counter, each on its own, and is never
counted twice.

=================  ========  ============================================
Counter            Per       Counts
=================  ========  ============================================
``unmapped``       link      cells removed as unmapped
``zero_energy``    link      cells removed with zero calibrated energy
``overflow``       bank      cells dropped with rank 36 or more
``crc_skip``       bank      accepted cells of a link with an error
``link_error``     link      events in which the link had an error
``truncated``      board     events with the truncation flag
``truncated_bins`` board     bins sent with code 7
=================  ========  ============================================

Units
-----

========================  =====  ===================  ===================================================
Unit                      Count  Clock                Job
========================  =====  ===================  ===================================================
``link_rx``               5      side SCLK, clk120    delay and gearing, eye scan, alignment, lock, CRC, elastic FIFO
``cell_unpack``           5      clk120               table lookup, calibration, removal of empty, unmapped and zero cells
``merge_network``         1      clk120, clk80        bank routing, rank, overflow drop, burst buffers
``insert_bank``           16     clk80, clk120        top-four insertion with forwarding, block-RAM copy
``out_format``            1      clk120, side SCLK    count capture, truncation, packing, frame, CRC, TX FIFO
``spy``                   2      clk120, clk_host     input and output rings of 96 events
``host_port``             1      rgmii_rx_clk, host   MAC, ARP, IPv4, UDP, register protocol
``clock_reset``           1      all                  PLLs, holdover switch, reset sequencing, supervision
========================  =====  ===================  ===================================================

Event schedule
~~~~~~~~~~~~~~

Time inside the core is counted as the event phase *p* in ``clk120`` clocks.
Event N's phase 0 is the ``clk120`` edge at which the crossing count equals
``18 N + rx_read_delay`` with the crossing phase at 0 (see `Clock plan`_), where
``rx_read_delay`` is a register in crossings. Crossing 0 is the crossing whose
``clk_bx`` rising edge samples the counter reset. Word 0 of event N is due at
the pins 8 ``clk120`` clocks before its phase 0 (the nominal arrival) and
leaves as output word 0 140 ``clk120`` clocks after it. The nominal arrival
lies 62.5 ns before the ``clk_bx`` rising edge that starts crossing
18 N + ``rx_read_delay`` when the main PLL's outputs lag ``clk_bx`` by 4.0 ns,
as in the testbench, and moves with that lag. Phases beyond 53 run on into the
next events, so several events are in flight at once. Every unit holds its
per-event state in two or three sets keyed by the event parity or the event
number modulo 3.

The event timer counts the crossings itself and checks its count against the
one taken at every crossing. Normally the phase runs on and event 0 starts at
the orbit start. After a ``clk120`` reset, a lock or a lost crossing phase the
phase runs free from 0 until a count is taken. The timer then works out the
phase and number of the event three crossings on and loads them at the
crossing end before it, nine clocks after the count. After a reset the loaded
phase is in effect at most 13 clocks after the release, while the free phase
is still below 17, so the framers never start a frame off the grid that the
count gives. The events stay void up to the next orbit start. A counter reset
away from the wrap or a new setting moves the grid only at the next orbit
start.

A write listed in a ``clk120`` phase lands at the edge that ends it, so the
merge's last lane write (phase 60) lands at the edge that starts phase 61. A
half phase is a ``clk80`` edge that ``clk120`` does not share, and a ``clk80``
step is listed at the edge where its result lands.

=============  ============================================================
Phase          Step for event N
=============  ============================================================
0              elastic FIFOs deliver word 0 of every link
1              word 1 (event number and status)
2 to 52        cell slots 0 to 50, one word per link and clock
6 to 56        unpacker outputs for slots 0 to 50 (four clocks)
10 to 60       merge writes accepted cells into the burst buffers (four clocks)
53             CRC word, link verdicts final at phase 55, held per parity from 56
61             accepted counts final
62.5           ``clk80`` window clock 0
62.5 to 119.5  window clocks 0 to 37 at 80 MHz (1.5 phases each)
64             stage 0 takes rank 0 from its burst lane
119.5          last insertion written, bin counts final (start of window clock 38)
121            last block-RAM copy write (end of window clock 38)
123            formatter captures all 288 bin counts
124            banks start to read their lists (first block-RAM read at 125)
127            truncation cut known, the schedule forms output frame word 0
129            the framers send output frame word 0
132            output word 0 at the pins
=============  ============================================================

``clk80`` shares every third ``clk120`` edge. Crossing phase 1 is the first
``clk120`` edge after the ``clk_bx`` toggle arrives. It is the shared edge when
the main PLL's outputs lag that arrival by less than one ``clk120`` clock, and
the ``clk80`` edges then fall on crossing phases 1 and 2.5. The testbench
models a lag of 4.0 ns and sweeps it from 0.5 to 8.0 ns with the same grid. The
board's figure has not been measured. The window timer takes the first
``clk80`` edge that sees the event timer's crossing toggle, launched at
crossing phase 2, as its reference. It opens window clock 0 one crossing after
a reference edge when the window mark, sampled at the edge between the two, is
set. The reference is the unshared edge 4.17 ns after the launch, so window
clock *k* of event N starts at phase 62.5 + 1.5 *k*.

A window of 36 clocks reads ranks 0 to 35. Stage 0 takes rank *k* from its
burst lane at the end of window clock *k* (phase 64 + 1.5 *k*), stage 1 reads
the list in clock *k+1*, and stage 2 compares, shifts and writes in clock
*k+2*, so the last two insertions of event N run in clocks 0 and 1 of event
N+1.
Windows alternate in parity, so a cell in flight at a window start always has
the other parity. A cell of the same parity can only come from a window cut
short by a jump of the schedule, and the window start drops it, because it
would land in the new event's half of the working copy.

Latency budget
~~~~~~~~~~~~~~

Times run from the first word of the earliest link at the pins, arriving at the
nominal phase, which is 8 ``clk120`` clocks before phase 0.

=============================================  ======  ========
Step                                           Clocks  ns
=============================================  ======  ========
Arrival skew between links (assumed)           2       16.7
Gearing, alignment and elastic FIFO            6       50.0
Frame words 0 to 52 read from the FIFO         52      433.3
Unpack and merge of the last cell              8       66.7
Alignment of the window to a crossing          3       25.0
Insertion window and pipeline tail             57      475.0
Count capture and truncation cut               7       58.3
Formatter, TX FIFO and ODDRX2F                 5       41.7
Total                                          140     1,166.7
=============================================  ======  ========

The total is 46.7 crossings, which is the fixed latency of the design. The
48-crossing limit holds from the earliest link's first word when
``rx_read_delay`` places that word no more than 4 ``clk120`` clocks before the
nominal arrival. The
margin to the 48-crossing limit is 1.3 crossings, so no unit may exceed its
line. Compared with the architecture's budget, the window alignment and the
count capture each lose 12.5 ns to the 40 MHz grid. The formatter line holds
two clocks for the registered read of its block-RAM cell stores and the
registered merge of the banks' cells.

Link receiver
~~~~~~~~~~~~~

Each input pair has a DELAYF and an IDDRX2F, which delivers four bits per side
SCLK clock. Bit alignment is done in fabric (a 4-bit barrel per lane) rather
than with ALIGNWD, so the slip position is a register that can be read and set
in one step. Lane skew beyond a nibble is removed by a delay of 0 to 3 words per
lane.

Training runs on live frames and judges a tap only by the marker. A short
probe finds a tap inside each lane's eye, so that the link can lock and learn
where each lane's marker lies. A sweep then follows that marker and sets each
lane to the centre of its eye.

1. All lanes probe taps 0, 20, 40, 60 and 80, 3 frames at each. At a probe a
   lane records its set, the bit positions at which its marker nibble repeats
   at the 54-word period in all 3 frames. Two neighbouring probes in one eye
   share the marker's position. Across a bit edge the marker moves one bit,
   and the marker nibble never matches itself shifted by one bit, so the
   marker gives no shared position there.
2. A lane aims at a probe whose neighbours both share a position with it
   (tap 20, 40 or 60), or else half way between a sharing pair (tap 10, 30,
   50 or 70). Every eye the input eye budget allows is wider than 40 taps, so
   some pair shares. Live data can add a shared position across a bit edge
   only by changing between the two probes in step with the edge. The aim may
   then sit near an edge and the lock in step 3 fail, and the probes run again
   (about 11 us). A lane with no sharing pair also makes the probes run again.
3. The lanes step down to their aims. The link searches the word-0 position
   common to all four lanes after deskew and verifies it with four good CRCs,
   as in step 6. Each lane's marker position is then known, as a word position
   of the map and a bit slip.
4. Every tap is loaded back to 0 and the lanes sweep up to tap 127, 3 frames
   per tap. The aim is at most tap 70, less than a bit (83 taps), so tap 0 lies
   at most one bit edge below it. A lane aimed at tap 10 or 20 starts at its
   marker's position, because tap 0 shares the aim's eye. Any other aim has
   a probe pair without a shared position below it, so the lane starts one
   bit earlier. At each tap a lane looks only at that position and at
   the position one bit along. A tap is good when the marker is at its
   position in all 3 frames. When the marker is one bit along in all 3 frames
   instead, the samples have crossed a bit edge into the next bit's eye, so the
   position moves with the marker and a new run begins there. While the marker
   holds its position no live data can match one bit beside it, so live data
   changes no judgement of this sweep, however long or often it holds. Inside
   the band of jitter at a bit edge the marker can sit one bit along for a
   whole dwell and then return, while live data two bits from it can match
   (status A0 repeats lane 1's marker nibble two and four bits later). A lane
   therefore holds its position for 48 taps (1.2 ns) after a move. That is
   wider than the band the input eye budget allows (950 ps of jitter,
   interference and receiver window, 38 taps), and the hold ends before the
   marker can settle beyond the next bit edge, a whole bit further on.
5. The lane is set to the centre of its longest run of good taps. This needs
   no tap at which all four lanes are in their eyes at once, which need not
   exist when the lanes' phases are spread over the bit.
6. The link searches the word-0 position common to all four lanes after
   deskew, verifies it with four good CRCs and goes into service.

The probes take 5 dwells and 80 single steps (about 11 us), the step to the
aims and the lock there up to 13 us, and the sweep 128 taps of 3 frames and
18 clocks (193 us). The walk to the centres and the final lock take up to
18 us. A cold link locks in about 230 us.

Lock needs the marker in all four lanes at one word position after deskew,
repeating every 54 words, with a good CRC on four consecutive frames. A
candidate position that fails moves the search on to the next position, so a
cell word that equals the marker in a fixed slot cannot hold a false lock.

While a link is locked its taps are never moved, because a link has a single
sampling point per pair and any scan of a live link corrupts events. Drift is
covered by the eye budget instead (see `External timing budgets`_). Lock is
lost on a missing marker or on 4 consecutive CRC failures. The link then
delivers no cells and retrains alone while the others run.

The elastic FIFO holds 32 words. Word *w* of a frame is written at address
``{parity, w mod 16}`` in the side SCLK domain, together with the tag
``w div 16``, and read at phase *w* in the ``clk120`` domain. A word read with
the wrong tag gives the link an error for the event. A word is overwritten by
the word 16 places later in the same frame at the earliest, so the read may
trail the write by 2 to 15 clocks. At the nominal arrival the read trails by 4
clocks, so word 0 may arrive from 11 clocks early to 2 clocks late. The read
point is set by ``rx_read_delay``, so the FIFO also absorbs the link-to-link
arrival skew.

Merge network
~~~~~~~~~~~~~

In each clock the five links present one slot. For every link with a cell the
network looks up its bank's running count, adds the number of lower-numbered
links sending to the same bank in that clock, and so gives the rank. An
accepted cell of rank *r* is written to lane *r mod 5* of its bank's burst
buffer at entry *r div 5* of the event parity's half. At most five consecutive
ranks arrive in one clock, so each lane takes at most one write per clock.

A lane is 16 entries of 29 bits ``{row[4:0], cell_id[9:0], energy[13:0]}`` in
distributed RAM, written at 120 MHz and read at 80 MHz. Lanes are never
cleared: the bank reads only ranks below its accepted count. The accepted
count, the overflow count and the five link verdicts are kept per parity.

Insertion bank
~~~~~~~~~~~~~~

Each bank holds a working copy of its lists in distributed RAM, one half per
parity, with a touched flag per row and parity. A parity's touched flags clear
in one clock at its window clock 0, and an untouched list reads as empty. The
bin counts live in registers, one set per parity, and are final at window clock
38.

Stage 1 reads the list of the cell's row from its parity's half. When stage 2
is writing the same row of the same parity in that clock, its result is
forwarded in place of the read. Stage 1 also looks up the link verdict of the
cell's parity, which holds from before the window until after its last cell
leaves stage 2, and registers the insert and skip enables. Stage 2 skips cells
of a link with an error of that parity, inserts the others, and writes the new
list to the working copy.
A copy register holds stage 2's result for one more clock. It writes the
block-RAM copy in clock *k+3*, and it is also forwarded to stage 1 when stage 1
reads the row written one clock before. That second forward exists because
nextpnr has no timing arc from a distributed RAM's write clock to its read
data, so a read of a row written in the previous clock would be an untimed
path. The last block-RAM write of an event is in window clock 38 (phase
121.5), 12.5 ns before the formatter's first read at phase 123.

The block-RAM copy has three slots of 18 rows of 108 bits
``{spare[8:0], count[2:0], cell3, cell2, cell1, cell0}``, one slot per event
number modulo 3. It is three PDPW16KD written at 80 MHz and read at 120 MHz by
the formatter. Rows not touched in an event keep stale data and are never read,
because the formatter reads only rows with a non-zero count.

Output formatter
~~~~~~~~~~~~~~~~

At phase 123 the formatter copies the bin counts of all banks and computes the
cells in bin order, the truncation flag and the 36 header words. The cell total
takes a copy of its own a clock earlier, at phase 122, which gives its adder
tree a second clock before the block sums are due.

An offset generator then takes one block of bins per clock. Block *B* holds
rows 3B to 3B+2 of every bank, which are bins 48B to 48B+47 in bin order, so a
running sum over the blocks gives every bin its offset, the number of kept
cells ahead of it in bin order. Block *B* enters the generator at phase
123 + B, its offsets modulo 4 are out at 125 + B, its full offsets at 126 + B
and its cut flags at 127 + B. From phase 128 + B the header reads code 7 for
the cut bins of the block. The running sum adds the block totals of the count
sums, which lag the captured codes by exactly two clocks, so it holds a single
adder.

From phase 124 every bank reads its non-empty rows in row order from its
block-RAM slot, one row per clock, all banks at once. A row is read only when
its block's offsets will be out by the time its list arrives, and a block with
no row in the bank costs the bank one clock. The list arrives two clocks after
its address, and its length is the count field of the row. Cell *m* of a list
at offset *o* is cell word *o + m*. It goes to output link ``(o + m) mod 4``
as cell slot ``(o + m) div 4``, which is that link's output word
``9 + (o + m) div 4``. The cells of one list go to four different links, so
each bank has one cell store per output link, an EBR holding two halves of 32
cells with a valid bit each, addressed by cell slot, and a whole list is
written in one clock without arbitration. A bank never stops reading. Row order
within a bank is bin order, so the lists of bins past the cut come last. They
are written like the others when their slot is below 32, and no sent slot ever
reaches them. The base of each line saturates at 127 cells, so a cell word is
at most 190 and its slot at most 48, and a slot of 32 to 48 is not written, so
it cannot wrap onto a sent slot. A slot is read for every link, but the framer
keeps a cell only when its cell word is below the kept count, which drops the
cells of a bin cut in the middle. The 64 stores take 64 EBRs, which the
requirement's budget does not hold (see Resource budget).

Each link framer takes cell slot *s* two clocks before the schedule forms the
first frame word that carries it, frame word ``w(s) = 15 + 3 (s div 2) + 2 (s
mod 2)``, so at phase ``125 + w(s)`` (140, 142, 143, 145 and so on). Every
bank's store of that link reads slot *s* in the clock after the pull and
registers the cell a clock later, with its valid bit, in the output register
of its EBR. The framer merges the
cells of all banks, four banks at a time with a register between, and sends
the frame word two clocks after the schedule. A bank's *k*-th list,
counted from 0, is in its stores by phase 128 + *k*, and its cells are cell
words *k* or later, so the worst case is a bank whose 18 lists of one cell come
first. Its last list is cell word 17, slot 4, which is in its store from phase
145 and taken at phase 146. ``tests/cases/format/margin.py`` walks every set of
rows of such a bank through this schedule and finds the same least margin of
one clock. A sent cell word whose valid bit no bank returns is counted as a
late cell and sent as zero, which the testbenches check never happens.

Synthesis does not infer the output register of an EBR, so each store is
instantiated as a DP16KD for synthesis, with a 36-bit write on port A and a
36-bit read on port B, and written as a behavioural memory with a register
behind it for the simulators. ``tests/cases/format/ebr_pins.py`` checks that
the instance has the pins yosys gives the behavioural memory and that both
output registers are set.

Events use the two halves of each store in turn, chosen at the capture. From
phase 125 of a captured event, after the previous event's last pull (its phase
176, which is phase 122 of this event), the other half is swept to zero in
the clocks in which no list lands in the bank. That takes 32 of the 56 clocks
before the half is written again, of which at most 18 carry lists. A store
that does not hold a slot therefore reads zero there, so the framer merges the
banks with an OR. A capture comes sooner than 54 clocks after the last one
only after a drop, and that event is sent idle. A slot is never read in the
clock of its write, so a store needs no bypass for a read of the address being
written.

Each output link forms its frame from the header words, its cells, the event
number and the flags, computes the CRC, and passes the words through a TX FIFO
into its side SCLK and ODDRX2F. When the board is not synchronized, or an
event's output frame had not started at the last re-synchronization, the links
send idle frames.

Frames always leave whole. When the schedule jumps, the frame in progress is
finished and the link sends zero words up to the first frame boundary of the
new schedule, a gap of 0 to 53 words, so a receiver sees the marker move once.
A frame is in progress from the clock in which the schedule forms its word 0,
two clocks before the framers send that word. A second jump within a gap
moves the end of the gap to the newest schedule's first frame boundary.
While a valid frame is on the link, an event that will be sent idle is not
captured at phase 123 and its lists are not read, so the counts and the cell
stores of that frame stay intact across the jump.

Spy memories
~~~~~~~~~~~~

Each input link and each output link has a ring of six EBRs of 1,024 by 18
bits. A slot of 64 words holds one event: words 0 to 53 carry the frame, word
54 the tag, and the rest read zero, so the ring holds 96 events and a word
address needs no multiplier. Bit 16 marks word 0. Bit 17 is ``word_valid`` on
an input ring and the idle flag on an output ring. The input tag holds the
event number, the link verdict, the link status byte and ``event_valid``,
because the verdict exists only at phase 55, after the last word. The output
tag holds the event number, the frame flags and ``event_valid``. Words are
written two at a time, which leaves every other clock of the write port for
the tag.

The host arms a trigger with a serial number and a condition (immediate, any
link error, truncation, overflow, or a given event number). Link errors are
known at phase 55 of the triggering event T, overflow at phase 61, and
truncation from word 1 of the event's output frame. Both rings stop after
writing the event K events after T (event T+K unless a reset or a
re-synchronization renumbered the events in between), where K is a register
between 3 and 95. The input ring has
written at most T+2 when the trigger is known, and both rings stop on the same
event number, so they hold the same 96 events, the triggering event among
them, when both ran through the arm. After an arm that restarts stopped rings,
they agree only on the slots written since the arm. Only events that start after the arm can trigger.

Host port
~~~~~~~~~

The host port is a gigabit RGMII MAC with ARP, IPv4 and UDP. Register access
uses one UDP port, one client and one outstanding request. The protocol is
defined in the interface document and model-checked. Register accesses reach
each clock domain through a bridge that answers "target in reset" while that
domain is in reset and never accepts the transfer.

Clock plan
----------

====================  ===========  ====================================  =====================================================
Clock                 Rate         Source                                Loads
====================  ===========  ====================================  =====================================================
``clk_bx``            40 MHz       timing system, top-bank PCLK input    main PLL references (through the reference switch), crossing counter
``clk_osc``           125 MHz      board oscillator, upper PLL input     holdover PLL and host PLL references
``clk_host``          125 MHz      host PLL                              host port, register bus, configuration, supervision
``clk_host90``        125 MHz      host PLL, 90 degrees                  ``rgmii_tx_clk``
``clk_local40``       40 MHz       holdover PLL                          main PLL reference while ``clk_bx`` is lost
``eclk_left``         240 MHz      lower-left main PLL                   left edge clock (banks 6 and 7)
``eclk_right``        240 MHz      lower-right main PLL                  right edge clock (banks 2 and 3)
``sclk_left/right``   120 MHz      CLKDIVF of each edge clock            gearing, elastic FIFO write, TX FIFO read
``clk120``            120 MHz      lower-left main PLL                   unpackers, merge write side, formatter, spies
``clk80``             80 MHz       lower-left main PLL                   insertion banks, merge read side, SCLK phase checks
``rgmii_rx_clk``      125 MHz      PHY                                   RGMII receive
====================  ===========  ====================================  =====================================================

The main PLLs divide a 720 MHz VCO by 3 (240 MHz), 6 (120 MHz), 9 (80 MHz) and
18 (40 MHz). The 40 MHz output is the feedback, so every output has a fixed
phase to the reference and ``clk120`` and ``clk80`` share an edge every crossing
(the aligned edge). The holdover PLL makes 40 MHz from 125 MHz
(``125 * 8 / 25``). The host PLL makes 125 MHz at 0 and 90 degrees.

The reference switch is a LUT multiplexer (net ``clk_ref40``) rather than the
DCSC, because nextpnr 0.11.1 cannot route a DCSC output to any sink. Like the
DCSC in its asynchronous mode it can cut a pulse when it switches, which is
harmless because the main PLLs relock after every switch. The reference
reaches the PLL inputs on general routing. The floorplan fixes the
multiplexer between the two lower PLLs (tile X69/Y92), where its route to
the lower-right PLL is about 0.4 ns shorter than the one to the lower-left
PLL, because the right SCLK phase follows their difference (see `SCLK
phase`_). The phase of ``clk120`` to ``clk_bx`` depends on the whole
reference route, and the ``clk_bx`` to ``clk120`` crossing must be checked on
every routed build with that route delay included (see `Crossings`_).

Each side has one edge-clock tree, driven by ECLKSYNC0 of banks 7 and 2 and
shared by the two banks of the side, and one CLKDIVF. Receive and transmit
gearing use the same tree. ECLK1, the second CLKDIVF and the edge-clock bridge
of each side are free.

Crossings
~~~~~~~~~

nextpnr does not relate two PLL outputs and reports paths between them only as
maximum delays, so every transfer between related clocks is scheduled. A
scheduled source changes only at a known phase and holds its value for at least
one crossing, and the destination captures with an enable at a phase that
leaves at least 8.33 ns of setup and of hold. The window timer's toggle is the
one exception (see below). The crossing check (a flow step) reads nextpnr's
cross-domain maximum delays in both directions and fails any above 7.0 ns,
which is 8.33 ns less 1.33 ns for PLL output skew and jitter (assumed). A
capture on a falling edge has half a clock less, so its bound is 2.8 ns, and
the check names such an end apart.

Note that nextpnr reports flip-flop to flip-flop crossings only. A path that
starts at a distributed RAM written in one clock and read asynchronously in
another has no timing arc, and neither has a block-RAM write port in one clock
and its read port in another. The burst buffers and the block-RAM copies are
such crossings. The crossing check cannot see them, so they are bounded by the
schedule and the testbench's RAM crossing monitor asserts the margins below on
every read:

* The merge's last burst-lane write lands at the ``clk120`` edge that starts
  phase 61, and stage 0 takes rank 0 at the ``clk80`` edge at phase 64, so a
  lane entry is read at least three ``clk120`` clocks (25.0 ns) after its last
  write. Of these, PLL output skew and jitter take 1.33 ns (assumed) and the
  RAM's write clock to read data 0.72 ns (Project Trellis timing data, speed
  grade 8). The route from the RAM output through the lane multiplexer to
  stage 1 is part of the ``clk80`` path from the read address, so it is
  shorter than 12.5 ns while ``clk80`` meets 80 MHz. At least 10.4 ns are
  left. An entry is written again two events later, at least 9.5 ``clk120``
  clocks (79 ns) after its last read.
* The last block-RAM copy write of an event lands at the ``clk80`` edge at
  phase 121 (end of window clock 38), and the block RAM registers the
  formatter's first list address at the ``clk120`` edge at phase 125, four
  ``clk120`` clocks (33.3 ns) later. The timing data we have gives no least
  separation between a write and a read of one address on two clocks, so this
  margin is not compared with a device figure.

The window timer samples the crossing toggle and the window mark at every
``clk80`` edge. Both leave the event timer at crossing phase 2, and the next
two ``clk80`` edges come 4.17 ns and 16.67 ns later. The toggle must reach the
first of them, so its bound is 4.17 ns less 1.33 ns, 2.8 ns as for a
falling-edge capture. The mark, parity and slot are used from the second. A
toggle that misses the first edge moves the reference by one ``clk80`` clock.
If the mark still arrives early, window clock 0 opens at phase 61, before the
accepted counts reach ``clk80``, and the banks read their lanes with the
counts of the previous event of that parity. If the mark is late as well, the
whole grid moves to phase 64, which works but leaves the block-RAM copies
20.8 ns instead of 33.3 ns. The crossing check holds every ``clk120`` to
``clk80`` path to 7.0 ns, so the routed SDF check holds the window timer's
toggle sample alone to 2.8 ns through its path table
(``constraints/crossings_paths.tsv``).

Each bank copies the accepted counts and link verdicts into ``clk80`` at every
``clk80`` edge except the two around their change. These are the ends of
window clocks 33 and 34 of the window before (phases 59.5 and 61) for the
accepted counts, which change at phase 61, and the ends of window clocks 30
and 31 (phases 55 and 56.5) for the verdicts, which change at phase 56. The
copies next to a change have at least 12.5 ns of setup and 20.8 ns of hold,
and the new counts reach ``clk80`` at the edge that starts window clock 0.

=============================  ======================  =====================================================  ====================
From, to                       Signals                 Method                                                 Bound
=============================  ======================  =====================================================  ====================
clk_bx to clk120               crossing count, orbit   launched at the clk_bx edge, captured at clk120 phase  7.0 ns
                               and delay copy          2 (16.67 ns later, 8.33 ns before the next change)
clk120 to clk80                crossing toggle,        launched at clk120 phase 2, toggle taken at the first  2.8 ns, unchecked
                               window mark             clk80 edge (4.17 ns later), mark from the second
                                                       (16.67 ns later)
clk120 to clk80                burst-buffer entries    last write at phase 61, first read at phase 64         schedule
                                                       (25.0 ns)
clk120 to clk80                accepted counts, link   change at phases 61 and 56, held per parity, copied    7.0 ns
                               verdicts                at every clk80 edge but the two around the change
clk80 to clk120                bin counts              final at phase 119.5, held per parity, captured at     7.0 ns
                                                       phases 122 and 123 (20.83 ns later at the earliest)
clk80 to clk120                block-RAM copies        last write at phase 121, first read at phase 125       schedule
                                                       (33.3 ns)
clk80 to clk120                window found            two-flop synchronizer (see `Reset plan`_)              7.0 ns
side SCLK to clk120            elastic FIFO            mesochronous, read 2 or more clocks after write        7.0 ns
clk120 to side SCLK            TX FIFO                 mesochronous, read 2 clocks after write                7.0 ns
clk120 to side SCLK            TX FIFO wrap toggle     captured on the falling SCLK edge, half a clock later  2.8 ns
side SCLK, clk120 to clk80     SCLK phase toggles      sampled on falling clk80 edges, a quarter clk120       1.5 ns each
                                                       period from the rising clk120 edges (see below)
side SCLK to clk120            link snapshot (48       held between answers, copied two clk120 periods after  8.3 ns
                               bits)                   the answer toggle
clk_host to clk120, clk80      bridge request fields   held from before the call, loaded two periods after    8.3 ns, 12.5 ns
                               (49 bits)               the call
clk120, clk80 to clk_host      bridge answer fields    loaded with the answer, read two periods after it      8.0 ns
                               (34 bits)
rgmii_rx_clk, clk_host         receive store pointers  Gray coded, two-flop synchronizers                     8.0 ns skew
                               (8 and 12 bits)
clk_host to clk_bx             orbit length, read      held copy, toggle handshake, loaded whole at a         25.0 ns
                               delay (24 bits)         clk_bx edge two periods after the toggle
clk_host to any PLL domain     configuration, reset    quasi-static, two-flop synchronizer, used at event     none, settled long
                               requests                boundaries only                                        before use
PLL domains, rgmii_rx_clk to   status, resync and      two-flop synchronizers, toggles for strobes            none, one bit each
clk_host                       frame event toggles
register bridges               handshake levels        four-phase handshake, two-flop synchronizers           none, one bit each
clk_bx to clk_host             edge toggle             two-flop synchronizer (supervision)                    none, one bit
rgmii_rx_clk to clk_host       receive MAC reset       reset synchronizer (see `Reset plan`_)                 none, one bit
=============================  ======================  =====================================================  ====================

The orbit length and the read delay reach ``clk_bx`` as one word. The
``clk_host`` side keeps a copy, which it changes only after ``clk_bx`` has
acknowledged the last one with a toggle, and ``clk_bx`` loads the orbit's last
crossing and the crossing ahead of event 0 from it at one edge. The crossing
counter wraps with that copy, and the event timer captures it together with
the count at crossing phase 2, so both domains take a new setting at the same
crossing and never use a value that was not written. A word sent while
``clk_bx`` is stopped is loaded when the clock returns.

The ``clk120`` crossing phase is found after every lock by sampling a
``clk_bx`` toggle: the first ``clk120`` edge that sees it change is phase 1.
This is deterministic while the launch-to-capture delay, clock skew included,
lies between 1.0 ns and 7.0 ns, so the same crossing count is taken after every
restart and the latency does not move. The ``clk80`` domain takes its grid
from a ``clk120`` toggle launched at phase 2, as described above.

The other bounds of the table assume an SCLK phase within 1.33 ns of
``clk120``. The SCLK phase check (see `Clock loss and recovery`_) picks the
divider start that comes nearest, as follows:

* Each side's check has an SCLK toggle and a ``clk120`` toggle, and samples
  both on every falling ``clk80`` edge. Because ``clk80`` shares every third
  ``clk120`` edge, its falling edges lie 2.08 ns before and 2.08 ns after a
  rising ``clk120`` edge in turn.
* Both toggles flip once per ``clk120`` period. The ``clk120`` toggle flips
  just after its edge, between the falling edge before it and the one after
  it. The difference of the two samples therefore stays the same from one
  falling edge to the next exactly when the SCLK toggle flips between the
  same two falling edges, that is, within 2.08 ns of a rising ``clk120`` edge.
  The check accepts such a start.
* The two divider starts lie 4.17 ns apart, so exactly one of them lands in
  that window. A toggle that lands *d* after its SCLK edge is accepted for an
  SCLK phase from -2.08 - *d* to 2.08 - *d*.
* A running SCLK flips its toggle three times in two ``clk80`` periods, so the
  check sees a stopped SCLK as well.

Both boundaries come from the one SCLK sampler, so no difference of routes
narrows the window. Each toggle must reach its sampler before the later
falling edge. ``clk120``, ``clk80`` and the left SCLK leave one PLL, and the
routed check gives them 0.5 ns of jitter and network allowance (see `Routed
hold and crossing check`_), which leaves 2.08 - 0.5 = 1.5 ns to each toggle.
The 1.33 ns of the scheduled crossings is not used here, because 2.08 - 1.33
= 0.75 ns is less than a clock-to-output time and one route. The floorplan
places both toggles and their samplers on three neighbouring tiles, where a
toggle lands 0.3 to 1.0 ns after its edge, so the accepted phase lies from
about -2.4 to +1.1 ns. The routed check holds the accepted phase to 1.33 ns
(see `SCLK phase`_).

The bridges hold their request fields (write flag, address and data, 49 bits)
from before the call and load their answer fields (status and read data, 34
bits) with the answer. The other side takes them one edge after the
handshake level leaves its two-flop synchronizer, at least two destination
periods after the level changed. A bound of one destination period leaves the
other period to the synchronizer. The link snapshot holds its 48 bits the same
way between answers. The receive store's pointers are Gray coded and step at
most once per 8 ns clock, so the bits of each pointer must arrive within one
8 ns clock of each other.

Routed hold and crossing check
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

nextpnr 0.11.1 has no hold analysis and reports only the worst path of each
clock pair, so the SDF check times every register-to-register path of a routed
run from the SDF that nextpnr writes with ``--sdf``. A path
starts at a clock-to-output arc of a flip-flop, block RAM, distributed-RAM
write port or I/O register and ends at a setup and hold check.

* The SDF gives every delay as a min:typ:max triple. Hold and the minimum
  bounds use the minimum of each triple, setup and the maximum bounds the
  maximum, and the hold time of the capturing cell is the maximum of its
  triple. A delay written as one value would be taken as the maximum, with 0.8
  of it as the minimum (assumed), and the check says so when it meets one.
* Clock insertion delays come from the same SDF. nextpnr gives the primary
  clock networks, the edge-clock buffers, ECLKSYNCB and CLKDIVF no delay, so
  inside one global clock the skew is zero and hold rests on the data path
  alone. A clock on general routing, such as one passed through a LUT, shows
  its full skew. The part of a clock path that all pins of a clock share is
  counted once.
* Two outputs of one PLL are taken at zero phase to each other. A PLL output
  and the pin that drives the PLL's reference are related through the
  reference route (see `Crossing-count phase`_), and their delay is taken
  modulo the capture period. Any other pair is measured from each clock's own
  source, as nextpnr does, and its bound holds the allowance for the phase.

Every crossing endpoint is held to the bound of its pair in the table above
and, for the scheduled crossings below, to a minimum. A minimum is compared
with the shortest delay less the hold time of the capturing cell.

==================================  =======  ====================================================
From, to                            Minimum  Reason
==================================  =======  ====================================================
clk_bx to clk120                    1.0 ns   the crossing phase must come from the same edge
                                             after every restart
clk120 to falling side SCLK         -2.8 ns  the falling edge ahead of the launch lies half a
                                             clock earlier, less 1.33 ns of PLL skew
falling to rising side SCLK         -4.1 ns  half a clock inside one SCLK (``toggle_fall`` to
                                             ``toggle_seen``)
clk120 to clk80, clk80 to clk120    0.0 ns   hold at the aligned edge, with no phase between them
==================================  =======  ====================================================

Captures that need a bound of their own are named in the check's path table
by clock pair and cell. A line holds each of its captures to a maximum delay,
or holds the spread from the earliest arrival less hold to the latest with
setup over all its captures (the Gray pointers).
It applies inside a pair marked ``sync`` as well. A line that matches no
capture stops the check, because its cell was renamed.

The check fails on a negative hold slack or on a bound that is not met. It
cannot pass on an unread SDF entry, a cell type it does not know, a clock that
drives no global buffer to name it by, a flip-flop without timing checks or a
missing file. Its self-test (``make sdf``) routes a small design in two
variants and plants faults in copies of its SDF.

Crossing-count phase
^^^^^^^^^^^^^^^^^^^^

The crossing count and the ``clk_bx`` toggle are launched by ``clk_bx``
flip-flops and captured by ``clk120`` flip-flops. Both clocks start at the
``clk_bx`` pin:

* Launch: the pin, the route to the global buffer and the primary network to
  the launching flip-flop, then clock-to-output and the data route.
* Capture: the pin, general routing to the reference switch LUT, the LUT,
  general routing to CLKI of the lower-left main PLL, then the PLL and the
  ``clk120`` network to the capturing flip-flop.

The main PLL feeds back its 40 MHz CLKOS3 divider internally (``FEEDBK_PATH``
is ``INT_OS3``, ``CLKI_DIV`` and ``CLKFB_DIV`` are 1) and every output has
``CPHASE`` equal to ``DIV`` - 1. We therefore take the ``clk120`` edge that
coincides with a 40 MHz edge as leaving the PLL when the reference edge reaches
CLKI (assumed). The data then lands after the last ``clk120`` edge by::

    D = (launch insertion + clock-to-output + data route
         - reference route - clk120 insertion) modulo 8.33 ns

D less the hold time must be at least 1.0 ns and D with the setup time at most
7.0 ns. The check bounds it with these margins, all assumed:

* 15 percent of the typical value of every delay (the middle of its SDF
  triple) for voltage and temperature, or the SDF's own minimum and maximum
  where these are wider, with the launch and capture sides at opposite ends.
* 0.3 ns of PLL static phase error, 0.2 ns of PLL output jitter and 0.1 ns of
  ``clk_bx`` jitter (see `External timing budgets`_).
* 0.3 ns for the difference between the ``clk_bx`` and ``clk120`` primary
  networks, which the SDF gives no delay.

These margins add about 1.6 ns on each side of the routed spread, so the
routed D must lie within about 2.6 to 5.4 ns. The reference route takes 7.2 to
8.3 ns in the self-test design, which has the production pin and PLL sites and
the reference switch on its floorplan bel:

==========================================  ==============
Figure (self-test design, switched)         ns
==========================================  ==============
clk_bx pin to the switch LUT                up to 4.95
LUT                                         up to 0.18
LUT to PLL CLKI                             up to 3.12
Reference route                             7.24 to 8.25
clk_bx pin to launch flip-flops             0.25
PLL to capture flip-flops                   0.15
D from the SDF                              0.72 to 2.13
D with margins                              -0.95 to 3.80
==========================================  ==============

There the window does not fit, because the data lands too close after a
``clk120`` edge. At 15 percent, voltage and temperature alone move the
reference route by more than 1 ns, so the route that the placer chooses
decides the outcome.

The bel of the reference switch is chosen for the SCLK phase, and no bel
serves this window as well. With the switch fixed on 45 tiles between rows 5
and 92 and columns 40 and 86, its route from the pin and its route to the
lower-left PLL added up to 7.0 to 9.2 ns in the I/O skeleton (typical
values), 7.5 to 7.8 ns on the chosen bel. The routed whole design of tree
9809e4b took 8.96 to 10.40 ns for the reference route and landed D at 6.77 to
8.77 ns (Timing closure of the whole design, section 9809e4b, seed 1, with
SDF). D falls as the route grows, so the window would need 3.4 to 4.2 ns more
route than that run had, which no bel between the pin and the PLL gives, and
a longer route also widens the voltage and temperature margin by 15 percent
of the added delay. The shorter route of the chosen bel moves D about 1 to 2
ns later than in that run, to around the next ``clk120`` edge (estimated, not
yet routed on the whole design).

SCLK phase
^^^^^^^^^^

Each side's SCLK comes from a CLKDIVF behind the edge-clock buffer of its
main PLL. The check follows it back to that PLL and takes the phase of the
SCLK to ``clk80``, the sampling clock, where both leave their PLLs. ``clk80``
leaves the ``clk120`` PLL at zero phase to ``clk120``.

* Left side: the ``clk120`` PLL itself, so the phase is the delay from the
  PLL output through ECLKSYNCB to the CLKDIVF.
* Right side: the difference of the two PLLs' reference routes from the pin
  where they part, plus that delay. Both routes cross one die at one voltage
  and temperature, so the difference is taken at matching ends of the SDF
  triples and widened by 15 percent of its typical value.

To this it adds each way 0.2 ns of PLL jitter, 0.3 ns for the global
networks, and 0.3 ns of static phase error per PLL when the PLLs differ, 0.5
ns on the left and 1.1 ns on the right in all (assumed). The SCLK toggle lands
at that phase plus the delay to its sampler, whose launch and capture sides
are widened as for the crossing-count window. Of the two divider starts, 4.17
ns apart, the check takes the one for which the whole landing span lies
within 2.08 ns of a rising ``clk120`` edge. It fails when neither does,
because the decision could then change from one restart to the next, and
when the accepted start's phase lies outside 1.33 ns either way. It also
fails when the ``clk120`` toggle, with 0.5 ns each way, can land more than
2.08 ns from its edge, because the check would then pair the wrong falling
edges.

The two conditions leave the right side a narrow band. With 1.1 ns each way
and a toggle that lands up to 1.0 ns after its edge, the accepted phase stays
within 1.33 ns for a routed phase of -0.23 ns or more, and the landing stays
inside the window for a routed phase of about -0.06 ns or less. The right
SCLK passes 0.25 ns of edge-clock buffers, so the reference route to the
lower-right PLL must be 0.3 to 0.5 ns shorter than the one to the
lower-left PLL. The floorplan fixes the reference switch where it is (see
Floorplan and place-and-route flow, section Reference switch).

These are the figures of the self-test design. The direct variant feeds both
PLLs from the ``clk_bx`` global network, the switched variant has the
production PLL sites with the reference switch on its floorplan bel, and the
unbound variant is the switched netlist with the switch left to the placer:

=========================================  ==============  ==============  ==============  ==============
Figure                                     Left, direct    Right, direct   Right,          Right,
                                                                           switched        unbound
=========================================  ==============  ==============  ==============  ==============
clk120 toggle to its sampler (ns)          0.32 to 0.85    0.33 to 0.86    0.33 to 0.86    0.33 to 0.86
SCLK toggle to its sampler (ns)            0.38 to 0.93    0.44 to 1.02    0.44 to 1.02    0.44 to 1.02
Switch to right PLL CLKI (ns)                              no switch       2.50 to 2.72    6.97 to 7.70
Switch to left PLL CLKI (ns)                               no switch       2.87 to 3.12    5.18 to 5.81
SCLK phase from the SDF (ns)               0.25            0.25            -0.20 to -0.08  1.82 to 2.37
Allowance each way (ns)                    0.50            1.10            1.10            1.10
Landing around the rising edge (ns)        0.13 to 1.68    -0.41 to 2.37   -0.86 to 2.04   1.16 to 4.48
Result                                     accepted phase  no clean start  accepted phase  no clean start
                                           -0.25 to 0.75                   -1.30 to 1.02
=========================================  ==============  ==============  ==============  ==============

The switched right side passes by 0.03 ns on the phase and 0.05 ns on the
landing. The SCLK toggle and the samplers in one tile would shorten the
landing, but nextpnr rejected them in slices A and C of one tile
("post-placement validity check failed" on the tile's RAMW bel).

Reset plan
~~~~~~~~~~

==================  =======================================  =====================================================
Domain              Reset by                                 Effect
==================  =======================================  =====================================================
configuration       power-up only                            registers, page select, read delay, orbit length
clk_host            power-up, host soft reset                host port, protocol state (new epoch), bridges
rgmii_rx_clk        with clk_host, asserted without a clock  receive MAC, write end of the frame store
clk_bx              loss of ``clk_bx``                       crossing counter, counter-reset sampler
side SCLK           gearing restart                          link receivers write side, TX FIFO read side
clk120, clk80       main PLL unlock, soft reset              all event pipeline state, counters keep their values
==================  =======================================  =====================================================

The PHY can hold ``rgmii_rx_clk`` stopped while it is in reset or has lost
its link. The receive MAC's state, pointers and frame count are therefore
cleared asynchronously by its reset, together with the ``clk_host`` end of
the frame store, and the reset is released on the second ``rgmii_rx_clk`` edge
after the host reset. A second reset synchronizer brings that release back
into ``clk_host``, and the ``clk_host`` end takes no frame until it has seen
it.

Configuration registers and the unpacker tables are never touched by a reset
of a PLL domain, so the board resumes with the settings it had. While a domain
is in reset its bridge refuses register transfers, its links deliver no cells
and its outputs send idle frames. In the first clock after release a domain
accepts register transfers, and the event pipeline waits for a synchronized
crossing count before it marks any event valid.

A ``clk120`` reset keeps the frame grid on the output pins. Each TX FIFO
counts the frame words it writes, restarting at every frame start of its
framer, and the count runs on through the reset. From the clock after the
assertion the FIFO writes its own words, an idle frame from every word 0 of
the count that follows a clock in reset and zero words before the first of
them, so the frame cut by the assertion is not completed. The event timer
takes up the grid of the crossing count before the framers start a frame (see
`Event schedule`_), so the framers' frames after the release lie on the same
grid. The first of them comes about 20 clocks after the release, which is why
the word 0 after the release still opens an idle frame. The FIFO takes the
framer's words again from the first frame start on a word 0, or outside an
idle frame, and sends zero words up to it. While synchronized the link
therefore sends idle frames on its grid without a gap up to the first valid
event at the next orbit start. Without a crossing count (holdover, or no
counter reset seen) the framers' grid is free, and a framer frame that starts
inside an idle frame of the FIFO is not sent, which leaves a gap of 0 to 53
words. Such a frame is always idle, because after a ``clk120`` reset no event
is valid before the next orbit start.

A ``clk80`` reset alone leaves ``clk120`` running, so events keep arriving
while the banks clear their counts and stop inserting. Those events are sent
as idle frames:

* ``window_found`` falls at the first ``clk80`` edge of the reset, which is
  also the edge at which the banks clear their counts, and rises when the
  window timer is aligned again after the release. A two-flop synchronizer
  brings it into ``clk120``, where it is seen at the second or third
  ``clk120`` edge after the ``clk80`` edge.
* An event is void when it is seen low in any clock from the event's phase 63
  to its phase 125. This takes every ``clk80`` edge from phase 61, whose
  value decides the window start at 62.5, to phase 122.5, the last before the
  count capture.
* The formatter drops a void event at the end of its phase 125, before the
  schedule forms frame word 0 at phase 127, and sends it idle. No clock is
  added to the event path.
* The window timer leaves reset with its counter parked at 63, above every
  rank, and the banks insert nothing until a window mark opens a window. A
  window run from the release would write the block-RAM slot of an event
  whose lists the formatter may still be reading.

Events whose counts were captured before the reset reached the banks, and
events whose windows open after the window timer is aligned again, are sent
as usual.

Each PLL-domain reset (``clk120``, ``clk80`` and the SCLK of each side)
leaves its synchronizer in ``clock_reset`` and drives one registered copy
(``reset_copy``) per unit instance, placed at the top level. The target side
of each bridge and the output gearing of each output link have their own
copies, and a link receiver shares its SCLK copy with the gearing of its four
lanes. This gives 15 copies in ``clk120``, 18 in ``clk80``, 6 in the left SCLK
and 5 in the right.

Every copy is one flop below its synchronizer, so all units of a domain and
its bridge leave reset in the same clock, one clock after the synchronizer.
A copy is set asynchronously by its synchronizer. Assertion is not delayed
and still reaches a unit whose clock is stopped for a relock (the output
gearing then holds the pins low). A unit may pass its copy through at most
one more flop inside, because a transfer reaches the units one clock after
the bridge leaves reset.

Only control state carries a reset: state machines, valid and request flags,
handshake levels, schedule counters and pointers. Data and fields loaded
together with a valid flag or a request have no reset and are used only
under that flag.

Clock loss and recovery
~~~~~~~~~~~~~~~~~~~~~~~

#. The supervisor in ``clk_host`` sees no ``clk_bx`` edge for 16 clocks
   (128 ns) and declares the crossing clock lost.
#. The reference switch moves the main PLL references to ``clk_local40``. The board is no
   longer synchronized and every output sends idle.
#. While a main PLL is unlocked its outputs are held low. The gap is bounded by
   the PLL lock time (15 ms, assumed) plus the gearing restart (at most 21 us).
#. After lock the sequencer stops the edge clocks, resets the CLKDIVFs until the
   SCLK phase check passes, restarts the gearing, and the outputs send idle
   frames. The links retrain.
#. When ``clk_bx`` has run for 256 crossings, the references move back, and
   steps 3 and 4 repeat.
#. The crossing counter in the ``clk_bx`` domain samples the counter reset from
   the first crossing after the clock returns. Once the PLL domains are locked
   they take its count, and events are numbered again from the first counter
   reset seen. No host action is needed.

A counter reset that arrives while synchronized at the counter's wrap is
ignored. One that arrives elsewhere is counted and re-synchronizes the board.
Every event whose output frame has not started by then is sent as an idle
frame, and the frame already on the link is finished.

The event timer keeps its own crossing counter and numbers events by
comparing it with ``18 N + rx_read_delay``, so after a lock the first valid
event is event 0 of the next orbit, up to 89 us later. A frame that would
leave while an SCLK domain is still in reset is lost with the pins held low, so
with an orbit shorter than the gearing restart the first frame at the pins can
be a later event. The orbit length must
be a multiple of 108 crossings (3,564 is 33 times 108) so that the event
parity and the block-RAM slot keep alternating across the orbit wrap.

After a reset, a lock or a lost crossing phase the timer loads the phase that
the crossing count gives (see `Event schedule`_), which can follow any phase,
and the events stay void up to the next orbit start. An orbit start in the
clock of that load takes precedence, because the load comes from the count
before its counter reset. When the first counter
reset or a re-synchronization moves the grid, phase 0 of the new schedule can
follow any phase of the old one. A link receiver reads word 0 a
clock ahead, so at such a jump it picks the FIFO half by the tag of word 1 and
skips the marker check for that event. The first event of the new schedule is
therefore read in full and can be valid.

Each gearing restart attempt takes about 0.65 us. The sequencer retries a side
up to 31 times until its SCLK lands on the chosen edge, so the restart takes
up to 21 us, and a side that still fails goes into service flagged. The SCLK
phase check samples an SCLK toggle and a ``clk120`` toggle on falling ``clk80``
edges (see `Crossings`_), which decides cleanly while the SCLK toggle lands
more than the flip-flop window away from 2.08 ns before or after a ``clk120``
edge.

External timing budgets
-----------------------

Figures marked (a) are assumed and must be confirmed against the board.

Input eye at 480 Mb/s (2,083 ps unit interval):

=========================================  ===========
Item                                       ps
=========================================  ===========
Transmitter jitter and duty cycle (a)      400
Channel intersymbol interference (a)       250
Receiver setup and hold window (a)         300
Tap quantization (25 ps tap, half)         13
Drift after training, temperature and      300
voltage (a)
Margin left                                820
=========================================  ===========

The sweep covers 128 taps (3.2 ns, 1.54 unit intervals), so for some lane
phases it holds no whole eye. A lane whose eye the sweep cuts is set to the
centre of the part inside it, up to (w - 1,117 ps)/4 from the centre of an
open eye of w ps. That is 4 ps with the eye above, and about 240 ps at most on
a clean eye, whose margin is then larger.

Lane-to-lane skew within a link is assumed to be under 4 ns (a), which the
0-to-3 word deskew covers. Link-to-link arrival skew is assumed to be under
16.7 ns (a), which the elastic FIFO covers with its window of 2 to 15 clocks
between write and read.

LVDS outputs are launched by ODDRX2F from the edge clock with no further
budget on the board side than the receiving stage's own training.

RGMII runs at 125 MHz on both clock edges, a unit interval of 4 ns. On
receive the PHY delays its clock by 2.0 ns (a), which centres the data on
``rgmii_rx_clk`` at the PHY pins. The data goes from its pin straight into the
IOLOGIC, but the clock reaches the IDDRX1F through its global buffer and the
primary clock network. The sample therefore lands late by the insertion delay
of that network. The timing data has no figure for it and nextpnr gives it no
delay, so we take 1.5 to 2.5 ns (a). Without a data delay the hold side is
short by 1.85 ns, and every data and control pin goes through a DELAYG.

We write S for the clock delay less the data delay at the IDDRX1F, from the
pins on. The data is good at the IDDRX1F for S between -0.745 ns and
+0.853 ns, the PHY window less board skew, buffer spread, setup and hold. The
centre is +0.054 ns. The routes give S = 0.25 + I - 0.15 - D for an insertion
delay I and a DELAYG delay D, so with I at 2.0 ns the centre needs D =
2.046 ns, which is 82 taps.

Receive, in ns, against the ``rgmii_rx_clk`` edge at the PHY pins:

=================================================  ======  ======
Item                                               Setup   Hold
=================================================  ======  ======
PHY output window around its clock edge (a)        1.200   1.200
Board skew, clock to data (a)                      -0.100  -0.100
Input buffer spread between pins                   -0.050  -0.050
Clock pin to global buffer                         0.250   -0.250
Data pin to IOLOGIC and delay line to IDDRX1F      -0.150  0.150
Primary network insertion, 1.5 to 2.5 (a)          1.500   -2.500
DELAYG, 82 taps of 25 ps (a)                       -2.050  2.050
DELAYG spread, 10 percent (a)                      -0.205  -0.205
IDDRX1F setup and hold                             -0.305  -0.197
Margin                                             0.090   0.098
Margin without the DELAYG                          2.445   -1.847
=================================================  ======  ======

* The PHY window is TsetupT and TholdT of the RGMII specification (version
  2.0, timing specifics) for a PHY with its clock delay on.
* The input buffer (LVCMOS25, 0.826 to 0.876 ns from pad to PADDI) and the
  IDDRX1F setup (0.305 ns) and hold (0.197 ns) come from the Project Trellis
  timing data, speed grade 8. Clock and data pass through the same buffer
  type, so only its spread is counted. The data gives setup and hold against
  the rising edge only, and we take the same for the falling edge (a).
* The routes come from the routed SDF of the I/O skeleton, which has the
  production pins and I/O cells: 0.25 ns from the ``rgmii_rx_clk`` pin to its
  global buffer, 0.05 ns from a data pin to its IOLOGIC and, with the delay
  line in place, 0.10 ns from it to the IDDRX1F. The delay line itself has no
  figure in either source.

The receive margin is under 0.1 ns on each side and rests mostly on the
assumed insertion range.

On transmit, data leaves on ``clk_host`` and ``rgmii_tx_clk`` on
``clk_host90``, 2.0 ns later. Every pin goes through an ODDRX1F and an
LVCMOS25 output buffer, and the SDF gives each the same 0.10 ns between them,
so the clock and data paths differ only by the spread of those cells and by
the two clock networks. The PHY's own transmit clock delay must be off.

Transmit, in ns, against the ``rgmii_tx_clk`` edge at the PHY pins:

=================================================  ======  ======
Item                                               Setup   Hold
=================================================  ======  ======
``clk_host90`` after ``clk_host``, before the      2.000   2.000
next data edge
ODDRX1F clock to output spread                     -0.004  -0.004
Output buffer spread between pins                  -0.030  -0.030
PLL output jitter (a)                              -0.200  -0.200
``clk_host`` and ``clk_host90`` networks (a)       -0.300  -0.300
Board skew, clock to data (a)                      -0.100  -0.100
PHY setup and hold, clock delay off (a)            -1.000  -1.000
Margin                                             0.366   0.366
=================================================  ======  ======

The ODDRX1F (0.739 to 0.743 ns from clock to IOLDO) and the output buffer
(1.736 to 1.766 ns from PADDO to pad) come from the Project Trellis timing
data, speed grade 8. The PHY figures are TsetupR and TholdR of the RGMII
specification (version 2.0, timing specifics). The PLL and network figures
are those of `Crossing-count phase`_. No delay is needed on transmit.

``clk_bx`` is LVCMOS25 with jitter under 100 ps (a). The counter reset is
sampled on ``clk_bx`` by an input register and must be stable 2 ns before and
after the edge (a).

The oscillator is 125 MHz within 50 ppm (a). The holdover clock therefore
drifts against the crossing clock, and nothing depends on their phase.

Resource budget
---------------

Distributed RAM is counted in LUT sites, six per 16 by 4 block.

=========================  =======  ====  ===========
Unit                       LUTs     EBR   Multipliers
=========================  =======  ====  ===========
Link receivers             4,500    5     0
Unpackers                  3,500    5     5
Merge network              11,000   0     0
Insertion banks            22,000   48    0
Output formatter           9,000    64    0
Spy memories               1,200    54    0
Host port and register bus 3,500    4     0
Clocks, resets             800      0     0
Total                      55,500   180   5
=========================  =======  ====  ===========

The formatter's 64 cell stores, one per bank and output link, take one EBR
each. They were 16-entry FIFOs in distributed RAM, but with them the design
used 98 percent of the slices that can hold distributed RAM and did not route.
The EBR total, 180 of the device's 208, is over the requirement's budget of
145 block RAMs, which stays open. The LUT total is 66 percent of the device's
83,640 LUTs and over the requirement's 49,200.

Unit interfaces
---------------

These are the signals between units. Every bus is registered at its source
unless stated. A signal named for a phase is valid in the ``clk120`` clock of
that phase of the event it belongs to.

Event timer
~~~~~~~~~~~

The event timer in ``clock_reset`` drives the ``clk120`` schedule and the
``clk80`` window schedule.

=====================  =====  ======  =====================================================
Signal                 Width  Clock   Meaning
=====================  =====  ======  =====================================================
``event_phase``        6      clk120  phase 0 to 53 of the event whose words are being read
``event_number``       8      clk120  number of that event
``event_valid``        1      clk120  board synchronized when that event started
``resync``             1      clk120  one-clock strobe, events in flight are void
``window_start``       1      clk80   window clock 0 (phase 63 of the window's event)
``window_clock``       6      clk80   window clock 0 to 35
``window_parity``      1      clk80   parity of the window's event
``window_slot``        2      clk80   block-RAM slot of the window's event (number mod 3)
=====================  =====  ======  =====================================================

Link receiver to unpacker
~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  =====================================================
Signal                 Width  Meaning
=====================  =====  =====================================================
``word``               16     frame word *p* at phase *p*
``word_valid``         1      link was locked at word 0 of this event and still is
``verdict``            1      link good for the event, valid at phase 55 with
``verdict_strobe``     1      one-clock strobe at phase 55
=====================  =====  =====================================================

Unpacker to merge
~~~~~~~~~~~~~~~~~

One cell per link and clock. Slot *s* (frame word *s + 2*) appears at phase
*s + 6*. The five links are aligned.

=====================  =====  =====================================================
Signal                 Width  Meaning
=====================  =====  =====================================================
``cell_valid``         1      a mapped cell with non-zero energy
``cell_id``            10     ``link * 128 + address``
``cell_energy``        14     calibrated energy
``cell_bank``          4      bank
``cell_row``           5      row in the bank, 0 to 17
=====================  =====  =====================================================

Merge to banks
~~~~~~~~~~~~~~

The burst-buffer lanes sit inside each bank so the 80 MHz read stays local.
The merge drives five lane write ports per bank in ``clk120``. The last write of
an event is in phase 60.

=====================  =======  ===================================================
Signal (per bank)      Width    Meaning
=====================  =======  ===================================================
``lane_write``         5        write enable per lane
``lane_address``       5 x 4    ``{parity, rank div 5}``
``lane_data``          5 x 29   ``{row, cell_id, energy}``
``accepted_count``     2 x 6    per parity, final at phase 61, held until the
                                same parity's next event reaches phase 61
=====================  =======  ===================================================

The five link verdicts are held per parity the same way (``link_good``, 2 x 5,
final at phase 56, the clock after the link receivers' verdict strobe at phase
55) and go to every bank and to the formatter. The overflow flag of each parity
(``overflow_flag``, 2 x 1, set when a bank dropped a cell of the event) is
final at phase 61 and held like ``accepted_count``.

Banks to formatter
~~~~~~~~~~~~~~~~~~

=====================  =======  ===================================================
Signal (per bank)      Width    Meaning
=====================  =======  ===================================================
``bin_count``          2 x 54   per parity, 18 codes of 3 bits, final at window
                                clock 38, held until the same parity's window opens
``list_address``       7        ``{slot[1:0], row[4:0]}`` block-RAM read address (clk120)
``list_data``          108      row two clocks after its address (clk120)
=====================  =======  ===================================================

Formatter to output pins
~~~~~~~~~~~~~~~~~~~~~~~~

Each output link gives one frame word per ``clk120`` clock with a frame-start
bit into its TX FIFO, which an ODDRX2F of its side serializes.

The same words go to the output spy, in the clock they enter the TX FIFOs.

=====================  =====  =====================================================
Signal                 Width  Meaning
=====================  =====  =====================================================
``frame_word``         4 x 16 frame word of each output link
``frame_start``        1      the words are frame word 0 (all links at once)
``frame_idle``         4      the link's current frame is an idle frame
=====================  =====  =====================================================

Register bus
~~~~~~~~~~~~

Each clock domain has one bridge. Behind it, every unit sees the same
handshake in its own clock.

=====================  =====  =====================================================
Signal                 Width  Meaning
=====================  =====  =====================================================
``reg_request``        1      one-clock strobe
``reg_write``          1      write when high, read when low
``reg_address``        16     byte address in the domain's window, held until ack
``reg_write_data``     32     held until ack
``reg_ack``            1      one-clock strobe from the unit that owns the address,
                              within 8 clocks
``reg_refused``        1      with ``reg_ack``, a refused table write (``clk120``)
``reg_read_data``      32     valid with ``reg_ack``, zero otherwise
=====================  =====  =====================================================

Units decode their own range from a base parameter and never answer outside
it, so acknowledgements and read data are combined by OR. A request that no
unit answers in 16 clocks is answered "no target" by the bridge.

Register windows
~~~~~~~~~~~~~~~~

Addresses are byte addresses of 32-bit registers. The low 16 bits are the
``reg_address`` of the domain.

=========================  ===========  ==============================================
Window                     Domain       Contents
=========================  ===========  ==============================================
``0x0000_0000``            clk_host     board identity, configuration, supervision, host port
``0x0001_0000 + 0x100 l``  clk120       link receiver *l*
``0x0001_1000 + 0x40 l``   clk120       unpacker *l* counters
``0x0001_2000 + 0x10 b``   clk120       merge counters of bank *b*
``0x0001_3000``            clk120       formatter
``0x0001_4000``            clk120       spy control
``0x0001_8000``            clk120       unpacker tables: ``+ 0x800 l + 0x400 page + 8 entry``,
                                        word 0 holds bits 31:0, word 1 bits 35:32
``0x0002_0000 + 0x20 b``   clk80        insertion bank *b*
``0x0010_0000``            clk_host     spy memories (read only)
=========================  ===========  ==============================================

A table entry is written low word first and takes effect when its high word is
written. A write to the active page, or to the page already selected for the
next event, is refused, so a table can only change at a swap. The unpacker
raises ``reg_refused`` with its acknowledge and sets a sticky flag, and the
bridge answers the write with status "page active" (see the interface
document).
