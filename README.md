# Mendota-TDEC

Mendota-TDEC is the 2x8PSK turbo trellis-coded modulation decoder of a
line-of-sight radio modem: one flat sky130hd block, `tdec`, clocked at
108 MHz, with four sliding-window max-log SISO engines, an extrinsic
crossbar, an AHB-Lite register block on its own 50 MHz clock, 13 SRAM
macros and about 99,000 standard cells after synthesis. It decodes a
4,096-bit frame in 3,451 core cycles at six iterations, which is 128 Mb/s.

![Routed layout of run R108: the lane rows of symbol memories and extrinsic banks in two pairs with the strip of logic between them, the engine region east of the banks with the decoded-bit memory, and the keep-out at the southeast corner](doc/pictures/tdec_routed.png)

## Status

The block is **not signed off**. The base's figures below come from run
R108 and the final revision's from run R109 (`runs/r108_layout_eco.rst`).
Each is the routed database of R97 or R98 (the flow of commit dc4621e, on
the RTL before the busy flag took `frame_received`) taken through one ECO
stage, `flow/tdec/eco_layout.tcl`: `make layout-eco ECO_FROM=...` at
commit 8310683 for the base and `make layout-eco-final ECO_FROM=...` at
commit 9844680 for the final revision. The stage adds
the busy flag's `frame_received` term with a repeater every 400 um, sizes
or buffers the drivers of nets over the slew and capacitance limits, moves
the cells at the keep-out's router violations out of its margin and, where
setup fails, repairs it on the extracted routes. The final revision then
took `make hold-eco-final` (`flow/tdec/eco_hold.tcl`, commit 5ed2cd2),
which puts a delay cell before the data pins of four output-stream
registers whose hold the layout ECO left short. Both then took `make
final gds`. The flow at this commit does not rebuild R108 and R109 from
synthesis: the flow of dc4621e on the new netlist (R104) left 5,315
router violations.

