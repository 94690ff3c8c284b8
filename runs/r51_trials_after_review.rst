.. ===========================================================================
.. r51_trials_after_review.rst : placement trials R51 to R53
.. ===========================================================================

=============================================
R51 to R53: trials after the floorplan review
=============================================

1 Final revision on the new floorplan (R51)
===========================================

The final revision's netlist, made by applying ``eco/final`` to a copy,
was placed on the floorplan of R48. Its A after scan replacement is
1,415,595 um2, 54.9% of the free core, against 1,339,149 um2 (51.9%) for
the base. The floorplan check's growth model fails the base's budget north
of lane 0 (77.1%), but the final revision's own cells, as placed, stand
under 70% in every region; the largest figures are given below.

==================== ========== =========== ===========
Region               Free um2   Netlist     With layout
==================== ========== =========== ===========
Lane 0 engine        364,088    62.3%       67.8%
Lane 1 engine        334,546    61.5%       67.1%
Lane 3 engine        362,376    61.9%       67.5%
Strip (lane 2)       526,689    57.5%       64.2%
Front-end channel    84,906     51.6%       58.3%
Lane 0 channel       84,552     47.5%       54.1%
==================== ========== =========== ===========

Its routability forecast is worse than the base's, 171,463 violations with
18% of the die over capacity.

2 Pins of the floorplan review (R52)
====================================

The floorplan review found the AHB-Lite pins over the symbol columns,
which drew the register block into the channel north of lane 0, and all
scan outputs within 55 um (findings R3-3 and R3-5). R52 held the AHB-Lite
pins over the engine region and put each chain's two ports below the
middle of its share of the south edge, in chain order. The floorplan check
then passed every item, the region budget included (65.9% at most in the
final revision), but the forecast rose from 107,210 to 151,714 violations
(36,030 short tracks against 24,281). The change was not kept; it waits for
repeated placer draws (finding R3-4).

3 One window buffer an engine (R53)
===================================

An engine runs either an inner or an outer pass, never both: each half
writes and reads its window buffer only between its own ``pass_start`` and
``pass_done``, and the next ``pass_start`` comes six cycles after
``pass_done``. The outer SISO's buffer (16 x 64 bits) can therefore live in
the inner SISO's (16 x 151 bits). A copy of the RTL with one buffer an
engine, selected by the running half, was checked in full before layout.

=================================== ================ ================
Figure                              Base             One buffer
=================================== ================ ================
Flip-flops                          31,466           27,370
Clock gates                         256              192
A after scan replacement            1,339,149 um2    1,210,672 um2
Bench runs and frame time           pass, 3,427      pass, 3,427
Coverage, lines and branches        99.8%, 99.1%     99.8%, 99.1%
Mutants caught                      27 of 30         27 of 30
Equivalence with its synthesis      proven           proven
=================================== ================ ================

Placed on R52's floorplan it forecast 119,780 violations against R52's
151,714, but the placement missed setup by 1.363 ns (8.866 ns before
repair): the new select carries the outer SISO's window position into the
inner SISO's backward branch sums, a path that can only switch while the
inner SISO's clock is off but which timing sees. The change would also
leave the base at 46.9% of the frozen free core, under the 52% that the
outline was sized for. It was not taken into the frozen RTL. The patch
``r53_shared_window_buffer.patch`` holds its RTL change, for the closure
work that must shrink the engine logic.

4 Not checked
=============

Each trial ran once at the default seed. R53 was not taken past placement,
and no timing exception or register on the new select path was tried.
