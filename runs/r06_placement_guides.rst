.. ===========================================================================
.. r06_placement_guides.rst : ways to steer the placer that failed
.. ===========================================================================

==========================================
R06 to R08: steering the placer
==========================================

1 Cause
=======

In R04 and R05 the placer split each engine: the subset tree and window
buffer of an inner SISO went near the symbol memories' read pins, up to
2 mm west of the engine region, while its recursions and the outer SISO
stayed east. The decision packer, whose memory is at the east edge, went
to x = 326 um. Three ways to keep each engine together were tried on the
netlist of R05.

2 Trials
========

* R06 made one inclusive placement region a lane, the lane channel and the
  lane's part of the engine region, with the lane's engine and capture
  registers as its group. The placer placed each region on its own, so
  nets between regions lost their pull: WNS -36.893 ns and 460,461 tracks
  of overflow.
* R07 moved the extrinsic banks to the west column, so that the symbol
  read ports lie next to the engine region. The engines spread further,
  WNS -4.346 ns and 25,617 tracks of overflow.
* R08 started every cell at a random point in its unit's region of the
  plan (engine, lane channel, crossbar strip, control, output path) and let
  the placer go on from there. The placer gave up the start, the subset
  trees went to the west edge, and the overflow rose to 276,311 tracks.

3 Result
========

The three trials are compared below with R05, which had none of them.

===== ============================ ========= ========
Run   Trial                        WNS ns    Overflow
===== ============================ ========= ========
R05   none                         -3.346    7,386
R06   one region a lane            -36.893   460,461
R07   banks in the west column     -4.346    25,617
R08   cells seeded by unit         -3.566    276,311
===== ============================ ========= ========

All three were taken out again. The engines' spread was left to timing
repair, and the floorplan kept the plan's column order with the banks next
to the engine region.
