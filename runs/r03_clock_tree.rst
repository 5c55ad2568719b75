.. ============================================================================
.. r03_clock_tree.rst  Clock tree on the committed placement
.. ============================================================================

=====================================
r03: clock tree and clock balance
=====================================

1. Result
=========

The tree was first built with the builder's own settings on the placement
of r02, then with a leaf slew aim of 0.15 ns at the slow corner and a delay
line at the ``axi_clk`` pin. The second version is the one in the flow. Both
trees come from one placement (``PLACE_DENSITY`` 0.55), timed with placement
parasitics after the SDC was read again on the built tree.

The table below compares the two.

================================  ===============  ==========================
Figure                            Builder alone    Slew aim and delay line
================================  ===============  ==========================
clk latency, slow (ns)            3.15 to 3.20     3.25 to 3.32 (mean 3.279)
axi_clk latency, slow (ns)        1.70 to 1.73     mean 3.268
clk less axi_clk, slow / fast     1.43 / 0.53 ns   0.011 / 0.040 ns
Worst clock-pin slew, typical     160 ps (SRAM)    124 ps (SRAM)
Hold before repair, fast          -1.01 ns         -0.012 ns
Hold buffers in the tree stage    --               249
WNS / TNS after repair, slow      --               +0.220 / 0 ns
================================  ===============  ==========================

2. Cause and Fix
================

The builder balances each clock on its own. ``axi_clk`` has 436 registers
in the east zone and reached them 1.4 ns before ``clk`` reached its 9,559,
so every path between the two clocks lost that much on one check. The hold
misses of the first tree were all of this kind (``u_input.symbol_desc`` from
the register file, and the scan lockup latch into ``u_mapper.desc``). The
post-tree hook now adds ``clkbuf_4`` cells at the ``axi_clk`` pin until the
slow-corner means are within half a stage. Seven cells were needed here.

The builder's leaves aimed at 163 ps at the slow corner and left the SRAM
clock pins at 160 ps at the typical corner, over the 150 ps limit. An aim of
0.15 ns gives 124 ps there. A list of clock cells alone (latency 3.49 to
3.58 ns, skew 93 ps) and a skew limit of 0.25 ns (latency 3.58 to 3.64 ns)
were tried and both made a longer tree, so neither was kept.

Lines from the tree stage::

  [INFO FLW-0531] axi_clk delay line of 7 cells, clk leads by 0.014 ns
  [INFO FLW-0532] slow corner: mean arrival clk 3.279 ns, axi_clk 3.268 ns
  [INFO FLW-0532] fast corner: mean arrival clk 1.332 ns, axi_clk 1.292 ns
  worst slack max 0.220
  worst slack min 0.150

3. Not Checked
==============

Routing, extraction and the sign-off clocks check were not run on this
placement.
