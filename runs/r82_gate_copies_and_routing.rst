.. ===========================================================================
.. r82_gate_copies_and_routing.rst : clock gate copies, routing, ECO guard
.. ===========================================================================

==========================================================
R82 to R86: clock gate copies, first routes of the R74 RTL
==========================================================

1 Clock gate copies (R82)
=========================

R79b had shown that copies of the clock gates beside their registers cut
the spread of core_clk from 2.742 to 1.028 ns on the global routes, but
the equivalence check of the layout netlist gave no answer on the copies.
The check now folds each copy into its original before the proof, after
tracing its clock, enable and test enable to the original's nets (tools
notes, section 5), and the tree stage builds the copies (commit 15c4dc9).
R82 is that flow from a clean checkout, on twelve threads. Its placement
and tree repeat R79b's to the last digit on four threads as well.

The table gives core_clk at ss_100C_1v60 and the slack at each stage, with
hold at the worse of ss_100C_1v60 and ff_n40C_1v95. The route row is timed
on extracted parasitics.

=============== ========== ========== ======== ======= ======= ========
Stage           Mean ns    Skew ns    Setup ns TNS ns  Hold ns Overflow
=============== ========== ========== ======== ======= ======= ========
Global route,   7.701      2.742      -2.138   -225.1  -1.240  24,687
R79
Tree (R82)      6.407      0.428      +0.083   0       +0.006  n/a
Global route,   8.306      1.028      -0.795   -39.4   -0.353  22,883
R82
Route, R82      7.543      0.826      -1.260   -18.3   -0.111  n/a
=============== ========== ========== ======== ======= ======= ========

The router ended R82 with no violation, 16 antenna violations and no
unrouted net. Its first pass left 766 violations, 262 of them in one
gcell column at the west edge beside lane 1's symbol memory (x under
40 um, y 1,200 to 1,300 um), where it reported more nets than tracks.
The antenna rounds and the pass after fill cleared them. The routed
layout's own clock check reads a spread of 0.516 ns from the earliest
register to the latest SRAM clock pin. The routed netlist, with its 487
gate copies folded, is proven equal to the RTL (22 s), and its scan shift
and four-state checks pass.

The worst setup path at ss is still engine 2's window buffer
(``alpha`` to ``staged_data``, -1.263 ns), and the worst hold paths end on
scan data inputs (-0.120 ns at ss, -0.056 ns at ff).

2 ECO round and its guard
=========================

R82's ECO round repaired 570 slew and 9 capacitance violations, hold and
setup on the extracted routes (2,358 cells added, 730 resized) and then
rerouted the 5,502 nets it had touched. The table gives the result.

================== ============ ============
Figure             Route        ECO round
================== ============ ============
Setup at ss        -1.260 ns    -0.820 ns
Hold at ss         -0.111 ns    +0.389 ns
Hold at ff         -0.046 ns    -0.013 ns
Router violations  0            562
Antenna violations 16           45
Wall time          n/a          49 min
================== ============ ============

The reroute did not converge, and its shorts stopped extraction, so the
round's own slack rests on global-route estimates. Since commit dd513cf
the ECO stage keeps a round only where it routes as cleanly as the
database it started from, and R82's final database is therefore the
routed one. The sign-off run of section 5 took its final stage from that
database: the rejected round's outcome was known from the CI run, so the
ECO stage was not repeated with the guard, and its database was taken as
the route stage's copy that the stage writes first. R86 then ran the
guarded stage on R82's routed database, and its final stage gave the same
slack as R82's to the picosecond (-1.260 ns setup, -0.111 ns hold at ss).

R86 also tried a round of hold repair alone, since R82's hold misses are
on a few scan hops. The repair put in 1,874 delay buffers and resized 502
cells for 48 failing endpoints at a margin of 0.05 ns, and the reroute
left 577 router violations and 27 antenna nets, so the guard rejected it
too. The round stays as it was; the hold misses need delay cells at the
failing pins alone.

3 West column (R84, not adopted)
================================

