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
every synchronizer off the scan outputs. The order of each chain is written
to ``scan_chains.rpt`` in the flow's report folder.

6. Results
==========

The results of the first full run of the integrated RTL are listed below.
Timing is setup at the slow corner (ss, 1.60 V, 100 C) in functional mode,
with ideal clocks and placement parasitics.

=========================================  ==========================
Figure                                     Value
=========================================  ==========================
Cells after synthesis                      70,070 (9,974 registers)
Area after synthesis, with macros          3,135,525 um2
Utilization after detailed placement       44.45%
Worst setup slack after placement          +0.365 ns (WNS 0, TNS 0)
Shortest ``clk`` period after placement    12.13 ns
Chain lengths                              1,246 to 1,247 flops
Lockup latches                             3 (chains 4, 5 and 7)
Synthesis time (8 threads)                 36 s
Floorplan to detailed placement            48 s
=========================================  ==========================

``make check-floorplan`` holds the detailed placement to these targets:
utilization of 45% within 2 points, the 3.5:1 outline, macro orientations
and edges, no cell inside a macro halo, the pin sides, met1 to met4 for
signals with met5 stripes on both supplies, and eight complete chains whose
lengths differ by at most 10%. The clock tree, routing, hold repair and IR
drop were not run with this floorplan.
