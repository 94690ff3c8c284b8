.. ===========================================================================
.. final_revision.rst : subset max-star of the final revision
.. ===========================================================================

==========================================
Mendota-TDEC final revision
==========================================

1 Design
========

The final revision of Mendota-TDEC replaces the subset minimum of the
inner step quantities with a max-star over the eight point pairs of each
subset. Everything else in the specification holds as written: the codes,
the number widths, the best-point index, the recursions, the windows, the
registers and the interfaces. The change is an RTL patch to the subset
tree, which is applied to a copy of the base RTL and built on the base
floorplan, with the same outline, pins and SRAM positions.

2 Subset metric
===============

2.1 Pairwise operation
----------------------

Two costs a and b are joined by the rule below, where d is the distance
between them and C(d) the correction of the table that follows, in metric
units::

    min*(a, b) = max(0, min(a, b) - C(d)),   d = abs(a - b)

The correction table is given below.

============= ======
Distance d    C(d)
============= ======
0             1
1             1
2 or more     0
============= ======

The clamp at zero keeps every result within 0 to 30, so the subset metric
keeps its 5 bits and the spread bounds of the specification (section Outer
SISO) hold unchanged.

2.2 Tree order
--------------

For subset c the pair sums P[c][0] to P[c][7] of the specification
(section Inner step quantities) are joined in three levels, with the
pairing of the base minimum tree:

* level 1: Q1[p] = min*(P[c][2p], P[c][2p + 1]) for p = 0 to 3
* level 2: Q2[h] = min*(Q1[2h], Q1[2h + 1]) for h = 0 and 1
* level 3: S[c] = min*(Q2[0], Q2[1])

Note that min* with an integer table and a clamp is not associative, so
the order is part of the definition. The best-point index U[c] is
unchanged: it is the lowest u at which P[c][u] equals the least of the
eight pair sums, which is no longer S[c]. The branch metrics, outputs and
decisions take S[c] exactly as the specification does.

2.3 Example
-----------

Subset 0 reads the even points of both symbols, with j0 = 4 u1 + 2 u0 and
j1 = 4 u2 + 2 u0. The example below has m0[0, 2, 4, 6] = 2, 5, 3, 9 and
m1[0, 2, 4, 6] = 1, 1, 4, 0.

=========== ============================== ==========================
Level       Operands and results           Rule
=========== ============================== ==========================
Pair sums   3, 6, 4, 10, 6, 5, 7, 9        P[0][u], u = 0 to 7
Level 1     3, 4, 4, 7                     (6, 5) is corrected to 4
Level 2     2, 4                           (3, 4) is corrected to 2
Level 3     2                              S[0]
=========== ============================== ==========================

The base revision gives S[0] = 3 for the same step, and both give
U[0] = 0. The model test of the final revision checks this example.

3 Correction table
==================

3.1 Metric scale
----------------

A received sample pair y = (I, Q) is the point A x_j plus Gaussian noise of
variance N0 / 2 in each dimension, where x_j is the unit vector at 45 j
degrees and Es = A squared. The point coordinates of the front end are 16
x_j, rounded, so r[j] is close to 16 (y . x_j). At METRIC_SHIFT s the
metric is therefore

    m[j] = (r_max - r[j]) / 2^s = 2^(4 - s) (y . x_max - y . x_j)

before the floor and the limit of 15. The log-likelihood of point j is a
constant plus (A / (N0 / 2)) (y . x_j), so one metric unit is worth

    lambda = 2^(s - 4) x 2 (Es / N0) / A

natural-log units. The exact log-sum of two costs a and b at a distance d
is min(a, b) - ln(1 + exp(-lambda d)) / lambda, so the correction in
metric units is C(d) = ln(1 + exp(-lambda d)) / lambda. The scale depends
on the signal level and on Es/N0, which the specification leaves to the
demodulator. The table is taken at the default shift of 4 and at the
amplitude of the model's test channel, A = 20, where lambda is Es/N0
divided by 10.

The exact correction at these settings is listed below.

============ ======= ====== ====== ====== ======
Es/N0 (dB)   lambda  C(0)   C(1)   C(2)   C(3)
============ ======= ====== ====== ====== ======
7.0          0.50    1.38   0.95   0.62   0.40
7.5          0.56    1.23   0.80   0.50   0.30
8.0          0.63    1.10   0.68   0.40   0.22
9.0          0.79    0.87   0.47   0.23   0.11
11.0         1.26    0.55   0.20   0.06   0.02
============ ======= ====== ====== ====== ======

3.2 Choice
----------

In the model the information bits are wrong in 40% of the frames at
7.0 dB and in 5% at 7.2 dB. From 7.5 dB up the uncoded bits set the error
rate, and every subset rule gave the same errors at 7.5 and 8.0 dB. The
table is chosen for 7.0 to 8.0 dB. C(0) and C(1) round
to 1 over the whole range, C(2) rounds to 1 only below 7.5 dB, and C(3)
rounds to 0. C(2) is left at 0, because the clamp keeps the correction off
a subset whose least pair sum is 0 or 1, which is usually the subset that
was sent, so every further table entry lowers its competitors alone. The
chosen table is also the cheapest in logic, since the correction is one
exactly when the operands are at most one apart.

4 Decoding margin
=================

The margin was measured with the reference model on 210 frames at each of
two Es/N0 values, with amplitude 20, ITERATIONS 5 and METRIC_SHIFT 4. The
frames at 7.0 dB come from channel seeds 60,000 to 60,069, 61,000 to
61,069 and 62,000 to 62,069, and those at 7.1 dB from seeds 70,000 to
70,069, 71,000 to 71,069 and 72,000 to 72,069. Every frame was decoded
with each rule of its rows. The unclamped rule drops the clamp of section
2.1 and is given only to show its effect, since its metrics can go below
zero.

