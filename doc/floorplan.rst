.. ============================================================================
.. floorplan.rst  Floorplan, power grid and scan of lectoure_dfts
.. ============================================================================

==============================
Lectoure-DFTS floorplan
==============================

1. Outline
==========

The block is a strip of 5,378.78 by 1,536.80 um (3.5:1) that lies between the
downlink receive block to the north and the HARQ buffer to the south. Data
flows from west to east. The core is inset 40.80 um (15 rows) from the north
and south edges, where the write ports of the SRAM banks are wired, and
10.12 um (22 sites) from the east and west edges. The core measures
5,358.54 by 1,455.20 um (535 rows, 11,649 sites), or 7,797,747 um2.

The core is sized from the measured areas below, so that placement ends at
44.4% and the clock tree and hold repair bring the finished block to 45%.
Utilization counts standard cells, taps and macros over the core, without
fill or decap cells. The cell figures come from the RTL of the first full
integration, and the outline is set again from the measured area when the
RTL is frozen.

=====================================================  ==============
Item                                                   Area (um2)
=====================================================  ==============
SRAM macros, 8 x 683.10 x 416.54 + 479.78 x 397.50      2,467,020
Standard cells after synthesis (70,070 cells)             668,505
Scan flops, 9,974 x 6.26 um2 over the plain flops          62,397
Placement buffers and resizing, 25% of the cells          181,708
Well taps                                                  86,600
Total after detailed placement                          3,466,230
=====================================================  ==============

The buffer allowance is the growth measured in the first placement, which
buffered the long wires of the strip and the high-fanout enables. It is
larger than the 10% first assumed.

2. Zones and Macros
===================

The zones follow the data flow. The west zone (x up to 600 um) holds the
input unit, next to the modulation-mapper pins. The bank field (x from 600 to
3,633 um) holds the eight banks. Set A lies along the north edge, mirrored so
that its read port faces south into the central channel. Set B lies along
the south edge with its read port facing north. The channel between the two
sets is 622 um high and holds the bank ports, the crossbars and the engine.
The east zone holds the map RAM on the south edge, the mapper, the register
file near the AXI pins and the output unit.

The macros are placed by ``flow/macros.tcl``, which finds them by instance
name. Their positions are listed below.

=====================  ===========  ======================  =======================
Instance               Orient       Lower left (um)         Edge
=====================  ===========  ======================  =======================
``u_bank_a0.u_sram``   MX           600.12, 1,079.46        flush with north core
``u_bank_a1.u_sram``   MX           1,383.22, 1,079.46      flush with north core
``u_bank_a2.u_sram``   MX           2,166.32, 1,079.46      flush with north core
``u_bank_a3.u_sram``   MX           2,949.42, 1,079.46      flush with north core
``u_bank_b0.u_sram``   R0           600.12, 40.80           flush with south core
``u_bank_b1.u_sram``   R0           1,383.22, 40.80         flush with south core
``u_bank_b2.u_sram``   R0           2,166.32, 40.80         flush with south core
``u_bank_b3.u_sram``   R0           2,949.42, 40.80         flush with south core
``u_map_ram.u_sram``   R0           3,870.12, 73.44         12 rows above south core
=====================  ===========  ======================  =======================

The banks sit flush with the core edge, because rows under 14 um beside a
macro get no well tap. Their port-0 pins then face the 40.80 um margin
outside the core, which holds about 60 met3 tracks and 120 met1 tracks for
the 45 write signals of a bank. Neighbouring banks are 100 um apart. Soft
placement blockages cover these gaps, so that the placer keeps logic out of
the pin fields on the banks' west edges while repair buffers may still be
legalized there. Every macro has a 10 um halo in which the rows are cut.

The map RAM reads on both ports, and port 0 faces south. It is lifted by
12 rows (32.64 um) so that the capture flops of its port-0 read data can be
placed at the pins. Flush with the edge, the first placement could not meet
the output capacitance limit of its ``dout0`` pins.

3. Pins
=======

Pins are placed by the pin placer inside the regions that ``flow/pins.tcl``
sets. The pin groups are listed below. No pin is placed on the north edge.

