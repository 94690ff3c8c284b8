==================================================================
R108 and R109: one routed ECO for the busy term, limits and setup
==================================================================

1 Change
========

R106 and R107 added the busy flag's ``frame_received`` term to the routed
databases of R97 and R98 with one or2 gate and no buffer. Its register then
drove 263 um of new wire in the base (0.873 ns of slew at ss by sign-off)
and 1,720 um in the final revision (333.9 fF against 115.4 fF at ss,
319.1 fF at tt, 289.1 fF at ff). The final revision kept R98's figures:
setup -1.052 ns on 92 endpoints, 2 router violations at the keep-out, the
worst slew 8.349 ns and 13 pins over capacitance, where R89 had reached
-0.286 ns, 1, 3.326 ns and 5.

R108 and R109 start again from the routed databases of R97 and R98 (flow
of commit dc4621e) and take them through one ECO stage,
``flow/tdec/eco_layout.tcl`` (``make layout-eco``, ``make
layout-eco-final``, commits aa2be93 and 8310683), which

* adds the or2 with a repeater (buf_4) every 400 um of the branch from
  ``frame_received`` to it, the first beside the register (one in the
  base, five in the final revision);
* reads the slew and capacitance limits at ss on the extraction of its
  input, with ``scan_en`` and ``scan_mode`` free, as sign-off reads every
  net, and aims the slew 0.05 ns under the limit, since the layout tool's
  extraction read up to 4% less slew than sign-off's on R97;
* sizes each driver of a pin over a limit up by one step a round (four
  rounds), where it grows in place; in the final revision it may move up to
  30 um and four rows to a gap that fits, and a second pass sizes again on
  the extraction of the first pass's route;
* gives a driver that cannot grow a buffer beside it (buf_8), or a tree of
  buf_4 for a net of more than 16 loads, where the pin breaks a
  capacitance limit or a slew over 1.0 ns; clock nets are left alone;
* moves the cells on nets at router violations out of the keep-out's
  margin (six sites west, two rows north, as the final revision's frozen
  floorplan now blocks them) and routes their nets again;
* where setup still fails after the route, runs the layout tool's routed
  repair with setup moves limited to sizing, buffer removal and pin swaps,
  then hold (``tools/hooks/routed_setup.tcl``);
* replaces the fill, routes, repairs antennas in up to three rounds, and
  fails unless the result routes as cleanly as its input.

2 Trials
========

All trials ran in scratch folders with the script of the moment on the
same inputs, R97's and R98's routed databases. Figures marked (flow) are
the ECO stage's own timing under the sign-off aim; (sign-off) figures come
from ``signoff run --only slack,electrical`` on the trial installed in the
build.

======= ========= ============================================= ============================================
Run     Revision  Settings                                      Result
======= ========= ============================================= ============================================
R108a   base      in place, one pass                            sign-off: setup +0.156 ns, hold +0.065 ns,
                                                                9 pins over slew (worst 1.157 ns, a net the
                                                                route changed), none over capacitance
R108b   base      moves up to 30 um, one pass                   flow: 24 pins over slew (moved drivers'
                                                                new wires), not kept
R108c   base      moves up to 30 um, two passes                 flow: 19 pins over slew, worst 1.287 ns on
                                                                a net the second route took round, not kept
R109a   final     in place, setup hook without -all_gains       no setup round (setup too far from met for
                                                                the tool), antennas 4 to 7: rejected
R109b   final     as R109a, a buffer at drivers over 2 ns       flow: setup -1.635 ns, hold -0.122 ns at
                                                                ff, 3 router violations: rejected
R109c   final     moves up to 30 um, two passes, keep-out       sign-off: setup -0.154 ns (21 endpoints),
                  moves, -all_gains setup repair by sizing      hold -0.012 ns at tt on dec_ready, 1,290
                                                                pins over slew (worst 3.436 ns at a
                                                                scan_en net of 241 loads on one ECO
                                                                buffer), none over capacitance; 0 router
                                                                and 0 antenna violations
R109d   final     as R109c, repair of few cells at a time       flow: setup -0.577 ns, not kept
R109e   final     as R109c, trees for nets over 16 loads        every net of a rewired cell was rerouted,
                                                                its clock too (2,452 wires): stopped
R109f   final     as R109e with only changed pins rerouted,     flow: setup -0.695 ns, hold -0.079 ns at
                  clock nets not sized, hold repair in the      ff, 534 pins over slew (worst 6.305 ns at
                  hook                                          an SCE pin), 2 over capacitance (a tree
                                                                buffer at 995 fF); 0 router and 0 antenna
                                                                violations; not kept
======= ========= ============================================= ============================================

