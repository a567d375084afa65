Floorplan and place-and-route flow
==================================

The whole design is placed and routed by nextpnr-ecp5 0.11.1 with the static
placer on one thread, from ``scripts/pnr.sh``. A floorplan script runs inside
nextpnr just before placement and pins down the few cells whose timing the
placer cannot see. After placement the flow dumps the location of every cell
and draws the die coloured by unit, so that each run shows where the units
went.

TX FIFO wrap toggles
--------------------

Each output link's TX FIFO hands its entry-0 marker from ``clk120`` to the side
SCLK as a toggle. ``wrap_toggle`` is launched on ``clk120``, ``toggle_fall``
takes it on the falling SCLK edge, and ``toggle_seen`` samples that on the
next rising edge. The first step must stay within 2.8 ns (specification,
section Crossings), and the second has half an SCLK clock. nextpnr does not
relate the two PLL outputs, so the placer weighs neither step and can put the
three flops anywhere.

On one seed it did. The whole-design run record (section Later netlists,
tree 5af36a8, seed 1) failed the left SCLK at 114.4 MHz on link 1, with
these two routes in the nextpnr report (cell locations in brackets)::

    routing 3.221 ns  ...links[1].left_side.fifo.wrap_toggle_TRELLIS_FF_Q [33,77]
                   -> ...links[1].left_side.fifo.toggle_fall_TRELLIS_FF_Q [82,60]
    routing 3.976 ns  ...links[1].left_side.fifo.toggle_fall_TRELLIS_FF_Q [82,60]
                   -> ...links[1].left_side.fifo.toggle_seen_TRELLIS_FF_Q [23,86]

The same run took 2.02 ns on link 3, with the flops 23 rows apart.

We therefore fix the four flops of every link on three neighbouring logic
tiles in one row beside its TX pins, the row nearest the mean row of the
link's four TX pads. Each tile holds one clock edge: ``wrap_toggle`` with the
LUT that feeds its DI input in the outer tile, ``toggle_fall`` in the middle
one and both ``toggle_seen`` bits in the inner one.

===============  ==============  =====================  ============================  =====
Region           TX pads (rows)  Tiles (outer to inner)  Bels                          Cells
===============  ==============  =====================  ============================  =====
``tx_toggle_0``  14 to 35        X3, X4, X5 at Y23      outer SLICEA.K0 and FF0,      5
                                                        middle SLICEA.FF0,
                                                        inner SLICEA.FF0 and FF1
``tx_toggle_1``  83 to 92        X3, X4, X5 at Y88      as link 0                     5
``tx_toggle_2``  14 to 29        X123, X122, X121 at    as link 0                     5
                                 Y20
``tx_toggle_3``  83 to 92        X123, X122, X121 at    as link 0                     5
                                 Y88
===============  ==============  =====================  ============================  =====

Row 22 of link 0 is a block-RAM row, so its tiles are one row lower.

The cells are bound to their bels rather than left free in a small region,
for three reasons seen on seed 1 of the current netlist:

* Placed into a region of 4 by 5 tiles (and of 8 by 9 tiles) without a bel,
  HeAP stopped with "Unable to find legal placement for cell
  'formatter.links[3].right_side.fifo.toggle_fall_TRELLIS_FF_Q' of type
  'TRELLIS_FF' after 10001 attempts". The static placer was still in its
  strict legaliser after 15 minutes (8 by 9 tiles) and 10 minutes (4 by 5),
  where it takes a few minutes without the regions.
* A flop fed on DI must share its slice half with the LUT that drives it, and
  nextpnr moves the two together. Binding the flop alone stopped the static
  placer's refinement on an assertion ("slot == nullptr"), so that LUT is
  bound one bel below its flop.
