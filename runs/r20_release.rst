.. ============================================================================
.. r20_release.rst  make signoff of release 1.0 from a clean checkout
.. ============================================================================

================================================
r20: make signoff of release 1.0, clean checkout
================================================

1. Result
=========

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit
79305fc, beside the locked files, with an empty build folder. Before it,
stepping B's power figure (144.19 mW) was written to ``runs/signoff.csv`` by
``signoff run signoff/lectoure_dfts_b.toml -D round=eco2 --only power
--record`` (commit f015c9b), which was the only item that r19 failed, and
the pending list was emptied (commit 79305fc).

The run synthesized the RTL, built the base layout to GDS, ran the base's
whole sign-off run as a release run beside the two ECO rounds, then stepping
B's whole release run beside the project's own checks of both revisions, the
hand-off views and every fault run. It took 164 minutes on this machine and
ended with exit status 0. Both levels gave SIGNOFF PASS as release runs,
with empty pending lists, so release 1.0 is commit 79305fc.

The synthesized netlist, the base's final DEF and both ECO rounds' final
DEFs were identical (same MD5) to those of the working layouts (run U, r16,
r17). The record check compared every figure of both levels with
``runs/signoff.csv`` and passed (17 of 17 for the base, 18 of 18 for
stepping B).

=========================================  =====================================
Step                                       Result
=========================================  =====================================
Sign-off, base (lectoure_dfts), release    SIGNOFF PASS, 30 checks, lock included
Sign-off, stepping B (lectoure_dfts_b),    SIGNOFF PASS, 31 checks, lock,
release                                    frozen and goals included
Four-state check, scan shift simulation,   pass on both revisions
floorplan check
Equivalence, base's final netlist and RTL  EQUIVALENT (exit 0)
Equivalence, rounds 1 and 2 and the base   EQUIVALENT (mode strict), each
ECO fixed items and disturbed count        pass, 453 of 105,272 (0.430%)
Hand-off views and their check             both revisions: pins, sides, layers and
                                           die size, and port slack within 10 ps
Fault runs                                 all 13 failed on their bad inputs: four-
                                           state check, scan simulation,
                                           floorplan check, seven ECO layouts,
                                           the ECO netlist and two views
=========================================  =====================================

Lines from the run::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS lectoure_dfts: 30 passed; not applicable: frozen, rebuilt, levels, faults
  eco-check disturbed: PASS, 453 of 105,272 standard cells (0.430%), limit 4.0%
  check-eco-fault: both controls passed and all 7 bad layouts failed
  check_views setup ss_100C_1v60: worst slack 0.1826 ns flat (in_sof), 0.1790 ns at the top (in_sof), -3.6 ps
  check_views hold ff_n40C_1v95: worst slack 0.1339 ns flat (s_axi_wdata[12]), 0.1338 ns at the top (s_axi_wdata[12]), -0.0 ps
  PASS  lvs          11 of 11 items passed, 2904 s
  PASS  drc          3 of 3 items passed, 5006 s
          note: density was not checked
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS lectoure_dfts_b: 31 passed; not applicable: rebuilt, levels, faults
  real	164m17.600s

2. Figures
==========

The main figures of both release runs are listed below, from each run's
``report.json``.

=================================  ===================  ===================
Figure                             Base                 Stepping B
=================================  ===================  ===================
Setup, func, ss                    +0.156 ns (12.5 ns)  +0.088 ns (12.0 ns)
Hold, func, ff                     +0.112 ns            +0.113 ns
Setup, shift, ss                   +15.21 ns            +15.21 ns
Clock-pin slew, tt                 90 ps                127 ps
Port register skew, clk, ss        0.160 ns             0.164 ns
Power, workload, tt                140.9 mW (12.5 ns)   144.2 mW (12.0 ns)
Static IR drop, VDD                0.123%               0.125%
Latency, 1,200 points              1,532 cycles         1,532 cycles
Cells resized, moved (frozen)      --                   453, 94
Mutants, testbench alone           93.3% / 80%          93.3% / 80%
Coverage, lines / branches         99.85% / 99.47%      99.85% / 99.47%
=================================  ===================  ===================

3. Not Checked
==============

The DRC deck checks no density, and the SRAMs are black boxes to DRC and
LVS; both are left to the chip (integration notes, section 8). SRAM timing
rests on the macros' typical view at every corner, so slacks through them
are estimates. The release run signs off the last round only; round 1's
whole run is r21.
