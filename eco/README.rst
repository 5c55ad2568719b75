.. ============================================================================
.. README.rst  Timing ECO rounds of stepping B
.. ============================================================================

=============================
Stepping B ECO rounds
=============================

1. Design
=========

Stepping B runs ``clk`` at 12.0 ns (83.33 MHz) and ``axi_clk`` at 24.0 ns. It
is made from the base revision's routed database by timing ECO rounds. The
base's RTL, constraints and flow are not touched, so ``make gds`` still
rebuilds the base bit for bit. Each round is a Tcl script on the previous
round's final database, run as a make stage that writes its own database,
DEF, netlist and GDS into ``build/lectoure_dfts/results/sky130hd/lectoure_dfts/ecoN``.
The rules of the ECO (no logic change, outline, pins, macros and power grid
fixed, the clock tree resized but not rebuilt, at most 4% of the standard
cells disturbed) are given in the specification, section 12.

A round loads its start database with the slow and fast corners and the
sign-off extraction of that database, changes cells, legalizes only the
changed cells with every other cell locked, removes the wires of every net
on a changed cell, and routes those nets again incrementally. Fill cells are
then placed again and the supplies connected. No RTL or test change was
needed, so ``eco/`` holds no patch.

2. Rounds
=========

Stepping B of release 1.2 is one round, ``eco/round1.tcl``, on the release
1.2 base. Its figures are listed below, before and after the round (setup
at the slow corner and hold at the fast corner, func mode, at 12.0 ns), with
the disturbed count against the base's 108,449 standard cells, spares left
out (run r37). The figures before the round are the round script's timing on
the base's sign-off extraction, and those after it are sign-off's slack
group.

=====  =============================  ==================  =================  ========  =========  ==============  ======
Round  Changes                        Setup WNS (ns)      Setup TNS (ns)     Failing   Hold (ns)  Disturbed       Record
=====  =============================  ==================  =================  ========  =========  ==============  ======
1      sizing on the butterfly,       -0.355 to +0.066    -14.38 to 0        140 to 0  +0.118 to  596 (0.550%)    r37
       crossbar to butterfly,                                                          +0.120
       crossbar to mapper and
       twiddle paths, 595 cells and
       one clock driver, 163 of them
       moved by legalization
=====  =============================  ==================  =================  ========  =========  ==============  ======

The rounds of earlier releases are kept below as history. Each ran on its
own release's base with the scripts of its commit: release 1.1's two rounds
at commit 36b25bd, and release 1.0's two rounds at commit 79305fc. The
figures of release 1.1 are against its base's 109,688 standard cells.

=====  =============================  ==================  =================  ========  =========  ==============  ======
Round  Changes                        Setup WNS (ns)      Setup TNS (ns)     Failing   Hold (ns)  Disturbed       Record
=====  =============================  ==================  =================  ========  =========  ==============  ======
1      sizing on the butterfly,       -0.369 to +0.076    -23.62 to 0        161 to 0  +0.123 to  568 (0.518%)    r28, r32
       crossbar to butterfly and                                                       +0.123
       twiddle paths, 566 cells, 109
       of them moved by legalization
2      no clock driver left to size,  +0.076 to +0.096    0 to 0             0 to 0    +0.123 to  577 (0.526%)    r28,
       17 cells sized                                                                  +0.123                     r30, r31
=====  =============================  ==================  =================  ========  =========  ==============  ======

The rounds of release 1.0 are listed below against that base's 105,272
standard cells.

=====  =============================  ==================  =================  ========  =========  ==============  ======
Round  Changes                        Setup WNS (ns)      Setup TNS (ns)     Failing   Hold (ns)  Disturbed       Record
=====  =============================  ==================  =================  ========  =========  ==============  ======
1      sizing on the adder chains,    -0.344 to -0.035    -15.69 to -0.265   143 to    +0.112 to  174 (0.165%)    r16,
       41 leaf clock inverters one                                           17        +0.113                     r21
       size down for useful skew
2      20 clock tree cells up to two  -0.035 to +0.088    -0.265 to 0        17 to 0   +0.113 to  453 (0.430%)    r17,
       levels above the leaves one                                                     +0.113                     r18,
       size down, sizing on the                                                                                   r20
       crossbar to butterfly paths
=====  =============================  ==================  =================  ========  =========  ==============  ======

The shift mode kept +15.212 ns of setup and +0.112 to +0.113 ns of hold in
every round. Each round's netlist is proved equal to the base's final netlist
register by register, with scan (``make equiv-eco``).

3. Rerunning the Rounds
=======================

``make eco`` builds the base if needed, extracts it with the sign-off
command's slack group (``build/eco/base``), and runs every round in order.
Each round after the first starts from the previous round's database and its
extraction (``build/eco/ecoN``), which ``make eco-slack`` also gives for the
last round. The steps are listed below.

