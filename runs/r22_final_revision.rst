.. ===========================================================================
.. r22_final_revision.rst : final revision on the base outline, run R22
.. ===========================================================================

==============================================
R22: the final revision on the base outline
==============================================

1 Run
=====

The outline, pins and SRAM positions are sized at RTL freeze for the final
revision. R22 checked that sizing with the final revision's own netlist:
the RTL of R21 with the patch of ``eco/final`` applied to a copy, run
through the same flow and the frozen outline in a scratch build.

2 Result
========

The two revisions are compared below.

=============================== =============== ===============
Figure                          Base, R21       Final, R22
=============================== =============== ===============
Standard cells                  101,743         115,312
Cell area A after scan swap     1,339,149 um2   1,415,595 um2
A over the free core            52.0%           55.0%
Setup WNS before timing repair  -2.224 ns       -4.721 ns
Setup WNS                       +0.181 ns       +0.065 ns
Global route overflow           5,579           5,752
Highest region, placed cells    62.3%           64.4%
Highest region, all cells       67.6%           70.0%
=============================== =============== ===============

The final revision adds 13.3% to the cell count and 5.7% to A, against the
plan's 8%. On the base outline it starts at 55.0%, near the plan's 56%.
Every region of the final netlist holds less than 65% of its free area in
cells of the netlist, and 70.0% at most with repair buffers and trees.

The check failed two items on this netlist, both as expected: utilization,
which holds the base to 52%, and the region budget, because it adds the
final revision's growth a second time, to subset trees that are already
grown. The latter put the front-end channel at 78.9%, since the larger
subset trees were partly placed there, next to column A; its placed cells
alone fill 57.9%.

3 Worst paths
=============

The worst path before repair is new in this run. It runs 2.7 mm from the
front end to the framing error count in frame control::

    -4.721     33     16  u_front_end.beat_count[0]$_DFFE_PP0P_/Q                          u_frame_control.stat_error_count[15]$_DFFE_PP0P_/D

Repair met it, but a register between the framing check and the counter
would remove the need. After repair the worst path lay in engine 3's
max-star subset tree, at +0.065 ns with 20 gates.

4 Not checked
=============

The final netlist was not proved equal to the patched RTL, and its region
figures rest on a single placement.
