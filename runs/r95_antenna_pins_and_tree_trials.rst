===================================================================
R95: antenna diodes by OpenROAD's check; trials at the tree stage
===================================================================

1 Rebuild on a new machine
==========================

The machine was replaced and no build survived. The flow of commit
844aff3, rebuilt from synthesis on eight threads (``make groute
FLOW_THREADS=8``), reproduced R90's global route figures exactly: setup
-0.795 ns and hold -0.353 ns at slow, hold -0.223 ns at fast, core_clk skew
1.028 ns at slow and 22,883 tracks of overflow. Synthesis to global route
took about five minutes. R95 is that build, routed on eight threads by the
route stage of the same commit: 0 router violations, 16 antenna
violations by the layout tool's count after its three antenna rounds
(1,148, 34, 16), as on R90.

The first detailed pass of R95 ended with 766 violations and the message
that the call does not close the route; the antenna rounds and the pass
after fill then closed it to 0. The first pass's count therefore does not
decide a route. Trials R95b and R95f below were stopped on that count, in their
first antenna round, so their routes are undecided, not failed.

2 Trials at the tree stage, judged at global route
==================================================

All from R95's placement (eight threads), on four or eight threads each.
Figures at slow are setup WNS, hold WNS, core_clk skew, and the overflow
of the global route.

====== ================================================== ======= ======= ====== ========
Run    Change against R95                                 Setup   Hold    Skew   Overflow
====== ================================================== ======= ======= ====== ========
R95    none (R90's flow)                                  -0.795  -0.353  1.028  22,883
R95b   scan_en and scan_mode free for the tree stage's    -1.365  -0.095  1.350  24,548
       limit repair (247 buffers in 115 nets)
R95c   R95b and the tree builder's sink slew limit of     -1.819  -0.845  2.992  22,180
       0.25 ns
R95d   R95b and a greatest length on each clock net       -1.360  -0.101  1.356  24,548
       (twice the half-perimeter and 50 um; then trunks
       only, 1.1 times and 20 um)
R95f   R95b without the trunks' non-default rule          -0.480  -0.223  0.935  26,478
R95g   R95f with the front-end column at 60 um, not 40    -1.471  -0.915  1.895  46,439
R95h   R95 without the trunks' non-default rule           -0.711  -0.209  0.931  25,296
====== ================================================== ======= ======= ====== ========

- R95b: with the test ports free, the tree stage's placement estimate showed
  1,896 pins over the slew limit (1,760 scan enable pins at up to 1.67
  ns), against 5 with them held; its limit repair mended them. On the
  global routes the reset synchronizer's recovery paths then came to
  -0.51 ns. Its route's first pass left 913 violations and was stopped.
- R95c: the sink slew limit halved the register clock pins over 150 ps at tt
  on the global-route estimate (337 against 471 for B), but the skew on
  the global routes came to 2.99 ns.
- R95d: the greatest length changed nothing measurable: the same overflow and
  figures within 0.006 ns of R95b.
- The cause of the skew growth, read on R95d: from the tree stage's
  placement estimate to the global routes, the mean insertion delay at slow
  rose from 6.41 to 8.30 ns (1.92 ns at the median register, up to 2.77 ns
  on engine 3's gated branches). The trunk nets' wire capacitance rose from
  47.5 to 82.8 pF (1.54 times at the median net), the leaves' from 66.2 to
  82.6 pF. The tree is built on estimates that leave out the trunks'
  non-default rule (double width and spacing), which is assigned after
  the tree stage's repair.
- R95f and R95h: without the trunk rule the skew on the global routes fell to
  0.93 ns and setup and hold improved, but overflow rose by about 2,400
  tracks. R95f's first detailed pass left 1,062 violations and was stopped;
  R95h was not routed. Whether the trunk rule's spacing is worth its
  capacitance at sign-off is not measured.
- R95g: moving the lane columns 20 um east to widen the west column doubled
  the overflow; not kept.

The global route's congestion report puts the worst gcells of R95 and H
at the west column's edge against the first lane column (x 34.5 to 41.4
um, at y 462, 503, 925 and 1,187 um) and at the engine region's west edge
(1,960 and 2,236 um): the SRAMs' write ports of column A face the 40 um
column that also holds the symbol capture registers and the symbol pins.

None of the trials is in the flow.

3 Antennas by OpenROAD's check
==============================

OpenROAD's ``check_antennas`` on R95's route DEF (the check that sign-off
uses) named 18 pins on 18 nets, among them R93's three SRAM inputs
(net3810 at lane 2's extrinsic bank din0[21], side-area ratio 4,227 on
met4; net4517 at lane 1's symbol memory addr0[1], 3,416; net4476 at its
addr0[8], 1,087 on met3). It judges a pin with diodes by the kit's
side-area rule with diodes (2,774 for one diode_2), so that the pin at
4,227 needs about 15 diodes, and it does not count the layout tool's load
gates.

The ECO stage (commits 6ab373b and 3a2ae11) runs that check on the routed
database before its repair and again after the layout tool's antenna
rounds, puts beside each named pin as many diodes as the rule asks with
20% margin (at most 16), outside the macro's halo where the pin is an
SRAM's, and routes again, for up to three rounds. ``make
check-antenna-report`` holds the report reader to an excerpt of R95's
report and sees it stop on three bad inputs (a line of no known form, a
pin count that the report does not hold, a log without a count); an
earlier form of its expectations failed on the excerpt itself until the
pin name's brackets were matched literally.

4 R95a, scan_mode free in the ECO stage
=======================================

R93's sign-off found 461 pins over the slew limit at ss, the worst on the
inverted scan_mode net into the nine reset bypass multiplexers (2.595 ns).
On R95's route, scan_mode reaches one multiplexer and an inverter, whose
net reaches the other eight. R95a freed scan_mode in the ECO stage as
scan_en is. Freed alone, it let the port's reset be timed through the
bypass inputs to every register (-2.15 ns of setup under the aim, against
-1.28 ns held); with the arc of the input that scan_mode selects disabled,
setup read -1.276 ns before repair as held, but the routed repair then kept
-1.28 ns through 24 rounds, where R93's repair of the same route reached
-0.38 ns. A likely reason, not proven, is that the repair leaves the
multiplexers whose arcs are disabled, and those carry the reset
recovery paths. Its diode round then stopped in placement (DPL-0033),
because the routed repair had left fill in the rows. scan_mode is held
again (commit 3a2ae11); the 461 slew pins stay open.

5 R95, the ECO stage with the diode rounds
==========================================

R95's route went through the ECO stage of commit 3a2ae11 on fourteen
threads (33 minutes), the final stage and the GDS merge. The routed repair
took setup under the aim from -1.276 to -0.383 ns and hold at slow from
-0.299 to -0.190 ns, as on R93; the round was kept with 0 router
violations and 0 antenna violations by the layout tool's count.

OpenROAD's check named 18 pins before the repair and 3 after the layout
tool's antenna rounds (R93's three SRAM inputs). The first diode round
cleared net4476 (met3, one diode, placed 35.5 um away in the west
column). On the two met4 pins it did not count the diodes at all: after
15 diodes on net3810 and 8 on net4517 each pin still read its ratio
(4,227 and 3,321) against 400, the limit without diodes, while the load
gate antload58 on net3810 read its met1 and met2 ratios against 5,034 and
10,425, so the diodes are joined to the net and count for that pin. The
SRAM pins are on met4, the top routing layer, and the met4 wire that
reaches them is judged apart from the diodes below. The cure is a short
met4 wire at these pins, not more diodes. The rounds do not notice that a
round gained nothing: they put the same diodes in three times, 45 on
net3810 and 24 on net4517, which cost nothing that the checks below see
but are of no use (listed as a weakness of the step).

