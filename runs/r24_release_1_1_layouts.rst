.. ============================================================================
.. r24_release_1_1_layouts.rst  Base and stepping B of release 1.1
.. ============================================================================

============================================
r24: base and stepping B of release 1.1
============================================

1. Result
=========

The RTL with the SRAM port clock gates (specification, section 4.1) was taken
through the whole flow, and stepping B was made again from the new base by
the unchanged ECO scripts. Sign-off's record groups (bench, size, placement,
routing, constraints, exceptions, slack and power, with the fixed items and
goals for stepping B) were run with ``--record`` on both layouts. The power
goal of at most 115 mW is met at both levels.

=================================  ==============  ==============  ==============  ==============
Figure                             1.0 base (r11)  1.1 base        1.0 B (r18)     1.1 B
=================================  ==============  ==============  ==============  ==============
Power, workload, typical           140.88 mW       108.22 mW       144.19 mW       110.19 mW
Setup WNS, func, ss                +0.156 ns       +0.323 ns       +0.088 ns       +0.049 ns
Hold WNS, ff                       +0.112 ns       +0.119 ns       +0.113 ns       +0.119 ns
Synthesized cells                  70,061          70,014          70,061          70,014
Placed standard cells              105,272         106,032         105,272         106,032
Cell area                          949,807 um2     987,054 um2     950,517 um2     987,298 um2
Wire length                        5.733 m         5.539 m         5.734 m         5.539 m
Timed / excepted endpoints         41,102 / 8      41,210 / 750    41,102 / 8      41,210 / 750
=================================  ==============  ==============  ==============  ==============

The slack and power runs reported::

  base   PASS  slack   36 of 36 items passed, 550 s
         PASS  power    4 of 4 items passed, 678 s
         figures: ... power_mw=108.22 period_ns=12.5 setup_slack_ns=0.32328 hold_slack_ns=0.11943
  B      PASS  frozen   5 of 5 items passed, 404 s
         PASS  slack   36 of 36 items passed, 579 s
         figures: ... power_mw=110.19 period_ns=12 setup_slack_ns=0.04901 hold_slack_ns=0.11943

2. Base
=======

The flow is that of release 1.0 with one change: the signal pins are drawn
from the table of the release 1.0 layout and fixed at the floorplan, so the
pin placer leaves them (``flow/pins_fixed.tcl``). A first run without that
change let the pin placer move 197 pins, which improved setup at global
route but broke the abstract that the chip is wired to. It was discarded.
The final layout has the pins, macros (position and orientation) and power
grid of release 1.0: the pin check passes, and the macro components and the
whole special-net section of the DEF are identical to release 1.0's.

Synthesis gave 70,014 cells, 47 fewer than release 1.0, with 9,992
registers (18 trail flops more). The clock tree holds 1,609 cells against
1,506, with 22 clock gates. The tree builder reported a path depth of 13 to
16 on ``clk`` (15 to 18 in release 1.0), a latency of 3.36 to 3.45 ns and a
warning (``CTS-0935``) that two registers' clock paths differ by 20 cells.
The flow ended global route at +0.165 ns setup and +0.153 ns hold, and the
router with no violation. Sign-off's extraction gives +0.323 ns setup at the
slow corner and +0.119 ns hold at the fast corner.

The excepted endpoints rose from 8 to 750. The exceptions are the same eight
(the reset ports' bound and hold waiver in each mode). Synthesis merged the
``test_mode`` bypass of the AXI reset synchronizer into the logic behind it
(an ``a222oi_1`` on the path from ``axi_rst_n`` to ``irq`` and the AXI
ready outputs), so that the timer no longer stops the pin at the
synchronizer in func mode, where ``test_mode`` is held low. The 373 endpoints
that ``axi_rst_n`` now reaches there are structural only, since the
equivalence of the final netlist with the RTL (``make equiv-final``) holds
with those paths as they are, and they meet the one-period bound with 9 ns
to spare.

The origin of the placed cells, by ``flow/cell_origin.tcl`` on the stage
databases with the extraction of the sign-off slack run, is given below
against run U (r14).

===========================================  ==============  ==============
Kind, first stage                            Release 1.0     Release 1.1
===========================================  ==============  ==============
Synthesis cells                              65,340          64,980
Repair cells, global placement               26,360          31,285
Setup repair cells, floorplan                608             0
Setup repair cells, clock tree               7,973           5,116
Setup repair cells, global route             748             0
Design repair buffers                        1,359           2,145
Clock tree cells (with the delay line)       1,512           1,616
Hold buffers                                 1,007           506
Port buffers                                 257             239
Tie cells, antenna cells, scan gates         108             145
Total                                        105,272         106,032
===========================================  ==============  ==============

The repair in timing-driven global placement left 4,925 cells more than in
release 1.0, and the later setup repairs 4,213 fewer. With the pins fixed
before placement, the placer met timing at placement with its own repair,
and the floorplan's setup repair found nothing to do. Run r23 discusses
these cells.

3. Stepping B
=============

``make eco`` ran both rounds on the new base with the sign-off extraction of
each start database. By the round script's timing on that extraction, the
base at 12.0 ns failed setup by 0.163 ns on 22
endpoints (TNS -1.175 ns), 17 of them inside the butterfly and three from
the crossbar to the butterfly. Round 1 sized 120 cells, and legalization
moved 48 of them, after which sign-off's slack group gave +0.049 ns setup and
+0.119 ns hold (``build/eco/eco1``). Round 2 found no clock driver to size
and one endpoint within its margin, and sized one cell. Against the base, 121 of 106,032 standard cells
(0.114%) are disturbed (``make check-eco``), and no clock tree cell; sign-off
counts 170, since it takes a cell both resized and moved twice. The last
round's figures are those of the record run above.

4. Power
========

``flow/power_groups.py`` on the power outputs of the two record runs gives
the split below. The SRAM clock pins fell from 38.4 to 6.7 mW (base) and
from 40.0 to 6.9 mW (stepping B). The 22 clock gates draw 0.07 mW.

==========================================  ======  ======
Group (mW)                                  1.1     1.1 B
==========================================  ======  ======
SRAM stated power                           61.00   61.00
SRAM clock pins                             6.65    6.92
SRAM, rest of own power                     0.19    0.20
Clock tree cells and clock gates            10.60   11.04
Flops and lockup latches                    12.26   12.77
Data buffers, inverters and delay cells     11.94   12.45
Other logic                                 5.58    5.81
Total                                       108.22  110.19
==========================================  ======  ======

5. Skew Budget between the Clocks
=================================

``make clock-skew-budget`` on both final databases with the extraction of
the sign-off slack runs gave a tolerated skew of ``axi_clk`` against ``clk``
of 0.240 ns late and 0.324 ns early at the fast corner, which binds, on both
revisions (0.213 and 0.155 ns in release 1.0). The integration notes,
section 4.1, give every corner.

6. Not Run Here
===============

The record runs left out DRC, LVS, IR drop, the clock and electrical checks,
the structure and crossing checks, the RTL comparison and the gate-level
simulation. The release run of release 1.1 runs them all.
