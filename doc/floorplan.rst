.. ===========================================================================
.. floorplan.rst : floorplan of the decoder block and its derivation
.. ===========================================================================

=================================
Mendota-TDEC floorplan
=================================

1 Design
========

The block is one flat core of 2,756.78 x 2,121.60 um with 13 SRAMs in four
lane rows, one row per lane with lane 0 at the north. Each row holds three
macros: the lane's two symbol memories in columns A and B and its
extrinsic bank. The rows stand 40 um apart in two pairs, lanes 0 and 1
against the north edge and lanes 2 and 3 against the south edge, so the
height that the rows leave over opens one strip of logic, 273 um high,
between lanes 1 and 2. East of the rows lies the engine region, which holds
the engines' recursions, window buffers, boundary stores and outer SISOs,
the crossbar, frame control and the register block; the strip joins it
and takes the engine logic that the region cannot hold. The channels along
the rows are kept free of cells for the macros' buses, and blockage
stripes over two thirds of the strip's width hold its cell density down.
The decoded-bit memory stands at the east edge, centred on the strip. The
keep-out for the modem's monitor takes the southeast corner. The picture
below shows the density of placed cells of run R73, macros in dark red. It
and the congestion picture of section 7 are made by ``make pictures`` from
the placed DEF.

.. image:: pictures/tdec_placement.png

The floorplan is a script (``flow/tdec/floorplan.tcl``) that finds every
macro and pin by query and derives every position from the macros' LEF
and the settings of ``flow/tdec/config.tcl``. The figures below are those
of run R73 on the RTL with one window buffer an engine, unless another run
is named. Section 10
gives the routing trials that chose this arrangement over the first one of
equal lane channels (runs up to R28).

2 Outline
=========

The core is sized from A, the standard-cell area after scan replacement
and before any repair buffer, clock buffer, tap or fill cell, as the plan's
review finding DR-8 asks: the free core (the core less the SRAM footprints
and the keep-out) holds A at 52%. The derivation is given below.

============================================== ========================
Quantity                                       Value
============================================== ========================
Standard cells after synthesis                 101,743
Scan flip-flops                                31,466
A, after scan replacement                      1,339,149 um2
A / 0.52                                       2,575,287 um2
SRAM footprints, 8 x 284,538 and 5 x 190,712   3,229,871 um2
Keep-out, 200 x 200 um                         40,000 um2
Core area                                      5,845,158 um2
Core, at 1.3:1, on the site and row grid       2,756.78 x 2,121.60 um
============================================== ========================

The final revision, built from the patch of ``eco/final`` in run R22, has
115,312 cells and A of 1,415,595 um2. On this outline it starts at 55.0%
of the free core, against the plan's 56% for 8% more cells; its cells grew
by 13.3% and its area by 5.7%. The outline is frozen in the configuration.
The floorplan stage still derives the outline from the netlist it is given
and reports both, so a change of A shows without moving the macros.

