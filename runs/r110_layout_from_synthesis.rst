===================================================================
R110 and R111: both revisions laid out from synthesis by the flow
===================================================================

1 Change
========

R108 and R109 were routed databases of R97 and R98 taken through ECO
stages by hand, so a clean checkout could not rebuild them: its ``make
signoff`` laid both revisions out from synthesis and failed on setup,
hold, shorts, DRC and the recorded figures. R110 (base) and R111 (final
revision) are what the flow of commit 92f6b5c builds from synthesis of
the same RTL, with the stages in the order that ``make final gds`` runs
them:

* route, then the ECO stage (routed repair in rounds, each kept only
  when it routes as cleanly);
* the limits stage (``flow/tdec/eco_limits.tcl``), which sizes the
  drivers of pins over a 0.70 ns slew aim or a capacitance limit, moves
  cells at router violations out of the keep-out's margin, repairs setup
  on the extracted routes by sizing, buffer removal and pin swaps, and
  routes again; where the router leaves violations, the nets at them lose
  their wires and are routed from new guides, up to three times. Its
  changes stand only where they route as cleanly as its input; the final
  revision moves drivers up to 30 um and sizes in two passes;
* the hold stage (``flow/tdec/eco_hold.tcl``), which puts a delay cell
  before each data pin whose hold at slow or fast is under -0.040 ns by
  the flow's extraction, and otherwise writes its input unchanged;
* final timing and the GDS merge.

Two floorplan changes came first (commit 5af5a60). The flow at 12b7ad6
placed engine 1's window buffer and subset tree cells in the 40 um west
edge channel beside lane 1's symbol memory; a soft blockage now keeps
cells out of that channel above and below the strip of logic. In the
final revision's frozen floorplan, a blocked gap narrower than the nwell
spacing before a tap in the keep-out's margin is left to the filler.

Both layouts ran on eight threads, the flow's default. The base's stages
from floorplan to route, run again on the same inputs, gave the same
databases, and so did its hold and final stages, so a clean checkout
should rebuild both layouts; no clean checkout was laid out to the end.

2 R110, the base
================

=================================== ==========================================
Figure (flow)                       R110
=================================== ==========================================
Cells after synthesis               97,986 (sign-off's synthesis 97,973)
Placement                           setup +0.253 ns, 115,539 cells (taps aside)
Clock tree                          124,243 cells, 1,470,841 um2
Global route                        setup -0.768 ns, hold -0.280 ns (ss),
                                    overflow 7,476 tracks on 4,886 edges
Detailed route                      1 router violation (met1 at the keep-out
                                    obstruction, 2,556.7, 96.7 um), 9 antenna
                                    nets, 6,431,329 um of wire
ECO stage                           setup -0.909 to +0.020 ns, hold at ff
                                    -0.070 to -0.008 ns; 761 cells added, 538
                                    resized; 1 router violation, 1 antenna net
Limits stage                        1,465 pins over the aim, 1,195 after
                                    sizing; 72 drivers sized, 39 nets
                                    buffered, 103 drivers left (90 without
                                    room, 13 at the largest size); 2 cells
                                    moved off the keep-out; knot tries 5, 0
                                    violations; 0 router and 0 antenna
                                    violations; setup +0.020 ns, hold at ff
                                    -0.008 ns
Hold stage                          no end under the floors: unchanged
Final                               144 pins over slew at ss, 20 at ff
                                    (functional mode)
=================================== ==========================================

Before the knot tries were added, the same limits stage left 5 shorts at
the corner of lane 1's extrinsic bank (1,966, 1,217 um) that further
router calls kept, and rejected its changes, so the base kept the met1
spacing at the keep-out that sign-off's routing check fails (the first
whole sign-off run, stopped once the cure was found, failed routing on
it alone).

The base's whole sign-off run (``signoff run signoff/tdec.toml -j 6
--record``, excerpt in ``r110_signoff_excerpt.txt``) read SIGNOFF FAIL
on one item: the pending row of the antenna check, which R110 passes, so
the row was removed. Its figures:

