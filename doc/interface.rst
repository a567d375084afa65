Interface
=========

This is what the board shows at its pins and to its host. The frame formats
of the input and output links, the bin map and the rules that decide every
output word are in the specification (sections Frame formats, Bins, banks and
rows, and Cell processing). Pins, banks and I/O standards are in the pinout.

Top-level ports
---------------

=======================  ======  ======================  ==========================================
Port                     Dir     Standard                Function
=======================  ======  ======================  ==========================================
``rx_p[19:0]``           in      LVDS, 100 ohm on chip   input link *l* lane *k* at index 4l+k
``tx_p[15:0]``           out     LVDS                    output link *l* lane *k* at index 4l+k
``clk_bx``               in      LVCMOS25                40 MHz crossing clock
``bx_counter_reset``     in      LVCMOS25                counter reset, sampled on ``clk_bx``
``clk_osc``              in      LVCMOS25                125 MHz board oscillator
``rgmii_rx_clk``         in      LVCMOS25                RGMII receive clock
``rgmii_rx_ctl``         in      LVCMOS25                RGMII receive control
``rgmii_rxd[3:0]``       in      LVCMOS25                RGMII receive data
``rgmii_tx_clk``         out     LVCMOS25                RGMII transmit clock
``rgmii_tx_ctl``         out     LVCMOS25                RGMII transmit control
``rgmii_txd[3:0]``       out     LVCMOS25                RGMII transmit data
``phy_mdc``              out     LVCMOS25                PHY management clock
``phy_mdio``             inout   LVCMOS25                PHY management data
``phy_reset_n``          out     LVCMOS25                PHY reset, active low
=======================  ======  ======================  ==========================================

Output links send idle frames whenever the board is not synchronized, and are
held low while a main PLL relocks after a reference switch.

Host protocol
-------------

Register access runs over UDP with one client and one outstanding request.
Every datagram starts with an 8-byte header, big-endian.

====  ======  =====  ===========================================================
Byte  Field   Bits   Use
====  ======  =====  ===========================================================
0     kind    8      ``0x01`` EXEC, ``0x02`` SYNC, ``0x81`` EXEC answer, ``0x82``
                     SYNC answer
1     status  8      answers only, zero in requests
2     epoch   16     EXEC and both answers, zero and ignored in SYNC
4     seq     16     sequence number in EXEC and its answer, next expected number
                     in the SYNC answer
6     nonce   16     all four kinds
8     body           the commands of an EXEC, the results of its answer
====  ======  =====  ===========================================================

Board rules
~~~~~~~~~~~

The board keeps its epoch, the sequence number of the last executed EXEC, and
a replay buffer holding that EXEC's whole answer.

* A SYNC is always answered with its nonce, the board's epoch and the next
  expected number (last executed plus one). It has no side effect.
* An EXEC with the board's epoch and the next expected number is executed,
  and its answer (which echoes its nonce) is stored and sent.
* An EXEC with the board's epoch and the last executed number gets the stored
  answer again.
* Every other EXEC is dropped without an answer.
* Every release of the host-domain reset, whatever its cause, counts the epoch
  up by one, sets the last executed number to zero and empties the replay
  buffer, so an EXEC numbered 0 is then dropped. Frames still waiting in the
  receive store are discarded, also while the PHY holds ``rgmii_rx_clk``
  stopped, and no frame is taken until that clock runs again.

Frames are taken one at a time in the order they arrive, and a frame is taken
only when the board has finished the one before, its answer sent. A frame that
arrives while an EXEC runs waits in the receive store, which has 2,048 entries
of one byte, and a frame takes its length with the FCS plus two. A frame keeps
its entries until the board has finished it, so the frame being executed takes
room from those waiting. A frame that does not fit is dropped by the MAC.

Host rules
~~~~~~~~~~

* At start-up, after a restart and after a number of time-outs, the host sends
  a SYNC with a fresh nonce and adopts the epoch and the next number of the
  SYNC answer that carries that nonce. A SYNC answer is adopted only while the
  host is waiting for one.
* Every EXEC carries the nonce of the SYNC that gave its number. The host
  accepts an EXEC answer only when its epoch, sequence number and nonce all
  match the outstanding request, and discards every other answer.
