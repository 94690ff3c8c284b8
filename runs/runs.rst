.. ===========================================================================
.. runs.rst : table of the layout runs
.. ===========================================================================

=======================
Mendota-TDEC runs
=======================

1 Runs
======

Every run below went from synthesis through detailed placement on the
lane floorplan at full size, with scan flip-flops, clock gates, 5% OCV and
0.28 ns of setup uncertainty at ss_100C_1v60, ideal clocks and placement
parasitics. Runs R01 to R10 used working copies of the RTL before its first
complete drop. R11 to R21 used the complete drop (31,466 flip-flops), and
R22 the same RTL with the final revision's patch. No run was routed, so no
run has a router DRC count. Overflow is the global router's count of
missing tracks, with congestion allowed. Hold is read with ideal clocks and
is left to repair after clock tree synthesis.

R24 to R26 start from the placed database of R23 and go through the clock
tree stage, with propagated clocks and timing repair at ss_100C_1v60 and
ff_n40C_1v95. Their hold figure is the worse of the two corners, and the
global route of R25 is timed with the router's estimates.

R27 measures the overflow of the placed database with the layer adjustments
of the global route stage. The placed database of R23 gives 83,728 tracks
that way, so R27's figure does not compare with the earlier placed rows.
R28 moves the extrinsic banks and is judged by the same measure.

R29 to R49 are judged by the layout tool's routability forecast at
placement, whose figures stand in ``r29_compact_rows.rst``; the overflow
column gives the adjusted global route of the placement report where its
log was kept. R29 to R47 and R49 ran in scratch copies of the flow and were not
kept, so some of their figures were not recorded (n/a).

R50 takes R48 through the clock tree, both routes, final timing and the
GDS merge; DRC is the router's count when it rested, and its timing uses
parasitics from the global routes, because extraction stopped on the
shorts. R51 to R53 are placement trials judged like R29 to R49.

R54 to R72 are trials in scratch copies of the committed flow, judged by
the global route after the clock tree (``r54_channel_and_strip_density.rst``);
their setup and hold figures are the global route's, hold the worse of the
slow and the fast corner, and their area is the placed cell area with
repair buffers. R58 and R70 went on through the detailed route, and their
DRC figure is the router's count when it rested (R58). R70 was stopped in
its second antenna round, with 20 to 60 violations left in each pass, once
R73 had begun to repeat it from the committed flow. R73 takes R70's
settings from the committed scripts of commit 70e142b to GDS; its timing
rests on global-route parasitics, because extraction stops on its six
remaining shorts.

The table below lists each run with its change and its results. Setup WNS
is after timing repair, where the flow had it.

