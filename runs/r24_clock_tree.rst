.. ===========================================================================
.. r24_clock_tree.rst : clock trees and the first global route, R24 to R26
.. ===========================================================================

==========================================
R24 to R26: clock trees and global route
==========================================

1 Clock trees
=============

The clock stage builds one tree for ``core_clk`` and one for ``hclk`` on
the placed database of R23, with a skew limit of 0.25 ns for the builder,
and repairs setup and hold at ss_100C_1v60 and ff_n40C_1v95 with a hold
margin of 0.15 ns. The SRAM clock pins are taken off before the tree is
built and joined afterwards to a leaf of the register tree. The read clock
(``clk1``) of each macro joins the leaf of its read capture registers. The
constraints are read again once the tree stands, so that the port budgets
count from the mean register arrival.

1.1 R24: write clocks left on the port net
-------------------------------------------

In R24 the write clock (``clk0``) joined the leaf of the registers on its
address pins. For 12 of the 13 macros no such register was found, because
the front-end write bus reaches ``addr0`` through logic, and the pin went
back onto the ``core_clk`` port net. Seven macro pins then loaded the root
with a slew of 5.6 ns and the whole tree came 3 ns late::

    g_lane[3].u_sym_mem_1.u_sram/clk0       0.75    5.57   -4.82 (VIOLATED)
    clkbuf_0_core_clk/A                     0.75    3.88   -3.13 (VIOLATED)

The write ports were clocked at the port's edge, 6 ns before their
launching registers, and setup failed at every ``csb0`` and ``addr0``.

1.2 R25: every other SRAM clock on the nearest free leaf
--------------------------------------------------------

In R25 each write clock, and a read clock whose capture leaf passes a clock
gate, joins the leaf nearest to the pin among the leaves that reach the port
through clock buffers alone. Setup and hold were met at both corners. The
tree is 16 to 20 buffers deep and carries 0.93 m of wire, so its mean
latency is 6.3 ns at the slow corner.

The spread of the register arrivals was 0.343 ns at the slow corner, above
the specification's 0.3 ns. The late end is the leaves that took SRAM pins.
The leaf of lane 3's column A macro took both of its clocks and its
capture registers arrive 0.28 ns after the mean (6.599 ns against
6.314 ns). The macro's own clock pins arrive within 0.03 ns of those
registers, so read capture is not at risk, but the skew target is missed.

1.3 R26: the tree evened out after the SRAM pins join
-----------------------------------------------------

R26 adds one round of the tree tool's repair with the same skew limit, after
the SRAM pins join and before timing repair. The tool reported the skew of
``core_clk`` falling from 559 ps to 470 ps by its own measure, which
includes derates, and still above the limit (CTS-0929). By the project's
measure the spread grew to 0.352 ns, so the round does not cure it, and
R26 is not yet routed. The SRAM clock pins arrive 0.002 to 0.205 ns after
the register mean at the slow corner.

2 Global route of R25
=====================

Global routing ran on met1 to met4 with capacity adjustments of 0.45, 0.35,
0.10 and 0.10, and antenna repair with a 30% ratio margin. It ended with
127,027 tracks of overflow, against 5,124 in the placement stage's estimate,
which ran with no adjustment at all. The router's final report is given
below.

============ ========== ========== ======= ==========
Layer        Resource   Demand     Usage   Overflow
============ ========== ========== ======= ==========
met1         369,419    321,513    87.0%   75,098
met2         438,915    347,161    79.1%   19,481
met3         470,601    355,814    75.6%   25,012
met4         451,446    232,405    51.5%   7,436
Total        1,730,381  1,256,893  72.6%   127,027
============ ========== ========== ======= ==========

The router found 22% of the die above what detailed routing can fill, and
405% at its worst near (1,435, 55) um, the south edge channel where it
meets the gap between column B and the banks. The congestion report names
20,000 of the overflowing gcells. Their overflow by region of the
floorplan is given below.

