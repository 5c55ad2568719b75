.. ============================================================================
.. r23_tree_repair.rst  Clock tree depth and placement repair cells
.. ============================================================================

==================================================
r23: clock tree depth and placement repair cells
==================================================


Release 1.0 of Lectoure-DFTS signs off at 140.9 mW on the workload, and release 1.1 must reach 115 mW. The SRAM macros take 99.6 mW of that figure and are covered by the SRAM clock gating. This record covers the two layout levers left after it: the clock tree (10.8 mW, 1,517 cells with the gates) and the buffers and inverters outside it (12.9 mW). Both were tried on copies of the release 1.0 stage databases, by running placement, the clock-tree stage and global route again. Detailed routing and sign-off were not run.

1. Power estimate
=================

The estimate script (``flow/power_estimate.tcl``) runs in the place-and-route tool on any stage database. It reads the typical cell Liberty and the SRAM run-time views, reads the functional SDC, and takes its parasitics from a SPEF file, the global routes or the placement. The workload activity of sign-off is then applied net by net:

- clock port nets get their clock's rate (two transitions per period) and a duty of 0.5;
- a net with a pin that the workload file names takes that pin's value, the driver's first;
- a net driven by a buffer or inverter that the layout added takes the value of that cell's input net, with the duty reversed behind an inverter, so that clock trees and repair chains carry the clock or the signal that they repeat;
- the remaining nets (new logic cones of the repairs) are left to the timer's own propagation, and the script reports their count.

Its inputs come from the environment: ``ODB_FILE``, ``SDC_FILE``, ``POWER_LIB_FILES``, ``ACTIVITY_FILE``, ``LIMITS_FILE`` (the locked limits), ``PLATFORM_DIR``, and either ``SPEF_FILE`` or ``PARASITICS`` (``global_routing``, else placement). It takes about 15 seconds on the routed base, and it stops with ``FLW-0552`` when the limits file gives no macro power, which was seen once on an empty file.

The script sums ``report_power`` by instance into five groups and adds the macro power that the locked limits state (7.0 mW per 512x32 macro, 5.0 mW per 256x32 macro), as sign-off does. The check against sign-off on the routed base, with the sign-off typical extraction, is given in the table below.

.. csv-table::
   :header-rows: 1

   "Group", "Sign-off (mW)", "Estimate (mW)"
   "Clock tree and gates", "10.817", "10.817 (1,517 cells)"
   "Registers", "12.163", "12.163"
   "Other buffers, inverters, delay cells", "18.285 combinational", "12.945 (40,696 cells)"
   "Other logic", "(in the line above)", "5.340"
   "Macros", "99.613", "99.613"
   "Total", "140.878", "140.877"


The routed base matches sign-off to within 0.001 mW, with every pin annotated. At earlier stages the figures are estimates for comparison between runs only. The base reads 140.95 mW at the clock-tree stage with placement parasitics and 143.17 mW at global route with the global-route estimate, 2.3 mW over the routed figure, mostly in buffer switching. At those stages 96.4% to 99.9% of the pins take a value from the workload, and the share is given wherever it falls below 99%.

2. Depth of the clock tree
==========================

2.1 Cause
---------

The clock of the worst setup path starts at the ``clk`` pin on the south edge (x = 2,136 um). The routed base holds the tree that the clock-tree stage built (1,451 cells on ``clk``, registers at the same depths), and the crossbar registers behind ``clkbuf_13_9__f_clk`` hang from the same branch. The tree reaches ``u_xbar.load_req_data[59]`` through the chain below. Each cell is shown with its location in um.

::

  clkbuf_0_clk       inv_16     (2136,  43)   root, 430 um below the next cell
  clkbuf_1_0_0_clk   clkinv_16  (2317, 473)
  clkbuf_2_0_0_clk   clkinv_16  (2634, 791)   channel centre
  clkbuf_3_0_0_clk   inv_16     (2637, 788)
  clkbuf_4_0_0_clk   inv_16     (2220, 788)
  clkbuf_5_0_0_clk   inv_16     (1600, 788)
  clkbuf_6_0__f_clk  inv_16     (1603, 783)
  clkbuf_leaf_0_clk  inv_16     (1893, 780)   drives u_engine_clock_gate and the next cell
  clkbuf_8_0_0_clk   buf_16     (2224, 767)
  clkbuf_9_0_0_clk   buf_12     (2017, 739)
  clkbuf_10_0_0_clk  buf_16     (1897, 723)
  clkbuf_11_0_0_clk  buf_8      (1631, 726)
  clkbuf_12_0_0_clk  buf_12     (1641, 810)
  clkbuf_13_0__f_clk buf_12     (1506, 764)
  clkbuf_leaf_11_clk buf_6      (1530, 701)   4 registers, 0.03 pF of wire