==============================================  =============================================
Command                                         Result
==============================================  =============================================
``make eco``                                    all rounds, to ``ecoN/6_final.gds``
``make eco-slack``                              sign-off's extraction and timing of the last
                                                round, in ``build/eco/ecoN``
``make check-eco``                              macros, power grid, clock tree and the
                                                disturbed count against the base
``make check-eco-fault``                        the same check on eight bad layouts
``make equiv-eco``                              each round's netlist against the base's
``make final-checks-b``                         four-state check, scan shift simulation and
                                                floorplan check of the last round
``signoff run signoff/lectoure_dfts_b.toml``    whole sign-off of the last round;
                                                ``-D round=ecoN`` for another round
==============================================  =============================================

A round takes about a minute in the router on eight threads, and the
finishing report and GDS merge two more. The slack group of sign-off takes
8 to 9 minutes on four threads, and a whole sign-off run about 85 minutes.

4. Notes
========

The router's timer reads internal paths within 5 ps of sign-off, but counts
the port budgets from a clock pin about 0.13 ns later than sign-off's, so
input paths read worse and output paths better in the round logs (r16,
section 4). The rounds therefore aim at a setup margin of 0.1 ns in the
router's timer.

The repair of the router stops when it cannot raise the worst endpoint, and
then takes back what it sized. A round that leaves one endpoint out of reach
of sizing must first mend that endpoint by other means, as round 2 of
releases 1.0 and 1.1 did with the leaf clock inverters of the input unit.

5. Metal-only Change
====================

5.1 Method
----------

Revisions A1 and B1 add ``CTRL.FLAT_SINGLE`` (specification, section 14) to
the final databases of the base and of stepping B by a change of the metal
and via layers alone. The function is written as a patch of the RTL
(``eco/flat_single/rtl.patch``) and its test as a patch of the testbench
(``tb.patch``), which make applies to copies in ``build/flat_single``. The
patched RTL is synthesized there only so that sign-off can prove the layouts
equal to it. No netlist of the change is committed, because the script
builds the change anew on each database.

``eco/flat_single/metal_eco.tcl`` reads a final database and works on
register names, which synthesis and every timing round keep. It copies the
part of ``u_regs.enable``'s data cone that depends on ``enable`` or
``w_data[0]`` onto spares, with the spare flop and ``w_data[1]`` in their
places, and shares the write decode and the reset. It adds the read-back
term to ``s_axi_rdata[1]`` from the read address and handshake registers,
and gates the mapper's entry flops for FIRST and LAST on their way to the
issue path, leaving each flop's hold mux and scan path alone. Each gate takes
the nearest free spare of its function. A gate with an inverted input
(``nand2b``, say), which the spare mix lacks, is built as its plain gate
with a spare inverter on that input. A new net that reaches more than
250 um from a spare of drive 2 gets a spare ``buf_4`` at its driver. The
spare flop is clocked from the configuration clock gate's leaf that clocks
``enable``, stitched into its chain before the nearest flop of that leaf,
and takes its scan enable. Only the nets whose pins changed lose their wires
and are routed again, incrementally. The router moves wires of nets that
are only dont_touch to make way, so every other net is marked special while
it runs, and make compares the result with the start by shape
(``eco/flat_single/check_nets.py``) and fails on any other net that changed.
An antenna fault on the rerouted nets takes a spare diode and another
routing pass. No cell is added, removed, moved or resized, and fill stays
as it is.

5.2 Rerunning
-------------

The steps are listed below.

==============================================  =============================================
Command                                         Result
==============================================  =============================================
``make flat-single-sources``                    patched copies of the RTL, testbench and
                                                design file in ``build/flat_single``
``make flat-single-synth``                      the patched RTL synthesized
``make metal-eco``                              A1 and B1, to ``a1/6_final.gds`` and
                                                ``b1/6_final.gds``
``make compat-test``                            the locked testbench on the patched RTL
``make flat-single-test``                       the patched testbench on the patched RTL
``make flat-single-mutants``                    mutants of the new logic against the patched
                                                testbench
``make check-metal-nets``                       every net outside the change keeps its wires
                                                (``-fault`` on a moved wire)
``signoff run signoff/lectoure_dfts_a1.toml``   whole sign-off of A1, and ``_b1`` of B1
==============================================  =============================================

The script takes about two minutes on eight threads, the shape comparison
half a minute, and the finishing report and GDS merge about two minutes
more. Its log (``a1/metal_eco.log``) lists each
spare taken with its distance to its farthest load and driver, the buffered
nets, the scan link and every rerouted net.

5.3 Spares left
---------------

A0 and B0 hold 141 clusters of 2,848 spare cells, and B0 has exactly A0's
spares, since the timing rounds keep them fixed. The change takes 22 of them,
so 2,826 are left on each of A1 and B1 for a later fix, among them 281 spare
flops. Eleven of the 22 come from the register file's first control cluster
(``spare_131``), and the clusters used are listed in the run record (r37).

