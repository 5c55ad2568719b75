.. ============================================================================
.. r06_input_region.rst  Input unit held in the west zone (rejected)
.. ============================================================================

=========================================
r06: input unit region (rejected)
=========================================

1. Result
=========

The stream-input paths are the worst in every run (r05), and the placer
drew the registers of ``u_input`` from the west zone to x = 1,475 to
4,213 um. An inclusive region over the west zone, up to the first bank, was
tried for them before global placement. Both versions were rejected and
the region was taken out of the flow.

The table below compares them with H2 of r05, at the global-route stage.

=====  ==========================  =====================  ==========  =========
Run    Region members              Overflow               WNS (ns)    TNS (ns)
=====  ==========================  =====================  ==========  =========
H2     none                        0                      -0.022      -0.022
I      all 563 registers           840 edges, 1070 tr.    +0.165      0
J      268, descriptor left free   51 edges               -0.752      -2.347
=====  ==========================  =====================  ==========  =========

2. Cause
========

The input unit joins the west pins to the register file in the east zone.
The descriptor registers load about 290 bits from the register file on one
enable, so holding them west (I) drew those nets across the whole strip, and
the wire at placement grew from 5.6 to 6.9 m. Leaving the descriptor free
(J) cut the overflow but split the symbol length logic from the page size
that it reads, and ``u_input.pairs_left`` then missed by 0.75 ns.

3. Open Point
=============

The port paths stay the limit of the block. A fix lies in the RTL or in the
pin plan, not in the layout scripts: for example a register stage on the
stream inputs at the west edge, or the length count taken from the
descriptor one cycle later.
