==============================================================
R92 to R94: CI without routing, the sign-off aim, SRAM clocks
==============================================================

1 R92, CI without detailed routing
==================================

The continuous-integration run of commit 35620e0 had passed in 163
minutes here (R90), but the same run at a stop went over its three hours:
detailed routing (76 minutes on eight threads) and the routed repair (69)
leave no margin. From commit b04855b, ``make ci`` runs the flow through
the clock trees and global routing and runs the layout netlist checks on
the clock tree stage's netlist (gate-copy fold and equivalence, scan
shift, four-state) and the clock check, each with its planted fault; the
checks that need routed wires moved to ``make routed-checks`` and the
release run.

R92 is ``.ci/run`` on a clean checkout of b04855b with the environment
reduced to PATH, on twelve threads for the layout and three for the
function checks (the defaults), beside a six-thread ECO run (R93) for its
last eight minutes. It passed in 14 minutes 54 seconds. Before it, the
four clock tree stage netlist checks had passed on R90's tree stage
(equivalence: 487 gate copies folded, EQUIVALENT in 56 s; scan shift: 32
chains, longest 949).

2 R93, the ECO stage under the sign-off aim
===========================================

Cause read: sign-off read the worst hold of R88 as -0.188 ns at ss on the
scan hop from engine 2's ``staged_data[82]`` to ``symbol_capture_0[39]/SCD``,
where the flow's routed check read +0.008 ns and the ECO stage -0.045 ns.
A ``signoff run --only slack`` on R90 (the same layout) repeated R88's
figures exactly. Timed in the layout tool on the ECO stage's own
extraction of R90, the path reads:

=============================== ========== ========== =====================
Reading                         Hold, ss   Setup, ss  Hold, fast corner
=============================== ========== ========== =====================
flow, plain                     -0.045 ns  -0.452 ns  -0.068 ns
tool's sign-off aim, defaults   -0.399 ns  -5.695 ns  -0.308 ns
tool's sign-off aim, ``-plain`` -0.190 ns  -0.527 ns  -0.187 ns
sign-off (R88, R90)             -0.188 ns  -0.374 ns  -0.123 ns (ff)
=============================== ========== ========== =====================

The capture register's clock arrives 1.2 ns after the launch register's
(7.99 against 6.64 ns at ss): ``symbol_capture_0[39]`` hangs on
``clknet_leaf_394_core_clk``, the leaf that also carries lane 1's symbol
memory's write clock. The plain aim reads this path as sign-off does, and
is a little pessimistic on setup.

R93 runs the ECO stage of commit b4b5187 (plain aim, hold margin 0.05 ns)
on R90's route, on six threads in 58 minutes, then the final stage, and
``signoff run --only slack,electrical,clocks`` on the result:

==================================== ============== ==============
Figure (sign-off)                    R88 (R90)      R93
==================================== ============== ==============
Setup WNS at ss                      -0.374 ns      -0.363 ns
Setup ends missing, total            14, -1.465 ns  56, -8.906 ns
Hold WNS at ss / tt / ff             -0.188 /       -0.186 /
                                     -0.167 /       -0.164 /
                                     -0.123 ns      -0.122 ns
Slew pins over the limit, ss/tt/ff   1,137/637/509  461/109/36
Capacitance pins over, ss            5              3
Clock pin slew at tt                 384 ps, 121    338 ps, 121
==================================== ============== ==============

The stage's own figures under the aim: setup -1.276 to -0.382 ns, hold
-0.299 to -0.190 ns at slow and -0.188 to -0.186 ns at fast, slew
violations at slow 3,374 to 482. From its eleventh round on, the routed
repair's rounds were undone because most of their cells did not route
(RCX-0953), and the scan hop's hold stayed at -0.205 ns in every round. The
aim is kept (commit b4b5187): it lowers the slew misses by sign-off's count
to 41%, and the setup miss is no worse.

