.. ============================================================================
.. r35_metal_eco.rst  Revisions A1 and B1 by the metal-only change
.. ============================================================================

===================================================
r35: revisions A1 and B1 by the metal-only change
===================================================

1. Result
=========

``make metal-eco`` applied ``eco/flat_single/rtl.patch`` and ``tb.patch``
to copies of the tree, synthesized the patched RTL, and ran ``eco/flat_single/metal_eco.tcl`` on the final databases
of A0 (run r33) and B0 (round 1, run r34). The script took 21 spares on
each and rerouted 55 nets, and the same spares were taken on both, since
the registers and clusters that it reads lie where the timing round left
them. The whole sign-off run of A1 passed
every check but ``electrical``: sign-off's frozen check found the same
cells in the same places, fill included, and its equivalence check proved
the final netlist equal to the resynthesized patched RTL. Electrical failed
on 69 pins over the slew limit, because the change extended drive-1 nets to
spares up to 560 um away. The item stands in ``signoff/pending``.

=====================================  ==============================  ==============================
Figure                                 A1                              B1
=====================================  ==============================  ==============================
Start                                  A0, ``base/6_final.def``         B0, ``eco1/6_final.def``
Spares taken                           21 of 2,888                     21 of 2,888
Nets rerouted                          55 (21 new)                     55 (21 new)
Nets held in the last routing pass     19                              19
Cells added, removed, resized, moved   0, 0, 0, 0 (sign-off frozen)    0, 0, 0, 0 (by script)
Antenna faults after routing           0                               0
Router violations                      0                               0
=====================================  ==============================  ==============================

The whole run of A1 (``--record``) reported, among its checks::

  PASS  frozen       5 of 5 items passed
          base_layers: 0 changes; ports, pins, pin_order, outline: 0 changes
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed (1143 of 30902 compare points on random cycles)
  PASS  gatesim      24 of 24 items passed
  PASS  bench        16 of 16 items passed
  PASS  mutants      2 of 2 items passed (96.7% / 80.0% by the testbench alone)
  PASS  slack        36 of 36 items passed
  FAIL  electrical   11 of 19 items passed
          fail slew/func/ss_100C_1v60: 69 pins over; worst spare_137_or2_2_0/A 1.914 ns (at most 0.5)
          fail capacitance/func/ss_100C_1v60: 2 pins over; worst _099860_/X 136.1 fF (at most 105.3),
               spare_138_nor4_2_0/Y 39.58 fF (at most 36.63)
  PASS  drc          3 of 3 items passed
  PASS  goals        7 of 7 items passed
  figures: ... synth_cells=71126 ... power_mw=98.672 period_ns=12.5 setup_slack_ns=0.40949
           hold_slack_ns=0.12634 ... eco_cells_changed=0
  SIGNOFF FAIL lectoure_dfts_a1 (not signed off): 29 passed; failed: electrical

A layer-by-layer XOR of A1's GDS against A0's (``make metal-masks``) found
differences on mcon, met1 to met4 and via to via3 only, and none on nwell,
diff, tap, poly, licon1, li1, via4, met5 or the implant layers, and the
XOR of B1 against B0 found the same layers. ``mcon`` changes because every
signal pin of the cells is on li1.

2. Patch and Spares
===================

The RTL patch adds ``flat_single`` to the configuration group of
``dfts_regs`` (reset by ``axi_rst``, written with ``enable`` under byte
strobe 0), reads it back on bit 1 of CTRL, and in ``dfts_mapper`` clears
FIRST and LAST of an entry with both set while the bit is set, as the entry
is taken (specification, sections 6.3 and 14). The script built it from the
spares below. The distances are Manhattan, from the spare's centre to the
farthest load on its output and to the farthest driver of its inputs.

==============================  ==========  ========================================  =========  =========
Spare                           Kind        Function                                  Load (um)  Driver
                                                                                                 (um)
==============================  ==========  ========================================  =========  =========
``spare_138_sdfxtp_1_0``        sdfxtp_1    ``FLAT_SINGLE`` register                  93.9       103.6
``spare_138_nand2_2_0``         nand2_2     copy of ENABLE's hold term                23.5       88.7
``spare_141_inv_4_0``           inv_4       ``w_data[1]`` inverted, for the copy      208.8      29.4
``spare_137_or2_2_0``           or2_2       copy of ENABLE's load term                31.0       558.1
``spare_137_buf_4_0``           buf_4       drive of that term                        415.0      31.0
``spare_138_a21oi_2_0``         a21oi_2     copy of ENABLE's data gate                39.5       415.0
``spare_142_nor4_2_0``          nor4_2      ``ar_word[3:0]`` zero                     229.9      120.3
``spare_5_nor4_2_0``            nor4_2      ``ar_word[7:4]`` zero                     7.3        159.6
``spare_138_nor4_2_0``          nor4_2      ``ar_word[9:8]`` zero, no write held      272.0      203.4
``spare_142_buf_4_0``           buf_4       drive of that term                        180.7      272.0
``spare_16_nor4_2_0``           nor4_2      not busy                                  212.6      325.6
``spare_5_and4_2_0``            and4_2      CTRL read start                           246.9      229.9
``spare_138_and2_2_1``          and2_2      ``FLAT_SINGLE`` and ``ar_have``           4.6        170.0
``spare_138_and2_2_0``          and2_2      read-back term                            292.5      246.9
``spare_5_buf_4_0``             buf_4       drive of the read-back term               787.6      292.5
``spare_141_or2_2_0``           or2_2       ``s_axi_rdata[1]`` data                   195.2      787.6
``spare_138_buf_4_0``           buf_4       ``FLAT_SINGLE`` to the mapper             750.1      8.9
``spare_43_nand2_2_0``          nand2_2     FIRST kept                                4.8        747.8
``spare_43_nand2_2_1``          nand2_2     LAST kept                                 14.9       750.1
``spare_43_and2_2_0``           and2_2      FIRST of the entry                        46.6       82.8
``spare_43_and2_2_1``           and2_2      LAST of the entry                         87.5       94.9
==============================  ==========  ========================================  =========  =========

