Pin and bank plan
=================

The sorter uses six of the seven banks bonded in the CABGA381 package, all at
2.5 V. The five input links and four output links sit on the left and right
sides, which have the LVDS drivers, the on-chip termination and the 4:1
gearing. The timing inputs, the oscillator and the host PHY sit on the top
banks, where the board routes them. Bank 8 carries the configuration flash
and none of its pins is used.

This plan is frozen. Once it lands no pin moves, even to ease timing.
``constraints/tcs.lpf`` carries it, and ``scripts/check_pins.py`` holds the LPF
against the device database, the design's port list and the rules below.

Banks
-----

======  ======  =====  ===============================================  ===============
Bank    Side    VCCIO  Contents                                         Pins used
======  ======  =====  ===============================================  ===============
0       top     2.5 V  ``clk_bx``, ``bx_counter_reset``, ``clk_osc``,   4 of 27
                       ``phy_reset_n``
1       top     2.5 V  RGMII, MDC, MDIO                                 14 of 33
7       left    2.5 V  input links 0 and 1, output link 0               24 of 32
6       left    2.5 V  input link 2, output link 1                      16 of 33
2       right   2.5 V  input link 3, output link 2                      16 of 34
3       right   2.5 V  input link 4, output link 3                      16 of 33
8       bottom  -      configuration flash, not used by the design      0 of 13
======  ======  =====  ===============================================  ===============

The sizes follow from the package rows. A side-bank row of the package bonds
up to four PIOs. The A/B pair of a row has the true LVDS driver, so output
pairs go there, and input pairs take the C/D pair with the on-chip 100 ohm
termination. A link never spans two banks.

=====  ==============  ==========================  ==========================
Bank   Full A-D rows   C/D pairs used (free)       A/B pairs used (free)
=====  ==============  ==========================  ==========================
7      8               8 (0)                       4 (4)
6      8               4 (4)                       4 (4)
2      8               4 (4)                       4 (5)
3      8               4 (4)                       4 (4)
=====  ==============  ==========================  ==========================

Bank 7 is the tight one. Input links 0 and 1 take all eight of its C/D pairs,
so no input pair can move within that bank. Bank 2 has one more A/B pair in
row 29, which has no C/D pins. Banks 6 and 3 each have a single A pin in row 77
that cannot form a pair.

Bank choice
~~~~~~~~~~~

Every bank in use runs at 2.5 V. The side banks need it for the true LVDS drivers of
the output pairs, and the top banks carry the LVCMOS25 signals of the PHY and
the timing system. Each bank was chosen as follows.

* Bank 0 holds the two clock pins that the top side must give: ``clk_bx`` on
  PCLKT0_0, a primary clock input, and ``clk_osc`` on ULC_GPLL1T_IN, the
  dedicated input of the upper-left PLL, which is the holdover PLL.
  ``bx_counter_reset`` is sampled on ``clk_bx`` and sits beside it.
* Bank 1 holds ``rgmii_rx_clk`` on PCLKT1_0 with the rest of the RGMII port,
  MDC and MDIO, so the receive data, its clock and the PHY signals share one
  bank and one VCCIO.
* Banks 6 and 3 each lose two of their eight C/D pairs to the lower PLL
  inputs, in rows 47 and 92, which are kept free. Six pairs hold one input
  link but not two, so each takes one input link and one output link.
* Banks 7 and 2 keep all eight C/D pairs, so either can take two input links.
  Five input links on four banks put two of them in one bank, and the plan
  uses bank 7 for links 0 and 1. The left side then has three input links and
  the right side two, and bank 2 takes one input link and one output link
  like banks 6 and 3.
* Bank 8 holds the configuration flash, and no design pin is placed there.

Nextpnr sets a bank's VCCIO from the I/O standards of its outputs, and writes
no setting for a bank of inputs only. ``phy_reset_n`` is placed in bank 0 for
that reason, and all six banks come out as 2V5 in the bitstream.

Ports
-----

Every port of the top level is listed. A differential port is declared and
constrained by its true pin only, and nextpnr takes the complement pin with
it. LVCMOS25 outputs keep the default drive strength, because Trellis can set
``DRIVE`` only on 3.3 V pins and nextpnr warns otherwise.