R93a tried to mend the last hold ends on R90's ECO database with a delay
cell (``sky130_fd_sc_hd__dlygate4sd1_1``) ahead of each pin that misses
hold under the aim: 28 pins got one (one more sits on a net under
dont_touch, a reset stage's first register), which on the timer alone took
hold at ss to +0.182 ns and at the fast corner to -0.083 ns. Their
placement and incremental route did not converge: the first detailed
pass went from 1,996 to 11,712 violations over five iterations and ended
at 8,747, and the antenna round after it was stopped. The west column has
no room for new cells on a routed database; the late capture clock has to
be mended in the tree instead (section 3). The step is not in the flow.

3 R94, SRAM clock pins on buffers of their own
==============================================

Cause read (R90's tree stage, ``cts_sram_clocks.txt``): the tree stage took
the SRAM clock pins off the tree before building it and hung each on a
register leaf afterwards, the read clock on the leaf of its capture
registers and the rest on the nearest. The capture registers lie across
the macro from its read clock pin, so five read clocks joined leaves whose
drivers stand 437 to 915 um away, and ``clknet_leaf_178_core_clk`` took
three SRAM pins. These are the long leaves of sign-off's clock slew
check, and one of them is the late capture clock of section 2.

Trials from R90's placement, judged after the tree stage and after global
routing, with the register clock pin slew at tt counted on the global
routes' estimate as sign-off's clock check counts it (``clock_gate`` cells
left out):

===================================== ======== ======== ======== =========
Figure                                R90      R94a     R94      R94b
===================================== ======== ======== ======== =========
Tree stage skew at ss (ns)            0.428    0.160    0.221    0.221
Global route skew at ss (ns)          1.028    1.910    1.243    2.191
Global route setup at ss (ns)         -0.795   -1.401   -2.323   -6.857
Global route hold at ss (ns)          -0.353   -0.914   -0.182   -0.915
Pins over 150 ps at tt (estimate)     224      90       137      2,191
Worst pin slew at tt (estimate)       0.404    0.207    0.179    1.088
Overflow (tracks)                     22,883   24,172   22,620   n/a
===================================== ======== ======== ======== =========

- R94a gave the tree builder the SRAM pins as sinks. Its tree is balanced
  best before routing, but on the global routes its skew and hold are the
  worst.
- R94 (commit 0c69eeb) gives each SRAM clock pin a ``clkbuf_8`` of its own,
  placed outside the macro edge beside the pin and driven from the tree
  net one level above the leaves whose driver is nearest. Hold and clock
  slew are the best of the three; setup on the estimate is worse, on
  engine 2's window buffer read (``entry_read[14]`` to ``read_data[41]``,
  20 cells), whose data path is 3.2 ns longer than on R90 after the tree
  stage's repair, with the same 0.7 ns of clock skew against it. The
  routed repair closed such paths on earlier routes (R87c: -1.194 to
  -0.453 ns).
- R94b added a repair stage on the global routes under the sign-off aim
  to R94's tree (repair_design, setup and hold repair with margin 0.05 ns,
  detailed placement and incremental global route). It put in 2,056
  buffers and 609 hold buffers; the incremental global route of the
  changed nets left 47,788 tracks of overflow before rerouting, and the
  tree's nets came out far longer. Not kept.

R94 was taken through detailed routing (43 minutes in its first pass, 1
router violation and 9 antenna violations left after three antenna rounds,
against 0 and 16 on R90's route).
The route's one violation is a met2 short between ``net4676`` (lane 1's
symbol memory ``din0[13]``) and ``net30137`` at the macro's lower-left
corner in the west column (40.18, 1198.94 um), so the ECO stage's first
extraction stopped (RCX-0577) and its figures before repair are
estimates (setup -2.084 ns, hold -0.191 ns at fast). The routed repair's
first route cleared the short, through passes of up to 16,178 violations,
and then read setup -1.565 ns and hold -0.228 ns under the aim. Its rounds
took hold to -0.164 ns and the pins at limits from 4,738 to 476, but setup
stayed at -1.57 to -1.60 ns, and from round 16 on each round was undone.
A second ECO run with the limit repair's option for nets of constant ports
(R94c) repeated R94's rounds exactly up to round 11 and was stopped; R94
was stopped in round 21. On the same route stage, R93 ends at -0.382 ns
by the same reading. The SRAM clock buffers are therefore not kept: the
tree stage is back to commit 14f6690's (commit 165013d), and the clock
slew and the late capture clock stay open.

4 R93's whole sign-off run
==========================

R93 was signed off in full from a checkout of commit b4b5187, on seven
threads in 81 minutes, with the GDS merged anew from R93's final DEF.
Verdict SIGNOFF OPEN: 25 checks passed, among them routing, DRC (the
kit's deck, density not checked), LVS, equivalence, gate-level simulation,
mutants and the record, which found the figures within 2% of those
recorded from R88 in ``signoff.csv``. Open, each on the pending list:

- antenna: 3 nets at SRAM inputs (net3810 at lane 2's extrinsic bank
  din0[21], ratio 4,227; net4517 at lane 1's symbol memory addr0[1],
  3,321; net4476 at its addr0[8], 1,087). Sign-off's antenna check
  (OpenROAD's ``check_antennas`` on its own copy) judges the metal at
  the SRAM pin against that pin alone, while the layout tool's check
  counted one of them and its repair had put a load gate on net3810.
- slack: setup -0.363 ns at ss (56 endpoints), hold -0.186, -0.164 and
  -0.122 ns at ss, tt and ff on the scan hop of section 2.
- clocks: 121 register clock pins over 150 ps at tt (worst 338 ps).
- electrical: slew over the limit on 461 pins at ss, 109 at tt and 36 at
  ff; capacitance over on 3 pins at ss.
- goals: die area 5,848,784 um2 against 5,620,000 um2.

The own checks of ``make routed-checks`` ran on R93's database in the
same checkout: the routed-database gate (router DRC 0, setup -0.258 ns
and hold +0.008 ns at slow, -0.054 ns at fast on the own extraction, both
open on the pending list), keep-out and layers, the equivalence of the
routed netlist (gate copies folded), scan shift (32 chains, longest 949)
and four-state, each with its planted fault, all passed. The excerpt is
``r93_signoff_excerpt.txt``; the routed picture in the README is R93's.
