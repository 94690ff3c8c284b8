.. ===========================================================================
.. interface.rst : Mendota-TDEC ports, registers and ordering rules
.. ===========================================================================

======================================
Mendota-TDEC interface specification
======================================

1 Ports
=======

The block has the ports below. Inputs are sampled and outputs are driven on
the rising edge of the clock named in the table. The coding, the word
formats and the decoding rules are those of the decoder specification.

================ ===== ===== ========= ====================================================
Port             Dir   Bits  Clock     Function
================ ===== ===== ========= ====================================================
core_clk         in    1               Core clock, 108 MHz
core_rst_n       in    1     async     Core reset, active low
sym_valid        in    1     core_clk  Symbol beat valid
sym_ready        out   1     core_clk  Symbol beat accepted when high with sym_valid
sym_data         in    24    core_clk  One symbol pair (decoder specification 3.1)
sym_last         in    1     core_clk  High on beat 1,023 of a frame
dec_valid        out   1     core_clk  Decoded word valid
dec_ready        in    1     core_clk  Decoded word accepted when high with dec_valid
dec_data         out   32    core_clk  Decoded word
dec_last         out   1     core_clk  High on word 127 of a frame
hclk             in    1               AHB-Lite clock, 50 MHz
hresetn          in    1     hclk      AHB-Lite reset, active low, released on hclk
hsel             in    1     hclk      Slave select
haddr            in    12    hclk      Byte address
htrans           in    2     hclk      Transfer type
hwrite           in    1     hclk      Write when high
hsize            in    3     hclk      Transfer size, 2 (word) is the only legal size
hwdata           in    32    hclk      Write data, in the data phase
hready           in    1     hclk      Previous transfer complete
hreadyout        out   1     hclk      Slave ready
hresp            out   1     hclk      ERROR when high
hrdata           out   32    hclk      Read data
irq              out   1     hclk      Interrupt, active high, level
scan_en          in    1     both      Scan shift enable
scan_mode        in    1     both      Scan mode, bypasses the core reset synchronizer
scan_in          in    32    both      Scan chain inputs
scan_out         out   32    both      Scan chain outputs
================ ===== ===== ========= ====================================================

The functional mode needs ``scan_en`` and ``scan_mode`` low. Every output
has a known value from the first clock edge after its domain's reset is
asserted.

2 Symbol stream
===============

A beat is transferred on a rising edge of ``core_clk`` at which
``sym_valid`` and ``sym_ready`` are both high. ``sym_ready`` does not depend
on ``sym_valid`` in the same cycle. A source may hold ``sym_valid`` high
for any number of cycles and may change ``sym_data`` and ``sym_last``
between transfers.

Beats are counted from 0 in each frame. ``sym_ready`` is low in these
cases:

* while the core is in reset, and until at least the third ``core_clk``
  edge after ``core_rst_n`` rises (the reset synchronizer),
* while both frame buffers hold frames that are not yet decoded,
* when the next beat would be beat 0 and the core's copy of CTRL.ENABLE
  is 0.

A frame is received when beat 1,023 is transferred with ``sym_last`` high.
A transfer with ``sym_last`` high at beat n below 1,023, or a transfer of
beat 1,023 with ``sym_last`` low, is a framing error. Each such transfer
counts one error in ERROR_COUNT. The frame is discarded and the next beat
is beat 0 of a new frame. A frame that ends in a framing error on its last
beat is therefore discarded like any other.

The settings CTRL.ITERATIONS and CTRL.METRIC_SHIFT are sampled at the
transfer of beat 0 and apply to that frame.

3 Decoded-bit stream
====================

A word is transferred on a rising edge of ``core_clk`` at which
``dec_valid`` and ``dec_ready`` are both high. While ``dec_valid`` is high
and ``dec_ready`` is low, ``dec_valid``, ``dec_data`` and ``dec_last`` hold.
While ``dec_valid`` is low, ``dec_data`` and ``dec_last`` are 0.
Frames leave in the order in which they were received, each as words 0
to 127, with ``dec_last`` on word 127. Frames that ended in a framing error
produce no words.

Back-pressure on both streams at once loses nothing. With ``dec_ready`` low,
decoding continues until both halves of the decoded-bit memory hold
undelivered frames. Decoding of the next frame then waits, both frame
buffers fill, and ``sym_ready`` falls. Each stream resumes as soon as its
own side is served, and the order of frames is kept.

FRAME_COUNT increments when word 127 of a frame is transferred.

4 AHB-Lite slave
================

4.1 Transfers
-------------

A transfer is decoded only in an address phase with ``hsel``, ``hready``
and ``htrans[1]`` all high (NONSEQ or SEQ). The response is given below.

