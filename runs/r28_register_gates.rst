.. ============================================================================
.. r28_register_gates.rst  Register clock gates and the leaf clusters
.. ============================================================================

=============================================================
r28: register clock gates and leaf clusters, release 1.1
=============================================================

1. Result
=========

Release 1.1 as first built (commit 5bcfe0e, r24 and r27) left 2,397 flops on
ungated clocks: the crossbar, the bank ports, the map port, the controller
and the register file. They took 7.3 mW in the base, and the clock tree
cells that served them alone took about 3 mW more (r22). Their register
groups load only on an enable, and each now has a clock gate that follows
that enable (specification, section 9.1). The tree takes the leaf clusters
that r23 recommended (32 sinks within 120 um). The RTL was taken through the
whole flow with the outline, pins, macros and power grid of release 1.0,
stepping B was made again by the unchanged ECO scripts, and sign-off's
record groups were run with ``--record`` on both layouts (commit 599e0c1).

========================================  ===============  ===============  ===============  ===============
Figure                                    Base, 5bcfe0e    Base, 599e0c1    B, 5bcfe0e       B, 599e0c1
========================================  ===============  ===============  ===============  ===============
Power, workload, typical                  108.81 mW        98.89 mW         110.81 mW        100.51 mW
Clock tree cells and clock gates          10.82 mW         6.67 mW          11.28 mW         6.95 mW
Flops and lockup latches                  12.27 mW         6.41 mW          12.78 mW         6.68 mW
Data buffers, inverters, delay cells      12.21 mW         12.28 mW         12.73 mW         12.82 mW
Other logic                               5.66 mW          5.68 mW          5.90 mW          5.93 mW
Flops on an ungated clock                 2,397            148              2,397            148
Clock gates                               22               62               22               62
Setup WNS, func, ss                       +0.251 ns        +0.132 ns        +0.070 ns        +0.096 ns
Hold WNS, ff                              +0.123 ns        +0.123 ns        +0.123 ns        +0.123 ns
Synthesized cells (sign-off's count)      72,731           71,634           72,731           71,634
Placed standard cells                     109,133          109,688          109,133          109,688
Utilization                               45.54%           45.44%           45.54%           45.46%
========================================  ===============  ===============  ===============  ===============

The SRAM groups are unchanged (6.65 mW of clock pins, 0.20 mW of other
Liberty power and 61.00 mW stated, 6.92 mW of clock pins at 12.0 ns). The
record runs reported::

  base  PASS  slack  36 of 36 items passed
        PASS  power   4 of 4 items passed
        figures: ... synth_cells=71634 ... power_mw=98.888 period_ns=12.5
                 setup_slack_ns=0.13239 hold_slack_ns=0.12294 timed_endpoints=41290
  B     PASS  frozen  5 of 5 items passed
        PASS  slack  36 of 36 items passed
        figures: ... power_mw=100.51 period_ns=12 setup_slack_ns=0.096207
                 hold_slack_ns=0.12294 ... eco_cells_changed=687

2. Power by Unit
================

The table gives the units with new gates, from ``flow/power_groups.py`` on
the power output of the base's record runs (r24 and this run). Figures are
in mW at 12.5 ns.

==========================  ====================  ====================
Unit                        5bcfe0e (flops, all)  599e0c1 (flops, all)
==========================  ====================  ====================
``u_ctrl``                  2.51, 3.89            0.29, 0.53
``u_regs``                  0.69, 1.18            0.04, 0.15
``u_xbar``                  1.38, 4.60            0.38, 3.06
``u_port_a0`` ... ``b3``    2.33, 4.60            0.64, 2.94
``u_map_port``              0.25, 0.39            0.01, 0.03
Clock tree, shared          --, 5.27              --, 3.15
==========================  ====================  ====================

The controller's two descriptors (about 580 flops) load once a symbol, and
the register file's configuration registers only on a register write, so
both units now draw little more than their ungated handshake flops. The
crossbar keeps 2.4 mW of logic power in its read and write multiplexers,
which gating does not reach.

3. Clock Tree
=============

The tree builder reported the depths and latencies below for the base. The
sign-off figures come from its clocks group on the base (run
``--only clocks`` on this layout) and, for 5bcfe0e, from release run r27.

===================================  ======================  ======================
Figure                               5bcfe0e                 599e0c1
===================================  ======================  ======================
Tree cells (buffers and inverters)   1,499                   1,809
Clock gates                          22                      62
``clk`` path depth (builder)         14 to 19                11 to 14
``axi_clk`` path depth (builder)     10                      8 to 9
``clk`` latency (builder, slow)      3.50 to 3.55 ns         3.37 to 3.60 ns
``clk`` mean latency, ss / tt / ff   3.643 / 2.048 / 1.371   3.663 / 2.047 / 1.374
``axi_clk`` mean latency, ss/tt/ff   3.557 / 2.006 / 1.350   3.630 / 2.014 / 1.351
``clk`` skew, all registers, ss      0.329 ns                0.308 ns
Port register skew, ss               0.140 ns                0.156 ns
Clock-pin slew, typical              94 ps                   93 ps
Clock tree power, base               10.82 mW                6.67 mW
===================================  ======================  ======================

The clock power falls by 4.15 mW, because the leaves behind the 40 new
gates stop with their registers, and the shared upper tree falls from 5.27
to 3.15 mW. The tree has 310 more cells, since every register gate heads a
small tree of its own. The leaf clusters made the paths three to five levels
shorter, but the mean latency did not fall as in the trials of r23 (0.26 to
0.36 ns less). About 2,250 more registers now sit behind a gate, whose
insertion delay the builder balances against the rest, and the two effects
cancel at the slow corner. The separate share of each was not measured.

The latency of the registers is the same within 0.02 ns on ``clk`` and 0.07
ns later on ``axi_clk`` at the slow corner, so the chip tree that was
balanced to the first build of release 1.1 needs at most that correction.
The tolerated skew between the clock pins, by ``make clock-skew-budget`` on
the sign-off extraction of each layout, is 0.19 ns late and 0.27 ns early
at both levels (fast-corner hold binds both), against 0.22 and 0.22 ns
before.

4. Gate Enables
===============

A gate's clock pin sits above the subtree that it heads, so its enable has
less time than a register's input. On the routed base with sign-off's slow
extraction, the worst setup slack at the enable of a new gate is +2.882 ns
(``u_ctrl.u_pass_clock_gate``, fed by the pass schedule), then +3.486 ns and
+3.552 ns at two bank write gates, against +1.533 ns at the input unit's
gate, which was there before. The enables are not near the worst path. The
measurement was made with the place-and-route tool's timer and a script
outside the repository.

5. Stepping B
=============

The ECO rounds ran unchanged from the new base. Round 1 took the base at
12.0 ns from -0.369 ns (TNS -23.62 ns, 161 endpoints, 73 inside the
butterfly and 64 from the crossbar to it) to +0.076 ns by sign-off's slack
group, resizing 566 cells (109 moved by legalization). Round 2 resized 17
more, to +0.096 ns. The own count of disturbed cells is 577 of 109,688
(0.526%), and sign-off's ``eco_cells_changed``, which counts a cell resized
and moved twice, is 687 against the limit of 4,387 (4% of the base).

6. Checks
=========

The layouts were built twice from the same sources, once by ``make gds`` and
``make eco`` and once more after a comment change in the controller, and
the final DEFs of the base and of round 2 were the same to the byte
(MD5 6d0ec984... and 157d3a09...). On these layouts the four-state check, the
scan shift simulation (eight chains of 1,249 flops, two lockup latches), the
pin table, the equivalence of the final netlist with the RTL (EQUIVALENT)
and the hand-off views' check (both revisions, PASS) passed. The locked
testbench passes on the RTL with the latency of 1,532 cycles. The mutant
check of the testbench alone gave 28 of 30 and 17 of 20 (survivors 2, 15,
92, 97, 107), and branch coverage fell to 96.8% (testbench notes, sections 7
and 8).

7. Not Checked
==============

Only one placement draw was made, so the setup change of the base (+0.251 to
+0.132 ns) cannot be split between the gates, the clusters and the draw.
Power is sign-off's estimate on its workload, with the SRAM views taken as
given. The whole sign-off of both layouts was left to the release run of
release 1.1.