==== =========================================== ====== ======= ====== ======= ======== ======= =========
Run  Change                                      Stage  WNS ns  TNS ns Hold ns Overflow DRC     Area um2
==== =========================================== ====== ======= ====== ======= ======== ======= =========
R01  First flow, trial RTL                       Placed -1.305  n/a    n/a     6,243    n/a     1,567,213
R02  Own reset and scan enable trees             Placed -0.961  -33.2  -0.570  2,987    n/a     1,552,904
R03  Synthesis late derate 1.10                  Placed -3.709  -330.7 -0.537  3,386    n/a     1,547,250
R04  Reset inputs untimed in synthesis           Placed -3.775  -509.1 -0.493  8,654    n/a     1,558,213
R05  No cell padding, density 0.65               Placed -3.346  -618.8 -0.433  7,386    n/a     1,507,516
R06  One placement region a lane                 Placed -36.893 -3,143 -0.516  460,461  n/a     1,556,888
R07  Extrinsic banks in the west column          Placed -4.346  -395.9 -0.512  25,617   n/a     1,520,936
R08  Cells seeded by unit before placement       Placed -3.566  -204.8 -0.449  276,311  n/a     1,624,206
R09  Timing repair before detailed placement     Placed +0.061  0      -0.484  10,510   n/a     1,505,265
R10  Only the gap mouths blocked                 Placed +0.065  0      -0.309  4,226    n/a     1,493,734
R11  R10 on the complete RTL, gaps checked       Placed +0.147  0      -0.511  6,130    n/a     1,494,262
R12  Gaps and mouths blocked                     Placed +0.109  0      +0.081  5,289    n/a     1,506,455
R13  Engine region capped at 62% density         Failed n/a     n/a    n/a     n/a      n/a     n/a
R14  Placement overflow 0.05                     Placed +0.143  0      +0.081  5,622    n/a     1,507,825
R15  Placement without timing weights            Placed +0.078  0      -0.465  4,996    n/a     1,511,352
R16  Target density 0.55                         Placed -1.283  -88.6  -0.486  5,525    n/a     1,498,008
R17  Front-end channel 40 um                     Placed +0.130  0      -0.531  3,829    n/a     1,494,468
R18  Decoded-bit memory centred on lane 1's edge Placed +0.184  0      -0.338  2,294    n/a     1,493,282
R19  Routability switch left out, same database  Placed +0.184  0      -0.338  2,294    n/a     1,493,282
R20  Swelling for routes capped at 0.68          Placed +0.181  0      -0.315  5,579    n/a     1,487,288
R21  R20 with the outline frozen, ``build/tdec`` Placed +0.181  0      -0.315  5,579    n/a     1,487,288
R22  R21 with the final revision's subset tree   Placed +0.065  0      -0.491  5,752    n/a     1,559,944
R23  R21 with scan_out gated by scan_en          Placed +0.093  0      -0.312  5,124    n/a     1,485,298
R24  Clock trees, SRAM write clocks on the root  CTS    -1.150  -96.9  +0.076  n/a      n/a     1,607,161
R25  SRAM clocks on the nearest free leaf        CTS    +0.029  0      +0.138  n/a      n/a     1,609,298
R25  R25 at global route, layers adjusted        Groute -2.581  -636.1 -0.448  127,027  n/a     n/a
R26  Tree evened out after the SRAM pins join    CTS    +0.074  0      +0.137  n/a      n/a     1,607,263
R27  Layer adjustments at global placement       Placed +0.157  0      -0.313  85,772   n/a     1,487,723
R28  Engine strip between column B and the banks Placed +0.191  0      -0.495  92,169   n/a     1,485,789
R29  Rows in pairs with a strip, 60 um channels  Placed +0.168  0      -0.559  86,575   n/a     1,485,767
R30  R29 at placement density 0.75               Placed +0.152  0      -0.562  79,178   n/a     1,479,010
R31  R23 at placement density 0.75               Placed +0.150  0      -0.478  86,097   n/a     1,481,022
R32  R23 with each outer SISO in its lane        Placed -1.624  -53.8  -0.231  153,799  n/a     1,491,788
R33  R29 with every channel 40 um                Placed +0.147  0      -0.525  72,489   n/a     1,486,820
R34  R33 at placement density 0.70               Placed +0.105  n/a    n/a     n/a      n/a     1,482,257
R35  R29 with rows 0 and 2 turned to read south  Placed +0.146  n/a    n/a     n/a      n/a     1,483,792
R36  R35 with 40 um channels                     Placed +0.140  0      -0.487  88,993   n/a     1,486,195
R37  R33, 20 um gaps, edge channels blocked      Placed +0.157  n/a    n/a     n/a      n/a     1,483,316
R38  R33 with the edge channels blocked          Placed +0.195  n/a    n/a     n/a      n/a     1,480,599
R39  R37 with 30 um lane channels                Placed +0.141  n/a    n/a     n/a      n/a     1,480,256
R40  R33 at the placer's seed 7                  Placed +0.192  0      -0.538  64,720   n/a     1,485,854
R41  R40 with a 60 um front-end channel          Placed n/a     n/a    n/a     n/a      n/a     n/a
R42  R40 with 50 um lane channels                Placed n/a     n/a    n/a     n/a      n/a     n/a
R43  R40 with 60 um edge channels                Placed n/a     n/a    n/a     n/a      n/a     n/a
R44  R40 with 80 um edge channels                Placed +0.151  n/a    n/a     n/a      n/a     n/a
R45  R40 with swelling capped at 0.85            Placed +0.177  0      -0.528  61,859   n/a     1,485,945
R46  R40 without timing weights                  Placed +0.159  n/a    n/a     n/a      n/a     n/a
R47  R40 with 20 um gaps                         Placed +0.206  n/a    n/a     n/a      n/a     n/a
R48  R33 in ``build/tdec``, committed flow       Placed +0.147  0      -0.525  72,489   n/a     1,486,820
R49  R48 with a 50 um north edge channel         Placed +0.137  0      -0.558  101,267  n/a     1,493,084
R50  R48 to GDS: tree, routes, final timing      GDS    -1.839  -248.0 -0.199  108,946  80,379  n/a
R51  Final revision's netlist on R48's floorplan Placed +0.060  0      -0.543  91,706   n/a     1,561,584
R52  R48 with AHB-Lite and scan pins placed      Placed +0.106  0      -0.590  85,376   n/a     1,489,552
R53  R52 with one window buffer an engine        Placed -1.363  -67.6  -0.549  93,337   n/a     1,359,202
R54  R50's netlist, met3 obstruction over SRAMs  Groute -1.877  n/a    -0.637  109,277  n/a     1,486,820
R55  R54, pin channels blocked, density 0.70     Groute -2.468  n/a    -2.187  97,310   n/a     1,477,374
R56  R54 with R53's shared window buffer         Groute -2.781  n/a    -0.625  120,880  n/a     1,354,726
R57  R56, pin channels blocked                   Groute -2.966  n/a    -0.299  110,798  n/a     1,344,378
R58  R54, pin channels blocked                   Route  -3.315  n/a    -0.136  87,975   62,670  1,474,769
R59  R58, engine 2 held in the strip             Groute -2.620  n/a    -0.911  98,097   n/a     1,475,783
R60  R59 with an exclusive region                Groute -3.781  n/a    -3.711  148,839  n/a     1,475,899
R61  R58 at the placer's seed 7                  Groute -2.948  n/a    -0.268  87,318   n/a     1,475,380
R62  R54 at the placer's seed 7                  Groute -2.178  n/a    -0.572  96,612   n/a     1,485,854
R63  R58, clock wires on met2 to met4            Groute -2.183  n/a    -0.753  86,493   n/a     1,474,291
R64  R58, shared buffer, registered index        Groute -3.714  n/a    -0.765  83,413   n/a     1,339,702
R65  R64, density 0.75 without swelling          Groute -2.578  n/a    -0.379  67,845   n/a     1,333,911
R66  R64 at the placer's seed 7                  Groute -2.783  n/a    -1.144  96,171   n/a     1,342,132
R67  R64, strip stripes of one third             Groute -2.761  n/a    -0.163  73,685   n/a     1,342,624
R68  R64, strip stripes of one half              Groute -1.984  n/a    -0.468  53,474   n/a     1,334,407
R69  R68, density 0.75 without swelling          Groute -4.586  n/a    -0.162  36,393   n/a     1,336,413
R70  R64, strip stripes of two thirds            Route  -2.714  n/a    -1.599  29,735   n/a     1,336,183
R71  R70, window buffers fenced                  Groute -3.197  n/a    -0.335  92,973   n/a     n/a
R72  R68, window buffers fenced                  Groute -3.122  n/a    -0.189  100,909  n/a     n/a
R73  R70's settings by the committed flow, GDS   GDS    -2.577  -266.6 -0.634  29,735   6       1,336,183
R76  R73's flow, outline of the area goal        Route  -2.574  n/a    n/a     33,341   1,763   n/a
R77  R76 at an aspect of 1.34                    Groute n/a     n/a    n/a     25,464   n/a     n/a
R78  R74's RTL, outline cut to the area goal     Groute -2.515  n/a    -0.728  77,705   n/a     1,267,786
R79  R78 on R73's outline                        Groute -2.138  -225.1 -1.240  24,687   n/a     1,268,001
R80  R78 on the 52% outline, 5.71 mm2            Groute -1.364  -105.6 -0.430  31,968   n/a     1,268,001
R81  R79, gate copies, core_clk pin on the east  Groute -1.362  n/a    n/a     26,642   n/a     1,268,001
R82  R79 with gate copies by the flow, routed    Route  -1.260  -18.3  -0.111  22,883   0       1,268,001
R84  R82, west column beside lanes 1 and 2       Route  -1.664  -59.8  +0.011  12,310   0       1,268,001
R85  Final revision on R82's floorplan           Groute -1.358  -97.5  -0.405  20,846   n/a     n/a
R86  R82's ECO with the guard, hold alone        Route  -1.260  -18.3  -0.111  n/a      0       1,268,001
R87c R82's route, routed repair, 8 rounds        Route  -0.453  -2.2   -0.120  n/a      n/a     1,268,001
R88a R87c with clock leaf edits first            Route  -1.191  -7.4   -0.479  n/a      n/a     1,268,001
R88  R82's route, ECO stage of commit ccd5b8e    Final  -0.452  -2.1   -0.068  n/a      0       1,268,001
R89  Final revision, R85's routes and ECO        Final  -0.260  n/a    -0.053  20,846   1       n/a
R90  Clean checkout of 35620e0, as R88           Final  -0.452  -2.1   -0.068  n/a      0       1,268,001
R91  R90's route, clock leaves sized, ECO        Final  -1.143  -5.9   -0.197  n/a      0       1,268,001
R92  CI of b04855b, through global route         Groute -0.795  -39.4  -0.353  22,883   n/a     1,268,001
R93  R90's route, ECO under the sign-off aim     Final  -0.417  -13.1  -0.190  n/a      0       1,268,001
R93a R90's ECO, delay cells at hold ends         Route  n/a     n/a    +0.182  n/a      8,747   1,268,001
R94a R90's placement, builder takes SRAM pins    Groute -1.401  -90.5  -0.914  24,172   n/a     1,268,001
R94b R94's tree, repair on the global routes     Groute -6.857  -178.3 -0.915  n/a      n/a     1,268,001
R94  SRAM clock pins on own buffers, ECO         ECO    -1.602  -30.2  -0.164  22,620   1       1,268,001
R95  R90's flow rebuilt, ECO with diode rounds   Final  -0.417  -13.1  -0.190  22,883   0       1,268,001
R95a R95's route, ECO with scan_mode free        ECO    -1.278  n/a    -0.208  n/a      n/a     1,268,001
R95b Test ports free in the tree stage's repair  Groute -1.365  -61.4  -0.095  24,548   n/a     1,268,001
R95c R95b, tree sink slew limit 0.25 ns          Groute -1.819  -374.9 -0.845  22,180   n/a     1,268,001
R95d R95b, greatest length on clock nets         Groute -1.360  -61.4  -0.101  24,548   n/a     1,268,001
R95f R95b without the trunks' rule               Groute -0.480  -9.7   -0.223  26,478   n/a     1,268,001
R95g R95f, front-end column 60 um                Groute -1.471  -113.2 -0.915  46,439   n/a     n/a
R95h R95 without the trunks' rule                Groute -0.711  -9.1   -0.209  25,296   n/a     1,268,001
R96  Final revision routed on R95's flow         Route  n/a     n/a    n/a     n/a      19      n/a
R97  Mended crossings, base from synthesis       Final  +0.027  0.0    -0.030  19,192   0       1,270,184
R98  Final revision on R97's placed DEF          Final  -1.117  -38.5  -0.030  20,919   2       n/a
R99  Busy flag mended, flow of dc4621e           Groute -1.258  -101.1 -0.471  18,927   n/a     n/a
R100 R99, read clocks on the nearest leaf        ECO    -0.634  n/a    -0.286  n/a      0       n/a
R101 Final revision, as R100                     ECO    -1.777  -97.7  -0.251  18,497   5       n/a
R102 R101, limit repair on routes, margin        Groute -2.139  -175.3 -0.234  18,663   n/a     n/a
R103 R101 with the keep-out margin               Groute -1.337  -132.8 -0.153  n/a      n/a     n/a
R104 As R99, through detailed route              Route  n/a     n/a    n/a     18,927   5,315   n/a
R105 Final revision, R99's tree, margin          Groute -2.123  -132.9 -0.777  18,871   n/a     n/a
R106 R97's routed base, busy flag by ECO         Final  +0.026  0.0    -0.030  n/a      0       1,270,184
R107 R98's routed final, busy flag by ECO        Final  -1.117  -38.5  -0.030  n/a      2       n/a
R108 R97's routed base, layout ECO               Final  +0.014  0.0    -0.035  n/a      0       1,270,184
R109 R98's routed final, layout and hold ECO     Final  -0.112  -1.9   -0.034  n/a      0       n/a
R110 Base from synthesis, limits, hold stages    Final  +0.020  0.0    -0.008  7,476    0       n/a
R111 Final revision on R110's placed DEF         Final  -0.699  -31.3  -0.593  11,227   74      n/a
R112 Trial a: all pins fixed at the grid stage   ECO    -1.297  -59.7  -0.162  12,014   n/a     n/a
R112 Base, tree buffers kept, pins frozen        Final  +0.017  0.0    -0.029  12,445   0       n/a
R113 Final revision, same changes (unfinished)   ECO    -1.474  -76.5  -0.183  18,185   74      n/a
==== =========================================== ====== ======= ====== ======= ======== ======= =========

