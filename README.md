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

A0, the base revision of release 1.2 (run r37): set A along the north edge,
set B along the south edge, the engine in the channel between them, the map
RAM in the south-east. Its 141 clusters of spare cells, spread over the
standard-cell area, are too small to show at this scale.

![Routed layout of stepping B](runs/layout_b.png)

B0, stepping B of release 1.2, one timing round on that base (run r37): the
same placement and wiring, with 596 cells resized, 163 of them moved by
legalization.

## Releases

Three releases are kept. Release 1.1 adds a clock gate to every SRAM port
and to every register group that loads only on an enable (specification,
sections 4.1 and 9.1). Release 1.2 adds spare cells to the base, so that a
later change of the function can be made in the metal layers alone, and
makes one such change, `CTRL.FLAT_SINGLE` (a one-block cluster sent
untapered), on both revisions: A1 and B1 differ from A0 and B0 in the
contacts, wires and vias from the local interconnect upward, and in nothing
else (specification, section 14). Every release holds the pins, the
outline, the macros and the power grid of release 1.0.

| Release | Commit | Revision | Core clock | Sign-off |
|---|---|---|---|---|
| 1.0 | 79305fc | Base | 12.5 ns (80 MHz) | SIGNOFF PASS, release run r20 |
| 1.0 | 79305fc | Stepping B | 12.0 ns (83.33 MHz) | SIGNOFF PASS, release run r20 |
| 1.1 | 36b25bd | Base | 12.5 ns (80 MHz) | SIGNOFF PASS, release run r31 |
| 1.1 | 36b25bd | Stepping B | 12.0 ns (83.33 MHz) | SIGNOFF PASS, release run r31 |
| 1.2 | not declared | A0, base | 12.5 ns (80 MHz) | SIGNOFF PASS, whole run r37 (not a release run) |
| 1.2 | not declared | B0, stepping B | 12.0 ns (83.33 MHz) | SIGNOFF PASS, whole run r37 (not a release run) |
| 1.2 | not declared | A1, metal fix of A0 | 12.5 ns (80 MHz) | SIGNOFF OPEN, whole run r37: 29 checks pass, electrical fails (pending) |
| 1.2 | not declared | B1, metal fix of B0 | 12.0 ns (83.33 MHz) | SIGNOFF OPEN, whole run r37: 29 checks pass, electrical fails (pending) |

Release 1.0 is rebuilt from commit 79305fc (`git checkout 79305fc && make
signoff`), whose release run r20 took 164 minutes. Release 1.1 is rebuilt
from commit 36b25bd, whose clean checkout gave SIGNOFF PASS as release runs
at both levels with `make signoff SIGNOFF_FLAGS=--release` (run r31, 171
minutes), with an empty pending list and every own check and all 14 fault
runs passing. Release 1.1 was first built on commit 5bcfe0e with the SRAM
port gates alone (release run r27), which commit 36b25bd replaced, and the
chip's clock tree of release 1.1 is balanced to the latency of commit
36b25bd (integration notes, section 4.2).

Release 1.2 is built by this tree. Its four levels were built again after
the input unit's mend (a first pair taken in the cycle after `CTRL.ENABLE`
fell used to stall; commit 3b556f5) and checked in run r37 with a whole
sign-off run of each. Its release run from a clean checkout has not been
made, and A1 and B1 fail one check, so release 1.2 is not declared (see
Status). The first build of release 1.2, on the RTL before the mend, and
the metal-only script that made its A1 and B1 in four routing passes are
kept at commit dcbbf9f (runs r33 to r36).

## Targets and results

The table gives each target against the measured result of each revision.
Release 1.0's figures come from the whole runs r11 (base) and r18 (stepping
B), which release run r20 repeated, release 1.1's from its release run r31,
and release 1.2's from the whole runs of r37, made on commits 3b556f5 (A0),
096c19f (B0), d5e2c07 (A1) and 9040265 (B1), which differ in documents,
records, stepping B's goal and the metal-only script alone. Power rests on
the SRAMs' typical views and stated power, so it is an estimate.

