=========================================================================
R112 and R113: tree buffers kept, pins frozen, antenna rounds before fill
=========================================================================

1 Change
========

R110 and R111, both revisions laid out from synthesis, fell behind the
layouts delivered before (R108, R109) on setup, hold, slew, capacitance,
antennas and clocks, and the base's grid stage placed every pin anew on
each layout. R112 (base) and R113 (final revision) are what the flow of
commit 03933ed builds, with these changes against R110 and R111:

* Pins (commits f137696, 63ada8a): ``flow/tdec/frozen_pins.def`` holds
  R110's die, rows, 221 pins and 13 SRAM places, written by
  ``flow/tdec/freeze_pins.py`` from R110's final DEF. The grid stage makes
  every signal pin but the 64 scan inputs and outputs from it, fixed; the
  pin placer puts those 64 on the south edge for the global placement,
  since they belong to no chain until the stitch stage, which then moves
  them to their frozen places. ``make check-frozen`` compares a layout
  with the file; CI runs it on the placed base.
* Tree buffers (commit 60210f9): the 2,028 buffers of the scan enable and
  reset trees are do-not-touch from the placement stage on, so its setup
  repair no longer removes them (R110 lost 829, and one scan enable net
  was left driving 192 SCE pins). The limits and hold stages lift the flag
  for their own edit of such a driver (commit 03933ed).
* Antennas (commit d0b11f5): the limits and hold stages run their diode
  rounds, and OpenROAD's rounds at SRAM inputs, before the fill, as the
  ECO stage does; both count OpenROAD's check on input and result and keep
  their changes only if it does not grow. Where a round's diodes leave a
  pin's ratio unchanged, the net is routed again from new guides instead.

Both layouts ran on eight threads, the flow's default.

2 Trial R112a: every pin fixed from the grid stage on
=====================================================

With all 219 signal pins fixed at the grid stage, the scan outputs stood
at their R110 places through the global placement, and the placer's draw
moved: frame control stood 210 um further west than in R110, 1,250 um
from ``dec_ready``. The global route read setup -1.569 ns (TNS -161.2 ns,
``dec_ready`` to ``half_busy[1]``) against R110's -0.768 ns, and the ECO
stage's rounds stayed at -1.297 ns; the run was stopped in the ECO stage.
Leaving the scan pins to the pin placer until the stitch stage (63ada8a)
gave the global route of R112 below.

3 R112, the base
================

=================================== ==========================================
Figure (flow)                       R112
=================================== ==========================================
Placement                           setup +0.263 ns, 115,733 cells (taps
                                    aside), all 2,028 tree buffers kept
Clock tree                          124,153 cells, 1,471,864 um2
Global route                        setup -0.970 ns (TNS -24.8 ns), hold
                                    +0.026 ns (ss), worst the reset recovery
                                    to frame control's issue_step
Detailed route                      0 router violations; antenna rounds
                                    1,037, 12 and 11 nets, none after the
                                    route after fill
ECO stage                           setup -0.636 to +0.027 ns, hold at ss
                                    -0.083 to +0.121 ns, at ff -0.072 to
                                    -0.136 ns; 1,318 cells added, 334
                                    resized; OpenROAD's SRAM-input check 1
                                    pin, then 1 (diodes left its ratio
                                    unchanged), then 0 after the new route
Limits stage                        945 pins over the aim, 805 after sizing;
                                    83 drivers sized, 58 nets buffered, 143
                                    left; antenna rounds 1 and 0 before the
                                    fill; 0 router and antenna violations,
                                    OpenROAD's check 0 before and after;
                                    kept: setup +0.017 ns, hold at ff
                                    -0.127 ns; 634 pins over slew at slow
                                    with the scan inputs free, worst
                                    scan_en_tree_buffer_3_5/A 4.543 ns
Hold stage                          delay cells at 2 ends (output stream's
                                    slot_valid[0] and [2], -0.127 and -0.052
                                    ns at fast); kept: hold at ff -0.029 ns
Final                               235 pins over slew at slow, 43 at fast
                                    (functional mode)
=================================== ==========================================

The limits stage's first run stopped on its first round: with the tree
buffers do-not-touch, its buffer beside the driver of
``scan_en_tree_net_2_103`` was refused. The stage now lifts the flag for
its own edit (commit 03933ed) and ran again from the ECO stage's database.

The whole sign-off run (``signoff run signoff/tdec.toml -j 6 --record``,
51 minutes, excerpt in ``r112_signoff_excerpt.txt``) read SIGNOFF OPEN
with no failed check; open are clocks, electrical and the die area goal.

=================================== ============= ============= =============
Figure (sign-off)                   R108          R110          R112
=================================== ============= ============= =============
Setup WNS at ss                     +0.154 ns     +0.127 ns     +0.138 ns
Hold WNS at ss, tt, ff              +0.306,       +0.234,       +0.240,
                                    +0.101,       +0.113,       +0.125,
                                    +0.063 ns     +0.075 ns     +0.071 ns
Pins over slew at ss, tt, ff        7, 0, 0       912, 643, 540 621, 266, 86
Worst slew at ss                    0.774 ns      2.588 ns      4.478 ns
Pins over capacitance               none          none          none
core_clk pin slew at tt             287 ps on 69  271 ps on 210 291.6 ps on
                                    pins          pins          238 pins