=================================== ========
Region                              Share
=================================== ========
Channel between lanes 1 and 0       26.9%
Channel between lanes 3 and 2       15.9%
South edge channel                  15.0%
North channel above lane 0          9.3%
Channel between lanes 2 and 1       7.0%
Front-end channel, all lanes        7.0%
Over the macro rows and gaps        12.6%
Engine region                       3.5%
=================================== ========

Three quarters of the overflow lies in the lane channels, most of it above
column B and the banks, where the read capture registers, the subset trees
and the front-end write bus meet the clock tree's leaves. Horizontal and
vertical overflow are about equal in the report. The clock tree alone adds
0.93 m of wire with 3,985 buffers, and hold repair added 7,660 buffers.
Where those hold buffers stand was not measured.

With the global routes, setup fell to -2.581 ns (TNS -636 ns) at the slow
corner and hold to -0.448 ns, and the clock spread grew to 1.65 ns. Clock nets
that detour around the full channels are the likely cause, which was not
confirmed net by net. Antenna repair left 12 nets
in violation.

2.1 Judgement
-------------

Detailed routing cannot start from R25, and the skew target is missed
in R25 and R26. The overflow is 25 times what the
placement estimate showed, and timing misses by 2.6 ns. The next run should
change the placement, not the router settings:

* The layer adjustments must also be used by the placement stage's
  congestion estimate, so that the channels are judged with the capacity
  that the router will have.
* The lane channels, now 100 to 108 um, need more free track. Soft blockages of about 50% density over the channels above column B
  and the banks push the subset trees and window buffers out to the engine
  region, whose own routing is not crowded (3.5% of the overflow).
* The clock tree should get fewer, stronger levels before it enters the
  channels. A tree of 16 to 20 levels across a core of 2.76 mm gives 6.3 ns
  of latency, and by estimate up to 0.6 ns of the 5% OCV on paths whose
  registers share little of it.

3 Results
=========

The runs are compared below. Slack is after the clock stage with placement
parasitics, and for R25 at global route with the router's estimates. Hold
is the worse corner.

=============================== ========== ========== ========== ==========
Figure                          R24        R25        R25 routed R26
=============================== ========== ========== ========== ==========
Setup WNS, slow                 -1.150 ns  +0.029 ns  -2.581 ns  +0.074 ns
Setup TNS, slow                 -96.9 ns   0          -636.1 ns  0       
Hold WNS, slow                  +0.355 ns  +0.408 ns  -0.448 ns  +0.449 ns
Hold WNS, fast                  +0.076 ns  +0.138 ns  -0.287 ns  +0.137 ns
core_clk mean latency, slow     9.522 ns   6.314 ns   8.343 ns   6.448 ns 
core_clk skew, slow             0.203 ns   0.343 ns   1.650 ns   0.352 ns 
core_clk skew, fast             0.137 ns   0.186 ns   0.707 ns   0.170 ns 
hclk skew, slow                 0.004 ns   0.005 ns   0.007 ns   0.004 ns 
Overflow (tracks)               n/a        n/a        127,027    n/a
Cell area                       1,607,161  1,609,298  n/a        1,607,263
=============================== ========== ========== ========== ==========

The clock stage took 2 min 28 s in R25, of which setup repair 97 s and the
tree 26 s. Global route took 1 min 37 s, of which routing 79 s.

4 Not checked
=============

The SRAM columns of the clock report stayed empty in R24 and R25, because
the macros were looked for among the edge-triggered rising registers only.
The offsets of R25 above were read from a list of its arrivals, and the
report gives them from R26 on. The reset tree of the scan stitching stage breaks the 0.75 ns slew
limit at 11 buffers (1.29 ns at most), which repair leaves alone because
those nets are kept from repair. Shift-mode hold was not repaired, because
the stage reads only the functional constraints. The congestion picture of
this run is a RUDY estimate from the placed pins of the routed DEF, made
in the build folder and not committed, because the router's overflow map
could not be drawn.
