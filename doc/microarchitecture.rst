.. ===========================================================================
.. microarchitecture.rst : Mendota-TDEC module structure and interfaces
.. ===========================================================================

==================================
Mendota-TDEC microarchitecture
==================================

1 Module structure
==================

Every module is in ``rtl/`` in a file of its own name. The hierarchy is
given below. Macros, clock gates and synchronizers appear only inside the
wrappers in the last group.

========================== ==================================================
Module                     Contents
========================== ==================================================
tdec                       Top: ports, SRAMs, lane capture registers, units
tdec_pkg                   Shared widths and constants
tdec_front_end             Beat counter, framing check, metrics, writes
tdec_symbol_metric         Eight metrics of one 8PSK symbol, pipelined
tdec_frame_control         Frame buffers, half-iteration sequencer, boundary
                           exchange registers, counters
tdec_crossbar              Extrinsic crossbar, registered at the banks and
                           at the engines
tdec_interleaver           pi(t) from t, combinational
tdec_engine                One engine: local reset stage, input registers,
                           inner SISO, outer SISO and the window buffer
                           that they share
tdec_window_buffer         One window of step data, with registered access
                           and read data
tdec_subset_tree           64 pair sums to 8 subset metrics and indices
tdec_inner_siso            Inner recursions, boundary store, extrinsic and
                           decisions
tdec_outer_siso            Outer recursions, boundary store, extrinsic and
                           decisions
tdec_decision_packer       Decisions to decoded-bit words and memory writes
tdec_output_stream         Decoded-bit memory reads to the output stream
tdec_register_block        AHB-Lite slave and registers on hclk
tdec_value_crossing        Handshake crossing of one value with reset restart
tdec_sram_512x32           Wrapper of sky130_sram_2kbyte_1rw1r_32x512_8
tdec_sram_256x32           Wrapper of sky130_sram_1kbyte_1rw1r_32x256_8
tdec_clock_gate            Wrapper of sky130_fd_sc_hd__sdlclkp
tdec_sync                  Two-flop synchronizer of one bit
tdec_reset_sync            Reset synchronizer with scan bypass, two stages,
                           or one for a reset already on the clock
========================== ==================================================

2 Memories and lanes
====================

The memories are arranged by sub-block, which is the lane of the
floorplan, whatever the engine count. Lane q holds the symbol memories
``sm[q][0]`` and ``sm[q][1]`` and the extrinsic bank ``ext[q]``. The
decoded-bit memory ``dec`` is shared.

The instance names in ``tdec`` are fixed, because the floorplan finds the
macros by them.

=================================== ===============================
Instance path                       Macro
=================================== ===============================
g_lane[q].u_sym_mem_0.u_sram        sky130_sram_2kbyte_1rw1r_32x512_8
g_lane[q].u_sym_mem_1.u_sram        sky130_sram_2kbyte_1rw1r_32x512_8
g_lane[q].u_ext_mem.u_sram          sky130_sram_1kbyte_1rw1r_32x256_8
u_dec_mem.u_sram                    sky130_sram_1kbyte_1rw1r_32x256_8
=================================== ===============================

Port 0 of each macro only writes and port 1 only reads. The wrapper
ports are ``clk``, ``write_enable``, ``write_address``, ``write_data``,
``read_enable``, ``read_address`` and ``read_data``. Read data leaves the
macro after the falling edge of the cycle in which the address was taken,
and is captured at the next rising edge by a register in ``tdec`` (the lane
capture register) that feeds nothing else first. The read latency is
therefore one cycle to the capture register.

3 Engine interface
==================

All engines run in lockstep. Engine e decodes sub-block q = e with four
engines, and q = 2 e + pass with two, where pass 0 runs before pass 1 in
each half-iteration. The ports of ``tdec_engine`` are listed below. All
are on ``core_clk``, with the core reset ``rst_n`` (asynchronous, active
low), ``scan_en`` for the clock gates and ``scan_mode`` for the bypass of
the engine's reset stage.

=================== ===== ===== ====================================================
Port                Dir   Bits  Meaning
=================== ===== ===== ====================================================
pass_start          in    1     Pulse one cycle before the first in_valid of a pass
pass_outer          in    1     Pass is an outer half (0: inner), held for the pass
pass_first          in    1     First half of this code in the frame, held
pass_last           in    1     Last half of this code in the frame, held
pass_sub_block      in    2     Sub-block q of the pass, held
previous_alpha_end  in    80    F[q-1] of the last half of this code, 8 x 10
                                bits, state s in bits 10s+9 to 10s; the outer
                                uses states 0 to 3. Unused for q = 0
next_beta_start     in    80    B[q+1][0] of the last half of this code, same
                                layout. Unused for q = 3
