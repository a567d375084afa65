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
  buffer.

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
1     in reset       the target's clock domain is in reset, or its clock
                     stopped for about 256 ``clk_host`` clocks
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
``PHY_RESET_CLOCKS``  1,250,000               ``phy_reset_n`` low for 10 ms of ``clk_host``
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
clears the host port before the answer leaves. The host sees the reset as a
new epoch in the answer to its next SYNC.


Registers
---------

Addresses are byte addresses of 32-bit registers. Counters are 32 bits, wrap,
and are cleared by writing zero. The windows per clock domain are in the
specification (section Register windows).

Insertion bank *b* (``0x0002_0000 + 0x20 b``, ``clk80``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======  ============  ======  ==================================================
Offset  Name          Access  Content
======  ============  ======  ==================================================
0x00    ``crc_skip``  RW0     accepted cells skipped for a link error
0x04    status        R       at the last window start: ``[5:0]`` accepted count,
                              ``[10:6]`` link verdicts, ``[11]`` parity,
                              ``[13:12]`` block-RAM slot
======  ============  ======  ==================================================

Offsets 0x08 to 0x1C read as zero.

Host port counters (``0x0000_0100``, ``clk_host``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The counters start at zero after configuration and keep their values through
a host reset. Offsets 0x24 to 0x3C have no register and are answered "no
target".

======  ====================  ======  ==================================================
Offset  Name                  Access  Counts
======  ====================  ======  ==================================================
0x00    ``frames_received``   RW0     frames with a good FCS taken from the receive store
0x04    ``crc_errors``        RW0     frames with a bad FCS
0x08    ``frames_dropped``    RW0     frames dropped by the MAC (RX_ER, under 64 or over
                                      1,518 bytes, store full) or by the dispatch
0x0C    ``arp_replies``       RW0     ARP replies sent
0x10    ``icmp_replies``      RW0     echo replies sent
0x14    ``exec_executed``     RW0     EXECs run or refused with the next number, except
                                      one that sets the host soft reset
0x18    ``replays``           RW0     answers sent again from the replay buffer
0x1C    ``requests_dropped``  RW0     datagrams to the register port dropped by the
                                      board rules, answers among them
0x20    ``syncs``             RW0     SYNCs answered
======  ====================  ======  ==================================================

Configuration (``0x0000_0000``, ``clk_host``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These registers are set only at configuration and by the host, never by a
reset, so the board resumes with its settings after a clock loss.

======  ==================  ===========  ==========  ===============================================
Offset  Name                Access       Default     Content
======  ==================  ===========  ==========  ===============================================
0x00    ``board_identity``  R            0x41544353  constant
0x04    ``version``         R            0x00010000  constant
0x08    ``epoch``           R            1           ``[15:0]``, counts up at every release of the
                                                     host reset, the power-up release included
0x0C    ``reset``           RW ``[3:0]``  0          ``[3:0]`` soft reset of clk120, clk80, left and
                            W ``[8]``                right SCLK; ``[8]`` restarts the relock
                            W ``[31]``               sequence; ``[31]`` host soft reset (16 clocks,
                                                     three clocks after the answer)
0x10    ``page_select``     RW           0           ``[4:0]`` active table page per input link
0x14    ``rx_read_delay``   RW           0           ``[11:0]`` crossings, below the orbit length
0x18    ``orbit_length``    RW           3564        ``[11:0]`` crossings, a multiple of 108
0x1C    ``spy_k``           RW           48          events recorded after a spy trigger, 3 to 95
                                                     (writes saturate)
0x20    ``clock_status``    R                        see below
0x24    ``losses``          RW0          0           crossing clock lost
0x28    ``returns``         RW0          0           crossing clock returned
0x2C    ``unlocks``         RW0          0           main PLL lock lost
0x30    ``divider_retries`` RW0          0           CLKDIVF resets repeated by the phase check
0x34    ``resyncs``         RW0          0           counter resets away from the wrap
======  ==================  ===========  ==========  ===============================================

``clock_status`` bits: 0 holdover active, 1 ``clk_bx`` present, 2 holdover PLL
locked, 3 and 4 left and right main PLL locked, 7:5 relock sequencer state (0
PLL reset to 6 running), 9:8 left and right SCLK phase check failed, 10 crossing
phase found, 11 board synchronized, 12 window phase found, 20:16 and 28:24
divider retries of the left and right side.

Link receiver *l* (``0x0001_0000 + 0x100 l``, ``clk120``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======  ==================  ======  =====================================================
Offset  Name                Access  Content
======  ==================  ======  =====================================================
0x00    ``status``          R       ``[0]`` locked, ``[3:1]`` training state (0 reset, 1
                                    sweep, 2 centring, 3 search, 4 locked), ``[5:4]``
                                    zero, ``[6]`` side SCLK in reset, ``[15:8]``
                                    bit slip of lane *k* at ``8+2k``, ``[23:16]`` deskew in
                                    words of lane *k* at ``16+2k``
0x04    ``taps``            R       tap of lane *k* in ``[8k+6:8k]``
0x08    ``crc_errors``      RW0     frames with a bad CRC while locked
0x0C    ``lock_losses``     RW0     times lock was lost
0x10    ``event_mismatches``RW0     frames with a wrong event number
0x14    ``link_errors``     RW0     valid events in which the link had an error
0x18    ``link_status``     R       last status byte received (word 1)
0x1C    ``retrain``         W       ``[0]`` forces retraining
======  ==================  ======  =====================================================

Unpacker *l* (``0x0001_1000 + 0x40 l``, ``clk120``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======  ===============  ======  ========================================================
Offset  Name             Access  Content
======  ===============  ======  ========================================================
0x00    ``unmapped``     RW0     cells removed as unmapped
0x04    ``zero_energy``  RW0     cells removed with zero calibrated energy
0x08    ``table_status`` R, W0   ``[0]`` a write to an active page was refused (sticky,
                                 write zero clears), ``[1]`` active page, ``[2]`` page
                                 select as synchronized
======  ===============  ======  ========================================================

The tables (``0x0001_8000 + 0x800 l + 0x400 page + 8 entry``) are write only
and read as zero. Word 0 stages bits 31:0 and word 1 writes bits 35:32 with the
staged word. A write to the active page, or to the page already selected for
the next event, is refused. It is answered with status 3 ("page active"), and
bit 0 of ``table_status`` is set. A refused word 0 write stages nothing.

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
0x0C    ``status``          R, W1   ``[0]`` a late cell was seen (sticky, writing 1
                                    clears), ``[2:1]`` the left and right TX FIFO read
                                    pointers moved after alignment, ``[15:8]`` event
                                    number and ``[22:16]`` cells sent of the last valid
                                    frame
======  ==================  ======  ====================================================

The window is 16 bytes, and offsets outside it are answered "no target".

Spy control (``0x0001_4000``, ``clk120``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======  ==========  ======  ==========================================================
Offset  Name        Access  Content
======  ==========  ======  ==========================================================
0x00    ``arm``     RW      ``[15:0]`` serial, ``[18:16]`` condition, ``[31:24]`` event
                            number for condition 4. A write with a new serial arms and
                            restarts the rings; a repeated serial does nothing. Reads
                            back the accepted value. Zero at configuration, so the
                            first serial must be non-zero.
0x04    ``status``  R       ``[0]`` armed, ``[1]`` triggered, ``[2]`` input stopped,
                            ``[3]`` output stopped, ``[15:8]`` trigger event,
                            ``[23:16]`` input stop event, ``[31:24]`` output stop event
0x08    ``slots``   R       ``[6:0]`` last input slot, ``[14:8]`` last output slot,
                            ``[22:16]`` and ``[30:24]`` slots completed since the arm
                            (saturating at 96)
======  ==========  ======  ==========================================================

Conditions: 0 immediate (the first event after the arm), 1 any link error, 2
truncation, 3 overflow, 4 event number equal, 5 to 7 never. Every condition but
0 needs a valid event. Offsets 0x0C to 0x3C read zero.

Spy memories (``0x0010_0000``, ``clk_host``, read only)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Word *w* of slot *s* of ring *r* is at ``0x0010_0000 + 0x8000 r + 4 (64 s + w)``.
Rings 0 to 4 are the input links and 5 to 8 the output links. A data word reads
``{14'b0, flag, word-0 mark, word[15:0]}``, where the flag is ``word_valid`` on
an input ring and idle on an output ring. Word 54 is the tag: ``{event_valid,
verdict, status[7:0], event_number[7:0]}`` on an input ring and ``{event_valid,
0, flags[7:0], event_number[7:0]}`` on an output ring. Rings above 8 and words
from 6144 up are answered "no target".
