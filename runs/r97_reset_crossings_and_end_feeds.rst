================================================================
R97 and R98: both revisions on the mended crossings, end feeds
================================================================

1 Changes
=========

Three defects of the RTL and one of the sign-off configuration were mended
in one change, and both revisions were laid out again from synthesis.

* Beat 0 took the ENABLE of the cycle before its transfer and the settings
  of the transfer cycle, so a beat 0 offered at the edge after a value with
  ENABLE 0 was committed (by a write or by ``hresetn``) was accepted and
  decoded at that value's settings. ``sym_ready`` is now formed from the
  ENABLE that the core's copy holds after the next edge. The bench run
  ``test=enable_sweep`` failed on commit 8593316 in both of its sweeps and
  passes on c85a476.
* The crossings' receiving registers were cleared by a link reset that the
  other domain's reset asserted at once, so a committed value, the status
  copy, IRQ_STATUS and CORE_RESET could load a value that was changing
  under that reset. Each link reset now asserts at once only for the
  reset of the registers that load from it, and through a catch stage and
  two stages on a clock edge for the other. The receivers commit three
  edges after capture, gated by the link reset as data, so a capture that
  a sender's reset corrupted is dropped on a timed path.
* The counts took their events from registers on the core reset. Each
  event now passes two stages on the count reset, which asserts on a
  ``core_clk`` edge.
* The static drop was fed along the whole length of every met5 strap. The
  configuration now feeds each strap at its ends, as the chip does, from
  points that ``signoff/power_sources.py`` writes from the final DEF.

``make check-reset-crossings`` names six registers on commit 8593316
(both committed values, ``irq_status``, ``core_reset_seen`` and both
counters) and none on c85a476. Synthesis gives 98,601 cells by sign-off's
count, against 98,906 on R93, and the frame time stays 3,451 cycles.

2 Layouts
=========

Both revisions were built with ``make`` from the sources of commit c85a476
(unchanged in layout inputs through c84ce64): the base on seven threads
(``make final gds FLOW_THREADS=7``), and the final revision on six from the
base's placed DEF (``make final-revision FINAL_STAGES='final gds'
FLOW_THREADS=6``). The base took 62 minutes from synthesis to GDS, with 11
minutes of detailed routing and 30 minutes of ECO stage. Figures at slow
are setup and hold WNS in ns by the flow's own timing.

====================================== =========== ===========
Stage                                  R97 base    R98 final
====================================== =========== ===========
Global route setup                     -2.210      -2.220
Global route hold                      -0.279      -0.316
Global route overflow (tracks)         19,192      20,919
core_clk skew on the global routes     1.593       n/a
Route: router violations               0           3
Route: antenna violations (router)     0           22
Before ECO setup                       -0.559      -1.087
Before ECO hold, slow and fast         -0.103      +0.137
                                       -0.102      -0.044
After ECO setup                        +0.027      -1.117
After ECO hold, slow and fast          +0.281      +0.141
                                       -0.030      -0.030
After ECO router violations            0           2
After ECO antennas (router)            0           4
OpenROAD's antenna pins, before/after  1 / 1       22 / 4
====================================== =========== ===========

R97's routes are shorter and less crowded than R90's (overflow 19,192
against 22,883), with the same floorplan, flow and settings. The worst
path at global route, engine 3's ``symbol_0`` into its subset tree, came
to +0.027 ns after the routed repair. The global route's estimate of
setup (-2.21 ns) was 1.65 ns below the routed figure before repair
(-0.56 ns), as on earlier runs, so it is a poor guide to the routed result.

R98's worst paths are in engine 1's window buffer read (``entry_read`` to
``read_data``, -1.117 ns) and its subset tree's correction stage. The
ECO stage's repair rounds there were undone because most of their cells
did not route (RCX-0953), so setup stayed near its value before repair.
The diode rounds took OpenROAD's count of antenna pins from 22 to 4, and
two router violations remain.