The floorplan and scan check gave the results below for the runs in which
it ran. The region figure is the highest final-revision utilization of any
region.

====== ======================================================= ==========================
Run    Check                                                   Highest region
====== ======================================================= ==========================
R09    24 passed, region budget failed                         72.2% lane 0 channel
R10    25 passed (gap regions not yet checked)                 68.0%
R11    24 passed, region budget failed                         71.5% lane 3 gap 0
R12    24 passed, region budget failed                         72.0% lane 0 engine
R14    22 passed, region budget and chain trace failed         71.9% lane 0 engine
R15    24 passed, region budget failed                         77.3% lane 3 engine
R16    24 passed, region budget failed                         72.6% lane 0 engine
R17    24 passed, region budget failed                         70.8% lane 3 engine
R18    24 passed, region budget failed                         70.0% lane 3 engine
R20    25 passed                                               68.0% lane 0 channel
R21    25 passed; early sign-off PARTIAL with nothing failed   68.0% lane 0 channel
R22    23 passed; utilization 54.6% and the FE channel fail    64.4% lane 0 engine, base
R23    25 passed; scan-shift and four-state checks passed      68.0% lane 0 channel
R27    25 passed                                               67.6% lane 0 channel
R28    25 passed                                               68.4% lane 0 channel
====== ======================================================= ==========================

