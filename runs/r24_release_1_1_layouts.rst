.. ============================================================================
.. r24_release_1_1_layouts.rst  Base and stepping B of release 1.1
.. ============================================================================

============================================
r24: base and stepping B of release 1.1
============================================

1. Result
=========

The RTL with the SRAM port clock gates (specification, section 4.1) and the
kept reset bypass muxes (r25) was taken through the whole flow, with the
port buffer step that r26 called for, and stepping
B was made again from the new base by the unchanged ECO scripts. Sign-off's
record groups (bench, size, placement, routing, constraints, exceptions,
slack and power, with the fixed items and goals for stepping B) were run
with ``--record`` on both layouts. The power goal of at most 115 mW is met
at both levels.

=================================  ==============  ==============  ==============  ==============
Figure                             1.0 base (r11)  1.1 base        1.0 B (r18)     1.1 B
=================================  ==============  ==============  ==============  ==============
Power, workload, typical           140.88 mW       108.81 mW       144.19 mW       110.81 mW
Setup WNS, func, ss                +0.156 ns       +0.251 ns       +0.088 ns       +0.070 ns
Hold WNS, ff                       +0.112 ns       +0.123 ns       +0.113 ns       +0.123 ns
Synthesized cells                  70,061          72,731          70,061          72,731
Placed standard cells              105,272         109,133         105,272         109,133
Cell area                          949,807 um2     997,327 um2     950,517 um2     997,797 um2
Wire length                        5.733 m         5.701 m         5.734 m         5.701 m
Utilization                        44.93%          45.54%          44.93%          45.54%
=================================  ==============  ==============  ==============  ==============

The record runs reported::

  base   PASS  slack   36 of 36 items passed
         PASS  power    4 of 4 items passed
         figures: ... synth_cells=72731 ... power_mw=108.81 period_ns=12.5
                  setup_slack_ns=0.25092 hold_slack_ns=0.12335 timed_endpoints=41211
                  exceptions=8 excepted_endpoints=10
  B      PASS  frozen   5 of 5 items passed, 612 s
         PASS  slack   36 of 36 items passed
         PASS  power    4 of 4 items passed
         figures: ... power_mw=110.81 period_ns=12 setup_slack_ns=0.069932
                  hold_slack_ns=0.12334 ... eco_cells_changed=338

2. Base
=======

The flow is that of release 1.0 with three changes. The signal pins are drawn
from the table of the release 1.0 layout and fixed at the floorplan, so the
pin placer leaves them (``flow/pins_fixed.tcl``). A first run without that
change let the pin placer move 197 pins, which improved setup at global
route but broke the abstract that the chip is wired to, and was discarded.
The scan hook keeps a synchronizer's first stage from ending any clock run
of a chain (r25), and the hook after global route gives a buffer to every
output port that the timing repairs left driven by logic (r26), which was
``scan_out[6]``. The final layout has the pins, macros (position and
orientation) and power grid of release 1.0: the pin check passes, and the
macro components and the whole special-net section of the DEF are the same
as in release 1.0.

Synthesis gave 72,731 cells, 2,670 more than release 1.0, with 9,992
registers (18 trail flops more). Its estimate names a path from the AXI
reset synchronizer through the kept bypass mux to ``s_axi_arready`` as 1.49
ns short, because a kept ``mux2_1`` drives the whole AXI reset load until
layout buffers it. Synthesis then spent the extra cells. The layout closed
that path, and sign-off's extraction gives +0.251 ns setup at the slow
corner and +0.123 ns hold at the fast corner. The clock tree holds 1,492
cells and the delay line, with 22 clock gates. The tree builder reported a
path depth of 14 to 19 on ``clk`` (15 to 18 in release 1.0) and a latency
of 3.50 to 3.55 ns. The flow ended global route at +0.054 ns setup and
+0.151 ns hold, and the router with no violation.

The origin of the placed cells, by ``flow/cell_origin.tcl`` on the stage
databases with the fast extraction of the ECO's sign-off slack run, is given
below against run U (r14).

===========================================  ==============  ==============
Kind, first stage                            Release 1.0     Release 1.1
===========================================  ==============  ==============
Synthesis cells                              65,340          66,352
Repair cells, global placement               26,360          31,916
Setup repair cells, floorplan                608             0
Setup repair cells, clock tree               7,973           6,316
Setup repair cells, global route             748             0
Design repair buffers                        1,359           2,279
Clock tree cells (with the delay line)       1,512           1,498
Hold buffers                                 1,007           387
Port buffers                                 257             243
Tie cells, antenna cells, scan gates         108             142
Total                                        105,272         109,133
===========================================  ==============  ==============

The repair in timing-driven global placement left 5,556 cells more than in
release 1.0, and the later setup repairs 3,013 fewer. With the pins fixed
before placement the floorplan's setup repair found nothing to do, and the
placer's own repair carried the setup work. Half of the placer's repair
cells drive a single load over a median span of 45 um. Run r23 discusses
these cells.

3. Stepping B
=============

``make eco`` ran both rounds on the new base with the sign-off extraction of
each start database. By the round script's timing on that extraction, the
base at 12.0 ns failed setup by 0.251 ns on 59 endpoints (TNS -3.975 ns):
28 inside the butterfly, 25 from the crossbar to the butterfly, 5 inside the
twiddle unit and one in the mapper. Round 1 sized 273 cells, 62 of which
legalization moved, after which sign-off's slack group gave +0.055 ns setup
and +0.123 ns hold (``build/eco/eco1``). Round 2 found no clock driver to
size and sized three cells. Against the base, 276 of 109,133 standard cells
(0.253%) are disturbed (``make check-eco``), and no clock tree cell. The
last round's figures are those of the record run above.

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
SRAM, rest of own power                     0.20    0.20
Clock tree cells and clock gates            10.82   11.28
Flops and lockup latches                    12.27   12.78
Data buffers, inverters and delay cells     12.21   12.73
Other logic                                 5.66    5.90
Total                                       108.81  110.81
==========================================  ======  ======

5. Skew Budget between the Clocks
=================================

``make clock-skew-budget`` on both final databases with the extraction of
the record runs gave the tolerated skew of ``axi_clk`` against ``clk`` that
the integration notes, section 4.1, list for every corner.

6. Not Run Here
===============

The record runs left out DRC, LVS, IR drop, the clock and electrical checks,
the structure and crossing checks, the RTL comparison and the gate-level
simulation. The release run of release 1.1 runs them all.
