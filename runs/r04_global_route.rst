.. ============================================================================
.. r04_global_route.rst  Global-route overflow at the channel centre
.. ============================================================================

=========================================
r04: global-route overflow
=========================================

1. Result
=========

The first global route of the r03 tree overflowed by one or two tracks on
300 gcell edges, all horizontal, in a column at x = 1,750 to 2,500 um and
y = 375 to 875 um. That is the middle of the central channel, where the
engine sits and where every east-west bus of the crossbars crosses. Overall
use was only 21% of the capacity, and the router reported free tracks under
each overflowing edge, so the shortage was local.

The runs below were made to find the cause. Each figure is the overflow left
after the repairs of the global-route stage.

=====  ===================  ===========  ================  ==========  ========
Run    Adjustment met1-4    Density      Clock NDR         Edges       WNS (ns)
=====  ===================  ===========  ================  ==========  ========
A      .45 .35 .10 .10      0.55         half the levels   300         +0.043
B      .45 .35 .10 .10      0.40         half the levels   326         +0.049
C      .35 .25 .10 .10      0.40         half the levels   76          +0.011
C2     .30 .20 .10 .10      0.40         half the levels   23          +0.045
D      .30 .20 .10 .10      0.40         root only         17          +0.040
D2     .25 .20 .10 .10      0.40         root only         6           0.000
E1     .30 .20 .10 .10      0.55         root only         19          +0.040
F      .30 .20 .05 .05      0.40         root only         23          +0.107
=====  ===================  ===========  ================  ==========  ========

WNS is the slow-corner figure of the stage's last setup repair, before
antenna repair. Hold was met at 0.15 ns at the fast corner in every run. The cell area stayed at
3.48 to 3.51 mm2 (45%).

2. Cause and Fix
================

A lower placement density spread the channel evenly from x = 600 to 3,250
um but did not relieve the centre, because the demand there is through
traffic. Lower capacity reserves moved the overflow about and raised the
share of the die above what the detailed router can fill (0.8% in E1, 0.5%
in D2). The double-spaced clock trunks at the centre cost a few edges (C2
against D). None of these removed the overflow, so the fix was taken to
the placer (r05). The adjustments of D and the root-only rule were kept.

3. Not Checked
==============

No detailed route was started on these runs.
