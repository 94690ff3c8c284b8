.. ===========================================================================
.. README.rst : final revision, patch and frozen-floorplan build
.. ===========================================================================

==========================================
Mendota-TDEC final-revision patch
==========================================

1 Patch
=======

``subset_maxstar.patch`` turns the base RTL into the final revision. It
changes ``rtl/tdec_subset_tree.sv`` alone: each level of the subset tree
forms a max-star beside the plain minimum that steers the best-point
index. The tree keeps its two register stages, so the engine latency, the
frame time and every other module stay as in the base. The subset metric
is defined in the document Mendota-TDEC final revision, section Subset
metric.

The patch is applied to a copy of the repository, never to the base RTL.
Make applies it with ``patch -p1 --fuzz=0``, so a patch that no longer
applies exactly stops the build.

2 Expected words
================

The committed test cases hold base-revision words. The model writes the
same cases with final-revision words into a folder of the build::

    python3 -m model.maxstar --output DIR [CASE ...]

The testbench of the copy then reads them from the copy's ``tests/cases``.
Of the committed cases only ``noisy`` decodes to other words in the final
revision (written by make, section 3). The other cases decode alike in
both revisions, so a bit-exact check of the final RTL also needs frames at
a lower Es/N0. The checks of section 5 replaced the workload and noisy
cases with six and three frames at 7.0 dB from seeds 1,700 and 1,800,
written in the copy's root::

    python3 -m model.maxstar --output tests/cases
    python3 -c 'from pathlib import Path; from model.maxstar import write_case; \
        write_case(Path("tests/cases"), "workload", 1700, 20, 7.0, [(5, 4)] * 6); \
        write_case(Path("tests/cases"), "noisy", 1800, 20, 7.0, [(5, 4)] * 3)'

3 Build
=======

``make final-revision`` builds the final revision from the base build
(``FINAL_BASE``, by default ``build/tdec``), whose placed database it first
brings up to date. It then runs the steps below, each a second make with
``BUILD`` set to the final build, so that the base's own rules and stamps
do the work.

* The sources (``rtl``, ``tb``, ``tests``, ``models``, ``designs``,
  ``constraints``, ``model``, and ``doc``, ``flow`` and ``signoff``, which
  the design description and the sign-off configuration name) are copied to
  ``build/tdec_final/src``, the patch is applied there, and the model writes
  the final-revision words into the copy's ``tests/cases``.
* Synthesis runs on the copy's RTL with the base's synthesis rule and
  settings, into ``build/tdec_final/src/build/tdec/synth``.
* The floorplan stage ``flow/tdec/frozen_floorplan.tcl`` puts the final
  netlist on the base's floorplan (section 4).
* The base's stages follow from scan replacement on: scan, grid, global
  placement, stitching, detailed placement, clock tree, global route,
  detailed route, final and GDS. ``FINAL_STAGES`` (default ``final gds``)
  names the last targets, and may add checks such as ``check-floorplan``.

The layout build lies inside the copy, as a checkout's build does, so the
copy is a complete project for the final revision. Each stage is redone
only when the content of its inputs changes. The base's rule for
``floorplan.odb`` would run the base's floorplan script, so the final
build's stages must be run through ``make final-revision`` only.

``make final-function`` runs ``signoff validate`` and the lock check of
``signoff/tdec_final.toml`` from the repository, and its design and bench
checks from the root of the copy, because the testbench reads its cases
from ``tests/cases`` under the root it runs in.

4 Frozen floorplan
==================

The outline, the pins and the SRAM positions were sized at RTL freeze for
the final revision and are frozen. The floorplan stage reads the base's
placed DEF and keeps the items below.

============================ ==================================================
Item                         Taken from the base
============================ ==================================================
Die, core, rows and tracks   As read, rows cut at the keep-out and the macros
Macros                       Position, orientation and FIRM status
Signal pins                  Layer, shape and position, fixed
Blockages and obstructions   Keep-out, channel mouths, strip and met3 over
                             the SRAMs
Well taps                    Name, cell, position and orientation
============================ ==================================================

The base's standard cells and nets are left out, and the grid is built
again by the base's grid stage after scan replacement, on the same rows
and macros. Fixed pins are left alone by the grid stage's pin placement.
The base's floorplan script is not run, because it derives the outline
from the netlist's cell area.