================  ===  ==========  ====  ===  ========  ====================  =============
Port              Pin  Complement  Bank  PIO  Standard  Settings              Pin function
================  ===  ==========  ====  ===  ========  ====================  =============
clk_bx            B11  -           0     A    LVCMOS25  pull none             PCLKT0_0
bx_counter_reset  C10  -           0     B    LVCMOS25  pull none
clk_osc           A6   -           0     A    LVCMOS25  pull none             ULC_GPLL1T_IN
rx_p[0]           B5   C5          7     C/D  LVDS      100 ohm differential
rx_p[1]           A3   B3          7     C/D  LVDS      100 ohm differential
rx_p[2]           C3   D3          7     C/D  LVDS      100 ohm differential
rx_p[3]           E5   F5          7     C/D  LVDS      100 ohm differential
rx_p[4]           B2   C2          7     C/D  LVDS      100 ohm differential  VREF1_7
rx_p[5]           D2   E1          7     C/D  LVDS      100 ohm differential
rx_p[6]           H5   H3          7     C/D  LVDS      100 ohm differential  GR_PCLK7_0
rx_p[7]           F2   E2          7     C/D  LVDS      100 ohm differential  PCLKT7_0
rx_p[8]           J3   K3          6     C/D  LVDS      100 ohm differential  GR_PCLK6_1
rx_p[9]           H1   K1          6     C/D  LVDS      100 ohm differential
rx_p[10]          L4   L5          6     C/D  LVDS      100 ohm differential
rx_p[11]          N4   P5          6     C/D  LVDS      100 ohm differential
rx_p[12]          E16  F16         2     C/D  LVDS      100 ohm differential
rx_p[13]          E18  F18         2     C/D  LVDS      100 ohm differential
rx_p[14]          G16  H16         2     C/D  LVDS      100 ohm differential
rx_p[15]          J17  J16         2     C/D  LVDS      100 ohm differential
rx_p[16]          L18  M18         3     C/D  LVDS      100 ohm differential  GR_PCLK3_1
rx_p[17]          N18  P17         3     C/D  LVDS      100 ohm differential
rx_p[18]          R16  R17         3     C/D  LVDS      100 ohm differential
rx_p[19]          P19  P18         3     C/D  LVDS      100 ohm differential
tx_p[0]           C4   B4          7     A/B  LVDS      -
tx_p[1]           E4   D5          7     A/B  LVDS      -
tx_p[2]           F4   E3          7     A/B  LVDS      -
tx_p[3]           A2   B1          7     A/B  LVDS      -
tx_p[4]           M4   N5          6     A/B  LVDS      -
tx_p[5]           N3   M3          6     A/B  LVDS      -
tx_p[6]           N2   M1          6     A/B  LVDS      -
tx_p[7]           P1   P2          6     A/B  LVDS      -
tx_p[8]           D18  E17         2     A/B  LVDS      -
tx_p[9]           F17  G18         2     A/B  LVDS      -
tx_p[10]          H18  H17         2     A/B  LVDS      -
tx_p[11]          K16  K17         2     A/B  LVDS      -
tx_p[12]          N19  N20         3     A/B  LVDS      -
tx_p[13]          P20  R20         3     A/B  LVDS      -
tx_p[14]          T19  R18         3     A/B  LVDS      -
tx_p[15]          U18  U17         3     A/B  LVDS      -
rgmii_rx_clk      B12  -           1     A    LVCMOS25  pull none             PCLKT1_0
rgmii_rx_ctl      C12  -           1     B    LVCMOS25  pull none             PCLKC1_0
rgmii_rxd[0]      A12  -           1     A    LVCMOS25  pull none
rgmii_rxd[1]      A13  -           1     B    LVCMOS25  pull none
rgmii_rxd[2]      B13  -           1     A    LVCMOS25  pull none
rgmii_rxd[3]      C13  -           1     B    LVCMOS25  pull none
rgmii_tx_clk      D13  -           1     A    LVCMOS25  slew fast
rgmii_tx_ctl      E13  -           1     B    LVCMOS25  slew fast
rgmii_txd[0]      A14  -           1     A    LVCMOS25  slew fast
rgmii_txd[1]      C14  -           1     B    LVCMOS25  slew fast
rgmii_txd[2]      D14  -           1     A    LVCMOS25  slew fast
rgmii_txd[3]      E14  -           1     B    LVCMOS25  slew fast
phy_mdc           A15  -           1     A    LVCMOS25  slew slow
phy_mdio          B15  -           1     A    LVCMOS25  pull up, slew slow
phy_reset_n       B9   -           0     A    LVCMOS25  slew slow
================  ===  ==========  ====  ===  ========  ====================  =============

Input link *l* lane *k* is ``rx_p[4l+k]`` and output link *l* lane *k* is
``tx_p[4l+k]``. Within a link the lanes follow the package rows in order.

Clock inputs
------------

* ``clk_bx`` is on B11, the primary clock input PCLKT0_0. It is LVCMOS25
  because the top banks have no differential receiver.
* ``rgmii_rx_clk`` is on B12, the primary clock input PCLKT1_0.
* ``clk_osc`` is on A6, ULC_GPLL1T_IN, the dedicated input of the upper-left
  PLL.