in_valid            in    1     Step data valid, high for 256 cycles in a row
in_sym0, in_sym1    in    32    Symbol metric words of the step (inner)
in_apriori          in    32    Extrinsic word read for the step
out_valid           out   1     One output step
out_step            out   8     Local step t of the output
out_extrinsic       out   32    Extrinsic word to write back for step t
out_decision        out   3     Inner: u bits 2 to 0 of step t. Outer: bit 0 is b
alpha_end_valid     out   1     alpha_256 of the pass is on alpha_end
alpha_end           out   80    alpha_256, same layout as previous_alpha_end
beta_start_valid    out   1     beta_0 of the pass is on beta_start
beta_start          out   80    beta_0, same layout
pass_done           out   1     Pulse after the last out_valid of the pass
=================== ===== ===== ====================================================

Every input except ``pass_sub_block`` and ``pass_last`` passes an input
register in the engine before it is used, so the engine acts on each input
one cycle after it arrives. ``pass_sub_block`` also steers the symbol
select in front of that register and is held for the pass, and
``pass_last`` is not used in the engine.

Within a pass, steps enter in order t = 0 to 255 and leave window by
window, each window in descending order. The inner SISO's timing within a
pass is given below, in cycles at the engine's ports counted from
``pass_start``, as the testbench's run ``test=workload`` showed it on the
RTL of run R74.

=============================== ============
Event                           Cycle
=============================== ============
``in_valid``                    1 to 256
``out_valid``                   28 to 283
``beta_start_valid``            40
``alpha_end_valid``             261
``pass_done``                   284
=============================== ============

The outer SISO's ``pass_done`` comes 25 cycles after its last ``in_valid``.
The engine keeps B[q][1] to B[q][15] of each of its sub-blocks and each
code itself. It forms alpha_0 and beta_256 of the pass from its registered
inputs: the known start for sub-block 0, zero on ``pass_first`` and for
beta_256 of sub-block 3, and otherwise ``previous_alpha_end`` and
``next_beta_start``. On an inner ``pass_first`` it takes A = 0 whatever
``in_apriori`` holds. Extrinsic words are written back on every pass,
decisions are used by the packer only on ``pass_last``.

Frame control holds the committed values F[q] and B[q][0] of both codes,
puts those of the neighbouring sub-blocks on ``previous_alpha_end`` and
``next_beta_start``, and holds them for the whole pass. It catches
``alpha_end`` and ``beta_start`` into pending registers, and commits them
when the last pass of the half is done.

4 Crossbar
==========

The crossbar carries reads and writes between the engines and the four
extrinsic banks. For an inner half, engine output step t of sub-block q
goes to bank ((pi(t) >> 8) + 3 q) mod 4 at address pi(t) mod 256. For an
outer half it goes to bank q at address t. Reads for step t are issued
with the same mapping, in order t = 0 to 255.

The read data pass the lane capture register beside the bank, one
crossbar register that selects the bank, and the engine's input register.
Symbol reads reach the macros one cycle after the extrinsic reads of the
same step, and pass only the lane capture register and the engine's input
register, so both arrive at ``in_valid`` together.

Write-back starts at the crossbar's engine-side registers, which take
``out_valid``, engine 0's ``out_step`` and every engine's extrinsic word as
they leave the engines. The interleaver, the bank select and the merge of
the engines' words lie behind them, in front of the bank-side registers
that drive the macros. A word is written two cycles after its
``out_valid``.

5 Register block boundary
=========================

``tdec_register_block`` holds everything on ``hclk`` and the crossings.
Towards the core it gives, on ``core_clk``, the settings ``cfg_iterations``
(3 bits, iterations minus one) and ``cfg_metric_shift`` (3 bits), and
``cfg_enable_next``, the ENABLE that the core's copy of CTRL holds after
the next edge. From the core it takes ``stat_frame_count`` (16 bits),
``stat_error_count`` (16 bits) and ``stat_busy``. It receives both raw
resets and the synchronized core reset.

``stat_busy`` is a register in frame control. It is set while the front
end receives a frame (``receiving``), in the cycle after the last beat
(``frame_received``), while either frame buffer is full, while the
sequencer is not idle and while either decoded-bit half is held. Each of
these is set no later than the edge that clears the one before it, so the
flag stays 1 from the edge after beat 0 to the edge after the last word of
the last frame held.

Each crossing has a link reset on each side (``tdec_link_reset``). It
asserts at once for the reset of the registers that load from the link's
registers, and on a clock edge, through two stages, for every other
reset. The receiver commits a captured value three edges after the
capture, so a capture that a reset of the sender corrupted is cleared by
the link reset before it is used. The hclk side has two link resets,
because the sender of CTRL loads from registers on ``hresetn`` while the
status copy (on ``hresetn``) and STATUS.CORE_RESET (on the core reset)
both load from the status receiver.

The two counters sit in frame control on ``core_clk``, where the events
occur, but are reset by a copy of ``hresetn`` that asserts on a
``core_clk`` edge (``u_count_reset_sync`` in ``tdec``), not by the core
reset. A core reset alone therefore keeps them, and an event counted just
before it still crosses. Each event reaches its counter through two stages
on that reset (``u_frame_event`` and ``u_error_event``), so a core reset
that clears the event's sources mid-cycle changes the count by one or not
at all. ``sym_ready`` is registered and computed a cycle ahead from
``cfg_enable_next``, so beat 0 is accepted only under the CTRL value whose
settings it samples. The metric pipeline never stalls, so the front end
needs no skid buffer.
6 Registered hops and resets
============================