R14's chain failure was a fault of the check, which did not yet follow the
kit's ``bufbuf`` buffers that repair had put on a scan path. R22 is the
final revision's own netlist, so its region figure is its placed base and
the check's added growth does not apply.

2 Records
=========

The runs that decided something have records of their own:

* ``r01_reset_trees.rst``: R01 and R02, the reset and scan enable trees.
* ``r03_synthesis_settings.rst``: R02 to R05, the settings of synthesis.
* ``r06_placement_guides.rst``: R06 to R08, three ways to steer the placer
  that failed.
* ``r09_timing_repair.rst``: R09, timing repair at placement.
* ``r10_region_budget.rst``: R09 to R20, the region budget.
* ``r21_outline.rst``: R21, the outline, the first complete run and its
  stage times.
* ``r22_final_revision.rst``: R22, the final revision on the base outline.
* ``r23_scan_out_gate.rst``: R23, the gate that holds ``scan_out`` low.
* ``r24_clock_tree.rst``: R24 to R26, the clock trees, the SRAM clock pins
  and the first global route.
* ``r27_channel_congestion.rst``: R27, the cause of the overflow in the
  lane channels and a change of placement that was not kept.
* ``r28_macro_arrangement.rst``: R28, the extrinsic banks moved east to
  open an engine strip, which was not kept.
