# Mendota-TDEC

Mendota-TDEC is the 2x8PSK turbo trellis-coded modulation decoder of a
line-of-sight radio modem: one flat sky130hd block, `tdec`, clocked at
108 MHz, with four sliding-window max-log SISO engines, an extrinsic
crossbar, an AHB-Lite register block on its own 50 MHz clock, 13 SRAM
macros and about 94,000 standard cells. It decodes a 4,096-bit frame in
3,451 core cycles at six iterations, which is 128 Mb/s.

![Placed design of run R73: lane rows of symbol memories and extrinsic banks in two pairs, the channels along the rows free of cells, the strip between the pairs thinned by blockage stripes, the engine region east of the banks, the decoded-bit memory at the east edge and the keep-out at the southeast corner](doc/pictures/tdec_placement.png)

## Status

The block is **not signed off**. The RTL of commit dd527c7 (R74) registers
the long hops across the floorplan and gives each engine its own reset
stage; a frame now takes 3,451 cycles. With it, the layout was judged at
global route only (R79, `runs/r79_outline_and_clock.rst`): 24,687 tracks of
overflow, setup -2.138 ns and hold -1.240 ns at ss on global-route
parasitics, and a core_clk spread of 2.742 ns. It has not been routed in
detail, and no whole sign-off run has been made on it. The routed and
sign-off figures further down are still those of R73 (RTL before R74).

The outline stays at R73's die and core of 2,756.78 x 2,121.60 um. The
three outlines tried at the die area goal of 5,620,000 um2 (R76 to R78)
did not route. On R73's outline the base's A of 1,256,329 um2 gives 48.7%
against the specification's starting 52%. Both misses are listed in
`signoff/pending`.

Closed:

- specification, interface specification, plan review, floorplan review
  and the review of the shared window buffer and the new floorplan
- bit-exact reference model and generated test cases
- RTL at full size, bit-exact against the model in every testbench run
  with four engines and with two
- testbench of 12 runs, three of them from a random start state with
  resets in a pass and through the reset bypass in scan mode; coverage
  passes; mutants 30 of 30 and 18 of 20 on the R74 RTL (survivors 91 and
  104, verification document)
- the flow from RTL to GDS by `make`: scan replacement and 32 stitched
  chains, clock trees, global and detailed routing, antenna repair, fill,
  final timing and the GDS merge
- a floorplan that routes: pin channels free of cells, the strip thinned,
  met3 obstructed over the SRAMs (`runs/r54_channel_and_strip_density.rst`)
- the project's own checks, each seen to fail on a planted fault:
  floorplan and scan targets, clock skew and insertion delay, keep-out and
  routing layers, the routed-database gate, scan shift and four-state
  reset on the routed netlist, and equivalence of the routed netlist
- the final revision's max-star trial, kept in `eco/`

Open, each in `signoff/pending` with its figure:

- routing: 6 router violations at pin wires on the die's edge, and 2
  antenna violations (R73)
- timing with sign-off's extraction: setup -1.817 ns at ss from a symbol
  capture register to engine 3's subset tree (356 endpoints), hold
  -1.321 ns at ss into engine 2's window buffer, recovery -0.957 ns from
  the core reset synchronizer; the flow's final stage, on global-route
  parasitics, reads -2.577 ns on engine 2's window buffer read path,
  whose entries the placer spreads along the strip (design review R4-1)
- core_clk skew 0.669 ns against the plan's 0.3 ns, with an insertion
  delay of 6.0 to 6.7 ns at ss
- base utilization 46.7% of the frozen free core against the
  specification's starting 52%, since the shared window buffer took
  131,000 um2 out of A after the outline was frozen
- the engine regions at 77 to 78% of cell area, over the plan's 70% budget
  (they route; the budget was set for routing)
- electrical: slew of the scan enable tree's upper buffers (6.98 ns
  against 0.75 ns at ss, 1,590 pins over), 9 pins over their capacitance,
  98 ports meeting logic with no buffer; core_clk slew 454 ps against
  150 ps at tt on 104 clock pins
- layout: 24 DRC violations (23 npc.2, 1 m3.7), the LVS short of the edge
  pins, 3 antenna nets (one at an SRAM address pin)
- the floorplan review's open findings R3-3 to R3-5 and R4-1, R4-3
- the final revision's max-star shows no decoding gain in the model, short
  of the expected 0.2 dB (final revision document)

## Targets and results

The table gives each target of the specification against the last measured
result. Layout figures come from run R73, built by the flow of commit
70e142b (`runs/r54_channel_and_strip_density.rst`); sign-off figures from
the whole sign-off run on R73 (`runs/r73_signoff_excerpt.txt`, written from
its report by `runs/signoff_excerpt.py`). That run's verdict was SIGNOFF
FAIL only because eight rows that the pending list kept from R50 no longer
failed (power, IR drop, corners, parasitics, constraints, exceptions,
record); those rows are removed, and every other miss is listed there.
The run was not repeated with the revised list.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60 | 108 MHz (9.259 ns) | WNS -1.817 ns with sign-off's extraction (-2.577 ns in the flow, on global-route parasitics) | sign-off, R73 |
| Hold at ss and ff | no negative slack | -1.321 ns at ss and -0.563 ns at ff with sign-off's extraction; recovery -0.957 ns at ss | sign-off |
| core_clk skew at ss | at most 0.3 ns | 0.669 ns (own check, placement estimates); 2.206 ns by sign-off's count | R73, sign-off |
| Routing | clean, met1 to met4 | 6 router violations, 2 antenna violations, 0 unrouted nets | R73 |
| Frame time at six iterations | at most 3,700 cycles | 3,451 cycles (FIGURE frame_cycles, R74 RTL) | signoff run --only bench, commit d8c3af0 |
| Throughput | about 120 Mb/s | 128 Mb/s | bench, commit d8c3af0 |
| Standard cells | about 85,000 | 94,375 after synthesis | R73 |
| Base utilization | 52% | 46.7% of the frozen free core (A = 1,204,956 um2, floorplan check) | R73 |
| Final revision utilization | about 56% | 54.9% before the shared buffer; not measured since | R51 |
| Region utilization, final revision | under 70% | engine regions 76.8 to 77.9% as placed | R73 |
| Outline | about 1.3:1 | die and core 2,756.78 x 2,121.60 um, 1.299:1 | R73 |
| Keep-out | 200 um, southeast, no cells or wires | clear of cells, wires and pins | R73 |
| Pin sides | symbols W, decoded bits E, AHB-Lite N | all 219 pins on their edges | R73 |
| Signal layers | met1 to met4 | no signal above met4 | R73 |
| Scan | full scan, 32 chains, balanced | 31 chains of 879 to 880, hclk chain of 104 | R73 |
| Equivalence | netlist equal to RTL | proven for synthesis (sign-off) and for the routed netlist (CI) | sign-off, CI |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20 on the R74 RTL | signoff run --only mutants, commit d8c3af0 |
| Coverage | 90% of lines and branches | 99.8% and 99.4% | sign-off |
| IR drop | 3% per rail | 0.05% (0.96 mV), static, fed at every met5 pin shape; no chip supply points given yet | sign-off |
| DRC, LVS, antennas | clean | 24 DRC (23 npc.2, 1 m3.7), 1 LVS short (the edge pins), 3 antenna nets | sign-off |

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
checkout of commit 6b6a8e1 it passed in 89 minutes on twelve threads, most
of them in detailed routing, while a whole sign-off run shared the
machine.

`signoff run signoff/tdec.toml` runs the whole sign-off on the routed
design in `build/tdec`, in about 75 minutes.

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