6.1 Cause
---------

The whole sign-off run of the routed layout of run R73 missed setup at
ss_100C_1v60 on paths that cross the floorplan. The worst are listed
below with their slack.

=============================================================== =========
Path                                                            Slack ns
=============================================================== =========
Lane 3's symbol capture register, about 2 mm west of engine 3,  -1.817
to stage 1 of engine 3's subset tree (356 endpoints)
Engine 2's window buffer index through the read select of       -1.718
entries spread up to 1.9 mm, to ``backward_branch``
Frame control's ``pass_start`` to the engines' clock gates      -1.555
Frame control's iteration count through the start values to     -1.233
``beta``
``outer_active`` through the write select to the window buffer  -1.139
entries
``outer_active`` through the engine's output select and the     -0.692
interleaver to the crossbar's write bank
=============================================================== =========

The symbol path alone took 9.4 ns, 1.7 ns of it on one wire, against the
8.5 ns that the cycle leaves, so it could not close without a register.
The same run missed recovery by 0.957 ns at ss on 89 engine flip-flops,
all driven from ``u_core_reset_sync`` through one reset tree whose buffer
carried 1,311 fF.

6.2 Registers
-------------

Each hop now starts and ends at a register beside the logic at its ends.
The registers that were added or moved for this are listed below.

=============================== ====================== ===== ==============================================
Register                        Module                 Bits  Hop that it ends
=============================== ====================== ===== ==============================================
``symbol_0``, ``symbol_1``      ``tdec_engine``        64    Lane capture register to the subset tree
``apriori_fields``              ``tdec_engine``        24    Crossbar bank select to the SISOs (moved from
                                                             the crossbar's second return register)
``start``, ``step_valid``,      ``tdec_engine``        4     Frame control to the clock gates and the
``outer``, ``first``                                         sequencing of both SISOs
``neighbour_alpha``,            ``tdec_engine``        160   Frame control's committed values to the
``neighbour_beta``                                           start values
``entry_write``, ``entry_read`` ``tdec_window_buffer`` 32    SISO slot to the select of each entry
``read_pending``                ``tdec_window_buffer`` 1     Read flag to the read register's clock gate
``staged_data``                 ``tdec_window_buffer`` 151   Write select to the entries
``read_data``                   ``tdec_window_buffer`` 151   Read select of the entries to the recursions
``fetch_valid``, ``fetch_step`` ``tdec_outer_siso``    18    Flag and step of a read, two cycles
``result_step``                 ``tdec_crossbar``      8     Engine output to the interleaver (one for all
                                                             engines, in place of address and banks)
=============================== ====================== ===== ==============================================

The bits are per engine except for ``result_step``. With four engines,
engine 0 never reads ``neighbour_alpha`` and engine 3 never reads
``neighbour_beta``, and synthesis removes them. The window buffer entries
have one write select and one read select flip-flop each, so that no index
bit fans out across the buffer. The subset tree and the recursions stay as
they were, because both sit in the engine.

6.3 Schedule
------------

Frame control sends ``pass_start`` and ``in_valid`` one cycle earlier than
the engines act on them, and issues the symbol reads one cycle earlier,
so the input registers cost no cycle. The window buffer answers a read
two cycles after it is asked for, where it answered at once, so every
backward recursion and output of a pass comes two cycles later, and each
half-iteration takes two cycles more. The frame time figures of the
testbench are given below.

========================================== ========== ==========
Run                                        Before     After
========================================== ========== ==========
``test=workload``, four engines            3,427      3,451
``test=workload``, two engines             6,853      6,901
========================================== ========== ==========

The limit is 3,700 cycles with four engines.

6.4 Resets
----------

Each engine drives its own reset net from a one-stage ``tdec_reset_sync``
(``u_reset_stage``), which the core reset asserts at once and releases at
the next clock edge. Recovery from ``u_core_reset_sync`` therefore reaches
four flip-flops in the engines instead of every engine flip-flop. All
engines take the same core reset and leave reset on the same edge, one
cycle after the rest of the core. ``sym_ready`` can rise first on that
edge, so no beat is accepted while an engine is in reset. With
``scan_mode`` high the stage is bypassed and the reset comes from
``core_rst_n`` as everywhere else.

Registers are reset where their value after reset is seen at a port or
steers control: state machines, counters, valid and start flags, clock
gate enables and the window buffer's write selects. Datapath registers,
pipeline data and registers loaded before their first use have no reset.
The inner SISO's ``out_step`` and ``first_half`` lost their reset here,
because every user takes ``out_step`` only with ``out_valid`` and
``first_half`` is loaded at every ``pass_start``.