Port skew at ss                     0.407 ns      0.410 ns      0.481 ns
Antennas, routing, DRC, LVS         1 antenna net clean         clean
Static drop                         0.53%         0.52%         0.53%
Power                               270.2 mW      264.9 mW      263.8 mW
=================================== ============= ============= =============

The scan enable tree now keeps every buffer, and the SCE pins that R110's
flattened nets drove over the limit pass. The slew misses moved up the
tree: its upper nets span the die and engine regions (the ``scan_en``
port's net runs straight to the eight third-level buffers, each
third-level net to sixteen second-level buffers), the placement stage's
design repair left them unbuffered, and the limits stage's one buffer
beside a driver takes the whole net. Of the 634 pins over slew that the
limits stage read at its end, 159 are inputs of tree buffers (9 of the
third level, 65 of the second, 85 of the first) and 15 are diode inputs.
Whether the do-not-touch on the tree buffers is what stopped the design
repair on those nets was not traced.

4 R113, the final revision
==========================

R113 is the patched RTL on the base's frozen floorplan, laid out by the
same stages (``make final-revision``), with the limits stage moving
drivers up to 30 um and sizing in two passes. Its frozen floorplan, grid
and stitch stages give the same databases with R112's placed DEF as with
R112a's, since its pins come fixed from the base. With the same pins,
netlist and floorplan as R111, its global placement is R111's; the
placement stage differs by the kept tree buffers alone.

=================================== ==========================================
Figure (flow)                       R113
=================================== ==========================================
Placement                           setup +0.346 ns, 131,481 cells (taps
                                    aside), all 2,028 tree buffers kept
Clock tree                          141,758 cells, 1,571,750 um2
Global route                        setup -2.163 ns (TNS -59.9 ns), hold
                                    -0.450 ns (ss), worst engine 1's window
                                    buffer entry_read[10] to read_data[13]
                                    (R111 -1.412 ns)
Detailed route                      74 markers where met1 rails end at the
                                    keep-out obstruction; antenna rounds
                                    1,194, 72 and 2 nets, none after the
                                    route after fill
ECO stage                           setup -1.471 to -1.474 ns, hold at ss
                                    -0.425 to +0.001 ns, at ff -0.234 to
                                    -0.080 ns; 507 cells added, 177 resized;
                                    OpenROAD's SRAM-input check 0 pins
Limits stage                        1,376 pins over the aim, 738 after two
                                    passes; 164 drivers sized, 112 nets
                                    buffered, 277 left; antenna rounds 139,
                                    90 and 86 nets before the fill,
                                    OpenROAD's rounds 58, 64, 53 and 52
                                    pins; 1,191 router violations after the
                                    fill, 23,475 after one knot try; setup
                                    -5.826 ns by its own extraction:
                                    rejected, the input stands
Hold stage                          delay cells at the ends under its floors;
                                    its first route after them still had
                                    1,500 router violations after 25 minutes,
                                    and the stage had not finished when this
                                    record was written
=================================== ==========================================

The limits stage's diode rounds before the fill did not mend the final
revision's antenna nets: its engine region is full, the diodes that the
rounds placed with other cells locked left the route with thousands of
violations on each round, and the knot try made them more. Its setup
after the edits (-5.669 ns) and at its end (-5.826 ns, worst slew
7.441 ns at the input of one of its own buffers) were not traced, since
the stage was rejected.

R113 has no final database and no sign-off run here. The flow's own
figures at the ECO stage already read setup -1.474 ns against R111's
-0.699 ns, so R113 is expected to miss setup by more than R111 and R109;
that the kept tree buffers cost the final revision's placement is read
from the global route (-2.163 ns against -1.412 ns on the same global
placement) and was not traced further.

5 Own checks and views
======================

On R112, each with its planted fault failing: ``make check-frozen-base``
(die, core, 221 pins and 13 SRAMs identical to the frozen floorplan
DEF), ``check-routed-base`` (OPEN on setup, -0.124 ns at slow at engine
1's window buffer read_data[42]; hold +0.204 and +0.085 ns; router check
clean), ``check-clocks-base`` (spread 0.481 ns, OPEN under clock-skew),
``check-routing-base``, ``check-floorplan-base``, ``check-scan-base`` (32
chains of 29,518 flip-flops, longest 949), ``check-xprop-base`` and
``equiv-layout-base`` (EQUIVALENT against the synthesized netlist, clock
gate copies folded) with ``equiv-merge-fault-base``. ``make views`` and
``make check-views`` (31 checks) passed on R112, and ``make pin-table``
wrote the same pin places as R110's. None of these ran on R113.

6 Not run or not checked
========================

* R113's layout did not finish in this session; its sign-off, own checks,
  views and DEF comparison were not run.
* The release run (``make signoff``) was not run as a whole; its base
  steps were run by hand on R112 as described above.
* No clean checkout was laid out to the end; the flow's stages are
  deterministic at eight threads as far as reruns in this build showed
  (R113's grid, stitch and frozen-floorplan stages gave identical
  databases).
* The scan enable tree's upper nets: whether the do-not-touch on their
  loads kept the placement stage's design repair from buffering them was
  not traced; keeping the tree buffers out of the setup repair alone
  (the flag set after the design repair and lifted after the setup
  repair) was not tried.
* R112's clock pin slew (238 pins over 150 ps at tt) and its routed gate's
  setup (-0.124 ns) were not traced.
