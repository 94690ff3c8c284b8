# Mendota-TDEC

Mendota-TDEC is the 2x8PSK turbo trellis-coded modulation decoder of a
line-of-sight radio modem: one flat sky130hd block, `tdec`, clocked at
108 MHz, with four sliding-window max-log SISO engines, an extrinsic
crossbar, an AHB-Lite register block on its own 50 MHz clock, 13 SRAM
macros and about 99,000 standard cells after synthesis. It decodes a
4,096-bit frame in 3,451 core cycles at six iterations, which is 128 Mb/s.

![Routed layout of run R93: the lane rows of symbol memories and extrinsic banks in two pairs with the strip of logic between them, the engine region east of the banks with the decoded-bit memory, and the keep-out at the southeast corner](doc/pictures/tdec_routed.png)

## Status

The block is **not signed off**. The base's figures below come from run
R93 and, where sign-off's routing, antenna, slack, electrical and clock
checks measured it, from run R95. R93 is the route of R90 taken through
the ECO stage of commit b4b5187, the final stage, the GDS and a whole
sign-off run (`runs/r94_sram_clock_buffers.rst`,
`runs/r93_signoff_excerpt.txt`): SIGNOFF OPEN, every failed check in
`signoff/pending`, routing, DRC and LVS clean. R95 is the same flow up to
routing rebuilt on a new machine (its global route equal to R90's in every
figure) and taken through the ECO stage of commit 6f93be0, which adds
diode rounds driven by OpenROAD's antenna check
(`runs/r95_antenna_pins_and_tree_trials.rst`,
`runs/r95_signoff_excerpt.txt`). Sign-off run with `--only
routing,antenna,slack,electrical,clocks` on R95 gave antenna nets 3 to 2
and every other figure as on R93; R95 has had no whole sign-off run, so
its DRC, LVS and the other checks are not measured.

Closed:

- specification, interface specification, plan review, floorplan review
  and the review of the shared window buffer and the new floorplan
- bit-exact reference model and generated test cases
- RTL at full size, bit-exact against the model in every testbench run
  with four engines and with two; long hops registered (R74)
- testbench of 12 runs, three of them from a random start state with
  resets in a pass and through the reset bypass in scan mode; coverage
  passes; mutants 30 of 30 and 18 of 20 (survivors 91 and 104,
  verification document)
- the flow from RTL to GDS by `make`: scan replacement and 32 stitched
  chains, clock trees with clock gates copied beside their registers,
  global and detailed routing, antenna repair, fill, an ECO stage that
  repairs the routed database in rounds and keeps a round only when it
  routes as cleanly, final timing and the GDS merge
- routing, DRC and LVS clean by sign-off on R88 and R93 (the kit's DRC deck
  without density)
- equivalence: the synthesized netlist by sign-off, and the routed
  netlist with its clock gate copies folded by the equivalence check
- the project's own checks, each seen to fail on a planted fault:
  floorplan and scan targets, clock skew and insertion delay, keep-out and
  routing layers, the routed-database gate, scan shift and four-state
  reset on the routed netlist, equivalence and the gate-copy fold, the
  hand-off views, the DEF comparison of the two revisions and the release
  summary
- the final revision's layout (R89) on the base's frozen floorplan, with
  die, core, every pin and every SRAM identical to the base's
  (`runs/r89_compare_def.txt`), its whole sign-off run, and its views
  (`make views-final`, 31 checks passed)
- `make signoff`, which rebuilds both revisions, signs off each and runs
  the own checks (not yet run in full, see below)
- the paired decoding-gain measurement of the two revisions (see below)

Open, each in `signoff/pending` with its figure where sign-off or an own
check measures it:

- setup -0.363 ns at ss (56 endpoints, worst engine 1's symbol to its
  subset tree), and hold -0.186 ns at ss, -0.164 ns at tt and -0.122 ns
  at ff on one scan hop in the west column (3 to 7 endpoints), whose
  capture clock comes 1.2 ns late on a leaf drawn out to an SRAM clock pin
- core_clk: slew 338 ps against 150 ps at tt on 121 clock pins, and a
  spread of 0.516 ns by the own check (0.851 ns by sign-off's
  count) against the plan's 0.3 ns; SRAM clock pins on buffers of their
  own mended the leaves but cost 1.2 ns of setup (R94, not kept)
- electrical: slew on 461 pins at ss, worst the reset bypass
  multiplexers' select pins on the inverted scan_mode net, and capacitance
  on 3 pins; freeing scan_mode in the ECO stage held its repair at -1.28
  ns of setup (R95a, not kept)
- 2 antenna nets at SRAM inputs on met4 (R95), whose met4 wire
  sign-off's antenna check judges without the diodes that the ECO stage
  puts beside them; the third of R93 (met3) is mended
- die area 5,848,784 um2 against the goal of 5,620,000 um2, and base
  utilization 48.7% against the specification's starting 52%
- the engine regions over the plan's 70% budget in the final revision's
  model (lane 0 engine 81.9%, front-end channel 75.7%)
