=====================================================
R90 and R91: the base rebuilt, and clock leaf sizing
=====================================================

1 R90, the base from a clean checkout
=====================================

R90 is the continuous-integration run (``.ci/run``) on a clean checkout of
commit 35620e0, with the environment reduced to PATH, the layout on eight
threads and the function checks on three beside it. It passed from start to
end in 163 minutes of wall time, while R91 below ran on seven further
threads for its last 100 minutes. Detailed routing took 76 minutes and the
ECO stage 69 (its routed repair 52).

Its route and ECO stage repeat R88 to the last digit that the stage
reports: setup -0.452 ns (TNS -2.120 ns) and hold -0.045 ns at the slow
corner, hold -0.068 ns at the fast corner, 0 router violations and 1
antenna violation; the routed check reads setup -0.494 ns and hold +0.008
ns (slow) and -0.055 ns (fast). No sign-off run was made on R90: its
figures stand for those of R88's sign-off run, whose inputs it repeats.

2 R91, clock leaf drivers and the nets behind scan_mode
=======================================================

Cause read from R88's sign-off run: the 121 clock pins over 150 ps of slew
at tt lie on 11 leaves of the tree, each driven by a clkbuf_4 or clkbuf_8
and spread over up to 1,335 um (clknet_leaf_178_core_clk: 12 sinks, three
of them SRAM clock pins, over 854 x 481 um). The worst electrical pins
(2.593 ns) are the select pins behind the inverter of scan_mode, which the
constraints hold constant, so that the limit repair leaves them.

Measured first on R90's global routes (estimated parasitics, slow corner):

- a clkbuf_16 in place of the leaf drivers took their worst sink slew from
  0.840 to 0.519 ns, and from 0.281, 0.293, 0.213 and 0.318 ns to 0.187,
  0.132, 0.147 and 0.209 ns;
- the limit repair with the layout tool's option for nets under case
  analysis took the slew at those select pins from 2.339 to 0.728 ns, and
  the slow corner's slew violations on the global routes from 3,477 to 10.

R91 put both into the ECO stage: a step before the routed repair resized
every leaf driver under clkbuf_16 whose sinks saw over 0.30 ns at the slow
corner (14 drivers), placed them, destroyed the wires of their 28 nets and
routed again; the routed repair then ran with the case-analysis option. A
first try of the step with a bound of 0.20 ns over every clock buffer
(R91a, 317 buffers, trunk nets among them) left 13,932 tracks of overflow
in the incremental global route and 49,845 violations in the first
detailed pass, and was stopped.

ECO stage figures, extracted with the stage's own engine:

=================================== ============ ============
Figure                              R90 (R88)    R91
=================================== ============ ============
Setup WNS, slow (ns)                -0.452       -1.143
Setup TNS, slow (ns)                -2.120       -5.916
Hold WNS, slow (ns)                 -0.045       -0.197
Hold WNS, fast (ns)                 -0.068       -0.117
Slew violations, slow / fast        1,120 / 497  1,441 / 637
Capacitance violations, slow        4            5
Router violations, antennas         0, 1         0, 1
Wall time of the stage (s)          4,157        5,293
=================================== ============ ============

The resized leaves arrive up to 0.17 ns earlier (global-route estimate),
which moves the skew that the routed repair had balanced, and the leaf
step's own detailed route took 34 minutes. R91 is worse in every timing
figure and is not in the flow; no sign-off run was made on it, so its
clock slew by sign-off's count is not known. The clock slew class stays
open; its cause (leaves that carry far SRAM clock pins) is better taken
at the tree stage, where those pins can get leaves of their own before
the data paths are timed.
