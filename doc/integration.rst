.. ===========================================================================
.. integration.rst : notes for chip integration of the decoder block
.. ===========================================================================

==================================
Mendota-TDEC integration notes
==================================

1 Block
=======

``tdec`` is delivered as a hard macro for sky130hd. It is flat, with the 13
SRAMs as its only macros, signals on met1 to met4 and its supply pins on
met5. It has two clocks, ``core_clk`` at 108 MHz and ``hclk`` at 50 MHz,
which are asynchronous to each other, and two resets. The interface
specification gives the behaviour at the ports.

The block is **not signed off**. The views described here are built from
the routed database of run R112, the base as the flow lays it out from
synthesis (``make final gds``): route, the ECO stage, the limits stage
and the hold stage on the routed database, then final timing and the GDS
merge. Its final database has no router violation, no antenna violation
and no unrouted net. The views were made by ``make views`` on that
database, called the views run below, and ``make check-views`` passed (31
checks). Every figure in these notes comes from
the views run unless another run is named. Its misses stand in
``signoff/pending`` and in section 11. A chip that takes these views
before sign-off must expect the timing model, the parasitics and the
abstract to change.

2 Outline and keep-out
======================

The outline is a rectangle of 2,756.78 x 2,121.60 um, with its origin at
the lower left corner and the core equal to the die. The 200 um square at
the southeast corner (x 2,556.78 to 2,756.78 um, y 0 to 200 um) is the
keep-out for the modem's process and temperature monitor. Inside the
block it holds no cell, no signal wire and no supply strap, and it carries
a hard placement blockage and routing obstructions on met1 to met5.

The abstract obstructs every layer that the block uses, from the wells to
met5, over the whole outline except the keep-out, which it leaves open on
every layer so that the chip can place the monitor there and route to it.
The abstract's outline is still the full rectangle, so a chip placer that
checks macro overlap must be told that the monitor may stand in that
square.

3 Pins
======

Signal pins lie on met3 along the west and east edges and on met2 along
the north and south edges, each 0.8 x 0.3 um on met3 and 0.14 x 0.485 um
on met2. No pin lies within 240 um of the keep-out's corner. Every pin
stands where the delivered base R110 has it, in both revisions, and stays
there: the flow makes the pins from the frozen floorplan DEF
``flow/tdec/frozen_pins.def``, and ``make check-frozen`` fails on a layout
whose die, pins or SRAM places differ from it. The table is generated from
the routed DEF by ``doc/pin_table.py`` (``make pin-table``).

.. include:: integration_pins.rst

4 Power
=======

4.1 Supply straps
-----------------

The supply pins are ``VDD`` and ``VSS``, the met5 straps of the block's
grid: horizontal, 1.6 um wide, and 27.2 um apart within each net, with
``VDD`` and ``VSS`` alternating. Every strap reaches both the west and
the east edge, except those below y = 200 um, which stop at the keep-out's
west edge. The grid carries the supply down to the met1 rails through met4
straps and to each SRAM's met4 ring (``vccd1``, ``vssd1``). The pins also
hold the ends of the met1 rails at the west and east edges, which the chip
need not connect.

met5 is the kit's top metal, so the chip cannot cross the block above it.
The chip feeds the block by continuing each strap in met5 of the same
width on the same track beyond the west and east edges, and the straps
below the keep-out from the west only. This is the feeding that the
sign-off configuration assumes (``signoff/power_sources.py`` writes one
feed point at each strap end that meets an edge).

4.2 Drop and power
------------------

The specification's limit is a static drop of 3% per rail, with 5 mW for
each SRAM. The block's share of that limit at chip level is for the chip
to set, since the chip's own drop adds to it. With the feeds at the
strap ends alone, the whole sign-off runs gave 9.48 mV (0.53%) on the
worse rail for the base (R112), and 10.0 mV (0.56%) on VDD for the final
revision (R111).

The power at the testbench's sustained workload, from the whole sign-off
run of R112, is given below.

======================== ==========
Part                     Power mW
======================== ==========
Total                    263.8
SRAMs                    133.8
Clock network            32.2
Leakage                  0.2
======================== ==========

The SRAMs' share rests on their typical Liberty view and is an estimate.

5 Clocks
========

``core_clk`` enters on the west edge and ``hclk`` on the north edge. Each
clock has its own tree inside the block, and the chip's trees balance to
the block's insertion delay, which the timing models carry as clock tree
paths on the clock pins. The SRAM clock pins hang on the ``core_clk`` tree
beside the registers.

