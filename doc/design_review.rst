.. ===========================================================================
.. design_review.rst : plan review findings and their coverage
.. ===========================================================================

============================
Mendota-TDEC plan review
============================

1 Findings
==========

The plan was reviewed twice against the requirements alone, by working
concrete cases through it. Each finding that held is listed below with its
failing case, its severity, the fix taken into the specification, and the
test or run that covers it. Findings DR-1 to DR-8 come from the first
review and R2-1 to R2-5 from the second.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The extrinsic column at x 2,055 to 2,535 overlaps the keep-out, and
       four banks with their channels need 2,050 um of core height
       against 1,980.
     - High
     - One extrinsic bank per lane, clear of the keep-out.
     - Floorplan check (``make check-floorplan``) for overlaps, channel
       widths and keep-out clearance, and its planted-fault run, which
       must fail.
   * - DR-2
     - The decoded-bit memory fills engine 3's region and leaves 20 and
       29 um gaps to pin edges that need 60 um.
     - High
     - ``dec`` is rotated and placed at the east edge between lanes 1
       and 2, near the decoded-bit pins.
     - Floorplan check and the per-region utilization report of the
       placement run.
   * - DR-3
     - Engines, extrinsic logic, boundary stores and subset trees were
       assigned to a 0.82 mm2 region, 96% to 118% full.
     - High
     - Each lane holds its engine. Regions are budgeted with a 70% limit
       in the final revision.
     - Floorplan check of local utilization per region at placement.
   * - DR-4
     - With a reset synchronizer on ``hclk``, a write in the first cycle
       after ``hresetn`` is released meets registers still in reset and is
       dropped with an OKAY response.
     - High
     - The register block takes ``hresetn`` directly. Its release is timed
       as recovery and removal against ``hclk``. Only the core's copy is
       synchronized.
     - Testbench run ``test=ahb_reset`` (write and read-back in the first
       cycle after release), and recovery and removal slack in sign-off.
   * - DR-5
     - A toggle crossing cleared by a reset of one side reports a frame or
       an error that did not occur.
     - Medium
     - Counters stay in the core and cross as values by handshake. They
       are reset by ``hresetn`` alone, so a core reset neither clears them
       nor destroys an event before it crosses, and a value resent after a
       reset sets no interrupt unless it differs.
     - Testbench runs ``test=core_reset`` and ``test=ahb_reset``, which
       check counts and ``irq`` against the events.
   * - DR-6
     - Framing errors on consecutive cycles carried by a toggle are lost.
     - Medium
     - Errors are counted in ``core_clk`` by a saturating counter that
       crosses as a value, and the cause is a sticky bit on ``hclk``.
     - Testbench run ``test=framing`` with bursts of early, late and
       repeated ``sym_last``.
   * - DR-7
     - IDLE and BUSY transfers with ``hsel`` high would get ERROR
       responses.
     - Medium
     - A transfer is decoded only with ``hsel``, ``hready`` and
       ``htrans[1]`` high. ERROR is kept for NONSEQ and SEQ transfers
       that are not word-sized or hit no register.
     - Testbench run ``test=ahb`` with IDLE, BUSY, non-word, unaligned and
       unmapped transfers checked cycle by cycle.
   * - DR-8
     - 24,000 scan flip-flops alone take 0.63 mm2, so the 0.95 mm2
       estimate leaves too little for the other cells.
     - Note
     - The outline is derived from the measured area of the trial netlist
       after scan replacement.
     - Trial synthesis and scan-replacement record in ``runs/``, and the
       derivation in the floorplan document.
   * - R2-1
     - A control request raised while the core is in reset is taken as
       the compare state when the core leaves reset, so it is never
       acknowledged and the core stays disabled with ENABLE reading 1.
     - High
     - After either reset ends, both ends of every handshake return to
       idle and the sender sends its current value again.
     - Testbench run ``test=core_reset``, which enables decoding during a
       core reset and expects frames after its release.
   * - R2-2
     - A reset of the sending side changes the handshake data inside the
       receiver's capture window, so a wrong iteration count can be
       taken.
     - Medium
     - The receiver captures into a staging register and uses it only if
       a synchronized copy of the sender's reset shows none during the
       capture.
     - The constraints bound the request, acknowledge, data and reset
       paths between the clocks. The race itself cannot be shown in
       zero-delay simulation, and sign-off's crossing check has not yet
       run, so this case rests on reasoning until the first whole
       sign-off run.
   * - R2-3
     - A register-block reset both stops and requires decoding of a frame
       that is already received, and "frame start" is undefined.
     - Medium
     - Settings are sampled at beat 0 and kept with the frame. A cleared
       ENABLE blocks only the next beat 0. Every frame begun is decoded
       and delivered.
     - Testbench runs ``test=ahb_reset`` and ``test=config``.
   * - R2-4
     - A sticky interrupt level in the core has no safe clear, so it
       sticks or a second error raises no interrupt.
     - Medium
     - The sticky cause lives in the register block and is set when the
       received count changes. A clear and a set in one cycle leave it
       set.
     - Testbench runs ``test=framing`` and ``test=registers``.
   * - R2-5
     - The engine region of a lane is 92% full while the table reports
       56%, because the nearly empty lane channel is averaged in.
     - High
     - Channels and engine regions are budgeted separately with all the
       cell area assigned, and each region must be under 70% in the
       final revision.
     - Per-region utilization in the floorplan check at placement.
