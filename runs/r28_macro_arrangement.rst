.. ===========================================================================
.. r28_macro_arrangement.rst : engine strip beside the bank column, run R28
.. ===========================================================================

==============================================
R28: an engine strip beside the bank column
==============================================

1 Arrangement
=============

Each engine reads the two symbol memories of its lane and, through the
crossbar, all four extrinsic banks. In R23 the engine regions lie east of
the bank column, so engine logic that does not fit there spills west into
the lane channels, across the bank column and column B. R28 moved the bank
column east until it stands one pin channel (60 um) west of the decoded-bit
memory. This opens a strip of 230.46 um between column B and the banks. The
strip lies at the east end of every lane channel, into which the symbol
memories' read data leave, and along the write side of the banks, so the
crossbar can run along it on the vertical layers. The outline, the
symbol columns, the rows, the decoded-bit memory and every orientation stay
as in R23.

The change is in the floorplan script alone. The bank column is placed from
the position of the decoded-bit memory instead of following column B. The
macro positions that changed are given below. Every other macro stands as
in the Mendota-TDEC floorplan, section 3.2.

============================ ============= =============
Macro                        R23 x0, x1 um R28 x0, x1 um
============================ ============= =============
``g_lane[0..3].u_ext_mem``   1,526.74      1,696.94
                             2,006.52      2,176.72
============================ ============= =============

The floorplan report gave the channels below for R28, each against its
rule.

====================== ========== ==========
Channel                Width um   Least um
====================== ========== ==========
Column B and banks     230.46     60
Banks and decoded bits 60.26      60
Column A and column B  60.26      60
====================== ========== ==========

2 Result
========

The run went from synthesis through ``make place`` and ``make
check-floorplan`` in a build folder of its own. The placed database was
then routed with the layer adjustments of the global route stage (0.45,
0.35, 0.10 and 0.10 on met1 to met4), as in R27. The unchanged scripts were
run the same way beside it and gave the R23 figures below exactly, both
from ``make place`` and from this measure.

=============================== ==================== ====================
Figure                          R23                  R28
=============================== ==================== ====================
Setup WNS before repair         -2.224 ns            -1.798 ns
Setup WNS                       +0.093 ns            +0.191 ns
Setup TNS                       0                    0
Hold WNS, ideal clocks          -0.312 ns            -0.495 ns
Cell area                       1,485,298 um2        1,485,789 um2
Overflow, placement report      5,124                9,088
Overflow, met1                  55,619               57,230
Overflow, met2                  10,820               14,193
Overflow, met3                  13,997               15,911
Overflow, met4                  3,292                4,835
Overflow, total                 83,728               92,169
Tightest gcell                  232%                 499%
Floorplan and scan check        25 passed            25 passed
Highest region, final revision  68.0% lane 0 channel 68.4% lane 0 channel
=============================== ==================== ====================

The router's summary for R28::

    met1            367496        285044           77.56%            11 /  0 / 57230
    Total          1727457       1073014           62.12%            17 / 18 / 92169
    [INFO GRT-9011] Tightest area (2235.6, 883.2) (2263.2, 910.8) um: 499% of what detailed routing can fill; 17.1% of the die is above 100%.

Setup improved by 0.098 ns, with the worst path still in the inner SISO of
engine 0 (``forward_branch[21]`` to ``alpha[71]``). The overflow rose by
10%. The tightest gcell moved from the lower end of column B in lane 3 to
the southwest corner of the decoded-bit memory, where the channel to the
banks is now 60 um wide.

The gcells of the congestion reports were summed by area, as in R27. In
each run the strip is the space between column B and the banks (60 um wide
in R23), and the east engine region starts at the east edge of the banks.
The sums are given below.

=============================== ========= =========
Area                            R23       R28
=============================== ========= =========
Lane channels over columns A, B 32,367    37,289
Lane channels over the banks    25,256    20,313
Front-end channel               6,030     7,430
East engine region              3,529     6,345
Over the banks                  4,996     5,557
Strip beside column B           2,381     2,185
Over columns A and B            1,930     2,141
Horizontal                      62,377    62,232
Vertical                        14,112    19,028
Listed in the report            76,489    81,260
=============================== ========= =========

Horizontal overflow did not change. It moved from the channels over the
banks, which became shorter, to the channels over the symbol columns. The
strip itself carries little overflow. Vertical overflow rose by 4,916
tracks, and the east engine region, which holds the new tightest gcell,
nearly doubled its share.

3 Diagnosis
===========

The cell area placed west of the east edge of column B (x = 1,466.48 um,
taps included) was 442,863 um2 in R23 and 438,936 um2 in R28. The spill
into the channels over the symbol columns is therefore the same, and it is
set by area, not by where the banks stand. East of column B the core holds
1,290.30 x 2,121.60 um, of which the four banks, the decoded-bit memory and
the keep-out take 993,563 um2. That leaves 1,743,938 um2 in both
arrangements. At the placer's density of 0.68 this takes about 1.19 mm2 of
the 1.49 mm2 of cells, and the remaining 0.3 mm2 or more must go west of
column B whatever the order of the macros to the east.

The strip was filled about as densely as the engine regions. Layout cells
cover 49% of its area at row height, which is about 66% of the 170 um that
the soft blockage at the mouths of column B leaves open. It took engine
logic that would otherwise sit east of the banks. The engines now lie on
both sides of the bank column, so their own nets must cross it in the lane
channels. The tightest gcell lies at the southwest corner of the decoded-bit
memory, in the 60 um channel between that memory and the bank of lane 2,
which was 230 um wide in R23.

The two other arrangements considered do not fit this outline. Columns with
vertical channels need the symbol memories side by side in a row, and four
of them take 4 x 683.10 um plus three pin channels, 2,912 um, against a core
width of 2,756.78 um. Turning the memories is ruled out, because a turned
SRAM's supply pins on met4 run along the met5 straps (Mendota-TDEC
floorplan, section 3.1). Wider lane channels need fewer symbol rows. Three
rows of three symbol memories reach 2,209.30 um from the west edge, and a
bank column with its pin channel and edge channel (580 um) no longer fits
east of them. No second arrangement was therefore run.

4 Recommendation
================

The arrangement of R28 is not kept, and the floorplan script stands as in
R23. At the frozen outline and 52% utilization, every arrangement that keeps
the symbol memories in two columns of four rows at the west edge leaves the
same free area east of column B, so a move of the banks or of the
decoded-bit memory within the east part cannot reduce the spill. The
overflow can only be reduced by more area east of column B (a lower
utilization or a different outline, both fixed by the specification), by
fewer cells in the engines, or by a placement that keeps the spilled logic
next to its engine, as section 5 of "R27: congestion in the lane channels"
describes. The gain of 0.098 ns in setup does not make up for the added
overflow, since the global route of R25 already missed setup by 2.581 ns
with 127,027 tracks of overflow.

5 Not checked
=============

The region and cell sums of sections 2 and 3 come from scripts in the run's
build folder, which are not part of the flow. The sums cover only the gcells
that the congestion reports list. The floorplan and scan check was not run
again on the R23 scripts. R28 was not taken through the clock stage, global
route with a clock tree, or detailed routing, and no timing was read with
routed parasitics. Early sign-off was not run. The case against the other
arrangements in section 3 rests on dimensions and on the placer's density of
0.68, not on runs of them. A congestion picture (``r28_congestion.png``) was
made with the project's picture script in the run's build folder and is not
committed.