The west-edge hotspot of R82's first pass lies in the 40 um column
between the die's west edge and the symbol memories. The placer fills the
whole column with cells of far units: engine 2's window buffer entries and
inner SISO beside lanes 1 and 2, engine 3's inner SISO beside lane 2, and
the front end beside lanes 0 and 3. Such a cell can wire out only along
the column, where the symbol pins' wires also enter. R84 put a soft
blockage over the column beside the middle lanes. The table compares it
with R82.

============================ ========== ==========
Figure                       R82        R84
============================ ========== ==========
Overflow at global route     22,883     12,310
Skew at global route, ss     1.028 ns   2.075 ns
Setup at global route, ss    -0.795 ns  -3.734 ns
Router violations, 1st pass  766        0
Antenna violations, route    16         0
Route wall time              53 min     14 min
Setup on the routes, ss      -1.260 ns  -1.664 ns
Hold on the routes, ss / ff  -0.111 /   +0.180 /
                             -0.046 ns  +0.011 ns
============================ ========== ==========

Both routes shared the machine with other runs, R82 on twelve threads and
R84 on eight. The blockage halved the overflow and let the router finish
in a quarter of the time, but the cells it pushed out moved the decision packer north,
away from engine 2 (mean y 1,419 um against 795 um), and its worst path
from engine 2's ``outer_active`` missed by 3.7 ns at global route. R84's
ECO round also rebalanced the routed tree first (the layout tool's
``repair_clock_tree``, 293 clock cells changed). It ended at -4.241 ns of
setup with 3,192 router violations. R84 is not in the flow. The column is
the cause of R82's west hotspot, and a blockage that keeps the decision
packer beside the engines is the next trial.

4 Final revision (R85, stopped)
===============================

R85 is the final revision on R82's frozen floorplan (``make
final-revision``, three threads). Synthesis gave 113,336 cells, 14.6%
over the base's 98,919 against the target of about 8%. At global route it
had 20,846 tracks of overflow, setup -1.358 ns, hold -0.405 ns and a
core_clk spread of 1.781 ns at ss. Its first routing pass ended with 531
violations. The run was stopped in the antenna rounds to free the machine
for the base's sign-off run, so the final revision has no routed database
and no sign-off run.

5 Sign-off run on R82
=====================

``signoff run signoff/tdec.toml -j 12 --record`` ran on R82's final
database in 37 minutes. Its verdict was SIGNOFF FAIL, and
``r82_signoff_excerpt.txt`` holds its report's lines. Routing, DRC and
LVS failed only because their pending rows (R73's edge-pin shorts, its
npc.2 markers and its LVS short) no longer failed, so the router, the
kit's DRC deck (density not checked) and LVS are clean on R82. Those rows
are removed. The checks left open are listed below.

=========== ==========================================================
Check       R82
=========== ==========================================================
slack       setup -1.088 ns at ss (55 endpoints, engine 2's window
            buffer write); hold -0.186 ns at ss, -0.166 ns at tt and
            -0.123 ns at ff on scan hops into SCD pins (7 to 20
            endpoints)
clocks      core_clk slew 384 ps against 150 ps at tt on 121 pins;
            skew 0.852 ns by sign-off's count, mean arrival 7.28 ns at ss
electrical  slew over on 3,304 pins at ss, most on the scan enable tree
            and at the scan output gates (4.445 ns against 0.75 ns)
antenna     18 nets, two of them symbol inputs at the west edge
goals       die area 5,848,784 um2 against 5,620,000 um2
=========== ==========================================================

Against R73's run, setup improved from -1.817 to -1.088 ns, hold at ss
from -1.321 to -0.186 ns, the sign-off skew from 2.206 to 0.852 ns, and
the 24 DRC markers, the LVS short and the 6 router shorts are gone. The
recovery and removal misses of R73 no longer appear. Power is 269.7 mW at
the workload's activity and the static drop 0.96 mV (0.05%), with the
SRAMs' share an estimate.
