.. ============================================================================
.. r02_placement.rst  Floorplan to detailed placement
.. ============================================================================

=============================
r02: placement at 12.5 ns
=============================

1. Result
=========

The floorplan of the floorplan document (a 5,378.78 by 1,536.80 um die,
banks along the north and south edges, met5 supply stripes over the SRAM
rings) was taken through scan insertion, global placement, chain stitching
and detailed placement. Timing is met at the slow corner with ideal clocks.

===========================  ==============================================
Item                         Value
===========================  ==============================================
Worst setup slack, clk       +0.37 ns (WNS 0, TNS 0)
Shortest clk period          12.13 ns
Shortest axi_clk period      16.48 ns
Utilization                  44.45%
Scan chains                  8, of 1,246 to 1,247 flops, 3 lockup latches
Flow time, floorplan to      48 s (8 threads)
detailed placement
===========================  ==============================================

A second timing session on the same placed database (commit 2d53cef, in a
clean clone, as CI builds it) read each mode's SDC at the slow corner with
placement parasitics. The shift mode meets its 40 ns clock by far.

==========  ===================  ========  ========
Mode        Worst slack (ns)     WNS (ns)  TNS (ns)
==========  ===================  ========  ========
func        +0.405               0.000     0.000
shift       +15.429              0.000     0.000
==========  ===================  ========  ========

The worst func endpoints are ``u_input.pairs_left[9]`` (+0.40 ns, from the
in_* budget), ``u_butterfly.g_lane[1].sum_im[20]`` (+0.50 ns) and
``u_input.wr_data[58]`` (+0.50 ns).

The lines below are from the detailed placement report.

::

  worst slack max 0.37
  axi_clk period_min = 16.48 fmax = 60.69
  clk period_min = 12.13 fmax = 82.41

2. Findings
===========

Placement grew the cell area by about 25%, not the 10% that the floorplan
allowed, so the core was sized for 44.4% after placement and will be sized
again at RTL freeze. The placer pulls the mapper, register file and output
unit to about x = 3,650 to 4,400 um instead of the east pins, and the west
zone is nearly empty, since the input unit is small. No fences were added.
The map RAM sits 12 rows above the south core edge, because flush with the
edge its port-0 read data pins could not meet their capacitance limit.

The shortest clk period of 12.13 ns is above stepping B's 12.0 ns with
ideal clocks, so the paths that set it must gain about 0.2 ns before the
clock tree for the ECO rounds to have room.

3. Not Checked
==============

Clock tree, hold, routing and IR drop were not run on this floorplan.
Whether the SRAM write ports route in the 40.8 um margin outside the core
is untested.
