# Mendota-TDEC

Mendota-TDEC is the 2x8PSK turbo trellis-coded modulation decoder of a
line-of-sight radio modem: one flat sky130hd block, `tdec`, clocked at
108 MHz, with four sliding-window max-log SISO engines, an extrinsic
crossbar, an AHB-Lite register block on its own 50 MHz clock, 13 SRAM
macros and about 99,000 standard cells after synthesis. It decodes a
4,096-bit frame in 3,451 core cycles at six iterations, which is 128 Mb/s.

![Routed layout of run R82: the lane rows of symbol memories and extrinsic banks in two pairs with the strip of logic between them, the engine region east of the banks with the decoded-bit memory, and the keep-out at the southeast corner](doc/pictures/tdec_routed.png)

## Status

The block is **not signed off**. The figures below come from run R82,
the flow of commit 15c4dc9 from a clean checkout, routed in detail, with
its whole sign-off run (`runs/r82_gate_copies_and_routing.rst`,
`runs/r82_signoff_excerpt.txt`). That run's verdict was SIGNOFF FAIL. Its
routing, DRC and LVS checks failed only on three pending rows of R73 that
no longer fail, which are removed, and it left slack, clock slew,
electrical limits, antennas and the die area goal open. Those misses stand
in `signoff/pending` with their figures. The ECO stage's guard (commit
dd513cf) and the fixes after commit 15c4dc9 change no stage before the
ECO, and R82's ECO round, which the guard now rejects, is described in
the run record.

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
  global and detailed routing, antenna repair, fill, an ECO round kept
  only when it routes as cleanly, final timing and the GDS merge
- routing, DRC and LVS clean by sign-off on R82 (the kit's DRC deck
  without density)
- equivalence: the synthesized netlist by sign-off, and the routed
  netlist with its clock gate copies folded by the equivalence check (CI)
- the project's own checks, each seen to fail on a planted fault:
  floorplan and scan targets, clock skew and insertion delay, keep-out and
  routing layers, the routed-database gate, scan shift and four-state
  reset on the routed netlist, equivalence and the gate-copy fold, and
  the hand-off views
- hand-off views of the base (`make views`, integration notes) from R82's
  final database
- the paired decoding-gain measurement of the two revisions (see below)

Open, each in `signoff/pending` with its figure where sign-off or an own
check measures it:

- setup -1.088 ns at ss on engine 2's window buffer write (55 endpoints)
  and hold -0.186 ns at ss, -0.166 ns at tt and -0.123 ns at ff on scan
  hops into scan data inputs (7 to 20 endpoints)
- core_clk: slew 384 ps against 150 ps at tt on 121 clock pins, and a
  spread of 0.516 ns by the own check (0.852 ns by sign-off's count)
  against the plan's 0.3 ns
- electrical: slew on 3,304 pins at ss, most of them on the scan enable
  tree and at the gates that drive the scan outputs
- 18 antenna nets
- die area 5,848,784 um2 against the goal of 5,620,000 um2, and base
  utilization 48.7% against the specification's starting 52%
- the engine regions over the plan's 70% budget in the final revision's
  model (lane 0 engine 81.9%, front-end channel 75.7%)
- the final revision: its patch, flow and sign-off configuration are in
  `eco/final` and `signoff/tdec_final.toml`, but its first layout (R85)
  was stopped after global route and one routing pass, and it has 14.6%
  more cells than the base against about 8%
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
result. Layout and sign-off figures come from run R82 (commit 15c4dc9) and
its whole sign-off run.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60 | 108 MHz (9.259 ns) | WNS -1.088 ns, 55 endpoints | sign-off, R82 |
| Hold at ss, tt and ff | no negative slack | -0.186, -0.166 and -0.123 ns on scan hops | sign-off, R82 |
| core_clk skew at ss | at most 0.3 ns | 0.516 ns (own check), 0.852 ns by sign-off's count; mean arrival 7.28 ns | R82 |
| Routing | clean, met1 to met4 | 0 router violations, 0 unrouted nets | sign-off, R82 |
| DRC, LVS | clean | clean (density not checked) | sign-off, R82 |
| Antennas | clean | 18 nets | sign-off, R82 |
| Frame time at six iterations | at most 3,700 cycles | 3,451 cycles (FIGURE frame_cycles) | sign-off, R82 |
| Throughput | about 120 Mb/s | 128 Mb/s | bench |
| Standard cells | about 85,000 | 98,906 after synthesis | sign-off, R82 |
| Base utilization | 52% | 48.7% of the free core (A = 1,256,329 um2, floorplan check) | R82 |
| Final revision cells | about 8% over the base | 14.6% (113,336 after synthesis) | R85 |
| Region utilization, final revision | under 70% | up to 81.9% (lane 0 engine) in the floorplan check's model | R82 |
| Outline | about 1.3:1 | die and core 2,756.78 x 2,121.60 um, 1.299:1 | R82 |
| Die area goal | at most 5,620,000 um2 | 5,848,784 um2 | sign-off, R82 |
| Keep-out | 200 um, southeast, no cells or wires | clear of cells, wires and pins | R82 |
| Pin sides | symbols W, decoded bits E, AHB-Lite N | all 219 pins on their edges | R82 |
| Signal layers | met1 to met4 | no signal above met4 | R82 |
| Scan | full scan, 32 chains, balanced | 31 chains of 948 to 949, hclk chain of 104; shift simulation passes | R82 |
| Equivalence | netlist equal to RTL | proven for synthesis (sign-off) and the routed netlist (own check) | sign-off, CI run of R82 |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20 | sign-off, R82 |
| Coverage | 90% of lines and branches | 99.8% and 99.7% | sign-off, R82 |
| Power | at the workload | 269.7 mW, SRAMs estimated | sign-off, R82 |
| IR drop | 3% per rail | 0.05% (0.96 mV), static, fed at every met5 pin shape; no chip supply points given yet | sign-off, R82 |
| Decoding gain of the final revision | about 0.2 dB expected | 0.015 dB (95%: -0.008 to 0.039) at BER 1e-4 | model, final revision document |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's tests, the sign-off checks of the RTL and
the testbench (`signoff run signoff/tdec.toml --only lock,design,bench,coverage,mutants`),
the flow at full size through placement with `signoff run --early` on the
placed design, the floorplan and scan check, the scan-shift and four-state
checks, then the flow through detailed routing, final timing and the GDS,
the routed-database gate, the clock, keep-out and layer checks, the
equivalence of the routed netlist with the RTL, the scan-shift and
four-state checks on the routed netlist, each own check also on its
planted fault, and every testbench run again with two engines. A miss of
an own check that `signoff/pending` lists is reported OPEN. On a clean
checkout of commit c6f0205 (environment reduced to PATH) it passed in 111
minutes on twelve threads, for the first hour beside another layout run.
Most of that time goes to detailed routing and to the ECO round, which
reroutes for about 45 minutes before the guard rejects it. The commits
after c6f0205 change documents, records and pending rows only.

`signoff run signoff/tdec.toml` runs the whole sign-off on the routed
design in `build/tdec`, in about 40 minutes on twelve cores (R82).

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
