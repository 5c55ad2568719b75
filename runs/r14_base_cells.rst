.. ============================================================================
.. r14_base_cells.rst  Origin of the standard cells of run U
.. ============================================================================

==============================================
r14: origin of the standard cells of run U
==============================================

1. Result
=========

Synthesis gave 70,061 standard cells and nine macros. The final database of
run U holds 105,272 placed standard cells besides taps and fill, which is
the figure that sign-off reports as placed cells (r11). It is made of
105,260 cells with a logic function and 12 antenna diodes. The database
also holds 69,213 taps and 565,093 fill cells, and no decap or endcap
cells. The figure of 104,914 placed cells in the specification (section 10)
comes from an earlier layout, and also leaves out taps and fill.

Of the 105,272 cells, 65,340 are synthesis cells and 39,932 were made by
the layout flow. Two thirds of the cells made by layout (26,360) come from
the repair that runs inside timing-driven global placement. Hold repair
made 1,007 cells, or 1.0% of the final count.

The figures come from ``flow/cell_origin.tcl``, run in the place-and-route
tool on the stage databases of run U
(``build/lectoure_dfts/results/sky130hd/lectoure_dfts/base``). The script
lists the instances of each stage database and compares consecutive stages
by instance name. A cell made and removed within one stage is therefore not
seen. Where a stage runs several steps, the split between them, and the
figures that each repair printed while it ran, are taken from the stage's
log and marked as such. The kind of a cell is read from the name prefix that
each step gives to its cells (``rebuffer``, ``remap``, ``load_slew``,
``hold``, ``clkbuf_``, ``input``, ``ANTENNA_``, ``TAP_``, ``FILLER_`` and
others) and from its master. The script was run twice, in about 20 and 10
seconds on four threads::

  RESULTS_DIR=<stage folder of run U>  WORK_DIR=build/cell-origin/lists
  FAST_LIB_FILES=<ff -40 C cell Liberty and both SRAM views>
  SDC_FILE=constraints/func.sdc
  HOLD_STAGE=6_final  SPEF_FILE=build/signoff/lectoure_dfts/parasitics/ff_n40C_1v95.spef
  HOLD_STAGE=5_1_grt  PLATFORM_DIR=<sky130hd platform folder>   (global-route estimate)

A missing stage database stops the script with an error, which was seen
once on a folder that held only the first two databases.

2. Growth by Step
=================

The table gives the cells that each step added and removed, in flow order.
The running total counts every standard cell except taps and fill, so that
it ends at the placed-cell figure of sign-off.

==============  ==============================================  =======  =======  =======
Stage           Step                                            Added    Removed  Total
==============  ==============================================  =======  =======  =======
Synthesis       netlist                                         70,061   --       70,061
Floorplan       tie cells, one per load                         100      2        70,159
Floorplan       setup repair before placement                   1,901    846      71,214
Floorplan       scan flops swapped in place (9,974)             0        0        71,214
Floorplan       taps                                            69,213   --       (apart)
Placement       scan stitch (8 output gates, 2 lockup latches)  10       16       71,208
Placement       buffer removal before placement (a)             0        1,831    69,377
Placement       port buffers (b)                                259      0        69,636
Placement       repair in timing-driven global placement (a)    34,008   508      103,136
Placement       design repair (slew, capacitance, fanout)       2,262    0        105,398
Placement       tie cells merged                                0        25       105,373
Clock tree      clock tree                                      1,506    0        106,879
Clock tree      ``axi_clk`` delay line                          6        0        106,885
Clock tree      setup repair                                    8,302    11,086   104,101
Clock tree      hold repair                                     353      0        104,454
Global route    design repair (c)                               33       0        104,487
Global route    setup repair                                    748      665      104,570
Global route    hold repair (c)                                 620      0        105,190
Global route    antenna repair (3 diodes, 15 other cells)       18       0        105,208
Global route    design repair after antenna repair (c)          17       0        105,225
Global route    hold padding after antenna repair (c)           34       0        105,259
Detail route    antenna repair (9 diodes, 4 other cells)        13       0        105,272
Fill            fill cells (``fill_1`` to ``fill_8``)           565,093  --       (apart)
==============  ==============================================  =======  =======  =======

