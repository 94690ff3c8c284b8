.. ===========================================================================
.. r27_channel_congestion.rst : lane channel congestion, run R27
.. ===========================================================================

==========================================
R27: congestion in the lane channels
==========================================

1 Measure at placement
======================

The global route of R25 left 127,027 tracks of overflow, while the
placement report of R23 gave 5,124, because placement routed with no layer
adjustment. The placed database of R23 was therefore routed again with the
adjustments of the global route stage (0.45, 0.35, 0.10 and 0.10 on met1 to
met4), with no clock tree. This measure takes 55 s and is used below to
judge placements. Its figures are given below, next to those of R25.

============ ============== ==============
Layer        R23 placed     R25 routed
============ ============== ==============
met1         55,619         75,098
met2         10,820         19,481
met3         13,997         25,012
met4         3,292          7,436
Total        83,728         127,027
============ ============== ==============

The tightest spot is the same in both, 232% of what detailed routing can
fill near (1,408, 55) um at placement against 405% near (1,435, 55) um after
the clock stage. That is the lower end of column B in lane 3, where the
south edge channel meets the gap to the banks. The gcells of the
congestion report were summed by region, in the same way as in R25.

=================================== ========== ========== ==========
Region                              R25 routed R23 placed R27 placed
=================================== ========== ========== ==========
Channel between lanes 1 and 0       26.9%      28.1%      26.0%
South edge channel                  15.0%      15.8%      15.4%
Channel between lanes 3 and 2       15.9%      12.3%      11.8%
North channel above lane 0          9.3%       9.8%       9.9%
Channel between lanes 2 and 1       7.0%       9.8%       11.2%
Front-end channel                   7.0%       7.9%       7.5%
Over the macro rows and gaps        12.6%      11.7%      12.6%
Engine region                       3.5%       4.6%       5.6%
=================================== ========== ========== ==========

The placed database already shows two thirds of the routed overflow, in
the same places, so the clock tree and hold buffers add to a congestion
that placement creates. Horizontal overflow is 82% of the reported tracks
at placement (62,377 of 76,489), because the SRAMs block met1 to met3 and
every east to west wire west of the engine region must use a channel.

2 Cause
=======

The cells of the R23 placement were counted by region. Each cell was given
to the unit of the register or macro that it feeds, walking back from the
registers by name (``g_engine[e].u_engine``, ``u_front_end``,
``u_crossbar`` and so on). The sums for the channels are given below.

===================== ========== ======= ========= ========== ========== ==========
Channel               Cells um2  Util    Pins      Engines    Windows    Subset
===================== ========== ======= ========= ========== ========== ==========
North, above lane 0   119,656    62%     33,052    103,290    60,107     18,025
Between lanes 0 and 1 116,920    56%     34,821    111,233    50,724     16,311
Between lanes 1 and 2 109,930    56%     39,217    51,360     11,795     17,830
Between lanes 2 and 3 110,097    57%     34,228    106,952    46,505     17,561
South edge            54,004     60%     13,644    53,053     36,326     1,040
Front-end             49,536     58%     13,387    38,928     25,889     1,682
===================== ========== ======= ========= ========== ========== ==========

Engine logic is 83% of the cell area in the lane and edge channels (425,888
of 510,607 um2). Window buffers are 205,457 um2 of it and the rest of the
SISOs 149,653 um2. The north channel holds engine 0, the channel between
lanes 0 and 1 engine 1, the channel between lanes 2 and 3 engine 2 and the
south edge channel engine 3, up to 1,960 um west of their engine regions.
Engine 1 spills most, because its engine region loses 142,000 um2 to the
decoded-bit memory.
The logic that the floorplan puts in the channels is small. The read
capture registers take about 2,000 um2 a channel, the SRAM input logic of
the write bus under 1,000 um2. Only the channel between lanes 1 and 2 holds
more, with 30,395 um2 of the output path and 14,230 um2 of the front end.

The engine regions hold 907,528 um2 and stand at 65% to 68% with every added
cell, so the placer's target of 0.65, swollen to 0.68, is reached there. With
1,485,298 um2 of cells and 1.36 mm2 of engine region, about 0.5 mm2 must go
into the channels whatever the placer does. A blockage or a lower density in
the channels would push that area into engine regions which are already at
the limit of the region budget.

