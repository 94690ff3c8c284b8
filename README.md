# Mendota-TDEC

Mendota-TDEC is the 2x8PSK turbo trellis-coded modulation decoder of a
line-of-sight radio modem: one flat sky130hd block, `tdec`, clocked at
108 MHz, with four sliding-window max-log SISO engines, an extrinsic
crossbar, an AHB-Lite register block on its own 50 MHz clock, 13 SRAM
macros and about 99,000 standard cells after synthesis. It decodes a
4,096-bit frame in 3,451 core cycles at six iterations, which is 128 Mb/s.

![Routed layout of run R112: the lane rows of symbol memories and extrinsic banks in two pairs with the strip of logic between them, the engine region east of the banks with the decoded-bit memory, and the keep-out at the southeast corner](doc/pictures/tdec_routed.png)

## Status

The block is **not signed off**. The base is run R112, laid out from
synthesis by the flow at this commit (`make final gds`,
`runs/r112_tree_buffers_and_frozen_pins.rst`). The final revision's
layout by the same flow, run R113 (`make final-revision` on the base's
frozen floorplan), had not finished when this commit was written: its ECO
stage read setup -1.474 ns by the flow's extraction (R111 -0.699 ns at
the same stage), its limits stage was rejected, and its hold stage was
still routing; it has no sign-off run. The final revision's figures below
are therefore those of R111, built by the flow of commit 92f6b5c
(`runs/r110_layout_from_synthesis.rst`), which this commit's flow no
longer rebuilds, and `runs/signoff.csv` still holds R111's recorded
figures. After detailed routing,
each passes the ECO stage (routed repair in rounds), the limits stage
(driver sizing for slew and capacitance, setup repair on the extracted
routes, diode rounds before the fill, and a new route of the nets at the
router's last violations) and the hold stage (delay cells at the last
short hold ends); the limits and hold stages keep their changes only
where they route as cleanly as their input, by the router's check, the
layout tool's antenna check and OpenROAD's. The scan enable and reset
trees keep every buffer through the placement stage. Both layouts ran on
eight threads, the flow's default.

Every pin of both revisions stands where the delivered base R110 had it:
the flow makes the pins from the frozen floorplan DEF
`flow/tdec/frozen_pins.def`, and `make check-frozen` fails on a layout
whose die, core, pins or SRAM places differ from it (CI on the placed
base, the release run on both delivered layouts; it passed on R112 and
its planted fault failed; R113's placed database, whose pins come fixed
from the base, has the same pins).

