# Mendota-TDEC

Mendota-TDEC is the 2x8PSK turbo trellis-coded modulation decoder of a
line-of-sight radio modem: one flat sky130hd block, `tdec`, clocked at
108 MHz, with four sliding-window max-log SISO engines, an extrinsic
crossbar, an AHB-Lite register block on its own 50 MHz clock, 13 SRAM
macros and about 100,000 standard cells. It decodes a 4,096-bit frame in
3,427 core cycles at six iterations, which is 129 Mb/s.

![Placed design of run R48: lane rows of symbol memories and extrinsic banks in two pairs with a strip of logic between them, the engine region east of the banks, the decoded-bit memory at the east edge and the keep-out at the southeast corner](doc/pictures/tdec_placement.png)

## Status

The block is **not signed off**, and its layout **does not route**. The
RTL is frozen at tag `rtl-freeze`: from there on an RTL change needs a
reason from a report, a review or a failing test. The outline is frozen
with it: die and core of 2,756.78 x 2,121.60 um (1.299:1), sized from the
base's A of 1,339,149 um2 at 52%. The base revision has been taken once
from RTL to GDS at full size (run R50) and through a whole sign-off run.

Closed:

- specification, interface specification, plan review and floorplan
  review tables
- bit-exact reference model and generated test cases
- RTL at full size, bit-exact against the model in every testbench run
  with four engines and with two; frozen
- testbench of 12 runs; coverage 99.8% of lines and 99.1% of branches;
  mutants above their bars, with surviving control mutant 92 proved
  equivalent and 104 proved at its SISO's outputs (verification document)
- the flow from RTL to GDS by `make`: scan replacement and 32 stitched
  chains, clock trees, global and detailed routing, fill, final timing and
  the GDS merge
- the project's own checks, each seen to fail on a planted fault:
  floorplan and scan targets, clock skew and insertion delay, keep-out and
  routing layers, the routed-database gate, scan shift and four-state
  reset on the routed netlist, and equivalence of the routed netlist
- the final revision's max-star trial, kept in `eco/`, at 54.9% on the
  frozen outline with every region under 70% as placed (run R51)

Open, each in `signoff/pending` with its figure:

- routing: the router rests with 80,379 violations (R50). The engine
  logic (about 1.3 mm2) does not fit the engine region and strip at the
  density that routes, so the placer fills the channels between the
  macros with engine logic whose wires run back to the engines; 98% of the
  violations lie outside the engine region. Twenty floorplan trials cut
  the router's forecast by a quarter but none routes
  (`runs/r29_compact_rows.rst`). The engine logic must shrink: one window
  buffer for both SISOs of an engine saves 9.6% of A (run R53) and is
  kept as a patch in `runs/`, not in the frozen RTL
- timing: setup -1.839 ns and hold -0.199 ns on global-route parasitics
  (R50), on recursions spilled into the channels and on clock detours;
  sign-off's extraction of the layout, with its open net, gives no
  readable SPEF, so its timing, power and IR-drop checks could not run
- core_clk skew 0.686 ns against the plan's 0.3 ns after the clock tree
- antennas (954 nets), DRC (33,170) and LVS (506 shorts, 1 open, and
  wires on met3 over the SRAMs, whose LEF leaves met3 partly open) of the
  layout that does not route
- the floorplan check's model of the final revision's growth, which fails
  the channel north of lane 0 (77.1%) while the final revision's own
  placement holds it
- the floorplan review's open findings R3-3 to R3-5 (pin placement and
  the 40 um channel rule)
- the final revision's max-star shows no decoding gain in the model, short
  of the expected 0.2 dB (final revision document)

## Targets and results

The table gives each target of the specification against the last measured
result. Figures come from the flow of commit 06ceaf0: placement run R48,
the first pass to GDS R50 and its whole sign-off run (SIGNOFF FAIL,
`runs/r50_first_routed_pass.rst`), and trial R51 of the final revision.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60 | 108 MHz (9.259 ns) | WNS +0.147 ns placed; -1.839 ns routed, on global-route parasitics | R48, R50 |
| Hold at ss and ff | no negative slack | -0.199 ns at ff, routed | R50 |
| core_clk skew at ss | at most 0.3 ns | 0.686 ns after the clock tree (own check) | R50 |
| Routing | clean, met1 to met4 | 80,379 router violations, 0 unrouted nets | R50 |
| Frame time at six iterations | at most 3,700 cycles | 3,427 cycles (FIGURE frame_cycles) | sign-off |
| Throughput | about 120 Mb/s | 129 Mb/s | bench |
| Standard cells | about 85,000 | 101,743 after synthesis | R21 |
| Base utilization | 52% | 51.9% (A = 1,339,149 um2) | R48 |
| Final revision utilization | about 56% | 54.9% (A = 1,415,595 um2, trial) | R51 |
| Region utilization, final revision | under 70% | 67.8% highest as placed; 77.1% by the check's model | R51, R48 |
| Outline | about 1.3:1 | die and core 2,756.78 x 2,121.60 um, 1.299:1 | R48 |
| Keep-out | 200 um, southeast, no cells or wires | clear of cells, wires and pins | R50 |
| Pin sides | symbols W, decoded bits E, AHB-Lite N | all 219 pins on their edges | R48 |
| Signal layers | met1 to met4 | no signal above met4 | R50 |
| Scan | full scan, 32 chains, balanced | 31 chains of 1,011 to 1,012, hclk chain of 104; shift passes on the routed netlist | R50 |
| Equivalence | netlist equal to RTL | proven for synthesis and sign-off's final netlist | sign-off |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30 and 17 of 20 | sign-off |
| Coverage | 90% of lines and branches | 99.8% and 99.1% | sign-off |
| IR drop | 3% per rail | not run: no readable extraction | R50 |
| DRC, LVS, antennas | clean | 33,170 DRC violations, 506 LVS shorts and 1 open, 954 antenna nets | R50 |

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
checkout of commit 18d359b it passed in 51 minutes on twelve threads, most
of them in detailed routing.

`signoff run signoff/tdec.toml` runs the whole sign-off on the routed
design in `build/tdec`, in about an hour.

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
