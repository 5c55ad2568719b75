.. ============================================================================
.. r31_release_1_1.rst  Release run of release 1.1 on its own commit
.. ============================================================================

==================================================
r31: release run of release 1.1 on commit 36b25bd
==================================================

1. Result
=========

``make signoff SIGNOFF_FLAGS=--release`` was run from a clean clone of
commit 36b25bd, in 171 minutes on this machine with nothing else running.
It rebuilt the synthesis netlist, the base and both ECO rounds, ran the
whole sign-off of both levels as release runs, and ran every own check and
fault run. It ended with exit status 0::

  SIGNOFF PASS lectoure_dfts: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS lectoure_dfts_b: 31 passed; not applicable: rebuilt, levels, faults

Both levels have the power goal of at most 115 mW and an empty pending
list, and both reports mark the run as a release run with no check left
unrun. The figures below are those of the two runs' reports
(``report.json`` of each level).

=================================  ================  ================
Figure                             Base              Stepping B
=================================  ================  ================
Period                             12.5 ns           12.0 ns
Power, workload, typical           98.89 mW          100.51 mW
Setup WNS, func, ss                +0.132 ns         +0.096 ns
Hold WNS, ff                       +0.123 ns         +0.123 ns
Static IR drop, VDD / VSS          0.085%, 0.070%    0.085%, 0.070%
``clk`` mean latency, port regs    3.663 ns          3.664 ns
``clk`` port register skew, ss     0.096 ns          0.095 ns
Clock-pin slew, typical            93 ps             93 ps
Placed standard cells              109,688           109,688
Utilization                        45.44%            45.46%
Router / kit-deck DRC violations   0 / 0             0 / 0
Lines / branches by the testbench  99.85%, 96.81%    same RTL
Mutants caught (all / control)     93.3%, 85.0%      same RTL
ECO cells changed                  --                687
=================================  ================  ================

The rebuilt layouts equal those of r28 and r30 (MD5 of the final DEFs: base
6d0ec984..., round 1 1004c56c..., round 2 157d3a09...), and the record
check of each level passed against ``runs/signoff.csv`` (17 and 18
figures). Every own check of both revisions passed: the four-state check,
the scan shift simulation (eight chains of 1,249 flops), the floorplan and
pin checks (332 pins, 360 shapes as in the release 1.0 table), the
equivalence of the base's final netlist with the RTL (EQUIVALENT, with
``scan_en`` held at 0) and of each ECO round with the base, the ECO fixed
items and disturbed count (577 of 109,688, 0.526%, limit 4.0%), and the
hand-off views' check. All 14 fault runs failed on their bad inputs with
their expected messages, the ECO check's 5% resize among them (``5.001% is
above the limit of 4.0%``), which r30 had missed.

2. Notes of the Runs
====================

The testbench alone catches 28 of 30 mutants over all modules and 17 of 20
in control logic, with mutant 100 set aside by the command's rule and
redrawn. The survivors are 2, 15, 92, 97 and 107, as the testbench notes
(section 7) give. Sign-off's comparison of the netlists with the RTL leaves
1,144 of 30,899 compare points to 20,000 random cycles; the own equivalence
job proves the base's final netlist equal to the RTL. The SRAMs are black
boxes to DRC and LVS, density is not checked by the block's deck, and the
SRAMs' timing and power rest on their typical views. The views check read
the write data ports up to 69.5 ps pessimistic at the slow corner and 46 ps
at the fast one, as README lists.
