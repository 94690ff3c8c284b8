.. ===========================================================================
.. README.rst : final-revision RTL patch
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

The patch is applied to a copy of the repository, never to the base RTL::

    patch -p1 -d COPY < eco/final/subset_maxstar.patch

2 Expected words
================

The committed test cases hold base-revision words. The model writes the
same cases with final-revision words into a folder of the build::

    python3 -m model.maxstar --output DIR [CASE ...]

The testbench of the copy then reads them from the copy's ``tests/cases``.
At the case channels the two revisions decode every committed case to the
same words, so a bit-exact check of the final RTL also needs frames at a
lower Es/N0, where they differ. The checks below replaced the workload and
noisy cases with six and three frames at 7.0 dB from seeds 1,700 and
1,800, in the copy's root::

    python3 -m model.maxstar --output tests/cases
    python3 -c 'from pathlib import Path; from model.maxstar import write_case; \
        write_case(Path("tests/cases"), "workload", 1700, 20, 7.0, [(5, 4)] * 6); \
        write_case(Path("tests/cases"), "noisy", 1800, 20, 7.0, [(5, 4)] * 3)'

The testbench is then built with Verilator from the files of
``designs/tdec.json``, the SRAM models in ``models/`` and
``tb/tdec_tb.sv``, and run once for each run of ``designs/tdec.json``
with ``+period_ns=9.259``.

3 Checks
========

The results of the checks on the patched copy are listed below.

=============================== ===============================================
Check                           Result
=============================== ===============================================
Subset tree alone, 20,009       0 mismatches against ``model.maxstar``. The
vectors                         unpatched tree fails 18,598
Top-level testbench, all        BENCH PASS, 0 word mismatches,
twelve runs                     ``FIGURE frame_cycles 3451``
Unpatched RTL, same cases       BENCH FAIL in the four runs of the 7.0 dB
                                frames (workload, both stalls runs, noisy)
Synthesis of the copy           115,981 standard cells, 1,221,859 um2 (base
                                100,831 and 1,139,782 um2)
=============================== ===============================================

The testbench rows were run on the RTL with the registered hops of run
R74, and the other two on earlier RTL. The subset tree is unchanged since
then, but the synthesis figures are out of date: the base RTL before run
R74 gave 94,388 cells. Layout, sign-off, equivalence,
coverage and mutants have not been run on the patched copy, and make does
not yet apply the patch.
