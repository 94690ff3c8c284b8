.. ===========================================================================
.. r87_routed_repair.rst : routed repair, extraction, final revision route
.. ===========================================================================

===========================================================
R87 to R89: the routed repair and the final revision's route
===========================================================

1 Gap between the flow's timing and sign-off's
==============================================

R82's own timing and sign-off's disagreed where it mattered. On the routed
database the flow read hold at ss as +0.021 ns on the scan hop from engine
2's ``staged_data[82]`` into ``symbol_capture_0[39]/SCD``, where sign-off
read -0.186 ns, and it counted 570 slew violations at ss against
sign-off's 3,304. Both have a cause that the flow can remove.

Timing R82's database with sign-off's own SPEF files in the flow's timer
gave sign-off's figures to the picosecond (setup -1.0877 ns, hold -0.187
ns at ss and -0.1227 ns at ff), so the constraints and the timer agree and
the gap lies in the extraction. The layout tool's extraction gave 9.9%
more wire capacitance than sign-off's, as a mean over the 131,385 nets
that both files hold. Neither the session's corners nor the kit's cut
resistances changed that figure. The engine of the tool's release e6c046fa
gave 2.8%, and with it and the kit's cut resistances (from the extract
section of the kit's Magic technology file) the flow read the following.

================ ============ ============ ============
Figure, R82      Flow before  Flow after   Sign-off
================ ============ ============ ============
Setup at ss      -1.260 ns    -1.194 ns    -1.088 ns
Hold at ss       -0.111 ns    -0.147 ns    -0.187 ns
Hold at ff       -0.046 ns    -0.069 ns    -0.123 ns
================ ============ ============ ============

The slew gap comes from the modes. Both hold scan_en constant, the timer
computes no slew on a constant net, and the repair leaves the nets of a
port under case analysis alone. With scan_en free and no path timed from
it, the flow counted 3,491 slew violations at ss on R82, most of them on
the scan enable tree and at the AND gates that drive the scan outputs
(4.4 ns at ``scan_out[25]``). The ECO stage now works that way (commit
ccd5b8e), and the final and views stages extract as it does.

2 Routed repair trials (R87a to R87c)
=====================================

The ECO stage's own round (repair, placement of the changed cells, a
reroute of their nets) had failed twice on R82 (R82's round with 562
router violations, R86 with 577), each time in the west column. The
layout tool's routed repair does the same in rounds and takes back the
changes round any violation that its route leaves. Three trials ran on
R82's routed database; none of them was run to the end.

==================================== ==========================================
Trial                                Outcome
==================================== ==========================================
R87a: hold margin 0.22 ns, current   18,348 ends under the margin; 587 hold
extraction engine                    buffers in round 2; setup -1.257 ns
R87b: the tool's rebalancing of the  rebalancing undone by its own judge
routed tree first, with a clock pin  (core_clk skew 1.16 to 1.79 ns, hold -0.47
slew aim of 0.2 ns                   ns); 25 minutes
R87c: hold margin 0.1 ns, older      setup -1.194 to -0.453 ns, hold -0.147 to
extraction engine, scan_en free      -0.120 ns, pins at limits 3,482 to 1,213 in
                                     eight rounds on three threads
==================================== ==========================================

R87c became the ECO stage. R87a was stopped for its hold buffers, R87b
after its first round, and R87c after its eighth round, when a process
kill meant for another trial took it too.

3 Clock leaves (R88a, not kept)
===============================

Sign-off's clock check failed R82 on 121 register clock pins over 150 ps
at tt. Timing R82 at tt with sign-off's SPEF shows all 121 on 11 leaf
nets. Five of them also carry an SRAM clock pin up to 450 um from their
registers, whose wire and pin load slow the whole leaf, and four spread
engine 2's window buffer entries over up to 600 um of the west column.
Stronger drivers alone would bring 35 of the 121 pins under the limit.

R88a gave each such leaf a buffer beside each SRAM pin, split long leaves
in two halves behind two buffers, and gave the rest a stronger driver,
before the routed repair. With the slow corner's limit set at 0.2 ns it
took 117 leaves; at 0.24 ns it took 15. The stronger drivers found no
room in the west column and moved up to 274 um. The reroute of the clock
nets kept 20 router violations for most of its passes, hold fell from
-0.147 to -0.479 ns, and the routed repair then kept setup at -1.19 ns
where R87c had reached -0.45 ns. The edits are not in the flow (commit
ccd5b8e), and the clock slew stays open.

4 ECO stage on R82's route (R88)
================================

R88 is the ECO stage of commit ccd5b8e with the fill fix of the commit
after it, run by make on R82's routed database on seven threads, followed
by the final and GDS stages. The table gives the stage's own figures,
timed on extracted wires with the older engine; the slew counts are taken
with scan_en free.

===================== ============ ============
Figure                Before       After
===================== ============ ============
Setup WNS at ss       -1.194 ns    -0.452 ns
Setup TNS at ss       -12.784 ns   -2.120 ns
Hold WNS at ss        -0.147 ns    -0.045 ns
Hold WNS at ff        -0.069 ns    -0.068 ns
Slew over, ss / ff    3,359 / 1,530 1,120 / 497
Capacitance, ss / ff  34 / 7       4 / 1
Router violations     0            0
Antenna nets          16           1
===================== ============ ============

The routed repair added 623 cells, resized 394 and moved 299, and it took
back the changes round the violations of each round's route, 29 minutes
in all. The first try of R88 stopped at the fill. The repair had put cells
beside tie cells without their padding, and the fill cell that the flow
sets beside each tie cell then overlapped them. The fill now goes only
where that site is free.

5 Sign-off run on R88
=====================

