.. ===========================================================================
.. r10_region_budget.rst : region budget at placement, runs R09 to R20
.. ===========================================================================

==========================================
R09 to R20: the region budget
==========================================

1 Cause
=======

The plan's second review asked for every region below 70% in the final
revision, with the channels and the engine region budgeted apart. The
floorplan and scan check measures this on the placed design: the cells of
the netlist after scan replacement in each region, over the region's area
less macros and keep-out, plus the final revision's 8% of A added where the
subset trees stand. R09 failed it in lane 0, and the runs below moved the
failure around the engine region before R20 closed it.

2 Trials
========

The trials are listed below with the highest region of each.

===== ========================================= ================================
Run   Change                                    Highest region, final revision
===== ========================================= ================================
R09   timing repair at placement                72.2% lane 0 channel
R10   blockages only at the gap mouths          68.0% (gaps not yet checked)
R11   the same, gaps checked                    71.5% lane 3 gap 0
R12   gaps and mouths blocked                   72.0% lane 0 engine
R13   engine region capped at 62% density       detailed placement failed
R14   placement overflow 0.05                   71.9% lane 0 engine
R15   placement without timing weights          77.3% lane 3 engine
R16   target density 0.55                       72.6% lane 0 engine
R17   front-end channel 40 um                   70.8% lane 3 engine
R18   decoded-bit memory up to lane 1's edge    70.0% lane 3 engine
R20   swelling for routes capped at 0.68        68.0% lane 0 channel
===== ========================================= ================================

R11 showed that a subset tree placed in the gap between the symbol columns
would fill that gap past the limit in the final revision, so the gaps were
blocked again. R12 to R18 showed that the placer, not the floorplan, set
the engine region's load: it placed the inner SISOs of engines 0 and 1 in
lane 0 and those of engines 2 and 3 in lane 3, and the outer SISOs in the
middle lanes, so the engine regions of lanes 0 and 3 held 1.3 engines each.
R17 widened the engine region by narrowing the front-end channel to its 40
um rule, and R18 moved the decoded-bit memory 50 um up, which gave lane 2
room for its own inner SISO.

The placer's log showed the cause of the remaining excess: while it swelled
cells for routing, it raised its target density from 0.65 to 0.81
(excerpt R18 in ``tools/``), so bins in the engine region filled to 78%. R19
showed that dropping the routability switch changes nothing, since the
placer swells cells for routing regardless. R20 capped the swollen density
at 0.68.

3 Result
========

The regions of R20 are given below, from the check's report.

==================== ========= ========= =========
Region               Placed    Base      Final
==================== ========= ========= =========
front-end channel    58.7%     50.9%     54.5%
south channel        58.6%     50.7%     52.2%
lane 0 channel       61.4%     54.9%     68.0%
lane 0 engine        67.6%     62.3%     62.3%
lane 1 channel       55.3%     47.9%     58.6%
lane 1 engine        65.4%     59.0%     59.0%
lane 2 channel       55.7%     48.5%     60.7%
lane 2 engine        65.8%     59.5%     59.5%
lane 3 channel       55.4%     48.8%     60.7%
lane 3 engine        67.6%     62.3%     62.3%
==================== ========= ========= =========

Placed counts every cell, repair buffers and trees included. The gaps
between columns held under 2%. The cap cost 0.003 ns of setup slack
against R18 and raised the overflow from 2,294 to 5,579 tracks, which the
routing stage will have to show it can absorb. The lane channels carry most
of it (see the congestion picture of the floorplan document).