=================================== ==========================================
Figure (sign-off)                   R110
=================================== ==========================================
Setup WNS at ss                     +0.127 ns
Hold WNS at ss, tt, ff              +0.234, +0.113, +0.075 ns
Pins over slew, both modes          912 at ss (worst 2.588 ns), 643 at tt,
                                    540 at ff; capacitance passes
Clock pin slew at tt                271 ps on 210 of 29,518 pins
Routing, DRC, LVS, antennas         clean
Static drop                         0.52% (9.43 mV)
Power at the workload               264.9 mW
Cell area, wire                     1,479,262 um2, 6,456,630 um
=================================== ==========================================

The 912 pins over slew are a new miss against R108's 7. 698 of the 913
pins over the limits stage's aim are SCE pins, and the worst lie on
``scan_en_tree_net_2_83`` in engine 1: the scan stitch built it with 16
first-level buffers, the placement stage's setup repair took out 12 of
them (it removed 5,743 buffers in all), and the net then drove 192 SCE
pins over about 100 x 210 um. The limits stage's one buffer beside its
driver takes the whole net, and a tree of buffers there was tried on R109
and not kept (``r108_layout_eco.rst``). Keeping the scan enable tree out
of the placement stage's buffer removal needs a new layout of both
revisions from placement and was not run.

The own checks of the release ran on R110's database, each with its
planted fault failing: the routed-database gate is OPEN on setup, -0.092
ns at slow by its own extraction at engine 1's window buffer
``read_data[64]`` (sign-off +0.127 ns), under the pending row
routed-setup; the clock check reads a spread of 0.359 ns, OPEN under the
row clock-skew; routing and keep-out, floorplan, equivalence of the
routed netlist, the gate-copy fold, scan shift and four-state reset
passed. ``make views`` and ``make check-views`` (31 checks) passed.

3 R111, the final revision
==========================

R111 starts from R110's placed DEF (``make final-revision``): the patched
copy's synthesis, the frozen floorplan, then the base's stages, with the
limits stage moving drivers up to 30 um and sizing in two passes.

=================================== ==========================================
Figure (flow)                       R111
=================================== ==========================================
Cells after synthesis               111,965
Placement                           setup +0.129 ns, hold -0.317 ns,
                                    131,488 cells (taps aside)
Clock tree                          143,183 cells, 1,555,671 um2
Global route                        setup -1.412 ns, hold -0.973 ns (ss),
                                    overflow 11,227 tracks on 6,334 edges
Detailed route                      7 violations after 25 iterations of the
                                    first call, none after the antenna
                                    rounds (1,144, 83, 0 nets); 74 markers
                                    where met1 rails end at the keep-out
                                    obstruction (section 4); 6,966,660 um
ECO stage                           24 rounds (13 kept): setup -0.828 to
                                    -0.699 ns, hold at ss -0.641 to -0.224
                                    ns, at ff -0.277 to -0.173 ns; 465 cells
                                    added, 202 resized
Limits stage                        3,434 pins over the aim, 3,189 after two
                                    passes; 142 drivers sized, 53 nets
                                    buffered, 176 left; setup repair: no
                                    round kept; 24 antenna nets after three
                                    diode rounds (0 before): rejected, the
                                    input stands
Hold stage                          delay cells at 79 ends (worst -0.593 ns
                                    at ss); 4 antenna nets after three diode
                                    rounds, 5 after one reroute: rejected,
                                    the input stands
Final                               setup -0.699 ns, hold -0.593 ns at ss,
                                    -0.254 ns at ff; 374 pins over slew at ss
=================================== ==========================================

R111 is therefore the ECO stage's database. The final revision's engine
region is full: the limits stage sized drivers with moves of up to 30 um,
and the new wires of those moves and of the hold stage's delay cells left
antenna violations that the diode rounds did not mend, one of them on the
chip select csb1 of lane 2's extrinsic bank.