The errors counted over each set of 210 frames are listed below.

====== ======================= =========== ============ ==================
Es/N0  Subset rule             Bit errors  Information  Frames with
(dB)                                       bit errors   information errors
====== ======================= =========== ============ ==================
7.0    Base minimum            12,127      3,462        84
7.0    Max-star, C = 1, 1      11,998      3,199        81
7.0    Max-star, C = 1, 1, 1   12,079      3,476        77
7.0    Unclamped, C = 1, 1     11,817      3,117        83
7.1    Base minimum            5,297       1,166        36
7.1    Max-star, C = 1, 1      5,468       1,274        42
====== ======================= =========== ============ ==================

The counts of the three 70-frame parts of each set differ from each other
by more than the rules differ, and the sign of the difference changes
between 7.0 and 7.1 dB, so the runs resolve no gain. In the base
model the information-bit error rate falls by more than an order of
magnitude between 7.0 and 7.2 dB (1.6e-2 over the 7.0 dB frames, 4.6e-4 over
40 frames from seed 50,000 at 7.2 dB), so a gain of 0.2 dB would show as a
count far below the base's. The measured gain is therefore far less than
the 0.2 dB that the late change expects, and it does not depend on the
clamp. The max-star acts only inside the subset tree, where the point
pairs of a subset lie at a squared distance of at least 4 Es, while the
recursions stay max-log, and the 4-bit metrics give one unit of about half a natural-log
unit at the waterfall.

5 Hardware
==========

5.1 Subset tree
---------------

The tree keeps its two register stages. The first holds the pair sums and
level 1, the second levels 2 and 3. Each level compares the plain pair-sum
minima for the best-point index and forms the max-star beside them. Level
1 registers its plain minimum and a correction bit rather than both the
minimum and the max-star, so each engine gains 32 flip-flops. Level 2
subtracts the bit before its own max-star, and each max-star forms both
decremented operands beside its comparison.

The timing of the tree alone was estimated by synthesis at the slow
corner, with the 10% late derate of the synthesis script and 0.5 ns at
its ports. The results are listed below.

============== =============== =============== ===============
Clock period   Base tree       Final tree      Final tree
(ns)                           (2 stages)      (3 stages)
============== =============== =============== ===============
9.259          met             met             met
6.0            met             met             met
5.0            met             missed, 0.17 ns met
============== =============== =============== ===============

A third stage is therefore not needed for 108 MHz.

5.2 Schedule
------------

The frame time is unchanged. The top-level testbench measured a largest
frame time of 3,427 cycles at six iterations for both revisions
(``FIGURE frame_cycles``).

If a third stage is added, every inner pass takes one more cycle, because
the first step must enter the engine four cycles before its window slot
instead of three. The a-priori values then need a third delay register,
and the interface assertion on ``in_valid`` moves by one slot. Outer
passes do not use the tree. A frame therefore grows by ITERATIONS + 1
cycles with four engines (6 at six iterations) and by twice that with two
engines, which run every inner half in two passes. A trial with a third
stage measured 3,433 cycles.

5.3 Size
--------

The base and the final revision were synthesized by the project's
synthesis script with the same settings, on the RTL before the two SISOs
of an engine came to share one window buffer (commit f38a244). The patch
applies to the present RTL unchanged, where its growth was not measured
again. The results are listed below.
Areas are standard-cell areas without the SRAMs. The scan column swaps
every flip-flop for its scan twin, as the floorplan derivation of the
specification does.

============================= ============ ============ ============ =======
Quantity                      Base         Final        Growth       Growth
============================= ============ ============ ============ =======
Standard cells                100,831      115,981      15,150       15.0%
Flip-flops                    31,466       31,593       127          0.4%
Area (um2)                    1,139,782    1,221,859    82,077       7.2%
Area after scan swap (um2)    1,336,646    1,419,518    82,872       6.2%
============================= ============ ============ ============ =======

The growth sits in the four subset trees. A second pair of runs kept the
tree as a module of its own, built in place with the timing of the whole
design, and gave the figures below.

============================= ============== ============== ============
Per engine                    Base tree      Final tree     Growth
============================= ============== ============== ============
Cells                         1,635-1,693    4,887-5,085    about 3,290
Area (um2)                    15,377-15,923  33,853-35,560  about 18,800
============================= ============== ============== ============

The four trees account for 13,161 of the 15,095 added cells of those runs
and 75,272 of the 81,594 um2. The rest is spread over the design by
timing-driven sizing. The cell count grows by twice the 8% expected,
because the max-star adds many small gates, while the area grows by
6.2% after the scan swap. An outline that places the base at 52% places
the final revision at 55.2%. Each lane carries its engine's growth of
about 0.019 mm2 in its channel, next to the read pins.

6 Verification
==============

The checks below were run on the final revision. The expected words of
the final revision are written by ``python3 -m model.maxstar --output
DIR`` into a folder of the build, never into the committed cases.

================================== ==========================================
Check                              Result
================================== ==========================================
Model tests of the max-star        Pass, including the example of section
                                   2.3. Fail with a one-entry table
Base model tests and case check    Pass, committed cases unchanged
Subset tree against the model,     0 mismatches in 20,009 vectors. The base
random and small-valued metrics    tree fails 18,598 of them
Top-level testbench, all eleven    Pass, bit-exact, with the workload and
tests                              noisy cases replaced by 7.0 dB frames on
                                   which the two revisions decode differently
Base RTL against those cases       Fails with word mismatches
================================== ==========================================

Layout, sign-off timing with parasitics, equivalence checking, coverage,
mutants and gate-level simulation have not been run on the final revision.
The decoding margin rests on 420 frames at two Es/N0 values and one
amplitude.