| Target | Limit | 1.0 base | 1.0 B | 1.1 base | 1.1 B | 1.2 A0 | 1.2 B0 | 1.2 A1 | 1.2 B1 |
|---|---|---|---|---|---|---|---|---|---|
| Latency of a 1,200-point symbol | 1,560 cycles | 1,532 | 1,532 | 1,532 | 1,532 | 1,532 | 1,532 | 1,532 | 1,532 |
| Symbol interval, never-idle source | 5,700 cycles | 1,828 | 1,828 | 1,828 | 1,828 | 1,828 | 1,828 | 1,828 | 1,828 |
| Power, workload, typical | 115 mW (1.1 on) | 140.9 mW | 144.2 mW | 98.9 mW | 100.5 mW | 99.0 mW | 100.6 mW | 99.0 mW | 100.6 mW |
| of which SRAM stated / SRAM Liberty | none | 61.0 / 38.6 | 61.0 / 40.2 | 61.0 / 6.9 | 61.0 / 7.1 | 61.0 / 6.9 | 61.0 / 7.1 | 61.0 / 6.9 | 61.0 / 7.1 |
| of which clock tree / flops / data buffers / other logic | none | 10.8 / 12.2 / 12.9 / 5.3 | 11.2 / 12.7 / 13.5 / 5.6 | 6.7 / 6.4 / 12.3 / 5.7 | 7.0 / 6.7 / 12.8 / 5.9 | 6.8 / 6.4 / 12.3 / 5.6 | 7.1 / 6.7 / 12.8 / 5.9 | 6.8 / 6.4 / 12.3 / 5.6 | 7.1 / 6.7 / 12.8 / 5.9 |
| of which spare cells | none | -- | -- | -- | -- | 0.00 | 0.00 | 0.00 | 0.00 |
| Setup, func, ss 100 C | slack >= 0 | +0.156 ns | +0.088 ns | +0.132 ns | +0.096 ns | +0.146 ns | +0.066 ns | +0.146 ns | +0.066 ns |
| Hold, ff -40 C | slack >= 0 | +0.112 ns | +0.113 ns | +0.123 ns | +0.123 ns | +0.120 ns | +0.120 ns | +0.120 ns | +0.120 ns |
| Static IR drop (VDD / VSS) | 3% | 0.12% / 0.10% | 0.13% / 0.10% | 0.085% / 0.070% | 0.085% / 0.070% | 0.085% / 0.070% | 0.085% / 0.070% | 0.085% / 0.070% | 0.085% / 0.070% |
| Synthesized cells | about 38,000 planned; sign-off ceiling 114,000 | 70,061 | 70,061 | 71,634 | 71,634 | 71,591 | 71,591 | 72,693 | 72,693 |
| Standard cells after layout, spares apart | none | 105,272 | 105,272 | 109,688 | 109,688 | 108,449 | 108,449 | 108,449 | 108,449 |
| Spare cells (in use) | none | -- | -- | -- | -- | 2,848 (0) | 2,848 (0) | 2,848 (22) | 2,848 (22) |
| Disturbed cells, timing ECO | 4% of the base | -- | 453 (0.430%) | -- | 577 (0.526%) | -- | 596 (0.550%) | -- | -- |
| Cells changed, metal-only change | 0 | -- | -- | -- | -- | -- | -- | 0 | 0 |
| Mutants caught by the testbench (all / control) | 85% / 70% | 93% / 80% | same | 93% / 85% | same | 93% / 80% | same | 97% / 80% | same |
| Coverage by the testbench (lines / branches) | 90% / 90% | 99.85% / 99.47% | same | 99.85% / 96.81% | same | 99.85% / 96.81% | same | 99.85% / 96.81% | same |
| Router DRC / antenna, DRC (kit deck) / LVS | clean | clean | clean | clean | clean | clean | clean | clean | clean |
| Utilization, spares included | 45% | 44.93% | 44.93% | 45.44% | 45.46% | 45.78% | 45.80% | 45.78% | 45.80% |

The power groups are those of `flow/power_groups.py` (specification,
section 13), with the SRAMs' Liberty power in one figure. The tolerated
skew between the `clk` and `axi_clk` pins is 0.21 ns late and 0.15 ns early
in release 1.0, 0.19 ns late and 0.27 ns early in release 1.1, and 0.27 ns
late and 0.26 ns early on A0 of release 1.2 (integration notes, sections
4.1 and 10.3).
Branch coverage fell in release 1.1 because the load enables behind the
register clock gates take their `else` arm only in scan shift (testbench
notes, section 8). The mutant figures are those of the testbench alone,
which is what binds a release run.