R108a and R109c fixed the settings of the two revisions. In the base,
moving a driver gave it new wires, and each further route took other nets
round the changed ones, so that pins that had met the limit broke it; in
place, the base's rows had room for 46 of the 95 drivers. The final
revision's engine region had room in place for few of its drivers, and its
cells there moved up to 30 um.

Without ``-all_gains`` the layout tool made no setup round on R109a,
because its setup (-1.14 ns) was too far from met for new wires to pay;
with it, R109c came from -1.17 to -0.27 ns (flow) in five rounds, of which
one was undone. R109c's hold miss at tt and ff (-0.012 ns) is on an input
path whose budget follows the clock tree, so the delivered run repairs
hold as well.

R109c's worst slew came from the ECO itself: the scan enable tree's
buffer that drives 241 SCE pins had no room to grow, and the buf_8 put
beside it took all 241 loads. R109e split such nets into trees of buf_4,
but the cell comparison then rerouted every net of each rewired flip-flop,
its clock net too; the comparison now reroutes only the nets of the pins
that changed, and clock nets are no longer sized. R109f, with both mends,
trees and the tool's hold repair, came out worse than R109c on setup, the
worst slew and capacitance: the trees' upper buffers drove long nets
across the engine region, and the hold repair added and moved about 1,100
cells. Both were taken out of the delivered run.

3 R108, the base
================

R108 is R97's final database through ``make layout-eco
ECO_FROM=...`` (commit 8310683, four threads, in place, one pass), then
``make final gds FLOW_THREADS=7``. The stage's own figures (flow, under
the sign-off aim) are given below.

=================================== ============================
Figure                              R108
=================================== ============================
Repeaters on the busy term          1 over 269 um
Pins under the 0.70 ns aim          480, then 354 after sizing
Drivers sized up, nets buffered     46, 1
Drivers left (no room, largest)     49
Router violations before, after     0, 0
Antenna violations before, after    0, 0
Setup, hold WNS at ss (flow)        +0.014 ns, +0.290 ns
Hold WNS at ff (flow)               -0.035 ns
Pins over slew, capacitance (flow)  2 (clock leaves), 0
=================================== ============================

The route after the edits left shorts for extraction, so the stage timed
it on global-route estimates (-0.944 ns) and called the setup hook, whose
own route and extraction then read +0.005 ns and made no setup round; it
added six cells and moved six. The base's whole sign-off run on commit
8310683 (``signoff run signoff/tdec.toml -j 6 --record``, 42 minutes,
excerpt in ``r108_signoff_excerpt.txt``) read SIGNOFF OPEN with no failed
check.

=========================== ==================== ====================
Figure (sign-off)           R106                 R108
=========================== ==================== ====================
Setup WNS at ss             +0.153 ns            +0.154 ns
Hold WNS at ss, tt, ff      +0.298, +0.107,      +0.306, +0.101,
                            +0.066 ns            +0.063 ns
Pins over slew at ss        22, worst 1.228 ns   7, worst 0.774 ns
Pins over capacitance       0                    0
Clock pin slew at tt        288 ps, 69 pins      287 ps, 69 pins
Antenna nets                1                    1
Router violations, DRC, LVS 0, clean, clean      0, clean, clean
Static drop                 0.53%                0.53% (9.56 mV)
Power at the workload       270.3 mW             270.2 mW
Mutants                     30/30, 18/20         30/30, 18/20
=========================== ==================== ====================

The own checks of the release passed on R108 with every planted fault
failing: the clock check (spread 0.504 ns over 29,434 clock pins, from
5.828 ns at ``u_crossbar.bank_write_address[28]`` to 6.332 ns at lane 2's
symbol memory clk1, read from the final DEF with placement estimates;
R97's tree stage read 0.650 ns and R82's routed layout 0.516 ns), the
routed-database gate (setup +0.056 ns at slow by its own extraction), the
keep-out and layer check, equivalence of the routed netlist with the RTL
(EQUIVALENT), scan shift (32 chains, 29,518 flip-flops, longest 949) and
four-state reset. ``make views`` and ``make check-views`` (31 checks)
passed on R108's final database.

4 R109, the final revision
==========================

R109 is R98's final database through ``make layout-eco-final
ECO_FROM=...`` (commit 9844680, eight threads, moves up to 30 um, two
passes), then ``make hold-eco-final`` (commit 5ed2cd2) and ``make
final-revision``'s final and GDS stages on six threads. The two stages'
own figures (flow, under the sign-off aim) are given below.

=================================== ================================
Figure                              R109
=================================== ================================
Repeaters on the busy term          5 over 1,718 um
Cells moved off the keep-out        3
Pins under the 0.70 ns aim          1,944, then 1,447; second pass
                                    1,606, then 1,304
