.. ===========================================================================
.. r79_outline_and_clock.rst : outline and clock trials, R76 to R81
.. ===========================================================================

=====================================
R76 to R81: outline and clock trials
=====================================

1 Outline
=========

The die area goal of 5,620,000 um2 was set for an A of about 1.21 mm2.
With the long hops registered (R74) A is 1,268,001 um2 after scan
replacement, and 52% of the free core would need a die of 5,708,334 um2
(2,724.58 x 2,097.12 um), so no outline meets both the goal and the
specification's starting utilization. Five outlines were judged at global
route after the clock tree, four threads or six, on the same flow.

The table gives the global-route figures at ss_100C_1v60.

=== ===================================== =================== ===== ======== ====== ======
Run Outline                               Die um              Util. Overflow Setup  Hold
=== ===================================== =================== ===== ======== ====== ======
R73 frozen outline, RTL before R74        2,756.78 x 2,121.60 46.7% 29,735   n/a    n/a
R76 area goal, aspect 1.3, RTL before R74 2,696.98 x 2,075.36 52.0% 33,341   n/a    n/a
R77 area goal, aspect 1.34                2,737.92 x 2,045.44 n/a   25,464   n/a    n/a
R78 area goal, R74                        2,702.96 x 2,078.08 54.0% 77,705   -2.515 -0.728
R79 R73's outline, R74                    2,756.78 x 2,121.60 48.7% 24,687   -2.138 -1.240
R80 52% of A, R74, over the goal          2,724.58 x 2,097.12 51.9% 31,968   -1.364 -0.430
=== ===================================== =================== ===== ======== ====== ======

R76 was routed to a GDS: the router ended with 1,763 violations (1,056
shorts, 689 spacing), most of them in the front-end channel column west of
the symbol columns (x under 337 um, y 520 to 1,300 um), where the layout
density reached 77%. R78, at 54%, overflows at the strip's mouth into the
engine region and in the same western column. None of the three outlines
at the goal's area (R76 to R78) can be routed to a few violations, so the
flow keeps R73's outline (R79), whose overflow is lower than R73's own.
The die area goal and the starting utilization stay open in
``signoff/pending``. R79's utilization by the floorplan check is 48.7%
(A = 1,256,329 um2 as placed over 2,578,914 um2 of free core).

2 Clock trials
==============

The builder's tree of R79 has an insertion delay of 7.3 to 10.1 ns and a
spread of 2.742 ns at ss on the global routes. The trace of its sinks
shows why. The 200 clock gates (8 engine gates, 120 boundary-store window
gates, 64 window-buffer entry gates and 8 more) gate registers that the
placer spreads over the die. Engine 2's inner gate reaches registers from
x = 0 to 2,390 um, so its subtree crosses the die, and the builder pads
every other branch with chains of single-fanout buffers (up to 21 levels)
to match it.

Two trials changed the tree on R79's placement:

- R79b copies the clock gates next to their sinks
  (``clock_tree_synthesis -clone_clock_gates``).
- R81 does the same and moves core_clk to the east edge, 40 um south of
  the decoded-bit memory, beside the engine region that holds most sinks.

The table gives core_clk at ss after the clock tree stage (placement
estimates) and after global route.

============= ========== ========== ========== ========== ======== ========
Run           Skew, CTS  Mean, CTS  Skew, GRT  Mean, GRT  Setup    Overflow
============= ========== ========== ========== ========== ======== ========
R79           n/a        n/a        2.742      7.701      -2.138   24,687
R79b          0.428      6.407      1.028      8.306      -0.795   22,883
R81           0.266      4.764      1.369      5.929      -1.362   26,642
============= ========== ========== ========== ========== ======== ========

The east pin cut the insertion delay by 1.6 ns, and the copied gates cut
the skew by a factor of five at the clock tree stage. On the global
routes the skew rises again, because the router takes the tree's long
nets round the congestion: a net of 1,010 um half perimeter
(``clknet_0__000967_``) is routed with 2,132 um of wire. A length limit on
every clock net (1.25 times its half perimeter) did not change the route.

The copied gates are not in the flow. The equivalence check of R79b's
global-route netlist against the RTL ended with no answer (exit 2): it
found no partner for 224 clock gates of the reference and 529 registers,
so a netlist with copied gates cannot pass the flow's equivalence check as
it is set up. The clock structure therefore stays the builder's, with its
skew listed in ``signoff/pending``. Neither trial was routed in detail.

3 Not done
==========

R79 was not routed in detail in this round, and no sign-off run was made
on it. The trunk on met4 with a wide rule, the routing of the clock ahead
of the signal nets, and an equivalence setup that accepts copied gates
were not tried.
