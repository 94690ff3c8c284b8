.. ===========================================================================
.. r74_registered_hops.rst : registered hops and engine resets, run R74
.. ===========================================================================

==================================================
R74: registered hops and local engine resets
==================================================

1 Cause
=======

The whole sign-off run of R73 missed setup at ss_100C_1v60 on 356
endpoints and recovery on 89. The worst setup path runs from lane 3's
symbol capture register, beside its SRAMs in the west, to engine 3's
subset tree about 2 mm east. Its data path is 9.4 ns, of which one wire
takes 1.7 ns, against the 8.5 ns that the cycle leaves::

    Startpoint: symbol_capture_0[105]$_DFF_P_
    Endpoint: g_engine[3].u_engine.u_inner_siso.u_subset_tree.stage_1_metric[111]$_DFF_P_
         1  515.3154    1.0906    0.4915    9.4678 ^ rebuffer21310/Y (sky130_fd_sc_hd__inv_8)
         1  153.9433    0.6551    1.6903   11.1580 v rebuffer589/Y (sky130_fd_sc_hd__clkinv_8)
                                           -1.8175   slack (VIOLATED)

Every recovery miss starts at the core reset synchronizer and ends in an
engine, through one tree whose upper buffer drives 627 fF here and
1,311 fF at its worst::

    Startpoint: u_core_reset_sync.second_stage$_DFF_PN0_
    Endpoint: g_engine[1].u_engine.u_inner_siso.slot[1]$_DFF_PP0_
        10  627.5873    0.9334    0.7920   15.3321 ^ reset_tree_0_buffer_2_1/X (sky130_fd_sc_hd__clkbuf_16)
                                           -0.9568   slack (VIOLATED)

The failing setup endpoints of the run's timing table are grouped below by
start and end. The first six groups cross the floorplan or fan out
across an engine.

=============================================== ================================= ========= =========
Start                                           End                               Endpoints Worst ns
=============================================== ================================= ========= =========
Engine window buffer index                      ``backward_branch`` and the outer 121       -1.718
                                                SISO's back registers
Lane symbol capture registers                   Subset tree stage 1               58        -1.817
Frame control ``first_delay`` (``pass_start``)  Inner clock gates                 3         -1.555
Frame control iteration count                   ``alpha`` and ``beta`` of both    40        -1.233
                                                SISOs
``outer_active``                                Window buffer entries and their   47        -1.139
                                                clock gates
``outer_active``                                Crossbar write bank, packer       11        -0.692
Subset tree stage 1, ports, output path         Subset tree stage 2 and others    16        -0.711
Recursion registers                             The same recursions               60        -0.438
=============================================== ================================= ========= =========

2 Change
========

The RTL now registers each of these hops beside the logic at its end, as
the document Mendota-TDEC microarchitecture describes in its section 6.
Each engine registers every input that comes from another lane: the
symbol words behind the lane select, the a-priori word (the crossbar's
second return register, moved), the pass flags and the committed start
values of the neighbouring sub-blocks. Frame control sends the pass start
and step flags and issues the symbol reads one cycle earlier, so these
registers add no cycle. The engine forms the start values itself, so the
iteration count no longer reaches ``alpha`` and ``beta`` in one cycle.

The window buffer registers its access (a write and a read select flip-flop
for each entry, and the staged write data) and its read data. A read now
answers two cycles after it is asked for, so each half-iteration takes two
cycles more. The crossbar registers the engines' step and words before
the interleaver, so ``outer_active`` ends at that register. Each engine
drives its reset from a one-stage ``tdec_reset_sync`` of its own, bypassed
in scan mode, and the inner SISO's ``out_step`` and ``first_half`` lost
their reset.

3 Results
=========

Synthesis and the floorplan stage ran with ``make floorplan
SYNTH_THREADS=2 FLOW_THREADS=2`` on the changed RTL, and the figures before
are those of R73's build of the same stages. The frame time is the
testbench's ``FIGURE frame_cycles`` of run ``test=workload``, with four
engines from the Verilator build of the bench and with two from ``make
bench-two-engines``.

============================================ ============ ============
Figure                                       R73          R74
============================================ ============ ============
Frame time, four engines (cycles)            3,427        3,451
Frame time, two engines (cycles)             6,853        6,901
Standard cells                               94,375       98,885
Flip-flops after synthesis                   27,370       29,504
Cell area A after scan replacement (um2)     1,208,434    1,267,786
A over the frozen free core                  46.9%        49.2%
============================================ ============ ============

The 2,134 added flip-flops are the engines' input registers (1,008 bits,
less 160 that synthesis removes because engines 0 and 3 never read them),
the window buffers (1,340), the outer SISOs' read pipeline (72) and the
four reset stages. The crossbar's second return register (96), its write
address and banks (8 net), the engines' buffer index registers (16) and
part of frame control's delay lines (10) went.

Synthesis's own estimate of the layout meets the clock with 0.13 ns to
spare, against 0.004 ns on R73's RTL. Its 20 worst paths before repair
start at ``dec_ready``, as most of R73's did, at -2.761 ns against
-3.065 ns.

The function checks were run on this RTL with the results below.

=========================================== ======================================================
Check                                       Result
=========================================== ======================================================
Sign-off, ``signoff/tdec.toml`` with groups  Pass. Mutants in 1,122 s: 29 of 30 drawn over all
lock, design, bench, coverage and mutants   modules caught, 17 of 20 in control logic
(``-j 2``)
``make bench-two-engines FLOW_THREADS=3``   BENCH PASS in all twelve runs
``make check-xprop-rtl``                    XPROP PASS
``make check-mutant-output-stream``         Pass, 9 s
``make check-mutant-output-stream-fault``   The proof fails, as it must, 1 s
``make check-mutant-inner-siso``            Pass, 1,330 s
``make check-mutant-inner-siso-fault``      The proof fails, as it must, at step 5 on the forward
                                            recursion and ``alpha_end``, 829 s
Final revision's patch and testbench        Applies; BENCH PASS in all twelve runs
=========================================== ======================================================

The mutant survivors are draws 7 (an a-priori bit of the outer SISO's
information-bit branch cost, engine 2), 91 (``issue`` as the enable of
``read_last``), 104 (``slot[8]`` in the inner SISO's forward slot decode)
and 106 (the reset input stuck at 1 in the scan bypass of a
``tdec_reset_sync``, only reachable with ``scan_mode`` high). Draw 99,
``step_valid`` never reset, was proved equivalent by the check itself.

The inner SISO proof was reworked for the registered window buffer. It
now holds ``scan_en`` low, as the functional mode does: a high
``scan_en`` opens every entry's clock gate, and the entries would then
load staged data that the mutant's extra writes have changed. Its first
two attempts failed in induction on states that the invariant did not yet
exclude (write selects that disagreed with the slot, then a high
``scan_en``), and the invariant was tightened after each.

4 Not checked
=============

No layout ran on this RTL, so none of the slacks above was measured
after the change. The new registers are placed by the placer, and the
symbol register and the window buffer's read register close their hops
only if they land near the logic that they feed. The hop from the engines
to the decision packer (``outer_active`` to its hold register, -0.210 ns
in R73) and the recursion loops were left as they were. The removal misses
in shift mode lie on the reset synchronizers' own flip-flops, which take
``core_rst_n`` directly, and this change does not touch them.

Equivalence, gate-level simulation, the scan and four-state checks on a
netlist and sign-off's other groups were not run on this RTL.
