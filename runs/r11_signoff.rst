.. ============================================================================
.. r11_signoff.rst  Whole sign-off run on the committed flow
.. ============================================================================

=============================================
r11: whole sign-off run on the committed flow
=============================================

1. Result
=========

The sign-off command was run whole (``signoff run signoff/lectoure_dfts.toml
-j 8 --record``), in both modes at every corner, on run U: the layout that
``make gds`` builds at commit 9713b71. It ended in SIGNOFF PASS, with 29
checks passed and five not applicable (frozen, rebuilt, levels, faults and
record, whose figures it wrote to ``signoff.csv``). The run took 83 minutes,
most of it in the DRC deck (4,989 s).

Run U differs from run T (r08, r10) by one change of the stitch script: each
chain reaches its ``scan_out`` through an AND gate with ``test_mode``. A
first try gated with ``scan_en`` instead, which made a 2.5 ns port-to-port
path that the flow timed in func mode and missed by 0.18 ns. ``test_mode`` is
constant in both modes, so the gate opens no path, and the flow's own slack
went from +0.070 ns (T) to +0.119 ns (U). ``make gds`` took 4 minutes on
eight threads.

The table compares the sign-off figures of runs S (r09) and U.

=========================================  ============  ============  =========
Figure                                     S (r09)       U (r11)       Limit
=========================================  ============  ============  =========
Setup slack, func, ss 100 C                +0.108 ns     +0.156 ns     >= 0
Hold slack, func, ff -40 C                 +0.113 ns     +0.112 ns     >= 0
Setup slack, shift, ss 100 C               +15.315 ns    +15.212 ns    >= 0
Clock-pin slew, typical                    101 ps        90 ps         150 ps
Port register skew, clk, ss                0.112 ns      0.160 ns      0.5 ns
Port register skew, axi_clk, ss            --            0.048 ns      0.75 ns
Worst slew, SRAM address pin, ss           --            0.114 ns      0.5 ns
Pins over the slew limit                   2             0             0
Static IR drop, VDD / VSS                  0.12% / --    0.12% /       3%
                                                         0.10%
Power, workload at 12.5 ns, typical        140.3 mW      140.9 mW      --
Cell area                                  949,977 um2   949,810 um2   --
Wire length                                5.63 m        5.73 m        --
Router violations, antennas                0, 0          0, 0          0
DRC (kit deck), LVS                        clean, pass   clean, pass   clean
=========================================  ============  ============  =========

The worst setup path runs from the crossbar's lane data to the butterfly's
pair sums (``u_xbar.lane_data[113]`` to ``u_butterfly.g_lane[3].pair_sum_im[16]``).
The stream-input port paths that were worst in T no longer are.

Lines from the run::

  PASS  gatesim      22 of 22 items passed, 688 s
  PASS  slack        36 of 36 items passed, 1146 s
  PASS  lvs          11 of 11 items passed, 2793 s
  PASS  drc          3 of 3 items passed, 4989 s
        note: density was not checked
  figures: ... power_mw=140.88 period_ns=12.5 setup_slack_ns=0.15621 hold_slack_ns=0.11222 ...
  SIGNOFF PASS lectoure_dfts: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

2. Own Checks
=============

The project's own checks were run on run U's final netlist and DEF with
``make final-checks``, and each was run once more on a bad input with
``make fault-checks``.

================================  ======  =====================================  ===================================
Check                             Result  Figure                                 Bad input, and what it gave
================================  ======  =====================================  ===================================
Four-state reset check, netlist   pass    808 cycles, no unknown control output  reset of out_valid's flop removed:
                                                                                 out_valid unknown, fails
Scan shift simulation             pass    8 chains of 1,246 to 1,247 flops       middle scan input tied low: chain 7
                                                                                 passes no pattern, fails
Floorplan and scan targets        pass    44.93% utilization,                    lockup latch scan_lockup_4_0 taken
                                          5,378.78 x 1,536.80 um                 out: chain 4 passes from axi_clk
                                                                                 to clk without one, fails
================================  ======  =====================================  ===================================

The floorplan check now traces each flop's clock pin through the tree to
its port. On the final DEF of T it had read the leaf net's name and reported
666 false lockup-latch misses. The SDC limits no slew on clock paths alone,
so no clock-tree slew script is needed beyond the sign-off clock check.

3. Mutants with the Internal-State Bench
========================================

Six mutants of the sign-off draw survived the port-level bench in the whole
run (2, 12, 93, 97, 106 and 109). The internal-state bench of commit 5b478ea
was then listed as an extra bench, and the bench, mutant and coverage checks
were run again (``--only bench,mutants,coverage -j 7``, 6 minutes).

======================  ==================  ==================  =====
Draw                    Port-level bench    With the extra      Bar
                        (whole run)         bench
======================  ==================  ==================  =====
All modules             28 of 30            30 of 30            85%
Control logic           16 of 20            17 of 20            70%
======================  ==================  ==================  =====

Mutants 93, 97 and 106 still survive the sign-off check, whose simulation
keeps only the macro and clock-gate instances, so the unit checkers do not
attach; ``make whitebox-test`` shows the bench failing on all six changes in
the RTL.

4. Not Checked
===============

DRC density was not checked, and the SRAMs are black boxes to DRC and LVS.
IR drop was fed over the 15 met5 pin shapes of each supply, the block's
feed points, so it shows the block's own share only. The power figure rests
on the SRAMs' stated power and a zero-delay activity run. Equivalence of the
final netlist with the RTL in the sign-off command left 1,106 of 30,827
compare points on 20,000 random cycles; it proved the final netlist equal to
the synthesized one. The project's equivalence job then proved U's final
netlist equal to the RTL (``make equiv-final``, 33 s, ``scan_en`` held at 0,
scan outputs removed).
Stepping B (12.0 ns) was not run.
