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

The base revision of release 1.1 (commit 599e0c1, run r28): set A along the
north edge, set B along the south edge, the engine in the channel between
them, the map RAM in the south-east.

![Routed layout of stepping B](runs/layout_b.png)

Stepping B of release 1.1, ECO round 2 on that base: the same placement and
wiring, with 577 cells resized in place.

## Releases

Two releases are kept, each with both revisions. Release 1.1 adds a clock
gate to every SRAM port, so that a deselected port draws no clock power, and
to every register group of the bank ports, crossbar, controller, map port
and register file that loads only on an enable (specification, sections 4.1
and 9.1). It holds every pin, the outline, the macros and the power grid of
release 1.0, and the logic at the ports is the same in both.

| Release | Commit | Revision | Core clock | Sign-off |
|---|---|---|---|---|
| 1.0 | 79305fc | Base | 12.5 ns (80 MHz) | SIGNOFF PASS, release run r20 |
| 1.0 | 79305fc | Stepping B | 12.0 ns (83.33 MHz) | SIGNOFF PASS, release run r20 |
| 1.1 | 36b25bd | Base | 12.5 ns (80 MHz) | SIGNOFF PASS, release run r31 |
| 1.1 | 36b25bd | Stepping B | 12.0 ns (83.33 MHz) | SIGNOFF PASS, release run r31 |

Release 1.0 is rebuilt from commit 79305fc (`git checkout 79305fc && make
signoff`), whose release run r20 took 164 minutes. Release 1.1 is commit
36b25bd, from whose clean checkout `make signoff SIGNOFF_FLAGS=--release`
(run r31, 171 minutes) rebuilt the base and both ECO rounds and gave
SIGNOFF PASS as release runs at both levels (`lectoure_dfts` at 12.5 ns with
30 checks, `lectoure_dfts_b` at 12.0 ns with 31) with an empty pending list,
and every own check and all 14 fault runs of both revisions passed. Both
revisions of release 1.1 are signed off at no more than 115 mW. Later
commits change documents and records only. Two earlier release runs of
the same layouts ended without a clean result: r29 (commit 599e0c1) was
stopped on a fault run's expected message, fixed in 18e8a8a, and r30
(commit 18e8a8a) gave SIGNOFF PASS at both levels but missed the expected
message of the ECO check's 5% resize fault run, fixed in 3139415.

Release 1.1 was first built on commit 5bcfe0e with the SRAM port gates
alone, and that build passed its release run r27 at 108.8 mW (base) and
110.8 mW (stepping B). It is replaced by commit 36b25bd, which adds the
register clock gates (run r28), and is kept only as a record. The chip's
clock tree is balanced to the latency of commit 36b25bd, whose views carry
it (integration notes, section 4.2). Two release runs of the first build
were stopped on a failed check (r25: reset crossing, r26: an output port
without a buffer), and the causes were fixed. In each release the AXI clock
is half the core clock, and each ECO round's netlist is proved equal to the
base's (`make equiv-eco`).

## Targets and results

The table gives each target against the measured result of each revision in
both releases. Release 1.0's figures come from the whole runs r11 (base) and
r18 (stepping B, power and IR drop run again at 12.0 ns), which release run
r20 repeated. Release 1.1's come from its release run r31 (commit 36b25bd),
which gave the figures that r28 had recorded. Power rests on the SRAMs'
typical views and stated power, so it is an estimate.

| Target | Limit | 1.0 base | 1.0 stepping B | 1.1 base | 1.1 stepping B |
|---|---|---|---|---|---|
| Latency of a 1,200-point symbol | 1,560 cycles | 1,532 | 1,532 | 1,532 | 1,532 |
| Symbol interval, never-idle source | 5,700 cycles | 1,828 | 1,828 | 1,828 | 1,828 |
| Power, workload, typical | 115 mW (1.1) | 140.9 mW | 144.2 mW | 98.9 mW | 100.5 mW |
| of which SRAM stated / SRAM clock pins | none | 61.0 / 38.4 | 61.0 / 40.0 | 61.0 / 6.7 | 61.0 / 6.9 |
| of which clock tree / flops / data buffers / other logic | none | 10.8 / 12.2 / 12.9 / 5.3 | 11.2 / 12.7 / 13.5 / 5.6 | 6.7 / 6.4 / 12.3 / 5.7 | 7.0 / 6.7 / 12.8 / 5.9 |
| Setup, func, ss 100 C | slack >= 0 | +0.156 ns | +0.088 ns | +0.132 ns | +0.096 ns |
| Hold, ff -40 C | slack >= 0 | +0.112 ns | +0.113 ns | +0.123 ns | +0.123 ns |
| Static IR drop (VDD / VSS) | 3% | 0.12% / 0.10% | 0.13% / 0.10% | 0.085% / 0.070% | 0.085% / 0.070% |
| Synthesized cells | about 38,000 planned; sign-off ceiling 114,000 | 70,061 | 70,061 | 71,634 | 71,634 |
| Standard cells after layout | none | 105,272 | 105,272 | 109,688 | 109,688 |
| Disturbed cells, ECO | 4% of the base | -- | 453 (0.430%) | -- | 577 (0.526%) |
| Clock gates | none | 4 | 4 | 62 | 62 |
| Mutants caught by the testbench (all / control) | 85% / 70% | 93% / 80% | same | 93% / 85% | same |
| Coverage by the testbench (lines / branches) | 90% / 90% | 99.85% / 99.47% | same | 99.85% / 96.81% | same |
| Router DRC / antenna, DRC (kit deck) / LVS | clean | clean | clean | clean | clean |
| Utilization | 45% | 44.93% | 44.93% | 45.44% | 45.46% |