After the freeze the two SISOs of each engine came to share one window
buffer, because the layout did not route (section 10). That took 4,096
flip-flops out of the netlist, and A is now 1,208,434 um2, 46.9% of the
frozen free core (46.7% by the floorplan check's count) against the
specification's starting 52%. The outline stays frozen, and the miss
stands in ``signoff/pending``.

3 Macros
========

3.1 Orientation
---------------

Every SRAM has pins on all four edges. The read data of each macro
(``dout1``) lies on one edge and the read port's select and most of its
address pins (``csb1``, ``addr1``) on a side edge. The script reads these
sides from the LEF and picks, among the unturned orientations, the one that
puts them where the data flow needs them. The orientations are given below.

================== ========== =========== =====================================
Macro              Read data  Read select Orientation
================== ========== =========== =====================================
Column A, sm[q][0] North      East        R0
Column B, sm[q][1] North      West        MY
Bank, ext[q]       North      East        R0
dec                North      East        R0
================== ========== =========== =====================================

Read data leaves every lane macro into the lane channel above it, where it
is captured. The read selects of columns A and B face each other across
their gap, and the bank's faces the engine region. The plan turned dec by
90 degrees. A turned SRAM's met4 supply pins run along the met5 straps, and
the power grid could not reach them, so dec stays unturned and is 82 um
wider than planned.

3.2 Positions
-------------

Columns follow the front-end channel from the west edge, each a channel
apart. The rows of lanes 0 and 1 stack down from the north edge and those
of lanes 2 and 3 up from the south edge, each a channel from the next, and
each top edge lies 0.8 um above a multiple of 6.9 um, a grid that has
routed cleanly on this kit. dec sits 40 um from the east edge with its
vertical centre on that of the strip. The positions are given below.

========================= ====== ========== ========== ========== ==========
Macro                     Orient x0 um      y0 um      x1 um      y1 um
========================= ====== ========== ========== ========== ==========
sm[q][0], column A        R0     40.02                 723.12
sm[q][1], column B        MY     763.14                1,446.24
ext[q]                    R0     1,486.26              1,966.04
Row of lane 0                               1,661.16              2,077.70
Row of lane 1                               1,198.86              1,615.40
Row of lane 2                               508.86                925.40
Row of lane 3                               46.56                 463.10
dec                       R0     2,236.98   866.00     2,716.76   1,263.50
========================= ====== ========== ========== ========== ==========

The banks are 19.04 um shorter than the symbol memories and share their
top edge. All macros are FIRM.

3.3 Channels
------------

Every channel between two macros, and from a macro to the core edge or the
keep-out, is at least 40 um, since every edge carries pins. The channels
are given below.

=========================== ========== ==========
Channel                     Width um   Least um
=========================== ========== ==========
West edge                   40.02      40
Columns A and B             40.02      40
Column B and banks          40.02      40
Banks and dec               270.94     40
dec and east edge           40.02      40
North edge                  43.90      40
Lanes 0 and 1               45.76      40
Lanes 1 and 2, the strip    273.46     40
Lanes 2 and 3               45.76      40
South edge                  46.56      40
=========================== ========== ==========

The gaps between columns carry the facing read and write pins of their
macros. Soft placement blockages cover each gap and 40 um of its mouth into
the channels above and below, so the gaps keep their tracks for those
pins. A halo of 4 um around every macro holds no row.

Soft placement blockages cover the four channels along the rows (north
edge, lanes 0 and 1, lanes 2 and 3, south edge) from the west column to
the engine region. The placer would otherwise fill them with engine logic
whose wires run the length of the channel to the engine region and take
the tracks of the macros' read and write buses (runs R54 to R62). The
strip between lanes 1 and 2 carries soft blockage stripes 20 um wide at a
pitch of 30 um, which leave a third of its width to cells. Without them
the placer spread the engines' window buffers over the whole strip, and
their wires back to the engine region held most of the overflow (runs
R64 to R70). The front-end channel and the gaps' mouths keep the
blockages of their own.

The macros' LEF leaves parts of each array's inner met3 unobstructed, and
the router of R50 ran wires there that LVS found on the arrays' own met3.
Every macro therefore carries a met3 obstruction 2.2 um inside its edges,
beyond its pins' reach of 1.06 um.

4 Pins
======

Pins are placed on their edges by constraint, on met3 along the west and
east edges and on met2 along the north and south edges. The sides are given
below.

=============================================== =======
Pins                                            Edge
=============================================== =======
``sym_*``, ``core_clk``, ``core_rst_n``         West
``dec_*``                                       East
``h*`` (AHB-Lite), ``irq``                      North
``scan_*``                                      South
=============================================== =======

No pin lies within 240 um of the keep-out's corner of the east and south
edges, or within 40 um of any other corner. Each pin's place within its
edge is frozen as the delivered base
R110 has it, in ``flow/tdec/frozen_pins.def``, which
``flow/tdec/freeze_pins.py`` writes from R110's final DEF (``make
frozen-pins``) together with the die, the rows and the SRAM places. The
grid stage makes every signal pin from that file, fixed, so no layout
moves a pin; the final revision takes the same pins from the base. ``make
check-frozen`` compares a layout's die, core, pins and SRAM places with
the file and fails on any difference; CI runs it on the placed base, the
release run on both delivered layouts.