The arrival of each clock at the block's flip-flops, from the clock pin,
is given below for each corner of the views run. Mean, minimum and maximum
are taken over the flip-flops, skew is their spread, and the SRAM columns
give the earliest and latest SRAM clock pin against the flip-flops' mean.

============ ============ ========== ====== ======= ====== ======= =========== ===========
Clock        Corner       Flip-flops Min ns Mean ns Max ns Skew ns SRAM min ns SRAM max ns
============ ============ ========== ====== ======= ====== ======= =========== ===========
``core_clk`` ss_100C_1v60 29,408     5.589  6.047   6.572  0.983   -0.412      0.529
``hclk``     ss_100C_1v60 110        0.658  0.665   0.670  0.012   -           -
``core_clk`` tt_025C_1v80 29,408     3.076  3.291   3.578  0.501   -0.197      0.290
``hclk``     tt_025C_1v80 110        0.367  0.372   0.375  0.008   -           -
``core_clk`` ff_n40C_1v95 29,408     2.022  2.147   2.312  0.290   -0.112      0.168
``hclk``     ff_n40C_1v95 110        0.249  0.252   0.255  0.006   -           -
============ ============ ========== ====== ======= ====== ======= =========== ===========

The plan's skew target for ``core_clk`` is 0.3 ns at the slow corner.
The views run measured 0.983 ns over the flip-flops on the extracted
wires, and the project's own check 0.481 ns over every clock pin on the
delivered layout's tree with placement estimates, so the target is missed,
and the miss stands in ``signoff/pending`` (clock-skew).

6 Resets
========

``core_rst_n`` is asynchronous and active low. It may be asserted and
released at any time, because the block releases the core through a
reset synchronizer on ``core_clk``. ``sym_ready`` and ``dec_valid`` are low
until at least the third ``core_clk`` edge after the pin rises.
``scan_mode`` bypasses the synchronizer. The constraints bound the path
from the pin to the synchronizers to one core period and check no hold
on it.

``hresetn`` must be asserted asynchronously and released synchronously to
``hclk``, as AHB-Lite requires, because the register block takes it
directly. Its release is timed as recovery and removal against ``hclk``
with the AHB-Lite budget of 10 ns, and a transfer in the first ``hclk``
cycle after the release is accepted. What a reset of each domain alone
does is given in the interface specification (section 5).

7 Port budgets and boundary timing
==================================

The block is built to the budgets below at the slow corner with 5% OCV.
Each budget counts from the mean clock arrival at the block's registers
of its clock (section 5), so a chip register on the same clock meets it
when the chip's tree is balanced to that mean.

=================== ============ ============= ==========================
Interface           Clock        Input delay   Output delay
=================== ============ ============= ==========================
sym_*               core_clk     3.7 ns        3.7 ns
dec_*               core_clk     4.2 ns        4.2 ns
h*, irq             hclk         10 ns         10 ns
hresetn             hclk         10 ns
scan_* (shift)      both         10 ns         10 ns
scan_* (func)       both         1 ns          1 ns
=================== ============ ============= ==========================

The worst slack of the paths that start or end at each interface, with
those budgets and the views run's parasitics, is given below in ns. The
slow corner of each mode comes from the session of that mode's
constraints, and the typical and fast corners from the sessions that
write the timing models. A dash marks an interface with no timed path in
the mode (``scan_out`` is held low in the functional mode).

Setup slack, and recovery for the resets, is given first.

=================== ======= ======= ======= ========
Interface           func ss func tt func ff shift ss
=================== ======= ======= ======= ========
Symbol inputs       0.366   2.630   3.579   24.807
Symbol ready        2.515   3.784   4.318   26.956
Decoded-bit ready   0.414   2.411   3.315   25.355
Decoded-bit outputs 0.590   2.643   3.421   25.531
AHB-Lite inputs     7.311   8.550   9.002   27.311
AHB-Lite outputs    6.659   8.180   8.759   26.659
hresetn             5.529   7.405   8.004   20.478
core_rst_n          3.851   6.427   7.430   18.356
Scan inputs         5.190   6.387   6.963   26.931
Scan outputs        -       -       -       24.261
=================== ======= ======= ======= ========

Hold slack, and removal for the resets, is given below.

=================== ======= ======= ======= ========
Interface           func ss func tt func ff shift ss
=================== ======= ======= ======= ========
Symbol inputs       0.567   0.203   0.098   0.567
Symbol ready        1.248   0.482   0.302   1.248
Decoded-bit ready   0.225   0.045   0.004   0.225
Decoded-bit outputs 0.786   0.186   0.123   0.786
AHB-Lite inputs     0.552   0.236   0.123   0.552
AHB-Lite outputs    0.877   0.398   0.228   0.877
hresetn             0.574   0.279   0.195   0.574
core_rst_n          -       -       -       0.577
Scan inputs         0.399   0.187   0.107   0.399
Scan outputs        -       -       -       1.193
=================== ======= ======= ======= ========

