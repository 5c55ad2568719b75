# Lectoure-DFTS

Lectoure-DFTS is the DFT-spread transform precoder of one 20 MHz LTE-Advanced
uplink carrier (100 resource blocks). It takes modulated PUSCH samples two per
cycle, transforms each SC-FDMA symbol with a mixed-radix (2, 3, 4, 5) DFT of
12 to 1,200 points at four samples per cycle, applies cluster gains and an
edge taper, scatters the bins into up to two clusters, and streams the
1,200-subcarrier band to the IFFT four subcarriers per cycle. It is a flat
sky130hd block with nine SRAM macros, an AXI4-Lite register file and one
interrupt, targeted at 80 MHz (base revision) and 83.33 MHz (stepping B).

![Placed layout](runs/layout.png)

The picture is the routed layout of run r10 (commit f7e3772, see [runs/README.rst](runs/README.rst)): set A along the north edge, set B along the south edge, the engine in the channel between them, the map RAM in the south-east.

## Targets and results

The table gives each target against the measured result, with the run and
commit that produced it. Run r09 (commit 1a7ed20) is the first whole sign-off run, made on the
layout of an intermediate flow state (run S in `runs/r08_test_mode_slew.rst`);
the committed flow's layout (run T) has had the own checks but not yet a
whole run.

| Target | Limit | Result | Source |
|---|---|---|---|
| Latency of a 1,200-point symbol | 1,560 cycles | 1,532 cycles, on RTL and both netlists | bench `test=workload`, r09 |
| Symbol interval, never-idle source | 5,700 cycles | 1,828 cycles | bench `test=saturation`, r09 |
| Bit-exact output, all 34 sizes | model | pass | bench `test=sizes`, r09 |
| Mutants caught (all / control) | 85% / 70% | 93% / 80% | r09 |
| Coverage (lines / branches) | 90% / 90% | 99.85% / 99.47% | r09 |
| Synthesized cells | 114,000 (1.5 x 76,000) | 70,070 | synthesis r01 |
| Setup, func, ss 100 C, 12.5 ns | slack >= 0 | +0.043 ns | r10 (run T) |
| Hold, ff -40 C | slack >= 0 | +0.128 ns | r10 (run T) |
| Setup, shift, 40 ns | slack >= 0 | +14.9 ns | r07 |
| Clock-pin slew at typical | 150 ps | 103 ps | r10 (run T) |
| Port register skew | 0.5 ns | 0.161 ns | r10 (run T) |
| Static IR drop | 3% | 0.12% (VDD, fed at the met5 pins) | r09 |
| Slew limit (SDC) | 0.5 ns | met (run S had 2 pins over on test_mode, 0.885 ns) | r10 (run T), r09 |
| Router DRC / antenna | 0 | 0 / 0 | r09, r10 |
| DRC (kit deck) / LVS | clean | clean / pass on run S, not yet run on run T | r09 |
| Power, workload at 12.5 ns, typical | none | 140.3 mW (SRAMs at their stated power) | r09 |
| Utilization | 45% | 44.94% | r09, r10 |
| Core clock, stepping B | 12.0 ns signed off | not run | open |

## Status

Closed: the specification, the reference model and its schedule proof, the
full RTL (frozen at commit 2d53cef), the testbench with both throughput
figures, mutants and coverage, the constraints of both modes, the flow from
synthesis to GDS with a designed clock tree, scan chains and met5 supply
stripes, and a first whole sign-off run.

Open: the design is not signed off. The whole run r09 was made on an
intermediate layout, where the slew of the test_mode net was over its limit.
The committed flow's layout (run T) passes the layout and timing checks
(r10) but needs a whole run, with the decks and the record, and two own
checks fail on the final netlist and DEF (unknown scan outputs after reset, and the floorplan
check's reading of clock domains behind the tree). Each item stands in
`signoff/pending` with its figure. Stepping B (12.0 ns by ECO rounds) has
not been started.

## Building and testing

The test command is

    make test

which checks the generated tables and test cases, runs the schedule proof and
the model's tests, the unit benches, and the testbench through the sign-off
command (`signoff run signoff/lectoure_dfts.toml --only lock,design,bench,mutants,coverage`).
Other targets: `make synth`, `make place`, `make ci-flow` (synthesis to global
placement with its checks), `make equiv`, `make early`,
`make check-floorplan`, `make gds` (the whole flow to the merged GDS, about
six minutes on eight threads), and `make signoff`, which builds the GDS, runs
the sign-off command whole and then the project's own checks on the final
netlist and DEF (four-state reset check, scan shift simulation, floorplan and
scan targets).

The project needs the installed sign-off command `signoff`, the sky130A PDK
with the sky130 SRAM macros in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys, Verilator 5 and Python 3 with NumPy. The
synthesis, layout, simulation and equivalence tools and the steps that each
one runs are listed in [tools/README.rst](tools/README.rst).

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | Specification: function, engine schedule and arithmetic, clocks, resets, budgets |
| [doc/interface.rst](doc/interface.rst) | Ports, registers, ordering of colliding requests |
| [doc/units.rst](doc/units.rst) | Interfaces and timing between units |
| [doc/constraints.rst](doc/constraints.rst) | Constraints by mode |
| [doc/floorplan.rst](doc/floorplan.rst) | Floorplan, power grid and scan |
| [doc/design_review.rst](doc/design_review.rst) | Faults found in the plan, their fixes and their cover |
| [runs/README.rst](runs/README.rst) | Table of runs and their records |
