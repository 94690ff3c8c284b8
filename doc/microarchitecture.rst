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
tdec_crossbar              Extrinsic crossbar, two register stages each way
tdec_interleaver           pi(t) from t, combinational
tdec_engine                One engine: inner SISO, outer SISO and the
                           window buffer that they share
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
tdec_reset_sync            Reset synchronizer with scan bypass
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
low) and ``scan_en`` for the clock gates.

=================== ===== ===== ====================================================
Port                Dir   Bits  Meaning
=================== ===== ===== ====================================================
pass_start          in    1     Pulse one cycle before the first in_valid of a pass
pass_outer          in    1     Pass is an outer half (0: inner), held for the pass
pass_first          in    1     First half of this code in the frame, held
pass_last           in    1     Last half of this code in the frame, held
pass_sub_block      in    2     Sub-block q of the pass, held
init_alpha          in    80    alpha_0 for the pass, 8 x 10 bits, state s in
                                bits 10s+9 to 10s; the outer uses states 0 to 3
init_beta_end       in    80    beta_256 for the pass, same layout
in_valid            in    1     Step data valid, high for 256 cycles in a row
in_sym0, in_sym1    in    32    Symbol metric words of the step (inner)
in_apriori          in    32    Extrinsic word read for the step
out_valid           out   1     One output step
out_step            out   8     Local step t of the output
out_extrinsic       out   32    Extrinsic word to write back for step t
out_decision        out   3     Inner: u bits 2 to 0 of step t. Outer: bit 0 is b
alpha_end_valid     out   1     alpha_256 of the pass is on alpha_end
alpha_end           out   80    alpha_256, same layout as init_alpha
beta_start_valid    out   1     beta_0 of the pass is on beta_start
beta_start          out   80    beta_0, same layout
pass_done           out   1     Pulse after the last out_valid of the pass
=================== ===== ===== ====================================================

Within a pass, steps enter in order t = 0 to 255 and leave window by
window, each window in descending order. The inner SISO's timing within a
pass is given below, in cycles counted from ``pass_start``.

=============================== ============
Event                           Cycle
=============================== ============
``in_valid``                    1 to 256
``out_valid``                   25 to 280
``beta_start_valid``            37
``alpha_end_valid``             260
``pass_done``                   281
=============================== ============

The outer SISO's ``pass_done`` comes 22 cycles after its last ``in_valid``. ``init_beta_end`` is read when
the backward recursion of window 15 starts, and is held by frame control
for the whole pass. The engine keeps B[q][1] to B[q][15] of each of its
sub-blocks and each code itself. On ``pass_first`` it uses zero where the
specification says so, and on an inner ``pass_first`` it takes A = 0
whatever ``in_apriori`` holds. Extrinsic words are written back on every
pass, decisions are used by the packer only on ``pass_last``.

Frame control holds the committed values F[q] and B[q][0] of both codes,
forms ``init_alpha`` and ``init_beta_end`` from them as the specification
says, catches ``alpha_end`` and ``beta_start`` into pending registers, and
commits them when the last pass of the half is done.

4 Crossbar
==========

The crossbar carries reads and writes between the engines and the four
extrinsic banks. For an inner half, engine output step t of sub-block q
goes to bank ((pi(t) >> 8) + 3 q) mod 4 at address pi(t) mod 256. For an
outer half it goes to bank q at address t. Reads for step t are issued
with the same mapping, in order t = 0 to 255, and the read data returns to
the engine two register stages after the lane capture register. Symbol
reads are issued two cycles after the extrinsic reads of the same step,
so both arrive at ``in_valid`` together.

5 Register block boundary
=========================

``tdec_register_block`` holds everything on ``hclk`` and the crossings.
Towards the core it gives, on ``core_clk``, the settings ``cfg_enable``,
``cfg_iterations`` (3 bits, iterations minus one) and ``cfg_metric_shift``
(3 bits). From the core it takes ``stat_frame_count`` (16 bits),
``stat_error_count`` (16 bits) and ``stat_busy``. It receives both raw
resets and the synchronized core reset.

The two counters sit in frame control on ``core_clk``, where the events
occur, but are reset by a copy of ``hresetn`` synchronized to ``core_clk``
(``u_count_reset_sync`` in ``tdec``), not by the core reset. A core reset
alone therefore keeps them, and an event counted just before it still
crosses. ``sym_ready`` is registered and computed a cycle ahead, and the
metric pipeline never stalls, so the front end needs no skid buffer.