## Status

Closed: the specification, the reference model and its schedule proof, the
RTL with its testbench, mutants and coverage, the constraints of both modes,
the flow from synthesis to GDS with a designed clock tree, scan chains,
spare cells and met5 supply stripes, the timing ECO of stepping B, and
releases 1.0 and 1.1, both signed off.
In release 1.1 every SRAM port has a clock gate and 40 register clock gates
stop the groups that load only on an enable (design review, sections 3 and
4). Release 1.2's plan was reviewed before the flow work (design review,
section 5). A first pair transferred in the cycle after `CTRL.ENABLE` fell
used to be held, stalling its symbol until ENABLE was set again; the input
unit now starts every first pair that it takes while idle (specification,
section 3.1), and the input unit's bench checks both sides of that edge
(`make unit-test`). The rebuilt base holds 141 clusters of 2,848 spare
cells, every logic cell within 218.2 um of one (`make check-spares`, limit
250 um). The metal-only change, whose electrical failure stays open, is
one script that finds its registers by name on A0 and on B0, builds
`CTRL.FLAT_SINGLE` from 22 spares, clocks its flop from the configuration
clock gate and stitches it into scan chain 6, and reroutes only the 54 nets
whose pins changed, with every other net held fixed while the router runs
(`make check-metal-nets`). The patches of its RTL and testbench are applied
to copies, the locked testbench runs unpatched on the patched RTL and fails
exactly on the CTRL read-back (`make compat-test`), and twelve mutants of
the new logic are each caught by the patched testbench (`make
flat-single-mutants`). The project's own equivalence job proves A1 and B1
equal to the patched RTL (`make equiv-metal`), and sign-off's frozen check
finds the same cells in the same places on both, fill included, with only
mcon, met1 to met4 and their vias changed (`make metal-masks`). The signal
pins are drawn from a table of the release 1.0 layout and checked against
it (`make final-checks`).

Open:

- Release 1.2 is not declared. A0 and B0 gave SIGNOFF PASS in their whole
  runs of r37 (A0 98.96 mW, setup +0.146 ns, hold +0.120 ns; B0 100.58 mW,
  +0.066 ns, +0.120 ns), which were not release runs. A1 and B1 give
  SIGNOFF OPEN: every check passes but `electrical` (below, and
  `signoff/pending`). The release run of all four levels from a clean
  checkout (`make signoff SIGNOFF_FLAGS=--release`) has not been made.
- The metal-only change breaks the 0.5 ns slew limit on 86 pins of A1 and
  B1 at the slow corner (worst 1.08 ns) and on 21 at the typical corner,
  because it extends drive-1 and drive-2 nets to the nearest free spares
  200 to 800 um away. The spare plan's reach of 250 um holds distance but
  not slew: the register file's flops stand on both sides of the map RAM,
  where the grid leaves its largest gaps (r35, section 5; r37). The next
  attempt needs a base with clusters within about 100 um of the registers
  that a change may tap and the control clusters at the register file's
  flops, copies placed beside the gates they copy, and repeaters on the
  longest nets.
- The buffers that the placement's timing repair adds take 9.6 mW of A0,
  the largest logic item left. No setting of that repair saved power
  without losing setup in the trials of r23.
- ECO round 1 of release 1.0 is an intermediate round and is not signed off
  (r21). Stepping B of release 1.2 is one round; release 1.1's round 2
  disturbed 4,894 cells on the first base of release 1.2, above the 4%
  limit, and was taken out (r34).
- The four control spare clusters stand at the centres of the register
  file's and the mapper's registers. The register file's centre falls on
  the map RAM, so its two clusters stand at the RAM's edge, and the gates
  that the change builds there lie up to 290 um from the registers that
  they tap (r37).
- DRC density is not checked by the block's deck, and the SRAMs are black
  boxes to DRC and LVS; both are left to the chip (integration notes,
  section 8).
