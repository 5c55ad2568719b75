.. ============================================================================
.. r36_timing_review.rst  Timing review of the four levels of release 1.2
.. ============================================================================

=====================================================
r36: timing review of the four levels of release 1.2
=====================================================

1. Result
=========

``make timing-review`` was run on the final database of each level with the
sign-off extraction of its run: A0 from r33, B0 from r34, A1 from r35, and
B1 from the slack and electrical groups of r35. Each review took under 20
seconds. Its worst setup slack matches sign-off's within 3 ps at every
level. The figures are at the slow corner (ss, 1.60 V, 100 C) in func mode
unless a corner is named.

2. Clock Gate Enables
=====================

The worst setup slacks at the enables of the 62 clock gates are given
below. The input unit's gate, fed by ``in_valid`` within the input budget,
comes first on every level, as in release 1.1 (+1.501 ns there). The
worst enable of a register clock gate is that of the controller's pass
gate, which release 1.1 measured at +2.882 ns with a script outside the
repository.

===========================================  ========  ========  ========  ========
Gate                                         A0        A1        B0        B1
===========================================  ========  ========  ========  ========
``u_input.u_clock_gate`` (``in_valid``)      +1.266    +1.266    +0.966    +0.966
``u_ctrl.u_pass_clock_gate``                 +3.480    +3.480    +2.980    +2.980
``u_port_a1.u_write_clock_gate``             +3.761    +3.761    +3.262    +3.262
===========================================  ========  ========  ========  ========

3. Clock Skew
=============

The spread of the clock arrival over all registers of each clock, and the
largest distance of a port register from the mean, are given below in ns.
The spare flop that A1 and B1 take joins ``axi_clk`` (436 registers against
435).

================================  ======  ========  ========  ========  ========
Figure                            Corner  A0        A1        B0        B1
================================  ======  ========  ========  ========  ========
``clk`` skew, all registers       ss      0.329     0.329     0.329     0.329
``clk`` skew, all registers       ff      0.170     0.170     0.170     0.170
``clk`` port register skew        ss      0.083     0.083     0.083     0.083
``axi_clk`` skew, all registers   ss      0.176     0.176     0.176     0.176
``axi_clk`` skew, all registers   ff      0.101     0.101     0.101     0.101
``axi_clk`` port register skew    ss      0.105     0.108     0.105     0.108
================================  ======  ========  ========  ========  ========

4. Worst Setup Paths
====================

The worst paths of each level are listed below. Levels counts the cells of
the data path, then those that are neither buffers nor inverters, and tree
the clock tree cells to the launching and the capturing clock pin.

=====  =====  ========  ====================================  ======================================  ======  =====
Level  Mode   Slack     From                                  To                                      Levels  Tree
=====  =====  ========  ====================================  ======================================  ======  =====
A0     func   +0.408    ``in_sof``                            ``u_input.wr_data[12]``                 28/6    --/13
A0     func   +0.410    ``u_xbar.lane_data[96]``              ``u_butterfly.g_lane[3].pair_sum_re``   24/19   13/14
A0     shift  +15.513   ``s_axi_wvalid``                      ``u_regs.w_data[20]``                   11/2    --/14
A1     func   +0.407    ``in_sof``                            ``u_input.wr_data[12]``                 28/6    --/13
A1     shift  +15.512   ``s_axi_wvalid``                      ``u_regs.w_data[20]``                   11/2    --/14
B0     func   +0.092    ``u_butterfly.late_index[1]``         ``u_butterfly.g_lane[3].sum_re[24]``    22/11   14/14
B0     func   +0.096    ``u_butterfly.late_index[1]``         ``u_butterfly.g_lane[1].sum_im[23]``    20/10   14/14
B0     shift  +15.513   ``s_axi_wvalid``                      ``u_regs.w_data[20]``                   11/2    --/14
B1     func   +0.092    ``u_butterfly.late_index[1]``         ``u_butterfly.g_lane[3].sum_re[24]``    22/11   14/14
B1     shift  +15.512   ``s_axi_wvalid``                      ``u_regs.w_data[20]``                   11/2    --/14
=====  =====  ========  ====================================  ======================================  ======  =====

The register paths into the butterfly are limited by the full adders of its
sums, whose largest stages take 0.93 to 1.26 ns each, with wires adding at
most 0.10 ns. The worst input path of A0 and A1 runs from ``in_sof`` at the
west pins through 5.8 ns of logic and wire after the 5.0 ns input budget.
The shift paths are limited by the 20 ns budget of ``s_axi_wvalid``. A1 and
B1 have the worst paths of A0 and B0 within 1 ps, and the paths through the
spares that the change took keep at least +2.57 ns of setup and +0.34 ns of
hold on A1 (``make timing-review``, part 4).
