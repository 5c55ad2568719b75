.. ============================================================================
.. r07_route_signoff.rst  First detailed route and sign-off checks
.. ============================================================================

=========================================
r07: detailed route and first sign-off
=========================================

1. Result
=========

Run H2 of r05 was taken through detailed routing, the final stage and the
GDS merge, and then through the layout and timing checks of sign-off
(``--only placement,macros,grid,routing,antenna,corners,parasitics,slack,
clocks,electrical``). Run Q repeated it with a slew repair after antenna
repair. The detailed router ended with no violation in both, after five
passes (1,339 markers in the first). Each check passed in both runs except
electrical, and the other checks are shown as failed only because their
pending rows now have nothing under them.

The table below gives the sign-off figures.

===================================  =================  =================
Figure                               H2                 Q
===================================  =================  =================
Setup slack, slow (ns)               +0.052             +0.039
Hold slack, fast (ns)                +0.121             +0.123
Port skew (ns), limit 0.5            0.159              0.159
Clock-pin slew, typical (ps)         103                103
Router violations                    0                  0
Slew over 0.5 ns, slow               5 pins, 0.557 ns   4 pins, 0.575 ns
Utilization                          44.94%             44.94%
Detailed route time (8 threads)      16 s               11 s
===================================  =================  =================

Lines from the electrical check of Q::

  fail slew/func/ss_100C_1v60: 4 pins over; worst load_slew59931/A
       0.5753 ns (at most 0.5), load_slew59933/A 0.5406 ns (at most 0.5)

2. Cause and Fix
================

In H2 two of the five pins were repeaters that antenna repair had added
after the flow's own slew repair. Q repairs slew again, with a margin of
20%, after antenna repair, which cleared those two. The four that remained
are all on the ``test_mode`` net (r08).

3. Not Checked
==============

Power, IR drop, DRC, LVS, equivalence and the gate-level runs of sign-off
were not run. The SRAM inputs were not held to the antenna rule by
sign-off, because its configuration still names the original LEF and not
the copy with gate areas.