``make compare-def`` compares the final revision's DEF with the base's
(``COMPARE_STAGE``, default ``final``) and writes
``reports/compare_def.txt`` in the final build. It fails unless die,
core, every pin's direction, layer and shape, and every macro's position
and orientation are identical. ``make compare-def-fault`` moves dec_valid's
pin by 10 um and mirrors the decoded-bit memory in a copy of the base DEF,
and requires the comparison to fail on exactly those two items. Sign-off
holds the pins, their order and the outline against the base's placed DEF
with the ``[frozen]`` table of ``signoff/tdec_final.toml``.

5 Checks by hand
================

The checks below were run by hand on the patched copy before make
applied the patch.

=============================== ===============================================
Check                           Result
=============================== ===============================================
Subset tree alone, 20,009       0 mismatches against ``model.maxstar``. The
vectors                         unpatched tree fails 18,598
Top-level testbench, all        BENCH PASS, 0 word mismatches,
twelve runs                     ``FIGURE frame_cycles 3451`` (RTL of R74)
Unpatched RTL, same cases       BENCH FAIL in the four runs of the 7.0 dB
                                frames (workload, both stalls runs, noisy)
Synthesis of the copy           115,981 standard cells, 1,221,859 um2 (base
                                100,831 and 1,139,782 um2)
=============================== ===============================================

6 Layout run
============

The final revision was taken through global route with ``make
final-revision FINAL_STAGES=groute FLOW_THREADS=3 SYNTH_THREADS=3`` on a
trial base build of commit b9684cc at the outline of 2,696.98 x 2,075.36
um, and with the present flow scripts. On 3 threads the first run, from
the copy through detailed placement, took 5 minutes. A second run redid the
floorplan and every later stage through global route in 10.5 minutes. The
results are listed below, beside the figures of the trial base build.

================================= ============== ==============
Figure                            Base (trial)   Final
================================= ============== ==============
Synthesized cells                 94,388         109,342
Registers                         27,370         27,497
Cell area A after scan swap       1,208,434 um2  1,289,812 um2
A over the free core              51.9%          55.4%
Setup WNS before repair, placed   -2.691 ns      -1.620 ns
Setup WNS, placed                 -0.043 ns      -0.028 ns
Hold WNS, placed                  -0.327 ns      -0.172 ns
Setup WNS, global route (slow)                   -2.985 ns
Hold WNS, global route (slow)                    -0.875 ns
Global route overflow (tracks)                   43,521
================================= ============== ==============

The synthesized cells grow by 15.8% and A by 6.7%. The floorplan check
(``FINAL_STAGES=check-floorplan``) passed every item but two, which stand
open in the pending list: utilization, at 55.0% against the base's target
of 52%, and the region budget, whose engine regions hold 83 to 86% of
their free area in placed netlist cells and 90 to 91% with the cells that
layout added.

The grid, blockages, rows and 29,801 taps of the final build's grid stage
equal those of the base, and ``compare-def`` finds die, core, all 221 pins
and the 13 macros identical up to global placement. After stitching, 64
pins differ (section 7). ``compare-def-fault`` failed as required.

``make final-function`` gave PASS for lock, design (14 items) and bench
(16 items, ``FIGURE frame_cycles 3427``). Run from the repository root
with the repository's cases, the same bench failed the two runs of the
noisy case, which shows that the copy's cases were the ones read.

7 Open items
============

* The stitch stage of the base places every scan_in and scan_out pin at
  its chain's ends. In the final revision it moved all 64 scan pins away
  from the base's places (by 813 um at the median), so ``compare-def`` on
  the placed DEFs fails. The frozen floorplan holds only when the stitch
  stage leaves fixed pins in place and stitches the chains to them.
* Detailed route, final timing, GDS, the ``[frozen]`` check of sign-off,
  gate-level simulation, equivalence, coverage and mutants have not been
  run on the final revision.
* The cell growth goal of ``signoff/tdec_final.toml`` (at most 8% over the
  base's synth_cells) is expected to fail at about 16%. The starting
  utilization has no sign-off figure and is reported by the floorplan
  stage in ``reports/frozen_floorplan.txt``.
* On the base build of R73, whose pins stood on the supply straps, the
  grid stage with fixed pins stopped four met4 strap ends short of the die
  edge and left out one via stack, so the grid of a final revision can
  differ from the base's where pins and straps meet.