* ``r29_compact_rows.rst``: R29 to R49, the routability forecast of
  floorplan trials and the arrangement of rows in pairs with a strip.
* ``r50_first_routed_pass.rst``: R50, the first pass to GDS and its whole
  sign-off run, with ``r50_signoff_excerpt.txt`` written from the run's
  report by ``signoff_excerpt.py``.
* ``r51_trials_after_review.rst``: R51 to R53, the final revision on the
  new floorplan, the pin placement of the floorplan review, and one window
  buffer shared by the two SISOs of an engine (its first RTL change is
  kept as ``r53_shared_window_buffer.patch``; the RTL took it with a
  registered index in commit f38a244).
* ``r54_channel_and_strip_density.rst``: R54 to R73, the pin channels kept
  free of cells, the strip thinned by blockage stripes, the met3
  obstruction over the SRAMs, and the first layout that routes to a few
  violations, with its whole sign-off run in ``r73_signoff_excerpt.txt``
  (written by ``signoff_excerpt.py``) and the figures it recorded in
  ``signoff.csv``.
* ``r74_registered_hops.rst``: the RTL of R74, with the long hops
  registered and a reset stage in each engine.
* ``r79_outline_and_clock.rst``: R76 to R81, the outline trials at the
  die area goal, the return to R73's outline, and the clock trials with
  copied clock gates and an east clock pin.