* With ``toggle_fall`` in slice A and ``toggle_seen`` in slice B of one tile,
  nextpnr failed its post-placement check ("post-placement validity check
  failed for Bel 'X122/Y20/SLICEA.K0'"), so each clock edge has its own tile.

The region is still created around the three tiles, and the flow checks
after placement that every cell is inside it. The clock-enable LUT of
``wrap_toggle`` is left to the placer, because its path has a full
``clk120`` clock.

The script matches the flops by register name and cell type, not by the
full yosys name, so that added reset copies and pipeline registers do not
move it. It stops nextpnr when a register matches no flip-flop or a
different number of flip-flops than it has bels for, and when a bel is
already taken.

SCLK phase checks
-----------------

Each side's SCLK phase check in ``clock_reset`` has an SCLK toggle
(``sclk_toggle``) and a ``clk120`` toggle (``clock_toggle``), and samples
both on falling ``clk80`` edges (``sclk_sample``, ``clock_sample``). The
delay from each toggle to its sampler moves the SCLK phase that the check
accepts (specification, section Crossings), but the placer sees neither
route. We fix the four flops of each side on three neighbouring tiles of one
row, both samplers in the middle tile and each toggle with the LUT that feeds
its DI input in a tile beside them, one tile per clock as for the TX toggles.

====================  ========================  ======================================  =====
Region                Tiles                     Bels                                    Cells
====================  ========================  ======================================  =====
``sclk_check_left``   X3, X4, X5 at Y50         ``sclk_toggle`` X3 SLICEA.K0 and FF0,   6
                                                ``sclk_sample`` X4 SLICEA.FF0,
                                                ``clock_sample`` X4 SLICEA.FF1,
                                                ``clock_toggle`` X5 SLICEA.K0 and FF0
``sclk_check_right``  X123, X122, X121 at Y50   as on the left, outer to inner          6
====================  ========================  ======================================  =====

The row lies between the block-RAM rows 46 and 58 and clear of the TX
toggles. Any other logic row would do, because all three clocks reach it on
primary networks. The routed SDF check holds each toggle to 1.5 ns and checks
the SCLK phase that the decision accepts. On the SDF self-test design the
toggles land 0.32 to 1.02 ns after their edges, setup and hold included. A
layout with the samplers in slice C of the SCLK toggle's tile failed
nextpnr's post-placement check ("post-placement validity check failed for
Bel 'X122/Y50/SLICEC.RAMW'"), so each clock keeps its own tile.

Reference switch
----------------

The LUT that drives ``clk_ref40`` feeds CLKI of both main PLLs on general
routing, and the right SCLK phase follows the difference of the two routes.
Left to the placer, the LUT went next to the holdover PLL in the I/O
skeleton (seed 1), 4.01 to 4.51 ns from the lower-left PLL and 8.02 to 8.78 ns
from the lower-right one. The floorplan fixes it on SLICEA.K0 of tile X69/Y92,
between the two lower PLLs, and stops nextpnr when net ``clk_ref40`` is
missing or is not driven by a LUT.

We chose the bel on the I/O skeleton (``tests/cases/io_skeleton``), routed
with the switch fixed by a pre-place script at each candidate bel. The right
SCLK passes 0.25 ns of edge-clock buffers, so the right route should be about
0.4 ns shorter than the left one (specification, section SCLK phase). The sweep ran 45
tiles between columns 40 and 86 and rows 5 and 92 on seed 1, then columns 66
to 72 and rows 86 to 92 on seeds 1 to 4. The difference moves by up to
0.25 ns from one column to the next, not steadily, and by at most 0.12 ns
between seeds on one tile. At X69/Y92 over seeds 1 to 4:

=================================  ==============
Route                              ns
=================================  ==============
clk_bx pin to the switch LUT       4.16 to 5.11
Holdover PLL to the switch LUT     6.19 to 7.20
LUT to lower-left PLL CLKI         2.86 to 3.12
LUT to lower-right PLL CLKI        2.50 to 2.72
Difference, right less left        -0.39 to -0.37 (typical values)
=================================  ==============

The skeleton's build script takes the floorplan parts as its fourth
argument, and ``switch_routes.py`` reads the routes from its SDF and fails
when the lower-right route is not 0.3 to 0.5 ns shorter (typical values)::

    tests/cases/io_skeleton/build.sh build/io_skeleton/switch constraints/tcs.lpf 1 reference_switch
    tests/cases/io_skeleton/switch_routes.py build/io_skeleton/switch/io_skeleton.sdf

It passed on seeds 1 and 2 with the floorplan (0.388 ns on both) and failed
on seed 1 without it (the lower-right route 4.142 ns longer).

The pin and CLKI routes to the lower-left PLL add up to 7.5 to 7.8 ns
(typical values), close to the 7.3 ns of the unconstrained switch in the
skeleton. On the routed whole design of tree 9809e4b the unconstrained switch
was 9.23 ns from CLKI, so there the bel shortens the reference route and
moves the crossing-count window (specification, section Crossing-count
phase). No bel brings that window into its bounds.

One switch per PLL was not tried. Its two routes would part at the pin and
each be about 7 ns long, so they would vary more than the two 3 ns routes
from one shared switch.

Bound reference routes
~~~~~~~~~~~~~~~~~~~~~~

Fixing the bel does not fix the routes. On the routed whole design of tree
5e00164 router1 took 3.33 to 3.72 ns to the lower-right CLKI and 2.99 to
3.27 ns to the lower-left one on seed 5, and 3.30 to 3.75 and 3.38 to 3.73 ns
on seed 4, so the right SCLK phase failed in the SDF check on both.

``scripts/pnr.sh --bind-references`` therefore adds the pre-route script
``scripts/reference_routes.py``. It binds the skeleton's two branches of
``clk_ref40`` to the net with locked strength before the router runs,
starting at the switch LUT's F wire and ending at each PLL's CLKI wire. The
pin-to-LUT route and the holdover branch are left to the router. The script
walks each chain downhill from the LUT output and stops nextpnr when the
net, its driver or a sink is missing, when the switch is not on X69/Y92
SLICEA.K0, or when a pip does not leave the wire reached so far, is held by
another net or leaves the chain short of CLKI. It prints one line per sink
with the pips bound.

The pips are listed in ``constraints/reference_routes.txt``, grouped by sink,
which ``scripts/reference_routes_extract.py`` writes from the ``ROUTING``
attribute of a routed netlist. The committed list comes from the I/O
skeleton routed on seed 1 with the switch fixed and its routes free::

    tests/cases/io_skeleton/build.sh DIR constraints/tcs.lpf 1 reference_switch
    scripts/reference_routes_extract.py DIR/io_skeleton-routed.json --seed 1

The lower-left chain has 21 pips and the lower-right one 19, sharing the
first (F0_SLICE to F0). The skeleton build takes a route list as its fifth
argument and then binds it.

The option is off in every recorded run and has been run on the I/O skeleton
only. ``tests/cases/io_skeleton/reference_routes.sh BUILD`` routes the
skeleton with the bound list on seeds 1 to 4. On every seed
``switch_routes.py`` passed and both delays equalled those of the extracted
run, and all 39 listed pips were routed with locked strength:

=================================  ==============
Route                              ns
=================================  ==============
LUT to lower-left PLL CLKI         2.870 to 3.122
LUT to lower-right PLL CLKI        2.496 to 2.720
Right shorter than left (typical)  0.388
=================================  ==============

On the skeleton the free router found the same routes on seeds 1 to 4, so
these runs show that the binding holds and not that it changes a delay. The
runner also checks that nextpnr stops on a list with a renamed pip, with a
skipped pip, with the last pip of a chain missing and with one sink missing,
and on a run without the floorplan part, where the placer put the switch on
X2/Y4 SLICED.K1. Whether the whole design routes with the bound pips, and how
the router treats them with ``--router router2``, has not been run.

Link receivers
--------------

The word-0 search's ``chosen`` flops each have a reset net of their own, so
at 82 percent of the LUTs the placer could find no slice for some of them
near their logic and put them on the far side of the die. On tree a89f74d
(seeds 5 and 7) the right SCLK missed on link 3's search into ``chosen``
(107.34 and 105.94 MHz)::

    routing  5.98  9.15 Net input_links[3].receiver.search.chosen_TRELLIS_FF_Q_LSR (108,19) -> (8,59)
    routing  4.32  9.03 Net input_links[3].receiver.search.chosen_TRELLIS_FF_Q_8_LSR (104,23) -> (35,47)

Each receiver's SCLK logic (``nibbles``, the lane aligners, ``positions``,
``search`` and ``train``), its elastic FIFO and the FIFO's ``clk120`` reader
(``read``), about 1,930 cells, are therefore held in a box of their side's
upper 70 rows and 48 columns, X1 to X48 for links 0 to 2 and X78 to X125 for
links 3 and 4. A box holds about 24,000 LUTs and a side's receivers need
about 5,800 cells, so the box only stops a cell from landing far away and
does not crowd the legaliser, which failed on boxes of a few tiles. The
lowest lane of links 2 and 4 (row 83) lies outside the box. Its nibble
register then sits at least 13 rows from the pin, one SCLK register stage
with the whole clock.