3 Sign-off of R97
=================

The whole sign-off run of R97 (commit c84ce64, 61 minutes on eight
threads) is excerpted in ``r97_signoff_excerpt.txt``. It read SIGNOFF FAIL
on three items that were all configuration: the ``hresetn`` crossing entry
named the stages that only the catch stage now meets, the pending list
still held ``tdec:slack`` while slack passed, and the record held R93's
slack. After the entry and the list were corrected, ``--only
slack,crossings --record`` and ``--only exceptions --record`` passed and
renewed the record. The figures are given below against R93 and R95.

=========================== =================== ===================
Figure                      R93 / R95           R97
=========================== =================== ===================
Setup WNS at ss             -0.363 ns           +0.154 ns
Hold WNS (worst corner)     -0.186 ns (ss)      +0.066 ns (ff)
Clock pin slew at tt        338 ps, 121 pins    288 ps, 69 pins
Slew over limit at ss       461 pins            19 pins
Capacitance over limit      3 pins              0
Antenna nets                3 / 2               1
Router violations, DRC, LVS 0, clean, clean     0, clean, clean
Static drop                 0.05% (every pin)   0.53% VDD, 0.51% VSS
                                                (strap ends)
Power at the workload       270.3 mW            270.3 mW
core_clk skew (sign-off)    0.851 ns            1.113 ns
=========================== =================== ===================

The drop with feeds at the strap ends alone is 9.56 mV (0.53%) on VDD,
at lane 3's extrinsic bank, and 9.16 mV (0.51%) on VSS, within the 3% of
the specification at the first attempt.

The open items of R97 are one antenna net at lane 2's extrinsic bank
din0[9] on met4 (the class of R95's two, which the diode rounds cannot
mend), clock pin slew on 69 pins, 19 pins of the inverted ``scan_mode``
net over the slew limit, and the die area goal.

The own routed checks ran on R97's database with ``-o`` on every stage
file, so that no stage was rebuilt: the routed-database gate, keep-out
and layers, the clock check (spread 0.650 ns, open), scan shift and
four-state on the routed netlist passed, each planted fault failed as
planted. The equivalence fold first stopped on a clock gate copy whose
enable the routed repair had driven through two inverters; with inverter
pairs followed (commit e444230) the routed netlist was proven equal to the
RTL, and the planted fold fault still failed.

4 Sign-off of R98
=================

The whole sign-off run of R98 (the patched copy of commit c84ce64, with
``--record``, 54 minutes on eight threads) is excerpted in
``r98_signoff_excerpt.txt``. It wrote the final revision's rows of the
record and then read FAIL on the pending row that said those rows were
missing, which is removed; every other failed check stood on the pending
list. The run was not repeated with the row removed.

=========================== =================== ===================
Figure                      R89                 R98
=========================== =================== ===================
Setup WNS at ss             -0.286 ns           -1.052 ns
Hold WNS (worst corner)     -0.178 ns (ss)      +0.047 ns
Router violations           1                   2
Antenna nets                20                  4
Slew over limit at ss       1,944 pins          1,515 pins
Capacitance over limit      5 pins              13 pins
Clock pin slew at tt        347 ps, 229 pins    400 ps, 89 pins
Static drop                 not run             0.53% (strap ends)
Cells, growth over base     1.146               1.124
=========================== =================== ===================

The slew figure is led by the decoded-bit memory's din0[11] (8.35 ns)
and an antenna load cell of the diode rounds (6.26 ns); the routed repair
that would mend them is the one whose rounds were undone.

5 Not run or not checked
========================

* The release run (``make signoff``) was not run; each step was run by
  hand as described above.
* The base's layout figures come from one draw of the flow. R97 and R90
  differ in the RTL by about 100 cells, and their routed setup before
  repair differs by 0.7 ns, so the closure of R97 is not a property of the
  flow that a rebuild of another RTL would keep.
