======================================================================
R99 to R107: the busy flag, tree and repair trials, ECO of R97 and R98
======================================================================

1 Change
========

STATUS.BUSY could read 0 for about four back-to-back reads shortly after
the ``core_clk`` edge that transfers the last beat of a frame sent to an
idle core. The core's busy flag took ``receiving``, which falls at that
edge, and ``buffer_full``, which ``frame_received`` sets one edge later,
so it was 0 for one core cycle, and the status crossing carried that
cycle whenever it sampled there. Commit c6051d5 adds ``frame_received`` to
the flag. The other hand-offs into the flag (buffer to sequencer,
sequencer to decoded-bit half, half to its last word) overlap by at least
one edge.

The testbench now requires BUSY from the crossing bound after beat 0, and
``test=enable_sweep`` ends with a sweep of 30 single frames whose last
beat moves one ``core_clk`` edge per frame against the status crossing,
with STATUS read in every ``hclk`` cycle (commit 1f31777). On the RTL of
dc4621e the sweep fails in steps 2, 11 and 19 with four and with two
engines, in both simulators:

.. code-block:: text

   BENCH FAIL test=busy_handoff t=49927.900 ns core cycle 5392: STATUS.BUSY read 0 while a frame is held, 154.1 ns after the transfer of beat 1023

On c6051d5 it passes, and the whole run list passes with four and two
engines.

2 Runs
======

R99 to R105 started from synthesis of c6051d5's RTL (the base placed on
seven threads, the final revision on six from the base's placed DEF) and
differ only in the layout stages named. R106 and R107 are the change of
section 1 made as an ECO on the routed databases of R97 and R98 (section
5).

====== ========= ===================================================== ==========================
Run    Revision  Layout change against the flow of dc4621e              Outcome
====== ========= ===================================================== ==========================
R99    both      none                                                  stopped in detailed route
                                                                       for R100 and R101
R100   base      read clocks on the nearest leaf (commit 0015e53)      ECO stage did not close;
                                                                       not adopted
R101   final     as R100                                               ECO stage did not close;
                                                                       stopped
R101a  final     as R101, setup, hold and limit repair on global       judged at global route;
                 routes                                                not adopted
R102   final     as R101, limit repair on global routes and a cell     detailed route did not
                 margin at the keep-out                                converge; stopped
R103   final     as R101 with the keep-out margin                      stopped in detailed route
                                                                       when the tree change was
                                                                       taken back
R104   base      none                                                  route left 5,315
                                                                       violations; stopped
R105   final     keep-out margin                                       stopped in detailed route
                                                                       for R107
R106   base      the ECO of section 5 on R97's routed database         whole sign-off run:
                                                                       SIGNOFF OPEN
R107   final     the ECO of section 5 on R98's routed database         whole sign-off run
                                                                       stopped by memory;
                                                                       gatesim and mutants
                                                                       not run to the end
====== ========= ===================================================== ==========================

3 Read clocks on the nearest leaf (R100, R101)
==============================================

The own clock check read a ``core_clk`` spread of 0.565 ns at the tree
stage of R99, from 6.371 to 6.936 ns. The registers alone spread over
0.526 ns, and the latest sinks were the read clock pins of the column A
symbol memories, which the tree stage hangs on the leaf of their capture
registers. Those leaves are driven from the front-end column, 540 to
760 um from the pins (300 to 440 um for the banks), so the pins came up to
0.35 ns after the mean of 6.587 ns.

With every read clock whose capture leaf lies over 150 um away on the
nearest free leaf (R100), the spread at the tree stage fell to 0.312 ns,
the mean to 6.473 ns and setup at the tree stage rose from -0.009 to
+0.082 ns. Hanging those pins on the leaf's parent net instead gave 0.898
ns. At the tree stage the worst read path kept 2.41 ns of setup on the
capture leaf and on the nearest leaf alike (2.11 ns on the parent net), so
leaving the capture leaf cost nothing there.