The whole sign-off run from the patched copy (``signoff run
signoff/tdec_final.toml -j 8 --record``, 60 minutes, excerpt in
``r111_signoff_excerpt.txt``) read SIGNOFF FAIL on the antenna check, which had no
pending row, with slack, clocks, electrical and goals open under rows that
still carried R109's figures. The rows now carry R111's, a new row lists
the antenna nets, and ``--only antenna,slack,electrical,clocks,goals``
then read OPEN on antenna, slack, electrical and clocks and ERROR on goals,
which cannot run without the other checks' figures (its rows only changed
their text, and the whole run had it OPEN). The lock check, which the copy cannot run, passed from
the repository's root (``--only lock``). The run's figures:

=================================== ==========================================
Figure (sign-off)                   R111
=================================== ==========================================
Setup WNS at ss                     -0.458 ns on 89 endpoints (-13.06 ns in
                                    all), engine 2's window buffer read
Hold WNS at ss, tt, ff              -0.192, -0.189, -0.133 ns (16, 30, 52
                                    endpoints), engine 2's window buffer
                                    write of entry 4
Pins over slew, both modes          3,176 at ss (worst 7.151 ns at an
                                    antenna repair buffer's input, SCE pins
                                    up to 2.948 ns), 1,993 at tt, 1,598 at ff
Pins over capacitance               6 at ss (worst 1,204 fF against 501.7
                                    fF), 4 at tt, 2 at ff
Clocks                              slew 653 ps on 60 clock pins at tt; port
                                    skew 0.692 ns against 0.5 ns on 48 of 234
                                    port registers
Antennas                            2 nets at lane 2's extrinsic bank din0[8]
                                    and din0[21] on met4
Routing, LVS                        clean
DRC                                 clean (the kit's deck without density)
Static drop                         0.56% (10.0 mV) on VDD, 0.53% on VSS
=================================== ==========================================

4 Keep-out margin of the final revision
=======================================

The frozen floorplan blocks the band of six sites west and two rows north
of the keep-out to cells, as the base's routed databases had met1 within
spacing of the keep-out's obstruction. R111 has no cell there, so the
ends of the met1 supply rails in the band stand bare 0.14 um from the
obstruction, and the router's check marks each of the 74 rows below
200 um. Sign-off's routing check passes; the own routed-database gate
counts them, under the pending row routed-drc. The gaps before the taps at
x 2,554.38 um that broke nwell.2a on a clean checkout's layout of 12b7ad6
are filled: R111's DRC has no marker, nor the min. m3 hole marker of that layout.

5 Own checks and views
======================

The own checks of the release ran on R111's database, each with its
planted fault failing: the routed-database gate is OPEN on the 74 rail
markers (routed-drc), on setup (-0.795 ns at slow by its own extraction,
routed-setup) and on hold (-0.505 ns at slow and -0.182 ns at fast at an
SCD pin of engine 3's boundary store, routed-hold); the clock check reads
a spread of 0.841 ns, OPEN under clock-skew; routing and keep-out,
floorplan, equivalence of the routed netlist with the patched RTL, the
gate-copy fold, scan shift (32 chains of 29,646 flip-flops, longest 953)
and four-state reset passed. ``make compare-def`` found die, core, 221 pins and 13
SRAMs identical to R110's (``r111_compare_def.txt``), and its planted
fault failed. ``make views-final`` and ``make check-views-final`` (31
checks) passed once the views and the floorplan fault read the frozen
floorplan's margin blockages and FIXED pins (commit c1403f7).

6 Not run or not checked
========================

* The release run (``make signoff``) was not run as a whole; each of its
  steps was run by hand on R110 and R111 as described above, and the
  whole sign-off runs were started with ``--record``.
* Keeping the scan enable tree out of the placement stage's buffer
  removal, which R110's slew miss points to, needs a new layout of both
  revisions and was not tried.
* R111's worst slew pin (antbuf46975/A), its capacitance misses and its
  clock port skew were not traced.