- the final revision (R89): SIGNOFF FAIL with setup -0.286 ns, hold
  -0.178 ns at ss, one router violation at the keep-out's edge, 20
  antenna nets, 1,944 pins over the slew limit, clock pin slew on 229
  pins, port skew 0.529 ns, 14.6% more cells than the base against about
  8%, and no row of its own in `runs/signoff.csv`
  (`runs/r89_signoff_excerpt.txt`); each now stands in `signoff/pending`
  under tdec_final, the record row until a run with --record writes it;
  no sign-off run of the final revision has been made since. Its route on
  the current flow (R96) left 19 router violations, and its ECO stage did
  not run to its end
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
result. The base's layout and sign-off figures come from run R93 and its
whole sign-off run, and from R95's sign-off run of five checks where the
source names R95; the final revision's from R89 and its run.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60 | 108 MHz (9.259 ns) | WNS -0.363 ns, 56 endpoints | sign-off, R93 and R95 |
| Hold at ss, tt and ff | no negative slack | -0.186, -0.164 and -0.122 ns on one scan hop (R95: -0.185 at ss) | sign-off, R93 and R95 |
| core_clk skew at ss | at most 0.3 ns | 0.516 ns (own check, R82's tree), 0.851 ns by sign-off's count; mean arrival 7.29 ns | R93 |
| Clock pin slew at tt | at most 150 ps (sign-off) | 338 ps on 121 pins | sign-off, R93 and R95 |
| Electrical limits | slew 0.75 ns, Liberty capacitance | 461 pins over slew and 3 over capacitance at ss | sign-off, R93 and R95 |
| Routing | clean, met1 to met4 | 0 router violations, 0 unrouted nets | sign-off, R93 and R95 |
| DRC, LVS | clean | clean (density not checked) | sign-off, R93 |
| Antennas | clean | 2 nets | sign-off, R95 (`--only`) |
| Frame time at six iterations | at most 3,700 cycles | 3,451 cycles (FIGURE frame_cycles) | sign-off, R93 |
| Throughput | about 120 Mb/s | 128 Mb/s | bench |
| Standard cells | about 85,000 | 98,906 after synthesis | sign-off, R93 |
| Base utilization | 52% | 48.7% of the free core (A = 1,256,329 um2, floorplan check) | R82 |
| Final revision cells | about 8% over the base | 14.6% (113,323 after synthesis) | sign-off, R89 |
| Final revision, setup and hold at ss | no negative slack | -0.286 ns (25 endpoints) and -0.178 ns | sign-off, R89 |
| Final revision, routing, DRC, LVS | clean | 1 router violation; DRC and LVS clean | sign-off, R89 |
| Region utilization, final revision | under 70% | up to 81.9% (lane 0 engine) in the floorplan check's model | R82 |
| Outline | about 1.3:1 | die and core 2,756.78 x 2,121.60 um, 1.299:1 | R93 |
| Die area goal | at most 5,620,000 um2 | 5,848,784 um2 | sign-off, R93 |
| Keep-out | 200 um, southeast, no cells or wires | clear of cells, wires and pins | R93 |
| Pin sides | symbols W, decoded bits E, AHB-Lite N | all 219 pins on their edges | R93 |
| Signal layers | met1 to met4 | no signal above met4 | R93 |
| Scan | full scan, 32 chains, balanced | 31 chains of 948 to 949, hclk chain of 104; shift simulation passes | R93 |
| Equivalence | netlist equal to RTL | proven for synthesis (sign-off) and the routed netlist (own check) | sign-off, R93 |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20 | sign-off, R93 |
| Coverage | 90% of lines and branches | 99.8% and 99.7% | sign-off, R93 |
| Power | at the workload | 270.3 mW, SRAMs estimated | sign-off, R93 |
| IR drop | 3% per rail | 0.05% (0.96 mV), static, fed at every met5 pin shape; no chip supply points given yet | sign-off, R93 |
| Final revision: die, core, pins, SRAMs | as the base | identical (DEF comparison) | R88, R89 |
| Decoding gain of the final revision | about 0.2 dB expected | 0.015 dB (95%: -0.008 to 0.039) at BER 1e-4 | model, final revision document |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's tests, the sign-off checks of the RTL and
the testbench (`signoff run signoff/tdec.toml --only lock,design,bench,coverage,mutants`),
the flow at full size through placement with `signoff run --early` on the
placed design, the floorplan and scan check, the scan-shift and four-state
checks, then the clock trees and global routing, the clock check, the
equivalence of the clock tree stage's netlist with the RTL (clock gate
copies folded), the scan-shift and four-state checks on that netlist, each
own check also on its planted fault, and every testbench run again with
two engines. A miss of an own check that `signoff/pending` lists is
reported OPEN.

CI does not run detailed routing: at this size detailed routing and the
routed repair take about two and a half hours on eight threads (R90),
which leaves no margin under CI's three hours. The routed base and the
checks that need its wires (routed-database gate, keep-out and layers,
equivalence, scan shift and four-state of the routed netlist, each with
its planted fault) run with

    make routed-checks

and again in the release run below. On a clean checkout of commit
b04855b with the environment reduced to PATH, CI passed in 15 minutes
(R92, `runs/r94_sram_clock_buffers.rst`), and a clean checkout of commit
5ff7d31 in 14 minutes, and of commit 6ab373b in 9 minutes beside two
ECO runs. A clean checkout of commit 579b7a5 passed in 8 minutes; the commit after it changes this paragraph only.
The routed checks passed on R93's database, each own check also failing
on its planted fault; they have not been run on R95's.

`signoff run signoff/tdec.toml` runs the whole sign-off on the routed
design in `build/tdec`, in 40 to 85 minutes on seven to twelve cores
(R82, R88, R93; R93's run took 81 minutes on seven, the kit's DRC deck
finishing last).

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
