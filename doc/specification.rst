.. ===========================================================================
.. specification.rst : Mendota-TDEC decoder specification
.. ===========================================================================

==========================================
Mendota-TDEC turbo TCM decoder
==========================================

1 Design
========

Mendota-TDEC decodes the 2x8PSK turbo trellis-coded modulation of a
line-of-sight radio modem. It is one flat block, ``tdec``, in sky130hd,
clocked at 108 MHz by ``core_clk``, with a 50 MHz AHB-Lite register block on
``hclk``. It holds 13 SRAM macros and about 85,000 standard cells.

Soft symbols arrive on a 24-bit valid/ready stream, one 8PSK symbol pair a
beat. Decoded bits leave on a 32-bit valid/ready stream, 128 words a frame.
The decoder runs a serially concatenated scheme: an outer binary
convolutional code and an inner 8-state recursive trellis code over pairs
of 8PSK symbols, joined by a pair interleaver. Six iterations, each an inner
and an outer half-iteration, take at most 3,700 core cycles a frame, which
is about 120 Mb/s of decoded bits.

The block contains five units. The sizing parameter ``NUM_ENGINES`` is 4,
and may be 2, in which case each engine decodes two sub-blocks in turn and
the throughput halves. The decoded bits do not depend on it.

The units are listed below.

================== ========= ==========================================================
Unit               Instances Function
================== ========= ==========================================================
Front end          1         Input skid buffer, framing check, symbol metrics, writes
                             to the symbol memories
Inner engine       4         Inner SISO over one 256-step sub-block: subset tree,
                             forward and backward recursions, extrinsic and decisions
Outer SISO         4         Outer SISO over one 256-pair sub-block in natural order
Crossbar           1         4x4 extrinsic crossbar and interleaver address generator
Frame control      1         Half-iteration sequencing, decision packer, output
                             stream, register block, clock-domain crossings
================== ========= ==========================================================

2 Frame format and codes
========================

2.1 Frame
---------

A frame carries 4,096 bits d[0] to d[4095]. The first 1,024 are the
information bits b[i] = d[i] of the outer code, i = 0 to 1,023. The other
3,072 are the uncoded bits, three for each inner trellis step k = 0 to 1,023:
u[k][j] = d[1024 + 3k + j] for j = 0, 1, 2.

A frame is sent as 1,024 symbol pairs, one for each inner step k, which is
2,048 8PSK symbols.

2.2 Outer code
--------------

The outer code is a 4-state rate-1/2 feedforward convolutional code with
generators 7 and 5 (octal). It starts in state 0 and is not terminated. Its
state before step i is sigma = 2 b[i-1] + b[i-2], with b[-1] = b[-2] = 0.
The coded pair of step i is

* a[i] = b[i] xor b[i-1] xor b[i-2]
* p[i] = b[i] xor b[i-2]
* x[i] = 2 a[i] + p[i], a pair value of 0 to 3.

2.3 Interleaver
---------------

The pair interleaver is the quadratic permutation polynomial

    pi(k) = (31 k + 64 k^2) mod 1024

Inner step k encodes the outer pair x[pi(k)]. Because the first coefficient
is odd and the second is even, pi is a permutation. It is contention-free
for sub-blocks of 256 and 512 steps, as shown in section 5.3.

2.4 Inner code
--------------

The inner code is an 8-state recursive systematic code of rate 2/3 with
parity-check polynomials h0 = 11, h1 = 02 and h2 = 04 (octal). Its input at
step k is the pair value v = x[pi(k)], with bits v1 (the MSB, a) and v0
(the LSB, p). Its state is s = 4 s2 + 2 s1 + s0, zero at step 0, and it is
not terminated. At each step the encoder gives the subset label
c = 4 c2 + 2 c1 + c0 and moves to the next state s'.

====================== =======================
Output and next state  Value
====================== =======================
c2                     v1
c1                     v0
c0                     s0
s2'                    s0
s1'                    s2 xor v1
s0'                    s1 xor v0
====================== =======================