5 Keep-out
==========

The keep-out is the square of 200 um at the southeast corner. It carries a
hard placement blockage and routing obstructions on met1 to met5, and the
rows that ran into it are cut back to its west edge, so no tap lands
inside. The power grid leaves it free.

6 Power grid
============

The grid has met1 rails along the rows, met4 straps of 1.6 um at a pitch
of 54.28 um and met5 straps of 1.6 um at a pitch of 27.2 um over the whole
block. The met5 straps are the block's supply pins. The met4 straps stop
at the macros, and the met5 straps cross each SRAM and reach its own met4
supply ring (``vccd1``, ``vssd1``) through vias. At four points on the
lower edges of banks 1 and 2 a strap only grazed the ring and got no via;
every macro is reached through its other straps. The static drop was not
analysed at placement.

7 Regions
=========

7.1 Areas by unit
-----------------

The cell area of each unit was measured on the netlist of R21 after scan
replacement. Registers belong to the unit their name starts with, and
other cells to the first unit whose registers they feed. The areas are
given below.

============================== ========= ============
Unit                           Cells     Area um2
============================== ========= ============
Subset trees, 4                6,656     68,439
Inner window buffers, 4        10,371    261,745
Inner boundary stores, 4       4,996     127,926
Rest of inner SISOs, 4         46,797    406,904
Outer window buffers, 4        4,305     109,638
Outer boundary stores, 4       2,552     64,692
Rest of outer SISOs, 4         15,686    153,018
Front end                      2,052     23,379
Crossbar                       1,218     19,954
Frame control                  3,179     51,538
Register block                 384       6,938
Packer and output stream       3,010     33,891
Top and capture registers      537       11,088
Total                          101,743   1,339,149
============================== ========= ============

One engine is 0.298 mm2, 22% of A, against the plan's 0.20 mm2. The
shared window buffer (commit f38a244) takes the outer window buffers out,
4,096 flip-flops, and leaves A at 1,208,434 um2 (R73).

7.2 Budget
----------

The plan's second review (finding R2-5) showed that its engine region could
not hold its engines. With the measured areas the four engines need
1,192,362 um2, while the engine region east of the banks has about
1,400,000 um2 free, so at 70% it holds only four fifths of them. The rows
in pairs give the rest a strip of 273 um between lanes 1 and 2 (537,000
um2 free) next to the engine region, instead of four lane channels of
about 104 um.

The placer's global placement spreads cells to a density of 0.65 and caps
the density it may reach while it swells cells for routing at 0.68, since
without the cap it raised its own target to 0.81 and filled the engine
regions of lanes 0 and 3 past the limit.

The utilization of each region is the area of the netlist's cells in it,
after scan replacement and with the sizes that repair chose, over its
area less macros and keep-out. The final revision adds 8% of A to the
subset trees where they stand. Each lane's channel is the one north of
its row; lane 2's is the strip. The regions of R73 are given below; Layout
counts every cell, repair buffers and trees included.

==================== ========== ========= ========= =========
Region               Free um2   Layout    Base      Final
==================== ========== ========= ========= =========
Front-end channel    84,906     68.2%     59.7%     71.9%
South channel        89,675     1.9%      0.4%      0.4%
Lane 0 channel       84,552     2.7%      0.4%      0.6%
Lane 0 engine        364,088    77.7%     72.3%     77.9%
Lane 1 channel       88,135     3.4%      1.1%      1.1%
Lane 1 engine        334,546    77.3%     71.2%     71.2%
Lane 2 channel       526,689    24.8%     20.3%     29.4%
Lane 2 engine        385,911    76.8%     69.9%     70.1%
Lane 3 channel       88,135     3.5%      0.6%      0.6%
Lane 3 engine        362,376    77.9%     72.0%     72.3%
Gaps, each           16,670     under 4%  under 1%  under 1%
==================== ========== ========= ========= =========

