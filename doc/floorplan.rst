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
and takes the engine logic that the region cannot hold. The decoded-bit
memory stands at the east edge, centred on the strip. The keep-out for the
modem's monitor takes the southeast corner. The picture below shows the
density of placed cells of run R48, macros in dark red. It and the
congestion picture of section 7 are made by ``make pictures`` from the
placed DEF.

.. image:: pictures/tdec_placement.png

The floorplan is a script (``flow/tdec/floorplan.tcl``) that finds every
macro and pin by query and derives every position from the macros' LEF
and the settings of ``flow/tdec/config.tcl``. The figures below are those
of run R48 on the complete RTL, unless another run is named. Section 10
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
keep-out, is at least 40 um, since every edge carries pins. Wider pin
channels were tried and routed worse (section 10): the placer fills any
channel with engine logic whose wires then run the length of the channel
to the engine region. The channels of R48 are given below.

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
edges, or within 40 um of any other corner. Within its edge each pin is
placed by the pin placer. In R48 this put the AHB-Lite pins over the
symbol columns (x 169 to 1,078 um), which drew the register block into the
channel north of lane 0, and all 32 scan outputs within 55 um of each
other; both are open findings of the floorplan review (R3-3, R3-5).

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

One engine is 0.298 mm2, 22% of A, against the plan's 0.20 mm2.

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
its row; lane 2's is the strip. The regions of R48 are given below; Placed
counts every cell, repair buffers and trees included.

==================== ========== ========= ========= =========
Region               Free um2   Placed    Base      Final
==================== ========== ========= ========= =========
Front-end channel    84,906     44.7%     37.9%     60.8%
South channel        89,675     59.7%     52.4%     53.4%
Lane 0 channel       84,552     51.1%     45.2%     77.1%
Lane 0 engine        364,088    67.3%     61.8%     61.8%
Lane 1 channel       88,135     40.1%     32.3%     42.2%
Lane 1 engine        334,546    65.3%     59.5%     59.5%
Lane 2 channel       526,689    58.8%     52.1%     55.3%
Lane 2 engine        385,911    63.9%     57.6%     57.6%
Lane 3 channel       88,135     41.4%     35.8%     62.2%
Lane 3 engine        362,376    67.3%     61.7%     61.7%
Gaps, each           16,670     under 6%  under 1%  under 1%
==================== ========== ========= ========= =========

The channel north of lane 0 misses the 70% budget in the final revision
by the check's model, which puts the growth of lane 0's subset tree in that
40 um channel (finding R3-3). The final revision's own netlist, placed on
this floorplan (R51), holds every region at 62.3% of netlist cells and
67.8% at most with repair buffers and trees, so the miss stands in
``signoff/pending`` as the model's and not the placement's.

The congestion picture below estimates routing demand from the placed pins
of R48. The channels and the strip are the most crowded, as the router's
forecast also shows (section 10).

.. image:: pictures/tdec_congestion.png

8 Scan
======

Every flip-flop is swapped for its scan twin after the floorplan. After the
first global placement 32 chains are stitched by location: chains 0 to 30
hold the 31,362 flip-flops of ``core_clk`` and chain 31 the 104 of
``hclk``. Each domain is cut into vertical stripes of equal count, one a
chain, which climbs the west half of its stripe and comes back down the
east half, so both its ends lie near the scan pins. Chains of one domain
differ by at most one flip-flop (1,011 to 1,012 in R21). A synchronizer's
second stage follows its first stage in the chain, so the first stage feeds
nothing else, and no chain ends on a first stage.

``scan_en`` reaches every scan flip-flop and clock gate, 31,722 pins,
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

The layout tool forecasts at placement whether detailed routing will
succeed, from a first routing pass of a copy of the placed design. The
forecasts of the first arrangement, with four equal lane channels of about
104 um, and of the present one are given below (runs R23 and R48).

=============================== =============== ===============
Figure                          R23             R48
=============================== =============== ===============
Violations of a first pass      142,717         107,210
Share of the die over capacity  18%             17%
Tracks short over 115%          36,473          24,281
=============================== =============== ===============

Neither routes. The violations lie in the channels between and around the
macro rows and hardly at all in the engine region. The placer fills every
channel with engine logic, because the engine region and the strip cannot
hold it at the 68% density that the region budget allows, and that logic
wires back to its engine through the channels. Wider channels only take
more of it (R43, R44, R49), and blocking them pushes it further away (R37
to R39). The floorplan cannot cure this, and the engine logic must become
smaller; ``runs/r29_compact_rows.rst`` gives every trial.
