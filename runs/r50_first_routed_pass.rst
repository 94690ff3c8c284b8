.. ===========================================================================
.. r50_first_routed_pass.rst : first pass from RTL to GDS, run R50
.. ===========================================================================

=====================================
R50: first pass from RTL to GDS
=====================================

1 Run
=====

R50 takes the placed database of R48 (rows in pairs with a strip, 40 um
channels) through the clock tree, global route, detailed route, final
timing and the GDS merge, all by ``make`` from the committed scripts of
commit 06ceaf0, with eight threads for routing. The stages and their
results are given below.

===================== ========= ============================================
Stage                 Wall time Result
===================== ========= ============================================
Clock tree, repair    5 min     setup +0.061 ns slow, hold +0.134 ns fast,
                                core_clk skew 0.331 ns (flow's estimate)
Global route          1 min     108,946 tracks of overflow, 11.37 m of wire,
                                setup -1.816 ns, hold -0.653 ns slow and
                                -0.413 ns fast, core_clk skew 1.775 ns
Detailed route        46 min    80,379 violations when the router rested,
                                955 antenna violations, 0 unrouted nets
Final timing          4 min     setup -1.839 ns (TNS -248.0 ns) slow, hold
                                -0.132 ns slow and -0.199 ns fast
GDS merge             1 min     293.8 MB, top cell ``tdec``
===================== ========= ============================================

The router ran its rounds until six starts in a row left at least 80,390
violations, and then rested; the antenna rounds and the last pass over the
filled rows changed nothing after that. The violations are shorts (50,359)
and metal spacing (29,738), with 282 cut and hole faults. By place they
lie as given below.

========================== ========== =======
Place                      Violations Share
========================== ========== =======
South edge channel         32,698     40.7%
Strip between lanes 1, 2   13,759     17.1%
Gaps and macro rows        12,641     15.7%
Front-end channel          7,474      9.3%
Channel of lanes 0 and 1   6,550      8.1%
Channel of lanes 2 and 3   4,163      5.2%
Engine region              1,782      2.2%
North edge channel         1,312      1.6%
========================== ========== =======

The south edge channel, 46.56 um high, holds spilled logic of engine 3
and the 32 scan chains' ends, whose ports the pin placer put within 55 um
of each other at x 1,128 um (floorplan review R3-5). The engine region,
56% of the free core, has 2% of the violations.

2 Timing
========

Extraction of the routed database stopped on the shorts, so the final
stage timed it on parasitics from the global routes. The worst setup paths
are the backward recursion of engine 2 (``beta[11]`` to ``beta[60]``,
-1.839 ns, 28 cells) and the window index of engine 1 into its backward
branch sums (-1.582 ns), both recursions that close one trellis step per
cycle. Their registers stand partly in the channels, and core_clk's skew
grows from 0.331 ns after the tree to 1.775 ns at global route and 1.247 ns
at the final stage, because the clock nets detour around the crowded
channels.

3 Own checks
============

The project's checks on the routed database and its netlist gave the
results below.

==================================== ===========================================
Check                                Result
==================================== ===========================================
Routed check (``check-routed``)      constraints, endpoints, macros, placement,
                                     supplies and unrouted nets pass; router
                                     DRC, extraction and slack are open on the
                                     pending list
Clock check (``check-clocks``)       core_clk spread 0.686 ns over 31,388
                                     sinks at the slow corner on placement
                                     estimates, open on the pending list
Scan shift on ``final.v``            SCAN PASS, 32 chains, 31,466 flip-flops
Four-state reset on ``final.v``      XPROP PASS
==================================== ===========================================

4 Whole sign-off run
====================

``signoff run signoff/tdec.toml`` ran on R50's files (``final.def``,
``final.gds`` and the synthesized netlist) with the configuration of
commit beab21f, in 96 minutes. Its verdict was SIGNOFF FAIL: 13 checks
passed, 4 were not applicable, and the rest failed or could not run. The
results are given below. ``r50_signoff_excerpt.txt`` keeps the figures and
every failing item of its report, written by ``signoff_excerpt.py``.

============ ========== ===================================================
Check        Result     Cause or note
============ ========== ===================================================
lock, design Pass
size         Pass
bench        Pass       16 of 16, frame time 3,427 cycles
coverage     Pass
mutants      Pass       27 of 30 and 17 of 20, survivors 6, 7, 22, 92, 99,
                        104
gatesim      Pass       24 of 24 runs on the netlist
equiv, rtl   Pass       with scan_en and scan_mode held low
structure    Fail       25 unread input bits and 3 constant read-data bits
                        of the register map; passes (7 of 7) with them
                        allowed, commit 9773c3f
crossings    Fail       56 crossings without an entry; passes (6 of 6)
                        with the entries of commit 6432f19
grid         Pass
placement    Pass
macros       Pass
routing      Fail       1 open net and the router's unrouted violations
antenna      Fail       954 nets
lvs          Fail       1 open, 506 shorts, 2,062 wires on met3 inside the
                        SRAMs' edges
parasitics   Error      the SPEF of the open net has no connections
slack and    Error      no readable SPEF: slack, clocks, electrical, sdc,
the rest                constrained, exceptions, one corner item, power
                        and IR drop did not run
drc          Fail       33,170 violations of the kit's deck, nearly all
                        metal spacing (m3.2 17,140, m2.2 5,436, m4.2
                        5,402, m1.2 4,303), with 34 of npc.2 and 14 of
                        ct.2; density not checked
goals        Pass       frame time under 3,700 cycles
record       Error      no ``runs/signoff.csv`` yet
============ ========== ===================================================

Two faults of the layout came to light that the flow's own checks had
missed. The macros' LEF obstructs met3 over only part of each SRAM, so the
router ran met3 wires across the macros, which LVS finds touching their
inner met3; the floorplan must obstruct met3 over every macro. And an
antenna diode at the north edge (``ANTENNA_1`` at 276.92, 2,120.24 um)
joins VDD and VSS among the 506 shorts. Both are open.

5 Not checked
=============

No timing of this run rests on extracted parasitics. The final stage ran
once more by accident with two threads and was stopped before it wrote
anything; the files above are those of the eight-thread run. The
equivalence of ``final.v`` with the RTL was not run on this database; CI
runs it on its own build.