With the SCLK logic alone in the boxes (48e6c2a), seeds 4 and 3 of ddf37e6
met the right SCLK at 150.47 and 153.16 MHz. Seed 3 then missed ``clk120``
through a reader LUT of link 4 placed at (63,67), 45 rows from its FIFO,
which is why the reader and FIFO went in as well. That has not yet been
placed.

Regions not adopted
-------------------

The other long routes in the reports we read are inside one unit (a bank's
stage 1, a merge bank's arrivals) or come from the single ``reset120``
flop, and no region was tried for them. A formatter reader's ``walking``
flop placed at (21,6), far from its logic at (78,80), missed ``clk120`` on
a89f74d seed 7, and was not given a region either.

Running the flow
----------------

``make pnr`` runs a release run of seed 1 into ``build/pnr``. The script
itself takes these options:

=====================================  =====================================================
Option                                 Effect
=====================================  =====================================================
``--explore``                          adds ``--timing-allow-fail``, marks every output
                                       "exploratory, not for release figures", and ends
                                       with a zero status even when a clock or crossing
                                       misses
``--place-only``                       stops after placement (``--no-route``), implies
                                       ``--explore``, clock figures are the placer's
                                       estimates
``--router router1|router2``           router, ``router1`` by default
``--placer static|heap``               placer, ``static`` by default
``--floorplan FILE|none``              pre-place script, ``scripts/floorplan.py`` by default
``--bind-references``                  binds the reference routes before routing (see
                                       Bound reference routes), off by default
``--netlist FILE``                     skips synthesis and takes this netlist
``--lpf FILE``, ``--clocks "N=MHZ"``   pin constraints and the clock plan the targets are
                                       held against
=====================================  =====================================================

For example, a placement-only comparison on an existing netlist::

    scripts/pnr.sh --explore --place-only --netlist build/synth/tcs_top.json build/pnr_plan 1
    scripts/pnr.sh --explore --place-only --floorplan none --netlist build/synth/tcs_top.json build/pnr_base 1

A release run has no ``--timing-allow-fail`` and no
``--lpf-allow-unconstrained``. nextpnr then exits with an error when a clock
misses, and the script records the run as failed with the clock figures read
from the log, which nextpnr writes in either case. Every run writes, under
``OUT/PLACER-SEED``:

==========================  ==================================================
File                        Content
==========================  ==================================================
``-result.txt``             mode, times, floorplan, checks and the verdict
``-clocks.txt``             each clock against its target and the clock plan
``-crossings.txt``          the crossing check, or the placer's estimates
``-regions.txt``            each region and how many of its cells are inside
``-utilisation.txt``        LUTs, flip-flops, RAM, EBR, DSP, PLL, I/O
``-report.json``            nextpnr report with the detailed net timing
``-routed.json``, ``.sdf``  routed netlist and delays (routed runs)
``-placed.json``            placed netlist (placement-only runs)
``-cells.tsv``              cell, type, X, Y of every placed cell
``-placement.png``          the placement picture
``.bit``                    compressed bitstream (routed runs)
==========================  ==================================================

A run fails when nextpnr fails, a clock has no valid target or result, the
crossing check cannot run, a region does not hold its cells or the picture
cannot be drawn. A release run also fails on a missed clock or crossing. A
placement-only run cannot check crossings, because nextpnr writes no paths
for an unrouted design. Its crossing file says so and keeps the placer's
estimate of every clock pair, and the run is always exploratory.

``tests/cases/floorplan/run.sh NETLIST BUILD`` checks the floorplan script
alone. It runs it on the netlist, stopping nextpnr before placement, and
again on copies in which link 3's ``toggle_fall`` or the right phase check's
``sclk_sample`` is renamed, where it must stop nextpnr with the region and the
pattern that matched nothing, and on a copy in which net ``clk_ref40`` is
renamed, where it must stop on the missing reference switch.

The SDF self-test (``make sdf``) runs the floorplan on its small design with
``FLOORPLAN_PARTS`` set to ``phase_checks`` and ``reference_switch``. The
variable names the parts of the floorplan to apply and defaults to all three
(``tx_toggles`` as well).

Placement picture
-----------------

The picture is 672 by 384 pixels, four pixels per tile with X to the right and
Y down, so the left I/O banks are on the left. Each tile takes the colour of
the unit with most cells in it, and the legend gives each unit's cell count.
nextpnr renames carry cells when it packs them, so they lose their unit and
are drawn grey with the few cells outside every unit.

==============================  ==============  ====================================
Unit                            Colour          Cells (name prefix or type)
==============================  ==============  ====================================
clock and reset                 black           ``clocks``, ``timer``, ``crossings``, PLLs,
                                                edge clocks, DCC and CLKDIV cells
I/O                             dark grey       ``output_links``, ``input_links[N].lanes``,
                                                ``host_pins``, I/O and IOLOGIC cells
link receivers                  blue            ``input_links[N].receiver``
cell unpackers                  cyan            ``input_links[N].unpacker``
merge                           green           ``merge``
banks, even                     orange          ``banks[0]``, ``banks[2]`` and so on
banks, odd                      brown           ``banks[1]``, ``banks[3]`` and so on
formatter TX FIFOs              red             ``formatter.links[N].left_side``,
                                                ``right_side``
formatter                       pink            the rest of ``formatter``
spy                             purple          ``spies``
host port                       dark brown      ``host``
registers                       olive           ``configuration``, ``decode``, bridges
carries and other               light grey      renamed carry cells and the rest
==============================  ==============  ====================================

Placement-only comparison
-------------------------

We placed the current netlist (synthesized from the tree with the stage-1
link verdict and registered block select) on seeds 1 and 2, each with and
without the floorplan, with ``--explore --place-only``. Seed 1 without the
floorplan ran nextpnr directly with the same options. The figures are the
placer's estimates in MHz, against 120, 80, 120 and 120.

==========  =========  ======  =====  =========  ==========  ========  ============================
Seed        Floorplan  clk120  clk80  sclk_left  sclk_right  clk_host  clk120 to falling SCLK (L/R)
==========  =========  ======  =====  =========  ==========  ========  ============================
1           none       76.18   69.58  87.67      102.93      137.14    1.82 / 2.13 ns
1           toggles    85.47   67.54  84.45      132.33      139.63    0.89 / 0.89 ns
2           none       72.75   65.12  92.17      122.38      136.48    0.89 / 2.07 ns
2           toggles    79.57   66.16  84.45      69.31       142.51    0.89 / 0.89 ns
==========  =========  ======  =====  =========  ==========  ========  ============================

All four regions held their five cells on both seeds, each toggle one tile
from the next. Without the floorplan the flops sat up to 16 tiles apart
from ``wrap_toggle`` to ``toggle_fall`` and up to 23 tiles from
``toggle_fall`` to ``toggle_seen``. The static placer took 482 s and 472 s
with the floorplan against 335 s and 498 s without. Each picture is 672 by
384 pixels and 7.1 to 7.3 kB.

The crossing estimate drops to 0.89 ns on every side, but the SCLK figures
do not follow. sclk_left is 84.45 MHz with the floorplan on both seeds,
below both runs without it, and sclk_right falls to 69.31 MHz on seed 2.
nextpnr gives no paths for an unrouted design, so we cannot yet say which
path sets them. The likely cause is the route from ``toggle_seen``, now
fixed at the pins, into the TX FIFO's read pointer and RAM, which the placer
is free to put elsewhere. These are estimates only, and a routed run with
the detailed report is needed before the floorplan is used for release
figures.

Open points
-----------

* The SCLK losses above must be explained from a routed run. If they come
  from the read side, the rest of each TX FIFO (read pointer, entries, about
  70 cells) should go near the pins too, which needs a region that the
  placer legalises.
* Neither placer legalised a small region with a falling-edge flop in it, so
  no region in this flow is left to the placer. The receiver regions wait on
  that.
* HeAP was not run with the bound cells.