* No lower-corner PLL input is used. P3/P4 (LLC_GPLL0) and U16/T17 (LRC_GPLL0)
  are free. Row 47 of banks 6 and 3 is left empty as well, because its A and C
  pins (G2, H2, L20, L19) also reach the lower PLL reference inputs directly.
* Some clock-capable pins carry data: F2/E2 (PCLKT7_0) for ``rx_p[7]``, and the
  general-routing clock pins H5 (GR_PCLK7_0), J3 (GR_PCLK6_1) and L18
  (GR_PCLK3_1) for ``rx_p[6]``, ``rx_p[8]`` and ``rx_p[16]``. The upper PLL
  input pairs A4/A5, C18/D17 and A19/B20 and the primary clock inputs A10,
  D11, G3, J19 and J20 stay free.

PLLs
----

Each PLL wrapper fixes its site with a ``BEL`` attribute (the ``PLL_SITE``
parameter). Without it nextpnr places each PLL next to the driver of its
reference, which put the left main PLL in the lower-right corner and the
holdover PLL in the lower-left one.

==============  ================  ===============  ===================================  ======================================
PLL             Site              Reference        Reference path                       Outputs used
==============  ================  ===============  ===================================  ======================================
holdover        X1/Y4 (UL)        ``clk_osc``      dedicated input from A6              ``clk_local40``
host            X125/Y4 (UR)      ``clk_osc``      general routing                      ``clk_host``, ``clk_host90``
left main       X2/Y94 (LL)       ``clk_ref40``    general routing from the switch      240 MHz to ``eclk_left``, ``clk120``,
                                                                                        ``clk80``, ``clk40``
right main      X124/Y94 (LR)     ``clk_ref40``    general routing from the switch      240 MHz to ``eclk_right``
==============  ================  ===============  ===================================  ======================================

Only one PLL can take ``clk_osc`` on its dedicated input. We give it to the
holdover PLL, whose output becomes the reference of the two main PLLs.

Reference switch
~~~~~~~~~~~~~~~~

The main PLL reference cannot come from a DCSC with nextpnr 0.11.1. In its
routing graph the DCSC output drives only the quadrant primary clocks, and it
routes a PLL ``CLKI`` on general routing only. It does not route a DCSC output
to any sink at all. We tried a PLL input and a plain slice clock:

* router1 stops on ``Assertion failure: it->second.pip != PipId()``
  (router1.cc:445),
* router2 reports ``Failed to route arc 0.0 of net 'ref40', from
  X0/Y0/G_DCSOUT_DCS1 to X2/Y94/CLKI_PLL`` and, for the slice clock, ``from
  X0/Y0/G_DCSOUT_DCS0 to X102/Y3/CLK1_SLICE``.

The nearest working design is a LUT mux (``rtl/io/reference_switch.v``). Like
the DCSC in its asynchronous mode, it can cut a pulse when ``use_local``
changes, and the main PLLs relock after it. Its output reaches both main
PLLs on general routing (``JCLK1`` to ``REFCLK1``). Two rules come with it:

* the top level must name the mux output ``clk_ref40``, because the LPF gives
  that net its 40 MHz and nextpnr cannot derive it through a LUT,
* the reference delay is set by placement. In the proving runs (seeds 1 to 4)
  the mux sat next to the upper-left PLL, ``clk_bx`` took 3.2 ns from its pad
  to the mux, and the mux output took 4.4 to 4.9 ns to the left PLL and 8.8
  to 9.0 ns to the right PLL. With internal feedback a PLL aligns its outputs
  to ``CLKI`` at the PLL, so the phase of ``clk120`` to ``clk_bx`` moves with
  these delays from one build to the next. The ``clk_bx`` to ``clk120``
  crossing must therefore be checked on every routed build.

Edge clocks
-----------

We read the edge-clock resources from nextpnr's routing graph of the
LFE5U-85F and confirmed them in the proving run.

=====================  ============================  ===============================================
Resource               Count                         Connections
=====================  ============================  ===============================================
ECLKSYNCB              2 per side bank, 1 bridge     input from CLKOP or CLKOS of the side's two
                       per side (10)                 corner PLLs, the PCLK pins of the side, or
                                                     fabric. Output to its bank's edge clock of the
                                                     same number and to the other bank of the side.
CLKDIVF                2 per side (4)                CLKDIV0 takes edge clock 0 of either bank of the
                                                     side, CLKDIV1 edge clock 1. Output to a primary
                                                     clock.
ECLKBRIDGECS           1 per side (2)                dynamic select between the two banks' ECLKI1
                                                     inputs, feeding the bridge ECLKSYNC
Bank edge clocks       2 per side bank               every IOLOGIC of the bank picks ECLK0 or ECLK1
=====================  ============================  ===============================================

One edge clock serves both banks of a side. The ECLKSYNCB of bank 7 (or 2)
drives ECLK0 of its own bank and, through the neighbour connection, ECLK0 of
bank 6 (or 3). One CLKDIVF divides it for the whole side. Nextpnr did exactly
this:

