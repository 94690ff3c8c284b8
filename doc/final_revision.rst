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

In the base model the information bits are wrong in 37% of the frames at
7.0 dB and in 6.1% at 7.2 dB (section 5). From 7.5 dB up the uncoded bits
set the error rate, and every subset rule gave the same errors at 7.5 and
8.0 dB. The table is chosen for 7.0 to 8.0 dB. C(0) and C(1) round to 1
over the whole range, C(2) rounds to 1 only below 7.5 dB, and C(3)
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
between 7.0 and 7.1 dB, so the runs resolve no gain. In the base model
the information-bit error rate falls by more than an order of magnitude
between 7.0 and 7.2 dB (1.9e-2 to 1.2e-3 in section 5), so a gain of
0.2 dB would show as a count far below the base's. The measured gain is therefore far less than
the 0.2 dB that the late change expects, and it does not depend on the
clamp. The max-star acts only inside the subset tree, where the point
pairs of a subset lie at a squared distance of at least 4 Es, while the
recursions stay max-log, and the 4-bit metrics give one unit of about half a natural-log
unit at the waterfall.

5 Decoding gain
===============

5.1 Error rates
---------------

The gain was measured with the reference model by ``python3 -m model.ber``
on 2,800 frames at each of seven Es/N0 values from 7.0 to 7.4 dB, with
amplitude 20, ITERATIONS 5, METRIC_SHIFT 4 and seed 1. Every noisy frame
is decoded by both revisions, so the two error rates of a point come from
the same frames. Only the 1,024 information bits of a frame are counted.
The bit error rate intervals are 95% bootstrap intervals over frames, in
which the same frames are drawn for both revisions, and the frame error
rate intervals are 95% Wilson intervals. The decoding took 35.4 minutes
on 3 processes. The figures of this section come from that run and stand
in ``doc/ber_base_final.csv``, which names the command in its first line.

The information-bit error rates are listed below.

====== ======= ===================== ======= =====================
Es/N0  Base    Base interval         Final   Final interval
(dB)   BER                           BER
====== ======= ===================== ======= =====================
7.00   1.90e-2 1.75e-2 to 2.06e-2    1.83e-2 1.68e-2 to 1.99e-2
7.10   5.51e-3 4.72e-3 to 6.32e-3    5.67e-3 4.88e-3 to 6.49e-3
7.20   1.23e-3 9.28e-4 to 1.55e-3    1.32e-3 9.86e-4 to 1.67e-3
7.25   5.07e-4 3.29e-4 to 7.20e-4    5.91e-4 3.83e-4 to 8.41e-4
7.30   2.88e-4 1.55e-4 to 4.44e-4    2.23e-4 1.06e-4 to 3.59e-4
7.35   1.05e-4 3.59e-5 to 1.90e-4    7.46e-5 2.58e-5 to 1.38e-4
7.40   2.58e-5 6.63e-6 to 5.23e-5    3.17e-5 6.98e-6 to 6.63e-5
====== ======= ===================== ======= =====================

The frames with information-bit errors are counted below. The last two
columns count the frames that one revision decodes without error and the
other does not.

====== ========== ========== ========== ==========
Es/N0  Base       Final      Base alone Final alone
(dB)   FER        FER        wrong      wrong
====== ========== ========== ========== ==========
7.00   36.5%      36.0%      118        103
7.10   17.3%      16.0%      93         57
7.20   6.07%      6.00%      45         43
7.25   3.14%      3.29%      27         31
7.30   1.64%      1.50%      15         11
7.35   0.68%      0.68%      6          6
7.40   0.50%      0.39%      4          1
====== ========== ========== ========== ==========

5.2 Gain
--------

The Es/N0 at which a revision reaches a target error rate is interpolated
linearly in the logarithm of the rate between the last point at or above
the target and the next point. The gain is the base's value less the
final revision's, and its interval is the 95% percentile interval of the
same calculation over 4,000 resamples of the frames, drawn alike for both
revisions. The results are listed below.

