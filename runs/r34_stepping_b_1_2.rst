.. ============================================================================
.. r34_stepping_b_1_2.rst  Stepping B of release 1.2, one timing round
.. ============================================================================

=================================================
r34: stepping B of release 1.2, one timing round
=================================================

1. Result
=========

``make eco`` ran the ECO rounds of release 1.1 unchanged on the base of
release 1.2 (run r33), whose spares are ``dont_touch`` and stay locked in
every legalization. Round 1 alone closed the base at 12.0 ns. Round 2,
written for release 1.1's base, then disturbed more cells than the limit
allows, so it was taken out of the tree and stepping B of release 1.2 is
round 1 (``eco1``). Release 1.1's round 2 stays at its commit.

The figures of the rounds are given below. The start and the router's
figures are at 12.0 ns on sign-off's extraction of the start; the end of
round 1 is sign-off's slack group on its own extraction.

=================================  ===============  ===============  ===============
Figure                             Start (A0)       Round 1          Round 2 (tried)
=================================  ===============  ===============  ===============
Setup WNS, router, func, ss        -0.090 ns        +0.100 ns        +0.103 ns
Setup TNS, router                  -0.247 ns        0.00             0.00
Failing endpoints, router          6                0                0
Setup WNS, sign-off slack group    --               +0.095 ns        --
Hold WNS, ff                       +0.128 ns        +0.128 ns        +0.129 ns
Cells resized / added / moved      --               43 / 0 / 0       3,918 / 955 / 21
Disturbed, counted once            --               43 (0.040%)      4,894 (4.52%)
=================================  ===============  ===============  ===============

The six failing endpoints at the start were four inside the butterfly and
two from the crossbar to it. Round 1's sizing pass resized 43 cells on them,
and its leaf resizing of the clock drivers found no register left to delay.
Round 2 starts with a setup margin of 0.1 ns in the router's timer, which
the start met by 8 ps less, so its clock driver resizing and sizing pass
worked over thousands of paths that already met the clock. Its count of
4,894 is above the 4.0% limit of 4,335 cells.

2. Checks
=========

``make check-eco`` compared round 1's final DEF with the base's::

  eco-check macros: PASS, 9 blocks, 0 moved or changed, 0 added, 0 removed
  eco-check power grid: PASS, 2 special nets, 357,826 shapes of the base, 5 generated vias
  eco-check clock tree: PASS, 1,706 buffers, inverters and gates on 1,708 nets, 10,013 sinks, 0 resized, 0 moved
  eco-check spares: PASS, 2,888 spare cells in the base, 0 changed, 0 removed, 0 added
  eco-check disturbed: PASS, 43 of 108,382 standard cells (0.040%), limit 4.0%

``make equiv-eco`` proved round 1's final netlist equal to the base's in
strict mode, register by register with scan, in 6.2 s. The eight fault runs
of the ECO check, the spare fault among them, failed as they must (``make
eco-checks``).

The whole sign-off run of stepping B (``--record``) gave SIGNOFF PASS::

  PASS  electrical   19 of 19 items passed
  PASS  slack        36 of 36 items passed
  PASS  ir           drop/VDD 0.084944 %, drop/VSS 0.070222 % (at most 3)
  PASS  drc          3 of 3 items passed
  PASS  goals        7 of 7 items passed
  figures: ... power_mw=100.24 period_ns=12 setup_slack_ns=0.094714
           hold_slack_ns=0.12774 ... eco_cells_changed=61
  SIGNOFF PASS lectoure_dfts_b: 30 passed; not applicable: rebuilt, levels, faults, record

Sign-off counts each cell that legalization moved beside its resize (43
resized and 18 of them moved), so its 61 stands for the own count's 43. The
run was not a release run. Power is 100.24 mW, against 100.51 mW of release
1.1's stepping B.
