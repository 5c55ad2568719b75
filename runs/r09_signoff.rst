.. ============================================================================
.. r09_signoff.rst  First whole sign-off run
.. ============================================================================

===================================
r09: first whole sign-off run
===================================

1. Result
=========

The sign-off command was run whole, in both modes at every corner, on the
routed layout of run S (r08), in a clean clone of commit 1a7ed20 with the
synthesized netlist, final DEF and GDS of that run copied in. Run S was an
intermediate state of the flow: its wire-length limit was taken out again
(r08), so the committed flow makes a slightly different layout (run T),
which has not had a whole run yet.

Every check passed except the ones below. The other checks printed FAIL
only because their rows in the pending list had nothing left under them,
and those rows were removed.

=============  =============================================================
Check          Result
=============  =============================================================
structure      2 constant outputs and 4 unread inputs not yet listed; they
               are the slave's response bit 0 and the ignored low address
               bits, now listed with their reasons
electrical     2 pins over the 0.5 ns slew limit on the test_mode net, worst
               0.885 ns at ss (r08)
lock           not applicable in the clone, which has no locked files beside
               it; CI compares them
=============  =============================================================

The figures below are from the run's report. They are recorded in
``signoff.csv``, which the run wrote (``signoff run --record``).

==========================================  =============================
Figure                                      Value
==========================================  =============================
Setup slack, func, ss 100 C                 +0.108 ns
Hold slack, func, ff -40 C                  +0.113 ns
Setup slack, shift, ss 100 C                +15.315 ns
Clock-pin slew at typical                   101 ps (limit 150)
Port skew                                   0.112 ns (limit 0.5)
Router violations                           0
Antenna violations                          0
Static IR drop, VDD                         0.12% (limit 3%)
Utilization                                 44.93%
Placed cells                                105,019
Power, workload run at 12.5 ns, typical      140.3 mW
==========================================  =============================

The gate-level runs passed every bench run on the synthesized and the final
netlist from three random starts and from all ones, so the latency of
1,532 cycles holds on both netlists. Equivalence of the final netlist with
the synthesized one was proved, and the final netlist matched the RTL with
1,111 of 30,827 compare points resting on 20,000 random cycles.

Lines from the run::

  PASS  bench        15 of 15 items passed, 188 s
  PASS  mutants      2 of 2 items passed
  OPEN  electrical   15 of 19 items passed
        fail slew/func/ss_100C_1v60: 2 pins over; worst max_cap59732/A
        0.8846 ns (at most 0.5), load_slew59558/X 0.8799 ns (at most 0.5)
  note: static, with ideal supplies: VDD over its 15 pin shapes on met5
  note: not a full proof: 1111 of 30827 compare points rest on 20000
        random cycles

2. Decks
========

The kit's DRC deck found no violation in the GDS of run S, and LVS
matched every pin and port. Both treat the SRAMs as black boxes, and DRC
density was not checked. The run took 92 minutes, most of it in DRC.

::

  FAIL  drc          3 of 4 items passed, 5521 s
        fail pending/*: nothing fails under the pending row lectoure_dfts:drc
        note: density was not checked

3. Own Checks on the Final Layout
=================================

The project's own checks were run on the final netlist and DEF of run T,
the committed flow's layout.

==================================  ======  =========================================
Check                               Result  Note
==================================  ======  =========================================
Scan shift simulation               pass    8 chains of 1,246 to 1,247 flops
Four-state reset check, netlist     fail    every scan_out bit is unknown after reset
Floorplan and scan targets          fail    666 false lockup-latch misses behind the
                                            clock tree, all else as placed
==================================  ======  =========================================

The scan outputs carry the last flop of each chain, a datapath register
without reset. The fix is to gate each scan output with scan_en when the
chains are stitched. The floorplan check reads a flop's clock domain by the
name of its clock net, which after the tree is a leaf net of the tree, and
must trace each clock pin to its root. Both stand in the pending list.

4. Not Checked
==============

The whole run on the committed flow's layout (run T), and the stepping B
period of 12.0 ns, were not run. IR drop was fed over all 15 met5 supply
pin shapes, so it shows the block's own share only.