``signoff run signoff/tdec.toml -j 8 --record`` ran on R88's final
database in 37 minutes. Its verdict was SIGNOFF OPEN: every check that
failed stands on the pending list, and ``r88_signoff_excerpt.txt`` holds
the report's lines. The table compares it with R82's run.

=========================== ===================== =====================
Check                       R82                   R88
=========================== ===================== =====================
Setup at ss                 -1.088 ns, 55 ends    -0.374 ns, 14 ends
Hold at ss / tt / ff        -0.186 / -0.166 /     -0.188 / -0.167 /
                            -0.123 ns             -0.123 ns
Hold ends at ss / tt / ff   7 / 13 / 20           2 / 5 / 10
Slew over at ss / tt / ff   3,304 / 1,710 / 1,546 1,137 / 637 / 509
Capacitance over at ss      7 pins                5 pins
Antenna nets                18                    3
Clock pin slew at tt        384 ps, 121 pins      384 ps, 121 pins
Sign-off skew, core_clk     0.852 ns              0.847 ns
Routing, DRC, LVS           clean                 clean
Power at the workload       269.7 mW              270.0 mW
=========================== ===================== =====================

The setup misses left are engine 2's window buffer write behind the
adder chain from the inner SISO's ``alpha``, and the port paths from
``sym_valid`` to ``sym_ready`` and the frame control's error counters. The
hold miss is the same scan hop as R82's, from ``staged_data[82]`` into
``symbol_capture_0[39]/SCD``, both in the west column, where each round's
changes failed to route and were taken back. The worst slews left are
the select pins of muxes on one net (2.593 ns at ss) and the scan enable
leaf into engine 2's outer SISO path sums; the first is held constant by
``scan_mode``, which the ECO stage still keeps under case analysis. The
routed check read setup -0.494 ns at ss and hold -0.055 ns at ff on the
same paths.

6 Final revision routed (R89)
=============================

R89 takes R85's global routes of the final revision (three threads, on
R82's frozen floorplan) through detailed routing on six threads, then the
ECO, final and GDS stages of R88 on seven. The route took 89 minutes and
ended with 19 router violations and 23 antenna nets after its three
antenna rounds (1,029, 50 and 23). Its extraction stopped on the shorts,
so the ECO stage timed its input on global-route estimates. The table
gives the ECO stage's figures.

===================== ============= ============
Figure                Before        After
===================== ============= ============
Setup WNS at ss       -1.021 ns     -0.260 ns
Setup TNS at ss       n/a           -4.703 ns
Hold WNS at ss        +0.140 ns     -0.053 ns
Hold WNS at ff        -0.034 ns     -0.044 ns
Router violations     19            1
Antenna nets          23            20
===================== ============= ============

The routed repair took 68 minutes, added 432 cells, resized 284 and
moved 718, and the guard kept the round because it left fewer router
violations and antennas than its input. The before column rests on
estimates, and the after column on extraction.

The DEF comparison of R88's and R89's final DEFs (``make compare-def``)
passed: die, core, 221 pins with their layers, shapes and places, and 13
SRAMs with their places and orientations are identical
(``r89_compare_def.txt``). Its planted fault (a pin moved by 10 um and the
decoded-bit memory mirrored, ``make compare-def-fault``) failed on both
differences and on nothing else.

7 Sign-off run on R89
=====================

``signoff run signoff/tdec_final.toml -j 8`` ran on R89's final database
from the patched copy's root in 38 minutes. Its verdict was SIGNOFF FAIL,
and ``r89_signoff_excerpt.txt`` holds the report's lines. The pending
rows of the base carry the base's keys, so none of them covers the final
revision, and each miss below fails rather than standing open. The table
gives the final revision beside the base.

=========================== ===================== =====================
Check                       R88 (base)            R89 (final revision)
=========================== ===================== =====================
Setup at ss                 -0.374 ns, 14 ends    -0.286 ns, 25 ends
Hold at ss / tt / ff        -0.188 / -0.167 /     -0.178 / -0.137 /
                            -0.123 ns             -0.092 ns
Slew over at ss             1,137 pins            1,944 pins
Antenna nets                3                     20
Clock pin slew at tt        121 pins              229 pins
Port skew, core_clk         within 0.5 ns         0.529 ns on 25 of 265
Router violations           0                     1 (met1 spacing at the
                                                  keep-out's west edge)
DRC, LVS                    clean                 clean
Frozen pins and outline     n/a                   pass
Cell growth over the base   n/a                   1.146 against 1.08
Power at the workload       270.0 mW              275.9 mW
Record                      14 figures written    error: no row for
                                                  tdec_final
=========================== ===================== =====================

The worst setup path of R89 runs from lane 1's extrinsic bank to the
extrinsic capture registers, and its hold miss is again a scan hop, here
between two window buffer entries of engine 1. Its worst slews are on the
scan enable leaves into engine 1. The record check fails because the
patched copy, from whose root the configuration runs, holds no ``runs``
folder, so there is no ``signoff.csv`` with a row for ``tdec_final``; a
run with ``--record`` from a copy that carries the file is needed. The
routed check of R89 (``make check-routed-final``) failed on the router
violation and read setup -0.473 ns and hold -0.082 ns at ss.

``make views-final`` built the final revision's views from R89 and
``make check-views-final`` passed (31 checks), as ``make views`` and
``make check-views`` did on R88.

8 Next
======

Three causes remain on the base. The west column between the die's edge
and the symbol memories is full, so every change there failed to route
and was taken back, which leaves the scan hop's hold miss. The clock pin
slew comes from SRAM clock pins and spread window buffer entries on
shared leaves, which a change after routing could not mend without
costing hold; it belongs in the tree stage. The muxes on ``scan_mode``
are hidden from repair as scan_en was, with reset paths behind them that
need their own constraint before the stage can free it.
