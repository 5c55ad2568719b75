.. ============================================================================
.. r19_release.rst  make signoff for release 1.0 from a clean checkout
.. ============================================================================

==================================================
r19: make signoff for release 1.0, clean checkout
==================================================

1. Result
=========

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit
4c26aa2, beside the locked files, with an empty build folder. It synthesized
the RTL, built the base layout to GDS, ran the base's whole sign-off run as a
release run beside the two ECO rounds, then stepping B's whole release run
beside the project's own checks of both revisions, the hand-off views and
every fault run, in 195 minutes. The base passed as a release run. Stepping
B passed every check of its release run but the record check, because
``runs/signoff.csv`` holds no power figure for it: r18 wrote its figures
while its power check failed, so it recorded none. The make target failed on
that, and release 1.0 is not declared. Recording stepping B's power with
``signoff run signoff/lectoure_dfts_b.toml --only power --record`` and a new
release run remain.

The synthesized netlist, the base's final DEF and both ECO rounds' final
DEFs were identical to those of the working layouts (run U, r16, r17). The
base's figures equalled r11's, so its record check passed on all 17 items.

=========================================  =====================================
Step                                       Result
=========================================  =====================================
Sign-off, base (lectoure_dfts), release    SIGNOFF PASS, 30 checks, lock included
Sign-off, stepping B (lectoure_dfts_b),    SIGNOFF FAIL, 30 checks passed, record
                                           failed (power_mw not recorded)
release
Four-state check, scan shift simulation,   pass on both revisions, chains of
floorplan check                            1,246 to 1,247 flops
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

  PASS  drc          3 of 3 items passed, 5592 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS lectoure_dfts: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  power        4 of 4 items passed, 1277 s
  PASS  ir           2 of 2 items passed, 1889 s
  PASS  lvs          11 of 11 items passed, 3232 s
  PASS  drc          3 of 3 items passed, 5768 s
  FAIL  record       16 of 17 items passed, 0 s
          listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw
  SIGNOFF FAIL lectoure_dfts_b (not signed off): 30 passed; failed: record

2. Figures
==========

The main figures of both release runs are listed below.

=================================  ===================  ===================
Figure                             Base                 Stepping B
=================================  ===================  ===================
Setup, func, ss                    +0.156 ns (12.5 ns)  +0.088 ns (12.0 ns)
Hold, func, ff                     +0.112 ns            +0.113 ns
Clock-pin slew, tt                 90 ps                127 ps
Power, workload, tt                140.9 mW             144.2 mW
Static IR drop, VDD                0.123%               0.125%
Latency, 1,200 points              1,532 cycles         1,532 cycles
Mutants, testbench alone           93.3% / 80%          93.3% / 80%
Coverage, lines / branches         99.85% / 99.47%      99.85% / 99.47%
=================================  ===================  ===================

3. Not Checked
==============

Stepping B's power figure has no recorded value to be compared with, which
is the failure above. Round 1 has no whole run of its own.
