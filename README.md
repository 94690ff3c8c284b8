# Mendota-TDEC

Mendota-TDEC is the 2x8PSK turbo trellis-coded modulation decoder of a
line-of-sight radio modem: one flat sky130hd block, `tdec`, clocked at
108 MHz, with four sliding-window max-log SISO engines, an extrinsic
crossbar, an AHB-Lite register block on its own 50 MHz clock, 13 SRAM
macros and about 100,000 standard cells. It decodes a 4,096-bit frame in
3,427 core cycles at six iterations, which is 129 Mb/s.

![Placed design: symbol memories in two columns, extrinsic banks, engine region, decoded-bit memory at the east edge and the keep-out at the southeast corner](doc/pictures/tdec_placement.png)

## Status

The block is **not signed off**. The base revision is at its trial
netlist: the specification, the reference model, the full-size RTL with
four engines, the testbench with mutants and coverage, the constraints by
mode, and the flow through placement on the lane floorplan are complete.
The outline is derived and frozen in the flow's configuration.

Closed:

- specification, interface specification, plan review table
- bit-exact reference model and generated test cases
- RTL at full size, bit-exact against the model in every testbench run
  with four engines and with two
- testbench of 12 runs, coverage and mutants passing in sign-off
- placement at 108 MHz with setup met at the slow corner (ideal clocks)
- the project's floorplan and scan check, scan-shift check and four-state
  reset check, each seen to fail on a planted fault
- a trial of the final revision's max-star subset tree, kept in `eco/`

Open:

- routing, GDS and the whole sign-off run. A first clock-tree stage
  (`make cts`) meets setup and hold at both corners with core_clk skew of
  0.352 ns against the plan's 0.3 ns, and a first global route
  (`make groute`) left 127,027 tracks of overflow, three quarters of it in
  the lane channels. The engine regions are full at 65 to 68%, so about
  0.5 mm2 of engine logic spills into the channels whatever the placer
  does (run R27), and moving the bank column east did not help (run
  R28); the engines need more room, fewer cells or placement guides
  before detailed routing (runs R24 to R28)
- six mutant survivors (three over all modules, three in control logic),
  listed with their analysis in the verification document
- the final revision's max-star shows no decoding gain in the model, short
  of the expected 0.2 dB (final revision document)
- RTL freeze is not declared

## Targets and results

The table gives each target of the specification against the last measured
result. Figures come from commit 1f16a3a: timing and area from
placement run R23 and clock-tree runs R25 and R26 (`runs/runs.rst`), the
function figures from
`signoff run signoff/tdec.toml --only lock,design,bench,coverage,mutants`.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60 | 108 MHz (9.259 ns) | WNS +0.093 ns placed with ideal clocks, +0.074 ns after the clock tree | R23, R26 |
| Hold at ss and ff | no negative slack | +0.449 ns (ss) and +0.137 ns (ff) after the clock tree | R26 |
| core_clk skew at ss | at most 0.3 ns | 0.352 ns | R26 |
| Global-route overflow | none | 127,027 tracks | R25 |
| Frame time at six iterations | at most 3,700 cycles | 3,427 cycles (FIGURE frame_cycles) | bench |
| Throughput | about 120 Mb/s | 129 Mb/s | bench |
| Standard cells | about 85,000 | 101,743 after synthesis | R21 |
| Base utilization | 52% | 51.7% (A = 1,334,165 um2) | R23 |
| Final revision utilization | about 56% | 55.0% (trial) | R22 |
| Region utilization, final revision | under 70% | 68.0% highest | R23 |
| Outline | about 1.3:1 | core 2,756.78 x 2,121.60 um, 1.299:1 | R21 |
| Keep-out | 200 um, southeast, no cells or wires | clear | R23 |
| Pin sides | symbols W, decoded bits E, AHB-Lite N | all 219 pins on their edges | R23 |
| Signal layers | met1 to met4 | no signal above met4 (placement only) | R23 |
| Scan | full scan, 32 chains, balanced | 31 chains of 1,011 to 1,012, hclk chain of 104 | R23 |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30 and 17 of 20 | sign-off |
| Coverage | 90% of lines and branches | 99.8% and 99.1% | sign-off |
| IR drop | 3% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's tests, the sign-off checks of the RTL and the
testbench (`signoff run signoff/tdec.toml --only lock,design,bench,coverage,mutants`),
the flow at full size through placement, `signoff run --early` on the
placed design, the floorplan and scan check, the scan-shift check and the
four-state reset check, each check also on its planted fault, and every
testbench run again with two engines (`make bench-two-engines`).

The required tools are the installed `signoff` command, which is the
project's sign-off, the synthesis, place-and-route, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), and
OpenROAD, Yosys, Verilator and KLayout, with Python 3.11, NumPy and pytest.
Everything that names the four main tools is in `tools/`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | Simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | Self-checking top-level testbench |
| `model/` | Bit-exact reference model, channel and case generator |
| `tests/cases/` | Test vectors written by the model's generator |
| `constraints/` | Constraints by mode (func, shift) |
| `flow/` | Tcl flow: setup, floorplan, power grid, scan, placement |
| `checks/` | Floorplan and scan check, scan-shift and four-state checks |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `eco/` | Changes kept as patches, such as the final revision's trial |
| `doc/` | Specification, interface, floorplan, verification, review |
| `runs/` | Table and records of the runs that decided something |
| `tools/` | Tool-specific make include, synthesis script and notes |