===========================  ====  =====  ====================  =====
Group                        Pins  Edge   Span (um)             Layer
===========================  ====  =====  ====================  =====
``in_*``                     69    west   full height           met3
``out_*``                    132   east   full height           met3
``clk``, ``axi_clk``         2     south  2,076.32 to 2,156.32  met2
Resets, scan, ``test_mode``  20    south  20 to 560             met2
``s_axi_*``, ``irq``         107   south  4,078.78 to 5,338.78  met2
===========================  ====  =====  ====================  =====

The clock span is the middle gap of set B, less 10 um on each side, which is
the centre of the register load of the channel.

4. Power Grid
=============

The grid has three layers. The met5 stripes stand for the chip grid, carry
the block's supply pins and are the feed points for IR analysis. Signals use
met1 to met4 only, so every free met5 track is left to routes crossing the
strip.

=======  ==========  ==========  ==========  ===================================
Layer    Direction   Width (um)  Pitch (um)  Role
=======  ==========  ==========  ==========  ===================================
met1     horizontal  0.48        2.72        cell rails on every row boundary
met4     vertical    1.60        27.14       straps over the rows, offset 13.57
met5     horizontal  3.20        100.0       stripes of each net, VSS at 25.0 and
                                             VDD at 75.0 above the core edge
=======  ==========  ==========  ==========  ===================================

The SRAM supply rings (``vccd1``, ``vssd1``) lie inside the macro outline, and
the macro LEFs block met1 to met4 around them, so they are reached from met5
only. The met5 stripes run east to west because the rings have their
vertical sides on met4. A macro of 397.5 um or more is crossed by at least
three stripes of each net, and each stripe meets both vertical sides of the
ring, so every ring has at least six via stacks per net. The flow stops at the
grid stage if ``check_power_grid`` finds an unconnected supply pin on a
macro or a tap.

5. Scan
=======

Every flop is replaced by its scan twin (``sdfxtp``) right after the
floorplan, and its scan enable is tied to ``scan_en``. Flops with an enable
are built as a mux in front of a plain flop, because the enable flop's scan
twin (``sedfxtp``) is slower by about 0.2 ns at the slow corner.

