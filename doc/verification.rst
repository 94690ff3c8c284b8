.. ===========================================================================
.. verification.rst : top-level testbench plan and results
.. ===========================================================================

==================================
Mendota-TDEC verification
==================================

1 Testbench
===========

The top-level testbench ``tdec_tb`` (``tb/tdec_tb.sv``) is written from the
decoder specification and the interface specification alone. It drives the
design only through the ports of ``tdec``, keeps the default
``NUM_ENGINES``, uses no DPI and writes no files. It is a single
SystemVerilog module that runs in Verilator with ``--binary --timing``.

The bench contains the parts below.

==================== ==========================================================
Part                 Function
==================== ==========================================================
Clocks               ``core_clk`` from ``+period_ns`` (9.259 ns), ``hclk`` at
                     20 ns, first rising edges at 1.3 ns and 7.9 ns
Case loader          Reads the reference model's cases from ``tests/cases``
                     and checks their sizes, ``sym_last`` bits and settings
Symbol source        Offers beats from a queue, with seeded gaps, and writes
                     CTRL for the next frame halfway through the current one
Decoded-bit sink     Drives ``dec_ready``, high or seeded random
AHB-Lite master      Issues queued transfers, acts as the interconnect for
                     ``hready`` and models other slaves with wait states
Register poller      Reads STATUS, FRAME_COUNT, ERROR_COUNT and IRQ_STATUS in
                     turn every 23 ``hclk`` cycles while frames flow
STATUS streamer      Reads STATUS in every ``hclk`` cycle during the BUSY
                     sweep, as back-to-back NONSEQ transfers
Response checker     Predicts ``hreadyout``, ``hresp``, ``hrdata`` and ``irq``
                     in every ``hclk`` cycle from a register model
Stream checker       Checks both streams in every ``core_clk`` cycle and
                     compares every decoded word
Watchdogs            A cycle limit for each run, and a failure after 40,000
                     ``core_clk`` cycles without a beat or a word
==================== ==========================================================

The simulator rounds each half period to the 1 ps precision, so Verilator
runs ``core_clk`` at 9.260 ns for a ``+period_ns`` of 9.259 ns. The two
clocks then repeat their phase every 1,000 ``core_clk`` cycles (9.26 us),
and once in that time an ``hclk`` edge meets a ``core_clk`` edge exactly.
The sweeps take the period from the edges that they see.

Each run is one plusargs entry. Three runs start the simulation from a
random state, with ``+verilator+rand+reset+2`` and a seed of their own. A
simulator applies an asynchronous reset only on a falling edge, and a reset
synchronizer whose output starts low gives none, so the registers behind the
clock gates would keep their random start. The bench therefore releases
``core_rst_n`` for the two edges of its synchronizer at power-up and asserts
it again before any check begins.

A run prints ``BENCH PASS`` as its last line
when no check failed, every frame received was delivered and every beat
offered was accepted. Otherwise it prints ``BENCH FAIL`` lines, each with the
run, the time, the expected and the observed value, and stops after ten.

The stimulus comes from the reference model in ``model/``. A case holds the
beats, the expected decoded words, the transmitted words and one settings
line a frame (ITERATIONS and METRIC_SHIFT). Every frame that the bench sends
is one whole frame of a case, or a part of one cut short or extended for a
framing error. Beats that belong to no frame carry random data.

2 Runs
======

