.. ===========================================================================
.. r29_compact_rows.rst : routability trials of the floorplan, R29 to R49
.. ===========================================================================

==============================================
R29 to R49: rows stacked in pairs with a strip
==============================================

1 Measure
=========

The layout tool forecasts, at placement, whether detailed routing will
succeed: it routes a copy of the placed design and reports the violations
that a first detailed pass leaves, the share of the die that asks for more
than the router fills with ease, and the tracks that are short where demand
passes 115%. This forecast replaces the adjusted global-route overflow of
R27 as the judge of a placement, because that overflow depends on the
layer adjustments chosen. On the placed database of R23 it forecast
142,717 violations among 127,560 nets, 18% of the die over what the router
fills with ease and 36,473 tracks short where demand passes 115%. The
forecast lines of the runs are kept in the tools' log excerpts.

Binned by place, the violations lie in the lane and edge channels, most
near the column of banks and the front-end channel, and hardly any in the
engine region. Spilled engine logic in the channels, with its wires to the
engine region, is the load (R27).

2 Trials
========

Each trial changed one thing on the netlist of R21 (A = 1,339,149 um2) and
ran synthesis through detailed placement with four threads; the forecast
took about three minutes more. R40 and later used the placer's seed 7
instead of its default, to measure how much a draw moves the forecast.

=== ================================================ ========== ====== =======
Run Change                                           Violations Die    Tracks
                                                                >100%  >115%
=== ================================================ ========== ====== =======
R23 Equal lane channels of about 104 um              142,717    18%    36,473
R29 Rows in pairs, 60 um channels, strip of 232 um   132,581    19%    34,008
R30 R29 at placement density 0.75                    153,699    17%    33,025
R31 R23 at placement density 0.75                    172,106    16%    40,468
R32 R23, each outer SISO held in its lane channel    326,153    25%    96,749
R33 R29 with every channel 40 um, strip of 273 um    107,210    17%    24,281
R34 R33 at placement density 0.70                    148,975    16%    29,804
R35 R29 with rows 0 and 2 turned to read south       145,212    16%    33,302
R36 R35 with 40 um channels                          152,813    18%    38,099
R37 R33, gaps 20 um, edge channels blocked           165,245    17%    39,611
R38 R33, edge channels blocked                       234,407    17%    44,914
R39 R37 with 30 um lane channels                     188,233    18%    45,714
R40 R33, seed 7                                      90,627     16%    16,670
R41 R40, front-end channel 60 um                     97,597     16%    20,610
R42 R40, lane channels 50 um                         95,402     17%    17,643
R43 R40, edge channels 60 um                         167,798    16%    31,147
R44 R40, edge channels 80 um                         196,951    18%    42,746
R45 R40, swelling capped at 0.85 instead of 0.68     84,422     15%    16,118
R46 R40 without timing weights                       144,485    17%    32,426
R47 R40, gaps 20 um                                  97,112     15%    25,580
R48 R33 in ``build/tdec``, the committed flow        107,210    17%    24,281
R49 R48 with a 50 um north edge channel              164,291    19%    44,848
=== ================================================ ========== ====== =======

R40 differs from R33 only by the seed and gives 15% fewer violations, so a
difference under about a fifth between two trials is noise. Outside that
band three results stand. Channels at their 40 um rule beat wider ones,
whether at the edges (R43, R44), between lanes or in front (R41, R42);
every square micrometre of channel fills with engine logic that then wires
back to the engine region. Blocking the edge channels (R37 to R39) or
holding a unit in its lane (R32) pushes that logic further away and is
worse. Higher density (R30, R31, R34) and placement without timing weights
(R46) are worse.

3 Result
========

R48 keeps R33's arrangement: rows in two pairs against the north and south
edges, every channel at 40 um, and the strip of 273 um between lanes 1 and
2. Its forecast has 25% fewer violations than R23, and a third fewer short
tracks. Its clock-tree stage and global route (R50) left 108,946 tracks
of overflow with 11.37 m of wire, against 127,027 in R25 with the same
adjustments. The design still does not route. The floorplan alone cannot bring the engine
logic into the room beside the macros: the free core is 2.58 mm2, the
channels that every macro edge needs take about a fifth of it, and the
engine logic of 1.3 mm2 is then over 70% of what is left. The next step is
to reduce the engine logic itself.

The floorplan check fails R48 on one item: the channel north of lane 0 is
at 77.1% in the final revision, because the check places the final
revision's growth of lane 0's subset tree in that 40 um channel. Widening
that channel to 50 um (R49) only drew more engine logic into it (77.2%) and
raised the forecast by half, so it was not kept.

4 Not checked
=============

The forecast is the layout tool's estimate from a first routing pass of a
copy, not a detailed route. Each trial ran once, at one seed, except R33
and R40. R29 to R47 and R49 ran in scratch copies of the flow, with the settings
above; only R48 is built by the committed scripts.