Drivers sized up, nets buffered     233, 85
Drivers left (no room, largest)     146
Setup WNS at ss after the edits     -1.156 ns
Setup repair rounds                 -1.156, -0.354, -0.167, undone,
                                    -0.112 ns
Router violations before, after     2, 0
Antenna violations before, after    4, 0
Hold stage                          delay cells before slot_valid[3],
                                    slot_last[3], slot_data[1][13]
                                    and slot_valid[2]
Setup WNS at ss (flow)              -0.112 ns (TNS -1.936 ns)
Hold WNS at ss and ff (flow)        +0.118 ns, -0.034 ns
Pins over slew, capacitance (flow)  1,320 (worst 3.388 ns), 1
=================================== ================================

Before the hold stage, ``signoff run --only slack,electrical`` on the
layout ECO's result read setup -0.142 ns on 9 endpoints, hold -0.031 ns
at tt and -0.022 ns at ff from ``dec_ready`` to ``slot_valid[3]`` (met at
ss), 1,303 pins over slew at ss with the worst 3.312 ns at an SCE pin of
engine 2's window buffer, and 1 pin over capacitance (rebuffer20803/Y,
248 fF against 209.7 fF).

The cells at the keep-out's two met1 spacing violations (the nand3 and
a22oi on ``_063972_`` and the a22o on ``_052820_``, which stood 0.1 um
from its obstruction) moved out of its margin, and their nets routed
clean. The keep-out margin of the final revision's frozen floorplan
(commit e824ccd) keeps cells out of the same band in a layout built from
synthesis; none was built this round.

The final revision's whole sign-off run (from its patched copy of commit
ab8cab6, ``signoff run signoff/tdec_final.toml -j 8 --record``, 44
minutes, beside a CI run and the own checks; excerpt in
``r109_signoff_excerpt.txt``) read SIGNOFF OPEN with no failed check. A
first start of it was stopped after eight minutes, when its antenna check
failed only on the pending row ``tdec_final:antenna``, which R109 no
longer needs; that row and ``tdec_final:routing`` were removed (commit
ab8cab6) and the run started again. Its lock check passed from the root
(``--only lock``). Its frozen check read ``build/tdec/final.def``, R108's
delivered DEF, which the configuration names since this round, and ``make
compare-def`` found die, core, 221 pins and 13 SRAMs identical to R108's
(``r109_compare_def.txt``, the comparison's report), its planted fault
failing.

================================ ============== ============== ==============
Figure (sign-off, ss unless      R89            R98            R109
named)
================================ ============== ============== ==============
Setup WNS                        -0.286 ns, 25  -1.052 ns, 92  -0.142 ns, 9
                                 endpoints      endpoints      endpoints
Hold WNS at ss, tt, ff           -0.178 (ss)    +0.047 (ff)    +0.249, +0.071,
                                                               +0.034 ns
Router violations                1              2              0
Antenna nets                     20             4              0
Worst slew over the limit        3.326 ns       8.349 ns       3.312 ns
Pins over slew at ss             1,944          1,515          1,305
Pins over capacitance at ss      5 (496 fF)     13 (679.5 fF)  1 (248 fF)
Clock pin slew at tt             347 ps, 229    400 ps, 89     400 ps, 104
DRC, LVS                         clean          clean          clean
Static drop                      not run        0.53%          0.53% (9.61 mV)
================================ ============== ============== ==============

The cell growth reads 1.132 (111,952 cells) against R98's 1.124, because
sign-off synthesizes the patched RTL of the copy, which now holds the
busy flag's change; the layout carries R98's netlist with the ECO's cells.

The own checks of the release ran on R109: the clock check (spread
0.714 ns, open as in the base), routing and keep-out, equivalence of the
routed netlist with the patched RTL, scan shift (32 chains, 29,646
flip-flops, longest 953) and four-state reset passed, each planted fault
failing; the routed-database gate read setup -0.200 ns at slow by its own
extraction and is OPEN under the new pending row ``routed-setup``, which
the base only notes. ``make views-final`` and ``make check-views-final``
(31 checks) passed on R109's final database.

5 Not run or not checked
========================

* The release run (``make signoff``) was not run; each step was run by
  hand as described above.
* The flow at this commit does not rebuild R108 and R109 from synthesis;
  the keep-out margin of the final revision's frozen floorplan has not
  been through a layout built from synthesis.
* The cause of the final revision's 15 further pins over the clock slew
  limit was not traced.
* The R108a and R109c figures marked sign-off come from ``--only
  slack,electrical``, not from whole runs.
