.. ============================================================================
.. r18_signoff_b.rst  Whole sign-off run of stepping B, ECO round 2
.. ============================================================================

==============================================
r18: whole sign-off run of stepping B (eco2)
==============================================

1. Result
=========

``signoff run signoff/lectoure_dfts_b.toml -D round=eco2 -j 8 --record`` on
ECO round 2 (configuration of commit e23e545) took 81 minutes. It passed 28
checks in both modes at every corner, DRC with the kit's deck and LVS
included, and failed two: power and, because of it, IR drop.

The power check asks the workload to run the clock at the period that the
func mode signs off. The bench runs at the first clock's period in
``design.json``, which is the base's 12.5 ns. The configuration now passes
``+period_ns=12.0`` to the workload (commit c4cf8e1), and the power check
then passed alone (``--only power``, ``build/eco/power-b``), at 144.2 mW
against 140.9 mW at 12.5 ns. The IR drop, which this run could not compute
without the power figure, passed in a later ``--only power,ir`` run
(``build/eco/ir-b``) at 0.125% on VDD and 0.104% on VSS::

  PASS  power        4 of 4 items passed, 628 s
  PASS  ir           2 of 2 items passed, 941 s
          drop/VDD: 0.12539 % (at most 3), 2.26 mV at u_bank_b1.u_sram
          drop/VSS: 0.10361 % (at most 3), 1.86 mV at u_bank_a0.u_sram

=================================  ===================  ======================
Figure                             Stepping B (r18)     Base (r11)
=================================  ===================  ======================
Period (clk / axi_clk)             12.0 / 24.0 ns       12.5 / 25.0 ns
Setup, func, ss                    +0.088 ns            +0.156 ns
Hold, func, ff                     +0.113 ns            +0.112 ns
Setup, shift, ss                   +15.21 ns            +15.21 ns
Clock-pin slew, tt                 127 ps               90 ps
Port register skew, clk, ss        0.164 ns             0.160 ns
Port register skew, axi_clk, tt    0.057 ns             0.057 ns
Mean clock latency, clk, ss        3.630 ns             3.622 ns
Latency, 1,200 points              1,532 cycles         1,532 cycles
Cells resized, moved (frozen)      453, 94              --
DRC (kit deck), LVS                clean, pass          clean, pass
Power, workload, typical           144.2 mW (rerun)     140.9 mW
Static IR drop, VDD / VSS          0.125% / 0.104%      0.12% / 0.10%
                                   (rerun)
=================================  ===================  ======================

The gate-level check ran every bench run on the synthesized netlist and on
round 2's final netlist, from three random starts and from all ones, and all
passed. Its workload runs on the final netlist printed ``FIGURE
latency_cycles 1532``, within the limit of 1,560 cycles. The gate-level runs
have no cell delays, so the bench's clock period does not change the figure.

The clock-pin slew rose from 90 to 127 ps at the typical corner, because the
rounds took leaf clock inverters down in size (r16, r17). The limit is 150
ps.

Lines from the run::

  PASS  frozen       5 of 5 items passed, 885 s
  PASS  slack        36 of 36 items passed, 1215 s
  FAIL  power        3 of 4 items passed, 1252 s
          fail period/clk: the workload test=workload runs clk at 12.5 ns, and the
          mode func signs it off at 12 ns; pass the bench that period in power.workload
  PASS  clocks       16 of 16 items passed, 1530 s
  PASS  lvs          11 of 11 items passed, 2631 s
  PASS  drc          3 of 3 items passed, 4840 s
  PASS  goals        6 of 6 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL lectoure_dfts_b (not signed off): 28 passed; failed: power, ir

2. Frozen Figures
=================

The frozen check held logic, ports, pins, pin order and outline against the
base's final DEF and reported 453 cells resized, 94 moved, none added or
removed. The goal ``eco_cells_changed`` adds these up (547, against 4,210),
so a cell both resized and moved counts twice there. The project's own count
(``make check-eco``) takes each cell once: 453 of 105,272 (0.430%).

3. Not Checked
==============

The whole run computed no IR drop, since it needs the power figure; the
figures above come from the later runs of those two checks alone. The record
check wrote stepping B's figures to ``runs/signoff.csv`` and compared none.
