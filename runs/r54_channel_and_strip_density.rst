.. ===========================================================================
.. r54_channel_and_strip_density.rst : channel blockages and strip density
.. ===========================================================================

===================================================
R54 to R70: pin channels kept free, strip thinned
===================================================

1 Cause
=======

R50 did not route. Its global route after the clock tree left 108,946
tracks of overflow, and the router rested at 80,379 violations. Binned by
place, the overflow of R50 lies almost entirely west of the engine region:
in the 40 um channels along the macro rows (ch01 11,784, ch23 9,386, the
south edge channel 13,040 tracks), in the strip between lanes 1 and 2
(19,747) and in the front-end channel. The engine region, at 65 to 67% of
cell area, had 2,829 tracks of the 108,946.

The cells in those channels are engine logic that the placer spread there:
window buffer flip-flops of engines 1 to 3, subset trees and repair buffers,
about 37,000 um2 a channel. Their wires run the length of the channel to
the engine region and take the tracks that the macros' read and write
buses need. The layout tool's routability forecast, which judged R29 to
R53, ranks the opposite way: it scored every blocked-channel trial worse
than the open one (R55 250,708 against R54 107,344), while the global route
after the clock tree and the router itself scored them better. From R54 on
a trial is judged by the global route after the clock tree, with the flow's
layer adjustments, and the best ones by the router.

2 Trials
========

Every trial ran the committed flow in a scratch worktree from synthesis or
from the synthesized netlist through the global route, with four threads.
Each has the met3 obstruction over the macros of section 3. The changes
are named below by their settings.

* Blocked: soft placement blockages over the four channels along the rows
  (north edge, lanes 0 and 1, lanes 2 and 3, south edge), from the west
  column to the engine region. The strip and the front-end channel stay
  open.
* Shared buffer: the RTL of ``r53_shared_window_buffer.patch`` (R56, R57),
  or the same with the engine's registered buffer index (R64 on).
* Stripes: soft blockage stripes across the strip, of the given share of a
  30 um pitch.
* Fenced: each engine's window buffer entries and clock gates held in a
  square of 340 um in the engine region beside its lane.

The results are given below. Overflow is the global route's, summed over
met1 to met4. Setup is the global route's at ss_100C_1v60 and hold the
worse of ss_100C_1v60 and ff_n40C_1v95, on its own parasitics.

=== ========================================== ========= ======= ======= =========
Run Change                                     Overflow  Setup   Hold    A um2
=== ========================================== ========= ======= ======= =========
R54 met3 obstruction only                      109,277   -1.877  -0.637  1,339,149
R55 R54, blocked, density 0.70                 97,310    -2.468  -2.187  1,339,149
R56 R54, shared buffer                         120,880   -2.781  -0.625  1,210,672
R57 R56, blocked                               110,798   -2.966  -0.299  1,210,672
R58 R54, blocked                               87,975    -3.315  -0.136  1,339,149
R59 R58, engine 2 held in the strip            98,097    -2.620  -0.911  1,339,149
R60 R59 with an exclusive region               148,839   -3.781  -3.711  1,339,149
R61 R58 at the placer's seed 7                 87,318    -2.948  -0.268  1,339,149
R62 R54 at the placer's seed 7                 96,612    -2.178  -0.572  1,339,149
R63 R58 with clock wires on met2 to met4       86,493    -2.183  -0.753  1,339,149
R64 R58, shared buffer with registered index   83,413    -3.714  -0.765  1,208,434
R65 R64 at density 0.75, no swelling           67,845    -2.578  -0.379  1,208,434
R66 R64 at the placer's seed 7                 96,171    -2.783  -1.144  1,208,434
R67 R64, stripes of one third                  73,685    -2.761  -0.163  1,208,434
R68 R64, stripes of one half                   53,474    -1.984  -0.468  1,208,434
R69 R68 at density 0.75, no swelling           36,393    -4.586  -0.162  1,208,434
R70 R64, stripes of two thirds                 29,735    -2.714  -1.599  1,208,434
R71 R70, window buffers fenced                 92,973    -3.197  -0.335  1,208,434
R72 R68, window buffers fenced                 100,909   -3.122  -0.189  1,208,434
=== ========================================== ========= ======= ======= =========

