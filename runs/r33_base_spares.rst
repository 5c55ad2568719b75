.. ============================================================================
.. r33_base_spares.rst  Base of release 1.2 with spare cells
.. ============================================================================

=================================================
r33: base of release 1.2 (A0) with spare cells
=================================================

1. Result
=========

The RTL of release 1.1 was taken through the whole flow with the spare cell
stage (``flow/spares.tcl``) after global placement, on commit b05a29e, in
five minutes to the merged GDS on eight threads. The base holds 143
clusters of 2,888 spare cells (27,267.40 um2, 0.35% of the core), and every
logic cell lies within 208.5 um of a cluster's centre (``make
check-spares``, limit 250 um). The whole sign-off run
passed 29 of its 30 checks and failed only ``record``, because the setup
slack had moved from the recorded +0.132 ns to +0.410 ns. Sign-off's slack
group was then run again with ``--record`` (``--only slack``, 36 of 36
items) and renewed the recorded setup and hold figures.

The first build (commit 44a373e, after a fix of variable scope in the hook)
placed 188 clusters, 53 of them to cover cells that global placement had
left over the banks and that legalization later moved to the banks' edges.
Those cells are no longer counted for cover, and the build of this record
added 8 cover clusters, in the strip under the map RAM and in the bank gaps
at the core edges.

=========================================  ===============  ===============
Figure                                     Release 1.1      A0
=========================================  ===============  ===============
Synthesized cells (sign-off's count)       71,634           71,634
Standard cells of the design               109,688          108,382
Spare cells                                --               2,888
Tap / fill cells                           69,213 /         69,213 /
                                           567,702          561,901
Utilization, spares included               45.44%           45.45%
Setup WNS, flow's own report, ss           +0.02 ns         +0.33 ns
Setup WNS, sign-off slack group            +0.132 ns        +0.410 ns
Hold WNS, ff                               +0.123 ns        +0.128 ns
Chains                                     8 x 1,249        8 x 1,249
=========================================  ===============  ===============

The whole run reported::

  PASS  power        4 of 4 items passed
  PASS  ir           drop/VDD 0.084611 %, drop/VSS 0.069889 % (at most 3)
  PASS  clocks       16 of 16 items passed (clock-pin slew 94.3 ps at tt)
  PASS  drc          3 of 3 items passed
  FAIL  record       16 of 17 items passed
          fail setup_slack_ns: 0.40977, recorded as 0.13239 (within 0.25)
  figures: ... synth_cells=71634 ... cell_area_um2=9.9078e+05 power_mw=98.669
           period_ns=12.5 setup_slack_ns=0.40977 hold_slack_ns=0.12774
  SIGNOFF FAIL lectoure_dfts (not signed off): 29 passed; failed: record

The spares draw no power in the workload (0.00 mW by ``flow/power_groups.py``,
leakage included) and hold 0.35 points of the 45.45% utilization. Power by
group is 61.00 mW stated SRAM power, 6.84 mW of SRAM Liberty power, 6.80 mW
of clock tree cells and gates, 6.40 mW of flops, 12.07 mW of data buffers
and 5.55 mW of other logic. The clock reaches the registers 0.17 ns earlier
than in release 1.1 at the slow corner (mean 3.497 against 3.663 ns), so a
chip tree balanced to release 1.1 must be set again (integration notes,
section 4.2).

2. Origin of the Cells
======================

``flow/cell_origin.tcl`` was run on the stage databases of A0 as in run
r14, with the fast corner on sign-off's extraction of the final database.
The table gives the cells of the final database by origin, against r14's
base of release 1.0.

======================================  ==============  ==============
Origin                                  r14 (1.0)       A0 (1.2)
======================================  ==============  ==============
Synthesis                               65,340          67,342
Timing repair in global placement       26,360          27,663
Timing repair after the tree            --              6,561
Timing repair at global route           --              2,856
Clock tree and delay lines              --              1,644
Design repair                           --              1,403
Hold buffers                            1,007           513
Port buffers, tie cells, scan gates,    --              402
lockup latches, antenna cells
Total, spares apart                     105,272         108,382
Spare cells                             --              2,888
======================================  ==============  ==============

The repair inside timing-driven global placement gives a quarter of the
cells, as in release 1.0, and hold repair made 513 cells against 1,007. At
the fast corner, 69 hold endpoints repaired in the tree step and 61 repaired
at global route sit between 0 and the 0.15 ns margin. The rows marked --
are not given by origin in r14, which gives them by step (its section 2).

3. Own Checks
=============

The own checks of A0 passed: the four-state check and the scan shift
simulation of the final netlist (eight chains of 1,249 flops, the 286 spare
flops tied off and exempt), the floorplan check (45.45%), the spare check
and the pin table. ``make equiv-final`` proved the final netlist equal to
the RTL (``EQUIVALENT (exit 0)``, ``scan_en`` held at 0). Every fault run of
``make fault-checks`` failed on its bad input with its own message, the
untied spare flop (``spare flop spare_0_sdfxtp_1_0 is off the chains but not
tied off``) and the moved cluster (``cluster 0 is centred at (706.4,
147.4), 599.8 um from its grid point``) among them. The views of A0 passed
their check against the layout, and both views fault runs failed as they
must once their folder was emptied of a timing table that the release 1.1
layout had left there.
