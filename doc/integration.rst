.. ===========================================================================
.. integration.rst : notes for chip integration of the decoder block
.. ===========================================================================

==================================
Mendota-TDEC integration notes
==================================

1 Block
=======

``tdec`` is delivered as a hard macro for sky130hd with signals on met1 to
met4 and its power grid on met5. It has two clocks, ``core_clk`` at
108 MHz and ``hclk`` at 50 MHz, which are asynchronous to each other, and
two resets. The interface specification gives the port behaviour, and the
floorplan document gives the outline and pin positions.

The block is flat: it has one level, ``tdec``, with the 13 SRAMs as its
only macros and no hardened partition inside. Sign-off therefore times
the whole design at that one level, with the SRAMs' own timing views, and
no flat timing across a hierarchy is needed inside the block. The outline
is frozen at 2,756.78 x 2,121.60 um (die and core alike).

2 Hand-off views
================

Each revision is to be delivered as the views below, built by ``make
handoff`` from a clean checkout. That target is not written yet; the GDS,
DEF and netlist of the base come from ``make gds final`` today.

=============== ============================================================
View            Contents
=============== ============================================================
GDS             Layout with pin shapes on the label and pin datatypes
LEF             Abstract: outline, pins, met1 to met4 obstructions, met5
                power pins
Liberty         Timing model at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95,
                each written in a session of its own
Netlist         Final Verilog netlist with scan and clock trees
SPEF            Extracted parasitics at each corner
SDC             Constraints by mode (func and shift)
=============== ============================================================

3 Clocks and resets
===================

``core_clk`` enters on the west edge and ``hclk`` on the north edge. The
block's insertion delay of each clock is given in the Liberty view, so the
chip's clock tree can balance to it. In run R73 core_clk reached its
registers 6.0 to 6.7 ns after the port at the slow corner, on placement
estimates, because the tree crosses the block from the west edge to the
engine region at the east. ``core_rst_n`` may be asserted and
released at any time, since the block synchronizes its release.
``hresetn`` must be released synchronously to ``hclk``, as AHB-Lite
requires, because the register block uses it directly.

4 Port budgets
==============

The block is designed to the budgets below at the slow corner with 5% OCV.
Budgets count from the mean clock arrival at the block's port registers.
Sign-off has not yet confirmed them on a layout with extracted parasitics
(README).

=================== ============ ============= ==========================
Interface           Clock        Input delay   Output delay
=================== ============ ============= ==========================
sym_*               core_clk     3.7 ns        3.7 ns
dec_*               core_clk     4.2 ns        4.2 ns
h*, irq             hclk         10 ns         10 ns
scan_* (shift)      both         10 ns         10 ns
=================== ============ ============= ==========================

5 Power
=======

The met5 straps are the block's power pins, ``VPWR`` and ``VGND``. The
static drop inside the block is to stay within 3% of the supply at the
workload's power with 5 mW for each SRAM; sign-off's drop analysis has not
yet run on an extracted layout. A chip grid adds its own drop to this, so
its budget must leave room for the block's share.

6 Keep-out
==========

The 200 um square at the southeast corner holds no cells and no wires on
any layer. It is reserved for the modem's process and temperature monitor.