The base's whole sign-off run (`signoff run signoff/tdec.toml -j 6
--record`, 51 minutes) read SIGNOFF OPEN with no failed check, open on
clocks, electrical and the die area goal. It is excerpted in
`runs/r112_signoff_excerpt.txt`, its figures are in `runs/signoff.csv`,
and every open check stands in `signoff/pending`, the final revision's
rows with R111's figures.

The layouts delivered before this flow, R108 (base) and R109 (final
revision), were routed databases of R97 and R98 taken through ECOs by
hand, which a clean checkout cannot rebuild. Against them, and against
R110 and R111 (the flow's first layouts from synthesis), the figures of
the whole sign-off runs and of the own routed-database gate are:

| Figure | Delivered before | R110, R111 | Now: R112, R113 | Cause where worse |
|---|---|---|---|---|
| Base, setup at ss | +0.154 ns (R108) | +0.127 ns | +0.138 ns | met; 0.016 ns under R108, not traced |
| Base, hold at ss, tt, ff | +0.306, +0.101, +0.063 ns | +0.234, +0.113, +0.075 ns | +0.240, +0.125, +0.071 ns | |
| Base, pins over slew at ss, tt, ff | 7, 0, 0 (worst 0.774 ns) | 912, 643, 540 (worst 2.588 ns) | 621, 266, 86 (worst 4.478 ns) | the scan enable tree's upper nets span the die unbuffered; the limits stage cannot split a net |
| Base, core_clk pin slew at tt | 287 ps on 69 pins | 271 ps on 210 pins | 291.6 ps on 238 pins | not traced |
| Base, routed-database gate setup at slow | +0.056 ns | -0.092 ns | -0.124 ns | not traced; sign-off reads +0.138 ns |
| Final revision, setup at ss | -0.142 ns on 9 endpoints (R109) | -0.458 ns on 89 (R111) | R113 not signed off; its ECO stage -1.474 ns by the flow's extraction (R111 -0.699 ns) | the kept tree buffers moved the placement of the full engine region: global route -2.163 ns against R111's -1.412 ns at engine 1's window buffer read |
| Final revision, hold, slew, capacitance, antennas, clocks | R109: hold +0.249, +0.071, +0.034 ns; 1,305 pins over slew at ss (worst 3.312 ns), 1 over capacitance; no antenna net; clock slew 400 ps on 104 pins; port skew 0.371 ns | R111: hold -0.192, -0.189, -0.133 ns; 3,176 pins over slew (worst 7.151 ns), 6 over capacitance; 2 antenna nets; 653 ps on 60 pins; 0.692 ns | not measured on R113 | R113's limits stage was rejected again (diode rounds before the fill left 86 nets and 23,475 router violations in the full engine region) |

The table's other figures of the final revision (hold, slew,
capacitance, antennas, clock slew, port skew, the routed-database gate
and the clock spread) stand at R111's in the open items below; R113 did
not reach sign-off.

The ECOs that made the layouts delivered before (R106 to R109) are kept
in `eco/delivered`, outside the build and CI; each runs at its commit:
`make busy-eco` and `make busy-eco-final` at d3a23dd (R106, R107), `make
layout-eco` at 8310683 (R108), `make layout-eco-final` at 9844680 and
`make hold-eco-final` at 5ed2cd2 (R109).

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
  30 of 30 and 18 of 20 (survivors 92 and 107 in R112's run, the stuck
  read_last enable and the stuck forward slot decode, both shown
  equivalent in the verification document)
- the flow from RTL to GDS by `make`: scan replacement and 32 stitched
  chains, clock trees with clock gates copied beside their registers,
  global and detailed routing, antenna repair, the ECO, limits and hold
  stages on the routed database, fill, final timing and the GDS merge
- base (R112): setup and hold met at every corner by sign-off (+0.138 ns
  at ss, +0.071 ns hold at ff), no pin over capacitance, port skew 0.481
  ns, routing, DRC, LVS and antennas clean (the kit's DRC deck without
  density), and a static drop of 0.53% with the chip's feeds at the strap
  ends
- pins: every pin of both revisions where the delivered base R110 has it,
  made by the flow from the frozen floorplan DEF and held to it by `make
  check-frozen`
- equivalence: the synthesized netlist by sign-off, and R112's routed
  netlist against it by the own check, with its clock gate copies folded
- the project's own checks, each seen to fail on a planted fault:
  reset-domain crossings of the RTL, floorplan and scan targets, supply
  feed points, clock skew and insertion delay, keep-out and routing
  layers, the routed-database gate, scan shift and four-state reset on the
  routed netlist, equivalence and the gate-copy fold, the hand-off views,
  the frozen pins and SRAM places, the DEF comparison of the two revisions
  and the release summary
- hand-off views of the base built from R112 and held to its routed DEF
  by `make check-views` (31 checks); the final revision's views in the
  integration notes are R111's
- the paired decoding-gain measurement of the two revisions (see below)

Open, each in `signoff/pending` with its figure where sign-off or an own
check measures it:

- base (R112): slew over the limit on 621 pins at ss in both modes (266
  at tt, 86 at ff), worst 4.478 ns against 0.75 ns at the inputs of the
  scan enable tree's third-level buffers; the tree keeps all its buffers
  now, but its upper nets, which span the die, were left unbuffered by
  the placement stage's design repair, and the limits stage cannot split
  such a net. The layout delivered before (R108) had 7 pins over at ss,
  worst 0.774 ns.
- base: core_clk pin slew 291.6 ps against 150 ps at tt on 238 clock pins
  (R108 287 ps on 69), and a spread of 0.481 ns by the own check on the
  delivered tree (0.871 ns over all clock pins by sign-off's count)
  against the plan's 0.3 ns
- base: the routed-database gate reads setup -0.124 ns at slow by its own
  extraction (sign-off +0.138 ns; R108 +0.056 ns by the gate)
- die area 5,848,784 um2 against the goal of 5,620,000 um2, and base
  utilization 48.7% against the specification's starting 52%
- the engine regions over the plan's 70% budget in the final revision's
  model (lane 0 engine 81.9%, front-end channel 75.7%)
- the final revision (R111): setup -0.458 ns at ss on 89 endpoints and
  hold -0.192, -0.189 and -0.133 ns at ss, tt and ff (engine 2's window
  buffer), 3,176 pins over the slew limit at ss (worst 7.151 ns) and 6
  over capacitance, 2 antenna nets at met4 inputs of lane 2's extrinsic
  bank, clock pin slew 653 ps on 60 pins and port skew 0.692 ns against
  0.5 ns; its limits and hold stages were rejected for the antenna nets
  their routes left, so R111 is the ECO stage's database. R113, laid out
  by this commit's flow, had not finished (ECO stage setup -1.474 ns by
  the flow's extraction, limits stage rejected, hold stage routing) and
  has no sign-off run
- the final revision: the routed-database gate reads setup -0.795 ns and
  hold -0.505 ns at slow by its own extraction and 74 router markers where
  met1 rails end at the keep-out obstruction, and the clock check a
  spread of 0.841 ns
- the final revision: 13.2% more cells than the base by sign-off's
  synthesis against about 8%
- the floorplan review's open findings R3-3 to R3-5 and R4-1, R4-3
- release 1.0 is not named: the final revision is not closed, and the
  release run (`make signoff`) has not run as a whole; its steps were run
  one by one on R112 and R113

The final revision's max-star shows no measurable decoding gain. On 2,800
paired frames at each of seven points from 7.0 to 7.4 dB Es/N0, its gain
at an information-bit error rate of 1e-4 is 0.015 dB with a 95% interval
of -0.008 to 0.039 dB, and -0.006 dB at 1e-3, against the 0.2 dB that was
expected (final revision document, section Decoding gain). The max-star
and its table follow the final drop's definition, and the table's C(2) is
0 where the exact correction rounds to 1.

## Targets and results

The table gives each target of the specification against the last measured
result. The base's layout and sign-off figures come from run R112 and its
whole sign-off run, the final revision's from R113 and its whole sign-off
run, both laid out by the flow of commit 03933ed (the later commits do not
change the layout stages).

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60 | 108 MHz (9.259 ns) | WNS +0.138 ns | sign-off, R112 |
| Hold at ss, tt and ff | no negative slack | +0.240, +0.125 and +0.071 ns | sign-off, R112 |
| core_clk skew at ss | at most 0.3 ns | 0.481 ns (own check on R112's tree), 0.871 ns by sign-off's count; port skew 0.481 ns passes | R112, sign-off R112 |
| Clock pin slew at tt | at most 150 ps (sign-off) | 291.6 ps on 238 pins | sign-off, R112 |
| Electrical limits | slew 0.75 ns, Liberty capacitance | 621 pins over slew at ss (worst 4.478 ns, scan enable tree buffer inputs), 266 at tt, 86 at ff; none over capacitance | sign-off, R112 |
| Routing | clean, met1 to met4 | 0 router violations, 0 unrouted nets | sign-off, R112 |
| DRC, LVS | clean | clean (density not checked) | sign-off, R112 |
| Antennas | clean | clean | sign-off, R112 |
| Frame time at six iterations | at most 3,700 cycles | 3,451 cycles (FIGURE frame_cycles), 575 n + 1 at n iterations | sign-off, R112; bench |
| Throughput | about 120 Mb/s | 128 Mb/s | bench |
| Standard cells | about 85,000 | 97,973 after sign-off's synthesis, 97,167 without buffers and ties | sign-off, R112 |
| Base utilization | 52% | 49.3% of the free core, the die less the SRAMs and keep-out (A = 1,270,184 um2) | floorplan report, R97 |
| Final revision cells | about 8% over the base | 13.2% (111,952 cells by sign-off's synthesis of the patched RTL) | sign-off, R111 |
| Final revision, setup and hold at ss | no negative slack | setup -0.458 ns (89 endpoints); hold -0.192, -0.189 and -0.133 ns at ss, tt and ff | sign-off, R111 |
| Final revision, routing, DRC, LVS | clean | routing and LVS clean; DRC clean (density not checked); 2 antenna nets | sign-off, R111 |
| Final revision, electrical limits | slew 0.75 ns, Liberty capacitance | 3,176 pins over slew at ss (worst 7.151 ns); 6 over capacitance at ss (worst 1,204 fF against 501.7 fF), 4 at tt, 2 at ff | sign-off, R111 |
| Final revision, clocks | as the base | clock pin slew 653 ps on 60 pins at tt; port skew 0.692 ns against 0.5 ns | sign-off, R111 |
| Region utilization, final revision | under 70% | up to 81.9% (lane 0 engine) in the floorplan check's model | R82 |
| Outline | about 1.3:1 | die and core 2,756.78 x 2,121.60 um, 1.299:1 | R112 |
| Die area goal | at most 5,620,000 um2 | 5,848,784 um2 | sign-off, R112 |
| Keep-out, signal layers | 200 um southeast, no cells or wires; met1 to met4 | clear of cells, wires and pins; no signal above met4 | own routing check, R112 |
| Scan | full scan, 32 chains, balanced | 32 chains of 29,518 flip-flops, longest 949; shift simulation passes | own scan check, R112 |
| Equivalence | netlist equal to RTL | proven for synthesis (sign-off) and the routed netlist against it (own check) | R112 |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20 | sign-off, R112 |
| Coverage | 90% of lines and branches | 99.8% and 99.7% | sign-off, R112 |
| Power | at the workload | 263.8 mW, SRAMs estimated | sign-off, R112 |
| IR drop | 3% per rail | 0.53% (9.48 mV) on VDD, static, fed at the met5 strap ends as the chip feeds them | sign-off, R112 |
| IR drop, final revision | 3% per rail | 0.56% (10.0 mV) on VDD, fed at its own DEF's strap ends | sign-off, R111 |
| Final revision: die, core, pins, SRAMs | as the base | identical (DEF comparison) | R110, R111 |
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

and again in the release run below. A clean checkout of commit 2a72195, with the environment reduced to PATH
and CI's thread counts at four and two beside the final revision's
layout, passed `.ci/run` in 18 minutes (exit 0), the frozen-floorplan
check and its fault among its steps; the commits after it change
documents, run records and the pending list's texts. The own checks of the
release ran on R112's database with every planted fault failing (`make
check-frozen-base`, `check-routed-base`, `check-routing-base`,
`check-clocks-base`, `check-floorplan-base`, `equiv-layout-base`,
`check-scan-base`, `check-xprop-base`, their `-fault` twins and
`equiv-merge-fault-base`): the routed-database gate is OPEN on setup
(-0.124 ns at slow by its own extraction, pending row routed-setup) and
the clock check OPEN on the spread (0.481 ns, pending row clock-skew);
the rest pass (scan: 32 chains of 29,518 flip-flops, longest 949).
On the final revision, the own checks stand as they ran on R111 (the
gate OPEN on router markers, setup -0.795 ns and hold -0.505 ns at slow,
the clock spread 0.841 ns; the rest pass); they were not run on R113.
The release's clock check reads the delivered tree from the final DEF.

`signoff run signoff/tdec.toml` runs the whole sign-off on the routed
design in `build/tdec`, in 40 to 85 minutes on six to twelve cores
(R82, R88, R93, R97, R106, R108, R110, R112; R112's took 51 minutes on six). Two
whole runs side by side ran out of the machine's 47 GB (R107), so they run
one at a time. Before each run, `make power-sources-base` (or
`power-sources-final` for the final revision's copy) writes the supply
feed points from that revision's final DEF into the configuration.

`make signoff` is the release run: it builds both revisions to GDS, the
ECO, limits and hold stages included, runs the whole sign-off on each and the own checks on each
routed database with their planted faults, compares the two revisions'
DEFs, and writes `build/release/summary.txt`. It never stops at a failed
step, and it passes only if every step passes or is open on the pending
list and both sign-off verdicts are PASS. `make check-release-summary`
sees the summary fail on nine planted inputs. The release run takes about
four hours and has not run as a whole; its steps were run one by one on
R112 and R113.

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
| `eco/` | The final revision's patch and make include, and the ECO scripts and targets that made R106 to R109 (`eco/delivered`, outside the build and CI) |
| `doc/` | Specification, interface, floorplan, verification, reviews |
| `runs/` | Table and records of the runs that decided something |
| `tools/` | Tool-specific make include, synthesis script, hooks and notes |