The eight inverters are the trunk that carries the clock 750 um north to the channel centre and then along the strip. The six buffers below ``clkbuf_leaf_0_clk`` do not distribute the clock. They go 330 um east and then 720 um back west, and serve 549 ungated registers (341 of the crossbar) that sit next to the engine clock gate. They are delay, and they exist because the builder balances every register against the deepest branch of the tree.

The registers of the base tree are spread over four depths, as the table below gives (clock gates counted as stages).

.. csv-table::
   :header-rows: 1

   "Depth", "Registers", "Branch"
   "15", "1,955", "ungated registers and the 18 SRAM clock pins"
   "16", "3,534", "behind ``u_engine_clock_gate`` (depth 9, x = 2,044 um)"
   "17", "561", "behind ``u_input.u_clock_gate`` (depth 11)"
   "18", "3,509", "behind ``u_mapper.u_clock_gate`` and ``u_output.u_clock_gate`` (depth 12, x = 3,948 and 4,578 um)"


The latency is set by the mapper and output registers in the east zone. The clock reaches their gates about 2.4 mm east of the pin, and each gate then drives 1,414 and 2,095 registers through six more levels of clusters that hold 8.7 registers each on average (1,102 leaf buffers for 9,559 sinks). The builder log states the bound on the leaves (``LPN-0154 ... leaves of the tree aim at a slew of 150.0 ps at the registers (-max_slew and -load_ratio) and drive 64 pin(s) at most``) and the result (``CTS-0102 Path depth 15 - 18``, ``CTS-0901 Latency 3464.8 - 3531.5 ps, skew 66.8 ps``). Every register nearer the pin is then padded up to that latency, which gives the crossbar its 15 stages.

The other suspects were checked and are not the cause:

- The clock gates are early sinks by design. Their clock pins see 1.31 ns against 3.5 ns at the registers, and the gating check carries that difference (``2.685 setup skew`` to ``u_engine_clock_gate.u_gate/CLK``) without a violation.
- The SRAM clock pins are balanced with the registers (3.604 to 3.742 ns at the slow corner with late derate, the same band as the registers), not early.
- The ``axi_clk`` tree (435 registers, 10 levels, 2.26 ns as built) is delayed to ``clk`` by six ``clkbuf_4`` cells in the post-tree hook. It follows ``clk`` and does not lengthen it.
- The root climbs 750 um to the channel centre in three stages. That is three of the fifteen stages, and the trunk would be needed by any tree fed from that pin.

In power terms the tree's capacitance is 75.1 pF, of which 21.8 pF toggles at the full clock rate (the nets ahead of the gates). That part is 4.7 pF of register and gate clock pins, 5.5 pF of leaf wire, 4.1 pF of buffer input pins inside the tree and 7.5 pF of trunk and balancing wire. The padding cells and the trunk are therefore where a change of tree settings can save power. The pin and leaf load is fixed by the registers.

2.2 Trials
----------

Each trial rebuilt the tree on the release 1.0 placement with one change to ``CTS_ARGS``, kept ``-max_slew 0.15 -apply_ndr root_only`` and ran the full clock-tree stage with its hooks (``axi_clk`` delay line, setup and hold repair). Figures are at the end of the stage, at the slow corner in func mode, except hold, which is the worse of both corners (the fast one). Mean latencies are those of the hook (``FLW-0532``). Skew is over all register clock pins at the slow corner with late derate. Tree cells include the clock gates and the delay line. Runs s2, s3, a1-s2 and a1-s3 repeat the base and a1 on two more placement draws (``-random_seed 2`` and ``3``).