* A command whose answer never came is sent again under the next number after
  a SYNC. Commands must therefore be idempotent: a write names the value, a
  page swap names the page, a spy arm carries its own serial number, and no
  read has a side effect.
* A host soft reset is done when the answer to the next SYNC shows a new
  epoch, so the host never sends it again.
* A nonce is a counter within one host program run and starts from a random
  value, so a restarted host reuses a nonce still in flight with a chance of
  2^-16 per datagram.

Limits of the protocol
~~~~~~~~~~~~~~~~~~~~~~

* The epoch is 16 bits and starts from the same value after configuration, so
  a request that survives 65,536 host-domain resets, or a reconfiguration, can
  run again. We assume no datagram lives that long.
* Sequence numbers and nonces are 16 bits, so no datagram may stay in flight
  while 65,536 later requests complete.
* An EXEC of an earlier host run can still be in flight when a restarted host
  has its SYNC answered. If it carries the next number it runs once, before
  the first EXEC of the new run. The new run's EXEC then gets the stored
  answer, which carries the old nonce, so the host discards it and recovers
  through a SYNC, and its commands run after the stale ones. Because commands
  name their target state, the new run's values are the ones that stay.

These rules were model-checked with Murphi (``formal/host_protocol.m``) with
loss, duplication, reordering, delayed duplicates, one reset of the board and
one restart of the host. The model forced the nonce in EXEC answers and the
rule that a SYNC answer is adopted only while syncing.

Register bus status
~~~~~~~~~~~~~~~~~~~

Each command of an EXEC answer carries a status.

====  =============  ====================================================
Code  Name           Meaning
====  =============  ====================================================
0     ok             done
1     in reset       the target's clock domain is in reset or was reset
                     during the transfer, or its clock stopped for about
                     256 ``clk_host`` clocks
2     no target      no register at that address
3     page active    table write refused because its page is active or
                     selected for the next event
====  =============  ====================================================

Only an unpacker table write is answered with status 3, and it writes nothing.

Network identity
~~~~~~~~~~~~~~~~

The address, the register port and the PHY reset delay are parameters of
``host_port``.

====================  ======================  ============================================
Parameter             Default                 Use
====================  ======================  ============================================
``BOARD_MAC``         ``02:54:43:53:00:01``   Ethernet address, locally administered
``BOARD_IP``          ``192.168.100.20``      IPv4 address
``REGISTER_PORT``     ``0x5443`` (21571)      UDP port of the register protocol
``COUNTER_BASE``      ``0x0100``              counter window in the ``clk_host`` window
``PHY_RESET_CLOCKS``  1,250,000               ``phy_reset_n`` low for 10 ms of ``clk_host``,
                                              counted from the host PLL's first lock after
                                              configuration; no reset pulses
                                              ``phy_reset_n`` again
====================  ======================  ============================================

The board answers ARP requests for its address and ICMP echo requests to it.
It takes IPv4 packets only without options or fragments and with a correct
header checksum, and it does not check the UDP checksum of requests. Every
answer goes to the MAC, address and port the request came from, with TTL 64,
DF set, identification zero and UDP checksum zero. Frames of 64 to 1,518 bytes
are received, FCS included. MDC stays low and MDIO is never driven, so the PHY
runs on its strapped settings.

EXEC body
~~~~~~~~~

The body of an EXEC is a list of commands of 12 bytes each, big-endian.

====  ========  =====  ===================================================
Byte  Field     Bits   Use
====  ========  =====  ===================================================
0     op        8      1 read, 2 write, 3 block read
1     count     8      block read: words to read, 0 stands for 256
2     reserved  16     ignored
4     address   32     byte address of the register (the first one for a
                       block read, which reads ``address + 4 k``)
8     data      32     write: the value, otherwise ignored
====  ========  =====  ===================================================

The commands run in order, one register transfer at a time. The answer body
holds one result per command in the same order.

========  ======================================================  =========
Command   Result                                                  Bytes
========  ======================================================  =========
read      ``{status 8, reserved 24}``, then the register value    8
write     ``{status 8, reserved 24}``, then zero                  8
block     ``{status 8, count 8, reserved 16}``, then the words    4 + 4 n
========  ======================================================  =========

