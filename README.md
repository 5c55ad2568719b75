# Lectoure-DFTS

Lectoure-DFTS is the DFT-spread transform precoder of one 20 MHz LTE-Advanced
uplink carrier (100 resource blocks). It takes modulated PUSCH samples two per
cycle, transforms each SC-FDMA symbol with a mixed-radix (2, 3, 4, 5) DFT of
12 to 1,200 points at four samples per cycle, applies cluster gains and an
edge taper, scatters the bins into up to two clusters, and streams the
1,200-subcarrier band to the IFFT four subcarriers per cycle. It is a flat
sky130hd block with nine SRAM macros, an AXI4-Lite register file and one
interrupt, targeted at 80 MHz (base revision) and 83.33 MHz (stepping B).

![Routed layout of the base revision](runs/layout.png)

The base revision, run U (commit 9713b71): set A along the north edge, set B
along the south edge, the engine in the channel between them, the map RAM in
the south-east.

![Routed layout of stepping B](runs/layout_b.png)

Stepping B, ECO round 2 on run U (commit e23e545): the same placement and
wiring, with 453 cells resized in place.

## Revisions

| Revision | Core clock | AXI clock | Layout | Sign-off |
|---|---|---|---|---|
| Base | 12.5 ns (80 MHz) | 25.0 ns | run U, `make gds` | SIGNOFF PASS, whole run r11 (commit 9713b71), repeated from clean checkouts by r13 (535365e) and as release runs by r19 (4c26aa2) and r20 (79305fc, release 1.0) |
| Stepping B | 12.0 ns (83.33 MHz) | 24.0 ns | two timing ECO rounds on run U, `make eco` | SIGNOFF PASS, release run r20 (commit 79305fc, release 1.0); the whole run r18 (e23e545) had failed only power, whose workload ran at 12.5 ns |

Both revisions have the same outline, pins, macros and power grid, and the
same logic: each ECO round's netlist is proved equal to the base's
(`make equiv-eco`).

## Targets and results

The table gives each target against the measured result of each revision,
with the run that produced it. The base's figures come from the whole
sign-off run r11 on run U, which the release runs r19 and r20 repeated
exactly, and stepping B's from the whole run r18 on ECO round 2, whose power
and IR drop checks were run again at 12.0 ns; the release run r20 (commit
79305fc) gave the same figures for both revisions and passed every check.

| Target | Limit | Base (r11) | Stepping B (r18) |
|---|---|---|---|
| Latency of a 1,200-point symbol | 1,560 cycles | 1,532 cycles, on RTL and both netlists | 1,532 cycles, on RTL and both netlists |
| Symbol interval, never-idle source | 5,700 cycles | 1,828 cycles | 1,828 cycles |
| Bit-exact output, all 34 sizes | model | pass | pass |
| Mutants caught (all / control) | 85% / 70% | 93% / 80% by the testbench; 100% / 85% with the internal-state bench | same RTL and benches |
| Coverage (lines / branches) | 90% / 90% | 99.85% / 99.47% | same RTL and benches |
| Synthesized cells | about 38,000 planned; sign-off ceiling 114,000 (1.5 x 76,000) | 70,061 (the unit split of r01 is in the specification, section 9.4) | the base's netlist |
| Standard cells after layout | none | 105,272 (r14) | 105,272, 453 resized (0.43%) |
| Disturbed cells, ECO | 4% of 105,272 | -- | 453 (0.430%), `make check-eco` |
| Setup, func, ss 100 C | slack >= 0 | +0.156 ns at 12.5 ns | +0.088 ns at 12.0 ns |
| Hold, ff -40 C | slack >= 0 | +0.112 ns | +0.113 ns |
| Setup, shift, 40 ns | slack >= 0 | +15.21 ns | +15.21 ns |
| Clock-pin slew at typical | 150 ps | 90 ps | 127 ps |
| Port register skew (clk / axi_clk), worst corner | 0.5 / 0.75 ns | 0.160 / 0.057 ns | 0.164 / 0.057 ns |
| Static IR drop (VDD / VSS) | 3% | 0.12% / 0.10%, fed at the met5 pins | 0.13% / 0.10% (r18, power and IR drop checks run again) |
| Router DRC / antenna | 0 | 0 / 0 | 0 / 0 |
| DRC (kit deck) / LVS | clean | clean / pass | clean / pass |
| Power, workload, typical | none | 140.9 mW at 12.5 ns | 144.2 mW at 12.0 ns (r18, power check run again) |
| Utilization | 45% | 44.93% | 44.93% |