.. csv-table::
   :header-rows: 1

   "Run", "Change", "clk / axi_clk mean (ns)", "Skew (ns)", "Depth", "Tree cells", "Clock (mW)", "Setup WNS / TNS (ns)", "Hold WNS (ns)", "Hold buffers", "Buffers (mW)", "Total (mW)"
   "a0", "none (release 1.0)", "3.491 / 3.492", "0.138", "15-18", "1,516", "11.02", "+0.106 / 0", "+0.150", "353", "12.70", "140.95"
   "a1", "``-sink_clustering_size 32 -sink_clustering_max_diameter 120``", "3.230 / 3.302", "0.100", "12-14", "1,225", "10.10", "+0.207 / 0", "+0.150", "195", "12.64", "139.99"
   "a2", "``-buf_list`` clkbuf_4/8/16, ``-root_buf clkbuf_16``", "5.358 / 5.282", "0.158", "14-16", "1,193", "12.23", "+0.099 / 0", "+0.150", "816", "12.34", "141.73"
   "a3", "``-sink_clustering_max_diameter 200``", "3.350 / 3.280", "0.144", "13-17", "1,326", "10.20", "+0.197 / 0", "+0.150", "239", "12.47", "139.98"
   "a4", "``-clone_clock_gates``", "3.283 / 3.280", "0.112", "12-17", "1,040", "11.05", "+0.187 / 0", "+0.150", "161", "12.66", "140.95"
   "a5", "a1 and a4", "3.263 / 3.302", "0.077", "11-13", "1,216", "10.38", "+0.174 / 0", "+0.150", "234", "12.61", "140.23"
   "s2", "none, second draw", "3.499 / 3.424", "0.143", "14-17", "1,396", "11.03", "+0.064 / 0", "+0.150", "253", "12.40", "140.69"
   "a1-s2", "a1, second draw", "3.139 / 3.157", "0.180", "10-13", "1,389", "10.28", "+0.144 / 0", "+0.150", "265", "12.41", "139.96"
   "s3", "none, third draw", "3.271 / 3.353", "0.106", "12-15", "1,513", "10.62", "+0.178 / 0", "+0.150", "253", "12.11", "140.02"
   "a1-s3", "a1, third draw", "2.990 / 3.034", "0.136", "9-13", "1,240", "9.89", "+0.227 / 0", "+0.150", "158", "12.09", "139.37"


The reasons for each trial were these. Trials a1 and a3 change how sinks are grouped under the gates, to make the gated branches that set the latency shallower. Trial a2 tests whether clock-only cells would avoid the inverter trunk and the ``buf_*`` padding, as run r03 of release 1.0 had found on an earlier placement. Trials a4 and a5 let the builder copy the clock gates, so that each copy drives a smaller branch.

Trial a1 gave the lowest clock power: 0.92 mW less than the base, 291 fewer cells and 0.26 ns less latency. The deepest registers moved from depth 18 to 14 (the registers now sit at depths 12, 13 and 14 with 1,962, 1,975 and 5,622 sinks), and the crossbar flop is reached in 12 stages. The always-toggling capacitance fell from 21.8 to 19.8 pF, most of the drop in buffer input pins inside the tree (4.1 to 2.6 pF). On the second and third draws the same settings saved 0.75 and 0.73 mW and took four and two levels off the deepest registers. The base tree itself varies from draw to draw (depth 12-15 to 15-18, 10.62 to 11.03 mW), so each trial is compared with the base tree on its own draw. Clock-only cells (a2) made a slower and costlier tree, as before. Gate copies (a4) made only one copy and saved no power. Trial a3 was close to a1 with a longer tree.

The base tree and a1 were taken on through global route on all three draws, with the figures below.

.. csv-table::
   :header-rows: 1

   "Run", "Setup WNS / TNS (ns)", "Hold WNS (ns)", "Overflow (tracks)", "Clock (mW)", "Buffers (mW)", "Total (mW)"
   "a0", "+0.057 / 0", "+0.150", "11", "11.66", "14.14", "143.17"
   "a1", "+0.030 / 0", "+0.151", "1", "10.71", "14.23", "142.40"
   "s2", "+0.010 / 0", "+0.150", "2", "11.62", "13.97", "143.03"
   "a1-s2", "-0.133 / -0.133", "+0.150", "0", "10.89", "13.74", "142.04"
   "s3", "-0.167 / -0.202", "+0.150", "10", "11.29", "13.37", "142.08"
   "a1-s3", "+0.026 / 0", "+0.150", "0", "10.42", "13.63", "141.56"


At global route the saving holds at 0.73 to 0.95 mW of clock power and 0.51 to 0.99 mW in total. Setup went down on two draws and up on the third, by no more than it moves from one draw to the next with the base tree (-0.167 to +0.057 ns). On the second draw one endpoint (``u_input.pairs_left[9]``, the worst endpoint of the base as well) was left at -0.133 ns after the antenna hook's last repair.

3. Repair cells of timing-driven global placement
=================================================

3.1 What they fix
-----------------

The repair inside timing-driven global placement is the placer's own buffering and sizing, run at two points of the placement (``GPL-0107 ... repair_design delta area: 176062.610 um^2 (+24.08%)`` at an overflow of 0.35 and ``+1.98%`` at 0.23). Every cell that it left in the routed base is named ``rebuffer*``. The 26,360 survivors were timed on the routed base with the sign-off slow extraction, and their worst slack is given below.

