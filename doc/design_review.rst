.. ===========================================================================
.. design_review.rst : plan review findings and their coverage
.. ===========================================================================

============================
Mendota-TDEC plan review
============================

1 Findings
==========

The plan was reviewed twice against the requirements alone, by working
concrete cases through it, and its floorplan a third time after the
arrangement of rows in pairs replaced that of the plan (run R48). Each
finding that held is listed below with its failing case, its severity, the
fix taken into the specification, and the test or run that covers it.
Findings DR-1 to DR-8 come from the first review, R2-1 to R2-5 from the
second and R3-1 to R3-5 from the review of the floorplan. R4-1 to R4-3 come
from the review of the window buffer shared by the two SISOs of an engine
and of the floorplan that keeps the pin channels free and thins the strip
(runs R54 to R72).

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
       zero-delay simulation. Sign-off's crossing check passes on the
       routed netlist of R50 with the handshake entered as synchronizers
       and its data as qualified; it judges structure only, so the data's
       stability still rests on reasoning.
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
   * - R3-1
     - The 40 um channels are short of tracks for the nets that the placer
       puts in them: 168 nets cross the north edge channel at x 1,940
       against 129 tracks, and 269 the south channel at x 1,820 against
       192. The plan's own nets fit (91 against 134 between lanes 2 and 3).
     - High
     - Soft blockages keep the channels free of cells, blockage stripes
       thin the strip, and the two SISOs of an engine share one window
       buffer (R54 to R73). R73's router ends with 6 violations, all at
       pin wires on the die's edge.
     - Global and detailed route of R73, and ``signoff/pending``
       (routed-drc) until they route clean.
   * - R3-2
     - Engine 3's forward recursion fails setup by 1.816 ns at global
       route, with 28 of its 80 alpha registers in the channel between
       lanes 2 and 3 and core_clk's skew grown from 0.331 ns after the
       clock tree to 1.775 ns around the detours of the congested routes.
     - High
     - Open. With R3-1 mended the worst paths moved to engine 2's window
       buffer read (R4-1); R73 misses setup by 2.577 ns on global-route
       parasitics.
     - Routed timing of R73, ``signoff/pending`` (routed-setup).
   * - R3-3
     - The final revision's budget fails in the channel north of lane 0
       (77.1%), partly because the AHB-Lite pins stood over the symbol
       columns and drew the register block into that channel.
     - High
     - Open. The final revision's own netlist, placed on this floorplan
       (R51), holds every region at 67.8% or less with all cells that
       layout added, so the miss is the check's growth model. A trial
       with the AHB-Lite pins held over the engine region and the scan
       ports spread by chain (R52) passed the budget (65.9% at most) but
       forecast 151,714 violations against 107,210, and waits for the
       repeated draws of R3-4.
     - Floorplan check, and the trial placement of the final revision.
   * - R3-4
     - The trials do not separate 40 um from 60 um channels outside the
       noise of one placer draw (15% between two seeds), while the plan
       asks 60 um between facing pin edges.
     - Medium
     - Open. The choice stands on R29 against R33 (19%) and on the wider
       edge channels (R43, R44), each at one seed; repeated draws are
       still to be run.
     - ``runs/r29_compact_rows.rst``.
   * - R3-5
     - All 32 scan_out pins stood within 55 um at x 1,128, so sixteen
       chains ran up to 905 um along the crowded south channel.
     - Low
     - Open, tried together with R3-3 in R52: each chain's ports below
       the middle of its share of the south edge, in chain order.
     - Floorplan check (pin sides) and the scan chain report.
   * - R4-1
     - The shared buffer's read path misses setup on the thinned strip:
       at R68's global route, engine 1's buffer index to
       ``backward_branch`` misses by 1.685 ns (0.99 ns of clock skew,
       entries up to 1,890 um from the index), and in R70 engine 2's
       index to the outer SISO's ``back_difference`` by 2.635 ns.
     - High
     - Open. Fencing each engine's buffer beside its lane (R71, R72)
       tripled the overflow and missed placement timing on the same
       path, and was not kept.
     - Routed timing of R73 and ``signoff/pending`` (routed-setup).
   * - R4-2
     - The trial table gave hold at the fast corner only, while R70's
       global route misses by 1.599 ns at the slow corner against 0.818 ns
       at the fast one, and no slow-corner hold path was written.
     - Medium
     - The run tables take the worse corner, and the clock tree, global
       route and final stages write hold paths at both corners.
     - ``runs/r54_channel_and_strip_density.rst``, the stage reports.
   * - R4-3
     - The front-end channel holds engine logic about 1,900 um from its
       engine (engine 2's subset tree in R68, its window buffer entries in
       R70) and stands at 71.9 to 80.1% in the final revision, over the
       70% budget. The strip's soft stripes are counted as free area, so
       the check reads the strip at 24.8% where its open part is 44.3%.
     - Medium
     - Open, with the region budget (floorplan-regions).
     - Floorplan check, region verdict.
   * - R5-1
     - core_clk of R73 has 7.03 ns of insertion at ss for a 9.259 ns
       period and 2.206 ns of skew by sign-off, with hold -1.321 ns at ss
       and 454 ps of slew at tt on 104 capture registers.
     - High
     - Partly done. The cause is found (R79): 200 clock gates gate
       registers spread over the die, and the builder padded every branch
       to the widest gated subtree. The tree stage now copies the gates
       beside their registers, and the layout netlist's equivalence proof
       folds the copies into their originals after tracing their inputs
       (R82). Routed, core_clk has a mean insertion of 7.54 ns and a
       spread of 0.826 ns at ss by the flow (0.516 ns by the own check),
       against 2.742 ns on R79's global routes. The plan's 0.3 ns is not
       met: the global routes take the tree's long nets round the
       congestion. The clock pin slew at tt (121 pins, 384 ps) comes from
       11 leaf nets that carry an SRAM clock pin far from their registers
       or spread over the west column. Buffers at those SRAM pins and
       halved leaves (R88a) cost hold and setup and were not kept, and
       the layout tool's rebalancing of the routed tree (R87b) was undone
       by its own judge. The same leaves give the worst hold: the scan
       hop into symbol_capture_0[39] is captured 1.2 ns after launch
       (R93). SRAM clock pins on clock buffers of their own at the tree
       stage (R94) brought the estimated clock pin slew at tt from 224
       to 137 pins and the hold at ss on the global routes from -0.353
       to -0.182 ns, but the routed repair then stopped at -1.60 ns of
       setup against -0.38 ns, so the change was taken back.
     - ``runs/r82_gate_copies_and_routing.rst``, clock-skew in
       ``signoff/pending``.
   * - R5-2
     - Hops across the floorplan are not registered: symbol capture to
       engine 3's subset tree misses by 1.817 ns, engine 2's window
       buffer read by 2.577 ns.
     - High
     - The RTL registers the engine inputs, the window buffer access and
       read and the crossbar write (R74, commit dd527c7). The frame takes
       3,451 cycles. Routed (R82), the symbol capture paths meet timing,
       and the worst setup path is engine 2's window buffer write from
       the inner SISO's alpha (-1.088 ns at ss by sign-off, 55
       endpoints). The ECO stage's routed repair takes it to -0.374 ns
       with 14 endpoints (R88), and under the sign-off aim to -0.363 ns
       with 56 endpoints, the worst now engine 1's symbol into its
       subset tree (R93).
     - ``runs/r74_registered_hops.rst``, ``runs/r82_signoff_excerpt.txt``,
       tdec:slack in ``signoff/pending``.
   * - R5-3
     - The outline gives 46.7% against the specification's 52%, and
       about 1 mm2 of free core holds almost no cells.
     - High
     - Open. The three outlines at the die area goal (R76 to R78) did
       not route, so R73's outline stays at 48.7% with the R74 RTL.
     - ``runs/r79_outline_and_clock.rst``, floorplan-utilization and
       tdec:goals:die_area_um2 in ``signoff/pending``.
   * - R5-4
     - Reset and scan enable distribution: recovery -0.957 ns at ss,
       removal -0.910 ns in shift, 6.976 ns of slew on the scan enable
       tree, 1,311 fF on a reset tree buffer and 98 ports with no buffer.
     - Medium
     - Partly done. Each engine has a local reset stage (R74), the scan
       enable and reset trees are repairable, and the ports get buffers
       (commit b9684cc). On R82 sign-off finds no recovery or removal
       miss in either mode. The scan enable tree broke the slew limit
       (3,304 pins over at ss with the scan output gates) because both
       modes hold scan_en constant, which hides its nets from repair. The
       ECO stage frees scan_en with its paths false, and R88 has 1,137
       pins over at ss. Repairing under the layout tool's sign-off aim
       (R93) leaves 461 at ss, 109 at tt and 36 at ff; the worst are the
       muxes selected by scan_mode, which the stage still holds
       constant.
     - Sign-off's slack and electrical checks on R82, R88 and R93, tdec:electrical in
       ``signoff/pending``.
   * - R5-5
     - Six north and south pins stand on the supply straps' via stacks
       (6 router shorts and the LVS short), an SRAM address net breaks
       the antenna ratio, and 23 npc.2 markers have no known cause.
     - Medium
     - Pins are placed clear of every met4 strap by query (commit
       b9684cc), and and2_0, at whose edge all 23 npc.2 markers stood, is
       left out of synthesis and repair (commit 318c000). On R82 the
       router, the kit's DRC deck and LVS are clean. 18 antenna nets
       remained on R82, the worst two on symbol inputs at the west edge,
       and 3 on R88 and R93, at SRAM inputs beside the west column, which
       the layout tool's own antenna check does not count.
     - Sign-off's routing, drc, lvs and antenna checks on R82, R88 and R93.
   * - R5-6
     - Many trials changed only the placer's seed or density and were
       judged on one draw.
     - Medium
     - Every trial since R74 changes one cause read from the paths,
       the congestion or the clock trace, and no seed was changed.
     - ``runs/r79_outline_and_clock.rst``.
   * - R5-7
     - Mutant survivors 6, 7, 22 and 99 have no better test.
     - Medium
     - Runs from a random start state with resets in a pass, resets
       through the bypass with scan_mode high, and a case of large
       a-priori values were added (commit d8c3af0). On the R74 RTL the
       draw catches 30 of 30 and 18 of 20; survivors 91 and 104 remain.
     - ``signoff run --only mutants``, verification document.
   * - R5-8
     - The documents name the RTL freeze by a tag that the repository
       does not hold.
     - Low
     - The freeze is named by its commit.
     - README and documents.
   * - R5-9
     - The README's picture is a placement density map.
     - Low
     - Done. The README shows R82's routed layout, drawn from its final
       DEF by ``make picture-routed``.
     - ``flow/tdec/pictures.tcl``, ``doc/pictures/tdec_routed.png``.