The engine regions miss the 70% budget of the plan, because the free
channels and the thinned strip move the engine logic into them (finding
R4-3). The budget was set for routing, and these regions route: their
wires are short, while the same logic spread along the strip did not
(section 10). The strip's free area counts its blocked stripes, so its
open third stands at about 74% of cell area. The miss stands in
``signoff/pending``.

The congestion picture below estimates routing demand from the placed pins
of R73.

.. image:: pictures/tdec_congestion.png

8 Scan
======

Every flip-flop is swapped for its scan twin after the floorplan. After the
first global placement 32 chains are stitched by location: chains 0 to 30
hold the 27,266 flip-flops of ``core_clk`` and chain 31 the 104 of
``hclk``. Each domain is cut into vertical stripes of equal count, one a
chain, which climbs the west half of its stripe and comes back down the
east half, so both its ends lie near the scan pins. Chains of one domain
differ by at most one flip-flop (879 to 880 in R73). A synchronizer's
second stage follows its first stage in the chain, so the first stage feeds
nothing else, and no chain ends on a first stage.

``scan_en`` reaches every scan flip-flop and clock gate, 27,562 pins,
through its own tree of ``buf_8`` cells, groups of at most 16 by place. The
nets that reach 64 or more set or clear pins get trees of the same kind.

9 Check
=======

``make check-floorplan`` holds the placed DEF and the flow's settings to
the targets of the specification. It checks:

* the settings: 52% utilization, 1.3:1, the 200 um keep-out, channels of
  40 um, the 70% region limit with 8% growth, 32 chains and signals up to
  met4;
* the outline's aspect, and A over the free core within 1.5 points of 52%;
* the keep-out free of instances, wires and pins, with its placement
  blockage and its obstructions on met1 to met5;
* every pin on its edge and on met4 or lower;
* 13 macros inside the core, on the manufacturing grid, without overlap,
  turned with the data flow, and with their channels;
* every region against 70% in the final revision;
* every flip-flop a scan flip-flop, 32 chains from ``scan_in[i]`` to
  ``scan_out[i]`` without inversion, each in one clock domain, balanced
  within one flip-flop, and no chain leaving or ending on a synchronizer's
  first stage;
* every scan enable pin reached from ``scan_en`` through buffers;
* no signal wire above met4.

``make check-floorplan-fault`` plants two faults in a copy of the placed
DEF, lane 1's column B macro moved 100 um onto column A and ``dec_valid``
moved to the west edge, and passes only if the check then fails on both. On
R21 the check failed on exactly these two items and passed the other 23.

10 Routability
==============

Routability is judged by the global route after the clock tree, with the
flow's layer adjustments, and then by the router itself. The layout tool's
forecast at placement, which judged the trials up to R53, ranks blocked
channels the wrong way round (``runs/r54_channel_and_strip_density.rst``).
The steps from the first arrangement to the present one are given below.

================================= ========== ============ ================
Run                               Overflow   Router       Violations where
================================= ========== ============ ================
R50, rows in pairs, channels open 108,946    80,379       channels, strip
R58, channels blocked             87,975     62,670       strip
R70, shared buffer, strip thinned 29,735     543 (pass 16) none dominant
R73, R70 by the committed flow    29,735     6            pins at the edge
================================= ========== ============ ================

The channels along the rows route once no cell stands in them. The strip
routes once two thirds of its width are closed to cells, because the
placer then keeps the engine logic in the engine region, where its wires
are short, instead of spreading it along the 1,926 um of the strip. The
engine region routes at 77% of cell area. Trials that held an engine or
the window buffers in regions of their own routed worse (R59, R60, R71,
R72).
