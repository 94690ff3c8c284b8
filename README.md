# Mendota-TDEC

Mendota-TDEC is the 2x8PSK turbo trellis-coded modulation decoder of a
line-of-sight radio modem: one flat sky130hd block, `tdec`, clocked at
108 MHz, with four sliding-window max-log SISO engines, an extrinsic
crossbar, an AHB-Lite register block on its own 50 MHz clock, 13 SRAM
macros and about 99,000 standard cells after synthesis. It decodes a
4,096-bit frame in 3,451 core cycles at six iterations, which is 128 Mb/s.

![Routed layout of run R97: the lane rows of symbol memories and extrinsic banks in two pairs with the strip of logic between them, the engine region east of the banks with the decoded-bit memory, and the keep-out at the southeast corner](doc/pictures/tdec_routed.png)

## Status

The block is **not signed off**. The base's figures below come from run
R97 and the final revision's from run R98 (`runs/r97_reset_crossings_and_end_feeds.rst`).
Both were laid out from synthesis on the sources of commit c85a476, whose
layout inputs are unchanged through the commits after it, and signed off
on commit c84ce64 (base, `runs/r97_signoff_excerpt.txt`) and c84ce64's
patched copy (final revision, `runs/r98_signoff_excerpt.txt`). The base's
whole run read FAIL only on items of configuration (a crossing entry that
named stages the RTL change had moved, a pending row whose check now
passes, and the record of the older run); with those corrected, the
crossing, slack and exception checks were run again with `--only` and
`--record` on the same layout and passed. Every other failed check of
both runs stands in `signoff/pending`.

Closed:

- specification, interface specification, plan review, floorplan review
  and the review of the shared window buffer and the new floorplan
- bit-exact reference model and generated test cases
- RTL at full size, bit-exact against the model in every testbench run
  with four engines and with two; long hops registered (R74); beat 0
  accepted only under the CTRL value whose settings it takes, and the
  crossings and counts safe against a reset of either domain alone
- testbench of 12 runs, among them a sweep of beat 0 against a CTRL write
  that clears ENABLE and against an `hresetn` pulse, and three runs from a
  random start state with resets in a pass and through the reset bypass
  in scan mode; coverage passes; mutants 30 of 30 and 18 of 20 (survivors
  92 and 107 in R97's run, the stuck read_last enable and the stuck
  forward slot decode, both shown equivalent in the verification document)
- the flow from RTL to GDS by `make`: scan replacement and 32 stitched
  chains, clock trees with clock gates copied beside their registers,
  global and detailed routing, antenna repair, fill, an ECO stage that
  repairs the routed database in rounds and keeps a round only when it
  routes as cleanly, final timing and the GDS merge
- base (R97): setup and hold met at every corner by sign-off (+0.154 ns
  at ss, +0.066 ns hold at ff), routing, DRC and LVS clean (the kit's DRC
  deck without density), static drop 0.53% with the chip's feeds at the
  strap ends
- equivalence: the synthesized netlist by sign-off, and R97's routed
  netlist with its clock gate copies folded by the equivalence check
- the project's own checks, each seen to fail on a planted fault:
  reset-domain crossings of the RTL, floorplan and scan targets, supply
  feed points, clock skew and insertion delay, keep-out and routing
  layers, the routed-database gate, scan shift and four-state reset on the
  routed netlist, equivalence and the gate-copy fold, the hand-off views,
  the DEF comparison of the two revisions and the release summary
- the final revision's layout (R98) on the base's frozen floorplan, with
  die, core, every pin and every SRAM identical to R97's
  (`runs/r98_compare_def.txt`), and its whole sign-off run
- `make signoff`, which rebuilds both revisions, writes each one's feed
  points from its own DEF, signs off each and runs the own checks (not
  yet run in full, see below)
- the paired decoding-gain measurement of the two revisions (see below)

Open, each in `signoff/pending` with its figure where sign-off or an own
check measures it:

- base (R97): one antenna net at an SRAM input on met4 (lane 2's
  extrinsic bank din0[9]), which the diode rounds cannot mend because
  sign-off's check counts no diode for the met4 wire at the SRAM pin
