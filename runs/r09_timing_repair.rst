.. ===========================================================================
.. r09_timing_repair.rst : timing repair at placement, run R09
.. ===========================================================================

====================================
R09: timing repair at placement
====================================

1 Cause
=======

Up to R08 the detailed placement stage repaired only slew, capacitance and
fanout. The worst paths after it were long wires inside an engine, 10 to
13 gates deep and with 10 to 20 buffers, so they were for repair to shorten
and not for the RTL.

2 Fix
=====

The stage now repairs setup timing after the electrical repair and before
legal placement, and writes the worst paths of both points to its reports,
so that paths which repair hides stay visible to the RTL designers.

3 Result
========

The table below compares R05 and R09, one netlist apart.

========================= ========== ==========
Figure                    R05        R09
========================= ========== ==========
Setup WNS                 -3.346 ns  +0.061 ns
Setup TNS                 -618.8 ns  0
Global route overflow     7,386      10,510
Cell area                 1,507,516  1,505,265
========================= ========== ==========

R09's floorplan and scan check failed the region budget: the lane 0
channel reached 72.2% and the lane 0 engine region 70.7% in the final
revision. That is followed in ``r10_region_budget.rst``. The repair took
21 s of the stage's 35 s.