::

  Info: Promoted 'eclk_left' to bank 7 ECLK0.
  Info: Promoted 'eclk_left' to bank 6 ECLK0.
  Info: Promoted 'eclk_right' to bank 2 ECLK0.
  Info: Promoted 'eclk_right' to bank 3 ECLK0.

It placed the syncs at ``X0/Y46/ECLKSYNC0_BK7`` and ``X126/Y46/ECLKSYNC0_BK2``,
the dividers at ``CLKDIV0`` of each side, and one ECLKBUF in each bank. The
receive and transmit gearing of a side share this one tree, which leaves ECLK1
of every side bank, CLKDIV1 and the bridge free. The 240 MHz output of a main
PLL must be CLKOP or CLKOS to reach the sync, and we use CLKOP.

Nextpnr times the fabric side of the gearing (SCLK to ``Q0``-``Q3`` and
``D0``-``D3``) but not the ECLK side inside the IOLOGIC.

Pin check
---------

``scripts/check_pins.py`` reads the LPF, the device database and a port list
(a text file, or a yosys JSON netlist with ``--top``). It prints one line per
fault and exits non-zero if there is any. It fails when:

* a line of the LPF is not a comment or a ``LOCATE``, ``IOBUF`` or
  ``FREQUENCY`` statement on one line,
* the device database, the LPF or the port list cannot be read, or the port
  list is empty,
* a port has no ``LOCATE`` or no ``IOBUF`` with ``IO_TYPE``, a port has two of
  either, or a constraint names a port that the design does not have,
* a pin is not in CABGA381, is used twice, or is the complement of another
  port's LVDS pair, or an LVDS pair has no complement pin,
* an LVDS output is not on PIO A or an LVDS input is not on PIO C,
* a link pair is not LVDS, a link spans two banks or sits in another bank
  than the table above, or a link index is outside the plan,
* a port other than a link pair is outside banks 0 and 1, or a port in banks 0
  and 1 is not LVCMOS25,
* a pin is in bank 8 or is a lower-corner PLL input,
* ``clk_bx`` or ``rgmii_rx_clk`` is not on a PCLKT pin, or ``clk_osc`` is not
  on an upper-corner ``GPLL..T_IN`` pin,
* an LVDS input lacks ``DIFFRESISTOR=100``, or a port carries an attribute
  outside this set: ``PULLMODE`` on LVCMOS25 inputs and inouts, ``SLEWRATE``
  on LVCMOS25 outputs and inouts,
* ``clk_bx`` (40 MHz), ``clk_osc`` (125 MHz), ``rgmii_rx_clk`` (125 MHz) or the
  net ``clk_ref40`` (40 MHz) lacks its ``FREQUENCY`` or has another value, or a
  ``FREQUENCY`` names any other clock.

With ``--doc`` it also holds the port table of this document against the LPF
(pin, complement, bank, PIO and standard of every port, each port once).

``tests/cases/pins/run_cases.py`` runs the check on the plan with the port
list and with the skeleton's netlist, which must pass, and on 38 bad inputs,
each of which must give exactly its expected fault lines. Nextpnr and
``ecppack`` accept several of those bad LPFs (an input on PIO A, a split link,
a lower PLL input, the oscillator off its PLL pin), so the pin check is the
only guard for them.

Proving run
-----------

``tests/cases/io_skeleton/`` holds a small top with exactly the ports above,
all 20 input lanes with their DELAYF, all 16 output lanes, the four PLLs, the
reference switch, the edge clocks and dividers of both sides and the RGMII
cells. ``build.sh`` synthesizes it with ``synth_ecp5``, places and routes it
with nextpnr 0.11.1 on the LPF with warnings as errors, and packs it with
``ecppack``. It placed, routed and packed with no warning on seeds 1 to 4.

================  ==========  ========================
Clock             Constraint  Achieved, seeds 1 to 4
================  ==========  ========================
``clk_bx``        40 MHz      465 to 480 MHz
``clk120``        120 MHz     466 to 502 MHz
``clk80``         80 MHz      466 to 502 MHz
``clk40``         40 MHz      460 to 466 MHz
``sclk_left``     120 MHz     233 to 305 MHz
``sclk_right``    120 MHz     207 to 235 MHz
``clk_host``      125 MHz     369 to 405 MHz
``rgmii_rx_clk``  125 MHz     736 to 812 MHz
================  ==========  ========================

The skeleton logic is small, so these figures only show that every clock is
found, derived and routed on the intended resources. ``clk_host90`` has no
fabric paths, and the 240 MHz edge clocks are not timed inside the IOLOGIC.
The run does not check signal integrity, the board, the PLL phase settings or
the lock behaviour of the PLLs.
