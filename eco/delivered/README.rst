.. ===========================================================================
.. README.rst : the ECOs of the layouts R106 to R109
.. ===========================================================================

==========================================
Mendota-TDEC ECOs of earlier layouts
==========================================

The layouts R106 to R109 were routed databases of runs R97 (base) and R98
(final revision) taken through ECOs on the routed database. The current
flow lays both revisions out from synthesis and needs none of them; its
limits and hold stages (``flow/tdec/eco_limits.tcl``,
``flow/tdec/eco_hold.tcl``) grew out of the last two. The scripts and make
targets stay here as records, outside the build and CI: no makefile of the
tree includes ``eco.mk``, and each ECO runs at the commit that the table
names, whose ``flow/tdec`` holds the script under the name in brackets and
whose makefiles hold the target.

============  ==================  ===========================  ========  ==========================================
Layout        Input               Target                       Commit    Script here (name at the commit)
============  ==================  ===========================  ========  ==========================================
R106, base    R97's route         ``make busy-eco``            d3a23dd   ``eco_busy.tcl`` (``eco_busy.tcl``)
R107, final   R98's route         ``make busy-eco-final``      d3a23dd   ``eco_busy.tcl`` (``eco_busy.tcl``)
R108, base    R97's route         ``make layout-eco``          8310683   ``eco_layout_r108.tcl`` (``eco_layout.tcl``)
R109, final   R98's route         ``make layout-eco-final``    9844680   ``eco_layout_r109.tcl`` (``eco_layout.tcl``)
R109, final   its layout ECO      ``make hold-eco-final``      5ed2cd2   ``eco_hold_r109.tcl`` (``eco_hold.tcl``)
============  ==================  ===========================  ========  ==========================================

The ECO targets take the routed database in ``ECO_FROM`` and write the
build's ECO stage; ``make final gds`` (base) or ``make final-revision``
(final revision) then wrote the final database and GDS. For example, at
commit 8310683::

    make layout-eco ECO_FROM=<R97's build>/route.odb
    make final gds

``eco.mk`` holds the targets as they stood at commit 12b7ad6, the last one
that had them; the scripts are copies of the files at the commits in the
table (``git show <commit>:flow/tdec/<name>``).

What each does:

* ``eco_busy.tcl``: the busy flag's ``frame_received`` term added to the
  routed netlist of the RTL before that change, placed and routed.
* ``eco_layout_r108.tcl``, ``eco_layout_r109.tcl``: the same term with a
  repeater every 400 um, sizing or buffers at the drivers of nets over the
  slew and capacitance limits, cells at the keep-out's router violations
  moved out of its margin (R109), and setup repair on the extracted routes.
* ``eco_hold_r109.tcl``: a delay cell before the data pin of each hold end
  under the floor that the layout ECO left short.
