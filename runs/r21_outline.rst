.. ===========================================================================
.. r21_outline.rst : outline and the first complete run, run R21
.. ===========================================================================

==========================================
R21: outline and first complete run
==========================================

1 Outline
=========

The outline follows the plan's review finding DR-8: A is measured on the
netlist after scan replacement, before any repair buffer, clock buffer, tap
or fill cell, and the core is A / 0.52 plus the SRAM footprints and the
keep-out, at 1.3:1. The floorplan stage of R21 reported the figures below.

==================================== ===============
Figure                               Value
==================================== ===============
Standard cells                       101,743
Scan flip-flops                      31,466
Clock gates                          256
Cell area A after scan replacement   1,339,149 um2
SRAM footprints                      3,229,871 um2
Keep-out                             40,000 um2
Core area                            5,845,158 um2
Core                                 2,756.78 x 2,121.60 um
Aspect                               1.299:1
==================================== ===============

The outline was frozen from these figures in the flow's configuration, so
that later RTL changes show as a new derived outline in the floorplan
report without moving the macros. A is 41% above the requirements'
estimate of 0.95 mm2 and 34% above the plan's 1.0 mm2.

2 Run
=====

R21 ran ``make place`` on the complete RTL in ``build/tdec`` at four
threads, eight for synthesis. The placed design met setup with 0.181 ns to
spare; before timing repair the worst path missed by 2.224 ns. The check
passed all 25 items, and ``make early`` gave SIGNOFF PARTIAL with lock,
placement (taps), exceptions, constrained and sdc passed in both modes.

The stage times of R21 are given below.

=========================== ==========
Stage                       Wall time
=========================== ==========
Synthesis, 8 threads        38 s
Floorplan                   3 s
Scan replacement            2 s
Power grid                  2 s
Global placement            35 s
Scan stitching, trees       3 s
Repair, detailed placement  27 s
Reports and global route    17 s
Floorplan and scan check    63 s
Early sign-off              208 s
=========================== ==========

3 Worst paths
=============

The worst paths before timing repair, from ``place_worst_paths_unrepaired``,
all start at one register of engine 1's backward recursion::

       Slack  Cells  Depth  Start                                                            End
      -2.224     19     13  g_engine[1].u_engine.u_inner_siso.backward_branch[21]$_DFF_P_/Q  g_engine[1].u_engine.u_inner_siso.window_end[14]$_DFFE_PP_/D
      -2.208     19     13  g_engine[1].u_engine.u_inner_siso.backward_branch[21]$_DFF_P_/Q  g_engine[1].u_engine.u_inner_siso.beta[14]$_DFF_P_/D

After repair the worst paths, from ``place_worst_paths``, were::

       Slack  Cells  Depth  Start                                                            End
       0.181     17     16  g_engine[0].u_engine.u_inner_siso.output_relative_alpha[18]$_DFF_P_/Q g_engine[0].u_engine.u_inner_siso.u_output.stage_1_minimum[30]$_DFF_P_/D
       0.194     19     13  g_engine[3].u_engine.u_outer_siso.position[4]$_DFFE_PP0P_/Q      g_engine[3].u_engine.u_outer_siso.back_difference[1][6]$_DFF_P_/D
       0.195     18     13  g_engine[1].u_engine.u_inner_siso.backward_branch[42]$_DFF_P_/Q  g_engine[1].u_engine.u_inner_siso.beta[60]$_DFF_P_/D

Both sets are logic 13 to 16 gates deep inside one engine's recursion or
output pipeline, with little wire. They are the paths to shorten in the RTL
if the clock tree's skew takes the 0.18 ns.

4 Not checked
=============

Hold was read with ideal clocks only: the removal check of ``hresetn``
misses by 0.315 ns and waits for hold repair after the clock tree. Global
routing left 5,579 tracks of overflow, and nothing was routed, so no router
DRC count exists. IR drop and the grid's reach to each SRAM pin were not
analysed beyond the power grid's own warnings (four via positions on the
lower edges of banks 1 and 2 that it could not fill).
