.. ============================================================================
.. r21_signoff_eco1.rst  Whole sign-off run of ECO round 1
.. ============================================================================

=============================================
r21: whole sign-off run of ECO round 1 (eco1)
=============================================

1. Result
=========

``signoff run signoff/lectoure_dfts_b.toml -D round=eco1 -j 8 --out
build/signoff/lectoure_dfts_b_eco1`` on ECO round 1 (configuration of commit
2d10904; round 1's final DEF is the same, by MD5, as the one that the release
run r20 rebuilt) took 84 minutes. It was run without ``--record``, so
``runs/signoff.csv`` keeps stepping B's figures of round 2.

Round 1 is not signed off, as r16 expected: it failed setup at the slow
corner by 0.035 ns on 17 endpoints, and the record check, which compares its
figures with the recorded ones of round 2 (196 disturbed cells by sign-off's
count against 547). It passed the other 29 checks in both modes at every
corner, the frozen items, DRC with the kit's deck and LVS included. Round 2
(r17, r18, r20) closed the 17 endpoints.

=================================  ===================  ======================
Figure                             Round 1 (r21)        Round 2 (r20)
=================================  ===================  ======================
Setup, func, ss                    -0.035 ns, 17 of     +0.088 ns
                                   20,377 endpoints,
                                   TNS -0.265 ns
Hold, func, ff                     +0.113 ns            +0.113 ns
Setup, shift, ss                   +15.21 ns            +15.21 ns
Clock-pin slew, tt                 126 ps               127 ps
Port register skew, clk            0.160 ns             0.164 ns
Power, workload, tt                144.2 mW             144.2 mW
Static IR drop, VDD                0.125%               0.125%
Cells resized, moved (frozen)      174, 22              453, 94
Latency, 1,200 points              1,532 cycles         1,532 cycles
DRC (kit deck), LVS                clean, pass          clean, pass
=================================  ===================  ======================

The worst path is the one that round 2 was written for (r17): crossbar to
butterfly, from ``u_xbar.lane_radix[0]`` to
``u_butterfly.g_lane[3].first_re[11]``.

Lines from the run::

  PASS  frozen       5 of 5 items passed, 894 s
  FAIL  slack        35 of 36 items passed, 976 s
          fail setup/func/ss_100C_1v60: -0.034766 ns (at least 0), u_xbar.lane_radix[0]$_DFFE_PP_/Q to u_butterfly.g_lane[3].first_re[11]$_DFFE_PP_/D; 17 of 20377 endpoints miss, by 0.2647 ns in all
  PASS  power        4 of 4 items passed, 1442 s
  PASS  ir           2 of 2 items passed, 1655 s
  PASS  lvs          11 of 11 items passed, 2850 s
  PASS  drc          3 of 3 items passed, 5049 s
  PASS  goals        6 of 6 items passed, 0 s
  FAIL  record       17 of 18 items passed, 0 s
          fail eco_cells_changed: 196, recorded as 547 (within 10.9)
  SIGNOFF FAIL lectoure_dfts_b (not signed off): 29 passed; failed: slack, record; not applicable: rebuilt, levels, faults

2. Not Checked
==============

The project's own checks (four-state check, scan shift simulation,
floorplan check) were run on round 2 only, in r20. Round 1's equivalence
with the base was proved in r16 and again in r20 (``make equiv-eco``). The
project's ECO check (macros, power grid, clock tree and its own disturbed
count) runs on the last round only and was not run on round 1; sign-off's
frozen check in this run held round 1's logic, ports, pins and outline.