The register file's flops stand on both sides of the map RAM, so its read
data register is some 540 um from its address registers, and the mapper's
entry flops are 750 um from the register file. The three long new nets
took a spare ``buf_4`` each. The spare flop is clocked from
``clknet_leaf_2__000579_``, the leaf of the configuration clock gate that
clocks ``u_regs.enable``, because synthesis gives the bit that gate in the
patched RTL and sign-off's equivalence compares register clocks. It is
stitched into chain 6 before ``u_regs.irq_enable[4]``, whose scan input
``u_regs.irq_enable[3]`` it now takes, with that flop's scan enable; chain
6 grows from 1,249 to 1,250 flops. In the mapper, the entry flops keep their
hold muxes and the scan input of ``next_entry[3]`` and ``next_valid``, and
the buffer ``rebuffer5399`` and the pins ``_106160_/B2`` and ``_079036_/B2``
moved to the new FIRST and LAST nets.

The four control clusters were not used. The register file's centre fell on
the map RAM, so its two clusters stand at the RAM's north edge, about 350
um from the register file's flops, and the nearest spares lay in the cover
and grid clusters beside them. A later spare stage should place the control
clusters at the register file's flops rather than at their centre.

3. Routing
==========

The first routing pass moved the wires of five nets outside the change,
among them the clock leaf ``clknet_leaf_14_clk``, to make way. Make compares
each pass's DEF with the start by shape (``eco/flat_single/check_nets.py``)
and runs the change again with the moved nets held as special nets, which
the router keeps. The passes moved 5, 4 and 10 further nets, and the fourth
pass, with 19 nets held, moved none::

  check-nets: 115,269 nets in the start, 115,290 in the change, 55 changed, 55 rerouted by the change
  check-nets: PASS, every other net keeps its wires

``make check-metal-nets`` repeats the comparison on the final DEFs of A1 and
B1, and fails on a copy of A1 with one wire of ``net10001`` moved (``make
check-metal-nets-fault``).

4. Checks
=========

The own checks of A1 and B1 passed: the four-state check and the scan shift
simulation on their netlists (chain 6 of 1,250 flops, 285 spare flops tied
off and exempt), the floorplan and pin checks, the spare check (21 spares in
use), ``make check-metal-nets``, and ``make equiv-metal``, in which the
equivalence job proved the final netlists of A1 and B1 equal to the patched
RTL (``EQUIVALENT (exit 0)`` each, registers free, ``scan_en`` held at 0).
The hand-off views of A1 and B1 passed their check against the layouts.
Sign-off's frozen check of B1 alone (``--only frozen``) found no change of
the base layers, ports, pins, pin order or outline against B0, with 55 nets
rerouted. Its slack and electrical groups alone (``--only slack,electrical``)
gave setup +0.095 ns and hold +0.126 ns at 12.0 ns, and failed electrical on
the same 69 pins as A1. B1 has had no whole sign-off run.

5. Electrical Failure
=====================

The slew failures lie on four kinds of net, all made long by the change:

=================================================  ==================  =================
Net                                                Worst slew at ss    Cause
=================================================  ==================  =================
write decode ``_099860_`` (``or4b_1``) to the      1.91 ns, 136 fF     copies up to 560
copies of ENABLE's gates                                               um from the gates
                                                                       they copy
read address and handshake registers               up to 0.91 ns       decode spares up
(``sdfxtp_1``) to the decode spares                                    to 325 um away
``s_axi_rdata[1]``'s data driver (``o21ai_1``) to  1.14 ns             nearest ``or2``
the spare ``or2``                                                      200 um away
the two longest buffered nets (750 and 790 um)     0.57 and 0.60 ns    one ``buf_4`` each
=================================================  ==================  =================

The spare plan allows 250 um from any logic cell to a cluster, but a
drive-1 register or gate meets the 0.5 ns limit over about 120 um of wire
at the slow corner (design review, finding 5.3). Near the register file the
grid leaves its largest gaps, because the file's flops stand on both sides
of the map RAM, and the control clusters stand at the RAM's north edge,
some 350 um from them. A second attempt needs clusters within about 100 um
of every register and gate that a change may tap, control clusters at the
register file's flops, copies placed beside the gates they copy, and a
second buffer on nets over about 400 um. It needs a new base, so it was not
made in this run.
