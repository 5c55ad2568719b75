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

The picture is the routed layout of run U (commit 9713b71, see [runs/README.rst](runs/README.rst)): set A along the north edge, set B along the south edge, the engine in the channel between them, the map RAM in the south-east.

## Targets and results

The table gives each target against the measured result, with the run that
produced it. Run r11 is a whole sign-off run, in both modes at every corner,
on the layout that `make gds` builds at commit 9713b71 (run U). It ended in
SIGNOFF PASS.

| Target | Limit | Result | Source |
|---|---|---|---|
| Latency of a 1,200-point symbol | 1,560 cycles | 1,532 cycles, on RTL and both netlists | bench `test=workload`, gate-level runs, r11 |
| Symbol interval, never-idle source | 5,700 cycles | 1,828 cycles | bench `test=saturation`, r11 |
| Bit-exact output, all 34 sizes | model | pass | bench `test=sizes`, r11 |
| Mutants caught (all / control) | 85% / 70% | 93% / 80% by the testbench; 100% / 85% with the internal-state bench | r11 |
| Coverage (lines / branches) | 90% / 90% | 99.85% / 99.47% | r11 |
| Synthesized cells | 114,000 (1.5 x 76,000) | 70,061 | r11 |
| Setup, func, ss 100 C, 12.5 ns | slack >= 0 | +0.156 ns | r11 |
| Hold, ff -40 C | slack >= 0 | +0.112 ns | r11 |
| Setup, shift, 40 ns | slack >= 0 | +15.21 ns | r11 |
| Clock-pin slew at typical | 150 ps | 90 ps | r11 |
| Port register skew (clk / axi_clk) | 0.5 / 0.75 ns | 0.160 / 0.048 ns | r11 |
| Static IR drop (VDD / VSS) | 3% | 0.12% / 0.10%, fed at the met5 pins | r11 |
| Slew limit (SDC) | 0.5 ns | met, worst 0.114 ns at an SRAM address pin | r11 |
| Router DRC / antenna | 0 | 0 / 0 | r11 |
| DRC (kit deck) / LVS | clean | clean / pass | r11 |
| Power, workload at 12.5 ns, typical | none | 140.9 mW (SRAMs at their stated power) | r11 |
| Utilization | 45% | 44.93% | r11 |
| Core clock, stepping B | 12.0 ns signed off | not run | open |

## Status

Closed: the specification, the reference model and its schedule proof, the
full RTL (frozen at commit 2d53cef), the testbench with both throughput
figures, mutants and coverage, the constraints of both modes, the flow from
synthesis to GDS with a designed clock tree, scan chains and met5 supply
stripes, and sign-off of the base revision at 12.5 ns: the whole run r11
passed every check, and the project's own checks (four-state reset check and
scan shift simulation on the final netlist, floorplan and scan targets on
the final DEF) pass and were each seen to fail on a bad input.
`signoff/pending` is empty. `make signoff` from a clean checkout of commit
535365e (run r13, 80 minutes) rebuilt the same netlist and DEF, gave SIGNOFF
PASS with the figures of r11, and passed every own check.

Open: stepping B (12.0 ns by ECO rounds on the routed database) has not been
started. At 12.0 ns run U misses by 0.344 ns on 189 endpoints in the flow's
timer (run r12). DRC density was not checked by the sign-off deck, and the SRAMs are
black boxes to DRC and LVS. The sign-off command's comparison of the
netlists with the RTL rests partly on random simulation (1,106 of 30,827
compare points); the project's own equivalence job (`make equiv-final`)
proves the final netlist of run U equal to the RTL, with `scan_en` held at 0.

## Building and testing

The test command is

    make test

which checks the generated tables and test cases, runs the schedule proof and
the model's tests, the unit benches, the four-state reset check on the RTL,
the internal-state bench (`tests/whitebox`) on the RTL and on the six mutant
changes that it must catch, and the testbenches through the sign-off command
(`signoff run signoff/lectoure_dfts.toml --only lock,design,bench,mutants,coverage`).
Other targets: `make synth`, `make place`, `make ci-flow` (synthesis to global
placement with its checks), `make equiv`, `make early`,
`make check-floorplan` (with `make check-floorplan-fault`, its run on a
bad input), `make gds` (the whole flow to the merged GDS, about
five minutes on eight threads after synthesis), and `make signoff`, which
builds the GDS, runs the sign-off command whole (about 85 minutes) and then
the project's own checks on the final netlist and DEF (four-state reset
check, scan shift simulation, floorplan and scan targets), the equivalence
of the final netlist with the RTL (`make equiv-final`), and the own checks'
runs on bad inputs (`make fault-checks`).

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