============================================== ==========================================
Address phase                                  Data phase response
============================================== ==========================================
hsel low, or hready low                        None (hreadyout high, hresp low)
htrans IDLE or BUSY                            OKAY with no wait state
Word transfer to a register offset             OKAY with no wait state
Word write to a read-only register             OKAY, write ignored
hsize not 2, or haddr[1:0] not 0               ERROR, two cycles
Any offset not in the register map             ERROR, two cycles
============================================== ==========================================

An ERROR response has ``hreadyout`` low and ``hresp`` high in its first
cycle, and ``hreadyout`` and ``hresp`` high in its second. Read data is on
``hrdata`` in the data phase of an OKAY read and is zero otherwise. Write
data is taken from ``hwdata`` in the data phase. A read that follows a
write to the same register returns the written value.

While ``hresetn`` is low, ``hreadyout`` is high and ``hresp`` is low. A
transfer whose address phase is in the first ``hclk`` cycle after
``hresetn`` rises is decoded and completed like any other.

4.2 Registers
-------------

The register map is shown below. Offsets are from the start of the
block's 4 KiB window. Bits not listed read 0 and ignore writes.

======= ============ ====== ====== ============ =====================================
Offset  Register     Bits   Access Reset        Function
======= ============ ====== ====== ============ =====================================
0x000   ID           31:0   RO     0x7DEC0001   Block identifier
0x004   CTRL         0      RW     0            ENABLE: new frames may begin
0x004   CTRL         10:8   RW     5            ITERATIONS: iterations minus one
0x004   CTRL         18:16  RW     4            METRIC_SHIFT: metric right shift
0x008   STATUS       0      RO     core's       CORE_RESET: the core is in reset
0x008   STATUS       1      RO     0            BUSY: the core holds a frame
0x00C   FRAME_COUNT  15:0   RO     0            Frames delivered, wraps at 0xFFFF
0x010   ERROR_COUNT  15:0   RO     0            Framing errors, stops at 0xFFFF
0x014   IRQ_STATUS   0      W1C    0            FRAME_DONE: FRAME_COUNT changed
0x014   IRQ_STATUS   1      W1C    0            FRAMING_ERROR: ERROR_COUNT changed
0x018   IRQ_ENABLE   1:0    RW     0            Enables of IRQ_STATUS bits
======= ============ ====== ====== ============ =====================================

``irq`` is high while IRQ_STATUS and IRQ_ENABLE have a common bit set. It
follows a change of either register by one ``hclk`` cycle.

STATUS.CORE_RESET reads 1 from the assertion of ``core_rst_n`` until the
core's counts have been received after its release, which is within two
``core_clk`` cycles plus the count bound of section 4.3 after
``core_rst_n`` rises. It follows the core alone, so ``hresetn`` leaves it
unchanged. STATUS.BUSY is 1 from the transfer of a frame's beat 0, while
the frame is received, and while any frame is in the frame buffers, the
engines or the decoded-bit memory. After ``hresetn``, BUSY reads 0 until
the core's busy flag has crossed again, within the count bound of section
4.3 counted from the release of ``hresetn``.

4.3 Crossings
-------------

The core's settings, counts and busy flag cross between ``hclk`` and
``core_clk`` as whole values. A value that changes while an earlier one is
in flight is sent next, so intermediate values can be skipped but the last
value always arrives. The bounds below hold when neither side is in
reset. Each counts cycles of both clocks, so it holds at any frequency of
either clock up to its rated one, and a crossing waits while its clock is
stopped.

================================ =================================== =================================== ===================
Event                            Counted from                        Seen by                             Within
================================ =================================== =================================== ===================
Write to CTRL                    The ``hclk`` edge that ends the     The first beat 0 transfer that      4 hclk cycles plus
                                 write's data phase                  uses the new value                  12 core_clk cycles
Event that changes FRAME_COUNT,  The ``core_clk`` edge of the        The first read address phase that   6 core_clk cycles
ERROR_COUNT or BUSY              transfer that causes it (word 127,  returns the new value               plus 11 hclk cycles
                                 an erroneous beat, beat 0, or the
                                 last word of the last frame held)
================================ =================================== =================================== ===================

A change of FRAME_COUNT or ERROR_COUNT seen by the register block sets the
matching IRQ_STATUS bit. A count that changes several times between two
copies sets the bit once.

Each crossing is reset as given below when either reset asserts. No value
is ever taken in part, and no reset sets an IRQ_STATUS bit.