The status is the register bus status of the transfer (see `Register bus
status`_). For a block read it is the status of the first word that failed,
or zero, and a word that failed reads as zero. The count is copied from the
command. Reserved fields are zero.

Limits and refusals
~~~~~~~~~~~~~~~~~~~

An EXEC holds at most 32 commands, and its answer datagram, header included,
at most 1,400 bytes (1,392 bytes of body). Before the first command runs the
board checks the whole list. An EXEC that fails the check is refused: nothing
runs, and the answer carries an empty body and a non-zero status in header
byte 1. A refused EXEC still takes its sequence number, and its answer is kept
for a replay like any other.

======  =================  ==================================================
Status  Name               Cause, in the order of the checks
======  =================  ==================================================
0       ok                 every command ran
2       too many           body longer than 384 bytes
1       malformed          an op other than 1, 2 or 3, or a body length that
                           is not a multiple of 12
3       too long           answer body over 1,392 bytes
======  =================  ==================================================

An EXEC that sets the host soft reset gets no answer, because the reset
clears the host port before the answer leaves. The commands after that write
in the same EXEC do not run, because the reset comes while the next command
is still being fetched. The host sees the reset as a new epoch in the answer
to its next SYNC.


Registers
---------

Addresses are byte addresses of 32-bit registers. The windows per clock domain
are in the specification (section Register windows). The board runs one
register transfer at a time, whatever the window, and starts a transfer only
after the last one has been answered, so transfers take effect in command
order. Each word of a block read is a transfer of its own. A transfer into
``clk120`` or ``clk80`` goes through that domain's bridge, and the ``clk_host``
registers and the spy memories answer directly.

======  ==================================================================
Access  Meaning
======  ==================================================================
R       read only, a write is acknowledged with status 0 and does nothing
RW      read and write
RW0     counter, a write of zero clears it and any other value does nothing
W0      a write of zero clears the bit
W1      a write with the bit at one clears it
W       write only, reads as zero
======  ==================================================================

Counters are 32 bits and wrap. They start from zero at configuration and no
reset touches them.