Pairs at two seeds (R58 and R61 against R54 and R62) put the gain of the
blocked channels at 10 to 20%, against a spread of about 15% between seeds
(R64 and R66). With the channels blocked the engine logic moves into the
strip, which then holds most of the overflow (R58: 54,000 tracks along the
strip, 2,900 in the engine region): its cells are mostly window buffers of
engines 1 and 2, spread over the whole 1,926 um length of the strip, whose
write and read buses run back to the engine region. Holding engine 2 in
the strip (R59, R60) gave the strip a whole engine but spread it as thinly
and added traffic across lane 2's row, and an exclusive region moved every
later buffer out of it (hold -1.483 ns). Clock wires on met2 made no
difference that the seeds can show.

Thinning the strip works. Each step of stripes moves strip logic into the
engine region and takes the overflow down: one third 73,685, one half
53,474, two thirds 29,735. The engine region holds it up to 77% of cell
area in R70 and stays nearly free of overflow, because its wires are short.
The shared window buffer takes 131,000 um2 out of A and leaves that room to
the engine region.

The strip's logic is spread by the placer, and so are the window buffers
in it. At R68's global route 14 of the 15 worst paths run from an engine's
buffer index register through the read mux to ``backward_branch`` (engine
1, -1.685 ns, of which 0.99 ns is clock skew and the rest five repeater
stages to entries up to 1,890 um away), and in R70 engine 2's index misses
by up to 2.635 ns into the outer SISO's ``back_difference``. R71 and R72
held each engine's buffer entries in a fenced square of 340 um beside its
lane. The rest of the engine then split between the square and the strip:
placement missed by 0.343 ns (R71) and 2.050 ns (R72) after repair on the
same path, and the overflow tripled (92,973 against R70's 29,735). The
fences were not kept. The read path stays open on the routed timing.

3 Obstruction over the macros
=============================

The macros' LEF obstructs met3 over 97% of each array and leaves about
9,000 um2 of gaps more than 2.2 um inside the edge, where the router of R50
ran 2,062 met3 wires that LVS found touching the macros' own met3. The
floorplan now adds a met3 obstruction over each macro, 2.2 um inside its
edges, beyond the reach of its pins (1.06 um). The global route of R54
(109,277 tracks) is within 0.3% of R50's on the same netlist, so the
obstruction costs no measurable routing room.

4 Router
========

R70 went on through the detailed route with eight threads. The router's
violations fell at each iteration of its first start: 180,449, 146,591,
77,680, 41,558, 29,123, 7,564, 1,921 and 543 by the sixteenth, where R50's
best had been about 80,000. Its antenna rounds then left 20 to 60
violations in each pass, and it was stopped in the second of them. R58, with the channels blocked but the strip
open, rested at 62,670 (best 50,129). The committed flow of R70's settings
is run R73 (``runs.rst``).

5 Whole sign-off run of R73
===========================

``signoff run signoff/tdec.toml --record`` ran on R73's files with six
cores in 75 minutes, while CI shared the machine. Its extraction ran, so
timing, power and drop were judged for the first time. The results are
given below; ``r73_signoff_excerpt.txt`` keeps every failing item, and
``signoff.csv`` the recorded figures.

============ ========== ===================================================
Check        Result     Figure
============ ========== ===================================================
routing      Open       6 shorts of edge pins to VSS (routed-drc)
antenna      Open       3 nets, worst 3,988 against 400 at an SRAM pin
drc          Open       23 npc.2, 1 m3.7
lvs          Open       1 short, VSS with hrdata[26] and hrdata[27]
slack        Open       setup -1.817 ns, hold -1.321 ns at ss, recovery
                        -0.957 ns at ss, removal -0.910 ns in shift
clocks       Open       core_clk slew 454 ps at tt on 104 pins
electrical   Open       scan enable tree slew 6.976 ns at ss, 1,590 pins
power, ir    Pass       256.7 mW, drop 0.05% with supplies at every pin
Others       Pass       lock, design, size, structure, bench, coverage,
                        mutants, gatesim, equiv, rtl, crossings, grid,
                        placement, macros, goals
============ ========== ===================================================

The verdict was SIGNOFF FAIL, because eight rows that the pending list
kept from R50 no longer failed (power, ir, corners, parasitics, sdc,
constrained, exceptions, record). They were removed after the run, and the
run was not repeated. The setup miss moved from the window buffer read
path of the flow's estimate to the symbol capture registers of lane 3,
whose data cross the die to engine 3's subset tree, and the hold misses
sit on engine 2's window buffer entries, whose write data come from the
strip. The drop figure is fed at every met5 pin shape and shows little
until chip supply points are given.

6 Not checked
=============

Each trial ran once except where a seed pair is named. The global-route
timing of the trials is on estimates through congested routes and is not
compared between them.