- base: core_clk pin slew 288 ps against 150 ps at tt on 69 clock pins,
  and a spread of 0.650 ns by the own check (1.113 ns over all clock pins
  by sign-off's count) against the plan's 0.3 ns
- base: slew on 19 pins of the inverted `scan_mode` net into the reset
  bypass multiplexers (1.228 ns against 0.75 ns), which the ECO stage does
  not repair because it holds `scan_mode` constant
- die area 5,848,784 um2 against the goal of 5,620,000 um2, and base
  utilization 48.7% against the specification's starting 52%
- the engine regions over the plan's 70% budget in the final revision's
  model (lane 0 engine 81.9%, front-end channel 75.7%)
- the final revision (R98): setup -1.052 ns at ss (92 endpoints, engine 1's
  window buffer read), 2 met1 spacing violations at the keep-out's west
  edge, 4 antenna nets on met3, 1,515 pins over the slew limit and 13 over
  capacitance at ss, clock pin slew 400 ps on 89 pins, and 12.4% more cells
  than the base against about 8%; hold, DRC, LVS and the static drop
  (0.53%) pass. The ECO stage's repair rounds on R98 were undone because
  most of their cells did not route in its fuller engine regions. Its
  whole run, made with `--record`, read FAIL only on the pending row of
  the record that the run itself wrote; the row is removed, and the run
  was not repeated
- the floorplan review's open findings R3-3 to R3-5 and R4-1, R4-3
- release 1.0 is not named: no clean `make signoff` of both revisions
  has run

The final revision's max-star shows no measurable decoding gain. On 2,800
paired frames at each of seven points from 7.0 to 7.4 dB Es/N0, its gain
at an information-bit error rate of 1e-4 is 0.015 dB with a 95% interval
of -0.008 to 0.039 dB, and -0.006 dB at 1e-3, against the 0.2 dB that was
expected (final revision document, section Decoding gain). The max-star
and its table follow the final drop's definition, and the table's C(2) is
0 where the exact correction rounds to 1.

## Targets and results

The table gives each target of the specification against the last measured
result. The base's layout and sign-off figures come from run R97 and its
whole sign-off run, the final revision's from R98 and its run, both on
commit c84ce64 with the layout of c85a476.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60 | 108 MHz (9.259 ns) | WNS +0.154 ns | sign-off, R97 |
| Hold at ss, tt and ff | no negative slack | +0.298, +0.107 and +0.066 ns | sign-off, R97 |
| core_clk skew at ss | at most 0.3 ns | 0.650 ns (own check), 1.113 ns by sign-off's count; port skew 0.407 ns against 0.5; mean arrival 6.59 ns | R97 |
| Clock pin slew at tt | at most 150 ps (sign-off) | 288 ps on 69 pins | sign-off, R97 |
| Electrical limits | slew 0.75 ns, Liberty capacitance | 19 pins over slew (inverted scan_mode net), none over capacitance, at ss | sign-off, R97 |
| Routing | clean, met1 to met4 | 0 router violations, 0 unrouted nets | sign-off, R97 |
| DRC, LVS | clean | clean (density not checked) | sign-off, R97 |
| Antennas | clean | 1 net | sign-off, R97 |
| Frame time at six iterations | at most 3,700 cycles | 3,451 cycles (FIGURE frame_cycles), 575 n + 1 at n iterations | sign-off, R97; bench |
| Throughput | about 120 Mb/s | 128 Mb/s | bench |
| Standard cells | about 85,000 | 98,601 after synthesis | sign-off, R97 |
| Base utilization | 52% | 49.3% of the free core, the die less the SRAMs and keep-out (A = 1,270,184 um2) | floorplan report, R97 |
| Final revision cells | about 8% over the base | 12.4% (111,185 after synthesis) | sign-off, R98 |
| Final revision, setup and hold at ss | no negative slack | setup -1.052 ns (92 endpoints), hold +0.047 ns | sign-off, R98 |
| Final revision, routing, DRC, LVS | clean | 2 router violations; DRC and LVS clean | sign-off, R98 |
| Region utilization, final revision | under 70% | up to 81.9% (lane 0 engine) in the floorplan check's model | R82 |
| Outline | about 1.3:1 | die and core 2,756.78 x 2,121.60 um, 1.299:1 | R97 |
| Die area goal | at most 5,620,000 um2 | 5,848,784 um2 | sign-off, R97 |
| Keep-out, signal layers | 200 um southeast, no cells or wires; met1 to met4 | clear of cells, wires and pins; no signal above met4 | own routing check, R97 |
| Scan | full scan, 32 chains, balanced | 32 chains of 29,518 flip-flops, longest 949; shift simulation passes | own scan check, R97 |
| Equivalence | netlist equal to RTL | proven for synthesis (sign-off) and the routed netlist (own check) | R97 |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20 | sign-off, R97 |
| Coverage | 90% of lines and branches | 99.8% and 99.7% | sign-off, R97 |
| Power | at the workload | 270.3 mW, SRAMs estimated | sign-off, R97 |
| IR drop | 3% per rail | 0.53% (9.56 mV) on VDD and 0.51% on VSS, static, fed at the met5 strap ends as the chip feeds them | sign-off, R97 |
| IR drop, final revision | 3% per rail | 0.53% (9.60 mV), fed at its own DEF's strap ends | sign-off, R98 |
| Final revision: die, core, pins, SRAMs | as the base | identical (DEF comparison) | R97, R98 |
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

and again in the release run below. Clean checkouts of commits
f8b0d30 and 91fe0b2, with the environment reduced to PATH, passed
`.ci/run` in 13 minutes each (exit 0); the commits after 91fe0b2 change
documents only.
The routed checks passed on R97's database, each own check also failing
on its planted fault (run by hand with every stage file held with `-o`,
`runs/r97_reset_crossings_and_end_feeds.rst`); they were not run on R98's.

`signoff run signoff/tdec.toml` runs the whole sign-off on the routed
design in `build/tdec`, in 40 to 85 minutes on seven to twelve cores
(R82, R88, R93, R97; R97's run took 61 minutes on eight, the kit's DRC deck
finishing last). Before each run, `make power-sources-base` (or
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
