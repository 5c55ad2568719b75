.. ============================================================================
.. r30_release_1_1.rst  Release run of release 1.1
.. ============================================================================

=====================================
r30: release run of release 1.1
=====================================

1. Result
=========

``make signoff SIGNOFF_FLAGS=--release`` was run from a clean clone of
commit 18e8a8a, in 187 minutes on this machine, with a CI run of commit
599e0c1 beside it for its first 27 minutes. It rebuilt the synthesis
netlist, the base and both ECO rounds, ran the whole sign-off of both levels
as release runs, and ran every own check and fault run. It ended with exit
status 2::

  SIGNOFF PASS lectoure_dfts: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS lectoure_dfts_b: 31 passed; not applicable: rebuilt, levels, faults

Both levels have the power goal of at most 115 mW and an empty pending
list. The figures below are those of the two runs' reports.

=================================  ================  ================
Figure                             Base              Stepping B
=================================  ================  ================
Period                             12.5 ns           12.0 ns
Power, workload, typical           98.89 mW          100.51 mW
Setup WNS, func, ss                +0.132 ns         +0.096 ns
Hold WNS, ff                       +0.123 ns         +0.123 ns
Static IR drop, VDD / VSS          0.085%, 0.070%    0.085%, 0.070%
``clk`` mean latency, ss           3.663 ns          3.664 ns
``clk`` skew, all registers, ss    0.308 ns          0.307 ns
Clock-pin slew, typical            93 ps             93 ps
Placed standard cells              109,688           109,688
Router / kit-deck DRC violations   0 / 0             0 / 0
Lines / branches by the testbench  99.85%, 96.81%    same RTL
Mutants caught (all / control)     93.3%, 85.0%      same RTL
=================================  ================  ================

The rebuilt layouts equal those of the working tree, on which r28 recorded
its figures (MD5 of the final DEFs: base 6d0ec984..., round 2 157d3a09...),
and the record check of each level passed against them. Every own check of
both revisions passed: the four-state check, the scan shift simulation, the
floorplan and pin checks, the equivalence of the base's final netlist with
the RTL and of each ECO round with the base, the ECO fixed items and
disturbed count (577 of 109,688, 0.526%), and the hand-off views' check. Of
the fault runs, all but one failed on their bad inputs with their expected
messages. The ECO check's 5% resize fault failed, as it must, on its
disturbed count, but printed ``5.001% is above the limit of 4.0%`` where the
expected message held ``5.000%``: 5% of 109,688 cells rounds up to 5,485
cells, 5.0005%. The run therefore ended with its own checks failing. Commit
3139415 allows the third decimal, and ``make -k check-eco-fault`` on the
same layouts then passed: both controls passed and all seven bad layouts
failed with their expected messages.

2. Notes of the Runs
====================

The testbench alone catches 28 of 30 mutants over all modules and 17 of 20
in control logic, with mutant 100 set aside by the command's rule and
redrawn. The survivors are 2, 15, 92, 97 and 107, as the testbench notes
(section 7) give. Sign-off's comparison of the netlists with the RTL rests
partly on random simulation; the own equivalence job proves the base's
final netlist equal to the RTL. The SRAMs are black boxes to DRC and LVS,
and their timing and power rest on their typical views.
