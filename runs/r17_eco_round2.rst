.. ============================================================================
.. r17_eco_round2.rst  Second timing ECO round of stepping B
.. ============================================================================

===================================
r17: ECO round 2 of stepping B
===================================

1. Result
=========

Round 2 (``eco/round2.tcl``, commit e23e545) starts from round 1 and its
sign-off extraction, and meets 12.0 ns in sign-off's timing in both modes at
every corner: setup +0.088 ns at the slow corner and hold +0.113 ns at the
fast corner. It resized 284 cells, 20 of them clock tree cells. Against the
base, 453 of 105,272 standard cells (0.430%) are now disturbed, and 61 clock
tree cells are resized, none moved (``make check-eco``). Its netlist is
equivalent to the base's (``make equiv-eco``, strict mode, 2.4 s). The
round's database had a whole sign-off run (r18).

=============================  ==============  ==============
Figure                         Before (eco1)   After (eco2)
=============================  ==============  ==============
Setup WNS, func, ss            -0.035 ns       +0.088 ns
Setup TNS, func, ss            -0.265 ns       0
Failing setup endpoints        17              0
Hold WNS, func, ff             +0.113 ns       +0.113 ns
Shift setup WNS, ss            +15.212 ns      +15.212 ns
Shift hold WNS, ff             +0.113 ns       +0.113 ns
Disturbed cells (cumulative)   174 (0.165%)    453 (0.430%)
=============================  ==============  ==============

The slack group of sign-off on round 2 (``build/eco/eco2``) reported::

  PASS  slack        36 of 36 items passed, 526 s
  figures: period_ns=12 setup_slack_ns=0.088216 hold_slack_ns=0.11288

2. Paths Before the Round
=========================

Sign-off's 17 failing endpoints after round 1 were crossbar to butterfly
paths (the worst -0.035 ns, from ``u_xbar.lane_radix[0]``), butterfly sums and
one crossbar to mapper product. In the router's timer the input unit still
failed by 0.13 ns, which is the reference difference of r16, section 4, and
held every setup repair back: the repair ends when it cannot raise the worst
endpoint, and took back all it had sized (r16, section 3).

3. Changes
==========

``delay_clock_drivers`` now also tries the tree cells one and two levels
above the leaves (``delay_clock_drivers 3``), with the slew on the cell's own
net allowed up to 0.40 ns at the slow corner. Only register clock pins keep
the 0.20 ns bound, which stands for the 0.15 ns limit at the typical corner.
The input unit's leaves could go no lower in round 1 without breaking that
bound (``clkinv_4`` to ``clkinv_2`` gave 0.35 ns at the pins). It resized 3
leaves, 13 cells one level up and 4 two levels up, among them the input
unit's ``clkbuf_5_4__f__000580_`` (``inv_8`` to ``inv_4``) and
``clkbuf_4_1_0__000580_`` (``clkinv_8`` to ``clkinv_4``). The router's worst
slack rose from -0.132 to -0.027 ns, and only crossbar to butterfly paths and
three ``in_sos`` paths remained. ``repair_timing`` then sized 266 cells along
them (257 up) and ended at +0.036 ns with no failing endpoint. Hold repair
was not needed.

The clock changes delay the input unit's registers by about 0.2 ns. Their
launch slack stays above 0.5 ns, and the clock-pin slew at the typical
corner is given by r18.

4. Other Checks
===============

The equivalence job compares the netlists with ``scan_en`` free, so the scan
paths are proved too. The scan shift simulation through all eight chains, the
four-state reset check and the floorplan check were run on round 2's final
netlist and DEF (``make final-checks-b``) and passed.
