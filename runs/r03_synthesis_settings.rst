.. ===========================================================================
.. r03_synthesis_settings.rst : synthesis settings, runs R02 to R05
.. ===========================================================================

======================================
R02 to R05: settings of synthesis
======================================

1 Cause
=======

R02's worst path ran from the outer SISO's state metrics to its path sums
through a ripple chain of eight full adders, 0.75 ns each at the slow
corner, and missed by 0.961 ns. Synthesis had judged the sum fast enough
under its own wire estimate.

2 Changes
=========

Three changes followed, each in its own run. The RTL was still being
written, so the netlists of R02 to R05 differ, and the runs do not isolate
each change.

* R03 added 5% to the late derate of the constraints in synthesis, as the
  tool's manual advises for room that layout loses. Synthesis then reported
  the whole core clock as out of reach, because a path from ``core_rst_n``
  to a set pin, whose tree only the layout builds, missed under its
  estimate. It relaxed every path of the clock, and R03 missed by 3.709 ns.
* R04 left both reset inputs untimed in synthesis alone. Synthesis then met
  its estimate with 0.03 ns to spare. R04 also kept the net between the two
  stages of every synchronizer away from repair, after repair had put an
  inverter between the stages of the core reset synchronizer.
* R05 dropped the one site of padding that global placement gave each
  cell, which had swelled the cells by a sixth and raised the placer's
  density to 0.71.

The tool messages behind these runs are in the log excerpts of ``tools/``.

3 Result
========

The figures of the four runs are given below.

===== ======== ========= ========= =========================================
Run   WNS ns   Overflow  Area um2  Worst path
===== ======== ========= ========= =========================================
R02   -0.961   2,987     1,552,904 outer SISO path sum
R03   -3.709   3,386     1,547,250 inner SISO cycle count to branch
R04   -3.775   8,654     1,558,213 frame control iteration to outer beta
R05   -3.346   7,386     1,507,516 inner SISO window index to branch
===== ======== ========= ========= =========================================

From R03 on the worst paths were wire, not logic: an engine's inner SISO
was spread over up to 2 mm, between the symbol columns and the engine
region, and its worst paths held 13 to 23 buffers. The settings of
synthesis stayed as they are in R05; the spread is followed in
``r06_placement_guides.rst`` and was closed by ``r09_timing_repair.rst``.
