# Mendota-TDEC

Mendota-TDEC is the 2x8PSK turbo trellis-coded modulation decoder of a
line-of-sight radio modem: one flat sky130hd block, `tdec`, clocked at
108 MHz, with four sliding-window max-log SISO engines, an extrinsic
crossbar, an AHB-Lite register block on its own 50 MHz clock, 13 SRAM
macros and about 99,000 standard cells after synthesis. It decodes a
4,096-bit frame in 3,451 core cycles at six iterations, which is 128 Mb/s.

![Routed layout of run R97, which R106 equals but for one gate: the lane rows of symbol memories and extrinsic banks in two pairs with the strip of logic between them, the engine region east of the banks with the decoded-bit memory, and the keep-out at the southeast corner](doc/pictures/tdec_routed.png)

## Status

The block is **not signed off**. The base's figures below come from run
R106 and the final revision's from run R107
(`runs/r99_busy_flag_and_layout_trials.rst`). They are the routed layouts
of R97 and R98 (flow of commit dc4621e) with the busy flag's
`frame_received` term added as an ECO on the routed databases
(`make busy-eco` and `make busy-eco-final`, commit d3a23dd), so that both
match the RTL of commit c6051d5. Both were signed off on commit d3a23dd
(`runs/r106_signoff_excerpt.txt`, `runs/r107_signoff_excerpt.txt`).
The base's whole run read SIGNOFF OPEN with no failed check. The final revision's whole run was stopped by the machine's memory limit (exit 137) while the two runs shared it, after 20 of its checks; frozen, routing, LVS, DRC, power, gate simulation, IR drop and mutants were run again with `--only`, of which frozen, power, LVS, DRC and IR drop passed and routing is open on the two met1 spacing violations at the keep-out (pending); gate simulation and mutants had not finished at this commit. Every failed check of both runs stands in `signoff/pending`.

The flow at this commit does not rebuild R106 from synthesis. R97 was
built from synthesis at commit dc4621e (`make final gds
FLOW_THREADS=7`) and R98 from its placed DEF (`make final-revision
FINAL_STAGES='final gds' FLOW_THREADS=6`); R106 and R107 are those
databases through `make busy-eco ECO_FROM=...` and `make
busy-eco-final ECO_FROM=...` at commit d3a23dd, then `make final gds`.
The same flow on the new netlist (R104) left 5,315 router violations, and
the trials of the tree and repair stages of this round (R100 to R103,
R105) were not adopted. No other script or patch of an earlier ECO or
metal change is kept: every earlier layout was rebuilt from synthesis.

Closed:

- specification, interface specification, plan review, floorplan review
  and the review of the shared window buffer and the new floorplan
- bit-exact reference model and generated test cases
- RTL at full size, bit-exact against the model in every testbench run
  with four engines and with two; long hops registered (R74); beat 0
  accepted only under the CTRL value whose settings it takes, the
  crossings and counts safe against a reset of either domain alone, and
  STATUS.BUSY held from beat 0 through the hand-off of a received frame to
  its buffer
- testbench of 12 runs, among them a sweep of beat 0 against a CTRL write
  that clears ENABLE and against an `hresetn` pulse, a sweep of a frame's
  last beat against the status crossing with STATUS read in every `hclk`
  cycle, and three runs from a random start state with resets in a pass
  and through the reset bypass in scan mode; coverage passes; mutants
  30 of 30 and 18 of 20 (survivors 92 and 107 in R106's run, the stuck
  read_last enable and the stuck forward slot decode, both shown
  equivalent in the verification document)
- the flow from RTL to GDS by `make`: scan replacement and 32 stitched
  chains, clock trees with clock gates copied beside their registers,
  global and detailed routing, antenna repair, fill, an ECO stage that
  repairs the routed database in rounds and keeps a round only when it
  routes as cleanly, final timing and the GDS merge
- base (R106): setup and hold met at every corner by sign-off (+0.153 ns
  at ss, +0.066 ns hold at ff), routing, DRC and LVS clean (the kit's DRC
  deck without density), static drop 0.53% with the chip's feeds at the
  strap ends; SIGNOFF OPEN with no failed check