## Release

Release 1.0 is commit 79305fc. `make signoff SIGNOFF_FLAGS=--release` from a
clean checkout of that commit (run r20, 164 minutes on this machine) rebuilt
the base and both ECO rounds bit for bit, gave SIGNOFF PASS as release runs
at both levels (`lectoure_dfts` at 12.5 ns with 30 checks, `lectoure_dfts_b`
at 12.0 ns with 31) with an empty pending list, and passed every own check
of both revisions, the hand-off views' check and all 13 fault runs. Both
revisions are signed off. The figures in this README come from that commit
or the runs that it names.

## Status

Closed: the specification, the reference model and its schedule proof, the
full RTL (frozen at commit 2d53cef), the testbench with both throughput
figures, mutants and coverage, the constraints of both modes, the flow from
synthesis to GDS with a designed clock tree, scan chains and met5 supply
stripes, and sign-off of the base revision at 12.5 ns (r11, repeated from a
clean checkout by r13), and sign-off of stepping B at 12.0 ns (release run
r20). Stepping B meets 12.0 ns after two ECO rounds (r16, r17): round 1
sized the adder chains and delayed the leaf clocks of late registers, and
round 2 delayed the input unit's clock one and two levels above the leaves
and sized the crossbar to butterfly paths. Each round's
netlist is equivalent to the base's, the fixed items hold (`make
check-eco`), and the own checks pass on round 2 (four-state reset check,
scan shift simulation, floorplan and scan targets). The hand-off views of
both revisions are built by `make handoff` and checked against the layout
(r15).

Open:

- ECO round 1 is an intermediate round and is not signed off: its whole
  run r21 failed setup by 0.035 ns on 17 endpoints (and the record check,
  against round 2's figures), and passed the other 29 checks, DRC and LVS
  included. Round 2 closed those endpoints.
- DRC density is not checked by the block's deck, and the SRAMs are black
  boxes to DRC and LVS; both are left to the chip (integration notes,
  section 8).
- The sign-off command's comparison of the netlists with the RTL rests
  partly on random simulation (1,106 of 30,827 compare points); the
  project's own equivalence job (`make equiv-final`) proves the base's final
  netlist equal to the RTL, with `scan_en` held at 0.
- Mutants 93, 97 and 106 survive the sign-off command's mutant check; the
  testbench notes (section 7) show that none of them changes a value that a
  port or a register read can see.

## Building and testing

The test command is

    make test

which checks the generated tables and test cases, runs the schedule proof and
the model's tests, the unit benches, the four-state reset check on the RTL,
the internal-state bench (`tests/whitebox`) on the RTL, on the six mutant
changes and on the fault that it must catch, reads stepping B's sign-off
configuration, and runs the testbenches through the sign-off command
(`signoff run signoff/lectoure_dfts.toml --only lock,design,bench,mutants,coverage`).

The main targets are listed below.

| Target | Result |
|---|---|
| `make synth`, `make place`, `make gds` | synthesis, placement, the whole base flow to the merged GDS (about five minutes on eight threads after synthesis) |
| `make ci-flow`, `make equiv`, `make early`, `make check-floorplan` | the flow to global placement with its checks, its equivalence with the RTL, the early sign-off check, the floorplan and scan targets (`make check-floorplan-fault` runs the last on a bad input) |
| `make eco` | the ECO rounds of stepping B from the base's database ([eco/README.rst](eco/README.rst)) |
| `make check-eco`, `make equiv-eco` | the fixed items and the disturbed count of stepping B, and each round's equivalence with the base (each with a `-fault` target on bad inputs) |
| `make handoff`, `make check-views` | the hand-off views of both revisions and their check against the layout (`make check-views-fault` on bad views) |
| `make signoff` | everything from a clean checkout: the base flow, its whole sign-off run beside the ECO rounds, stepping B's whole run beside the own checks of both revisions, the views and every fault run (about three hours); `SIGNOFF_FLAGS=--release` makes both runs release runs |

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
| [doc/integration.rst](doc/integration.rst) | Integration notes: outline, pins, supply, clocks, port budgets, scan, hand-off files |
| [eco/README.rst](eco/README.rst) | ECO rounds of stepping B, their figures and how to rerun them |
| [runs/README.rst](runs/README.rst) | Table of runs and their records |
