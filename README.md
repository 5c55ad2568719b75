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

The picture is the placed design of run r02 (section "Runs" below).

## Targets and results

The table gives each target against the measured result, with the run and
commit that produced it. A dash means the stage that measures it has not been
run yet.

| Target | Limit | Result | Source |
|---|---|---|---|
| Latency of a 1,200-point symbol | 1,560 cycles | 1,532 cycles | bench `test=workload`, commit bb1b178 |
| Symbol interval, never-idle source | 5,700 cycles | 1,828 cycles | bench `test=saturation`, commit bb1b178 |
| Bit-exact output, all 34 sizes | model | pass | bench `test=sizes`, commit bb1b178 |
| Schedule proof, 34 sizes | no conflict | pass | `model/prove_schedule.py`, commit 36f11a4 |
| Synthesized cells | 114,000 (1.5 x 76,000) | 70,070 | synthesis r01 |
| Setup at placement, ss 100 C | WNS >= -0.625 ns | func +0.405 ns, shift +15.4 ns worst slack | placement r02, commit 2d53cef |
| Core clock, base revision | 12.5 ns signed off | open | not routed yet |
| Core clock, stepping B | 12.0 ns signed off | open | not routed yet |
| Utilization | 45% | 44.47% after placement | placement r02, commit 2d53cef |
| Static IR drop | 3% | open | not routed yet |

## Status

Closed: the specification, the reference model and its schedule proof, the
full RTL, the testbench with both throughput figures, the constraints of both
modes, and the flow through detailed placement with scan chains stitched.

Open: clock tree, routing, GDS and the whole sign-off; stepping B. Every item
that does not pass yet stands in `signoff/pending` with its reason. The
design is not signed off.

## Building and testing

The test command is

    make test

which checks the generated tables and test cases, runs the schedule proof and
the model's tests, the unit benches, and the testbench through the sign-off
command (`signoff run signoff/lectoure_dfts.toml --only lock,design,bench,mutants,coverage`).
Other targets: `make synth`, `make place`, `make ci-flow` (synthesis to global
placement with its checks), `make equiv`, `make early`,
`make check-floorplan`, `make image`.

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