- equivalence: the synthesized netlist by sign-off, and R106's routed
  netlist (R97's synthesis with the ECO gate) against the synthesized
  netlist of c6051d5, with its clock gate copies folded
- the project's own checks, each seen to fail on a planted fault:
  reset-domain crossings of the RTL, floorplan and scan targets, supply
  feed points, clock skew and insertion delay, keep-out and routing
  layers, the routed-database gate, scan shift and four-state reset on the
  routed netlist, equivalence and the gate-copy fold, the hand-off views,
  the DEF comparison of the two revisions and the release summary
- the final revision's layout (R107) on the base's frozen floorplan, with
  die, core, every pin and every SRAM identical to R106's
  (`runs/r107_compare_def.txt`), and its whole sign-off run
- hand-off views of both revisions built from R106 and R107 and held to
  their routed DEFs by `make check-views` (31 checks each)
- the paired decoding-gain measurement of the two revisions (see below)

Open, each in `signoff/pending` with its figure where sign-off or an own
check measures it:

- base (R106): one antenna net at an SRAM input on met4 (lane 2's
  extrinsic bank din0[9]), which the diode rounds cannot mend because
  sign-off's check counts no diode for the met4 wire at the SRAM pin
- base: core_clk pin slew 288 ps against 150 ps at tt on 69 clock pins,
  and a spread of 0.650 ns by the own check on R97's tree (1.113 ns over
  all clock pins by sign-off's count) against the plan's 0.3 ns. The read
  clocks on the nearest leaf gave 0.312 ns at the tree stage (R100), but
  the base's ECO stage then did not route, so the change was taken back
- base: slew on 22 pins at ss, 19 of the inverted `scan_mode` net into the
  reset bypass multiplexers (1.228 ns against 0.75 ns), which the ECO
  stage does not repair because it holds `scan_mode` constant, and the
  `frame_received` net that the busy flag ECO extends by 263 um without a
  buffer (0.873 ns)
- die area 5,848,784 um2 against the goal of 5,620,000 um2, and base
  utilization 48.7% against the specification's starting 52%
- the engine regions over the plan's 70% budget in the final revision's
  model (lane 0 engine 81.9%, front-end channel 75.7%)
- the final revision (R107, R98's layout with the ECO): setup -1.052 ns
  at ss (92 endpoints, engine 1's window buffer read), 2 met1 spacing
  violations at the keep-out's west edge, 4 antenna nets on met3, 1,522
  pins over the slew limit and 14 over capacitance at ss (among them the
  `frame_received` register's Q, 334 fF against 115 fF, which the ECO
  extends to its gate 1,720 um away), clock pin slew 400 ps on 89 pins, and
  12.4% more cells than the base against about 8%. Its hold (+0.047 ns at ff), LVS, DRC, power, the static drop (0.53%) and the frozen pins pass; its gate-simulation and mutant checks had not finished at this commit. The
  figures of R98 that the issue of this round asked to bring back to R89's
  (setup -0.286 ns, one router violation, worst slew 3.326 ns, 5 pins over
  capacitance) were not reached: the trials of R101 to R105 did not close
  and R107 keeps R98's layout
- the floorplan review's open findings R3-3 to R3-5 and R4-1, R4-3
- release 1.0 is not named: no clean `make signoff` of both revisions
  has run, and the flow at this commit does not rebuild R106

The final revision's max-star shows no measurable decoding gain. On 2,800
paired frames at each of seven points from 7.0 to 7.4 dB Es/N0, its gain
at an information-bit error rate of 1e-4 is 0.015 dB with a 95% interval
of -0.008 to 0.039 dB, and -0.006 dB at 1e-3, against the 0.2 dB that was
expected (final revision document, section Decoding gain). The max-star
and its table follow the final drop's definition, and the table's C(2) is
0 where the exact correction rounds to 1.

## Targets and results

The table gives each target of the specification against the last measured
result. The base's layout and sign-off figures come from run R106 and its
whole sign-off run on commit d3a23dd, the final revision's from R107 and its
sign-off runs on the same commit.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60 | 108 MHz (9.259 ns) | WNS +0.153 ns | sign-off, R106 |
| Hold at ss, tt and ff | no negative slack | +0.298, +0.107 and +0.066 ns | sign-off, R106 |
| core_clk skew at ss | at most 0.3 ns | 0.650 ns (own check, R97's tree), 1.113 ns by sign-off's count; port skew passes | R97, sign-off R106 |
| Clock pin slew at tt | at most 150 ps (sign-off) | 288 ps on 69 pins | sign-off, R106 |
| Electrical limits | slew 0.75 ns, Liberty capacitance | 22 pins over slew (inverted scan_mode net, frame_received net), none over capacitance, at ss | sign-off, R106 |
| Routing | clean, met1 to met4 | 0 router violations, 0 unrouted nets | sign-off, R106 |
| DRC, LVS | clean | clean (density not checked) | sign-off, R106 |
| Antennas | clean | 1 net | sign-off, R106 |
| Frame time at six iterations | at most 3,700 cycles | 3,451 cycles (FIGURE frame_cycles), 575 n + 1 at n iterations | sign-off, R106; bench |
| Throughput | about 120 Mb/s | 128 Mb/s | bench |
| Standard cells | about 85,000 | 97,973 after synthesis of c6051d5 | sign-off, R106 |
| Base utilization | 52% | 49.3% of the free core, the die less the SRAMs and keep-out (A = 1,270,184 um2) | floorplan report, R97 |
| Final revision cells | about 8% over the base | 12.4% | sign-off, R98 |
| Final revision, setup and hold at ss | no negative slack | setup -1.052 ns (92 endpoints); hold +0.047 ns (ff) | sign-off, R107 |
| Final revision, routing, DRC, LVS | clean | 2 router violations (met1 spacing at the keep-out); DRC and LVS clean | sign-off, R107 |
| Region utilization, final revision | under 70% | up to 81.9% (lane 0 engine) in the floorplan check's model | R82 |
| Outline | about 1.3:1 | die and core 2,756.78 x 2,121.60 um, 1.299:1 | R106 |
| Die area goal | at most 5,620,000 um2 | 5,848,784 um2 | sign-off, R106 |
| Keep-out, signal layers | 200 um southeast, no cells or wires; met1 to met4 | clear of cells, wires and pins; no signal above met4 | own routing check, R106 |
| Scan | full scan, 32 chains, balanced | 32 chains of 29,518 flip-flops, longest 949; shift simulation passes | own scan check, R106 |
| Equivalence | netlist equal to RTL | proven for synthesis (sign-off) and the routed netlist against it (own check) | R106 |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20 | sign-off, R106 |
| Coverage | 90% of lines and branches | 99.8% and 99.7% | sign-off, R106 |
| Power | at the workload | 270.3 mW, SRAMs estimated | sign-off, R106 |
| IR drop | 3% per rail | 0.53% (9.56 mV) on VDD, static, fed at the met5 strap ends as the chip feeds them | sign-off, R106 |
| IR drop, final revision | 3% per rail | 0.53% (9.60 mV) on VDD, fed at its own DEF's strap ends | sign-off, R107 |
| Final revision: die, core, pins, SRAMs | as the base | identical (DEF comparison) | R106, R107 |
| Decoding gain of the final revision | about 0.2 dB expected | 0.015 dB (95%: -0.008 to 0.039) at BER 1e-4 | model, final revision document |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's tests, the reset-domain crossing check of
the RTL with its planted fault, the sign-off checks of the RTL and
the testbench (`signoff run signoff/tdec.toml --only lock,design,bench,coverage,mutants`),
the flow at full size through placement with `signoff run --early` on the
placed design, the floorplan and scan check, the check of the supply
feed points against the placed floorplan, the scan-shift and four-state
checks, then the clock trees and global routing, the clock check, the
equivalence of the clock tree stage's netlist with the RTL (clock gate
copies folded), the scan-shift and four-state checks on that netlist, each
own check also on its planted fault, and every testbench run again with
two engines. A miss of an own check that `signoff/pending` lists is
reported OPEN.

CI does not run detailed routing: at this size detailed routing and the
routed repair take from 45 minutes (R97, seven threads) to two and a half
hours (R90, eight threads), which leaves too little margin under CI's
three hours. The routed base and the
checks that need its wires (routed-database gate, keep-out and layers,
equivalence, scan shift and four-state of the routed netlist, each with
its planted fault) run with

    make routed-checks

and again in the release run below. A clean checkout of commit e824ccd,
with the environment reduced to PATH and CI's thread counts lowered to
four and two beside the layout runs, passed `.ci/run` in 17 minutes (exit
0); the commits after it change documents, run records, the pending list
and the busy flag ECO's script and make targets, which CI does not run.
The routed checks passed on R106's database (`make check-routed-base`,
`check-routing-base`, `equiv-layout-base`, `check-scan-base`,
`check-xprop-base`, and the planted faults of the first two); they were
not run on R107's.

`signoff run signoff/tdec.toml` runs the whole sign-off on the routed
design in `build/tdec`, in 40 to 85 minutes on seven to twelve cores
(R82, R88, R93, R97, R106; R106's run took 62 minutes on six beside the
final revision's, the kit's DRC deck finishing last). Before each run, `make power-sources-base` (or
`power-sources-final` for the final revision's copy) writes the supply
feed points from that revision's final DEF into the configuration.

`make signoff` is the release run: it builds both revisions to GDS, ECO
included, runs the whole sign-off on each and the own checks on each
routed database with their planted faults, compares the two revisions'
DEFs, and writes `build/release/summary.txt`. It never stops at a failed
step, and it passes only if every step passes or is open on the pending
list and both sign-off verdicts are PASS. `make check-release-summary`
sees the summary fail on nine planted inputs. The release run takes about
four hours and has not yet run.

`make views` builds the hand-off views (GDS, abstract, netlists, timing
models and parasitics at three corners, and the constraints of each mode)
from the final database into `build/tdec/handoff`, and `make check-views`
holds them to the routed DEF. The integration notes say how each was made
and that they come from a block that is not signed off.

The required tools are the installed `signoff` command, which is the
project's sign-off, the synthesis, place-and-route, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), and
OpenROAD, Yosys with SymbiYosys, Verilator and KLayout, with Python 3.11,
NumPy and pytest. Everything that names the four main tools is in `tools/`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | Simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | Self-checking top-level testbench |
| `model/` | Bit-exact reference model, channel and case generator |
| `tests/cases/` | Test vectors written by the model's generator |
| `constraints/` | Constraints by mode (func, shift) |
| `flow/` | Tcl flow: floorplan, power grid, scan, placement, clock trees, routing, GDS |
| `checks/` | The project's own checks and their planted faults |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `eco/` | Changes kept as patches, such as the final revision's trial |
| `doc/` | Specification, interface, floorplan, verification, reviews |
| `runs/` | Table and records of the runs that decided something |
| `tools/` | Tool-specific make include, synthesis script, hooks and notes |