Sign-off on R95 with ``--only routing,antenna,slack,electrical,clocks``
(9 minutes on fourteen threads, excerpt in ``r95_signoff_excerpt.txt``):

===================================== ============== ==============
Figure                                R93            R95
===================================== ============== ==============
Routing                               clean          clean
Antenna nets                          3              2
Setup WNS at ss                       -0.363 ns      -0.3625 ns
Hold WNS at ss / tt / ff              -0.186 /       -0.185 /
                                      -0.164 /       -0.164 /
                                      -0.122 ns      -0.122 ns
Slew pins over the limit, ss/tt/ff    461/109/36     461/109/36
Capacitance pins over, ss             3              3
Clock pin slew at tt                  338 ps, 121    338 ps, 121
===================================== ============== ==============

The whole sign-off run was not made on R95: DRC, LVS, equivalence, power,
IR drop, the record and the function checks were not run on it, so its
verdict is PARTIAL. The figures that were read equal R93's but for the
antenna net mended.

6 R96, the final revision's route on the current flow
=====================================================

``make final-revision FINAL_STAGES=route FLOW_THREADS=7`` on R95's
placed base (the flow of commit 844aff3 up to routing) routed the final
revision with 19 router violations left and 23 antenna violations by the
layout tool's count (rounds 1,029, 50, 23), against R89's one router
violation. Its ECO stage was started twice with this session's ECO
changes and stopped with them (sections 4 and 5); no later stage of the
final revision ran, and its rows in ``signoff/pending`` still stand on
R89.