(a) The stage removed 2,339 cells by name (1,188 buffers of the floorplan's
setup repair and 1,151 synthesis buffers and inverters). The log gives
1,831 of them to the buffer removal, so the other 508 are counted to the
repair, for which the placement log gives 26.5% more cell area.
(b) The log counts 313 port buffers inserted. 54 of them were gone by the
end of the stage. (c) The stage database holds 50 design-repair cells and
654 hold buffers. The split between the two passes of each is the log's.

The scan stitch removed the eight tie cells and eight synthesis buffers that
held the scan outputs low before the chains existed. The setup repair of the
clock-tree stage sized the whole design (30,268 cells by its log), removed
8,540 buffers and inverters of earlier steps, and rebuilt 2,546 synthesis
cells into 3,189 new ones (``remap``). The global-route setup repair did
the same on a small scale, with 497 cells of earlier repairs and 168
synthesis cells removed. The cells of these setup repairs and of the
repair in global placement share their name prefixes (``rebuffer``,
``remap``), so section 3 tells them apart by the stage in which each cell
first appeared.

3. Cells of the Final Database
==============================

The table below divides the 105,272 cells by kind and by the stage in which
each cell first appeared. The last two columns describe the net that each
cell drives, for the kinds of 100 cells or more.

========================  ===================  =======  ========  ============
Kind                      First stage          Cells    One load  Median span
========================  ===================  =======  ========  ============
Synthesis cells           synthesis            65,340   68.1%     8.6 um
Repair cells              global placement     26,360   48.6%     64.0 um
Setup repair cells        clock tree           7,973    54.9%     44.7 um
Clock tree cells          clock tree           1,506    6.9%      80.3 um
Design repair buffers     placement            1,309    75.9%     123.5 um
Setup repair cells        global route         748      73.8%     8.7 um
Hold buffers              global route         654      95.9%     3.5 um
Setup repair cells        floorplan            608      17.6%     80.7 um
Hold buffers              clock tree           353      98.6%     3.6 um
Port buffers              global placement     257      98.4%     51.2 um
Tie cells                 floorplan            67       --        --
Design repair buffers     global route         50       --        --
Antenna repair cells      routing              31       --        --
Scan gates and latches    placement            10       --        --
Clock delay line          clock tree           6        --        --
Total                                          105,272
========================  ===================  =======  ========  ============

The 31 antenna repair cells are 12 diodes, 13 repeaters and 6 buffers whose
input loads the net and whose output is open. Half of the repair cells of
global placement drive a single load, and the median net that they drive
spans 64 um, against 8.6 um for a synthesis cell. This repair accounts for
three quarters of the net growth of 35,211 cells. The hold margin has little
to do with the growth.

4. Hold Margin
==============

The flow repairs hold to a margin of 0.15 ns (``HOLD_SLACK_MARGIN``), on top
of the 50 ps hold uncertainty and the 5% early derate of the SDC. At each
hold repair the log recorded how many endpoints were below the margin and
how far the worst of them was below zero, as the table below shows.

==============================  =====================  ==========  ========  =======
Hold repair                     Endpoints below 0.15   Worst (ns)  Buffers   Resized
==============================  =====================  ==========  ========  =======
Clock tree stage                393                    -0.014      353       34
Global route                    316, then 1            +0.034      620       292
After antenna repair            none, 68 padded        +0.150      34        25
==============================  =====================  ==========  ========  =======

At the clock-tree stage the total negative hold slack was -0.039 ns, so only
a few endpoints were below zero. Later repairs found none below zero. By the
repair's own figures, the margin placed nearly all of the 1,007 buffers.