.. csv-table::
   :header-rows: 1

   "Worst slack through the cell", "Cells"
   "under 0.5 ns", "312"
   "0.5 to 1.5 ns", "4,205"
   "1.5 to 3 ns", "7,322"
   "3 to 6 ns", "6,453"
   "over 6 ns", "7,085"
   "unconstrained", "983"


Of these cells, 11,042 are inverters and 15,318 buffers, 12,800 drive one load and 9,540 are driven by another such cell, so most of them form chains on long nets. Only 4,517 sit on paths within 1.5 ns of the clock.

Slack alone does not tell whether a cell is needed, so the placed base was tested directly. Its 15,991 ``rebuffer`` buffers with 1.5 ns of slack or more were removed (inverters cannot be removed singly). Setup then fell to -4.655 ns (TNS -537.6 ns) through slew. Design repair (slew, capacitance and fanout only) put 6,287 buffers back into 5,593 nets and resized 1,650 cells, and setup returned to -0.086 ns (TNS -0.101 ns). So about 40% of the slack-rich buffers are needed for slew and capacitance against the design's 0.5 ns transition limit at the slow corner, and the rest carry setup that the repairs of the next stages would otherwise rebuild. The flow trials below show that they do rebuild it. The setup repair of the clock-tree stage also removes 8,269 buffers and resizes 30,268 cells of the whole design, which is where most of the placer's surplus is pruned.

3.2 Trials
----------

Each trial ran from the release 1.0 pin placement (stage 3_2) through global route with the release 1.0 hooks, except b6, which ran from the placed base. Placement figures are with ideal clocks and placement parasitics, so hold is given from the clock-tree stage on. Hold at global route is the worse of both corners (the fast one).

.. csv-table::
   :header-rows: 1

   "Run", "Change", "Place WNS / TNS (ns)", "Place buffers (cells, mW)", "CTS WNS / TNS (ns)", "CTS buffers (mW)", "GRT WNS / TNS (ns)", "GRT hold (ns)", "Overflow (tracks)", "GRT buffers (cells, mW)", "GRT total (mW)"
   "base", "none", "+0.069 / 0", "42,764, 12.75", "+0.106 / 0", "12.70", "+0.057 / 0", "+0.150", "11", "40,692, 14.14", "143.17"
   "b1", "``GPL_KEEP_OVERFLOW=0``", "-2.397 / -238.5", "22,283, 10.68", "-0.014 / -0.014", "12.70", "-0.300 / -5.771", "+0.150", "34", "40,568, 14.31", "143.23"
   "b2", "``GPL_KEEP_OVERFLOW=0.2``", "-0.634 / -8.774", "39,954, 11.83", "+0.155 / 0", "11.89", "+0.004 / 0", "+0.150", "6", "39,320, 13.29", "142.24"
   "b4", "hook: buffers over 1.5 ns slack removed after placement", "-0.059 / -0.059", "33,528, 11.71", "+0.036 / 0", "13.11", "-0.300 / -0.914", "+0.151", "0", "38,217, 14.76", "144.39"
   "b5", "``GPL_TIMING_DRIVEN=0``", "-2.905 / -302.4", "22,669, 10.19", "-0.617 / -12.25", "10.14", "-0.645 / -28.00", "+0.150", "12", "35,143, 11.45", "140.61"
   "b6", "setup repair of both hooks limited to failing paths", "as base", "as base", "+0.086 / 0", "12.77", "-0.156 / -0.156", "+0.151", "0", "44,960, 14.58", "143.67"
   "s2", "none, second draw", "-0.202 / -0.202", "42,621, 12.26", "+0.064 / 0", "12.40", "+0.010 / 0", "+0.150", "2", "41,508, 13.97", "143.03"
   "s2-b2", "b2, second draw", "-0.617 / -3.137", "39,828, 11.80", "+0.064 / 0", "11.90", "-0.170 / -0.172", "+0.150", "0", "40,199, 13.21", "142.03"
   "s3", "none, third draw", "+0.213 / 0", "42,671, 12.19", "+0.178 / 0", "12.11", "-0.167 / -0.202", "+0.150", "10", "40,494, 13.37", "142.08"
   "s3-b2", "b2, third draw", "-0.573 / -5.186", "39,903, 11.90", "+0.117 / 0", "11.91", "-0.371 / -1.947", "+0.150", "3", "39,307, 13.10", "141.86"