8 Scan
======

The block holds 32 scan chains, from ``scan_in[i]`` to ``scan_out[i]`` on
the south edge, with ``scan_en`` and ``scan_mode`` beside them. In the
shift mode both are high and both clocks shift at up to 25 MHz (40 ns).
The chains in the views run are given below.

============ ========== ============== ==========================================
Chains       Clock      Flip-flops     Ports
============ ========== ============== ==========================================
0 to 30      core_clk   948 or 949     ``scan_in[30:0]``, ``scan_out[30:0]``
31           hclk       104            ``scan_in[31]``, ``scan_out[31]``
============ ========== ============== ==========================================

No chain crosses between the clocks, so the tester may shift the two
domains with unrelated clocks. ``scan_out`` is low in the functional mode,
and ``scan_mode`` drives the core's reset from ``core_rst_n`` directly.
The shift-mode timing at the slow corner is given in section 7. In the
base (R112), the upper nets of the ``scan_en`` tree span the die, and the
slew at the inputs of its third-level buffers reaches 4.478 ns at ss
against the limit of 0.75 ns; the shift-mode slack at the slow corner
still passes sign-off, and the miss stands in ``signoff/pending``
(tdec:electrical).

9 Revisions
===========

Both revisions are delivered. The base is for the first radios, and the
final revision, which replaces each subset minimum with a max-star, is
for the approved long-hop profile (final revision document). Their
outline, pins and SRAM positions are the same: the final revision starts
from the base's placed DEF, and ``make compare-def`` checks that the two
routed DEFs agree on them. Their ports, clocks, resets, modes, frame time
(3,451 cycles at six iterations with four engines) and constraints are the same. The final
revision has about 15% more cells, all in the engines' subset trees, so
its timing model, parasitics and netlist differ from the base's.

The final revision's layout described here is run R111, laid out by the
flow of commit 92f6b5c; its layout by this commit's flow (R113) had not
finished when these notes were written, and its pins, taken fixed from
the base, are the same. R111 was laid out from synthesis of the
patched RTL on the base's frozen floorplan by the same stages as the base
(``make final-revision``), with the limits stage free to move cells up to
30 um. Its limits and hold stages were rejected for the antenna nets their
routes left, so its database is the ECO stage's. ``make compare-def``
found its die, core, pins and SRAMs identical to R110's, whose pins and
SRAM places R112 keeps (``make check-frozen``). ``make
views-final`` built its views from R111's final database in the same way
as the base's, and ``make check-views-final`` passed (31 checks). Its
``core_clk`` arrives at a mean of 6.119 ns at ss with 1.985 ns of spread
over the flip-flops, against 6.047 and 0.983 ns in the base (R112), so a chip
that takes both revisions must balance its tree to each. The views run of
R111 reads setup -0.699 ns and hold -0.224 ns at ss inside the block;
its sign-off figures are those of section 11.

10 Views
========

10.1 Contents
-------------

The views of a revision are built by ``make views`` into
``build/tdec/handoff`` (``make views-final`` for the final revision) and
are never committed. They are listed below.

=============================== ===================================================
File                            Contents
=============================== ===================================================
``tdec.gds``                    Layout, with the SRAM and cell layouts merged in
                                and the pin shapes on the drawing datatype as well
``tdec.lef``                    Abstract: outline, pins, supply pins on met5 and
                                obstructions with the keep-out open
``tdec.v``                      Netlist without supplies, taps, fill and decaps
``tdec_pg.v``                   Netlist with supplies and every cell, for LVS
``tdec_ss_100C_1v60.lib``       Timing model, slow corner
``tdec_tt_025C_1v80.lib``       Timing model, typical corner
``tdec_ff_n40C_1v95.lib``       Timing model, fast corner
``tdec_CORNER.spef``            Parasitics at each of the three corners
``tdec_func.sdc``               Constraints of the functional mode
``tdec_shift.sdc``              Constraints of the shift mode
``manifest.txt``                Size and checksum of each view
=============================== ===================================================

10.2 How each view is made
--------------------------

Every view comes from the routed database of the hold stage as the final
stage writes it (``final.odb``, ``final.def``, ``final.gds``), and each
is made in a layout session of its own, as below.

* The GDS is the flow's merged GDS, copied.
* The abstract and both netlists come from one session on the database.
  The abstract obstructs each layer in use over the whole die, and the
  keep-out is then cut out of every obstruction.