The four predecessors of a state s' all have s0 = s2', so every branch into
s' carries a subset label with c0 = s2'. The predecessor reached with input
v is s = 4 (s1' xor v1) + 2 (s0' xor v0) + s2'. The successor of s under
input v is s' = 4 s0 + 2 (s2 xor v1) + (s1 xor v0).

2.5 Subsets and point pairs
---------------------------

The 8PSK point with index j (0 to 7) lies at an angle of j times 45
degrees. A point pair (j0, j1) gives the first and the second symbol of a
step. Subset c and the three uncoded bits u = 4 u2 + 2 u1 + u0 of the step
select the point pair

* j0 = c1 + 4 u1 + 2 u0
* j1 = (c0 xor c1) + 4 u2 + 2 (u0 xor c2)

The map is one-to-one between the 64 values of (c, u) and the 64 point
pairs. The subsets are the cosets of the subgroup of pairs with both
indices even and an index sum divisible by 4, so points inside one subset
lie at a squared distance of at least 4 Es from each other. The label bits
follow the partition chain: c0 splits pairs by index-sum parity, c1 by the
parity of j0, and c2 by the index sum over two.

3 Symbol interface and metrics
==============================

3.1 Beats
---------

One beat of the symbol stream carries the pair of step k, where k is the
number of beats accepted since the frame began.