The nets that cross the channels were counted as those with a pin in a
channel and a span of more than 300 um. They are listed below by the unit
of their driver, as nets and total span.

===================== ============= ============= ============= ============
Channel               SISO          Window        Captures      Other
===================== ============= ============= ============= ============
North, above lane 0   275, 142 mm   56, 59 mm     34, 14 mm     33, 14 mm
Between lanes 0 and 1 456, 235 mm   166, 96 mm    37, 17 mm     46, 20 mm
Between lanes 1 and 2 134, 65 mm    26, 27 mm     19, 8 mm      224, 100 mm
Between lanes 2 and 3 318, 161 mm   79, 51 mm     19, 7 mm      53, 23 mm
South edge            276, 139 mm   59, 59 mm     n/a           61, 31 mm
===================== ============= ============= ============= ============

In the channel between lanes 0 and 1 the long SISO and window nets alone
need 330 mm of horizontal wire over a channel 1,966 um long, which is about
170 tracks across its whole length out of some 300 that met1 and met3 give
after adjustment. The front-end write bus and the crossbar buses (the
"Other" column, with the output path between lanes 1 and 2) are a small part
of it. The overflow is the traffic between engine logic that spilled into
the channels and its own engine region.

3 Change
========

R27 set the layer adjustments of the global route stage before global
placement, so that the placer's routability mode saw the real capacity.
The placer then made three rounds of cell swelling instead of two, and its
own estimate of the worst 1% fell from 1.566 to 1.411 of its target::

    [INFO GPL-0047] Routing estimate: top 1% at 1.411 of the target, top 5% 1.294 horizontal, 1.145 vertical, wire 6501350 um.
    [INFO GPL-0079] New target density: 0.6800

The swelling is capped at 0.68, and the channels and engine regions had
no room left to spread into, so the cells did not move away from the
channels. The router's measure did not improve.

4 Result
========

The two placements are compared below, both from ``make place`` with the
measure of section 1.

=============================== ============== ==============
Figure                          R23            R27
=============================== ============== ==============
Setup WNS before repair         -2.224 ns      -2.677 ns
Setup WNS                       +0.093 ns      +0.157 ns
Setup TNS                       0              0
Hold WNS, ideal clocks          -0.312 ns      -0.313 ns
Cell area                       1,485,298 um2  1,487,723 um2
Overflow, met1                  55,619         56,274
Overflow, met2                  10,820         12,056
Overflow, met3                  13,997         13,632
Overflow, met4                  3,292          3,810
Overflow, total                 83,728         85,772
Tightest gcell                  232%           250%
Floorplan and scan check        25 passed      25 passed
Highest region, final revision  68.0%          67.6% lane 0 channel
=============================== ============== ==============

R27 raised the overflow by 2.4%, so the change was not kept and the
placement scripts stand as in R23. The clock stage and global route were
not run on R27, because the placement measure showed no gain.

5 Next step
===========

The channels hold half a square millimetre of engine logic because the
engine regions are full, so no setting of the placer can empty them. The
floorplan itself must give the engines more room, or give the channels
more horizontal track:

* The lane channels can be widened by stacking fewer rows, or the
  engine region widened, both of which move the macros and the outline
  that are now frozen.
* The window buffers (205,457 um2 in the channels) have a narrow port
  compared with their area. A placement that keeps each engine's window
  buffers together at the east end of its channel, and the recursions in
  the engine region, would shorten the SISO nets, which are most of the
  long wires. The layout tool has no grouping of cells near a region
  (Mendota-TDEC tools, section 3), so this needs guides by location before global
  placement, which failed in R08 when every cell was seeded.
* A lower adjustment on met1, once detailed routing has been tried on this
  design, would be judged at global route and not at placement.

6 Not checked
=============

The region sums of section 2 come from a script in the build folder, which
is not part of the flow, and they give each cell to one unit by the first
register it feeds. The net counts use pin positions, not routes, and cover the eight
driver units with the most such nets in each channel. The
track estimate of section 2 is arithmetic, not a router figure. The
overflow by region counts only the gcells that the congestion report lists
(76,489 of 83,728 tracks in R23). R27 was not taken through the clock
stage or global route, and no timing was read with routed parasitics.