* Each corner has a session of its own, because with several corners
  loaded the fast model would take the slow corner's clock-to-output and
  hide hold misses at the chip. The session reads the corner's cell
  Liberty (ss_100C_1v60, tt_025C_1v80 or ff_n40C_1v95) and the SRAMs'
  typical view, extracts with the kit's rules at their maximum, nominal
  or minimum, writes the SPEF, reads it back and writes the timing model.
* The timing models are of the functional mode. They are written from a
  copy of its constraints without the ``set_driving_cell`` lines, which
  name a cell of the slow library, since the model is characterized over
  input transition and load. They keep the block's 5% OCV derates (10% on
  the SRAMs), so a chip that applies its own OCV to the block's arcs
  counts it twice.
* Each mode's constraints are read on the slow corner's parasitics and
  written out by the timer, with the port budgets' reference registers
  resolved, so the SDC views stand without the sign-off helper that the
  repository's constraints source.

In the views run every corner was extracted with the kit's rules without
a layout fault, so the extraction hook that keeps faults was not needed.
Each session records how its parasitics were made in
``views_CORNER_parasitics.txt`` beside its clock, slack and boundary
reports in ``build/tdec/reports``.

``make check-views`` holds the views to the routed DEF: every view
present and not empty, the GDS's top cell, the abstract's pins and size
against the DEF's pins and die, its obstructions clear of the keep-out,
each timing model's corner, cell and pins, each SPEF's ports, each
netlist's top module ports and each SDC's clocks and mode. ``make
check-views-fault`` runs the check on a copy of the abstract without the
pin ``dec_valid`` and passes only when the check fails on the abstract's
pins and on nothing else.

10.3 Estimates
--------------

The SRAMs have a typical Liberty view only, which stands in at every
corner under a 10% derate. Every figure that passes through an SRAM is
therefore an estimate: the timing models' arcs and checks that reach the
SRAMs, the SRAM clock pins' arrival in section 5, every slack on a path
that starts or ends at an SRAM, and the SRAMs' share of the power.

11 Open items
=============

The slack that the views run measured inside the block and at its ports
is summarized below for each mode and corner, on its extracted parasitics.

===== ============ ============ ============ =========== ===========
Mode  Corner       Setup WNS ns Setup TNS ns Hold WNS ns Hold TNS ns
===== ============ ============ ============ =========== ===========
func  ss_100C_1v60 0.017        0.000        0.114       0.000
func  tt_025C_1v80 2.291        0.000        0.030       0.000
func  ff_n40C_1v95 2.790        0.000        -0.000      -0.000
shift ss_100C_1v60 16.320       0.000        0.114       0.000
===== ============ ============ ============ =========== ===========

The functional mode at ss reads the mode's own constraints, with the
driving cells of the inputs, and meets setup by 0.017 ns inside the block,
with 0.366 ns at the symbol inputs and 0.414 ns at the decoded-bit ready
input (section 7). The corner session at ss, which leaves the driving
cells out for the timing models, reads +0.017 ns as well, and sign-off
reads +0.138 ns. Hold inside the block reads +0.030 ns at tt and -0.000
ns at ff by the views run's extraction (a slack that rounds to zero from
below), where sign-off reads +0.125 and +0.071 ns.

The open items that bear on integration are listed below.

====================================== =====================================================
Item                                   State
====================================== =====================================================
Sign-off                               R112: SIGNOFF OPEN with no failed check; open are
                                       621 pins over the slew limit at ss (the scan enable
                                       tree's buffer inputs), clock pin slew and the die
                                       area goal (``signoff/pending``); setup +0.138 ns at
                                       ss, hold +0.071 ns at ff
Setup at ss_100C_1v60                  Met by sign-off and by the views run (+0.017 ns)
Hold                                   Met at every corner by sign-off; the views run
                                       reads +0.030 ns inside the block at tt and -0.000
                                       at ff (this section); every port passes (section 7)
Slew in the scan enable tree           Up to 4.478 ns at ss against 0.75 ns at the inputs
                                       of its buffers, in both modes (section 8)
``core_clk`` skew                      Over the plan's 0.3 ns (section 5)
Timing model of the shift mode         Not written; the models are of the functional mode
Final revision                         R111: setup -0.458 ns at ss on 89 endpoints, hold
                                       -0.133 ns at ff and -0.192 ns at ss, 3,176 pins
                                       over the slew limit and 6 over capacitance at ss,
                                       2 antenna nets, clock pin slew 653 ps on 60 pins,
                                       port skew 0.692 ns; routing, DRC and LVS clean
====================================== =====================================================