========== ==================================
Bits       Sample (6-bit two's complement)
========== ==================================
5:0        I of symbol 0
11:6       Q of symbol 0
17:12      I of symbol 1
23:18      Q of symbol 1
========== ==================================

``sym_last`` must be high on beat 1,023 and low on every other beat. A beat
with ``sym_last`` high before beat 1,023, or beat 1,023 with ``sym_last``
low, is a framing error. The frame is then discarded, the error is
counted, and the next beat is beat 0 of a new frame.

3.2 Symbol metrics
------------------

For each symbol, with samples I and Q, the front end forms eight
correlations with integer point coordinates C and S.

=== ==== ==== === ==== ==== ==== === ====
j   0    1    2   3    4    5    6   7
=== ==== ==== === ==== ==== ==== === ====
C   16   11   0   -11  -16  -11  0   11
S   0    11   16  11   0    -11  -16 -11
=== ==== ==== === ==== ==== ==== === ====

The correlation is r[j] = I C[j] + Q S[j], and the best is r_max, the
largest of the eight. The metric of point j is

    m[j] = min(15, (r_max - r[j]) >> shift)

where shift is the METRIC_SHIFT setting (reset value 4) and the shift is a
plain right shift of a nonnegative number. Metrics are costs: 0 is the
closest point. The metrics of symbol h of step k form one 32-bit word with
m[j] in bits 4j+3 to 4j.

4 Decoding algorithm
====================

This section defines the decoded bits exactly. The reference model in
``model/`` implements it, and the RTL must give the same decoded words for
every input.

4.1 Numbers
-----------

All metrics are costs, where smaller is better. The widths are given
below.

======================== ===== ====================================================
Quantity                 Bits  Range and arithmetic
======================== ===== ====================================================
Symbol metric m          4     0 to 15
Pair sum P               5     0 to 30
Subset metric S          5     0 to 30
Best-point index U       3     0 to 7
A-priori A, extrinsic E  6     0 to 63, saturating
Inner branch metric      7     S + A, 0 to 93
State metric             10    modulo 1,024
Output difference D      10    0 to 1,023, unsigned
======================== ===== ====================================================

State metrics wrap around. The comparison "a is less than b" of two state
metrics, or of two sums built on them, is true when (a - b) mod 1024 is at
least 512. The minimum of several such values is taken by these
comparisons. With the bounds of section 4.7 the spread of every set that is
compared stays below 512, so the minimum is well defined and needs no
normalization step.

4.2 Sub-blocks and half-iterations
----------------------------------

The 1,024 steps of each code are cut into four sub-blocks of 256 steps.
Sub-block q of the inner code holds inner steps k = 256 q + t, and
sub-block q of the outer code holds outer steps i = 256 q + t, for
t = 0 to 255. Each sub-block is decoded as if by its own engine. The
sub-blocks are coupled only through the boundary values that each half
stores for the next half of the same code.

A frame is decoded in N iterations, where N is ITERATIONS + 1 (1 to 8,
six by default). Iteration n runs an inner half-iteration and then an outer
half-iteration. The uncoded bits are decided in the last inner half, and
the information bits in the last outer half.

Between halves, the extrinsic memory ext holds one word for each outer
pair position i (bank i >> 8, address i mod 256). An inner half reads the
a-priori value of inner step k at position pi(k) and writes its extrinsic
output there. An outer half reads position i and writes its output there.
The first inner half of a frame reads nothing and uses A = 0.

The extrinsic word holds E(0) to E(3) for pair values 0 to 3 in bits
5:0, 13:8, 21:16 and 29:24. All other bits are zero.

4.3 Inner step quantities
-------------------------

For each step, with symbol metrics m0 (symbol 0) and m1 (symbol 1) and
a-priori values A(v):

* Pair sums: P[c][u] = m0[j0(c, u)] + m1[j1(c, u)] for all 64 (c, u), with
  j0 and j1 as in section 2.5.
* Subset metric: S[c] is the least P[c][u] over u.
* Best-point index: U[c] is the lowest u at which P[c][u] equals S[c].
* Branch metric: G[c0][v] = S[2 v + c0] + A(v), for the branch with input v
  that leaves a state whose bit s0 is c0.

4.4 Inner recursions
--------------------

With alpha_t the state metrics before local step t of a sub-block, and
beta_t those before step t seen from the end:

    alpha_{t+1}[s'] = min over v of ( alpha_t[pred(s', v)] + G[s2'][v] )

    beta_t[s] = min over v of ( beta_{t+1}[succ(s, v)] + G[s0][v] )

Sums are taken modulo 1,024. The four sums of each minimum are compared
as in section 4.1.

4.5 Windows and boundary values
-------------------------------

Each sub-block is cut into 16 windows of 16 steps. Window w holds local
steps 16 w to 16 w + 15. The forward recursion runs through the whole
sub-block. The backward recursion of window w starts from a boundary
value for beta_{16 w + 16} and runs down to beta_{16 w}. No training
(dummy) recursion is run.

Each code keeps its own boundary values, per sub-block q:

* B[q][w], w = 0 to 15: beta_{16 w} as computed by the last half of this
  code.
* F[q]: alpha_256 as computed by the last half of this code.

The initial values are set as follows. "First half" means the first half
of this code in the frame. Zero is all states equal to 0.

==================================== =====================================
Value                                Initial value
==================================== =====================================
alpha_0 of sub-block 0               0 for state 0, 128 for every other
                                     state, in every half
alpha_0 of sub-block q > 0           First half: zero. Later: F[q-1]
beta_{16w+16}, window w < 15         First half: zero. Later: B[q][w+1]
beta_256 of sub-block q < 3          First half: zero. Later: B[q+1][0]
beta_256 of sub-block 3              Zero, in every half
==================================== =====================================

At the end of the half, every B[q][w] and F[q] is replaced by the values
of this half. The values from the previous half of the other sub-blocks
are used, never those of the same half, so the result does not depend on
the order in which sub-blocks are decoded.

4.6 Inner outputs
-----------------

For local step t of sub-block q, for each input v, the path costs of its
branches are, for each state s with bit s0 = e:

    L_e(v) = min over states s with s0 = e of
             ( alpha_t[s] + S[2 v + e] + beta_{t+1}[succ(s, v)] )

    L(v) = min( L_0(v), L_1(v) )

Let Lmin be the least L(v). The outputs are:

* Differences: D(v) = (L(v) - Lmin) mod 1024.
* Extrinsic: E(v) = min(63, D(v)), written to the extrinsic word.
* Pair decision: v* is the v with the least D(v) + A(v), in plain
  unsigned arithmetic, the lowest v on a tie.
* Subset decision: e* is 1 if L_1(v*) is less than L_0(v*), else 0, and
  c* = 2 v* + e*.
* Uncoded bits: u[k][0], u[k][1] and u[k][2] are bits 0, 1 and 2 of U[c*].

Because the branch metric without A(v) is the subset metric alone, the
extrinsic output excludes the a-priori value without a subtraction.

4.7 Outer SISO
--------------

The outer trellis has 4 states, sigma = 2 b[i-1] + b[i-2], and two
branches from each. The branch with input b from state sigma goes to
sigma' = 2 b + (sigma >> 1) and carries the pair value x(sigma, b) of
section 2.2. Its branch metric is the a-priori value Ao(x) read from the
extrinsic word of position i.

    alpha_{t+1}[sigma'] = min over the two branches into sigma' of
                          ( alpha_t[sigma] + Ao(x(sigma, b)) )

    beta_t[sigma] = min over b of ( beta_{t+1}[sigma'] + Ao(x(sigma, b)) )

Windows, boundary values and initial values are those of section 4.5,
with four states, so alpha_0 of sub-block 0 is 0 for state 0 and 128 for
the others. The outputs of local step t are:

* Pair path costs: Lo(x) is the least alpha_t[sigma] + beta_{t+1}[sigma']
  over the two branches that carry pair value x.
* Extrinsic: Eo(x) = min(63, (Lo(x) - Lomin) mod 1024), with Lomin the
  least Lo(x), written to the extrinsic word of position i.
* Information bit: Lb(b) is the least alpha_t[sigma] + Ao(x) + beta_{t+1}[sigma']
  over the four branches with input b. b[i] is 1 if Lb(1) is less than
  Lb(0), else 0.

Each pair value appears on exactly two of the eight branches.

Every state of either code is reached from every state in two steps, so
after two steps the spread of a set of state metrics is at most twice the
largest branch metric. Before that it is at most the 128 of a known start
plus one branch metric. Inner state metrics therefore spread over at most
221 (128 + 93), and the sums of section 4.6 over at most 221 + 221 + 30 =
472, below 512. Outer state metrics spread over at most 191 (128 + 63), and
the sums of the information-bit decision over at most 191 + 63 + 191 =
445.

5 Schedule
==========

5.1 Frame time
--------------

The engines run in lockstep, one trellis step a cycle each. The budget
below is for four engines.

================================================ =======
Item                                             Cycles
================================================ =======
Forward pass of one half-iteration               256
Backward lag of one window                       16
SRAM, crossbar and subset-tree fill              8
Extrinsic calculation and write-back drain       6
One half-iteration                               286
Twelve half-iterations                           3,432
Frame start, buffer swap and state exchange      40
Frame at six iterations                          3,472
================================================ =======

The limit is 3,700 cycles, or 119.6 Mb/s at 108 MHz. At 58 Mbaud a frame
arrives every 3,814 core cycles.

The design takes fewer cycles than the budget. A frame of n iterations
(ITERATIONS + 1) takes 575 n + 1 cycles with four engines and 1,150 n + 1
with two, which is 3,451 and 6,901 cycles at six iterations. With idle
engines and ``dec_ready`` high, word 0 of a frame is transferred 3,462
cycles after its beat 1,023 at six iterations with four engines, and 6,910
cycles with two. These figures come from the top-level testbench's run
``test=frame_time`` on commit c84ce64, for every ITERATIONS value from 0
to 7. The next half-iteration starts only after
the last extrinsic write of the one before, so a read never meets a write
to the same position. With two engines each half-iteration runs twice,
once for sub-blocks 0 and 2 and once for 1 and 3.

5.2 Window buffers
------------------

The forward recursion writes the step quantities and alpha of each window
into one window buffer of 16 entries. The backward recursion reads the
window before it in reverse during the next window. The write address
runs up in even windows and down in odd windows, so the backward read of
window w - 1 and the forward write of window w use the same entry in the
same cycle, the read taking the old contents.

An engine runs one half-iteration at a time, and each pass writes every
entry before it reads it, so the inner and outer SISO of an engine share
one buffer of 16 entries of 151 bits. The outer SISO uses the low 64 bits
of each entry. The buffer's index is a register of the engine, loaded in
each cycle with the index that the running half will use in the next.

5.3 Interleaver banks
---------------------

For any t, pi(t + 256 q) = pi(t) + 768 q (mod 1024). The four inner
sub-blocks at local step t therefore read and write address pi(t) mod 256
of banks ((pi(t) >> 8) + 3 q) mod 4, which are four different banks. One
address generator serves every engine, and the crossbar routes engine q
to bank ((pi(t) >> 8) + 3 q) mod 4. For two engines the pairs of
sub-blocks (0, 2) and (1, 3) also meet different banks.

6 Stream control and buffering
==============================

The symbol memories hold two frame buffers. The front end fills one while
the engines decode the other. A frame that has been received waits in its
buffer until the engines start it. ``sym_ready`` is low while both buffers
hold frames, while the core is in reset, and, for beat 0 alone, while
ENABLE is 0.

The settings ITERATIONS and METRIC_SHIFT are sampled when beat 0 of a
frame is accepted and stay with that frame. A change during a frame takes
effect at the next beat 0. Clearing ENABLE blocks only the next beat 0:
every frame already begun is received, decoded with its own settings and
delivered.

The decoded-bit memory holds two frames. Decoding of a waiting frame
starts when a half of it is free. A half is freed when its last word has
been accepted on the output stream. Words leave in order 0 to 127, and
``dec_last`` marks word 127. Word w carries d[32 w] in bit 0 to
d[32 w + 31] in bit 31.

7 Registers
===========

The register block is on ``hclk``, at byte addresses within a 4 KiB
window. Only aligned 32-bit transfers reach a register.

======= =============== ====== ===========================================
Offset  Name            Access Contents
======= =============== ====== ===========================================
0x000   ID              RO     0x7DEC0001
0x004   CTRL            RW     ENABLE (0), ITERATIONS (10:8, reset 5),
                               METRIC_SHIFT (18:16, reset 4)
0x008   STATUS          RO     CORE_RESET (0), BUSY (1)
0x00C   FRAME_COUNT     RO     Frames delivered (15:0), wraps
0x010   ERROR_COUNT     RO     Framing errors (15:0), saturates at 0xFFFF
0x014   IRQ_STATUS      W1C    FRAME_DONE (0), FRAMING_ERROR (1)
0x018   IRQ_ENABLE      RW     Enables for IRQ_STATUS bits 1:0
======= =============== ====== ===========================================

CTRL resets to 0x00040500. ``irq`` is high while any bit of IRQ_STATUS
and the same bit of IRQ_ENABLE are both 1. Unused bits read 0. Writes to
read-only registers and to unused bits are ignored. The transfer rules,
the crossing rules and the order of simultaneous events are given in the
interface specification.

8 Clocks, resets and modes
==========================

The clocks are listed below. They are asynchronous to each other. Either
clock may run at any frequency up to the one given, and ``hclk`` may stop.
The crossings are handshakes, so their bounds (interface specification,
section 4.3) count cycles of each clock, and a crossing waits while its
clock is stopped.

=========== ========== =============== ==================================
Clock       Frequency  Shift mode      Contents
=========== ========== =============== ==================================
core_clk    108 MHz    25 MHz          Everything but the register block
hclk        50 MHz     25 MHz          Register block and its crossings
=========== ========== =============== ==================================

``core_rst_n`` is asserted asynchronously and released through a reset
synchronizer on ``core_clk``, which ``scan_mode`` bypasses. ``hresetn`` is
asserted asynchronously and released synchronously to ``hclk`` by the AHB
system, so the register block uses it directly. Each reset reaches the
other domain through synchronizers, which assert the crossings' resets
there on a clock edge of that domain.

The functional mode has ``scan_en`` and ``scan_mode`` low. The shift mode
has both high, and shifts 32 scan chains from ``scan_in`` to ``scan_out``
at 25 MHz on both clocks.