The bench has the twelve runs below, the most that the sign-off command
accepts. Two more runs are not in the list. ``test=frame_time`` decodes the
``frame_time`` case at ITERATIONS 0 to 7 and prints the frame time at each
and the latency from beat 1,023 to word 0. ``test=busy_handoff`` runs the
BUSY sweep of ``test=enable_sweep`` alone. The findings named are those of
the Mendota-TDEC plan review that each run answers.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Run
     - Coverage
     - Review findings
   * - ``test=workload``
     - Six frames at six iterations, back to back, with ``sym_valid`` and
       ``dec_ready`` always high. Every word is compared. Prints
       ``FIGURE frame_cycles N``, the largest number of ``core_clk`` cycles
       between the completions of consecutive frames. This is the power
       workload.
     -
   * - ``test=stalls +seed=1``
     - The six workload frames with random gaps on ``sym_valid`` (30%, with
       occasional pauses of 20 to 275 cycles) and ``dec_ready`` low 40% of
       the time. ``dec_ready`` is first held low until four frames are held
       and the input has been blocked for 300 cycles.
     -
   * - ``test=stalls +seed=2 +case=noisy``
     - The same with other seeds on the three noisy frames.
     -
   * - ``test=noisy``
     - Noisy frames that keep bit errors, then the saturating frames at
       ITERATIONS 1 and METRIC_SHIFT 5, then the three ``apriori`` frames
       (7.5 dB, ITERATIONS 5, METRIC_SHIFT 0), whose outer decisions depend
       on a-priori values of 32 and more, then one iteration (ITERATIONS 0)
       and eight iterations (ITERATIONS 7, METRIC_SHIFT 3).
     -
   * - ``test=config``
     - Three frames with different settings, each written during the frame
       before. Then ENABLE is cleared and the settings changed in one write
       at beat 300 of a frame. That frame must be delivered with its own
       settings, no beat 0 may be accepted for 400 cycles after it, and
       STATUS must read 0. Setting ENABLE again starts the waiting frame.
     - R2-3
   * - ``test=enable_sweep``
     - Beat 0 is offered one ``core_clk`` edge later at each step, 43 steps
       around a CTRL write of 0x00040200 (ENABLE 0) after 0x00050001 and 39
       around an ``hresetn`` pulse after 0x00010001, each step at a fixed
       phase of the two clocks. Every accepted frame must decode at the old
       settings, which the cases ``enable_write`` and ``enable_reset`` tell
       apart from the new ones by their words. No beat 0 may be transferred
       from the CTRL bound on (4 ``hclk`` plus 12 ``core_clk`` cycles after
       the write's data phase or the release), and the accepted offers must
       come before the refused ones up to the last edge at which
       ``sym_ready`` was high. The run ends with the BUSY sweep of section
       4, which sends 30 single frames of ``iter1`` at CTRL 0x00040001
       (ENABLE 1, ITERATIONS 0, METRIC_SHIFT 4) to an idle core with
       ``dec_ready`` high, with beat 1,023 one ``core_clk`` edge later in
       each frame and STATUS read in every ``hclk`` cycle.
     - Issue of beat 0 under a cleared ENABLE
   * - ``test=registers``
     - Reset values (with the core held in reset, then released), writes to
       every read-only register, every bit of CTRL and IRQ_ENABLE, W1C of
       each IRQ_STATUS bit, ``irq`` against each IRQ_ENABLE setting, and a
       read right after a write of the same register.
     - R2-4
   * - ``test=ahb``
     - IDLE and BUSY with ``hsel`` high, every ``hsize`` other than a word,
       unaligned and unmapped offsets for reads and writes, ``hready`` held
       low by another slave while this one is selected, an ERROR followed at
       once by a transfer, and 400 random transfers with random IDLE and
       BUSY cycles between them.
     - DR-7
   * - ``test=core_reset +verilator+rand+reset+2 +verilator+seed+3``
     - From a random start. ``core_rst_n`` alone, eight times: while a
       frame is decoded, during reception with a CTRL write still crossing,
       with a word stalled on the output (STATUS.BUSY must read 1 first),
       one cycle after a frame is delivered, one cycle after a framing
       error, 150 and 450 cycles after the last beat of a one-iteration
       frame (in its inner and in its outer pass), and with decoding
       enabled during the reset as at boot. Beat 0 of the next frame is
       offered in the first cycle after the first three releases, the two
       in a pass and the last one, and must be accepted within the restart
       bound. Both counts must keep their values, and the two events just
       before a reset must reach FRAME_COUNT, ERROR_COUNT and IRQ_STATUS.
       For the last reset, ENABLE is cleared and the core left idle for the
       restart bound.
       During the reset STATUS.CORE_RESET must read 1, CTRL is written with
       ENABLE set and the settings of mixed frame 1 (ITERATIONS 1,
       METRIC_SHIFT 3, both unlike the previous settings and the reset
       values) and read back, and the reset is held for two restart bounds.
       The frame must then be decoded to its expected words, delivered and
       counted, with FRAME_DONE and ``irq`` set.
     - DR-5, R2-1, R2-2
   * - ``test=ahb_reset +verilator+rand+reset+2 +verilator+seed+5``
     - From a random start. ``hresetn`` alone while one frame is decoded
       and the next is half received. A write of IRQ_ENABLE in the first ``hclk`` cycle after the
       release is read back, CTRL, IRQ_STATUS, ID and ERROR_COUNT are read,
       both begun frames must be delivered and counted from 0, and no beat 0
       may follow. A second ``hresetn`` spans the delivery of a frame, which
       must not be counted, and a read in the first cycle after its release
       must return FRAME_COUNT 0.
     - DR-4, DR-5, R2-2, R2-3
   * - ``test=both_resets +verilator+rand+reset+2 +verilator+seed+7``
     - From a random start. Both resets overlapping, in both orders of
       assertion and of release, with a transfer in the first ``hclk`` cycle
       after ``hresetn`` rises and beat 0 offered from the core's release.
       Then the resets with the synchronizers bypassed (``scan_mode`` high,
       ``scan_en`` low): eight ``hresetn`` pulses, each after a frame and a
       framing error and after a wait 11 ns longer than the one before, one
       ``core_rst_n`` while a frame is decoded, and both resets together.
       After each, CTRL, IRQ_ENABLE, STATUS and the counts must read their
       reset values, or keep them for the core reset, and a frame must
       decode. ``scan_mode`` changes only with both resets released for three
       edges of each clock, and the registers are read and the frames sent
       with ``scan_mode`` low, except one read of STATUS.CORE_RESET during
       the core reset.
     - DR-4, DR-5, R2-1
   * - ``test=framing``
     - ``sym_last`` early (beat 499), late (beat 1,023 low and one more beat
       with ``sym_last`` high), missing on beat 1,023, and high on several
       consecutive beats. ERROR_COUNT, IRQ_STATUS and ``irq`` are checked
       exactly after each burst, and a good frame after each must decode.
       Then one burst of consecutive errors drives ERROR_COUNT to 0xFFFF and
       four errors beyond it, with FRAMING_ERROR cleared in the middle of the
       burst. Three further errors must then change neither ERROR_COUNT nor
       IRQ_STATUS.
     - DR-6, R2-4

3 Scoreboard rules
==================

The rules below are checked in every cycle of the clock named, from the
third edge of each clock on. Both resets fall 0.5 ns after the start, and
``core_rst_n`` is pulsed once more at power-up (section 1), so that every
asynchronous reset sees an edge before the first check.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Clock
     - Rule
   * - core_clk
     - ``sym_ready`` and ``dec_valid`` are low while ``core_rst_n`` is low
       and at the first two ``core_clk`` edges after it rises.
   * - core_clk
     - In ``test=enable_sweep``, no frame decodes at the settings of a CTRL
       value whose ENABLE is 0.
   * - core_clk
     - ``sym_ready`` is low while the next beat is beat 0 and CTRL.ENABLE
       has been 0 for longer than the crossing bound (section 4).
   * - core_clk
     - No beat is transferred while three received frames are undelivered.
       Two frame buffers and two halves of the decoded-bit memory hold four
       frames, and one of them is the frame being received.
   * - core_clk
     - Beats are counted as the interface specification (Symbol stream)
       defines. A transfer with ``sym_last`` high before beat 1,023, or of beat
       1,023 with ``sym_last`` low, is one framing error and restarts the
       count. A frame that completes must consist of the 1,024 beats of one
       case frame in order.
   * - core_clk
     - Every transferred word equals the next word of the oldest received
       and undelivered frame, ``dec_last`` is high exactly on word 127, and
       no word is transferred without a received frame.
   * - core_clk
     - ``dec_data`` and ``dec_last`` are 0 while ``dec_valid`` is low.
       ``dec_valid``, ``dec_data`` and ``dec_last`` hold while ``dec_valid``
       is high and ``dec_ready`` low.
   * - both
     - ``scan_out`` is 0 while ``scan_mode`` is low. ``scan_in`` carries
       random values every ``core_clk`` cycle. ``scan_en`` is always low,
       and ``scan_mode`` is high only in the reset-bypass part of
       ``test=both_resets``.
   * - hclk
     - While ``hresetn`` is low, ``hreadyout`` is high and ``hresp`` low, and
       from the second edge of the reset ``hrdata`` and ``irq`` are 0.
   * - hclk
     - A transfer is decoded only with ``hsel``, ``hready`` and ``htrans[1]``
       high. IDLE, BUSY and unselected cycles get ``hreadyout`` high and
       ``hresp`` low. A transfer that is not a word or hits no register gets
       ``hreadyout`` low and ``hresp`` high, then both high.
   * - hclk
     - ``hrdata`` is 0 outside the data phase of an OKAY read. In that phase
       it must match the register model below.
   * - hclk
     - ``irq`` at an edge equals the OR of IRQ_STATUS and IRQ_ENABLE as
       they were two edges earlier. A register that changes at one edge
       changes ``irq`` at the next.

The register model follows every completed write. ID, CTRL and IRQ_ENABLE
must read exactly. The registers that the core feeds are checked as given
below.

============== ================================================================
Register       Accepted read
============== ================================================================
FRAME_COUNT    A value the bench's own count held within the crossing bound,
               and never an older one than an earlier read returned or one
               from before the last ``hresetn``
ERROR_COUNT    As FRAME_COUNT. The bench's count stops at 0xFFFF
IRQ_STATUS     A bit must be 1 once a count change that sets it is older than
               the crossing bound, and must be 0 when no change could have
               set it since its last clear
STATUS         CORE_RESET must be 1 during a core reset once the synchronizer
               has passed it, and 0 when neither reset has been active within
               the restart bound. BUSY must be 1 while a frame is received or
               held over the whole crossing bound, and 0 while no frame is
               received or held over it. A frame is received from the
               transfer of its beat 0 to its beat 1,023 or its framing
               error, and held until its word 127 is transferred or a core
               reset clears it
============== ================================================================

The bench's counts follow the interface specification (Resets). They return
to 0 when ``hresetn`` falls, count events from the fifth ``core_clk`` edge
after it rises, and keep their values through a core reset. A count event
at one of the first four edges, whose count the interface leaves free,
fails the run as not judged. No run meets one, and this guard has not been
seen to fail. An event whose
crossing a reset interrupts must still arrive, within the restart bound of
that reset's release. At the end of each step of a run, once the restart
bound has passed, FRAME_COUNT, ERROR_COUNT and IRQ_STATUS are read and
compared exactly with the bench's counts and the causes that it expects.

4 Bounds
========

The interface specification (Crossings) gives 4 ``hclk`` plus 12
``core_clk`` cycles for CTRL and 6 ``core_clk`` plus 11 ``hclk`` cycles for
the counts and BUSY. The bench adds two cycles of each clock for sampling
and the read path, so its bounds are 6 x 20 ns + 14 x 9.259 ns = 249.6 ns
for CTRL and 13 x 20 ns + 8 x 9.259 ns = 334.1 ns for the counts. For the
restart of a crossing after a reset the bench allows four times the longer
bound (1,336 ns, about 144 ``core_clk`` cycles). After a core reset, beat 0 must be
accepted within this restart bound of the release, and after ``hresetn`` a
new CTRL must reach the core within it.

The BUSY sweep moves beat 1,023 of a frame over one count bound, 6 x
9.260 ns + 11 x 20 ns = 275.6 ns or 29.8 ``core_clk`` cycles, so it has 30
steps. A crossing that keeps the bound takes up a change of the busy flag
within that time, so it samples the flag at least once in any 30
consecutive ``core_clk`` edges. Each step begins with a core reset pulse,
which restarts the crossings, from an ``hclk`` edge with exactly the lead to
the next ``core_clk`` edge of the first step, or with a lead from which no
edge of one clock, and no change of ``core_rst_n`` or ``hresetn``, passes an
edge of the other over the step. The crossing then samples at the same
edges in every step, so a drop of the flag for one cycle at a fixed
distance from beat 1,023 meets a sample in at least one step. Beat 0 is
offered at the restart bound after the release, so that the BUSY rule of
section 3 judges every read from the crossing bound after beat 0 on. The
bench checks that beat 0 is transferred at the same edge in every step and
beat 1,023 one edge later each step, and that STATUS is read at least 14
times in the 334.1 ns after beat 1,023.

5 Outcomes left free
====================

Where the interface specification leaves an outcome free, the bench accepts
every outcome that it allows. These are listed below.

* A read of FRAME_COUNT or ERROR_COUNT returns any value that the count held
  within the crossing bound (Ordering rules, a read in the cycle of a
  change).
* An IRQ_STATUS bit may be set at any time within the crossing bound after
  its count changes, or within the restart bound after a reset that
  interrupts the crossing.
* A read during a core reset or within the restart bound after it may
  return a value that the count held up to a crossing bound before the
  reset began, because the register block keeps its contents.
* A write of 1 to an IRQ_STATUS bit while a change of its count may still be
  crossing leaves the bit free, because the bench cannot tell whether the
  set came before or after the clear.
* STATUS.BUSY may read 0 within the crossing bound after ``hresetn``
  rises, until the busy flag has crossed again (Registers).
* The cycle in which ``sym_ready`` rises after a write of CTRL or after a
  reset is free within the bounds of section 4.

6 Results
=========

The bench was built and run on the RTL and cases of commit e166831 with the
commands below, from the project's root. The sign-off command's bench check
builds and runs the same runs from ``designs/tdec.json``.

.. code-block:: sh

   verilator --binary --timing -j 2 -Wno-fatal --top-module tdec_tb -Mdir build/bench \
       tb/tdec_tb.sv rtl/tdec_pkg.sv \
       $(ls rtl/*.sv | grep -v tdec_pkg) models/*.sv
   build/bench/Vtdec_tb +test=workload +period_ns=9.259

The results are given below. Every run passed, in 6.3 s together.

==================================== ====== ========= ==========================
Run                                  Result Time (s)  Note
==================================== ====== ========= ==========================
``test=workload``                    Pass   0.65      ``FIGURE frame_cycles 3427``
``test=stalls +seed=1``              Pass   0.64
``test=stalls +seed=2 +case=noisy``  Pass   0.37
``test=noisy``                       Pass   0.41      The noisy frames keep 1,779
                                                      bit errors, as expected
``test=iterations``                  Pass   0.37
``test=config``                      Pass   0.58
``test=registers``                   Pass   0.19
``test=ahb``                         Pass   0.09
``test=core_reset``                  Pass   0.38
``test=ahb_reset``                   Pass   0.17
``test=both_resets``                 Pass   0.21
``test=framing``                     Pass   1.93
==================================== ====== ========= ==========================

The frame time of 3,427 ``core_clk`` cycles, from run ``test=workload``, is
within the specification's limit of 3,700.

Run ``test=core_reset`` gained its last section, decoding enabled during a
core reset, after the runs above. The twelve runs were then built with
``-j 3`` from the files of ``designs/tdec.json`` and run on the RTL and
cases of commit 86e4420. Every run passed, in 6.3 s together.
``test=core_reset`` took 0.39 s for 169 us of simulated time, and every
other run was within 0.15 s of its time in the table.

The sign-off command was run with ``--only mutants`` on commit 1520530
(the RTL of commit d1187f6 and the noisy case at 6.0 dB). Its figures and
those of the bench run before it are given below.

================ ======== =====================================================
Check            Result   Figures
================ ======== =====================================================
design           Pass     The bench keeps to the portable forms (12 runs)
bench            Pass     6.8 s of simulation, ``bench_frame_cycles`` 3427
coverage         Pass     Lines 99.8% (898 of 900), branches 99.1% (316 of 319)
mutants          Pass     27 of 30 over all modules, 17 of 20 in control logic
================ ======== =====================================================

The mutant check first failed to start, because with no mutant on run
``test=workload`` failed on the RTL as the mutant runs read it (frame 0
word 32, expected 0x3BBF22D4, got 0x00000004, and every later uncoded word
wrong). The decision packer wrote its uncoded bits through a part-select at
a computed base, which that reader took differently. Commit d1187f6 gathers
them with constant part-selects, and the check then started with every run
passing.

Coverage did not reach two lines and an ``if`` in ``tdec_crossbar``, an
``else`` in ``tdec_inner_siso`` and one arm of a conditional in
``tdec_reset_sync``. The check was run again on the RTL and bench of
commit 1677d54 (``--only mutants -j 3``, 706 s) and gave the same figures
and the same six survivors, draws 6, 7, 22, 92, 99 and 104. In the whole
sign-off run of R73, on the RTL of commit 17df992, the same six mutants are
drawn as 7, 8, 22, 91, 101 and 106 (27 of 30 over all modules, 17 of 20 in
control logic). The table below gives their state after the tests of
section 6.1, under the numbers of that run. Draws 91 and 106 are the
equivalent mutants 92 and 104, as shown below, and need no further test.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Draw
     - Mutant
     - State
   * - 7
     - ``tdec_outer_siso``: bit 5 of an a-priori value stuck at 0 in a
       branch cost of the information-bit decision (engine 2)
     - Caught by ``test=noisy`` on the ``apriori`` frames (section 6.1)
   * - 8
     - ``tdec_engine``: ``inner_active`` never reset (engine 1)
     - Survives. No port differs from random starts or after a reset in a
       pass (section 6.1). The register only opens the inner clock gate,
       and a stale 1 clocks an idle inner SISO.
   * - 22
     - ``tdec_reset_sync``: the reset input stuck at 1 in the scan bypass of
       the register block's core-side link reset
     - Caught by ``test=both_resets`` in its reset-bypass part
   * - 91
     - ``tdec_output_stream``: ``issue`` stuck at 1 as the enable of
       ``read_last`` (control)
     - Equivalent, proved for the module as draw 92. A word takes its last
       flag only along with a captured read, and that read's own issue
       loaded the flag in both designs.
   * - 101
     - ``tdec_outer_siso``: ``step_valid`` never reset (engine 1, control)
     - Survives. No port differs, as for draw 8. A stale 1 is ignored by
       the buffer select while the outer half is idle, and the outer clock
       first runs again at a pass start, which loads ``alpha`` from
       ``init_alpha`` and ``step_valid`` from ``in_valid``.
   * - 106
     - ``tdec_inner_siso``: ``slot[8]`` stuck at 0 in the forward slot
       decode (engine 3, control)
     - Equivalent at the ports, proved as draw 104. Proved for the inner
       SISO with the engine's window buffer and index register, whose
       outputs differ at most in ``out_extrinsic`` and ``out_decision``
       while ``out_valid`` is low. The step to the ports rests on the RTL.

Draw 92 loads ``read_last`` from ``issue_word`` in every cycle instead of
only at an issue. ``flight_last``, ``capture_last`` and the output queue
take the flag only together with a read (``read_enable``, ``flight_valid``,
``capture_valid``), and the flag that travels with a read is the one that
its own issue loaded, so no output of the module can differ.
``make check-mutant-output-stream`` proves this for ``tdec_output_stream``
by k-induction with SymbiYosys (Yices, depth 4). It compares the RTL with a
copy that ``checks/mutants/mutate.py`` writes with the mutation applied,
from any start state that both copies share, reset or not. The invariant
states that every register other than the three flags is equal, and that
each flag is equal while its stage holds a read.

Draw 104 lets engine 3's inner SISO write the window buffer in every slot
of a pass, so also in slots 256 to 277 and 509 to 511. The buffer is shared
with the outer SISO, and these writes land in it while the inner half is
selected. One index register addresses both the read and the write, so in
slots 256 to 271 each extra write hits the entry that the backward
recursion of window 15 reads in the same cycle, and the read takes the old
value. The other extra writes are overwritten in slots 0 to 15 of the next
inner pass before that pass reads them. An outer pass in between writes
every entry before it reads it, and cannot see them either. The reads that
do change (slots 272 to 277 and 0 to 15) reach the output pipeline only in
cycles with ``out_valid`` low, and beta is loaded again in slot 16.

``make check-mutant-inner-siso`` compares two copies of the inner half of
an engine, one with the RTL's ``tdec_inner_siso`` and one with the mutant.
Each copy also contains what ``tdec_engine`` places beside the inner SISO:
a ``tdec_window_buffer`` of the engine's width (``WINDOW_ENTRY_BITS``) and
the buffer index register, loaded from the inner SISO's
``buffer_index_next``. Only the inner half runs in the proof, so the
engine's select is modelled as that of the inner half, with the write
enable and write data of the inner SISO. The proof shows that every output
of the mutant's copy equals the RTL's in every cycle, except
``out_extrinsic`` and ``out_decision``, which are equal whenever
``out_valid`` is high. It uses k-induction with SymbiYosys (Yices, depth 2,
``multiclock on``). Both copies start in reset, with equal but arbitrary
values in the registers that have no reset. The clock is a free input, so
every pattern of edges that the engine's clock gate can pass is covered,
and ``rst_n``, ``scan_en`` and every data input are free. The clock gates
inside use the simulation model of the kit cell from ``models/``. The
inner SISO's two interface assertions are removed for the proof, so that
it does not rest on them. The invariant covers every register of both
copies, the buffer entries and the index register included. The
sequencing, the forward recursion, the boundary store and the window ends
are equal, and the index register is equal in both copies and to the entry
of the current slot. Each window buffer entry is equal from its write in a
pass to its read in window 15, and each register of the backward recursion
and the output pipeline is equal in the slots in which it holds data of a
read in slots 16 to 271.

The proof does not cover a power-up state without a reset. There an index
register that disagrees with the slot can let an extra write reach a read.
Every bench run starts with a core reset.

Two steps from the proof to ``tdec_engine`` were not proved and rest on
the RTL. In the proof the buffer and the index register take the inner
SISO's clock, while in the engine they run on the ungated engine clock.
An edge that the inner clock gate holds back finds the inner half idle
(``running`` low), so the inner SISO asks for no write in either copy and
its next index equals its index. The engine asserts that the index
register holds the selected half's index. Between two inner passes the
outer SISO uses the buffer, which the proof leaves out. Its pass writes
entries 0 to 15 at positions 0 to 15 and reads from position 16 on, so it
overwrites every entry that draw 104 changed before reading it. The next
inner pass then writes each entry before its read, as in the proof.

The step from the inner SISO to the ports of ``tdec`` was not proved and
rests on the RTL. ``tdec_engine`` passes the inner SISO's
``out_extrinsic`` and ``out_decision`` on while its outer half is idle,
and in ``tdec`` they reach only the crossbar and the decision packer. The
crossbar writes an engine's extrinsic word to a bank two cycles after a
cycle in which engine 0's ``out_valid`` is high, and the macro ignores its
write data while its write is disabled. The packer takes decisions only in
cycles with ``out_valid`` and ``pass_last`` high. The engines run in
lockstep, which ``tdec`` asserts in every bench run, and the outer SISO's
``out_valid`` falls within its pass, before the ``pass_done`` that clears
``outer_active`` (Mendota-TDEC microarchitecture, section 3). A word or
decision taken from engine 3 therefore comes either from its outer SISO,
which the mutant does not touch, or with its inner SISO's ``out_valid``
high.

Each proof was also seen to fail on a copy that is not equivalent. The
fault targets pass only when the proof job ends in a counterexample, not
in an error or an undecided induction. The four targets were run on the
RTL in which the two SISOs of an engine share one window buffer (commit
f38a244), from a make file that includes ``checks/mutants/mutants.mk``,
with the results below (elapsed time as SymbiYosys reports it). The two
inner SISO targets ran side by side.

===================================== ================================= ====== =======
Target                                Copy                              Result Time
===================================== ================================= ====== =======
``check-mutant-output-stream``        Draw 92                           Pass   6 s
``check-mutant-output-stream-fault``  Word 126 marked as the last       Fail   1 s
``check-mutant-inner-siso``           Draw 104                          Pass   1,208 s
``check-mutant-inner-siso-fault``     ``alpha`` loaded two slots early  Fail   342 s
===================================== ================================= ====== =======

The output stream's fault failed at step 1 on the flag of the read in
flight, and the inner SISO's at step 5 on the forward recursion and on
``alpha_end``. That fault does not touch the window buffer, because a
fault in the buffer's write enable shows only later. On the RTL of commit
1677d54, before the buffer moved into the engine, the same targets took
5 s, under 1 s, 1,493 s and 571 s. With those proof files, a copy with
``slot[0]`` in place of ``!slot[8]``, which skips the writes of even
slots, was run once as a bounded check of 20 steps. It failed at step 11
on the window buffer entries, after 2,983 s, so the make target uses the
faster fault. The proof of draw 104 at depth 4 also passed there, in 24
minutes. Neither was repeated with the shared buffer. With the current
proof files, a copy whose ``buffer_index_next`` follows the current slot
in place of the next one was run once as the fault task. It failed at
step 3 on the index register, after 168 s. That is a failure of the
invariant, not yet of an output, and the copy is not a make target. The
mutant check still counts draws 92 and 104 as survivors, because it
replaces a survivor only on its own proof.

On commit 1fa68dd, with the noisy case made at 8.0 dB (5 bit errors in three
frames), the same check caught only 23 of 30. Three survivors in the
decision, boundary and extrinsic paths of single engines changed no decoded
word. With a copy of the case made at 6.0 dB (1,779 bit errors) the mutated
simulation caught all three in both noisy runs, and the noisy case was then
made at 6.0 dB.

Earlier RTL failed two of these checks, and both failures were fixed in the
design. Words left ``dec_data`` nonzero while ``dec_valid`` was low, after a
transfer under random stalls (run ``test=stalls +seed=1``, 101,361 ns,
expected 0, got 0xEEA4B3AE) and through a core reset with a word stalled on
the output (run ``test=core_reset``). The counts did not follow the reset
rules: a read after a core reset returned ERROR_COUNT 0 for 1 (run
``test=core_reset``, 30,408 ns), and a frame delivered one cycle before a
core reset never set FRAME_DONE.

6.1 Tests aimed at the survivors
--------------------------------

Three kinds of test were added for the survivors of the R73 run: random
starts with resets in a pass (lost resets), resets with ``scan_mode`` high
(the reset bypass), and the ``apriori`` case (large a-priori values).

The sign-off command builds the bench with ``--x-initial unique`` and adds
``+verilator+seed+1`` ahead of a run's plusargs, so a run's own
``+verilator+rand+reset+2 +verilator+seed+N`` takes effect. Before the
power-up pulse of section 1, the workload run on the unchanged RTL passed
from seeds 3, 4 and 6 and failed from seeds 1, 2 and 5 (the engines'
lockstep assertion at 177 ns), which shows that the seed is honoured.
The mutant check puts ``+verilator+rand+reset+1`` ahead of the plusargs, so
the three runs with their own start also start from a random state there.
The gate-level check appends its starts after the plusargs and keeps them.

The ``apriori`` case was chosen with the reference model. In the last
outer half of a frame, bit 5 of one pair value's a-priori value was cleared
in the bit costs of one sub-block, and the changed decisions were counted
over the 16 such changes. With METRIC_SHIFT 4 and ITERATIONS 7 (one frame
each at 4.0, 6.0, 8.0 and 11.0 dB) the a-priori values stayed below 32 up
to 6.0 dB, and from 8.0 dB on they reached 32 only where no decision
changed. With METRIC_SHIFT 0 or 1 from 7.0 to 8.0 dB, 11 to 30 decisions
changed in each frame. The three frames at 7.5 dB change at least two
decisions for every pair value in every sub-block, and at least one when
bit 2, 3 or 4 is cleared instead.
``model/test_cases.py`` checks the bit 5 property on the committed case.
That test was seen to fail on the noisy case (no a-priori value of 32) and
on the workload case (no changed decision).

Each new test was seen to fail on a copy of the RTL outside the repository
with the mutation applied by hand, only in the engine or instance that the
draw names. The copies were built with the options of the sign-off
command's bench build and run from the project's root, for example
``bench +verilator+seed+1 +test=noisy +period_ns=9.259``. The results are
given below.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Copy
     - Run
     - First failure
   * - Draw 7, bit 5 of pair value 1 cleared in engine 2's branch costs
     - ``test=noisy``
     - ``apriori`` frame 0 word 22, expected 9ff7af54, got 9ff7afd5, at
       159,625 ns, and three more words
   * - Draw 22, link reset input stuck at 1 in the scan bypass
     - ``test=both_resets``
     - IRQ_STATUS read 00000003 after ``hresetn`` in scan mode, expected 0,
       at 110,528 ns, and again after the next three pulses, where the
       bench stopped at ten failures
   * - ``running`` of engine 1's outer SISO never reset (no assertions)
     - ``test=core_reset`` from a zero start
     - iter1 frame 1 word 8, expected 65ffc66d, got 5ffc66d6, at
       181,960 ns, after the reset in the outer pass. The bench before
       these changes passed all twelve runs on this copy.

Draws 8 and 101 were not caught. Each copy was placed beside the RTL in one
bench (outside the repository) that drives both with the same inputs and
compares every output at every falling edge of its clock, with assertions
off as in the mutant check. The twelve runs from zero, from all ones and
from three random starts (60 runs for each copy) showed no difference at
any port. Both mutants change only what an idle half does, as the table
above says, so they are expected to be equivalent at the ports. No proof
was written for them.

The checks were run on the RTL of commit 17df992 with the commands below,
from the project's root.

.. code-block:: sh

   signoff run signoff/tdec.toml --only lock,design,bench,coverage -j 2 --out build/signoff/bench
   signoff run signoff/tdec.toml --only mutants -j 2 --out build/signoff/mutants
   python3 -m pytest -q model/test_cases.py

The figures before are those of the same bench and coverage command on
commit 17df992 unchanged and of the whole sign-off run of R73. They are
compared below.

=========================== ================== ==================
Figure                      Before             After
=========================== ================== ==================
Bench simulation            4.1 s              7.0 s
Lines covered               99.785%            99.785%
Branches covered            99.398%            99.699%
Mutants caught, all         90.0% (27 of 30)   96.7% (29 of 30)
Mutants caught, control     85.0% (17 of 20)   85.0% (17 of 20)
Survivors                   7, 8, 22, 91,      8, 91, 101, 106
                            101, 106
=========================== ================== ==================

The mutant check took 876 s and caught draw 7 in ``test=noisy`` and draw
22 in ``test=both_resets``. Every bench run passed, the longest
``test=framing`` at 1.9 s. ``test=noisy`` took 0.73 s, ``test=core_reset``
0.40 s, ``test=ahb_reset`` 0.19 s and ``test=both_resets`` 0.79 s. The
model tests passed (8 tests, 11 s). The new branch covered is the scan
bypass of ``tdec_reset_sync``.

On the RTL with the registered hops (R74) the engines leave reset one
cycle after the rest of the core through their own reset stage. A stage
that starts low from a random state gives its registers no falling edge in
simulation, so the bench now holds scan_mode high while both resets fall
at power-up, and every reset stage passes the fall on. With that, bench
and coverage pass on commit d8c3af0, the frame takes 3,451 cycles, and the
mutant check (375 s) catches 30 of 30 over all modules and 18 of 20 in
control logic, with survivors 91 and 104 and one control draw proved
equivalent. The draws differ from those above because the RTL changed.
``make bench-two-engines`` passes every run on the same commit. The
gate-level check and the four-state simulation were not run with the new
bench. With two engines both resets in a pass fall in the inner pass,
because a half then takes twice as long.

6.2 BUSY over the last beat
---------------------------

The BUSY rule of section 3 and the BUSY sweep of section 4 were run on
the RTL of commit dc4621e, whose busy flag left out ``frame_received``,
and on that of commit c6051d5, which has it.

The bench now requires BUSY from beat 0 on (section 3) and has the BUSY
sweep (section 4). The sweep and the whole run list were built and run with
the commands below, from the project's root. Each RTL copy lies in a build
folder: the files of commit c6051d5, the same with ``tdec_frame_control.sv``
of commit dc4621e, and both again with ``NUM_ENGINES`` set to 2 as
``make bench-two-engines`` sets it.

.. code-block:: sh

   verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
       --top-module tdec_tb -Mdir OBJ RTL_FILES models/*.sv tb/tdec_tb.sv
   OBJ/Vtdec_tb +test=busy_handoff +period_ns=9.259
   signoff run signoff/tdec.toml --only bench --out build/bench_busy/signoff -j 2

RTL_FILES are the files of ``designs/tdec.json``, in its order, taken from
the copy. Each run of the list was run in the same way with its plusargs.
The sign-off command ran on the working tree, whose RTL was that of commit
c6051d5. The results are given below.

========================= ==================== ========== =========================================
RTL                       Run                  Result     Note
========================= ==================== ========== =========================================
dc4621e, 4 engines        ``busy_handoff``     Fail       Steps 2, 11 and 19 read BUSY 0, then the
                                                          run stopped at ten failures (0.71 s)
dc4621e, 2 engines        ``busy_handoff``     Fail       As with 4 engines
dc4621e, 4 engines        ``enable_sweep``     Fail       Steps 4, 12 and 19 of the BUSY sweep
                                                          read BUSY 0
c6051d5, 4 engines        ``busy_handoff``     Pass       1.47 s
c6051d5, 2 engines        ``busy_handoff``     Pass       1.30 s
c6051d5, 4 engines        The twelve runs      Pass       10.0 s together, ``enable_sweep`` 4.74 s
c6051d5, 2 engines        The twelve runs      Pass       11.1 s together, ``enable_sweep`` 4.98 s
c6051d5, sign-off         The twelve runs      Pass       16 of 16 items, 9.0 s of simulation,
                                                          ``bench_frame_cycles`` 3451
========================= ==================== ========== =========================================

The first failure on commit dc4621e, in step 2 with beat 1,023 at the
1,179th ``core_clk`` edge after the start edge, reads as follows.

.. code-block:: text

   BENCH FAIL test=busy_handoff t=49927.900 ns core cycle 5392: STATUS.BUSY read 0 while a frame is held, 154.1 ns after the transfer of beat 1023

The next three reads, up to 214.1 ns after beat 1,023, also returned 0.
The failing steps are eight or nine edges apart, close to the round trip of
the status handshake. In ``test=enable_sweep`` the sweep failed in steps 4,
12 and 19, because its start edge has another lead. On the same copy the
bench before these changes passed all twelve runs, and the new bench fails
``test=enable_sweep`` alone, because no other run reads STATUS more often
than once in 92 ``hclk`` cycles while frames flow. In each run, beat 0 was
transferred at the same edge in every step (153 after the start edge in
``test=busy_handoff`` and 154 in ``test=enable_sweep``), and STATUS was read
16 or 17 times in the 334.1 ns after beat 1,023. ``test=busy_handoff`` was
also run in the four-state simulator of ``make sim``, with the options of
that target and one thread, on the same two copies with four engines. It
passed on commit c6051d5 and failed on commit dc4621e with the same first
message at the same time.

With the measured period, the sweeps of ``test=enable_sweep`` also take
their lead window from the conflicts that include the reset changes. The
window moved from 1.588 to 1.771 ns before a ``core_clk`` edge to 3.380 to
3.540 ns, and the write sweep has 43 steps, the last beat 0 taken 71.2 ns
after the write, where 44 steps and 106.5 ns stood. The ``hresetn`` sweep
kept its 39 steps, with the last beat 0 taken at 131.9 ns.

7 Checks seen to fail
=====================

Each kind of check was seen to fail once on a bad input. A throw-away
behavioural model of ``tdec`` (outside the repository) replays the expected
words with the protocol and passes every run. One defect at a time was
planted in it, and eleven runs (all but ``test=stalls +seed=2
+case=noisy``) were repeated. The defects were planted while the bench was
being written, so some rows come from an earlier state of it. The defects
and the runs that failed are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Planted defect
     - Runs that failed
     - First failure
   * - One bit of word 77 inverted
     - Every run with frames
     - Word mismatch
   * - ``dec_data`` not gated by ``dec_valid``
     - All eleven
     - ``dec_data`` while ``dec_valid`` is low
   * - ``dec_data`` advancing while stalled
     - ``stalls``, ``core_reset``
     - Stalled word changed
   * - ENABLE ignored at beat 0
     - All eleven
     - ``sym_ready`` high for beat 0
   * - A third frame buffer
     - ``workload``, ``stalls``, ``noisy``, ``config``
     - Word mismatch (frame decoded with the wrong settings)
   * - IDLE decoded as a transfer
     - All eleven
     - Response check
   * - Offset 0x01C mapped
     - ``ahb``
     - Response check
   * - ``hrdata`` not gated by the read data phase
     - All eleven
     - ``hrdata`` while ``hresetn`` is low
   * - ``irq`` without its register
     - ``workload``, ``registers``, ``core_reset``, ``ahb_reset``,
       ``framing``
     - ``irq`` check
   * - Counts cleared by a core reset
     - ``core_reset``
     - ERROR_COUNT read 0 after the reset
   * - ERROR_COUNT wrapping
     - ``framing``
     - ERROR_COUNT read 3 for 0xFFFF
   * - FRAME_COUNT stepping by 2 once
     - Seven runs
     - FRAME_COUNT read
   * - Register block on a synchronized ``hresetn``
     - ``ahb_reset``, ``both_resets``
     - IRQ_ENABLE write after release lost
   * - CTRL not sent again after a core reset
     - ``core_reset``
     - No beat accepted after the release
   * - BUSY ignoring the decoded-bit memory
     - Eight runs
     - STATUS.BUSY read 0
   * - ``scan_out`` carrying ``irq``
     - Eight runs
     - ``scan_out`` check
   * - A missing case file (``iter1.dec.hex``, then ``iter1.cfg.hex``)
     - ``test=registers``, the only run tried
     - Case size check

The last section of ``test=core_reset`` was also seen to fail on the RTL.
In a throw-away copy of the RTL (outside the repository), the control
crossing was changed to send CTRL only when the register changes outside
the crossing's reset. In one variant nothing is sent after a reset. In the
other, the value held before the reset is sent once, so a CTRL write during
a core reset never reaches the core, which stays disabled while ENABLE
reads 1 (plan review finding R2-1). The twelve runs on each copy gave the
results below.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Variant
     - Runs that failed
     - First failure of ``test=core_reset``
   * - Nothing sent after a reset
     - ``core_reset``, ``ahb_reset``
     - First section, "no beat accepted within 1170.4 ns of the core reset
       release" at 31,569 ns
   * - Value held before the reset sent once
     - ``core_reset``, ``ahb_reset``, ``both_resets``
     - Last section, the same message at 147,106 ns, after the first five
       sections passed

The BUSY rule of section 3 and the BUSY sweep were seen to fail on the RTL
of commit dc4621e (section 6.2). The sweep's two sequence checks were seen
to fail on a copy of the bench outside the repository. With STATUS posted
only in every third ``hclk`` cycle it read "11 reads of STATUS in the
334.1 ns after beat 1023, expected 14 or more", and with any lead accepted
for the start edge it read "step 2 has beat 0 at edge 154 and beat 1023 at
edge 1180, expected 153 and 1179".

Two planted defects were not caught, for the reasons below.

* ``sym_ready`` rising one cycle early after a core reset. After the
  reset the beat count is 0 and the core's copy of ENABLE is 0 until CTRL
  arrives, so the earlier rise is masked and changes no port.
* A clear of an IRQ_STATUS bit that wins over a set in the same cycle. The
  bench cannot aim a write at the exact ``hclk`` cycle in which a count
  change arrives, so the ordering rule for this case is not checked. A
  clear during a burst of changes is checked, and the bit must be set
  again.

8 Not checked
=============

The items below are not checked by this testbench.

* FRAME_COUNT wrapping at 0xFFFF, which needs 65,536 frames.
* That ``sym_ready`` does not depend on ``sym_valid`` in the same cycle.
  The bench only holds ``sym_valid`` high until a transfer and drives
  random ``sym_data`` and ``sym_last`` between transfers.
* A write of 1 to an IRQ_STATUS bit in the exact cycle of a set (section 7).
* The settings of the frame after the last core reset of
  ``test=core_reset`` are judged only through its words. The reference
  model decodes mixed frame 1 with the previous settings (ITERATIONS 0,
  METRIC_SHIFT 4) to three words that differ from the expected ones, but
  with the reset values (ITERATIONS 5, METRIC_SHIFT 4) to the expected
  words, so a core that took ENABLE with the reset settings would pass.
  None of the frames tried (mixed frames 1 and 2, iter8 frames 0 and 1)
  tells the reset settings apart.
* A write of CTRL that reaches the core in the cycle of a beat 0. The bench
  keeps every CTRL write at least the crossing bound away from the next
  beat 0, so the boundary of the settings rule is not reached.
* An event in the first two ``core_clk`` cycles after ``hresetn`` rises,
  which the bench would count from the third edge.
* ``NUM_ENGINES`` of 2 in the sign-off bench check, because the bench
  never overrides the parameter. ``make bench-two-engines`` repeats every
  run on a copy of the RTL whose default is 2 (section 9).
* The scan shift mode, which has its own simulation.
* The decoded bits against the transmitted bits. The bench prints their
  difference for each case but judges only against the reference model's
  expected words.
* Any synthesized or routed netlist. The bench has been run on the RTL
  only, and on the behavioural model from three random starts and from all
  ones.
* A drop of STATUS.BUSY for one cycle while more than one frame is in
  flight, for example when a frame passes to the engines while the next
  one arrives, or with the output stalled. The BUSY sweep sends single
  frames, whose events after beat 1,023 all move with it. Elsewhere STATUS
  is read by the register poller once in 92 ``hclk`` cycles, so such a drop
  is found only by chance.
* A drop of STATUS.BUSY for one cycle at a fixed beat of a frame between
  beat 0 and beat 1,022, which the sweep does not move against the
  crossing.
* That the status crossing samples at the same edges in every step of the
  BUSY sweep. This rests on the crossing depending only on the clocks and
  the resets, not on data or bus traffic. The bench checks that beat 0 is
  transferred at the same edge in every step, which follows from the
  restart of the CTRL crossing, but it cannot see the status crossing's
  samples.
* Both outcomes of an edge of one clock that meets an edge of the other,
  once in 1,000 ``core_clk`` cycles (section 1). The simulator orders the
  two edges the same way every time, so a synchronizer there sees only one
  of the two outcomes.

9 Checks beyond the bench
=========================

The checks below run outside the sign-off bench check, from ``make``. Each
was seen to fail on a planted fault, and the fault runs are part of
``make ci``.

=========================== ========================================== =========================
Check                       What it shows                              Result on R23
=========================== ========================================== =========================
``check-scan``              Every chain of the placed netlist shifts   SCAN PASS, 32 chains,
                            seven patterns in the shift mode, with     31,466 flip-flops, longest
                            lengths equal to the flow's report         1,012
``check-scan-fault``        A chain cut and a flip-flop skipped fail   Fails as planted
``check-xprop-rtl``         No output of the RTL is unknown after      XPROP PASS
                            reset in four-state simulation
``check-xprop``             The same on the placed netlist             XPROP PASS
``check-xprop-fault``       A flip-flop whose reset was removed fails  Fails as planted
``check-reset-crossings``   No register loads from one that another    PASS on commit c85a476,
                            asynchronous reset changes unless the      FAIL on six registers on
                            same reset clears it or a commit chain     commit 8593316
                            holds the capture off (RTL, Yosys). The
                            fault target, a copy that counts frames
                            without the event stages and commits one
                            edge after capture, fails on five
``check-power-sources``     The committed supply feed points are       Equal in CI of f8b0d30,
                            those of the placed floorplan. The fault   and the fault changes
                            target cuts a VDD strap short of the east  them
                            edge
=========================== ========================================== =========================

On R23, run ``test=both_resets`` stopped with two engines on "watchdog: no
beat or word transferred for 40000 core cycles" at 404,367 ns, after two
frames were received and delivered. It waited for beat 400 of the second
frame once the first had been delivered, but with two engines the second
frame was then already received. Both frames had been delivered, so the
wait and not the design had stopped.

The run now measures the decoding time of its first frame, from the last
beat to the first word, and applies the first pair of resets when the
third frame has reached half that number of beats. A sequence check then
requires the second frame to be received with none of its words delivered
and the third to be partly received. With this bench,
``make bench-two-engines`` passed all twelve runs on the RTL and cases of
commit 254daef, and so did the twelve runs with four engines (6.1 s
together). A copy of the bench that prints the point measured 583
``core_clk`` cycles with four engines and 1,152 with two, so the resets fell
at beats 292 and 513. The sequence check was seen to fail when the resets
were moved to beat 1,000, by which time the second frame had been
delivered.

9.1 Routed design
-----------------

The checks below run on the routed design of the layout flow, from
``make``, and on planted faults, all in ``make ci``. A miss that
``signoff/pending`` lists under the check's own key is reported OPEN and
does not fail the check. The results are those of run R50.

=========================== ========================================== =========================
Check                       What it shows                              Result on R50
=========================== ========================================== =========================
``check-routed``            Constraints read cleanly, every endpoint   Passes; router DRC,
                            checked, macros legal, every supply pin    extraction and slack
                            on its net, no net unrouted, and router    OPEN (routed-drc,
                            DRC and slack as pending allows            routed-setup, routed-hold)
``check-routed-fault``      One planted fault a gate fails each gate   Fails on all ten
``check-clocks``            core_clk skew at ss_100C_1v60, as the      0.686 ns, OPEN
                            spread of nominal arrivals at register     (clock-skew)
                            and SRAM clock pins, at most 0.3 ns
``check-clocks-fault``      A register behind a delay cell fails       Fails as planted
``check-routing``           No cell, wire, via or pin in the keep-out  Passes, 8.2 m of signal
                            and no signal above met4                   wire
``check-routing-fault``     A wire, via, stripe and cell in the        Fails on all four
                            keep-out and a met5 signal fail
``equiv-layout``            The routed netlist equals the RTL, with    EQUIVALENT, in CI's
                            scan_en and scan_mode held low             build of commit 17f85b8
``check-scan``, on          Every chain of the routed netlist shifts   SCAN PASS
``final.v``
``check-xprop``, on         No control output of the routed netlist    XPROP PASS
``final.v``                 is unknown after reset
=========================== ========================================== =========================

The clock check judges the spread of the sinks' nominal arrivals, because
the timer's latency skew (1.282 ns on R50) adds on-chip variation over the
whole insertion delay, and its path skews add the clock uncertainty, which
the slack of every path already carries. It prices the clock wires on
met3 and met4 with placement estimates, which is why it reads 0.686 ns
where the flow's own estimate reads 0.331 ns; no extracted figure exists
yet.
