.. ===========================================================================
.. r01_reset_trees.rst : reset and scan enable trees, runs R01 and R02
.. ===========================================================================

==========================================
R01 and R02: reset and scan enable trees
==========================================

1 Cause
=======

The first flow on a trial netlist missed setup by 1.305 ns, and every one of
the worst paths was a recovery check from the core reset synchronizer. The
worst paths report of R01 read::

     Slack  Cells  Depth  Start                                        End
    -1.305     32     32  u_core_reset_sync.second_stage$_DFF_PN0_/Q   u_output_stream.slot_last[1]$_DFFE_PP0P_/RESET_B
    -0.934     30     30  u_core_reset_sync.second_stage$_DFF_PN0_/Q   g_engine[3].u_engine.u_inner_siso.cycle_count[1]$_DFFE_PP0P_/RESET_B

Repair had buffered the synchronized reset, which reaches 299 clear pins,
as a chain about 30 buffers deep (the path is in the tool log excerpts of
``tools/``, section R01). The scan enable, which reaches every scan
flip-flop and clock gate, would have met the same repair.

2 Fix
=====

Before global placement the flow now keeps every net that reaches 64 or
more set or clear pins, and the scan enable, away from repair. After the
first placement the scan stitching stage builds a tree of ``buf_8`` cells
for each of them by location: sinks are cut into stripes and groups of
16, each group gets a buffer at its middle, and the buffers are grouped
again until the root drives 16 or fewer.

3 Result
========

The table below compares the two runs on the same netlist.

========================= ========== ==========
Figure                    R01        R02
========================= ========== ==========
Worst reset recovery      -1.305 ns  +1.483 ns
Setup WNS                 -1.305 ns  -0.961 ns
Global route overflow     6,243      2,987
Cell area                 1,567,213  1,552,904
========================= ========== ==========

The scan enable tree of R02 had 32,688 sinks, 2,210 buffers and 3 levels,
and the reset tree 299 sinks, 22 buffers and 2 levels. R02's worst path
then lay in the outer SISO, which ``r03_synthesis_settings.rst`` follows.
The reset trees were not timed against hold, which has ideal clocks here.
