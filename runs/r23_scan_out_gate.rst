.. ===========================================================================
.. r23_scan_out_gate.rst : gate on scan_out, run R23
.. ===========================================================================

==================================
R23: scan_out held low by scan_en
==================================

1 Cause
=======

The four-state reset check of the placed netlist of R21 failed on
``scan_out[0]`` to ``scan_out[30]``, which stayed unknown after reset in
the functional mode. Scan stitching had turned the buffer that held each
port low in the RTL into a plain driver of the chain's last flip-flop, and
31 chains end on window-buffer entries, which have no reset. The interface
specification requires ``scan_out`` to be low in the functional mode.

2 Fix
=====

The stitching script now puts a two-input AND gate between each chain's
end and its port buffer, with ``scan_en`` on the second input, and joins
those inputs to the ``scan_en`` tree. The floorplan and scan check follows
a chain through that gate only where its second input comes from
``scan_en`` without inversion.

3 Result
========

The figures before and after are given below. Both runs are at ss_100C_1v60
with ideal clocks and placement parasitics.

=============================== ============ ============
Figure                          R21          R23
=============================== ============ ============
Setup WNS                       +0.181 ns    +0.093 ns
Hold WNS (ideal clocks)         -0.315 ns    -0.312 ns
Overflow (tracks)               5,579        5,124
Floorplan and scan check        25 passed    25 passed
Four-state check, netlist       FAIL         PASS
Scan shift check                PASS         PASS
=============================== ============ ============

The worst path of R23 runs from ``window_index`` of engine 1's inner SISO
through the window-buffer read to ``backward_branch``, 11 levels deep::

       Slack  Cells  Depth  Start                                                            End
       0.093     23     11  g_engine[1].u_engine.u_inner_siso.window_index[2]$_DFFE_PP0P_/Q  g_engine[1].u_engine.u_inner_siso.backward_branch[26]$_DFF_P_/D

The setup margin moved by 0.09 ns with no change to the engines, which
shows how little margin the window-buffer read path has. It remains the
first RTL candidate for a register stage. Hold is left to repair after
clock tree synthesis, which no run has done yet.