* ``r82_gate_copies_and_routing.rst``: R82 to R86, clock gate copies in
  the flow with the equivalence fold, the first routes of the R74 RTL,
  the ECO stage's guard and a hold-only round (R86), the west column
  trial and the first final revision layout, with R82's whole sign-off run in
  ``r82_signoff_excerpt.txt``.
* ``r87_routed_repair.rst``: R87 to R89, the gap between the flow's
  extraction and sign-off's, the routed repair trials on R82's route, the
  clock leaf trial, the ECO stage of R88 with its whole sign-off run in
  ``r88_signoff_excerpt.txt``, and the final revision routed and repaired
  (R89), with the DEF comparison of the two in ``r89_compare_def.txt``.
* ``r91_clock_leaf_sizing.rst``: R90, the base rebuilt from a clean
  checkout by the continuous-integration run, and R91, a trial that sized
  the long clock leaves' drivers and let the limit repair buffer the nets
  behind scan_mode before the routed repair (not adopted).
* ``r94_sram_clock_buffers.rst``: R92, the continuous-integration run
  without detailed routing; R93, the ECO stage under the layout tool's
  sign-off aim, with sign-off's slack, electrical and clock checks on it,
  and a trial of delay cells at the last hold ends (R93a); R94, the SRAM
  clock pins on clock buffers of their own, with the trials beside it.
* ``r95_antenna_pins_and_tree_trials.rst``: R95, the base rebuilt on a new
  machine and taken through the ECO stage with diode rounds by OpenROAD's
  antenna check, with sign-off's routing, antenna, slack, electrical and
  clock checks on it in ``r95_signoff_excerpt.txt``; R95a, scan_mode free
  in the ECO stage; R95b to R95h, trials at the tree stage judged at
  global route; R96, the final revision's route on the same flow.
* ``r97_reset_crossings_and_end_feeds.rst``: R97 and R98, both revisions
  laid out from synthesis on the RTL with beat 0 gated by the CTRL value it
  samples and the crossings and counts made safe against a reset of
  either domain, with the base's whole sign-off run in
  ``r97_signoff_excerpt.txt``, the final revision's in
  ``r98_signoff_excerpt.txt``, the static drop with feeds at the strap
  ends, and the DEF comparison of the two in ``r98_compare_def.txt``.
* ``r99_busy_flag_and_layout_trials.rst``: R99 to R107, the busy flag's
  mend and its test, the trials of the tree stage (read clocks on the
  nearest leaf), of repair on the global routes and of a cell margin at
  the keep-out, the base's route on the new netlist that did not close,
  and the change made as an ECO on R97's and R98's routed databases (R106,
  R107), with their whole sign-off runs in ``r106_signoff_excerpt.txt`` and
  ``r107_signoff_excerpt.txt`` and the DEF comparison in
  ``r107_compare_def.txt``.
* ``r108_layout_eco.rst``: R108 and R109, both revisions' routed databases
  of R97 and R98 through one ECO stage for the busy term, the limits and
  setup, with the trials R108a to R109f, their whole sign-off runs in
  ``r108_signoff_excerpt.txt`` and ``r109_signoff_excerpt.txt`` and the DEF
  comparison in ``r109_compare_def.txt``.
* ``r110_layout_from_synthesis.rst``: R110 and R111, both revisions laid
  out from synthesis by the flow with the limits and hold stages, with
  their whole sign-off runs in ``r110_signoff_excerpt.txt`` and
  ``r111_signoff_excerpt.txt`` and the DEF comparison in
  ``r111_compare_def.txt``.
* ``r112_tree_buffers_and_frozen_pins.rst``: R112a, R112 and R113, the
  layouts with the scan enable and reset trees' buffers kept through
  placement, every pin at its frozen place and the diode rounds of the
  limits and hold stages before the fill, with the base's whole sign-off
  run in ``r112_signoff_excerpt.txt``; R113 did not finish.