The power groups are those of `flow/power_groups.py` (runs r22 and r28,
specification section 13). The tolerated skew between the `clk` and
`axi_clk` pins is 0.21 ns late and 0.15 ns early in release 1.0, and 0.19 ns
late and 0.27 ns early in release 1.1 (integration notes, section 4.1).
Branch coverage fell in release 1.1 because the load enables behind the
register clock gates take their `else` arm only in scan shift (testbench
notes, section 8).

## Status

Closed: the specification, the reference model and its schedule proof, the
RTL with its testbench, mutants and coverage, the constraints of both modes,
the flow from synthesis to GDS with a designed clock tree, scan chains and
met5 supply stripes, the ECO rounds of stepping B, and releases 1.0 and
1.1, both signed off. In release 1.1 every SRAM port has a clock gate that
passes the edges of its selects, the trailing edge after each and the edges
of its reset (specification, section 4.1), and 40 register clock gates stop
the groups that load only on an enable (section 9.1), which leaves 148 flops
on ungated clocks. Both changes were reviewed (design review, sections 3 and
4). The internal-state bench checks every SRAM port clock at every edge,
with reset cuts, and every gated register group against an ungated shadow
copy, with eight fault runs on the gates. The clock tree takes wider leaf
clusters (run r23), and its paths are 11 to 14 levels deep. The signal pins
are drawn from a table of the release 1.0 layout and checked against it
(`make final-checks`).

Open:

- The buffers that the placement's timing repair adds take 9.5 mW of the
  base, the largest logic item left. No setting of that repair saved power
  without losing setup in the trials of r23, and the register gates did not
  touch them.
- ECO round 1 of release 1.0 is an intermediate round and is not signed off
  (r21). Both rounds of release 1.1 are: round 1 gave SIGNOFF PASS in its
  own whole run r32 (+0.076 ns, 675 cells changed), and round 2, stepping
  B, in the release runs r30 and r31.
- DRC density is not checked by the block's deck, and the SRAMs are black
  boxes to DRC and LVS; both are left to the chip (integration notes,
  section 8).
- The sign-off command's comparison of the netlists with the RTL rests
  partly on random simulation; the project's own equivalence job (`make
  equiv-final`) proves the base's final netlist equal to the RTL, with
  `scan_en` held at 0.
- Mutants 2, 92, 97 and 107 survive the testbench alone and are shown
  unobservable at the ports in the testbench notes (section 7). Mutant 15,
  the core reset bypass held open, survives it too; the test that catches it
  is the testbench patch `tests/patches/reset_release_check.patch`, not
  applied because the testbench is locked (testbench notes, section 7.7).
  The mutant check passes its bars with them (93% / 85%).
- The hand-off views of release 1.1 read the write data ports
  (`s_axi_wdata`, whose registers now sit behind a clock gate) up to 70 ps
  pessimistic at the slow corner, and the worst input port (`in_sof`)
  within 1.2 ps. The views check fails only a worst port that reads
  optimistic, as it already did for single ports (`tests/views`).

## Building and testing

The test command is

    make test

which checks the generated tables and test cases, runs the schedule proof and
the model's tests, the unit benches, the four-state reset check on the RTL,
the internal-state bench (`tests/whitebox`) on the RTL, on the six mutant
changes and on the nine faults that it must catch (one in the phase
pipeline, four in the SRAM port clock gates, four in the register clock
gates), reads stepping B's sign-off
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
| `make power-report` | the power of both revisions by group, unit and SRAM port from sign-off's power output (`make power-report-fault` on a damaged table) |
| `make clock-skew-budget` | the skew between the `clk` and `axi_clk` pins that the paths between the clocks tolerate, at each corner (`make clock-skew-budget-fault` on bad inputs) |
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