=========================== =======================================================
Crossing                    Behaviour when a reset asserts
=========================== =======================================================
CTRL to the core            ``core_rst_n`` resets the core's copy to the reset
                            value of CTRL at once. ``hresetn`` alone resets the
                            sending side at once and the receiving side on a
                            ``core_clk`` edge within two cycles, and a value
                            captured in that time is dropped, so the core keeps
                            the last value it received whole until the reset
                            value of CTRL arrives after the release.
Counts and busy to the      ``hresetn`` resets the register block's copy at once.
register block              ``core_rst_n`` alone resets the sending side at once
                            and the receiving side on an ``hclk`` edge within two
                            cycles, and a value captured in that time is dropped,
                            so the copy keeps the last value it received whole.
Count events                An event passes two ``core_clk`` stages that only
                            ``hresetn`` resets, so a ``core_rst_n`` that asserts
                            at the transfer of word 127 or of an erroneous beat
                            leaves its count unchanged or one higher.
=========================== =======================================================

After either reset, both sides of each crossing return to idle, and the
sender then sends its current value again, so the core resumes with the
current settings and the register block with the current counts without
software action. Every beat 0 transferred from 6 ``hclk`` cycles plus 12
``core_clk`` cycles after the release of either reset uses the current
CTRL value. A resent value that equals the one held sets no IRQ_STATUS
bit.

5 Resets
========

The two resets act alone or together. What each does is given below.

=========================== ==========================================================
Reset                       Effect
=========================== ==========================================================
core_rst_n alone            Every frame in flight is cleared, and both frame buffers
                            and both halves of the decoded-bit memory are emptied.
                            ``sym_ready`` and ``dec_valid`` are low until at least
                            the third core_clk edge after the release. The register
                            block keeps its contents, reads STATUS.CORE_RESET as 1,
                            answers every transfer, and sends CTRL to the core again
                            after the release, so the core resumes with the current
                            settings without software action. FRAME_COUNT and
                            ERROR_COUNT keep their values, and an event counted just
                            before the reset still reaches the register block.
hresetn alone               The registers return to their reset values, so ENABLE is
                            0 and the core, after it receives the new CTRL, lets no
                            new frame begin. Every frame already begun is received,
                            decoded with its own settings and delivered. FRAME_COUNT
                            and ERROR_COUNT return to 0. Every event from the fifth
                            core_clk edge after the release of ``hresetn`` is
                            counted, and one at the first four edges may or may not
                            be.
Both                        As both of the above. The block starts as from power-up.
=========================== ==========================================================

The two counters are kept on ``core_clk``, where the events occur, but
belong to the register block's reset, so that a core reset cannot destroy
an event before it has crossed. How each crossing behaves when a reset
asserts is given in section 4.3. A request that was in flight when a reset
began is never completed with data that the reset changed, so no reset
reports an event that did not occur.

6 Ordering rules
================

Requests that can meet on one address or resource are resolved as given
below.

======================================================= ===============================================
Case                                                    Outcome
======================================================= ===============================================
Symbol memory write (front end) and read (engines)      Never the same address: they use opposite
in one cycle                                            frame buffers.
Extrinsic bank write and read in one cycle              Never the same address: each position is read
                                                        once and written later in a half-iteration,
                                                        and a half starts after the last write of the
                                                        one before.
Decoded-bit memory write (packer) and read (output)     Never the same address: they use opposite
in one cycle                                            halves.
Write of 1 to an IRQ_STATUS bit in the cycle in which   The bit is set. The event is not lost.
the same bit is set by a count change
Write to CTRL while a frame is being received           The frame keeps the settings sampled at its
                                                        beat 0. The new settings apply from the first
                                                        beat 0 that is transferred after they reach the
                                                        core (section 4.3).
ENABLE cleared during a frame                           The frame is received, decoded and delivered.
                                                        No later beat 0 is accepted.
sym_last on beat 1,023 low, or high on an earlier beat  Framing error, frame discarded (section 2).
Several framing errors on consecutive cycles            Each is counted. ERROR_COUNT stops at 0xFFFF,
                                                        and an error at 0xFFFF changes nothing.
Both streams stalled at once                            Nothing is lost (section 3).
A read of FRAME_COUNT in the cycle in which it changes  Either the old or the new value is returned.
======================================================= ===============================================

7 Scan
======

In the shift mode (``scan_en`` and ``scan_mode`` high) the 32 scan chains
shift from ``scan_in[i]`` to ``scan_out[i]`` at up to 25 MHz on both clocks.
Each chain holds flip-flops of one clock domain. ``scan_mode`` high drives
the core's reset from ``core_rst_n`` directly. ``scan_out`` is low in the
functional mode.
