.. ============================================================================
.. r12_stepping_b_timing.rst  Run U timed at the stepping B period
.. ============================================================================

=========================================
r12: run U timed at the stepping B period
=========================================

1. Result
=========

The final database of run U was timed at the slow corner with the sign-off
extraction of r11 (``make final-timing``, ``flow/final_timing.tcl``), once
at the base period and once with ``CORE_PERIOD=12.0``. No ECO was made. At
12.5 ns the flow's timer reads 0.065 ns less slack than sign-off, so the
12.0 ns figures are likely that much pessimistic.

==================================  ===========  ===========
Figure                              12.5 ns      12.0 ns
==================================  ===========  ===========
Worst setup slack (flow's timer)    +0.091 ns    -0.344 ns
Total negative slack                0            -18.77 ns
Violating endpoints                 0            189
Worst setup slack (sign-off, r11)   +0.156 ns    not run
==================================  ===========  ===========

The violating endpoints at 12.0 ns fall into a few groups, counted by the
units at both ends of each path:

=================================  =========
Start to end                       Endpoints
=================================  =========
``u_xbar`` to ``u_butterfly``      62
``u_butterfly`` to itself          57
``in_valid`` to ``u_input``        46
``u_twiddle`` to itself            11
others (mapper, AGUs, input)       13
=================================  =========

Lines from the report::

  u_butterfly.g_lane[3].pair_sum_im[16]$_DFFE_PP_/D   14.84   15.19   -0.34 (VIOLATED)
  u_butterfly.g_lane[1].pair_sum_re[16]$_DFFE_PP_/D   14.90   15.23   -0.33 (VIOLATED)
  u_butterfly.g_lane[0].inner_diff_im[18]$_DFFE_PP_/D 14.90   15.18   -0.28 (VIOLATED)

2. Reading
==========

The misses are small against the 0.5 ns that the shorter period takes, and
end at 189 of the 41,102 timed endpoints (0.5%), which suits ECO rounds of
resizing and buffering. The butterfly's pair sums and the crossbar paths
into them are the largest group. The ``in_valid`` group is the stream
input's fan-out into the input unit's write registers.

3. Not Checked
==============

Hold, the fast corner, the shift mode and the sign-off command's own timing
at 12.0 ns were not run. The stepping B ECO has not been started.
