.. ============================================================================
.. r32_signoff_eco1.rst  Whole sign-off run of ECO round 1 of release 1.1
.. ============================================================================

=============================================================
r32: whole sign-off run of ECO round 1 (eco1) of release 1.1
=============================================================

1. Result
=========

``signoff run signoff/lectoure_dfts_b.toml -D round=eco1 -j 8 --out
build/signoff/lectoure_dfts_b_eco1`` on ECO round 1 of release 1.1 took 80
minutes on this machine with nothing else running. The configuration is
that of commit 36b25bd, and round 1's final DEF is the one that the release
run r31 rebuilt (MD5 1004c56c...). It was run without ``--record``, so
``runs/signoff.csv`` keeps stepping B's figures of round 2, and without
``--release``. It ended::

  SIGNOFF PASS lectoure_dfts_b: 31 passed; not applicable: rebuilt, levels, faults

Round 1 of release 1.1 is therefore signed off at 12.0 ns as well as round
2; in release 1.0, round 1 had failed setup (r21). The record check passed
on all 18 figures within the command's tolerances against round 2's
recorded ones.

=================================  ===================  ======================
Figure                             Round 1 (r32)        Round 2 (r31)
=================================  ===================  ======================
Setup, func, ss                    +0.076 ns            +0.096 ns
Hold, func, ff                     +0.123 ns            +0.123 ns
Setup, shift, ss                   +14.75 ns            +14.75 ns
Clock-pin slew, tt                 93 ps                93 ps
Port register skew, clk, ss        0.095 ns             0.095 ns
Power, workload, tt                100.51 mW            100.51 mW
Static IR drop, VDD / VSS          0.085%, 0.070%       0.085%, 0.070%
ECO cells changed (sign-off)       675                  687
Frozen items (5 kinds)             0 changes            0 changes
Latency, 1,200 points              1,532 cycles         1,532 cycles
DRC (kit deck), LVS                clean, pass          clean, pass
Utilization                        45.46%               45.46%
=================================  ===================  ======================

The worst setup path of round 1 runs inside the mapper
(``u_mapper.operand_weight[2][9]`` to ``u_mapper.factor_high[2][24]``);
round 2 sizes 17 more cells and adds 20 ps. Round 2's figures are those of
its release run r31 (``report.json`` of ``lectoure_dfts_b``).

2. Notes of the Run
===================

The notes of the run are those of round 2: sign-off's comparison of the
netlists with the RTL leaves 1,144 of 30,899 compare points to 20,000
random cycles, the SRAMs are black boxes to DRC and LVS, density is not
checked, and the SRAMs' timing and power rest on their typical views.