The reasons were these. Trial b1 leaves the netlist alone during placement, so that design repair on the final placement adds only what slew needs. Trial b2 keeps only the later repair pass, on a placement closer to the final one. Trial b4 applies the removal test of section 3.1 as a hook (the design repair of the next step restores slew). Trial b5 is placement without timing. Trial b6 stops the clock-tree and global-route setup repairs from sizing the whole design, which the tool's own message names as the source of most resizing (``RSZ-9969 ... most of these are on paths that met``). In b1 and b5 the placed design is about 20,000 buffers lighter, but global route ends 0.300 and 0.645 ns short on setup. In b1 the clock-tree stage bought the buffers back (26,221 inserted there), and buffer power at global route equals the base's. Trial b5 keeps 2.7 mW of the saving and misses setup by the most. Trial b4 ends with more buffer power than the base, and b6 with 4,000 more buffers, because the whole-design sizing that it stopped also removes buffers and sizes cells down.

Only b2 saved buffer power at global route on every draw (0.85, 0.76 and 0.27 mW). It had 0.4 to 0.8 ns less setup slack at placement, which the clock-tree stage recovered, but it ended global route 0.05 to 0.20 ns below the base tree of the same draw on all three.

Three more settings were tried or examined without effect. ``RECOVER_POWER=100`` stops the global-route stage with ``STA-0103 there are several scenes: name one with -scene``, because the stock helper calls ``report_power`` without a corner and the flow loads two. The same power recovery called from the clock-tree and global-route hooks made no move and left the design as it was. ``TNS_END_PERCENT`` was not tried, because in the base only 9 endpoints fail before the setup repair of the clock-tree stage and 19 before that of global route, so a smaller share would leave a few endpoints failing and spare few cells.

4. Recommendation
=================

Release 1.1 does not take either change. The SRAM port clock gates bring both
revisions under the goal on their own, and a new tree would have meant a new
base, new ECO rounds and their sign-off for about 1 mW. The
recommended change for a later release is trial a1: two sink-clustering options on the tree builder, in ``flow/config.mk`` (``tree_power.diff``):

::

  -export CTS_ARGS = -max_slew 0.15 -apply_ndr root_only
  +export CTS_ARGS = -max_slew 0.15 -apply_ndr root_only \
  +                  -sink_clustering_size 32 -sink_clustering_max_diameter 120


On three placement draws it saves 0.73 to 0.92 mW of clock power at the clock-tree stage and 0.5 to 1.0 mW in total at global route, and it shortens the mean ``clk`` latency by 0.26 to 0.36 ns at the slow corner. No setting of the placement repair is recommended. The cells of that repair are needed for slew and later for setup, and the only setting that saved power at global route (b2, ``GPL_KEEP_OVERFLOW = 0.2``, 0.3 to 0.9 mW) lost setup on every draw. The clock tree change is therefore worth about 1 mW of the 25.9 mW needed, and the SRAM clock gating must carry the rest.

The change carries these risks:

- Setup: global route ended at +0.030, -0.133 and +0.026 ns with the new tree against +0.057, +0.010 and -0.167 ns with the base tree on the same three draws. The miss of the second draw is on ``u_input.pairs_left[9]``, the base's own worst endpoint. The routed stage and sign-off must confirm setup on the release 1.1 netlist.
- Hold: the flow met its 0.15 ns hold margin at the fast corner in every run, with 195, 265 and 158 hold buffers at the clock-tree stage against 353, 253 and 253 for the base tree. Hold after extraction was not checked.
- ``axi_clk`` balance: the delay line still converges to half a stage, with six or seven cells. It left ``axi_clk`` 0.072, 0.018 and 0.044 ns later than ``clk`` at the slow corner on the three draws, against 0.001, -0.075 and 0.082 ns with the base tree.
- SRAM clock pins: they stay inside the register band (3.352 to 3.452 ns against 3.352 to 3.453 ns on the first draw, 3.062 to 3.189 ns against 3.062 to 3.198 ns on the third).
- Integration: the mean register latency moves by about -0.26 ns at the slow corner, so the latency table of the integration notes must be read again from sign-off's extraction.
- Routing: overflow at global route was 1, 0 and 0 tracks against 11, 2 and 10 for the base tree.

5. Not done
===========

Detailed routing, extraction and sign-off were not run on any trial, so every figure is the flow's estimate and the power figures at global route read about 2.3 mW over the routed ones. The SRAM timing rests on the typical views. The base, a1 and b2 were run on three placement draws and the other settings on one, and the draw-to-draw spread of setup at global route (0.22 ns for the base tree) is as large as most of the effects. All trials used the release 1.0 netlist, not that of release 1.1 with SRAM clock gating, which changes the gated branches that set the latency. The inverters of the placement repair were not tested for removal, and a limit of 1.5 ns was the only one tried for the removal hook. The estimate script's annotation falls to 96.4% on runs with many rebuilt logic cones, and the unannotated nets there carry the timer's default activity.