============ ========= ===================== ==========================
Target       Gain (dB) Interval (dB)         Resamples without crossing
============ ========= ===================== ==========================
BER 1e-3     -0.006    -0.016 to 0.002       0
BER 1e-4     0.015     -0.008 to 0.039       2, left out
FER 1e-1     0.004     -0.002 to 0.011       0
============ ========= ===================== ==========================

The max-star gains 0.015 dB at a BER of 1e-4, with an interval of -0.008
to 0.039 dB. Every interval contains zero and ends below 0.04 dB, so the
run resolves no gain and excludes the 0.2 dB that the late change expects.
The largest paired difference is at 7.1 dB, where the final revision
fails 57 frames that the base decodes and the base fails 93 that the final
revision decodes. The frames that the final revision still fails carry
more bit errors (36 a frame against the base's 33), so the BER is
unchanged, and the gain at a frame error rate of 1e-1 is 0.004 dB. The
interval at 1e-4 rests on 19 failed frames of each revision at 7.35 dB.

5.3 Correction table check
--------------------------

The specification defines the subset metric of the base alone, as the
least pair sum (section Inner step quantities). The max-star is defined
by section 2 of this document and the log-sum that it approximates by
section 3.1, where one metric unit is worth lambda = Es/N0 / 10 natural-log
units at METRIC_SHIFT 4 and amplitude 20. The model's rule and the RTL
patch both apply a correction of one when the operands are at most one
apart and clamp the result at zero, as section 2.1 states. ``python3 -m
model.ber --table-check`` evaluates the exact correction ln(1 +
exp(-lambda d)) / lambda at the points of the run, and the results at
three of them are listed below.

============ ======= ====== ====== ====== ======
Es/N0 (dB)   lambda  C(0)   C(1)   C(2)   C(3)
============ ======= ====== ====== ====== ======
7.0          0.50    1.38   0.95   0.62   0.40
7.2          0.53    1.32   0.89   0.57   0.36
7.4          0.55    1.26   0.83   0.52   0.32
Rounded              1      1      1      0
Table                1      1      0      0
============ ======= ====== ====== ====== ======

C(0), C(1) and C(3) are the exact correction rounded to the nearest
integer at every point of the waterfall. C(2) is rounded short. The table
holds 0 where the exact value is 0.52 to 0.62 units, which rounds to 1.
This is the choice of section 3.2, and it is the table that the RTL and the
model implement. The same command compares S[c] less the least S of the
step with the exact log-sum of the same pair sums, over the first four
frames of each point. The mean absolute error falls from 0.37 units in
the base to 0.19 units in the final revision at 7.0 dB, and from 0.31 to
0.14 units at 7.4 dB. The max-star therefore halves the error of the
subset metrics at this scale, but the decoded information bits do not
show it, for the reasons given in section 4.

6 Hardware
==========

6.1 Subset tree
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

6.2 Schedule
------------

The frame time is unchanged. The top-level testbench measured a largest
frame time of 3,451 cycles at six iterations with four engines for both
revisions (``FIGURE frame_cycles``), and 6,901 cycles with two engines.

If a third stage is added, every inner pass takes one more cycle, because
the first step must enter the engine four cycles before its window slot
instead of three. The a-priori values then need a third delay register,
and the interface assertion on ``in_valid`` moves by one slot. Outer
passes do not use the tree. A frame therefore grows by ITERATIONS + 1
cycles with four engines (6 at six iterations) and by twice that with two
engines, which run every inner half in two passes. A trial with a third
stage measured 3,433 cycles.

6.3 Size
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

7 Verification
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
Paired error rates against the     Gain 0.015 dB at BER 1e-4, interval
base (section 5)                   -0.008 to 0.039 dB
================================== ==========================================

Layout, sign-off timing with parasitics, equivalence checking, coverage,
mutants and gate-level simulation have not been run on the final revision.
The decoding gain rests on the paired run of section 5, at one amplitude,
ITERATIONS 5 and METRIC_SHIFT 4.