R100 routed with no router violation and no antenna violation, but its
ECO stage started at -0.638 ns (the flow's aim at sign-off) from lane 1's
column A symbol memory to ``symbol_capture_0[40]``. That read net ran
5.6 mm, because two diodes that an antenna repair had put on it stayed
1.4 mm from the one gate that a later repeater left on the net. The repair
rounds then did not route in the front-end column: round 1 left 10,827
router violations and put 1,413 cells back, and setup stayed at -0.634 ns
through five rounds. Taking the diodes of failing nets out before the
repair (three diodes on two nets) reached -0.534 ns, but their route
could not find tracks in that column and left both nets open, and round 1
then left 15,400 violations. Taking out every diode farther than 50 um
from a gate of its net (67 on 60 nets) took 27 minutes of routing and left
20 violations. The change was therefore taken back (commit d477d60), and
neither diode step is in the flow.

4 The final revision's repair trials (R101 to R103)
===================================================

The final revision's engine region is filled to about 95% once routed,
against about 85% in the base. On R98 and R101 the ECO stage's rounds
could not be routed there: R101's first round left 9,323 router
violations at the mouths of the strip beside the banks and put 6,078 of
7,552 changed cells back, and setup went from -1.166 to -1.778 ns in
round 3.

R101a repaired setup, hold and the limits on the global routes of R101
before detailed routing. Setup repair reached -0.437 ns on those routes
but was taken back because it cost hold, whose estimate on the global
routes carries 0.6 ns of clock skew that the extracted tree does not have.
After hold repair the global route read -2.484 ns, against -1.852 ns
without the repair. R102 repaired the limits alone on the global routes:
672 buffers and 436 resized cells, global route setup -2.139 ns with the
reset tree to the front end at -2.10 ns behind the new buffers, and a
detailed route that started from 86,606 violations (R101 62,425) and came
back to 10,060 in its 48th iteration. Neither is in the flow.

Every final-revision layout left router violations at the keep-out's
west and north edges (R89 one, R98 two, R101 five), on met1 and met2 pins
of cells placed against its obstructions. The final revision's frozen
floorplan now blocks placement for six sites west of the keep-out and two
rows above it, between the taps (``flow/tdec/frozen_floorplan.tcl``).
R103 and R105 carry it, and neither reached the ECO stage.

5 The change as an ECO (R106, R107)
===================================

R104, the flow of dc4621e on c6051d5's netlist (the same stages as R99,
which were deterministic up to there), left 92 router violations after
its first detailed route and 5,315 after the antenna rounds and the route
with fill, 52 minutes after the route began. R97 had routed the RTL
before the change with no violation in 11 minutes, so the two routes
differ by a draw of the same flow on netlists that differ in a handful of
cells. With no time left for another draw, the change was made as an ECO
on the routed databases of R97 and R98, as the change itself needs one
gate.

``make busy-eco ECO_FROM=DB`` (``flow/tdec/eco_busy.tcl``) adds an or2_2
before ``u_frame_control.stat_busy``, with the flag's old input and
``u_front_end.frame_received`` as its inputs, places it beside the
register, routes the changed nets, replaces the fill and writes the ECO
stage's database, on which the final and GDS stages run as usual. The
stage fails unless the result routes as cleanly as its input. R106 is
R97's final database through it (commit d3a23dd), R107 R98's in the final
revision's build (``make busy-eco-final``).

================================ ==================== ====================
Figure                           R106 base            R107 final
================================ ==================== ====================
Cell added at x, y (um)          1,172.54, 1,177.76   1,535.48, 1,661.92
Router violations before, after  0, 0                 2, 2
Antenna violations before, after 0, 0                 4, 4
Setup WNS at ss (flow, ns)       +0.026               -1.117
Hold WNS at ss and ff (flow, ns) +0.281, -0.030       +0.141, -0.030
================================ ==================== ====================

R97's figures before the change were +0.027 ns of setup by the flow and
+0.154 ns by sign-off, and R98's -1.117 and -1.052 ns. ``make
compare-def`` finds the die, the core, all 221 pins and the 13 SRAMs of
R106 and R107 identical (``r107_compare_def.txt``), and its planted fault
fails.

The layouts of R106 and R107 are those of R97 and R98 with one gate, so
every figure that the change does not touch stands as it was on them. The
base's ``core_clk`` spread stays at R97's 0.650 ns, and the final
revision's setup, slew, capacitance and router violations stay at R98's.
The final revision's table of figures was therefore not brought back to
R89's, and the base's spread not back to R82's 0.516 ns.