Insertion bank *b* (``0x0002_0000 + 0x20 b``, ``clk80``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======  ============  ======  ==================================================
Offset  Name          Access  Content
======  ============  ======  ==================================================
0x00    ``crc_skip``  RW0     accepted cells skipped for a link error
0x04    status        R       at the last window start: ``[5:0]`` accepted count,
                              ``[10:6]`` verdict of link *l* at bit 6 + *l*
                              (one when good), ``[11]`` parity, ``[13:12]``
                              block-RAM slot
======  ============  ======  ==================================================

The status reads zero after a ``clk80`` reset until the next window start.
Offsets 0x08 to 0x1C read as zero.

Host port counters (``0x0000_0100``, ``clk_host``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The counters keep their values through a host reset. Offsets 0x24 to 0x3C
have no register and are answered "no target".

======  ====================  ======  ==================================================
Offset  Name                  Access  Counts
======  ====================  ======  ==================================================
0x00    ``frames_received``   RW0     frames with a good FCS taken from the receive store
0x04    ``crc_errors``        RW0     frames with a bad FCS
0x08    ``frames_dropped``    RW0     frames dropped by the MAC (RX_ER after the
                                      start-of-frame delimiter, under 64 or over 1,518
                                      bytes, store full) or by the dispatch. RX_ER in
                                      the preamble is ignored.
0x0C    ``arp_replies``       RW0     ARP replies sent
0x10    ``icmp_replies``      RW0     echo replies sent
0x14    ``exec_executed``     RW0     EXECs run or refused with the next number, except
                                      one that sets the host soft reset
0x18    ``replays``           RW0     answers sent again from the replay buffer
0x1C    ``requests_dropped``  RW0     datagrams to the register port dropped by the
                                      board rules, answers among them
0x20    ``syncs``             RW0     SYNCs answered
======  ====================  ======  ==================================================

An event waits as a pending bit until a sweep over the nine counters adds it,
so a read can miss the events of the last 10 ``clk_host`` clocks.

Configuration (``0x0000_0000``, ``clk_host``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These registers are set only at configuration and by the host, never by a
reset, so the board resumes with its settings after a clock loss.

======  ===================  ======  ==========  ==============================================
Offset  Name                 Access  Default     Content
======  ===================  ======  ==========  ==============================================
0x00    ``board_identity``   R       0x41544353  constant
0x04    ``version``          R       0x00010000  constant
0x08    ``epoch``            R       1           ``[15:0]``, counts up at every release of the
                                                 host reset, the power-up release included
0x0C    ``reset``            RW, W   0           ``[3:0]`` soft reset of clk120, clk80, left
                                                 and right SCLK, ``[8]`` relock restart,
                                                 ``[31]`` host soft reset (see `Resets`_)
0x10    ``page_select``      RW      0           ``[4:0]`` active table page per input link
0x14    ``rx_read_delay``    RW      0           ``[11:0]`` crossings, below the orbit length
0x18    ``orbit_length``     RW      3564        ``[11:0]`` crossings, a multiple of 108
0x1C    ``spy_k``            RW      48          events recorded after a spy trigger, 3 to 95
                                                 (writes saturate)
0x20    ``clock_status``     R                   see below
0x24    ``losses``           RW0     0           crossing clock lost while the main PLLs ran
                                                 from it
0x28    ``returns``          RW0     0           main PLL references moved to ``clk_bx``
0x2C    ``unlocks``          RW0     0           main PLL lock lost while running
0x30    ``divider_retries``  RW0     0           CLKDIVF restarts after a start off the
                                                 chosen edge, both sides
0x34    ``resyncs``          RW0     0           counter resets away from the wrap while
                                                 synchronized
======  ===================  ======  ==========  ==============================================

Offsets 0x38 and 0x3C read as zero. ``rx_read_delay`` and ``orbit_length`` are
meant to be set while the board is not synchronized (see `Concurrent
requests`_).

=====  ====================================================================
Bits   ``clock_status``
=====  ====================================================================
0      holdover active, the main PLLs run from ``clk_local40``
1      ``clk_bx`` present
2      holdover PLL locked
3, 4   left and right main PLL locked
7:5    relock sequencer state: 0 PLL reset, 1 lock wait, 2 stop, 3 divider
       reset, 4 start, 5 phase check, 6 running
9:8    left and right side out of retries and running off the chosen edge
10     crossing phase found (``clk120``)
11     board synchronized (``clk120``)
12     window phase found (``clk80``)
20:16  divider retries of the left side in the last relock
28:24  divider retries of the right side in the last relock
=====  ====================================================================

Bits 10 to 12 reach ``clk_host`` through a two-flop synchronizer. Bits not
listed read as zero.

Clock supervision
~~~~~~~~~~~~~~~~~

The supervisor in ``clk_host`` sees ``clk_bx`` through a three-flop edge
detector. The steps of a loss and a return are in the specification (Clock
loss and recovery). At the registers they show as follows.

* A loss is declared after 16 ``clk_host`` clocks without an edge, so bit 0
  rises 144 to 152 ns after the last ``clk_bx`` edge. A gap of up to 128 ns
  between edges is never a loss, and a gap of more than 136 ns always is.
  ``losses`` counts only a loss while the main PLLs run from ``clk_bx``.
* A return is declared once 256 gaps in a row between ``clk_bx`` edges have
  each been 1 to 4 ``clk_host`` clocks long, 256 crossings after the clock
  came back. Bit 0 falls and ``returns`` counts. At power-up the edges are
  counted from the release of the host reset, and this first move to
  ``clk_bx`` is counted, so ``returns`` reads 1 when ``clk_bx`` runs from
  power-up.
* ``unlocks`` counts each time the sequencer sees either main PLL lose lock in
  states 2 to 6. A lock lost after a reference switch or a relock restart is
  not counted, because the sequencer has already put the PLLs in reset. A PLL
  that drops its lock when ``clk_bx`` stops, before the loss is declared, is
  counted, so a loss can also count one unlock. With the PLL model of the
  clock testbench every loss counted one.
* The chosen SCLK edge is the divider start whose SCLK toggle flips within
  2.08 ns of a ``clk120`` rising edge, as the phase check sees it on falling
  ``clk80`` edges. ``divider_retries`` counts every restart after a start on the
  other edge, on either side. A side that is still off the chosen edge after
  31 retries goes into service as it is, with bit 8 or 9 set.

Resets
~~~~~~

Bits 3 to 0 of ``reset`` hold ``clk120``, ``clk80``, the left SCLK and the right
SCLK domain in reset for as long as they are set. Each acts through its
domain's own synchronizer and reset copies, so the domain is in reset at once
and leaves it about three of its own clocks after a write of zero. These bits
do not touch the PLLs, the dividers or the edge clocks. A soft reset of an
SCLK domain therefore does not restart the gearing. The side keeps its SCLK
phase and the output latency does not move. While an SCLK domain is in reset
the output pins of its side are held low and its input links lose lock. After
the release the TX FIFOs realign within 16 clocks, so the output frame in
progress can go out broken, and the input links retrain.

Bit 8 restarts the relock sequence as a reference switch does, and bit 31
resets the host domain for 16 ``clk_host`` clocks, starting three clocks after
the acknowledge of the write. Neither bit is stored. Every write of ``reset``
also sets bits 3 to 0, so a write of bit 8 or bit 31 must carry the soft
resets that are to stay. A host soft reset touches neither the PLL domains nor
the ``clk_bx`` domain.

After power-up and after every relock the domains leave reset in this order:

#. The host domain, a few ``clk_host`` clocks after the host PLL locks
   (power-up only). The epoch counts up.
#. ``clk120`` and ``clk80``, when both main PLLs have held lock for 128
   ``clk_host`` clocks (1.02 us). Each leaves through its own synchronizer, so
   the two are released within a few clocks of each other in no fixed order.
#. Both SCLK domains together, once each side is on the chosen edge or out of
   retries, 0.6 to 21 us after ``clk120`` and ``clk80``.

The ``clk_bx`` domain is reset at a loss and leaves reset at the second
``clk_bx`` edge after the clock returns.

Link receiver *l* (``0x0001_0000 + 0x100 l``, ``clk120``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======  ====================  ======  =====================================================
Offset  Name                  Access  Content
======  ====================  ======  =====================================================
0x00    ``status``            R       ``[0]`` locked, ``[3:1]`` training state (0 reset, 1
                                      sweep, 2 centring, 3 search, 4 locked), ``[5:4]``
                                      zero, ``[6]`` side SCLK in reset, ``[15:8]``
                                      bit slip of lane *k* at ``8+2k``, ``[23:16]`` deskew in
                                      words of lane *k* at ``16+2k``
0x04    ``taps``              R       tap of lane *k* in ``[8k+6:8k]``
0x08    ``crc_errors``        RW0     frames with a bad CRC while locked
0x0C    ``lock_losses``       RW0     times lock was lost on a missing marker or four CRC
                                      failures
0x10    ``event_mismatches``  RW0     frames with a wrong event number
0x14    ``link_errors``       RW0     valid events in which the link had an error
0x18    ``link_status``       R       last status byte received (word 1)
0x1C    ``retrain``           W       ``[0]`` restarts training from the probes
======  ====================  ======  =====================================================

A cold link passes through the training states twice before it locks (1 for
the probes, 2 for the step to the aims, 3 for their lock, then 1 for the
marker sweep, 2 and 3, and 4), as the specification's link receiver section
describes. Offsets 0x20 to 0xFC read as zero. The status and the taps are a coherent copy
of the SCLK side, renewed every few clocks, and they keep their last value
while the side SCLK is stopped. A forced retrain and an SCLK reset are not
counted in ``lock_losses``. An event waits as a pending bit until the
counter's adder is free, so a read can miss the events of the last 8 clocks
or so.

Unpacker *l* (``0x0001_1000 + 0x40 l``, ``clk120``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======  ================  ======  ========================================================
Offset  Name              Access  Content
======  ================  ======  ========================================================
0x00    ``unmapped``      RW0     cells removed as unmapped
0x04    ``zero_energy``   RW0     cells removed with zero calibrated energy
0x08    ``table_status``  R, W0   ``[0]`` a table write was refused (sticky), ``[1]``
                                  active page, ``[2]`` page select as synchronized
======  ================  ======  ========================================================

Offsets 0x0C to 0x3C read as zero.

The tables (``0x0001_8000 + 0x800 l + 0x400 page + 8 entry``) are write only
and read as zero. Word 0 stages bits 31:0 and word 1 writes bits 35:32 with the
staged word into the entry that word 1 addresses. The staged word is the last
one accepted, whatever entry it was written for, so the host writes word 0 and
word 1 of an entry back to back.

A write to the active page, or to the page already selected for the next
event, is refused. It is answered with status 3 ("page active") and bit 0 of
``table_status`` is set. A refused word 0 write stages nothing.

A change of ``page_select`` reaches the unpacker through a two-flop
synchronizer (bit 2) and becomes the active page (bit 1) at the next phase 0,
so an event never mixes pages. An event whose phase 0 comes at least three
``clk120`` clocks after the configuration register changes uses the new page.

Merge counters of bank *b* (``0x0001_2000 + 0x10 b``, ``clk120``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======  ============  ======  =================================================
Offset  Name          Access  Content
======  ============  ======  =================================================
0x00    ``overflow``  RW0     cells of the bank dropped with rank 36 or more
======  ============  ======  =================================================

Offsets 0x04 to 0x0C are answered "no target". Bank *b*'s count is added in
phase 63 + *b* of each event, so a read between phases 62 and 78 may see the
value before or after that event's drops.

Formatter (``0x0001_3000``, ``clk120``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======  ==================  ======  ====================================================
Offset  Name                Access  Content
======  ==================  ======  ====================================================
0x00    ``truncated``       RW0     events sent with the truncation flag
0x04    ``truncated_bins``  RW0     bins sent with code 7
0x08    ``late_cells``      RW0     sent cell slots that were not written in time
0x0C    ``status``          R, W1   ``[0]`` a late cell was seen (sticky), ``[2:1]`` the
                                    left and right TX FIFO read pointers moved after
                                    alignment (cleared by that side's SCLK reset only),
                                    ``[15:8]`` event number and ``[22:16]`` cells sent of
                                    the last valid frame
======  ==================  ======  ====================================================

The window is 16 bytes, and offsets outside it are answered "no target".

Spy control (``0x0001_4000``, ``clk120``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======  ==========  ======  ==========================================================
Offset  Name        Access  Content
======  ==========  ======  ==========================================================
0x00    ``arm``     RW      ``[15:0]`` serial, ``[18:16]`` condition, ``[31:24]`` event
                            number for condition 4. Reads back the accepted value,
                            zero at configuration.
0x04    ``status``  R       ``[0]`` armed, ``[1]`` triggered, ``[2]`` input stopped,
                            ``[3]`` output stopped, ``[15:8]`` trigger event,
                            ``[23:16]`` input stop event, ``[31:24]`` output stop event
0x08    ``slots``   R       ``[6:0]`` last input slot, ``[14:8]`` last output slot,
                            ``[22:16]`` and ``[30:24]`` input and output slots
                            completed since the arm (saturating at 96)
======  ==========  ======  ==========================================================

Offsets 0x0C to 0x3C read as zero.

Conditions: 0 immediate (the first event after the arm), 1 any link error, 2
truncation, 3 overflow, 4 event number equal, 5 to 7 never. Every condition but
0 needs a valid event.

The rings run from configuration, before the first arm, and always hold the
last 96 events until a capture stops them. A write to ``arm`` with a serial
other than the accepted one arms. It takes the condition, clears the
triggered and stop bits and the slot counts, and lets both rings run. A write
that repeats the accepted serial does nothing, even with another condition or
event number, so the first serial must be non-zero and a new condition needs
a new serial.

The trigger clears the armed bit and sets the triggered bit, and both rings
stop *K* events after the trigger, which is event *T* + *K* unless a reset or
a re-synchronization renumbered the events in between. *K* is taken from
``spy_k`` when the trigger fires. The event numbers in bits 31:8 of ``status`` keep their last values
after an arm and are valid only while their bit 1, 2 or 3 is set.

An input slot counts in ``slots`` when its last word is written. The slot of
the event in progress at the arm counts when the rings were running at the
arm, and does not when they had stopped, because a stopped ring starts again
with the next event. In the same way an output ring counts from the frame
that ends after the arm when it was running, and from the first frame that
starts after the arm when it had stopped. After an arm that restarts stopped
rings, a slot not written since the arm keeps the earlier capture, so the rings
agree only on the slots written since the arm.

The capture survives a ``clk120`` reset, so a stopped capture can still be read
after a clock loss.

Spy memories (``0x0010_0000``, ``clk_host``, read only)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Word *w* of slot *s* of ring *r* is at ``0x0010_0000 + 0x8000 r + 4 (64 s + w)``.
Rings 0 to 4 are the input links and 5 to 8 the output links. A data word reads
``{14'b0, flag, word-0 mark, word[15:0]}``, where the flag is ``word_valid`` on
an input ring and idle on an output ring. Word 54 is the tag: ``{event_valid,
verdict, status[7:0], event_number[7:0]}`` on an input ring and ``{event_valid,
0, flags[7:0], event_number[7:0]}`` on an output ring. Words 55 to 63 read as
zero. Rings above 8 and words from 6144 up are answered "no target". A write to
the window is acknowledged with status 0 and changes nothing.

The tag carries the schedule's event number and ``event_valid`` as the event
had it at its phase 0. The tag of an idle output frame has the flags byte
0x80 and that event number, not the zero of the frame's word 1.

A ring that runs is written while it is read. Each slot is written again 96
events (43.2 us) later. The input tag is written about six clocks after the
slot's last word, and the output tag after word 3 of its frame. A word read
in the clock in which it is written returns an undefined value, because the
two block-RAM ports run on different clocks. Only stopped rings give a
consistent capture.

Concurrent requests
-------------------

This is the outcome wherever two requests, or a request and the hardware, meet
on one register, memory or schedule. Every outcome is the behaviour of the
design.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Commands for the ``clk120`` and ``clk80`` bridges, the spy memories and
       the ``clk_host`` registers in one EXEC
     - They never meet, because transfers run one at a time. The two bridges
       never hold a request at the same time.
   * - Counter read while it counts
     - One whole counter as the unit holds it in the clock of the access, so
       it never reads torn. Events still waiting to be added are missing
       (see each window).
   * - Block read over several counters
     - Each word is read in its own transfer, so the words are not from one
       clock.
   * - Clearing write and a count near it
     - Each count is kept exactly once, either before the clear, which then
       removes it, or after it. Every count from the clock in which the unit
       acknowledges the write, that clock included, is kept.
   * - Late cell in the clock of a write that clears ``status`` bit 0 of the
       formatter
     - The bit stays set.
   * - Refused table write and a write that clears ``table_status`` bit 0
     - They never meet, because both are bus transfers.
   * - Table write to the active page
     - Refused with status 3, ``table_status`` bit 0 set, nothing written or
       staged.
   * - Table write to the page selected for the next event
     - Refused in the same way. From a change of ``page_select`` until the
       next phase 0 both pages of that link are refused.
   * - ``page_select`` written while an event is in flight
     - The event keeps its page. The new page is used from an event boundary
       (see Unpacker *l*).
   * - Word 0 of a table entry refused, word 1 accepted later
     - Word 1 writes the entry with the word staged before, which may belong
       to another entry.
   * - Spy arm with a new serial while armed or while a capture runs
     - The new arm replaces the old one. The condition is taken, the
       triggered and stop bits and the slot counts clear, and the rings run
       on and overwrite the old capture.
   * - Trigger condition met in the clock of an arm, or by the event in
       progress at the arm
     - No trigger. Only events that start after the arm can trigger.
   * - Trigger condition met again after the trigger
     - Ignored. The capture runs on to the event *K* after the trigger.
   * - ``spy_k`` written while armed or while a capture runs
     - A write before the trigger sets *K* of this capture, a later one that
       of the next.
   * - Spy memory read while the rings run, or of the slot being written
     - The content at the clock of the read. A slot can hold part of two
       events, and a word read in the clock of its write is undefined.
   * - ``clk120`` reset during a capture
     - The capture goes on across the reset with invalid events. If the input
       rings have already stopped, the output rings stop at once on the frame
       in progress, whose slot can be incomplete.
   * - SYNC that arrives while an EXEC runs
     - It waits in the receive store and is answered after the EXEC's answer,
       with the number after that EXEC.
   * - Copy of an EXEC, or an EXEC out of order, that arrives while an EXEC
       runs
     - It waits, and the board rules judge it when it is taken, after the
       running EXEC has been answered. Nothing runs twice.
   * - EXEC of an earlier host run
     - It can run once ahead of the new run (see `Limits of the protocol`_).
   * - Host soft reset set by an EXEC
     - As given in `Limits and refusals`_ and `Board rules`_.
   * - Soft reset bit 0 to 3 followed by commands for that domain
     - The reset is asserted before the next command reaches the bridge, so
       those commands get status 1 until a write clears the bit.
   * - Relock restart (bit 8) followed by commands for ``clk120`` or ``clk80``
     - Status 1 until the relock releases those domains (see `Resets`_).
   * - Transfer to a domain in reset
     - Status 1, nothing is done.
   * - Domain reset that starts while a transfer to that domain is in flight
     - Status 1, although the unit may already have done a write.
   * - Transfer in the first clocks after a domain leaves reset
     - The units take a transfer from the first clock after their release.
       The bridge sees the release two to three ``clk_host`` clocks late, and
       a transfer that starts in that time is answered with status 1.
   * - Transfer to a domain whose clock stopped without a reset
     - Status 1 after 256 ``clk_host`` clocks. A transfer that finds the
       bridge's last answer still raised, because the clock stopped just
       after it, waits for the domain reset instead.
   * - ``clk80`` soft reset alone while the board is synchronized
     - The events whose insertion window or count capture meets the reset
       are sent as idle frames, and so are those whose window would open
       before the window timer is aligned again after the release (the exact
       range is in the specification, Reset plan). The events before and
       after are sent as usual.
   * - ``clk120`` soft reset alone
     - Each output link keeps its frame grid. From the clock after the
       assertion it sends idle frames, with zero words from the cut frame up
       to the first of them. While the board is synchronized the link goes on
       sending idle frames on the same grid after the release, without a gap,
       and valid events follow from the next orbit start. Without a crossing
       count the framers' grid is free, so after the idle frame that follows
       the release zero words follow up to the framer's next frame start (0
       to 53 words). A framer frame that starts inside an idle frame of the
       link is then not sent, although the output spy may hold it. Such a
       frame is always idle.
   * - ``bx_counter_reset`` at the counter's wrap while synchronized
     - Ignored and not counted.
   * - ``bx_counter_reset`` away from the wrap while synchronized
     - Counted in ``resyncs``. Events whose frames have not started are sent
       idle, and numbering restarts from it.
   * - ``bx_counter_reset`` while ``clk_bx`` is lost
     - Not seen, because it is sampled on ``clk_bx``. After the return the
       board stays unsynchronized until the next counter reset.
   * - ``bx_counter_reset`` after ``clk_bx`` returns, before or during the relock
     - Taken by the crossing counter from the first crossing after the
       return. The board synchronizes from it once the PLL domains run, and
       ``resyncs`` does not count it.
   * - ``bx_counter_reset`` during a relock on ``clk_bx`` (lock loss or relock
       restart)
     - Taken by the crossing counter, so the board synchronizes from it after
       the relock without a count in ``resyncs``.
   * - ``rx_read_delay`` or ``orbit_length`` written while synchronized
     - Both settings reach the crossing counter and the event timer as one
       word, in the same crossing, a few crossings after the write or after
       ``clk_bx`` returns if it is stopped. The event grid moves when the
       crossing count next meets the new setting. Events in flight are then
       sent idle. Until then events can carry numbers the links do not send,
       which gives link errors, and an ``orbit_length`` change can count one
       re-synchronization, at the timing system's next counter reset on the
       old orbit.
