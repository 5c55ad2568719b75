.. ============================================================================
.. r27_release_1_1.rst  Release run of release 1.1
.. ============================================================================

=====================================
r27: release run of release 1.1
=====================================

1. Result
=========

``make signoff SIGNOFF_FLAGS=--release`` was run from a clean clone of
commit 5bcfe0e, in 192 minutes on this machine, with nothing else running
beside it but a CI run of a later commit with the same sources. It rebuilt
the synthesis netlist, the base and both ECO rounds, ran the whole sign-off
of both levels as release runs, and ran every own check and fault run. It
ended with exit status 0::

  SIGNOFF PASS lectoure_dfts: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS lectoure_dfts_b: 31 passed; not applicable: rebuilt, levels, faults

Both levels have the power goal of at most 115 mW and an empty pending
list. The figures below are those of the two runs' reports.

=================================  ==============  ==============
Figure                             Base            Stepping B
=================================  ==============  ==============
Period                             12.5 ns         12.0 ns
Power, workload, typical           108.81 mW       110.81 mW
Setup WNS, func, ss                +0.251 ns       +0.070 ns
Hold WNS, ff                       +0.123 ns       +0.123 ns
Static IR drop, VDD / VSS          0.085%, 0.070%  0.085%, 0.070%
``clk`` mean latency, ss           3.643 ns        3.643 ns
``clk`` skew, all registers, ss    0.329 ns        0.332 ns
Clock-pin slew, typical            94 ps           94 ps
Placed standard cells              109,133         109,133
Router / kit-deck DRC violations   0 / 0           0 / 0
Lines / branches by the testbench  99.85%, 99.47%  same RTL
Mutants caught (all / control)     93.3%, 80.0%    same RTL
=================================  ==============  ==============

The rebuilt layouts equal those of the working tree, on which the figures
of r24 were recorded, and the record check of each level passed against
them. Every own check passed on both revisions: the four-state check, the
scan shift simulation, the floorplan and pin checks, the equivalence of the
base's final netlist with the RTL and of each ECO round with the base, the
ECO fixed items and disturbed count (276 of 109,133, 0.253%), and the
hand-off views' check. All 14 fault runs failed on their bad inputs, as they
must.

2. Notes of the Runs
====================

Sign-off's comparison of the netlists with the RTL rests partly on random
simulation (``not a full proof: 1123 of 30899 compare points rest on 20000
random cycles``); the own equivalence job proves the base's final netlist
equal to the RTL. The SRAMs are black boxes to DRC and LVS, and their timing
and power rest on their typical views. The mutant survivors of the
testbench alone are 2, 15, 93, 97, 107 and 110, as the testbench notes
(section 7) give.
