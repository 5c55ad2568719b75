.. ============================================================================
.. r08_test_mode_slew.rst  Slew on the test_mode net
.. ============================================================================

=========================================
r08: slew on the test_mode net
=========================================

1. Result
=========

The pins over the 0.5 ns slew limit in r07 all lie on the ``test_mode`` net,
which runs about 3.3 mm from the south-west pins to the bypass multiplexers
of the reset synchronizers. The flow's own timer read 0.04 to 0.15 ns on
them. Two fixes were tried. The first (runs R and S) put a repeater on every
placed wire longer than 600 um. The second (run T) lifts the case analysis
on ``test_mode`` for the slew repair after antenna repair.

The table below compares the runs. R and S share one placement, S with 5%
in place of 10% of met3 held back in global routing.

=====  =======================  ==========  ==================  ==============
Run    Change                   Overflow    Placed WNS (ns)     Slew over 0.5
=====  =======================  ==========  ==================  ==============
Q      none (r07)               0           -0.227              4 pins, 0.575
R      600 um wire limit        1 edge      -1.255              --
S      R, met3 held back 5%     0           -1.255              2 pins, 0.885
T      case analysis lifted     0           -0.227              none
=====  =======================  ==========  ==================  ==============

Placed WNS is with ideal clocks. R was not taken to sign-off, since its
global route overflowed. On T the sign-off checks of placement, macros,
grid, routing, antennas, corners, parasitics, slack, clocks and electrical
limits all passed, with +0.043 ns of setup at the slow corner and +0.128 ns
of hold at the fast corner. ``make gds`` from a clean copy of the sources
gave a DEF identical to that of T.

2. Cause and Fix
================

``test_mode`` is held at 0 by case analysis in the functional SDC and at 1
in the shift SDC. The timer then propagates no transition on its net, so
every repair step of the flow sees no slew there and leaves the buffers of
placement as they are. The sign-off extraction found 1.4 kohm on a 1.1 mm
stretch (met2 and met1 with many vias) in Q, and 0.88 ns behind a
``clkbuf_2`` that drives 700 um in S. The wire limit of R and S added 492
buffers in 377 nets, cost 1 ns of placed slack, and missed the cause, so it
was taken out. In T the hook lifts the case analysis on ``test_mode``,
repairs slew with its 20% margin, and sets the case analysis again.

Lines from the global-route stage of T::

  [INFO RSZ-0034] Found 14 slew violations.
  [INFO RSZ-0038] Inserted 6 buffers in 6 nets.
  worst slack max -0.022
  worst slack min 0.151

3. Not Checked
==============

Whether other nets under case analysis exist in the shift mode was not
checked beyond the sign-off electrical report.