After the first global placement, ``flow/scan_stitch.tcl`` orders the flops
along a serpentine over 32 columns of the core and cuts the order into eight
chains of equal length. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``.
Inside a chain the flops are grouped by clock, and a lockup latch
(``sky130_fd_sc_hd__dlxtn_1``, gated by the launching flop's clock) is placed
where the chain passes from one clock to the other. A chain never ends on a
flop whose output feeds exactly one other flop, which keeps the first stage of
every synchronizer off the scan outputs. The last flop reaches
``scan_out[i]`` through an AND gate (``scan_out_gate_i``) with ``test_mode``,
which holds the output low in functional operation, where the datapath flop
behind it has no reset and would otherwise leave it unknown. ``test_mode`` is
constant in both modes, so the gate opens no timing path from a port. The
order of each chain is written to ``scan_chains.rpt`` in the flow's report
folder.

6. Clock Tree
=============

6.1 Structure
-------------

Both clocks enter at the middle gap of set B (section 3). The root of each
tree sits at its pin, and the trunk climbs the gap into the middle of the
central channel. From there the tree spreads east and west along the channel
to the banks and the engine, and on to the east zone. The sinks of each tree
are listed below.

===========  ============================================================
Clock        Sinks
===========  ============================================================
``clk``      9,559 registers, 18 SRAM clock pins and 4 clock gates, which
             drive 7,601 of the registers
``axi_clk``  436 registers of the register file
===========  ============================================================

The SRAM clock pins are leaves of the register tree, like the read-capture
flops beside them, so a macro and its capture flops take one edge. They get
no tree of their own, and on the final layout they arrive between 0.28 ns
before and 0.06 ns after the mean register arrival at the slow corner. The
registers on port paths also sit on the ordinary leaves, and no skew is
built in on purpose, so that the port budgets of the SDC, which count from
the mean register arrival, hold for all of them.

6.2 Settings
------------

The tree is built with the settings below.

=========================  ==========  ==========================================
Setting                    Value       Reason
=========================  ==========  ==========================================
Leaf slew aim (slow)       0.15 ns     The limit of 150 ps holds at the typical
                                       corner, where the same tree reads about
                                       30% faster
Non-default rule           root only   Double-spaced trunks took horizontal
                                       tracks at the channel centre
Skew limit                 none        A limit of 0.25 ns made the builder keep
                                       a reserve and lengthened the tree by
                                       0.45 ns
=========================  ==========  ==========================================

6.3 Balance of the two clocks
-----------------------------

``axi_clk`` reaches its 436 registers about 1.5 ns before ``clk`` reaches its
9,559, and paths between the two clocks are timed as synchronous. After the
tree is built, ``flow/cts_repair.tcl`` reads the SDC again, takes the mean
register arrival of each clock at the slow corner, and adds ``clkbuf_4``
cells at the ``axi_clk`` pin until the two means are within half a stage
(about 0.1 ns). Run U has six such cells (run r14). The mean arrivals on
the final layout of run U are listed below, as the whole sign-off run r11
measured them.

=========  ==============  ==================  =================
Corner     ``clk`` (ns)    ``axi_clk`` (ns)    Difference (ns)
=========  ==============  ==================  =================
slow       3.622           3.494               0.128
typical    2.040           1.948               0.092
fast       1.374           1.303               0.071
=========  ==============  ==================  =================

The line is set at the slow corner from placement estimates. The tree of
``clk`` holds more wire than the line, so the extraction at maximum RC makes
it later by a further 0.09 ns. Hold repair covers the difference at the fast
corner.

6.4 Repair after the tree
-------------------------

The flow's own repair in the tree stage is off. The hook marks the tree as
built and sources the functional SDC again, so that the port delays take the
mean register arrival as their reference. Its path comes from
``FUNC_SDC_FILE``, because ``SDC_FILE`` is no longer set in that stage. The
hook then repairs setup and hold at both corners, with a hold margin of
0.15 ns, and legalizes. Every legalization keeps one free site beside each
``conb_1`` (section 7.5).

``scan_en`` reaches its 9,978 loads through a buffer tree that the placement
repair builds for slew and capacitance. No buffer of that tree drives more
than 21 pins.

7. Routing
==========

7.1 Layers
----------

Signals use met1 to met4, and met5 holds the supply stripes alone. The use
of each layer on the final layout is listed below.

=======  ==========  ===============================  ================
Layer    Direction   Use                              Wire (um)
=======  ==========  ===============================  ================
met1     horizontal  signals, cell rails              2,095,282
met2     vertical    signals                          1,675,905
met3     horizontal  signals, clock trunks            1,331,091
met4     vertical    signals, clock trunks, straps    605,456
met5     horizontal  supply stripes only              0
=======  ==========  ===============================  ================

Clock nets that reach no register or macro pin are routed on met3 and met4.

7.2 Capacity at the channel centre
----------------------------------

Every east-west bus of the crossbars and the mapper crosses the middle of the
central channel, where the engine sits. About 1,240 nets cross the line
x = 2,200 um, against about 2,100 horizontal tracks in the channel, so the
channel as a whole has room, but the engine area is the tightest part of the
block. The global router holds back part of each layer for the detailed
router. The settings that bear on this area are listed below.

================================  ======================  =========================================
Setting                           Value                   Reason
================================  ======================  =========================================
Capacity held back, met1 to met4  0.30, 0.20, 0.10, 0.10  met1 loses most to pins and rails, met4
                                                          to the straps
Placement density                 0.40                    Spreads the channel evenly from x = 600
                                                          to 3,250 um
Routability target of the placer  0.85                    At the default of 1.0 the placer filled
                                                          the centre to the full horizontal
                                                          capacity, and 17 gcell edges overflowed
                                                          once repair had added its buffers
================================  ======================  =========================================

7.3 Nets under case analysis
----------------------------

``test_mode`` is held by case analysis in both modes, so the timer gives its
net no slew, and the repair steps of the flow leave it as placement left
it. Its net runs about 3.3 mm from the south-west pins to the reset
synchronizers beside the register file. Sign-off holds every net to the
slew limit, and extracted a slew of 0.88 ns on a 700 um stretch of it that a
``clkbuf_2`` drove. The repair after antenna repair therefore lifts the case
analysis on ``test_mode`` for its own run and sets it again afterwards.

7.4 Antennas
------------

The SRAM LEFs give no gate area for their inputs, so the flow reads run-time
copies (in ``build/lectoure_dfts/views``) that give every input pin an
``ANTENNAGATEAREA`` of 0.06 um2. After global routing, antennas are repaired
with a margin of 30% on the ratios. The repair places repeaters on some of
the longest nets, the stream inputs among them, so slew and then setup and
hold are repaired once more. Slew is repaired there to 20% under the limits,
because the sign-off extraction at maximum RC put two of these repeaters 2%
over them. The detailed router checks again and bridges the remaining
violations on higher metal.

7.5 Tie cells
-------------

A ``conb_1`` that abuts some cells (``o21ai_0``, ``and3_1``) breaks the nitride
poly cut spacing rule. One free site is kept on each side of every
``conb_1`` at each legalization, in placement, after the tree, at global
routing and at detailed routing.

7.6 Final layout
----------------

The final stage writes ``6_final.odb`` and ``6_final.def`` beside it, since
only the DEF can be read by other tools. The GDS is merged from the DEF and
the cell and macro GDS. The block's pin shapes come out of the merge on
datatype 16 alone, so ``flow/gds_pins.py`` copies them to datatype 20 in
``6_final.gds``, where a wire of the level above can meet them. ``make gds``
rebuilds the whole flow from synthesis to this GDS, and ``make route-image``
draws the routed layout without its supply nets.

8. Results
==========

The results of run U (runs r11), the layout of the committed flow, are
listed below. Setup is at the slow corner (ss, 1.60 V, 100 C) and hold at
the fast corner (ff, 1.95 V, -40 C), in functional mode. Placement timing is
with ideal clocks and placement parasitics (``make place-timing``), and the
final figures are from the sign-off extraction. Paths through the SRAMs rest
on their typical view, so their slacks are estimates.

=========================================  ==========================
Figure                                     Value
=========================================  ==========================
Cells after synthesis                      70,070 (9,974 registers)
Area after synthesis, with macros          3,135,525 um2
Utilization after detailed placement       44.79%
Worst setup slack after placement          +0.069 ns
Chain lengths                              1,246 to 1,247 flops
Lockup latches                             2 (chains 4 and 6)
Clock buffers and inverters                1,330
Global-route overflow                      0
Worst setup after global routing           +0.057 ns
Router violations                          0
Final worst setup slack, slow corner       +0.156 ns
Final worst hold slack, fast corner        +0.112 ns
Final utilization                          44.93%
Clock-pin slew at the typical corner       90 ps
Port skew from the mean arrival            0.160 ns (clk), 0.048 ns (axi_clk)
Slew, capacitance and fanout violations    0
``make gds`` from the synthesized netlist  3 min 56 s (8 threads)
=========================================  ==========================

The whole sign-off run r11 passed on this layout. ``make check-floorplan``
holds the detailed placement to these targets: utilization of 45% within 2
points, the 3.5:1 outline, macro orientations and edges, no cell inside a
macro halo, the pin sides, met1 to met4 for signals with met5 stripes on
both supplies, and eight complete chains whose lengths differ by at most
10%, with a lockup latch wherever a chain changes clock. It reads each
flop's clock by tracing its clock pin through the tree to the port, so the
same check runs on the final DEF (``make final-checks``).

In run T the worst path at every stage ran from ``in_sof`` on the west edge
to ``u_input.pairs_left``, which the placer keeps near the register file
about 3.4 mm away. It has 1.7 ns of wire and 4.6 ns of logic after the
5.0 ns of the input budget, and moves by up to 0.25 ns between placements
that differ only slightly. Holding the input unit in the west zone made it
worse, since the unit also reads the page size and gains from the register
file. In run U the worst path after extraction runs from the crossbar's lane
data to the butterfly's pair sums.