The final database was then timed at the fast corner (ff, -40 C, 1.95 V)
with the sign-off extraction of r11 and the functional SDC with ``scan_en``
left free, as the layout repairs see it, which times the scan shift paths
(``SCD`` pins) too. The database that the global-route stage left was timed
the same way with the flow's global-route estimate. Each hold buffer was
timed on the worst hold path through it, and the delays of the hold buffers
on that path were taken off its slack. The table below gives the hold
buffers by the slack that their path would have without them.

=============================  =====================  ===================
Slack without hold buffers     Global-route estimate  Sign-off extraction
=============================  =====================  ===================
Below 0                        12                     5
0 to 0.15 ns                   686                    486
0.15 ns and above              309                    516
Worst endpoint, all buffers    +0.149 ns              +0.112 ns
Endpoints below 0.15 ns        1 of 30,523            47 of 30,523
=============================  =====================  ===================

At the extraction, 289 of the 486 buffers in the middle row and 44 of the
47 endpoints below 0.15 ns are on scan shift paths. The hold-repair lines
of the script's output on the final database were::

  HOLD     70  0 to 0.15  4_1_cts  D
  HOLD    170  0 to 0.15  4_1_cts  SCD
  HOLD    127  0 to 0.15  5_1_grt  D
  HOLD    119  0 to 0.15  5_1_grt  SCD
  HOLD      1  below 0  4_1_cts  D
  HOLD      3  below 0  4_1_cts  SCD
  HOLD      1  below 0  5_1_grt  D

The margin is what drives the hold share. Only 12 of the 1,007 buffers by
the flow's estimate, and 5 by the extraction, sit on paths that would fail
hold without them. The margin does cover a real gap, because the extraction
reads the worst endpoints 0.037 ns lower than the estimate (+0.112 against
+0.149 ns). The 516 buffers in the last row were placed for paths that
later moved above the margin, through the extraction or through the setup
repair that followed the hold repair in the global-route stage and sized
2,515 cells down. Which of the two applies was not examined path by path. A
smaller margin was not tried. The hold share itself is small (section 3).

5. Denominator for the Stepping B Limit
=======================================

The stepping B limit of 4% applies to standard-cell instances of the routed
base. The counts of run U and the cells that 4% of each allows are given
below.

===================================================  =========  ===========
Count                                                Cells      4% of it
===================================================  =========  ===========
Cells with a logic function                          105,260    4,210
Placed standard cells (with 12 antenna diodes)       105,272    4,210
With the 69,213 taps                                 174,485    6,979
With taps and the 565,093 fill cells                 739,578    29,583
===================================================  =========  ===========

The denominator should be 105,272, the placed-cell figure that sign-off
reports for the base. It gives the same 4,210 cells as the count without
diodes. Taps and fill carry no signal, and fill is removed and placed again
around any cell that an ECO round moves or sizes, so counting them would
raise the allowance by two thirds or sevenfold without any timing meaning.
The base has no decap cells.

6. Not Checked
==============

A cell that one stage made and removed again is not in the step table, so
the log's counts of inserted buffers are higher in places (5,840 inserted by
the setup repair of the clock-tree stage against 5,113 ``rebuffer`` cells
that remain). Cells that a step resized are not counted as changed. Hold
repair also resized 351 cells by its logs, and the final instance list holds
28 port input buffers that are now delay cells. The slack without a hold
buffer leaves out the load that the buffer would hand back to its driver,
and paths through the same endpoint that avoid the buffer. The timing
session is that of the place-and-route tool with the fast corner alone. It
reads the worst hold path as a scan path at +0.112 ns, while sign-off names
the AXI write-data input (``s_axi_wdata[12]``) at +0.112 ns, which this
session times at +0.143 ns. The port delays of the SDC refer to a mean clock
arrival taken over the corners that are loaded, which is the likely cause,
and it was not looked into further. The instance lists are kept in the work
folder and used again while they are newer than their database.