The base's whole sign-off run (`signoff run signoff/tdec.toml -j 6
--record`, commit 8310683) read SIGNOFF OPEN with no failed check, 42
minutes. The final revision's whole run (commit ab8cab6, from its
patched copy, at `-j 8` with `--record`, beside a CI run and the own
checks, 44 minutes) read SIGNOFF OPEN with no failed check; its lock
check, which the copy cannot run, passed from the repository's root
(`--only lock`).
Both ran to the end; they are excerpted in `runs/r108_signoff_excerpt.txt`
and `runs/r109_signoff_excerpt.txt`, their figures are in
`runs/signoff.csv`, and every failed or open check stands in
`signoff/pending`. The final revision's frozen check read the delivered
base's `build/tdec/final.def` (R108), and `make compare-def` read the same
file against the final revision's final DEF (`runs/r109_compare_def.txt`).

The busy flag ECO that made R106 and R107 (`flow/tdec/eco_busy.tcl`, `make
busy-eco` and `make busy-eco-final`) stays in the tree, outside the build
and CI; it ran at commit d3a23dd.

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
  30 of 30 and 18 of 20 (survivors 92 and 107 in R108's run, the stuck
  read_last enable and the stuck forward slot decode, both shown
  equivalent in the verification document)
- the flow from RTL to GDS by `make`: scan replacement and 32 stitched
  chains, clock trees with clock gates copied beside their registers,
  global and detailed routing, antenna repair, fill, an ECO stage that
  repairs the routed database in rounds and keeps a round only when it
  routes as cleanly, final timing and the GDS merge
- base (R108): setup and hold met at every corner by sign-off (+0.154 ns
  at ss, +0.063 ns hold at ff), no pin over capacitance, routing, DRC and
  LVS clean (the kit's DRC deck without density), static drop 0.53% with
  the chip's feeds at the strap ends, and `core_clk` spread 0.504 ns by
  the own check on the delivered tree, back under R82's 0.516 ns; SIGNOFF
  OPEN with no failed check
- equivalence: the synthesized netlist by sign-off, and R108's routed
  netlist (R97's synthesis with the ECO's cells) against the synthesized
  netlist of c6051d5, with its clock gate copies folded
- the project's own checks, each seen to fail on a planted fault:
  reset-domain crossings of the RTL, floorplan and scan targets, supply
  feed points, clock skew and insertion delay, keep-out and routing
  layers, the routed-database gate, scan shift and four-state reset on the
  routed netlist, equivalence and the gate-copy fold, the hand-off views,
  the DEF comparison of the two revisions and the release summary
- the final revision's layout (R109) on the base's frozen floorplan, with
  die, core, every pin and every SRAM identical to R108's
  (`runs/r109_compare_def.txt`), with hold met at every corner by sign-off
  (+0.034 ns at ff), no router or antenna violation, DRC and LVS clean and
  a static drop of 0.53%; SIGNOFF OPEN with no failed check
- hand-off views of both revisions built from R108 and R109 and held to
  their routed DEFs by `make check-views` (31 checks each)
- the paired decoding-gain measurement of the two revisions (see below)

Open, each in `signoff/pending` with its figure where sign-off or an own
check measures it:

- base (R108): one antenna net at an SRAM input on met4 (lane 2's
  extrinsic bank din0[9]), which the diode rounds cannot mend because
  sign-off's check counts no diode for the met4 wire at the SRAM pin
- base: core_clk pin slew 287 ps against 150 ps at tt on 69 clock pins,
  and a spread of 0.504 ns by the own check (1.107 ns over all clock pins
  by sign-off's count) against the plan's 0.3 ns
- base: slew on 7 pins at ss, 0.771 to 0.774 ns against 0.75 ns: a hold
  buffer in engine 1's window buffer with no room to grow and its three
  loads, two repair buffers that the layout tool's extraction read under
  the ECO's aim, and one clock leaf input, which the ECO leaves alone
- die area 5,848,784 um2 against the goal of 5,620,000 um2, and base
  utilization 48.7% against the specification's starting 52%
- the engine regions over the plan's 70% budget in the final revision's
  model (lane 0 engine 81.9%, front-end channel 75.7%)
- the final revision (R109): setup -0.142 ns at ss on 9 endpoints
  (engine 1's subset tree), 1,305 pins over the slew limit at ss (worst
  3.312 ns at SCE pins of engine 2's scan enable tree) and 1 over
  capacitance (248 fF against 209.7 fF), clock pin slew 400 ps on 104
  pins (89 on R98), and 13.2% more cells than the base by sign-off's
  synthesis against about 8%
- the floorplan review's open findings R3-3 to R3-5 and R4-1, R4-3
- release 1.0 is not named: no clean `make signoff` of both revisions
  has run, and the flow at this commit does not rebuild R108 and R109

Against the figures that the final revision had reached before (R89),
R109 reads setup -0.142 ns on 9 endpoints against -0.286 ns on 25, no
router violation against one, a worst slew of 3.312 ns against 3.326 ns,
and one pin over capacitance (248 fF) against five (worst 496 fF). The
base's spread by the own check reads 0.504 ns on R108's delivered tree,
against 0.516 ns on R82's routed layout.

The final revision's max-star shows no measurable decoding gain. On 2,800
paired frames at each of seven points from 7.0 to 7.4 dB Es/N0, its gain
at an information-bit error rate of 1e-4 is 0.015 dB with a 95% interval
of -0.008 to 0.039 dB, and -0.006 dB at 1e-3, against the 0.2 dB that was
expected (final revision document, section Decoding gain). The max-star
and its table follow the final drop's definition, and the table's C(2) is
0 where the exact correction rounds to 1.

## Targets and results

The table gives each target of the specification against the last measured
result. The base's layout and sign-off figures come from run R108 and its
whole sign-off run on commit 8310683, the final revision's from R109 and
its whole sign-off run on commit ab8cab6.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60 | 108 MHz (9.259 ns) | WNS +0.154 ns | sign-off, R108 |
| Hold at ss, tt and ff | no negative slack | +0.306, +0.101 and +0.063 ns | sign-off, R108 |
| core_clk skew at ss | at most 0.3 ns | 0.504 ns (own check on R108's tree), 1.107 ns by sign-off's count; port skew passes | R108, sign-off R108 |
| Clock pin slew at tt | at most 150 ps (sign-off) | 287 ps on 69 pins | sign-off, R108 |
| Electrical limits | slew 0.75 ns, Liberty capacitance | 7 pins over slew (worst 0.774 ns), none over capacitance, at ss | sign-off, R108 |
| Routing | clean, met1 to met4 | 0 router violations, 0 unrouted nets | sign-off, R108 |
| DRC, LVS | clean | clean (density not checked) | sign-off, R108 |
| Antennas | clean | 1 net | sign-off, R108 |
| Frame time at six iterations | at most 3,700 cycles | 3,451 cycles (FIGURE frame_cycles), 575 n + 1 at n iterations | sign-off, R108; bench |
| Throughput | about 120 Mb/s | 128 Mb/s | bench |
| Standard cells | about 85,000 | 97,973 after synthesis of c6051d5 | sign-off, R108 |
| Base utilization | 52% | 49.3% of the free core, the die less the SRAMs and keep-out (A = 1,270,184 um2) | floorplan report, R97 |
| Final revision cells | about 8% over the base | 13.2% (111,952 cells by sign-off's synthesis of the patched RTL; R109's layout carries R98's netlist) | sign-off, R109 |
| Final revision, setup and hold at ss | no negative slack | setup -0.142 ns (9 endpoints); hold +0.249, +0.071 and +0.034 ns at ss, tt and ff | sign-off, R109 |
| Final revision, routing, DRC, LVS | clean | 0 router violations, 0 antenna nets; DRC and LVS clean | sign-off, R109 |
| Final revision, electrical limits | slew 0.75 ns, Liberty capacitance | 1,305 pins over slew at ss (worst 3.312 ns); 1 over capacitance at ss (248 fF against 209.7 fF), none at tt and ff | sign-off, R109 |
| Region utilization, final revision | under 70% | up to 81.9% (lane 0 engine) in the floorplan check's model | R82 |
| Outline | about 1.3:1 | die and core 2,756.78 x 2,121.60 um, 1.299:1 | R108 |
| Die area goal | at most 5,620,000 um2 | 5,848,784 um2 | sign-off, R108 |
| Keep-out, signal layers | 200 um southeast, no cells or wires; met1 to met4 | clear of cells, wires and pins; no signal above met4 | own routing check, R108 |
| Scan | full scan, 32 chains, balanced | 32 chains of 29,518 flip-flops, longest 949; shift simulation passes | own scan check, R108 |
| Equivalence | netlist equal to RTL | proven for synthesis (sign-off) and the routed netlist against it (own check) | R108 |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20 | sign-off, R108 |
| Coverage | 90% of lines and branches | 99.8% and 99.7% | sign-off, R108 |
| Power | at the workload | 270.2 mW, SRAMs estimated | sign-off, R108 |
| IR drop | 3% per rail | 0.53% (9.56 mV) on VDD, static, fed at the met5 strap ends as the chip feeds them | sign-off, R108 |
| IR drop, final revision | 3% per rail | 0.53% (9.61 mV) on VDD, fed at its own DEF's strap ends | sign-off, R109 |
| Final revision: die, core, pins, SRAMs | as the base | identical (DEF comparison) | R108, R109 |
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

and again in the release run below. A clean checkout of commit 684692b, with the environment reduced to
PATH and CI's thread counts at four and two beside the final revision's
sign-off run, passed `.ci/run` in 15 minutes (exit 0); the commits after
it change documents, run records and the pending list's texts. The own checks of the
release passed on R108's database with every planted fault failing
(`make check-clocks-base`, `check-routed-base`, `check-routing-base`,
`equiv-layout-base`, `check-scan-base`, `check-xprop-base` and their
`-fault` twins), and on R109's database as well (the clock check reads a spread of 0.714 ns there; the
routed-database gate is OPEN on setup, -0.200 ns at slow by its own
extraction, under the pending row routed-setup; scan reads 32 chains of
29,646 flip-flops, longest 953). The release's clock check reads
the delivered tree from the final DEF.

`signoff run signoff/tdec.toml` runs the whole sign-off on the routed
design in `build/tdec`, in 40 to 85 minutes on six to twelve cores
(R82, R88, R93, R97, R106, R108; R108's took 42 minutes on six). Two
whole runs side by side ran out of the machine's 47 GB (R107), so they run
one at a time. Before each run, `make power-sources-base` (or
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