- The sign-off command's comparison of the netlists with the RTL rests
  partly on random simulation (1,137 of 30,899 compare points on A0); the
  project's own equivalence jobs (`make equiv-final`, `make equiv-metal`)
  prove A0's and A1's final netlists equal to their RTL, with `scan_en` held
  at 0.
- Mutants 2 and 15 of the draw over all modules and 92, 97, 100 and 106 of
  the control draw survive the locked testbench alone (r37); the testbench
  notes (section 7) show why none of them is seen at the ports. The
  internal-state bench catches 2, 15, 100 and 106, and 92 and 97 survive
  both. The test that catches mutant 15 at the ports is in the testbench
  patch of A1 and B1 (`eco/flat_single/tb.patch`), whose whole run caught
  96.7% of all mutants by the testbench alone (r37), and in
  `tests/patches/reset_release_check.patch` for A0 and B0, whose testbench
  is locked.
- The locked testbench reads IRQ_STATUS after a core reset with a page flip
  pending only once the next symbol has drained, so a flip counter that the
  core reset leaves waiting for the discarded symbols passes all its runs.
  The internal-state bench's `test=flip_reset` checks at the ports that
  PAGE_FLIP reaches `irq` within nine cycles of the reset's release, and
  `make whitebox-test` fails on that one-line change of the controller
  (testbench notes, section 7.9; run r38). The locked testbench cannot take
  the test.
- The hand-off views read the write data ports (`s_axi_wdata`) up to 72 ps
  pessimistic at the slow corner (r37). The views check fails only a worst
  port that reads optimistic (`tests/views`).

## Building and testing

The test command is

    make test

which checks the generated tables and test cases, runs the schedule proof and
the model's tests, the unit benches, the four-state reset check on the RTL,
the internal-state bench (`tests/whitebox`) on the RTL, on the six mutant
changes and on the ten faults that it must catch (one in the phase
pipeline, four in the SRAM port clock gates, four in the register clock
gates, and one in the reset of the PAGE_FLIP counter, which the locked
testbench does not see: testbench notes, section 7.9), reads stepping B's sign-off
configuration, runs the testbenches through the sign-off command
(`signoff run signoff/lectoure_dfts.toml --only lock,design,bench,mutants,coverage`),
and runs the locked testbench and the patched one on the patched RTL of A1
and B1 (`make compat-test`, `make flat-single-test`).

The main targets are listed below.

| Target | Result |
|---|---|
| `make synth`, `make place`, `make gds` | synthesis, placement, the whole base flow to the merged GDS (about five minutes on eight threads after synthesis) |
| `make ci-flow`, `make equiv`, `make early`, `make check-floorplan` | the flow to global placement with its checks, its equivalence with the RTL, the early sign-off check, the floorplan and scan targets (`make check-floorplan-fault` runs the last on a bad input) |
| `make check-spares` | the spare clusters' reach to every logic cell and their tie-offs (`make check-spares-fault` on a moved cluster) |
| `make eco` | the ECO rounds of stepping B from the base's database ([eco/README.rst](eco/README.rst)) |
| `make metal-eco` | A1 and B1 by the metal-only change of the base and stepping B, with `make check-metal-nets`, `make equiv-metal`, `make flat-single-mutants` and `make metal-masks` |
| `make timing-review-all` | clock gate enable slack, clock latency and skew, the worst paths and the paths through used spares of each level |
| `make check-eco`, `make equiv-eco` | the fixed items and the disturbed count of stepping B, and each round's equivalence with the base (each with a `-fault` target on bad inputs) |
| `make handoff`, `make check-views` | the hand-off views of the four revisions and their check against the layout (`make check-views-fault` on bad views) |
| `make power-report` | the power of the four revisions by group, unit and SRAM port from sign-off's power output (`make power-report-fault` on a damaged table) |
| `make clock-skew-budget` | the skew between the `clk` and `axi_clk` pins that the paths between the clocks tolerate, at each corner (`make clock-skew-budget-fault` on bad inputs) |
| `make signoff` | everything from a clean checkout: the base flow, its whole sign-off run beside the ECO round, stepping B's beside the metal-only change, A1's beside the own checks of all four revisions, then B1's and the timing review; `SIGNOFF_FLAGS=--release` makes every run a release run |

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
